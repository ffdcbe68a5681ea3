# Flat timing of the cluster, every engine slot read from the engine's own netlist and parasitics

# Inputs
set table $::env(FLAT_TABLE)
set report_file $::env(FLAT_REPORT)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
file delete $table $report_file
set input_names {ENGINE_NETLIST CLUSTER_NETLIST ENGINE_SPEF CLUSTER_SPEF SDC FLAT_SDC}
if {![info exists ::env(FLAT_TOP)]} {
    error "missing input FLAT_TOP: not set"
}
foreach name $input_names {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "missing input $name: [expr {[info exists ::env($name)] ? $::env($name) : {not set}}]"
    }
}
set cell_libs [dict get {slow SS_LIBS fast FF_LIBS} $corner]
source $::env(FLOW_HOOKS)

# Run of an input
# The sign-off command leaves report.json at the top of each run folder. Its top-level keys are indented by one space.
proc run_of {path} {
    set folder [file dirname [file normalize $path]]
    for {set depth 0} {$depth < 3} {incr depth} {
        if {[file exists $folder/report.json]} {
            set channel [open $folder/report.json]
            set text [read $channel]
            close $channel
            set words [list run $folder]
            foreach key {name verdict commit} {
                if {![regexp -line "^ \"$key\": \"?(\[^\",\]*)" $text -> value]} {
                    set value -
                }
                lappend words $key $value
            }
            return $words
        }
        set folder [file dirname $folder]
    }
    return {run - name - verdict - commit -}
}

# Libraries of this corner only
# The engine is read as its netlist, so its Liberty model stays out. The SRAMs have their typical view at both corners.
foreach lib [concat $::env($cell_libs) $::env(SRAM_LIBS)] {
    read_liberty $lib
}

read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(CLUSTER_NETLIST)
link_design $::env(FLAT_TOP)

# Engine slots by index
set slots {}
foreach cell [get_cells -filter "ref_name == dpi_engine" *] {
    set name [get_full_name $cell]
    if {![get_property $cell is_hierarchical]} {
        error "$name is not linked to the engine netlist"
    }
    if {![regexp {\[(\d+)\]$} $name -> index]} {
        error "$name has no slot index"
    }
    dict set slots $index $name
}
if {![dict size $slots]} {
    error "no dpi_engine instance in $::env(CLUSTER_NETLIST)"
}
set slot_count [dict size $slots]

# Parasitics
read_spef $::env(CLUSTER_SPEF)
dict for {index slot} $slots {
    read_spef -path $slot $::env(ENGINE_SPEF)
}

# Constraints with propagated clocks
# The SDC sets port loads after the parasitics are in, so the top's SPEF is read once more to time those loads.
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_constraints $::env(FLAT_SDC)
read_spef $::env(CLUSTER_SPEF)

# Connections of a net across the hierarchy
proc leaf_pins {net} {
    set pins {}
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
        lappend pins [$iterator next]
    }
    $iterator finish
    return $pins
}

proc is_tie {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    expr {[llength $cell] && ![llength [get_pins -quiet -of_objects $cell -filter "direction == input"]]}
}

