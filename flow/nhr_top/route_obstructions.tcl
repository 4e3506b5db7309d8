# ==========================================================================
# route_obstructions.tcl : nhr_top M2 and M3 bands at partition edges
# ==========================================================================

# A partition's rails and the V2 arrays on them stand 9 nm past its bottom
# and top edges, and its M3 17 nm, while its abstract obstructs the outline
# alone. A top V2 routed 21 nm below such an array broke the deck's V2.S.2
# rule (run r35), so M2 and M3 are obstructed for one M2 pitch beyond each
# partition's bottom and top edges. They are added for routing only,
# since in the floorplan they moved placement and the tree, and setup then
# missed by 27 ps.
set block     [ord::get_db_block]
set edge_band [ord::microns_to_dbu 0.036]
set bands     0
foreach layer_name {M2 M3} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        odb::dbObstruction_create $block $layer [$box xMin] [expr {[$box yMin] - $edge_band}] \
            [$box xMax] [$box yMin]
        odb::dbObstruction_create $block $layer [$box xMin] [$box yMax] \
            [$box xMax] [expr {[$box yMax] + $edge_band}]
        incr bands 2
    }
}
if {$bands == 0} {
    flow::fail "no partition to put edge bands along"
}
puts "flow: $bands M2 and M3 bands along the partitions' row edges"
