# The 1.25 GHz speed grade of siit_lane: as in the 1.125 GHz revisions.
source $flow_dir/siit_lane/clock.tcl
