# Yasawa-SA implementation flow

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
TOP_CORES ?= 8
PLATFORM := ihp-sg13g2
PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
BUILD := build
OPENROAD := openroad -exit -no_init -no_splash -threads $(NUM_CORES)
OPENROAD_TOP := openroad -exit -no_init -no_splash -threads $(TOP_CORES)

.PHONY: checks-view-vs-flat checks-view-vs-flat-demo drc-extra-top ci-flow tile-synth tile-floorplan tile-place tile-check tile-check-demo tile-picture tile-views \
        tile-cts tile-grt tile-route tile-final tile-gds tile-scan-demo top-scan-demo top-cts top-grt top-route top-final top-gds \
        top-synth top-floorplan top-place top-place-dp top-check top-check-demo top-picture top-timing tile-timing top-place-repair FORCE
FORCE:

ci-flow: tile-check

# Content stamps
# ORFS decides by file dates. Each stage here is gated instead by a hash of the
# contents of its inputs, tools included: the stamp is rewritten only when the
# hash changes, and the stage then runs ORFS's unconditional do- targets.
# Two makes may check one stamp at once (tests/signoff.sh runs the levels'
# sign-off side by side), so each writes its own temporary file, named by
# its shell's process id, and the stamp is replaced by a rename.
# $(1) stamp, $(2) input files
content_hash = mkdir -p $(dir $(1)) \
	&& sha256sum $(2) > $(1).new.$$$$ \
	&& { cmp -s $(1).new.$$$$ $(1) || mv $(1).new.$$$$ $(1); } \
	&& rm -f $(1).new.$$$$

$(BUILD)/tools.version: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { openroad -version; yosys -V; } > $$new 2>&1; \
		{ cmp -s $$new $@ || mv $$new $@; } && rm -f $$new

# Stage inputs of each block
# config.mk belongs to every stage, so any change of a setting reruns the block
# from synthesis.
sa_tile_synth := rtl/sa_tile.sv rtl/sa_pe.sv rtl/sa_clock_gate.sv \
	flow/constraints/sa_tile.func.sdc flow/sa_tile/config.mk
sa_tile_floorplan := flow/sa_tile/config.mk flow/sa_tile/setup.tcl flow/sa_tile/floorplan.tcl \
	flow/sa_tile/pdn.tcl flow/lib/flow.tcl flow/lib/scan_replace.tcl
sa_tile_place := flow/sa_tile/config.mk flow/sa_tile/place.tcl flow/lib/scan_stitch.tcl

