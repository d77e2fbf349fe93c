# Layout settings

# kit
set platform_dir /opt/orfs/flow/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x64.lef \
  $platform_dir/lef/fakeram7_256x32.lef]
# corners: slow is SS, fast is FF, and the SRAMs' one view serves both
foreach {corner process} {slow SS fast FF} {
  set ${corner}_libs {}
  foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      lappend ${corner}_libs [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*] 0]
    }
  }
  lappend ${corner}_libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib
}
set extraction_rules $platform_dir/rcx_patterns.rules
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set thread_count 8

# cells kept out of repair and placement
# The HB delay cells stay allowed for hold at the SRAM inputs.
set dont_use_cells {*x1p*_ASAP7* *xp33*_ASAP7* *xp5*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL* ICG*}

# floorplan
# Core of 6200 sites by 774 rows (334.8 x 208.98 um), 2.16 um inside the die.
set core_sites 6200
set core_rows 774
set core_margin 2.16

# regions, x in um from the core's west edge
set west_band_end 82.0
set west_field_end 176.88
set spine_end 235.92
set east_field_end 330.8

# bands along the fields, y in um from the core's south edge
set south_band 35.4
set north_strip 4.0

# bank channel fence
# Only the cells of these units may stand in a channel between two banks:
# the banks and their stations, the output staging and the sequencer's
# position tokens, which the fetch stations read.
set window_macro fakeram_256x64
set fence_name logic_units
set unit_names {
  u_pix_intake u_line_buffer u_w_binning u_ref_builder u_block_matcher
  u_prefetch u_state_window u_warp_fetch lane u_bayer_out
  u_state_writeback u_stripe_sequencer u_apb_regs u_config_cdc
}
set channel_units {u_state_window u_warp_fetch u_bayer_out u_state_writeback u_stripe_sequencer}

# spare cells
# Clusters cover the logic so that every logic cell lies within spare_reach
# of one (Manhattan, to the cluster's centre), with a margin for the
# cluster's own size and legalization.
set spare_reach 60.0
set spare_reach_margin 20.0
set spare_bin 5.0
set spare_tile 10.0
set spare_cluster_width 4.32
set spare_units {u_block_matcher lane u_prefetch u_warp_fetch u_state_writeback u_apb_regs u_config_cdc}
set spare_mix {
  INVx2_ASAP7_75t_R 2 BUFx4f_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2
  AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R 2 ICGx1_ASAP7_75t_R 1
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_tie_loads 8

# macro placement
set macro_halo 2.0
set macro_stack_gap 0.48
set bank_channel 8.0
set line_buffer_channel 10.0
set line_buffer_x 2.0
set reference_gap 0.0

# pins
# The signal pins stand where release 1.0 put them, from the pin file that
# scripts/pin_file.py wrote from that release's final DEF (relative to
# flow/). Left empty, the pin stage places them by edge as below.
set pin_file pins_release_1.0.txt
set pin_layer_horizontal M4
set pin_layer_vertical M5
set clock_pin_offset 4.0

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.096 pitch 10.8 offset 2.7}
set strap_m8 {width 1.6 spacing 1.0 pitch 19.2 offset 4.8}
set strap_m9 {width 1.6 spacing 1.0 pitch 19.2 offset 4.8}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# scan
set scan_chains 16
set revision_ties u_apb_regs.u_revision.*
set scan_flop_map {
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
}

# placement
set place_density 0.60
set place_first_with_pins 0
set signal_layers M2-M7
set clock_layers M4-M7
set place_setup_margin 0
set area_per_period 10
set repair_utilization 70

# clock tree
set clock_estimate_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 40
set clock_max_sink_slew 70
set unit_gate_cell ICGx4_ASAP7_75t_SL
set inferred_gate_cell ICGx2_ASAP7_75t_L
set unit_gate_pitch 3.0
set unit_gate_row 2.0
set sram_clock_pin clk
set sram_clock_lead 40
set sram_gate_pattern {^ICGx[0-9]+_ASAP7_75t_SL$}
set sram_gate_slew 65
set sram_gate_property sram_clock_gate
set sram_clock_levels 3
set cts_setup_margin 5
set hold_margin 5
set hold_buffer_percent 8

# routing
set route_adjustments {M2 0.5 M3 0.35 M4 0.2 M5 0.2 M6 0.15 M7 0.15}
# Global routing stops before its repair on a miss over route_setup_limit.
# The sequencer's token registers stand in the core tree, and the warp
# fetch's address registers behind the fetch gate's tree, which reaches them
# about 60 ps earlier at SS, so their paths can read up to about 70 ps short
# on the routes. The repairs that follow close them (run r53).
set route_setup_limit 80
set route_setup_margin 5
set route_limit_margin 10

# routed design changes
set eco_limit_margin 10
set eco_setup_margin 5
set eco_hold_margin 3
set eco_state_setup_shift 0
set eco_state_hold_shift 0
set eco_clock_buffer BUFx16f_ASAP7_75t_L

# last repair on the extracted wires
# It runs only where the extracted design is under a floor, and then repairs
# to the margins.
set close_setup_floor 1
set close_hold_floor 1
set close_setup_margin 3
set close_hold_margin 2

# threshold recovery
set vt_recovery_slack 40
set vt_recovery_setup_floor -1000
set vt_recovery_batch 512

# fill and final views
# Each threshold flavour has fillers of its own implant.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
set physical_cells [concat TAPCELL_ASAP7_75t_R $fill_cells]
set picture_width 800
