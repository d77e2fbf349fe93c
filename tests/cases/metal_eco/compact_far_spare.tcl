# Names a spare inverter 80.1 um from metal revision bit 1's low tie on the
# compact base.
take_spare far INVx2 spare_c00_inv_1 {u_apb_regs.u_revision.g_bit[1].u_low}
