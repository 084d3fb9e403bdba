# sa_top, constraints of the implementation flow

# The functional mode with scan_en and test_mode left free, so that the flow
# buffers their nets (about 6,400 scan flops and clock gates) and repairs hold
# on the shift paths too. Sign-off holds them in each mode's own SDC.
source $::env(SA_TOP_FUNC_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]

# Both controls are static in every sign-off mode, so their trees only need
# to settle within a compute period: the tester drives them at the clock edge.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$compute -max 0.0 $test_controls
set_input_delay {*}$compute -min 0.0 $test_controls
