# Units are ps and fF, as in the ASAP7 libraries.
source /opt/signoff/sdc.tcl

# CORE PERIOD
# The 900 MHz grade times core_clk at 1111 ps with 33.4 ps of setup uncertainty, which stays above
# 3% of the period after rounding. A faster grade's own file sets both and then reads this one.
if {![info exists core_period_ps]} { set core_period_ps 1111 }
if {![info exists core_setup_uncertainty_ps]} { set core_setup_uncertainty_ps 33.4 }

# CLOCKS
create_clock -name core_clk -period $core_period_ps [get_ports core_clk]
create_clock -name pcie_clk -period 2000 [get_ports pcie_clk]

set_clock_uncertainty -setup $core_setup_uncertainty_ps [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks pcie_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk pcie_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the scan enable low. This also keeps every clock gate's test enable off.
set_case_analysis 0 [get_ports scan_en]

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

# CORE_CLK PORTS, WEST EDGE
set core_outside [at_mean_arrival core_clk]

set desc_in [get_ports {desc_tdata[*] desc_tuser[*] desc_tlast desc_tvalid}]
set_input_delay {*}$core_outside -max 450 $desc_in
set_input_delay {*}$core_outside -min 0 $desc_in
set_output_delay {*}$core_outside -max 450 [get_ports desc_tready]
set_output_delay {*}$core_outside -min 0 [get_ports desc_tready]

set noc_out [get_ports {noc_flit[*] noc_kind[*] noc_valid}]
set_output_delay {*}$core_outside -max 500 $noc_out
set_output_delay {*}$core_outside -min 0 $noc_out
set_input_delay {*}$core_outside -max 500 [get_ports noc_credit]
set_input_delay {*}$core_outside -min 0 [get_ports noc_credit]

# PCIE_CLK PORTS, EAST EDGE
set pcie_outside [at_mean_arrival pcie_clk]

set sqe_out [get_ports {sqe_tdata[*] sqe_tuser[*] sqe_tlast sqe_tvalid}]
set_output_delay {*}$pcie_outside -max 1000 $sqe_out
set_output_delay {*}$pcie_outside -min 0 $sqe_out
set_input_delay {*}$pcie_outside -max 1000 [get_ports sqe_tready]
set_input_delay {*}$pcie_outside -min 0 [get_ports sqe_tready]

set prp_in [get_ports {prp_araddr[*] prp_arlen[*] prp_arsize[*] prp_arburst[*] prp_arid[*] prp_arvalid prp_rready}]
set prp_out [get_ports {prp_arready prp_rdata[*] prp_rresp[*] prp_rlast prp_rid[*] prp_rvalid}]
set_input_delay {*}$pcie_outside -max 1000 $prp_in
set_input_delay {*}$pcie_outside -min 0 $prp_in
set_output_delay {*}$pcie_outside -max 1000 $prp_out
set_output_delay {*}$pcie_outside -min 0 $prp_out

set cqe_in [get_ports {cqe_tdata[*] cqe_tvalid}]
set_input_delay {*}$pcie_outside -max 900 $cqe_in
set_input_delay {*}$pcie_outside -min 0 $cqe_in
set_output_delay {*}$pcie_outside -max 900 [get_ports cqe_tready]
set_output_delay {*}$pcie_outside -min 0 [get_ports cqe_tready]

# CLOCK CROSSINGS
# core_clk and pcie_clk are asynchronous. Every path between them ends in a two-flop
# synchronizer or in a FIFO word that is read only after its Gray pointer has been
# synchronized, so the path is bounded to one core period for skew and left without a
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

# SCAN PORTS
# The scan ports carry no data while scan_en is low, and the specification gives them a budget in
# shift mode only. The scan flops' SI checks do not depend on the enable, so these paths are bounded
# here like asynchronous pins, to one core period and without a hold check.
set_max_delay $core_period_ps -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay $core_period_ps -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
