# Netlist and slow and fast SPEF of a level. Each level is read from its sign-off run's layout and
# parasitics when that run is as new as the flow's final netlist, else from the flow's final netlist
# and its one extraction for both corners.
set build $::env(BUILD)
set corners {slow fast}
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set instances {u_src0 u_src1 u_src2 u_src3}

proc level_inputs {level} {
  global build corners corner_names
  set final $build/$level/final
  set signoff $build/signoff/$level
  set flow $final/$level.v
  set spefs [lmap corner $corners { string cat $signoff/parasitics/[dict get $corner_names $corner].spef }]
  set from_signoff [expr {[file exists $signoff/layout/final.v] && [file exists [lindex $spefs 0]] && [file exists [lindex $spefs 1]]}]
  if {$from_signoff && (![file exists $flow] || [file mtime $signoff/layout/final.v] >= [file mtime $flow])} {
    return [list $signoff/layout/final.v {*}$spefs]
  }
  return [list $flow $final/$level.spef $final/$level.spef]
}
