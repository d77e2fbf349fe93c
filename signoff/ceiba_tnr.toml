# Ceiba-TNR sign-off configuration
include = "signoff/ceiba_tnr.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/ceiba_tnr.v"
def = "build/flow/final/ceiba_tnr.def"
gds = "build/flow/final/ceiba_tnr.gds"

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
