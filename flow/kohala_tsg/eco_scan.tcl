# Scan view of the new netlist: its flops become scan flops and are stitched in the start database's
# chain order, so that the ECO compares like with like and leaves the chains as they are.
source $::env(FLOW_DIR)/scan_insert.tcl
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(ECO_NETLIST)
link_design $::env(DESIGN)
set block [ord::get_db_block]

scan_swap_flops
scan_connect_gates

# CHAINS
set eco_chains [dict create]
source $::env(ECO_CHAINS)
set scan_en [$block findNet scan_en]
set stitched 0
dict for {port names} $eco_chains {
  set flops {}
  foreach name $names {
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
      utl::error FLW 92 "eco: chain $port flop $name is not in the new netlist"
    }
    lappend flops $flop
  }
  stitch_one $block $scan_en $port $flops
  incr stitched [llength $flops]
}

# Every scan flop of the new netlist is on a chain.
set flops [llength [lsearch -all -inline -regexp [lmap inst [$block getInsts] { is_scan_flop $inst }] 1]]
if {$flops != $stitched} {
  utl::error FLW 93 "eco: $flops scan flops in the new netlist, $stitched on the start database's chains"
}
utl::info FLW 94 "eco: $stitched flops stitched on [dict size $eco_chains] chains"
# PORT BUFFERS
# As in the layout, every switching port has its own buffer, so that the update pairs the new
# logic with the start database's port buffers rather than with the ports themselves.
buffer_ports -inputs -outputs
write_verilog $::env(ECO_SCAN_NETLIST)
