# Spare of a kind that no cluster holds

# Take a majority gate next to the revision field's bit 0 and move the bit
# onto it. No spare cluster has MAJx2, so the stage must stop before routing.
use_spare majority MAJx2_ASAP7_75t_R {u_apb_regs.u_revision.g_bit[0].u_low}
connect majority A {u_apb_regs.u_revision.g_bit[0].u_high}
move_loads {u_apb_regs.u_revision.g_bit[0].u_low} majority
