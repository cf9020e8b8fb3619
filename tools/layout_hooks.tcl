# Options of laypnr's own that the layout scripts take through variables.

# HOLD REPAIR
# Without -hold_missed_only, laypnr's hold repair also pads ends that already meet the margin:
# at global route that was 1,852 buffers for 39 failing ends, and 51 with it.
set ::hold_repair_options {-hold_missed_only}

# INPUTS THAT CARRY ONE SIGNAL
# laypnr times the inputs of a gate that carry one signal as switching together (set_joint_inputs 1,
# its default), which puts such a gate above its tables; sign-off's timer reads each input's table
# alone. The timing views are written with it, and the own timing reports call it to give the
# tables' reading beside the flow's. In the PRP pool derivative's final layout, an OA332 whose A2
# and A3 share a net took 59.6 ps in place of its table's 51.9 ps, 7 ps of its worst endpoint's
# slack.
proc ::time_inputs_one_by_one {} { set_joint_inputs 0 }
