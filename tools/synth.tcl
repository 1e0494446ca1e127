# Synthesis of one level with gatesyn: gatesyn tools/synth.tcl LEVEL FILELIST FOLDER [BLOCK_LIB]
# writes FOLDER/synth.v, and the reports and eqcheck's stages under FOLDER/synth
lassign $argv level file_list folder block_lib
set out $folder/synth

set platform $env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
set lefs $platform/lef
file mkdir $out

# slow corner, LVT first
set_thread_count $env(SYNTH_THREADS)
foreach vt {L R SL} {
    set tag [dict get {L LVT R RVT SL SLVT} $vt]
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set found [glob $libs/asap7sc7p5t_${group}_${tag}_SS_nldm_*.lib*]
        read_liberty [lindex [lsort $found] 0]
    }
    read_lef $lefs/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -tech $lefs/asap7_tech_1x_201209.lef
read_liberty $libs/fakeram_256x64.lib
read_lef $lefs/fakeram_256x64.lef
if {$level eq "shendi_csu"} {
    if {$block_lib eq "" || ![file exists $block_lib]} {
        error "the top needs the hardened channel's slow Liberty, not found: '$block_lib'"
    }
    read_liberty $block_lib
}

source flow/cells.tcl
set_dont_use $dont_use_cells

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Enables of eight bits and more get the wrapper's ICG. The scan swap ties
# the test enable of every gate to scan_en afterwards.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8

# sources
set files {}
set list [open $file_list]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend files $line
}
close $list
# At the top the channel resolves to the cell of its Liberty, a black box.
read_rtl -top $level {*}$files

# Constraints in the main mode; the SDC sources the grade and signoff's arrival procedures.
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff -read_dir [file normalize build/grade] constraints/$level.sdc

# Port budgets count from the registers' clock, as at_mean_arrival gives
# them after the tree. A zero network latency stops gatesyn from moving
# them by its own estimate of the tree.
set_clock_latency 0 [all_clocks]

# Paths between registers are built 5% longer than the grade makes them,
# so that placement starts with room for its wires.
set_layout_estimate -figures {derate 0.05}

synthesize -effort high -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $folder/synth.v
