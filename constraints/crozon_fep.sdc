# Crozon-FEP timing constraints, modes func and shift

source /opt/signoff/sdc.tcl

# Sign-off names the mode. The flow times func with scan_en and scan_mode left free, so that
# placement and repair also see the scan shift paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "crozon_fep.sdc: no mode '$mode'; the modes are func and shift"
}

# Clocks
if {$mode eq "shift"} {
  set clk_period 40.0
  set hclk_period 40.0
} else {
  set clk_period 11.111
  set hclk_period 22.222
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.33 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty 0.6 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test pins
if {$mode eq "func"} {
  # Functional mode: scan shift off, reset synchronizers and clock gates in normal use
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
  # Scan shift: every scan flop takes its scan input, reset synchronizers bypassed, clock gates open
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# Drivers, loads and on-chip variation
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets in ns, from the interface specification. In shift every port has the tester's
# 10 ns, a quarter of the 40 ns shift period.
if {$mode eq "shift"} {
  set sample_input 10.0
  set ahb_input 10.0
  set ahb_output 10.0
  set cell_input 10.0
  set cell_output 10.0
  set pilot_output 10.0
  set bist_input 10.0
  set bist_output 10.0
} else {
  set sample_input 5.0
  set ahb_input 10.0
  set ahb_output 10.0
  set cell_input [expr {0.65 * $clk_period}]
  set cell_output [expr {0.65 * $clk_period}]
  set pilot_output 4.4
  set bist_input 5.0
  set bist_output 5.0
}
# Chain ends: the tester's 10 ns in shift; at speed in func the chain ends carry no data that anyone
# reads, and they get the 5 ns of the other test port, BIST
if {$mode eq "shift"} {
  set scan_input 10.0
  set scan_output 10.0
} else {
  set scan_input 5.0
  set scan_output 5.0
}

set core_reference [at_mean_arrival clk]
set bus_reference [at_mean_arrival hclk]

# clk: samples
set ports [get_ports {smp_valid smp_i[*] smp_q[*] smp_sym_start}]
set_input_delay {*}$core_reference -max $sample_input $ports
set_input_delay {*}$core_reference -min 0.0 $ports

# clk: cells to the time deinterleaver
set ports [get_ports {cell_i[*] cell_q[*] cell_index[*] cell_symbol[*] cell_valid}]
set_output_delay {*}$core_reference -max $cell_output $ports
set_output_delay {*}$core_reference -min 0.0 $ports
set ports [get_ports cell_ready]
set_input_delay {*}$core_reference -max $cell_input $ports
set_input_delay {*}$core_reference -min 0.0 $ports

# clk: pilots to the channel estimator
set ports [get_ports {pilot_i[*] pilot_q[*] pilot_index[*] pilot_valid}]
set_output_delay {*}$core_reference -max $pilot_output $ports
set_output_delay {*}$core_reference -min 0.0 $ports

# clk: memory BIST
set ports [get_ports bist_start]
set_input_delay {*}$core_reference -max $bist_input $ports
set_input_delay {*}$core_reference -min 0.0 $ports
set ports [get_ports {bist_done bist_fail}]
set_output_delay {*}$core_reference -max $bist_output $ports
set_output_delay {*}$core_reference -min 0.0 $ports

# hclk: AHB-Lite slave
set ports [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_burst[*] ahb_prot[*] ahb_wdata[*] ahb_ready}]
set_input_delay {*}$bus_reference -max $ahb_input $ports
set_input_delay {*}$bus_reference -min 0.0 $ports
set ports [get_ports {ahb_readyout ahb_resp ahb_rdata[*]}]
set_output_delay {*}$bus_reference -max $ahb_output $ports
set_output_delay {*}$bus_reference -min 0.0 $ports

# Scan chains 0 to 6 run on clk, chain 7 on hclk
set ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_reference -max $scan_input $ports
set_input_delay {*}$core_reference -min 0.0 $ports
set ports [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_reference -max $scan_output $ports
set_output_delay {*}$core_reference -min 0.0 $ports
set ports [get_ports scan_in[7]]
set_input_delay {*}$bus_reference -max $scan_input $ports
set_input_delay {*}$bus_reference -min 0.0 $ports
set ports [get_ports scan_out[7]]
set_output_delay {*}$bus_reference -max $scan_output $ports
set_output_delay {*}$bus_reference -min 0.0 $ports

# Scan enable and test mode reach both domains
set ports [get_ports {scan_en scan_mode}]
if {$mode ne "func"} {
  set_input_delay {*}$core_reference -max $scan_input $ports
  set_input_delay {*}$core_reference -min 0.0 $ports
  set_input_delay {*}$bus_reference -max $scan_input -add_delay $ports
  set_input_delay {*}$bus_reference -min 0.0 -add_delay $ports
}
if {$mode eq "flow"} {
  # The flow leaves both test pins free, so that the shift paths between scan flops are placed
  # and repaired with the functional ones. Paths from the pins themselves run only under the
  # 40 ns shift clock, which spans three core periods, and shift mode times them exactly,
  # hold included.
  set_multicycle_path 3 -setup -from $ports
  set_false_path -hold -from $ports
}

# Resets
set crossing_bound 11.1
if {$mode eq "shift"} {
  set reset_input 10.0
} else {
  set reset_input 0.0
}
set_input_delay {*}$core_reference -max $reset_input [get_ports rst_n]
set_input_delay {*}$core_reference -min 0.0 [get_ports rst_n]
if {$mode eq "func"} {
  # rst_n reaches only its two-stage synchronizer outside scan. The bound keeps the release at
  # the synchronizer within one core cycle.
  set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rst_n]
} elseif {$mode eq "flow"} {
  # With scan_mode free, rst_n also reaches every core flop through the synchronizer's bypass,
  # a path that runs only in shift. The flow gives it what shift mode does, the 40 ns period
  # less the pin's 10 ns, and keeps the one-cycle bound for the synchronizer alone.
  set bypassed {}
  set synchronizer {}
  foreach register [all_registers -clock clk -cells] {
    if {[string match u_rst_sync_clk.* [get_full_name $register]]} {
      lappend synchronizer $register
    } else {
      lappend bypassed $register
    }
  }
  if {[llength $synchronizer] != 2} {
    error "crozon_fep.sdc: [llength $synchronizer] registers in the core reset synchronizer, expected 2"
  }
  set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rst_n] -to $synchronizer
  set_max_delay 30.0 -from [get_ports rst_n] -to $bypassed
}
if {$mode eq "func"} {
  # Functional mode has no hold relation to keep at the synchronizer. The flow keeps the one
  # that shift mode times from the pin, so that its hold repair covers the removal check.
  set_false_path -hold -from [get_ports rst_n]
}

