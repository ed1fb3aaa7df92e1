set flow_dir $::env(FLOW_DIR)
source $flow_dir/$::env(LEVEL)/setup.tcl
source $flow_dir/common/procs.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/load.tcl

read_db $::env(BUILD_DIR)/$::env(FROM_STAGE).odb
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl
if {[llength $signal_wire_layers]} {
  set_wire_rc -signal -layers $signal_wire_layers
}
# From global routing on, estimates follow the extraction rules, until a later set_wire_rc. On
# the layer values alone, the top's estimate after global routing put the registers' clock 56 ps
# later than extraction did (run r16), and hold repair then buffered about 6,000 partition
# outputs that needed nothing. Placement keeps the layer values: under the rules, repair after
# placement strung BUFx12f along the top's long scan nets, 90 ps slower than the r16 buffers.
if {$::env(FROM_STAGE) in {cts grt route final}} {
  set_extraction_rules_file $platform/rcx_patterns.rules
}
set_routing_layers -signal $min_layer-$max_layer
