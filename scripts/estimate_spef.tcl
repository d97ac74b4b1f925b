# CORNERS
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

# PLACED DESIGN
if {![file exists $::env(DATABASE)]} {
  utl::error CHK 1 "no placed database $::env(DATABASE)"
}
read_db $::env(DATABASE)

# WIRES BY PLACEMENT
# The same layers as the flow's own estimates, so that the figures match its placement reports.
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement -spef_file $::env(SPEF)
