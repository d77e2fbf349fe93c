# Hangs a spare buffer on the net of _130371_, on the slowest setup path of
# the compact base (u_ref_builder.green[21], from u_config_cdc.active[31],
# at +7.8 ps on the slow corner as the stage times it), which takes that
# path below zero.
use_spare tap BUFx4f _130371_
connect tap A _130371_
