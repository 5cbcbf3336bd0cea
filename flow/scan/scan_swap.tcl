# ============================================================================
# scan_swap.tcl : replace every flop by its muxed-D scan twin
# ============================================================================

# scan_replace crashes on this kit, so the swap is done on the database.
# DFFHQNx<n> becomes SDFHx<n> and DFFLQNx<n> becomes SDFLx<n>, with D, CLK
# and QN kept and SE on the scan_en port. SI is looped back from the flop's
# own QN until the chains are stitched after placement, so that no input
# floats and no wire crosses the die. With scan_en at 0 the netlist is
# unchanged in function.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
  error "scan swap: the design has no scan_en port net"
}
set scan_enable [$scan_port getNet]

array set twin {
  DFFHQN SDFH
  DFFLQN SDFL
}

set swapped  0
set unhandled {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]

  if {[regexp {^(DFFHQN|DFFLQN)(x\d+)(_ASAP7_75t_\w+)$} $master_name -> kind size suffix]} {
    set scan_master_name $twin($kind)$size$suffix
    set scan_master [$db findMaster $scan_master_name]
    if {$scan_master eq "NULL"} {
      error "scan swap: no master $scan_master_name for [$inst getName]"
    }

    set nets {}
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "scan swap: [$inst getName]/$pin is not connected"
      }
      dict set nets $pin $net
    }

    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK QN} {
      [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
    continue
  }

  # Flops and latches that have no scan twin (asynchronous set or reset,
  # Q-output flops, latches) are left as they are and listed.
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name] && ![string match SDF* $master_name]} {
    lappend unhandled [list [$inst getName] $master_name]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_swap.rpt w]
puts $report "flops swapped to scan masters: $swapped"
puts $report "flops and latches left without scan: [llength $unhandled]"
foreach entry [lsort -index 0 $unhandled] {
  puts $report [format "  %-60s %s" {*}$entry]
}
close $report

puts "scan swap: $swapped flops swapped, [llength $unhandled] left without scan"
foreach entry $unhandled {
  puts [format "scan swap: no scan twin for %s (%s)" {*}$entry]
}
