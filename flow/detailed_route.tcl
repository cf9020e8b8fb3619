source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
load_stage 8_1_global_route both

set_routing_layers -signal M2-M7 -clock M4-M7

# DETAILED ROUTE
detailed_route -output_drc $flow_dir/8_2_drc.rpt -droute_end_iter 64 -verbose 1

# REPORTS
check_supplies
save_stage 8_2_detailed_route
