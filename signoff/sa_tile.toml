include = "signoff/sa_tile.limits.toml"
design = "designs/sa_tile.json"

# The flow's results; -D results=FOLDER judges a copy
[vars]
results = "build/sa_tile/results/ihp-sg13g2/sa_tile/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/sa_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/sa_tile.shift.sdc"]

# Port budgets of the tile, derived from the top's hops (see the tile's
# functional SDC): the tile's share is not a locked limit.
[[timing.port]]
name = ["act_*", "wgt_*", "sum_*", "scan_in*", "scan_out*"]
input_ns = [-0.1, 3.7]
output_ns = [-0.15, 3.7]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["drain_shift*", "col_bypass*", "col_enable*", "rst_n"]
input_ns = [-0.1, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["scan_en", "test_mode"]
input_ns = [-0.1, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# The tile's bench is the top's, whose buffers are these macros
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan chains are stitched in the layout flow: the RTL's scan_out is tied low
# and scan_in unread until then
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# test_mode belongs to the scan interface of every level; the tile has no
# reset synchronizer or other test logic for it to select
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile's scan interface carries test_mode, which only the top's reset synchronizers use"
