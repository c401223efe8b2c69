if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Every pattern must name at least one register, so that an exception never
# widens to all paths when the RTL renames a register.
proc crossing_registers {args} {
  set found {}
  foreach pattern $args {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} {
      error "crossing pattern $pattern matches no register"
    }
    lappend found {*}$cells
  }
  return $found
}

# The functional data pins of the given registers, so that the scan path into
# a synchronizer keeps its hold check.
proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    lappend pins [get_pins [get_full_name $cell]/D]
  }
  return $pins
}

# CLOCKS
# The tester drives all three clock ports at 25 MHz during shift.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_evt -period 40.0 [get_ports clk_evt]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift holds test_mode and scan_en high: reset synchronizers pass their ports
# straight through, every clock gate is open, macro enables are forced low and
# every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# SCAN PORTS
# The tester applies and strobes each chain a quarter period from its clock.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set outside [at_mean_arrival clk_evt]
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[6]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[6]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[6]}]
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]

# FUNCTIONAL PORTS
# They carry no test data in shift, but keep their functional budgets so that
# every endpoint stays constrained.
set outside [at_mean_arrival clk_evt]
set_input_delay {*}$outside -max 4.5 [get_ports {evt_valid evt_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$outside -max 4.5 [get_ports evt_ready]
set_output_delay {*}$outside -min 0.0 [get_ports evt_ready]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 3.3 [get_ports res_ready]
set_input_delay {*}$outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$outside -max 3.3 [get_ports {res_valid res_data[*] res_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {res_valid res_data[*] res_last}]
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 20.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$outside -max 20.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# RESETS
# The resets stay released through shift. Through the bypass each reaches its
# flops directly, bounded by one shift period.
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_evt [get_ports rst_evt_n]
set_input_delay 0.0 -clock clk_ring [get_ports rst_ring_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_evt_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_evt_n rst_ring_n}]

# CROSSINGS
# The three shift clocks stay asynchronous. No crossing carries data in shift,
# since every flop takes its scan input, but the timer still sees the paths
# into the functional inputs. They keep the bound of one shift period, named as
# in the func constraints.
set crossing [crossing_registers u_ingress.u_fifo.g_wr_sync*.u_sync.stage1* u_ingress.u_fifo.g_rd_sync*.u_sync.stage1* \
  u_ring.u_queue.g_wr_sync*.u_sync.stage1* u_ring.u_queue.g_rd_sync*.u_sync.stage1* \
  u_ingress.u_evt_alive_sync.stage1* u_ring.u_core_port.u_ring_alive_sync.stage1* \
  u_ring.u_core_port.u_acknowledge_sync.stage1* u_ingress.u_core_alive_sync.stage1* \
  u_ring.u_core_alive_sync.stage1* u_ring.u_request_sync.stage1*]
set_max_delay 40.0 -ignore_clock_latency -to [data_pins $crossing]
set_false_path -hold -to [data_pins $crossing]
set words [crossing_registers {u_ingress.u_fifo.g_word[*].word[*} {u_ring.u_queue.g_word[*].word[*}]
set_max_delay 40.0 -ignore_clock_latency -from $words -to [get_clocks clk_core]
set_false_path -hold -from $words -to [get_clocks clk_core]
set held [crossing_registers u_ring.u_core_port.snapshot_data* u_ring.u_core_port.snapshot_group* \
  u_ring.u_core_port.snapshot_applied*]
set_max_delay 40.0 -ignore_clock_latency -from $held -to [get_clocks clk_ring]
set_false_path -hold -from $held -to [get_clocks clk_ring]
