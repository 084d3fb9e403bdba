# sa_top routing settings, kept out of config.mk so that a change here reruns
# only the routing stages

# A first pass must reach the GDS with whatever overflow is left, so that
# every class of violation is seen: global routing keeps its overflow, and
# detailed routing stops after 20 iterations.
sa_top_route_settings = GLOBAL_ROUTE_ARGS="-congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose" \
	DETAILED_ROUTE_END_ITERATION=20
