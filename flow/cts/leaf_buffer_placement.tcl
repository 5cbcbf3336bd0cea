# ============================================================================
# leaf_buffer_placement.tcl : leaf clock buffers moved to their sinks
# ============================================================================

# The tree builder puts a leaf buffer on its H-tree branch point, and below
# a clock gate whose registers are scattered (the monitor configuration
# registers) that point can lie 45 um from the registers it drives. Routed
# on M2 to M4, such a leaf gave 67 ps of clock slew at TT against 60. Each
# leaf buffer further than the bound from the centre of its registers is
# moved to that centre, with the tree's dummy loads beside it, so the long
# wire moves above the buffer, where it drives a single pin.
set leaf_move_bound 8.0

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set moved 0
set worst_before 0.0

foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set out "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
  }
  if {$out eq "NULL"} continue

  # Leaf: no clock buffer below it
  set leaf 1
  set sinks 0
  set x_sum 0.0
  set y_sum 0.0
  set dummies {}
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[string match clkbuf_* [$load getName]]} {
      set leaf 0
      break
    }
    if {[string match clkload* [$load getName]]} {
      lappend dummies $load
      continue
    }
    set load_box [$load getBBox]
    set x_sum [expr {$x_sum + ([$load_box xMin] + [$load_box xMax]) / 2.0}]
    set y_sum [expr {$y_sum + ([$load_box yMin] + [$load_box yMax]) / 2.0}]
    incr sinks
  }
  if {!$leaf || $sinks == 0} continue

  set box [$inst getBBox]
  set x_centre [expr {$x_sum / $sinks}]
  set y_centre [expr {$y_sum / $sinks}]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x_centre) \
    + abs(([$box yMin] + [$box yMax]) / 2.0 - $y_centre)) / $units}]
  set worst_before [expr {max($worst_before, $distance)}]
  if {$distance <= $leaf_move_bound} continue

  set x_new [expr {int($x_centre - [$box getDX] / 2.0)}]
  set y_new [expr {int($y_centre - [$box getDY] / 2.0)}]
  $inst setLocation $x_new $y_new
  $inst setPlacementStatus PLACED
  foreach dummy $dummies {
    $dummy setLocation $x_new $y_new
    $dummy setPlacementStatus PLACED
  }
  incr moved
}

puts [format "leaf buffer placement: %d leaf buffers moved, worst distance before %.1f um" $moved $worst_before]
detailed_placement
