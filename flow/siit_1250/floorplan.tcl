# The 1.25 GHz speed grade of siit: as in the 1.125 GHz revisions.
source $flow_dir/siit/floorplan.tcl
