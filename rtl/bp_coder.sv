// Bitplane coder and headers

module bp_coder
  import xsenc_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_mode,

  input  logic [11:0]      fs_width,
  input  logic [11:0]      fs_height,
  input  logic [1:0]       fs_cfa,
  input  logic [9:0]       fs_budget,
  input  logic [23:0][3:0] fs_gain,
  input  logic [23:0][4:0] fs_prio,
  input  logic             frame_accept,

  input  logic             alloc_valid,
  output logic             alloc_ready,
  input  logic             alloc_select,
  input  logic [10:0]      alloc_index,
  input  logic             alloc_last,
  input  logic [3:0]       alloc_q,
  input  logic [4:0]       alloc_r,
  input  logic             alloc_fallback,

  input  logic             filler_valid,
  input  logic [10:0]      filler_first,
  output logic             filler_done,

  output logic             bank_read,
  output logic             bank_read_select,
  output logic [9:0]       bank_read_address,
  input  logic [63:0]      bank_read_group0,
  input  logic [63:0]      bank_read_group1,
  output logic             bank_free,

  input  logic [10:0]      fifo_room,
  input  logic             fifo_clearing,

  output logic             pack_valid,
  output logic [63:0]      pack_bits,
  output logic [6:0]       pack_count,
  output logic             pack_segment,
  output logic [9:0]       pack_segment_words,

  output logic             event_overrun,
  output logic             event_no_fit,
  output logic             event_frame_done
);

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    PREPARE,
    LENGTH,
    CHECK,
    HEADERS,
    BANDS,
    PAD_SETUP,
    PAD,
    END_MARKER,
    DROP,
    FINISH
  } state_t;

  state_t state;

  // Frame settings copy
  logic [11:0]      width;
  logic [11:0]      height;
  logic [1:0]       cfa;
  logic [9:0]       budget;
  logic [23:0][3:0] gain;
  logic [23:0][4:0] prio;
  logic             settings_clk;

  // Precinct in hand
  logic [10:0]      index;
  logic             last;
  logic             filler;
  logic             fallback;
  logic [3:0]       quantization;
  logic [4:0]       refinement;
  logic             has_picture;
  logic             has_slice;
  logic [11:0]      precinct_bytes;
  logic [14:0]      band_bits;
  logic [14:0]      pad_bits;
  logic [22:0]      code_length;
  logic [3:0]       length_step;
  logic [6:0]       header_unit;
  logic [4:0]       unit_band;
  logic [4:0]       band_select;
  logic [3:0]       band_gain;
  logic [4:0]       band_prio;
  logic [15:0]      unit_value;

  // Frame and filler tracking
  logic [10:0]      next_index;
  logic [1:0]       frames_open;
  logic             filler_pending;
  logic [10:0]      filler_next;
  logic             filler_ready;
  logic             overrun_drop;
  logic             link_drop;
  logic             dropping;

  // Band sequencer
  logic             issue_active;
  logic             issue_setup;
  logic             issue_data;
  logic             issue_bubble;
  logic [4:0]       issue_band;
  logic [5:0]       issue_pair;
  logic [5:0]       issue_last_pair;
  logic [9:0]       issue_base;
  logic [7:0]       issue_groups;
  logic [3:0]       issue_truncation;
  logic             issue_now;
  logic             issue_split;
  logic [63:0]      split_flags;
  logic [6:0]       counted_pairs;
  logic [5:0]       band_offset_gain;
  logic [5:0]       band_truncation;
  logic [8:0]       band_group_count;

  // Read pipeline tags
  logic             read_data0;
  logic             read_second0;
  logic             read_split0;
  logic [3:0]       read_truncation0;
  logic [5:0]       read_pair0;
  logic             tag_valid1;
  logic             tag_data1;
  logic             tag_second1;
  logic             tag_split1;
  logic [3:0]       tag_truncation1;
  logic [5:0]       tag_pair1;
  logic             tag_valid2;
  logic             tag_data2;
  logic             tag_second2;
  logic             tag_split2;
  logic [3:0]       tag_truncation2;
  logic [5:0]       tag_pair2;

  // Group stage
  logic             group_valid;
  logic             group_data;
  logic             group_second;
  logic             group_split;
  logic             group_half;
  logic [3:0]       group_truncation;
  logic [5:0]       group_pair;
  logic [63:0]      group_word0;
  logic [63:0]      group_word1;
  logic [3:0]       group_gcli0;
  logic [3:0]       group_gcli1;
  logic [3:0]       gcli0;
  logic [3:0]       gcli1;
  logic             group_hold;
  logic             group_clk;
  logic [3:0]       planes0;
  logic [3:0]       planes1;
  logic [6:0]       data_bits0;
  logic [6:0]       data_bits1;
  logic [63:0]      data_field0;
  logic [63:0]      data_field1;
  logic [63:0]      count_field;
  logic [6:0]       count_bits;
  logic [63:0]      band_beat;
  logic [6:0]       band_beat_bits;
  logic             band_beat_valid;
  logic             beat_is_band;

  // Largest magnitude bit of a group
  function automatic logic [3:0] group_gcli(input logic [63:0] group);
    logic [14:0] merged;
    logic [3:0]  gcli;
    merged = group[14:0] | group[30:16] | group[46:32] | group[62:48];
    gcli = 4'd0;
    for (int p = 0; p < 15; p++) begin
      if (merged[p])
        gcli = 4'(p + 1);
    end
    return gcli;
  endfunction

  // Signs, then magnitude planes from gcli - 1 downwards, left aligned
  function automatic logic [63:0] group_field(input logic [63:0] group, input logic [3:0] gcli);
    logic [59:0] planes;
    logic [3:0]  signs;
    for (int p = 0; p < 15; p++) begin
      for (int c = 0; c < 4; c++)
        planes[4 * p + 3 - c] = group[16 * c + p];
    end
    for (int c = 0; c < 4; c++)
      signs[3 - c] = group[16 * c + 15];
    planes = planes << {4'd15 - gcli, 2'b00};
    return {signs, planes};
  endfunction

  // Look up the header unit
  // Units 0 to 61 are the picture header, 62 to 64 the slice header, 65 to 67
  // the precinct header and 68 EOC. WGT reads the band gain and priority
  // through the multiplexer of the truncation. PIH gives the size of the quad
  // grid, half the sensor's, and CRG registers R, the even-row green, the
  // odd-row green and B in that grid, in that order.
  always_comb begin
    logic shift;
    logic red_odd;
    shift = cfa[1] ^ cfa[0];
    red_odd = cfa[1];
    case (header_unit)
      7'd0:  unit_value = 16'hFF10;
      7'd1:  unit_value = 16'hFF50;
      7'd2:  unit_value = 16'h0002;
      7'd3:  unit_value = 16'hFF12;
      7'd4:  unit_value = 16'h001A;
      7'd5:  unit_value = {9'd0, code_length[22:16]};
      7'd6:  unit_value = code_length[15:0];
      7'd9:  unit_value = {5'd0, width[11:1]};
      7'd10: unit_value = {5'd0, height[11:1]};
      7'd12: unit_value = 16'h0008;
      7'd13: unit_value = 16'h0404;
      7'd14: unit_value = 16'h0814;
      7'd15: unit_value = 16'h8403;
      7'd16: unit_value = 16'h5000;
      7'd17: unit_value = 16'hFF13;
      7'd18: unit_value = 16'h000A;
      7'd19, 7'd20, 7'd21, 7'd22: unit_value = 16'h0C11;
      7'd23: unit_value = 16'hFF14;
      7'd24: unit_value = 16'h0032;
      7'd49: unit_value = 16'hFF18;
      7'd50: unit_value = 16'h0004;
      7'd51: unit_value = 16'h0000;
      7'd52: unit_value = 16'hFF19;
      7'd53: unit_value = 16'h0012;
      7'd54: unit_value = {shift ^ red_odd, 15'd0};
      7'd55: unit_value = {red_odd, 15'd0};
      7'd56: unit_value = {!shift, 15'd0};
      7'd58: unit_value = {shift, 15'd0};
      7'd59: unit_value = 16'h8000;
      7'd60: unit_value = {!(shift ^ red_odd), 15'd0};
      7'd61: unit_value = {!red_odd, 15'd0};
      7'd62: unit_value = 16'hFF20;
      7'd63: unit_value = 16'h0004;
      7'd64: unit_value = {8'd0, index[10:3]};
      7'd65: unit_value = {12'd0, precinct_bytes[11:8]};
      7'd66: unit_value = {precinct_bytes[7:0], 4'd0, quantization};
      7'd67: unit_value = {3'd0, refinement, 5'd0, filler, 1'b0, fallback};
      7'd68: unit_value = 16'hFF11;
      default: begin
        if (header_unit >= 7'd25 && header_unit <= 7'd48)
          unit_value = {4'd0, band_gain, 3'd0, band_prio};
        else
          unit_value = 16'h0000;
      end
    endcase
  end

  assign dropping = overrun_drop | link_drop | fifo_clearing;
  assign filler_ready = filler_pending && frames_open == 2'd1 && next_index == filler_next;
  assign alloc_ready = state == IDLE && !filler_ready;

  // Flag the end of a frame's last precinct, coded, dropped or filler
  assign event_frame_done = state == FINISH && last;

  // Precinct control
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      next_index <= 11'd0;
      frames_open <= 2'd0;
      filler_pending <= 1'b0;
      filler_done <= 1'b0;
      overrun_drop <= 1'b0;
      link_drop <= 1'b0;
      bank_free <= 1'b0;
      pack_segment <= 1'b0;
      event_overrun <= 1'b0;
      event_no_fit <= 1'b0;
    end else begin
      filler_done <= 1'b0;
      bank_free <= 1'b0;
      pack_segment <= 1'b0;
      event_overrun <= 1'b0;
      event_no_fit <= 1'b0;

      if (fifo_clearing)
        link_drop <= 1'b1;

      if (frame_accept && !(state == FINISH && last))
        frames_open <= frames_open + 2'd1;
      else if (!frame_accept && state == FINISH && last)
        frames_open <= frames_open - 2'd1;

      if (filler_valid)
        filler_pending <= 1'b1;

      case (state)
        IDLE: begin
          if (filler_ready || alloc_valid)
            state <= LOAD;
        end
        LOAD: begin
          state <= PREPARE;
          if (index == 11'd0) begin
            overrun_drop <= 1'b0;
            link_drop <= fifo_clearing;
          end
        end
        PREPARE: begin
          if (index == 11'd0)
            state <= LENGTH;
          else
            state <= CHECK;
        end
        LENGTH: begin
          if (length_step == 4'd11)
            state <= CHECK;
        end
        CHECK: begin
          if (dropping) begin
            state <= DROP;
          end else if (!filler && fifo_room < {1'b0, budget}) begin
            state <= DROP;
            overrun_drop <= 1'b1;
            event_overrun <= 1'b1;
          end else if (fifo_room >= {1'b0, budget}) begin
            pack_segment <= 1'b1;
            event_no_fit <= fallback && !filler;
            state <= HEADERS;
          end
        end
        HEADERS: begin
          if (header_unit == 7'd67 && filler)
            state <= PAD_SETUP;
          else if (header_unit == 7'd67)
            state <= BANDS;
        end
        BANDS: begin
          if (issue_active && issue_now && issue_data && issue_band == 5'd23 && issue_pair == issue_last_pair)
            bank_free <= 1'b1;
          if (!issue_active && !bank_read && !tag_valid1 && !tag_valid2 && !group_valid && !band_beat_valid)
            state <= PAD_SETUP;
        end
        PAD_SETUP: begin
          state <= PAD;
        end
        PAD: begin
          if (pad_bits <= 15'd64 && last)
            state <= END_MARKER;
          else if (pad_bits <= 15'd64)
            state <= FINISH;
        end
        END_MARKER: begin
          state <= FINISH;
        end
        DROP: begin
          bank_free <= !filler;
          state <= FINISH;
        end
        default: begin
          state <= IDLE;
          next_index <= last ? 11'd0 : index + 11'd1;
          if (filler && last) begin
            filler_pending <= 1'b0;
            filler_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Track the next filler index
  always_ff @(posedge clk) begin
    if (filler_valid)
      filler_next <= filler_first;
    else if (state == FINISH && filler)
      filler_next <= filler_next + 11'd1;
  end

  // Take the precinct
  always_ff @(posedge clk) begin
    if (state == IDLE && filler_ready) begin
      index <= filler_next;
      filler <= 1'b1;
      fallback <= 1'b0;
      quantization <= 4'd0;
      refinement <= 5'd24;
    end else if (state == IDLE && alloc_valid) begin
      index <= alloc_index;
      last <= alloc_last;
      filler <= 1'b0;
      fallback <= alloc_fallback;
      quantization <= alloc_q;
      refinement <= alloc_r;
      bank_read_select <= alloc_select;
    end else if (state == PREPARE && filler) begin
      last <= index == height[11:1] - 11'd1;
    end
  end

  // Copy the frame settings at precinct 0
  clock_gate u_settings_gate (
    .clk       (clk),
    .enable    (state == LOAD && index == 11'd0),
    .test_mode (test_mode),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    width <= fs_width;
    height <= fs_height;
    cfa <= fs_cfa;
    budget <= fs_budget;
    gain <= fs_gain;
    prio <= fs_prio;
  end

  // Size the segment
  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      has_picture <= index == 11'd0;
      has_slice <= index[2:0] == 3'd0;
    end
  end

  always_comb begin
    precinct_bytes = {budget, 2'b00} - 12'd6;
    if (has_picture)
      precinct_bytes = precinct_bytes - 12'd124;
    if (has_slice)
      precinct_bytes = precinct_bytes - 12'd6;
    if (last)
      precinct_bytes = precinct_bytes - 12'd2;
  end

  assign pack_segment_words = budget;

  // Multiply budget by height for Lcod, one height bit per cycle
  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      code_length <= '0;
      length_step <= 4'd0;
    end else if (state == LENGTH) begin
      length_step <= length_step + 4'd1;
      if (height[4'd11 - length_step])
        code_length <= {code_length[21:0], 1'b0} + {12'd0, budget, 1'b0};
      else
        code_length <= {code_length[21:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (state == CHECK)
      header_unit <= has_picture ? 7'd0 : has_slice ? 7'd62 : 7'd65;
    else if (state == HEADERS)
      header_unit <= header_unit + 7'd1;
  end

  assign unit_band = 5'(header_unit - 7'd25);

  // Count band bits, then the padding that remains
  always_ff @(posedge clk) begin
    if (state == HEADERS)
      band_bits <= '0;
    else if (beat_is_band && pack_valid)
      band_bits <= band_bits + {8'd0, pack_count};
  end

  always_ff @(posedge clk) begin
    if (state == PAD_SETUP)
      pad_bits <= {precinct_bytes, 3'b000} - band_bits;
    else if (state == PAD)
      pad_bits <= pad_bits - 15'd64;
  end

  // Sequence the bands, counts pass then data pass
  assign band_group_count = band_groups(width[11:1], issue_band[4:2]);
  assign band_select = state == HEADERS ? unit_band : issue_band;
  assign band_gain = gain[band_select];
  assign band_prio = prio[band_select];
  assign band_offset_gain = {2'b00, quantization} - {2'b00, band_gain};
  assign band_truncation = band_offset_gain - {5'd0, band_prio < refinement};
  assign issue_split = issue_data && split_flags[issue_pair];
  assign issue_now = !issue_setup && !issue_bubble && (!issue_data || counted_pairs > {1'b0, issue_pair});

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      issue_active <= 1'b0;
      bank_read <= 1'b0;
    end else begin
      bank_read <= 1'b0;
      if (state == HEADERS && header_unit == 7'd67 && !filler)
        issue_active <= 1'b1;
      else if (issue_active && issue_now && issue_data && issue_band == 5'd23 && issue_pair == issue_last_pair)
        issue_active <= 1'b0;
      if (issue_active && issue_now)
        bank_read <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == HEADERS) begin
      issue_setup <= 1'b1;
      issue_band <= 5'd0;
      issue_base <= 10'd0;
      issue_bubble <= 1'b0;
    end else if (issue_active && issue_setup) begin
      issue_setup <= 1'b0;
      issue_bubble <= 1'b0;
      issue_data <= 1'b0;
      issue_pair <= 6'd0;
      issue_groups <= band_group_count[7:0];
      issue_last_pair <= 6'((band_group_count - 9'd1) >> 1);
      if (fallback)
        issue_truncation <= 4'd15;
      else if (band_truncation[5])
        issue_truncation <= 4'd0;
      else
        issue_truncation <= band_truncation[3:0];
    end else if (issue_active) begin
      issue_bubble <= issue_now && issue_split;
      if (issue_now) begin
        if (issue_pair != issue_last_pair) begin
          issue_pair <= issue_pair + 6'd1;
        end else if (!issue_data) begin
          issue_data <= 1'b1;
          issue_pair <= 6'd0;
        end else begin
          issue_setup <= 1'b1;
          issue_band <= issue_band + 5'd1;
          issue_base <= issue_base + {2'b00, issue_groups};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_active && issue_now) begin
      bank_read_address <= issue_base + {3'd0, issue_pair, 1'b0};
      read_data0 <= issue_data;
      read_second0 <= {1'b0, issue_pair, 1'b1} < issue_groups;
      read_split0 <= issue_split;
      read_truncation0 <= issue_truncation;
      read_pair0 <= issue_pair;
    end
  end

  // Follow the read latency
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tag_valid1 <= 1'b0;
      tag_valid2 <= 1'b0;
    end else begin
      tag_valid1 <= bank_read;
      tag_valid2 <= tag_valid1;
    end
  end

  always_ff @(posedge clk) begin
    tag_data1 <= read_data0;
    tag_second1 <= read_second0;
    tag_split1 <= read_split0;
    tag_truncation1 <= read_truncation0;
    tag_pair1 <= read_pair0;
    tag_data2 <= tag_data1;
    tag_second2 <= tag_second1;
    tag_split2 <= tag_split1;
    tag_truncation2 <= tag_truncation1;
    tag_pair2 <= tag_pair1;
  end

  // Capture the groups with their GCLI
  assign gcli0 = group_gcli(bank_read_group0);
  assign gcli1 = group_gcli(bank_read_group1);
  assign group_hold = group_valid && group_data && group_split && !group_half;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      group_valid <= 1'b0;
      group_half <= 1'b0;
    end else if (group_hold) begin
      group_half <= 1'b1;
    end else begin
      group_valid <= tag_valid2;
      group_half <= 1'b0;
    end
  end

  // Clock the group stage only when it takes a new pair
  clock_gate u_group_gate (
    .clk       (clk),
    .enable    (!group_hold),
    .test_mode (test_mode),
    .gated_clk (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_data <= tag_data2;
    group_second <= tag_second2;
    group_split <= tag_split2;
    group_truncation <= tag_truncation2;
    group_pair <= tag_pair2;
    group_word0 <= bank_read_group0;
    group_word1 <= bank_read_group1;
    group_gcli0 <= gcli0;
    group_gcli1 <= tag_second2 ? gcli1 : 4'd0;
  end

  // Check that a held pair never meets a returning read
  always_ff @(posedge clk)
    if (reset_n)
      assert (!(group_hold && tag_valid2));

  // Form the bitplane counts and the data of the pair
  assign planes0 = group_gcli0 > group_truncation ? group_gcli0 - group_truncation : 4'd0;
  assign planes1 = group_gcli1 > group_truncation ? group_gcli1 - group_truncation : 4'd0;
  assign data_bits0 = planes0 == 4'd0 ? 7'd0 : {1'b0, planes0, 2'b00} + 7'd4;
  assign data_bits1 = planes1 == 4'd0 ? 7'd0 : {1'b0, planes1, 2'b00} + 7'd4;
  assign data_field0 = group_field(group_word0, group_gcli0) & ~(64'hFFFF_FFFF_FFFF_FFFF >> data_bits0);
  assign data_field1 = group_field(group_word1, group_gcli1);
  assign count_field = {~(16'hFFFF >> planes0), 48'd0} | ({~(16'hFFFF >> planes1), 48'd0} >> ({3'd0, planes0} + 7'd1));
  assign count_bits = {3'd0, planes0} + 7'd1 + (group_second ? {3'd0, planes1} + 7'd1 : 7'd0);

  always_comb begin
    if (!group_data) begin
      band_beat = count_field;
      band_beat_bits = count_bits;
    end else if (group_split && !group_half) begin
      band_beat = data_field0;
      band_beat_bits = data_bits0;
    end else if (group_split) begin
      band_beat = data_field1;
      band_beat_bits = data_bits1;
    end else begin
      band_beat = data_field0 | (data_field1 >> data_bits0);
      band_beat_bits = data_bits0 + data_bits1;
    end
  end

  assign band_beat_valid = group_valid && band_beat_bits != 7'd0;

  // Note pairs that need two beats in the data pass
  always_ff @(posedge clk) begin
    if (issue_active && issue_setup)
      counted_pairs <= 7'd0;
    else if (group_valid && !group_data)
      counted_pairs <= counted_pairs + 7'd1;
  end

  always_ff @(posedge clk) begin
    if (group_valid && !group_data)
      split_flags[group_pair] <= planes0 != 4'd0 && planes1 != 4'd0 && {1'b0, planes0} + {1'b0, planes1} > 5'd14;
  end

  // Register the beat for the packer
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pack_valid <= 1'b0;
      beat_is_band <= 1'b0;
    end else begin
      pack_valid <= 1'b0;
      beat_is_band <= 1'b0;
      if (!link_drop && !fifo_clearing) begin
        case (state)
          HEADERS, END_MARKER: pack_valid <= 1'b1;
          PAD: pack_valid <= pad_bits != 15'd0;
          BANDS: pack_valid <= band_beat_valid;
          default: pack_valid <= 1'b0;
        endcase
      end
      beat_is_band <= state == BANDS;
    end
  end

  always_ff @(posedge clk) begin
    if (state == BANDS) begin
      pack_bits <= band_beat;
      pack_count <= band_beat_bits;
    end else if (state == PAD) begin
      pack_bits <= 64'd0;
      pack_count <= pad_bits > 15'd64 ? 7'd64 : pad_bits[6:0];
    end else begin
      pack_bits <= {unit_value, 48'd0};
      pack_count <= 7'd16;
    end
  end

endmodule
