# Metal revision 1

# raise ID bits 15:12 from 0 to 1
move_loads {u_apb_regs.u_revision.g_bit[0].u_low} {u_apb_regs.u_revision.g_bit[0].u_high}
