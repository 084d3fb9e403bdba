# sa_top routing settings, kept out of config.mk so that a change here reruns
# only the routing stages

# A first pass must reach the GDS with whatever overflow is left, so that
# every class of violation is seen. Global routing keeps its overflow after
# ten iterations (60 did not remove it, at 40 s each) and skips the repair
# after it, since the tree's repair has run. Antenna repair waits for detailed
# routing: each round at global routing reroutes the design incrementally,
# which took over 40 minutes on the congested route of top-route-2, and gets
# one round after detailed routing, which reruns the router. Detailed
# routing stops after 10 iterations.
sa_top_route_settings = GLOBAL_ROUTE_ARGS="-congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose" \
	SKIP_INCREMENTAL_REPAIR=1 MAX_REPAIR_ANTENNAS_ITER_GRT= MAX_REPAIR_ANTENNAS_ITER_DRT=1 DETAILED_ROUTE_END_ITERATION=10 \
	PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/sa_top/pre_route.tcl
