source [file dirname [info script]]/common.tcl
load_stage 4_power

# LAYERS AND CELLS
# Signals stay on M2 to M7; M1 carries only cell pins and rails, M8 and M9 only supply.
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* ICG*}

# PORT BUFFERS
# Each switching port gets its own buffer next to the pin. The scan ports get theirs when the
# chains are stitched.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R

# GLOBAL PLACEMENT
# Cells fill a little over half of the room between the macros, which keeps each unit close to its
# edge pins and leaves the band between the macro rows free for the buses.
global_placement -timing_driven -density [dict get $outline place_density] -pad_left 1 -pad_right 1 -random_seed 1

save_stage 5_global_place
