# Detailed placement

source [file join [file dirname [info script]] common.tcl]
load_stage 7_place

set_routing_layers -signal $signal_layers -clock $clock_layers

# logic legal first, so that the spare clusters go where logic stands on
# rows: centres taken from global placement could lie on a macro, and
# legalization then carried whole clusters up to 45 um away
hold_channel_fence [ord::get_db_block]
detailed_placement

# spare clusters and revision ties, fixed once legal
source [file join [file dirname [info script]] spares.tcl]
place_spares [ord::get_db_block]
place_revision_ties [ord::get_db_block]
global_connect
detailed_placement
fix_spares [ord::get_db_block]
improve_placement
check_placement

save_stage 8_detail
write_def $flow_dir/8_detail.def
puts "flow: wrote $flow_dir/8_detail.def"
