# ==========================================================================
# check_floorplan.tcl : placed partition against floorplan and scan targets
# ==========================================================================
# Reads a placed DEF (CHECK_DEF) of BLOCK with the kit's views and exits
# non-zero on any miss.

set block_name $::env(BLOCK)
set misses 0

proc miss {text} {
    global misses
    puts "MISS: $text"
    incr misses
}

proc pass {text} {
    puts "pass: $text"
}

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

# Edge, layer and span along the edge (um from the die's lower left) of each
# pin group; the side pins stay near the corner toward the elbow.
set side_ports {clk rst_n pipe_id* scan_* bist_* cfg_*}
set targets {
    nhr_part_south {
        {desc_*}     bottom M5 {}
        {hdr_*}      top    M5 {}
        SIDE         left   M4 {0 60}
    }
    nhr_part_west {
        {desc_*}     left   M4 {}
        {hdr_*}      right  M4 {}
        SIDE         bottom M5 {0 100}
    }
}
set utilization_range {0.50 0.62}
set window_depth      2.0
set chain_count       4
set chain_balance     0.01

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

# --------------------------------------------------------------------------
# Utilization
# --------------------------------------------------------------------------

set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
        continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / ([um [$core dx]] * [um [$core dy]])}]
lassign $utilization_range low high
if {$utilization < $low || $utilization > $high} {
    miss [format "utilization %.1f%% outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
} else {
    pass [format "utilization %.1f%% (cells, taps and SRAMs over the core)" [expr {100 * $utilization}]]
}

# --------------------------------------------------------------------------
# Pin sides and layers
# --------------------------------------------------------------------------

proc pin_edge {box} {
    global die
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box yMax] >= [$die yMax]} { return top }
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    return inside
}

set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes $box
        }
    }
    if {[llength $shapes] != 1} {
        miss "pin $name has [llength $shapes] shapes"
        continue
    }
    dict set pins $name [lindex $shapes 0]
}

set rules [dict get $targets $block_name]
set checked 0
dict for {name box} $pins {
    set rule {}
    foreach {patterns edge layer span} $rules {
        if {$patterns eq "SIDE"} {
            set patterns $side_ports
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set rule [list $edge $layer $span]
                break
            }
        }
        if {$rule ne {}} {
            break
        }
    }
    if {$rule eq {}} {
        miss "pin $name has no target side"
        continue
    }
    lassign $rule edge layer span
    set found_edge  [pin_edge $box]
    set found_layer [[$box getTechLayer] getName]
    if {$found_edge ne $edge || $found_layer ne $layer} {
        miss "pin $name on $found_edge $found_layer, target $edge $layer"
        continue
    }
    if {$span ne {}} {
        set at [expr {$edge in {bottom top} ? [um [$box xCenter]] : [um [$box yCenter]]}]
        if {$at < [lindex $span 0] || $at > [lindex $span 1]} {
            miss [format "pin %s at %.2f um, outside %s um of the corner" $name $at $span]
            continue
        }
    }
    incr checked
}
pass "$checked pins on their target sides and layers"

# --------------------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------------------

# A pin's window is the strip of the core in front of it, one M5 track to
# either side and window_depth deep. No SRAM and no M5 strap may enter it.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

set side   [expr {round(0.048 * $dbu)}]
set depth  [expr {round($window_depth * $dbu)}]
set blocked 0
dict for {name box} $pins {
    switch [pin_edge $box] {
        bottom { set window [list [expr {[$box xMin] - $side}] [$die yMin] [expr {[$box xMax] + $side}] [expr {[$die yMin] + $depth}]] }
        top    { set window [list [expr {[$box xMin] - $side}] [expr {[$die yMax] - $depth}] [expr {[$box xMax] + $side}] [$die yMax]] }
        left   { set window [list [$die xMin] [expr {[$box yMin] - $side}] [expr {[$die xMin] + $depth}] [expr {[$box yMax] + $side}]] }
        right  { set window [list [expr {[$die xMax] - $depth}] [expr {[$box yMin] - $side}] [$die xMax] [expr {[$box yMax] + $side}]] }
        default { continue }
    }
    foreach inst $macros {
        set bbox [$inst getBBox]
        if {[overlaps $window [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]]} {
            miss "SRAM [$inst getName] in the window of pin $name"
            incr blocked
        }
    }
    foreach strap $straps {
        if {[overlaps $window $strap]} {
            miss "M5 strap in the window of pin $name"
            incr blocked
            break
        }
    }
}
if {!$blocked} {
    pass "no SRAM or M5 strap in the windows of [dict size $pins] pins"
}

# --------------------------------------------------------------------------
# Macro orientation
# --------------------------------------------------------------------------

