# INPUTS
# Both levels must be routed.
source [file join [file dirname [info script]] level_inputs.tcl]

# The bad-input case replaces the top's netlist and keeps its parasitics.
set report [open $::env(REPORT) w]
set inputs [concat $::env(SDC) $::env(LEFS) $::env(SLOW_LIBS) $::env(FAST_LIBS)]
foreach level {kohala_tsg tsg_source} {
  lassign [level_inputs $level] netlist($level) spef($level,slow) spef($level,fast)
  if {$level eq "kohala_tsg" && [info exists ::env(TOP_NETLIST)]} {
    set netlist($level) $::env(TOP_NETLIST)
  }
  lappend inputs $netlist($level) $spef($level,slow) $spef($level,fast)
  set line "$level: $netlist($level), $spef($level,slow), $spef($level,fast)"
  puts $line
  puts $report $line
}
foreach file $inputs {
  if {![file exists $file]} {
    utl::error CHK 20 "clock tree: missing input $file"
  }
}

# LIBRARIES AND DESIGN
define_corners {*}$corners
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_verilog $netlist(tsg_source)
read_verilog $netlist(kohala_tsg)
link_design -hier kohala_tsg

foreach corner $corners {
  read_spef -corner $corner $spef(kohala_tsg,$corner)
  foreach instance $instances {
    read_spef -corner $corner -path $instance $spef(tsg_source,$corner)
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# CLOCK SINKS
# Registers are the edge-triggered flops of each clock. Clock gates are latches and drop out, and the
# SRAMs are added by their clock pin.
set srams [get_cells -hierarchical -filter "ref_name==$::env(SRAM)"]
set sram_clock_pins [lmap sram $srams { get_pins -of_objects $sram -filter "name==A_CLK" }]
if {[llength $sram_clock_pins] != 8} {
  utl::error CHK 21 "clock tree: [llength $sram_clock_pins] SRAM clock pins found, 8 expected"
}

# the arrival midway between early and late, as the port budgets take it
proc arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    return ""
  }
  if {[string is double -strict $rise_early] && [string is double -strict $rise_late]} {
    return [expr {($rise_early + $rise_late) / 2}]
  }
  if {[string is double -strict $fall_early] && [string is double -strict $fall_late]} {
    return [expr {($fall_early + $fall_late) / 2}]
  }
  return ""
}

# PORT PATHS
# Registers that a data port reaches, or that reach one, through logic alone. Clocks, resets and
# scan ports are left out.
set data_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {![regexp {^(clk_|rst_|scan_)} [get_name $port]]} {
    lappend data_ports $port
  }
}
set port_registers {}
foreach cell [concat [get_fanout -from $data_ports -endpoints_only -only_cells] \
                [get_fanin -to $data_ports -startpoints_only -only_cells]] {
  dict set port_registers [get_full_name $cell] 1
}

# ARRIVALS
proc summary {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $values 0] $mean [lindex $values end]]
}

# clock {skew_ns insertion_ns}, with the insertion delay held at the slow corner only
set limits $::env(CLOCK_LIMITS)
set failed 0
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  if {![dict exists $limits $clock]} {
    utl::error CHK 22 "clock tree: no limit for $clock"
  }
  lassign [dict get $limits $clock] skew_limit insertion_limit
  set registers [all_registers -clock $clock -edge_triggered -clock_pins]
  if {[llength $registers] == 0} {
    utl::error CHK 23 "clock tree: $clock reaches no register"
  }
  foreach corner $corners {
    set times {}
    set at_ports {}
    set named {}
    foreach pin $registers {
      set time [arrival $pin $clock $corner]
      if {$time eq ""} {
        utl::error CHK 24 "clock tree: no arrival of $clock at [get_full_name $pin] in $corner"
      }
      lappend times $time
      lappend named [list $time [get_full_name $pin]]
      if {[dict exists $port_registers [get_full_name [get_property $pin instance]]]} {
        lappend at_ports $time
      }
    }
    set srams {}
    foreach pin $sram_clock_pins {
      set time [arrival $pin $clock $corner]
      if {$time ne ""} {
        lappend srams $time
        lappend named [list $time [get_full_name $pin]]
      }
    }

    lassign [summary [concat $times $srams]] least mean most
    set skew [expr {$most - $least}]
    set line [format "clock %-8s %-4s %5d registers %d SRAMs  insertion min %.3f mean %.3f max %.3f ns  skew %.3f ns" \
      $clock $corner [llength $times] [llength $srams] $least $mean $most $skew]
    if {[llength $srams]} {
      lassign [summary $srams] sram_least sram_mean sram_most
      append line [format "  SRAMs %.3f to %.3f ns" $sram_least $sram_most]
    }
    if {[llength $at_ports]} {
      lassign [summary $at_ports] port_least port_mean port_most
      set register_mean [lindex [summary $times] 1]
      set off [expr {max($port_most - $register_mean, $register_mean - $port_least)}]
      append line [format "  port registers %d skew %.3f ns, %.3f ns from the mean" [llength $at_ports] \
        [expr {$port_most - $port_least}] $off]
    }
    puts $line
    puts $report $line
    set named [lsort -real -index 0 $named]
    puts $report [format "  earliest %.3f ns at %s, latest %.3f ns at %s" {*}[lindex $named 0] {*}[lindex $named end]]

    if {$skew > $skew_limit} {
      set failed 1
      set line [format "clock tree: %s skew %.3f ns in %s is over %s ns" $clock $skew $corner $skew_limit]
      utl::warn CHK 25 $line
      puts $report $line
    }
    if {$corner eq "slow" && $insertion_limit ne "-" && $most > $insertion_limit} {
      set failed 1
      set line [format "clock tree: %s insertion %.3f ns in %s is over %s ns" $clock $most $corner $insertion_limit]
      utl::warn CHK 26 $line
      puts $report $line
    }
  }
}
close $report

# CLOCK LATENCY REPORTS
foreach clock [all_clocks] {
  report_clock_latency -clock [get_name $clock] >> $::env(REPORT)
}

if {$failed} {
  utl::error CHK 27 "clock tree: a skew or insertion limit is exceeded"
}
puts "clock tree: every clock within its limits"
