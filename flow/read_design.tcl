# LIBRARIES
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# DESIGN
set stage_dir $::env(BUILD_DIR)/$::env(STAGE)
if {[info exists previous_stage]} {
  read_db $::env(BUILD_DIR)/$previous_stage/$previous_stage.odb
} else {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}
if {[info exists ::env(TOOL_SETTINGS)]} {
  source $::env(TOOL_SETTINGS)
}
source $::env(TOOL_EXTRACTION)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
# The SDC is read with its messages kept, so that an object it names and the design lacks stops the stage.
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages \n] {
  if {[string match {*not found*} $line]} {
    utl::error FLW 1 "constraint matches nothing in $::env(DESIGN): $line"
  }
}

set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
