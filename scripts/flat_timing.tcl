set flow_dir $::env(FLOW_DIR)
set platform $::env(PLATFORM_DIR)

# PLACEMENT PARASITICS
# With FLAT_ESTIMATE set, the session only writes one level's SPEF estimated from its placed
# database, for a flat run on netlists that have not been extracted yet. Clocks are propagated
# first, because the estimate leaves out the nets of an ideal clock.
if {[info exists ::env(FLAT_ESTIMATE)]} {
  source $flow_dir/common/open.tcl
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement -spef_file $::env(FLAT_ESTIMATE)
  exit
}

set start_time [clock seconds]
set levels $::env(FLAT_LEVELS)
set top [lindex $levels end]
set stage $::env(FLAT_STAGE)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set clocks $::env(FLAT_CLOCKS)
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}
proc stop {text} {
  puts "FAIL $text"
  exit 1
}

# LEVEL SETTINGS
# Vt flavours and macros of every level, as its layout reads them
set vts {}
set macros {}
foreach level $levels {
  source $flow_dir/$level/setup.tcl
  foreach vt $cell_vts {
    if {$vt ni $vts} { lappend vts $vt }
  }
  foreach master $macro_masters {
    if {$master ni $macros} { lappend macros $master }
  }
}

# LIBERTY, ONE CORNER
# Cell libraries go first, because the first Liberty read sets the time unit (ps). The SRAM
# macros have a single typical Liberty, which is read at both corners.
set process [dict get {slow SS fast FF} $corner]
foreach vt $vts {
  set libraries [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${process}_nldm_2*.lib*]]
  if {![llength $libraries]} {
    stop "liberty: no ${vt}VT library for the $corner corner in $platform"
  }
  foreach library $libraries {
    read_liberty $library
  }
}
foreach master $macros {
  read_liberty $platform/lib/NLDM/$master.lib
}

# NETLISTS
foreach level $levels {
  set netlist $::env(FLAT_NETLIST_$level)
  if {![file readable $netlist]} {
    stop "netlist: $netlist of $level not found"
  }
  read_verilog $netlist
}
if {![link_design $top]} {
  stop "link: $top could not be linked"
}

# LINK CHECK
# A cell that neither a module nor a Liberty defines is linked as an empty box without arcs.
# Only physical cells may be left so, and every partition must be linked from its netlist.
set levels_of [dict create]
foreach cell [get_cells -quiet -filter "is_hierarchical == true" *] {
  set master [get_property $cell ref_name]
  if {$master in [lrange $levels 0 end-1]} {
    dict set levels_of [get_full_name $cell] $master
  }
}
set partitions [lsort -dictionary [dict keys $levels_of]]
foreach level [lrange $levels 0 end-1] {
  if {$level ni [dict values $levels_of]} {
    fail "link: no instance of $level is linked from its netlist"
  }
}
set masters [dict create]
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  dict incr masters [get_property $cell ref_name]
}
set boxes {}
dict for {master count} $masters {
  if {[llength [get_lib_cells -quiet */$master]]} continue
  if {[string match -nocase {TAPCELL*} $master] || [string match -nocase {FILLER*} $master] || [string match -nocase {DECAP*} $master]} continue
  lappend boxes "$master ($count)"
}
if {[llength $boxes]} {
  fail "link: cells without timing: [join $boxes {, }]"
}
if {[llength $failures]} {
  exit 1
}

# PARASITICS
# Each level's SPEF is read at every instance of that level, and the top's at the root.
set parasitics {}
foreach level $levels {
  set spef $::env(FLAT_SPEF_$level)
  if {$spef eq "none"} continue
  if {![file readable $spef]} {
    stop "parasitics: $spef of $level not found"
  }
  if {$level eq $top} {
    if {[catch {read_spef $spef} message]} {
      stop "parasitics: $spef can't be read at the top: $message"
    }
    lappend parasitics "$level $spef"
    continue
  }
  dict for {instance master} $levels_of {
    if {$master ne $level} continue
    if {[catch {read_spef -path $instance $spef} message]} {
      stop "parasitics: $spef can't be read at $instance: $message"
    }
    lappend parasitics "$instance $spef"
  }
}
set parasitics_absent [expr {![llength $parasitics]}]
if {!$parasitics_absent && [llength $parasitics] != [llength $partitions] + 1} {
  stop "parasitics: read for only part of the design: [join $parasitics {, }]"
}

