# ==============================================================
#  merge_top.func.sdc
#  Top constraints, functional mode (ps, fF)
# ==============================================================

# --------------------------------------------------------------
#  Core clock
# --------------------------------------------------------------
create_clock -name clk -period 714 [get_ports clk]

# --------------------------------------------------------------
#  Register clock
# --------------------------------------------------------------
set divider_out [get_pins u_divider.u_gate.u_icg/GCLK]

# The divider's clock gate passes every second edge of clk, so clk_reg is high
# for the first half of every second core cycle: edges 1, 2 and 5 of clk.
create_generated_clock -name clk_reg -source [get_ports clk] -edges {1 2 5} $divider_out

# The AXI4-Lite master runs on the forwarded copy, so its budgets count from this port
create_generated_clock -name clk_reg_out -source $divider_out -divide_by 1 [get_ports clk_reg_out]

set_clock_uncertainty -setup 25 [get_clocks {clk clk_reg clk_reg_out}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_reg clk_reg_out}]

# --------------------------------------------------------------
#  Mode
# --------------------------------------------------------------
# Functional mode: the scan multiplexers select D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------
#  On-chip variation
# --------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# --------------------------------------------------------------
#  Channel ports
# --------------------------------------------------------------
set channel_inputs [get_ports {
    ch*_rd_req_ready
    ch*_rd_rsp_valid ch*_rd_rsp_data* ch*_rd_rsp_tag* ch*_rd_rsp_beat
    ch*_wr_req_ready
    ch*_wr_rsp_valid ch*_wr_rsp_tag*
}]
set channel_outputs [get_ports {
    ch*_rd_req_valid ch*_rd_req_addr* ch*_rd_req_tag*
    ch*_rd_rsp_ready
    ch*_wr_req_valid ch*_wr_req_addr* ch*_wr_req_last ch*_wr_req_data* ch*_wr_req_tag*
    ch*_wr_rsp_ready
}]

set_load 4 $channel_outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $channel_inputs

# --------------------------------------------------------------
#  AXI4-Lite ports
# --------------------------------------------------------------
set axi_inputs [get_ports {
    axi_aresetn
    axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready
    axi_arvalid axi_araddr* axi_rready
}]
set axi_outputs [get_ports {
    axi_awready axi_wready axi_bvalid axi_bresp*
    axi_arready axi_rvalid axi_rdata* axi_rresp*
    axi_irq
}]

set_load 4 $axi_outputs
set_load 4 [get_ports clk_reg_out]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $axi_inputs

# --------------------------------------------------------------
#  Reset and scan ports
# --------------------------------------------------------------
set core_inputs  [get_ports {rst_n scan_in*}]
set core_outputs [get_ports scan_out*]

set_load 4 $core_outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $core_inputs

# --------------------------------------------------------------
#  Port budgets
# --------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set master [at_mean_arrival clk_reg_out]

set_input_delay  {*}$core -max 290 $channel_inputs
set_input_delay  {*}$core -min 0   $channel_inputs
set_output_delay {*}$core -max 290 $channel_outputs
set_output_delay {*}$core -min 0   $channel_outputs

set_input_delay  {*}$master -max 780 $axi_inputs
set_input_delay  {*}$master -min 0   $axi_inputs
set_output_delay {*}$master -max 780 $axi_outputs
set_output_delay {*}$master -min 0   $axi_outputs

# The reset and the tester's pins are given the channel ports' budget in this mode
set_input_delay  {*}$core -max 290 $core_inputs
set_input_delay  {*}$core -min 0   $core_inputs
set_output_delay {*}$core -max 290 $core_outputs
set_output_delay {*}$core -min 0   $core_outputs
