# Scan chains of the start database in shift order, one Tcl line a chain, for the scan view of the
# new netlist. Buffers between the flops are passed through.
source $::env(FLOW_DIR)/fanout_trees.tcl
source $::env(FLOW_DIR)/scan_insert.tcl
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_START)
set block [ord::get_db_block]

set file [open $::env(ECO_CHAINS) w]
set first $::env(SCAN_FIRST_PORT)
set last [expr {$first + [llength $::env(SCAN_CHAINS)] - 1}]
for {set port $first} {$port <= $last} {incr port} {
  set flops {}
  set out [$block findBTerm "scan_out\[$port\]"]
  set driver [driver_of [root_net [$out getNet]]]
  while {1} {
    if {$driver eq "" || ![is_scan_flop [$driver getInst]] || [[$driver getMTerm] getName] ne "Q"} {
      utl::error FLW 90 "eco: chain $port does not lead back from a flop's Q to scan_in\[$port\]"
    }
    set flop [$driver getInst]
    set flops [linsert $flops 0 [$flop getName]]
    set source [root_net [[$flop findITerm SCD] getNet]]
    set ports [lmap bterm [$source getBTerms] { $bterm getName }]
    if {"scan_in\[$port\]" in $ports} {
      break
    }
    set driver [driver_of $source]
  }
  puts $file [list dict set eco_chains $port $flops]
  utl::info FLW 91 "eco: chain $port holds [llength $flops] flops"
}
close $file