# Slot boundary
# Every slot pin is judged from both sides. An output that nothing outside the slot reads and an input that no
# outside cell drives are listed, and so are inputs held by a tie cell, so that the check can compare them with the
# lane plan. The drivers of unread outputs are kept to mark their dangling nets.
set boundary {}
set slot_pin_of {}
dict for {index slot} $slots {
    foreach pin [get_pins $slot/*] {
        set name [get_full_name $pin]
        set direction [get_property $pin direction]
        set inside_drivers {}
        set inside_loads 0
        set outside_drivers {}
        set outside_loads 0
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} {
            foreach leaf [leaf_pins $net] {
                set inside [expr {[string first $slot/ [get_full_name $leaf]] == 0}]
                if {[$leaf is_driver]} {
                    if {$inside} {
                        lappend inside_drivers $leaf
                    } else {
                        lappend outside_drivers $leaf
                    }
                }
                if {[$leaf is_load]} {
                    incr [expr {$inside ? "inside_loads" : "outside_loads"}]
                }
            }
        }
        set outside_net [expr {[llength $net] ? [get_full_name $net] : "-"}]
        if {$direction eq "output"} {
            if {![llength $inside_drivers]} {
                lappend boundary "$name $direction undriven $outside_net"
            } elseif {!$outside_loads} {
                lappend boundary "$name $direction unloaded $outside_net"
                foreach driver $inside_drivers {
                    dict set slot_pin_of [get_full_name $driver] $name
                }
            }
        } elseif {$direction eq "input"} {
            if {![llength $outside_drivers]} {
                lappend boundary "$name $direction undriven $outside_net"
            } elseif {!$inside_loads} {
                lappend boundary "$name $direction unloaded $outside_net"
            } elseif {[is_tie [lindex $outside_drivers 0]]} {
                set tie [get_cells -of_objects [lindex $outside_drivers 0]]
                lappend boundary "$name $direction tied [get_property $tie ref_name]"
            }
        }
    }
}

# Dangling drivers
# A driver whose net reaches no load anywhere in the flat design, named with its cell and net, and with the slot pin
# where its net leaves the slot if it does.
set dangling {}
set dangling_names {}
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    if {[$pin is_hierarchical]} {
        continue
    }
    # Repair can move an output's loads to a new cell and leave the old pin with no net at all, which the annotation
    # report still counts as an unannotated driver.
    set net [$pin net]
    set net_name -
    if {$net ne "NULL"} {
        set loaded 0
        foreach leaf [leaf_pins $net] {
            if {[$leaf is_load]} {
                set loaded 1
                break
            }
        }
        if {$loaded} {
            continue
        }
        set net_name [get_full_name $net]
    }
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    regexp {[^/]+$} $name port
    set slot_pin [expr {[dict exists $slot_pin_of $name] ? [dict get $slot_pin_of $name] : "-"}]
    lappend dangling "$name $cell/$port $net_name $slot_pin"
    dict set dangling_names $name 1
}

# Annotation
# Extraction leaves out a net that has no load, so every dangling driver is also unannotated and only the others count.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "the annotation report gives no counts"
}
set names {}
set section ""
foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> section]} {
        continue
    }
    if {$line ne "" && $section eq ""} {
        lappend names $line
    }
}
if {[llength $names] != $unannotated} {
    error "the annotation report counts $unannotated unannotated drivers and lists [llength $names]"
}
set loaded {}
foreach name $names {
    set pin [get_pins -quiet $name]
    if {![llength $pin] || ![dict exists $dangling_names [get_full_name $pin]]} {
        lappend loaded $name
    }
}

# Worst path of a query
# Gives its slack in ps with its startpoint and endpoint, or none where the query finds no path.
proc worst {side args} {
    set found {none - -}
    foreach path [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {[lindex $found 0] eq "none" || $slack < [lindex $found 0]} {
            set found [list $slack [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    return $found
}

proc worst_of {side queries} {
    set found {none - -}
    foreach query $queries {
        set candidate [worst $side {*}$query]
        if {[lindex $candidate 0] ne "none"
            && ([lindex $found 0] eq "none" || [lindex $candidate 0] < [lindex $found 0])} {
            set found $candidate
        }
    }
    return $found
}

# Groups, each with its queries
# A slot's own paths start and end in it. Paths that cross its edge pass one of its pins, since no path runs through
# an engine from input to output without a register. The top's paths neither start nor end in a slot.
set top_cells {}
foreach cell [get_cells *] {
    if {![get_property $cell is_hierarchical]} {
        lappend top_cells $cell
    }
}
set ingress_inputs [get_ports {in_up in_valid in_sop in_eop in_slot[*] in_bytes[*] in_data[*]}]
set ingress_outputs [get_ports {in_link_up in_credit[*]}]
set egress_outputs [get_ports {out_valid out_data[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

set groups {}
dict set groups top [list [list -from [concat $top_cells [all_inputs]] -to [concat $top_cells [all_outputs]]]]
dict for {index slot} $slots {
    set cells [get_cells $slot/*]
    dict set groups slot$index.inside [list [list -from $cells -to $cells]]
    dict set groups slot$index.in [list [list -through [get_pins -filter "direction == input" $slot/*]]]
    dict set groups slot$index.out [list [list -through [get_pins -filter "direction == output" $slot/*]]]
}
dict set groups ingress [list [list -from $ingress_inputs] [list -to $ingress_outputs]]
dict set groups egress [list [list -from [get_ports out_ready]] [list -to $egress_outputs]]
set ring_pins [get_pins [lmap slot [dict values $slots] {string cat $slot/ring_*_valid}]]
lappend ring_pins {*}[get_pins [lmap slot [dict values $slots] {string cat $slot/ring_*_data*}]]
dict set groups ring [list [list -from $ring_inputs] [list -to $ring_outputs] [list -through $ring_pins]]
foreach launch {clk ring_clk} {
    foreach capture {clk ring_clk} {
        dict set groups $launch>$capture [list [list -from [get_clocks $launch] -to [get_clocks $capture]]]
    }
}
dict set groups all {{}}

# Group slacks and their whole reports
set rows {}
set report [open $report_file w]
puts $report "# worst path of each clock group in each path group of $::env(FLAT_TOP) read flat, $mode at $corner, ps"
dict for {name queries} $groups {
    foreach side {max min} {
        lappend rows [concat $name $side [worst_of $side $queries]]
        puts $report "\n#### group $name [dict get {max setup min hold} $side]"
        foreach query $queries {
            with_output_to_variable text {
                report_checks {*}$query -path_delay $side -group_path_count 1 -format full_clock_expanded \
                    -fields {slew cap input_pins nets fanout} -digits 1
            }
            puts $report $text
        }
    }
}
close $report

# Port budgets' reference
# The SDC counts port delays from the register nearest the mean clock arrival, which here includes every slot's
# registers. It is recorded to compare with the cluster's own run.
set references {}
foreach clock {clk ring_clk} {
    set words [at_mean_arrival $clock]
    set at [lsearch $words -reference_pin]
    if {$at < 0} {
        lappend references [list $clock - -]
        continue
    }
    set pin [lindex $words $at+1]
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    lappend references [list $clock [get_full_name $pin] [format %.1f $arrival]]
}

# Long-bus segments
# Each segment runs from one register station to the next, or between a station and a cluster port. It is found by
# the slot pins where it enters the level that captures it. The rows hold the engines as columns of
# slot_count / 2, north row in slot order and south row from the last slot back, and each later column takes its own
# link and lane i from lane i + 1 of the column before.
set columns [expr {$slot_count / 2}]
set lanes [expr {$columns - 1}]
proc column_of {slot} {
    expr {$slot < $::columns ? $slot : $::slot_count - 1 - $slot}
}
proc slot_at {row column} {
    expr {$row eq "north" ? $column : $::slot_count - 1 - $column}
}
proc row_of {slot} {
    expr {$slot < $::columns ? "north" : "south"}
}

# Pins of a link or lane at a slot edge, by field and width
set forward_fields {valid 1 sop 1 eop 1 bytes 3 data 64}
set return_fields {valid 1 data 64}
proc link_pins {slot prefix fields {lane ""}} {
    set names {}
    foreach {field width} $fields {
        set port [dict get $::slots $slot]/${prefix}_$field
        if {$lane eq "" && $width == 1} {
            lappend names $port
            continue
        }
        set first [expr {$lane eq "" ? 0 : $lane * $width}]
        for {set bit $first} {$bit < $first + $width} {incr bit} {
            lappend names "$port\[$bit\]"
        }
    }
    get_pins $names
}
proc slot_pin {slot name} {
    get_pins [dict get $::slots $slot]/$name
}

set segments {}
proc add_segment {group name args} {
    lappend ::segments [list $group $name $args]
}

# Dispatch links, credits, result links and readies of each slot
dict for {target slot} $slots {
    set row [row_of $target]
    set column [column_of $target]
    set first [slot_at $row 0]
    set own slot$target.link

    set previous dispatch
    for {set step 0} {$step < $column} {incr step} {
        set station [slot_at $row $step]
        set lane [expr {$column - 1 - $step}]
        add_segment link$target $previous>slot$station.lane$lane \
            -through [link_pins $station dlane_in $::forward_fields $lane]
        set previous slot$station.lane$lane
    }
    add_segment link$target $previous>$own -through [link_pins $target dl $::forward_fields]

    set previous $own
    for {set step [expr {$column - 1}]} {$step >= 0} {incr step -1} {
        set station [slot_at $row $step]
        set lane [expr {$column - 1 - $step}]
        add_segment credit$target $previous>slot$station.lane$lane \
            -through [slot_pin $station "dlane_out_credit\[$lane\]"]
        set previous slot$station.lane$lane
    }
    set credit_pin [expr {$column ? "dlane_in_credit\[[expr {$column - 1}]\]" : "dl_credit"}]
    add_segment credit$target $previous>dispatch -through [slot_pin $first $credit_pin]

    set previous $own
    for {set step [expr {$column - 1}]} {$step >= 0} {incr step -1} {
        set station [slot_at $row $step]
        set lane [expr {$column - 1 - $step}]
        add_segment result$target $previous>slot$station.lane$lane \
            -through [link_pins $station rlane_in $::return_fields $lane]
        set previous slot$station.lane$lane
    }
    if {$column} {
        add_segment result$target $previous>merge \
            -through [link_pins $first rlane_out $::return_fields [expr {$column - 1}]]
    } else {
        add_segment result$target $previous>merge -through [link_pins $target rl $::return_fields]
    }

    set previous merge
    for {set step 0} {$step < $column} {incr step} {
        set station [slot_at $row $step]
        set lane [expr {$column - 1 - $step}]
        add_segment ready$target $previous>slot$station.lane$lane \
            -through [slot_pin $station "rlane_out_ready\[$lane\]"]
        set previous slot$station.lane$lane
    }
    add_segment ready$target $previous>$own -through [slot_pin $target rl_ready]
}

# Ingress and egress ports
add_segment ingress ports>dispatch -from $ingress_inputs
add_segment ingress dispatch>in_credit -to [get_ports {in_credit[*]}]
add_segment ingress dispatch>in_link_up -to [get_ports in_link_up]
add_segment egress merge>ports -to $egress_outputs
add_segment egress out_ready>merge -from [get_ports out_ready]

# Ring in slot order
add_segment ring ring_in>ring_ctrl -from $ring_inputs
set previous ring_ctrl
dict for {index slot} $slots {
    add_segment ring $previous>slot$index -through [get_pins "$slot/ring_in_valid $slot/ring_in_data*"]
    set previous slot$index
}
set last [dict get $slots [expr {$slot_count - 1}]]
add_segment ring $previous>ring_ctrl -through [get_pins "$last/ring_out_valid $last/ring_out_data*"]
add_segment ring ring_ctrl>ring_out -to $ring_outputs

# Resets, from the pin to the top's synchronizer and from the synchronizer to each slot
foreach {port synchronizer} {rst_n u_core_reset ring_rst_n u_ring_reset} {
    set stages [get_cells -quiet $synchronizer.*]
    if {![llength $stages]} {
        error "no cells of $synchronizer in $::env(CLUSTER_NETLIST)"
    }
    add_segment $port port>top -from [get_ports $port] -to $top_cells
    add_segment $port synchronizer>top -from $stages -to $top_cells
    dict for {index slot} $slots {
        add_segment $port top>slot$index -through [get_pins $slot/$port]
    }
}

# Scan chains, each from its scan_in port to its first flop and from its last flop to its scan_out port
foreach port [lsort -dictionary [lmap port [get_ports {scan_in[*]}] {get_full_name $port}]] {
    regexp {\[(\d+)\]} $port -> chain
    add_segment scan$chain scan_in>chain -from [get_ports "scan_in\[$chain\]"]
    add_segment scan$chain chain>scan_out -to [get_ports "scan_out\[$chain\]"]
}

set side [dict get {slow max fast min} $corner]
set side_name [dict get {max setup min hold} $side]
set segment_rows {}
foreach segment $segments {
    lassign $segment group name query
    lappend segment_rows [concat $group $name $side_name [worst $side {*}$query]]
}

# Clocks and test controls at each slot pin, late at SS and early at FF
# scan_en and test_mode are held by case analysis in both modes, so they have no arrival until it is released. We
# release it last, after every other figure is taken, and give their delay from the port and their slew at each pin.
set arrival_property [dict get {max arrival_max_rise min arrival_min_rise} $side]
set slew_property [dict get {max slew_max min slew_min} $side]
foreach clock {clk ring_clk} {
    dict for {index slot} $slots {
        set pin [get_pins $slot/$clock]
        lappend segment_rows [list $clock port>slot$index arrival [get_property $pin $arrival_property] \
            $clock [get_full_name $pin]]
        lappend segment_rows [list $clock port>slot$index slew [get_property $pin $slew_property] \
            $clock [get_full_name $pin]]
    }
}
unset_case_analysis [get_ports {scan_en test_mode}]
foreach port {scan_en test_mode} {
    set source [get_property [get_ports $port] $arrival_property]
    dict for {index slot} $slots {
        set pin [get_pins $slot/$port]
        lappend segment_rows [list $port port>slot$index delay \
            [expr {[get_property $pin $arrival_property] - $source}] $port [get_full_name $pin]]
        lappend segment_rows [list $port port>slot$index slew [get_property $pin $slew_property] \
            $port [get_full_name $pin]]
    }
}

proc ps {value} {
    expr {$value eq "none" ? $value : [format %.1f $value]}
}

# Table
set channel [open $table w]
puts $channel "# flat timing of $::env(FLAT_TOP), times in ps"
puts $channel "corner $corner"
puts $channel "mode $mode"
puts $channel "source $::env(FLAT_SOURCE)"
foreach name $input_names {
    puts $channel "input $name $::env($name) [run_of $::env($name)]"
}
puts $channel "report $report_file"
puts $channel "slots $slot_count"
puts $channel "annotation unannotated [llength $loaded] partial $partial dangling [llength $dangling]"
foreach name [lrange $loaded 0 19] {
    puts $channel "unannotated $name"
}
puts $channel "unconstrained [unconstrained_endpoints]"
foreach reference $references {
    puts $channel "reference [join $reference]"
}
puts $channel "# group side slack startpoint endpoint"
foreach row $rows {
    lassign $row name side slack from to
    puts $channel "slack $name [dict get {max setup min hold} $side] [ps $slack] $from $to"
}
puts $channel "# group segment side value startpoint endpoint"
foreach row $segment_rows {
    lassign $row group name kind value from to
    puts $channel "segment $group $name $kind [ps $value] $from $to"
}
puts $channel "# slot pin, direction, unloaded, undriven or tied, and its outside net or tie cell"
foreach line $boundary {
    puts $channel "boundary $line"
}
puts $channel "# driver, cell/pin, net, slot pin where the net leaves its slot"
foreach line $dangling {
    puts $channel "dangling $line"
}
puts $channel end
close $channel
puts "flat timing, $mode at $corner: $slot_count slots, table $table, report $report_file"
