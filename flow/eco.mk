# Post-route timing and electrical ECO of the routed top
# It adds, resizes and moves cells and legalizes them, and reroutes the nets
# whose pins changed, so it is not a metal-only ECO (one that changes only
# wires and uses cells already in the layout).

# ECO_WORK may name a copy of the top's build folder. The detailed router's
# result depends on the thread count, so the count is fixed for the stage to
# repeat exactly.
ECO_THREADS := 8
ECO_WORK ?= $(BUILD)/sa_top
eco_base = $(ECO_WORK)/results/$(PLATFORM)/sa_top/base
eco_results = $(ECO_WORK)/results/$(PLATFORM)/sa_top/eco
eco_objects = $(ECO_WORK)/objects/$(PLATFORM)/sa_top/eco
eco2_results = $(ECO_WORK)/results/$(PLATFORM)/sa_top/eco2
eco_inputs := flow/eco.mk flow/sa_top/eco.tcl flow/sa_top/sram_diodes.tcl flow/sa_top/sram_regions.tcl flow/sa_top/clock_eco.tcl flow/lib/clock_cells.tcl flow/lib/spef_scale.py flow/sa_top/config.mk flow/sa_top/fastroute.tcl \
	flow/constraints/sa_top.flow.sdc flow/constraints/sa_top.func.sdc
eco_orfs = $(sa_top_orfs) WORK_HOME=$(abspath $(ECO_WORK)) NUM_CORES=$(ECO_THREADS)

.PHONY: top-eco

# The stamp holds the hash of the routed database itself, so that a rebuild
# of the base flow that leaves it unchanged does not rerun the ECO.
$(ECO_WORK)/stamps/eco.hash: $(BUILD)/tools.version $(eco_base)/6_final.odb FORCE
	@$(call content_hash,$@,$(BUILD)/tools.version $(eco_base)/6_final.odb $(eco_base)/6_final.spef $(eco_base)/1_2_yosys.v $(eco_inputs))

# The first pass writes 6_1_fill.odb of the variant eco and its extracted
# parasitics
$(eco_results)/6_1_fill.odb: $(ECO_WORK)/stamps/eco.hash
	mkdir -p $(eco_results)
	cp $(eco_base)/1_2_yosys.v $(eco_results)/1_2_yosys.v
	$(eco_orfs) FLOW_VARIANT=eco ECO_SOURCE_ODB=$(abspath $(eco_base))/6_final.odb \
		ECO_SOURCE_SPEF=$(abspath $(eco_base))/6_final.spef \
		RUN_SCRIPT=$(CURDIR)/flow/sa_top/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run

# Second pass
# The first pass times the nets that it repairs on placement estimates, and
# the routed wires of top-route-20's ECO took 0.21 ns more on the vote's
# worst path. The second pass repairs what is left on the first pass's
# extracted parasitics, in a session of its own, since extraction reorders
# the wires of the session that runs it (see eco.tcl).
$(ECO_WORK)/stamps/eco2.hash: $(eco_results)/6_1_fill.odb FORCE
	@$(call content_hash,$@,$(BUILD)/tools.version $(eco_results)/6_1_fill.odb $(eco_objects)/eco_after.spef $(eco_inputs))

$(eco2_results)/6_1_fill.odb: $(ECO_WORK)/stamps/eco2.hash
	mkdir -p $(eco2_results)
	cp $(eco_base)/1_2_yosys.v $(eco2_results)/1_2_yosys.v
	$(eco_orfs) FLOW_VARIANT=eco2 ECO_SOURCE_ODB=$(abspath $(eco_results))/6_1_fill.odb \
		ECO_SOURCE_SPEF=$(abspath $(eco_objects))/eco_after.spef \
		ECO_SOURCE_DRC=$(abspath $(ECO_WORK))/reports/$(PLATFORM)/sa_top/eco/eco_route_drc.rpt \
		RUN_SCRIPT=$(CURDIR)/flow/sa_top/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run

# ORFS's final report and GDS stream take the second pass's database
$(eco2_results)/6_final.gds: $(eco2_results)/6_1_fill.odb
	$(eco_orfs) FLOW_VARIANT=eco2 do-6_report do-gds

# Sign-off reads the variant's 6_final.odb, 6_final.gds and 1_2_yosys.v
$(eco2_results)/6_final.odb: $(eco2_results)/6_final.gds ;

top-eco: $(eco2_results)/6_final.gds
