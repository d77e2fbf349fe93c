# Ceiba-TNR constraints

# mode
# MODE (func or shift) comes as a Tcl or environment variable. The layout
# flow also sets sdc_scan_free, which leaves scan_en untied and keeps the
# hold check of scan_in, so that the scan paths, the chain inputs and the
# scan_en tree are repaired.
if {[info exists ::MODE]} {
  set sdc_mode $::MODE
} elseif {[info exists ::env(MODE)]} {
  set sdc_mode $::env(MODE)
} else {
  set sdc_mode func
}
if {$sdc_mode ni {func shift}} {
  error "ceiba_tnr.sdc: unknown mode '$sdc_mode', expected func or shift"
}
set sdc_scan_free [expr {[info exists ::sdc_scan_free] && $::sdc_scan_free}]
set sdc_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# core period in func
# 625.0 ps is the 1.6 GHz grade. CORE_PERIOD (Tcl or environment variable, in
# ps) sets another, for a run that judges the same layout at the 1.475 GHz
# grade (677.9).
if {[info exists ::CORE_PERIOD]} {
  set sdc_core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
  set sdc_core_period $::env(CORE_PERIOD)
} else {
  set sdc_core_period 625.0
}
if {![string is double -strict $sdc_core_period] || $sdc_core_period < 500.0 || $sdc_core_period > 1000.0} {
  error "ceiba_tnr.sdc: CORE_PERIOD '$sdc_core_period' is not a period in ps from 500 to 1000"
}

# periods by mode
if {$sdc_mode eq "func"} {
  set core_period $sdc_core_period
  set apb_period 5000.0
} else {
  set core_period 5000.0
  set apb_period 5000.0
}

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]

# apb_pclk
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]

# uncertainty
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {$sdc_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get 10 % in place of 5 %.
foreach sram_cell {fakeram_256x64 fakeram7_256x32} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram_cell]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram_cell]
}

# scan enable by mode
if {!$sdc_scan_free && $sdc_mode eq "func"} {
  # Scan is idle in operation, so this mode holds scan_en low.
  set_case_analysis 0 [get_ports scan_en]
}
if {!$sdc_scan_free && $sdc_mode eq "shift"} {
  # The tester holds scan_en high for the whole shift.
  set_case_analysis 1 [get_ports scan_en]
}

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets against the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_pclk]

if {$sdc_mode eq "func"} {
  set pix_budget 270
  set state_budget 370
} else {
  set pix_budget 2500
  set state_budget 2500
}
set apb_budget 2500

if {$sdc_mode eq "func"} {
  set scan_budget [expr {$core_period / 2}]
} else {
  set scan_budget 2500
}

# pixel input and Bayer output
set pix_inputs [get_ports {pix_in_valid pix_in_data[*] pix_in_sof pix_in_eol bay_out_ready}]
set pix_outputs [get_ports {pix_in_ready bay_out_valid bay_out_data[*] bay_out_sof bay_out_eol}]
set_input_delay {*}$core_outside -max $pix_budget $pix_inputs
set_input_delay {*}$core_outside -min 0 $pix_inputs
set_output_delay {*}$core_outside -max $pix_budget $pix_outputs
set_output_delay {*}$core_outside -min 0 $pix_outputs

# state read and write streams
set state_inputs [get_ports {st_rd_valid st_rd_data[*] st_rd_sof st_rd_eol st_wr_ready}]
set state_outputs [get_ports {st_rd_ready st_wr_valid st_wr_data[*] st_wr_sof st_wr_eol}]
set_input_delay {*}$core_outside -max $state_budget $state_inputs
set_input_delay {*}$core_outside -min 0 $state_inputs
set_output_delay {*}$core_outside -max $state_budget $state_outputs
set_output_delay {*}$core_outside -min 0 $state_outputs

# APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan ports
# A chain stays in one clock domain, which its ports do not show, so every
# scan port is timed against both clocks in shift. The pairing with the other
# domain falls under the crossing bounds below.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
if {$sdc_mode eq "shift"} {
  set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
  set_input_delay {*}$core_outside -min 0 $scan_inputs
  set_input_delay {*}$apb_outside -max $scan_budget -add_delay $scan_inputs
  set_input_delay {*}$apb_outside -min 0 -add_delay $scan_inputs
  set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
}
if {$sdc_scan_free && $sdc_mode eq "func"} {
  # The layout flow gives the chain inputs their shift hold bound in this
  # mode too, so that their hold is repaired. Setup stays with the bound
  # below.
  set_input_delay {*}$core_outside -min 0 $scan_inputs
  set_input_delay {*}$apb_outside -min 0 -add_delay $scan_inputs
}
set_output_delay {*}$core_outside -max $scan_budget $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
set_output_delay {*}$apb_outside -max $scan_budget -add_delay $scan_outputs
set_output_delay {*}$apb_outside -min 0 -add_delay $scan_outputs
if {$sdc_mode eq "func"} {
  # The chain ends are read only in shift, where the tester times them.
  set_false_path -to $scan_outputs
  # In operation the chip holds scan_in static, so it is bounded like the
  # other static inputs, to half a core_clk period.
  set_max_delay $scan_budget -ignore_clock_latency -from $scan_inputs
}
if {!$sdc_scan_free && $sdc_mode eq "func"} {
  # It has no clock there, so it has no hold check.
  set_false_path -hold -from $scan_inputs
}
if {$sdc_scan_free && $sdc_mode eq "func"} {
  # Outside shift scan_en is a static level, changed only with the clocks
  # stopped. The bound keeps its buffer tree within half a shift period.
  set_max_delay 2500 -ignore_clock_latency -from [get_ports scan_en]
  # It has no clock, so it has no hold check.
  set_false_path -hold -from [get_ports scan_en]
}

# asynchronous resets
# Each reset pin is asynchronous and enters a two-stage synchronizer in its
# own domain. One core_clk period bounds the wire to the first stage.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n apb_presetn}]
# The pins have no clock, so they have no hold check.
set_false_path -hold -from [get_ports {core_rst_n apb_presetn}]

# clock domain crossings
# core_clk and apb_pclk are asynchronous. Every crossing is a synchronizer or
# data that a four-phase handshake holds stable while its request passes two
# synchronizer stages, so one core_clk period bounds the data.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# The destination samples asynchronously, so no hold check applies.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# The same bound holds from the APB side into the core.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# No hold check into the core either, for the same reason.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
