# ==========================================================================
# scan_swap.tcl : every flop becomes its scan twin, SE on scan_en
# ==========================================================================
# The place-and-route shell has no scan commands and the scan twins have two
# pins more, so each flop is rebuilt in odb under its own name, which keeps
# it paired with its RTL register. SI stays open until the chains are
# stitched by location after the first global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    flow::fail "port scan_en has no net"
}

# A block may keep flops out of its chains (scan_exempt, instance patterns,
# in its setup.tcl): they stay plain flops.
if {![info exists scan_exempt]} {
    set scan_exempt {}
}
proc flow::scan_exempt {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set swapped 0
set exempt  {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name]} {
        continue
    }
    if {[flow::scan_exempt [$inst getName] $scan_exempt]} {
        lappend exempt [$inst getName]
        continue
    }
    if {![regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_(\w+)$} $master_name -> edge size vt]} {
        continue
    }
    set scan_master [$db findMaster "SDF${edge}${size}_ASAP7_75t_${vt}"]
    if {$scan_master eq "NULL"} {
        flow::fail "no scan twin for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set placed [$inst getPlacementStatus]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]

    $inst rename "${name}_plain"
    set twin [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_enable
    if {$placed ni {NONE UNPLACED}} {
        $twin setOrient $orient
        $twin setOrigin {*}$origin
        $twin setPlacementStatus $placed
    }
    odb::dbInst_destroy $inst
    incr swapped
}

global_connect

set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]] && [$inst getName] ni $exempt} {
        puts "FLOW-FAIL: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
        incr plain
    }
}
if {$plain} {
    exit 1
}
if {[llength $exempt]} {
    puts "flow: [llength $exempt] flops stay out of the chains: [join $exempt {, }]"
}
puts "flow: $swapped flops swapped to scan flops"
