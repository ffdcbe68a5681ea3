# Flat timing of the cluster, every engine slot read from the engine's own netlist and parasitics

# Inputs
set table $::env(FLAT_TABLE)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
file delete $table
foreach name {ENGINE_NETLIST CLUSTER_NETLIST ENGINE_SPEF CLUSTER_SPEF SDC FLAT_SDC} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "missing input $name: [expr {[info exists ::env($name)] ? $::env($name) : {not set}}]"
    }
}
set cell_libs [dict get {slow SS_LIBS fast FF_LIBS} $corner]
source $::env(FLOW_HOOKS)

# Libraries of this corner only
# The engine is read as its netlist, so its Liberty model stays out. The SRAMs have their typical view at both corners.
foreach lib [concat $::env($cell_libs) $::env(SRAM_LIBS)] {
    read_liberty $lib
}

read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(CLUSTER_NETLIST)
link_design dpi_cluster

# Engine slots
set slots {}
foreach cell [get_cells -filter "ref_name == dpi_engine" *] {
    if {![get_property $cell is_hierarchical]} {
        error "[get_full_name $cell] is not linked to the engine netlist"
    }
    if {![regexp {\[\d+\]$} [get_full_name $cell]]} {
        error "[get_full_name $cell] has no slot index"
    }
    lappend slots [get_full_name $cell]
}
set slots [lsort -dictionary $slots]
if {![llength $slots]} {
    error "no dpi_engine instance in $::env(CLUSTER_NETLIST)"
}

# Parasitics
read_spef $::env(CLUSTER_SPEF)
foreach slot $slots {
    read_spef -path $slot $::env(ENGINE_SPEF)
}

# Constraints with propagated clocks
# The SDC sets port loads after the parasitics are in, so the top's SPEF is read once more to time those loads.
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_constraints $::env(FLAT_SDC)
read_spef $::env(CLUSTER_SPEF)

# Annotation
# A driver whose net has no load is left out of extraction and is only counted.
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
set dangling 0
foreach name $names {
    set pin [get_pins -quiet $name]
    set loads 0
    if {[llength $pin]} {
        foreach net [get_nets -quiet -of_objects $pin] {
            incr loads [expr {[llength [get_pins -quiet -of_objects $net]] - 1}]
        }
    } else {
        set loads 1
    }
    if {$loads > 0} {
        lappend loaded $name
    } else {
        incr dangling
    }
}

# Worst path of a group
# Gives its slack in ps with its startpoint and endpoint, or none where the group has no path.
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

set rows {}
proc add_group {name args} {
    foreach side {max min} {
        lappend ::rows [concat $name $side [worst $side {*}$args]]
    }
}

# Groups
# A slot's own paths start and end in it. Paths that cross its edge pass one of its pins, since no path runs through
# an engine from input to output without a register. The top's paths neither start nor end in a slot.
set top_cells {}
foreach cell [get_cells *] {
    if {![get_property $cell is_hierarchical]} {
        lappend top_cells $cell
    }
}
add_group top -from [concat $top_cells [all_inputs]] -to [concat $top_cells [all_outputs]]
foreach slot $slots {
    set cells [get_cells $slot/*]
    regexp {\[(\d+)\]$} $slot -> index
    add_group slot$index.inside -from $cells -to $cells
    add_group slot$index.in -through [get_pins -filter "direction == input" $slot/*]
    add_group slot$index.out -through [get_pins -filter "direction == output" $slot/*]
}
foreach launch {clk ring_clk} {
    foreach capture {clk ring_clk} {
        add_group $launch>$capture -from [get_clocks $launch] -to [get_clocks $capture]
    }
}
add_group all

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

# Table
set channel [open $table w]
puts $channel "# flat timing of dpi_cluster, times in ps"
puts $channel "corner $corner"
puts $channel "mode $mode"
puts $channel "slots [llength $slots]"
puts $channel "annotation unannotated [llength $loaded] partial $partial dangling $dangling"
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
    if {$slack ne "none"} {
        set slack [format %.1f $slack]
    }
    puts $channel "slack $name [dict get {max setup min hold} $side] $slack $from $to"
}
puts $channel end
close $channel
puts "flat timing, $mode at $corner: [llength $slots] slots, table $table"
