# ==========================================================================
# pdn.tcl : nhr_top power grid, fed from the bumps
# ==========================================================================
# The caller has written the bump plan, which also holds the strap plan.

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Strap plan from the bump array
# --------------------------------------------------------------------------

# M8 and M9 straps of each rail repeat at the strap pitch, VDD a quarter of
# it before the bump centres and VSS a quarter after, so that every pad
# covers straps of its own rail. pdngen places a strap's centre line at its
# offset.
source $::env(RESULTS_DIR)/bumps.tcl
set strap_pitch $bump_strap_pitch
set strap_width $bump_strap_width
set top_spacing [expr {$strap_pitch / 2.0 - $strap_width}]
set vdd_x       [expr {fmod($bump_origin_x - $strap_pitch / 4.0, $strap_pitch)}]
set vdd_y       [expr {fmod($bump_origin_y - $strap_pitch / 4.0, $strap_pitch)}]

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# Rails on M1 and M2 and straps on M5 and M6 as in the partitions, for the
# top's own cells. M7 reaches the partitions' M6 pins; M8 and M9 spread
# the bump current. The short rows of the short arm's buffer bands are fed
# only by the M5 straps that cross them: the first pair, 0.6 um in from the
# west edge, and for the inner margin the pair that falls in its 2 um of
# rows, so a new outline must still put a pair there. The M4 landings of
# their via stacks must stay clear of the short arm's M4 pins at both
# edges. With the first pair 0.3 um in, they stood 8 nm from the ends of
# the descriptor pins and gave 880 router violations, and 0.9 um in put
# the inner pair's VSS landings on the header pins (688 violations).
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.600
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $top_spacing \
    -pitch $strap_pitch -offset $vdd_y
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $top_spacing \
    -pitch $strap_pitch -offset $vdd_x

# The cut pitches keep the via arrays inside the V6, V7 and V8 spacing
# rules, which the default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# --------------------------------------------------------------------------
# Partition grid
# --------------------------------------------------------------------------

# The partitions' M6 straps are their supply pins; the M7 straps cross them.
define_pdn_grid -name partitions -voltage_domains CORE -macro \
    -cells {nhr_part_south nhr_part_west} -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# --------------------------------------------------------------------------
# Build
# --------------------------------------------------------------------------

# The pin windows hold M5 obstructions while the grid is built, so no M5
# strap or stacked via lands on the descriptor and header wires. Each is
# half a row shorter than its window at both ends, so the rails along the
# window's edges still meet M5 straps.
set m5 [[ord::get_db_tech] findLayer M5]
set half_row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / 2}]
set window_obstructions {}
foreach window [$block getBlockages] {
    set box [$window getBBox]
    lappend window_obstructions [odb::dbObstruction_create $block $m5 \
        [$box xMin] [expr {[$box yMin] + $half_row}] \
        [$box xMax] [expr {[$box yMax] - $half_row}]]
}
pdngen
foreach obstruction $window_obstructions {
    odb::dbObstruction_destroy $obstruction
}

# The topmost rail pieces of the long arm's inner margin, between the header
# windows, lie too close to the notch edge for the regular via stacks.
# pdngen reaches each by an M5 sliver 24 nm wide in the middle of the
# channel, and the V5 cut that joins it to the M6 strap cannot be enclosed
# (V5.M5.EN.1). Each sliver is widened to a full M5 strap, and its cut to
# the M6 strap is replaced by the strap crossing's own.
set strap_via [$block findVia via5_6_120_288_1_2_58_322]
set m6 [[ord::get_db_tech] findLayer M6]
set half_strap [ord::microns_to_dbu 0.06]
set widened 0
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        set slivers {}
        set cuts {}
        set straps {}
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && [$via getName] eq "via5_6_24_288_1_1_58_322"} {
                    lappend cuts $box
                }
            } elseif {[$box getTechLayer] eq $m5 && [$box getDX] < 2 * $half_strap} {
                lappend slivers $box
            } elseif {[$box getTechLayer] eq $m6} {
                lappend straps [list [$box yMin] [$box yMax]]
            }
        }
        foreach sliver $slivers {
            set x [expr {([$sliver xMin] + [$sliver xMax]) / 2}]
            set y_min [$sliver yMin]
            set y_max [$sliver yMax]
            set kept {}
            foreach cut $cuts {
                if {[$cut xMin] >= [$sliver xMin] && [$cut xMax] <= [$sliver xMax]} {
                    odb::dbSBox_destroy $cut
                } else {
                    lappend kept $cut
                }
            }
            set cuts $kept
            odb::dbSBox_destroy $sliver
            odb::dbSBox_create $wire $m5 [expr {$x - $half_strap}] $y_min [expr {$x + $half_strap}] \
                $y_max STRIPE
            foreach strap $straps {
                lassign $strap strap_min strap_max
                if {$strap_min >= $y_min && $strap_max <= $y_max} {
                    odb::dbSBox_create $wire $strap_via $x [expr {($strap_min + $strap_max) / 2}] STRIPE
                }
            }
            incr widened
        }
    }
}
puts "flow: $widened M5 slivers widened to straps"

# --------------------------------------------------------------------------
# Feed points
# --------------------------------------------------------------------------

# Every feed point of the bump plan must lie on the centre line of an M9
# strap of its rail. A point on a strap's edge still counts as on the strap
# for the drop analyses, but then stands half a strap off the plan.
set centre_tolerance [ord::microns_to_dbu 0.005]
set m9 [[ord::get_db_tech] findLayer M9]
foreach net_name {VDD VSS} {
    set boxes {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set missing {}
    foreach point [dict get $feed_points $net_name] {
        lassign $point layer x y
        set x [ord::microns_to_dbu $x]
        set y [ord::microns_to_dbu $y]
        set found 0
        foreach box $boxes {
            lassign $box x_min y_min x_max y_max
            if {abs(2 * $x - $x_min - $x_max) <= 2 * $centre_tolerance
                && $y >= $y_min && $y <= $y_max} {
                set found 1
                break
            }
        }
        if {!$found} {
            lappend missing $point
        }
    }
    if {[llength $missing]} {
        flow::fail "[llength $missing] feed points of $net_name lie on no M9 strap centre line of it: [lrange $missing 0 5]"
    }
    puts "flow: [llength [dict get $feed_points $net_name]] feed points of $net_name on its M9 strap centre lines"
}
