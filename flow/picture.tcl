# Picture of a level for review, drawn by openroad from the DEF
# WIRES=1 shows the signal wiring as well as the cells, and AREA (x1 y1 x2 y2 in um) draws a part of the level.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS) $::env(EXTRA_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# Supplies hidden unless SUPPLIES=1, since the straps and rails would cover the rest. WIRES may also name the layers
# to show.
set wires [expr {[info exists ::env(WIRES)] ? $::env(WIRES) : 0}]
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} {
        continue
    }
    set name [$layer getName]
    if {$wires eq "0" || ($wires ne "1" && $name ni $wires)} {
        lappend options -display_option [list "Layers/$name" false]
    }
}
if {![info exists ::env(SUPPLIES)] || $::env(SUPPLIES) ne "1"} {
    lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
if {[info exists ::env(AREA)] && $::env(AREA) ne ""} {
    lappend options -area $::env(AREA)
}
save_image -resolution $::env(RESOLUTION) {*}$options [file normalize $::env(PNG)]
