# Builds the automotive long-life grade from the installed kit: tclsh flow/grade/build_grade.tcl OUT.tcl
lassign $argv output
if {$output eq ""} { error "usage: build_grade.tcl OUT.tcl" }

set platform $env(FLOW_HOME)/platforms/asap7

# grade figures
set ocv 0.05
set aging_slow_late 0.07
set aging_fast_early 0.04
set typical_only 0.10
set data_transition_ps 70
set clock_transition_ps 45
set clock_layers {csu_channel {M5 M6} shendi_csu {M6 M7}}
# Signal wires start at M2, as the kit's own flow does: M1 holds the cells'
# pins and the rails, and the router still reaches pins on it.
set signal_layers {csu_channel {M2 M6} shendi_csu {M2 M7}}

# Every corner of the standard cells must be in the kit, or the grade has nothing to hold.
set corners {slow SS typical TT fast FF}
foreach {role tag} $corners {
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            if {![llength [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*]]} {
                error "no $group $vt library at $tag in $platform/lib/NLDM"
            }
        }
    }
}

# Macros whose Liberty gives one typical view get the macro derate at every corner.
set macros {}
foreach lib [lsort [glob $platform/lib/NLDM/fakeram_256x64.lib]] {
    set text [read [set handle [open $lib]]]
    close $handle
    if {![regexp {library\s*\(\s*(\w+)\s*\)} $text -> name]} { error "$lib names no library" }
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> volts]} { error "$lib gives no voltage" }
    if {[regexp {operating_conditions\s*\(\s*(\S+?)\s*\)} $text -> conditions] && ![string match -nocase "tt*" $conditions]} {
        error "$lib is not a typical view ($conditions)"
    }
    foreach tag {SS FF} {
        if {[llength [glob -nocomplain $platform/lib/NLDM/${name}_*${tag}*.lib*]]} {
            error "$name has a $tag view; its derate would count twice"
        }
    }
    lappend macros $name
}
if {![llength $macros]} { error "no SRAM Liberty found in $platform/lib/NLDM" }

# Layer names come from the technology LEF, so a renamed stack stops here.
set lef [glob $platform/lef/asap7_tech_*.lef]
set text [read [set handle [open $lef]]]
close $handle
set routing {}
foreach {all name} [regexp -all -inline {LAYER (M\d+)\s+TYPE ROUTING} $text] { lappend routing $name }
dict for {level layers} [dict merge $clock_layers $signal_layers] {
    foreach layer $layers {
        if {$layer ni $routing} { error "layer $layer of $level is no routing layer of $lef" }
    }
}

# derates by corner: {cell early, cell late, net early, net late, macro early, macro late}
set factors {}
foreach {role tag} $corners {
    set cell_early [expr {1 - $ocv - ($role eq "fast" ? $aging_fast_early : 0)}]
    set cell_late [expr {1 + $ocv + ($role eq "slow" ? $aging_slow_late : 0)}]
    set macro_early [expr {1 - $typical_only - ($role eq "fast" ? $aging_fast_early : 0)}]
    set macro_late [expr {1 + $typical_only + ($role eq "slow" ? $aging_slow_late : 0)}]
    dict set factors $role [list $cell_early $cell_late [expr {1 - $ocv}] [expr {1 + $ocv}] $macro_early $macro_late]
}

file mkdir [file dirname $output]
set out [open $output.new w]
puts $out "# Automotive long-life grade for the ASAP7 kit in $platform, built by flow/grade/build_grade.tcl."
puts $out "namespace eval ::grade {}"
puts $out "set ::grade::factors {$factors}"
puts $out "set ::grade::macros {$macros}"
puts $out "set ::grade::data_transition $data_transition_ps"
puts $out "set ::grade::clock_transition $clock_transition_ps"
puts $out "set ::grade::clock_layers {$clock_layers}"
puts $out "set ::grade::signal_layers {$signal_layers}"
puts $out {
# corner of this session
# A sign-off session names its corner. Elsewhere the loaded standard cells
# tell it, and a session with several corners must name one in grade_role.
proc ::grade::role {} {
    foreach name {::grade_role ::SIGNOFF_ROLE ::env(SIGNOFF_ROLE)} {
        if {[info exists $name] && [set $name] ne ""} { return [set $name] }
    }
    set found {}
    foreach lib [get_libs *] {
        set name [get_name $lib]
        foreach {tag role} {_SS_ slow _TT_ typical _FF_ fast} {
            if {[string first $tag $name] >= 0 && $role ni $found} { lappend found $role }
        }
    }
    if {[llength $found] != 1} { error "grade: the session holds corners '$found'; set grade_role to slow, typical or fast" }
    return [lindex $found 0]
}
set ::grade::role [::grade::role]
if {![dict exists $::grade::factors $::grade::role]} { error "grade: no derates for the corner '$::grade::role'" }
lassign [dict get $::grade::factors $::grade::role] \
    ::grade::cell_early ::grade::cell_late ::grade::net_early ::grade::net_late ::grade::macro_early ::grade::macro_late

# derates
set_timing_derate -early -cell_delay $::grade::cell_early
set_timing_derate -late -cell_delay $::grade::cell_late
set_timing_derate -early -net_delay $::grade::net_early
set_timing_derate -late -net_delay $::grade::net_late
foreach ::grade::macro $::grade::macros {
    set ::grade::cells [get_lib_cells -quiet */$::grade::macro]
    if {[llength $::grade::cells]} {
        set_timing_derate -early -cell_delay $::grade::macro_early $::grade::cells
        set_timing_derate -late -cell_delay $::grade::macro_late $::grade::cells
    }
}

# transition limits
# The clock limit goes on every clock, so it must follow the clocks.
if {![llength [all_clocks]]} { error "grade: source it after the clocks are created" }
set_max_transition $::grade::data_transition [current_design]
set_max_transition -data_path $::grade::data_transition [all_clocks]
set_max_transition -clock_path $::grade::clock_transition [all_clocks]

# layer ranges
# Clock estimates in a layout session use the trunk layers of this level.
if {[info commands ord::get_db_block] ne "" && [ord::get_db_block] ne "NULL"} {
    set ::grade::level [[ord::get_db_block] getName]
    if {[dict exists $::grade::clock_layers $::grade::level]} {
        set_wire_rc -clock -layers [dict get $::grade::clock_layers $::grade::level]
    }
}
}
close $out
file rename -force $output.new $output
puts "grade written to $output"
