# Threshold swaps on a routed level

# Cells that keep their flavour whatever their slack, by name without escapes
set ::swap_keep {}
proc read_keep {file} {
    set stream [open $file]
    foreach name [split [string trim [read $stream]] \n] {
        if {$name ne ""} { dict set ::swap_keep $name 1 }
    }
    close $stream
    return [dict size $::swap_keep]
}

# Twin pairs from scripts/vt_twins.py: from master to {column value ...}
proc read_twins {file} {
    set stream [open $file]
    set columns [split [gets $stream] \t]
    set twins {}
    while {[gets $stream line] >= 0} {
        if {$line eq "" || [string match #* $line]} continue
        set values [split $line \t]
        if {[llength $values] != [llength $columns]} { error "read_twins: $file: bad row '$line'" }
        set row {}
        foreach column $columns value $values { dict set row $column $value }
        if {[dict get $row equal] ne "yes"} continue
        dict set twins [dict get $row from] [dict get $row to] $row
    }
    close $stream
    if {![dict size $twins]} { error "read_twins: $file holds no equal pair" }
    return $twins
}

proc flavor_of {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor]} { return $flavor }
    return ""
}

# Brackets and wildcards in a name are escaped, so that its pattern
# matches that one object alone.
proc literal {name} {
    string map {[ \\[ ] \\] * \\* ? \\?} $name
}

# Output pins of a cell in the timer
proc output_pins {name} {
    set cell [get_cells -quiet [literal $name]]
    if {[llength $cell] != 1} { error "output_pins: the timer has no cell $name" }
    get_pins -quiet -of_objects $cell -filter "direction == output"
}

proc timer_pin {name} {
    set pin [get_pins -quiet [literal $name]]
    if {[llength $pin] != 1} { error "timer_pin: the timer has no pin $name" }
    return $pin
}

proc pins_slack {pins} {
    set worst 1e30
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Class of every instance
# The clock tree is every cell whose output carries a clock, which the
# timer knows after the SDC is read; clock gates and registers come first.
# Hardened blocks are SRAMs or, at the top, partitions.
proc classify_cells {} {
    set block [ord::get_db_block]
    set classes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set cell [$master getName]
        set name [$inst getName]
        if {[$master isBlock]} {
            set class [expr {[string match fakeram* $cell] ? "sram" : "partition"}]
        } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
            set class physical
        } elseif {[string match spare_* $name]} {
            set class spare
        } elseif {[string match TIE* $cell]} {
            set class tie
        } elseif {[string match ICG* $cell]} {
            set class clock_gate
        } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $cell]} {
            set class register
        } else {
            set class logic
            foreach pin [output_pins $name] {
                if {[llength [get_property $pin clocks]]} { set class clock_tree }
            }
            if {$class eq "logic" && [string match hold* $name]} { set class hold }
        }
        dict set classes $name $class
    }
    return $classes
}

# Cells on a path from an input port or to an output port, registers and
# blocks excluded: forward from the inputs and back from the outputs,
# through combinational cells alone. BLOCKS_TOO also counts the pins of
# hardened blocks as ports.
proc port_path_cells {classes {blocks_too 0}} {
    set block [ord::get_db_block]
    set found {}
    set starts {}
    set ends {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$bterm getIoType] eq "INPUT"} { lappend starts $net } else { lappend ends $net }
    }
    if {$blocks_too} {
        foreach inst [$block getInsts] {
            if {[dict get $classes [$inst getName]] eq "partition"} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                    if {[$iterm isOutputSignal]} { lappend starts $net } elseif {[$iterm isInputSignal]} { lappend ends $net }
                }
            }
        }
    }

    # forward cones
    set seen {}
    while {[llength $starts]} {
        set net [lindex $starts end]
        set starts [lreplace $starts end end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set class [dict get $classes [$inst getName]]
            if {$class in {register clock_gate sram partition physical}} continue
            dict set found [$inst getName] 1
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend starts [$out getNet] }
            }
        }
    }

    # backward cones
    set seen {}
    while {[llength $ends]} {
        set net [lindex $ends end]
        set ends [lreplace $ends end end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set class [dict get $classes [$inst getName]]
            if {$class in {register clock_gate sram partition physical}} continue
            dict set found [$inst getName] 1
            foreach in [$inst getITerms] {
                if {[$in isInputSignal] && [$in getNet] ne "NULL" && [[$in getNet] getSigType] ni {POWER GROUND}} {
                    lappend ends [$in getNet]
                }
            }
        }
    }
    return $found
}

