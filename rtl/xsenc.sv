// Potto-XSENC top level

module xsenc
  import xsenc_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [23:0] pix_data,
  input  logic        pix_lval,
  input  logic        pix_fval,

  input  logic        axil_clk,
  input  logic        axil_rst_n,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  input  logic        link_clk,
  input  logic        link_rst_n,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  input  logic        test_mode,
  // Nothing reads the scan inputs until the flow stitches the chains
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  // Resets
  // The core and AXI4-Lite resets also feed synchronizers in axil_regs, on purpose
  // verilator lint_off SYNCASYNCNET
  logic core_reset_n;
  logic axil_reset_n;
  // verilator lint_on SYNCASYNCNET
  logic link_reset_n;

  // Settings and status
  logic                      cfg_enable;
  logic [11:0]               fs_width;
  logic [11:0]               fs_height;
  logic [1:0]                fs_cfa;
  logic [9:0]                fs_budget;
  logic [NUM_BANDS-1:0][3:0] fs_gain;
  logic [NUM_BANDS-1:0][4:0] fs_prio;
  logic                      frame_accept;
  logic                      in_frame;
  logic                      event_overrun;
  logic                      event_long_line;
  logic                      event_short_line;
  logic                      event_line_dropped;
  logic                      event_long_frame;
  logic                      event_short_frame;
  logic                      event_frame_skipped;
  logic                      event_no_fit;
  logic                      event_frame_done;

  // Samples and filler
  logic        filler_valid;
  logic [10:0] filler_first;
  logic        filler_owed;
  logic        filler_done;
  logic        beat_valid;
  logic [23:0] beat_data;
  logic        beat_odd;
  logic        beat_first;
  logic        beat_last;
  logic [10:0] beat_index;
  logic        beat_emit;
  logic        beat_top;
  logic        beat_second;
  logic        beat_bottom;
  logic        beat_beyond;
  logic        beat_pad;

  // Line window and lifting
  logic        column_valid;
  logic        column_first;
  logic        column_last;
  logic        column_shift;
  logic [10:0] column_index;
  logic        column_emit;
  logic        column_top;
  logic        column_second;
  logic        column_bottom;
  logic        column_beyond;
  logic [11:0] column_ge;
  logic [11:0] column_ce;
  logic [11:0] column_go;
  logic [11:0] column_co;
  logic [11:0] column_prior_ge;
  logic [11:0] column_prior_go;
  logic [11:0] column_prior_co;
  logic [12:0] stored_prior_cr;
  logic [12:0] stored_cb;
  logic [12:0] stored_go;
  logic [13:0] stored_d;
  logic [12:0] stored_cr;
  logic [25:0] lift_cr_pair;
  logic [25:0] lift_cb_pair;
  logic [25:0] lift_prior_cr_pair;
  logic [12:0] lift_go;
  logic [27:0] lift_d_pair;
  logic        quad_valid;
  logic        quad_first;
  logic        quad_last;
  logic [13:0] quad_y;
  logic [12:0] quad_ce;
  logic [12:0] quad_co;
  logic [13:0] quad_d;
  logic [10:0] quad_index;
  logic        quad_frame_last;

  // Wavelet of the four components
  logic [3:0][13:0] component_sample;
  logic [3:0][15:0] coefficient;
  logic             coefficient_valid;
  logic [2:0]       coefficient_level;
  logic             coefficient_last;

  // Precinct buffer and histograms
  logic        bank_write;
  logic        bank_write_select;
  logic [9:0]  bank_write_address;
  logic [63:0] bank_write_group;
  logic        bank_read;
  logic        bank_read_select;
  logic [9:0]  bank_read_address;
  logic [63:0] bank_read_group0;
  logic [63:0] bank_read_group1;
  logic        inc_valid;
  logic        inc_select;
  logic [8:0]  inc_bin;
  logic        transform_done;
  logic        transform_select;
  logic [10:0] transform_index;
  logic        transform_last;
  logic        hist_select;
  logic        hist_read;
  logic [8:0]  hist_read_bin;
  logic [15:0] hist_read_data;
  logic        hist_write;
  logic [8:0]  hist_write_bin;
  logic [15:0] hist_write_data;
  logic        hist_clear;
  logic        hist_busy;
  logic        clear_done;

  // Allocation, coding and packing
  logic        alloc_valid;
  logic        alloc_ready;
  logic        alloc_select;
  logic [10:0] alloc_index;
  logic        alloc_last;
  logic [3:0]  alloc_q;
  logic [4:0]  alloc_r;
  logic        alloc_fallback;
  // The schedule keeps the coder ahead of the next write to its bank, so no unit waits for bank_free
  // verilator lint_off UNUSEDSIGNAL
  logic        bank_free;
  // verilator lint_on UNUSEDSIGNAL
  logic        pack_valid;
  logic [63:0] pack_bits;
  logic [6:0]  pack_count;
  logic        pack_segment;
  logic [9:0]  pack_segment_words;

  // Output path
  logic        fifo_write_even;
  logic [31:0] fifo_data_even;
  logic        fifo_write_odd;
  logic [31:0] fifo_data_odd;
  logic        fifo_segment;
  logic [9:0]  fifo_segment_words;
  logic [10:0] fifo_room;
  logic        fifo_clearing;
  logic [2:0]  beat_count;
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;
  logic        link_hold;

  // Synchronize each reset in its own domain
  reset_sync u_core_reset (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  reset_sync u_axil_reset (
    .clk         (axil_clk),
    .reset_in_n  (axil_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (axil_reset_n)
  );

  reset_sync u_link_reset (
    .clk         (link_clk),
    .reset_in_n  (link_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (link_reset_n)
  );

  // Front end
  pix_in u_pix_in (
    .clk                 (core_clk),
    .reset_n             (core_reset_n),
    .pix_data            (pix_data),
    .pix_lval            (pix_lval),
    .pix_fval            (pix_fval),
    .cfg_enable          (cfg_enable),
    .clear_done          (clear_done),
    .fifo_clearing       (fifo_clearing),
    .filler_done         (filler_done),
    .fs_width            (fs_width),
    .fs_height           (fs_height),
    .frame_accept        (frame_accept),
    .in_frame            (in_frame),
    .filler_valid        (filler_valid),
    .filler_first        (filler_first),
    .filler_owed         (filler_owed),
    .beat_valid          (beat_valid),
    .beat_data           (beat_data),
    .beat_odd            (beat_odd),
    .beat_first          (beat_first),
    .beat_last           (beat_last),
    .beat_index          (beat_index),
    .beat_emit           (beat_emit),
    .beat_top            (beat_top),
    .beat_second         (beat_second),
    .beat_bottom         (beat_bottom),
    .beat_beyond         (beat_beyond),
    .beat_pad            (beat_pad),
    .event_long_line     (event_long_line),
    .event_short_line    (event_short_line),
    .event_line_dropped  (event_line_dropped),
    .event_long_frame    (event_long_frame),
    .event_short_frame   (event_short_frame),
    .event_frame_skipped (event_frame_skipped)
  );

  line_window u_line_window (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .fs_cfa            (fs_cfa),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_odd          (beat_odd),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .beat_index        (beat_index),
    .beat_emit         (beat_emit),
    .beat_top          (beat_top),
    .beat_second       (beat_second),
    .beat_bottom       (beat_bottom),
    .beat_beyond       (beat_beyond),
    .beat_pad          (beat_pad),
    .column_valid      (column_valid),
    .column_first      (column_first),
    .column_last       (column_last),
    .column_shift      (column_shift),
    .column_index      (column_index),
    .column_emit       (column_emit),
    .column_top        (column_top),
    .column_second     (column_second),
    .column_bottom     (column_bottom),
    .column_beyond     (column_beyond),
    .column_ge         (column_ge),
    .column_ce         (column_ce),
    .column_go         (column_go),
    .column_co         (column_co),
    .column_prior_ge   (column_prior_ge),
    .column_prior_go   (column_prior_go),
    .column_prior_co   (column_prior_co),
    .stored_prior_cr   (stored_prior_cr),
    .stored_cb         (stored_cb),
    .stored_go         (stored_go),
    .stored_d          (stored_d),
    .stored_cr         (stored_cr),
    .lift_cr_pair      (lift_cr_pair),
    .lift_cb_pair      (lift_cb_pair),
    .lift_prior_cr_pair (lift_prior_cr_pair),
    .lift_go           (lift_go),
    .lift_d_pair       (lift_d_pair)
  );

  star_tetrix u_star_tetrix (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .column_valid      (column_valid),
    .column_first      (column_first),
    .column_last       (column_last),
    .column_shift      (column_shift),
    .column_index      (column_index),
    .column_emit       (column_emit),
    .column_top        (column_top),
    .column_second     (column_second),
    .column_bottom     (column_bottom),
    .column_beyond     (column_beyond),
    .column_ge         (column_ge),
    .column_ce         (column_ce),
    .column_go         (column_go),
    .column_co         (column_co),
    .column_prior_ge   (column_prior_ge),
    .column_prior_go   (column_prior_go),
    .column_prior_co   (column_prior_co),
    .stored_prior_cr   (stored_prior_cr),
    .stored_cb         (stored_cb),
    .stored_go         (stored_go),
    .stored_d          (stored_d),
    .stored_cr         (stored_cr),
    .lift_cr_pair      (lift_cr_pair),
    .lift_cb_pair      (lift_cb_pair),
    .lift_prior_cr_pair (lift_prior_cr_pair),
    .lift_go           (lift_go),
    .lift_d_pair       (lift_d_pair),
    .quad_valid        (quad_valid),
    .quad_first        (quad_first),
    .quad_last         (quad_last),
    .quad_y            (quad_y),
    .quad_ce           (quad_ce),
    .quad_co           (quad_co),
    .quad_d            (quad_d),
    .quad_index        (quad_index),
    .quad_frame_last   (quad_frame_last)
  );

  // Middle
  assign component_sample[0] = quad_y;
  assign component_sample[1] = {quad_co[12], quad_co};
  assign component_sample[2] = {quad_ce[12], quad_ce};
  assign component_sample[3] = quad_d;

  dwt53 u_dwt (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .test_mode         (test_mode),
    .sample_valid      (quad_valid),
    .sample_first      (quad_first),
    .sample_last       (quad_last),
    .sample            (component_sample),
    .coefficient_valid (coefficient_valid),
    .coefficient       (coefficient),
    .coefficient_level (coefficient_level),
    .coefficient_last  (coefficient_last)
  );

  cg_gather u_cg_gather (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .test_mode          (test_mode),
    .fs_width           (fs_width),
    .quad_valid         (quad_valid),
    .quad_first         (quad_first),
    .quad_index         (quad_index),
    .quad_frame_last    (quad_frame_last),
    .coefficient_valid  (coefficient_valid),
    .coefficient        (coefficient),
    .coefficient_level  (coefficient_level),
    .coefficient_last   (coefficient_last),
    .bank_write         (bank_write),
    .bank_write_select  (bank_write_select),
    .bank_write_address (bank_write_address),
    .bank_write_group   (bank_write_group),
    .inc_valid          (inc_valid),
    .inc_select         (inc_select),
    .inc_bin            (inc_bin),
    .transform_done     (transform_done),
    .transform_select   (transform_select),
    .transform_index    (transform_index),
    .transform_last     (transform_last)
  );

  precinct_buffer u_precinct_buffer (
    .clk                (core_clk),
    .bank_write         (bank_write),
    .bank_write_select  (bank_write_select),
    .bank_write_address (bank_write_address),
    .bank_write_group   (bank_write_group),
    .bank_read          (bank_read),
    .bank_read_select   (bank_read_select),
    .bank_read_address  (bank_read_address),
    .bank_read_group0   (bank_read_group0),
    .bank_read_group1   (bank_read_group1)
  );

  band_histogram u_band_histogram (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .inc_valid       (inc_valid),
    .inc_select      (inc_select),
    .inc_bin         (inc_bin),
    .hist_select     (hist_select),
    .hist_read       (hist_read),
    .hist_read_bin   (hist_read_bin),
    .hist_read_data  (hist_read_data),
    .hist_write      (hist_write),
    .hist_write_bin  (hist_write_bin),
    .hist_write_data (hist_write_data),
    .hist_clear      (hist_clear),
    .hist_busy       (hist_busy),
    .clear_done      (clear_done)
  );

  // Back end
  rate_alloc u_rate_alloc (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .test_mode        (test_mode),
    .fs_budget        (fs_budget),
    .fs_gain          (fs_gain),
    .fs_prio          (fs_prio),
    .transform_done   (transform_done),
    .transform_select (transform_select),
    .transform_index  (transform_index),
    .transform_last   (transform_last),
    .hist_select      (hist_select),
    .hist_read        (hist_read),
    .hist_read_bin    (hist_read_bin),
    .hist_read_data   (hist_read_data),
    .hist_write       (hist_write),
    .hist_write_bin   (hist_write_bin),
    .hist_write_data  (hist_write_data),
    .hist_clear       (hist_clear),
    .alloc_valid      (alloc_valid),
    .alloc_ready      (alloc_ready),
    .alloc_select     (alloc_select),
    .alloc_index      (alloc_index),
    .alloc_last       (alloc_last),
    .alloc_q          (alloc_q),
    .alloc_r          (alloc_r),
    .alloc_fallback   (alloc_fallback)
  );

  bp_coder u_bp_coder (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .test_mode          (test_mode),
    .fs_width           (fs_width),
    .fs_height          (fs_height),
    .fs_cfa             (fs_cfa),
    .fs_budget          (fs_budget),
    .fs_gain            (fs_gain),
    .fs_prio            (fs_prio),
    .frame_accept       (frame_accept),
    .alloc_valid        (alloc_valid),
    .alloc_ready        (alloc_ready),
    .alloc_select       (alloc_select),
    .alloc_index        (alloc_index),
    .alloc_last         (alloc_last),
    .alloc_q            (alloc_q),
    .alloc_r            (alloc_r),
    .alloc_fallback     (alloc_fallback),
    .filler_valid       (filler_valid),
    .filler_first       (filler_first),
    .filler_done        (filler_done),
    .bank_read          (bank_read),
    .bank_read_select   (bank_read_select),
    .bank_read_address  (bank_read_address),
    .bank_read_group0   (bank_read_group0),
    .bank_read_group1   (bank_read_group1),
    .bank_free          (bank_free),
    .fifo_room          (fifo_room),
    .fifo_clearing      (fifo_clearing),
    .pack_valid         (pack_valid),
    .pack_bits          (pack_bits),
    .pack_count         (pack_count),
    .pack_segment       (pack_segment),
    .pack_segment_words (pack_segment_words),
    .event_overrun      (event_overrun),
    .event_no_fit       (event_no_fit),
    .event_frame_done   (event_frame_done)
  );

  packer u_packer (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .pack_valid         (pack_valid),
    .pack_bits          (pack_bits),
    .pack_count         (pack_count),
    .pack_segment       (pack_segment),
    .pack_segment_words (pack_segment_words),
    .fifo_clearing      (fifo_clearing),
    .fifo_write_even    (fifo_write_even),
    .fifo_data_even     (fifo_data_even),
    .fifo_write_odd     (fifo_write_odd),
    .fifo_data_odd      (fifo_data_odd),
    .fifo_segment       (fifo_segment),
    .fifo_segment_words (fifo_segment_words)
  );

  // Output path
  out_fifo u_out_fifo (
    .core_clk           (core_clk),
    .core_reset_n       (core_reset_n),
    .fifo_write_even    (fifo_write_even),
    .fifo_data_even     (fifo_data_even),
    .fifo_write_odd     (fifo_write_odd),
    .fifo_data_odd      (fifo_data_odd),
    .fifo_segment       (fifo_segment),
    .fifo_segment_words (fifo_segment_words),
    .fifo_room          (fifo_room),
    .fifo_clearing      (fifo_clearing),
    .link_clk           (link_clk),
    .link_reset_n       (link_reset_n),
    .beat_count         (beat_count),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_last          (word_last),
    .link_hold          (link_hold)
  );

  link_tx u_link_tx (
    .clk           (link_clk),
    .reset_n       (link_reset_n),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_last     (word_last),
    .link_hold     (link_hold),
    .beat_count    (beat_count),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  // Registers
  axil_regs u_axil_regs (
    .axil_clk            (axil_clk),
    .axil_reset_n        (axil_reset_n),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .irq                 (irq),
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .test_mode           (test_mode),
    .frame_accept        (frame_accept),
    .event_overrun       (event_overrun),
    .event_long_line     (event_long_line),
    .event_short_line    (event_short_line),
    .event_line_dropped  (event_line_dropped),
    .event_long_frame    (event_long_frame),
    .event_short_frame   (event_short_frame),
    .event_frame_skipped (event_frame_skipped),
    .event_no_fit        (event_no_fit),
    .event_frame_done    (event_frame_done),
    .in_frame            (in_frame),
    .filler_owed         (filler_owed),
    .hist_busy           (hist_busy),
    .clear_done          (clear_done),
    .fifo_clearing       (fifo_clearing),
    .cfg_enable          (cfg_enable),
    .fs_width            (fs_width),
    .fs_height           (fs_height),
    .fs_cfa              (fs_cfa),
    .fs_budget           (fs_budget),
    .fs_gain             (fs_gain),
    .fs_prio             (fs_prio)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
