# dpi_cluster6 layout settings: those of the eight-engine cluster, with three columns of release 1.2's engine
source [file join [file dirname [info script]] dpi_cluster.tcl]

# Floorplan
# The outline follows from the engine count: 560.304 x 321.84 um at three columns.
set aspect_range {1.70 1.78}

# Pins
# Every port stands where the eight-engine cluster's port of the same name stands
set pin_source_def $::env(PIN_SOURCE_DEF)
