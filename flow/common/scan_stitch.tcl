# ==========================================================================
# scan_stitch.tcl : four balanced scan chains, ordered by location
# ==========================================================================
# The core is cut across its long side into one band per chain, each band
# holding an equal share of the scan flops. A chain runs out along the
# half of its band nearer the core's start and back along the other half,
# column by column, so that it begins and ends near the scan pins. The scan
# flops invert (QN), which the chain carries through unchanged.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
# A block whose scan ports partly serve blocks inside it names its own
# chains in its setup (scan_chains, a list of port indices).
if {![info exists scan_chains]} {
    set scan_chains {}
    for {set c 0} {$c < [llength [get_ports scan_in*]]} {incr c} {
        lappend scan_chains $c
    }
}
set chain_count [llength $scan_chains]
set column [expr {round(2.7 * $dbu)}]

# Rising-edge flops first; falling-edge flops, if any, go to the chain ends
# so that no chain needs a lockup latch.
set rising  {}
set falling {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {[string match SDFL* $master]} {
        lappend falling [list $inst $x $y]
    } else {
        lappend rising [list $inst $x $y]
    }
}

# Field 1 of a flop entry is x and field 2 is y.
if {[$core dx] >= [$core dy]} {
    set long  1
    set short 2
} else {
    set long  2
    set short 1
}

# --------------------------------------------------------------------------
# Chain order
# --------------------------------------------------------------------------

proc flow::chain_order {flops long short column} {
    set flops [lsort -integer -index $long $flops]
    set half [expr {[llength $flops] / 2}]
    set out  [lrange $flops 0 [expr {$half - 1}]]
    set back [lrange $flops $half end]
    set ordered {}
    foreach part [list $out $back] direction {1 -1} {
        set keyed {}
        foreach flop $part {
            set lane [expr {[lindex $flop $short] / $column}]
            set turn [expr {$lane % 2 ? -1 : 1}]
            lappend keyed [list [expr {$direction * $lane}] [expr {$turn * [lindex $flop $long]}] $flop]
        }
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend ordered [lindex $entry 2 0]
        }
    }
    return $ordered
}

set chains {}
foreach group [list $rising $falling] {
    set group [lsort -integer -index $long $group]
    set total [llength $group]
    for {set c 0} {$c < $chain_count} {incr c} {
        set first [expr {$c * $total / $chain_count}]
        set last  [expr {($c + 1) * $total / $chain_count - 1}]
        set band  [lrange $group $first $last]
        dict lappend chains $c {*}[flow::chain_order $band $long $short $column]
    }
}

# --------------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------------

set lengths {}
for {set c 0} {$c < $chain_count} {incr c} {
    set port [lindex $scan_chains $c]
    set scan_in  [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$port\]"]
        $scan_in connect $previous
    }
    foreach inst [dict get $chains $c] {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The RTL drives scan_out low; its tie cell goes once the port moves
    # to the last flop of the chain.
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    lappend lengths [llength [dict get $chains $c]]
}

set unstitched 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        incr unstitched
    }
}
if {$unstitched} {
    flow::fail "$unstitched scan flops are in no chain"
}
puts "flow: $chain_count scan chains of [join $lengths {, }] flops"
