#!/usr/bin/env tclsh

if {[llength $argv] ni {2 3}} {
  puts stderr "usage: handoff_sdc.tcl MODE_SDC OUTPUT ?ARRIVALS?"
  exit 1
}
lassign $argv mode_sdc output arrivals_file
set folder [file dirname [file normalize $mode_sdc]]

# MEAN CLOCK ARRIVALS
# One line a clock: its name and its early and late arrival in ns, each averaged over its registers.
# Without the file every arrival is 0, which gives the constraints that the arrivals are measured with.
set arrivals {}
if {$arrivals_file ne ""} {
  set handle [open $arrivals_file r]
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]] || ![string is double -strict [lindex $line 2]]} {
      puts stderr "handoff_sdc: $arrivals_file: can't read the line '$line'"
      exit 1
    }
    dict set arrivals [lindex $line 0] [dict create -min [lindex $line 1] -max [lindex $line 2]]
  }
  close $handle
}

proc arrival {clock side} {
  global arrivals arrivals_file
  if {$arrivals_file eq ""} {
    return 0.0
  }
  if {![dict exists $arrivals $clock]} {
    error "no arrival of $clock in $arrivals_file"
  }
  return [dict get $arrivals $clock $side]
}

# WRITING
set lines {}
set queries {}

proc word {text} {
  global queries
  if {[dict exists $queries $text] || [string is double -strict $text]} {
    return $text
  }
  return [list $text]
}

proc emit {args} {
  global lines
  lappend lines [join [lmap text $args { word $text }]]
  return ""
}

# Object queries stand in the output as they were written, so that patterns keep their meaning.
proc query {command args} {
  global queries
  set text "\[[join [concat [list $command] [lmap text $args { word $text }]]]\]"
  dict set queries $text 1
  return $text
}

# A port delay against the mean arrival is marked by at_mean_arrival and written here with the
# arrival added for an input, or subtracted for an output, whose data then counts from the clock port.
# As with a reference pin, an input's -max delay and an output's -min delay take the late arrival, and
# the other two the early one.
set mean_marker @mean_clock_arrival

proc port_delay {command args} {
  global mean_marker
  set options {}
  set sides {}
  set values {}
  set against_mean 0
  for {set index 0} {$index < [llength $args]} {incr index} {
    set text [lindex $args $index]
    if {$text in {-clock -reference_pin}} {
      incr index
      set value [lindex $args $index]
      if {$text eq "-clock"} {
        set clock $value
        lappend options -clock $value
      } elseif {$value eq $mean_marker} {
        set against_mean 1
      } else {
        error "$command: a reference pin other than the mean arrival can't be written as a number"
      }
    } elseif {$text in {-max -min}} {
      lappend sides $text
    } elseif {[string match -* $text] && ![string is double -strict $text]} {
      lappend options $text
    } else {
      lappend values $text
    }
  }
  lassign $values delay objects
  if {[llength $values] != 2 || ![string is double -strict $delay]} {
    error "$command $args: expected one delay and one set of ports"
  }
  if {!$against_mean} {
    emit $command {*}$options {*}$sides $delay $objects
    return ""
  }
  if {![llength $sides]} {
    set sides {-max -min}
  }
  set input [expr {$command eq "set_input_delay"}]
  foreach side $sides {
    if {$input} {
      set value [format %.4f [expr {$delay + [arrival $clock $side]}]]
    } else {
      set value [format %.4f [expr {$delay - [arrival $clock [dict get {-max -min -min -max} $side]]}]]
    }
    emit $command {*}$options $side $value $objects
  }
  return ""
}

# MODE SDC
# A file that the SDC sources from outside its own folder is not read. Of what such a file gave, only
# at_mean_arrival is provided here, and any other command of it stops the run as unknown.
set reader [interp create]
$reader hide source
$reader alias source read_source
proc read_source {file} {
  global folder reader
  set path [file normalize $file]
  if {[string first $folder/ $path] == 0} {
    return [$reader invokehidden source $path]
  }
  return ""
}

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs
                 all_clocks all_registers current_design} {
  $reader alias $command query $command
}
foreach command {set_input_delay set_output_delay} {
  $reader alias $command port_delay $command
}
$reader alias at_mean_arrival apply {{clock} { list -clock $clock -reference_pin $::mean_marker }}
$reader alias unknown emit

if {[catch {$reader invokehidden source [file normalize $mode_sdc]} message]} {
  puts stderr "handoff_sdc: $mode_sdc: $message"
  exit 1
}

# OUTPUT
set handle [open $output.part w]
puts $handle "# [file tail $output]: constraints of [file tail $mode_sdc] written as plain SDC by flow/handoff_sdc.tcl"
if {$arrivals_file ne ""} {
  puts $handle "# Port delays include the mean clock arrival at the registers of the routed design, late in an"
  puts $handle "# input's -max and an output's -min delay, early in the other two, in ns:"
  dict for {clock times} $arrivals {
    puts $handle [format "#   %-10s early %.4f, late %.4f" $clock [dict get $times -min] [dict get $times -max]]
  }
} else {
  puts $handle "# Port delays count from the clock port, with no clock arrival added."
}
puts $handle [join $lines \n]
close $handle
file rename -force $output.part $output
