source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
load_stage 7_cts both

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* ICG*}
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]

# LAYER ADJUSTMENTS
# M2 gives up half its room to pin access under the rails. With 0.25 on every other layer, 28 gcell
# edges overflowed, all of them horizontal and most on M6, in the column at the west edge of the
# east SQ bank (x = 147.1 to 148.2 um), where the bank's 520 M4 pins leave into the channel and
# the wires over the bank can only pass on M6. M4 and M6 are a third full elsewhere, so they keep
# 90% of their room. That left one vertical M3 edge over by a track at the south mouth of the same
# channel, and M3 is a quarter full, so it keeps 90%.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.25

# GLOBAL ROUTE
# The router writes a congestion report only where an edge is over, so the last run's are removed.
file delete $flow_dir/8_1_congestion.rpt $flow_dir/8_1_congestion_repaired.rpt
global_route -congestion_iterations 100 -congestion_report_file $flow_dir/8_1_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5
# Extraction moved a scan path between two leaves of the tree by 4 ps against these estimates, so
# the hold margin here is three times that of the tree stage. The last few ps come from a repair on
# the extracted routes, which costs far fewer buffers than a wider margin here (20 ps took 3,200).
repair_timing -hold -hold_margin 12 -setup_margin 0 {*}$::hold_repair_options

# The repaired cells are legalized and the whole design is routed again. The incremental route
# left one edge over capacity next to the east SQ bank, which a full route with its congestion
# iterations clears in about a second.
detailed_placement
global_route -congestion_iterations 100 -congestion_report_file $flow_dir/8_1_congestion_repaired.rpt
check_placement

# REPORTS
estimate_parasitics -global_routing
check_endpoints
check_supplies
report_design_area
foreach clock {core_clk pcie_clk} {
    report_checks -path_group $clock -group_path_count 3 -fields {fanout} -digits 1 > $flow_dir/8_1_timing_$clock.rpt
    report_checks -path_group $clock -path_delay min -group_path_count 3 -digits 1 >> $flow_dir/8_1_timing_$clock.rpt
}
write_summary 8_1_global_route

save_stage 8_1_global_route
