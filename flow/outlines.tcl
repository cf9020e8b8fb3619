# OUTLINES
# The 900 MHz and 1 GHz grades share the full outline. The compact derivative has the same logic in a
# core sized for 70% starting utilization, so its east strip is narrower, its context SRAM stands a
# corridor west of the PRP row, and the SQ row stands back from the strip with its east bank facing
# it, for the SQ egress storage. Placement packs the cells closer, and the core_clk tree has wider
# clock gates and a looser skew bound.
set outline_name [expr {[info exists ::env(FLOORPLAN)] && $::env(FLOORPLAN) ne "" ? $::env(FLOORPLAN) : "full"}]
set outline_settings {
    full {
        sites 4099 rows 547 strip_width 40.0 sq_setback 0.0 sq_east_orient R0 context_gap 0.0 place_density 0.55
        utilization {0.50 0.60} band_min 40.0
        tree_max_skew 25 wide_gate {} wide_gate_registers 0
    }
    compact {
        sites 3547 rows 473 strip_width 32.0 sq_setback 8.0 sq_east_orient MY context_gap 12.0 place_density 0.85
        utilization {0.68 0.76} band_min 38.0
        tree_max_skew 30 wide_gate ICGx8DC_ASAP7_75t_L wide_gate_registers 64
    }
}
if {![dict exists $outline_settings $outline_name]} { error "unknown floorplan $outline_name" }
set outline [dict get $outline_settings $outline_name]
