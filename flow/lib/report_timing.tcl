# Setup timing of a placed database at one corner
# REPORT_ODB database, REPORT_LIBS the corner's Liberty, REPORT_SDC constraints

foreach library $::env(REPORT_LIBS) {
    read_liberty $library
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_count 20 -endpoint_count 1 -unique_paths_to_endpoint \
    -fields {slew cap fanout} -digits 3

set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
puts "failing setup endpoints: [llength $failing]"
