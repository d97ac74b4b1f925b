# MASTERS
proc scan_twin {master_name} {
  if {[regsub {^sg13g2_dfrbp} $master_name sg13g2_sdfrbp twin]} {
    return $twin
  }
  return ""
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]
}

# SWAP
# Call this before the power grid is built, because a master swap on a design with a grid
# crashes on this kit. A scan twin has two more pins, so each flop is rebuilt: a new instance of the twin takes over
# the nets, name and placement group of the old one.
proc scan_swap_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
    if {$twin eq "NULL"} {
      continue
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set scan [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$scan findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    incr swapped
  }
  utl::info FLW 10 "scan: $swapped flops swapped for their scan twins"
}

# CLOCK OF A FLOP
# Follows the clock pin back through buffers, inverters and clock gates to a port.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# SYNCHRONIZERS
# Flops of one synchronizer stay together in stage order, so that no chain ends on a first
# stage and every first stage feeds only its own second stage.
proc sync_key {inst} {
  if {[regexp $::env(SCAN_SYNC_REGEXP) [$inst getName] -> key]} {
    return $key
  }
  return ""
}

proc stage_order {flops} {
  set ordered {}
  set left $flops
  while {[llength $left] > 0} {
    set next [lindex $left 0]
    foreach candidate $left {
      set source [[$candidate findITerm D] getNet]
      set inside 0
      if {$source ne "NULL"} {
        foreach iterm [$source getITerms] {
          if {[$iterm isOutputSignal] && [lsearch -exact $left [$iterm getInst]] >= 0} {
            set inside 1
          }
        }
      }
      if {!$inside} {
        set next $candidate
        break
      }
    }
    lappend ordered $next
    set left [lsearch -all -inline -not -exact $left $next]
  }
  return $ordered
}

# STITCH
# chains: one clock name per chain, in port order from first_port. Flops are shared out by
# clock, then in snake order over the rows, so each chain takes a compact part of its domain.
proc scan_stitch_chains {chains first_port} {
  set block [ord::get_db_block]
  set scan_en [$block findNet scan_en]
  if {$scan_en eq "NULL"} {
    utl::error FLW 11 "scan: no scan_en net"
  }

  # units: single flops, or a synchronizer's flops in stage order
  array set units {}
  array set groups {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set key [sync_key $inst]
    if {$key eq ""} {
      lappend units([clock_root $inst]) [list $inst]
    } else {
      lappend groups($key) $inst
    }
  }
  foreach key [array names groups] {
    set ordered [stage_order $groups($key)]
    lappend units([clock_root [lindex $ordered end]]) $ordered
  }
  foreach clock [array names units] {
    if {$clock eq "" || [lsearch -exact $chains $clock] < 0} {
      utl::error FLW 12 "scan: [llength $units($clock)] flops on clock '$clock', which no chain takes"
    }
  }

  # chains per clock, each taking an equal share of that clock's units in snake order
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set port $first_port
  set clocks {}
  foreach clock $chains {
    if {[lsearch -exact $clocks $clock] < 0} {
      lappend clocks $clock
    }
  }
  foreach clock $clocks {
    set sorted {}
    foreach unit $units($clock) {
      lassign [[lindex $unit 0] getLocation] x y
      set row [expr {$y / $row_height}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend sorted [list $row $key $unit]
    }
    set sorted [lsort -integer -index 1 $sorted]
    set sorted [lsort -integer -index 0 $sorted]
    set count [llength [lsearch -all -exact $chains $clock]]
    set total [llength $sorted]
    for {set chain 0} {$chain < $count} {incr chain} {
      set begin [expr {$chain * $total / $count}]
      set end [expr {($chain + 1) * $total / $count - 1}]
      set flops {}
      foreach entry [lrange $sorted $begin $end] {
        lappend flops {*}[lindex $entry 2]
      }
      stitch_one $block $scan_en $port $flops
      utl::info FLW 13 [format "scan: chain %2d on %-8s %5d flops" $port $clock [llength $flops]]
      incr port
    }
  }
}

# A net without a port or a load goes, with every driver whose outputs then drive nothing, and on
# back through the drivers' inputs.
proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set inputs {}
    set loaded 0
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {[$iterm getSigType] in {POWER GROUND} || $other eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {$other ne $net && ([llength [$other getBTerms]] > 0 || [llength [$other getITerms]] > 1)} {
          set loaded 1
        }
      } else {
        lappend inputs $other
      }
    }
    if {$loaded} {
      continue
    }
    utl::info FLW 193 "scan: [$inst getName] ([[$inst getMaster] getName]) drives nothing and is removed"
    odb::dbInst_destroy $inst
    foreach input [lsort -unique $inputs] {
      remove_unloaded $input
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

proc stitch_one {block scan_en port flops} {
  set in_bterm [$block findBTerm "scan_in\[$port\]"]
  set out_bterm [$block findBTerm "scan_out\[$port\]"]
  if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
    utl::error FLW 15 "scan: no port pair scan_in/scan_out $port"
  }
  set previous [$in_bterm getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$port\]"]
    $in_bterm connect $previous
  }

  foreach flop $flops {
    [$flop findITerm SCE] connect $scan_en
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]__q"]
      [$flop findITerm Q] connect $previous
    }
  }

  # The output port leaves the tie cell that synthesis gave it in place of a chain, and with it every
  # buffer between the two, which would otherwise stay behind driving nothing.
  set out_net [$out_bterm getNet]
  $out_bterm disconnect
  remove_unloaded $out_net
  $out_bterm connect $previous
}

# CLOCK GATES
# Test enables that synthesis left tied are moved to scan_en.
proc scan_connect_gates {} {
  set block [ord::get_db_block]
  set scan_en [$block findNet scan_en]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
      continue
    }
    set enable [$inst findITerm SCE]
    set old [$enable getNet]
    if {$old eq $scan_en} {
      continue
    }
    $enable disconnect
    $enable connect $scan_en
    incr moved
    remove_unloaded $old
  }
  utl::info FLW 14 "scan: $moved clock gate test enables moved to scan_en"
}
