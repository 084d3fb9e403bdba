# sa_tile, scan shift mode

# Shift clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Shift mode holds the scan enable and test mode at their ports. This selects
# the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port budgets, from the mean clock arrival, as in the functional mode
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Neighbour hops
set hop_inputs [get_ports {act_in[*] act_skip_in[*] wgt_in[*] wgt_ctl_in[*] sum_in[*]}]
set hop_outputs [get_ports {act_out[*] act_skip_out[*] wgt_out[*] wgt_ctl_out[*] sum_out[*]}]
set_input_delay {*}$outside -max 3.7 $hop_inputs
set_input_delay {*}$outside -min -0.1 $hop_inputs
set_output_delay {*}$outside -max 3.7 $hop_outputs
set_output_delay {*}$outside -min -0.15 $hop_outputs

# Column controls and reset
set column_controls [get_ports {drain_shift[*] col_bypass[*] col_enable[*] rst_n}]
set_input_delay {*}$outside -max 4.2 $column_controls
set_input_delay {*}$outside -min -0.1 $column_controls

# Scan chains
# The chains run from tile to tile at the shift clock. The budgets are the
# functional hop's, so hold is judged against the same 0.3 ns of skew.
set_input_delay {*}$outside -max 3.7 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -0.1 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3.7 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -0.15 [get_ports {scan_out[*]}]
