# FANOUT TREES
# A reset or scan enable net gets a buffer tree planned from its sinks' places, in place of the
# chains that slew repair strings along a long net. The sinks are split in halves across their
# longer extent until each group is within the fanout, each group gets a buffer at its centre,
# and the buffers' inputs are grouped the same way up to the driver. Leaves drive nearby sinks and
# take a small buffer, the levels above a large one. The tree's cells and nets
# are kept from later repair.
proc sink_place {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_sinks {sinks fanout} {
  set groups [expr {([llength $sinks] + $fanout - 1) / $fanout}]
  if {$groups <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
  set half [expr {int(round([llength $sorted] * double($groups / 2) / $groups))}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
            [split_sinks [lrange $sorted $half end] $fanout]]
}

proc build_fanout_tree {net leaf_name buffer_name fanout prefix} {
  set block [ord::get_db_block]
  foreach name [list $leaf_name $buffer_name] {
    if {[[ord::get_db] findMaster $name] eq "NULL"} {
      utl::error FLW 80 "no buffer $name for the fanout trees"
    }
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [concat [list $iterm] [sink_place $iterm]]
    }
  }
  set sinks_all $sinks
  set count 0
  set level 0
  set kept {}
  while {[llength $sinks] > $fanout} {
    set master [[ord::get_db] findMaster [expr {$level == 0 ? $leaf_name : $buffer_name}]]
    set input [$master findMTerm A]
    set output [$master findMTerm X]
    set next {}
    foreach group [split_sinks $sinks $fanout] {
      set xs [lmap sink $group {lindex $sink 1}]
      set ys [lmap sink $group {lindex $sink 2}]
      set x [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)}]
      set y [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]
      set name ${prefix}_${level}_$count
      set inst [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block ${name}_net]
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [$inst getITerm $output] connect $branch
      [$inst getITerm $input] connect $net
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      lappend kept [$inst getName] [$branch getName]
      lappend next [list [$inst getITerm $input] $x $y]
      incr count
    }
    set sinks $next
    incr level
  }
  foreach {cell branch} $kept {
    set_dont_touch [get_cells $cell]
    set_dont_touch [get_nets $branch]
  }
  utl::info FLW 81 "fanout tree on [$net getName]: [llength $sinks_all] sinks, $count buffers in $level levels"
  return $count
}

# Synthesis buffers the reset and scan enable nets already. The buffers that stand between a
# root net, one driven by anything but a buffer, and its sinks are taken out first, so that the
# tree is planned over all the sinks.
proc is_buffer_cell {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc root_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer_cell [$driver getInst]]} {
      return $net
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $net
}

proc flatten_buffers {root} {
  set removed 0
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer_cell $inst]} {
        continue
      }
      set branch ""
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set branch [$out getNet]
        }
      }
      if {$branch eq "" || [llength [$branch getBTerms]] > 0} {
        continue
      }
      foreach load [$branch getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $root
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $branch
      incr removed
      lappend queue $root
      break
    }
  }
  return $removed
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    incr count [$iterm isInputSignal]
  }
  return $count
}

# Every net into a reset pin, but those of tie cells, and the net of each named port get a tree.
proc build_planned_trees {} {
  set block [ord::get_db_block]
  set roots {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm $::env(TREE_RESET_PIN)]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set root [root_net [$iterm getNet]]
    set driver [driver_of $root]
    if {$driver eq "" || ![is_tie $driver]} {
      dict set roots [$root getName] $root
    }
  }
  foreach port $::env(TREE_PORTS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 83 "no net on port $port for a fanout tree"
    }
    dict set roots [[$bterm getNet] getName] [$bterm getNet]
  }
  set index 0
  foreach name [lsort [dict keys $roots]] {
    set net [dict get $roots $name]
    set removed [flatten_buffers $net]
    if {[sink_count $net] > $::env(TREE_FANOUT)} {
      utl::info FLW 84 "$name: $removed buffers of synthesis taken out"
      build_fanout_tree $net $::env(TREE_LEAF_BUFFER) $::env(TREE_BUFFER) $::env(TREE_FANOUT) tree$index
      incr index
    }
  }
}

proc is_tie {iterm} {
  foreach mterm [[[$iterm getInst] getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      return 0
    }
  }
  return 1
}
