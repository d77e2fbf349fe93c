# Ceiba-TNR synthesis

# arguments: output folder, top, constraints, sources
lassign $argv out_dir top sdc_file
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir
puts "synth: $top from [llength $rtl_files] files into $out_dir"

set_thread_count 8

# slow corner libraries
# LVT comes first so that flip-flops and clock buffers are LVT. RVT stays in
# for the port driver that the constraints name. Macro views go last, since
# the first library sets the time unit.
set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set lib_dir $platform_dir/lib/NLDM
set vt_list {LVT RVT SLVT}
if {[info exists ::env(SYNTH_VT)]} {
  set vt_list $::env(SYNTH_VT)
}
foreach vt $vt_list {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
if {"RVT" ni $vt_list} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# technology and cell views for the wire estimate
read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt_tag {L R SL} {
  read_lef -library $platform_dir/lef/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
}
read_lef -library $platform_dir/lef/fakeram_256x64.lef
read_lef -library $platform_dir/lef/fakeram7_256x32.lef

# barred cells
# DFFHQx4 and DFFLQx4 have no scan twin, and the scan swap after the
# floorplan needs DFFHQN everywhere. Scan flops, latches and the small xp
# sizes are left to the layout, as the platform does.
set_dont_use {DFFHQx4* DFFLQx4* DFFASRHQNx1* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# register handling
# Registers keep their names and polarity so that the netlist can be proved
# against the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# register enables as clock gates
# Only enables shared by 16 bits or more get a gate. At 8 bits the gates
# double to about 2,300 for 1 % fewer cells, and every gated branch is one
# more leaf that the tree builder must balance against the free registers.
# The gates come out with SE tied low; the layout puts them on scan_en.
# A gate is clocked about 110 ps ahead of its registers and needs 70 ps of
# setup, so registers whose enable comes from a port keep their
# multiplexers: the write stream's output stage (on st_wr_ready, 370 ps into
# the cycle) and the Bayer output register (on bay_out_ready, 270 ps). At
# 625 ps their gates missed by up to 116 ps, and that one far miss stopped
# the repair early on the whole clock. The read stream's skid buffer loads
# on its own state, so it takes gates and its data comes straight from the
# port.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16 -except {u_state_writeback.out_entry* u_bayer_out.bay_out_data*}

# The skid buffers are register arrays larger than the default memory limit.
set_memory_limit 16384

# design and constraints
read_rtl -top $top {*}$rtl_files
link_design $top
set ::MODE func
read_sdc -read_dir /opt/signoff $sdc_file

# instantiated clock gates
set_dont_touch [get_cells -hierarchical *u_icg]

# Both tie cells of each metal revision bit stay, the unused one too.
set_dont_touch [get_cells -hierarchical *u_revision*]

# The stages and hints guide the equivalence proof of gated registers.
synthesize -stages $out_dir/stages
write_hints $out_dir/hints
report_results
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 -format end > $out_dir/timing_end.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
report_design_area > $out_dir/area.rpt
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
puts "synth: wrote $out_dir/$top.v"
