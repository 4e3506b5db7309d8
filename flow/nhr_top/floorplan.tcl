# ==========================================================================
# floorplan.tcl : nhr_top L outline, partitions, grid and pins
# ==========================================================================

set block [ord::get_db_block]

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

# --------------------------------------------------------------------------
# Partitions by pipe
# --------------------------------------------------------------------------

# The partition of pipe p is the block that receives desc_valid[p]; the
# arms hold them in pipe order, pipe 0 and pipe 5 next to the elbow.
set arms [dict create nhr_part_south {} nhr_part_west {}]
set pipe 0
while {[set port [$block findBTerm "desc_valid\[$pipe\]"]] ne "NULL"} {
    set partition ""
    foreach iterm [[$port getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set partition [$iterm getInst]
        }
    }
    if {$partition eq ""} {
        flow::fail "desc_valid\[$pipe\] reaches no partition"
    }
    dict lappend arms [[$partition getMaster] getName] $partition
    dict set pipe_of $partition $pipe
    incr pipe
}

set south        [dict get $arms nhr_part_south]
set west         [dict get $arms nhr_part_west]
set south_master [[lindex $south 0] getMaster]
set west_master  [[lindex $west 0] getMaster]
set south_width  [microns [$south_master getWidth]]
set south_height [microns [$south_master getHeight]]
set west_width   [microns [$west_master getWidth]]
set west_height  [microns [$west_master getHeight]]
puts "flow: [llength $south] south partitions $south_width x $south_height um,\
      [llength $west] west partitions $west_width x $west_height um"

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# An arm is the 12 um bus strip, a partition and the 4 um inner margin
# deep; the elbow is the square where the arms meet. The inner margin
# holds the header port buffers. Along an arm the partitions stand 12 um
# apart, starting 12 um from the elbow. Each origin snaps down to the 48 nm
# M4 and M5 pitch from the end of the partition before it, so that the pins
# land on the top's tracks and no channel grows past 12 um.
set strip   12.0
set inner   4.0
set channel 12.0
set grid    0.048

set elbow [expr {max($strip + $south_height + $inner, $strip + $west_width + $inner)}]

set south_x {}
set end $elbow
foreach inst $south {
    set x [snap_down [expr {$end + $channel}] $grid]
    lappend south_x $x
    set end [expr {$x + $south_width}]
}
set west_y {}
set end $elbow
foreach inst $west {
    set y [snap_down [expr {$end + $channel}] $grid]
    lappend west_y $y
    set end [expr {$y + $west_height}]
}
set die_width  [expr {[lindex $south_x end] + $south_width + $inner}]
set die_height [expr {[lindex $west_y end] + $west_height + $inner}]
puts [format "flow: elbow %.3f um, die %.3f x %.3f um" $elbow $die_width $die_height]

