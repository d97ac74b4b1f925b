#!/usr/bin/env tclsh

if {![llength $argv]} {
    puts stderr "check_no_1024x64: no netlist given"
    exit 1
}

set found 0
foreach netlist $argv {
    if {![file readable $netlist]} {
        puts stderr "check_no_1024x64: $netlist can't be read"
        exit 1
    }
    set handle [open $netlist r]
    set number 0
    while {[gets $handle line] >= 0} {
        incr number

        # module definitions and cell instances
        if {[regexp {^\s*module\s+\\?([^\s(;]*1024x64[^\s(;]*)} $line -> name]} {
            puts "$netlist:$number: module $name"
            incr found
        } elseif {[regexp {^\s*\\?([A-Za-z_][^\s(]*1024x64[^\s(]*)\s+(#\s*\(.*\)\s*)?\\?[^\s(]+\s*\(} $line -> cell]} {
            puts "$netlist:$number: instance of $cell"
            incr found
        }
    }
    close $handle
}

if {$found} {
    puts "check_no_1024x64: FAIL, $found use(s) of the withdrawn 1024x64 macro in [llength $argv] netlist(s)"
    exit 1
}
puts "check_no_1024x64: PASS, no 1024x64 module or instance in [llength $argv] netlist(s)"
