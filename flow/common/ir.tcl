# ==========================================================================
# ir.tcl : partition static drop estimate, fed at the M6 pins
# ==========================================================================

source $::env(FLOW_COMMON)/checks.tcl

set reports $::env(REPORTS_DIR)
set stage   $::env(IR_STAGE)
set volts   0.70

# --------------------------------------------------------------------------
# Libraries and design
# --------------------------------------------------------------------------

foreach lib $::env(TYPICAL_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_INPUT)
source $::env(BLOCK_DIR)/setup.tcl
if {$stage ne "placed"} {
    set ::clock_tree_built 1
}
flow::read_sdc_checked $::env(SDC_FILE)
if {$stage ne "placed"} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The technology LEF gives no sheet resistance, so each layer takes the
# kit's wire and via values of setRC.tcl, per square at its minimum width.
set tech [ord::get_db_tech]
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $handle] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> name kohm]} {
        set layer [$tech findLayer $name]
        $layer setResistance [expr {$kohm * 1e3 * [$layer getWidth] / [$tech getDbUnitsPerMicron]}]
    } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> name kohm]} {
        [$tech findLayer $name] setResistance [expr {$kohm * 1e3}]
    }
}
close $handle

# --------------------------------------------------------------------------
# Instance power
# --------------------------------------------------------------------------

# IR_POWER names a table of instance powers from a power run of the
# workload (instance in the first column, watts in the last); cells that
# it does not name, and every cell without it, take Liberty power at the
# activity below. Each SRAM counts its figure for a read every cycle alone,
# in place of its Liberty power.
set_power_activity -input -activity 0.2
set block [ord::get_db_block]
set listed {}
if {$::env(IR_POWER) ne ""} {
    set handle [open $::env(IR_POWER)]
    gets $handle
    while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        dict set listed [lindex $fields 0] [lindex $fields end]
    }
    close $handle
}

set total 0.0
set named 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[dict exists $sram_read_mw $master]} {
        set watts [expr {1e-3 * [dict get $sram_read_mw $master]}]
    } elseif {[dict exists $listed $name]} {
        set watts [dict get $listed $name]
        incr named
    } else {
        set watts 0.0
        foreach kind {internal switching leakage} value [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]] {
            set watts [expr {$watts + $value}]
        }
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total [expr {$total + $watts}]
}

# --------------------------------------------------------------------------
# Drop per supply net
# --------------------------------------------------------------------------

set summary [open $reports/ir_${stage}.rpt w]
puts $summary [format "%-24s %s" stage $stage]
puts $summary [format "%-24s %.2f mW" power [expr {1e3 * $total}]]
puts $summary [format "%-24s %d" instances_from_table $named]

set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    set voltage_file $::env(RESULTS_DIR)/ir_${stage}_${net}.csv
    analyze_power_grid -net $net -voltage_file $voltage_file

    set handle [open $voltage_file]
    gets $handle
    set worst_drop 0.0
    set worst_line ""
    while {[gets $handle line] >= 0} {
        set voltage [lindex [split $line ,] end]
        set drop [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
        if {$drop > $worst_drop} {
            set worst_drop $drop
            set worst_line $line
        }
    }
    close $handle
    puts $summary [format "%-24s %.3f %% (%.2f mV) at %s" ${net}_drop \
        [expr {100.0 * $worst_drop / $volts}] [expr {1e3 * $worst_drop}] $worst_line]
}
close $summary

set summary [open $reports/ir_${stage}.rpt]
puts [read $summary]
close $summary