# The tile enters the top as a black box, through the views below. Its LEF
# belongs to synthesis, because the synthesis database holds the masters.
sa_top_rtl = $(filter-out rtl/sa_tile.sv rtl/sa_pe.sv,$(wildcard rtl/*.sv))
sa_top_synth = $(sa_top_rtl) flow/constraints/sa_top.func.sdc flow/constraints/sa_top.flow.sdc flow/sa_top/config.mk \
	$(BUILD)/sa_tile/views/sa_tile_slow.lib $(BUILD)/sa_tile/views/sa_tile_fast.lib \
	$(BUILD)/sa_tile/views/sa_tile_typ.lib $(BUILD)/sa_tile/views/sa_tile.lef
sa_top_floorplan := flow/sa_top/config.mk flow/sa_top/floorplan.tcl flow/sa_top/pdn.tcl \
	flow/sa_top/tapcell.tcl flow/sa_top/tracks.tcl flow/lib/flow.tcl flow/lib/scan_replace.tcl \
	flow/sa_top/fastroute.tcl flow/lib/set_rc.tcl
sa_top_place := flow/sa_top/config.mk flow/sa_top/post_detail_place.tcl $(BUILD)/sa_tile/views/sa_tile_slow.lib \
	$(BUILD)/sa_tile/views/sa_tile_fast.lib $(BUILD)/sa_tile/views/sa_tile_typ.lib \
	flow/lib/scan_stitch.tcl flow/lib/tie_share.tcl flow/sa_top/post_global_place.tcl flow/sa_top/channel_pull.tcl flow/sa_top/column_map_place.tcl \
	$(BUILD)/sa_tile/views/sa_tile_scan_chains.txt

sa_tile_cts := flow/sa_tile/clock.tcl
sa_tile_route := flow/lib/pin_diodes.tcl
sa_tile_placed := 3_5_place_dp
sa_top_cts := flow/sa_top/clock.tcl flow/sa_top/post_cts.tcl flow/sa_top/clock_balance.tcl flow/lib/clock_cells.tcl flow/sa_top/clock_trunk.tcl
sa_top_route := flow/lib/pin_diodes.tcl flow/sa_top/sram_diodes.tcl flow/sa_top/fastroute.tcl flow/sa_top/route.mk flow/sa_top/pre_route.tcl \
	flow/sa_top/sram_regions.tcl flow/sa_top/route_layers.tcl flow/sa_top/pre_detail_route.tcl
sa_top_placed := 3_6_place_repair_timing

sa_tile_cores = $(NUM_CORES)
sa_top_cores = $(TOP_CORES)

# Layouts that a check run reads
# With LAYOUT_BUILT=1, as tests/signoff.sh sets it for its check lanes, a
# check reads the layouts that are there, and any flow stage that would run
# stops make instead: lanes that run side by side must not each rebuild a
# layout that the sign-off step left missing or out of date.
layout_guard = $(if $(LAYOUT_BUILT),$(error $@: a flow stage would run, and LAYOUT_BUILT=1 reads the layouts that are there))

# Flow through global placement
# $(1) design
define block_flow
$(1)_work := $(CURDIR)/$(BUILD)/$(1)
$(1)_results := $(BUILD)/$(1)/results/$(PLATFORM)/$(1)/base
$(1)_orfs = $$(layout_guard)$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/$(1) NUM_CORES=$$($(1)_cores) \
	$$($(1)_settings)

$(BUILD)/$(1)/stamps/synth.hash: $(BUILD)/tools.version FORCE
	@$$(call content_hash,$$@,$(BUILD)/tools.version $$($(1)_synth))

$(BUILD)/$(1)/stamps/floorplan.hash: $(BUILD)/$(1)/stamps/synth.hash FORCE
	@$$(call content_hash,$$@,$$< $$($(1)_floorplan))

$(BUILD)/$(1)/stamps/place.hash: $(BUILD)/$(1)/stamps/floorplan.hash FORCE
	@$$(call content_hash,$$@,$$< $$($(1)_place))

$$($(1)_results)/1_synth.odb: $(BUILD)/$(1)/stamps/synth.hash
	$$($(1)_orfs) do-yosys-canonicalize do-yosys do-1_synth

$$($(1)_results)/2_floorplan.odb: $(BUILD)/$(1)/stamps/floorplan.hash | $$($(1)_results)/1_synth.odb
	$$($(1)_orfs) do-floorplan

$$($(1)_results)/3_3_place_gp.odb: $(BUILD)/$(1)/stamps/place.hash | $$($(1)_results)/2_floorplan.odb
	$$($(1)_orfs) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$$($(1)_results)/3_5_place_dp.odb: $$($(1)_results)/3_3_place_gp.odb
	$$($(1)_orfs) do-3_4_place_resized do-3_5_place_dp

# Setup repair after placement, ORFS's own post-placement step
$$($(1)_results)/3_6_place_repair_timing.odb: $$($(1)_results)/3_5_place_dp.odb
	$$($(1)_orfs) do-3_place do-3_place.sdc do-3_6_place_repair_timing

# Clock tree, from the block's last placement stage
$(BUILD)/$(1)/stamps/cts.hash: $(BUILD)/$(1)/stamps/place.hash FORCE
	@$$(call content_hash,$$@,$$< $$($(1)_cts))

$$($(1)_results)/4_cts.odb: $(BUILD)/$(1)/stamps/cts.hash $$($(1)_results)/$$($(1)_placed).odb
	cp $$($(1)_results)/$$($(1)_placed).odb $$($(1)_results)/3_place.odb
	$$($(1)_orfs) do-3_place.sdc do-4_1_cts do-4_cts

# Routing, fill and the final database
$(BUILD)/$(1)/stamps/route.hash: $(BUILD)/$(1)/stamps/cts.hash FORCE
	@$$(call content_hash,$$@,$$< $$($(1)_route))

$$($(1)_results)/5_1_grt.odb: $(BUILD)/$(1)/stamps/route.hash $$($(1)_results)/4_cts.odb
	$$($(1)_orfs) do-5_1_grt

$$($(1)_results)/5_route.odb: $$($(1)_results)/5_1_grt.odb
	$$($(1)_orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$$($(1)_results)/6_final.odb: $$($(1)_results)/5_route.odb
	$$($(1)_orfs) do-finish

$$($(1)_results)/6_final.gds: $$($(1)_results)/6_final.odb
	$$($(1)_orfs) do-gds

$(BUILD)/$(1)/settings.tcl: $(BUILD)/$(1)/stamps/place.hash
	$$($(1)_orfs) vars
	cp $(BUILD)/$(1)/objects/$(PLATFORM)/$(1)/base/vars.tcl $$@
endef

# Settings that the top takes from this file
include flow/sa_top/route.mk
sa_tile_views := $(CURDIR)/$(BUILD)/sa_tile/views
sa_top_settings = SA_TILE_LEF=$(sa_tile_views)/sa_tile.lef \
	SA_TILE_GDS=$(sa_tile_views)/sa_tile.gds \
	SA_TILE_LIB_SLOW=$(sa_tile_views)/sa_tile_slow.lib \
	SA_TILE_LIB_FAST=$(sa_tile_views)/sa_tile_fast.lib \
	SA_TILE_LIB_TYP=$(sa_tile_views)/sa_tile_typ.lib \
	SA_TOP_VERILOG="$(addprefix $(CURDIR)/,$(sa_top_rtl))" \
	SCAN_BLOCK_REPORTS="sa_tile $(sa_tile_views)/sa_tile_scan_chains.txt" \
	$(sa_top_route_settings)

$(eval $(call block_flow,sa_tile))
$(eval $(call block_flow,sa_top))

# Tile
tile-synth: $(sa_tile_results)/1_synth.odb
tile-floorplan: $(sa_tile_results)/2_floorplan.odb
tile-place: $(sa_tile_results)/3_3_place_gp.odb
tile-cts: $(sa_tile_results)/4_cts.odb
tile-grt: $(sa_tile_results)/5_1_grt.odb
tile-route: $(sa_tile_results)/5_route.odb
tile-final: $(sa_tile_results)/6_final.odb
tile-gds: $(sa_tile_results)/6_final.gds

# The check runs on the legalized placement, where the chains are stitched
tile-check: $(sa_tile_results)/3_5_place_dp.odb $(BUILD)/sa_tile/settings.tcl
	CHECK_ODB=$< CHECK_SETTINGS=$(BUILD)/sa_tile/settings.tcl $(OPENROAD) flow/check_floorplan.tcl

# The check must fail on settings that let signals route on Metal5
tile-check-demo: $(sa_tile_results)/3_5_place_dp.odb $(BUILD)/sa_tile/settings.tcl
	mkdir -p $(BUILD)/sa_tile/check_demo
	sed -e 's/^set env(MAX_ROUTING_LAYER) .*/set env(MAX_ROUTING_LAYER) "Metal5"/' \
		$(BUILD)/sa_tile/settings.tcl > $(BUILD)/sa_tile/check_demo/settings.tcl
	if CHECK_ODB=$< CHECK_SETTINGS=$(BUILD)/sa_tile/check_demo/settings.tcl \
		$(OPENROAD) flow/check_floorplan.tcl > $(BUILD)/sa_tile/check_demo/check.log 2>&1; then \
		cat $(BUILD)/sa_tile/check_demo/check.log; echo "the check passed a Metal5 signal layer"; exit 1; \
	else \
		grep FAIL $(BUILD)/sa_tile/check_demo/check.log; echo "the check failed as it must"; \
	fi

# The chain check must fail on a broken or inverted chain
tile-scan-demo: $(sa_tile_results)/3_5_place_dp.odb $(BUILD)/sa_tile/settings.tcl
	flow/scan_check_demo.sh $< $(BUILD)/sa_tile/settings.tcl $(BUILD)/sa_tile/scan_demo

top-scan-demo: $(sa_top_results)/3_5_place_dp.odb $(BUILD)/sa_top/settings.tcl $(BUILD)/sa_tile/views/sa_tile_scan_chains.txt
	CHECK_BLOCK_REPORTS="sa_tile $(sa_tile_views)/sa_tile_scan_chains.txt" \
		flow/scan_check_demo.sh $< $(BUILD)/sa_top/settings.tcl $(BUILD)/sa_top/scan_demo

tile-picture: $(sa_tile_results)/3_3_place_gp.odb
	printf 'source flow/lib/flow.tcl\nread_db %s\n::yasawa::save_picture %s\n' \
		$< $(BUILD)/sa_tile/place_gp.png > $(BUILD)/sa_tile/picture.tcl
	$(OPENROAD) $(BUILD)/sa_tile/picture.tcl

# Tile views for the top
# The abstract and one Liberty model per corner come from the tile's latest
# database, placed now and routed later (TILE_VIEW_STAGE=6_final). The
# placement must have had its electrical repair: before it, drain_shift drives
# its 192 loads unbuffered and the model asks for 6.6 ns of setup.
TILE_VIEW_STAGE ?= 6_final
tile_view_odb = $(sa_tile_results)/$(TILE_VIEW_STAGE).odb
corner_libs_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
corner_libs_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
corner_libs_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# The top's stages read the tile's views, which are built files: build them
# before their contents are hashed. Synthesis already reads every corner.
$(BUILD)/sa_top/stamps/synth.hash: $(BUILD)/sa_tile/views/sa_tile.lef $(BUILD)/sa_tile/views/sa_tile_slow.lib \
	$(BUILD)/sa_tile/views/sa_tile_fast.lib $(BUILD)/sa_tile/views/sa_tile_typ.lib
$(BUILD)/sa_top/stamps/place.hash: $(BUILD)/sa_tile/views/sa_tile_scan_chains.txt

tile-views: $(BUILD)/sa_tile/views/sa_tile.lef $(BUILD)/sa_tile/views/sa_tile_slow.lib \
	$(BUILD)/sa_tile/views/sa_tile_fast.lib $(BUILD)/sa_tile/views/sa_tile_typ.lib \
	$(BUILD)/sa_tile/views/sa_tile.v $(BUILD)/sa_tile/views/sa_tile.spef $(BUILD)/sa_tile/views/sa_tile.gds \
	$(BUILD)/sa_tile/views/sa_tile_scan_chains.txt

# The tile's chains, which the top's chains pass through
$(BUILD)/sa_tile/views/sa_tile_scan_chains.txt: $(sa_tile_results)/6_final.odb
	mkdir -p $(@D)
	cp $(BUILD)/sa_tile/reports/$(PLATFORM)/sa_tile/base/scan_chains.txt $@

# Hand-off netlist, parasitics and layout of the routed tile
$(BUILD)/sa_tile/views/sa_tile.v: $(sa_tile_results)/6_final.odb
	mkdir -p $(@D)
	cp $(sa_tile_results)/6_final.v $@

$(BUILD)/sa_tile/views/sa_tile.spef: $(sa_tile_results)/6_final.odb
	mkdir -p $(@D)
	cp $(sa_tile_results)/6_final.spef $@

$(BUILD)/sa_tile/views/sa_tile.gds: $(sa_tile_results)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(BUILD)/sa_tile/views/sa_tile.lef: $(tile_view_odb) flow/sa_tile/views.tcl
	mkdir -p $(@D)
	VIEW_ODB=$< VIEW_OUT=$(@D) VIEW_KIND=abstract $(OPENROAD) flow/sa_tile/views.tcl

$(BUILD)/sa_tile/views/sa_tile_%.lib: $(tile_view_odb) flow/sa_tile/views.tcl flow/constraints/sa_tile.func.sdc
	mkdir -p $(@D)
	VIEW_ODB=$< VIEW_OUT=$(@D) VIEW_KIND=$* VIEW_LIBS="$(corner_libs_$*)" VIEW_RULES=$(view_rules) \
		VIEW_SDC=flow/constraints/sa_tile.func.sdc $(OPENROAD) flow/sa_tile/views.tcl

# Top
top-synth: $(sa_top_results)/1_synth.odb
top-floorplan: $(sa_top_results)/2_floorplan.odb
top-place: $(sa_top_results)/3_3_place_gp.odb
top-place-dp: $(sa_top_results)/3_5_place_dp.odb
top-place-repair: $(sa_top_results)/3_6_place_repair_timing.odb
top-cts: $(sa_top_results)/4_cts.odb
top-grt: $(sa_top_results)/5_1_grt.odb
top-route: $(sa_top_results)/5_route.odb
top-final: $(sa_top_results)/6_final.odb
top-gds: $(sa_top_results)/6_final.gds

# The check runs on the legalized placement, where keep-outs are exact
TOP_CHECK_STAGE ?= 3_5_place_dp
top-check: $(sa_top_results)/$(TOP_CHECK_STAGE).odb $(BUILD)/sa_top/settings.tcl
	CHECK_ODB=$< CHECK_SETTINGS=$(BUILD)/sa_top/settings.tcl \
		CHECK_BLOCK_REPORTS="sa_tile $(sa_tile_views)/sa_tile_scan_chains.txt" $(OPENROAD_TOP) flow/check_floorplan.tcl

# The check must fail on an activation macro turned away from its channel
top-check-demo: $(sa_top_results)/$(TOP_CHECK_STAGE).odb $(BUILD)/sa_top/settings.tcl
	mkdir -p $(BUILD)/sa_top/check_demo
	printf '%s\n' 'read_db $<' \
		'foreach inst [[ord::get_db_block] getInsts] {' \
		'    if {[regexp {u_act_b0_m1[./]u_macro$$} [$$inst getName]]} { $$inst setPlacementStatus PLACED; $$inst setOrient MX; $$inst setPlacementStatus LOCKED }' \
		'}' \
		'write_db $(BUILD)/sa_top/check_demo/flipped.odb' > $(BUILD)/sa_top/check_demo/flip.tcl
	$(OPENROAD_TOP) $(BUILD)/sa_top/check_demo/flip.tcl
	if CHECK_ODB=$(BUILD)/sa_top/check_demo/flipped.odb CHECK_SETTINGS=$(BUILD)/sa_top/settings.tcl \
		$(OPENROAD_TOP) flow/check_floorplan.tcl > $(BUILD)/sa_top/check_demo/check.log 2>&1; then \
		cat $(BUILD)/sa_top/check_demo/check.log; echo "the check passed a flipped activation macro"; exit 1; \
	else \
		grep FAIL $(BUILD)/sa_top/check_demo/check.log; echo "the check failed as it must"; \
	fi

top-picture: $(sa_top_results)/$(TOP_CHECK_STAGE).odb
	printf 'source flow/lib/picture.tcl\nread_db %s\n::yasawa::save_layout_picture %s 0.5\n' \
		$< $(BUILD)/sa_top/placement.png > $(BUILD)/sa_top/picture.tcl
	$(OPENROAD_TOP) $(BUILD)/sa_top/picture.tcl

# Setup timing after placement at the slow corner, before and after the
# electrical repair
top_slow_libs = $(corner_libs_slow) \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(BUILD)/sa_tile/views/sa_tile_slow.lib
top-timing: $(sa_top_results)/3_3_place_gp.odb $(sa_top_results)/3_5_place_dp.odb \
	$(sa_top_results)/3_6_place_repair_timing.odb
	for stage in 3_3_place_gp 3_5_place_dp 3_6_place_repair_timing; do \
		REPORT_ODB=$(sa_top_results)/$$stage.odb REPORT_LIBS="$(top_slow_libs)" \
		REPORT_SDC=flow/constraints/sa_top.func.sdc \
		$(OPENROAD_TOP) flow/lib/report_timing.tcl > $(BUILD)/sa_top/timing_$$stage.log 2>&1 || exit 1; \
		grep -E '^(tns|wns|worst slack|failing)' $(BUILD)/sa_top/timing_$$stage.log; \
	done

# Setup timing of the tile after placement at the slow corner
tile-timing: $(sa_tile_results)/3_6_place_repair_timing.odb
	for stage in 3_3_place_gp 3_5_place_dp 3_6_place_repair_timing; do \
		REPORT_ODB=$(sa_tile_results)/$$stage.odb REPORT_LIBS="$(corner_libs_slow)" \
		REPORT_SDC=flow/constraints/sa_tile.func.sdc \
		$(OPENROAD) flow/lib/report_timing.tcl > $(BUILD)/sa_tile/timing_$$stage.log 2>&1 || exit 1; \
		grep -E '^(tns|wns|worst slack|failing)' $(BUILD)/sa_tile/timing_$$stage.log; \
	done

# Checks of every landing
.PHONY: ci
ci:
	tests/ci.sh

# Sign-off
# signoff judges each level; the tile's run must pass before the top's, whose
# levels check reads it. The project's own checks then read both runs'
# netlists and parasitics. tests/signoff.sh runs every step even when an
# earlier one fails, and lists what failed.
CHECKS := $(BUILD)/checks
TOP_SIGNOFF ?= $(BUILD)/signoff/sa_top
TILE_SIGNOFF ?= $(BUILD)/signoff/sa_tile

.PHONY: signoff signoff-tile signoff-top checks checks-flat-timing checks-clock-tree checks-floorplan \
	checks-tm2 checks-demo

signoff-tile: tile-views $(sa_tile_results)/6_final.gds
	signoff run signoff/sa_tile.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(TILE_SIGNOFF)

# Sign-off runs at a pinned job count, beside the other level's flow.
# SIGNOFF_FLAGS=--release applies the release bars (the release run). The
# command refuses --record with --release: runs/signoff.csv is written by a
# run of its own, on the same build, before the release commit.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=

# The top is signed off on the results of the post-route ECO stage
sa_top_final := $(BUILD)/sa_top/results/$(PLATFORM)/sa_top/eco2

signoff-top: $(sa_top_final)/6_final.gds
	signoff run signoff/sa_top.toml $(SIGNOFF_FLAGS) -D results=$(sa_top_final) -j $(SIGNOFF_JOBS) --out $(TOP_SIGNOFF)

# The kit's extra DRC rules on the top's GDS
# Sign-off leaves them out at the top (signoff/sa_top.toml, [decks]), since
# they take hours on its die. This run of its own takes them in, from a copy of
# the configuration that differs only in that key, and runs drc alone.
DRC_EXTRA ?= $(BUILD)/signoff/sa_top_drc_extra
drc-extra-top: $(sa_top_final)/6_final.gds
	mkdir -p $(BUILD)/drc_extra
	sed -e 's/^extra_rules = false$$/extra_rules = true/' signoff/sa_top.toml > $(BUILD)/drc_extra/sa_top.toml
	grep -qx 'extra_rules = true' $(BUILD)/drc_extra/sa_top.toml
	signoff run $(BUILD)/drc_extra/sa_top.toml --only drc -D results=$(sa_top_final) -j $(SIGNOFF_JOBS) --out $(DRC_EXTRA)

checks: checks-flat-timing checks-clock-tree checks-view-vs-flat checks-floorplan checks-tm2 checks-antenna

# Antenna ratios on each level's GDS, with the gates and wires inside the
# macros and the tiles, a driver or diode counted only from the metal that
# joins it (flow/checks/antenna_strict.py). The top's run takes over half an
# hour at 4 threads.
ANTENNA_THREADS ?= 4
.PHONY: checks-antenna checks-antenna-tile checks-antenna-top
checks-antenna: checks-antenna-tile checks-antenna-top

checks-antenna-tile: $(sa_tile_results)/6_final.gds
	$(PYTHON_EXE) flow/checks/antenna_strict.py $< --top sa_tile --threads $(ANTENNA_THREADS) \
		--work $(CHECKS)/antenna_tile --report $(CHECKS)/antenna_tile.rpt

checks-antenna-top: $(sa_top_final)/6_final.gds
	$(PYTHON_EXE) flow/checks/antenna_strict.py $< --top sa_top --threads $(ANTENNA_THREADS) \
		--work $(CHECKS)/antenna_top --report $(CHECKS)/antenna_top.rpt

checks-flat-timing:
	TOP_SIGNOFF=$(TOP_SIGNOFF) TILE_SIGNOFF=$(TILE_SIGNOFF) flow/checks/run_flat.sh timing $(CHECKS)/flat_timing

checks-clock-tree:
	TOP_SIGNOFF=$(TOP_SIGNOFF) TILE_SIGNOFF=$(TILE_SIGNOFF) flow/checks/run_flat.sh tree $(CHECKS)/clock_tree

# The tile views that the top was built and signed off with, against flat timing
checks-view-vs-flat:
	TOP_SIGNOFF=$(TOP_SIGNOFF) TILE_SIGNOFF=$(TILE_SIGNOFF) TILE_VIEWS=$(BUILD)/sa_tile/views \
		flow/checks/view_vs_flat.sh $(CHECKS)/view_vs_flat

checks-view-vs-flat-demo:
	TOP_SIGNOFF=$(TOP_SIGNOFF) TILE_SIGNOFF=$(TILE_SIGNOFF) TILE_VIEWS=$(BUILD)/sa_tile/views \
		flow/checks/view_vs_flat_demo.sh $(CHECKS)/view_vs_flat_demo

checks-floorplan: $(sa_tile_results)/6_final.odb $(sa_top_final)/6_final.odb
	mkdir -p $(CHECKS)
	FLOORPLAN_TILE_ODB=$(sa_tile_results)/6_final.odb FLOORPLAN_TOP_ODB=$(sa_top_final)/6_final.odb \
		CHECK_REPORT=$(CHECKS)/floorplan.rpt openroad -exit -no_init -no_splash -threads 1 flow/checks/floorplan_figures.tcl

checks-tm2: $(sa_top_final)/6_final.gds
	mkdir -p $(CHECKS)
	$(PYTHON_EXE) flow/checks/tm2_spacing.py $< --top sa_top --report $(CHECKS)/tm2_spacing.rpt

# Each check above must fail on a broken input
checks-demo:
	CHECK_TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v CHECK_TILE_NETLIST=$(TILE_SIGNOFF)/layout/final.v \
	CHECK_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef CHECK_TILE_SPEF=$(TILE_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	FLOORPLAN_TILE_ODB=$(sa_tile_results)/6_final.odb FLOORPLAN_TOP_ODB=$(sa_top_final)/6_final.odb \
		flow/checks/demo_fail.sh $(CHECKS)/demo

signoff:
	tests/signoff.sh

# Scan flush of the final netlists, and its bad-input demonstrations. The top
# needs the tile's netlist from the run whose chain report the top's stitch read.
sa_tile_chain_report = $(BUILD)/sa_tile/reports/$(PLATFORM)/sa_tile/base/scan_chains.txt
sa_top_chain_report = $(BUILD)/sa_top/reports/$(PLATFORM)/sa_top/base/scan_chains.txt
.PHONY: tile-scan-flush tile-scan-flush-demo top-scan-flush top-scan-flush-demo

tile-scan-flush: $(sa_tile_results)/6_final.odb
	tests/scan/run_scan_flush.sh sa_tile $(sa_tile_results)/6_final.v $(sa_tile_chain_report)

tile-scan-flush-demo: $(sa_tile_results)/6_final.odb
	tests/scan/run_scan_flush.sh --demo sa_tile $(sa_tile_results)/6_final.v $(sa_tile_chain_report)

top-scan-flush: $(sa_top_final)/6_final.odb
	tests/scan/run_scan_flush.sh sa_top $(sa_top_final)/6_final.v $(sa_top_chain_report) \
		$(BUILD)/sa_tile/views/sa_tile.v $(BUILD)/sa_tile/views/sa_tile_scan_chains.txt

top-scan-flush-demo: $(sa_top_final)/6_final.odb
	tests/scan/run_scan_flush.sh --demo sa_top $(sa_top_final)/6_final.v $(sa_top_chain_report) \
		$(BUILD)/sa_tile/views/sa_tile.v $(BUILD)/sa_tile/views/sa_tile_scan_chains.txt

# Pictures of the routed levels for runs/, scaled from the flow's own images
tile-routed-picture: $(sa_tile_results)/6_final.odb
	convert $(BUILD)/sa_tile/reports/$(PLATFORM)/sa_tile/base/final_all.webp.png -resize 460x -colors 64 runs/sa_tile_routed.png

# The picture of the database that sign-off judges, the ECO stage's
top-routed-picture: $(sa_top_final)/6_final.odb
	convert $(BUILD)/sa_top/reports/$(PLATFORM)/sa_top/eco2/final_all.webp.png -resize 900x -colors 64 runs/sa_top_routed.png
include flow/views.mk

include flow/eco.mk
