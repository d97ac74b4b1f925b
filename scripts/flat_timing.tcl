# INPUTS
# Until the top is routed it is read from its placement, with parasitics estimated from it.
source [file join [file dirname [info script]] level_inputs.tcl]

proc flat_inputs {level} {
  global build
  set inputs [level_inputs $level]
  if {$level eq "kohala_tsg" && ![file exists [lindex $inputs 0]] && [info exists ::env(ESTIMATE)]} {
    set estimate $::env(ESTIMATE)
    return [list $build/$level/place/$level.v ${estimate}_slow.spef ${estimate}_fast.spef]
  }
  return $inputs
}

set report [open $::env(REPORT) w]
foreach level {kohala_tsg tsg_source} {
  lassign [flat_inputs $level] netlist($level) spef($level,slow) spef($level,fast)
  foreach file [list $netlist($level) $spef($level,slow) $spef($level,fast)] {
    if {![file exists $file]} {
      utl::error CHK 10 "flat timing: missing input $file"
    }
  }
  set line "$level: $netlist($level), $spef($level,slow), $spef($level,fast)"
  puts $line
  puts $report $line
}
foreach file [concat $::env(SDC) $::env(LEFS) $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
  if {![file exists $file]} {
    utl::error CHK 10 "flat timing: missing input $file"
  }
}

# LIBRARIES
define_corners {*}$corners
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

# BOTH LEVELS, LINKED THROUGH THE PARTITIONS
# The hierarchy is kept, so that each partition instance takes its own parasitics.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_verilog $netlist(tsg_source)
read_verilog $netlist(kohala_tsg)
link_design -hier kohala_tsg

# PARASITICS
# The top's file covers its own nets, and the partition's file is read once for each instance.
foreach corner $corners {
  read_spef -corner $corner $spef(kohala_tsg,$corner)
  foreach instance $instances {
    read_spef -corner $corner -path $instance $spef(tsg_source,$corner)
  }
}

# CONSTRAINTS
# The budgets in the SDC are set against the mean clock arrival, which needs the propagated tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# SLACK BY CORNER
set failed 0
foreach corner $corners {
  foreach {side name} {max setup min hold} {
    set slack [worst_slack -$side -corner $corner]
    set tns [total_negative_slack -$side -corner $corner]
    set line [format "flat %-5s %-4s %-5s worst %8.3f ns  total %9.3f ns" $::env(MODE) $corner $name $slack $tns]
    puts $line
    puts $report $line
    if {$slack < 0} {
      set failed 1
    }
  }
}
close $report
foreach corner $corners {
  foreach side {max min} {
    report_checks -path_delay $side -corner $corner -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap} >> $::env(REPORT)
  }
}

if {$failed} {
  utl::error CHK 11 "flat timing: negative slack in $::env(MODE)"
}