# CONSTRAINTS
# After the clock tree the port budgets follow the mean clock arrival at the registers.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
source $flow_dir/common/checks.tcl
if {[catch {read_constraints $::env(FLAT_SDC)} message]} {
  stop "constraints: $message"
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# SRAM DERATE
# The macros have a typical view only, so they take twice the cells' derate, as in the
# partitions' own constraints. The top's constraints name no macro and so leave them at 5%.
set macro_cells [get_lib_cells [lmap master $macros { string cat */ $master }]]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# ANNOTATION CHECK
# Drivers of constant or unloaded nets carry no parasitics in any SPEF. Every other driver
# left without them points to a SPEF read at the wrong instance or from another netlist.
set bare {}
if {!$parasitics_absent} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    set port [get_ports -quiet $name]
    if {[llength $port]} {
      set pin [sta::get_port_pin $port]
    }
    if {![llength $pin]} {
      fail "annotation: cannot find driver $name"
      continue
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
    lappend bare $name
  }
  if {![regexp {Found ([0-9]+) unannotated drivers} $annotation]} {
    fail "annotation: the annotation report could not be read"
  }
  if {[llength $bare]} {
    fail "annotation: [llength $bare] loaded drivers have no parasitics, first [lrange $bare 0 4]"
  }
}

# OVERALL SLACK
set rows {}
proc row {section item figure value} {
  lappend ::rows [join [list $::stage $::mode $::corner $section $item $figure $value] \t]
}
proc ps {value} {
  if {![string is double -strict $value]} { return $value }
  format %.1f $value
}

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
foreach {check wns tns} [list setup $setup_wns $setup_tns hold $hold_wns $hold_tns] {
  if {![string is double -strict $wns] || abs($wns) > 1e6} {
    fail "overall: no constrained $check path"
    continue
  }
  row overall all ${check}_wns_ps [ps $wns]
  row overall all ${check}_tns_ps [ps $tns]
  if {$wns < 0} {
    fail "overall: $check slack [ps $wns] ps, total [ps $tns] ps"
  }
}
with_output_to_variable worst_paths {
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

# REGIONS
# A pin belongs to the partition instance that holds it, to the top's own logic, or to a port.
proc region {name} {
  set slash [string first / $name]
  if {$slash < 0} { return port }
  set head [string range $name 0 $slash-1]
  if {[dict exists $::levels_of $head]} { return $head }
  return top
}
set regions [concat top $partitions]

# CLOCK INSERTION
# Late arrival of the rising edge at every flop's clock pin, counted from the clock's edge
# at its source. SRAM clock pins are left out. An ideal clock has no insertion delay, so
# only its registers are counted.
set macro_instances {}
foreach master $macros {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
    dict set macro_instances [get_full_name $cell] 1
  }
}
set insertion {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set edge [$clock time rise]
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins -rise_clock $clock_name -edge_triggered] {
    set name [get_full_name $pin]
    if {[dict exists $macro_instances [file dirname $name]]} continue
    set arrival 0.0
    if {$clocks eq "propagated"} {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
      if {$path eq "NULL" || $path eq ""} {
        fail "insertion: no clock arrival at $name"
        continue
      }
      set arrival [sta::time_sta_ui [expr {[$path arrival] - $edge}]]
    }
    dict lappend arrivals [region $name] $arrival
  }
  foreach region $regions {
    if {![dict exists $arrivals $region]} continue
    set times [dict get $arrivals $region]
    set minimum [tcl::mathfunc::min {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set maximum [tcl::mathfunc::max {*}$times]
    dict set insertion $clock_name $region [list [llength $times] $minimum $mean $maximum]
    row insertion $clock_name:$region registers [llength $times]
    if {$clocks ne "propagated"} continue
    row insertion $clock_name:$region min_ps [ps $minimum]
    row insertion $clock_name:$region mean_ps [ps $mean]
    row insertion $clock_name:$region max_ps [ps $maximum]
  }
}
foreach region $regions {
  if {![dict exists $insertion core_clk $region]} {
    fail "insertion: no core_clk register found in $region"
  }
}
if {$clocks eq "propagated"} {
  set means [lmap region $regions {
    if {![dict exists $insertion core_clk $region]} continue
    lindex [dict get $insertion core_clk $region] 2
  }]
  set partition_skew [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
  row insertion core_clk:all skew_of_means_ps [ps $partition_skew]
}

# PATHS BETWEEN REGIONS
# The worst path to every endpoint, first from each partition's outputs, then from the input
# ports and from the top's registers into each partition. Each (from, to) pair comes from one
# query, so its count of endpoints is exact. The bus is the port the path leaves by and the
# port it enters by, without the bit index.
set hier_pins {}
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    dict set hier_pins [get_full_name $pin] $pin
  }
}

# The port of an instance on the top-level net of a pin
proc port_on {instance pin} {
  set prefix $instance/
  foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
    set name [get_full_name $other]
    if {[string first $prefix $name] == 0 && [dict exists $::hier_pins $name]} {
      return [regsub {\[[0-9]+\]$} [string range $name [string length $prefix] end] {}]
    }
  }
  return ?
}

