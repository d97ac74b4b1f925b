# LIBRARIES AND DESIGN
# One corner a session, so that no view takes another corner's delays.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
source $::env(TOOL_EXTRACTION)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARASITICS
extract_for_timing $::env(RCX_RULES)
if {[info exists ::env(SPEF)]} {
  write_spef $::env(SPEF).part
  set input [open $::env(SPEF).part r]
  set output [open $::env(SPEF) w]
  gets $input line
  puts $output $line
  puts $output "// corner $::env(CORNER), extracted with [file tail $::env(RCX_RULES)]"
  fcopy $input $output
  close $input
  close $output
  file delete $::env(SPEF).part
}

# MEAN CLOCK ARRIVALS
# The early and the late arrival of each clock, averaged over the registers that its rising edge
# reaches. Macros and hardened blocks, clock gates and dividers are no sinks of the tree.
proc register_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] ||
      ![string is double -strict $early] || ![string is double -strict $late]} {
    utl::error FLW 121 "no rising arrival of $clock at [get_full_name $pin]"
  }
  return [list $early $late]
}

if {[info exists ::env(ARRIVALS)]} {
  set handle [open $::env(ARRIVALS) w]
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set early {}
    set late {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro]} {
        continue
      }
      set drives_clock 0
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          set drives_clock 1
        }
      }
      if {!$drives_clock} {
        lassign [register_arrival $pin $clock] time_early time_late
        lappend early $time_early
        lappend late $time_late
      }
    }
    if {![llength $early]} {
      utl::error FLW 122 "$clock reaches no register"
    }
    set count [llength $early]
    set mean_early [expr {[tcl::mathop::+ {*}$early] / $count}]
    set mean_late [expr {[tcl::mathop::+ {*}$late] / $count}]
    puts $handle [format "%s %.4f %.4f" $clock $mean_early $mean_late]
    utl::info FLW 123 [format "%s: mean arrival %.4f ns early, %.4f ns late over %d registers at the %s corner" \
      $clock $mean_early $mean_late $count $::env(CORNER)]
  }
  close $handle
}

# TIMING VIEW
if {[info exists ::env(LIBERTY)]} {
  write_timing_model -library_name $::env(DESIGN) -cell_name $::env(DESIGN) $::env(LIBERTY)
}
