// Line window

module line_window (
  input  logic        clk,
  input  logic        reset_n,

  input  logic [1:0]  fs_cfa,

  input  logic        beat_valid,
  input  logic [23:0] beat_data,
  input  logic        beat_odd,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic [10:0] beat_index,
  input  logic        beat_emit,
  input  logic        beat_top,
  input  logic        beat_second,
  input  logic        beat_bottom,
  input  logic        beat_beyond,
  input  logic        beat_pad,

  output logic        column_valid,
  output logic        column_first,
  output logic        column_last,
  output logic        column_shift,
  output logic [10:0] column_index,
  output logic        column_emit,
  output logic        column_top,
  output logic        column_second,
  output logic        column_bottom,
  output logic        column_beyond,
  output logic [11:0] column_ge,
  output logic [11:0] column_ce,
  output logic [11:0] column_go,
  output logic [11:0] column_co,
  output logic [11:0] column_prior_ge,
  output logic [11:0] column_prior_go,
  output logic [11:0] column_prior_co,

  output logic [12:0] stored_prior_cr,
  output logic [12:0] stored_cb,
  output logic [12:0] stored_go,
  output logic [13:0] stored_d,
  output logic [12:0] stored_cr,

  input  logic [25:0] lift_cr_pair,
  input  logic [25:0] lift_cb_pair,
  input  logic [25:0] lift_prior_cr_pair,
  input  logic [12:0] lift_go,
  input  logic [27:0] lift_d_pair
);

  // Cycles count from an odd beat at the input (cycle 0). The column
  // registers hold a quad in cycle 5, the lifting's step-1 results are in
  // cycle 8, step 2 in 11 and step 3 in 13. The level flags of index L
  // describe the quad that is in cycle L + 1. A read issued in cycle c
  // gives its word in cycle c + 4, and a write issued in cycle c takes the
  // data of that cycle.
  localparam int LEVELS = 14;
  localparam logic [11:0] SIGN = 12'h800;
  localparam logic [63:0] EVEN_MASK = 64'h00FF_FFFF_00FF_FFFF;
  localparam logic [63:0] CO_MASK = 64'hFF00_0000_FF00_0000;

  logic [9:0]  position_next;
  logic [9:0]  position;

  logic        pair_shift;
  logic        pair_top;

  logic        level_valid [LEVELS];
  logic        level_odd [LEVELS];
  logic        level_first [LEVELS];
  logic        level_last [LEVELS];

  logic [23:0] odd_data [4];
  logic [23:0] even_data;
  logic [7:0]  co_hi;

  logic        even_write;
  logic [23:0] even_held;
  logic        co_single;
  logic [7:0]  co_held;

  logic        lw0_enable;
  logic        lw0_write;
  logic [8:0]  lw0_address;
  logic [63:0] lw0_write_data;
  logic [63:0] lw0_mask;
  logic [63:0] lw0_read_data;
  logic [2:0]  lw0_loaded;
  logic [63:0] lw0_word;

  logic        pair_pad;
  logic [7:0]  co_hi_column;

  logic        lw_read_issue [1:3];
  logic        lw_write_issue [1:3];
  logic        lw_enable [1:3];
  logic        lw_write [1:3];
  logic [8:0]  lw_address [1:3];
  logic [8:0]  lw_read_count [1:3];
  logic [8:0]  lw_write_count [1:3];
  logic [63:0] lw_write_data [1:3];
  logic [63:0] lw_read_data [1:3];
  logic [2:0]  lw_loaded [1:3];
  logic [63:0] lw_word [1:3];
  logic [31:0] lw_quad [1:3];

  logic [11:0] carry_go [6];
  logic [11:0] carry_co [6];
  logic [11:0] carry_ge [6];
  logic [1:0]  cr_low_write;
  logic [4:0]  cr_high_write [5];
  logic [1:0]  cr_low_late [10];
  logic [5:0]  cr_mid_late [7];
  logic [4:0]  cr_top_late [4];
  logic [12:0] go_late [2];
  logic [13:0] d_late [2];

  // Count beats along the line
  assign position = beat_first ? 10'd0 : position_next;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      position_next <= 10'd0;
    else if (beat_valid)
      position_next <= position + 10'd1;

  // Latch the pass description with the first odd beat
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      pair_shift <= 1'b0;
      pair_top <= 1'b0;
      pair_pad <= 1'b0;
      column_index <= 11'd0;
      column_emit <= 1'b0;
      column_top <= 1'b0;
      column_second <= 1'b0;
      column_bottom <= 1'b0;
      column_beyond <= 1'b0;
    end else if (beat_valid & beat_first & beat_odd) begin
      pair_shift <= fs_cfa[1] ^ fs_cfa[0];
      pair_top <= beat_top;
      pair_pad <= beat_pad;
      column_index <= beat_index;
      column_emit <= beat_emit;
      column_top <= beat_top;
      column_second <= beat_second;
      column_bottom <= beat_bottom;
      column_beyond <= beat_beyond;
    end

  assign column_shift = pair_shift;

  // Follow each odd beat through the levels
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      for (int level = 0; level < LEVELS; level++) begin
        level_valid[level] <= 1'b0;
        level_odd[level] <= 1'b0;
        level_first[level] <= 1'b0;
        level_last[level] <= 1'b0;
      end
    end else begin
      level_valid[0] <= beat_valid & beat_odd;
      level_odd[0] <= position[0];
      level_first[0] <= beat_valid & beat_odd & beat_first;
      level_last[0] <= beat_valid & beat_odd & beat_last;
      for (int level = 1; level < LEVELS; level++) begin
        level_valid[level] <= level_valid[level - 1];
        level_odd[level] <= level_odd[level - 1];
        level_first[level] <= level_first[level - 1];
        level_last[level] <= level_last[level - 1];
      end
    end

  // Pack the even row and the odd row's chroma into u_lw0
  // Each quad takes 32 bits: the even beat as received in 23:0 and bits
  // 11:4 of the odd row's chroma sample in 31:24, written by the pass with
  // the other mask, so the two kinds of write never overlap in a word.
  assign co_hi = (fs_cfa[1] ^ fs_cfa[0]) ? beat_data[11:4] : beat_data[23:16];
  assign even_write = beat_valid & ~beat_odd & (position[0] | beat_last);

  always_ff @(posedge clk)
    if (beat_valid & ~position[0]) begin
      even_held <= beat_data;
      co_held <= co_hi;
    end

  // Read each word on its first odd beat and write its chroma bits on the
  // second, or one cycle after a last beat that has no second
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      lw0_enable <= 1'b0;
      lw0_write <= 1'b0;
      co_single <= 1'b0;
    end else begin
      co_single <= beat_valid & beat_odd & beat_last & ~position[0];
      lw0_enable <= even_write | (beat_valid & beat_odd) | co_single;
      lw0_write <= even_write | (beat_valid & beat_odd & position[0]) | co_single;
    end

  always_ff @(posedge clk) begin
    if (beat_valid & ~co_single)
      lw0_address <= position[9:1];

    if (even_write) begin
      lw0_mask <= EVEN_MASK;
      lw0_write_data <= position[0] ? {8'd0, beat_data, 8'd0, even_held} : {8'd0, beat_data, 8'd0, beat_data};
    end else begin
      lw0_mask <= CO_MASK;
      lw0_write_data <= co_single ? {co_held, 24'd0, co_held, 24'd0} : {co_hi, 24'd0, co_held, 24'd0};
    end
  end

  sram_1p_512x64 u_lw0 (
    .clk        (clk),
    .enable     (lw0_enable),
    .write      (lw0_write),
    .address    (lw0_address),
    .write_data (lw0_write_data),
    .write_mask (lw0_mask),
    .read_data  (lw0_read_data)
  );

  // Carry each read word one cycle to the lifting array and hold it there
  // The pass writes the macro in the cycle after each read, so the read
  // data at the macro pins is taken in the one cycle in which it is valid.
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      lw0_loaded <= 3'b000;
    else
      lw0_loaded <= {lw0_loaded[1:0], beat_valid & beat_odd & ~position[0]};

  always_ff @(posedge clk)
    if (lw0_loaded[2])
      lw0_word <= lw0_read_data;

  // Delay the odd beats to the column level
  always_ff @(posedge clk) begin
    odd_data[0] <= beat_data;
    for (int stage = 1; stage < 4; stage++)
      odd_data[stage] <= odd_data[stage - 1];
  end

  // Map the CFA phase to quad positions and remove the 2048 offset
  assign even_data = pair_pad ? 24'h800800 : (level_odd[3] ? lw0_word[55:32] : lw0_word[23:0]);

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      column_valid <= 1'b0;
      column_first <= 1'b0;
      column_last <= 1'b0;
    end else begin
      column_valid <= level_valid[3];
      column_first <= level_first[3];
      column_last <= level_last[3];
    end

  always_ff @(posedge clk) begin
    if (pair_shift) begin
      column_ge <= even_data[11:0] ^ SIGN;
      column_ce <= even_data[23:12] ^ SIGN;
      column_co <= odd_data[3][11:0] ^ SIGN;
      column_go <= odd_data[3][23:12] ^ SIGN;
    end else begin
      column_ce <= even_data[11:0] ^ SIGN;
      column_ge <= even_data[23:12] ^ SIGN;
      column_go <= odd_data[3][11:0] ^ SIGN;
      column_co <= odd_data[3][23:12] ^ SIGN;
    end
  end

  // Schedule the state SRAMs of the pass
  // Each is read when its first field is needed and written when its last
  // field is ready, at levels of opposite parity, one word per two quads.
  assign lw_read_issue[1] = level_valid[0] & ~level_odd[0];
  assign lw_read_issue[2] = level_valid[3] & ~level_odd[3];
  assign lw_read_issue[3] = level_valid[6] & ~level_odd[6];
  assign lw_write_issue[1] = (level_valid[8] & level_odd[8]) | (level_valid[9] & level_last[9] & ~level_odd[9]);
  assign lw_write_issue[2] = (level_valid[7] & level_odd[7]) | (level_valid[8] & level_last[8] & ~level_odd[8]);
  assign lw_write_issue[3] = (level_valid[12] & level_odd[12]) | (level_valid[13] & level_last[13] & ~level_odd[13]);

  // Gather the fields of each quad for the state SRAMs
  // A write takes its word from registers that hold the quad and the one
  // before it in the write cycle, so no write data register is needed.
  always_ff @(posedge clk) begin
    carry_go[0] <= column_go ^ SIGN;
    carry_co[0] <= column_co ^ SIGN;
    carry_ge[0] <= column_ge ^ SIGN;
    for (int stage = 1; stage < 6; stage++) begin
      carry_go[stage] <= carry_go[stage - 1];
      carry_co[stage] <= carry_co[stage - 1];
      carry_ge[stage] <= carry_ge[stage - 1];
    end
    cr_low_write <= lift_prior_cr_pair[1:0];
    go_late[0] <= lift_go;
    go_late[1] <= go_late[0];
    cr_high_write[0] <= lift_prior_cr_pair[12:8];
    for (int stage = 1; stage < 5; stage++)
      cr_high_write[stage] <= cr_high_write[stage - 1];
  end

  // The Cr of the row pair before is rewritten as the Cr of two row pairs
  // back, split over the three SRAMs where bits are free.
  assign lw_write_data[1] = {2'b00, lift_prior_cr_pair[1:0], carry_co[4][3:0], carry_ge[4], carry_go[4],
                             2'b00, cr_low_write, carry_co[5][3:0], carry_ge[5], carry_go[5]};
  assign lw_write_data[2] = {lift_prior_cr_pair[20:15], lift_cb_pair[25:13], lift_cr_pair[25:13],
                             lift_prior_cr_pair[7:2], lift_cb_pair[12:0], lift_cr_pair[12:0]};
  assign lw_write_data[3] = {cr_high_write[3], lift_d_pair[27:14], go_late[0],
                             cr_high_write[4], lift_d_pair[13:0], go_late[1]};

  for (genvar k = 1; k <= 3; k++) begin : g_state
    always_ff @(posedge clk or negedge reset_n)
      if (!reset_n) begin
        lw_enable[k] <= 1'b0;
        lw_write[k] <= 1'b0;
        lw_read_count[k] <= 9'd0;
        lw_write_count[k] <= 9'd0;
        lw_loaded[k] <= 3'b000;
      end else begin
        lw_enable[k] <= (lw_read_issue[k] & ~pair_top) | lw_write_issue[k];
        lw_write[k] <= lw_write_issue[k];
        if (beat_valid & beat_odd & beat_first)
          lw_read_count[k] <= 9'd0;
        else if (lw_read_issue[k])
          lw_read_count[k] <= lw_read_count[k] + 9'd1;
        if (beat_valid & beat_odd & beat_first)
          lw_write_count[k] <= 9'd0;
        else if (lw_write_issue[k])
          lw_write_count[k] <= lw_write_count[k] + 9'd1;
        lw_loaded[k] <= {lw_loaded[k][1:0], lw_read_issue[k] & ~pair_top};
      end

    always_ff @(posedge clk)
      lw_address[k] <= lw_write_issue[k] ? lw_write_count[k] : lw_read_count[k];

    always_ff @(posedge clk) begin
      if (lw_loaded[k][2])
        lw_word[k] <= lw_read_data[k];
    end
  end

  sram_1p_512x64 u_lw1 (
    .clk        (clk),
    .enable     (lw_enable[1]),
    .write      (lw_write[1]),
    .address    (lw_address[1]),
    .write_data (lw_write_data[1]),
    .write_mask ({64{1'b1}}),
    .read_data  (lw_read_data[1])
  );

  sram_1p_512x64 u_lw2 (
    .clk        (clk),
    .enable     (lw_enable[2]),
    .write      (lw_write[2]),
    .address    (lw_address[2]),
    .write_data (lw_write_data[2]),
    .write_mask ({64{1'b1}}),
    .read_data  (lw_read_data[2])
  );

  sram_1p_512x64 u_lw3 (
    .clk        (clk),
    .enable     (lw_enable[3]),
    .write      (lw_write[3]),
    .address    (lw_address[3]),
    .write_data (lw_write_data[3]),
    .write_mask ({64{1'b1}}),
    .read_data  (lw_read_data[3])
  );

  // Pick each quad's half of the state words, zero on the frame's first pass
  assign lw_quad[1] = pair_top ? 32'd0 : (level_odd[4] ? lw_word[1][63:32] : lw_word[1][31:0]);
  assign lw_quad[2] = pair_top ? 32'd0 : (level_odd[7] ? lw_word[2][63:32] : lw_word[2][31:0]);
  assign lw_quad[3] = pair_top ? 32'd0 : (level_odd[10] ? lw_word[3][63:32] : lw_word[3][31:0]);

  // The raw fields of the row pair before, at the column level
  always_ff @(posedge clk)
    co_hi_column <= pair_top ? 8'd0 : (level_odd[3] ? lw0_word[63:56] : lw0_word[31:24]);

  assign column_prior_go = lw_quad[1][11:0] ^ SIGN;
  assign column_prior_ge = lw_quad[1][23:12] ^ SIGN;
  assign column_prior_co = {co_hi_column, lw_quad[1][27:24]} ^ SIGN;

  // The lifted fields, each at the level where the lifting needs it
  assign stored_prior_cr = lw_quad[2][12:0];
  assign stored_cb = lw_quad[2][25:13];
  assign stored_go = lw_quad[3][12:0];

  always_ff @(posedge clk) begin
    d_late[0] <= lw_quad[3][26:13];
    d_late[1] <= d_late[0];
  end

  assign stored_d = d_late[1];

  // Assemble the Cr of two row pairs back at level 15
  always_ff @(posedge clk) begin
    for (int stage = 0; stage < 10; stage++)
      cr_low_late[stage] <= stage == 0 ? lw_quad[1][29:28] : cr_low_late[stage - 1];
    for (int stage = 0; stage < 7; stage++)
      cr_mid_late[stage] <= stage == 0 ? lw_quad[2][31:26] : cr_mid_late[stage - 1];
    for (int stage = 0; stage < 4; stage++)
      cr_top_late[stage] <= stage == 0 ? lw_quad[3][31:27] : cr_top_late[stage - 1];
  end

  assign stored_cr = {cr_top_late[3], cr_mid_late[6], cr_low_late[9]};

endmodule
