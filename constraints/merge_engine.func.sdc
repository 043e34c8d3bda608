# ==============================================================
#  merge_engine.func.sdc
#  Partition constraints, functional mode (ps, fF)
# ==============================================================

# --------------------------------------------------------------
#  Core clock
# --------------------------------------------------------------
create_clock -name clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
    scan_in*
}]
set outputs [get_ports {
    desc_ready
    rd_req_valid rd_req_addr* rd_req_tag* rd_rsp_ready
    wr_req_valid wr_req_addr* wr_req_last wr_req_data* wr_rsp_ready
    ctl_done_valid ctl_done_tag* ctl_done_len* ctl_done_keys* ctl_busy
    bist_busy bist_done bist_pass bist_fail_macro*
    scan_out*
}]

set_load 4 $outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs

# --------------------------------------------------------------
#  Port budgets
# --------------------------------------------------------------
# Every port is registered inside the partition and at the other end in the
# top, so the period is shared: 400 ps outside, 314 ps for the wire to the pin
# register and its setup inside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 400 $inputs
set_input_delay  {*}$outside -min 0   $inputs
set_output_delay {*}$outside -max 400 $outputs
set_output_delay {*}$outside -min 0   $outputs
