#!/usr/bin/env tclsh

set out [lindex $argv 0]
if {$out eq ""} { set out build/kit }
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro RM_IHPSG13_1P_512x64_c2_bm_bist

# VIEWS IN USE
set views [list \
    lef/$macro.lef \
    gds/$macro.gds \
    lib/${macro}_slow_1p08V_125C.lib \
    lib/${macro}_typ_1p20V_25C.lib \
    lib/${macro}_fast_1p32V_m55C.lib \
    verilog/$macro.v \
    verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v]

file delete -force $out
file mkdir $out
foreach view $views {
    set source $sram/$view
    if {![file exists $source]} {
        puts stderr "kit_setup: $source is missing"
        exit 1
    }
    file copy $source $out/[file tail $view]
}

# WITHDRAWN SHAPE
# The 1024x64 macro is withdrawn from the memory release. Nothing of it may reach the run-time kit,
# so a copied view that still names it stops the set-up.
foreach file [glob -directory $out *] {
    set handle [open $file r]
    fconfigure $handle -translation binary
    set text [read $handle]
    close $handle
    if {[string first 1024x64 $text] >= 0 || [string match *1024x64* $file]} {
        puts stderr "kit_setup: $file names the withdrawn 1024x64 macro"
        exit 1
    }
}

puts "kit_setup: [llength $views] views of $macro in $out"
