# ==========================================================================
# handoff_sdc_check.tcl : hand-off SDC read alone at one corner
# ==========================================================================

set design $::env(DESIGN)
set sdc    $::env(HANDOFF_SDC)
set corner $::env(HANDOFF_CORNER)

proc check_fail {text} {
    puts "HANDOFF-FAIL: $text"
    exit 1
}

foreach file [concat $::env(HANDOFF_NETLIST) $sdc] {
    if {![file exists $file]} {
        check_fail "$file does not exist"
    }
}

# --------------------------------------------------------------------------
# Views of the corner
# --------------------------------------------------------------------------

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# No helper is loaded, so an unknown command stops the read. Each object
# query is counted, and every message of the read is kept, since the timer
# only warns where an object matches nothing.
set queries 0
set empty   {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks} {
    rename ::$command ::check_$command
    proc ::$command {args} [format {
        incr ::queries
        set found [::check_%1$s {*}$args]
        if {[llength $found] == 0} {
            lappend ::empty "%1$s $args"
        }
        return $found
    } $command]
}
with_output_to_variable messages {
    set failed [catch {read_sdc $sdc} result]
}

set warnings [regexp -all -line {^.*(WARNING|ERROR|Warning|Error).*$} $messages]
puts $messages
foreach query $empty {
    puts "HANDOFF-MISS: $sdc: '$query' matches nothing"
}
if {$failed} {
    puts "HANDOFF-MISS: $sdc: $result"
}
puts [format "handoff: %s at %s: %d queries, %d empty, %d warnings or errors, read %s" \
    [file tail $sdc] $corner $queries [llength $empty] $warnings [expr {$failed ? "stopped" : "to the end"}]]
if {$failed || $warnings || [llength $empty]} {
    check_fail "$sdc does not apply cleanly at $corner"
}

# --------------------------------------------------------------------------
# What was applied
# --------------------------------------------------------------------------

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks} {
    rename ::$command {}
    rename ::check_$command ::$command
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} {
    check_fail "$sdc defines no clock"
}
puts "handoff: [file tail $sdc] at $corner: clocks $clocks, every query matched, PASS"
