# Units are ps and fF, as in the ASAP7 libraries.
source [file dirname [info script]]/func.sdc

# SCAN ENABLE
# The layout is timed with scan_en free, so that one repair covers the functional paths and the
# shift paths alike. The enable is constant in both signed-off modes, so its own tree is bounded
# to one core period and has no hold check.
unset_case_analysis [get_ports scan_en]
set_max_delay $core_period_ps -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# SCAN PORTS
# Hold on the scan ports is checked as in shift mode, against the clock of each chain. Setup keeps
# the functional bound of one core period, which is tighter than the shift budget.
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
unset_path_exceptions -hold -to [get_ports {scan_out[*]}]

set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_output_delay {*}$core_outside -min 0 $scan_core_out

set scan_pcie_in [get_ports {scan_in[14] scan_in[15]}]
set_output_delay {*}$pcie_outside -min 0 [get_ports {scan_out[14] scan_out[15]}]

# PORT HOLD MARGIN
# Sign-off measures every port budget from the clock arrival of its own extraction, which can lie a
# few ps earlier than the layout's. Each input is taken 10 ps early at its minimum, so that hold
# repair leaves that much room on the port paths.
set input_hold_margin 10
foreach ports [list $desc_in [get_ports noc_credit] $scan_core_in] {
    set_input_delay {*}$core_outside -min -$input_hold_margin $ports
}
foreach ports [list $prp_in $cqe_in [get_ports sqe_tready] $scan_pcie_in] {
    set_input_delay {*}$pcie_outside -min -$input_hold_margin $ports
}
