# Picture of a placed level for review, drawn by openroad from the DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS) $::env(EXTRA_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# Cells and macros only: the straps and rails would hide them
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend options -display_option [list "Layers/[$layer getName]" false]
    }
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
save_image -resolution $::env(RESOLUTION) {*}$options [file normalize $::env(PNG)]
