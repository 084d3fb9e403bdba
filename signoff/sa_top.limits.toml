# Yasawa-SA systolic array, top level, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Compute and configuration clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.2
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

# Both clock pins carry the 25 MHz shift clock in scan shift
[[timing.clock]]
name = ["clk", "cfg_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Stream ports, functional mode
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# Interrupt, functional mode
[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 3.6]

# Register port on the configuration clock, functional mode
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Every port in scan shift, at 40% of the 40 ns shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drive and load of every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sustained array throughput in the workload run
[[goal]]
figure = "bench_macs_per_cycle"
min = 128
