# ============================================================================
# pins.tcl : place the ports in the committed pin order
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Read the pin order table
# ----------------------------------------------------------------------------

set order(south) {}
set order(west)  {}

set table [open $::env(PIN_ORDER_FILE)]
gets $table header
if {$header ne "edge,port,first_bit,last_bit"} {
  error "pin order table: unexpected header '$header'"
}
while {[gets $table line] >= 0} {
  if {[string trim $line] eq ""} continue
  lassign [split $line ,] edge port first last
  if {![info exists order($edge)]} {
    error "pin order table: unknown edge '$edge' in '$line'"
  }
  if {$first eq "" && $last eq ""} {
    lappend order($edge) $port
    continue
  }
  set step [expr {$last >= $first ? 1 : -1}]
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend order($edge) "$port\[$bit\]"
  }
}
close $table

# Every port once, and nothing else
set listed [concat $order(south) $order(west)]
if {[llength [lsort -unique $listed]] != [llength $listed]} {
  error "pin order table names a pin twice"
}
foreach name $listed {
  if {[$block findBTerm $name] eq "NULL"} {
    error "pin order table names $name, which the design does not have"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $listed} {
    error "port [$bterm getName] is missing from the pin order table"
  }
}

# ----------------------------------------------------------------------------
# Tracks and pin shapes
# ----------------------------------------------------------------------------

# Offset and pitch of each layer's tracks along the edge, as make_tracks
# sets them, and the pin width
set track {
  M4 {0.012 0.048 0.024}
  M5 {0.012 0.048 0.024}
  M6 {0.016 0.064 0.032}
  M7 {0.016 0.064 0.032}
}
set depth 0.480

proc on_track {layer_track value} {
  lassign $layer_track offset pitch
  return [format %.3f [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]]
}

set core    [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------

# 628 pins over the core width; neighbours alternate between M5 and M7 so
# that each layer carries a pin every 0.59 um.
set count [llength $order(south)]
set pitch [expr {($core_x1 - $core_x0) / $count}]
set index 0
foreach name $order(south) {
  set layer [expr {$index % 2 ? "M7" : "M5"}]
  set x [on_track [dict get $track $layer] [expr {$core_x0 + ($index + 0.5) * $pitch}]]
  place_pin -pin_name $name -layer $layer -location [list $x 0] \
    -pin_size [list [lindex [dict get $track $layer] 2] $depth] -force_to_die_boundary
  incr index
}

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------

# Clocks, resets, ring and scan stand below the west payload SRAM, from
# north to south, 1 um apart and alternating between M4 and M6.
set west_top   66.0
set west_pitch 1.0
set index 0
foreach name $order(west) {
  set layer [expr {$index % 2 ? "M6" : "M4"}]
  set y [on_track [dict get $track $layer] [expr {$west_top - ($index + 0.5) * $west_pitch}]]
  place_pin -pin_name $name -layer $layer -location [list 0 $y] \
    -pin_size [list $depth [lindex [dict get $track $layer] 2]] -force_to_die_boundary
  incr index
}

puts "pins: [llength $order(south)] on the south edge, [llength $order(west)] on the west edge"
