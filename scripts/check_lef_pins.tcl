foreach file [list $::env(DATABASE) $::env(LEF)] {
  if {![file exists $file]} {
    utl::error CHK 50 "LEF pins: missing input $file"
  }
}

# The routed design gives the ports that the abstract must have, and its technology reads the abstract.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set design [$block getName]
read_lef -library $::env(LEF)
set master ""
foreach lib [[ord::get_db] getLibs] {
  if {[file rootname [file tail $::env(LEF)]] eq [$lib getName]} {
    set master [$lib findMaster $design]
  }
}
if {$master eq "" || $master eq "NULL"} {
  utl::error CHK 51 "LEF pins: [file tail $::env(LEF)] has no macro $design"
}
set width [$master getWidth]
set height [$master getHeight]
set dbu [$block getDbUnitsPerMicron]
set faults 0

proc fail {message} {
  global faults
  incr faults
  if {$faults <= 20} {
    utl::warn CHK 52 "LEF pins: $message"
  }
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# the pin's edges, from the shapes that touch the macro's outline, and its layers
proc pin_shapes {mterm} {
  global width height
  set edges {}
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      if {[$box xMin] == 0} {
        lappend edges west
      }
      if {[$box xMax] == $width} {
        lappend edges east
      }
      if {[$box yMin] == 0} {
        lappend edges south
      }
      if {[$box yMax] == $height} {
        lappend edges north
      }
    }
  }
  return [list [lsort -unique $edges] [lsort -unique $layers]]
}

# PORTS
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [list [$bterm getIoType] [$bterm getSigType]]
}
set pins {}
foreach mterm [$master getMTerms] {
  dict set pins [$mterm getName] $mterm
}
foreach name [dict keys $ports] {
  if {![dict exists $pins $name]} {
    fail "port $name of $design has no pin"
  }
}

# SIGNAL PINS BY EDGE, SUPPLY PINS BY LAYER
set planned [list west $::env(WEST_PINS) east $::env(EAST_PINS) south $::env(SOUTH_PINS) north $::env(NORTH_PINS)]
set counts {west 0 east 0 south 0 north 0 supply 0}
dict for {name mterm} $pins {
  if {![dict exists $ports $name]} {
    fail "pin $name is no port of $design"
    continue
  }
  lassign [dict get $ports $name] direction use
  if {[$mterm getIoType] ne $direction || [$mterm getSigType] ne $use} {
    fail "pin $name is [$mterm getIoType] [$mterm getSigType], the port [join [dict get $ports $name]]"
  }
  lassign [pin_shapes $mterm] edges layers
  if {![llength $layers]} {
    fail "pin $name has no shape"
    continue
  }
  if {$use in {POWER GROUND}} {
    dict incr counts supply
    foreach layer $layers {
      if {$layer ni $::env(SUPPLY_LAYERS)} {
        fail "supply pin $name has a shape on $layer, planned on $::env(SUPPLY_LAYERS) alone"
      }
    }
    continue
  }
  set wanted ""
  dict for {edge patterns} $planned {
    if {[matches $name $patterns]} {
      set wanted $edge
    }
  }
  if {$wanted eq ""} {
    fail "pin $name matches no planned edge"
    continue
  }
  set layers_wanted $::env([string toupper $wanted]_LAYERS)
  if {$edges ne [list $wanted]} {
    fail "pin $name is on the [expr {[llength $edges] ? [join $edges { and }] : {no}}] edge, planned $wanted"
  }
  foreach layer $layers {
    if {$layer ni $layers_wanted} {
      fail "pin $name is on $layer, planned on the $wanted edge in $layers_wanted"
    }
  }
  dict incr counts $wanted
}
if {[dict get $counts supply] < 2} {
  fail "[dict get $counts supply] supply pins, a power and a ground pin at least are planned"
}

set macro_size [format "%.2f x %.2f um" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
puts "LEF pins: $design $macro_size, [dict size $pins] pins: [join [lmap {edge count} $counts { string cat $edge " " $count }] {, }]"
if {$faults} {
  utl::error CHK 53 "LEF pins: $faults faults in [file tail $::env(LEF)]"
}
puts "LEF pins: every pin of [file tail $::env(LEF)] is on its planned edge and layer"
