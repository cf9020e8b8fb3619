source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
load_stage 8_3_route_repair both

# FILL
# Plain fillers only, in both flavours: decaps placed after routing can break spacing to the wires
# above them.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement

# Every row must be full. All standard cells are one row high and the rows stop short of the
# macros, so the row width left over by the cells is the empty width.
set block [ord::get_db_block]
set row_width 0
foreach row [$block getRows] {
    set box [$row getBBox]
    incr row_width [expr {[$box xMax] - [$box xMin]}]
}
set cell_width 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { incr cell_width [[$inst getMaster] getWidth] }
}
if {$cell_width != $row_width} {
    error "rows not filled: [expr {($row_width - $cell_width) / 54}] sites empty"
}
check_supplies
check_names

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
save_stage 9_final
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} $flow_dir/9_final.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $flow_dir/9_final.spef
foreach corner [dict keys $corner_folders] { read_spef -corner $corner $flow_dir/9_final.spef }
check_endpoints
report_clock_skew -setup > $flow_dir/9_final_skew.rpt
report_clock_skew -hold >> $flow_dir/9_final_skew.rpt
foreach clock {core_clk pcie_clk} {
    report_checks -path_group $clock -group_path_count 3 -fields {fanout} -digits 1 > $flow_dir/9_timing_$clock.rpt
    report_checks -path_group $clock -path_delay min -group_path_count 3 -digits 1 >> $flow_dir/9_timing_$clock.rpt
}
write_summary 9_final
