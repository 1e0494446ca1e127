# Flat timing session of both levels, one mode and one corner

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "flat session: $name is not set" }
    return $default
}
set mode [setting CHECK_MODE]
set corner [setting CHECK_CORNER]
set top_netlist [setting FLAT_TOP_NETLIST]
set top_parasitics [setting FLAT_TOP_SPEF]
set channel_netlist [setting FLAT_CHANNEL_NETLIST]
set channel_parasitics [setting FLAT_CHANNEL_SPEF]
foreach file [list $top_netlist $top_parasitics $channel_netlist $channel_parasitics] {
    if {![file exists $file]} { error "flat session: no file $file" }
}
if {$mode ni {func shift}} { error "flat session: unknown mode $mode" }
if {![dict exists {SS slow TT typical FF fast} $corner]} { error "flat session: unknown corner $corner" }
set_thread_count [setting FLOW_THREADS 4]

# kit views of the corner
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach tag {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_*.lib*]] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# netlists
# The partition is read last, so its module stands in for any empty
# declaration that the top's netlist carries for it.
read_verilog $top_netlist
read_verilog $channel_netlist
link_design -hier shendi_csu
# Linking each copy gives it a module of its own (csu_channel_u_channel1
# and so on), so the partitions are found by instance name.
set partitions {u_channel0 u_channel1 u_channel2 u_channel3 u_channel4 u_channel5}
foreach partition $partitions {
    set cell [get_cells -quiet $partition]
    if {![llength $cell] || ![get_property $cell is_hierarchical] || ![llength [get_cells -quiet $partition/*]]} {
        error "flat session: $partition is missing, or was linked without the partition's netlist"
    }
}

# parasitics, then the constraints in sign-off's form
read_spef $top_parasitics
foreach partition $partitions {
    read_spef -path $partition $channel_parasitics
}
set ::SIGNOFF_MODE $mode
set ::grade_role [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1

# The port budgets count from the mean clock arrival at the top's own
# registers, as in the top's sign-off, where the partitions are macros.
# Here the partitions' registers would join that mean and move every port
# budget, so they are kept out of all_registers while the SDC is read.
rename all_registers flat_all_registers
proc all_registers {args} {
    lmap pin [flat_all_registers {*}$args] {
        if {[string match u_channel?/* [get_full_name $pin]]} continue
        set pin
    }
}
read_sdc constraints/shendi_csu.sdc
rename all_registers {}
rename flat_all_registers all_registers
set_propagated_clock [all_clocks]

# The SDC's output loads are timed wrongly until the top's file is read
# again, so it is read a second time.
read_spef $top_parasitics

# Every net with a load must have parasitics. Outputs that drive no load,
# such as the spare SN and CON pins of adders, have none and are passed, and
# so are tie cells' outputs, which the placement estimates leave out and
# which carry constants.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} { error "flat session: can't find the unannotated driver $name" }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    if {![get_property $pin is_port] && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend unannotated $name
    }
}
if {![regexp {Found (\d+) unannotated} $annotation -> bare]} { error "flat session: can't read the annotation report" }
if {[llength $unannotated]} {
    error "flat session: [llength $unannotated] loaded nets have no parasitics, such as those of [lrange $unannotated 0 4]"
}

# Level of a pin: a partition, the top's own logic, or a port
proc level_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(u_channel\d)/} $name -> partition]} { return $partition }
    if {[string first / $name] < 0} { return port }
    return top
}
