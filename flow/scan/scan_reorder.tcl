# ============================================================================
# scan_reorder.tcl : scan chains re-ordered by clock-tree leaf
# ============================================================================

# The chains are stitched by location before the tree exists, so a shift
# path often joins two leaves of the tree, and the skew between them needs a
# hold buffer. Once the tree is built, each chain keeps its flops, its first
# and its last flop, and visits the flops leaf by leaf, the flops of one leaf
# in a row. Synchronizer pairs stay together, first stage ahead.

set block [ord::get_db_block]
set chains 16

# Repair buffers, not the scan port buffers that end a walk
proc reorder_is_buffer {inst} {
  if {[string match scan_*_buffer_* [$inst getName]]} { return 0 }
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Loads of a net, walked through buffers: {SI iterms} {buffers passed}
proc reorder_net_loads {net} {
  set pins {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[reorder_is_buffer $inst]} {
        lappend buffers $inst
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend pending $out }
      } else {
        lappend pins $iterm
      }
    }
  }
  return [list $pins $buffers]
}

proc reorder_scan_load {net} {
  lassign [reorder_net_loads $net] pins buffers
  set found {}
  foreach iterm $pins {
    set name [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {$name eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
      lappend found $iterm
    } elseif {$name eq "A" && [string match scan_out_buffer_* [$inst getName]]} {
      lappend found $iterm
    }
  }
  return $found
}

proc reorder_location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc reorder_leaf {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc reorder_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest-neighbour tour over units {name location ...}, from a location
proc reorder_tour {units from} {
  set tour {}
  while {[llength $units]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach unit $units {
      set distance [reorder_distance $from [lindex $unit 1]]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend tour $unit
    set from [lindex $unit 1]
  }
  return $tour
}

proc reorder_count {insts} {
  set transitions 0
  set length 0.0
  set previous ""
  foreach inst $insts {
    if {$previous ne ""} {
      if {[reorder_leaf $inst] ne [reorder_leaf $previous]} { incr transitions }
      set length [expr {$length + [reorder_distance [reorder_location $inst] [reorder_location $previous]]}]
    }
    set previous $inst
  }
  return [list $transitions $length]
}

set report [open $::env(REPORTS_DIR)/scan_reorder.rpt w]
puts $report [format "%-6s %6s %7s  %-23s %-23s" chain flops leaves "leaf changes before/after" "SI length um before/after"]
set total_before 0
set total_after 0
set buffers_removed 0

for {set chain 0} {$chain < $chains} {incr chain} {

  # --------------------------------------------------------------------------
  # Chain as stitched
  # --------------------------------------------------------------------------

  set buffer [$block findInst "scan_in_buffer_$chain"]
  if {$buffer eq "NULL"} { error "scan reorder: no scan_in_buffer_$chain" }
  set net [[$buffer findITerm Y] getNet]
  set order {}
  set stale_buffers {}
  while {1} {
    set loads [reorder_scan_load $net]
    if {[llength $loads] != 1} {
      error "scan reorder: chain $chain, net [$net getName] reaches [llength $loads] scan inputs"
    }
    set iterm [lindex $loads 0]
    set inst [$iterm getInst]
    if {[string match scan_out_buffer_* [$inst getName]]} break
    lappend order $inst
    if {[llength $order] > 10000} { error "scan reorder: chain $chain does not end" }
    set net [[$inst findITerm QN] getNet]
  }
  set first [lindex $order 0]
  set last  [lindex $order end]

  # Units: synchronizer pairs and single flops
  set units {}
  for {set index 0} {$index < [llength $order]} {incr index} {
    set inst [lindex $order $index]
    set members [list $inst]
    if {[string match *first_stage* [$inst getName]]} {
      lappend members [lindex $order [incr index]]
    }
    lappend units [list $members [reorder_location $inst] [reorder_leaf $inst]]
  }
  set head [lindex $units 0]
  set tail [lindex $units end]

  # --------------------------------------------------------------------------
  # New order: leaf by leaf, nearest neighbour
  # --------------------------------------------------------------------------

  set groups [dict create]
  foreach unit [lrange $units 1 end-1] {
    dict lappend groups [lindex $unit 2] $unit
  }
  set head_leaf [lindex $head 2]
  set tail_leaf [lindex $tail 2]

  set centres {}
  dict for {leaf members} $groups {
    if {$leaf eq $head_leaf || ($leaf eq $tail_leaf && $tail_leaf ne $head_leaf)} continue
    set x 0.0
    set y 0.0
    foreach unit $members {
      set x [expr {$x + [lindex $unit 1 0]}]
      set y [expr {$y + [lindex $unit 1 1]}]
    }
    set count [llength $members]
    lappend centres [list $leaf [list [expr {$x / $count}] [expr {$y / $count}]]]
  }

  set tour [list $head]
  set position [lindex $head 1]
  if {[dict exists $groups $head_leaf]} {
    set tour [concat $tour [reorder_tour [dict get $groups $head_leaf] $position]]
    set position [lindex $tour end 1]
  }
  foreach centre [reorder_tour $centres $position] {
    set part [reorder_tour [dict get $groups [lindex $centre 0]] $position]
    set tour [concat $tour $part]
    set position [lindex $tour end 1]
  }
  if {$tail_leaf ne $head_leaf && [dict exists $groups $tail_leaf]} {
    set tour [concat $tour [reorder_tour [dict get $groups $tail_leaf] $position]]
  }
  lappend tour $tail

  set new_order {}
  foreach unit $tour { lappend new_order {*}[lindex $unit 0] }
  if {[llength $new_order] != [llength $order] || [lsort $new_order] ne [lsort $order]} {
    error "scan reorder: chain $chain lost or gained flops"
  }
  if {[lindex $new_order 0] ne $first || [lindex $new_order end] ne $last} {
    error "scan reorder: chain $chain changed its ends"
  }

  # --------------------------------------------------------------------------
  # Reconnect SI pins after the first flop
  # --------------------------------------------------------------------------

  foreach inst [lrange $order 0 end-1] {
    lassign [reorder_net_loads [[$inst findITerm QN] getNet]] pins buffers
    foreach buffer $buffers { lappend stale_buffers [$buffer getName] }
  }
  set previous $first
  foreach inst [lrange $new_order 1 end] {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect [[$previous findITerm QN] getNet]
    set previous $inst
  }

  # Buffers left with no load after the reconnection go, last ones first
  set stale_buffers [lsort -unique $stale_buffers]
  set removed 1
  while {$removed} {
    set removed 0
    foreach name $stale_buffers {
      set buffer [$block findInst $name]
      if {$buffer eq "NULL"} continue
      set out [[$buffer findITerm Y] getNet]
      if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0)} {
        odb::dbInst_destroy $buffer
        if {$out ne "NULL"} { odb::dbNet_destroy $out }
        incr removed
        incr buffers_removed
      }
    }
  }

  lassign [reorder_count $order] before before_length
  lassign [reorder_count $new_order] after after_length
  incr total_before $before
  incr total_after $after
  puts $report [format "%-6d %6d %7d  %11d / %-9d %11.0f / %-9.0f" $chain [llength $order] \
    [llength [lsort -unique [lmap unit $units {lindex $unit 2}]]] $before $after $before_length $after_length]
}

puts $report "leaf changes along all chains: $total_before before, $total_after after; $buffers_removed scan buffers left without load removed"
close $report
puts "scan reorder: leaf changes along the chains $total_before before, $total_after after"
