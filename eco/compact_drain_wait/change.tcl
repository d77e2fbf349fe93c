# Drain waits for the prefetch, compact base

# Gate the drain flag's next state with the prefetch's frame flag. The
# flip-flop's QN is the complement of frame_run, and the spare AND-OR keeps
# its second pair on the cluster's low tie, so it is a two-input AND.
use_spare drain_gate AO22x1 {u_stripe_sequencer.drain_state$_DFF_P_}
connect drain_gate A1 _108249_
connect drain_gate A2 {u_prefetch.frame_run$_DFFE_PP_}
connect {u_stripe_sequencer.drain_state$_DFF_P_} D drain_gate

# Metal revision 1: revision bit 0 moves from its low tie onto its high one.
move_loads {u_apb_regs.u_revision.g_bit[0].u_low} {u_apb_regs.u_revision.g_bit[0].u_high}
