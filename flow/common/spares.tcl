# SPARE CLUSTERS
# Clusters of mixed gates and scan flops on a grid, together spare_share of the cell area, with
# every cell centre within spare_reach of a cluster centre. Gate and flop inputs are tied low
# through a tie cell of their own cluster; the flops take the clock so that the tree builder
# hangs them on its leaves, and carry no dont_touch.
set spare_cycle {NAND2x1 NOR2x1 INVx2 SDFHx1 AOI21x1 OAI21x1 BUFx2 AOI22x1 OAI22x1 SDFHx1 AND2x2 OR2x2 XOR2x1 INVx2}
set spare_suffix _ASAP7_75t_L
set spare_clock core_clk

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_logic {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && ![string match spare_* [$inst getName]]}
}

# Cell centres beyond reach of every point in sites
proc beyond_reach {cells sites reach} {
  set far {}
  foreach cell $cells {
    lassign $cell x y
    set near 0
    foreach site $sites {
      if {hypot($x - [lindex $site 0], $y - [lindex $site 1]) <= $reach} { set near 1; break }
    }
    if {!$near} { lappend far $cell }
  }
  return $far
}

# Nearest point of the placement rows
proc onto_rows {x y} {
  set best {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set px [expr {max([microns [$box xMin]] + 1.0, min([microns [$box xMax]] - 1.0, $x))}]
    set py [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  lrange $best 1 2
}

# CELL AREA
# Cells are counted where the legalizer puts them, as global placement can leave some over
# pin channels that hold no rows
detailed_placement
set cells {}
set logic_area 0.0
foreach inst [[block] getInsts] {
  if {![is_logic $inst]} continue
  set master [$inst getMaster]
  set logic_area [expr {$logic_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  lappend cells [centre $inst]
}

# CLUSTER GRID
# A level whose later stages place cells where placement left none (the top's side strips, where
# the tree and repair put buffers) keeps a cluster at every grid point that reaches rows
if {![info exists spare_empty_rows]} {
  set spare_empty_rows 0
}
# Rows of clusters spare_pitch apart in x, and close enough in y that a cell midway between
# four of them is within reach
set core [[block] getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set band [expr {2 * sqrt($spare_reach ** 2 - ($spare_pitch / 2) ** 2)}]
set grid_rows [expr {int(ceil($core_height / $band))}]
set grid_columns [expr {int(ceil($core_width / $spare_pitch))}]
set sites {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set x [expr {[microns [$core xMin]] + ($column + 0.5) * $core_width / $grid_columns}]
    set y [expr {[microns [$core yMin]] + ($row + 0.5) * $core_height / $grid_rows}]
    set site [onto_rows $x $y]
    if {[llength [beyond_reach [list $site] $cells $spare_reach]] == 0
        || ($spare_empty_rows && [llength [beyond_reach [list $site] $sites 5.0]])} {
      lappend sites $site
    }
  }
}

# Registers that a later stepping changes get a cluster at their centre, so that the metal-only
# change finds its gates beside them. Each group of spare_anchors takes one cluster, and names
# are matched without the escapes of their brackets.
foreach group $spare_anchors {
  set members {}
  foreach pattern $group {
    foreach inst [[block] getInsts] {
      if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { lappend members [centre $inst] }
    }
  }
  if {![llength $members]} {
    error "spare anchor $group matches no instance"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $members {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  lappend sites [onto_rows [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

# Cells that legalization could leave out of reach get a cluster of their own
set margin [expr {$spare_reach - 3.0}]
while {[llength [set far [beyond_reach $cells $sites $margin]]]} {
  set site [onto_rows {*}[lindex $far 0]]
  if {[llength [beyond_reach [lrange $far 0 0] [list $site] $margin]]} {
    error "no row within $margin um of the cell at [lindex $far 0]"
  }
  lappend sites $site
}

# CLUSTER CELLS
# Each cluster takes cells from spare_cycle in turn until it holds its share of the area
set cluster_area [expr {$spare_share * $logic_area / [llength $sites]}]
set clock_net [[[block] findBTerm $spare_clock] getNet]

set spare_cells {}
set index 0
foreach site $sites {
  lassign $site x y
  set location [list [dbu $x] [dbu $y]]
  set tie [odb::dbInst_create [block] [[ord::get_db] findMaster TIELOx1$spare_suffix] spare_${index}_tie]
  set low [odb::dbNet_create [block] spare_${index}_low]
  [$tie findITerm L] connect $low
  set members [list $tie]
  set area 0.0
  for {set serial 0} {$area < $cluster_area} {incr serial} {
    set master [[ord::get_db] findMaster [lindex $spare_cycle [expr {$serial % [llength $spare_cycle]}]]$spare_suffix]
    set inst [odb::dbInst_create [block] $master spare_${index}_$serial]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "CLOCK"} {
        $iterm connect $clock_net
      } elseif {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    lappend members $inst
  }
  foreach inst $members {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    if {![string match SDF* [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  lappend spare_cells $members
  incr index
}
global_connect

# LEGALIZE
detailed_placement
set spare_area 0.0
set centres {}
foreach members $spare_cells {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set spare_area [expr {$spare_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    $inst setPlacementStatus FIRM
  }
  lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
set far [beyond_reach $cells $centres $spare_reach]
puts [format "spares: %d clusters, %.1f um2, %.2f%% of %.1f um2 cell area" \
  [llength $centres] $spare_area [expr {100 * $spare_area / $logic_area}] $logic_area]
if {[llength $far]} {
  error "[llength $far] cells lie over $spare_reach um from every spare cluster"
}
