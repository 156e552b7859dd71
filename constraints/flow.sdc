# Kanab-KGEN timing for the layout flow, functional with scan_en free, in ps and fF

# clocks
set core_period 1176
create_clock -name core_clk -period $core_period [get_ports core_clk]

# The control clock is divided by two outside the block from the core clock's root, so its rising edges
# meet every second core edge and the crossings are timed as ordinary 2:1 paths.
set ctrl_period [expr {2 * $core_period}]
create_clock -name ctrl_clk -period $ctrl_period [get_ports ctrl_clk]

set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 70 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ctrl_clk}]

# With clock_tree_built set, as the flow sets it before sourcing this file again after clock tree
# synthesis and as sign-off sets it, the clocks propagate and the port budgets follow the built tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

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

# input stream, from the DMA
set stream_in [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_outside -max 530 $stream_in
set_input_delay {*}$core_outside -min 0 $stream_in
set_output_delay {*}$core_outside -max 530 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# output stream, to the key store
set stream_out [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -max 590 $stream_out
set_output_delay {*}$core_outside -min 0 $stream_out
set_input_delay {*}$core_outside -max 590 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# control interface and interrupt
set control_in [get_ports -filter "direction == input" s_axil_*]
set control_out [get_ports -filter "direction == output" {s_axil_* irq}]
set_input_delay {*}$ctrl_outside -max 940 $control_in
set_input_delay {*}$ctrl_outside -min 0 $control_in
set_output_delay {*}$ctrl_outside -max 940 $control_out
set_output_delay {*}$ctrl_outside -min 0 $control_out

# scan ports
# scan_en has no case analysis here, so that the shift paths get hold repair and the registers behind
# the clock gates stay clocked. The scan ports take the tester's 40% share of the core period, which
# is stricter than shift at 100 MHz.
set scan_budget [expr {0.4 * $core_period}]

# scan_en changes only in shift, where it has the 10 ns tester period less the tester's 40%. Timed
# at the core period it would make repair race 24,000 scan-enable pins against 1.176 ns, which no
# mode asks for, so its setup is bounded by the shift budget instead. Hold stays at the core clock.
set shift_enable_budget [expr {10000 - 0.4 * 10000}]
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_max_delay $shift_enable_budget -from [get_ports scan_en]
set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# resets
# Both reset pins are asynchronous and reach only the first stage of a two-stage synchronizer in their
# own domain. One core period bounds that wire, so the synchronizer stays beside its pin. Hold is not
# checked because the synchronizer resolves whatever edge arrives.
set reset_pins [get_ports {core_rst_n ctrl_rst_n}]

# The placer's timer leaves a port without an input delay unconstrained, whatever the max delay
# says, so each reset pin gets a zero delay on its own domain's clock.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ctrl_clk [get_ports ctrl_rst_n]
set_max_delay -ignore_clock_latency $core_period -from $reset_pins
set_false_path -hold -from $reset_pins
