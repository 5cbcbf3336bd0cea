# ============================================================================
# macros.tcl : bank and payload SRAM placement, halos, blockages
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Instances of a master, ordered by the index in their hierarchical name
# (u_bank[5]... gives 5). Two instances with one index, or none, is an error.
proc instances_by_index {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![regexp {(\d+)} [$inst getName] -> index]} {
      error "no index in the name of [$inst getName]"
    }
    lappend found [list [scan $index %d] $inst]
  }
  set found [lsort -integer -index 0 $found]
  set indices [lmap entry $found { lindex $entry 0 }]
  set expected {}
  for {set i 0} {$i < $count} {incr i} { lappend expected $i }
  if {$indices ne $expected} {
    error "$master_name instances have indices {$indices}, expected 0 to [expr {$count - 1}]"
  }
  return [lmap entry $found { lindex $entry 1 }]
}

proc place_sram {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s %-4s %8.3f %8.3f" [$inst getName] $orient $x $y]
}

set core    [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Bank SRAMs
# ----------------------------------------------------------------------------

# Banks 2j and 2j+1 form pair j: bank 2j is mirrored (MY) on the west side
# of a pin channel and bank 2j+1 stands in R0 on its east side, so both pin
# columns face the channel. Pairs 0 to 3 form the lower row from west to
# east and pairs 4 to 7 the upper row, which is flush with the core's top.
# The array is centred on the core, with its x on the placement site grid.
# Row origins are multiples of 2.16 um, on both the cell rows and the M4
# tracks of the macro pins, and the upper row ends as close to the core's
# top as that grid allows.
set bank_width    8.36
set bank_height   28.0
set channel       10.044
set row_grid      2.16
set site_width    0.054
set pair_width    [expr {2 * $bank_width + $channel}]
set core_centre_x [expr {($core_x0 + $core_x1) / 2}]
set bank_x0       [expr {round(($core_centre_x - 2 * $pair_width) / $site_width) * $site_width}]
set upper_row_y   [expr {floor(($core_y1 - $bank_height) / $row_grid) * $row_grid}]
set row_y         [list [expr {$upper_row_y - 13 * $row_grid}] $upper_row_y]

set banks [instances_by_index fakeregfile_64x64 16]
set bank_x1 [expr {$bank_x0 + 4 * $pair_width}]
if {abs(($bank_x0 + $bank_x1) / 2 - $core_centre_x) > 0.1} {
  error "bank array is not centred on the core"
}
if {[lindex $row_y 1] + $bank_height > $core_y1} {
  error "upper bank row extends past the core"
}

set index 0
foreach inst $banks {
  set pair [expr {$index / 2}]
  set y    [lindex $row_y [expr {$pair / 4}]]
  set x    [expr {$bank_x0 + ($pair % 4) * $pair_width}]
  if {$index % 2 == 0} {
    place_sram $inst $x $y MY
  } else {
    place_sram $inst [expr {$x + $bank_width + $channel}] $y R0
  }
  incr index
}

# ----------------------------------------------------------------------------
# Payload SRAMs
# ----------------------------------------------------------------------------

# At the core's outer edges and as high as the row grid allows, pins facing inward: payload 0
# at the west end mirrored, payload 1 at the east end in R0.
set payload_width  16.72
set payload_height 42.0
set payload_y      [expr {floor(($core_y1 - $payload_height) / $row_grid) * $row_grid}]

lassign [instances_by_index fakeram_256x64 2] west east
place_sram $west $core_x0 $payload_y MY
place_sram $east [expr {$core_x1 - $payload_width}] $payload_y R0

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# A halo keeps cells off every macro edge; the rows are cut to the same
# distance in the tap step.
set keep_out_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set keep_out_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach inst [concat $banks $west $east] {
  odb::dbBox_create $inst $keep_out_x $keep_out_y $keep_out_x $keep_out_y
}

# The strip above the banks holds only four rows, so the placer is kept out
# of it. The blockage is soft because the tap step puts taps and end caps
# in those rows, and the detailed placer rejects fixed cells under a hard
# blockage (DPL-0033).
set strip_y0 [expr {[lindex $row_y 1] + $bank_height}]
if {$core_y1 - $strip_y0 > 0} {
  create_blockage -region [list $bank_x0 $strip_y0 $bank_x1 $core_y1] -soft
}
