# VIEWS OF ONE CORNER
# Only this corner's Liberty is loaded. With several corners in one session,
# the fast model takes the slow corner's clock-to-output, which hides hold
# misses at the chip. The kit's fast standard-cell view is characterized at
# -40 C and the SRAM's at -55 C.
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist
switch -- $corner {
  slow {
    set views [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib]
  }
  typ {
    set views [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib ${sram}_typ_1p20V_25C.lib]
  }
  fast {
    set views [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]
  }
  default {
    error "CORNER must be slow, typ or fast, not $corner"
  }
}
foreach view $views {
  read_liberty $view
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# CONSTRAINTS
# The SDC is read after the parasitics, since its port budgets are measured
# from the tree. Its run-time copy has no set_driving_cell, which the model
# would count into every arc from a clock port, and no set_load.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# Every search between the asynchronous clocks repeats this warning.
suppress_message STA 1010

# MODEL
write_timing_model -library_name lyrebird_$corner -cell_name lyrebird $::env(LIB)

# FLAT TIMING OF PORT PATHS
# The model leaves out derates, clock uncertainty and port delays, so the
# derates are removed here and each figure is built from the path alone, as
# the model builds its arcs.
unset_timing_derate
set figures [open $::env(FIGURES) w]
puts $figures "# corner $corner"
puts $figures "# kind port clock check transition ns"

# Setup and hold of inputs, the worst over the registers of each clock
set inputs [get_ports {res_ready scan_in[0] scan_in[5] evt_valid evt_data[0] evt_data[31] ring_in_valid ring_in_data[0]}]
foreach port $inputs {
  set name [get_full_name $port]
  set found 0
  foreach transition {rise fall} {
    foreach {side check} {max setup min hold} {
      set worst {}
      foreach end [find_timing_paths -${transition}_from $port -path_delay $side \
                     -group_path_count 100000 -endpoint_path_count 1] {
        if {![$end is_check] || [$end is_path_delay]} {
          continue
        }
        set path [$end path]
        set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
        set latency [$end target_clk_delay]
        if {$side eq "max"} {
          set value [expr {$delay - $latency + [$end margin]}]
        } else {
          set value [expr {$latency + [$end margin] - $delay}]
        }
        set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
        set key "[get_name [$end target_clk]] ${check}_$edge"
        if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
          dict set worst $key $value
        }
      }
      dict for {key value} $worst {
        puts $figures [format "input %s %s %s %.5f" $name $key $transition [sta::time_sta_ui $value]]
        incr found
      }
    }
  }
  if {!$found} {
    error "$name reaches no register"
  }
}

# Clock to output, with no load on the port. Every port register is clocked
# on the rising edge.
set outputs [get_ports {res_valid res_last res_data[*] evt_ready ring_out_valid ring_out_data[0] scan_out[0]}]
foreach port $outputs {
  set name [get_full_name $port]
  set found 0
  foreach clock [all_clocks] {
    foreach transition {rise fall} {
      foreach {side check} {max late min early} {
        foreach end [find_timing_paths -from $clock -${transition}_to $port -path_delay $side \
                       -group_path_count 1 -endpoint_path_count 1] {
          if {![$end is_output_delay]} {
            continue
          }
          puts $figures [format "output %s %s rising_edge_%s %s %.5f" $name [get_name $clock] $check $transition \
            [sta::time_sta_ui [$end data_arrival_time]]]
          incr found
        }
      }
    }
  }
  if {!$found} {
    error "$name is reached by no register"
  }
}

# Insertion delay of each clock
foreach clock [all_clocks] {
  set latencies {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    foreach side {min max} {
      set arrival [get_property $pin arrival_${side}_rise]
      if {$arrival ne ""} {
        lappend latencies [expr {$arrival}]
      }
    }
  }
  if {[llength $latencies]} {
    puts $figures [format "clock %s %s min_clock_tree_path rise %.5f" [get_name $clock] [get_name $clock] \
      [tcl::mathfunc::min {*}$latencies]]
    puts $figures [format "clock %s %s max_clock_tree_path rise %.5f" [get_name $clock] [get_name $clock] \
      [tcl::mathfunc::max {*}$latencies]]
  }
}
close $figures