# One line a cell: instance, master, class, flavour, worst setup slack of
# its outputs in ps (INF where no path is timed)
proc write_cell_table {file classes} {
    set stream [open $file w]
    puts $stream "instance\tmaster\tclass\tflavor\tsetup_slack_ps"
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set class [dict get $classes $name]
        set master [[$inst getMaster] getName]
        set slack INF
        if {$class ni {physical sram partition}} {
            set worst [pins_slack [output_pins $name]]
            if {$worst < 1e29} { set slack [format %.2f $worst] }
        }
        puts $stream [join [list $name $master $class [flavor_of $master] $slack] \t]
    }
    close $stream
}

# Driver pins of the nets into a cell
proc fanin_drivers {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                lappend pins [[$driver getInst] getName]/[[$driver getMTerm] getName]
            }
        }
    }
    return $pins
}

# Worst transition over the pins of the net that a pin drives, in ps
proc net_slew {pin} {
    set worst 0.0
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
        set slew [get_property $load slew_max]
        if {$slew ne "INF" && $slew > $worst} { set worst $slew }
    }
    return $worst
}

# Swap one step up in threshold, in order of leakage saved per ps that the
# twin's delay adds, and keep a swap only if every path through the cell
# and through the cells that drive it keeps GUARD ps, and its nets stay
# within SLEW_LIMIT ps. A port path's cells keep their flavour, and it may
# lose at most PORT_LOSS ps from where it started through the cells that
# drive into a swapped cell; with PORT_GUARD given, its cells may be
# swapped too, as long as it keeps PORT_GUARD ps. Untimed cells keep their
# flavour, and so do the cells in ::swap_keep. The timer updates after
# every swap. The worst path of the level is held to GUARD too, because the
# timer merges slews: a slower side input slows the output transition of a
# gate, and with it the setup time of a register downstream on a path that
# the swap is not on.
proc swap_step {from to classes allowed twins guard port_paths port_start port_loss slew_limit log {port_guard ""}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set candidates {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict get $classes $name] ni $allowed} continue
        if {$port_guard eq "" && [dict exists $port_paths $name]} continue
        if {[dict exists $::swap_keep [string map {\\ {}} $name]]} continue
        # A cell that the timer leaves untimed, such as a buffer of scan_en
        # under case analysis, keeps its flavour: the timer gives its nets
        # no slew to check.
        if {[pins_slack [output_pins $name]] >= 1e29} continue
        set master [[$inst getMaster] getName]
        if {[flavor_of $master] ne $from} continue
        set twin [regsub "_$from\$" $master _$to]
        if {![dict exists $twins $master $twin]} continue
        set row [dict get $twins $master $twin]
        set saved [expr {[dict get $row leak_from_nw] - [dict get $row leak_to_nw]}]
        set cost [expr {max(0.01, [dict get $row delay_to_ps] - [dict get $row delay_from_ps])}]
        if {$saved <= 0} continue
        lappend candidates [list $inst $twin [expr {$saved / $cost}] $saved]
    }

    set kept 0
    set refused 0
    set saved_nw 0.0
    foreach entry [lsort -real -decreasing -index 2 $candidates] {
        lassign $entry inst twin ratio saved
        set name [$inst getName]
        set old [$inst getMaster]
        set checked [concat [lmap pin [output_pins $name] { get_full_name $pin }] [fanin_drivers $inst]]
        set worst_before [sta::worst_slack -max]
        set before {}
        foreach pin $checked {
            set timer [timer_pin $pin]
            dict set before $pin [list [pins_slack $timer] [net_slew $timer]]
        }

        $inst swapMaster [$db findMaster $twin]

        set keep 1
        foreach pin $checked {
            set timer [timer_pin $pin]
            lassign [dict get $before $pin] slack_before slew_before
            set slew [net_slew $timer]
            if {$slew > $slew_limit && $slew > $slew_before} { set keep 0; break }
            set slack [pins_slack $timer]
            if {$slack >= 1e29} continue
            if {[dict exists $port_start $pin]} {
                if {$port_guard ne ""} {
                    set floor $port_guard
                } else {
                    set floor [expr {[dict get $port_start $pin] - $port_loss}]
                }
            } else {
                set floor $guard
            }
            if {$slack < $floor && $slack < $slack_before} { set keep 0; break }
        }
        set worst [sta::worst_slack -max]
        if {$keep && $worst < $guard && $worst < $worst_before} { set keep 0 }
        if {$keep} {
            incr kept
            set saved_nw [expr {$saved_nw + $saved}]
            puts $log "$name [$old getName] $twin"
        } else {
            $inst swapMaster $old
            incr refused
        }
    }
    puts [format "swap_step %s to %s: %d candidates, %d swapped, %d refused, %.1f nW saved by the Liberty means, worst setup %.2f ps" \
        $from $to [llength $candidates] $kept $refused $saved_nw [sta::worst_slack -max]]
    return $kept
}

