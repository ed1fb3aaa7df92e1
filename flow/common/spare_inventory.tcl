# SPARE INVENTORY
# Free spare cells of each cluster by master; a spare is free while its outputs drive nothing
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
  }
  return 1
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set spare_cells {}
set inventory {}
foreach inst [[block] getInsts] {
  if {![regexp {^spare_([0-9]+)_[0-9]+$} [$inst getName] -> cluster]} continue
  lappend spare_cells [list $inst [[$inst getMaster] getName] {*}[spare_centre $inst]]
  if {[spare_is_free $inst]} {
    dict incr inventory "$cluster [[$inst getMaster] getName]"
  }
}
foreach key [lsort -dictionary [dict keys $inventory]] {
  puts [format "spare cluster %-4s %-24s %3d free" {*}$key [dict get $inventory $key]]
}
if {![dict size $inventory]} {
  error "no free spare cells"
}

# Free spares of the given masters within reach of a point, nearest first, each as
# {distance instance master}
proc free_spares {x y masters reach} {
  set found {}
  foreach spare $::spare_cells {
    lassign $spare inst master spare_x spare_y
    if {$master ni $masters} continue
    set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
    if {$distance > $reach || ![spare_is_free $inst]} continue
    lappend found [list $distance $inst $master]
  }
  lsort -real -index 0 $found
}

# Area of the spares that drive nothing, tie cells left out
proc unused_spare_area {} {
  set area 0.0
  foreach spare $::spare_cells {
    set inst [lindex $spare 0]
    if {![spare_is_free $inst]} continue
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}
