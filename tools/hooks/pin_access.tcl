# Detailed routing that names a pin without access, from the layout tool's
# own message: route_reporting_access DETAILED_ROUTE_ARGS
# Returns {} when the router ends, and INST PIN when it stops because a pin
# has no access point (DRT-0073); any other stop stays an error.
proc route_reporting_access {args} {
    ::utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set output [::utl::teeStringEnd]
    if {!$failed} { return {} }
    if {[regexp {No access point for (\S+)/(\S+) \(} $output -> inst pin]} { return [list $inst $pin] }
    error $message
}
