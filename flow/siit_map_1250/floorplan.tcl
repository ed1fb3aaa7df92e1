# The 1.25 GHz speed grade of siit_map: as in the 1.125 GHz revisions.
source $flow_dir/siit_map/floorplan.tcl
