# Hangs a spare buffer on the net of _102078_, on the slowest setup path of
# the compact base (lane 0's error_4[15] at +14.6 ps on the slow corner),
# which takes that path below zero.
use_spare tap BUFx4f _102078_
connect tap A _102078_
