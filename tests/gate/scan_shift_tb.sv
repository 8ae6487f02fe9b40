// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 50.0;

  logic core_clk = 1'b0;
  logic axil_clk = 1'b0;
  logic link_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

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

  xsenc dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .pix_data(24'd0),
    .pix_lval(1'b0),
    .pix_fval(1'b0),
    .axil_clk(axil_clk),
    .axil_rst_n(1'b1),
    .s_axil_awaddr(12'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b0),
    .s_axil_araddr(12'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b0),
    .irq(irq),
    .link_clk(link_clk),
    .link_rst_n(1'b1),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b0),
    .m_axis_tlast(m_axis_tlast),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift clocks, all three in phase
  always #(PERIOD_NS / 2) begin
    core_clk = ~core_clk;
    axil_clk = ~axil_clk;
    link_clk = ~link_clk;
  end

  int length [CHAINS];
  string clock_name [CHAINS];
  bit listed [CHAINS];
  int report_errors = 0;

  function automatic string expected_clock(input int chain);
    if (chain == 6) return "axil_clk";
    if (chain == 7) return "link_clk";
    return "core_clk";
  endfunction

  task automatic read_report(input string path);
    int file;
    int fields;
    int chain;
    int chain_length;
    int line_number = 0;
    int count = 0;
    string line;
    string clock;
    string in_port;
    string out_port;
    string extra;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift: cannot open chain report %s", path);
      report_errors++;
      return;
    end

    while ($fgets(line, file) > 0) begin
      line_number++;
      fields = $sscanf(line, "chain %d %s %d %s %s %s", chain, clock, chain_length, in_port, out_port, extra);

      // Skip blank lines
      if (fields <= 0 && $sscanf(line, "%s", extra) <= 0) begin
        continue;
      end

      if (fields != 5 || chain < 0 || chain >= CHAINS || chain_length < 1
          || in_port != $sformatf("scan_in[%0d]", chain)
          || out_port != $sformatf("scan_out[%0d]", chain)) begin
        $display("scan_shift: chain report line %0d not understood: %s", line_number, line);
        report_errors++;
        continue;
      end

      if (clock != expected_clock(chain)) begin
        $display("scan_shift: chain %0d is on %s, expected %s", chain, clock, expected_clock(chain));
        report_errors++;
        continue;
      end

      if (listed[chain]) begin
        $display("scan_shift: chain %0d listed twice (line %0d)", chain, line_number);
        report_errors++;
        continue;
      end

      listed[chain] = 1'b1;
      length[chain] = chain_length;
      clock_name[chain] = clock;
      count++;
    end
    $fclose(file);

    if (count != CHAINS) begin
      $display("scan_shift: chain report lists %0d chains, expected %0d", count, CHAINS);
      report_errors++;
    end
  endtask

  // Pattern generator (xorshift32)
  int unsigned random_state;

  function automatic logic [CHAINS-1:0] next_bits();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[CHAINS-1:0];
  endfunction

  string report_path;
  int extra_bits = 64;
  int seed = 1;
  int longest = 0;
  int cycles;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_error [CHAINS];
  int shown [CHAINS];
  int failed_chains = 0;
  logic [CHAINS-1:0] pattern [];
  logic [CHAINS-1:0] entered;
  logic expected;
  logic observed;

  initial begin
    if (!$value$plusargs("chains=%s", report_path)) begin
      $display("scan_shift: no +chains=FILE given");
      $display("SCAN SHIFT FAIL");
      $fatal(1);
    end
    void'($value$plusargs("extra=%d", extra_bits));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e3779b9 ^ seed;

    // Read the chain report
    $display("scan_shift: reading %s", report_path);
    read_report(report_path);
    if (report_errors > 0) begin
      $display("SCAN SHIFT FAIL: chain report");
      $fatal(1);
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("scan_shift: chain %0d on %s, %0d flops", k, clock_name[k], length[k]);
      if (length[k] > longest) begin
        longest = length[k];
      end
      first_error[k] = -1;
    end

    // Draw the pattern
    cycles = longest + extra_bits;
    pattern = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      pattern[cycle] = next_bits();
    end
    $display("scan_shift: shifting %0d cycles at %.0f ns, seed %0d", cycles, PERIOD_NS, seed);

    // Shift and compare
    // Each falling edge reads what the last rising edge shifted out and
    // drives the next bit, so scan_out[k] must repeat scan_in[k] exactly
    // length[k] cycles later.
    @(negedge core_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k]) begin
          entered = pattern[cycle - length[k]];
          expected = entered[k];
          observed = scan_out[k];
          compared[k]++;
          if (observed !== expected) begin
            if (observed !== 1'b0 && observed !== 1'b1) begin
              unknown[k]++;
            end else begin
              mismatches[k]++;
            end
            if (first_error[k] < 0) begin
              first_error[k] = cycle;
            end
            if (shown[k] < 3) begin
              $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", k, cycle, observed, expected);
              shown[k]++;
            end
          end
        end
      end
      scan_in = pattern[cycle];
      if (cycle > 0 && cycle % 500 == 0) begin
        $display("scan_shift: cycle %0d of %0d", cycle, cycles);
      end
    end

    // Report each chain
    for (int k = 0; k < CHAINS; k++) begin
      if (compared[k] < 32 || mismatches[k] > 0 || unknown[k] > 0) begin
        failed_chains++;
        $display("scan_shift: chain %0d FAIL, %0d bits compared, %0d wrong, %0d unknown, first at cycle %0d",
                 k, compared[k], mismatches[k], unknown[k], first_error[k]);
      end else begin
        $display("scan_shift: chain %0d ok, %0d bits compared after %0d cycles of delay", k, compared[k], length[k]);
      end
    end

    if (failed_chains > 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
