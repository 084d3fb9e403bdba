# Hand-off views of both levels

# Each level gets a folder of its own under VIEWS. TOP_VIEW_RESULTS may name
# the results of another top run (6_final.odb, 6_final.gds and 6_final.v).
VIEWS ?= $(BUILD)/views
TOP_VIEW_RESULTS ?= $(sa_top_final)
VIEW_THREADS ?= 2
OPENROAD_VIEWS := openroad -exit -no_init -no_splash -threads $(VIEW_THREADS)
view_corners := slow typ fast
view_rules := $(PLATFORM_DIR)/rcx_patterns.rules

sram_lib_dir = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
sram_corner_slow := slow_1p08V_125C
sram_corner_typ := typ_1p20V_25C
sram_corner_fast := fast_1p32V_m55C
view_libs = $(corner_libs_$(1)) \
	$(sram_lib_dir)/RM_IHPSG13_1P_256x48_c2_bm_bist_$(sram_corner_$(1)).lib \
	$(sram_lib_dir)/RM_IHPSG13_2P_256x32_c2_bm_bist_$(sram_corner_$(1)).lib

tile_hand_off := $(addprefix $(VIEWS)/sa_tile/,sa_tile.gds sa_tile.lef sa_tile.v \
	$(foreach corner,$(view_corners),sa_tile_$(corner).lib sa_tile_$(corner).spef) \
	sa_tile.func.sdc sa_tile.shift.sdc)
top_hand_off := $(addprefix $(VIEWS)/sa_top/,sa_top.gds sa_top.lef sa_top.v \
	$(foreach corner,$(view_corners),sa_top_$(corner).lib sa_top_$(corner).spef) \
	sa_top.func.sdc sa_top.shift.sdc)

.PHONY: views hand-off-tile hand-off-top views-check views-check-demo
views: hand-off-tile hand-off-top
hand-off-tile: $(tile_hand_off)
hand-off-top: $(top_hand_off)

# Hand-off SDC
# Each mode's SDC is read on the final database and written back with every
# port budget resolved to a delay from the clock edge: once at the slow
# corner, then at the fast one, which keeps the slow corner's -max delays.
# $(1) level, $(2) mode, $(3) corner, $(4) database, $(5) extra Liberty
handoff_sdc = mkdir -p $(VIEWS)/logs && \
	HANDOFF_ODB=$(4) HANDOFF_SDC=flow/constraints/$(1).$(2).sdc HANDOFF_CORNER=$(3) \
	HANDOFF_SPEF=$(VIEWS)/$(1)/$(1)_$(3).spef HANDOFF_LIBS="$(call view_libs,$(3)) $(5)" \
	$(if $(filter fast,$(3)),HANDOFF_MAX_FROM=$(VIEWS)/logs/$(1).$(2).slow.sdc HANDOFF_OUT=$(VIEWS)/$(1)/$(1).$(2).sdc, \
		HANDOFF_OUT=$(VIEWS)/logs/$(1).$(2).slow.sdc) \
	$(OPENROAD_VIEWS) flow/lib/handoff_sdc.tcl > $(VIEWS)/logs/$(1).$(2).$(3).sdc.log 2>&1 \
	|| { tail -n 20 $(VIEWS)/logs/$(1).$(2).$(3).sdc.log; exit 1; }

# The slow corner's files stay in logs, beside the sessions' logs
.SECONDARY: $(foreach level,sa_tile sa_top,$(foreach mode,func shift,$(VIEWS)/logs/$(level).$(mode).slow.sdc))

# Both levels' SDC timed from the hand-off folder alone, against sign-off
views-check:
	flow/checks/handoff_sdc.sh $(VIEWS) $(TILE_SIGNOFF) $(TOP_SIGNOFF) $(CHECKS)/handoff_sdc

views-check-demo:
	flow/checks/handoff_sdc.sh --demo $(VIEWS) $(TILE_SIGNOFF) $(TOP_SIGNOFF) $(CHECKS)/handoff_sdc_demo

# Tile
# The layout, abstract, netlist and timing models are the ones that the top
# was built with.
$(VIEWS)/sa_tile/sa_tile.%: $(BUILD)/sa_tile/views/sa_tile.%
	mkdir -p $(@D)
	cp $< $@

# The netlist keeps the antenna diodes, which the flow's own netlist leaves
# out, so that it matches the SPEF
$(VIEWS)/sa_tile/sa_tile.v: $(sa_tile_results)/6_final.odb flow/sa_top/views.tcl
	mkdir -p $(@D) $(VIEWS)/logs
	VIEW_ODB=$< VIEW_OUT=$(@D) VIEW_KIND=netlist \
		$(OPENROAD_VIEWS) flow/sa_top/views.tcl > $(VIEWS)/logs/sa_tile.v.log 2>&1 \
		|| { tail -n 20 $(VIEWS)/logs/sa_tile.v.log; exit 1; }

