# ==========================================================================
# eco.tcl : nhr_top own changes on the routed database
# ==========================================================================

# --------------------------------------------------------------------------
# Hold across the levels
# --------------------------------------------------------------------------

# The top's own timing reads the partitions through their views, and its
# port budgets count from the mean of the top's registers only. Flat, they
# count from the mean of every register, and the top's registers clock
# about 40 ps later than that at the slow corner. The short descriptor and
# scan inputs of the partition whose registers clock latest then miss hold
# flat by up to 8 ps (run r20), though the top's own timing passes them.
# The routed top and the partitions' final netlists are therefore timed
# flat in every mode at both corners, and each top-level net into a path
# under the margin gets delay cells in front of the pin that it enters.
# The margin is 3 ps, and the needs aim 1 ps past it, because the
# stage's own changes and routing moved ends by up to 1.0 ps (+2.0 ps flat
# after the stage in r36, +2.9 ps in r39).
set flat_margin   4.0
set delay_cell    BUFx2_ASAP7_75t_R
set flat_dir      $::env(RESULTS_DIR)/flat_hold
file mkdir $flat_dir
file delete {*}[glob -nocomplain $flat_dir/*]

# Least delay of one cell (ps) at each corner, with the 5% early derate
set stage_delay(slow) 20.0
set stage_delay(fast) 8.0

write_verilog $flat_dir/top.v

# Three sessions at a time, one corner at a time
foreach corner {slow fast} {
    set jobs {}
    foreach mode $::env(FLAT_MODES) {
        lappend jobs [join [list \
            FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=sdc/$::env(DESIGN)_$mode.sdc \
            "FLAT_LIBS=\"\$FLAT_LIBS_$corner\"" \
            "FLAT_NETLISTS=\"$flat_dir/top.v \$FLAT_PART_NETLISTS\"" \
            "FLAT_SPEFS=\"$::env(RESULTS_DIR)/eco_start.spef \$FLAT_PART_SPEFS\"" \
            FLAT_HOLD_MARGIN=$flat_margin FLAT_NEEDS=$flat_dir/${mode}_$corner.txt \
            $::env(FLAT_TIMER) $::env(BLOCK_DIR)/flat_hold.tcl \
            ">$flat_dir/${mode}_$corner.log 2>&1 &"]]
    }
    exec sh -c "[join $jobs \n]\nwait"
}

# Worst need (ps) of each net and load, at each corner
set needs {}
foreach mode $::env(FLAT_MODES) {
    foreach corner {slow fast} {
        set file $flat_dir/${mode}_$corner.txt
        if {![file exists $file]} {
            flow::fail "flat hold timing gave no result in $mode at $corner (see $flat_dir)"
        }
        set handle [open $file]
        foreach line [split [read $handle] \n] {
            if {$line eq {}} {
                continue
            }
            lassign $line path_mode path_corner slack driver load endpoint
            set need [expr {$flat_margin - $slack}]
            set key [list $driver $load]
            if {![dict exists $needs $key $corner] || [dict get $needs $key $corner] < $need} {
                dict set needs $key $corner $need
            }
        }
        close $handle
    }
}

# Load pins of each net and their needs
proc database_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

set block [ord::get_db_block]
set pin_needs {}
dict for {key corners} $needs {
    lassign $key driver load

    if {[string first / $driver] < 0} {
        set term [$block findBTerm $driver]
    } else {
        set instance [$block findInst [database_name [file dirname $driver]]]
        set term [expr {$instance eq "NULL" ? "NULL" : [$instance findITerm [file tail $driver]]}]
    }
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        flow::fail "flat hold: no net at $driver"
    }
    set net [$term getNet]

    set load_pins {}
    if {[string first / $load] < 0} {
        foreach iterm [$net getITerms] {
            set instance [$iterm getInst]
            if {[$instance getName] eq [database_name $load] && [$iterm isInputSignal]} {
                lappend load_pins [$instance getName]/[[$iterm getMTerm] getName]
            }
        }
    } else {
        lappend load_pins [database_name [file dirname $load]]/[file tail $load]
    }
    if {![llength $load_pins]} {
        flow::fail "flat hold: $driver drives no input of $load"
    }
    foreach pin $load_pins {
        dict set pin_needs $pin $corners
    }
}
puts "flow: [dict size $pin_needs] pins under $flat_margin ps of hold across the levels"

# --------------------------------------------------------------------------
# Hold at the top's own timing
# --------------------------------------------------------------------------

# Sign-off's extraction read one descriptor input of pipe 3 about 3.6 ps
# worse for hold at the fast corner than the flow's own (-0.016 ps against
# +3.6 ps), and r19 read 2.3 ps worse, so the top asks for 3 ps of hold
# slack. The repair would pad every end below such a margin (2,618 buffers
# for one end at 1.986 ps under a 2 ps margin, run r21), so each end under
# it takes delay cells in front of its pin here, and the repair that
# follows mends only real misses.
set own_margin 3.0
foreach path_end [find_timing_paths -path_delay min -slack_max $own_margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_property $path_end endpoint]
    if {[get_ports -quiet [get_full_name $endpoint]] ne {}} {
        flow::fail "hold [get_property $path_end slack] ps at output [get_full_name $endpoint]"
    }
    set pin [get_full_name $endpoint]
    set need [expr {$own_margin - [get_property $path_end slack]}]
    if {![dict exists $pin_needs $pin fast] || [dict get $pin_needs $pin fast] < $need} {
        dict set pin_needs $pin fast $need
    }
}
set eco_hold_margin $hold_margin

# --------------------------------------------------------------------------
# Delay cells
# --------------------------------------------------------------------------

# The flat needs name a pin as the database does, with its brackets
# escaped, and the top's own timing as the timer does. Both are taken to
# the timer's name first, since one pin under two names took two sets of
# cells (473 pins in run r34).
set merged {}
set pin_objects {}
dict for {pin corners} $pin_needs {
    set found [get_pins -quiet $pin]
    if {[llength $found] != 1} {
        flow::fail "hold: $pin matches [llength $found] pins"
    }
    set name [get_full_name $found]
    dict set pin_objects $name $found
    dict for {corner need} $corners {
        if {![dict exists $merged $name $corner] || [dict get $merged $name $corner] < $need} {
            dict set merged $name $corner $need
        }
    }
}
puts "flow: [dict size $pin_needs] hold needs on [dict size $merged] pins"

# Each pin takes enough cells for its largest need at either corner, unless
# its setup slack would not cover them at the slow corner.
set late_stage_delay 30.0
set own_changes 0
dict for {pin corners} $merged {
    set stages 1
    dict for {corner need} $corners {
        set stages [expr {max($stages, int(ceil($need / $stage_delay($corner))))}]
    }
    set found [dict get $pin_objects $pin]
    set shown [join [lmap {corner need} $corners {format "%.1f ps %s" $need $corner}] {, }]
    set setup_slack [get_property $found slack_max]
    if {$setup_slack < $stages * $late_stage_delay + $setup_margin} {
        puts "flow: hold needs $shown at $pin, left to the repair: setup slack [format %.1f $setup_slack] ps"
        continue
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -buffer_cell $delay_cell -load_pins $found \
            -buffer_name hold_delay -net_name hold_delay
        incr own_changes
    }
    puts "flow: hold needs $shown at $pin, $stages x $delay_cell"
}
puts "flow: $own_changes delay cells for hold"
