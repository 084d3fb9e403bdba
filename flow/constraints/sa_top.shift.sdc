# sa_top scan shift mode

# Clocks
# Both clock pins carry a 25 MHz shift clock.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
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

# Crossings between clk and cfg_clk
# Every scan chain lies in one clock domain (15 on clk, 1 on cfg_clk; the
# floorplan check walks each chain and names its clock), so no shift data
# passes between the two clocks. The paths between them are the register
# bridge's request, acknowledge and held buses, which the functional mode
# bounds; in shift their captures are not part of any chain. Setup stays
# timed; hold is not checked across the two clocks, as in the functional mode.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Test controls
# Shift with the reset synchronizers bypassed, so that rst_n and cfg_rst_n
# reach every register from the pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# Scan ports take the clock of the registers they reach, which is clk until
# the chains are stitched.
set config_registers {}
foreach register [all_registers -clock cfg_clk -cells] {
    lappend config_registers [get_full_name $register]
}

proc scan_reference {port} {
    global compute config config_registers
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
        if {[get_full_name [$pin instance]] in $config_registers} {
            return $config
        }
    }
    return $compute
}

# Compute-clock ports
set compute_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast m_axis_tready rst_n \
    scan_en test_mode}]
set compute_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast irq}]
set_input_delay {*}$compute -max 16.0 $compute_inputs
set_input_delay {*}$compute -min 0.0 $compute_inputs
set_output_delay {*}$compute -max 16.0 $compute_outputs
set_output_delay {*}$compute -min 0.0 $compute_outputs

# Configuration-clock ports
set config_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] cfg_rst_n}]
set config_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$config -max 16.0 $config_inputs
set_input_delay {*}$config -min 0.0 $config_inputs
set_output_delay {*}$config -max 16.0 $config_outputs
set_output_delay {*}$config -min 0.0 $config_outputs

# Scan ports
foreach port [get_ports {scan_in[*]}] {
    set reference [scan_reference $port]
    set_input_delay {*}$reference -max 16.0 $port
    set_input_delay {*}$reference -min 0.0 $port
}
foreach port [get_ports {scan_out[*]}] {
    set reference [scan_reference $port]
    set_output_delay {*}$reference -max 16.0 $port
    set_output_delay {*}$reference -min 0.0 $port
}
