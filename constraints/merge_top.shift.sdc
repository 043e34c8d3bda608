# ==============================================================
#  merge_top.shift.sdc
#  Top constraints, scan shift mode (ps, fF)
# ==============================================================

# --------------------------------------------------------------
#  Scan clock
# --------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]

# --------------------------------------------------------------
#  Register clock
# --------------------------------------------------------------
# With scan_en high the divider's clock gate passes every edge of clk, so the
# register domain shifts at the scan clock.
create_generated_clock -name clk_reg -source [get_ports clk] -divide_by 1 [get_pins u_divider.u_gate.u_icg/GCLK]

set_clock_uncertainty -setup 25 [get_clocks {clk clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_reg}]

# --------------------------------------------------------------
#  Mode
# --------------------------------------------------------------
# Shift mode: every scan flop takes SI and every clock gate passes the clock
set_case_analysis 1 [get_ports scan_en]

# --------------------------------------------------------------
#  On-chip variation
# --------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# --------------------------------------------------------------
#  Port environment
# --------------------------------------------------------------
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set inputs [get_ports {
    rst_n
    ch*_rd_req_ready ch*_rd_rsp_valid ch*_rd_rsp_data* ch*_rd_rsp_tag* ch*_rd_rsp_beat
    ch*_wr_req_ready ch*_wr_rsp_valid ch*_wr_rsp_tag*
}]
set outputs [get_ports {
    clk_reg_out
    ch*_rd_req_valid ch*_rd_req_addr* ch*_rd_req_tag* ch*_rd_rsp_ready
    ch*_wr_req_valid ch*_wr_req_addr* ch*_wr_req_last ch*_wr_req_data* ch*_wr_req_tag* ch*_wr_rsp_ready
}]
set axi_inputs [get_ports {
    axi_aresetn axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready
    axi_arvalid axi_araddr* axi_rready
}]
set axi_outputs [get_ports {
    axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp* axi_irq
}]

set_load 4 $outputs
set_load 4 $axi_outputs
set_load 4 $scan_outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $axi_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $scan_inputs

# --------------------------------------------------------------
#  Port budgets
# --------------------------------------------------------------
# The tester drives scan_in and samples scan_out with 4 ns each side of the
# chains, and the functional ports hold still while the chains shift.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 4000 $scan_inputs
set_input_delay  {*}$outside -min 0    $scan_inputs
set_output_delay {*}$outside -max 4000 $scan_outputs
set_output_delay {*}$outside -min 0    $scan_outputs

set_input_delay  {*}$outside -max 4000 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0    $outputs

# The AXI4-Lite pins belong to the register domain, whose clock arrives
# through the divider's gate later than the core clock's registers, so they
# count from that domain's own mean arrival
set register [at_mean_arrival clk_reg]

set_input_delay  {*}$register -max 4000 $axi_inputs
set_input_delay  {*}$register -min 0    $axi_inputs
set_output_delay {*}$register -max 4000 $axi_outputs
set_output_delay {*}$register -min 0    $axi_outputs
