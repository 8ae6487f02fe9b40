// Frame-done change, logic added to the block

module frame_done_delta (
  // Coder state and the register file's flops
  input  logic [3:0] coder_state,
  input  logic       coder_last,
  input  logic       core_reset_seen,
  input  logic       event_first,
  input  logic       event_second,
  input  logic       event_third,
  input  logic       status,
  input  logic       aw_taken,
  input  logic       w_taken,
  input  logic [9:0] write_address,
  input  logic       write_strobe,
  input  logic       write_data,
  input  logic       irq_enable_next,
  input  logic       read_second,
  input  logic [9:0] read_address,

  // Next states of the block's irq and read data flops, before the change
  input  logic       irq_next_before,
  input  logic       rdata0_next_before,
  input  logic       rdata8_next_before,

  output logic       event_first_next,
  output logic       event_second_next,
  output logic       event_third_next,
  output logic       status_next,
  output logic       irq_next,
  output logic       rdata0_next,
  output logic       rdata8_next
);

  localparam logic [3:0] FINISH = 4'd11;
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;

  logic status_clear;

  // Take the coder's frame end into the event stretch
  assign event_first_next = coder_state == FINISH && coder_last;
  assign event_second_next = core_reset_seen & event_first;
  assign event_third_next = core_reset_seen & event_second;

  // Update STATUS bit 8, set wins over clear
  // A STATUS write leaves write_value[8] at write_data[8] where byte 1 is
  // strobed, and at 0 where it is not.
  assign status_clear = aw_taken & w_taken && write_address == ADDRESS_STATUS && write_strobe & write_data;
  assign status_next = (status & ~status_clear) | event_second | event_third;

  // Add bit 8 to irq
  assign irq_next = irq_next_before | (status_next & irq_enable_next);

  // Read ID bit 0 and STATUS bit 8, both 0 before the change
  // A read loads rdata only when read_second is high, and both bits read 0
  // at these addresses before the change, so an OR term is exact.
  assign rdata0_next = rdata0_next_before | (read_second && read_address == ADDRESS_ID);
  assign rdata8_next = rdata8_next_before | (read_second && read_address == ADDRESS_STATUS && status);

endmodule
