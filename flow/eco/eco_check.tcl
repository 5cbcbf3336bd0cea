# ============================================================================
# eco_check.tcl : the router's checker around the ECO's new wires
# ============================================================================

# The scratch route takes held wiring as fixed, and the router does not
# judge every rule against it: sign-off found an M3 corner spacing marker
# between a patch that the ECO route had added and a held wire. This step
# runs the router's own checker (drt::check_drc) on the spliced and filled
# database, in the boxes around the wires that the round changed
# (route_changed.py boxes), so that the stage can route the nets named in
# a marker again. It decides which nets join the next route; sign-off's
# routing check still judges the result.
#
# The bare checker also reports markers at the edges of its own worker
# tiles, which lie on the global-route cell grid. A marker that names a
# changed net is therefore checked again in a box around it under two
# other cell grids (steps of 3/4 and 5/4 of the flow's), whose tile edges
# lie elsewhere, and is kept only when both find it again.
#
# Inputs (environment): ECO_CHECK_ODB, ECO_CHECK_BOXES (x1 y1 x2 y2 in
# database units, one box a line), ECO_CHECK_NETS (nets with changed wires),
# ECO_CHECK_DIR (work folder), ECO_CHECK_OUT (confirmed markers, one a
# line: type|layer|x1 y1 x2 y2|sources). Fails when it cannot read or
# parse anything it needs.

proc read_lines {path} {
  set handle [open $path]
  set text [string trim [read $handle]]
  close $handle
  return [lsearch -all -inline -not -exact [split $text \n] {}]
}

# Markers of one report: {type layer {x1 y1 x2 y2} {sources}}
proc read_markers {path} {
  if {![file exists $path]} { error "eco-check: the checker wrote no report $path" }
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  set markers {}
  set type ""
  set sources {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      set sources {}
    } elseif {[regexp {^srcs: *(.*)$} $line -> list]} {
      # names keep their backslashes: split on blanks, not as a Tcl list
      set sources [lsort [regexp -all -inline {\S+} $list]]
    } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line -> x1 y1 x2 y2 layer]} {
      if {$type eq ""} { error "eco-check: a marker box without a type in $path" }
      lappend markers [list $type $layer [list $x1 $y1 $x2 $y2] $sources]
      set type ""
    } else {
      error "eco-check: line not understood in $path: $line"
    }
  }
  return $markers
}

proc check_box {name box} {
  set path $::env(ECO_CHECK_DIR)/$name.rpt
  file delete $path
  drt::check_drc -box $box -output_file $path -marker_name $name
  set markers [read_markers $path]
  set count [[[ord::get_db_block] findMarkerCategory $name] getMarkerCount]
  if {$count != [llength $markers]} {
    error "eco-check: $count markers in the database, [llength $markers] read from $path"
  }
  return $markers
}

proc set_grid {step} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set die [$block getDieArea]
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step + 1}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step + 1}] $step
}

proc same_marker {a b} {
  lassign $a type_a layer_a box_a sources_a
  lassign $b type_b layer_b box_b sources_b
  if {$type_a ne $type_b || $layer_a ne $layer_b || $sources_a ne $sources_b} { return 0 }
  lassign $box_a ax1 ay1 ax2 ay2
  lassign $box_b bx1 by1 bx2 by2
  set tolerance 0.01
  return [expr {$ax1 <= $bx2 + $tolerance && $bx1 <= $ax2 + $tolerance && $ay1 <= $by2 + $tolerance && $by1 <= $ay2 + $tolerance}]
}

read_db $::env(ECO_CHECK_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "eco-check: the database has no global-route cell grid" }
set flow_step [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]

set changed [dict create]
foreach name [read_lines $::env(ECO_CHECK_NETS)] { dict set changed $name 1 }
set boxes [read_lines $::env(ECO_CHECK_BOXES)]

# Every marker in the boxes; those that name a changed net are candidates
set found 0
set candidates {}
set index 0
foreach box $boxes {
  if {[llength $box] != 4} { error "eco-check: box not understood: $box" }
  foreach marker [check_box eco_check_[incr index] $box] {
    incr found
    set names [lmap source [lindex $marker 3] { regsub {^net:} $source {} }]
    set hit 0
    foreach name $names { if {[dict exists $changed $name]} { set hit 1 } }
    if {$hit && [lsearch -exact $candidates $marker] < 0} { lappend candidates $marker }
  }
}
puts "eco-check: [llength $boxes] boxes, $found markers, [llength $candidates] name a changed net"

# Each candidate again under two other cell grids
set confirmed {}
set margin [expr {int(1.5 * $units)}]
set index 0
foreach marker $candidates {
  lassign [lindex $marker 2] x1 y1 x2 y2
  set box [list [expr {int($x1 * $units) - $margin}] [expr {int($y1 * $units) - $margin}] \
             [expr {int(ceil($x2 * $units)) + $margin}] [expr {int(ceil($y2 * $units)) + $margin}]]
  set kept 1
  incr index
  foreach step [list [expr {$flow_step * 3 / 4}] [expr {$flow_step * 5 / 4}]] {
    set_grid $step
    set again 0
    foreach other [check_box eco_confirm_${index}_$step $box] {
      if {[same_marker $marker $other]} { set again 1 }
    }
    if {!$again} { set kept 0; break }
  }
  puts "eco-check: [expr {$kept ? {kept} : {not found again}}]: $marker"
  if {$kept} { lappend confirmed $marker }
}

set handle [open $::env(ECO_CHECK_OUT) w]
foreach marker $confirmed {
  lassign $marker type layer box sources
  puts $handle "$type|$layer|$box|$sources"
}
close $handle
puts "eco-check: [llength $confirmed] markers confirmed"
