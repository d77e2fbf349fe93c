# Parasitics of one corner

source [file join [file dirname [info script]] common.tcl]
set corner $::env(HANDOFF_CORNER)
load_final $corner

# extract with the kit's rules
# The kit has one set of rules, so every corner gets the same wires.
extract_parasitics -ext_model_file $extraction_rules
set spef $handoff_dir/ceiba_tnr_$corner.spef
write_spef $spef
puts "handoff: wrote $spef"
