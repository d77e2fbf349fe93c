# Names on the trial change's layout the spare inverter that the trial
# drives metal revision bit 1 with.
take_spare again INVx2 spare_c01_inv_1 {u_apb_regs.u_revision.g_bit[1].u_low}
