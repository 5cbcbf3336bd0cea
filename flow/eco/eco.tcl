# ============================================================================
# eco.tcl : timing and slew repair on the routed database
# ============================================================================

# Run through ORFS's 'run' target. Reads ECO_ODB with sign-off's extracted
# parasitics (ECO_SPEF_SLOW, ECO_SPEF_FAST), repairs what is left, routes
# the changed nets again and writes ECO_RESULTS/6_1_fill.odb. Fails on
# anything it cannot repair or route.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(LAYER_PARASITICS_FILE)
set_thread_count $::env(NUM_CORES)

set ::clock_tree_built 1
read_sdc [file join $::env(FLOW_SDC_DIR) cacique_sync_flow.sdc]
read_sdc [file join $::env(FLOW_CTS_DIR) cacique_sync_tree.sdc]
set_propagated_clock [all_clocks]

proc eco_read_parasitics {} {
  foreach {corner spef} [list slow $::env(ECO_SPEF_SLOW) fast $::env(ECO_SPEF_FAST)] {
    if {![file exists $spef]} { error "eco: no parasitics $spef" }
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
  }
}
eco_read_parasitics

set eco_report [open $::env(ECO_REPORT) w]
proc say {text} { puts $::eco_report $text; puts "eco: $text" }

proc eco_figures {label} {
  say [format "%-7s setup %8.1f ps  hold %8.1f ps  slew misses %d  capacitance misses %d" $label \
    [sta::worst_slack -max] [sta::worst_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
eco_figures before

# ----------------------------------------------------------------------------
# Snapshot of cells and nets
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [eco_net_pins $net]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Clock gates first, by the same bound as after the tree. The sizing step
# judges later rounds on placement estimates, so the extracted parasitics
# are read again after it.
source [file join $::env(FLOW_CTS_DIR) clock_gate_sizing.tcl]
eco_read_parasitics

repair_design
repair_timing -setup -setup_margin 0 -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0

# Only new and resized cells move in legalisation
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [lindex $now 0]} {
    lappend changed_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# A new cell that abuts a flip-flop can leave its D pin with no access point
# (DRT-1231), so new and resized cells keep one site free on either side.
if {[llength $changed_cells]} {
  set padded [lmap inst $changed_cells {sta::find_instance [$inst getName]}]
  set_placement_padding -instances $padded -left 1 -right 1
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# Nets whose pins changed, or whose cells moved, lose their wires
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [eco_net_pins $net]} {
    dict set touched $name $net
  }
}
# Nets of the cells around each new or moved cell go too. Kept, their
# wires block the pin access of the new cells' neighbours, and the router
# then stops on a pin without an access point (DRT-1231) on a net that the
# repair never touched.
proc eco_neighbour_nets {block cells margin touched} {
  set units [$block getDbUnitsPerMicron]
  set reach [expr {int($margin * $units)}]
  set boxes {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
      }
      break
    }
  }
  return $touched
}

set moved_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    lappend moved_cells $inst
  }
}
# Pins that an earlier attempt's router found without an access point
# (DRT-1231): their cells' nets and their neighbours' are routed again too
set access_cells {}
if {[file exists $::env(ECO_ACCESS_PINS)]} {
  set pin_file [open $::env(ECO_ACCESS_PINS)]
  foreach pin [split [string trim [read $pin_file]] "\n"] {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} { error "eco: no cell for pin $pin" }
    lappend access_cells $inst
  }
  close $pin_file
}

set own_nets [dict size $touched]
set touched [eco_neighbour_nets $block [concat $moved_cells $access_cells] 2.0 $touched]

# Last attempt: every signal wire goes, and the router starts again from
# the kept global routes
if {$::env(ECO_REROUTE_ALL)} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}

set removed 0
dict for {name cells} $cells_before {
  if {[string match FILLER* [lindex $cells 0]] || [string match DECAP* [lindex $cells 0]]} continue
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
say "[llength $changed_cells] new or resized cells, $removed removed, $own_nets nets changed, [llength $access_cells] cells named by the router, [dict size $touched] nets to route again"

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing, fill and supplies
# ----------------------------------------------------------------------------

# A stop on a pin without an access point (DRT-1231) names the pin before
# any wire is written. That cell's nets and its neighbours' lose their
# wires too, and the router runs again, three times at most in a session.
# The pins go to ECO_ACCESS_PINS, so that a later attempt starts with them.
if {[dict size $touched]} {
  set access_stops 0
  while {1} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(ECO_RESULTS)/eco_route_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} break
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin] || [incr access_stops] > 3} {
      error $message
    }
    set pin_file [open $::env(ECO_ACCESS_PINS) a]
    puts $pin_file $pin
    close $pin_file
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} { error "eco: no cell for pin $pin" }
    set again [eco_neighbour_nets $block [list $inst] 2.0 [dict create]]
    say "detailed route stopped on $pin without an access point; [dict size $again] nets around it lose their wires"
    dict for {name net} $again {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  set violations [detailed_route_num_drvs]
  say "detailed route: $violations violations"
  if {$violations > 0} { error "eco: $violations routing violations left" }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

eco_figures after
write_db $::env(ECO_RESULTS)/6_1_fill.odb
say "written $::env(ECO_RESULTS)/6_1_fill.odb"
close $eco_report
