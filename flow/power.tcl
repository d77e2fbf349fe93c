# Power grid

source [file join [file dirname [info script]] common.tcl]
load_stage 4_taps

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Add a strap layer to the core grid from its settings.
proc add_straps {layer settings} {
  add_pdn_stripe -grid core_grid -layer $layer \
    -width [dict get $settings width] \
    -spacing [dict get $settings spacing] \
    -pitch [dict get $settings pitch] \
    -offset [dict get $settings offset]
}

# core grid
# M8 and M9 stand as the block's supply pins for the ISP's grid above.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -followpins
add_straps M5 $strap_m5
add_straps M6 $strap_m6
add_straps M7 $strap_m7
add_straps M8 $strap_m8
add_straps M9 $strap_m9
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# The stock vias between M6 and M7, and between M8 and M9, break the via
# spacing rules, so their cuts are spread.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# SRAM grid
# The macros' supply pins are M4 bars across their width, reached from the
# M5 straps that run over them.
define_pdn_grid -name sram_grid -macro -cells {fakeram_256x64 fakeram7_256x32} \
  -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram_grid -layers {M4 M5}

pdngen

# check every supply pin
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 5_power
