# ============================================================================
# place_checks.tcl : constraint, macro, supply and timing checks at placement
# ============================================================================

# Run through ORFS's 'run' target, so the flow's variables are set. The mode
# comes from SIGNOFF_MODE (func or shift); timing is reported in func only.

set mode     [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set sdc      $::env(FLOW_SDC_DIR)/cacique_sync_$mode.sdc
set database $::env(RESULTS_DIR)/3_3_place_gp.odb
set report   $::env(REPORTS_DIR)/place_checks_$mode.rpt
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints match the design
# ----------------------------------------------------------------------------

# A query that finds nothing in the SDC fails the check instead of only
# warning, so a renamed port or register cannot drop a constraint unseen.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command unchecked_$command
  proc $command {args} [string map [list @COMMAND@ $command @MODE@ $mode] {
    set found [unchecked_@COMMAND@ {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      fail "@MODE@ SDC: '@COMMAND@ $args' matches nothing"
    }
    return $found
  }]
}
read_sdc $sdc

# ----------------------------------------------------------------------------
# Every endpoint constrained, no loops, clocks and delays complete
# ----------------------------------------------------------------------------

# In shift, OpenSTA passes no edge through a clock gate whose test enable is
# held at 1, so registers behind the SRAMs show as unconstrained there; the
# endpoint check runs in func only and sign-off's early run covers shift.
set setup_checks {-no_input_delay -multiple_clock -no_clock -loops -generated_clocks}
if {$mode eq "func"} { lappend setup_checks -unconstrained_endpoints }
sta::redirect_string_begin
check_setup -verbose {*}$setup_checks
set setup_text [string trim [sta::redirect_string_end]]
if {$setup_text ne ""} {
  fail "$mode check_setup:\n$setup_text"
}

if {$mode eq "func"} {
  sta::redirect_string_begin
  report_checks -unconstrained -path_delay max -format end -group_path_count 20
  set unconstrained_text [sta::redirect_string_end]
  if {[regexp -nocase {unconstrained} $unconstrained_text]} {
    fail "$mode report_checks finds unconstrained paths:\n$unconstrained_text"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 18} {
  fail "expected 18 SRAM macros, found [llength $macros]"
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name is in [$inst getOrient]; only R0 and MY are allowed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name extends past the core"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Every supply pin on a supply net, and each net one connected grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "[expr {$unconnected - 10}] more supply pins are not on a supply net"
}

foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    fail "check_power_grid -net $net_name: $message"
  }
}

# ----------------------------------------------------------------------------
# Setup timing at the slow corner, ideal clocks
# ----------------------------------------------------------------------------

set channel [open $report w]
puts $channel "database $database"
puts $channel "sdc      $sdc"

if {$mode eq "func"} {
  estimate_parasitics -placement
  set wns [worst_slack -max -corner slow]
  set tns [total_negative_slack -max -corner slow]
  puts $channel [format "setup WNS at slow %10.1f ps" $wns]
  puts $channel [format "setup TNS at slow %10.1f ps" $tns]
  puts $channel ""
  puts $channel [format "%10s  %-60s %s" "slack ps" startpoint endpoint]
  foreach path [find_timing_paths -path_delay max -corner slow -sort_by_slack \
                  -group_path_count 30 -endpoint_path_count 1] {
    puts $channel [format "%10.1f  %-60s %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  puts $channel ""
  sta::redirect_string_begin
  report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
  puts $channel [sta::redirect_string_end]
}

# ----------------------------------------------------------------------------
# Size and Vt mix
# ----------------------------------------------------------------------------

set cells 0
set slvt 0
set flops 0
set scan_flops 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"} continue
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  if {[regexp {^(DFF|SDF)} [$master getName]]} { incr flops }
  if {[regexp {^SDF} [$master getName]]} { incr scan_flops }
}
puts $channel ""
puts $channel [format "standard cells    %8d" $cells]
puts $channel [format "cell area         %8.1f um2" $area]
puts $channel [format "SLVT cells        %8d (%.1f%%)" $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
puts $channel [format "flops             %8d, %d of them scan" $flops $scan_flops]
puts $channel ""
puts $channel "failures: [llength $failures]"
foreach message $failures { puts $channel "  $message" }
close $channel

puts "place checks ($mode): [llength $failures] failures, report in $report"
if {[llength $failures]} { exit 1 }
