# The 1.25 GHz speed grade of siit_map: the settings of the 1.125 GHz revisions, with the changes below.
source $flow_dir/siit_map/setup.tcl
