# ==========================================================================
# bump_plan.tcl : VDD and VSS bumps and their grid feed points
# ==========================================================================

lassign $argv def_file output_folder pitch pad strap_width strap_pitch

# --------------------------------------------------------------------------
# Outline from the floorplan
# --------------------------------------------------------------------------
set handle [open $def_file]
set text [read $handle]
close $handle
if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $text -> dbu]} {
    error "$def_file has no UNITS line"
}
if {![regexp {DIEAREA([^;]*);} $text -> corners]} {
    error "$def_file has no DIEAREA"
}
set outline {}
foreach {x y} [regexp -all -inline {\-?\d+} $corners] {
    lappend outline [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
if {[llength $outline] == 2} {
    lassign $outline low high
    set outline [list $low [list [lindex $high 0] [lindex $low 1]] $high [list [lindex $low 0] [lindex $high 1]]]
}

proc inside {x y} {
    global outline
    set crossings 0
    set count [llength $outline]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $outline $i] x1 y1
        lassign [lindex $outline [expr {($i + 1) % $count}]] x2 y2
        if {($y1 > $y) != ($y2 > $y)} {
            set cross [expr {$x1 + ($y - $y1) * ($x2 - $x1) / double($y2 - $y1)}]
            if {$x < $cross} {
                incr crossings
            }
        }
    }
    return [expr {$crossings % 2}]
}

# A pad fits when its corners, pulled in by a hair, are inside and no corner of
# the outline lies within it.
proc pad_fits {cx cy half} {
    global outline
    set edge [expr {$half - 0.001}]
    foreach {dx dy} {-1 -1 1 -1 1 1 -1 1} {
        if {![inside [expr {$cx + $dx * $edge}] [expr {$cy + $dy * $edge}]]} {
            return 0
        }
    }
    foreach corner $outline {
        lassign $corner x y
        if {abs($x - $cx) < $half && abs($y - $cy) < $half} {
            return 0
        }
    }
    return 1
}

# --------------------------------------------------------------------------
# Bump array
# --------------------------------------------------------------------------
# The package's checkerboard starts half a pitch in from the lower-left corner,
# VDD where the column and row numbers add up to an even number.
set x_max 0.0
set y_max 0.0
foreach corner $outline {
    set x_max [expr {max($x_max, [lindex $corner 0])}]
    set y_max [expr {max($y_max, [lindex $corner 1])}]
}
set origin [expr {$pitch / 2.0}]
set half   [expr {$pad / 2.0}]
set bumps  {}
for {set column 0} {$origin + $column * $pitch < $x_max} {incr column} {
    for {set row 0} {$origin + $row * $pitch < $y_max} {incr row} {
        set cx [expr {$origin + $column * $pitch}]
        set cy [expr {$origin + $row * $pitch}]
        if {[pad_fits $cx $cy $half]} {
            lappend bumps [list [expr {($column + $row) % 2 ? "VSS" : "VDD"}] $cx $cy]
        }
    }
}

# --------------------------------------------------------------------------
# Feed points
# --------------------------------------------------------------------------
# M9 straps of each rail repeat at the strap pitch, VDD a quarter of it before
# the bump centres and VSS a quarter after. Each strap whose centre lies under
# a pad, and whose width lies inside the outline there, is fed at the pad's
# centre row and a third of the pad above and below it.
set feed_points [dict create VDD {} VSS {}]
foreach bump $bumps {
    lassign $bump net cx cy
    set base [expr {$origin + ($net eq "VDD" ? -0.25 : 0.25) * $strap_pitch}]
    set first [expr {int(ceil(($cx - $half - $base) / $strap_pitch - 1e-9))}]
    for {set k $first} {$base + $k * $strap_pitch <= $cx + $half + 1e-9} {incr k} {
        set x [expr {$base + $k * $strap_pitch}]
        set edge [expr {$strap_width / 2.0 + 0.001}]
        if {![inside [expr {$x - $edge}] $cy] || ![inside [expr {$x + $edge}] $cy]} {
            continue
        }
        foreach dy [list [expr {-$pad / 3.0}] 0.0 [expr {$pad / 3.0}]] {
            dict lappend feed_points $net [list M9 [format %.3f $x] [format %.3f [expr {$cy + $dy}]]]
        }
    }
}

# --------------------------------------------------------------------------
# Outputs
# --------------------------------------------------------------------------
file mkdir $output_folder

set handle [open [file join $output_folder bumps.csv] w]
puts $handle "net,x_um,y_um,pad_um"
foreach bump $bumps {
    lassign $bump net cx cy
    puts $handle [format "%s,%.3f,%.3f,%.1f" $net $cx $cy $pad]
}
close $handle

set handle [open [file join $output_folder bumps.tcl] w]
puts $handle "set bump_pitch    $pitch"
puts $handle "set bump_pad      $pad"
puts $handle "set bump_origin_x $origin"
puts $handle "set bump_origin_y $origin"
puts $handle "set bump_strap_width $strap_width"
puts $handle "set bump_strap_pitch $strap_pitch"
puts $handle "set bumps         [list $bumps]"
puts $handle "set feed_points   [list $feed_points]"
close $handle

set handle [open [file join $output_folder bumps.toml] w]
puts $handle "# Generated by scripts/bump_plan.tcl from the floorplan of nhr_top. Do not edit."
puts $handle "\[power\]"
foreach net {VDD VSS} {
    set points {}
    foreach point [dict get $feed_points $net] {
        lassign $point layer x y
        lappend points "\[\"$layer\", $x, $y\]"
    }
    puts $handle "sources.$net = \[[join $points {, }]\]"
}
close $handle

foreach net {VDD VSS} {
    set count 0
    foreach bump $bumps {
        if {[lindex $bump 0] eq $net} {
            incr count
        }
    }
    puts [format "bump_plan: %-3s %3d bumps, %4d feed points" $net $count [llength [dict get $feed_points $net]]]
}
