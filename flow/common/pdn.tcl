# ==========================================================================
# pdn.tcl : partition power grid, rails to M6 pins
# ==========================================================================
# The caller sets m5_offset, the distance of the first M5 strap pair from
# the core's west edge, so that the pairs stay clear of its pin windows.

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

# Rails on M1 and M2 as the kit's cells need them, straps on M5 and M6 at
# the kit's 5.4 um pitch. The M6 straps are the pins that the top reaches
# from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# --------------------------------------------------------------------------
# SRAM grid
# --------------------------------------------------------------------------

# The SRAMs' supply pins run on M4; the core's M5 straps cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen -dont_add_pins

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
