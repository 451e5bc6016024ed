# times in ps, capacitances in fF

# scan shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memory models have a typical view only, so their delays carry 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# the kit's cells carry a 320 ps slew limit in their Liberty and the tiles' views carry none, so the same
# limit on every pin holds the wires into the tiles' inputs to it too: at placement, 193 tile input pins
# read up to 1,680 ps (record top_probe)
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set tester [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# every port at 30% of the shift period, the ring ports and ring chain on ring_clk
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid ring_out_ready scan_ring_in}]
set ring_outputs [get_ports {ring_in_ready ring_out_data[*] ring_out_valid scan_ring_out}]
set_input_delay {*}$ring -max 3000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 3000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs
set_input_delay {*}$tester -max 3000 [get_ports {x_data[*] x_valid dy_data[*] dy_valid dw_ready scan_en scan_in[*]}]
set_input_delay {*}$tester -min 0 [get_ports {x_data[*] x_valid dy_data[*] dy_valid dw_ready scan_en scan_in[*]}]

# scan_en is timed from clk like the other tester inputs. Its pins on the ring_clk side (the ring flops'
# SE and the ring clock gates' test enables) are held at 1 instead: seen from ring_clk, the tester's clk
# edge is a crossing, which sign-off bounds at 889 ps, and a second reference from ring_clk would be
# crossings back into every clk pin. The synthesized netlist has no SE pins on its flops yet
set scan_ring_pins [get_pins -of_objects [all_registers -clock ring_clk] -filter "name == SE"]
foreach gate {held frame kernel channels derived output} {
  lappend scan_ring_pins [get_pins u_ring.u_${gate}_gate.gate/SE]
}
set_case_analysis 1 $scan_ring_pins
set_output_delay {*}$tester -max 3000 [get_ports {x_ready dy_ready dw_data[*] dw_valid scan_out[*]}]
set_output_delay {*}$tester -min 0 [get_ports {x_ready dy_ready dw_data[*] dw_valid scan_out[*]}]

# the reset pins are asynchronous and reach only the first stage of their synchronizers
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# the two clock domains stay asynchronous while shifting, so crossings keep their functional bound
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
