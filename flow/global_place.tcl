# Global placement

source [file dirname [info script]]/load.tcl

global_placement -timing_driven -routability_driven -density $place_density

save_stage global_place
