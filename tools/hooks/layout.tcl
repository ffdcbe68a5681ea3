# laypnr procs that the layout scripts call

# Reads an SDC and fails where a query in it matched nothing, which laypnr only warns about
proc read_constraints {sdc} {
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error $message
    }
    set empty [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|does nothing)} $log]
    if {$empty} {
        error "$sdc: $empty constraint(s) match nothing"
    }
}

# Number of endpoints without a timing check, as check_setup counts them
proc unconstrained_endpoints {} {
    set text [with_output_to_variable report {check_setup -unconstrained_endpoints}]
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $report -> count]} {
        return $count
    }
    return 0
}

# Runs a global_route command and returns the overflow that its usage table totals
proc global_route_overflow {args} {
    utl::teeStringBegin
    set failed [catch {global_route {*}$args -verbose} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error $message
    }
    set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log]
    if {![llength $totals]} {
        error "the global route printed no usage table"
    }
    return [lindex $totals end]
}
