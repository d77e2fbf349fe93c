# Raises metal revision bit 2. The change is sound, so only its start can
# stop it.
move_loads {u_apb_regs.u_revision.g_bit[2].u_low} {u_apb_regs.u_revision.g_bit[2].u_high}
