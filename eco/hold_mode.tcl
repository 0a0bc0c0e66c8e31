source flow/setup.tcl
source eco/common.tcl
set mode $::env(MODE)
set r11_dir $::env(R11_DIR)
set report_dir $r11_dir/reports

read_db $r11_dir/$::env(FROM_STAGE).odb
define_corners slow fast
foreach lib $::slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $::fast_libs {
  read_liberty -corner fast $lib
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# 1.0 wires keep their extracted parasitics
read_spef -corner slow $r11_dir/start.spef
read_spef -corner fast $r11_dir/start.spef
set ::clock_tree_built 1
read_constraints $mode
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.25
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
report_state "$mode before"

set start [read_start_snapshot $report_dir/start_cells.tsv]
set touched_nets [read_touched $report_dir/touched_nets.txt]

# With every hold path above the margin there is nothing to repair, and the
# database goes on as it is.
set worst_hold [sta::worst_slack -min]
if {$worst_hold >= $::env(HOLD_MARGIN)} {
  puts [format "r11 %s: worst hold slack %.1f ps, above the %s ps margin, nothing to repair" $mode $worst_hold $::env(HOLD_MARGIN)]
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $report_dir/r11_${mode}_hold.rpt
  write_db $r11_dir/$::env(TO_STAGE).odb
  exit
}
global_route -start_incremental

# Only the new paths miss hold here, since the margin stays below the 1.0
# slack of every mode (+7.3 ps at FF).
set before_repair [cell_names]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
settle_resized $start
mark_new_cells $before_repair
legalize_new $start

clear_touched_wires
global_route -end_incremental -congestion_report_file $report_dir/r11_${mode}_congestion.rpt
report_state "$mode after"
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $report_dir/r11_${mode}_hold.rpt
write_db $r11_dir/$::env(TO_STAGE).odb
save_touched $report_dir/touched_nets.txt
