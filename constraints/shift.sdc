# Units are ps and fF, as in the ASAP7 libraries.
source /opt/signoff/sdc.tcl

# CORE PERIOD
# The crossings keep the functional bound of one core period: 1111 ps in the 900 MHz grade. A
# faster grade's own file sets the period and then reads this one.
if {![info exists core_period_ps]} { set core_period_ps 1111 }

# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name pcie_clk -period 10000 [get_ports pcie_clk]

set_clock_uncertainty -setup 300 [get_clocks {core_clk pcie_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk pcie_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode holds the scan enable high, so every scan flop takes SI and every clock gate
# passes the clock.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views have a typical corner only, so their delays get twice the margin of the cells.
set sram_cells [get_lib_cells {*/fakeram*}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CORE_CLK PORTS
# Every port gets 30% of the 10 ns shift period. Chains 0 to 13 belong to core_clk.
set core_outside [at_mean_arrival core_clk]

set core_in [get_ports {desc_tdata[*] desc_tuser[*] desc_tlast desc_tvalid noc_credit
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_out [get_ports {desc_tready noc_flit[*] noc_kind[*] noc_valid
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core_outside -max 3000 $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max 3000 $core_out
set_output_delay {*}$core_outside -min 0 $core_out

# PCIE_CLK PORTS
# Chains 14 and 15 belong to pcie_clk.
set pcie_outside [at_mean_arrival pcie_clk]

set pcie_in [get_ports {sqe_tready prp_araddr[*] prp_arlen[*] prp_arsize[*] prp_arburst[*]
    prp_arid[*] prp_arvalid prp_rready cqe_tdata[*] cqe_tvalid scan_in[14] scan_in[15]}]
set pcie_out [get_ports {sqe_tdata[*] sqe_tuser[*] sqe_tlast sqe_tvalid prp_arready prp_rdata[*]
    prp_rresp[*] prp_rlast prp_rid[*] prp_rvalid cqe_tready scan_out[14] scan_out[15]}]
set_input_delay {*}$pcie_outside -max 3000 $pcie_in
set_input_delay {*}$pcie_outside -min 0 $pcie_in
set_output_delay {*}$pcie_outside -max 3000 $pcie_out
set_output_delay {*}$pcie_outside -min 0 $pcie_out

# CLOCK CROSSINGS
# The two clocks come from separate pins and stay asynchronous in shift. No chain crosses
# between them, so the functional crossings keep their bound of one core period and have no
# hold check.
set_max_delay $core_period_ps -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pcie_clk]
set_max_delay $core_period_ps -ignore_clock_latency -from [get_clocks pcie_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pcie_clk]
set_false_path -hold -from [get_clocks pcie_clk] -to [get_clocks core_clk]

# RESETS
# The resets are asserted asynchronously and released through a synchronizer in their own
# domain, so their pin paths are bounded to one core period and have no hold check.
set_max_delay $core_period_ps -ignore_clock_latency -from [get_ports {core_rst_n pcie_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n pcie_rst_n}]
