# sa_top functional mode

# Clocks
create_clock -name clk -period 7.2 [get_ports clk]
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Scan shift and the reset bypass of the synchronizers are off in this mode.
# The array's bypass selects stay free.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# Stream ports on clk
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$compute -max 3.2 $stream_inputs
set_input_delay {*}$compute -min 0.0 $stream_inputs
set_output_delay {*}$compute -max 3.2 $stream_outputs
set_output_delay {*}$compute -min 0.0 $stream_outputs

# Interrupt on clk
set_output_delay {*}$compute -max 3.6 [get_ports irq]
set_output_delay {*}$compute -min 0.0 [get_ports irq]

# Register port on cfg_clk
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$config -max 9.0 $register_inputs
set_input_delay {*}$config -min 0.0 $register_inputs
set_output_delay {*}$config -max 9.0 $register_outputs
set_output_delay {*}$config -min 0.0 $register_outputs

# Crossings between clk and cfg_clk
# The clocks are asynchronous. Request and acknowledge pass two-stage
# synchronizers, and address, data and write enable are held stable until the
# synchronized request edge copies them, so one compute period bounds every
# crossing path. Hold has no meaning across asynchronous clocks.
set_max_delay 7.2 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 7.2 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Reset ports
# rst_n and cfg_rst_n are asynchronous. They assert the reset synchronizers
# directly and are released through two stages, so only their spread across
# the die is bounded, to one compute period.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock cfg_clk [get_ports cfg_rst_n]
set_max_delay 7.2 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Scan ports
# scan_in and scan_out carry data only while scan_en is high, which the shift
# mode times. Here scan_en is held low, so the ports get the stream ports'
# budget, on the clock of their chain: the last flop of the configuration-
# clock chain also drives a register-port output, and a scan_out on clk would
# make a crossing of that path.
set config_registers {}
foreach register [all_registers -clock cfg_clk -cells] {
    lappend config_registers [get_full_name $register]
}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    set reference $compute
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
        if {[get_full_name [$pin instance]] in $config_registers} {
            set reference $config
        }
    }
    if {[get_property $port direction] eq "input"} {
        set_input_delay {*}$reference -max 3.2 $port
        set_input_delay {*}$reference -min 0.0 $port
    } else {
        set_output_delay {*}$reference -max 3.2 $port
        set_output_delay {*}$reference -min 0.0 $port
    }
}
