# Timing session of a partition stage with the grade check at its end
# GRADE_STAGE names the stage; GRADE_SDC, if set, replaces the partition's constraints.
source flow/channel/setup.tcl
if {[info exists ::env(GRADE_SDC)]} {
    read_db $results/$::env(GRADE_STAGE).odb
    source $platform/setRC.tcl
    read_sdc $::env(GRADE_SDC)
} else {
    open_stage $::env(GRADE_STAGE)
}
estimate_parasitics -placement
source flow/grade/check_grade.tcl
