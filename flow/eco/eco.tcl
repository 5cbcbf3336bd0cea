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

# The typical corner is loaded for the clock slew limit, which sign-off
# judges at TT
proc eco_read_parasitics {} {
  foreach {corner spef} [list slow $::env(ECO_SPEF_SLOW) fast $::env(ECO_SPEF_FAST) typ $::env(ECO_SPEF_TYP)] {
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
# Threshold-voltage swaps
# ----------------------------------------------------------------------------

# A driver whose net misses the slew limit is first given the SLVT twin of
# its cell. The twin has the same footprint and pins, so the wires stay.
proc eco_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)" [string trim $line]]} {
      lappend pins [lindex $line 0]
    }
  }
  return [lsort -unique $pins]
}

proc eco_swap_to_slvt {cell} {
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|ICG)} $master] || ![string match *_ASAP7_75t_L $master]} {
    return 0
  }
  set twin [[ord::get_db] findMaster [regsub {_L$} $master _SL]]
  if {$twin eq "NULL"} {
    return 0
  }
  $inst swapMaster $twin
  return 1
}

# Where the driver is already SLVT, the cell driving its input is swapped
# next, since the driver's input slew adds to its output slew.
set swapped 0
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  foreach pin [eco_slew_pins] {
    set net [get_nets -of_objects [get_pins $pin]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      if {[eco_swap_to_slvt $cell]} {
        incr changed
        continue
      }
      foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        foreach upstream [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
          incr changed [eco_swap_to_slvt [get_cells -of_objects $upstream]]
        }
      }
    }
  }
  if {$changed == 0} break
  incr swapped $changed
}
say "$swapped cells on nets with slew misses swapped to SLVT"

# Cells on setup paths under ECO_SETUP_MARGIN get their SLVT twins too,
# from the worst paths up, until the margin is met or no cell is left to
# swap. The margin covers the change of parasitics in a new route.
proc eco_setup_swaps {} {
  set margin [sta::time_sta_ui [expr {$::env(ECO_SETUP_MARGIN) * 1e-12}]]
  set total 0
  for {set round 0} {$round < 10} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 3 -slack_max $margin]
    if {[llength $paths] == 0} break
    set changed 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        incr changed [eco_swap_to_slvt [get_cells -of_objects $pin]]
      }
    }
    if {$changed == 0} break
    incr total $changed
  }
  say "$total cells on setup paths under $::env(ECO_SETUP_MARGIN) ps swapped to SLVT"
  return $total
}
eco_setup_swaps
eco_figures swapped

# ----------------------------------------------------------------------------
# Clock slew at TT
# ----------------------------------------------------------------------------

proc eco_clock_slew {pin} {
  sta::redirect_string_begin
  report_slews -corner typ $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
    error "eco: no typical slew at [get_full_name $pin]: $text"
  }
  return [expr {max($rise, $fall)}]
}

