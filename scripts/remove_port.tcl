#!/usr/bin/env tclsh

# Usage: tclsh scripts/remove_port.tcl IN.v OUT.v TOP PORT
lassign $argv source target top port
set handle [open $source r]
set text [read $handle]
close $handle

# HEADER
set start [string first "module $top" $text]
if {$start < 0} { set start [string first "module \\$top " $text] }
if {$start < 0} {
    puts stderr "remove_port: no module $top in $source"
    exit 1
}
set end [string first ";" $text $start]
set header [string range $text $start $end]
set trimmed [regsub -all "(,\\s*)?\\m$port\\M\\s*(?=,|\\))" $header ""]
regsub {\(\s*,\s*} $trimmed "(" trimmed
if {$trimmed eq $header} {
    puts stderr "remove_port: $top has no port $port"
    exit 1
}

# DECLARATION
# The port becomes a plain wire, so that whatever drives it stays in the netlist.
set body [string range $text [expr {$end + 1}] end]
set count [regsub "(^|\\n)(\\s*)output(\\s+(wire|logic))?(\\s*\\\[\[^\\\]\]+\\\])?\\s+$port\\s*;" $body "\\1\\2wire\\5 $port;" body]
if {!$count} {
    puts stderr "remove_port: no output declaration of $port in $top"
    exit 1
}

set handle [open $target w]
puts -nonewline $handle "[string range $text 0 [expr {$start - 1}]]$trimmed$body"
close $handle
