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
# The width is the macro row's. The height is the least that gives the target utilization over
# the core outside the two macros and their halos.
set sram_master [$db findMaster $::env(SRAM_MASTER)]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
foreach lib [$db getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
lassign $::env(CORE_MARGIN) margin_x margin_y
set halo_pin $::env(HALO_PIN_SIDE)
set halo_inner $::env(HALO_INNER_SIDE)

set die_width $::env(DIE_WIDTH)
set core_width [expr {$die_width - 2 * $margin_x}]
set keepout_area [expr {2 * ($sram_width + $halo_inner) * ($sram_height + $halo_pin)}]
set core_height [expr {($cell_area * 100.0 / $::env(UTILIZATION) + $keepout_area) / $core_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site [$site getName] -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
utl::info FLW 30 [format "outline %.2f x %.2f um, cell area %.0f um2 with scan" $die_width $die_height $cell_area]

# TRACKS
# The kit's own track offsets miss the cell pins, so Metal1 to Metal5 get the cell grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# MACROS
# Bank 0 on the north edge with its pins down, bank 1 on the south edge mirrored so its pins face up.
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
place_macro -macro_name $bank0 -location [list $core_x0 [expr {$core_y1 - $sram_height}]] -orientation R0 -exact
place_macro -macro_name $bank1 -location [list $core_x0 $core_y0] -orientation MX -exact
foreach name $banks {
  [$block findInst $name] setPlacementStatus FIRM
}

# Rows stop a halo short of each macro. The other sides of the macros lie on the core edge.
cut_rows -halo_width_x $halo_inner -halo_width_y $halo_pin

# BANK MUX
# The unpacker and bank mux sit at the middle of the band, within reach of the macros' address
# and control pins. The box is as tall as its cells need at the room factor, since the placer
# keeps every other cell out of it.
set address_x {}
foreach mpin [[$sram_master findMTerm {A_ADDR[0]}] getMPins] {
  foreach box [$mpin getGeometry] {
    lappend address_x [expr {$core_x0 + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set address_x [lindex $address_x 0]
set band_middle [expr {($core_y0 + $core_y1) / 2}]
set reach $::env(BANK_MUX_REACH)
set cells [with_fanin_cones [instances_matching $::env(BANK_MUX_INSTANCES)]]
set half_height [expr {[instance_area $cells] * $::env(REGION_ROOM) / (4 * $reach)}]
place_in_region bank_mux [list [list [expr {$address_x - $reach}] [expr {$band_middle - $half_height}] \
  [expr {$address_x + $reach}] [expr {$band_middle + $half_height}]]] $cells

# PINS
# Every signal pin is on the inner edge (east in R0). Outputs and the clock take its south end,
# which faces the die centre.
set output_pins {}
set input_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set is_output 0
  foreach pattern $::env(OUTPUT_PINS) {
    if {[string match $pattern $name]} {
      set is_output 1
      break
    }
  }
  if {$is_output} {
    lappend output_pins $name
  } else {
    lappend input_pins $name
  }
}
set split_y [expr {$core_y0 + $::env(OUTPUT_SPAN)}]
set_io_pin_constraint -pin_names $output_pins -region right:[format %.2f $core_y0]-[format %.2f $split_y]
set_io_pin_constraint -pin_names $input_pins -region right:[format %.2f $split_y]-[format %.2f $core_y1]
place_pins -hor_layers $::env(PIN_LAYERS) -ver_layers Metal2 \
  -exclude top:* -exclude bottom:* -exclude left:*

# SCAN SWAP
scan_swap_flops
scan_connect_gates

write_db $stage_dir/floorplan.odb
