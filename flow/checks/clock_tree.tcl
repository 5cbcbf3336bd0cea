# ============================================================================
# clock_tree.tcl : clock arrivals, port registers and SRAM clocks
# ============================================================================

# Run through ORFS's 'run' target on a database from the clock tree on
# (CLOCK_ODB, CLOCK_SDC). Writes CLOCK_REPORT and fails when a figure
# cannot be measured.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

set channel [open $::env(CLOCK_REPORT) w]
proc say {text} { puts $::channel $text; puts $text }
say "database $::env(CLOCK_ODB)"

# ----------------------------------------------------------------------------
# Register arrivals
# ----------------------------------------------------------------------------

# Midpoint of early and late latency at each register clock pin, by corner
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {[dict size $latencies] == 0} { error "clock tree: no register latency found" }

set mean [dict create]
dict for {clock pins} $latencies {
  set sums [dict create]
  dict for {pin corners} $pins {
    dict for {corner time} $corners { dict lappend sums $corner $time }
  }
  dict for {corner values} $sums {
    set sorted [lsort -real $values]
    set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set mean $clock $corner $average
    say [format "%-9s %-5s registers %6d  latency min %6.1f mean %6.1f max %6.1f ps" $clock $corner \
      [llength $values] [expr {[lindex $sorted 0] * 1e12}] [expr {$average * 1e12}] [expr {[lindex $sorted end] * 1e12}]]
  }
}

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------

set port_registers [dict create]
foreach port [get_ports -quiet {eng_* lnk_* pay_* ring_in_* ring_out_*}] {
  if {[get_property $port direction] eq "input"} {
    set found [get_fanout -from $port -endpoints_only -flat]
  } else {
    set found [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $found {
    if {[get_property $pin is_port]} continue
    set inst [get_property $pin full_name]
    set inst [string range $inst 0 [expr {[string last / $inst] - 1}]]
    dict set port_registers $inst 1
  }
}
if {[dict size $port_registers] == 0} { error "clock tree: no register on a port path" }

set offsets [dict create]
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
    dict for {corner time} $corners {
      set off [expr {($time - [dict get $mean $clock $corner]) * 1e12}]
      set key $clock,$corner
      if {![dict exists $offsets $key] || abs($off) > abs([lindex [dict get $offsets $key] 0])} {
        dict set offsets $key [list $off [get_full_name $pin]]
      }
    }
  }
}
say "port registers: [dict size $port_registers]"
dict for {key entry} $offsets {
  lassign $entry off pin
  say [format "  %-16s worst offset from mean %+6.1f ps at %s" $key $off $pin]
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

set macro_pins {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fake*"]] {
  if {[get_property $pin lib_pin_name] in {clk rclk wclk}} { lappend macro_pins $pin }
}
if {[llength $macro_pins] == 0} { error "clock tree: no SRAM clock pin found" }
set spread [dict create]
foreach pin $macro_pins {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $arrivals {
    dict for {corner time} $corners {
      set off [expr {($time - [dict get $mean $clock $corner]) * 1e12}]
      dict lappend spread $clock,$corner $off
    }
  }
}
say "SRAM clock pins: [llength $macro_pins]"
dict for {key values} $spread {
  set sorted [lsort -real $values]
  say [format "  %-16s offset from register mean %+6.1f to %+6.1f ps" $key [lindex $sorted 0] [lindex $sorted end]]
}

# ----------------------------------------------------------------------------
# Skew and slew
# ----------------------------------------------------------------------------

sta::redirect_string_begin
report_clock_skew
set text [sta::redirect_string_end]
say $text
close $channel
