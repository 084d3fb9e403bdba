# sa_tile, functional mode

# Compute clock
create_clock -name clk -period 7.2 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Boundary drive and load, as the top presents them
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# scan_en and test_mode stay free here, so that the flow also times and
# repairs the shift paths. The shift mode holds them at 1.

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Neighbour hops
# A hop is one cycle from a register in one tile, through its pin, a channel of
# at most 30 um and the next tile's pin, into a register (through the bypass
# multiplexer for activations). With 0.22 ns of uncertainty, 0.3 ns of skew
# between tiles and 0.05 ns in the channel, the input and output budgets must
# add up to 7.2 - 0.22 + 0.3 + 0.05 = 7.33 ns. We split them evenly, which
# leaves 3.28 ns inside each tile. For hold, a sending tile keeps 0.2 ns
# (output -min -0.15 plus 0.05 of uncertainty), so the receiver can count on
# -0.1 ns after 0.3 ns of skew.
set hop_inputs [get_ports {act_in[*] act_skip_in[*] wgt_in[*] wgt_ctl_in[*] sum_in[*]}]
set hop_outputs [get_ports {act_out[*] act_skip_out[*] wgt_out[*] wgt_ctl_out[*] sum_out[*]}]
set_input_delay {*}$outside -max 3.7 $hop_inputs
set_input_delay {*}$outside -min -0.1 $hop_inputs
set_output_delay {*}$outside -max 3.7 $hop_outputs
set_output_delay {*}$outside -min -0.15 $hop_outputs

# Column controls and reset
# drain_shift, col_bypass, col_enable and rst_n come from registers of the top.
# On the placed top they reach the tile pins in at most 2.3 ns (the first
# placed top had 1.94 ns of slack against 4.2), so the outside gets 3.0 ns.
# Inside, 3.98 ns remain for the buffer tree to up to 192 loads and, for
# col_enable, for the clock gate, whose clock arrives ahead of the mean.
set column_controls [get_ports {drain_shift[*] col_bypass[*] col_enable[*] rst_n}]
set_input_delay {*}$outside -max 3.0 $column_controls
set_input_delay {*}$outside -min -0.1 $column_controls

# Scan
# scan_en reaches every scan flop and clock gate, like a column control. The
# chain ports hop between neighbours like the data.
set scan_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 4.2 $scan_controls
set_input_delay {*}$outside -min -0.1 $scan_controls
set_input_delay {*}$outside -max 3.7 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -0.1 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3.7 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -0.15 [get_ports {scan_out[*]}]
