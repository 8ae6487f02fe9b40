# Pin groups of the plan

# Bits of a bus, from the MSB
proc bus {name msb} {
  set bits {}
  for {set bit $msb} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Samples, west edge, north to south
set sample_pins [concat [bus pix_data 23] pix_lval pix_fval]

# AXI4-Lite, north window, west to east
set control_pins [concat \
  [bus s_axil_awaddr 11] s_axil_awvalid s_axil_awready \
  [bus s_axil_wdata 31] [bus s_axil_wstrb 3] s_axil_wvalid s_axil_wready \
  [bus s_axil_bresp 1] s_axil_bvalid s_axil_bready \
  [bus s_axil_araddr 11] s_axil_arvalid s_axil_arready \
  [bus s_axil_rdata 31] [bus s_axil_rresp 1] s_axil_rvalid s_axil_rready \
  irq axil_clk axil_rst_n]

# Stream and link clock, east edge, north to south
set stream_pins [concat [bus m_axis_tdata 31] m_axis_tvalid m_axis_tready m_axis_tlast link_clk link_rst_n]

# Test and core clock, south window, west to east
set test_pins [concat test_mode scan_en [bus scan_in 7] [bus scan_out 7] core_clk core_rst_n]

# The team's pin order, group by group
set pin_order [concat $sample_pins $control_pins $stream_pins $test_pins]
