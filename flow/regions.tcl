# GROUPS
proc instances_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Synthesis gives the gates of a module no name of their own, so a group takes the named cells
# together with the gates of their fan-in cones, back to registers, ports and macros. A gate
# that another group already holds stays there.
proc with_fanin_cones {insts} {
  set taken {}
  foreach inst $insts {
    dict set taken $inst 1
  }
  set frontier $insts
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach driver [[$iterm getNet] getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set cell [$driver getInst]
          set master [$cell getMaster]
          if {[dict exists $taken $cell] || [$master isBlock] || [$master findMTerm CLK] ne "NULL" ||
              [$cell getGroup] ne "NULL"} {
            continue
          }
          dict set taken $cell 1
          lappend next $cell
        }
      }
    }
    set frontier $next
  }
  return [dict keys $taken]
}

# Flops count at the size of their scan twins, which they may not have yet.
proc instance_area {insts} {
  set db [ord::get_db]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set twin [$db findMaster [scan_twin [$master getName]]]
    if {$twin ne "NULL"} {
      set master $twin
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Boxes are in microns. The placer keeps every other cell out of all boxes, so each box must be
# sized to its group. A group of several boxes is split by box, each placed cell taking the box
# nearest to it, because the placer otherwise carried port buffers into the far margin.
proc place_in_region {name boxes insts} {
  if {[llength $boxes] > 1} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set members [lrepeat [llength $boxes] {}]
    set loose {}
    foreach inst $insts {
      if {[$inst getPlacementStatus] eq "NONE"} {
        lappend loose $inst
        continue
      }
      set box [$inst getBBox]
      set x [expr {[$box xCenter] / double($dbu)}]
      set y [expr {[$box yCenter] / double($dbu)}]
      set nearest 0
      set best ""
      set index 0
      foreach corners $boxes {
        lassign $corners x0 y0 x1 y1
        set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set nearest $index
        }
        incr index
      }
      lset members $nearest [concat [lindex $members $nearest] [list $inst]]
    }
    set index 0
    foreach corners $boxes group $members {
      place_in_region ${name}_$index [list $corners] $group
      incr index
    }
    if {[llength $loose] == 0} {
      return
    }
    set insts $loose
  }
  utl::info FLW 20 [format "region %s: %d instances, %.0f um2" $name [llength $insts] [instance_area $insts]]
  if {[llength $insts] == 0} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}
