source flow/setup.tcl
read_stage $::env(FROM_STAGE)

set report_dir $build_dir/reports
file mkdir $report_dir
set_routing_layers -signal M2-M7 -clock M4-M7

# The router reroutes from the global routes of every net: with the old
# wires left in, it took them for obstacles of their own nets and its first
# pass stood at a million violations at 30%. Fill goes back in ahead of
# routing, as in the first pass.
set block [ord::get_db_block]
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
puts "eco route: wires of $cleared nets cleared"
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

detailed_route \
  -output_drc $report_dir/8_eco_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
set drc_count [detailed_route_num_drvs]
puts "eco route: $drc_count violations after detailed routing"
if {$drc_count > 0} {
  error "eco route: $drc_count violations left by the router"
}
write_db $build_dir/$::env(TO_STAGE).odb
