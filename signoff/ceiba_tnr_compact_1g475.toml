# Ceiba-TNR compact outline at the 1.475 GHz grade
include = "signoff/ceiba_tnr.limits.toml"
name = "ceiba_tnr-compact-1g475"
design = "$source/design.json"
patience = 3

# The layout of signoff/ceiba_tnr_compact.toml, timed and powered at
# 677.9 ps. make signoff-compact-1g475 runs the checks that depend on the
# core period. The others, and the sdc check, which holds the period to
# design.json's 1.6 GHz target, are judged by signoff/ceiba_tnr_compact.toml
# alone.
# make eco-1g475 sets all three to a metal-only change's patched copy,
# synthesis and layout.
[vars]
source = "."
synthesis = "build/flow"
layout = "build/compact"

[files]
synth = "$synthesis/synth/ceiba_tnr.v"
def = "$layout/final/ceiba_tnr.def"
gds = "$layout/final/ceiba_tnr.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/ceiba_tnr.sdc"]
vars = { MODE = "func", CORE_PERIOD = "677.9" }

[[mode]]
name = "shift"
sdc = ["constraints/ceiba_tnr.sdc"]
vars = { MODE = "shift", CORE_PERIOD = "677.9" }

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

# The sign-off command adds design.json's +period_ns=0.625 after these
# plusargs, and the bench takes the first, so the workload runs at 677.9 ps.
[power]
workload = "test=workload +period_ns=0.6779"

# power at full load at 1.475 GHz, with the specification's SRAM allowance
[[goal]]
figure = "power_mw"
max = 140
