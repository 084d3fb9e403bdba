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

# The RTL wires the tiles' scan segments between scan_in and scan_out, and
# the layout flow stitches the top's own flops in after the last segment of a
# chain, or between the ports of a chain without tiles
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops join the scan chains after placement, behind the tile segments that the RTL wires"

# Scan ports in the functional mode, where scan_en is held low and they carry
# nothing: the stream ports' budget, on the clock of their chain
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# Fault bench: a column clock gate held off and stored activation words upset, through
# the kit cells and macros that keep their paths in the flattened netlist of the mutants.
# It counts for coverage and mutants, and not at a release.
[[extra_bench]]
top = "sa_fault_tb"
files = ["tb/sa_tb_pkg.sv", "tb/sa_fault_pkg.sv", "tb/sa_tb_env.sv", "tb/sa_gate_fault.sv", "tb/sa_sram_fault.sv",
         "tb/sa_fault_tb.sv"]
plusargs = ["+test=column +column=8", "+test=column +column=4", "+test=unrepairable +prior=2 +column=6",
            "+test=vector_ecc", "+test=saturation"]

# Self-test outcomes that no counted bench forces
# No majority needs five or more columns that disagree while the activations pass intact,
# and the retried check run needs a broken activation link, so that the rule marks the
# column east of the fault. A held-off column clock gives neither. The stuck-column
# regression forces the retry (its case 28) on the RTL, and no bench forces no majority.
[[coverage.exclude]]
module = "sa_selftest"
text = ["end else if (!majority_q) begin",
        "end else if (run_q == 3'd3 && !check_prior_q && act_marked_q[check_col_q] && check_col_q != 4'd0) begin"]
reason = "reached only with no majority or with a broken activation link, which the counted benches do not force"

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

# The kit's extra rules take over three hours on the top's die (top-route-3: 3.6 h
# of 3.9), and a release of over 10,000 cells leaves them out. The main rules
# run in full.
[decks]
extra_rules = false
