source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_ch -period 12.0 [get_ports clk_ch]
create_clock -name clk_ref -period 20.0 [get_ports clk_ref]
create_clock -name clk_bm -period 15.0 [get_ports clk_bm]
create_clock -name clk_cfg -period 50.0 [get_ports clk_cfg]
if {$mode eq "scan_shift"} {
  create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
}

foreach clock [all_clocks] {
  set_clock_uncertainty -setup [expr {0.03 * [get_property $clock period]}] $clock
  set_clock_uncertainty -hold 0.05 $clock
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs come with a typical view only, so they get twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */sky130_sram_*]

# the SRAM Liberty limits its inputs to a 0.04 ns transition, which no driver
# meets, so every net is held to 1 ns instead
set_max_transition 1.0 [current_design]

# port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [concat [all_inputs] [all_outputs]]

# stream and interrupt ports on clk_bm
if {$mode ne "scan_shift"} {
  set outside [at_mean_arrival clk_bm]
  set stream_inputs [get_ports {in_tdata[*] in_tvalid in_tlast}]
  set_input_delay {*}$outside -max 6.0 $stream_inputs
  set_input_delay {*}$outside -min 0.0 $stream_inputs
  set_output_delay {*}$outside -max 6.0 [get_ports in_tready]
  set_output_delay {*}$outside -min 0.0 [get_ports in_tready]

  set_input_delay {*}$outside -max 7.5 [get_ports out_tready]
  set_input_delay {*}$outside -min 0.0 [get_ports out_tready]
  set stream_outputs [get_ports {out_tdata[*] out_tvalid out_tlast done_irq}]
  set_output_delay {*}$outside -max 7.5 $stream_outputs
  set_output_delay {*}$outside -min 0.0 $stream_outputs
}

# register ring on clk_cfg
if {$mode ne "scan_shift"} {
  set outside [at_mean_arrival clk_cfg]
  set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
  set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
  set_input_delay {*}$outside -max 22.0 $ring_inputs
  set_input_delay {*}$outside -min 0.0 $ring_inputs
  set_output_delay {*}$outside -max 20.0 $ring_outputs
  set_output_delay {*}$outside -min 0.0 $ring_outputs
}

# every data port on scan_clk in shift
if {$mode eq "scan_shift"} {
  set outside [at_mean_arrival scan_clk]
  set shift_inputs [get_ports {in_tdata[*] in_tvalid in_tlast out_tready ring_in_data[*] ring_in_frame scan_in[*]}]
  set shift_outputs [get_ports {in_tready out_tdata[*] out_tvalid out_tlast done_irq ring_out_data[*] ring_out_frame scan_out[*]}]
  set_input_delay {*}$outside -max 10.0 $shift_inputs
  set_input_delay {*}$outside -min 0.0 $shift_inputs
  set_output_delay {*}$outside -max 10.0 $shift_outputs
  set_output_delay {*}$outside -min 0.0 $shift_outputs
}

# every crossing is bounded to one clk_ch period, the fastest clock on either
# side, and loses its hold check, since the two clocks have no phase relation
set crossing_bound 12.0

# the select and the three resets are asynchronous and reach only
# synchronizers, so just their wire delay is bounded, and the zero input delay
# only gives the timer a start point for that bound
set asynchronous_inputs [get_ports {rate_select core_reset_n bm_reset_n cfg_reset_n}]
set_input_delay 0.0 -clock clk_ch $asynchronous_inputs
set_max_delay $crossing_bound -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# the mux token toggles pass between clk_ch and clk_ref through two-flop synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_pins u_clock_mux/ch_pass*/CLK] -to [get_pins u_clock_mux/u_ch_pass_at_ref/first_stage*/D]
set_false_path -hold -from [get_pins u_clock_mux/ch_pass*/CLK] -to [get_pins u_clock_mux/u_ch_pass_at_ref/first_stage*/D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_pins u_clock_mux/ref_pass*/CLK] -to [get_pins u_clock_mux/u_ref_pass_at_ch/first_stage*/D]
set_false_path -hold -from [get_pins u_clock_mux/ref_pass*/CLK] -to [get_pins u_clock_mux/u_ref_pass_at_ch/first_stage*/D]

# the two branch enables reach CLOCK_STATUS through a synchronizer on the ring clock
set branch_enables [get_pins {u_clock_mux/ch_enabled*/CLK u_clock_mux/ref_enabled*/CLK}]
set_max_delay $crossing_bound -ignore_clock_latency -from $branch_enables -to [get_pins u_ring_node/u_clock_status/first_stage*/D]
set_false_path -hold -from $branch_enables -to [get_pins u_ring_node/u_clock_status/first_stage*/D]

