# CORNERS
# Setup is repaired at the slow corner and hold at both. Each corner gets its own libraries, so
# read_design.tcl is given none.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

# Worst setup and hold slack by corner and path group, then the worst paths into the report file.
proc report_corners {report} {
  set file [open $report w]
  close $file
  foreach corner {slow fast} {
    foreach side {max min} {
      puts "$corner $side"
      report_checks -path_delay $side -scenes $corner -format slack_only
      report_checks -path_delay $side -scenes $corner -group_path_count 3 -format full_clock_expanded >> $report
    }
  }
  report_tns
  report_wns
  report_tns -min
  report_wns -min
}
