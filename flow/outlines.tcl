# OUTLINES
# The 900 MHz and 1 GHz grades share the full outline. The compact derivative has the same logic in a
# core sized for 70% starting utilization, so its east strip is narrower, its context SRAM stands a
# corridor west of the PRP row, and the SQ row stands back from the strip with its east bank facing
# it, for the SQ egress storage. Placement packs the cells closer, and the core_clk tree has wider
# clock gates and a looser skew bound.
# The PRP pool derivative keeps the full outline and pins, with its pool in one 256x256 SRAM at the
# east end of the south edge, mirrored so that its pins face the east strip, and its east SQ bank
# mirrored to face the strip too, as in the compact derivative. The pool of the other outlines is
# four 256x64 banks in pairs; pool gives {master count orientations west to east}, and pool_channel
# the room kept between a single pool macro and the strip.
set outline_name [expr {[info exists ::env(FLOORPLAN)] && $::env(FLOORPLAN) ne "" ? $::env(FLOORPLAN) : "full"}]
set outline_settings {
    full {
        sites 4099 rows 547 strip_width 40.0 sq_setback 0.0 sq_east_orient R0 context_gap 0.0 place_density 0.55
        utilization {0.50 0.60} band_min 40.0
        tree_max_skew 25 wide_gate {} wide_gate_registers 0
        pool {fakeram_256x64 4 {MY R0 MY R0}} pool_channel 0.0 strip_keepout 0.0
    }
    compact {
        sites 3547 rows 473 strip_width 32.0 sq_setback 8.0 sq_east_orient MY context_gap 12.0 place_density 0.85
        utilization {0.68 0.76} band_min 38.0
        tree_max_skew 30 wide_gate ICGx8DC_ASAP7_75t_L wide_gate_registers 64
        pool {fakeram_256x64 4 {MY R0 MY R0}} pool_channel 0.0 strip_keepout 0.0
    }
    prp256 {
        sites 4099 rows 547 strip_width 40.0 sq_setback 0.0 sq_east_orient MY context_gap 8.4 place_density 0.55
        utilization {0.50 0.60} band_min 15.0
        tree_max_skew 25 wide_gate {} wide_gate_registers 0
        pool {fakeram7_256x256 1 MY} pool_channel 0.0 strip_keepout 0.0
    }
}
if {![dict exists $outline_settings $outline_name]} { error "unknown floorplan $outline_name" }
set outline [dict get $outline_settings $outline_name]
# A floorplan trial runs in a folder of its own (FLOW=...) with some settings changed by
# FLOORPLAN_TRIAL, a list of setting and value pairs. The trials are recorded with the setting
# they changed; the released layouts use the table above alone.
if {[info exists ::env(FLOORPLAN_TRIAL)] && $::env(FLOORPLAN_TRIAL) ne ""} {
    foreach {key value} $::env(FLOORPLAN_TRIAL) {
        if {![dict exists $outline $key]} { error "unknown floorplan setting $key" }
        dict set outline $key $value
    }
}
