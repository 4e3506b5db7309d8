# ==========================================================================
# eco.tcl : change stage on the routed database
# ==========================================================================

set ::clock_tree_built 1
source $::env(FLOW_COMMON)/setup.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# --------------------------------------------------------------------------
# Parasitics of the routed wires
# --------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(RESULTS_DIR)/eco_start.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# --------------------------------------------------------------------------
# Changes
# --------------------------------------------------------------------------

# Routed clock leaves can come out slower than the tree builder aimed at,
# where their nets detour round crowded rows. A leaf driver whose output slew
# at the slow corner exceeds the block's clock_leaf_slew (ps) takes the
# strongest clock buffer of the tree's list. A hold miss left after routing
# is mended on the extracted wires, up to the block's margin. Legalizing
# moves the changed cells and their nearest neighbours, and only the nets
# whose pins changed or moved are routed again.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# The block's own changes come first, each with its reason in its eco.tcl,
# which counts the cells that it adds or changes in own_changes.
set own_changes 0
source $::env(BLOCK_DIR)/eco.tcl

# A block may ask for end_hold_margin (ps) of hold slack at every end. Each
# end under it takes delay cells in front of its pin, as long as its setup
# slack at the slow corner covers them. The repair would instead pad every
# end below the margin (175 buffers for one end at 3.6 ps under 5 ps, r39).
if {[info exists end_hold_margin]} {
    set delay_cell BUFx2_ASAP7_75t_R
    set fast_stage_delay 8.0
    set slow_stage_delay 30.0
    foreach path_end [find_timing_paths -path_delay min -slack_max $end_hold_margin \
                          -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path_end endpoint]
        set slack [get_property $path_end slack]
        set stages [expr {max(1, int(ceil(($end_hold_margin - $slack) / $fast_stage_delay)))}]
        set setup_slack [get_property $pin slack_max]
        if {$setup_slack < $stages * $slow_stage_delay + $setup_margin} {
            puts "flow: hold [format %.1f $slack] ps at [get_full_name $pin] left to the repair: setup slack [format %.1f $setup_slack] ps"
            continue
        }
        for {set stage 0} {$stage < $stages} {incr stage} {
            insert_buffer -buffer_cell $delay_cell -load_pins $pin \
                -buffer_name hold_delay -net_name hold_delay
            incr own_changes
        }
        puts "flow: hold [format %.1f $slack] ps at [get_full_name $pin], $stages x $delay_cell"
    }
}

# The leaf drivers to change and the hold need are read first. Fillers
# leave the rows only where something changes, so that the changed and new
# cells find room and an unchanged block keeps its routed layout.
set leaves {}
if {[info exists clock_leaf_slew]} {
    set strongest [lindex $clock_leaf_buffers end]
    foreach cell [get_cells clkbuf_*] {
        set output [get_pins -of_objects $cell -filter "direction==output"]
        set slew [get_property $output slew_max]
        if {$slew > $clock_leaf_slew && [get_property $cell ref_name] ne $strongest} {
            puts "flow: [get_full_name $cell] drives [format %.1f $slew] ps, now $strongest"
            lappend leaves $cell
        }
    }
}

# A block may ask the change stage for hold slack of at least
# eco_hold_margin (ps), where sign-off's own extraction reads a few ps
# worse than the flow's.
if {![info exists eco_hold_margin]} {
    set eco_hold_margin 0
}
set hold_need [expr {[worst_slack -min -scene slow] < $eco_hold_margin \
                  || [worst_slack -min -scene fast] < $eco_hold_margin}]

set changed [expr {$own_changes > 0 || [llength $leaves] > 0 || $hold_need}]
if {$changed} {
    remove_fillers
}
foreach cell $leaves {
    replace_cell $cell $strongest
}
if {$hold_need} {
    repair_timing -hold -hold_margin [expr {max($hold_margin, $eco_hold_margin)}] -setup_margin $setup_margin
}

if {$changed} {
    global_route -start_incremental
    detailed_placement

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [$inst getLocation] [[$inst getMaster] getName]]
        if {![dict exists $before $name] || [dict get $before $name] ne $now} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                    dict set touched [$net getName] $net
                }
            }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "flow: [dict size $touched] nets routed again after the change"

    # A marker of the incremental router names a gcell edge over its
    # adjusted capacity, which keeps a share of the tracks in hand. Only an
    # edge with no free track stops the change, since the detailed route
    # that follows is checked on its own.
    set congestion $::env(REPORTS_DIR)/eco_congestion.rpt
    lassign [flow::global_route_checked $congestion "change global route" -end_incremental] \
        blocking in_hand
    if {$blocking} {
        flow::fail "change global route leaves $blocking gcell edges with no free track, see $congestion"
    }
    puts "flow: change global route leaves no gcell edge without a free track, $in_hand over the adjusted capacity"

    set violations $::env(REPORTS_DIR)/eco_drc.rpt
    file delete $violations
    detailed_route -output_drc $violations -verbose 1
    flow::check_markers $violations "change detailed route"

    filler_placement $fill_cells
    global_connect
    check_placement
}

# --------------------------------------------------------------------------
# Checks and results
# --------------------------------------------------------------------------

flow::check_constrained
flow::check_macros
flow::check_supplies

write_db      $::env(RESULTS_DIR)/final.odb
write_def     $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
read_spef  $::env(RESULTS_DIR)/final.spef
source $::env(FLOW_COMMON)/report.tcl
flow::report_stage eco
