# CAPTURE BUS BUFFERS
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[get_property [get_lib_cells */[$master getName]] is_buffer]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# the register beside which a cap_out buffer stands: the driver of its input
proc driving_register {inst} {
  foreach iterm [[[buffer_input $inst] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc capture_buffers {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set inst [port_buffer $bterm]
        if {$inst eq ""} {
          utl::error FLW 85 "[$bterm getName] has no port buffer"
        }
        lappend found [list $bterm $inst]
      }
    }
  }
  return $found
}

# Buffers go where their wire starts; legalization puts them on the nearest free sites.
proc place_capture_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin_y [expr {round(($::env(MARGIN) / 2.0) * $dbu)}]
  foreach pair [capture_buffers $::env(SOUTH_PINS)] {
    lassign $pair bterm inst
    $inst setLocation [[$bterm getBBox] xCenter] $margin_y
    $inst setPlacementStatus PLACED
  }
  foreach pair [capture_buffers $::env(NORTH_PINS)] {
    lassign $pair bterm inst
    set register [driving_register $inst]
    if {$register eq ""} {
      utl::error FLW 86 "[$bterm getName] has no register ahead of its buffer"
    }
    lassign [$register getLocation] x y
    $inst setLocation [expr {$x + [[$register getMaster] getWidth]}] $y
    $inst setPlacementStatus PLACED
  }
}

proc size_capture_buffers {} {
  place_capture_buffers
  estimate_parasitics -placement
  set sizes [dict create]
  foreach pair [capture_buffers [concat $::env(SOUTH_PINS) $::env(NORTH_PINS)]] {
    lassign $pair bterm inst
    set net [sta::find_net [[[buffer_output $inst] getNet] getName]]
    set load [$net capacitance [sta::cmd_scene] max]
    set chosen ""
    foreach cell $::env(CAPTURE_BUFFERS) {
      set output [lindex [get_lib_pins */$cell/*] end]
      foreach pin [get_lib_pins */$cell/*] {
        if {[get_property $pin direction] eq "output"} {
          set output $pin
        }
      }
      set delay [expr {[get_property $output drive_resistance] * 1e3 * $load * 1e9}]
      set chosen $cell
      if {$delay <= $::env(CAPTURE_BUFFER_RC)} {
        break
      }
    }
    if {$chosen ne [[$inst getMaster] getName]} {
      replace_cell [$inst getName] $chosen
    }
    dict incr sizes $chosen
  }
  utl::info FLW 87 "capture bus buffers: [join [lmap {cell count} $sizes {format "%d %s" $count $cell}] {, }]"
  place_capture_buffers
}
