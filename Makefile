# Yasawa-SA implementation flow

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
PLATFORM := ihp-sg13g2
BUILD := build
OPENROAD := openroad -exit -no_init -no_splash -threads $(NUM_CORES)

.PHONY: ci-flow tile-synth tile-floorplan tile-place tile-check tile-check-demo tile-picture \
        top-synth top-floorplan top-place top-check FORCE
FORCE:

ci-flow: tile-check

# Content stamps
# ORFS decides by file dates. Each stage here is gated instead by a hash of the
# contents of its inputs, tools included: the stamp is rewritten only when the
# hash changes, and the stage then runs ORFS's unconditional do- targets.
# $(1) stamp, $(2) input files
content_hash = mkdir -p $(dir $(1)) \
	&& sha256sum $(2) > $(1).new \
	&& { cmp -s $(1).new $(1) || mv $(1).new $(1); } \
	&& rm -f $(1).new

$(BUILD)/tools.version: FORCE
	@mkdir -p $(@D)
	@{ openroad -version; yosys -V; } > $@.new 2>&1
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# Stage inputs of each block
# config.mk belongs to every stage, so any change of a setting reruns the block
# from synthesis.
sa_tile_synth := rtl/sa_tile.sv rtl/sa_pe.sv rtl/sa_clock_gate.sv \
	flow/constraints/sa_tile.func.sdc flow/sa_tile/config.mk
sa_tile_floorplan := flow/sa_tile/config.mk flow/sa_tile/setup.tcl flow/sa_tile/floorplan.tcl \
	flow/sa_tile/pdn.tcl flow/lib/flow.tcl
sa_tile_place := flow/sa_tile/config.mk

sa_top_synth = $(filter-out rtl/sa_tile.sv rtl/sa_pe.sv,$(wildcard rtl/*.sv)) \
	flow/constraints/sa_top.func.sdc flow/sa_top/config.mk
sa_top_floorplan := flow/sa_top/config.mk flow/sa_top/floorplan.tcl flow/sa_top/pdn.tcl flow/lib/flow.tcl
sa_top_place := flow/sa_top/config.mk

# Flow through global placement
# $(1) design
define block_flow
$(1)_work := $(CURDIR)/$(BUILD)/$(1)
$(1)_results := $(BUILD)/$(1)/results/$(PLATFORM)/$(1)/base
$(1)_orfs := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/$(1) NUM_CORES=$(NUM_CORES)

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

$(BUILD)/$(1)/settings.tcl: $(BUILD)/$(1)/stamps/place.hash
	$$($(1)_orfs) vars
	cp $(BUILD)/$(1)/objects/$(PLATFORM)/$(1)/base/vars.tcl $$@
endef

$(eval $(call block_flow,sa_tile))
$(eval $(call block_flow,sa_top))

# Tile
tile-synth: $(sa_tile_results)/1_synth.odb
tile-floorplan: $(sa_tile_results)/2_floorplan.odb
tile-place: $(sa_tile_results)/3_3_place_gp.odb

tile-check: $(sa_tile_results)/3_3_place_gp.odb $(BUILD)/sa_tile/settings.tcl
	CHECK_ODB=$< CHECK_SETTINGS=$(BUILD)/sa_tile/settings.tcl $(OPENROAD) flow/check_floorplan.tcl

# The check must fail on settings that let signals route on Metal5
tile-check-demo: $(sa_tile_results)/3_3_place_gp.odb $(BUILD)/sa_tile/settings.tcl
	mkdir -p $(BUILD)/sa_tile/check_demo
	sed -e 's/^set env(MAX_ROUTING_LAYER) .*/set env(MAX_ROUTING_LAYER) "Metal5"/' \
		$(BUILD)/sa_tile/settings.tcl > $(BUILD)/sa_tile/check_demo/settings.tcl
	if CHECK_ODB=$< CHECK_SETTINGS=$(BUILD)/sa_tile/check_demo/settings.tcl \
		$(OPENROAD) flow/check_floorplan.tcl > $(BUILD)/sa_tile/check_demo/check.log 2>&1; then \
		cat $(BUILD)/sa_tile/check_demo/check.log; echo "the check passed a Metal5 signal layer"; exit 1; \
	else \
		grep FAIL $(BUILD)/sa_tile/check_demo/check.log; echo "the check failed as it must"; \
	fi

tile-picture: $(sa_tile_results)/3_3_place_gp.odb
	printf 'source flow/lib/flow.tcl\nread_db %s\n::yasawa::save_picture %s\n' \
		$< $(BUILD)/sa_tile/place_gp.png > $(BUILD)/sa_tile/picture.tcl
	$(OPENROAD) $(BUILD)/sa_tile/picture.tcl

# Top
top-synth: $(sa_top_results)/1_synth.odb
top-floorplan: $(sa_top_results)/2_floorplan.odb
top-place: $(sa_top_results)/3_3_place_gp.odb

top-check: $(sa_top_results)/3_3_place_gp.odb $(BUILD)/sa_top/settings.tcl
	CHECK_ODB=$< CHECK_SETTINGS=$(BUILD)/sa_top/settings.tcl $(OPENROAD) flow/check_floorplan.tcl