# The partition pin whose inner net holds a leaf pin, or an empty string
proc inner_port {pin} {
  set name [get_full_name [get_nets -quiet -of_objects $pin]]
  if {[dict exists $::hier_pins $name]} {
    return [dict get $::hier_pins $name]
  }
  return ""
}

proc classify {path_end check} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set objects [lreverse [[$path_end path] pins]]
  set names [lmap pin $objects { get_full_name $pin }]
  set first [lsearch -exact $names $start]
  set last [expr {[llength $names] - 1}]
  set from [region $start]
  set to [region $end]
  set leaving $first
  while {$leaving < $last && [region [lindex $names $leaving+1]] eq $from} { incr leaving }
  set entering $last
  while {$entering > $first && [region [lindex $names $entering-1]] eq $to} { incr entering -1 }

  set out_port [expr {$from eq "port" ? [regsub {\[[0-9]+\]$} $start {}] : "-"}]
  set in_port [expr {$to eq "port" ? [regsub {\[[0-9]+\]$} $end {}] : "-"}]
  if {$to ni {top port}} {
    set outside [lindex $objects $entering-1]
    if {[region [lindex $names $entering-1]] in {top port}} {
      set in_port [port_on $to $outside]
    } else {
      set hier_pin [inner_port [lindex $objects $entering]]
      set in_port [expr {$hier_pin eq "" ? "?" : [regsub -all {^.*/|\[[0-9]+\]$} [get_full_name $hier_pin] {}]}]
    }
  }
  if {$from ni {top port}} {
    set outside [lindex $objects $leaving+1]
    if {[region [lindex $names $leaving+1]] in {top port}} {
      set out_port [port_on $from $outside]
    } else {
      set hier_pin [inner_port [lindex $objects $leaving+1]]
      set out_port [expr {$hier_pin eq "" ? "?" : [port_on $from $hier_pin]}]
    }
  }

  set slack [get_property $path_end slack]
  foreach key [list [list $from $to] [list $from $to $out_port>$in_port]] table {::groups ::buses} {
    set record [expr {[dict exists [set $table] $key $check] ? [dict get [set $table] $key $check] : {inf 0 0}}]
    lassign $record worst count failing
    if {$slack < $worst && [llength $key] == 2} {
      dict set ::worst_ends $key $check $path_end
    }
    set record [list [expr {min($worst, $slack)}] [incr count] [expr {$failing + ($slack < 0)}]]
    dict set $table $key $check $record
  }
}

