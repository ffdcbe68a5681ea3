# Port slack of a level at one corner, timed flat or through its hand-off model
source $::env(FLOW_HOOKS)

set level $::env(LEVEL)
set ::compare_side $::env(COMPARE_SIDE)
set corner $::env(COMPARE_CORNER)
set table $::env(COMPARE_TABLE)
file delete $table
set inputs [dict get {flat {COMPARE_SDC COMPARE_NETLISTS COMPARE_SPEF} model {COMPARE_SDC COMPARE_NETLISTS COMPARE_MODEL}} \
    $::compare_side]
if {[info exists ::env(SLOT_SPEF)]} {
    lappend inputs SLOT_SPEF
    if {![info exists ::env(COMPARE_SLOTS)] || ![string is integer -strict $::env(COMPARE_SLOTS)]} {
        error "missing input COMPARE_SLOTS: the engine count of the cluster is not set"
    }
}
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
    link_design $level
} else {
    read_liberty $::env(COMPARE_MODEL)
    foreach netlist $::env(COMPARE_NETLISTS) {
        read_verilog $netlist
    }
    link_design ${level}_model
}

# Constraints and parasitics
# The level's SPEF comes first, then in the cluster the engine's once for every slot.
set ::clock_tree_built 1
foreach sdc $::env(COMPARE_SDC) {
    read_constraints $sdc
}
if {$::compare_side eq "flat"} {
    read_spef $::env(COMPARE_SPEF)
    if {[info exists ::env(SLOT_SPEF)]} {
        set slots [lsort -dictionary [lmap cell [get_cells -filter "ref_name == dpi_engine" *] {get_full_name $cell}]]
        if {[llength $slots] != $::env(COMPARE_SLOTS)} {
            error "[llength $slots] engine slots found, $::env(COMPARE_SLOTS) expected"
        }
        foreach slot $slots {
            read_spef -path $slot $::env(SLOT_SPEF)
        }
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

set kind [expr {$level eq "dpi_engine" ? "engine" : "cluster"}]
set groups [dict get {
    cluster {
        ingress_in {in_up in_valid in_sop in_eop in_slot[*] in_bytes[*] in_data[*]}
        ingress_out {in_link_up in_credit[*]}
        egress_in {out_ready}
        egress_out {out_valid out_data[*]}
        ring_in {ring_in_valid ring_in_data[*]}
        ring_out {ring_out_valid ring_out_data[*]}
    }
    engine {
        link_in {dl_valid dl_sop dl_eop dl_bytes[*] dl_data[*] rl_ready}
        link_out {dl_credit rl_valid rl_data[*]}
        lane_in {dlane_in_valid[*] dlane_in_sop[*] dlane_in_eop[*] dlane_in_bytes[*] dlane_in_data[*]
            dlane_out_credit[*] rlane_in_valid[*] rlane_in_data[*] rlane_out_ready[*]}
        lane_out {dlane_out_valid[*] dlane_out_sop[*] dlane_out_eop[*] dlane_out_bytes[*] dlane_out_data[*]
            dlane_in_credit[*] rlane_out_valid[*] rlane_out_data[*] rlane_in_ready[*]}
        ring_in {ring_in_valid ring_in_data[*]}
        ring_out {ring_out_valid ring_out_data[*]}
    }
} $kind]

set channel [open $table.new w]
puts $channel "# port slack, times in ps"
puts $channel "level $level"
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
