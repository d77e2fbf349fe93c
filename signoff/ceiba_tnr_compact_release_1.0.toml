# Ceiba-TNR compact layout against release 1.0's pins
include = "signoff/ceiba_tnr.limits.toml"
name = "ceiba_tnr-compact-since_1.0"
design = "design.json"

[vars]
base = "build/compact"
release = "build/release_1.0/build/flow"

[files]
synth = "build/flow/synth/ceiba_tnr.v"
def = "$base/final/ceiba_tnr.def"
gds = "$base/final/ceiba_tnr.gds"

# The compact outline moves the pins along its shorter edges, so only each
# pin's edge and its order along the edge are held to release 1.0's. The
# release 1.0 layout is rebuilt from its commit by make frozen-1.0.
[frozen]
start = "$release/final/ceiba_tnr.def"
keep = ["pin_order"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"
