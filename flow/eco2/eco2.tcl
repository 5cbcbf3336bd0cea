# ============================================================================
# eco2.tcl : second ECO round on the first round's database
# ============================================================================

# The round runs the ECO script as it stands, with one change to its timing
# repair. After a net had been split, repair_timing -hold stopped with
# EST-0104 (inconsistent parasitics state), since the new nets have no
# parasitics while the others carry sign-off's. A repair therefore runs only
# where the stage's own view still misses, and then over a new placement
# estimate with sign-off's parasitics read again on top.
rename repair_timing eco_tool_repair_timing

proc repair_timing {args} {
  if {"-hold" in $args} {
    set bound [sta::time_sta_ui [expr {$::env(ECO_HOLD_MARGIN) * 1e-12}]]
    set met [expr {[sta::worst_slack -min] >= $bound}]
  } else {
    set met [expr {[sta::worst_slack -max] >= 0}]
  }
  if {$met} {
    puts "eco: repair_timing $args left out, met in the stage's view"
    return
  }
  estimate_parasitics -placement
  eco_read_parasitics
  eco_tool_repair_timing {*}$args
}

source $::env(ECO_SCRIPT)
