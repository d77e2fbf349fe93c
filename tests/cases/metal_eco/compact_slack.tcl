# Hangs a spare buffer on the net of _086065_, on the slowest setup path of
# the compact base (u_prefetch.head[61], from st_rd_data[61], at -7.7 ps on
# the slow corner as the stage times it), which makes that path worse.
use_spare tap BUFx4f _086065_
connect tap A _086065_
