# Clock insertion delay at every register and macro of both levels, read flat as for flat timing

# Inputs
set table $::env(FLAT_TABLE)
set corner $::env(FLAT_CORNER)
file delete $table
if {![info exists ::env(FLAT_TOP)]} {
    error "missing input FLAT_TOP: not set"
}
foreach name {ENGINE_NETLIST CLUSTER_NETLIST ENGINE_SPEF CLUSTER_SPEF SDC} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "missing input $name: [expr {[info exists ::env($name)] ? $::env($name) : {not set}}]"
    }
}
set cell_libs [dict get {slow SS_LIBS fast FF_LIBS} $corner]
source $::env(FLOW_HOOKS)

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

read_spef $::env(CLUSTER_SPEF)
dict for {index slot} $slots {
    read_spef -path $slot $::env(ENGINE_SPEF)
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_spef $::env(CLUSTER_SPEF)

# Arrival of a rising clock edge, midway between early and late
# The SDC derates early and late by the same 5%, so the midpoint is close to the delay without derating.
proc arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc summary {values} {
    set sorted [lsort -real $values]
    format "%d %.1f %.1f %.1f" [llength $values] [lindex $sorted 0] [lindex $sorted end] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Sinks by clock, level and kind
# A sink is a register or SRAM clock pin. Clock gates are on the tree, not sinks of it. Without LEF the SRAMs are no
# macros to the timer, so their Liberty memory flag tells them apart.
set lines {}
foreach clock {clk ring_clk} {
    set groups {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        set group top
        dict for {index slot} $slots {
            if {[string first $slot/ $name] == 0} {
                set group slot$index
                break
            }
        }
        set cell [get_property [get_property $pin instance] liberty_cell]
        set kind [expr {[get_property $cell is_memory] ? "macro" : "register"}]
        dict lappend groups "$group $kind" [arrival $pin]
    }

    set everything {}
    foreach key [lsort -dictionary [dict keys $groups]] {
        set values [dict get $groups $key]
        lappend lines "sinks $clock $key [summary $values]"
        lappend everything {*}$values
    }
    if {[llength $everything]} {
        set sorted [lsort -real $everything]
        lappend lines [format "spread %s all %.1f %.1f %.1f" $clock [lindex $sorted 0] [lindex $sorted end] \
            [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    }

    # Engine clock pins, and each engine's own insertion from its pin to its registers
    set pins {}
    dict for {index slot} $slots {
        set pin_arrival [arrival [get_pins $slot/$clock]]
        lappend pins $pin_arrival
        lappend lines [format "engine_pin %s %d %.1f" $clock $index $pin_arrival]
        if {[dict exists $groups "slot$index register"]} {
            set registers [dict get $groups "slot$index register"]
            set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
            lappend lines [format "engine_insertion %s %d %.1f" $clock $index [expr {$mean - $pin_arrival}]]
        }
    }
    set sorted [lsort -real $pins]
    lappend lines [format "engine_pin_spread %s %.1f" $clock [expr {[lindex $sorted end] - [lindex $sorted 0]}]]

    # Mean register arrival of the top alone and of both levels, as the port budgets' reference would take it
    set top_registers {}
    set both_registers {}
    dict for {key values} $groups {
        if {[lindex $key 1] ne "register"} {
            continue
        }
        lappend both_registers {*}$values
        if {[lindex $key 0] eq "top"} {
            lappend top_registers {*}$values
        }
    }
    foreach {label values} [list top $top_registers both $both_registers] {
        if {[llength $values]} {
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            lappend lines [format "mean %s %s %.1f" $clock $label $mean]
        }
    }
}

set channel [open $table w]
puts $channel "# clock insertion delay of $::env(FLAT_TOP) read flat, midway between early and late, in ps"
puts $channel "corner $corner"
puts $channel "slots [dict size $slots]"
puts $channel "# sinks clock group kind count min max mean"
foreach line $lines {
    puts $channel $line
}
puts $channel end
close $channel
puts "clock skew at $corner: [dict size $slots] slots, table $table"
