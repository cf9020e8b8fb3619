# Options of laypnr's own that the layout scripts take through variables.

# HOLD REPAIR
# Without -hold_missed_only, laypnr's hold repair also pads ends that already meet the margin:
# at global route that was 1,852 buffers for 39 failing ends, and 51 with it.
set ::hold_repair_options {-hold_missed_only}
