# Hangs a spare buffer on a net of a setup path that is below zero on the
# compact base, from st_wr_ready into u_state_writeback.out_entry[70].
use_spare tap BUFx4f _104613_
connect tap A _104613_
