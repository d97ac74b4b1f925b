#!/usr/bin/env tclsh

# A stage script with every Tcl file and SDC that it sources or reads, each once, for the stage's stamp.
# The stage's environment stands in for its ::env references. A source of an unset variable or a
# missing file is passed over, because the stage guards it the same way; any other path that can't
# be worked out stops the list, so that no input goes unhashed.
proc follow {script} {
    global files
    if {$script in $files} {
        return
    }
    lappend files $script
    set handle [open $script r]
    set lines [split [read $handle] \n]
    close $handle

    foreach line $lines {
        if {![regexp {^\s*(?:source|read_sdc)\s+(.+?)\s*$} $line -> argument]} {
            continue
        }
        info script $script
        if {[catch {subst $argument} path]} {
            if {[string match {can't read "::env(*": no such *} $path]} {
                continue
            }
            puts stderr "stage_files: can't follow '[string trim $line]' in $script: $path"
            exit 1
        }
        if {[file exists $path]} {
            follow $path
        }
    }
}

set files {}
foreach script $argv {
    follow $script
}
puts [join $files \n]
