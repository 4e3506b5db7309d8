# ==========================================================================
# ir.tcl : nhr_top static drop estimate from the bumps
# ==========================================================================

source $::env(FLOW_COMMON)/checks.tcl

set corner  $::env(IR_CORNER)
set volts   [dict get {typical 0.70 slow 0.63} $corner]
set reports $::env(REPORTS_DIR)

# --------------------------------------------------------------------------
# Libraries and design
# --------------------------------------------------------------------------

define_corners $corner
set libs [dict get [list typical $::env(TYPICAL_LIBS) slow $::env(SLOW_LIBS)] $corner]
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(STAGE_INPUT)
flow::read_sdc_checked $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(BLOCK_DIR)/setup.tcl
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Power estimate
# --------------------------------------------------------------------------

# The partitions' abstracts carry no power, so each is given the estimate
# of its logic (30.5 mW) and its seven SRAMs (6 x 2.0 mW and 1.2 mW). The
# top's own cells switch at a fifth of the clock rate.
set partition_mw 43.7
set_power_activity -input -activity 0.2
report_power > $reports/ir_${corner}_power.rpt

set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend partitions [$inst getName]
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_mw * 1e-3}]
    }
}

# --------------------------------------------------------------------------
# Sources and analysis
# --------------------------------------------------------------------------

# One source a feed point of the bump plan, the size of the M9 strap, as
# sign-off places its power sources.
source $::env(RESULTS_DIR)/bumps.tcl
set summary [open $reports/ir_${corner}.rpt w]
puts $summary [format "%-24s %s" corner $corner]
puts $summary [format "%-24s %.2f V" supply $volts]
puts $summary [format "%-24s %d x %.1f mW" partitions [llength $partitions] $partition_mw]

foreach net {VDD VSS} {
    set source_file $::env(RESULTS_DIR)/ir_${net}.vsrc
    set handle [open $source_file w]
    set level [expr {$net eq "VDD" ? $volts : 0.0}]
    foreach point [dict get $feed_points $net] {
        lassign $point layer x y
        puts $handle "$x, $y, $bump_strap_width, $level"
    }
    close $handle

    set voltage_file $::env(RESULTS_DIR)/ir_${corner}_${net}.csv
    analyze_power_grid -net $net -vsrc $source_file -voltage_file $voltage_file

    # Worst node of the rail, from the pin voltages
    set handle [open $voltage_file]
    gets $handle
    set worst_drop 0.0
    set worst_line ""
    while {[gets $handle line] >= 0} {
        set fields [split $line ,]
        set voltage [lindex $fields end]
        set drop [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
        if {$drop > $worst_drop} {
            set worst_drop $drop
            set worst_line $line
        }
    }
    close $handle
    puts $summary [format "%-24s %.2f %% (%.1f mV) at %s" ${net}_drop \
        [expr {100.0 * $worst_drop / $volts}] [expr {1e3 * $worst_drop}] $worst_line]
}
close $summary

set summary [open $reports/ir_${corner}.rpt]
puts [read $summary]
close $summary
