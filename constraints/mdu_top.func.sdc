# CLOCK
set period 1111
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds the scan enable low, so shift paths are not timed here.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports core_* -filter "direction == output"]

# PARTITION INPUTS
# The partitions' timing models give their input pins no slew limit, though
# each pin drives a kit cell inside. The kit's own 320 ps is set on the
# whole design, so that it holds at those pins too.
set_max_transition 320 [current_design]

# PORTS
# Every top port is registered next to its pin. Delays count from the mean
# clock arrival.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set router_inputs [get_ports rtr_* -filter "direction == input"]
set router_outputs [get_ports rtr_* -filter "direction == output"]
set core_inputs [get_ports core_* -filter "direction == input"]
set core_outputs [get_ports core_* -filter "direction == output"]
set other_inputs [get_ports {rst_n scan_en scan_in*}]
set other_outputs [get_ports scan_out*]

# ROUTER LINK
set_input_delay {*}$outside -max 450 $router_inputs
set_input_delay {*}$outside -min 0 $router_inputs
set_output_delay {*}$outside -max 450 $router_outputs
set_output_delay {*}$outside -min 0 $router_outputs

# CORE PORTS
set_input_delay {*}$outside -max 560 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 560 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# RESET AND TEST
set_input_delay {*}$outside -max 560 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 560 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
