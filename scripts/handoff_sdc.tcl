# ==========================================================================
# handoff_sdc.tcl : one mode's constraints flattened for integration
# ==========================================================================

set design  $::env(DESIGN)
set source  $::env(HANDOFF_SDC_IN)
set target  $::env(HANDOFF_SDC_OUT)
set mode    $::env(HANDOFF_MODE)
set corners $::env(HANDOFF_CORNERS)
set sdc_dir [file dirname [file normalize $source]]

proc handoff_fail {text} {
    puts "HANDOFF-FAIL: $text"
    exit 1
}

# --------------------------------------------------------------------------
# Final netlist and parasitics at every corner
# --------------------------------------------------------------------------

# All corners in one session, so that each reference pin is the register
# nearest the mean clock arrival at all of them together.
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(HANDOFF_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# The port budget helper names a reference register only behind a tree
# that is marked as built.
set ::clock_tree_built 1

# --------------------------------------------------------------------------
# Reading and flattening
# --------------------------------------------------------------------------

# Each command of the project's SDC runs here in its own order, as read_sdc
# would run it, and is written out with its variables replaced by what they
# held. Sibling SDCs are read in place. A file sourced from outside sdc/
# (the port budget helper) runs but is not written, and so does each 'set'.
set output   {}
set comments {}
set values   [dict create]

proc pin_words {words} {
    set text {}
    foreach {option value} $words {
        if {$option eq "-reference_pin"} {
            lappend text $option "\[get_pins {[get_full_name $value]}\]"
        } else {
            lappend text $option $value
        }
    }
    return [join $text " "]
}

proc substitute {command} {
    global values
    foreach name [regexp -inline -all {\$\w+} $command] {
        if {![dict exists $values [string range $name 1 end]]} {
            handoff_fail "no value for $name in: $command"
        }
    }
    set map {}
    foreach name [lsort -command {apply {{a b} {expr {[string length $b] - [string length $a]}}}} [dict keys $values]] {
        lappend map "{*}\$$name" [dict get $values $name] "\$$name" [dict get $values $name]
    }
    set command [string map $map $command]
    if {[string first "{*}" $command] >= 0} {
        handoff_fail "expansion left in: $command"
    }
    return $command
}

proc flatten {file inlined} {
    global output comments values sdc_dir
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle

    # An inlined file's banner and header comments stay out; so does the
    # banner of the file that is handed off.
    set header 1
    set command {}
    foreach line $lines {
        if {$header && [regexp {^\s*#} $line]} {
            if {!$inlined && ![regexp {^#\s*[=-]+\s*$|^#\s*\S+\.sdc :|^#\s*Times in ps} $line]} {
                lappend output $line
            }
            continue
        }
        set header 0

        if {$command eq "" && [regexp {^\s*#} $line]} {
            lappend comments $line
            continue
        }
        if {$command eq "" && [string trim $line] eq ""} {
            lappend output {*}$comments ""
            set comments {}
            continue
        }
        append command $line \n
        if {![info complete $command]} {
            continue
        }
        set command [string trimright $command]
        set words [regexp -inline -all {\S+} $command]

        if {[lindex $words 0] eq "source"} {
            set path [lindex $words end]
            if {[regexp {^\[file join \[file dirname \[info script\]\] (\S+)\]$} [join [lrange $words 1 end]] -> name]} {
                set path [file join $sdc_dir $name]
            }
            if {[file dirname [file normalize $path]] eq $sdc_dir} {
                set comments {}
                flatten $path 1
            } else {
                set comments {}
                uplevel #0 [list source $path]
            }
        } elseif {[regexp {^set\s+(\w+)\s+(.*)$} $command -> name value]} {
            uplevel #0 $command
            if {[regexp {^\[at_mean_arrival\s+(\S+)\]$} $value -> clock]} {
                set words [uplevel #0 [list set $name]]
                dict set values $name [pin_words $words]
                lappend output {*}$comments
                set comments {}
                if {"-reference_pin" in $words} {
                    set pin [get_full_name [lindex $words [expr {[lsearch $words -reference_pin] + 1}]]]
                    set listed [join [lrange $::corners 0 end-1] ", "]
                    if {[llength $::corners] > 1} {
                        append listed " and " [lindex $::corners end]
                    }
                    lappend output "# Port delays on $clock count from the register nearest the mean" \
                        "# $clock arrival at the $listed corners:" "# $pin"
                }
            } else {
                dict set values $name [substitute $value]
                lappend output {*}$comments
                set comments {}
            }
        } else {
            uplevel #0 $command
            lappend output {*}$comments [substitute $command]
            set comments {}
        }
        set command {}
    }
    if {$command ne ""} {
        handoff_fail "$file ends inside a command"
    }
    lappend output {*}$comments
    set comments {}
}

if {[catch {flatten $source 0} result]} {
    handoff_fail "$source: $result"
}

# --------------------------------------------------------------------------
# Hand-off file
# --------------------------------------------------------------------------

set name [file tail $target]
set text [list \
    "# ==========================================================================" \
    "# $name : $design hand-off constraints, $mode mode" \
    "# ==========================================================================" \
    "# Generated by scripts/handoff_sdc.tcl from $source" \
    "# on the final netlist and its parasitics. Times in ps, capacitances in fF."]
lappend text "" {*}$output "" \
    "# --------------------------------------------------------------------------" \
    "# Built clock tree" \
    "# --------------------------------------------------------------------------" \
    "" \
    "set_propagated_clock \[all_clocks\]"

# One blank line between blocks, none at the end
set lines {}
set blank 1
foreach line $text {
    set empty [expr {[string trim $line] eq ""}]
    if {$empty && $blank} {
        continue
    }
    lappend lines $line
    set blank $empty
}
while {[string trim [lindex $lines end]] eq ""} {
    set lines [lrange $lines 0 end-1]
}

file mkdir [file dirname $target]
set handle [open $target w]
puts $handle [join $lines \n]
close $handle
puts "handoff: $target written from $source, [llength $lines] lines"
