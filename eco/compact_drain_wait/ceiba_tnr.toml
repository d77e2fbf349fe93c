# Ceiba-TNR metal-only change compact_drain_wait, compact outline
include = "signoff/ceiba_tnr.limits.toml"
name = "ceiba_tnr-compact"
design = "$layout/src/design.json"
patience = 3

# The change on the compact base (make eco-release ECO=compact_drain_wait
# OUTLINE=compact), from the patched copy's synthesis.
[vars]
base = "build/compact"
layout = "build/eco_compact_drain_wait"

[files]
synth = "$layout/synth/ceiba_tnr.v"
def = "$layout/final/ceiba_tnr.def"
gds = "$layout/final/ceiba_tnr.gds"

# metal-only change on the compact base layout
[frozen]
start = "$base/final/ceiba_tnr.def"
keep = ["base_layers", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# modes
[[mode]]
name = "func"
sdc = ["constraints/ceiba_tnr.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ceiba_tnr.sdc"]
vars = { MODE = "shift" }

# kit macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the 16 chains stitched after placement"

[power]
workload = "test=workload"

# die of the compact outline
[[goal]]
figure = "die_area_um2"
max = 65000

# the 1.6 GHz grade
[[goal]]
figure = "period_ns"
max = 0.625

# power at full load at 1.6 GHz, with the specification's SRAM allowance
[[goal]]
figure = "power_mw"
max = 145

# energy per pixel at full load, recorded without a bound
[[goal]]
figure = "pj_per_pixel"
value = "power_mw / bench_gpixel_per_s"

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "raw core reset pin, synchronized in core_clk by the top's reset synchronizers and seen by the APB side only through the configuration-needed level"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
modes = ["func"]
reason = "raw APB reset pin, synchronized in apb_pclk by the top and in core_clk by the configuration crossing"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.request"]
reason = "four-phase request, a level held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.acknowledge"]
reason = "four-phase acknowledge, a level held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.needed", "u_config_cdc.pix_marker_sticky", "u_config_cdc.st_marker_sticky", "u_config_cdc.frame_active_held"]
reason = "independent STATUS levels, each bit in its own synchronizer stage"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.poor_seen"]
reason = "STATUS.poor_seen, the flag of the last finished frame, a level that changes at most once a frame, at least 17 core cycles before frame_active_held falls, of which 10 are needed at 625 ps (doc/interface.rst) and asserted by u_config_cdc.poor_lead; two stages without reset in u_config_cdc.u_poor_sync, bounded by one core period like the other crossings"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.*"]
to = ["u_config_cdc.pending*"]
reason = "the set is held from one APB cycle before request rises until acknowledge returns, and pending loads only on the request seen through u_config_cdc.u_request_sync"

# structure
[[allow]]
what = "unread_input"
names = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register field lies above bit 23, so the top byte of the APB write data is ignored, as the register map states"
