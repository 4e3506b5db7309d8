# ==========================================================================
# handoff_clocks.tcl : clock arrival at the hardened blocks' clock pins
# ==========================================================================

set design  $::env(DESIGN)
set corners $::env(HANDOFF_CORNERS)
set report  $::env(HANDOFF_REPORT)

proc clocks_fail {text} {
    puts "HANDOFF-FAIL: $text"
    exit 1
}

# --------------------------------------------------------------------------
# Final netlist, parasitics and hand-off constraints
# --------------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(HANDOFF_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}
read_sdc $::env(HANDOFF_SDC)

# --------------------------------------------------------------------------
# Arrival at each block's clock pin
# --------------------------------------------------------------------------

# Early and late arrival of the rising edge, derates included, and their
# mean, in ps from the clock port.
set pins [get_pins -quiet -of_objects [get_cells -filter "is_macro == 1"] -filter "name == clk"]
if {![llength $pins]} {
    clocks_fail "no hardened block with a clk pin in $design"
}
set lines [list [format "%-8s %-24s %8s %8s %8s" corner pin early late mean]]
foreach corner $corners {
    set means {}
    foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $pins] {
        set name [get_full_name $pin]
        with_output_to_variable text {
            report_arrival -scene $corner -digits 3 $pin
        }
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            clocks_fail "no rising clk arrival at $name at $corner: $text"
        }
        set mean [expr {($early + $late) / 2}]
        lappend means $mean
        lappend lines [format "%-8s %-24s %8.1f %8.1f %8.1f" $corner $name $early $late $mean]
    }
    set low  [tcl::mathfunc::min {*}$means]
    set high [tcl::mathfunc::max {*}$means]
    lappend lines [format "%-8s spread of the means %.1f ps, from %.1f to %.1f" $corner [expr {$high - $low}] $low $high]
}

set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
