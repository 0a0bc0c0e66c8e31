source flow/setup.tcl
source eco/common.tcl
set r11_dir $::env(R11_DIR)
set report_dir $r11_dir/reports
read_db $r11_dir/$::env(FROM_STAGE).odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7

set start [read_start_snapshot $report_dir/start_cells.tsv]
set touched_nets [read_touched $report_dir/touched_nets.txt]
clear_touched_wires

# Every net keeps the guides of its last global route, and the router
# reroutes each net that has guides, taking the old wires for obstacles of
# their own nets. The untouched nets lose their guides and keep their wires,
# so that only the touched nets are routed.
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched_nets [$net getName]]} {
    continue
  }
  $net clearGuides
  incr kept
}
puts "r11 route: $kept nets keep their wires, [dict size $touched_nets] are routed again"

# fill as in 1.0, ahead of the router
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
check_start $start

# The router keeps the wires of the untouched nets and routes the rest from
# their global routes.
detailed_route \
  -output_drc $report_dir/r11_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
set drc_count [detailed_route_num_drvs]
puts "r11 route: $drc_count violations after detailed routing"
if {$drc_count > 0} {
  error "r11 route: $drc_count violations left by the router"
}
write_db $r11_dir/$::env(TO_STAGE).odb