# Sign-off judges the clock slew at flip-flops alone (in the final revision
# 7,275 pins for 7,275 flip-flops), so clock gates and SRAM clock pins are
# left out here too
proc eco_clock_slew_nets {} {
  set nets {}
  set over 0
  foreach pin [all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    if {[eco_clock_slew $pin] <= $::env(ECO_CLOCK_SLEW)} continue
    incr over
    lappend nets [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
  }
  say "$over clock pins over $::env(ECO_CLOCK_SLEW) ps at TT"
  return [lsort -unique $nets]
}
set clock_slew_nets [eco_clock_slew_nets]

# Sign-off's own slack check (ECO_SLACK_MET) judges setup and hold. Where it
# passes and the swaps left no slew or capacitance miss, nothing needs new
# wires, and the database is written as it is. The flow's own hold view is
# not used for that choice: its port budgets count from another reference
# than sign-off's mean arrival, and it read -2.5 ps at FF on an input where
# sign-off read a pass.
if {$::env(ECO_SLACK_MET) && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0
    && [llength $clock_slew_nets] == 0} {
  write_db $::env(ECO_RESULTS)/6_1_fill.odb
  say "no wires changed"
  say "written $::env(ECO_RESULTS)/6_1_fill.odb"
  close $eco_report
  exit 0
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

# A leaf net over the clock slew limit is bound by its wire where its
# sinks lie far apart: sign-off read 102.9 ps at TT at registers 19 um and
# 27 um from a BUFx12 (13 sinks over 28 x 34 um) and 108.8 ps at SS, so a
# stronger driver does not help. The sinks are split at the widest gap
# along the longer side until each group spans at most ECO_CLOCK_SPAN um
# (half perimeter), and every group gets its own clock buffer at the
# centre of its clock pins, so the net's sinks stay balanced.
proc eco_cluster_sinks {sinks span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || $width + $height <= $span} { return [list $sinks] }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i $index] - [lindex $sorted [expr {$i - 1}] $index]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  return [concat [eco_cluster_sinks [lrange $sorted 0 [expr {$cut - 1}]] $span] \
    [eco_cluster_sinks [lrange $sorted $cut end] $span]]
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_master [[ord::get_db] findMaster $::env(ECO_CLOCK_BUFFER)]
set clock_count 0
foreach name $clock_slew_nets {
  set net [$block findNet $name]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "eco: no shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    lappend sinks [list $iterm $x $y]
  }
  set groups [eco_cluster_sinks $sinks [expr {$::env(ECO_CLOCK_SPAN) * $dbu}]]
  foreach group $groups {
    incr clock_count
    set buffer [odb::dbInst_create $block $clock_master eco_clock_buffer_$clock_count]
    set group_net [odb::dbNet_create $block eco_clock_net_$clock_count]
    $group_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    set x 0
    set y 0
    foreach sink $group {
      lassign $sink iterm sink_x sink_y
      $iterm disconnect
      $iterm connect $group_net
      incr x $sink_x
      incr y $sink_y
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
  say "$name: [llength $sinks] sinks split into [llength $groups] groups behind $::env(ECO_CLOCK_BUFFER)"
}
say "$clock_count clock buffers"

# New nets are judged on placement estimates, the others on sign-off's
# parasitics
estimate_parasitics -placement
eco_read_parasitics
eco_setup_swaps

# ----------------------------------------------------------------------------
# Split of wide nets that miss the slew limit
# ----------------------------------------------------------------------------

# A net with many loads that misses the slew limit at its far loads is
# bound by its own wire: sign-off read 17 ps at a BUFx10's output and
# 319 ps at loads 23 um away (net9170, 64 loads). A stronger driver does
# not help, and repair_design, which sees no parasitics on the wires it
# creates, put 58 of the 64 loads behind one BUFx8 (342 ps after routing).
# The loads are therefore split by place into groups of at most
# ECO_SPLIT_LOADS, halving along the longer side each time, and each group
# is driven by its own buffer at its centre.
proc eco_group_loads {loads limit} {
  if {[llength $loads] <= $limit} { return [list $loads] }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [eco_group_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [eco_group_loads [lrange $sorted $half end] $limit]]
}

set split_master [[ord::get_db] findMaster $::env(ECO_SPLIT_BUFFER)]
set split_count 0
set split_nets [lsort -unique [lmap pin [eco_slew_pins] {get_full_name [get_nets -of_objects [get_pins $pin]]}]]
foreach name $split_nets {
  set net [$block findNet $name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $loads] <= $::env(ECO_SPLIT_LOADS)} continue
  set groups [eco_group_loads $loads $::env(ECO_SPLIT_LOADS)]
  foreach group $groups {
    incr split_count
    set buffer [odb::dbInst_create $block $split_master eco_split_buffer_$split_count]
    set group_net [odb::dbNet_create $block eco_split_net_$split_count]
    $group_net setSigType SIGNAL
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    set x 0
    set y 0
    foreach load $group {
      lassign $load iterm load_x load_y
      $iterm disconnect
      $iterm connect $group_net
      incr x $load_x
      incr y $load_y
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
  say "$name: [llength $loads] loads split into [llength $groups] groups behind $::env(ECO_SPLIT_BUFFER)"
}
say "$split_count split buffers"

# The split nets keep sign-off's parasitics of the unsplit net, so their
# misses are left out here, and repair_design runs only for other misses.
set other_misses 0
foreach pin [eco_slew_pins] {
  set name [get_full_name [get_nets -of_objects [get_pins $pin]]]
  if {$name ni $split_nets && ![string match eco_split_net_* $name]} { incr other_misses }
}
if {$split_count == 0 || $other_misses > 0 || [sta::max_capacitance_violation_count] > 0} {
  repair_design
}

# Timing is repaired only where sign-off's slack check failed
if {!$::env(ECO_SLACK_MET)} {
  repair_timing -setup -setup_margin 0 -skip_last_gasp
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
}

# A threshold-voltage twin has the same footprint and pins, so a cell
# swapped to one keeps its place and its wires.
proc eco_same_footprint {master_before master_now} {
  expr {[regsub {_(L|SL|R)$} $master_before {}] eq [regsub {_(L|SL|R)$} $master_now {}]}
}

# Only new and resized cells move in legalisation
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name] || ![eco_same_footprint [lindex [dict get $cells_before $name] 0] $master]} {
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

# Nets whose pins changed, or whose cells moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] master_before x_before y_before
    if {[eco_same_footprint $master_before [[$inst getMaster] getName]]
        && [list $x_before $y_before] eq [$inst getLocation]} continue
  }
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
set own_nets [dict size $touched]
set removed 0
dict for {name cells} $cells_before {
  if {[string match FILLER* [lindex $cells 0]] || [string match DECAP* [lindex $cells 0]]} continue
  if {[$block findInst $name] eq "NULL"} { incr removed }
}

# The nets that the round changed, for the wire comparison after it
set eco_nets [open $::env(ECO_RESULTS)/eco_nets.txt w]
puts $eco_nets [join [lsort [dict keys $touched]] "\n"]
close $eco_nets

# Untouched cells stay where they were
set untouched_moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  set was [dict get $cells_before $name]
  if {[eco_same_footprint [lindex $was 0] [[$inst getMaster] getName]] && [lrange $was 1 2] ne [$inst getLocation]} {
    incr untouched_moved
  }
}

