# Bad input for the spare list: a copy of a routed database in which the
# first spare NAND's inputs have lost their tie cell.
# CASE_DB names the routed database, CASE_OUT the copy.
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set nand [$block findInst spare_000_nand]
if {$nand eq "NULL"} { error "spare case: no spare_000_nand in $::env(CASE_DB)" }
$nand setDoNotTouch 0
[$block findNet spare_000_low] setDoNotTouch 0
foreach iterm [$nand getITerms] {
    if {[$iterm isInputSignal]} { $iterm disconnect }
}
write_db $::env(CASE_OUT)
