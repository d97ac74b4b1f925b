# INPUTS
# The port budgets follow the mean clock arrival over the session's corners, so a level is timed one
# corner at a time as sign-off times it, and the flat design with both corners together as the flat
# timing check does.
set started [clock milliseconds]
source [file join [file dirname [info script]] level_inputs.tcl]
set scope $::env(SCOPE)
set mode $::env(MODE)
set variant $::env(VARIANT)
set session_corners $::env(CORNERS)
if {$scope ni {tsg_source kohala_tsg flat} || $variant ni {unfilled filled}} {
  utl::error CHK 63 "fill timing: unknown scope $scope or variant $variant"
}
foreach corner $session_corners {
  if {$corner ni $corners} {
    utl::error CHK 63 "fill timing: unknown corner $corner"
  }
}

set levels [expr {$scope eq "flat" ? {kohala_tsg tsg_source} : [list $scope]}]
set inputs [concat $::env(SDC) $::env(LEFS)]
foreach level $levels {
  lassign [level_inputs $level] netlist($level) spef($level,slow) spef($level,fast)
  foreach corner $session_corners {
    if {$variant eq "filled"} {
      set spef($level,$corner) $::env(FILLED)/${level}_filled_$corner.spef
    }
    lappend inputs $spef($level,$corner)
  }
  set added($level) $::env(FILLED)/${level}_added.tsv
  lappend inputs $netlist($level) $added($level)
  puts "fill timing: $level $netlist($level), [join [lmap corner $session_corners { set spef($level,$corner) }] {, }]"
}
foreach corner $session_corners {
  set libs($corner) $::env([string toupper $corner]_LIBS)
  if {$scope eq "kohala_tsg"} {
    lappend libs($corner) $::env(PARTITION_[string toupper $corner]_LIB)
  }
  lappend inputs {*}$libs($corner)
}
if {$scope eq "kohala_tsg"} {
  lappend inputs $::env(PARTITION_LEF)
}
foreach file $inputs {
  if {![file exists $file]} {
    utl::error CHK 63 "fill timing: missing input $file"
  }
}

# LIBRARIES
# The top alone takes the partition's timing views, which carry no fill.
define_corners {*}$session_corners
foreach corner $session_corners {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}

# NETLISTS
foreach lef $::env(LEFS) {
  read_lef $lef
}
if {$scope eq "kohala_tsg"} {
  read_lef $::env(PARTITION_LEF)
}
foreach level [lreverse $levels] {
  read_verilog $netlist($level)
}
if {$scope eq "flat"} {
  link_design -hier kohala_tsg
} else {
  link_design $scope
}

# PARASITICS
# Flat, the partition's file is read once for each instance.
foreach corner $session_corners {
  read_spef -corner $corner $spef([lindex $levels 0],$corner)
  if {$scope eq "flat"} {
    foreach instance $instances {
      read_spef -corner $corner -path $instance $spef(tsg_source,$corner)
    }
  }
}

# CONSTRAINTS
# The budgets are set against the mean clock arrival of the propagated tree, which the added
# capacitance moves, so the constraints are read after the parasitics.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ADDED CAPACITANCE BY NET
foreach level $levels {
  set table [open $added($level)]
  gets $table
  while {[gets $table line] >= 0} {
    lassign [split $line \t] net clock before extra
    set fill($level,$net) $extra
  }
  close $table
}

# Nets of the worst paths to a missed bar, data and clock, with the fill's capacitance on each. A
# partition's net is named below its instance in the flat design.
proc fill_on_paths {options} {
  global levels instances fill
  set report [file join $::env(FILLED) report-[pid].txt]
  report_checks {*}$options -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -fields net > $report
  set file [open $report]
  set nets {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s+(\S+) \(net\)\s*$} $line -> net] && $net ni $nets} {
      lappend nets $net
    }
  }
  close $file
  file delete $report
  set rows {}
  foreach net $nets {
    set level [lindex $levels 0]
    set local [string map {\\ {}} $net]
    foreach instance $instances {
      if {[string match $instance/* $local] && "tsg_source" in $levels} {
        set level tsg_source
        set local [string range $local [string length $instance/] end]
      }
    }
    if {[info exists fill($level,$local)] && $fill($level,$local) > 0} {
      lappend rows [list $net $level $fill($level,$local)]
    }
  }
  return [lsort -real -decreasing -index 2 $rows]
}

# WORST SLACK
# Hold at dac_* counts the ports and the output registers that drive them, where the signed flat
# figure lies.
if {$scope eq "flat"} {
  set registers [get_pins -quiet u_output.dac_*/D]
  if {![llength $registers]} {
    utl::error CHK 64 "fill timing: no output register u_output.dac_* in the flat design"
  }
  set dac [concat [get_ports dac_*] $registers]
}
set results [open $::env(RESULTS) a]
set missed {}
foreach corner $session_corners {
  foreach {side check} {max setup min hold} {
    set slack [worst_slack -$side -corner $corner]
    if {$slack > 1e6} {
      utl::error CHK 64 "fill timing: no constrained $check path at $corner in $scope"
    }
    puts $results [format "%-10s %-5s %-4s %-8s %-8s %8.3f" $scope $mode $corner $check $variant $slack]
    if {$slack < 0} {
      lappend missed [list "$check at $corner is [format %.3f $slack] ns, [format %.3f [expr {-$slack}]] ns under its bar of 0 ns" \
        -path_delay $side -corner $corner -slack_max 0]
    }
  }
  if {$scope eq "flat"} {
    set ends [find_timing_paths -path_delay min -to $dac -corner $corner -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      utl::error CHK 64 "fill timing: no hold path to dac_* at $corner"
    }
    set slack [get_property [lindex $ends 0] slack]
    puts $results [format "%-10s %-5s %-4s %-8s %-8s %8.3f" $scope $mode $corner dac_hold $variant $slack]
    if {$slack < $::env(DAC_HOLD)} {
      lappend missed [list "hold at dac_* at $corner is [format %.3f $slack] ns,\
        [format %.3f [expr {$::env(DAC_HOLD) - $slack}]] ns under its bar of $::env(DAC_HOLD) ns" \
        -path_delay min -corner $corner -to $dac -slack_max $::env(DAC_HOLD)]
    }
  }
}
close $results

set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set runs [open $::env(RUNS) a]
puts $runs [format "%-10s %-5s %-9s %-8s %6.1f s" $scope $mode [join $session_corners +] $variant $seconds]
close $runs

# MISSED BARS
# Each miss goes to the log with its paths, and to the misses file with the nets where the fill's
# keep-out would widen.
foreach miss $missed {
  puts "fill timing: $scope $mode $variant: [lindex $miss 0]"
}
if {[llength $missed]} {
  set misses [open $::env(MISSES) a]
  foreach miss $missed {
    puts $misses "$scope $mode $variant: [lindex $miss 0]"
    foreach end [find_timing_paths {*}[lrange $miss 1 end] -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] {
      puts $misses [format "  path %s to %s, slack %.3f ns" [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    }
    set rows [fill_on_paths [lrange $miss 1 end]]
    if {![llength $rows]} {
      puts $misses "  no net of its three worst paths has fill capacitance"
    }
    foreach row [lrange $rows 0 14] {
      puts $misses [format "  %-50s %-10s %8.2f fF" {*}$row]
    }
    report_checks {*}[lrange $miss 1 end] -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
      -fields {slew cap net}
  }
  close $misses
  utl::error CHK 65 "fill timing: $scope $mode $variant misses [llength $missed] bars"
}
puts "fill timing: $scope $mode $variant meets every bar in [format %.1f $seconds] s"
