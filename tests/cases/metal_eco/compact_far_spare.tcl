# Names a spare inverter 86.8 um from metal revision bit 1's low tie on the
# compact base.
take_spare far INVx2 spare_c26_inv_0 {u_apb_regs.u_revision.g_bit[1].u_low}
