# ==========================================================================
# views.tcl : partition abstract and timing view of one corner
# ==========================================================================

source $::env(FLOW_COMMON)/checks.tcl

set corner  $::env(VIEW_CORNER)
set views   $::env(VIEWS_DIR)
set design  $::env(DESIGN)

# --------------------------------------------------------------------------
# Design at one corner
# --------------------------------------------------------------------------

# One corner a session: with several loaded, the model of the fast corner
# takes the clock-to-output times of the slow one.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_INPUT)

# The view's constraints have no port drivers or loads, which would be
# counted into every arc and again by the top.
if {$::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
}
flow::read_sdc_checked $::env(SDC_VIEWS)
if {$::env(CLOCK_TREE_BUILT)} {
    set_propagated_clock [all_clocks]
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

if {$::env(VIEW_PARASITICS) eq "extracted"} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $views/${design}_${corner}.spef
    read_spef  $views/${design}_${corner}.spef
} else {
    estimate_parasitics -placement
}

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

write_timing_model -library_name ${design}_${corner} $views/${design}_${corner}.lib

# The top crosses the partition on M7 only, so every layer in use is
# blocked over the whole die.
if {$::env(VIEW_LEF)} {
    set lef $views/${design}.lef
    write_abstract_lef -bloat_occupied_layers $lef
}

# --------------------------------------------------------------------------
# Obstructions clipped to the outline
# --------------------------------------------------------------------------

# The blocked layers come out 0.023 um past the north and south edges, the
# half width of the edge rails, and cover the pins there from outside, so
# the top's router finds no way into them. Every obstruction is cut back to
# the outline, and the abstract fails if any shape still lies outside it.
if {$::env(VIEW_LEF)} {
    set handle [open $lef]
    set text [read $handle]
    close $handle
    if {![regexp -line {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]} {
        flow::fail "$lef has no SIZE"
    }
    if {[regexp -line {^\s*ORIGIN\s+(\S+)\s+(\S+)} $text -> origin_x origin_y]
        && ($origin_x != 0 || $origin_y != 0)} {
        flow::fail "$lef has an origin off 0 0"
    }

    set lines {}
    set clipped 0
    set outside 0
    set in_obstruction 0
    foreach line [split $text \n] {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {[regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
        }
        if {[regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line \
                -> head x_min y_min x_max y_max tail]} {
            set beyond [expr {$x_min < 0 || $y_min < 0 || $x_max > $width || $y_max > $height}]
            if {$beyond && $in_obstruction} {
                set line [format {%s%.3f %.3f %.3f %.3f%s} $head [expr {max($x_min, 0)}] \
                    [expr {max($y_min, 0)}] [expr {min($x_max, $width)}] [expr {min($y_max, $height)}] $tail]
                incr clipped
            } elseif {$beyond} {
                puts "FLOW-FAIL: shape outside the outline: [string trim $line]"
                incr outside
            }
        }
        lappend lines $line
    }
    if {$outside} {
        flow::fail "$lef has $outside shapes outside its $width x $height um outline"
    }

    set handle [open $lef w]
    puts -nonewline $handle [join $lines \n]
    close $handle
    puts "flow: $clipped obstructions of $lef clipped to $width x $height um"
}
