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

# Every signal wire is cleared and every net keeps the guides of its last
# global route (the 1.0 routes, and the incremental global route of the
# touched nets), so that the router starts as a fresh route does, as the 1.0
# timing ECO's reroute did. A route that kept the wires of the untouched nets
# and routed only the touched ones (their guides alone kept) stood at
# 2,365,854 violations at 90% of its first iteration on this database, as the
# same method had stood at a million in 1.0 (runs/r11_eco.rst).
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
set unguided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided > 0} {
  error "r11 route: $unguided nets with pins have no global route"
}
puts "r11 route: wires of $cleared nets cleared, [dict size $touched_nets] nets were touched by the ECO"

# fill as in 1.0, ahead of the router
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
check_start $start

# The router routes every signal net from its global route.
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
