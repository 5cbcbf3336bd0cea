# ============================================================================
# scan_stitch.tcl : stitch the scan chains by placement
# ============================================================================

# Chains 0 to 14 take the clk_core flops in vertical strips of equal count,
# chain 15 the clk_ring flops. SDFH has QN only, so every chain inverts at
# each stage. A data synchronizer's first stage is always followed by its
# own second stage, so that it drives no other flop and ends no chain.

set block [ord::get_db_block]
set core_chains 15
set ring_chain  15
set band_height 2.16

# Clock domain of a flop: its clock net walked back to a port
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    if {$driver eq ""} { return "" }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set pin CLK
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set pin A
    } else {
      return ""
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# Serpentine order: bands two rows high, x alternating by band
proc scan_serpentine {units band_height} {
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set band [expr {int($y / $band_height)}]
    set key  [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $unit]
  }
  set ordered {}
  foreach entry [lsort -command scan_compare $keyed] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc scan_compare {left right} {
  set band [expr {[lindex $left 0] - [lindex $right 0]}]
  if {$band != 0} { return $band }
  set delta [expr {[lindex $left 1] - [lindex $right 1]}]
  return [expr {$delta < 0 ? -1 : ($delta > 0 ? 1 : 0)}]
}

# ----------------------------------------------------------------------------
# Scan flops and their domains
# ----------------------------------------------------------------------------

set flops  [dict create]
set domain [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} continue
  if {![string match SDFH* $master]} {
    error "scan stitch: [$inst getName] ($master) is not a rising-edge scan flop"
  }
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk_core clk_ring}} {
    error "scan stitch: no clock port found for [$inst getName] (got '$root')"
  }
  dict set flops [$inst getName] $inst
  dict set domain [$inst getName] $root
}

# ----------------------------------------------------------------------------
# Units: single flops, and synchronizer pairs kept together
# ----------------------------------------------------------------------------

set paired [dict create]
set units  {clk_core {} clk_ring {}}
dict for {name inst} $flops {
  if {![string match *first_stage* $name]} continue
  set second [string map {first_stage data_out} $name]
  if {![dict exists $flops $second]} {
    error "scan stitch: synchronizer $name has no second stage $second"
  }
  if {[dict get $domain $name] ne [dict get $domain $second]} {
    error "scan stitch: synchronizer $name and $second are clocked apart"
  }
  dict set paired $name 1
  dict set paired $second 1
  lassign [$inst getLocation] x y
  dict lappend units [dict get $domain $name] [list [expr {$x / 1000.0}] [expr {$y / 1000.0}] $name $second]
}
dict for {name inst} $flops {
  if {[dict exists $paired $name]} continue
  lassign [$inst getLocation] x y
  dict lappend units [dict get $domain $name] [list [expr {$x / 1000.0}] [expr {$y / 1000.0}] $name]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set core_units [lsort -real -index 0 [dict get $units clk_core]]
set core_count 0
foreach unit $core_units { incr core_count [expr {[llength $unit] - 2}] }

set chains {}
set strip  {}
set filled 0
set chain  0
foreach unit $core_units {
  lappend strip $unit
  incr filled [expr {[llength $unit] - 2}]
  if {$chain < $core_chains - 1 && $filled >= ($chain + 1) * $core_count / double($core_chains)} {
    lappend chains [scan_serpentine $strip $band_height]
    set strip {}
    incr chain
  }
}
lappend chains [scan_serpentine $strip $band_height]
lappend chains [scan_serpentine [dict get $units clk_ring] $band_height]

if {[llength $chains] != $core_chains + 1} {
  error "scan stitch: [llength $chains] chains built, [expr {$core_chains + 1}] expected"
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan stitch: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Every scan port gets its own buffer beside the pin, like the ports that the
# flow buffered before the chains existed
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core_box [$block getCoreArea]

proc scan_port_buffer {block master core_box port_name buffer_name} {
  set bterm [$block findBTerm $port_name]
  set box   [$bterm getBBox]
  set x [expr {max([$core_box xMin], min([$core_box xMax] - 1000, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core_box yMin], min([$core_box yMax] - 1000, ([$box yMin] + [$box yMax]) / 2))}]
  set buffer [odb::dbInst_create $block $master $buffer_name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s  %s" chain clock flops "first ... last"]

set stitched 0
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set names {}
  foreach unit [lindex $chains $chain] { lappend names {*}[lrange $unit 2 end] }
  if {[llength $names] == 0} { error "scan stitch: chain $chain is empty" }
  if {[string match *first_stage* [lindex $names end]]} {
    error "scan stitch: chain $chain ends on [lindex $names end]"
  }

  set port_net [scan_port_net $block "scan_in\[$chain\]"]
  set buffer [scan_port_buffer $block $port_buffer_master $core_box "scan_in\[$chain\]" "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $net
  foreach name $names {
    set inst [dict get $flops $name]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    incr stitched
  }

  # scan_out leaves its tie cell for the last flop's QN
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL"} { error "scan stitch: no port scan_out\[$chain\]" }
  set old [$bterm getNet]
  $bterm disconnect
  set buffer [scan_port_buffer $block $port_buffer_master $core_box "scan_out\[$chain\]" "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "scan_out_buffered_$chain"]
  [$buffer findITerm Y] connect $net
  $bterm connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties { odb::dbInst_destroy $tie }
      odb::dbNet_destroy $old
    }
  }

  set clock [dict get $domain [lindex $names 0]]
  puts $report [format "%-6d %-9s %7d  %s ... %s" $chain $clock [llength $names] [lindex $names 0] [lindex $names end]]
}
close $report

if {$stitched != [dict size $flops]} {
  error "scan stitch: $stitched of [dict size $flops] scan flops stitched"
}
puts "scan stitch: $stitched flops on [expr {$core_chains + 1}] chains, [expr {2 * ($core_chains + 1)}] port buffers"
