# ==========================================================================
# layout.tcl : macro and pin placement helpers for the floorplans
# ==========================================================================

# --------------------------------------------------------------------------
# SRAM lookup
# --------------------------------------------------------------------------

# The one instance of this SRAM master whose name matches the pattern.
proc flow::find_sram {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        flow::fail "[llength $found] instances of $master match '$pattern': $found"
    }
    return [lindex $found 0]
}

# --------------------------------------------------------------------------
# Pin rows
# --------------------------------------------------------------------------

# Spans {low high} in um along an edge that the supply straps on a layer
# cover within 2 um of that edge, widened by a keep-out on both sides.
proc flow::strap_spans {edge layer keep} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set reach [expr {2 * $dbu}]
    set spans {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                    continue
                }
                switch $edge {
                    bottom { set touches [expr {[$box yMin] <= [$die yMin] + $reach}] }
                    top    { set touches [expr {[$box yMax] >= [$die yMax] - $reach}] }
                    left   { set touches [expr {[$box xMin] <= [$die xMin] + $reach}] }
                    right  { set touches [expr {[$box xMax] >= [$die xMax] - $reach}] }
                }
                if {!$touches} {
                    continue
                }
                if {$edge in {bottom top}} {
                    set low  [$box xMin]
                    set high [$box xMax]
                } else {
                    set low  [$box yMin]
                    set high [$box yMax]
                }
                lappend spans [list [expr {double($low) / $dbu - $keep}] [expr {double($high) / $dbu + $keep}]]
            }
        }
    }
    return $spans
}

# Places the ports in the given order along one edge, on every step'th
# track of the layer between from and to (um), centred in the free slots
# and clear of supply straps on the same layer.
proc flow::place_pin_row {ports edge layer from to step} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    if {$edge in {bottom top}} {
        set tracks [$grid getGridX]
    } else {
        set tracks [$grid getGridY]
    }
    set blocked [flow::strap_spans $edge $layer 0.1]
    suppress_message PPL 70

    set slots {}
    set last {}
    foreach track $tracks {
        set at [expr {double($track) / $dbu}]
        if {$at < $from || $at > $to} {
            continue
        }
        if {$last ne {} && $at - $last < $step - 1e-6} {
            continue
        }
        set free 1
        foreach span $blocked {
            if {$at >= [lindex $span 0] && $at <= [lindex $span 1]} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend slots $at
            set last $at
        }
    }
    set spare [expr {[llength $slots] - [llength $ports]}]
    if {$spare < 0} {
        flow::fail "$edge edge, $from to $to um: [llength $slots] slots for [llength $ports] pins"
    }
    set slots [lrange $slots [expr {$spare / 2}] end]

    foreach port $ports at $slots {
        if {$port eq ""} {
            break
        }
        switch $edge {
            bottom { set location [list $at [expr {double([$die yMin]) / $dbu}]] }
            top    { set location [list $at [expr {double([$die yMax]) / $dbu}]] }
            left   { set location [list [expr {double([$die xMin]) / $dbu}] $at] }
            right  { set location [list [expr {double([$die xMax]) / $dbu}] $at] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    }
    puts "flow: [llength $ports] pins on the $edge edge ($layer), [lindex $slots 0] to [lindex $slots [expr {[llength $ports] - 1}]] um"
}

# Names of the ports that match the patterns, buses in bit order.
proc flow::port_names {args} {
    set names {}
    foreach pattern $args {
        set matched {}
        foreach port [get_ports $pattern] {
            lappend matched [get_full_name $port]
        }
        if {![llength $matched]} {
            flow::fail "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# Caps placement density in a band in front of each SRAM's pin face, which
# the macros' LEF puts on their left edge: west of an R0 or MX macro, east
# of an MY or R180 one. The band starts beyond the row halo.
proc flow::cap_pin_faces {halo depth density} {
    set core [[ord::get_db_block] getCoreArea]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set x_min [expr {double([$box xMin]) / $dbu}]
        set x_max [expr {double([$box xMax]) / $dbu}]
        set y_min [expr {double([$box yMin]) / $dbu}]
        set y_max [expr {double([$box yMax]) / $dbu}]
        if {[$inst getOrient] in {R0 MX}} {
            set from [expr {$x_min - $halo - $depth}]
            set to   [expr {$x_min - $halo}]
        } else {
            set from [expr {$x_max + $halo}]
            set to   [expr {$x_max + $halo + $depth}]
        }
        set from [expr {max($from, double([$core xMin]) / $dbu)}]
        set to   [expr {min($to, double([$core xMax]) / $dbu)}]
        if {$to > $from} {
            create_blockage -region [list $from $y_min $to $y_max] -max_density $density
        }
    }
}
