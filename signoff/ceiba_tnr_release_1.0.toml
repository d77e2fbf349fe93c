# Ceiba-TNR base layout against release 1.0
include = "signoff/ceiba_tnr.limits.toml"
name = "ceiba_tnr-since_1.0"
design = "design.json"

[vars]
base = "build/flow"
release = "build/release_1.0/build/flow"

[files]
synth = "$base/synth/ceiba_tnr.v"
def = "$base/final/ceiba_tnr.def"
gds = "$base/final/ceiba_tnr.gds"

# The release 1.0 layout is rebuilt from its commit by make frozen-1.0.
[frozen]
start = "$release/final/ceiba_tnr.def"
keep = ["pins", "pin_order", "outline"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"
