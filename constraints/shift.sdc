# Kanab-KGEN scan shift mode, in ps and fF

# clocks
# The tester drives both clock pins at 100 MHz, in phase.
set tester_period 10000
create_clock -name core_clk -period $tester_period [get_ports core_clk]
create_clock -name ctrl_clk -period $tester_period [get_ports ctrl_clk]

set_clock_uncertainty -setup 35 [get_clocks {core_clk ctrl_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ctrl_clk}]

# With clock_tree_built set, as the flow sets it before sourcing this file again after clock tree
# synthesis and as sign-off sets it, the clocks propagate and the port budgets follow the built tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift holds every scan flop on its scan input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they take twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ctrl_outside [at_mean_arrival ctrl_clk]

# The tester drives and strobes every pin at 40% of its period, functional pins included.
set tester_budget [expr {0.4 * $tester_period}]

# scan ports
set_input_delay {*}$core_outside -max $tester_budget [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max $tester_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# streams
set stream_in [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_out [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core_outside -max $tester_budget $stream_in
set_input_delay {*}$core_outside -min 0 $stream_in
set_output_delay {*}$core_outside -max $tester_budget $stream_out
set_output_delay {*}$core_outside -min 0 $stream_out

# control interface and interrupt
set control_in [get_ports -filter "direction == input" s_axil_*]
set control_out [get_ports -filter "direction == output" {s_axil_* irq}]
set_input_delay {*}$ctrl_outside -max $tester_budget $control_in
set_input_delay {*}$ctrl_outside -min 0 $control_in
set_output_delay {*}$ctrl_outside -max $tester_budget $control_out
set_output_delay {*}$ctrl_outside -min 0 $control_out

# resets
# Both reset pins are asynchronous and reach only the first stage of a two-stage synchronizer in their
# own domain. The functional bound of one core period is kept here, so that both modes ask the same of
# the layout. Hold is not checked because the synchronizer resolves whatever edge arrives.
set reset_pins [get_ports {core_rst_n ctrl_rst_n}]
set_max_delay -ignore_clock_latency 1176 -from $reset_pins
set_false_path -hold -from $reset_pins
