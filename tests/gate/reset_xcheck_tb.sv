// Four-state reset testbench

`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CORE_NS = 8.0808;
  localparam real LINK_NS = 8.0;
  localparam real LINK_PHASE_NS = 2.7;
  localparam real SAMPLE_NS = 1.0;
  localparam int CONTROLS = 8;

  logic core_clk = 1'b0;
  logic axil_clk = 1'b0;
  logic link_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic link_rst_n = 1'b0;

  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  wire irq;
  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [7:0] scan_out;

  // Idle inputs, every master ready
  xsenc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pix_data(24'd0),
    .pix_lval(1'b0),
    .pix_fval(1'b0),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .s_axil_awaddr(12'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b1),
    .s_axil_araddr(12'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b1),
    .irq(irq),
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .m_axis_tlast(m_axis_tlast),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Clocks
  // axil_clk toggles on every core_clk rising edge, so its rising edges
  // coincide with every other one of core_clk.
  always #(CORE_NS / 2) core_clk = ~core_clk;

  always @(posedge core_clk) axil_clk <= ~axil_clk;

  initial begin
    #(LINK_PHASE_NS);
    forever begin
      link_clk = ~link_clk;
      #(LINK_NS / 2);
    end
  end

  // Count the edges that each reset sees
  int core_reset_core_edges = 0;
  int core_reset_link_edges = 0;
  int link_reset_link_edges = 0;
  int link_reset_core_edges = 0;
  int axil_reset_axil_edges = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) core_reset_core_edges++;
    if (!link_rst_n) link_reset_core_edges++;
  end

  always @(posedge link_clk) begin
    if (!core_rst_n) core_reset_link_edges++;
    if (!link_rst_n) link_reset_link_edges++;
  end

  always @(posedge axil_clk) begin
    if (!axil_rst_n) axil_reset_axil_edges++;
  end

  // Sample the outputs
  wire [CONTROLS-1:0] control = {irq, m_axis_tlast, m_axis_tvalid, s_axil_rvalid,
                                 s_axil_arready, s_axil_bvalid, s_axil_wready, s_axil_awready};
  string control_name [CONTROLS] = '{"s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready",
                                     "s_axil_rvalid", "m_axis_tvalid", "m_axis_tlast", "irq"};
  bit checking = 1'b0;
  int samples = 0;
  int control_unknown [CONTROLS];
  real control_first [CONTROLS];
  int rdata_unknown = 0;
  int tdata_unknown = 0;
  int response_unknown = 0;
  int scan_out_unknown = 0;

  always #(SAMPLE_NS) begin
    if (checking) begin
      samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
          if (control_unknown[i] == 0) begin
            control_first[i] = $realtime;
            $display("reset_xcheck: %s is %b at %.1f ns", control_name[i], control[i], $realtime);
          end
          control_unknown[i]++;
        end
      end
      if (^s_axil_rdata === 1'bx) rdata_unknown++;
      if (^m_axis_tdata === 1'bx) tdata_unknown++;
      if (^{s_axil_bresp, s_axil_rresp} === 1'bx) response_unknown++;
      if (^scan_out === 1'bx) scan_out_unknown++;
    end
  end

  int reset_cycles = 8;
  int settle_cycles = 32;
  int check_cycles = 500;
  int failures = 0;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));

    // Hold every reset from an unknown start
    $display("reset_xcheck: all resets asserted for %0d core_clk cycles", reset_cycles);
    #(reset_cycles * CORE_NS);

    // Release each reset after a falling edge of its own clock
    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b1;
        $display("reset_xcheck: core_rst_n released at %.1f ns after %0d core_clk and %0d link_clk edges",
                 $realtime, core_reset_core_edges, core_reset_link_edges);
      end
      begin
        @(negedge axil_clk);
        axil_rst_n = 1'b1;
        $display("reset_xcheck: axil_rst_n released at %.1f ns after %0d axil_clk edges",
                 $realtime, axil_reset_axil_edges);
      end
      begin
        @(negedge link_clk);
        link_rst_n = 1'b1;
        $display("reset_xcheck: link_rst_n released at %.1f ns after %0d link_clk and %0d core_clk edges",
                 $realtime, link_reset_link_edges, link_reset_core_edges);
      end
    join

    if (core_reset_core_edges < 4 || core_reset_link_edges < 4 || link_reset_link_edges < 4
        || link_reset_core_edges < 4 || axil_reset_axil_edges < 4) begin
      $display("reset_xcheck: a reset was shorter than its minimum length");
      failures++;
    end

    // Let the synchronizers settle, then watch the outputs
    #(settle_cycles * CORE_NS);
    $display("reset_xcheck: checking outputs from %.1f ns for %0d core_clk cycles", $realtime, check_cycles);
    checking = 1'b1;
    for (int cycle = 100; cycle <= check_cycles; cycle += 100) begin
      #(100 * CORE_NS);
      $display("reset_xcheck: %0d cycles checked", cycle);
    end
    checking = 1'b0;

    // Report
    for (int i = 0; i < CONTROLS; i++) begin
      if (control_unknown[i] > 0) begin
        failures++;
        $display("reset_xcheck: %-15s FAIL, unknown in %0d of %0d samples from %.1f ns",
                 control_name[i], control_unknown[i], samples, control_first[i]);
      end else begin
        $display("reset_xcheck: %-15s ok, ends at %b", control_name[i], control[i]);
      end
    end
    $display("reset_xcheck: data outputs with unknown bits, in samples of %0d: s_axil_rdata %0d, m_axis_tdata %0d, bresp and rresp %0d, scan_out %0d",
             samples, rdata_unknown, tdata_unknown, response_unknown, scan_out_unknown);
    $display("reset_xcheck: data outputs at the end: s_axil_rdata %h, m_axis_tdata %h, bresp %b, rresp %b, scan_out %b",
             s_axil_rdata, m_axis_tdata, s_axil_bresp, s_axil_rresp, scan_out);

    if (samples == 0 || failures > 0) begin
      $display("RESET XCHECK FAIL");
      $fatal(1);
    end
    $display("RESET XCHECK PASS");
    $finish;
  end

endmodule
