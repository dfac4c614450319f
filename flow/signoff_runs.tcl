# ----------------------------------------------------------------------------
# signoff_runs.tcl   Sign-off runs that hold a level's final layout
# ----------------------------------------------------------------------------

# The caller sets build_dir and spef_corners, a list of pairs of a corner and
# its extraction corner in the sign-off.

# The sign-off exports each layout and extracts it at every corner. Its
# export writes the region groups in another order, so the GROUPS section is
# left out when the export is matched to the level's final DEF.
proc def_without_groups {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set start [string first "\nGROUPS " $text]
    set end   [string first "\nEND GROUPS" $text]
    if {$start >= 0 && $end > $start} {
        set text [string replace $text $start $end]
    }
    return $text
}

# A run fits a level when its export matches the level's final DEF and it
# holds the netlist and the SPEF of every corner.
proc run_fits {run level} {
    global build_dir spef_corners
    set final_def $build_dir/$level/final.def
    set files [list $final_def $run/layout/final.def $run/layout/final.v]
    foreach {corner extraction} $spef_corners {
        lappend files $run/parasitics/$extraction.spef
    }
    foreach file $files {
        if {![file exists $file]} {
            return 0
        }
    }
    if {abs([file size $run/layout/final.def] - [file size $final_def]) > 4096} {
        return 0
    }
    return [expr {[def_without_groups $run/layout/final.def] eq [def_without_groups $final_def]}]
}

# The level's own run is tried first.
proc find_signoff_run {level} {
    global build_dir
    set others [lsearch -all -inline -exact -not [lsort [glob -nocomplain -type d $build_dir/signoff/*]] $build_dir/signoff/$level]
    foreach run [linsert $others 0 $build_dir/signoff/$level] {
        if {[run_fits $run $level]} {
            return $run
        }
    }
    error "No sign-off run holds the netlist and parasitics of $build_dir/$level/final.def"
}
