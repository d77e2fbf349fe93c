# Trial change on the compact base: metal revision 3

# move bit 0 onto its high tie
move_loads {u_apb_regs.u_revision.g_bit[0].u_low} {u_apb_regs.u_revision.g_bit[0].u_high}

# Drive bit 1 from the spare inverter nearest to its low tie on the compact
# base, as make eco-spares lists it.
take_spare bit_1 INVx2 spare_c02_inv_0 {u_apb_regs.u_revision.g_bit[1].u_low}
move_loads {u_apb_regs.u_revision.g_bit[1].u_low} bit_1
connect bit_1 A {u_apb_regs.u_revision.g_bit[1].u_low}