# The core is the same L on the site and row grid.
set site_width   0.054
set row_height   0.270
set core_width   [snap_down $die_width $site_width]
set core_height  [snap_down $die_height $row_height]
set core_elbow_x [snap_down $elbow $site_width]
set core_elbow_y [snap_down $elbow $row_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width 0 $die_width $elbow $elbow $elbow \
                     $elbow $die_height 0 $die_height] \
    -core_area [list 0 0 $core_width 0 $core_width $core_elbow_y $core_elbow_x $core_elbow_y \
                     $core_elbow_x $core_height 0 $core_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# --------------------------------------------------------------------------
# Partition placement
# --------------------------------------------------------------------------

# Orientation follows the abstract's pins: descriptors face the outer
# edge, and the configuration, test and reset pins face the elbow.
proc pin_offset {master pattern} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach mterm [$master getMTerms] {
        if {![string match $pattern [$mterm getName]]} {
            continue
        }
        set box [$mterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        flow::fail "[$master getName] has no pin $pattern"
    }
    return [list [expr {$sum_x / $count - [$master getWidth] / 2.0}] \
                 [expr {$sum_y / $count - [$master getHeight] / 2.0}]]
}

proc orientation {flip_x flip_y} {
    return [dict get {00 R0 10 MY 01 MX 11 R180} "$flip_x$flip_y"]
}

lassign [pin_offset $south_master desc_data*] desc_x desc_y
lassign [pin_offset $south_master cfg_cmd_*] side_x side_y
set south_orient [orientation [expr {$side_x > 0}] [expr {$desc_y > 0}]]
lassign [pin_offset $west_master desc_data*] desc_x desc_y
lassign [pin_offset $west_master cfg_cmd_*] side_x side_y
set west_orient [orientation [expr {$desc_x > 0}] [expr {$side_y > 0}]]

foreach inst $south x $south_x {
    place_macro -macro_name [$inst getName] -location [list $x $strip] -orientation $south_orient -exact
}
foreach inst $west y $west_y {
    place_macro -macro_name [$inst getName] -location [list $strip $y] -orientation $west_orient -exact
}
foreach inst [concat $south $west] {
    $inst setPlacementStatus FIRM
}

# --------------------------------------------------------------------------
# Pin windows
# --------------------------------------------------------------------------

# The descriptor and header wires run straight from the partition pins
# toward the die edge on the partition pin's layer, through the port
# buffers. Each window spans a partition's pin row widened by 1 um, and
# has neither rows nor, in the grid, M5 straps or stacked vias. In front of
# the descriptor pins the strip is a window but for a band of six rows for
# the input buffers, 0.54 um in from the edge. The output buffers stand in
# the rows of the inner margin. On the long arm, whose pins are on M5, the
# pin stubs at the die edge and the partition's halo are windows too, so
# that no M5 strap lands on a pin.
proc pin_span {inst pattern} {
    set x_min 1e12
    set y_min 1e12
    set x_max -1e12
    set y_max -1e12
    foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} {
            continue
        }
        set box [$iterm getBBox]
        set x_min [expr {min($x_min, [$box xMin])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_max [expr {max($y_max, [$box yMax])}]
    }
    return [lmap value [list $x_min $y_min $x_max $y_max] {microns $value}]
}

# A window is widened out to the site and row grid.
proc add_window {x_min y_min x_max y_max} {
    upvar site_width site_width row_height row_height
    set x_min [snap_down $x_min $site_width]
    set y_min [snap_down $y_min $row_height]
    set x_max [expr {-[snap_down [expr {-$x_max}] $site_width]}]
    set y_max [expr {-[snap_down [expr {-$y_max}] $row_height]}]
    odb::dbBlockage_create [ord::get_db_block] \
        [ord::microns_to_dbu $x_min] [ord::microns_to_dbu $y_min] \
        [ord::microns_to_dbu $x_max] [ord::microns_to_dbu $y_max]
}

set window_margin 1.0
set halo          1.0
set pin_zone      [expr {2 * $row_height}]
set band_end      [expr {$pin_zone + 6 * $row_height}]

foreach inst $south {
    lassign [pin_span $inst desc_*] x_min y_min x_max y_max
    set x_min [expr {$x_min - $window_margin}]
    set x_max [expr {$x_max + $window_margin}]
    add_window $x_min -$row_height $x_max $pin_zone
    add_window $x_min $band_end $x_max [expr {$strip + $row_height}]

    lassign [pin_span $inst hdr_*] x_min y_min x_max y_max
    set x_min [expr {$x_min - $window_margin}]
    set x_max [expr {$x_max + $window_margin}]
    add_window $x_min [expr {$y_max - $row_height}] $x_max [expr {$y_max + $halo}]
    add_window $x_min [expr {$elbow - $pin_zone}] $x_max [expr {$elbow + $row_height}]
}
foreach inst $west {
    lassign [pin_span $inst desc_*] x_min y_min x_max y_max
    add_window $band_end [expr {$y_min - $window_margin}] [expr {$strip + $site_width}] \
        [expr {$y_max + $window_margin}]
}

# --------------------------------------------------------------------------
# Rows and taps
# --------------------------------------------------------------------------

# A 1 um halo keeps rows off the partitions. The rows are cut at the pin
# windows as well, keeping the parts either side.
cut_rows -halo_width_x $halo -halo_width_y $halo

foreach window [$block getBlockages] {
    set box [$window getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]
            || [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
            continue
        }
        set site   [$row getSite]
        set step   [$row getSpacing]
        set orient [$row getOrient]
        set name   [$row getName]
        set left   [expr {([$box xMin] - [$row_box xMin]) / $step}]
        set right_start [expr {[$row_box xMin] + int(ceil(double([$box xMax] - [$row_box xMin]) / $step)) * $step}]
        set right  [expr {([$row_box xMax] - $right_start) / $step}]
        odb::dbRow_destroy $row
        if {$left > 0} {
            odb::dbRow_create $block ${name}_left $site [$row_box xMin] [$row_box yMin] \
                $orient HORIZONTAL $left $step
        }
        if {$right > 0} {
            odb::dbRow_create $block ${name}_right $site $right_start [$row_box yMin] \
                $orient HORIZONTAL $right $step
        }
    }
}

# Every row segment gets a tap at both ends, so the short rows of the
# channels are covered too.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -distance 25

# --------------------------------------------------------------------------
# Bumps and power grid
# --------------------------------------------------------------------------

# The package's 50 um checkerboard lands 16 um pads on M9. The M8 and M9
# straps of each rail repeat every 5 um, 1.5 um wide, which leaves the 1 um
# that the rules ask between straps that wide. The bump plan reads the
# outline from a DEF.
set bump_pitch      50.0
set bump_pad        16.0
set top_strap_width 1.5
set top_strap_pitch 5.0

write_def $::env(RESULTS_DIR)/outline.def
exec tclsh scripts/bump_plan.tcl $::env(RESULTS_DIR)/outline.def $::env(RESULTS_DIR) \
    $bump_pitch $bump_pad $top_strap_width $top_strap_pitch >@ stdout
source $::env(BLOCK_DIR)/pdn.tcl

