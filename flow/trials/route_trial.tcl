# ============================================================================
# route_trial.tcl : placement spreading judged at the first route iteration
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pad $::env(TRIAL_PAD)

# Cells to pad: by master pattern, and within a band of rows when given
set padded {}
if {$pad > 0} {
  lassign [concat $::env(TRIAL_BAND) {}] band_low band_high
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} continue
    set matched 0
    foreach pattern $::env(TRIAL_MASTERS) {
      if {[string match $pattern [$master getName]]} { set matched 1 }
    }
    if {!$matched} continue
    if {$band_low ne ""} {
      set y [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
      if {$y < $band_low || $y > $band_high} continue
    }
    lappend padded [sta::find_instance [$inst getName]]
  }
  puts "trial: [llength $padded] cells padded by $pad sites"
  set_placement_padding -instances $padded -left $pad -right $pad
}

# Legalize with the padding, then route globally again
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getLocation] }
if {$pad > 0} {
  detailed_placement
  if {$::env(TRIAL_MIRROR)} { optimize_mirroring }
  check_placement -verbose
}
set moved 0
set distance 0
foreach inst [$block getInsts] {
  lassign [dict get $before [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  if {$x0 != $x1 || $y0 != $y1} {
    incr moved
    set distance [expr {$distance + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
}
puts [format "trial: %d cells moved, %.2f um on average" $moved \
  [expr {$moved ? $distance / double($moved) / $dbu : 0}]]

if {$pad > 0} {
  global_route -congestion_report_file $::env(TRIAL_OUT)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_db $::env(TRIAL_OUT)/5_1_grt.odb

detailed_route -output_drc $::env(TRIAL_OUT)/route_drc.rpt -droute_end_iter $::env(TRIAL_ITERS) \
  -drc_report_iter_step 1 -verbose 1
puts "trial: [detailed_route_num_drvs] violations after iteration $::env(TRIAL_ITERS)"
