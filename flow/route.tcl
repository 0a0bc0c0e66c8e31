source flow/setup.tcl
read_stage_corners 6_hold
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.25
set_wire_rc -clock -layer M5

# global route
global_route -congestion_iterations 50 -congestion_report_file $report_dir/7_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# repair against the routed estimate
# Margins for what detailed routing takes back: setup lost 12 ps and slew
# rose by up to 11 ps from this estimate to the extracted layout (run_dd7008b).
repair_design -slew_margin 10
repair_timing -setup -repair_tns 100 -setup_margin 15
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report_dir/7_congestion_repair.rpt
repair_antennas -iterations 5
check_placement

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $report_dir/7_grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $report_dir/7_grt_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build_dir/7_1_grt.odb
