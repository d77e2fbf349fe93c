# Hangs a spare buffer on the net of the slowest setup path of the base,
# from st_rd_data[4] into u_prefetch.spare[4] at +8.0 ps on the slow
# corner, which takes that path below zero.
use_spare tap BUFx4f hold17756
connect tap A hold17756