# in shift every register outside the mux runs on scan_clk, so the crossings
# below exist only in operation
if {$mode ne "scan_shift"} {
  # the Gray pointers of the stream FIFOs change one bit at a time into two-flop synchronizers
  foreach fifo {u_input_fifo u_output_fifo} {
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_pins $fifo/write_gray*/CLK] -to [get_pins $fifo/u_write_gray_at_read/first_stage*/D]
    set_false_path -hold -from [get_pins $fifo/write_gray*/CLK] -to [get_pins $fifo/u_write_gray_at_read/first_stage*/D]
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_pins $fifo/read_gray*/CLK] -to [get_pins $fifo/u_read_gray_at_write/first_stage*/D]
    set_false_path -hold -from [get_pins $fifo/read_gray*/CLK] -to [get_pins $fifo/u_read_gray_at_write/first_stage*/D]
  }

  # a FIFO entry is read on the other side only once its write pointer has
  # passed the synchronizer, two read clock edges after the write
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_pins u_input_fifo/entries*/CLK] -to [get_clocks $core_clock]
  set_false_path -hold -from [get_pins u_input_fifo/entries*/CLK] -to [get_clocks $core_clock]
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_pins u_output_fifo/entries*/CLK] -to [get_clocks clk_bm]
  set_false_path -hold -from [get_pins u_output_fifo/entries*/CLK] -to [get_clocks clk_bm]

  # the configuration update toggle crosses into the core through a synchronizer
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_pins u_ring_node/update_toggle*/CLK] -to [get_pins u_ring_node/u_update_at_core/first_stage*/D]
  set_false_path -hold -from [get_pins u_ring_node/update_toggle*/CLK] -to [get_pins u_ring_node/u_update_at_core/first_stage*/D]

  # the core copies the transfer register only once the toggle has passed its
  # synchronizer, and the ring side changes it only after the core's
  # acknowledge has returned through another, so it holds still while taken
  set transfer [get_pins u_ring_node/config_transfer*/CLK]
  set core_copies [get_pins {u_ring_node/nominal_frequency[*/D u_ring_node/proportional_shift*/D u_ring_node/integral_shift*/D u_ring_node/slicer_threshold[*/D}]
  set_max_delay $crossing_bound -ignore_clock_latency -from $transfer -to $core_copies
  set_false_path -hold -from $transfer -to $core_copies
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_pins u_ring_node/update_seen*/CLK] -to [get_pins u_ring_node/u_update_acknowledge/first_stage*/D]
  set_false_path -hold -from [get_pins u_ring_node/update_seen*/CLK] -to [get_pins u_ring_node/u_update_acknowledge/first_stage*/D]

  # the status request and acknowledge toggles cross through synchronizers
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_pins u_ring_node/status_request*/CLK] -to [get_pins u_ring_node/u_request_at_cfg/first_stage*/D]
  set_false_path -hold -from [get_pins u_ring_node/status_request*/CLK] -to [get_pins u_ring_node/u_request_at_cfg/first_stage*/D]
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_pins u_ring_node/status_acknowledge*/CLK] -to [get_pins u_ring_node/u_acknowledge_at_core/first_stage*/D]
  set_false_path -hold -from [get_pins u_ring_node/status_acknowledge*/CLK] -to [get_pins u_ring_node/u_acknowledge_at_core/first_stage*/D]

  # the status transfer register holds still from the request toggle until
  # the acknowledge returns, so the ring side copies a stable word
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_pins u_ring_node/status_transfer*/CLK] -to [get_pins u_ring_node/status_register*/D]
  set_false_path -hold -from [get_pins u_ring_node/status_transfer*/CLK] -to [get_pins u_ring_node/status_register*/D]

  # each stream reset synchronizer's release waits for the other side's
  # stream reset, which sets its flag asynchronously and reaches the output
  # through two flops on the synchronizer's own clock
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_pins u_core_stream_reset/second_stage*/CLK] -to [get_clocks clk_bm]
  set_false_path -hold -from [get_pins u_core_stream_reset/second_stage*/CLK] -to [get_clocks clk_bm]
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_pins u_bm_stream_reset/second_stage*/CLK] -to [get_clocks $core_clock]
  set_false_path -hold -from [get_pins u_bm_stream_reset/second_stage*/CLK] -to [get_clocks $core_clock]

  # The clear of the configuration transfer and the core's copy acts only
  # while the ring and the core are both in reset. Whichever domain leaves
  # reset first releases it asynchronously to the other domain's flops,
  # whose load, copy and synchronizer inputs then equal their cleared
  # values, so the release changes no state there. The ring's local reset
  # also reaches the core's status handshake through a synchronizer.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_pins u_core_only_reset/second_stage*/CLK] -to [get_clocks clk_cfg]
  set_false_path -hold -from [get_pins u_core_only_reset/second_stage*/CLK] -to [get_clocks clk_cfg]
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_pins u_cfg_reset/second_stage*/CLK] -to [get_clocks $core_clock]
  set_false_path -hold -from [get_pins u_cfg_reset/second_stage*/CLK] -to [get_clocks $core_clock]
}
