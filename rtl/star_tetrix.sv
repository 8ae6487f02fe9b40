// Star-Tetrix lifting

module star_tetrix (
  input  logic               clk,
  input  logic               reset_n,

  input  logic               column_valid,
  input  logic               column_first,
  input  logic               column_last,
  input  logic               column_shift,
  input  logic [10:0]        column_index,
  input  logic               column_emit,
  input  logic               column_top,
  input  logic               column_second,
  input  logic               column_bottom,
  input  logic               column_beyond,
  input  logic signed [11:0] column_ge,
  input  logic signed [11:0] column_ce,
  input  logic signed [11:0] column_go,
  input  logic signed [11:0] column_co,
  input  logic signed [11:0] column_prior_ge,
  input  logic signed [11:0] column_prior_go,
  input  logic signed [11:0] column_prior_co,

  input  logic signed [12:0] stored_prior_cr,
  input  logic signed [12:0] stored_cb,
  input  logic signed [12:0] stored_go,
  input  logic signed [13:0] stored_d,
  input  logic signed [12:0] stored_cr,

  output logic [25:0]        lift_cr_pair,
  output logic [25:0]        lift_cb_pair,
  output logic [25:0]        lift_prior_cr_pair,
  output logic [12:0]        lift_go,
  output logic [27:0]        lift_d_pair,

  output logic               quad_valid,
  output logic               quad_first,
  output logic               quad_last,
  output logic [13:0]        quad_y,
  output logic [12:0]        quad_ce,
  output logic [12:0]        quad_co,
  output logic [13:0]        quad_d,
  output logic [10:0]        quad_index,
  output logic               quad_frame_last
);

  // Row pair m streams in. Step 1 gives Cr of m and Cb of m - 1, step 2 the
  // greens of m - 1, step 3 D of m - 1 and step 4 Y of m - 2, so the quad
  // stream carries row pair m - 2. Each window keeps the quad at its centre
  // and the one before, and reads the next one at its input. Selects ending
  // in a serve the pair (j-1+s, j+s), those ending in b the pair (j-s, j+1-s).
  logic               raw_valid;
  logic               raw_first;
  logic               raw_last;
  logic signed [11:0] raw_ge [2];
  logic signed [11:0] raw_prior_go [2];
  logic signed [11:0] raw_ce;
  logic signed [11:0] raw_go;
  logic signed [11:0] raw_prior_ge;
  logic signed [11:0] raw_prior_co;
  logic               raw_previous_a;
  logic               raw_next_a;
  logic               raw_previous_b;
  logic               raw_next_b;

  logic signed [11:0] ge_in;
  logic signed [11:0] prior_go_in;
  logic signed [11:0] ge_near_a;
  logic signed [11:0] ge_near_b;
  logic signed [11:0] prior_go_near_a;
  logic signed [11:0] prior_go_near_b;

  logic               predict_valid;
  logic               predict_first;
  logic               predict_last;
  logic signed [13:0] predict_ce_sum;
  logic signed [13:0] predict_co_sum;
  logic signed [11:0] predict_ce;
  logic signed [11:0] predict_prior_co;
  logic signed [11:0] predict_prior_ge;
  logic signed [11:0] predict_prior_go;

  logic               chroma_valid;
  logic               chroma_first;
  logic               chroma_last;
  logic signed [12:0] chroma_ce;
  logic signed [12:0] chroma_co;
  logic signed [11:0] chroma_prior_ge;
  logic signed [11:0] chroma_prior_go;
  logic signed [12:0] cr_in;

  logic               window_chroma_valid;
  logic               window_chroma_first;
  logic               window_chroma_last;
  logic signed [12:0] window_co [2];
  logic signed [12:0] window_prior_cr [2];
  logic signed [12:0] window_cr [2];
  logic signed [12:0] window_held_cb;
  logic signed [11:0] window_prior_ge;
  logic signed [11:0] window_prior_go;
  logic               chroma_previous_a;
  logic               chroma_next_a;
  logic               chroma_previous_b;
  logic               chroma_next_b;

  logic signed [12:0] co_near_a;
  logic signed [12:0] co_near_b;
  logic signed [12:0] prior_cr_near_a;
  logic signed [12:0] prior_cr_near_b;

  logic               update_valid;
  logic               update_first;
  logic               update_last;
  logic signed [14:0] update_ge_sum;
  logic signed [14:0] update_go_sum;
  logic signed [11:0] update_prior_ge;
  logic signed [11:0] update_prior_go;
  logic signed [12:0] update_held_cb;

  logic               green_valid;
  logic               green_first;
  logic               green_last;
  logic signed [12:0] green_ge;
  logic signed [12:0] green_go;
  logic signed [12:0] green_held_cb;
  logic signed [12:0] held_go_in;

  logic               window_green_valid;
  logic               window_green_first;
  logic               window_green_last;
  logic signed [12:0] window_go [2];
  logic signed [12:0] window_held_go [2];
  logic signed [12:0] window_green_ge;
  logic signed [12:0] window_green_held_cb;
  logic               green_previous_b;
  logic               green_next_b;

  logic signed [12:0] go_near_a;
  logic signed [12:0] go_near_b;
  logic signed [12:0] held_go_near_a;
  logic signed [12:0] held_go_near_b;
  logic signed [14:0] diagonal_sum;

  logic               difference_valid;
  logic               difference_first;
  logic               difference_last;
  logic signed [13:0] difference_d;
  logic signed [12:0] difference_held_go;
  logic signed [12:0] difference_held_cb;
  logic signed [13:0] d_in;

  logic               window_luma_valid;
  logic               window_luma_first;
  logic               window_luma_last;
  logic signed [13:0] window_d [2];
  logic signed [13:0] window_held_d [2];
  logic signed [12:0] window_luma_held_go;
  logic signed [12:0] window_luma_held_cb;
  logic               luma_previous_a;
  logic               luma_next_a;

  logic signed [13:0] d_near_a;
  logic signed [13:0] d_near_b;
  logic signed [13:0] held_d_near_a;
  logic signed [13:0] held_d_near_b;

  logic               luma_valid;
  logic               luma_first;
  logic               luma_last;
  logic signed [15:0] luma_sum;
  logic signed [12:0] luma_held_go;
  logic signed [13:0] luma_held_d;
  logic signed [12:0] luma_held_cb;

  // Mirror the frame's top and bottom edges
  // At the first pass the row above row 0 is row 1, at the pass after the
  // last row pair the row below the last is the row above it.
  assign ge_in = column_bottom ? column_prior_ge : column_ge;
  assign prior_go_in = column_top ? column_go : column_prior_go;

  // Open the window on the raw samples
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      raw_valid <= 1'b0;
      raw_first <= 1'b0;
      raw_last <= 1'b0;
    end else begin
      raw_valid <= column_valid;
      raw_first <= column_first;
      raw_last <= column_last;
    end

  always_ff @(posedge clk) begin
    raw_ge[0] <= ge_in;
    raw_ge[1] <= raw_ge[0];
    raw_prior_go[0] <= prior_go_in;
    raw_prior_go[1] <= raw_prior_go[0];
    raw_ce <= column_ce;
    raw_go <= column_go;
    raw_prior_ge <= column_prior_ge;
    raw_prior_co <= column_prior_co;
  end

  // Decode the neighbour selects a cycle early, with the mirror at the line ends
  always_ff @(posedge clk) begin
    raw_previous_a <= ~column_shift & ~column_first;
    raw_next_a <= column_shift & ~column_last;
    raw_previous_b <= column_shift & ~column_first;
    raw_next_b <= ~column_shift & ~column_last;
  end

  assign ge_near_a = raw_previous_a ? raw_ge[1] : raw_ge[0];
  assign ge_near_b = raw_next_a ? ge_in : raw_ge[0];
  assign prior_go_near_a = raw_previous_b ? raw_prior_go[1] : raw_prior_go[0];
  assign prior_go_near_b = raw_next_b ? prior_go_in : raw_prior_go[0];

  // Sum the raw greens around each chroma sample (step 1)
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      predict_valid <= 1'b0;
      predict_first <= 1'b0;
      predict_last <= 1'b0;
    end else begin
      predict_valid <= raw_valid;
      predict_first <= raw_first;
      predict_last <= raw_last;
    end

  always_ff @(posedge clk) begin
    predict_ce_sum <= 14'(ge_near_a) + 14'(ge_near_b) + 14'(raw_prior_go[0]) + 14'(raw_go);
    predict_co_sum <= 14'(prior_go_near_a) + 14'(prior_go_near_b) + 14'(raw_prior_ge) + 14'(raw_ge[0]);
    predict_ce <= raw_ce;
    predict_prior_co <= raw_prior_co;
    predict_prior_ge <= raw_prior_ge;
    predict_prior_go <= raw_prior_go[0];
  end

  // Predict Cr of this row pair and Cb of the one before
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      chroma_valid <= 1'b0;
      chroma_first <= 1'b0;
      chroma_last <= 1'b0;
    end else begin
      chroma_valid <= predict_valid;
      chroma_first <= predict_first;
      chroma_last <= predict_last;
    end

  always_ff @(posedge clk) begin
    chroma_ce <= 13'(14'(predict_ce) - (predict_ce_sum >>> 2));
    chroma_co <= 13'(14'(predict_prior_co) - (predict_co_sum >>> 2));
    chroma_prior_ge <= predict_prior_ge;
    chroma_prior_go <= predict_prior_go;
  end

  assign cr_in = column_bottom ? stored_prior_cr : chroma_ce;

  // Open the window on the chroma of both row pairs
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      window_chroma_valid <= 1'b0;
      window_chroma_first <= 1'b0;
      window_chroma_last <= 1'b0;
    end else begin
      window_chroma_valid <= chroma_valid;
      window_chroma_first <= chroma_first;
      window_chroma_last <= chroma_last;
    end

  always_ff @(posedge clk) begin
    window_co[0] <= chroma_co;
    window_co[1] <= window_co[0];
    window_prior_cr[0] <= stored_prior_cr;
    window_prior_cr[1] <= window_prior_cr[0];
    window_cr[0] <= cr_in;
    window_cr[1] <= window_cr[0];
    window_held_cb <= column_second ? chroma_co : stored_cb;
    window_prior_ge <= chroma_prior_ge;
    window_prior_go <= chroma_prior_go;
    chroma_previous_a <= ~column_shift & ~chroma_first;
    chroma_next_a <= column_shift & ~chroma_last;
    chroma_previous_b <= column_shift & ~chroma_first;
    chroma_next_b <= ~column_shift & ~chroma_last;
  end

  assign co_near_a = chroma_previous_a ? window_co[1] : window_co[0];
  assign co_near_b = chroma_next_a ? chroma_co : window_co[0];
  assign prior_cr_near_a = chroma_previous_b ? window_prior_cr[1] : window_prior_cr[0];
  assign prior_cr_near_b = chroma_next_b ? stored_prior_cr : window_prior_cr[0];

  // Sum the chroma around the greens of the row pair before (step 2)
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      update_valid <= 1'b0;
      update_first <= 1'b0;
      update_last <= 1'b0;
    end else begin
      update_valid <= window_chroma_valid;
      update_first <= window_chroma_first;
      update_last <= window_chroma_last;
    end

  always_ff @(posedge clk) begin
    update_ge_sum <= 15'(prior_cr_near_a) + 15'(prior_cr_near_b) + 15'(window_held_cb) + 15'(window_co[0]);
    update_go_sum <= 15'(co_near_a) + 15'(co_near_b) + 15'(window_prior_cr[0]) + 15'(window_cr[0]);
    update_prior_ge <= window_prior_ge;
    update_prior_go <= window_prior_go;
    update_held_cb <= window_held_cb;
  end

  // Update the greens of the row pair before
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      green_valid <= 1'b0;
      green_first <= 1'b0;
      green_last <= 1'b0;
    end else begin
      green_valid <= update_valid;
      green_first <= update_first;
      green_last <= update_last;
    end

  always_ff @(posedge clk) begin
    green_ge <= 13'(15'(update_prior_ge) + (update_ge_sum >>> 3));
    green_go <= 13'(15'(update_prior_go) + (update_go_sum >>> 3));
    green_held_cb <= update_held_cb;
  end

  assign held_go_in = column_second ? green_go : stored_go;

  // Open the window on the odd-row greens of both row pairs
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      window_green_valid <= 1'b0;
      window_green_first <= 1'b0;
      window_green_last <= 1'b0;
    end else begin
      window_green_valid <= green_valid;
      window_green_first <= green_first;
      window_green_last <= green_last;
    end

  always_ff @(posedge clk) begin
    window_go[0] <= green_go;
    window_go[1] <= window_go[0];
    window_held_go[0] <= held_go_in;
    window_held_go[1] <= window_held_go[0];
    window_green_ge <= green_ge;
    window_green_held_cb <= green_held_cb;
    green_previous_b <= column_shift & ~green_first;
    green_next_b <= ~column_shift & ~green_last;
  end

  assign go_near_a = green_previous_b ? window_go[1] : window_go[0];
  assign go_near_b = green_next_b ? green_go : window_go[0];
  assign held_go_near_a = green_previous_b ? window_held_go[1] : window_held_go[0];
  assign held_go_near_b = green_next_b ? held_go_in : window_held_go[0];
  assign diagonal_sum = 15'(go_near_a) + 15'(go_near_b) + 15'(held_go_near_a) + 15'(held_go_near_b);

  // Take the green difference of the row pair before (step 3)
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      difference_valid <= 1'b0;
      difference_first <= 1'b0;
      difference_last <= 1'b0;
    end else begin
      difference_valid <= window_green_valid;
      difference_first <= window_green_first;
      difference_last <= window_green_last;
    end

  always_ff @(posedge clk) begin
    difference_d <= 14'(15'(window_green_ge) - (diagonal_sum >>> 2));
    difference_held_go <= window_held_go[0];
    difference_held_cb <= window_green_held_cb;
  end

  assign d_in = column_beyond ? stored_d : difference_d;

  // Open the window on D of both row pairs
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      window_luma_valid <= 1'b0;
      window_luma_first <= 1'b0;
      window_luma_last <= 1'b0;
    end else begin
      window_luma_valid <= difference_valid;
      window_luma_first <= difference_first;
      window_luma_last <= difference_last;
    end

  always_ff @(posedge clk) begin
    window_d[0] <= d_in;
    window_d[1] <= window_d[0];
    window_held_d[0] <= stored_d;
    window_held_d[1] <= window_held_d[0];
    window_luma_held_go <= difference_held_go;
    window_luma_held_cb <= difference_held_cb;
    luma_previous_a <= ~column_shift & ~difference_first;
    luma_next_a <= column_shift & ~difference_last;
  end

  assign d_near_a = luma_previous_a ? window_d[1] : window_d[0];
  assign d_near_b = luma_next_a ? d_in : window_d[0];
  assign held_d_near_a = luma_previous_a ? window_held_d[1] : window_held_d[0];
  assign held_d_near_b = luma_next_a ? stored_d : window_held_d[0];

  // Sum the diagonal D around the luma two row pairs back (step 4)
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      luma_valid <= 1'b0;
      luma_first <= 1'b0;
      luma_last <= 1'b0;
    end else begin
      luma_valid <= window_luma_valid & column_emit;
      luma_first <= window_luma_first & column_emit;
      luma_last <= window_luma_last & column_emit;
    end

  always_ff @(posedge clk) begin
    luma_sum <= 16'(d_near_a) + 16'(d_near_b) + 16'(held_d_near_a) + 16'(held_d_near_b);
    luma_held_go <= window_luma_held_go;
    luma_held_d <= window_held_d[0];
    luma_held_cb <= window_luma_held_cb;
  end

  // Hand the results back for the state SRAMs
  // Each pair holds a quad and the one before it, so the line window writes
  // a word of two quads straight from these registers.
  assign lift_cr_pair = {window_cr[0], window_cr[1]};
  assign lift_cb_pair = {window_co[0], window_co[1]};
  assign lift_prior_cr_pair = {window_prior_cr[0], window_prior_cr[1]};
  assign lift_go = window_go[1];
  assign lift_d_pair = {window_d[0], window_d[1]};

  // Send the quad of two row pairs back
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      quad_valid <= 1'b0;
      quad_first <= 1'b0;
      quad_last <= 1'b0;
    end else begin
      quad_valid <= luma_valid;
      quad_first <= luma_first;
      quad_last <= luma_last;
    end

  always_ff @(posedge clk) begin
    quad_y <= 14'(16'(luma_held_go) + (luma_sum >>> 3));
    quad_d <= luma_held_d;
    quad_ce <= stored_cr;
    quad_co <= luma_held_cb;
  end

  assign quad_index = column_index;
  assign quad_frame_last = column_beyond;

endmodule
