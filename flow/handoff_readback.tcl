# Read-back of the hand-off abstracts and models

set faults {}

# Runs a reader and returns its error and warning lines, or the error that stopped it
proc read_view {command file} {
    utl::teeStringBegin
    set failed [catch {{*}$command $file} message]
    set log [utl::teeStringEnd]
    set lines [regexp -all -inline -line {^\[(?:ERROR|WARNING) [^\]]+\].*$} $log]
    if {$failed} {
        lappend lines "stopped ($message)"
    }
    return $lines
}

proc without {items removed} {
    lmap item $items {
        if {$item in $removed} continue
        set item
    }
}

read_lef $::env(TECH_LEF)

# Abstracts
# Each entry of READBACK_LEFS is BLOCK=FILE=LAYERS, with the supply pins' layers joined by commas.
set masters {}
foreach entry $::env(READBACK_LEFS) {
    lassign [split $entry =] block lef layers
    if {![file readable $lef]} {
        lappend faults "$lef: no such file"
        continue
    }
    foreach line [read_view read_lef $lef] {
        lappend faults "$lef: reader: $line"
    }
    set master [[ord::get_db] findMaster $block]
    if {$master eq "NULL"} {
        lappend faults "$lef: no macro $block"
        continue
    }
    dict set masters $block $master
    if {[$master getType] ne "BLOCK"} {
        lappend faults "$lef: $block is of class [$master getType], not BLOCK"
    }

    # Supply pins
    foreach kind {POWER GROUND} {
        set found {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne $kind} {
                continue
            }
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend found [[$box getTechLayer] getName]
                }
            }
        }
        if {![llength $found]} {
            lappend faults "$lef: $block has no $kind pin"
            continue
        }
        foreach layer [split $layers ,] {
            if {$layer ni $found} {
                lappend faults "$lef: $block has no $kind pin shape on $layer (shapes on [lsort -unique $found])"
            }
        }
        puts "$block $kind pin shapes on [lsort -unique $found]"
    }
}

# Timing models
# Each entry of READBACK_LIBS is BLOCK=CORNER=FILE. Every corner is read on its own, as an integrator would, and
# every model must describe one cell whose pins are the abstract's signal pins.
set corners [lsort -unique [lmap entry $::env(READBACK_LIBS) {lindex [split $entry =] 1}]]
define_corners {*}$corners
foreach entry $::env(READBACK_LIBS) {
    lassign [split $entry =] block corner lib
    if {![file readable $lib]} {
        lappend faults "$lib: no such file"
        continue
    }
    set before [get_lib_cells -quiet */$block]
    foreach line [read_view "read_liberty -corner $corner" $lib] {
        lappend faults "$lib: reader: $line"
    }
    set cells [without [get_lib_cells -quiet */$block] $before]
    if {[llength $cells] != 1} {
        lappend faults "$lib: [llength $cells] new cells named $block, one expected"
        continue
    }
    set lib_pins {}
    foreach port [get_lib_pins -quiet [get_full_name [lindex $cells 0]]/*] {
        lappend lib_pins [get_name $port]
    }
    if {![dict exists $masters $block]} {
        lappend faults "$lib: no abstract of $block to compare its pins with"
        continue
    }
    set lef_pins {}
    foreach mterm [[dict get $masters $block] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend lef_pins [$mterm getName]
        }
    }
    set only_lib [without $lib_pins $lef_pins]
    set only_lef [without $lef_pins $lib_pins]
    if {[llength $only_lib] || [llength $only_lef]} {
        lappend faults "$lib: pins only in the model [lrange $only_lib 0 4] ([llength $only_lib]),\
            only in the abstract [lrange $only_lef 0 4] ([llength $only_lef])"
        continue
    }
    puts "$lib: $block at $corner with [llength $lib_pins] signal pins, as its abstract"
}

foreach fault $faults {
    puts "FAIL $fault"
}
if {[llength $faults]} {
    error "[llength $faults] faults in the hand-off views"
}
puts "PASS every view read back"
