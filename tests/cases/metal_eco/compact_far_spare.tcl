# Names a spare inverter 82.4 um from metal revision bit 1's low tie on the
# compact base.
take_spare far INVx2 spare_c41_inv_0 {u_apb_regs.u_revision.g_bit[1].u_low}
