# ==========================================================================
# partition_clock.tcl : partition clock pins set between port hold limits
# ==========================================================================

# The tree builder balances a partition pin against the latest register
# clock of its view (max_clock_tree_path). A descriptor input of a partition
# holds when its registers clock early enough against the top's mean, and a
# header output when they clock late enough, and at the fast corner the
# window between the two is only 30 to 40 ps wide. The view's port arcs
# carry the clock latency of exactly these registers. Each partition pin is
# therefore moved until the worst hold slack of its descriptor inputs and
# that of its header outputs are equal at the fast corner: one level up the
# tree if the registers clock late, then later by buffers. Delaying each
# pin until the middle of the view's clock latency met the mean asked for
# 25 ps at the slow corner and left 2,230 descriptor inputs under the hold
# margin. The builder reads no set_clock_latency on a pin.

set delay_cell BUFx4_ASAP7_75t_L
set max_stages 8
set parasitics [expr {[grt::have_routes] ? "-global_routing" : "-placement"}]

# --------------------------------------------------------------------------
# Port hold slack
# --------------------------------------------------------------------------

# Worst hold slack (ps) at the fast corner of the descriptor inputs and of
# the header outputs of one partition
proc port_hold {name} {
    set slacks {}
    foreach {pins way} [list [get_pins $name/desc_*] -to [get_pins $name/hdr_*] -through] {
        set paths [find_timing_paths -path_delay min -scene fast $way $pins -group_path_count 1]
        if {![llength $paths]} {
            flow::fail "no hold path at the ports of $name"
        }
        lappend slacks [expr {[[lindex $paths 0] slack] * 1e12}]
    }
    return $slacks
}

# --------------------------------------------------------------------------
# Partition pins
# --------------------------------------------------------------------------

set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend partitions $inst
    }
}

foreach inst $partitions {
    set name [$inst getName]
    lassign [port_hold $name] input output
    set before [format "%.1f / %.1f" $input $output]

    # Up the tree, a level at a time, where the pin's own buffer drives
    # nothing else. Where the wider net then reaches the pin later, a buffer
    # of the same kind goes back in front of it.
    # A stage moves the pin by about 18 ps at the fast corner, until one
    # buffer has been measured.
    set stage   18.0
    set hoisted 0
    while {$output - $input > $stage} {
        set pin_term  [$inst findITerm clk]
        set leaf_net  [$pin_term getNet]
        set leaf_term [$leaf_net getFirstOutput]
        if {$leaf_term eq "NULL" || [llength [$leaf_net getITerms]] != 2
            || ![string match BUF* [[[$leaf_term getInst] getMaster] getName]]} {
            break
        }
        set driver    [$leaf_term getInst]
        set leaf_cell [[$driver getMaster] getName]
        foreach term [$driver getITerms] {
            if {[$term isInputSignal]} {
                set parent_net [$term getNet]
            }
        }
        $pin_term disconnect
        $pin_term connect $parent_net
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $leaf_net
        estimate_parasitics $parasitics
        set worst [expr {min($input, $output)}]
        lassign [port_hold $name] input output
        if {min($input, $output) < $worst} {
            insert_buffer -buffer_cell $leaf_cell -load_pins [list [get_pins $name/clk]] \
                -buffer_name clock_leaf -net_name clock_leaf
            estimate_parasitics $parasitics
            lassign [port_hold $name] input output
            break
        }
        incr hoisted
    }

    # Later by buffers, until the two slacks meet within a stage
    set stages 0
    while {$input - $output > $stage && $stages < $max_stages} {
        insert_buffer -buffer_cell $delay_cell -load_pins [list [get_pins $name/clk]] \
            -buffer_name clock_delay -net_name clock_delay
        estimate_parasitics $parasitics
        set previous $input
        lassign [port_hold $name] input output
        set stage [expr {$previous - $input}]
        incr stages
    }
    puts [format "flow: %-22s hold of inputs / outputs %s to %.1f / %.1f ps, tree levels up %d, delay buffers %d (%s)" \
        $name $before $input $output $hoisted $stages $delay_cell]
}
