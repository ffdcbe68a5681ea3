# laypnr procs that the ECO and final stages call

# Wiring faults by kind (Loop, Open, Dead end, Joint), each with the nets that check_wiring names for it
proc wiring_faults_by_kind {} {
    utl::teeStringBegin
    set failed [catch {check_wiring -verbose} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error $message
    }
    set faults [dict create]
    set count 0
    foreach {line kind name} [regexp -all -inline -line {^(Loop|Open|Dead end|Joint) (\S+) } $log] {
        dict lappend faults $kind $name
        incr count
    }
    if {$count != $message} {
        error "check_wiring counts $message faults and names $count"
    }
    return $faults
}

# Rule violations of the routed design as the router's own check finds them, written to a report
proc route_violations {report} {
    detailed_route -check_only -output_drc $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    return [regexp -all -line {^violation type:} $text]
}
