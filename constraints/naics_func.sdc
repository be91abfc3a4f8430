# ps and fF, as the ASAP7 Liberty
# main period: CLK_PERIOD from Tcl or the environment, 709.2 for B0
set clk_period 740.7
if {[info exists ::CLK_PERIOD]} {
  set clk_period $::CLK_PERIOD
} elseif {[info exists ::env(CLK_PERIOD)]} {
  set clk_period $::env(CLK_PERIOD)
}
set srv_period 1000.0

# main clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 22.2 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# serving-stream clock, asynchronous to clk
create_clock -name srv_clk -period $srv_period [get_ports srv_clk]
set_clock_uncertainty -setup 30.0 [get_clocks srv_clk]
set_clock_uncertainty -hold 8.0 [get_clocks srv_clk]

# the test clock multiplexer passes srv_clk to the serving domain
set_case_analysis 0 [get_ports scan_mode]
# scan shift off, so the lane clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# on-chip variation, and the margin for SRAMs timed from typical views only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set serving_outside [at_mean_arrival srv_clk]

# RE stream, west edge
set re_inputs [get_ports {re_tdata[*] re_tuser[*] re_tlast re_tvalid}]
set_input_delay {*}$outside -max [expr {0.45 * $clk_period}] $re_inputs
set_input_delay {*}$outside -min 0.0 $re_inputs
set_output_delay {*}$outside -max [expr {0.45 * $clk_period}] [get_ports re_tready]
set_output_delay {*}$outside -min 0.0 [get_ports re_tready]

# serving stream, north edge
set serving_inputs [get_ports {srv_tdata[*] srv_tlast srv_tvalid}]
set_input_delay {*}$serving_outside -max [expr {0.40 * $srv_period}] $serving_inputs
set_input_delay {*}$serving_outside -min 0.0 $serving_inputs
set_output_delay {*}$serving_outside -max [expr {0.40 * $srv_period}] [get_ports srv_tready]
set_output_delay {*}$serving_outside -min 0.0 [get_ports srv_tready]

# decision stream, east edge
set decision_outputs [get_ports {dec_tdata[*] dec_tlast dec_tvalid}]
set_input_delay {*}$outside -max [expr {0.65 * $clk_period}] [get_ports dec_tready]
set_input_delay {*}$outside -min 0.0 [get_ports dec_tready]
set_output_delay {*}$outside -max [expr {0.65 * $clk_period}] $decision_outputs
set_output_delay {*}$outside -min 0.0 $decision_outputs

# resets and test ports
# Scan chain 15 holds the serving domain's flip-flops alone, so its ports
# are on srv_clk; chains 0 to 14 are on clk.
set main_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set main_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set main_inputs [concat [get_ports {rst_n scan_mode scan_en}] $main_scan_in]
set_input_delay {*}$outside -max [expr {0.40 * $clk_period}] $main_inputs
set_input_delay {*}$outside -min 0.0 $main_inputs
set_output_delay {*}$outside -max [expr {0.40 * $clk_period}] $main_scan_out
set_output_delay {*}$outside -min 0.0 $main_scan_out
set serving_test [get_ports {srv_rst_n scan_in[15]}]
set_input_delay {*}$serving_outside -max [expr {0.40 * $srv_period}] $serving_test
set_input_delay {*}$serving_outside -min 0.0 $serving_test
set_output_delay {*}$serving_outside -max [expr {0.40 * $srv_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$serving_outside -min 0.0 [get_ports {scan_out[15]}]

# register crossings between clk and srv_clk
# Each is bounded by the main period, the shorter of the two, and has no
# hold check. Registers are found by path, whatever joins the levels.
proc registers {path} {
  get_cells -hierarchical -filter "full_name =~ $path" *
}

# Gray write pointer of the serving FIFO, into its two-flop synchronizer on clk
set_max_delay -ignore_clock_latency -from [registers u_srv_ingress?u_fifo?write_gray*] -to [get_clocks clk] $clk_period
# write pointer into clk is asynchronous: no hold check
set_false_path -hold -from [registers u_srv_ingress?u_fifo?write_gray*] -to [get_clocks clk]
# FIFO words are read on clk only once the synchronized write pointer shows
# them, so they are stable by then
set_max_delay -ignore_clock_latency -from [registers u_srv_ingress?u_fifo?memory*] -to [get_clocks clk] $clk_period
# FIFO words into clk are held while read: no hold check
set_false_path -hold -from [registers u_srv_ingress?u_fifo?memory*] -to [get_clocks clk]
# Gray read pointer of the serving FIFO, into its two-flop synchronizer on srv_clk
set_max_delay -ignore_clock_latency -from [registers u_srv_ingress?u_fifo?read_gray*] -to [get_clocks srv_clk] $clk_period
# read pointer into srv_clk is asynchronous: no hold check
set_false_path -hold -from [registers u_srv_ingress?u_fifo?read_gray*] -to [get_clocks srv_clk]
# main-domain busy flag, into its two-flop synchronizer on srv_clk
set_max_delay -ignore_clock_latency -from [registers u_srv_ingress?busy_source*] -to [get_clocks srv_clk] $clk_period
# busy flag into srv_clk is asynchronous: no hold check
set_false_path -hold -from [registers u_srv_ingress?busy_source*] -to [get_clocks srv_clk]

# raw resets into the other domain
# A reset is held for many cycles, so its path into the other domain's
# synchronizer gets two main periods. Its port delay counts from the mean
# clock arrival of its own domain, which this bound also takes in.
set reset_bound [expr {2.0 * $clk_period}]
# rst_n reaches srv_clk only at the first flip-flop of its synchronizer there
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks srv_clk] $reset_bound
# rst_n into the serving domain is asynchronous: no hold check
set_false_path -hold -from [get_ports rst_n] -to [get_clocks srv_clk]
# srv_rst_n reaches clk only at the first flip-flop of its synchronizer there
set_max_delay -ignore_clock_latency -from [get_ports srv_rst_n] -to [get_clocks clk] $reset_bound
# srv_rst_n into the main domain is asynchronous: no hold check
set_false_path -hold -from [get_ports srv_rst_n] -to [get_clocks clk]
