source flow/setup.tcl
read_stage 8_eco

set report_dir $build_dir/reports
file mkdir $report_dir

global_connect
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "$net: the grid is not connected"
  }
}
check_placement

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_abstract_lef $build_dir/final.lef
