# Potto-XSENC ECO revision, functional mode

# core_clk
create_clock -name core_clk -period 8.0808 [get_ports core_clk]
set_clock_uncertainty -setup 0.2424 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# axil_clk
create_generated_clock -name axil_clk -source [get_ports core_clk] -divide_by 2 [get_ports axil_clk]
set_clock_uncertainty -setup 0.4848 [get_clocks axil_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axil_clk]

# Window of axil_clk against core_clk
# The chip's divider makes the axil_clk edge arrive 0 to 0.8 ns after
# core_clk at the pins. Each crossing direction takes the 0.8 ns at the end
# of the window that is worse for it: hold from core_clk and setup from
# axil_clk. The window is not a source latency, because sign-off rejects a
# source latency that replaces a generated clock's measured one.
set_clock_uncertainty -setup 0.4848 -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_clock_uncertainty -hold 0.85 -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_clock_uncertainty -setup 1.0424 -from [get_clocks axil_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 -from [get_clocks axil_clk] -to [get_clocks core_clk]

# link_clk
create_clock -name link_clk -period 8.0 [get_ports link_clk]
set_clock_uncertainty -setup 0.24 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# Functional mode holds scan shift and the test bypasses off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# Timing models are written with XSENC_SDC_DRIVERS set to 0, because
# write_timing_model would count the driving cell into every arc.
if {![info exists ::env(XSENC_SDC_DRIVERS)] || $::env(XSENC_SDC_DRIVERS)} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axil_outside [at_mean_arrival axil_clk]
set link_outside [at_mean_arrival link_clk]

# Samples
set sample_ports [get_ports {pix_data[*] pix_lval pix_fval}]
set_input_delay {*}$core_outside -max 4.0 $sample_ports
set_input_delay {*}$core_outside -min 0.0 $sample_ports

# AXI4-Lite
set control_inputs [get_ports -filter "direction == input" s_axil_*]
set control_outputs [concat [get_ports -filter "direction == output" s_axil_*] [get_ports irq]]
set_input_delay {*}$axil_outside -max 7.3 $control_inputs
set_input_delay {*}$axil_outside -min 0.0 $control_inputs
set_output_delay {*}$axil_outside -max 7.3 $control_outputs
set_output_delay {*}$axil_outside -min 0.0 $control_outputs

# AXI4-Stream
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$link_outside -max 3.2 [get_ports m_axis_tready]
set_input_delay {*}$link_outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$link_outside -max 4.4 $stream_outputs
set_output_delay {*}$link_outside -min 0.0 $stream_outputs

# Resets
set_input_delay {*}$core_outside -max 3.2 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$axil_outside -max 3.2 [get_ports axil_rst_n]
set_input_delay {*}$axil_outside -min 0.0 [get_ports axil_rst_n]
set_input_delay {*}$link_outside -max 3.2 [get_ports link_rst_n]
set_input_delay {*}$link_outside -min 0.0 [get_ports link_rst_n]

# Test ports, by the clock of each chain
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_outside -max 3.2 $core_test_inputs
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
set_input_delay {*}$axil_outside -max 3.2 [get_ports {scan_in[6]}]
set_input_delay {*}$axil_outside -min 0.0 [get_ports {scan_in[6]}]
set_input_delay {*}$link_outside -max 3.2 [get_ports {scan_in[7]}]
set_input_delay {*}$link_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_outside -max 3.2 $core_test_outputs
set_output_delay {*}$core_outside -min 0.0 $core_test_outputs
set_output_delay {*}$axil_outside -max 3.2 [get_ports {scan_out[6]}]
set_output_delay {*}$axil_outside -min 0.0 [get_ports {scan_out[6]}]
set_output_delay {*}$link_outside -max 3.2 [get_ports {scan_out[7]}]
set_output_delay {*}$link_outside -min 0.0 [get_ports {scan_out[7]}]

# Reset pins
# Every reset pin is asynchronous to every clock and reaches its own domain
# and the far side of the output FIFO through reset synchronizers, so its
# paths are bounded in delay instead of timed against a clock edge.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n axil_rst_n link_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axil_rst_n link_rst_n}]

# Link crossings
# link_clk is asynchronous to core_clk and axil_clk. Every single-bit
# crossing enters the first stage of a sync_bit synchronizer, so the path
# into that stage is bounded to one link period instead of being timed
# against an edge pair of unrelated clocks, and it has no hold check.
proc sync_first_stages {clocks} {
  set stages {}
  foreach pin [get_pins -of_objects [all_registers -clock $clocks -cells] -filter "name == D"] {
    if {[string match {*u_sync*.meta*} [get_full_name $pin]]} {
      lappend stages $pin
    }
  }
  if {![llength $stages]} {
    error "no sync_bit first stage is clocked by $clocks"
  }
  return $stages
}
set link_side_stages [sync_first_stages link_clk]
set core_side_stages [sync_first_stages {core_clk axil_clk}]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks {core_clk axil_clk}] -to $link_side_stages
set_false_path -hold -from [get_clocks {core_clk axil_clk}] -to $link_side_stages
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks link_clk] -to $core_side_stages
set_false_path -hold -from [get_clocks link_clk] -to $core_side_stages

# Packet-end queue
# The link side reads an entry of queue_last only after the queue's Gray
# write count has passed its synchronizer, at least two link edges after the
# entry was written, so this data path needs only the same one-period bound.
set queue_entries [get_cells -hierarchical *queue_last*]
set segment_ends [get_pins -hierarchical *segment_last*/D]
set_max_delay 8.0 -ignore_clock_latency -from $queue_entries -to $segment_ends
set_false_path -hold -from $queue_entries -to $segment_ends
