# A stage loaded for a timing report, in the order in which sign-off reads a layout: the wires,
# then the constraints, then the wires again.
#
# The port delays of the constraints refer to the clock arrival at a register that they choose
# while they are read (at_mean_arrival), so they are read over the final wires. Read over none,
# they chose another register, and in the PRP pool derivative's final layout 282 register
# endpoints behind input ports came out up to 6.6 ps below sign-off's. Once the constraints have
# asked for an arrival, the timer keeps the reduced model of each net, so the wires are read a
# second time. With "def" as the last argument the stage is read from its DEF, for a timer that
# cannot read the router's database.
proc load_timed_stage {stage spef {format odb}} {
    global flow_dir
    read_views
    if {$format eq "def"} { read_def $flow_dir/$stage.def } else { read_db $flow_dir/$stage.odb }
    set_wire_values
    if {$spef ne ""} { read_spef $spef } else { estimate_parasitics -placement }
    read_constraints $::env(SDC)
    if {$spef ne ""} { read_spef $spef } else { estimate_parasitics -placement }
}