$(VIEWS)/sa_tile/sa_tile_%.lib: $(BUILD)/sa_tile/views/sa_tile_%.lib
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/sa_tile/sa_tile_%.spef: $(sa_tile_results)/6_final.odb flow/sa_top/views.tcl
	mkdir -p $(@D) $(VIEWS)/logs
	VIEW_ODB=$< VIEW_OUT=$(@D) VIEW_KIND=spef VIEW_CORNER=$* VIEW_RULES=$(view_rules) \
		$(OPENROAD_VIEWS) flow/sa_top/views.tcl > $(VIEWS)/logs/sa_tile_$*.spef.log 2>&1 \
		|| { tail -n 20 $(VIEWS)/logs/sa_tile_$*.spef.log; exit 1; }

$(VIEWS)/logs/sa_tile.%.slow.sdc: flow/constraints/sa_tile.%.sdc $(sa_tile_results)/6_final.odb \
	$(VIEWS)/sa_tile/sa_tile_slow.spef flow/lib/handoff_sdc.tcl
	$(call handoff_sdc,sa_tile,$*,slow,$(sa_tile_results)/6_final.odb)

$(VIEWS)/sa_tile/sa_tile.%.sdc: $(VIEWS)/logs/sa_tile.%.slow.sdc $(VIEWS)/sa_tile/sa_tile_fast.spef
	$(call handoff_sdc,sa_tile,$*,fast,$(sa_tile_results)/6_final.odb)

# Top
$(VIEWS)/sa_top/sa_top.gds: $(TOP_VIEW_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/sa_top/sa_top.v: $(TOP_VIEW_RESULTS)/6_final.odb flow/sa_top/views.tcl
	mkdir -p $(@D) $(VIEWS)/logs
	VIEW_ODB=$< VIEW_OUT=$(@D) VIEW_KIND=netlist \
		$(OPENROAD_VIEWS) flow/sa_top/views.tcl > $(VIEWS)/logs/sa_top.v.log 2>&1 \
		|| { tail -n 20 $(VIEWS)/logs/sa_top.v.log; exit 1; }

$(VIEWS)/sa_top/sa_top.lef: $(TOP_VIEW_RESULTS)/6_final.odb flow/sa_top/views.tcl
	mkdir -p $(@D) $(VIEWS)/logs
	VIEW_ODB=$< VIEW_OUT=$(@D) VIEW_KIND=abstract \
		$(OPENROAD_VIEWS) flow/sa_top/views.tcl > $(VIEWS)/logs/sa_top.lef.log 2>&1 \
		|| { tail -n 20 $(VIEWS)/logs/sa_top.lef.log; exit 1; }

$(VIEWS)/sa_top/sa_top_%.spef: $(TOP_VIEW_RESULTS)/6_final.odb flow/sa_top/views.tcl
	mkdir -p $(@D) $(VIEWS)/logs
	VIEW_ODB=$< VIEW_OUT=$(@D) VIEW_KIND=spef VIEW_CORNER=$* VIEW_RULES=$(view_rules) \
		$(OPENROAD_VIEWS) flow/sa_top/views.tcl > $(VIEWS)/logs/sa_top_$*.spef.log 2>&1 \
		|| { tail -n 20 $(VIEWS)/logs/sa_top_$*.spef.log; exit 1; }

# Each corner's model is written in a session of its own. With several
# corners loaded, every model would take the slow corner's delays, and the
# fast one would hide hold misses.
$(VIEWS)/sa_top/sa_top_%.lib: $(VIEWS)/sa_top/sa_top_%.spef $(BUILD)/sa_tile/views/sa_tile_%.lib \
	flow/sa_top/views.tcl flow/constraints/sa_top.func.sdc
	mkdir -p $(VIEWS)/logs
	VIEW_ODB=$(TOP_VIEW_RESULTS)/6_final.odb VIEW_OUT=$(@D) VIEW_KIND=liberty VIEW_CORNER=$* \
		VIEW_LIBS="$(call view_libs,$*) $(BUILD)/sa_tile/views/sa_tile_$*.lib" \
		VIEW_SDC=flow/constraints/sa_top.func.sdc VIEW_SPEF=$< \
		$(OPENROAD_VIEWS) flow/sa_top/views.tcl > $(VIEWS)/logs/sa_top_$*.lib.log 2>&1 \
		|| { tail -n 20 $(VIEWS)/logs/sa_top_$*.lib.log; exit 1; }

$(VIEWS)/logs/sa_top.%.slow.sdc: flow/constraints/sa_top.%.sdc $(TOP_VIEW_RESULTS)/6_final.odb \
	$(VIEWS)/sa_top/sa_top_slow.spef $(BUILD)/sa_tile/views/sa_tile_slow.lib flow/lib/handoff_sdc.tcl
	$(call handoff_sdc,sa_top,$*,slow,$(TOP_VIEW_RESULTS)/6_final.odb,$(BUILD)/sa_tile/views/sa_tile_slow.lib)

$(VIEWS)/sa_top/sa_top.%.sdc: $(VIEWS)/logs/sa_top.%.slow.sdc $(VIEWS)/sa_top/sa_top_fast.spef \
	$(BUILD)/sa_tile/views/sa_tile_fast.lib
	$(call handoff_sdc,sa_top,$*,fast,$(TOP_VIEW_RESULTS)/6_final.odb,$(BUILD)/sa_tile/views/sa_tile_fast.lib)
