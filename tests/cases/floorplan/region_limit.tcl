# Region use limit case

# Read after flow/settings.tcl by tests/unit/floorplan_check/run.sh, whose
# outline case fills the spine rows to 30 %.
set region_use_limit 20