set groups {}
set buses {}
set boundary_paths ""
set top_registers {}
foreach pin [all_registers -clock_pins] {
  if {[region [get_full_name $pin]] eq "top"} { lappend top_registers $pin }
}
foreach instance $partitions {
  set outputs [get_pins -quiet -filter "direction == output" $instance/*]
  set inputs [get_pins -quiet -filter "direction == input" $instance/*]
  foreach check {setup hold} delay {max min} {
    set queries [list [list -through $outputs] [list -from [all_inputs -no_clocks] -through $inputs] \
      [list -from $top_registers -through $inputs]]
    foreach query $queries {
      set ::worst_ends {}
      set path_ends [sta::find_timing_paths -path_delay $delay {*}$query -group_path_count 10000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
      foreach path_end $path_ends {
        classify $path_end $check
      }
      dict for {key worst} $::worst_ends {
        append boundary_paths "\n[join $key { to }], worst $check path\n"
        with_output_to_variable text {sta::report_path_end [dict get $worst $check]}
        append boundary_paths $text
      }
    }
  }
}

set group_lines {}
foreach key [lsort -dictionary [dict keys $groups]] {
  lassign $key from to
  set fields [list $from $to]
  foreach check {setup hold} {
    set record [expr {[dict exists $groups $key $check] ? [dict get $groups $key $check] : {inf 0 0}}]
    lassign $record worst count failing
    row path $from>$to ${check}_worst_ps [ps $worst]
    row path $from>$to ${check}_endpoints $count
    row path $from>$to ${check}_failing $failing
    lappend fields [ps $worst] $count $failing
    if {$failing} {
      fail "path: $failing $check endpoints from $from to $to fail, worst [ps $worst] ps"
    }
  }
  set skew -
  if {$clocks eq "propagated" && [dict exists $insertion core_clk $from] && [dict exists $insertion core_clk $to]} {
    set skew [ps [expr {[lindex [dict get $insertion core_clk $to] 2] - [lindex [dict get $insertion core_clk $from] 2]}]]
  }
  lappend fields $skew
  lappend group_lines [format "%-8s %-8s %10s %6s %5s %10s %6s %5s %8s" {*}$fields]
}
if {![llength $group_lines]} {
  fail "path: no path crosses a partition edge"
}
foreach key [lsort -dictionary [dict keys $buses]] {
  lassign $key from to bus
  foreach check {setup hold} {
    if {![dict exists $buses $key $check]} continue
    lassign [dict get $buses $key $check] worst count failing
    row bus $from>$to:$bus ${check}_worst_ps [ps $worst]
    row bus $from>$to:$bus ${check}_endpoints $count
  }
}

# LOOKUP BUSES
# Requests leave each lane by its lkq_ ports for the map, and answers and credits come back
# from the map into the lane's lkr_ and lkq_credit ports. Each must be met in one cycle.
set lookup_lines {}
set maps [dict keys [dict filter $levels_of value siit_map]]
foreach lane [dict keys [dict filter $levels_of value siit_lane]] {
  foreach map $maps {
    foreach direction {request answer credit} from [list $lane $map $map] to [list $map $lane $lane] \
        pattern {lkq_*>* *>lkr_* *>lkq_credit} {
      set found 0
      set record {}
      foreach check {setup hold} {
        set worst inf
        set count 0
        dict for {key figures} $buses {
          lassign $key bus_from bus_to bus
          if {$bus_from ne $from || $bus_to ne $to || ![string match $pattern $bus]} continue
          if {![dict exists $figures $check]} continue
          lassign [dict get $figures $check] bus_worst bus_count
          set worst [expr {min($worst, $bus_worst)}]
          incr count $bus_count
        }
        if {$count} { incr found }
        lappend record [ps $worst] $count
        row lookup $lane:$direction ${check}_worst_ps [ps $worst]
        row lookup $lane:$direction ${check}_endpoints $count
      }
      if {$found < 2} {
        fail "lookup: no timed $direction path between $lane and $map"
      }
      lappend lookup_lines [format "%-8s %-8s %10s %6s %10s %6s" $lane $direction {*}$record]
    }
  }
}

# REPORT
set elapsed [expr {[clock seconds] - $start_time}]
row run all seconds $elapsed
row run all failures [llength $failures]
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]

set source_text [expr {$parasitics_absent ? "absent, so every wire counts as zero" : [join $parasitics {, }]}]
set lines [list \
  "Flat timing of $top, stage $stage, mode $mode, corner $corner" \
  "" \
  "Netlists: [join [lmap level $levels { set ::env(FLAT_NETLIST_$level) }] {, }]" \
  "Parasitics: $source_text" \
  "Clocks: $clocks" \
  "Constraints: $::env(FLAT_SDC), with a 10% derate on the SRAM macros" \
  "The run passes only when setup and hold slack are at least 0 on every path, in this mode and corner." \
  "" \
  "Overall slack (ps)" \
  [format "  setup  WNS %8s  TNS %10s" [ps $setup_wns] [ps $setup_tns]] \
  [format "  hold   WNS %8s  TNS %10s" [ps $hold_wns] [ps $hold_tns]] \
  "" \
  [expr {$clocks eq "propagated" ? "Clock insertion at flop clock pins, late arrival (ps)" : "Clock insertion: ideal clocks, registers counted only"}] \
  [format "  %-8s %-8s %9s %8s %8s %8s" clock region registers min mean max]]
dict for {clock_name by_region} $insertion {
  dict for {region figures} $by_region {
    lassign $figures count minimum mean maximum
    if {$clocks ne "propagated"} {
      lassign {- - -} minimum mean maximum
    }
    lappend lines [format "  %-8s %-8s %9d %8s %8s %8s" $clock_name $region $count [ps $minimum] [ps $mean] [ps $maximum]]
  }
}
if {[info exists partition_skew]} {
  lappend lines "  core_clk means of the regions differ by up to [ps $partition_skew] ps"
}
lappend lines "" "Paths between regions, worst slack (ps), endpoints and failing endpoints; skew is the capture mean less the launch mean" \
  [format "  %-8s %-8s %10s %6s %5s %10s %6s %5s %8s" from to setup ends fail hold ends fail skew]
foreach line $group_lines { lappend lines "  $line" }
lappend lines "" "Lookup buses, worst slack (ps) and endpoints" \
  [format "  %-8s %-8s %10s %6s %10s %6s" lane bus setup ends hold ends]
foreach line $lookup_lines { lappend lines "  $line" }
lappend lines "" "Run time $elapsed s"
foreach failure $failures { lappend lines "FAIL $failure" }
lappend lines "VERDICT $verdict"

set report [open $out_dir/report.txt w]
puts $report [join $lines \n]
close $report
set summary [open $out_dir/summary.tsv w]
puts $summary [join $rows \n]
close $summary
set paths [open $out_dir/paths.rpt w]
puts $paths $worst_paths
puts $paths $boundary_paths
close $paths
puts [join $lines \n]

if {[llength $failures]} {
  exit 1
}
