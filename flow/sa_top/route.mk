# sa_top routing settings, kept out of config.mk so that a change here reruns
# only the routing stages

# The top's global route keeps its overflow after twenty iterations (ten left
# 2,485 in top-route-3; forty oscillated between 1,900 and 2,800 in
# top-route-4), so that the pass reaches the GDS and every class of violation
# is seen. Repair with global-route parasitics follows it: without, top-route-3
# reached sign-off with 296 slew and 69 capacitance misses and -4.79 ns of
# setup on the detours. Antenna repair waits for detailed routing, which gets
# one round of it: each round at global routing rerouted the design
# incrementally, which took over 40 minutes on the congested route of
# top-route-2. Detailed routing stops after 10 iterations.
sa_top_route_settings = GLOBAL_ROUTE_ARGS="-congestion_iterations 20 -congestion_report_iter_step 5 -allow_congestion -verbose" \
	SKIP_INCREMENTAL_REPAIR=0 MAX_REPAIR_ANTENNAS_ITER_GRT= MAX_REPAIR_ANTENNAS_ITER_DRT=1 DETAILED_ROUTE_END_ITERATION=10 \
	PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/sa_top/pre_route.tcl
