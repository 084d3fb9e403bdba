include = "signoff/sa_top.limits.toml"
design = "designs/sa_top.json"
patience = 4

[files]
synth = "build/sa_top/results/ihp-sg13g2/sa_top/base/1_2_yosys.v"
odb = "build/sa_top/results/ihp-sg13g2/sa_top/base/6_final.odb"
gds = "build/sa_top/results/ihp-sg13g2/sa_top/base/6_final.gds"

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
gds = "build/sa_tile/results/ihp-sg13g2/sa_tile/base/6_final.gds"
lib = { slow = "build/sa_tile/views/sa_tile_slow.lib", typical = "build/sa_tile/views/sa_tile_typ.lib", fast = "build/sa_tile/views/sa_tile_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
reason = "asynchronous resets, released through sa_reset_sync"
