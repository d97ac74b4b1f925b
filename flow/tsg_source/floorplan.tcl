source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/scan_insert.tcl
source $::env(FLOW_DIR)/regions.tcl

# MEASURED CELL AREA
# Flops count at the size of their scan twins, since the swap follows the floorplan.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin [$db findMaster [scan_twin [$master getName]]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# OUTLINE
# The width is a whole number of TopMetal1 pitches, so that the partition's open TopMetal1 tracks
# meet the top's in every orientation. The core is a whole number of sites wide, one site in from
# the west edge, so that no rail touches the outline and the abstract's supply pins are its
# TopMetal1 straps alone. It starts one row up from the south edge, since the layout tool puts the
# core's corner on the cell grid, which leaves the pins a free row, and it ends half a rail short of
# the north edge, so that the rails stay inside the outline. The height is the least number of rows that gives the
# target utilization over the core outside the keep-out, or a row count that the settings hold.
#
# KEEP-OUT
# Both banks stand on the north edge, bank 0 flush with the core's top, then one gap that the two
# banks share, bank 1, and a halo on bank 1's logic side. The stack is centered, with a halo on each
# side of it toward the strips that run beside both banks.
set sram_master [$db findMaster $::env(SRAM_MASTER)]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
foreach lib [$db getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set tm1_pitch [expr {[[$tech findLayer TopMetal1] getPitch] / double($dbu)}]
set gap $::env(BANK_GAP)
set halo_logic $::env(HALO_LOGIC_SIDE)
set halo_strip $::env(HALO_STRIP_SIDE)

set die_width [expr {$::env(TOPMETAL1_PITCHES) * $tm1_pitch}]
set core_width [expr {floor($die_width / $site_width + 1e-9) * $site_width - $site_width}]
set margin_top [expr {$::env(RAIL_WIDTH) / 2.0}]
set keepout_width [expr {$sram_width + 2 * $halo_strip}]
set keepout_height [expr {2 * $sram_height + $gap + $halo_logic}]
set keepout_area [expr {$keepout_width * $keepout_height}]
set rows [expr {int(ceil(($cell_area * 100.0 / $::env(UTILIZATION) + $keepout_area) / $core_width / $row_height - 1e-9))}]
if {[info exists ::env(ROWS)]} {
  set rows $::env(ROWS)
}
set core_height [expr {$rows * $row_height}]
set die_height [expr {$row_height + $core_height + $margin_top}]
initialize_floorplan -site [$site getName] -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $site_width $row_height [expr {$site_width + $core_width}] [expr {$row_height + $core_height}]]
utl::info FLW 30 [format "outline %.2f x %.2f um (%d TopMetal1 pitches, %d rows), %.0f um2; cell area %.0f um2 with scan" \
  $die_width $die_height $::env(TOPMETAL1_PITCHES) $rows [expr {$die_width * $die_height}] $cell_area]
utl::info FLW 32 [format "keep-out %.2f x %.2f um, %.0f um2; utilization %.1f%% planned" $keepout_width $keepout_height \
  $keepout_area [expr {100.0 * $cell_area / ($core_width * $core_height - $keepout_area)}]]

# TRACKS
# The kit's own track offsets miss the cell pins, so Metal1 to Metal5 get the cell grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# MACROS
# Both banks face their pins south, toward the logic: bank 0's into the shared gap, whence its wires
# run to the strips, bank 1's onto its logic-side halo.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    lappend banks [$inst getName]
  }
}
set banks [lsort $banks]
if {[llength $banks] != 2} {
  utl::error FLW 31 "expected two $::env(SRAM_MASTER) instances, found [llength $banks]"
}
lassign $banks bank0 bank1
set bank_x [expr {$core_x0 + round(($core_width - $sram_width) / 2.0 / $site_width) * $site_width}]
set bank0_y [expr {$core_y1 - $sram_height}]
set bank1_y [expr {$bank0_y - $gap - $sram_height}]
place_macro -macro_name $bank0 -location [list $bank_x $bank0_y] -orientation R0 -exact
place_macro -macro_name $bank1 -location [list $bank_x $bank1_y] -orientation R0 -exact
foreach name $banks {
  [$block findInst $name] setPlacementStatus FIRM
}
cut_rows -halo_width_x $halo_strip -halo_width_y [expr {max($gap, $halo_logic)}]
set logic_y1 [expr {$bank1_y - $halo_logic}]
set strip_west [list $core_x0 [expr {$bank_x - $halo_strip}]]
set strip_east [list [expr {$bank_x + $sram_width + $halo_strip}] [expr {$core_x0 + $core_width}]]

# BANK MUX AND COMMAND REGISTERS
# They take a band under bank 1's halo, across the span of the macro's connected pins. The band is
# as tall as its cells need at the room factor, since the placer keeps every other cell out of it.
set pin_x0 ""
set pin_x1 ""
foreach iterm [[$block findInst $bank1] getITerms] {
  if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set box [$iterm getBBox]
  set x [expr {[$box xCenter] / double($dbu)}]
  if {$pin_x0 eq "" || $x < $pin_x0} {
    set pin_x0 $x
  }
  if {$pin_x1 eq "" || $x > $pin_x1} {
    set pin_x1 $x
  }
}
set room $::env(REGION_ROOM)
set cells [with_fanin_cones [instances_matching $::env(BANK_MUX_INSTANCES)]]
set band [expr {[instance_area $cells] * $room / ($pin_x1 - $pin_x0)}]
place_in_region bank_mux [list [list $pin_x0 [expr {$logic_y1 - $band}] $pin_x1 $logic_y1]] $cells
utl::info FLW 33 [format "bank mux band %.2f to %.2f um wide, %.2f um tall under bank 1" $pin_x0 $pin_x1 $band]

