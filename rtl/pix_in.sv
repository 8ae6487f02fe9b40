// Sample input and frame size enforcement

module pix_in (
  input  logic        clk,
  input  logic        reset_n,

  input  logic [23:0] pix_data,
  input  logic        pix_lval,
  input  logic        pix_fval,

  input  logic        cfg_enable,
  input  logic        clear_done,
  input  logic        fifo_clearing,
  input  logic        filler_done,
  input  logic [11:0] fs_width,
  input  logic [11:0] fs_height,

  output logic        frame_accept,
  output logic        in_frame,
  output logic        filler_valid,
  output logic [10:0] filler_first,
  output logic        filler_owed,

  output logic        beat_valid,
  output logic [23:0] beat_data,
  output logic        beat_odd,
  output logic        beat_first,
  output logic        beat_last,
  output logic [10:0] beat_index,
  output logic        beat_emit,
  output logic        beat_top,
  output logic        beat_second,
  output logic        beat_bottom,
  output logic        beat_beyond,
  output logic        beat_pad,

  output logic        event_long_line,
  output logic        event_short_line,
  output logic        event_line_dropped,
  output logic        event_long_frame,
  output logic        event_short_frame,
  output logic        event_frame_skipped
);

  localparam logic [23:0] PAD_BEAT = 24'h800800;
  localparam logic [11:0] PASS_PERIOD = 12'd2200;

  logic [23:0] pin_data;
  logic        pin_lval;
  logic        pin_fval;

  logic [23:0] early_data;
  logic        early_line;
  logic        early_fval;
  logic        early_skip;

  logic [23:0] sample_data;
  logic        sample_line;
  logic        sample_fval;
  logic        sample_start;
  logic        sample_line_start;
  logic        sample_frame_end;

  logic        frame_active;
  logic        frame_closing;
  logic [11:0] line_count;
  logic        emit_active;
  logic        emit_pad;
  logic [10:0] beats_left;
  logic        cut_pending;

  logic        frame_rise;
  logic        start_allowed;
  logic        frame_live;
  logic        line_begins;
  logic        at_height;
  logic        take_line;
  logic        drop_line;
  logic        extra_line;
  logic        copying;
  logic        copy_beat;
  logic        cut_short;
  logic        pad_line_begins;
  logic        pad_beat;
  logic        emit_beat;
  logic        emit_first;
  logic        emit_last;
  logic        lines_done;
  logic        frame_done;
  logic [11:0] lines_at_end;

  logic [11:0] pass_timer;
  logic        pass_due;
  logic        tail_active;
  logic        tail_line;
  logic [11:0] rows_missing;
  logic [11:0] pairs_missing;
  logic [1:0]  tails_sent;
  logic [1:0]  tails_last;
  logic        tail_begins;
  logic        tail_ends;
  logic [11:0] pass_index;
  logic        tail_bottom;
  logic        tail_beyond;
  logic        tail_pad;

  // Register the pins with no logic in front, for the ECO revision
  always_ff @(posedge clk)
    pin_data <= pix_data;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      pin_lval <= 1'b0;
      pin_fval <= 1'b0;
    end else begin
      pin_lval <= pix_lval;
      pin_fval <= pix_fval;
    end

  // Decide on a frame at the rising edge of pix_fval
  assign frame_rise = pin_fval & ~early_fval;
  assign start_allowed = cfg_enable & clear_done & ~filler_owed & ~fifo_clearing & ~in_frame;

  always_ff @(posedge clk)
    early_data <= pin_data;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      early_line <= 1'b0;
      early_fval <= 1'b0;
      frame_accept <= 1'b0;
      early_skip <= 1'b0;
    end else begin
      early_line <= pin_lval & pin_fval;
      early_fval <= pin_fval;
      frame_accept <= frame_rise & start_allowed;
      early_skip <= frame_rise & ~start_allowed;
    end

  // Delay the samples once more, so the frame settings are loaded before the first line is sized
  always_ff @(posedge clk)
    sample_data <= early_data;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      sample_line <= 1'b0;
      sample_fval <= 1'b0;
      sample_start <= 1'b0;
      sample_line_start <= 1'b0;
      sample_frame_end <= 1'b0;
    end else begin
      sample_line <= early_line;
      sample_fval <= early_fval;
      sample_start <= frame_accept;
      sample_line_start <= early_line & ~sample_line;
      sample_frame_end <= ~early_fval & sample_fval;
    end

  // Classify the sample against the line being emitted
  assign frame_live = frame_active | sample_start;
  assign line_begins = frame_live & sample_line_start;
  assign at_height = line_count == fs_height;
  assign take_line = line_begins & ~emit_active & ~at_height;
  assign drop_line = line_begins & emit_active;
  assign extra_line = line_begins & ~emit_active & at_height;
  assign copying = emit_active & ~emit_pad;
  assign copy_beat = take_line | (copying & sample_line);
  assign cut_short = copying & ~sample_line;

  // Pad a short line, then an odd final row, after the frame ends
  // The pad line is a pass of its own, so it waits for the pass timer like
  // a trailing pass. An odd row may end just before the last even row, and
  // the units behind the lifting take one pass per row-pair period.
  assign pad_line_begins = frame_closing & ~tail_active & ~emit_active & line_count[0] & pass_due;
  assign pad_beat = cut_short | emit_pad | pad_line_begins | tail_begins;
  assign emit_beat = copy_beat | pad_beat;
  assign emit_first = take_line | pad_line_begins | tail_begins;
  assign emit_last = emit_beat & ~emit_first & (beats_left == 11'd1);
  assign lines_done = frame_closing & ~tail_active & ~emit_active & ~line_count[0];

  assign lines_at_end = line_count + {11'd0, emit_active};

  // Run trailing passes of pad beats after the last row pair
  // The lifting reaches two row pairs down, so the last two precincts, and
  // the two after the last received row pair of a short frame, come out of
  // passes that carry no samples. Each follows the pass before by one
  // row-pair period, as the units behind the lifting expect.
  assign rows_missing = fs_height - line_count;
  assign pass_due = pass_timer >= PASS_PERIOD - 12'd1;
  assign tail_begins = tail_active & ~emit_active & pass_due;
  assign tail_ends = tail_line & emit_last & (tails_sent == tails_last);
  assign frame_done = (lines_done & (line_count == 12'd0)) | tail_ends;

  // Run the timer out at reset and at each accepted frame
  // A frame's passes are timed from its own passes only. A frame of one row
  // has no odd row to restart the timer, so a pass of the frame before would
  // otherwise hold back its pad line.
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      pass_timer <= PASS_PERIOD - 12'd1;
    else if (sample_start)
      pass_timer <= PASS_PERIOD - 12'd1;
    else if (emit_first & (line_count[0] | tail_begins))
      pass_timer <= 12'd0;
    else if (~pass_due)
      pass_timer <= pass_timer + 12'd1;

  // Count the trailing passes against the row pairs still missing
  // With m row pairs missing, passes run up to the one after the frame's
  // last row pair, and at most four, so min(m + 2, 4) of them.
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      tail_active <= 1'b0;
      tail_line <= 1'b0;
      pairs_missing <= 12'd0;
      tails_sent <= 2'd0;
      tails_last <= 2'd0;
    end else begin
      if (lines_done & (line_count != 12'd0)) begin
        tail_active <= 1'b1;
        pairs_missing <= {1'b0, rows_missing[11:1]};
        tails_sent <= 2'd0;
        tails_last <= (rows_missing[11:1] > 11'd2) ? 2'd3 : rows_missing[2:1] + 2'd1;
      end else if (tail_ends) begin
        tail_active <= 1'b0;
      end else if (tail_line & emit_last) begin
        tails_sent <= tails_sent + 2'd1;
      end

      if (tail_begins)
        tail_line <= 1'b1;
      else if (emit_last)
        tail_line <= 1'b0;
    end

  assign tail_pad = pairs_missing > {10'd0, tails_sent};
  assign tail_bottom = pairs_missing == {10'd0, tails_sent};
  assign tail_beyond = pairs_missing + 12'd1 == {10'd0, tails_sent};
  assign pass_index = {1'b0, line_count[11:1]} + (tail_begins ? {10'd0, tails_sent} : 12'd0);

  // Track the frame
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      frame_active <= 1'b0;
      frame_closing <= 1'b0;
    end else if (sample_start) begin
      frame_active <= 1'b1;
    end else if (frame_active & sample_frame_end) begin
      frame_active <= 1'b0;
      frame_closing <= 1'b1;
    end else if (frame_done) begin
      frame_closing <= 1'b0;
    end

  assign in_frame = frame_active | frame_closing;

  // Count lines and beats
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      line_count <= 12'd0;
      emit_active <= 1'b0;
      emit_pad <= 1'b0;
      beats_left <= 11'd0;
      cut_pending <= 1'b0;
    end else begin
      if (frame_done)
        line_count <= 12'd0;
      else if (emit_last & ~tail_line)
        line_count <= line_count + 12'd1;

      if (emit_last) begin
        emit_active <= 1'b0;
        emit_pad <= 1'b0;
      end else if (emit_first) begin
        emit_active <= 1'b1;
        emit_pad <= pad_line_begins | tail_begins;
      end else if (cut_short) begin
        emit_pad <= 1'b1;
      end

      if (emit_first)
        beats_left <= fs_width[11:1] - 11'd1;
      else if (emit_beat)
        beats_left <= beats_left - 11'd1;

      cut_pending <= emit_last & copy_beat;
    end

  // Drive the beat stream
  always_ff @(posedge clk)
    if (copy_beat)
      beat_data <= sample_data;
    else
      beat_data <= PAD_BEAT;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      beat_valid <= 1'b0;
      beat_odd <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
      beat_index <= 11'd0;
      beat_emit <= 1'b0;
      beat_top <= 1'b0;
      beat_second <= 1'b0;
      beat_bottom <= 1'b0;
      beat_beyond <= 1'b0;
      beat_pad <= 1'b0;
    end else begin
      beat_valid <= emit_beat;
      beat_odd <= line_count[0] | tail_begins | tail_line;
      beat_first <= emit_first;
      beat_last <= emit_last;

      // Describe the pass on the first beat of each odd row
      if (emit_first) begin
        beat_index <= pass_index[10:0] - 11'd2;
        beat_emit <= pass_index >= 12'd2;
        beat_top <= pass_index == 12'd0;
        beat_second <= pass_index == 12'd1;
        beat_bottom <= tail_begins & tail_bottom;
        beat_beyond <= tail_begins & tail_beyond;
        beat_pad <= tail_begins & tail_pad;
      end
    end

  // Request filler precincts for a short frame
  // Two precincts after the last received row pair still carry its reach,
  // so fillers start after them, or at precinct 0 when no row came.
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      filler_valid <= 1'b0;
      filler_first <= 11'd0;
      filler_owed <= 1'b0;
    end else begin
      filler_valid <= frame_done & (~tail_active | (pairs_missing > 12'd2));
      if (frame_done)
        filler_first <= tail_active ? line_count[11:1] + 11'd2 : 11'd0;
      if (frame_done & (~tail_active | (pairs_missing > 12'd2)))
        filler_owed <= 1'b1;
      else if (filler_done)
        filler_owed <= 1'b0;
    end

  // Pulse the status events
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      event_long_line <= 1'b0;
      event_short_line <= 1'b0;
      event_line_dropped <= 1'b0;
      event_long_frame <= 1'b0;
      event_short_frame <= 1'b0;
      event_frame_skipped <= 1'b0;
    end else begin
      event_long_line <= cut_pending & sample_line;
      event_short_line <= cut_short;
      event_line_dropped <= drop_line;
      event_long_frame <= extra_line;
      event_short_frame <= frame_active & sample_frame_end & (lines_at_end < fs_height);
      event_frame_skipped <= early_skip;
    end

endmodule
