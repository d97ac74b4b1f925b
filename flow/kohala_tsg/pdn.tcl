set previous_stage floorplan
source $::env(FLOW_DIR)/read_design.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# TOP GRID
# The top's rows get Metal1 rails that rise to TopMetal1 straps over the arm and margins.
# Horizontal TopMetal2 straps tie those together and cross every partition's TopMetal1 pins.
define_pdn_grid -name top -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $::env(TOPMETAL1_WIDTH) -pitch $::env(TOPMETAL1_PITCH) \
  -offset [expr {$::env(TOPMETAL1_PITCH) / 4.0}]
add_pdn_stripe -grid top -layer TopMetal2 -width $::env(TOPMETAL2_WIDTH) -pitch $::env(TOPMETAL2_PITCH) \
  -offset [expr {$::env(TOPMETAL2_PITCH) / 4.0}] -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# PARTITION SUPPLY PINS
define_pdn_grid -name partition -macro -cells $::env(PARTITION_MASTER)
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# CAPTURE TRACKS
# The floorplan chose the capture pins' tracks clear of the straps that it expected here. A strap
# within a wire's spacing of such a track stops the stage.
set tm1 [$tech findLayer TopMetal1]
set keep [expr {[$tm1 getSpacing] + [$tm1 getWidth] / 2}]
set crossed 0
foreach bterm [$block getBTerms] {
  if {![string match cap_* [$bterm getName]]} {
    continue
  }
  set x [[$bterm getBBox] xCenter]
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $tm1 && [$sbox getDY] > [$sbox getDX] &&
            $x + $keep > [$sbox xMin] && $x - $keep < [$sbox xMax]} {
          incr crossed
        }
      }
    }
  }
}
if {$crossed} {
  utl::error FLW 68 "$crossed TopMetal1 straps stand on capture bus tracks"
}

# ROUTING BLOCKAGES BESIDE THE PARTITIONS
# The margins and the gap beside the partitions carry no vertical signal wires. Left open, their
# Metal2 and Metal4 drew 115 capture wires past the partitions instead of over them on TopMetal1.
# The horizontal layers stay open, since the gcells on the arm's edge would lose their capacity for
# the wires along it. The blockages follow the grid, whose vias there they would otherwise hold off.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set die [$block getDieArea]
set by_x [lsort -integer -index 0 $partitions]
set columns [list [$die xMin] [lindex $by_x 0 0] [lindex $by_x 0 2] [lindex $by_x 2 0] [lindex $by_x 2 2] [$die xMax]]
set blocked 0
foreach partition $partitions {
  lassign $partition x0 y0 x1 y1
  foreach {left right} $columns {
    if {$right <= $left} {
      continue
    }
    foreach name {Metal2 Metal4} {
      odb::dbObstruction_create $block [$tech findLayer $name] $left $y0 $right $y1
    }
    incr blocked
  }
}
utl::info FLW 69 "$blocked stretches beside the partitions blocked on Metal2 and Metal4"

write_db $stage_dir/pdn.odb
