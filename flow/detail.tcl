# Detailed placement

source [file join [file dirname [info script]] common.tcl]
load_stage 7_place

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_placement
improve_placement
check_placement

save_stage 8_detail
write_def $flow_dir/8_detail.def
puts "flow: wrote $flow_dir/8_detail.def"
