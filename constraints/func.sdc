source constraints/common.sdc

# clocks
set period 941
create_clock -name clk -period $period [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test_mode is low outside scan and changes only with every clock held low,
# so the reset synchronizers and the macro write enables are live
set_case_analysis 0 [get_ports test_mode]
# shift is off, so every leaf clock mux passes the functional tree
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# data ports
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 375 [get_ports in_*]
set_input_delay {*}$outside -min 0 [get_ports in_*]
set_output_delay {*}$outside -max 420 [get_ports out_*]
set_output_delay {*}$outside -min 0 [get_ports out_*]

# test ports
# bist_en starts and ends a BIST run with clk running, so it is timed from its
# pin like the data inputs and is left free of case analysis
set test_inputs [get_ports {test_mode scan_en scan_clk* scan_in* bist_en}]
set test_outputs [get_ports {scan_out* bist_done bist_fail}]
set_input_delay {*}$outside -max [expr {0.4 * $period}] $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max [expr {0.4 * $period}] $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# register port
set register_side [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_side -max 5000 $register_inputs
set_input_delay {*}$register_side -min 0 $register_inputs
set_output_delay {*}$register_side -max 5000 $register_outputs
set_output_delay {*}$register_side -min 0 $register_outputs

# rst_n and reg_rst_n are asynchronous and reach only the reset synchronizers;
# bound their skew to one clk period so that release lands within a cycle
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# an asserted reset has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# settings and counters cross between clk and reg_clk as held data behind a
# synchronized toggle; one clk period bounds the data against the toggle
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# the two clocks are asynchronous, so the crossings have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
