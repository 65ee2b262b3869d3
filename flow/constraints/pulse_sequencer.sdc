# Pulse sequencer constraints

# Check the mode set by the including file
if {![info exists sdc_mode] || $sdc_mode ni {func shift flow}} {
  error "pulse_sequencer.sdc: set sdc_mode to func, shift or flow first"
}

# Set the periods and the setup uncertainty, 3 % of each functional period
if {$sdc_mode eq "shift"} {
  set core_period 10000
  set lnk_period  10000
  set ring_period 10000
  set core_setup_uncertainty 300
  set lnk_setup_uncertainty  300
  set ring_setup_uncertainty 300
} else {
  set core_period 1111
  set lnk_period  1600
  set ring_period 10000
  set core_setup_uncertainty 33.4
  set lnk_setup_uncertainty  48
  set ring_setup_uncertainty 300
}
set hold_uncertainty 8
set crossing_bound 1111

# Define the clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name lnk_clk -period $lnk_period [get_ports lnk_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup $lnk_setup_uncertainty [get_clocks lnk_clk]
set_clock_uncertainty -setup $ring_setup_uncertainty [get_clocks ring_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks {core_clk lnk_clk ring_clk}]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10 % each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# Hold the test pins
# Functional timing holds scan off and shift timing holds it on. The flow
# leaves both pins free so that shift paths are repaired along with the rest.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Repair input ports with 10 ps more hold than other paths
# Extraction of release 1.1 read a scan input's path to its chain head 14 ps
# shorter than the global-route estimate, against at most 6 ps on register
# paths. The flow times every input 10 ps early on its hold side for that
# reason; the sign-off modes keep the budgets of the specification.
set input_hold [expr {$sdc_mode eq "flow" ? -10 : 0}]
set core_outside [at_mean_arrival core_clk]
set lnk_outside [at_mean_arrival lnk_clk]
set ring_outside [at_mean_arrival ring_clk]

# core_clk: measurement inputs and drive outputs (east)
set_input_delay {*}$core_outside -max 555 [get_ports {meas_valid[*] meas_result[*]}]
set_input_delay {*}$core_outside -min $input_hold [get_ports {meas_valid[*] meas_result[*]}]
set_output_delay {*}$core_outside -max 500 [get_ports {drive_0_i[*] drive_0_q[*] drive_1_i[*] drive_1_q[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {drive_0_i[*] drive_0_q[*] drive_1_i[*] drive_1_q[*]}]

# lnk_clk: instruction stream (west)
set_input_delay {*}$lnk_outside -max 640 [get_ports {stream_tdata[*] stream_tdest[*] stream_tvalid}]
set_input_delay {*}$lnk_outside -min $input_hold [get_ports {stream_tdata[*] stream_tdest[*] stream_tvalid}]
set_output_delay {*}$lnk_outside -max 720 [get_ports stream_tready]
set_output_delay {*}$lnk_outside -min 0 [get_ports stream_tready]

# ring_clk: register ring (south)
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring_outside -min $input_hold [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data[*] ring_out_frame}]

# Scan (south)
# Chains 0 to 7 shift on core_clk, chain 8 on lnk_clk and chain 9 on
# ring_clk. Each pin has 40 % of its clock's period, which is 4 ns of the
# 10 ns shift cycle.
set scan_share 0.4
set core_scan_budget [expr {round($scan_share * $core_period)}]
set lnk_scan_budget [expr {round($scan_share * $lnk_period)}]
set ring_scan_budget [expr {round($scan_share * $ring_period)}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min $input_hold $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# scan_en and scan_mode are held in both modes, and scan_en changes only at
# the 10 ns shift clock. The flow, which leaves them free, times them from the
# clock edge, because a 444 ps budget at the 1.111 ns core period would ask
# scan_en to reach every scan flop and regional gate in 667 ps, a
# requirement of neither mode. Their hold is timed as in shift.
set test_control_budget [expr {$sdc_mode eq "flow" ? 0 : $core_scan_budget}]
set_input_delay {*}$core_outside -max $test_control_budget [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -min $input_hold [get_ports {scan_en scan_mode}]

set_input_delay {*}$lnk_outside -max $lnk_scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$lnk_outside -min $input_hold [get_ports {scan_in[8]}]
set_output_delay {*}$lnk_outside -max $lnk_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$lnk_outside -min 0 [get_ports {scan_out[8]}]

set_input_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_in[9]}]
set_input_delay {*}$ring_outside -min $input_hold [get_ports {scan_in[9]}]
set_output_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_out[9]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[9]}]

# Repair the macro inputs with 10 ps more hold than other paths
# The macro data pins need 50 ps of hold, and extraction of release 1.1 read
# a library write-data path 11 ps short of the global-route estimate. The
# flow raises the hold uncertainty at each macro clock pin to cover it.
if {$sdc_mode eq "flow"} {
  set macro_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64 || ref_name == fakeram7_256x32"] -filter "is_clock"]
  set_clock_uncertainty -hold [expr {$hold_uncertainty + 10}] $macro_clock_pins
}

# Bound the asynchronous resets
# core_rst_n is asynchronous to every clock. It reaches reset synchronizers
# on all three clocks and the stream_tready clear directly, so its delay is
# bounded to one core period and its removal side is not timed.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# lnk_rst_n reaches the buffer reset synchronizers and the stream_tready
# clear, with the same bound as core_rst_n.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports lnk_rst_n]
set_false_path -hold -from [get_ports lnk_rst_n]

# ring_rst_n reaches the ring reset synchronizer, with the same bound as
# core_rst_n.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Bound the crossings into core_clk
# The three clocks are unrelated. Every crossing ends in a synchronizer or in
# data held stable by a synchronized handshake, so only its delay is bounded,
# to one core period, and hold is not timed.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks lnk_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks lnk_clk] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Bound the crossings into lnk_clk
# The read pointers cross from the core, bounded like the crossings above.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lnk_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lnk_clk]

# Bound the crossings into ring_clk
# The handshake acknowledge and its held read data cross from the core,
# bounded like the crossings above. No path joins lnk_clk and ring_clk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
