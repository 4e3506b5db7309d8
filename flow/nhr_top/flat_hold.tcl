# ==========================================================================
# flat_hold.tcl : hold needs across the levels, one mode and corner
# ==========================================================================

proc flat_fail {text} {
    puts "FAIL: $text"
    exit 1
}

source $::env(FLAT_DESIGN)

# --------------------------------------------------------------------------
# Paths under the margin
# --------------------------------------------------------------------------

# The top times each partition by its view, whose port arcs count from the
# top's own register mean, while flat timing counts the port budgets from
# the mean of every register, partitions' included. A partition input can
# thus hold at the top and miss flat. Each path under the margin is
# written with the top-level net that it can be delayed on: the last
# top-level driver on the path (a cell output or an input port) and either
# the partition that it enters or the top register pin that ends it.
set margin $::env(FLAT_HOLD_MARGIN)
set needs  $::env(FLAT_NEEDS)

proc top_level {pin_name} {
    set instance [file dirname $pin_name]
    return [expr {$instance eq "." || [string first / $instance] < 0}]
}

# Written under another name until complete
set handle [open $needs.part w]
set count 0
foreach path_end [find_timing_paths -path_delay min -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set pins {}
    foreach point [get_property $path_end points] {
        lappend pins [get_full_name [get_property $point pin]]
    }
    set endpoint [lindex $pins end]
    set slack [get_property $path_end slack]

    if {[top_level $endpoint]} {
        set driver [lindex $pins end-1]
        set load   $endpoint
    } else {
        set driver {}
        for {set index [expr {[llength $pins] - 1}]} {$index >= 0} {incr index -1} {
            if {[top_level [lindex $pins $index]]} {
                set driver [lindex $pins $index]
                break
            }
        }
        if {$driver eq {}} {
            flat_fail "hold [format %.1f $slack] ps at $endpoint, on a path inside one partition"
        }
        set load [lindex [split [lindex $pins [expr {$index + 1}]] /] 0]
    }
    puts $handle [format "%s %s %.2f %s %s %s" $::env(FLAT_MODE) $::env(FLAT_CORNER) $slack \
        $driver $load $endpoint]
    incr count
}
close $handle
file rename -force $needs.part $needs
puts "flat: $count hold paths under $margin ps in $::env(FLAT_MODE) at $::env(FLAT_CORNER), written to $needs"
