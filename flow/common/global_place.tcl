set ::env(FROM_STAGE) floorplan
source $::env(FLOW_DIR)/common/open.tcl

# GLOBAL PLACEMENT
# A level with steps of its own around the placer keeps them in its global_place.tcl
set level_steps $flow_dir/$::env(LEVEL)/global_place.tcl
if {[file exists $level_steps]} {
  source $level_steps
} else {
  global_placement -timing_driven -density $place_density
}

# SCAN CHAINS
source $flow_dir/common/scan_stitch.tcl

# SPARE CLUSTERS
# A level whose placement repair adds many cells of its own places its spares after that repair
if {!$spares_after_repair} {
  source $flow_dir/common/spares.tcl
}

check_constraints
run_hook post_global_place
write_stage global_place
