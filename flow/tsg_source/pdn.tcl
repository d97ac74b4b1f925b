set previous_stage floorplan
source $::env(FLOW_DIR)/read_design.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Metal1 and Metal5 both run horizontally here, so the rails rise straight to the TopMetal1
# straps. Those are few and narrow enough to leave the capture bus its tracks over the partition.
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TOPMETAL1_WIDTH) -pitch $::env(TOPMETAL1_PITCH) \
  -offset [expr {$::env(TOPMETAL1_PITCH) / 4.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# Metal5 straps cross the macros' Metal4 supply pins and climb to TopMetal1.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER)
add_pdn_stripe -grid sram -layer Metal5 -width $::env(METAL5_WIDTH) -pitch $::env(METAL5_PITCH) \
  -offset [expr {$::env(METAL5_PITCH) / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $stage_dir/pdn.odb
