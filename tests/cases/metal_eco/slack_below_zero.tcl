# Hangs a spare buffer on the net of the slowest setup path of the base,
# from st_rd_data[68] into u_prefetch.head[68] at +0.9 ps on the slow
# corner, which takes that path below zero.
use_spare tap BUFx4f _107592_
connect tap A _107592_
