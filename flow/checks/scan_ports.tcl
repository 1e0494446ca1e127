# Paths of the scan ports in one mode, flat across both levels
# The top's func-mode false paths on the scan ports must be sound and must
# cut something: with scan_en held at 0 no path may start at a scan input,
# and the paths to the scan outputs, which only the tester reads, are those
# that the false path takes away.

source flow/checks/flat_session.tcl
set report_file [setting CHECK_REPORT]

proc paths_of {side ports} {
    lmap path [find_timing_paths $side $ports -path_delay max -unconstrained -group_path_count 1000 -endpoint_path_count 1] {
        format "%s -> %s" [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
    }
}
set inputs [paths_of -from [get_ports scan_in*]]
set outputs [paths_of -to [get_ports scan_out*]]

set report [open $report_file w]
puts $report "scan_ports: $mode at $corner, flat, constrained or not"
puts $report "  [llength $inputs] paths from scan_in, [llength $outputs] paths to scan_out"
foreach line [lrange [concat $inputs $outputs] 0 9] { puts $report "  $line" }
set failed [expr {[llength $inputs] > 0 || [llength $outputs] == 0}]
if {$failed} {
    puts $report "scan_ports: FAIL  a path from scan_in, or none to scan_out, in $mode"
} else {
    puts $report "scan_ports: pass  no path from scan_in, and the false path to scan_out cuts [llength $outputs]"
}
close $report
if {$failed} { error "scan_ports: FAIL in $mode" }
