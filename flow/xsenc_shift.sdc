# Potto-XSENC scan shift mode

# Clocks
# The tester drives all three clock pins at 20 MHz, so axil_clk has its own
# clock here instead of the divided one of functional mode.
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name axil_clk -period 50.0 [get_ports axil_clk]
create_clock -name link_clk -period 50.0 [get_ports link_clk]
set_clock_uncertainty -setup 1.5 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# Shift mode holds scan_en high, which opens every clock gate and bypasses
# the reset synchronizers through test_mode.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Resets
# The tester holds every reset pin released while it shifts, since test_mode
# passes the pins straight to the flops and a pulse would clear the chains.
set_case_analysis 1 [get_ports {core_rst_n axil_rst_n link_rst_n}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axil_outside [at_mean_arrival axil_clk]
set link_outside [at_mean_arrival link_clk]

# Chains 0 to 5 are clocked by core_clk, chain 6 by axil_clk and chain 7 by link_clk
set core_inputs [get_ports {pix_data[*] pix_lval pix_fval core_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set axil_inputs [concat [get_ports -filter "direction == input" s_axil_*] [get_ports {axil_rst_n scan_in[6]}]]
set axil_outputs [concat [get_ports -filter "direction == output" s_axil_*] [get_ports {irq scan_out[6]}]]
set link_inputs [get_ports {m_axis_tready link_rst_n scan_in[7]}]
set link_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast scan_out[7]}]

# Inputs
set_input_delay {*}$core_outside -max 20.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_input_delay {*}$axil_outside -max 20.0 $axil_inputs
set_input_delay {*}$axil_outside -min 0.0 $axil_inputs
set_input_delay {*}$link_outside -max 20.0 $link_inputs
set_input_delay {*}$link_outside -min 0.0 $link_inputs

# Outputs
set_output_delay {*}$core_outside -max 20.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_output_delay {*}$axil_outside -max 20.0 $axil_outputs
set_output_delay {*}$axil_outside -min 0.0 $axil_outputs
set_output_delay {*}$link_outside -max 20.0 $link_outputs
set_output_delay {*}$link_outside -min 0.0 $link_outputs


# Link crossings
# The scan chains never cross a domain, and the tester clocks have no stated
# phase, so the functional crossings into sync_bit first stages keep the
# one-period bound of functional mode, with no hold check.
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
