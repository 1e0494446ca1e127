# Scan swap: every DFFHQN of the strip becomes its SDFH twin, and every clock gate takes scan_en

source flow/top/setup.tcl
open_stage 4_grid

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Flops
# The reset synchronizer of the register port has an asynchronous reset,
# which no scan flop has, so its DFFASRHQN pair stays as it is and off the
# chains. The twin keeps the name, place and nets of the flop.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match DFFASRHQN* [$master getName]]} { incr kept }
    if {![regexp {^DFFHQN(x\d)_(ASAP7_75t_\w+)$} [$master getName] -> size flavor]} continue
    set twin [$db findMaster SDFH${size}_$flavor]
    if {$twin eq "NULL"} { error "scan swap: [$master getName] has no scan twin" }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
if {!$swapped} { error "scan swap: no flop found" }

# Clock gates
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    if {[$enable getNet] ne $scan_enable} {
        $enable disconnect
        $enable connect $scan_enable
    }
    incr gates
}

remove_idle_ties

puts "scan swap: $swapped flops, $kept asynchronous-reset flops left as they are, $gates clock gates on scan_en"

save_stage 5_scan_swap
