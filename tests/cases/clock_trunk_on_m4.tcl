# Bad input for the clock-routing report: a copy of a routed database in
# which the longest clock trunk net runs 20 um on M4, below its layers.
# CASE_DB names the routed database, CASE_OUT the copy.
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]

# longest clock net driven by a clock buffer
set longest ""
set longest_length 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set buffers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { incr buffers }
    }
    if {$loads == 0 || $buffers != $loads} continue
    set length [[$net getWire] getLength]
    if {$length > $longest_length} {
        set longest $net
        set longest_length $length
    }
}
if {$longest eq ""} { error "clock_trunk_on_m4: no routed trunk net in $::env(CASE_DB)" }

# the net's wire becomes one 20 um run on M4 from its driver
set driver [lindex [lmap iterm [$longest getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
lassign [$driver getAvgXY] found x y
if {!$found} { lassign [[$driver getInst] getLocation] x y }
set encoder [odb::dbWireEncoder]
$encoder begin [$longest getWire]
$encoder newPath [$tech findLayer M4] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 20 * $micron}] $y
$encoder end
puts "clock_trunk_on_m4: [$longest getName] now runs 20 um on M4"
write_db $::env(CASE_OUT)
