# Oloron-VEQ timing constraints

# Pick the mode (func or shift)
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(VEQ_MODE)]} {
  set mode $::env(VEQ_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "unknown mode $mode"
}
set free_scan_enable [expr {[info exists ::env(VEQ_FREE_SCAN_ENABLE)] && $::env(VEQ_FREE_SCAN_ENABLE)}]

# Periods. The core clock of the 150 MHz grade is 6.6667 ns in functional mode; the crossing, reset and scan
# enable bounds below take core_cycle, so they follow it. Scan shift and cfg_clk keep 25 and 50 MHz, and the port
# budgets stay in ns, because the neighbours' budgets do not scale with the grade.
set clk_period 6.6667
set cfg_clk_period 20.0
set core_cycle $clk_period
if {$mode eq "shift"} {
  set clk_period 40.0
  set cfg_clk_period 40.0
}

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Config clock
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.6 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# Propagate both clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test pins
if {$mode eq "shift"} {
  # Hold scan enable high in shift, so that only the chains are timed.
  set_case_analysis 1 [get_ports scan_en]
  # Hold test mode high in shift, which bypasses the reset synchronizers.
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Hold test mode low in functional operation, so that the resets come from their synchronizers.
  set_case_analysis 0 [get_ports test_mode]
  if {!$free_scan_enable} {
    # Hold scan enable low in functional operation, so that only the functional data paths are timed.
    set_case_analysis 0 [get_ports scan_en]
  }
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Measure port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set config_clock [at_mean_arrival cfg_clk]
set port_budget 2.9
set register_port_budget 10.0
if {$mode eq "shift"} {
  set port_budget 10.0
  set register_port_budget 10.0
}

# West edge, symbol input and resets
set west_inputs [get_ports {in_valid in_frame_start in_i[*] in_q[*] in_profile[*] in_switch}]
set_input_delay {*}$core_clock -max $port_budget $west_inputs
set_input_delay {*}$core_clock -min 0.0 $west_inputs
set_input_delay {*}$core_clock -max $port_budget [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]

# East edge, equalized output
set east_outputs [get_ports {out_valid out_frame_start out_i[*] out_q[*] out_dec_i[*] out_dec_q[*] out_profile[*]}]
set_output_delay {*}$core_clock -max $port_budget $east_outputs
set_output_delay {*}$core_clock -min 0.0 $east_outputs

# North edge, BIST port
set bist_inputs [get_ports {bist_en bist_men[*] bist_wen bist_ren bist_addr[*] bist_din[*] bist_bm[*]}]
set_input_delay {*}$core_clock -max $port_budget $bist_inputs
set_input_delay {*}$core_clock -min 0.0 $bist_inputs
set_output_delay {*}$core_clock -max $port_budget [get_ports {bist_dout[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {bist_dout[*]}]

# North edge, register port and config reset
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$config_clock -max $register_port_budget $register_inputs
set_input_delay {*}$config_clock -min 0.0 $register_inputs
set_output_delay {*}$config_clock -max $register_port_budget $register_outputs
set_output_delay {*}$config_clock -min 0.0 $register_outputs
set_input_delay {*}$config_clock -max $port_budget [get_ports cfg_rst_n]
set_input_delay {*}$config_clock -min 0.0 [get_ports cfg_rst_n]

# North edge, scan (chain 0 on the config clock, chains 1 to 7 on the core clock)
set core_scan_inputs [get_ports {scan_en test_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max $port_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max $port_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$config_clock -max $port_budget [get_ports {scan_in[0]}]
set_input_delay {*}$config_clock -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$config_clock -max $port_budget [get_ports {scan_out[0]}]
set_output_delay {*}$config_clock -min 0.0 [get_ports {scan_out[0]}]

# Crossings between the config clock and the core clock
set config_registers [all_registers -clock cfg_clk]
set core_registers [all_registers -clock clk]
# Bound every path from the config front end into the core to one core period and cut its hold check. The
# request synchronizer takes at least that long to pass a request, and the handshake holds the fields stable.
set_max_delay -ignore_clock_latency $core_cycle -from $config_registers -to $core_registers
set_false_path -hold -from $config_registers -to $core_registers
# Bound every path from the core back to the config front end to one core period and cut its hold check. The
# acknowledge synchronizer qualifies the read data, which the core holds until the request falls.
set_max_delay -ignore_clock_latency $core_cycle -from $core_registers -to $config_registers
set_false_path -hold -from $core_registers -to $config_registers

# Asynchronous resets
if {$mode eq "func"} {
  # Bound the raw resets to one core period into their synchronizers and cut removal, because both are
  # asserted asynchronously and released through two synchronizer stages.
  set_max_delay -ignore_clock_latency $core_cycle -from [get_ports {rst_n cfg_rst_n}]
  set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
} else {
  # Bound both resets to one shift period and cut hold and removal. The tester holds them inactive through the
  # shift and moves them only with the clocks stopped, and test mode hands them straight to registers of both
  # clocks.
  set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n cfg_rst_n}]
  set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
}

# Free scan enable in the flow
if {$mode eq "func" && $free_scan_enable} {
  # Bound scan enable into the config front end to one core period and cut hold there. The flow leaves the pin
  # free so that shift paths get hold repair, and its input delay counts from the core clock only.
  set_max_delay -ignore_clock_latency $core_cycle -from [get_ports scan_en] -to $config_registers
  set_false_path -hold -from [get_ports scan_en] -to $config_registers
}
