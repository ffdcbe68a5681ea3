# Slack of every ingress, egress and ring port of the cluster at one corner, timed either flat (both netlists and
# their hand-off SPEF) or through the cluster's hand-off timing model alone
source $::env(FLOW_HOOKS)

set ::compare_side $::env(COMPARE_SIDE)
set corner $::env(COMPARE_CORNER)
set table $::env(COMPARE_TABLE)
file delete $table
set inputs [dict get {flat {COMPARE_SDC FLAT_SDC COMPARE_NETLISTS COMPARE_SPEFS} model {COMPARE_SDC COMPARE_NETLISTS COMPARE_MODEL}} \
    $::compare_side]
foreach name $inputs {
    if {![info exists ::env($name)] || ![llength $::env($name)]} {
        error "missing input $name: not set"
    }
    foreach file $::env($name) {
        if {![file readable $file]} {
            error "missing input $name: $file"
        }
    }
}

# Design
if {$::compare_side eq "flat"} {
    # The engine is read as its netlist, so its model stays out. The SRAMs have their typical view at both corners.
    set libraries [dict get {slow SS_LIBS fast FF_LIBS} $corner]
    foreach lib [concat $::env($libraries) $::env(SRAM_LIBS)] {
        read_liberty $lib
    }
    foreach netlist $::env(COMPARE_NETLISTS) {
        read_verilog $netlist
    }
    link_design dpi_cluster
} else {
    read_liberty $::env(COMPARE_MODEL)
    foreach netlist $::env(COMPARE_NETLISTS) {
        read_verilog $netlist
    }
    link_design dpi_cluster_model
}

# Constraints and parasitics
# The cluster's SPEF comes first, then the engine's once for every slot.
set ::clock_tree_built 1
read_constraints $::env(COMPARE_SDC)
if {$::compare_side eq "flat"} {
    read_constraints $::env(FLAT_SDC)
    lassign $::env(COMPARE_SPEFS) cluster_spef engine_spef
    read_spef $cluster_spef
    set slots [lsort -dictionary [lmap cell [get_cells -filter "ref_name == dpi_engine" *] {get_full_name $cell}]]
    if {[llength $slots] != 8} {
        error "[llength $slots] engine slots found, 8 expected"
    }
    foreach slot $slots {
        read_spef -path $slot $engine_spef
    }
}

# Worst slack of the paths from or to one port, or none
proc worst {side direction port} {
    set slack none
    foreach path [find_timing_paths -$direction $port -path_delay $side -group_path_count 1 -sort_by_slack] {
        set value [get_property $path slack]
        if {$slack eq "none" || $value < $slack} {
            set slack $value
        }
    }
    if {$slack ne "none"} {
        set slack [format %.1f $slack]
    }
    return $slack
}

set groups {
    ingress_in {in_up in_valid in_sop in_eop in_slot[*] in_bytes[*] in_data[*]}
    ingress_out {in_link_up in_credit[*]}
    egress_in {out_ready}
    egress_out {out_valid out_data[*]}
    ring_in {ring_in_valid ring_in_data[*]}
    ring_out {ring_out_valid ring_out_data[*]}
}

set channel [open $table.new w]
puts $channel "# cluster port slack, times in ps"
puts $channel "side $::compare_side"
puts $channel "corner $corner"
puts $channel "# group port setup hold"
dict for {group patterns} $groups {
    set direction [expr {[string match *_in $group] ? "from" : "to"}]
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        puts $channel "port $group $name [worst max $direction $port] [worst min $direction $port]"
    }
}
puts $channel end
close $channel
file rename -force $table.new $table
puts "port slack, $::compare_side at $corner: $table"
