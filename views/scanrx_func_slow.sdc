# ==============================================================================
# scanrx_func_slow.sdc
# Hand-off functional constraints of scanrx, slow corner
# ==============================================================================
# Written by flow/scripts/handoff_sdc.tcl from flow/constraints/scanrx_func.sdc
# and the final database. Valid at the slow corner (1.08 V, 125 C) only.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period  8.695 [get_ports clk_core]
create_clock -name clk_apb  -period 20.000 [get_ports clk_apb]

set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -setup 0.600 [get_clocks clk_apb]
set_clock_uncertainty -hold  0.050 [get_clocks {clk_core clk_apb}]

set_propagated_clock [get_clocks {clk_core clk_apb}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan enable is low in functional mode: flops take D and clock gates follow
# their functional enable.
set_case_analysis 0 [get_ports scan_en]

# Test mode is low in functional mode, so the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Outside delays are plain values against the clock ports. Each holds the
# budget plus the clock arrival at the register that the source constraints
# take as reference, late for -max and early for -min, at this corner:
#   clk_core  2.008  1.816 ns  u_line_buffer.u_slot0.expected_line[13]$_DFF_P_/CLK
#   clk_apb   1.057  0.956 ns  u_apb_slave.hold_addr[3]$_DFFE_PP_/CLK

# West edge, ADC front end
set_input_delay  -clock clk_core -max   7.658 [get_ports {adc_valid adc_sos adc_sos_time* adc_fsc* adc_halo* adc_fl1* adc_fl2*}]
set_input_delay  -clock clk_core -min   1.816 [get_ports {adc_valid adc_sos adc_sos_time* adc_fsc* adc_halo* adc_fl1* adc_fl2*}]
set_output_delay -clock clk_core -max   3.642 [get_ports adc_facet*]
set_output_delay -clock clk_core -min  -1.816 [get_ports adc_facet*]

# East edge, feature pixels
set_output_delay -clock clk_core -max   1.892 [get_ports {feat_valid feat_data*}]
set_output_delay -clock clk_core -min  -1.816 [get_ports {feat_valid feat_data*}]

# North edge, APB
set_input_delay  -clock clk_apb  -max  11.057 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay  -clock clk_apb  -min   0.956 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay -clock clk_apb  -max   8.943 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay -clock clk_apb  -min  -0.956 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# South edge, scan chains 0 to 7 on clk_core and chain 8 on clk_apb. The timer
# keeps the scan data checks of the kit's flops with scan_en = 0, so the scan
# ports are timed here too, with half a functional period outside.
set_input_delay  -clock clk_core -max   6.358 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  -clock clk_core -min   1.816 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay -clock clk_core -max   2.342 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay -clock clk_core -min  -1.816 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  -clock clk_apb  -max  11.057 [get_ports {scan_in[8]}]
set_input_delay  -clock clk_apb  -min   0.956 [get_ports {scan_in[8]}]
set_output_delay -clock clk_apb  -max   8.943 [get_ports {scan_out[8]}]
set_output_delay -clock clk_apb  -min  -0.956 [get_ports {scan_out[8]}]

# ------------------------------------------------------------------------------
# Crossings between clk_core and clk_apb
# ------------------------------------------------------------------------------

# Toggle requests and acknowledges (three-flop synchronizers) cross here with
# the held address, data and response words that they qualify. A held word
# must settle before its toggle leaves the synchronizer, so every crossing is
# bounded at 8.0 ns without latency, below the 8.695 ns clk_core period.
set_max_delay 8.000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_max_delay 8.000 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]

# The clocks have no phase relation, so a hold check across them means
# nothing. The bound above stays in force.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# The pin resets are asynchronous. Each reaches its own reset synchronizer and,
# raw, the two-flop synchronizer that carries it into the other domain. Their
# wires get the crossing bound of 8.0 ns.
set_max_delay 8.000 -ignore_clock_latency -from [get_ports {rst_core_n rst_apb_n}]

# No clock launches the pin resets, so they have no hold check. The bound above
# stays in force.
set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}]
