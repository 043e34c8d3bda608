# ==============================================================
#  merge_engine.shift.sdc
#  Partition constraints, scan shift mode (ps, fF)
# ==============================================================

# --------------------------------------------------------------
#  Scan clock
# --------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# The SRAM views are typical only, so they carry twice the derate of the cells
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# --------------------------------------------------------------
#  Port environment
# --------------------------------------------------------------
set inputs [get_ports {
    rst_n
    desc_valid desc_last desc_data*
    rd_req_ready rd_rsp_valid rd_rsp_data* rd_rsp_tag* rd_rsp_beat
    wr_req_ready wr_rsp_valid
    ctl_done_ready
    bist_start
}]
set scan_inputs [get_ports scan_in*]
set outputs [get_ports {
    desc_ready
    rd_req_valid rd_req_addr* rd_req_tag* rd_rsp_ready
    wr_req_valid wr_req_addr* wr_req_last wr_req_data* wr_rsp_ready
    ctl_done_valid ctl_done_tag* ctl_done_len* ctl_done_keys* ctl_busy
    bist_busy bist_done bist_pass bist_fail_macro*
}]
set scan_outputs [get_ports scan_out*]

set_load 4 $outputs
set_load 4 $scan_outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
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
