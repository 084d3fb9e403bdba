# sa_top routing settings, kept out of config.mk so that a change here reruns
# only the routing stages

# The top's global route keeps its overflow after ten iterations (2,485 in
# top-route-3; twenty left 3,891 in top-route-5 and forty 2,301 in
# top-route-4, as the iterations oscillate), so that the pass reaches the GDS
# and every class of violation is seen. Repair with global-route parasitics
# follows it: without, top-route-3 reached sign-off with 296 slew and 69
# capacitance misses. No antenna repair runs: each round at global routing
# rerouted the design incrementally for over 40 minutes (top-route-2), and
# the round after detailed routing raised the markers from 2,611 to 4,966
# (top-route-3) and from 3,115 to 5,844 (top-route-5) while leaving 16 and 7
# nets over the ratio. Detailed routing stops after 10 iterations.
sa_top_route_settings = GLOBAL_ROUTE_ARGS="-congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose" \
	SKIP_INCREMENTAL_REPAIR=0 MAX_REPAIR_ANTENNAS_ITER_GRT= MAX_REPAIR_ANTENNAS_ITER_DRT= DETAILED_ROUTE_END_ITERATION=10 \
	PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/sa_top/pre_route.tcl PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/sa_top/pre_detail_route.tcl
