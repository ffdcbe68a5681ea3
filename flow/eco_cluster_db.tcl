# The ECO cluster's database: release 1.1's cluster layout with the ECO engine's abstract in every slot
# The cluster keeps every cell and wire, so its DEF equals release 1.1's byte for byte, and the sign-off command does
# not take a frozen start that equals the final layout's file. It reads this database as the final layout instead.
# The router runs the same script for the hand-off's copy, in its own database format.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS) $::env(ENGINE_LEF)] {
    read_lef $lef
}
read_def $::env(CLUSTER_DEF)
write_db $::env(CLUSTER_ODB)
