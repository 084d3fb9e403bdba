include = "signoff/sa_top.limits.toml"
design = "designs/sa_top.json"
patience = 4

# The flow's results; -D results=FOLDER judges a copy
[vars]
results = "build/sa_top/results/ihp-sg13g2/sa_top/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/sa_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/sa_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "sa_tile"
lef = "build/sa_tile/views/sa_tile.lef"
gds = "build/sa_tile/views/sa_tile.gds"
lib = { slow = "build/sa_tile/views/sa_tile_slow.lib", typical = "build/sa_tile/views/sa_tile_typ.lib", fast = "build/sa_tile/views/sa_tile_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
reason = "asynchronous resets, released through sa_reset_sync"

# Scan chains are stitched in the layout flow: the RTL's scan_out is tied low
# and scan_in unread until then
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# Scan ports in the functional mode, where scan_en is held low and they carry
# nothing: the stream ports' budget, on the clock of their chain
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# Self-test outcomes of a faulty array
# A healthy RTL array never disagrees with itself, and the bench cannot force a fault
# from the ports. The stuck-column regression forces these cases inside the array.
[[coverage.exclude]]
module = "sa_selftest"
text = ["if (!act_ok) begin", "end else if (!majority_q) begin", "if (no_majority_q || failed_count >= 4'd2) begin",
        "end else if (run_q == 3'd3 && !check_prior_q && act_marked_q[check_col_q] && check_col_q != 4'd0) begin"]
reason = "reached only with a faulty column: the activation path, no majority, two failed columns and the retry of the check run"

# Register bridge between cfg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_reg_bridge.cross_req", "u_host.u_regs.cross_ack"]
reason = "request and acknowledge toggles of the register bridge, each through a two-stage sa_sync"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_reg_bridge.cross_addr", "u_host.u_reg_bridge.cross_data", "u_host.u_reg_bridge.cross_we"]
reason = "held by the bridge from before the request toggles until the acknowledge returns; the compute side copies them on the synchronized request edge"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_regs.cross_rdata"]
reason = "held by the register block from before the acknowledge toggles; the bridge copies it on the synchronized acknowledge edge"
