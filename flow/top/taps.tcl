# Taps and end caps in the strip and the band

source flow/top/setup.tcl
open_stage 2_pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The kit allows 30 um from any cell to a tap, and 25 leaves room for the
# end caps. The halo is the floorplan's, so no row is cut again.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.08 -halo_width_y 1.08

# Every remaining row must have its own tap, the band's short rows too
set bare 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
        set at [$inst getBBox]
        if {[$at yMin] == [$box yMin] && [$at xMin] >= [$box xMin] && [$at xMax] <= [$box xMax]} {
            set found 1
            break
        }
    }
    if {!$found} { incr bare }
}
puts "taps: [llength [$block getRows]] rows, $bare without a tap"
if {$bare} {
    error "$bare rows have no tap"
}

save_stage 3_taps