# Only the changed nets lose their wires
set signal_nets 0
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  incr signal_nets
  if {$::env(ECO_ROUTE) ne "all" && ![dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
say "[llength $changed_cells] new or resized cells, $removed removed, $untouched_moved untouched cells moved, $own_nets nets changed"
say "$destroyed of $signal_nets signal nets to route again ($::env(ECO_ROUTE))"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing, fill and supplies
# ----------------------------------------------------------------------------

write_db $::env(ECO_RESULTS)/eco_placed.odb

if {$::env(ECO_ROUTE) eq "all"} {
  detailed_route -output_drc $::env(ECO_RESULTS)/eco_route_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)
  set violations [detailed_route_num_drvs]
  say "detailed route: $violations violations"
  if {$violations > 0} { error "eco: $violations routing violations left" }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  eco_figures after
  write_db $::env(ECO_RESULTS)/6_1_fill.odb
  say "written $::env(ECO_RESULTS)/6_1_fill.odb"
  close $eco_report
  exit 0
}

# ----------------------------------------------------------------------------
# Route of the changed nets in a scratch session
# ----------------------------------------------------------------------------

# Kept nets next to the new wires, or named in a violation that the router
# cannot mend, join the route as ordinary nets with their wires, so that
# the router judges every rule between them and the new wires and may move
# them. A kept net whose pin the router finds without access (DRT-1231)
# loses its wires instead. The halo is taken once, around the wires of the
# first clean route: the router rewrites the wires of every ordinary net,
# so a halo around those would take in the die.
#
# The router still does not judge every rule between a wire that it moves
# and held wiring: in the base revision a joined net got an M3 patch in
# corner spacing to a held net. After each clean route, the new wires are
# spliced, the database is filled, and the router's checker runs around
# every wire that changed (eco_check.tcl). A held net named in a confirmed
# marker joins the next route. The router may mend such a marker by moving
# the newly joined net next to another held net, so the check can find a
# new marker in each round. The stage fails after eight checks.
set scratch $::env(ECO_RESULTS)/scratch
file mkdir $scratch
set route_script [file join [file dirname [info script]] route_changed.py]
set regular {}
set released {}
proc eco_write_list {path names} {
  set handle [open $path w]
  if {[llength $names]} { puts $handle [join $names \n] }
  close $handle
}
proc eco_read_list {path} {
  set handle [open $path]
  set names [split [string trim [read $handle]] \n]
  close $handle
  return [lsearch -all -inline -not -exact $names {}]
}
set route_start [clock seconds]
# ECO_HALO (um) is the width of the one-shot halo; 0 takes none, and only
# the nets that the router or the check names join the route
set halo_done [expr {$::env(ECO_HALO) == 0}]
set checks 0
for {set check_round 1} {$check_round <= 8} {incr check_round} {
  set violations -1
  for {set attempt 1} {$attempt <= 6} {incr attempt} {
    set tag ${check_round}_$attempt
    eco_write_list $scratch/regular.txt $regular
    eco_write_list $scratch/released.txt $released
    exec openroad -python -exit $route_script hold $::env(ECO_RESULTS)/eco_placed.odb \
      --regular $scratch/regular.txt --release $scratch/released.txt \
      --out-def $scratch/scratch.def --out-guides $scratch/scratch.guide --out-nets $scratch/routed_nets.txt \
      > $scratch/hold_$tag.log 2>@1
    set ::env(SCRATCH_DEF)        $scratch/scratch.def
    set ::env(SCRATCH_GUIDES)     $scratch/scratch.guide
    set ::env(SCRATCH_REPORT)     $scratch/route_drc_$tag.rpt
    set ::env(SCRATCH_ITERATIONS) 10
    set ::env(SCRATCH_ODB)        $scratch/scratch.odb
    catch {exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
      [file join [file dirname [info script]] route_scratch.tcl] > $scratch/route_$tag.log 2>@1}
    set handle [open $scratch/route_$tag.log]
    set log [read $handle]
    close $handle
    set routed_names [eco_read_list $scratch/routed_nets.txt]

    if {[regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $log -> pin_inst pin_term]} {
      set iterm [[$block findInst $pin_inst] findITerm $pin_term]
      set name [[$iterm getNet] getName]
      lappend released $name
      set regular [lsearch -all -inline -not -exact $regular $name]
      say "scratch route $tag: DRT-1231 on $pin_inst/$pin_term, $name released"
      set violations -1
      continue
    }
    if {![regexp {route-scratch: ([0-9]+) violations} $log -> violations]} {
      error "eco: the scratch route wrote no violation count"
    }
    say "scratch route $tag: $violations violations, [llength $routed_names] nets routed"

    if {$violations > 0} {
      set handle [open $::env(SCRATCH_REPORT)]
      set report [read $handle]
      close $handle
      set named {}
      foreach {-> name} [regexp -all -inline {net:(\S+)} $report] {
        if {$name ni $routed_names} { lappend named $name }
      }
    } elseif {$halo_done} {
      break
    } else {
      set halo_done 1
      exec openroad -python -exit $route_script near $scratch/scratch.odb $::env(ECO_RESULTS)/eco_placed.odb --nets $scratch/routed_nets.txt --halo $::env(ECO_HALO) \
        --out $scratch/near_$tag.txt > $scratch/near_$tag.log 2>@1
      set named {}
      foreach name [eco_read_list $scratch/near_$tag.txt] {
        if {$name ni $routed_names && $name ni $released} { lappend named $name }
      }
    }
    set named [lsort -unique $named]
    if {[llength $named] == 0} break
    set regular [concat $regular $named]
    say "[llength $named] kept nets join the route: [lrange $named 0 9][expr {[llength $named] > 10 ? { ...} : {}}]"
  }
  if {$violations != 0} { error "eco: the scratch routes did not end clean ($violations violations)" }
  exec openroad -python -exit $route_script splice $::env(ECO_RESULTS)/eco_placed.odb $scratch/scratch.odb \
    --nets $scratch/routed_nets.txt --out $::env(ECO_RESULTS)/eco_routed.odb > $scratch/splice_$check_round.log 2>@1

  # Fill and supplies on the spliced database
  set ::env(ECO_ROUTED) $::env(ECO_RESULTS)/eco_routed.odb
  file delete $::env(ECO_RESULTS)/6_1_fill.odb
  exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    [file join [file dirname [info script]] eco_finish.tcl] > $scratch/finish_$check_round.log 2>@1
  if {![file exists $::env(ECO_RESULTS)/6_1_fill.odb]} { error "eco: the finish step wrote no database" }

  # The router's checker around the changed wires (eco_check.tcl). A kept
  # net named in a marker beside a changed net joins the next route.
  exec openroad -python -exit $route_script boxes $::env(ECO_RESULTS)/eco_routed.odb $::env(ECO_RESULTS)/eco_placed.odb \
    --nets $scratch/routed_nets.txt --out-nets $scratch/changed_$check_round.txt --out-boxes $scratch/boxes_$check_round.txt \
    > $scratch/boxes_$check_round.log 2>@1
  set ::env(ECO_CHECK_ODB)   $::env(ECO_RESULTS)/6_1_fill.odb
  set ::env(ECO_CHECK_BOXES) $scratch/boxes_$check_round.txt
  set ::env(ECO_CHECK_NETS)  $scratch/changed_$check_round.txt
  set ::env(ECO_CHECK_DIR)   $scratch/check_$check_round
  set ::env(ECO_CHECK_OUT)   $scratch/markers_$check_round.txt
  file delete -force $::env(ECO_CHECK_DIR) $::env(ECO_CHECK_OUT)
  file mkdir $::env(ECO_CHECK_DIR)
  exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    [file join [file dirname [info script]] eco_check.tcl] > $scratch/check_$check_round.log 2>@1
  if {![file exists $::env(ECO_CHECK_OUT)]} { error "eco: the check step wrote no marker list" }
  set handle [open $scratch/boxes_$check_round.log]
  set box_log [read $handle]
  close $handle
  if {![regexp {route-changed: ([0-9]+ of [^\n]*)} $box_log -> box_summary]} { error "eco: the box step wrote no summary" }
  set markers [eco_read_list $::env(ECO_CHECK_OUT)]
  say "check $check_round: $box_summary; [llength $markers] markers confirmed"
  incr checks
  if {[llength $markers] == 0} break

  set named {}
  foreach marker $markers {
    say "check $check_round: marker $marker"
    set held {}
    foreach source [lindex [split $marker |] 3] {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni $routed_names} { lappend held $name }
    }
    if {[llength $held] == 0} { error "eco: a marker names no held net, so no route can mend it: $marker" }
    set named [concat $named $held]
  }
  set named [lsort -unique $named]
  set regular [concat $regular $named]
  say "[llength $named] kept nets named in markers join the route: $named"
}
if {[llength $markers] != 0} { error "eco: [llength $markers] markers left after $checks checks" }
say "scratch routes, splice and checks: [expr {[clock seconds] - $route_start}] s, [llength $regular] kept nets joined, [llength $released] released"

say "written $::env(ECO_RESULTS)/6_1_fill.odb"
close $eco_report
