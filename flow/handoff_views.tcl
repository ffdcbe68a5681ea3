# Hand-off views of a routed level at one corner, from the closed design's database
source $::env(FLOW_HOOKS)
source $::env(LATE_HOOKS)

set level $::env(LEVEL)
set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)
set work_dir $out_dir/work
file mkdir $work_dir

# Libraries of this corner only
# A session with several corners gives every view the slow clock-to-output. The SRAMs have their typical view at
# every corner, and the cluster times each slot by the engine's hand-off model of the same corner.
set libraries [dict get {slow SS_LIBS typical TT_LIBS fast FF_LIBS} $corner]
set extra_libs {}
if {[info exists ::env(ENGINE_LIB)]} {
    set extra_libs [list $::env(ENGINE_LIB)]
}
foreach lib [concat $::env($libraries) $::env(SRAM_LIBS) $extra_libs] {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# Supply pins, physical-only cells and netlists, once a level
set block [ord::get_db_block]
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef

    set physical_cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
            lappend physical_cells [$master getName]
        }
    }
    set physical_cells [lsort -unique $physical_cells]
    puts "physical-only cells: $physical_cells"

    write_verilog -include_pwr_gnd $out_dir/${level}_lvs.v
    write_verilog -remove_cells $physical_cells $out_dir/${level}_sim.v
}

# Parasitics for the integrator
# The kit has one set of extraction rules, so the SS and FF files carry the same net capacitances. Plain extraction
# keeps the coupling capacitances that the SPEF should carry.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
source $::env(RC_SETTINGS)
set spef_corner [dict get {slow SS typical TT fast FF} $corner]
if {$corner ne "typical"} {
    extract_parasitics -ext_model_file $rules
    write_spef $out_dir/${level}_$spef_corner.spef
}

# Timing model
# The model would count the driving cell of the clock pin into every arc, so the SDC is read without one.
set constraints [open $::env(SDC)]
set lines [split [read $constraints] \n]
close $constraints
set view_sdc $work_dir/${level}_view_$corner.sdc
set channel [open $view_sdc w]
puts $channel [join [lsearch -all -inline -not $lines {set_driving_cell *}] \n]
close $channel
set ::clock_tree_built 1
read_constraints $view_sdc
extract_routed -ext_model_file $rules

# Boundary paths that start or end at an SRAM, or at an engine whose own model is an estimate. The clock ports are
# counted apart, since they reach the SRAMs' clock pins in any block that holds one.
set estimate_names {fakeram*}
foreach lib $extra_libs {
    set channel [open $lib]
    set header [read $channel 4096]
    close $channel
    if {[regexp -line {^/\* estimate:} $header]} {
        lappend estimate_names dpi_engine
    }
}

proc estimated_pins {pins} {
    set found {}
    foreach pin $pins {
        if {[get_property $pin is_port]} {
            continue
        }
        set cell_name [get_property [get_property $pin instance] ref_name]
        foreach pattern $::estimate_names {
            if {[string match $pattern $cell_name]} {
                lappend found [get_full_name $pin]
                break
            }
        }
    }
    return [lsort -unique $found]
}

set data_inputs [all_inputs -no_clocks]
set clock_inputs [lmap port [all_inputs] {
    if {$port in $data_inputs} continue
    set port
}]
set data_pins [estimated_pins [concat [get_fanout -from $data_inputs -endpoints_only] \
    [get_fanin -to [all_outputs] -startpoints_only]]]
set clock_pins [estimated_pins [get_fanout -from $clock_inputs -endpoints_only]]
puts "boundary data paths reach [llength $data_pins] pins of SRAMs or estimated engines: [lrange $data_pins 0 9]"
puts "clock ports reach [llength $clock_pins] of them: [lrange $clock_pins 0 9]"

set lib_file $out_dir/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner $lib_file

# Estimate note after the first line of the model
set estimates [join $estimate_names {, }]
if {[llength $data_pins]} {
    set note "boundary data paths reach [llength $data_pins] pins whose timing rests on the SRAMs' typical-only\
        views ($estimates), so the arcs of those paths are estimates."
} elseif {[llength $clock_pins]} {
    set note "no boundary data path starts or ends at an SRAM, but the clock trees reach [llength $clock_pins] SRAM\
        clock pins whose load comes from the SRAMs' typical-only views, so the clock latency in the arcs is an\
        estimate."
}
if {[llength $data_pins] || [llength $clock_pins]} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    set cut [string first \n $text]
    set channel [open $lib_file w]
    puts -nonewline $channel "[string range $text 0 $cut]/* estimate: $note */\n[string range $text $cut+1 end]"
    close $channel
}
