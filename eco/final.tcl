source flow/setup.tcl
source eco/common.tcl
set r11_dir $::env(R11_DIR)
set report_dir $r11_dir/reports
read_db $r11_dir/$::env(FROM_STAGE).odb
read_views
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

global_connect
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "$net: the grid is not connected"
  }
}
check_placement
check_start [read_start_snapshot $report_dir/start_cells.tsv]

# every port's net carries the port's name, as in 1.0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getName] ne [$bterm getName]} {
    error "r11 final: port [$bterm getName] is on net [$net getName]"
  }
}

write_db $r11_dir/final.odb
write_def $r11_dir/final.def
write_verilog $r11_dir/final.v
write_abstract_lef $r11_dir/final.lef
