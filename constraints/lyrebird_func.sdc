# The flow sources this file again once the clock tree is built, with
# ::clock_tree_built set, so that the port budgets follow the tree.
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

# The functional data pins of the given registers. Bounding a synchronizer
# through its D pin leaves the scan path from the previous chain flop, which
# runs in the synchronizer's own clock, with its hold check.
proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    lappend pins [get_pins [get_full_name $cell]/D]
  }
  return $pins
}

# CLOCKS
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_evt -period 10.0 [get_ports clk_evt]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# EVENT BUS
set outside [at_mean_arrival clk_evt]
set_input_delay {*}$outside -max 4.5 [get_ports {evt_valid evt_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$outside -max 4.5 [get_ports evt_ready]
set_output_delay {*}$outside -min 0.0 [get_ports evt_ready]

# RESULT STREAM
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 3.3 [get_ports res_ready]
set_input_delay {*}$outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$outside -max 3.3 [get_ports {res_valid res_data[*] res_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {res_valid res_data[*] res_last}]

# REGISTER RING
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 20.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$outside -max 20.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# SCAN PORTS
# Chains 0 to 5 shift on clk_core, chain 6 on clk_evt and chain 7 on clk_ring.
# Each pair gets the budget of its clock's own interface, and its shift timing
# at 25 MHz is judged in the scan_shift mode.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 3.3 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_output_delay {*}$outside -max 3.3 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set outside [at_mean_arrival clk_evt]
set_input_delay {*}$outside -max 4.5 [get_ports {scan_in[6]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$outside -max 4.5 [get_ports {scan_out[6]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[6]}]
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 20.0 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]

# RESETS AND TEST CONTROLS
# The resets are asynchronous. Each reaches its own domain's flops through the
# test-mode bypass and the other domains' reset-guard synchronizers, so its tree
# is bounded to one period of clk_core, the fastest clock that any of them
# reaches. The input delay only names a clock for the port, and the bound
# replaces its setup check.
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_evt [get_ports rst_evt_n]
set_input_delay 0.0 -clock clk_ring [get_ports rst_ring_n]
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_core_n rst_evt_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_evt_n rst_ring_n}]

# The flow leaves test_mode and scan_en free and bounded, so that the reset
# bypasses and the shift paths get repaired. Sign-off times func as the block
# runs in the field, with both held at 0.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
} else {
  # test_mode only changes while the clocks are stopped and holds for a whole
  # test, so one shift period bounds its path from the west edge to every
  # reset bypass and macro enable.
  set_input_delay 0.0 -clock clk_core [get_ports test_mode]
  set_max_delay 40.0 -ignore_clock_latency -from [get_ports test_mode]
  set_false_path -hold -from [get_ports test_mode]

  # scan_en is held in func and switches between shift and capture at the 25 MHz
  # test clock, so it must settle within half a shift period. It stays free here
  # so that the shift paths get their hold repair.
  set_input_delay 0.0 -clock clk_core [get_ports scan_en]
  set_max_delay 20.0 -ignore_clock_latency -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# CROSSINGS INTO SYNCHRONIZERS
# Every first stage of a two-stage synchronizer takes a signal from another
# domain. They are named by the receiving stage because synthesis may take a
# Gray pointer's top bit from the binary counter that equals it.
#
# Gray pointer bits must land within one period of the faster clock of the
# pair, so that the receiver never sees two bits move in one of its cycles.
set pointers [crossing_registers u_ingress.u_fifo.g_wr_sync*.u_sync.stage1* u_ingress.u_fifo.g_rd_sync*.u_sync.stage1* \
  u_ring.u_queue.g_wr_sync*.u_sync.stage1* u_ring.u_queue.g_rd_sync*.u_sync.stage1*]
set_max_delay 8.333 -ignore_clock_latency -to [data_pins $pointers]
set_false_path -hold -to [data_pins $pointers]

# The reset guards and the snapshot toggles are levels that stay put for many
# cycles, bounded by one period of the receiving clock.
set levels [crossing_registers u_ingress.u_evt_alive_sync.stage1* u_ring.u_core_port.u_ring_alive_sync.stage1* \
  u_ring.u_core_port.u_acknowledge_sync.stage1*]
set_max_delay 8.333 -ignore_clock_latency -to [data_pins $levels]
set_false_path -hold -to [data_pins $levels]
set levels [crossing_registers u_ingress.u_core_alive_sync.stage1*]
set_max_delay 10.0 -ignore_clock_latency -to [data_pins $levels]
set_false_path -hold -to [data_pins $levels]
set levels [crossing_registers u_ring.u_core_alive_sync.stage1* u_ring.u_request_sync.stage1*]
set_max_delay 40.0 -ignore_clock_latency -to [data_pins $levels]
set_false_path -hold -to [data_pins $levels]

# CROSSINGS OF HELD DATA
# A FIFO word is written before its write pointer moves and holds until the
# core has read it, at least three core cycles later, so one core period
# bounds the path from the word to the reader.
set words [crossing_registers {u_ingress.u_fifo.g_word[*].word[*} {u_ring.u_queue.g_word[*].word[*}]
set_max_delay 8.333 -ignore_clock_latency -from $words -to [get_clocks clk_core]
set_false_path -hold -from $words -to [get_clocks clk_core]

# The snapshot words are loaded before the request toggles and hold until the
# acknowledge returns, at least two ring cycles after they are captured, so
# one ring period bounds them.
set held [crossing_registers u_ring.u_core_port.snapshot_data* u_ring.u_core_port.snapshot_group* \
  u_ring.u_core_port.snapshot_applied*]
set_max_delay 40.0 -ignore_clock_latency -from $held -to [get_clocks clk_ring]
set_false_path -hold -from $held -to [get_clocks clk_ring]
