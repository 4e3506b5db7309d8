# ==========================================================================
# ir.tcl : nhr_top static drop estimate from the bumps
# ==========================================================================
# Runs in OpenROAD on the DEF. The layout tool's own drop analysis spreads
# a partition's current over every node of its supply pins, while the
# sign-off analysis puts each pin shape's share at the shape's midpoint, so
# only this solver agrees with sign-off on the top (run r23).

source $::env(FLOW_COMMON)/checks.tcl

set net_name $::env(IR_NET)
set volts    0.70
set reports  $::env(REPORTS_DIR)

# --------------------------------------------------------------------------
# Libraries and layout
# --------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(TYPICAL_LIBS) {
    read_liberty $lib
}
read_def $::env(IR_DEF)
flow::read_sdc_checked $::env(SDC_FILE)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Sheet resistance of each routing layer and resistance of one cut, in
# ohms, as the sign-off drop analysis takes them from the kit.
set resistances {
    M1 1.268  M2 0.832  M3 0.654  M4 0.487  M5 0.463  M6 0.380
    M7 0.401  M8 0.401  M9 0.401
    V1 17.2   V2 17.2   V3 17.2   V4 11.8   V5 11.8   V6 8.2
    V7 8.2    V8 6.3
}
dict for {layer ohms} $resistances {
    [$tech findLayer $layer] setResistance $ohms
}

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

# Each partition takes the power of its own sign-off run, and the top's
# own cells switch at a fifth of the clock rate.
set_power_activity -input -activity 0.2
set partition_mw [dict create {*}$::env(IR_PARTITION_MW)]
set partitions 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $partition_mw $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $partition_mw $master] * 1e-3}]
        incr partitions
    }
}
if {$partitions == 0} {
    flow::fail "no partition instance of [dict keys $partition_mw]"
}

set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

# --------------------------------------------------------------------------
# Feed points only
# --------------------------------------------------------------------------

# The M9 straps are the top's supply pins, and the solver feeds a net over
# all of its pins. They become plain wires here, so that the net is fed at
# the bump plan's feed points alone.
set net [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] \
                [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}

source $::env(RESULTS_DIR)/bumps.tcl
set level [expr {$net_name eq "VDD" ? $volts : 0.0}]
set source_file $reports/ir_$net_name.vsrc
set handle [open $source_file w]
foreach point [dict get $feed_points $net_name] {
    lassign $point layer x y
    puts $handle [format "%.4f, %.4f, %.4f, %.2f" $x $y $bump_strap_width $level]
}
close $handle

set voltage_file $reports/ir_$net_name.voltage.csv
file delete $voltage_file
analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $voltage_file

# --------------------------------------------------------------------------
# Worst node
# --------------------------------------------------------------------------

if {![file exists $voltage_file]} {
    flow::fail "no voltage file $voltage_file"
}
set handle [open $voltage_file]
gets $handle
set worst_drop 0.0
set worst_line ""
set count 0
while {[gets $handle line] >= 0} {
    set voltage [lindex [split $line ,] end]
    if {![string is double -strict $voltage]} {
        flow::fail "unparsed line of $voltage_file: $line"
    }
    set drop [expr {$net_name eq "VDD" ? $volts - $voltage : $voltage}]
    if {$drop > $worst_drop} {
        set worst_drop $drop
        set worst_line $line
    }
    incr count
}
close $handle
if {$count == 0} {
    flow::fail "$voltage_file holds no pin"
}

set line [format "%-4s %6.3f %% %6.2f mV at %s" $net_name [expr {100.0 * $worst_drop / $volts}] \
    [expr {1e3 * $worst_drop}] $worst_line]
set handle [open $reports/ir_$net_name.rpt w]
puts $handle $line
close $handle
puts "ir: $line"
