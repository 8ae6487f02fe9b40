// Pointer properties of the output FIFO

module out_fifo_props #(
  parameter int ADDRESS_BITS = 9,
  parameter int QUEUE_BITS = 5,
  parameter bit CHECK_WRITES = 1'b1,
  parameter bit CHECK_READS = 1'b1
) (
  input logic        core_clk,
  input logic        link_clk,
  input logic        core_reset_wish,
  input logic        link_reset_wish,
  input logic        fifo_write_even,
  input logic        fifo_write_odd,
  input logic        fifo_segment,
  input logic [9:0]  fifo_segment_words,
  input logic [2:0]  beat_count
);

  localparam logic [2:0] RESET_CYCLES = 3'd4;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;
  localparam logic [POINTER_BITS-1:0] BANK_WORDS = POINTER_BITS'(1 << ADDRESS_BITS);

  logic        core_rst_n = 1'b0;
  logic        link_rst_n = 1'b0;
  logic [2:0]  core_low_core = '0;
  logic [2:0]  core_low_link = '0;
  logic [2:0]  link_low_core = '0;
  logic [2:0]  link_low_link = '0;
  logic        core_reset_toggle = 1'b0;
  logic        link_reset_toggle = 1'b0;
  logic        core_toggle_link = 1'b0;
  logic        link_toggle_core = 1'b0;
  logic        core_reset_n;
  logic        link_reset_n;
  logic [10:0] fifo_room;
  logic        fifo_clearing;
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;
  logic        link_hold;
  logic        producer_odd;
  logic [10:0] words_owed;
  logic [1:0]  words_now;
  logic [POINTER_BITS-1:0] unread_even;
  logic [POINTER_BITS-1:0] unread_odd;
  logic        core_started = 1'b0;
  logic        link_started = 1'b0;
  logic        started;

  reset_sync u_core_reset (.clk(core_clk), .reset_in_n(core_rst_n), .test_mode(1'b0), .reset_out_n(core_reset_n));
  reset_sync u_link_reset (.clk(link_clk), .reset_in_n(link_rst_n), .test_mode(1'b0), .reset_out_n(link_reset_n));

  out_fifo #(
    .ADDRESS_BITS (ADDRESS_BITS),
    .QUEUE_BITS   (QUEUE_BITS)
  ) dut (
    .core_clk, .core_reset_n,
    .fifo_write_even, .fifo_data_even(32'd0), .fifo_write_odd, .fifo_data_odd(32'd0),
    .fifo_segment, .fifo_segment_words, .fifo_room, .fifo_clearing,
    .link_clk, .link_reset_n,
    .beat_count, .word_valid, .word_data, .word_last, .link_hold
  );

  // Drive each reset pin from its own clock, asserted at any edge and
  // released only after the minimum length in cycles of both clocks.
  // Each assertion flips a toggle, so that the other clock counts afresh
  // even when it had no edge while the pin was high.
  always_ff @(posedge core_clk) begin
    core_low_core <= core_rst_n ? 3'd0 : ((core_low_core == RESET_CYCLES) ? core_low_core : core_low_core + 3'd1);
    link_toggle_core <= link_reset_toggle;
    if (link_rst_n)
      link_low_core <= 3'd0;
    else if (link_toggle_core != link_reset_toggle)
      link_low_core <= 3'd1;
    else if (link_low_core != RESET_CYCLES)
      link_low_core <= link_low_core + 3'd1;
    if (!core_rst_n) begin
      core_rst_n <= !core_reset_wish && core_low_core == RESET_CYCLES && core_low_link == RESET_CYCLES
                    && core_toggle_link == core_reset_toggle;
    end else begin
      core_rst_n <= !core_reset_wish;
      core_reset_toggle <= core_reset_toggle ^ core_reset_wish;
    end
  end

  always_ff @(posedge link_clk) begin
    link_low_link <= link_rst_n ? 3'd0 : ((link_low_link == RESET_CYCLES) ? link_low_link : link_low_link + 3'd1);
    core_toggle_link <= core_reset_toggle;
    if (core_rst_n)
      core_low_link <= 3'd0;
    else if (core_toggle_link != core_reset_toggle)
      core_low_link <= 3'd1;
    else if (core_low_link != RESET_CYCLES)
      core_low_link <= core_low_link + 3'd1;
    if (!link_rst_n) begin
      link_rst_n <= !link_reset_wish && link_low_core == RESET_CYCLES && link_low_link == RESET_CYCLES
                    && link_toggle_core == link_reset_toggle;
    end else begin
      link_rst_n <= !link_reset_wish;
      link_reset_toggle <= link_reset_toggle ^ link_reset_wish;
    end
  end

  always_ff @(posedge core_clk)
    if (!core_reset_n)
      core_started <= 1'b1;

  always_ff @(posedge link_clk)
    if (!link_reset_n)
      link_started <= 1'b1;

  assign started = core_started & link_started;

  // Model the packer: it writes only words it has announced, word w to bank w[0],
  // and restarts at the even bank while fifo_clearing is high
  assign words_now = 2'(fifo_write_even) + 2'(fifo_write_odd);

  always_ff @(posedge core_clk or negedge core_reset_n)
    if (!core_reset_n) begin
      producer_odd <= 1'b0;
      words_owed <= '0;
    end else if (fifo_clearing) begin
      producer_odd <= 1'b0;
      words_owed <= '0;
    end else begin
      producer_odd <= producer_odd ^ (words_now == 2'd1);
      words_owed <= words_owed - 11'(words_now) + (fifo_segment ? {1'b0, fifo_segment_words} : 11'd0);
    end

  always_comb begin
    if (!core_reset_n || fifo_clearing || !started) begin
      assume (!fifo_write_even && !fifo_write_odd && !fifo_segment);
    end else begin
      assume (11'(words_now) <= words_owed);
      if (words_now == 2'd1)
        assume (fifo_write_odd == producer_odd);
      if (fifo_segment) begin
        assume (fifo_segment_words != 10'd0);
        assume ({1'b0, fifo_segment_words} <= fifo_room);
        assume (words_owed == 11'(words_now));
      end
    end
    assume (beat_count <= 3'd5);
  end

  // Words in each bank that the link side has not read
  assign unread_even = dut.write_pointer_even - (dut.read_index[ADDRESS_BITS+1:1] + POINTER_BITS'(dut.read_index[0]));
  assign unread_odd = dut.write_pointer_odd - dut.read_index[ADDRESS_BITS+1:1];

  // Never overwrite an unread word
  always_comb
    if (started && CHECK_WRITES) begin
      if (dut.write_even)
        assert (unread_even < BANK_WORDS);
      if (dut.write_odd)
        assert (unread_odd < BANK_WORDS);
    end

  // Never read an unwritten word
  always_comb
    if (started && CHECK_READS) begin
      if (dut.fetch_even)
        assert (unread_even != '0 && unread_even <= BANK_WORDS);
      if (dut.fetch_odd)
        assert (unread_odd != '0 && unread_odd <= BANK_WORDS);
    end

  // Reach a fetch, a tlast, a full FIFO and a full queue
  always_comb begin
    cover (started && dut.fetch && dut.fetch_last);
    cover (started && dut.fetch && dut.read_index == 11'd3);
    cover (started && dut.core_run && dut.link_run && unread_even == BANK_WORDS && unread_odd == BANK_WORDS);
    cover (started && dut.core_run && dut.link_run && dut.queue_full);
  end

endmodule
