# ==========================================================================
# checks.tcl : stage checks that stop the flow on a fault
# ==========================================================================

namespace eval flow {
    variable empty_queries {}
    variable query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
}

proc flow::fail {message} {
    puts "FLOW-FAIL: $message"
    exit 1
}

# --------------------------------------------------------------------------
# Constraints that match nothing
# --------------------------------------------------------------------------

# Each object query of the SDC is recorded while the file is read, and the
# stage fails on any that found nothing, since the timer only warns.
proc flow::read_sdc_checked {file} {
    variable empty_queries
    variable query_commands
    set empty_queries {}
    foreach command $query_commands {
        rename ::$command ::flow::plain_$command
        proc ::$command {args} [format {
            set found [::flow::plain_%1$s {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                lappend ::flow::empty_queries "%1$s $args"
            }
            return $found
        } $command]
    }
    set failed [catch {read_sdc $file} result]
    foreach command $query_commands {
        rename ::$command {}
        rename ::flow::plain_$command ::$command
    }
    if {$failed} {
        flow::fail "$file: $result"
    }
    foreach query $empty_queries {
        puts "FLOW-FAIL: $file: '$query' matches nothing"
    }
    if {[llength $empty_queries]} {
        exit 1
    }
}

# --------------------------------------------------------------------------
# Unconstrained endpoints
# --------------------------------------------------------------------------

proc flow::check_constrained {} {
    with_output_to_variable text {
        check_setup -unconstrained_endpoints -no_clock -verbose
    }
    puts $text
    if {[regexp -nocase {unconstrained|unclocked|no clock} $text]} {
        flow::fail "unconstrained or unclocked endpoints, see the lines above"
    }
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# Every block instance is fixed, inside the core, on the manufacturing grid
# and clear of every other block instance.
proc flow::check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults 0
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "FLOW-FAIL: macro $name is not fixed ([$inst getPlacementStatus])"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "FLOW-FAIL: macro $name lies outside the core"
            incr faults
        }
        lassign [$inst getOrigin] x y
        if {$grid > 0 && ($x % $grid || $y % $grid)} {
            puts "FLOW-FAIL: macro $name is off the manufacturing grid"
            incr faults
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
                && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                puts "FLOW-FAIL: macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
                incr faults
            }
        }
    }
    if {$faults} {
        exit 1
    }
    puts "flow: [llength $macros] macros fixed, legal and apart"
}

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

# Every supply pin of every instance is on a supply net of its own kind, and
# each supply net forms one connected grid.
proc flow::check_supplies {args} {
    set block [ord::get_db_block]
    set faults 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq ""} {
                puts "FLOW-FAIL: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
                incr faults
            } elseif {[$net getSigType] ne $kind} {
                puts "FLOW-FAIL: supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName] ([$net getSigType])"
                incr faults
            }
        }
    }
    if {$faults} {
        exit 1
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            if {[catch {check_power_grid -net [$net getName] {*}$args} result]} {
                flow::fail "supply net [$net getName]: $result"
            }
        }
    }
    puts "flow: every supply pin connected, supply grids whole"
}

# --------------------------------------------------------------------------
# Router markers
# --------------------------------------------------------------------------

# The detailed router writes its DRC report on every run, empty for a clean
# route, and lists every rule it breaks there. A missing report fails.
proc flow::check_markers {report step} {
    if {![file exists $report]} {
        flow::fail "$step wrote no report $report"
    }
    set handle [open $report]
    set markers [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    if {$markers} {
        flow::fail "$step leaves $markers markers, see $report"
    }
    puts "flow: $step leaves no markers"
}

# The global router writes its congestion report only where some gcell
# edge exceeds its adjusted capacity, and then counts those edges in
# message GRT-9010. Its messages are copied aside, so that a missing report
# passes only where the router named no such edge. Returns the counts of
# edges with no free track and of edges with tracks in hand.
proc flow::global_route_checked {report step args} {
    file delete $report
    utl::teeStringBegin
    set failed [catch {global_route {*}$args -congestion_report_file $report} result]
    set messages [utl::teeStringEnd]
    if {$failed} {
        flow::fail "$step: global route stopped: $result"
    }
    set named 0
    regexp {GRT-9010\]\s+(\d+) gcell edges? exceed} $messages -> named
    return [flow::read_congestion $report $named $step]
}

# Every marker of the report must give its capacity and usage, and the
# report must hold exactly the edges that the router named.
proc flow::read_congestion {report named step} {
    set blocking 0
    set in_hand 0
    if {[file exists $report]} {
        set handle [open $report]
        set text [read $handle]
        close $handle
        set markers [regexp -all -line {^violation type:} $text]
        foreach {- capacity usage} [regexp -all -inline -line {capacity:(\d+)\s+usage:(\d+)} $text] {
            incr [expr {$usage >= $capacity ? "blocking" : "in_hand"}]
        }
        if {$markers == 0 || $blocking + $in_hand != $markers} {
            flow::fail "$step: $report holds $markers markers, [expr {$blocking + $in_hand}] of them with capacity and usage"
        }
    }
    if {$blocking + $in_hand != $named} {
        flow::fail "$step: the router named $named gcell edges over capacity, and $report holds [expr {$blocking + $in_hand}]"
    }
    return [list $blocking $in_hand]
}
