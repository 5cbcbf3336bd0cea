# ============================================================================
# clock_gate_sizing.tcl : clock gates sized by the slew at their sinks
# ============================================================================

# The tree builder leaves a clock gate with a small fanout driving its
# registers directly. The RTL's ICGx2 then gives up to 66 ps at TT after
# routing on the monitor configuration registers, over the 60 ps limit.
# Each gate whose sinks exceed the slow-corner bound is taken one size up.
# The bound of 70 ps at SS is about 45 ps at TT: the gate's output
# transition at SS is 1.54 times that at TT over its table, and routing adds
# to the placement estimate.
set gate_sizes {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set gate_slew_bound 70.0

proc gate_sink_slew {gate} {
  set worst 0.0
  set out [get_pins -of_objects $gate -filter "direction == output"]
  foreach sink [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $sink slew_max])}]
  }
  return $worst
}

set resized 0
for {set round 0} {$round < [llength $gate_sizes]} {incr round} {
  set changed 0
  foreach gate [get_cells -hier -filter "ref_name =~ ICG*"] {
    set size [lsearch -exact $gate_sizes [get_property $gate ref_name]]
    if {$size < 0} {
      error "clock gate sizing: [get_full_name $gate] is [get_property $gate ref_name]"
    }
    if {$size == [llength $gate_sizes] - 1} continue
    if {[gate_sink_slew $gate] <= $gate_slew_bound} continue
    replace_cell $gate [lindex $gate_sizes [expr {$size + 1}]]
    incr changed
  }
  if {$changed == 0} break
  incr resized $changed
  estimate_parasitics -placement
}

# Gates left over the bound are listed; sign-off's clock slew check judges
# them after routing
set report [open $::env(REPORTS_DIR)/clock_gate_sizing.rpt w]
puts $report [format "%-60s %-20s %8s" gate cell "slew ps"]
set over 0
foreach gate [get_cells -hier -filter "ref_name =~ ICG*"] {
  set slew [gate_sink_slew $gate]
  puts $report [format "%-60s %-20s %8.1f" [get_full_name $gate] [get_property $gate ref_name] $slew]
  if {$slew > $gate_slew_bound} { incr over }
}
puts $report "$resized size steps; $over gates over $gate_slew_bound ps at the slow corner"
close $report
puts "clock gate sizing: $resized size steps, $over gates over $gate_slew_bound ps at the slow corner"
