# Spares that the change drain_wait uses, with the function that each carries.

# spare instance      function
spare_c26_ao22_0      u_stripe_sequencer.drain_state next state: the state's drain flag AND NOT u_prefetch.frame_run
