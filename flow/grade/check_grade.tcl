# Holds a timing session to the automotive long-life grade; source it once constraints and parasitics are in
# Derates are measured on the timer's own arcs: the arrival that an arc
# adds, over the arc's delay from the library. Limits are read back from
# the constraints that the timer holds.

namespace eval ::grade_check {
    variable passed 0
    variable failed 0
    variable tolerance 0.002
    # cell early and late, net early and late, typical-only macro early and late
    variable expected {
        slow    {0.95 1.12 0.95 1.05 0.90 1.17}
        typical {0.95 1.05 0.95 1.05 0.90 1.10}
        fast    {0.91 1.05 0.95 1.05 0.86 1.10}
    }
    variable macros {fakeram_256x64}
    variable data_limit 70
    variable clock_limit 45
}

proc ::grade_check::result {ok what} {
    variable passed
    variable failed
    if {$ok} {
        incr passed
        puts "grade: pass  $what"
    } else {
        incr failed
        puts "grade: FAIL  $what"
    }
}

proc ::grade_check::role {} {
    foreach name {::grade_role ::SIGNOFF_ROLE ::env(SIGNOFF_ROLE)} {
        if {[info exists $name] && [set $name] ne ""} { return [set $name] }
    }
    set found {}
    foreach lib [get_libs *] {
        foreach {tag role} {_SS_ slow _TT_ typical _FF_ fast} {
            if {[string first $tag [get_name $lib]] >= 0 && $role ni $found} { lappend found $role }
        }
    }
    if {[llength $found] != 1} { error "grade check: corners '$found' in one session; set grade_role" }
    return [lindex $found 0]
}

# Ratio of added arrival to library delay over one arc, for max or min, or "" if the arc can't show it.
proc ::grade_check::ratio {from to side} {
    set edge [lindex [get_timing_edges -from $from -to $to] 0]
    if {$edge eq ""} { return "" }
    set sense [get_property $edge sense]
    foreach out {rise fall} {
        set in [expr {$sense eq "negative_unate" ? ($out eq "rise" ? "fall" : "rise") : $out}]
        set delay [get_property $edge delay_${side}_$out]
        set at_to [get_property $to arrival_${side}_$out]
        set at_from [get_property $from arrival_${side}_$in]
        # An ideal clock launches at its edge, whatever the pin shows.
        if {[get_property $from is_clock]} {
            set clocks [get_property $from clocks]
            if {[llength $clocks] != 1} { return "" }
            if {![get_property [lindex $clocks 0] is_propagated]} { set at_from 0.0 }
        }
        if {$delay > 0.5 && abs($at_to) < 1e20 && abs($at_from) < 1e20} {
            return [expr {($at_to - $at_from) / $delay}]
        }
    }
    return ""
}

# Up to count measured ratios over the arcs that arcs_of gives.
proc ::grade_check::measure {arcs side count} {
    set ratios {}
    foreach arc $arcs {
        set value [ratio {*}$arc $side]
        if {$value ne ""} { lappend ratios $value }
        if {[llength $ratios] >= $count} break
    }
    return $ratios
}

proc ::grade_check::judge {what ratios want} {
    variable tolerance
    if {![llength $ratios]} {
        result 0 "$what: no arc could be measured"
        return
    }
    set worst 0
    foreach value $ratios { set worst [expr {max($worst, abs($value - $want))}] }
    set low [tcl::mathfunc::min {*}$ratios]
    set high [tcl::mathfunc::max {*}$ratios]
    result [expr {$worst <= $tolerance}] [format "%s: %.4f to %.4f over %d arcs, want %.2f" $what $low $high [llength $ratios] $want]
}

proc ::grade_check::run {} {
    variable expected
    variable macros
    variable data_limit
    variable clock_limit

    set role [role]
    if {![dict exists $expected $role]} { error "grade check: no figures for corner $role" }
    lassign [dict get $expected $role] cell_early cell_late net_early net_late macro_early macro_late
    puts "grade: corner $role"

    # single-input cells and the wires behind them
    set cell_arcs {}
    set wire_arcs {}
    foreach cell [lrange [get_cells -filter "ref_name =~ INVx* || ref_name =~ BUFx*"] 0 400] {
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {[llength $input] != 1 || [llength $output] != 1} continue
        if {[get_property $input is_clock] || [get_property $output is_clock]} continue
        lappend cell_arcs [list $input $output]
        foreach load [lrange [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] 0 0] {
            lappend wire_arcs [list $output $load]
        }
    }
    judge "cell late" [measure $cell_arcs max 20] $cell_late
    judge "cell early" [measure $cell_arcs min 20] $cell_early
    judge "net late" [measure $wire_arcs max 20] $net_late
    judge "net early" [measure $wire_arcs min 20] $net_early

    # typical-only macros: clock to read data
    foreach macro $macros {
        set sram_arcs {}
        foreach inst [get_cells -quiet -filter "ref_name == $macro"] {
            set clock [get_pins -of_objects $inst -filter "name == clk"]
            foreach data [lrange [get_pins -of_objects $inst -filter "direction == output"] 0 3] {
                lappend sram_arcs [list $clock $data]
            }
        }
        if {[llength $sram_arcs]} {
            judge "$macro late" [measure $sram_arcs max 8] $macro_late
            judge "$macro early" [measure $sram_arcs min 8] $macro_early
        }
    }

    # constraints as the timer holds them
    set file [file join [pwd] build grade check.[pid].sdc]
    write_sdc $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    file delete $file
    foreach macro $macros {
        if {![llength [get_lib_cells -quiet */$macro]]} continue
        foreach {way want} [list early $macro_early late $macro_late] {
            set pattern [format {^set_timing_derate -cell_delay -%s ([0-9.]+) \[get_lib_cells \{[^\}]*%s\}\]} $way $macro]
            set found [regexp -line $pattern $text -> value]
            result [expr {$found && abs($value - $want) <= 0.0001}] "$macro $way derate held on its library cell ([expr {$found ? $value : "none"}], want $want)"
        }
    }
    set found [regexp -line {^set_max_transition ([0-9.]+) \[current_design\]} $text -> value]
    result [expr {$found && abs($value - $data_limit) < 0.001}] "max transition on the design ([expr {$found ? $value : "none"}], want $data_limit)"
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach {kind want} [list clock_path $clock_limit data_path $data_limit] {
            set pattern [format {^set_max_transition -%s ([0-9.]+) \[get_clocks \{%s\}\]} $kind $name]
            set found [regexp -line $pattern $text -> value]
            result [expr {$found && abs($value - $want) < 0.001}] "max transition on $kind of $name ([expr {$found ? $value : "none"}], want $want)"
        }
    }
}

::grade_check::run
puts "grade: $::grade_check::passed passed, $::grade_check::failed failed"
if {$::grade_check::failed} { error "the automotive grade is not in force" }
