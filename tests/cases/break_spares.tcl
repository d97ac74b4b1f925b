read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set cluster [expr {[info exists ::env(CLUSTER)] ? $::env(CLUSTER) : ""}]

# ONE CLUSTER REMOVED
# The tie nets lose their dont-touch first, since no pin may leave a dont-touch net.
if {$::env(FAULT) eq "removed"} {
  set nets [lmap net [$block getNets] {expr {[string match spare_${cluster}_* [$net getName]] ? $net : [continue]}}]
  set insts [lmap inst [$block getInsts] {expr {[string match spare_${cluster}_* [$inst getName]] ? $inst : [continue]}}]
  if {[llength $insts] == 0} {
    error "break_spares: no cluster $cluster"
  }
  foreach net $nets {
    $net setDoNotTouch 0
  }
  foreach inst $insts {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  puts "break_spares: [llength $insts] cells of cluster $cluster removed"
}

# ONE SPARE INPUT MOVED OFF ITS TIE
# The input goes onto the trigger input's net, as a fix would join it to logic.
if {$::env(FAULT) eq "untied"} {
  set inst [$block findInst spare_${cluster}_sg13g2_nand2_2_0]
  set net [[$block findBTerm trig] getNet]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "break_spares: no spare nand2 in cluster $cluster, or no trig net"
  }
  set iterm [$inst findITerm A]
  $inst setDoNotTouch 0
  [$iterm getNet] setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  puts "break_spares: [$inst getName]/A moved from its tie to [$net getName]"
}
# THE ONE MUX2 OF SEVERAL CLUSTERS TAKEN
# Each select and output goes onto a net of its own, as a fix would join them to logic, and the list
# of taken spares names them, so only the distance bound of the kind can fail.
if {$::env(FAULT) eq "single_taken"} {
  foreach name $::env(CLUSTERS) {
    set inst [$block findInst spare_${name}_sg13g2_mux2_2_0]
    if {$inst eq "NULL"} {
      error "break_spares: no spare mux2 in cluster $name"
    }
    $inst setDoNotTouch 0
    set select [$inst findITerm S]
    [$select getNet] setDoNotTouch 0
    $select disconnect
    $select connect [odb::dbNet_create $block break_mux_select_$name]
    [$inst findITerm X] connect [odb::dbNet_create $block break_mux_$name]
    $inst setDoNotTouch 1
    puts "break_spares: [$inst getName] taken"
  }
}

# ONE SPARE LEFT UNFIXED
if {$::env(FAULT) eq "unfixed"} {
  set inst [$block findInst spare_${cluster}_sg13g2_inv_2_0]
  if {$inst eq "NULL"} {
    error "break_spares: no spare inverter in cluster $cluster"
  }
  $inst setPlacementStatus PLACED
  puts "break_spares: [$inst getName] set to PLACED"
}

# ONE LOGIC CELL IN THE TOP'S NORTH MARGIN
# The first output register goes onto the top row of the die, which the spare grid leaves out.
if {$::env(FAULT) eq "margin"} {
  set inst [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {expr {[string match u_output.* [$inst getName]] ? $inst : [continue]}}]] 0]
  set top_row [lindex [lsort -integer -decreasing -index 0 \
    [lmap row [$block getRows] {list [[$row getBBox] yMin] [[$row getBBox] xMin]}]] 0]
  if {$inst eq ""} {
    error "break_spares: no output register to move"
  }
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {[lindex $top_row 1] + 400000}] [lindex $top_row 0]
  puts "break_spares: [$inst getName] moved into the north margin at y = [expr {[lindex $top_row 0] / 1000.0}] um"
}
write_db $::env(OUTPUT_DB)