# The strip in front of a macro's pin face must lie inside the core and be
# clear of other macros, so that every pin row faces the logic.
foreach inst $macros {
    set master [$inst getMaster]
    set pin_box {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                lappend pin_box [$geometry xMin] [$geometry xMax] [$geometry yMin] [$geometry yMax]
            }
        }
    }
    set xs [lsort -integer [concat {*}[lmap {x0 x1 y0 y1} $pin_box {list $x0 $x1}]]]
    set face_x [expr {[lindex $xs 0] == 0 ? "low" : ([lindex $xs end] == [$master getWidth] ? "high" : "")}]
    if {$face_x eq ""} {
        miss "macro [$inst getName]: pins on no vertical edge of [$master getName]"
        continue
    }
    set orient [$inst getOrient]
    if {$orient in {MY R180}} {
        set face_x [expr {$face_x eq "low" ? "high" : "low"}]
    } elseif {$orient ni {R0 MX}} {
        miss "macro [$inst getName] turned to $orient"
        continue
    }
    set bbox [$inst getBBox]
    if {$face_x eq "low"} {
        set front [list [expr {[$bbox xMin] - $depth}] [$bbox yMin] [$bbox xMin] [$bbox yMax]]
    } else {
        set front [list [$bbox xMax] [$bbox yMin] [expr {[$bbox xMax] + $depth}] [$bbox yMax]]
    }
    set faces_logic [expr {[lindex $front 0] >= [$core xMin] && [lindex $front 2] <= [$core xMax]}]
    foreach other $macros {
        set obox [$other getBBox]
        if {$other ne $inst && [overlaps $front [list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]]]} {
            set faces_logic 0
        }
    }
    if {!$faces_logic} {
        miss "macro [$inst getName] ($orient) has its pins toward the core edge or another macro"
    } else {
        pass "macro [$inst getName] ($orient) faces the logic"
    }
}

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# Follows each chain from scan_in[c] through SI and QN pins, and through the
# buffers and inverters that repair put on the way, to scan_out[c].
proc chain_loads {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set lengths {}
set in_chains 0
for {set c 0} {$c < $chain_count} {incr c} {
    set scan_in [$block findBTerm "scan_in\[$c\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        miss "chain $c has no scan_in net"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set end ""
    while {1} {
        set loads [chain_loads $net]
        set flops [lsearch -all -inline -index 0 $loads flop]
        set ports [lsearch -all -inline -index 0 $loads port]
        if {[llength $flops] == 1 && $length <= $scan_flops} {
            incr length
            set net [[[lindex $flops 0 1] findITerm QN] getNet]
            continue
        }
        if {[llength $flops] > 1} {
            miss "chain $c forks into [llength $flops] flops after $length"
            break
        }
        set end [lsearch -inline -glob [lmap port $ports {lindex $port 1}] scan_out*]
        break
    }
    if {$end ne "scan_out\[$c\]"} {
        miss "chain $c ends at '$end' after $length flops, not at scan_out\[$c\]"
    }
    lappend lengths $length
    incr in_chains $length
}
if {[llength $lengths] == $chain_count} {
    set longest  [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest - $shortest > $chain_balance * $longest} {
        miss "chain lengths $lengths differ by more than [expr {100 * $chain_balance}]%"
    } elseif {$in_chains != $scan_flops} {
        miss "chains hold $in_chains of $scan_flops scan flops"
    } else {
        pass "$chain_count chains of [join $lengths {, }] flops hold all $scan_flops scan flops"
    }
}

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------

# The flow's layer settings and the layout's pins and straps against the
# specification's [routing] limits.
set limits [open signoff/$block_name.limits.toml]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(M\d)"} $text -> top_layer
regexp {top_supply_layer\s*=\s*"(M\d)"} $text -> top_supply_layer

set settings [open $::env(BLOCK_DIR)/setup.tcl]
set text [read $settings]
close $settings
foreach kind {signal_layers clock_layers} {
    if {![regexp "set\\s+$kind\\s+M(\\d)-M(\\d)" $text -> lowest highest]} {
        miss "$kind not set in $::env(BLOCK_DIR)/setup.tcl"
    } elseif {"M$highest" ne $top_layer && $highest > [string range $top_layer 1 end]} {
        miss "$kind reach M$highest, above $top_layer"
    } else {
        pass "$kind M$lowest-M$highest, within $top_layer"
    }
}
set level(signal) [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set level(supply) [[[ord::get_db_tech] findLayer $top_supply_layer] getRoutingLevel]
dict for {name box} $pins {
    if {[[$box getTechLayer] getRoutingLevel] > $level(signal)} {
        miss "pin $name on [[$box getTechLayer] getName], above $top_layer"
    }
}
set supply_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            if {[[$box getTechLayer] getRoutingLevel] > $level(supply)} {
                miss "[$net getName] wire on [[$box getTechLayer] getName], above $top_supply_layer"
                break
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set supply_pins [[$box getTechLayer] getName] 1
            }
        }
    }
}
if {[dict keys $supply_pins] ne $top_supply_layer} {
    miss "supply pins on [dict keys $supply_pins], target $top_supply_layer"
} else {
    pass "supply pins on $top_supply_layer"
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

if {$misses} {
    puts "check_floorplan: $misses misses in $::env(CHECK_DEF)"
    exit 1
}
puts "check_floorplan: all targets met in $::env(CHECK_DEF)"
