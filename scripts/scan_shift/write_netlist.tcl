# Netlist of a placed design

# openroad -exit write_netlist.tcl with DEF_FILE and NETLIST_FILE set
set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}

# read the views and the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt_tag {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_def $::env(DEF_FILE)

# leave out cells with no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_FILE)
puts "scan_shift: wrote $::env(NETLIST_FILE)"
