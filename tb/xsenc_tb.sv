// Potto-XSENC top-level testbench

module xsenc_tb;

  localparam int MEM_WORDS = 1 << 18;
  localparam int MAX_FRAMES = 64;
  localparam int MAX_SEGMENTS = 32;
  localparam int RECORD_WORDS = 64;

  localparam int FLAG_CODED = 1;
  localparam int FLAG_DISABLED = 2;
  localparam int FLAG_LAST_PASS = 8;

  localparam int CUT_CLOSED = 1;
  localparam int CUT_OPEN = 2;
  localparam int DROPPABLE = 4;

  localparam int RESULT_WHOLE = 2;
  localparam int RESULT_ENDED = 3;
  localparam int RESULT_CLOSED = 4;
  localparam int RESULT_ABSENT = 5;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQEN = 12'h00C;
  localparam logic [11:0] REG_WIDTH = 12'h010;
  localparam logic [11:0] REG_HEIGHT = 12'h014;
  localparam logic [11:0] REG_FORMAT = 12'h018;
  localparam logic [11:0] REG_BUDGET = 12'h01C;
  localparam logic [11:0] REG_STATE = 12'h020;
  localparam logic [11:0] REG_FRAMES = 12'h024;
  localparam logic [11:0] REG_BAND = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h5853_0102;
  localparam logic [31:0] SOC_WORD = 32'h50FF_10FF;

  localparam int ST_OVERRUN = 0;
  localparam int ST_LONG_LINE = 1;
  localparam int ST_SHORT_LINE = 2;
  localparam int ST_LINE_DROPPED = 3;
  localparam int ST_LONG_FRAME = 4;
  localparam int ST_SHORT_FRAME = 5;
  localparam int ST_FRAME_SKIPPED = 6;
  localparam int ST_NO_FIT = 7;
  localparam int ST_FRAME_DONE = 8;
  localparam int ST_CLAMPED = 9;
  localparam int ST_BUDGET_RAISED = 10;
  localparam int ST_CLEAR_DONE = 11;
  localparam logic [31:0] FRAME_DONE_BIT = 32'h1 << ST_FRAME_DONE;

  // FRAME_DONE is checked on its own, at points where its state is known
  localparam logic [31:0] FRAME_EVENTS = 32'h0000_05FF & ~FRAME_DONE_BIT;
  localparam logic [31:0] IRQ_EVENTS = 32'h0000_05FF;

  localparam int DONE_NO = 0;
  localparam int DONE_YES = 1;
  localparam int DONE_IF_WHOLE = 2;

  localparam int STATE_IN_FRAME = 0;
  localparam int STATE_FILLER = 1;
  localparam int STATE_CLEARING = 2;
  localparam int STATE_LINK_RESET = 3;

  // Minimum reset lengths, in cycles of each clock a reset spans
  localparam int CORE_RESET_CYCLES = 4;
  localparam int AXIL_RESET_CYCLES = 4;
  localparam int LINK_RESET_CYCLES = 4;
  localparam int AXIL_ACCEPT_EDGE = 6;
  localparam int CUT_BEATS_MAX = 6;

  // Clocks and resets
  real core_period = 8.0808;
  real link_period = 8.0;
  real link_wobble = 0.0;
  real axil_skew = 0.0;

  bit core_clk = 1'b0;
  bit axil_clk = 1'b0;
  bit link_clk = 1'b0;
  bit core_rst_n = 1'b1;
  bit axil_rst_n = 1'b1;
  bit link_rst_n = 1'b1;

  // Sample input
  logic [23:0] pix_data = '0;
  logic pix_lval = 1'b0;
  logic pix_fval = 1'b0;

  // AXI4-Lite
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic irq;

  // Stream and scan
  logic [31:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic m_axis_tlast;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  xsenc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pix_data(pix_data),
    .pix_lval(pix_lval),
    .pix_fval(pix_fval),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  int unsigned seed = 1;
  int unsigned rng_state = 32'h1234_5678;
  int errors = 0;
  longint timeout_cycles = 400000;

  longint core_cycle = 0;
  longint link_cycle = 0;
  longint axil_cycle = 0;

  // Vectors
  logic [31:0] mem [0:MEM_WORDS-1];
  int frame_count = 0;
  int table_base = 0;

  // Per-frame outcome
  int frame_mode [0:MAX_FRAMES-1];
  logic [31:0] status_extra [0:MAX_FRAMES-1];
  logic [31:0] status_ignore [0:MAX_FRAMES-1];
  int received_segments [0:MAX_FRAMES-1];
  int frame_result [0:MAX_FRAMES-1];
  real segment_time [0:MAX_FRAMES-1][0:MAX_SEGMENTS-1];
  longint frame_start_cycle [0:MAX_FRAMES-1];
  longint frame_end_cycle [0:MAX_FRAMES-1];

  // Stream position of the checker
  int match_frame = 0;
  int match_segment = 0;
  int match_word = 0;
  longint beats = 0;
  int stream_errors = 0;
  int cut_beats = -1000000;
  int last_beat_frame = -1;

  // FRAME_DONE expected of each frame, and the tracker's progress
  int done_expect [0:MAX_FRAMES-1];
  bit done_link_cut [0:MAX_FRAMES-1];
  int done_frame = 0;
  bit done_flush = 1'b0;
  bit done_idle = 1'b0;
  int done_quiet_reads = 0;
  int done_set_reads = 0;
  longint axil_reset_end_cycle = -1;

  // Register file as written
  localparam int SETTINGS = 29;
  logic [31:0] mirror_irqen = '0;
  logic [31:0] mirror [0:SETTINGS-1];
  bit clamp_expected = 1'b0;

  bit sensor_abort = 1'b0;
  bit garbage_data = 1'b1;
  bit tready_random = 1'b0;
  int tready_percent = 100;
  bit axil_busy = 1'b0;

  // Random numbers
  function automatic int unsigned random_word();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic real random_fraction();
    return real'(random_word() % 10000) / 10000.0;
  endfunction

  // Reporting
  function automatic string now();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %s: %s", now(), message);
    else if (errors == 41)
      $display("ERROR: further errors not printed");
  endfunction

  function automatic void progress(string message);
    $display("[%s] %s: %s", now(), test_name, message);
  endfunction

  // Frame records
  function automatic int record(int frame, int field);
    return int'(mem[table_base + RECORD_WORDS * frame + field]);
  endfunction

  function automatic bit frame_coded(int frame);
    return (record(frame, 0) & FLAG_CODED) != 0;
  endfunction

  function automatic int next_coded(int frame);
    int next;
    next = frame + 1;
    while (next < frame_count && !frame_coded(next))
      next++;
    return next;
  endfunction

  // Generate core_clk and axil_clk
  initial begin
    forever begin
      #(core_period / 2.0);
      core_clk = 1'b1;
      if (axil_skew == 0.0)
        axil_clk = ~axil_clk;
      else
        fork
          begin
            #(axil_skew);
            axil_clk = ~axil_clk;
          end
        join_none
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  // Generate link_clk with a slow triangular wobble of its period
  initial begin
    real half;
    int step;
    step = 0;
    forever begin
      half = link_period / 2.0;
      if (link_wobble != 0.0)
        half += link_wobble * (real'((step % 4000 < 2000) ? step % 4000 : 4000 - step % 4000) / 2000.0 - 0.5);
      step++;
      #(half);
      link_clk = 1'b1;
      #(half);
      link_clk = 1'b0;
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge link_clk) link_cycle <= link_cycle + 1;
  always @(posedge axil_clk) axil_cycle <= axil_cycle + 1;

  // Drive points away from the sampling edges
  task automatic core_point();
    @(negedge core_clk);
  endtask

  task automatic link_point();
    @(negedge link_clk);
  endtask

  task automatic axil_point();
    @(posedge axil_clk);
    @(negedge core_clk);
    @(negedge core_clk);
  endtask

  // Wait with one delay, ending on a falling edge
  task automatic core_wait(longint cycles);
    if (cycles > 1)
      #((real'(cycles) - 1.5) * core_period);
    if (cycles > 0)
      @(negedge core_clk);
  endtask

  task automatic link_wait(int cycles);
    if (cycles > 1)
      #((real'(cycles) - 1.5) * link_period);
    if (cycles > 0)
      @(negedge link_clk);
  endtask

  task automatic core_wait_until(longint cycle);
    if (cycle > core_cycle)
      core_wait(cycle - core_cycle);
  endtask

  // Stop a hung run at the watchdog or at the deadline of a step
  longint deadline = 0;
  string waiting_for = "";

  always @(posedge core_clk) begin
    if (core_cycle > timeout_cycles || (deadline != 0 && core_cycle > deadline)) begin
      if (deadline != 0 && core_cycle > deadline)
        fail($sformatf("timeout after %0d core cycles: %s", core_cycle, waiting_for));
      else
        fail($sformatf("watchdog: run still busy after %0d core cycles", core_cycle));
      $display("BENCH FAIL");
      $finish;
    end
  end

  task automatic expect_within(longint cycles, string what);
    deadline = core_cycle + cycles;
    waiting_for = what;
  endtask

  task automatic expect_done();
    deadline = 0;
  endtask

  // Write over AXI4-Lite, address and data together (order 0), address first (1) or data first (2).
  // Accesses, sensor frames and blanking each run in a server process, because Verilator inlines a task
  // at every call site and the bench would otherwise take minutes to compile.
  logic [11:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strobe = '0;
  int write_order = 0;
  logic [1:0] write_response = '0;
  bit write_request = 1'b0;
  bit write_lock = 1'b0;

  initial begin : write_server
    bit address_done;
    bit data_done;
    bit address_fire;
    bit data_fire;
    bit response_fire;
    int wait_cycles;
    int late;
    forever begin
      wait (write_request);
      axil_point();
      address_done = 1'b0;
      data_done = 1'b0;
      if (write_order != 2) begin
        s_axil_awaddr = write_address;
        s_axil_awvalid = 1'b1;
      end
      if (write_order != 1) begin
        s_axil_wdata = write_data;
        s_axil_wstrb = write_strobe;
        s_axil_wvalid = 1'b1;
      end
      wait_cycles = 0;
      while (!(address_done && data_done) && wait_cycles <= 2000) begin
        address_fire = s_axil_awvalid && s_axil_awready;
        data_fire = s_axil_wvalid && s_axil_wready;
        axil_point();
        if (address_fire) begin
          s_axil_awvalid = 1'b0;
          s_axil_awaddr = 12'(random_word());
          address_done = 1'b1;
        end
        if (data_fire) begin
          s_axil_wvalid = 1'b0;
          s_axil_wdata = random_word();
          data_done = 1'b1;
        end
        if (write_order == 1 && address_done && !data_done && !s_axil_wvalid) begin
          s_axil_wdata = write_data;
          s_axil_wstrb = write_strobe;
          s_axil_wvalid = 1'b1;
        end
        if (write_order == 2 && data_done && !address_done && !s_axil_awvalid) begin
          s_axil_awaddr = write_address;
          s_axil_awvalid = 1'b1;
        end
        wait_cycles++;
      end
      write_response = 2'bxx;
      if (!(address_done && data_done)) begin
        fail($sformatf("write to %03h never accepted", write_address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end else begin

        // Take the response, sometimes late
        late = random_range(0, 3) == 0 ? random_range(1, 3) : 0;
        repeat (late) axil_point();
        s_axil_bready = 1'b1;
        wait_cycles = 0;
        forever begin
          response_fire = s_axil_bvalid && s_axil_bready;
          write_response = s_axil_bresp;
          axil_point();
          if (response_fire)
            break;
          wait_cycles++;
          if (wait_cycles > 2000) begin
            fail($sformatf("write to %03h got no response", write_address));
            break;
          end
        end
        s_axil_bready = 1'b0;
      end
      write_request = 1'b0;
    end
  end

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int order, output logic [1:0] response);
    while (write_lock)
      @(posedge axil_clk);
    write_lock = 1'b1;
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_order = order;
    write_request = 1'b1;
    wait (!write_request);
    response = write_response;
    write_lock = 1'b0;
  endtask

  // Read over AXI4-Lite and check the rvalid latency
  logic [11:0] read_address = '0;
  logic [31:0] read_data = '0;
  logic [1:0] read_response = '0;
  bit read_request = 1'b0;
  bit read_lock = 1'b0;

  initial begin : read_server
    bit address_fire;
    bit data_fire;
    int wait_cycles;
    int latency;
    bit seen;
    bit late_ready;
    forever begin
      wait (read_request);
      axil_point();
      s_axil_araddr = read_address;
      s_axil_arvalid = 1'b1;
      wait_cycles = 0;
      address_fire = 1'b0;
      while (!address_fire && wait_cycles <= 2000) begin
        address_fire = s_axil_arvalid && s_axil_arready;
        axil_point();
        wait_cycles++;
      end
      s_axil_arvalid = 1'b0;
      s_axil_araddr = 12'(random_word());
      read_data = 'x;
      read_response = 'x;
      if (!address_fire) begin
        fail($sformatf("read of %03h never accepted", read_address));
      end else begin

        // Count the edges to rvalid and take the data, sometimes late
        late_ready = random_range(0, 3) == 0;
        s_axil_rready = !late_ready;
        latency = 0;
        seen = 1'b0;
        wait_cycles = 0;
        forever begin
          if (s_axil_rvalid && !seen) begin
            if (latency != 2)
              fail($sformatf("read of %03h: rvalid rose %0d axil_clk cycles after arvalid was taken",
                             read_address, latency));
            seen = 1'b1;
          end
          data_fire = s_axil_rvalid && s_axil_rready;
          read_data = s_axil_rdata;
          read_response = s_axil_rresp;
          axil_point();
          if (data_fire)
            break;
          latency++;
          if (late_ready && s_axil_rvalid && random_range(0, 1) == 0)
            s_axil_rready = 1'b1;
          wait_cycles++;
          if (wait_cycles > 2000) begin
            fail($sformatf("read of %03h got no data", read_address));
            break;
          end
        end
        s_axil_rready = 1'b0;
      end
      read_request = 1'b0;
    end
  end

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    while (read_lock)
      @(posedge axil_clk);
    read_lock = 1'b1;
    read_address = address;
    read_request = 1'b1;
    wait (!read_request);
    data = read_data;
    response = read_response;
    read_lock = 1'b0;
  endtask

  // Serialize the accesses of concurrent steps
  task automatic axil_acquire();
    while (axil_busy)
      @(posedge axil_clk);
    axil_busy = 1'b1;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] response;
    axil_acquire();
    axil_write(address, data, strobe, random_range(0, 2), response);
    axil_busy = 1'b0;
    if (response !== expected)
      fail($sformatf("write of %08h to %03h: response %0d, expected %0d", data, address, response, expected));
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    write_expect(address, data, 4'hF, 2'b00);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_acquire();
    axil_read(address, data, response);
    axil_busy = 1'b0;
    if (response !== 2'b00)
      fail($sformatf("read of %03h: response %0d, expected OKAY", address, response));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, address, data, expected, mask));
  endtask

  // Settings in write order, CTRL last
  function automatic logic [11:0] setting_address(int index);
    case (index)
      0: return REG_WIDTH;
      1: return REG_HEIGHT;
      2: return REG_FORMAT;
      3: return REG_BUDGET;
      SETTINGS - 1: return REG_CTRL;
      default: return REG_BAND + 12'(4 * (index - 4));
    endcase
  endfunction

  function automatic logic [31:0] setting_reset(int index);
    case (index)
      0: return 32'd1920;
      1: return 32'd1080;
      2: return 32'd0;
      3: return 32'd480;
      SETTINGS - 1: return 32'd0;
      default: return 32'(index - 4) << 8;
    endcase
  endfunction

  task automatic mirror_reset();
    mirror_irqen = '0;
    for (int index = 0; index < SETTINGS; index++)
      mirror[index] = setting_reset(index);
    clamp_expected = 1'b0;
  endtask

  // Load the settings of a frame, writing only what differs
  task automatic program_frame(int frame);
    int written;
    int stored;
    for (int index = 0; index < SETTINGS; index++) begin
      if (index < 4) begin
        written = record(frame, 9 + index);
        stored = index == 2 ? written : record(frame, 12 + index + (index == 3 ? 0 : 1));
      end else if (index < SETTINGS - 1) begin
        written = record(frame, 12 + index);
        stored = record(frame, 36 + index);
      end else begin
        written = (record(frame, 0) & FLAG_DISABLED) != 0 ? 0 : 1;
        stored = written;
      end
      if (mirror[index] != 32'(stored) || written != stored) begin
        write_reg(setting_address(index), 32'(written));
        if (written != stored)
          clamp_expected = 1'b1;
        mirror[index] = 32'(stored);
      end
    end
  endtask

  task automatic enable_irq(logic [31:0] mask);
    write_reg(REG_IRQEN, mask);
    mirror_irqen = mask;
  endtask

  // Drive one sensor frame, returning when pix_fval falls
  int sensor_request = -1;
  int sensor_frame = -1;
  int sensor_lines = 0;
  int sensor_table = 0;
  int sensor_fval_cycles = 0;
  int sensor_elapsed = 0;
  int sensor_line = 0;
  int sensor_start = 0;
  int sensor_beats = 0;
  int sensor_offset = 0;

  function automatic void sensor_load_line();
    if (sensor_line < sensor_lines) begin
      sensor_start = int'(mem[sensor_table + 3 * sensor_line]);
      sensor_beats = int'(mem[sensor_table + 3 * sensor_line + 1]) / 2;
      sensor_offset = int'(mem[sensor_table + 3 * sensor_line + 2]);
    end
  endfunction

  always @(negedge core_clk) begin
    if (sensor_frame < 0 && sensor_request >= 0) begin
      sensor_frame = sensor_request;
      sensor_lines = record(sensor_frame, 1);
      sensor_table = record(sensor_frame, 2);
      sensor_fval_cycles = record(sensor_frame, 3);
      sensor_elapsed = 0;
      sensor_line = 0;
      sensor_load_line();
      frame_start_cycle[sensor_frame] = core_cycle;
      pix_fval = 1'b1;
      if (frame_coded(sensor_frame))
        progress($sformatf("frame %0d starts, %0d lines", sensor_frame, sensor_lines));
      else
        progress($sformatf("frame %0d starts, %0d lines, not to be coded", sensor_frame, sensor_lines));
    end else if (sensor_frame >= 0) begin
      sensor_elapsed++;
    end
    if (sensor_frame >= 0) begin
      while (sensor_line < sensor_lines && sensor_elapsed >= sensor_start + sensor_beats) begin
        sensor_line++;
        sensor_load_line();
      end
      if (!sensor_abort && sensor_line < sensor_lines && sensor_elapsed >= sensor_start) begin
        pix_lval = 1'b1;
        pix_data = mem[sensor_offset + sensor_elapsed - sensor_start][23:0];
      end else begin
        pix_lval = 1'b0;
        pix_data = garbage_data ? 24'(random_word()) : 24'h0;
      end
      if (sensor_abort || (sensor_line >= sensor_lines && sensor_elapsed >= sensor_fval_cycles)) begin
        pix_fval = 1'b0;
        pix_lval = 1'b0;
        frame_end_cycle[sensor_frame] = core_cycle;
        sensor_frame = -1;
        sensor_request = -1;
      end
    end
  end

  task automatic drive_frame(int frame);
    sensor_request = frame;
    wait (sensor_request < 0);
  endtask

  // Frame timing
  localparam int PASS_CYCLES = 2200;
  localparam int PASS_DELAY = 8;

  function automatic longint later(longint first, longint second);
    return first > second ? first : second;
  endfunction

  // Count the rows of a frame and find the sensor line of one of them. A line that starts less than
  // WIDTH / 2 cycles after the row before it starts while that row is padded, and is dropped.
  function automatic int frame_rows(int frame, int row, output int line);
    int rows;
    longint start;
    longint kept_start;
    rows = 0;
    kept_start = 0;
    line = -1;
    for (int sensor = 0; sensor < record(frame, 1) && rows < record(frame, 14); sensor++) begin
      start = longint'(mem[record(frame, 2) + 3 * sensor]);
      if (rows == 0 || start >= kept_start + longint'(record(frame, 13) / 2)) begin
        if (rows == row)
          line = sensor;
        rows++;
        kept_start = start;
      end
    end
    return rows;
  endfunction

  function automatic int taken_lines(int frame);
    int line;
    return frame_rows(frame, -1, line);
  endfunction

  function automatic int row_line(int frame, int row);
    int line;
    void'(frame_rows(frame, row, line));
    return line;
  endfunction

  function automatic longint row_start(int frame, int row);
    return frame_start_cycle[frame] + longint'(mem[record(frame, 2) + 3 * row_line(frame, row)]);
  endfunction

  function automatic int quiet_line(int frame);
    return taken_lines(frame) > 0 ? row_line(frame, taken_lines(frame) - 1) : 0;
  endfunction

  // Take the fall of pix_fval as the last line of a frame that sends none
  function automatic longint last_line_start(int frame);
    if (taken_lines(frame) == 0)
      return frame_start_cycle[frame] + longint'(record(frame, 3));
    return row_start(frame, taken_lines(frame) - 1);
  endfunction

  function automatic longint last_line_end(int frame);
    if (taken_lines(frame) == 0)
      return last_line_start(frame);
    return last_line_start(frame) + longint'(mem[record(frame, 2) + 3 * quiet_line(frame) + 1] / 2);
  endfunction

  // Find the start of the last trailing pass
  // A complete frame gets passes P and P + 1. A short frame with F row pairs gets passes F to
  // min(F + 3, P + 1). The pad line of an odd row count and every trailing pass start a row-pair period
  // after the odd row, pad line or pass before, and none before pix_fval falls. The pad line also waits
  // for the padding of the last row. delay is the block's own delay in seeing the fall and the end of the
  // padding: PASS_DELAY for the latest start, 0 for the earliest.
  // A frame with no line runs no pass, and its fillers are requested as soon as pix_fval falls.
  function automatic longint last_pass_start(int frame, int delay);
    int rows;
    int pairs;
    int received;
    int last_pass;
    longint fall;
    longint pass;
    rows = taken_lines(frame);
    fall = frame_end_cycle[frame] + longint'(delay);
    if (rows == 0)
      return fall;
    pairs = record(frame, 14) / 2;
    received = (rows + 1) / 2;
    if (rows % 2) begin
      pass = later(fall, row_start(frame, rows - 1) + longint'(record(frame, 13) / 2 + delay));
      if (rows > 1)
        pass = later(pass, row_start(frame, rows - 2) + longint'(PASS_CYCLES));
    end else begin
      pass = row_start(frame, rows - 1);
    end
    last_pass = received + 3 < pairs + 1 ? received + 3 : pairs + 1;
    for (int k = received; k <= last_pass; k++)
      pass = later(pass + longint'(PASS_CYCLES), fall);
    return pass;
  endfunction

  // Allow the coder the last precinct until its bank would be written again, two passes on
  function automatic longint coder_deadline(int frame);
    return last_pass_start(frame, PASS_DELAY) + 2 * PASS_CYCLES;
  endfunction

  // Check and clear the sticky events of a frame
  task automatic check_status(int frame);
    logic [31:0] status;
    logic [31:0] again;
    logic [31:0] expected;
    logic [31:0] mask;
    bit irq_seen;
    read_reg(REG_STATUS, status);
    irq_seen = irq;
    expected = (32'(record(frame, 8)) | status_extra[frame]) & FRAME_EVENTS;
    mask = FRAME_EVENTS & ~status_ignore[frame];
    if ((status & mask) != (expected & mask))
      fail($sformatf("frame %0d: STATUS %03h, expected %03h in mask %03h", frame, status & FRAME_EVENTS, expected, mask));
    if (status[ST_CLAMPED] != clamp_expected)
      fail($sformatf("frame %0d: STATUS.CLAMPED is %0d, expected %0d", frame, status[ST_CLAMPED], clamp_expected));
    if (irq_seen !== ((status & mirror_irqen) != 0)) begin

      // Accept irq high only if FRAME_DONE was set after the read, which a second read must show
      again = '0;
      if (irq_seen && mirror_irqen[ST_FRAME_DONE] && !status[ST_FRAME_DONE])
        read_reg(REG_STATUS, again);
      if (again[ST_FRAME_DONE])
        progress($sformatf("frame %0d: FRAME_DONE was set during the read of STATUS", frame));
      else
        fail($sformatf("frame %0d: irq %0d with STATUS %03h and IRQEN %03h", frame, irq_seen, status, mirror_irqen));
    end
    if ((status & ~FRAME_DONE_BIT) != 0)
      write_reg(REG_STATUS, status & ~FRAME_DONE_BIT);
    clamp_expected = 1'b0;
    progress($sformatf("frame %0d events %03h", frame, status));
  endtask

  // Check the events of a frame in its blanking and load the next settings
  int blanking_request = -1;
  bit blanking_program = 1'b0;

  initial begin : blanking_server
    longint finish;
    int frame;
    forever begin
      wait (blanking_request >= 0);
      frame = blanking_request;
      finish = frame_end_cycle[frame] + longint'(record(frame, 4));
      core_wait_until(finish - 700);
      check_status(frame);
      if (blanking_program && frame + 1 < frame_count)
        program_frame(frame + 1);
      if (core_cycle + 4 > finish)
        fail($sformatf("blanking after frame %0d too short for the register writes", frame));
      core_wait_until(finish);
      blanking_request = -1;
    end
  end

  task automatic blanking(int frame, bit program_next);
    blanking_program = program_next;
    blanking_request = frame;
    wait (blanking_request < 0);
  endtask

  task automatic play(int first, int last);
    for (int frame = first; frame <= last; frame++) begin
      drive_frame(frame);
      if ((record(frame, 0) & FLAG_LAST_PASS) != 0)
        fork
          blanking(frame, 1'b1);
          check_last_pass(frame);
        join
      else
        blanking(frame, 1'b1);
    end
  endtask

  // FRAME_DONE tracker
  // The coder cannot leave a frame's last precinct before the frame's last line has arrived, so FRAME_DONE
  // must read 0 until then, once every earlier frame's event has been cleared. It must read 1 once the
  // frame's last word has been sent or a later frame has sent a word. A frame whose output a link reset
  // dropped sends neither, and its event is taken at the coder's deadline for the frame's last precinct,
  // since the coder never waits for FIFO room while it drops.
  function automatic bit done_reached(int frame);
    if (frame_result[frame] == RESULT_WHOLE || last_beat_frame > frame)
      return 1'b1;
    if (done_expect[frame] == DONE_IF_WHOLE && frame_result[frame] != 0)
      return 1'b1;
    return done_link_cut[frame] && frame_end_cycle[frame] != 0 && core_cycle > coder_deadline(frame) + 8;
  endfunction

  function automatic bit done_pending();
    return !done_idle && done_frame < frame_count && done_expect[done_frame] != DONE_NO &&
           frame_start_cycle[done_frame] != 0;
  endfunction

  // Read STATUS and judge FRAME_DONE as 0 if the read ended before the frame's last line did
  task automatic quiet_read(int frame, string what);
    logic [31:0] status;
    read_reg(REG_STATUS, status);
    if (done_frame < frame || core_cycle >= last_line_end(frame)) begin
      progress($sformatf("%s: STATUS %03h read too late to judge FRAME_DONE of frame %0d", what, status, frame));
    end else begin
      done_quiet_reads++;
      if (status[ST_FRAME_DONE])
        fail($sformatf("%s: STATUS.FRAME_DONE set before the last line of frame %0d ended", what, frame));
    end
  endtask

  task automatic done_collect(int frame);
    logic [31:0] status;
    bit expected;
    bit known;
    int line;

    // Check that nothing is set before the last line
    line = quiet_line(frame);
    while (!(sensor_frame == frame && sensor_line >= line) && frame_end_cycle[frame] == 0 && !done_flush)
      @(posedge axil_clk);
    if (line > 0 && sensor_frame == frame && sensor_line == line)
      quiet_read(frame, $sformatf("frame %0d before its last line", frame));

    // Take the event once the frame is past the coder
    while (!done_reached(frame) && !done_flush)
      @(posedge axil_clk);
    if (!done_reached(frame))
      progress($sformatf("frame %0d: FRAME_DONE judged at the end of the run", frame));
    read_reg(REG_STATUS, status);
    expected = done_expect[frame] == DONE_YES || frame_result[frame] == RESULT_WHOLE;

    // An axil reset from the last line on may clear the bit or hide the event
    known = axil_reset_end_cycle + 16 < last_line_start(frame);
    done_set_reads++;
    if (known && status[ST_FRAME_DONE] != expected)
      fail($sformatf("frame %0d: STATUS.FRAME_DONE %0d at the frame's end, expected %0d",
                     frame, status[ST_FRAME_DONE], expected));
    if (known)
      progress($sformatf("frame %0d: FRAME_DONE %0d at its end, expected %0d", frame, status[ST_FRAME_DONE], expected));
    else
      progress($sformatf("frame %0d: FRAME_DONE %0d at its end, either after an axil reset", frame,
                         status[ST_FRAME_DONE]));
    if (status[ST_FRAME_DONE]) begin
      if (mirror_irqen[ST_FRAME_DONE] && irq !== 1'b1)
        fail($sformatf("frame %0d: irq low with STATUS.FRAME_DONE and IRQEN bit 8 set", frame));
      write_reg(REG_STATUS, FRAME_DONE_BIT);
    end
  endtask

  // Let the tracker take the last events, then check that no further event comes
  task automatic done_finish();
    logic [31:0] status;
    done_flush = 1'b1;
    expect_within(20000, "FRAME_DONE tracker to take the last frame");
    wait (done_idle);
    expect_done();
    core_wait(1000);
    read_reg(REG_STATUS, status);
    if (status[ST_FRAME_DONE])
      fail("STATUS.FRAME_DONE set after the events of every frame were cleared");
    progress($sformatf("FRAME_DONE read %0d times before a last line and %0d times at a frame's end",
                       done_quiet_reads, done_set_reads));
  endtask

  // Stream checker
  function automatic void stream_fail(string message);
    stream_errors++;
    fail(message);
  endfunction

  function automatic void finish_frame(int result);
    frame_result[match_frame] = result;
    cut_beats = -1000000;
    received_segments[match_frame] = match_segment;
    match_frame = next_coded(match_frame);
    match_segment = 0;
    match_word = 0;
  endfunction

  // Picture headers whose CTS and CRG were checked
  int colour_headers = 0;

  // Look up the CRG position {x, y} of R, the even-row green, the odd-row green or B for a CFA phase
  function automatic logic [1:0] crg_position(int cfa, int component);
    logic [7:0] positions;
    case (cfa)
      0: positions = 8'b00_10_01_11;
      1: positions = 8'b10_00_11_01;
      2: positions = 8'b01_00_11_10;
      default: positions = 8'b11_10_01_00;
    endcase
    return positions[7 - 2 * component -: 2];
  endfunction

  // Check CTS (Cf 0, e1 and e2 0) and CRG in words 24 to 30 of a picture header against FORMAT.CFA
  function automatic void check_colour_markers(int frame, int word, logic [31:0] data);
    logic [1:0] position;
    logic [31:0] expected;
    int cfa;
    cfa = record(frame, 11) & 3;
    if (word == 24) begin
      if (data[31:16] !== 16'h18FF)
        stream_fail($sformatf("frame %0d: CTS marker bytes %04h, expected FF 18", frame, data[31:16]));
      return;
    end
    if (word == 25)
      expected = 32'h0000_0400;
    else if (word == 26)
      expected = 32'h1200_19FF;
    else begin
      position = crg_position(cfa, word - 27);
      expected = {8'h00, position[0] ? 8'h80 : 8'h00, 8'h00, position[1] ? 8'h80 : 8'h00};
    end
    if (data !== expected)
      stream_fail($sformatf("frame %0d CFA %0d: picture header word %0d is %08h, expected %08h (CTS 00 00, CRG)",
                            frame, cfa, word, data, expected));
    if (word == 30)
      colour_headers++;
  endfunction

  task automatic accept_beat(logic [31:0] data, logic last);
    int budget;
    int segments;
    logic [31:0] expected;
    bit expected_last;
    if (match_frame >= frame_count) begin
      stream_fail($sformatf("beat %08h after the last expected frame", data));
      return;
    end
    budget = record(match_frame, 7);
    segments = record(match_frame, 6);

    // Accept a picture header at a segment boundary of a frame that an overrun or a reset ends
    if (match_word == 0 && match_segment > 0 && data == SOC_WORD &&
        (frame_mode[match_frame] & (DROPPABLE | CUT_CLOSED | CUT_OPEN)) != 0) begin
      progress($sformatf("frame %0d ends after %0d of %0d segments", match_frame, match_segment, segments));
      finish_frame(RESULT_ENDED);
      if (match_frame >= frame_count) begin
        stream_fail("picture header after the last expected frame");
        return;
      end
      budget = record(match_frame, 7);
      segments = record(match_frame, 6);
    end

    // Take a beat of zeros with tlast as the close of a packet that a core reset cuts
    if (match_word > 0 && last && match_word != budget - 1 && (frame_mode[match_frame] & CUT_CLOSED) != 0) begin
      progress($sformatf("frame %0d cut at segment %0d word %0d, packet closed by %08h",
                         match_frame, match_segment, match_word, data));
      if (data !== 32'h0)
        stream_fail($sformatf("closing beat carries %08h, not 0", data));
      finish_frame(RESULT_CLOSED);
      return;
    end
    if ((frame_mode[match_frame] & CUT_CLOSED) != 0) begin
      cut_beats++;
      if (cut_beats == CUT_BEATS_MAX + 1)
        stream_fail($sformatf("frame %0d: more than %0d words sent after core_rst_n fell", match_frame, CUT_BEATS_MAX));
    end

    if (match_frame > last_beat_frame)
      last_beat_frame = match_frame;
    expected = mem[record(match_frame, 5) + match_segment * budget + match_word];
    expected_last = match_word == budget - 1;
    if (data !== expected || last !== expected_last)
      stream_fail($sformatf("frame %0d segment %0d word %0d: got %08h tlast %0d, expected %08h tlast %0d",
                            match_frame, match_segment, match_word, data, last, expected, expected_last));
    if (match_segment == 0 && match_word >= 24 && match_word <= 30)
      check_colour_markers(match_frame, match_word, data);
    if (match_word == 0 && match_segment < MAX_SEGMENTS)
      segment_time[match_frame][match_segment] = $realtime;
    match_word++;
    if (match_word == budget) begin
      match_word = 0;
      match_segment++;
      if (match_segment == segments) begin
        progress($sformatf("frame %0d received whole, %0d segments", match_frame, segments));
        finish_frame(RESULT_WHOLE);
      end
    end
  endtask

  // Check every beat and the stability of a waiting beat
  logic held_valid = 1'b0;
  logic [31:0] held_data = '0;
  logic held_last = 1'b0;

  // Judge the outputs in reset only from the second edge after power-up. A simulated flop that starts with its
  // synchronized reset already low sees no falling edge and clears only at its first clock edge.
  bit link_reset_acted = 1'b0;
  bit axil_reset_acted = 1'b0;

  always @(posedge link_clk) begin
    if (!link_rst_n) begin
      if (link_reset_acted && (m_axis_tvalid !== 1'b0 || m_axis_tlast !== 1'b0 || m_axis_tdata !== 32'h0))
        fail("m_axis_tvalid, tlast or tdata not 0 while link_rst_n is asserted");
      link_reset_acted <= 1'b1;
      held_valid <= 1'b0;
    end else begin
      if ($isunknown({m_axis_tvalid, m_axis_tlast}) || (m_axis_tvalid && $isunknown(m_axis_tdata)))
        fail("stream output unknown");
      if (held_valid && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held_data || m_axis_tlast !== held_last))
        fail($sformatf("waiting beat changed: %08h tlast %0d valid %0d, was %08h tlast %0d",
                       m_axis_tdata, m_axis_tlast, m_axis_tvalid, held_data, held_last));
      held_valid <= m_axis_tvalid && !m_axis_tready;
      held_data <= m_axis_tdata;
      held_last <= m_axis_tlast;
      if (m_axis_tvalid && m_axis_tready) begin
        beats <= beats + 1;
        accept_beat(m_axis_tdata, m_axis_tlast);
      end
    end
  end

  // Drive tready
  always @(negedge link_clk) begin
    if (tready_random)
      m_axis_tready <= random_range(0, 99) < tready_percent;
  end

  task automatic set_tready(bit value);
    tready_random = 1'b0;
    link_point();
    m_axis_tready = value;
  endtask

  task automatic random_tready(int percent);
    tready_percent = percent;
    tready_random = 1'b1;
  endtask

  // AXI4-Lite rules at the slave's outputs
  logic held_bvalid = 1'b0;
  logic [1:0] held_bresp = '0;
  logic held_rvalid = 1'b0;
  logic [31:0] held_rdata = '0;
  logic [1:0] held_rresp = '0;

  always @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      if (axil_reset_acted && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 ||
          s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0))
        fail("AXI4-Lite ready or valid output high while axil_rst_n is asserted");
      axil_reset_acted <= 1'b1;
      held_bvalid <= 1'b0;
      held_rvalid <= 1'b0;
    end else begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq}))
        fail("AXI4-Lite control output unknown");
      if (held_bvalid && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== held_bresp))
        fail("write response changed before bready");
      if (held_rvalid && (s_axil_rvalid !== 1'b1 || s_axil_rdata !== held_rdata || s_axil_rresp !== held_rresp))
        fail("read data changed before rready");
      held_bvalid <= s_axil_bvalid && !s_axil_bready;
      held_bresp <= s_axil_bresp;
      held_rvalid <= s_axil_rvalid && !s_axil_rready;
      held_rdata <= s_axil_rdata;
      held_rresp <= s_axil_rresp;
    end
  end

  // Resets
  // Hold a reset for its minimum, ending on an edge of its own clock
  task automatic hold_reset(real asserted, int own, int core_cycles, int link_cycles, int axil_cycles);
    real needed;
    needed = real'(core_cycles) * core_period;
    if (real'(link_cycles) * link_period > needed)
      needed = real'(link_cycles) * link_period;
    if (real'(axil_cycles) * 2.0 * core_period > needed)
      needed = real'(axil_cycles) * 2.0 * core_period;
    do begin
      case (own)
        0: @(posedge core_clk);
        1: @(posedge link_clk);
        default: @(posedge axil_clk);
      endcase
    end while ($realtime - asserted < needed + 0.01);
  endtask

  task automatic core_reset_pulse(int cycles);
    real asserted;
    #(random_fraction() * core_period);
    core_rst_n = 1'b0;
    asserted = $realtime;
    cut_beats = 0;
    progress("core_rst_n asserted");
    hold_reset(asserted, 0, cycles, cycles, 0);
    #(random_fraction() * core_period * 0.4);
    core_rst_n = 1'b1;
    progress($sformatf("core_rst_n released after %0.2f ns", $realtime - asserted));
  endtask

  // Hold the AXI4-Lite port for the reset and the caller's first access, so that no read of the FRAME_DONE
  // tracker is cut by the reset. The caller frees the port.
  task automatic axil_reset_pulse(int cycles);
    real asserted;
    axil_acquire();
    #(random_fraction() * 2.0 * core_period);
    axil_rst_n = 1'b0;
    asserted = $realtime;
    progress("axil_rst_n asserted");
    #0.05;
    check_axil_idle();
    hold_reset(asserted, 2, 0, 0, cycles);
    #(random_fraction() * core_period * 0.3);
    axil_rst_n = 1'b1;
    axil_reset_end_cycle = core_cycle;
    mirror_reset();
    progress($sformatf("axil_rst_n released after %0.2f ns", $realtime - asserted));
  endtask

  task automatic link_reset_pulse(int cycles);
    real asserted;
    #(random_fraction() * link_period);
    link_rst_n = 1'b0;
    asserted = $realtime;
    progress("link_rst_n asserted");
    #0.05;
    check_link_idle();
    hold_reset(asserted, 1, cycles, cycles, 0);
    #(random_fraction() * link_period * 0.4);
    link_rst_n = 1'b1;
    progress($sformatf("link_rst_n released after %0.2f ns", $realtime - asserted));
  endtask

  // Outputs that a reset clears at once
  function automatic void check_axil_idle();
    if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 ||
        s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0 || irq !== 1'b0)
      fail("AXI4-Lite ready, valid or irq not 0 right after axil_rst_n fell");
  endfunction

  function automatic void check_link_idle();
    if (m_axis_tvalid !== 1'b0 || m_axis_tlast !== 1'b0 || m_axis_tdata !== 32'h0)
      fail("m_axis_tvalid, tlast or tdata not 0 right after link_rst_n fell");
  endfunction

  // Release the resets at power-up and wait for the histogram clear
  task automatic start_up();
    #1.0;
    core_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    link_rst_n = 1'b0;
    hold_reset($realtime, 0, CORE_RESET_CYCLES, LINK_RESET_CYCLES, AXIL_RESET_CYCLES + 1);
    fork
      begin
        #(random_fraction() * core_period);
        core_rst_n = 1'b1;
      end
      begin
        #(random_fraction() * core_period);
        axil_rst_n = 1'b1;
      end
      begin
        #(random_fraction() * link_period);
        link_rst_n = 1'b1;
      end
    join
    mirror_reset();
    wait_clear_done("start-up");
    set_tready(1'b1);
  endtask

  task automatic wait_clear_done(string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_reg(REG_STATUS, status);
      polls++;
    end while (!status[ST_CLEAR_DONE] && polls < 400);
    if (!status[ST_CLEAR_DONE])
      fail($sformatf("%s: STATUS.CLEAR_DONE never set", what));
    read_expect(REG_STATE, 32'h0, 32'h4, {what, ", STATE.CLEARING after CLEAR_DONE"});
    write_reg(REG_STATUS, 32'h1 << ST_CLEAR_DONE);
    progress($sformatf("%s: histogram clear done", what));
  endtask

  // Wait until the checker has reached a word of a frame
  task automatic wait_stream(int frame, int segment, int word, int limit_cycles, string what);
    expect_within(limit_cycles, $sformatf("%s: stream to reach frame %0d segment %0d word %0d", what, frame, segment, word));
    wait (match_frame > frame || (match_frame == frame && (match_segment > segment ||
          (match_segment == segment && match_word >= word))));
    expect_done();
    link_point();
  endtask

  task automatic wait_waiting_beat(int limit_cycles, string what);
    expect_within(limit_cycles, $sformatf("%s: a beat waiting with m_axis_tready low", what));
    do begin
      wait (m_axis_tvalid && !m_axis_tready);
      @(posedge link_clk);
    end while (!(m_axis_tvalid && !m_axis_tready));
    expect_done();
  endtask

  task automatic wait_valid_gap(int frame, int limit_cycles, string what);
    expect_within(limit_cycles, $sformatf("%s: m_axis_tvalid low inside a packet of frame %0d", what, frame));
    do begin
      wait (match_frame == frame && match_word > 0 && !m_axis_tvalid);
      @(posedge link_clk);
    end while (!(match_frame == frame && match_word > 0 && !m_axis_tvalid));
    expect_done();
  endtask

  // Declare the end of a cut frame once the stream has settled
  task automatic resolve_cut(int frame, bit open_allowed, string what);
    if (match_frame == frame) begin
      if (match_word != 0 && !open_allowed) begin
        stream_fail($sformatf("%s: packet of frame %0d left open at segment %0d word %0d",
                              what, frame, match_segment, match_word));
      end
      progress($sformatf("%s: frame %0d stopped at segment %0d word %0d", what, frame, match_segment, match_word));
      finish_frame(match_segment == 0 && match_word == 0 ? RESULT_ABSENT : RESULT_ENDED);
    end else if (match_frame > frame) begin
      progress($sformatf("%s: frame %0d already closed", what, frame));
    end
  endtask

  task automatic wait_stream_done(int limit_cycles);
    expect_within(limit_cycles, $sformatf("rest of the stream from frame %0d segment %0d word %0d",
                                          match_frame, match_segment, match_word));
    wait (match_frame >= frame_count);
    expect_done();
  endtask

  task automatic check_frames(int expected);
    read_expect(REG_FRAMES, 32'(expected), 32'hFFFF, "frames accepted");
  endtask

  function automatic int coded_frames();
    int count;
    count = 0;
    for (int frame = 0; frame < frame_count; frame++)
      if (frame_coded(frame))
        count++;
    return count;
  endfunction

  // Sustained 1080p100 raster, tready always high
  task automatic test_workload();
    real longest;
    real interval;
    real total;
    int intervals;
    garbage_data = 1'b0;
    start_up();
    enable_irq(IRQ_EVENTS);
    program_frame(0);
    play(0, frame_count - 1);
    wait_stream_done(20000);
    done_finish();
    check_frames(coded_frames());
    if (irq !== 1'b0)
      fail("irq high after the workload");

    // Measure the precinct period at the stream inside each frame
    longest = 0.0;
    total = 0.0;
    intervals = 0;
    for (int frame = 0; frame < frame_count; frame++) begin
      for (int segment = 1; segment < record(frame, 6); segment++) begin
        interval = (segment_time[frame][segment] - segment_time[frame][segment - 1]) / core_period;
        total += interval;
        intervals++;
        if (interval > longest)
          longest = interval;
      end
    end
    progress($sformatf("precinct starts: %0d intervals, mean %0.2f, longest %0.2f core cycles",
                       intervals, total / intervals, longest));
    $display("FIGURE line_cycles %0d", int'(longest / 2.0 + 0.5));
  endtask

  // Registers, strobes, clamping, decode errors, W1C, irq
  task automatic check_reset_values(string what, bit after_clear);
    read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, what);
    read_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, what);
    read_expect(REG_STATUS, 32'h0, (after_clear ? 32'hFFFF_FFFF : 32'hFFFF_F7FF) &
                ~(done_pending() ? FRAME_DONE_BIT : 32'h0), what);
    read_expect(REG_IRQEN, 32'h0, 32'hFFFF_FFFF, what);
    read_expect(REG_WIDTH, 32'd1920, 32'hFFFF_FFFF, what);
    read_expect(REG_HEIGHT, 32'd1080, 32'hFFFF_FFFF, what);
    read_expect(REG_FORMAT, 32'h0, 32'hFFFF_FFFF, what);
    read_expect(REG_BUDGET, 32'd480, 32'hFFFF_FFFF, what);
    for (int b = 0; b < 24; b++)
      read_expect(REG_BAND + 12'(4 * b), 32'(b) << 8, 32'hFFFF_FFFF, what);
  endtask

  task automatic clamp_case(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [31:0] stored,
                            bit clamps);
    write_expect(address, data, strobe, 2'b00);
    read_expect(address, stored, 32'hFFFF_FFFF, $sformatf("write %08h strobe %h", data, strobe));
    read_expect(REG_STATUS, clamps ? 32'h200 : 32'h0, 32'h200, $sformatf("CLAMPED after %08h to %03h", data, address));
    if (clamps)
      write_reg(REG_STATUS, 32'h200);
  endtask

  // Register writes and the value each must leave
  task automatic clamp_entry(int index, output logic [11:0] address, output logic [31:0] data,
                             output logic [3:0] strobe, output logic [31:0] stored, output bit clamps);
    case (index)
      0: {address, data, strobe, stored, clamps} = {REG_WIDTH, 32'd64, 4'hF, 32'd64, 1'b0};
      1: {address, data, strobe, stored, clamps} = {REG_WIDTH, 32'd2048, 4'hF, 32'd2048, 1'b0};
      2: {address, data, strobe, stored, clamps} = {REG_WIDTH, 32'd1000, 4'hF, 32'd1000, 1'b0};
      3: {address, data, strobe, stored, clamps} = {REG_HEIGHT, 32'd2, 4'hF, 32'd2, 1'b0};
      4: {address, data, strobe, stored, clamps} = {REG_HEIGHT, 32'd4094, 4'hF, 32'd4094, 1'b0};
      5: {address, data, strobe, stored, clamps} = {REG_BUDGET, 32'd36, 4'hF, 32'd36, 1'b0};
      6: {address, data, strobe, stored, clamps} = {REG_BUDGET, 32'd991, 4'hF, 32'd991, 1'b0};
      7: {address, data, strobe, stored, clamps} = {REG_WIDTH, 32'd0, 4'hF, 32'd64, 1'b1};
      8: {address, data, strobe, stored, clamps} = {REG_WIDTH, 32'd63, 4'hF, 32'd64, 1'b1};
      9: {address, data, strobe, stored, clamps} = {REG_WIDTH, 32'd65, 4'hF, 32'd64, 1'b1};
      10: {address, data, strobe, stored, clamps} = {REG_WIDTH, 32'd1921, 4'hF, 32'd1920, 1'b1};
      11: {address, data, strobe, stored, clamps} = {REG_WIDTH, 32'd2049, 4'hF, 32'd2048, 1'b1};
      12: {address, data, strobe, stored, clamps} = {REG_WIDTH, 32'd2050, 4'hF, 32'd2048, 1'b1};
      13: {address, data, strobe, stored, clamps} = {REG_WIDTH, 32'd4095, 4'hF, 32'd2048, 1'b1};
      14: {address, data, strobe, stored, clamps} = {REG_HEIGHT, 32'd0, 4'hF, 32'd2, 1'b1};
      15: {address, data, strobe, stored, clamps} = {REG_HEIGHT, 32'd1, 4'hF, 32'd2, 1'b1};
      16: {address, data, strobe, stored, clamps} = {REG_HEIGHT, 32'd3, 4'hF, 32'd2, 1'b1};
      17: {address, data, strobe, stored, clamps} = {REG_HEIGHT, 32'd1081, 4'hF, 32'd1080, 1'b1};
      18: {address, data, strobe, stored, clamps} = {REG_HEIGHT, 32'd4095, 4'hF, 32'd4094, 1'b1};
      19: {address, data, strobe, stored, clamps} = {REG_BUDGET, 32'd0, 4'hF, 32'd36, 1'b1};
      20: {address, data, strobe, stored, clamps} = {REG_BUDGET, 32'd35, 4'hF, 32'd36, 1'b1};
      21: {address, data, strobe, stored, clamps} = {REG_BUDGET, 32'd992, 4'hF, 32'd991, 1'b1};
      22: {address, data, strobe, stored, clamps} = {REG_BUDGET, 32'd1023, 4'hF, 32'd991, 1'b1};
      23: {address, data, strobe, stored, clamps} = {REG_BAND + 12'h00C, 32'h0000_1805, 4'hF, 32'h0000_1705, 1'b1};
      24: {address, data, strobe, stored, clamps} = {REG_BAND + 12'h05C, 32'h0000_1F0A, 4'hF, 32'h0000_170A, 1'b1};
      25: {address, data, strobe, stored, clamps} = {REG_WIDTH, 32'd1920, 4'hF, 32'd1920, 1'b0};
      26: {address, data, strobe, stored, clamps} = {REG_WIDTH, 32'h0000_0040, 4'h1, 32'h0000_0740, 1'b0};
      27: {address, data, strobe, stored, clamps} = {REG_WIDTH, 32'h0000_0500, 4'h2, 32'h0000_0540, 1'b0};
      28: {address, data, strobe, stored, clamps} = {REG_WIDTH, 32'hFFFF_FFFF, 4'hC, 32'h0000_0540, 1'b0};
      29: {address, data, strobe, stored, clamps} = {REG_WIDTH, 32'hFFFF_FFFF, 4'h0, 32'h0000_0540, 1'b0};
      30: {address, data, strobe, stored, clamps} = {REG_WIDTH, 32'h0000_0041, 4'h1, 32'h0000_0540, 1'b1};
      31: {address, data, strobe, stored, clamps} = {REG_BUDGET, 32'd480, 4'hF, 32'd480, 1'b0};
      32: {address, data, strobe, stored, clamps} = {REG_BUDGET, 32'h0000_0064, 4'h1, 32'h0000_0164, 1'b0};
      33: {address, data, strobe, stored, clamps} = {REG_BUDGET, 32'h0000_0300, 4'h2, 32'h0000_0364, 1'b0};
      34: {address, data, strobe, stored, clamps} = {REG_BUDGET, 32'h0000_0000, 4'h2, 32'h0000_0064, 1'b0};
      35: {address, data, strobe, stored, clamps} = {REG_BAND + 12'h010, 32'h0000_1500, 4'h2, 32'h0000_1504, 1'b0};
      36: {address, data, strobe, stored, clamps} = {REG_BAND + 12'h010, 32'h0000_000C, 4'h1, 32'h0000_150C, 1'b0};
      37: {address, data, strobe, stored, clamps} = {REG_HEIGHT, 32'h0000_0004, 4'h1, 32'h0000_0F04, 1'b0};
      default: {address, data, strobe, stored, clamps} = '0;
    endcase
  endtask

  localparam int CLAMP_ENTRIES = 38;

  // Raise pix_fval for a frame that is skipped while disabled
  task automatic skip_pulse(int delay_points);
    repeat (delay_points) axil_point();
    pix_fval = 1'b1;
    repeat (3) axil_point();
    pix_fval = 1'b0;
  endtask

  task automatic irq_watch(int limit_points, bit level, output int points);
    points = 0;
    while (irq !== level && points < limit_points) begin
      axil_point();
      points++;
    end
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0] response;
    int set_latency;
    int clear_latency;
    int points;
    logic [31:0] status;
    bit expected_bit;
    garbage_data = 1'b1;

    // Read the reset values during the histogram clear
    #1.0;
    core_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    link_rst_n = 1'b0;
    hold_reset($realtime, 0, CORE_RESET_CYCLES, LINK_RESET_CYCLES, AXIL_RESET_CYCLES + 1);
    #(core_period * 0.25);
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    link_rst_n = 1'b1;
    mirror_reset();
    set_tready(1'b1);
    check_reset_values("reset value", 1'b0);
    wait_clear_done("start-up");
    read_expect(REG_STATE, 32'h0, 32'hFFFF_FFFF, "STATE when idle");
    read_expect(REG_FRAMES, 32'h0, 32'hFFFF_FFFF, "FRAMES after reset");
    check_reset_values("reset value after clear", 1'b1);

    // Read and write each register
    progress("read and write");
    write_reg(REG_CTRL, 32'hFFFF_FFFF);
    read_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL unused bits");
    write_reg(REG_CTRL, 32'h0);
    write_reg(REG_IRQEN, 32'hFFFF_FFFF);
    read_expect(REG_IRQEN, 32'hFFF, 32'hFFFF_FFFF, "IRQEN unused bits");
    write_reg(REG_IRQEN, 32'h0);
    for (int k = 0; k < 4; k++) begin
      write_reg(REG_FORMAT, 32'hFFFF_FFFC | 32'(k));
      read_expect(REG_FORMAT, 32'(k), 32'hFFFF_FFFF, "FORMAT");
    end
    for (int b = 0; b < 24; b++)
      clamp_case(REG_BAND + 12'(4 * b), 32'hFFFF_E0F0 | 32'((b * 7) % 24) << 8 | 32'((b * 5) % 16),
                 4'hF, 32'((b * 7) % 24) << 8 | 32'((b * 5) % 16), 1'b0);

    // Write legal values, values out of range and partial words
    progress("clamping and strobes");
    for (int k = 0; k < CLAMP_ENTRIES; k++) begin
      logic [11:0] address;
      logic [31:0] value;
      logic [3:0] strobe;
      logic [31:0] stored;
      bit clamps;
      clamp_entry(k, address, value, strobe, stored, clamps);
      clamp_case(address, value, strobe, stored, clamps);
    end

    // Access unmapped addresses and read-only registers
    progress("decode errors");
    for (int k = 0; k < 6; k++) begin
      logic [11:0] address;
      case (k)
        0: address = 12'h028;
        1: address = 12'h02C;
        2: address = 12'h0FC;
        3: address = 12'h160;
        4: address = 12'h800;
        default: address = 12'hFFC;
      endcase
      axil_read(address, data, response);
      if (response !== 2'b10 || data !== 32'h0)
        fail($sformatf("read of unmapped %03h: response %0d data %08h", address, response, data));
      write_expect(address, 32'hFFFF_FFFF, 4'hF, 2'b10);
    end
    write_expect(REG_ID, 32'h0, 4'hF, 2'b00);
    write_expect(REG_STATE, 32'hFFFF_FFFF, 4'hF, 2'b00);
    write_expect(REG_FRAMES, 32'hFFFF_FFFF, 4'hF, 2'b00);
    read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    read_expect(REG_STATE, 32'h0, 32'hFFFF_FFFF, "STATE after a write");
    read_expect(REG_FRAMES, 32'h0, 32'hFFFF_FFFF, "FRAMES after a write");
    read_expect(REG_WIDTH | 12'h3, 32'h0000_0540, 32'hFFFF_FFFF, "WIDTH at byte address 013");
    read_expect(REG_HEIGHT, 32'h0000_0F04, 32'hFFFF_FFFF, "HEIGHT after decode errors");
    read_expect(REG_BUDGET, 32'h0000_0064, 32'hFFFF_FFFF, "BUDGET after decode errors");
    read_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after decode errors");
    read_expect(REG_IRQEN, 32'h0, 32'hFFFF_FFFF, "IRQEN after decode errors");
    read_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after decode errors");

    // Read and write in the same cycle. The read must return the written value.
    progress("read and write together");
    for (int k = 0; k < 4; k++) begin
      logic [31:0] value;
      value = 32'd100 + 32'(k * 211);
      fork
        begin
          logic [1:0] write_response;
          axil_write(REG_BUDGET, value, 4'hF, 0, write_response);
          if (write_response !== 2'b00)
            fail("write beside a read: response not OKAY");
        end
        begin
          axil_read(REG_BUDGET, data, response);
          if (response !== 2'b00 || data !== value)
            fail($sformatf("read beside a write of %0d: response %0d data %0d", value, response, data));
        end
      join
    end

    // Check that irq follows STATUS and IRQEN
    progress("interrupt");
    write_reg(REG_BUDGET, 32'd1);
    if (irq !== 1'b0)
      fail("irq high with IRQEN clear");
    write_reg(REG_IRQEN, 32'h200);
    axil_point();
    if (irq !== 1'b1)
      fail("irq low with STATUS.CLAMPED and IRQEN.CLAMPED set");
    write_reg(REG_IRQEN, 32'h1);
    axil_point();
    if (irq !== 1'b0)
      fail("irq high with STATUS.CLAMPED and only IRQEN.OVERRUN set");
    write_reg(REG_IRQEN, 32'hFFF);
    write_reg(REG_STATUS, 32'h200);
    axil_point();
    if (irq !== 1'b0)
      fail("irq still high after STATUS was cleared");

    // Measure the event and clear latencies at irq
    progress("set wins over clear");
    write_reg(REG_CTRL, 32'h0);
    write_reg(REG_IRQEN, 32'h1 << ST_FRAME_SKIPPED);
    axil_point();
    fork
      skip_pulse(0);
      irq_watch(40, 1'b1, set_latency);
    join
    if (irq !== 1'b1 || set_latency > 8)
      fail($sformatf("FRAME_SKIPPED took %0d axil_clk cycles to irq", set_latency));
    repeat (30) axil_point();
    fork
      begin
        s_axil_awaddr = REG_STATUS;
        s_axil_wdata = 32'h1 << ST_FRAME_SKIPPED;
        s_axil_wstrb = 4'hF;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        s_axil_bready = 1'b1;
        clear_write();
      end
      irq_watch(40, 1'b0, clear_latency);
    join
    if (irq !== 1'b0)
      fail("W1C of FRAME_SKIPPED did not clear irq");
    progress($sformatf("event to irq %0d, write to irq %0d axil_clk cycles", set_latency, clear_latency));

    // Sweep the clear across the event. The bit must stay set when both meet.
    for (int offset = -2; offset <= 2; offset++) begin
      int write_delay;
      int pulse_delay;
      repeat (30) axil_point();
      write_delay = 4 + set_latency - clear_latency + offset;
      pulse_delay = 4;
      if (write_delay < 0) begin
        pulse_delay -= write_delay;
        write_delay = 0;
      end
      skip_pulse(1);
      repeat (30) axil_point();
      fork
        skip_pulse(pulse_delay);
        begin
          repeat (write_delay) axil_point();
          s_axil_awaddr = REG_STATUS;
          s_axil_wdata = 32'h1 << ST_FRAME_SKIPPED;
          s_axil_wstrb = 4'hF;
          s_axil_awvalid = 1'b1;
          s_axil_wvalid = 1'b1;
          s_axil_bready = 1'b1;
          clear_write();
        end
      join
      repeat (12) axil_point();
      read_reg(REG_STATUS, status);
      expected_bit = write_delay + clear_latency <= pulse_delay + set_latency;
      progress($sformatf("clear at %0d cycles from the event: FRAME_SKIPPED %0d, expected %0d",
                         write_delay + clear_latency - pulse_delay - set_latency, status[ST_FRAME_SKIPPED],
                         expected_bit));
      if (status[ST_FRAME_SKIPPED] != expected_bit)
        fail($sformatf("W1C %0d cycles from the event left FRAME_SKIPPED at %0d",
                       write_delay + clear_latency - pulse_delay - set_latency, status[ST_FRAME_SKIPPED]));
      if (irq !== status[ST_FRAME_SKIPPED])
        fail("irq does not follow STATUS.FRAME_SKIPPED");
    end
    read_expect(REG_STATUS, 32'h0, FRAME_DONE_BIT, "FRAME_DONE after skipped frame starts");
    write_reg(REG_STATUS, 32'hFFF);
    read_expect(REG_FRAMES, 32'h0, 32'hFFFF_FFFF, "FRAMES after skipped frames");

    // Code one frame, writing settings while it runs
    progress("coded frame");
    enable_irq(IRQ_EVENTS);
    for (int index = 0; index < SETTINGS; index++)
      read_reg(setting_address(index), mirror[index]);
    write_reg(REG_STATUS, 32'hFFF);
    program_frame(0);
    fork
      drive_frame(0);
      begin
        core_wait(400);
        read_expect(REG_STATE, 32'h1, 32'h1, "STATE.IN_FRAME during a frame");
        write_reg(REG_WIDTH, 32'd1024);
        write_reg(REG_CTRL, 32'h0);
        mirror[0] = 32'd1024;
        mirror[SETTINGS - 1] = 32'h0;
      end
    join
    blanking(0, 1'b0);
    wait_stream_done(20000);
    done_finish();
    read_expect(REG_FRAMES, 32'h1, 32'hFFFF_FFFF, "FRAMES after one frame");
    read_expect(REG_STATE, 32'h0, 32'h1, "STATE.IN_FRAME after a frame");
    registers_frame_done();
  endtask

  // Replay a frame of the case after its blanking, starting it at a fixed axil_clk phase
  task automatic replay_start(int frame);
    core_wait_until(frame_end_cycle[frame] + longint'(record(frame, 4)));
    match_frame = frame;
    match_segment = 0;
    match_word = 0;
    frame_result[frame] = 0;
    axil_point();
    #(core_period / 4.0);
    sensor_request = frame;
  endtask

  task automatic replay_end();
    wait (sensor_request < 0);
    wait_stream_done(20000);
  endtask

  // Write 1 to FRAME_DONE straight at the port, with address and data together
  task automatic direct_done_clear();
    s_axil_awaddr = REG_STATUS;
    s_axil_wdata = FRAME_DONE_BIT;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    clear_write();
  endtask

  // FRAME_DONE at irq, W1C, the clear meeting the event, and an axil reset with the bit set
  task automatic registers_frame_done();
    logic [31:0] status;
    int done_latency;
    int clear_latency;
    int points;
    int rise;
    int write_delay;
    bit expected_bit;
    longint rise_cycle;

    // Replay frame 0 with only IRQEN bit 8 set and time the event at irq
    progress("FRAME_DONE through IRQEN bit 8");
    timeout_cycles = core_cycle + 30000 + 18 * longint'(record(0, 3) + record(0, 4) + 2 * PASS_CYCLES);
    write_reg(REG_STATUS, 32'hFFF);
    enable_irq(FRAME_DONE_BIT);
    program_frame(0);
    axil_point();
    if (irq !== 1'b0)
      fail("irq high before the frame, with only IRQEN bit 8 set");
    replay_start(0);
    irq_watch(20000, 1'b1, done_latency);
    rise_cycle = core_cycle;
    if (irq !== 1'b1)
      fail("FRAME_DONE did not raise irq with IRQEN bit 8 set");
    else if (rise_cycle < last_line_end(0))
      fail($sformatf("irq rose for FRAME_DONE at core cycle %0d, before the last line ended at %0d",
                     rise_cycle, last_line_end(0)));
    else if (rise_cycle > coder_deadline(0) + 8)
      fail($sformatf("irq rose for FRAME_DONE at core cycle %0d, after the coder's deadline at %0d",
                     rise_cycle, coder_deadline(0)));
    else
      progress($sformatf("irq rose for FRAME_DONE %0d core cycles after the last line and %0d before the coder's deadline",
                         rise_cycle - last_line_end(0), coder_deadline(0) - rise_cycle));
    read_expect(REG_STATUS, FRAME_DONE_BIT | 32'(record(0, 8)), 32'hFFF, "STATUS after irq rose for FRAME_DONE");
    replay_end();
    progress($sformatf("FRAME_DONE raised irq %0d axil_clk cycles after the frame start", done_latency));

    // Write 0 and then 1 to the bit
    write_reg(REG_STATUS, 32'hFFF & ~FRAME_DONE_BIT);
    read_expect(REG_STATUS, FRAME_DONE_BIT, FRAME_DONE_BIT, "FRAME_DONE after a write of 0 to it");
    if (irq !== 1'b1)
      fail("irq fell after a write of 0 to STATUS.FRAME_DONE");
    axil_acquire();
    axil_point();
    fork
      direct_done_clear();
      irq_watch(40, 1'b0, clear_latency);
    join
    axil_busy = 1'b0;
    if (irq !== 1'b0)
      fail("W1C of FRAME_DONE did not clear irq");
    read_expect(REG_STATUS, 32'h0, FRAME_DONE_BIT, "FRAME_DONE after W1C");
    progress($sformatf("W1C of FRAME_DONE reached irq after %0d axil_clk cycles", clear_latency));

    // Replay with every enable but bit 8, then enable it with the bit set
    progress("FRAME_DONE with IRQEN bit 8 clear");
    enable_irq(32'hFFF & ~FRAME_DONE_BIT & ~32'(record(0, 8)));
    replay_start(0);
    irq_watch(done_latency + 40, 1'b1, points);
    if (irq !== 1'b0)
      fail("irq rose at FRAME_DONE with IRQEN bit 8 clear");
    replay_end();
    read_expect(REG_STATUS, FRAME_DONE_BIT, FRAME_DONE_BIT, "FRAME_DONE with IRQEN bit 8 clear");
    if (irq !== 1'b0)
      fail("irq high with STATUS.FRAME_DONE set and IRQEN bit 8 clear");
    enable_irq(32'hFFF);
    if (irq !== 1'b1)
      fail("irq low after IRQEN bit 8 was set with STATUS.FRAME_DONE set");

    // Reset AXI4-Lite alone with the bit set and read STATUS first
    progress("axil reset with FRAME_DONE set");
    axil_reset_pulse(AXIL_RESET_CYCLES);
    @(negedge core_clk);
    s_axil_araddr = REG_STATUS;
    s_axil_arvalid = 1'b1;
    first_read_after_reset(32'h0);
    axil_busy = 1'b0;
    if (irq !== 1'b0)
      fail("irq high after an axil reset with FRAME_DONE set");
    check_reset_values("after axil reset with FRAME_DONE set", 1'b1);
    read_expect(REG_FRAMES, 32'h3, 32'hFFFF_FFFF, "FRAMES kept over an axil reset");

    // Reset AXI4-Lite across the event, which is then lost, and ending well before it
    for (int early = 0; early < 2; early++) begin
      progress(early ? "axil reset ending before FRAME_DONE" : "axil reset across FRAME_DONE");
      program_frame(0);
      replay_start(0);
      repeat (done_latency - (early ? 16 : 3)) axil_point();
      axil_reset_pulse(AXIL_RESET_CYCLES);
      if (!early) begin
        @(negedge core_clk);
        s_axil_araddr = REG_STATUS;
        s_axil_arvalid = 1'b1;
        first_read_after_reset(32'h0);
      end
      axil_busy = 1'b0;
      replay_end();
      read_expect(REG_STATUS, early ? FRAME_DONE_BIT : 32'h0, FRAME_DONE_BIT,
                  early ? "FRAME_DONE after an axil reset that ended before it" :
                          "FRAME_DONE after an axil reset that spanned it");
      write_reg(REG_STATUS, 32'hFFF);
    end
    read_expect(REG_FRAMES, 32'h5, 32'hFFFF_FFFF, "FRAMES kept over axil resets");

    // Sweep a W1C across the event. The bit must stay set when both meet.
    progress("FRAME_DONE set wins over clear");
    enable_irq(FRAME_DONE_BIT);
    program_frame(0);
    for (int offset = -2; offset <= 2; offset++) begin
      write_delay = done_latency - clear_latency + offset;
      replay_start(0);
      axil_acquire();
      fork
        irq_watch(done_latency + 40, 1'b1, rise);
        begin
          repeat (write_delay) axil_point();
          direct_done_clear();
        end
      join
      axil_busy = 1'b0;
      replay_end();
      read_reg(REG_STATUS, status);
      expected_bit = write_delay + clear_latency <= done_latency;
      progress($sformatf("clear at %0d cycles from FRAME_DONE: bit %0d, expected %0d, event at irq after %0d cycles",
                         write_delay + clear_latency - done_latency, status[ST_FRAME_DONE], expected_bit, rise));
      if (rise != done_latency)
        fail($sformatf("FRAME_DONE reached irq %0d axil_clk cycles after the frame start, %0d in the first replay",
                       rise, done_latency));
      if (status[ST_FRAME_DONE] != expected_bit)
        fail($sformatf("W1C %0d cycles from FRAME_DONE left it at %0d",
                       write_delay + clear_latency - done_latency, status[ST_FRAME_DONE]));
      if (irq !== status[ST_FRAME_DONE])
        fail("irq does not follow STATUS.FRAME_DONE");
      if (status[ST_FRAME_DONE])
        write_reg(REG_STATUS, FRAME_DONE_BIT);
    end
    read_expect(REG_FRAMES, 32'd10, 32'hFFFF_FFFF, "FRAMES after the replays");
    read_expect(REG_STATUS, 32'h0, FRAME_DONE_BIT, "FRAME_DONE after the replays");
  endtask

  // Finish a write whose valid signals are already high
  task automatic clear_write();
    bit address_fire;
    bit data_fire;
    bit response_fire;
    int guard;
    guard = 0;
    while ((s_axil_awvalid || s_axil_wvalid || s_axil_bready) && guard < 100) begin
      address_fire = s_axil_awvalid && s_axil_awready;
      data_fire = s_axil_wvalid && s_axil_wready;
      response_fire = s_axil_bvalid && s_axil_bready;
      axil_point();
      if (address_fire)
        s_axil_awvalid = 1'b0;
      if (data_fire)
        s_axil_wvalid = 1'b0;
      if (response_fire)
        s_axil_bready = 1'b0;
      guard++;
    end
    if (guard >= 100)
      fail("direct STATUS write did not finish");
  endtask

  // Core reset alone
  bit irq_kept = 1'b0;

  always @(posedge axil_clk)
    if (irq_kept && irq !== 1'b1)
      fail($sformatf("irq fell with STATUS.CLAMPED and IRQEN.CLAMPED set, core_rst_n %0d", core_rst_n));

  task automatic test_reset_core();
    done_expect[1] = DONE_NO;
    done_expect[4] = DONE_NO;
    done_expect[5] = DONE_NO;
    done_expect[6] = DONE_NO;
    start_up();
    enable_irq(IRQ_EVENTS);
    program_frame(0);
    play(0, 0);

    // Reset with a beat waiting on tready low, then a frame in the first cycle after release
    progress("core reset with a waiting beat");
    frame_mode[1] = CUT_CLOSED;
    status_ignore[1] = FRAME_EVENTS;
    fork
      drive_frame(1);
      begin

        // Raise irq from STATUS.CLAMPED and watch it through the reset
        enable_irq(IRQ_EVENTS | (32'h1 << ST_CLAMPED));
        write_reg(REG_BAND + 12'h05C, 32'h0000_1F00 | (mirror[SETTINGS - 2] & 32'hF));
        clamp_expected = 1'b1;
        axil_point();
        if (irq !== 1'b1)
          fail("irq low with STATUS.CLAMPED and IRQEN.CLAMPED set");
        irq_kept = 1'b1;
        wait_stream(1, 0, 37, 40000, "core reset");
        set_tready(1'b0);
        wait_waiting_beat(400, "core reset");
        repeat (3) link_point();
        sensor_abort = 1'b1;
        core_reset_pulse(CORE_RESET_CYCLES);
      end
    join
    sensor_abort = 1'b0;
    fork
      drive_frame(2);
      begin
        link_wait(20);
        set_tready(1'b1);
        link_wait(300);
        resolve_cut(1, 1'b0, "core reset");
      end
      read_expect(REG_STATUS, 32'h0, FRAME_DONE_BIT, "FRAME_DONE in the first access after core_rst_n");
    join
    wait_clear_done("after core reset");
    read_expect(REG_FRAMES, 32'h0, 32'hFFFF_FFFF, "FRAMES after core reset");
    irq_kept = 1'b0;
    progress("irq stayed high through the core reset");
    blanking(2, 1'b1);
    enable_irq(IRQ_EVENTS);
    play(3, 3);

    // Reset while the packet has no valid beat, the sensor goes on
    progress("core reset with m_axis_tvalid low");
    frame_mode[4] = CUT_CLOSED;
    status_ignore[4] = FRAME_EVENTS;
    fork
      drive_frame(4);
      begin
        wait_stream(4, 0, 20, 40000, "core reset");
        wait_valid_gap(4, 2000, "core reset");
        core_reset_pulse(CORE_RESET_CYCLES);
        link_wait(300);
        resolve_cut(4, 1'b0, "core reset");
        wait_clear_done("after core reset");
      end
    join
    blanking(4, 1'b1);

    // Reset while the second precinct is scored, with the port idle between packets
    progress("core reset during scoring");
    frame_mode[5] = CUT_CLOSED;
    status_ignore[5] = FRAME_EVENTS;
    fork
      drive_frame(5);
      begin
        longint second_start;
        second_start = longint'(segment_time[3][1] / core_period) - frame_start_cycle[3];
        core_wait(4);
        core_wait_until(frame_start_cycle[5] + second_start - 400);
        progress($sformatf("reset 400 cycles before the second precinct, which frame 3 sent %0d cycles after its start",
                           second_start));
        core_reset_pulse(CORE_RESET_CYCLES);
        link_wait(300);
        resolve_cut(5, 1'b0, "core reset");
        wait_clear_done("after core reset");
      end
    join
    blanking(5, 1'b1);

    // Reset in the period of the odd row whose pass gives precinct 0
    progress("core reset during an odd row");
    frame_mode[6] = CUT_CLOSED;
    status_ignore[6] = FRAME_EVENTS;
    fork
      drive_frame(6);
      begin
        longint odd_row;
        odd_row = longint'(mem[record(6, 2) + 15]);
        core_wait(4);
        core_wait_until(frame_start_cycle[6] + odd_row + 40 + longint'(random_range(0, 960)));
        core_reset_pulse(CORE_RESET_CYCLES);
        link_wait(300);
        resolve_cut(6, 1'b0, "core reset");
        wait_clear_done("after core reset");
      end
    join
    blanking(6, 1'b1);
    play(7, 7);
    wait_stream_done(20000);
    done_finish();
    check_frames(1);
    if (received_segments[5] != 1)
      fail($sformatf("frame 5: %0d segments before a reset while the second precinct was scored", received_segments[5]));
  endtask

  // AXI4-Lite reset alone
  task automatic test_reset_axil();
    logic [31:0] data;
    logic [31:0] frames_before;
    done_expect[5] = DONE_IF_WHOLE;
    start_up();
    enable_irq(IRQ_EVENTS);
    program_frame(0);
    play(0, 0);

    // Reset in mid-frame, with an access in the first cycle after release
    progress("axil reset in mid-frame");
    status_ignore[1] = FRAME_EVENTS;
    fork
      drive_frame(1);
      begin
        core_wait(1500 + random_range(0, 1500));
        read_reg(REG_FRAMES, frames_before);
        axil_reset_pulse(AXIL_RESET_CYCLES);
        @(negedge core_clk);
        s_axil_araddr = REG_ID;
        s_axil_arvalid = 1'b1;
        first_read_after_reset(ID_VALUE);
        axil_busy = 1'b0;
        check_reset_values("after axil reset", 1'b1);
        read_expect(REG_FRAMES, frames_before, 32'hFFFF, "FRAMES kept over an axil reset");
        if (irq !== 1'b0)
          fail("irq high after axil reset");
      end
    join
    blanking(1, 1'b1);
    play(2, 2);

    // Resets at random times while a frame is coded with its own copy
    progress("axil resets at random times");
    fork
      drive_frame(3);
      begin
        for (int k = 0; k < 3; k++) begin
          core_wait(100 + random_range(0, 600));
          axil_reset_pulse(AXIL_RESET_CYCLES);
          axil_busy = 1'b0;
          program_frame(4);
          enable_irq(IRQ_EVENTS);
        end
      end
    join
    status_ignore[3] = FRAME_EVENTS;
    blanking(3, 1'b1);
    play(4, 4);

    // Reset around the start of a frame: coded whole with the old copy, or skipped whole
    progress("axil reset at a frame start");
    status_ignore[5] = FRAME_EVENTS;
    fork
      drive_frame(5);
      begin
        #(random_fraction() * 12.0 * core_period);
        axil_reset_pulse(AXIL_RESET_CYCLES);
        axil_busy = 1'b0;
        program_frame(6);
        enable_irq(IRQ_EVENTS);
      end
    join
    blanking(5, 1'b1);
    fork
      drive_frame(6);
      begin
        core_wait(1500);
        if (match_frame == 5 && match_segment == 0 && match_word == 0) begin
          progress("frame 5 was skipped whole");
          finish_frame(RESULT_ABSENT);
        end
      end
    join
    blanking(6, 1'b0);
    wait_stream_done(20000);
    done_finish();
    check_frames(frame_result[5] == RESULT_WHOLE ? 6 : 5);
  endtask

  // Complete a read whose arvalid is already high, checking the data
  task automatic first_read_after_reset(logic [31:0] expected);
    bit address_fire;
    bit data_fire;
    int edge_count;
    edge_count = 0;
    s_axil_rready = 1'b1;
    forever begin
      address_fire = s_axil_arvalid && s_axil_arready;
      data_fire = s_axil_rvalid && s_axil_rready;
      if (data_fire && (s_axil_rdata !== expected || s_axil_rresp !== 2'b00))
        fail($sformatf("first read after reset: %08h response %0d", s_axil_rdata, s_axil_rresp));
      axil_point();
      edge_count++;
      if (address_fire) begin
        s_axil_arvalid = 1'b0;
        if (edge_count != AXIL_ACCEPT_EDGE)
          fail($sformatf("read valid from the first cycle after axil_rst_n rose was taken at edge %0d, not %0d",
                         edge_count, AXIL_ACCEPT_EDGE));
        else
          progress($sformatf("first read after axil_rst_n taken at edge %0d", edge_count));
      end
      if (data_fire)
        break;
      if (edge_count > 200) begin
        fail("first read after reset never completed");
        break;
      end
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  // Link reset alone
  task automatic test_reset_link();
    real asserted;
    real released;
    done_link_cut[1] = 1'b1;
    done_link_cut[3] = 1'b1;
    start_up();
    enable_irq(IRQ_EVENTS);
    program_frame(0);
    play(0, 0);

    // Reset with a beat waiting, tready high in the first cycle after release
    progress("link reset with a waiting beat");
    frame_mode[1] = CUT_OPEN;
    fork
      drive_frame(1);
      begin
        wait_stream(1, 0, 41, 40000, "link reset");
        set_tready(1'b0);
        wait_waiting_beat(400, "link reset");
        link_reset_pulse(LINK_RESET_CYCLES);
        fork
          quiet_read(1, "first access after link_rst_n");
          begin
            link_point();
            m_axis_tready = 1'b1;
            resolve_cut(1, 1'b1, "link reset");
            wait_link_clear("after link reset");
          end
        join
      end
    join
    blanking(1, 1'b1);
    play(2, 2);

    // Reset while the packet has no valid beat
    progress("link reset with m_axis_tvalid low");
    frame_mode[3] = CUT_OPEN;
    fork
      drive_frame(3);
      begin
        wait_stream(3, 0, 20, 40000, "link reset");
        wait_valid_gap(3, 2000, "link reset");
        link_reset_pulse(LINK_RESET_CYCLES);
        resolve_cut(3, 1'b1, "link reset");
        wait_link_clear("after link reset");
      end
    join
    blanking(3, 1'b1);
    play(4, 4);
    wait_stream(5, 0, 0, 20000, "frame 4");
    check_frames(5);

    // Check that frame 4 is past its trailing passes, so that only the link reset can skip frame 5
    read_expect(REG_STATE, 32'h0, 32'h3, "STATE.IN_FRAME and FILLER before the long link reset");

    // Hold a long link reset and start a frame in it, reading STATE.LINK_RESET at its stated bounds
    progress("frame start during a long link reset");
    measure_read_accept();
    #(random_fraction() * link_period);
    link_rst_n = 1'b0;
    asserted = $realtime;
    progress("link_rst_n asserted");
    read_state_at(asserted, 6, 1'b1, "STATE.LINK_RESET 6 core_clk cycles after link_rst_n fell");
    fork
      drive_frame(5);
      begin
        core_wait(120);
        #(random_fraction() * link_period);
        link_rst_n = 1'b1;
        released = $realtime;
        progress($sformatf("link_rst_n released after %0.2f ns, during a frame that started in the reset",
                           released - asserted));
        read_state_at(released, 16, 1'b0, "STATE.LINK_RESET 16 core_clk cycles after link_rst_n rose");
      end
    join
    blanking(5, 1'b1);
    play(6, 6);
    wait_stream_done(20000);
    done_finish();
    check_frames(6);
  endtask

  // Read STATE by hand, presenting the address at a point after the given edge, and return the edge that took it
  int read_accept_edges = 1;

  task automatic direct_read(input real present_edge, output real taken, output logic [31:0] data,
                             output logic [1:0] response, output int edges);
    bit address_fire;
    bit data_fire;
    int guard;
    s_axil_araddr = REG_STATE;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    taken = -1.0;
    data = 'x;
    response = 'x;
    edges = 0;
    guard = 0;
    forever begin
      address_fire = s_axil_arvalid && s_axil_arready;
      data_fire = s_axil_rvalid && s_axil_rready;
      if (data_fire) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
      end
      @(posedge axil_clk);
      @(negedge core_clk);
      if (s_axil_arvalid)
        edges++;
      if (address_fire) begin
        taken = present_edge + real'(edges) * 2.0 * core_period;
        s_axil_arvalid = 1'b0;
        s_axil_araddr = 12'(random_word());
      end
      if (data_fire)
        break;
      guard++;
      if (guard > 40) begin
        fail("direct read of STATE never completed");
        break;
      end
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  // Measure how many axil_clk edges the slave takes to accept a read address
  task automatic measure_read_accept();
    real edge_time;
    real taken;
    logic [31:0] data;
    logic [1:0] response;
    axil_acquire();
    @(posedge axil_clk);
    edge_time = $realtime - axil_skew;
    @(negedge core_clk);
    direct_read(edge_time, taken, data, response, read_accept_edges);
    axil_busy = 1'b0;
    progress($sformatf("read address taken at the edge %0d after arvalid rose", read_accept_edges));
  endtask

  // Read STATE with the address taken at the first axil_clk edge that is a given number of core_clk cycles
  // after an event, and compare its LINK_RESET bit
  task automatic read_state_at(real origin, int cycles, bit expected, string what);
    real due;
    real edge_time;
    real taken;
    logic [31:0] data;
    logic [1:0] response;
    int edges;
    axil_acquire();
    due = origin + real'(cycles) * core_period;
    do begin
      @(posedge axil_clk);
      edge_time = $realtime - axil_skew;
    end while (edge_time + real'(read_accept_edges) * 2.0 * core_period < due - 0.01);
    @(negedge core_clk);
    direct_read(edge_time, taken, data, response, edges);
    axil_busy = 1'b0;
    if (taken < due - 0.01)
      fail($sformatf("%s: address taken %0.2f ns before the bound", what, due - taken));
    if (data[STATE_LINK_RESET] !== expected || response !== 2'b00)
      fail($sformatf("%s: read %08h response %0d, address taken %0.2f ns after the event",
                     what, data, response, taken - origin));
    else
      progress($sformatf("%s: %0d, address taken %0.2f ns after the event", what, expected, taken - origin));
  endtask

  task automatic wait_link_clear(string what);
    core_wait(17);
    read_expect(REG_STATE, 32'h0, 32'h1 << STATE_LINK_RESET, {what, ", STATE.LINK_RESET 16 cycles after release"});
  endtask

  // Assert all resets together and release each after its own minimum, with an access in its first cycle
  task automatic all_resets(int skipped);
    real asserted;
    axil_acquire();
    #(random_fraction() * core_period);
    core_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    link_rst_n = 1'b0;
    asserted = $realtime;
    progress("all resets asserted");
    #0.05;
    check_axil_idle();
    check_link_idle();
    fork
      begin
        hold_reset(asserted, 0, CORE_RESET_CYCLES, CORE_RESET_CYCLES, 0);
        #(random_fraction() * core_period * 0.4);
        core_rst_n = 1'b1;
        progress("core_rst_n released");
        sensor_abort = 1'b0;
        drive_frame(skipped);
      end
      begin
        hold_reset(asserted, 2, 0, 0, AXIL_RESET_CYCLES);
        #(random_fraction() * core_period * 0.3);
        axil_rst_n = 1'b1;
        axil_reset_end_cycle = core_cycle;
        mirror_reset();
        progress("axil_rst_n released");
        @(negedge core_clk);
        s_axil_araddr = REG_ID;
        s_axil_arvalid = 1'b1;
        first_read_after_reset(ID_VALUE);
        axil_busy = 1'b0;
        check_reset_values("after all resets", 1'b1);
      end
      begin
        hold_reset(asserted, 1, LINK_RESET_CYCLES, LINK_RESET_CYCLES, 0);
        #(random_fraction() * link_period * 0.4);
        link_rst_n = 1'b1;
        progress("link_rst_n released");
        tready_random = 1'b0;
        link_point();
        m_axis_tready = 1'b1;
      end
    join
  endtask

  task automatic test_reset_all();
    done_expect[1] = DONE_NO;
    done_expect[4] = DONE_NO;
    start_up();
    enable_irq(IRQ_EVENTS);
    program_frame(0);
    play(0, 0);

    progress("all resets with a waiting beat");
    frame_mode[1] = CUT_OPEN;
    status_ignore[1] = FRAME_EVENTS;
    status_ignore[2] = 32'h1 << ST_FRAME_SKIPPED;
    fork
      drive_frame(1);
      begin
        wait_stream(1, 0, 29, 40000, "all resets");
        set_tready(1'b0);
        wait_waiting_beat(400, "all resets");
        sensor_abort = 1'b1;
        all_resets(2);
      end
    join
    resolve_cut(1, 1'b1, "all resets");
    wait_clear_done("after all resets");
    blanking(2, 1'b1);
    enable_irq(IRQ_EVENTS);
    play(3, 3);

    progress("all resets with m_axis_tvalid low");
    frame_mode[4] = CUT_OPEN;
    status_ignore[4] = FRAME_EVENTS;
    status_ignore[5] = 32'h1 << ST_FRAME_SKIPPED;
    fork
      drive_frame(4);
      begin
        wait_stream(4, 0, 20, 40000, "all resets");
        wait_valid_gap(4, 2000, "all resets");
        sensor_abort = 1'b1;
        all_resets(5);
      end
    join
    resolve_cut(4, 1'b1, "all resets");
    wait_clear_done("after all resets");
    blanking(5, 1'b1);
    enable_irq(IRQ_EVENTS);
    play(6, 6);
    wait_stream_done(20000);
    done_finish();
    check_frames(1);
  endtask

  // Resets swept over the crossing of the first word of a frame
  task automatic test_reset_sweep();
    real first_beat;
    real offset;
    bit core_side;
    for (int frame = 1; frame < frame_count - 1; frame++) begin
      done_expect[frame] = frame % 2 ? DONE_NO : DONE_YES;
      done_link_cut[frame] = frame % 2 == 0;
    end
    start_up();
    enable_irq(IRQ_EVENTS);
    program_frame(0);
    play(0, 0);

    // Take the first word of frame 0 as the reference, which its blanking must cover
    if (segment_time[0][0] == 0.0)
      fail("frame 0 sent no word before its blanking ended, so the sweep has no reference");
    first_beat = segment_time[0][0] - real'(frame_start_cycle[0]) * core_period;
    progress($sformatf("first beat %0.1f ns after the frame start", first_beat));
    for (int frame = 1; frame < frame_count - 1; frame++) begin
      core_side = frame % 2;
      offset = (-9.0 + real'((frame - 1) / 2)) * link_period;
      frame_mode[frame] = core_side ? CUT_CLOSED : CUT_OPEN;
      status_ignore[frame] = core_side ? FRAME_EVENTS : '0;
      fork
        drive_frame(frame);
        begin
          longint start;
          core_wait(2);
          start = frame_start_cycle[frame];
          core_wait_until(start + longint'((first_beat + offset) / core_period) - 2);
          #(random_fraction() * 2.0 * core_period);
          progress($sformatf("%s reset %0.1f ns from the first beat", core_side ? "core" : "link", offset));
          if (core_side)
            core_reset_pulse(CORE_RESET_CYCLES);
          else
            link_reset_pulse(LINK_RESET_CYCLES);
          link_wait(300);
          resolve_cut(frame, !core_side, "sweep");
          if (core_side)
            wait_clear_done("sweep");
        end
      join
      blanking(frame, 1'b1);
    end
    play(frame_count - 1, frame_count - 1);
    wait_stream_done(20000);
    done_finish();
  endtask

  // Random tready, then an overrun and long stalls
  task automatic test_backpressure();
    int segments;
    start_up();
    enable_irq(IRQ_EVENTS);
    program_frame(0);
    random_tready(60);
    play(0, 0);

    progress("tready held low for an overrun");
    frame_mode[1] = DROPPABLE;
    status_extra[1] = 32'h1 << ST_OVERRUN;
    fork
      begin
        drive_frame(1);
        blanking(1, 1'b1);
      end
      begin
        wait_stream(1, 1, 5, 40000, "overrun");
        set_tready(1'b0);
        core_wait(9000);
        random_tready(70);
      end
    join

    progress("random tready with long stalls");
    fork
      begin
        drive_frame(2);
        blanking(2, 1'b0);
      end
      begin
        core_wait(4);

        // Stall while the first three precincts are sent
        while (core_cycle < frame_start_cycle[2] + 9000 + 2 * PASS_CYCLES) begin
          random_tready(60);
          core_wait(random_range(300, 1200));
          set_tready(1'b0);
          core_wait(random_range(200, 1000));
        end
        random_tready(80);
      end
    join
    wait_stream_done(20000);
    done_finish();
    segments = received_segments[1];
    progress($sformatf("overrun frame kept %0d of %0d segments", segments, record(1, 6)));
    if (frame_result[1] != RESULT_ENDED || segments < 1 || segments >= record(1, 6))
      fail($sformatf("overrun frame: result %0d with %0d segments", frame_result[1], segments));
    check_frames(3);
  endtask

  // Check that a frame is still in progress shortly before its last trailing pass can start, and that its
  // FRAME_DONE is not set, since its last coded precinct leaves the colour transform in that pass. Check
  // that it has ended once that pass has been sent, where the blanking leaves time for the read.
  task automatic check_last_pass(int frame);
    logic [31:0] state;
    logic [31:0] status;
    longint pass;
    longint sent;
    longint finish;
    bit judged;
    pass = last_pass_start(frame, 0);
    core_wait_until(pass - 400);
    judged = done_frame == frame;
    read_reg(REG_STATE, state);
    read_reg(REG_STATUS, status);
    judged = judged && done_frame == frame;
    if (core_cycle >= pass) begin
      fail($sformatf("frame %0d: STATE read at core cycle %0d, too late for the last trailing pass at %0d",
                     frame, core_cycle, pass));
      return;
    end
    if (judged)
      progress($sformatf("frame %0d: STATE %0h and STATUS %03h %0d core cycles before its last trailing pass",
                         frame, state, status, pass - core_cycle));
    else
      progress($sformatf("frame %0d: STATE %0h %0d core cycles before its last trailing pass, FRAME_DONE not judged",
                         frame, state, pass - core_cycle));
    if (!state[STATE_IN_FRAME])
      fail($sformatf("frame %0d: STATE.IN_FRAME 0 before the last trailing pass, due at core cycle %0d (%0d after pix_fval fell)",
                     frame, pass, pass - frame_end_cycle[frame]));
    if (judged && status[ST_FRAME_DONE])
      fail($sformatf("frame %0d: STATUS.FRAME_DONE set before the last trailing pass", frame));

    // Read STATE after the last pass only where the read ends well before the next frame starts
    sent = last_pass_start(frame, PASS_DELAY) + longint'(record(frame, 13) / 2 + 100);
    finish = frame_end_cycle[frame] + longint'(record(frame, 4));
    if (sent + 400 >= finish)
      return;
    core_wait_until(sent);
    read_reg(REG_STATE, state);
    progress($sformatf("frame %0d: STATE %0h %0d core cycles after its last trailing pass was due", frame, state,
                       core_cycle - last_pass_start(frame, PASS_DELAY)));
    if (state[STATE_IN_FRAME])
      fail($sformatf("frame %0d: STATE.IN_FRAME still 1 after the last trailing pass, due by core cycle %0d",
                     frame, last_pass_start(frame, PASS_DELAY)));
    if (core_cycle >= finish)
      fail($sformatf("frame %0d: STATE read after the blanking ended", frame));
  endtask

  // Line and frame lengths, filler, skipped frames
  task automatic test_frame_size();
    logic [31:0] state;
    logic [31:0] start_state;
    logic [31:0] status;
    start_up();
    enable_irq(IRQ_EVENTS);
    program_frame(0);
    play(0, 2);

    // Start the next frame after the trailing passes, while filler is owed, then hold the last filler back
    progress("short frame with filler");
    fork
      begin
        drive_frame(3);
        blanking(3, 1'b1);
        read_reg(REG_STATE, start_state);
        if (start_state[STATE_IN_FRAME] || !start_state[STATE_FILLER])
          fail($sformatf("STATE %0h before frame 4 starts, expected IN_FRAME 0 and FILLER 1", start_state));
        else
          progress("frame 4 starts after the trailing passes of frame 3, with filler owed");
        drive_frame(4);
      end
      begin
        // Wait for the first filler, precinct 4, since precincts 2 and 3 carry the reach of the last row pair
        wait_stream(3, 4, 10, 40000, "filler");
        set_tready(1'b0);
        core_wait(4000);
        read_reg(REG_STATUS, status);
        read_reg(REG_STATE, state);
        progress($sformatf("STATE %0h and STATUS %03h with the last filler held back", state, status));
        if (!state[STATE_FILLER])
          fail($sformatf("STATE %0h: FILLER not set while filler is owed", state));
        if (done_frame != 3)
          fail($sformatf("FRAME_DONE tracker at frame %0d, not 3, while the short frame's filler is owed", done_frame));
        else if (state[STATE_FILLER] && status[ST_FRAME_DONE])
          fail("STATUS.FRAME_DONE set while filler precincts of the short frame were owed");
        set_tready(1'b1);
      end
    join
    blanking(4, 1'b1);
    play(5, 7);

    // Hold tready low so that precinct 1 of a short frame finds no room
    progress("overrun in a short frame");
    frame_mode[8] = DROPPABLE;
    status_extra[8] = 32'h1 << ST_OVERRUN;
    fork
      drive_frame(8);
      begin
        wait (match_frame >= 8);
        set_tready(1'b0);
      end
    join

    // Check that no filler is owed once the coder has passed the last precinct before the fillers
    core_wait_until(coder_deadline(8) + 64);
    read_reg(REG_STATE, state);
    progress($sformatf("STATE %0h at the coder's deadline for frame 8", state));
    if (state[STATE_FILLER])
      fail($sformatf("STATE %0h: FILLER still set after the precinct before the filler was dropped", state));

    // Check that the frame is done while its stream still waits
    read_reg(REG_STATUS, status);
    if (done_frame != 8)
      fail($sformatf("FRAME_DONE tracker at frame %0d, not 8, after the overrun in the short frame", done_frame));
    else if (!state[STATE_FILLER] && !(status[ST_FRAME_DONE] && status[ST_OVERRUN]))
      fail($sformatf("STATUS %03h with no filler owed after the overrun, expected FRAME_DONE and OVERRUN", status));
    set_tready(1'b1);
    blanking(8, 1'b1);
    play(9, 9);

    // Raise pix_fval without a line, then check that no trailing pass keeps IN_FRAME set
    progress("frame with no line");
    drive_frame(10);
    core_wait(64);
    read_reg(REG_STATE, state);
    progress($sformatf("STATE %0h 64 cycles after the frame with no line ended", state));
    if (state[STATE_IN_FRAME])
      fail($sformatf("STATE %0h: IN_FRAME still set 64 cycles after a frame with no line ended", state));
    blanking(10, 1'b1);

    // Time the pad line and the trailing passes from the last odd row, with the odd rows early, in the middle
    // and late in the row-pair period, and start each next frame at the blanking of the frame's record
    progress("pad line a row-pair period after the last odd row");
    for (int frame = 11; frame < frame_count; frame++) begin
      drive_frame(frame);
      fork
        blanking(frame, 1'b1);
        check_last_pass(frame);
      join
    end
    wait_stream_done(20000);
    done_finish();
    for (int frame = 11; frame < frame_count; frame++)
      if (frame_result[frame] != RESULT_WHOLE)
        fail($sformatf("frame %0d: result %0d with %0d of %0d segments, expected the whole frame", frame,
                       frame_result[frame], received_segments[frame], record(frame, 6)));
    progress($sformatf("short frame with an overrun kept %0d of %0d segments", received_segments[8], record(8, 6)));
    if (frame_result[8] != RESULT_ENDED || received_segments[8] != 1)
      fail($sformatf("short frame with an overrun: result %0d with %0d segments, expected precinct 0 alone",
                     frame_result[8], received_segments[8]));

    // Check that the frame with no line sent every filler segment
    progress($sformatf("frame with no line sent %0d of %0d filler segments, the first %0.0f core cycles after pix_fval fell",
                       received_segments[10], record(10, 6),
                       segment_time[10][0] / core_period - real'(frame_end_cycle[10])));
    if (frame_result[10] != RESULT_WHOLE || received_segments[10] != record(10, 6))
      fail($sformatf("frame with no line: result %0d with %0d segments, expected %0d filler segments",
                     frame_result[10], received_segments[10], record(10, 6)));
    check_frames(coded_frames());
  endtask

  // Check that every frame timed around its last pass was received whole
  task automatic check_timed_frames();
    int count;
    count = 0;
    for (int frame = 0; frame < frame_count; frame++) begin
      if ((record(frame, 0) & FLAG_LAST_PASS) != 0) begin
        count++;
        if (frame_result[frame] != RESULT_WHOLE)
          fail($sformatf("frame %0d: result %0d with %0d of %0d segments, expected the whole frame", frame,
                         frame_result[frame], received_segments[frame], record(frame, 6)));
      end
    end
    progress($sformatf("%0d frames checked around their last trailing pass", count));
  endtask

  // Frames of one row at the least blankings, then budget limits and the fallback
  task automatic test_budget();
    start_up();
    enable_irq(IRQ_EVENTS);
    program_frame(0);
    progress("frames of one row after complete, short and one-pair frames");
    play(0, frame_count - 1);
    wait_stream_done(20000);
    done_finish();
    check_timed_frames();
    check_frames(coded_frames());
  endtask

  // Widths, CFA phases, borders and impulses, then frames of one row
  task automatic test_borders();
    start_up();
    enable_irq(IRQ_EVENTS);
    program_frame(0);
    random_tready(90);
    play(0, frame_count - 1);
    wait_stream_done(20000);
    done_finish();
    check_timed_frames();
    check_frames(coded_frames());
  endtask

  // Largest budget with link_clk drifting against core_clk, then frames of one row
  task automatic test_fifo_drift();
    start_up();
    enable_irq(IRQ_EVENTS);
    program_frame(0);
    random_tready(97);
    play(0, frame_count - 1);
    wait_stream_done(20000);
    done_finish();
    check_timed_frames();
    check_frames(coded_frames());
  endtask

  // Start the selected run, each in a process of its own to keep the generated functions small
  bit test_started = 1'b0;
  bit test_finished = 1'b0;

  // Take the FRAME_DONE event of each frame in order
  initial begin : done_server
    wait (test_started);
    for (int frame = 0; frame < frame_count; frame++) begin
      done_frame = frame;
      if (done_expect[frame] != DONE_NO)
        done_collect(frame);
    end
    done_frame = frame_count;
    done_idle = 1'b1;
  end

  initial begin
    wait (test_started);
    if (!(test_name inside {"workload", "registers", "reset_core", "reset_axil", "reset_link", "reset_all", "reset_sweep", "backpressure", "frame_size", "budget", "borders", "fifo_drift"})) begin
      fail($sformatf("unknown test %s", test_name));
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "registers") begin
      test_registers();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_core") begin
      test_reset_core();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_axil") begin
      test_reset_axil();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_link") begin
      test_reset_link();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_all") begin
      test_reset_all();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_sweep") begin
      test_reset_sweep();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "frame_size") begin
      test_frame_size();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "budget") begin
      test_budget();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "borders") begin
      test_borders();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "fifo_drift") begin
      test_fifo_drift();
      test_finished = 1'b1;
    end
  end

  // Load the case and run it
  initial begin
    string path;
    string cases;
    cases = "tests/cases";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("link_ns=%f", link_period));
    void'($value$plusargs("link_wobble_ns=%f", link_wobble));
    void'($value$plusargs("axil_skew_ns=%f", axil_skew));
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'h1);
    if (rng_state == 0)
      rng_state = 1;
    for (int frame = 0; frame < MAX_FRAMES; frame++) begin
      frame_mode[frame] = 0;
      status_extra[frame] = '0;
      status_ignore[frame] = '0;
      received_segments[frame] = 0;
      frame_result[frame] = 0;
      frame_start_cycle[frame] = 0;
      frame_end_cycle[frame] = 0;
      done_expect[frame] = DONE_NO;
      done_link_cut[frame] = 1'b0;
      for (int segment = 0; segment < MAX_SEGMENTS; segment++)
        segment_time[frame][segment] = 0.0;
    end
    for (int k = 0; k < MEM_WORDS; k++)
      mem[k] = '0;
    mirror_reset();

    path = $sformatf("%s/%s.hex", cases, test_name);
    $readmemh(path, mem);
    if (mem[0] != 32'h5853_4331) begin
      $display("ERROR: %s is missing or not a case file", path);
      $display("BENCH FAIL");
      $finish;
    end
    frame_count = int'(mem[1]);
    table_base = int'(mem[2]);
    if (frame_count > MAX_FRAMES) begin
      $display("ERROR: %s holds %0d frames, more than %0d", path, frame_count, MAX_FRAMES);
      $display("BENCH FAIL");
      $finish;
    end
    timeout_cycles = 30000;
    for (int frame = 0; frame < frame_count; frame++)
      timeout_cycles += 2 * longint'(record(frame, 3) + record(frame, 4));
    match_frame = next_coded(-1);
    for (int frame = 0; frame < frame_count; frame++)
      done_expect[frame] = frame_coded(frame) ? DONE_YES : DONE_NO;
    progress($sformatf("%0d frames from %s, core %0.4f ns, link %0.4f ns, axil_clk %0.1f ns late",
                       frame_count, path, core_period, link_period, axil_skew));

    test_started = 1'b1;
    wait (test_finished);

    // Report the run
    progress($sformatf("%0d picture headers checked for CTS 00 00 and the CRG of their CFA phase", colour_headers));
    if (colour_headers == 0 && coded_frames() > 0)
      fail("no picture header reached its CRG, so CTS and CRG went unchecked");
    progress($sformatf("%0d beats checked, %0d stream errors, %0d errors, %0d core cycles",
                       beats, stream_errors, errors, core_cycle));
    for (int frame = 0; frame < frame_count; frame++)
      if (frame_coded(frame))
        progress($sformatf("frame %0d: result %0d, %0d segments", frame, frame_result[frame],
                           received_segments[frame]));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