# Starting slack of every output pin on a port path
proc port_start_slack {port_paths} {
    set start {}
    foreach name [dict keys $port_paths] {
        foreach pin [output_pins $name] {
            dict set start [get_full_name $pin] [pins_slack [list $pin]]
        }
    }
    return $start
}

# Fillers follow the flavour of a swapped cell that they abut and whose old
# flavour they had; between two such cells the left one wins.
proc follow_fillers {swapped} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set rows {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        lassign [$inst getLocation] x y
        dict lappend rows $y [list $x $inst]
    }
    set changed 0
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        set count [llength $cells]
        for {set i 0} {$i < $count} {incr i} {
            set inst [lindex $cells $i 1]
            set master [[$inst getMaster] getName]
            if {![string match FILLER* $master]} continue
            set flavor [flavor_of $master]
            set target ""
            foreach step {-1 1} {
                set j [expr {$i + $step}]
                while {$j >= 0 && $j < $count && [string match FILLER* [[[lindex $cells $j 1] getMaster] getName]]} {
                    incr j $step
                }
                if {$j < 0 || $j >= $count} continue
                set neighbour [[lindex $cells $j 1] getName]
                if {![dict exists $swapped $neighbour]} continue
                lassign [dict get $swapped $neighbour] old new
                if {$old eq $flavor} { set target $new; break }
            }
            if {$target ne "" && $target ne $flavor} {
                set twin [$db findMaster [regsub "_$flavor\$" $master _$target]]
                if {$twin eq "NULL"} { error "follow_fillers: no twin of $master in $target" }
                $inst swapMaster $twin
                incr changed
            }
        }
    }
    puts "follow_fillers: $changed fillers took the flavour of a swapped neighbour"
    return $changed
}

# Setup endpoints within 10 and 20 ps, and the 20 worst, into a file
proc report_near_critical {file} {
    set ends [find_timing_paths -path_delay max -slack_max 20 -group_path_count 1000000 -endpoint_path_count 1]
    set within10 0
    foreach path $ends {
        if {[get_property $path slack] < 10} { incr within10 }
    }
    set stream [open $file w]
    puts $stream [format "worst setup %.2f ps, worst hold %.2f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
    puts $stream "setup endpoints within 10 ps: $within10"
    puts $stream "setup endpoints within 20 ps: [llength $ends]"
    foreach path [lrange $ends 0 19] {
        puts $stream [format "%8.2f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    close $stream
}
