# ==========================================================================
# flat_ir.tcl : static drop of the top and partitions together
# ==========================================================================

source $::env(FLOW_COMMON)/checks.tcl

set net_name $::env(FLAT_IR_NET)
set volts    0.70
set out      $::env(FLAT_IR_DIR)

# --------------------------------------------------------------------------
# Flat supply grid
# --------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(PART_SRAM_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(TYPICAL_LIBS) $::env(PART_SRAM_LIBS)] {
    read_liberty $lib
}
read_def $out/flat.def

# Sheet resistance of each routing layer and resistance of one cut, in
# ohms, as the sign-off drop analysis takes them from the kit.
set resistances {
    M1 1.268  M2 0.832  M3 0.654  M4 0.487  M5 0.463  M6 0.380
    M7 0.401  M8 0.401  M9 0.401
    V1 17.2   V2 17.2   V3 17.2   V4 11.8   V5 11.8   V6 8.2
    V7 8.2    V8 6.3
}
set tech [ord::get_db_tech]
dict for {layer ohms} $resistances {
    [$tech findLayer $layer] setResistance $ohms
}

# --------------------------------------------------------------------------
# Power of every cell, partitions' cells included
# --------------------------------------------------------------------------

# Each cell gets the power of its own level's sign-off run on the workload,
# and each SRAM its stated read power on top.
source $out/flat_power.tcl
set total 0.0
foreach {name watts} $flat_powers {
    set_pdnsim_inst_power -inst $name -power $watts
    set total [expr {$total + $watts}]
}
puts [format "flat: %.1f mW on %d instances" [expr {1e3 * $total}] [expr {[llength $flat_powers] / 2}]]

set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

# --------------------------------------------------------------------------
# Bump feed points
# --------------------------------------------------------------------------

# A source the width of the M9 strap at every feed point of the bump plan,
# and nowhere else.
source $::env(RESULTS_DIR)/bumps.tcl
set level [expr {$net_name eq "VDD" ? $volts : 0.0}]
set source_file $out/$net_name.vsrc
set handle [open $source_file w]
foreach point [dict get $feed_points $net_name] {
    lassign $point layer x y
    puts $handle [format "%.4f, %.4f, %.4f, %.2f" $x $y $bump_strap_width $level]
}
close $handle

set voltage_file $out/$net_name.voltage.csv
file delete $voltage_file
analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $voltage_file \
    -enable_em -em_outfile $out/$net_name.current.csv

# --------------------------------------------------------------------------
# Worst drop by level
# --------------------------------------------------------------------------

# Partition cells carry the names p<k>_<n>, every other instance is the
# top's own.
if {![file exists $voltage_file]} {
    flow::fail "no voltage file $voltage_file"
}
set handle [open $voltage_file]
gets $handle
set worst [dict create top {0.0 {}} partitions {0.0 {}}]
set count 0
while {[gets $handle line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    if {![string is double -strict $voltage]} {
        flow::fail "unparsed line of $voltage_file: $line"
    }
    set drop [expr {$net_name eq "VDD" ? $volts - $voltage : $voltage}]
    set level_name [expr {[regexp {^p\d+_\d+$} $instance] ? "partitions" : "top"}]
    if {$drop > [lindex [dict get $worst $level_name] 0]} {
        dict set worst $level_name [list $drop "$instance ($x, $y)"]
    }
    incr count
}
close $handle
if {$count == 0} {
    flow::fail "$voltage_file holds no pin"
}

# The specification's 3% holds at 1.25 times the workload's power, over
# both levels. The top's own cells must stay within its 1.8% share.
set limit_pct     3.0
set power_scale   1.25
set top_share_pct 1.8

set report [open $out/$net_name.rpt w]
set failed 0
foreach level_name {top partitions} {
    lassign [dict get $worst $level_name] drop where
    set pct [expr {100.0 * $drop / $volts}]
    set line [format "%-6s %-11s %6.3f %% %6.2f mV, %6.3f %% at %.2f x, at %s" $net_name $level_name \
        $pct [expr {1e3 * $drop}] [expr {$pct * $power_scale}] $power_scale $where]
    puts $report $line
    puts "flat: $line"
    if {$pct * $power_scale > $limit_pct} {
        puts "FLOW-FAIL: $net_name drop at $level_name cells exceeds $limit_pct % at $power_scale x the power"
        set failed 1
    }
    if {$level_name eq "top" && $pct > $top_share_pct} {
        puts "FLOW-FAIL: $net_name drop at the top's own cells exceeds its $top_share_pct % share"
        set failed 1
    }
}
close $report
if {$failed} {
    exit 1
}
puts "flat: $net_name within $limit_pct % at $power_scale x, top cells within $top_share_pct %"