# --------------------------------------------------------------------------
# Descriptor and header pins
# --------------------------------------------------------------------------

# Each descriptor and header port faces its partition pin across the
# strip or the inner margin, on that pin's layer, so these nets run
# straight. A pin is a 0.24 um stub inside the die edge. The router takes
# the notch as an obstruction, and every header pin that touched the inner
# edges broke its end-of-line and short rules there. Those pins stand two
# M4 and M5 pitches inside the inner edges, beyond the 0.072 um that wide
# metal asks. At one pitch each still broke the spacing rule.
set stub       0.24
set notch_keep 0.096

proc edge_toward {x y dx dy} {
    upvar elbow elbow die_width die_width die_height die_height stub stub notch_keep keep
    set half [expr {$stub / 2.0}]
    if {$dy < 0} {
        return [list $x $half]
    }
    if {$dx < 0} {
        return [list $half $y]
    }
    if {$dy > 0} {
        return [list $x [expr {($x > $elbow ? $elbow - $keep : $die_height) - $half}]]
    }
    return [list [expr {($y > $elbow ? $elbow - $keep : $die_width) - $half}] $y]
}

foreach port [$block getBTerms] {
    if {![string match {desc_*} [$port getName]] && ![string match {hdr_*} [$port getName]]} {
        continue
    }
    set iterm    [lindex [[$port getNet] getITerms] 0]
    set pin_box  [$iterm getBBox]
    set inst_box [[$iterm getInst] getBBox]
    set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set dx 0
    set dy 0
    if {[$pin_box yMin] <= [$inst_box yMin]} { set dy -1 }
    if {[$pin_box yMax] >= [$inst_box yMax]} { set dy 1 }
    if {[$pin_box xMin] <= [$inst_box xMin]} { set dx -1 }
    if {[$pin_box xMax] >= [$inst_box xMax]} { set dx 1 }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set width [microns [$layer getWidth]]
    set size  [expr {$dy != 0 ? [list $width $stub] : [list $stub $width]}]
    place_pin -pin_name [$port getName] -layer [$layer getName] \
        -location [edge_toward $x $y $dx $dy] -pin_size $size
}

# --------------------------------------------------------------------------
# Test, clock and reset pins
# --------------------------------------------------------------------------

# The elbow's outer edges, short of the strips: the test access port on
# the west edge, clock, reset, scan controls and the top's own chains on
# the south edge.
set elbow_span [format "0-%.3f" [expr {$elbow - $strip}]]
set top_scan_ports {}
foreach chain $scan_chains {
    lappend top_scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names {tck tms tdi tdo trst_n} -region left:$elbow_span
set_io_pin_constraint -pin_names [concat clk rst_n scan_en scan_mode $top_scan_ports] \
    -region bottom:$elbow_span

# A pipe's four chains end on the outer edge in the channel on the elbow
# side of its partition, next to the corner that holds the partition's
# scan pins. From the elbow, their port paths ran up to 400 um and were
# the worst of the placed top.
proc pipe_scan_ports {pipe} {
    set ports {}
    for {set chain [expr {4 * $pipe}]} {$chain < 4 * $pipe + 4} {incr chain} {
        lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    return $ports
}

set channel_start $elbow
foreach inst $south {
    set box [$inst getBBox]
    set_io_pin_constraint -pin_names [pipe_scan_ports [dict get $pipe_of $inst]] \
        -region [format "bottom:%.3f-%.3f" $channel_start [microns [$box xMin]]]
    set channel_start [microns [$box xMax]]
}
set channel_start $elbow
foreach inst $west {
    set box [$inst getBBox]
    set_io_pin_constraint -pin_names [pipe_scan_ports [dict get $pipe_of $inst]] \
        -region [format "left:%.3f-%.3f" $channel_start [microns [$box yMin]]]
    set channel_start [microns [$box yMax]]
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0

# --------------------------------------------------------------------------
# Channel density
# --------------------------------------------------------------------------

# The reply gather and the command repeaters piled up in the channel next
# to each partition's side pins, and the routes into those pins overflowed
# there. The global placer fills the channels to a quarter at most, and
# these blockages are removed after it.
set channel_density 25.0
set previous_end $elbow
foreach inst $south {
    set box [$inst getBBox]
    set channel_box [list [ord::microns_to_dbu $previous_end] [ord::microns_to_dbu $strip] \
                          [$box xMin] [ord::microns_to_dbu $elbow]]
    [odb::dbBlockage_create $block {*}$channel_box] setMaxDensity $channel_density
    set previous_end [microns [$box xMax]]
}
set previous_end $elbow
foreach inst $west {
    set box [$inst getBBox]
    set channel_box [list [ord::microns_to_dbu $strip] [ord::microns_to_dbu $previous_end] \
                          [ord::microns_to_dbu $elbow] [$box yMin]]
    [odb::dbBlockage_create $block {*}$channel_box] setMaxDensity $channel_density
    set previous_end [microns [$box yMax]]
}
