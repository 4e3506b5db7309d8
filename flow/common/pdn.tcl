# ==========================================================================
# pdn.tcl : partition power grid, rails to M6 pins
# ==========================================================================
# The caller sets m5_offset, the distance of the first M5 strap pair from
# the core's west edge, so that the pairs stay clear of its pin windows,
# and rail_end_straps, all or needed (see Rail-end straps below).

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# Rails on M1 and M2 as the kit's cells need them, straps on M5 at the
# kit's 5.4 um pitch. The M5 straps are 0.216 um wide, so that each stack
# from the rails has 6, 4 and 3 cuts in V2, V3 and V4, where 0.12 um gave
# 3, 2 and 2. The M6 straps are the pins that the top reaches from M7. No
# V5 rule of the kit spans an M6 strap wider than 0.288 um, so their metal
# is doubled by a 2.7 um pitch instead of a wider strap.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
# The kit's wide power rule between M4 and M5 makes a single bar cut; plain
# cut arrays are used instead.
add_pdn_connect -grid core -layers {M2 M5} -dont_use_vias {M5_M4widePWR.*}
add_pdn_connect -grid core -layers {M5 M6}

# --------------------------------------------------------------------------
# SRAM grid
# --------------------------------------------------------------------------

# The SRAMs' supply pins run on M4; the core's M5 straps cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5} -dont_use_vias {M5_M4widePWR.*}

# Rows beside a macro's halo end up to 5 um past the last strap, and a
# clock buffer there dropped 6 mV through the dead-end rail. pdngen adds a
# short M5 strap at each such rail end.
pdngen -dont_add_pins -feed_rail_ends

# --------------------------------------------------------------------------
# Rail-end straps
# --------------------------------------------------------------------------

# With rail_end_straps set to needed, a rail-end strap goes again where a
# regular strap of its net crosses every row that it feeds. In narrow SRAM
# gaps such straps reach 2.5 um into the band below, and their via stacks
# take the tracks at the gap's mouth. A strap within its own width of a
# row's end gets no via there, so it does not count.
if {$rail_end_straps eq "needed"} {
    set block [ord::get_db_block]
    set m5 [[ord::get_db_tech] findLayer M5]
    set core_height [[$block getCoreArea] dy]
    set dropped 0
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        set regular {}
        set rail_ends {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $m5} {
                    continue
                }
                if {[$box dy] > 0.9 * $core_height} {
                    lappend regular $box
                } else {
                    lappend rail_ends $box
                }
            }
        }

        set spare {}
        foreach strap $rail_ends {
            set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
            set fed 1
            foreach row [$block getRows] {
                set area [$row getBBox]
                if {[$area yMax] <= [$strap yMin] || [$area yMin] >= [$strap yMax]
                    || $x < [$area xMin] || $x > [$area xMax]} {
                    continue
                }
                set crossed 0
                foreach other $regular {
                    set margin [$other dx]
                    if {[$other xMin] - $margin >= [$area xMin] && [$other xMax] + $margin <= [$area xMax]} {
                        set crossed 1
                        break
                    }
                }
                if {!$crossed} {
                    set fed 0
                    break
                }
            }
            if {$fed} {
                lappend spare $strap
            }
        }

        # The strap goes with every via and landing patch on it, the rails
        # stay.
        set removed {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] <= 2} {
                    continue
                }
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                foreach strap $spare {
                    if {$box eq $strap || ($x >= [$strap xMin] && $x <= [$strap xMax]
                        && $y >= [$strap yMin] && $y <= [$strap yMax])} {
                        lappend removed $box
                        break
                    }
                }
            }
        }
        foreach box $removed {
            odb::dbSBox_destroy $box
        }
        incr dropped [llength $spare]
    }
    puts "flow: $dropped rail-end straps dropped beside regular straps"
}

# --------------------------------------------------------------------------
# Supply pins
# --------------------------------------------------------------------------

# Every M6 strap is a pin, for the top to reach from M7. pdngen would also
# make pins of the rails' ends at the die edge, which the top must not use.
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
    set bpin [odb::dbBPin_create $bterm]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m6} {
                odb::dbBox_create $bpin $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    $bpin setPlacementStatus FIRM
}