# hresetn is released in step with hclk, as AMBA requires, and the bus state machine takes it
# directly so that it serves a transfer in the first cycle after the reset. Its recovery and
# removal are timed like any AHB input.
if {$mode eq "shift"} {
  set bus_reset_input $reset_input
} else {
  set bus_reset_input $ahb_input
}
set_input_delay {*}$bus_reference -max $bus_reset_input [get_ports hresetn]
set_input_delay {*}$bus_reference -min 0.0 [get_ports hresetn]

# Crossings between clk and hclk. An empty list would widen an exception to every path, so a
# pattern that finds no register stops the reading.
proc registers_named {clock pattern} {
  set found {}
  foreach register [all_registers -clock $clock -cells] {
    if {[string match $pattern [get_full_name $register]]} {
      lappend found $register
    }
  }
  if {![llength $found]} {
    error "no $clock register matches $pattern"
  }
  return $found
}

# A first synchronizer stage samples a foreign clock's signal by design. The bound keeps the
# wire within one core cycle so that the second stage sees a settled value, and a hold check
# across asynchronous clocks means nothing.
set core_first_stages [registers_named clk *meta_q*]
set bus_first_stages [registers_named hclk *meta_q*]
set bus_registers [all_registers -clock hclk -cells]
set core_registers [all_registers -clock clk -cells]
set_max_delay -ignore_clock_latency $crossing_bound -from $bus_registers -to $core_first_stages
set_false_path -hold -from $bus_registers -to $core_first_stages
set_max_delay -ignore_clock_latency $crossing_bound -from $core_registers -to $bus_first_stages
set_false_path -hold -from $core_registers -to $bus_first_stages

# The AHB side holds address and write data stable from before its request rises until the
# acknowledge returns, so the core samples them at least two clk cycles after they settle.
set request_holding [registers_named hclk *u_ahb.hold_*]
set_max_delay -ignore_clock_latency $crossing_bound -from $request_holding -to [get_clocks clk]
set_false_path -hold -from $request_holding -to [get_clocks clk]

# The core holds its response (read data and error flag) from before its acknowledge rises
# until the request falls, so the AHB side samples it at least two hclk cycles after it settles.
set response_holding [registers_named clk *u_regs.resp_*]
set_max_delay -ignore_clock_latency $crossing_bound -from $response_holding -to [get_clocks hclk]
set_false_path -hold -from $response_holding -to [get_clocks hclk]
