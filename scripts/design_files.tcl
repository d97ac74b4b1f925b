#!/usr/bin/env tclsh
package require json

# The design's own file list where it exists, else every RTL file of the level, packages first. A
# design file may be named in place of the level.
set level [lindex $argv 0]
set design [expr {[string match *.json $level] ? $level : "designs/$level.json"}]
if {[file exists $design]} {
    set handle [open $design r]
    set patterns [dict get [json::json2dict [read $handle]] files]
    close $handle
} else {
    set folders [expr {$level eq "tsg_source" ? {common source} : {common source top}}]
    set patterns [lmap folder $folders { string cat rtl/$folder/*_pkg.sv }]
    lappend patterns {*}[lmap folder $folders { string cat rtl/$folder/*.sv }]
}

# Each file once, in the order of its first pattern.
set files {}
foreach pattern $patterns {
    foreach file [lsort [glob -nocomplain $pattern]] {
        if {$file ni $files} { lappend files $file }
    }
}
puts [join $files \n]