# CHANNEL AND BANK 0 CAPTURE
# The macro's read data arrive 6.9 ns after its clock at the slow corner, so bank 0's capture
# registers must stand at its pins. The gap between the banks gets rows for them, clear of bank 0's
# pins by the pin clearance and of bank 1 by the back clearance, across the macros' width. They
# join the strips' rows on both sides. The registers are fixed there below, after the scan swap.
set gap_y0 [expr {$bank1_y + $sram_height}]
set row_index [expr {int(ceil(($gap_y0 + $::env(CHANNEL_BACK_CLEARANCE) - $core_y0) / $row_height - 1e-9))}]
set channel_y0 [expr {$core_y0 + $row_index * $row_height}]
set channel_rows 0
set channel_x0 [expr {$core_x0 + floor(($bank_x - $halo_strip - $core_x0) / $site_width + 1e-9) * $site_width}]
set channel_x1 [expr {$core_x0 + ceil(($bank_x + $sram_width + $halo_strip - $core_x0) / $site_width - 1e-9) * $site_width}]
set sites [expr {int(round(($channel_x1 - $channel_x0) / $site_width))}]
while {$core_y0 + ($row_index + 1) * $row_height <= $bank0_y - $::env(CHANNEL_PIN_CLEARANCE) + 1e-9} {
  set orient [expr {$row_index % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block channel_row_$channel_rows $site [expr {round($channel_x0 * $dbu)}] \
    [expr {round(($core_y0 + $row_index * $row_height) * $dbu)}] $orient HORIZONTAL $sites [$site getWidth]
  incr row_index
  incr channel_rows
}
set channel_y1 [expr {$core_y0 + $row_index * $row_height}]

# Rows above the channel lie in the strips beside bank 0. A cell there would reach the logic only
# through the strips beside bank 1, which carry bank 0's wires, so those rows go.
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= round($channel_y1 * $dbu)} {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 36 [format "channel between the banks: %d rows from %.2f to %.2f um, %.2f um under bank 0's pins; %d strip rows beside bank 0 removed" \
  $channel_rows $channel_y0 $channel_y1 [expr {$bank0_y - $channel_y1}] $removed]

# PINS
# Every signal pin is on the south edge, which faces the arm, in the order of the pin list from
# west to east at a fixed pitch, ending a little short of the east end. Buses run in bit order,
# so that the two partitions of a column put each bit at the same x.
set names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend names [$bterm getName]
  }
}
set ordered {}
foreach pattern $::env(PIN_ORDER) {
  foreach name [lsort -dictionary $names] {
    if {[string match $pattern $name] && $name ni $ordered} {
      lappend ordered $name
    }
  }
}
if {[llength $ordered] != [llength $names]} {
  utl::error FLW 34 "the pin order places [llength $ordered] of [llength $names] signal pins"
}
set layer [$tech findLayer $::env(PIN_LAYER)]
set pin_width [expr {[$layer getWidth] / double($dbu)}]
set pin_length [expr {[$layer getArea] / double($dbu) / $dbu / $pin_width}]
set pin_length [expr {ceil($pin_length / 0.12) * 0.12}]
set track [expr {[$layer getPitch] / double($dbu)}]
set pitch [expr {$::env(PIN_TRACKS) * $track}]
set x [expr {floor(($die_width - $::env(PIN_END_GAP)) / $track) * $track - ([llength $ordered] - 1) * $pitch}]
foreach name $ordered {
  place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list $pin_width $pin_length]
  set x [expr {$x + $pitch}]
}
utl::info FLW 35 [format "%d pins on the south edge in %s, %.2f um apart, ending at x = %.2f um" \
  [llength $ordered] $::env(PIN_LAYER) $pitch [expr {$x - $pitch}]]

# SCAN SWAP
scan_swap_flops
scan_connect_gates

# BANK 0 CAPTURE REGISTERS
# Each register stands in the channel straight under the read data pin that it captures. The
# placer cannot sort 64 registers along three rows by themselves. Successive bits take the rows in
# turn, so that registers wider than the pins' spacing fit.
set channel {}
foreach row [$block getRows] {
  if {[string match channel_row_* [$row getName]]} {
    lappend channel $row
  }
}
set ends [lrepeat [llength $channel] -1]
set placements {}
foreach inst [instances_matching $::env(BANK0_INSTANCES)] {
  set x ""
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set x [[$iterm getBBox] xCenter]
    }
  }
  if {$x eq ""} {
    utl::error FLW 37 "[$inst getName] does not capture a pin of a bank"
  }
  lappend placements [list $inst $x]
}
set index 0
foreach placement [lsort -integer -index 1 $placements] {
  lassign $placement inst x
  set slot [expr {$index % [llength $channel]}]
  set row [lindex $channel $slot]
  lassign [$row getOrigin] row_x row_y
  set site [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set left [expr {max($row_x + round(($x - $width / 2.0 - $row_x) / $site) * $site, [lindex $ends $slot])}]
  $inst setOrient [$row getOrient]
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
  lset ends $slot [expr {$left + $width}]
  incr index
}
utl::info FLW 37 "bank 0 capture: $index registers fixed under their read data pins"

write_db $stage_dir/floorplan.odb
