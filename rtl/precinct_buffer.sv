// Precinct coefficient banks

module precinct_buffer (
  input  logic        clk,

  input  logic        bank_write,
  input  logic        bank_write_select,
  input  logic [9:0]  bank_write_address,
  input  logic [63:0] bank_write_group,

  input  logic        bank_read,
  input  logic        bank_read_select,
  input  logic [9:0]  bank_read_address,
  output logic [63:0] bank_read_group0,
  output logic [63:0] bank_read_group1
);

  logic [3:0]  write_hit;
  logic [3:0]  read_hit;
  logic [3:0]  enable;
  logic [8:0]  address [4];
  logic [63:0] read_data [4];
  logic [8:0]  read_word_even;
  logic [8:0]  read_word_odd;

  logic [1:0]  read_bank;
  logic [1:0]  read_odd;

  // Read group a + 1 of an odd a from the next word of the even SRAM
  assign read_word_even = bank_read_address[9:1] + {8'd0, bank_read_address[0]};
  assign read_word_odd = bank_read_address[9:1];

  for (genvar m = 0; m < 4; m++) begin : g_port
    assign write_hit[m] = bank_write && bank_write_select == 1'(m / 2) && bank_write_address[0] == 1'(m % 2);
    assign read_hit[m] = bank_read && bank_read_select == 1'(m / 2);
    assign enable[m] = write_hit[m] || read_hit[m];

    if (m % 2 == 0) begin : g_even
      assign address[m] = write_hit[m] ? bank_write_address[9:1] : read_word_even;
    end else begin : g_odd
      assign address[m] = write_hit[m] ? bank_write_address[9:1] : read_word_odd;
    end
  end

  // Check that writes and reads never meet on one bank
  always_ff @(posedge clk)
    assert ((bank_write && bank_read && bank_write_select == bank_read_select) !== 1'b1);

  sram_1p_512x64 u_pb0 (
    .clk        (clk),
    .enable     (enable[0]),
    .write      (write_hit[0]),
    .address    (address[0]),
    .write_data (bank_write_group),
    .write_mask ({64{1'b1}}),
    .read_data  (read_data[0])
  );

  sram_1p_512x64 u_pb1 (
    .clk        (clk),
    .enable     (enable[1]),
    .write      (write_hit[1]),
    .address    (address[1]),
    .write_data (bank_write_group),
    .write_mask ({64{1'b1}}),
    .read_data  (read_data[1])
  );

  sram_1p_512x64 u_pb2 (
    .clk        (clk),
    .enable     (enable[2]),
    .write      (write_hit[2]),
    .address    (address[2]),
    .write_data (bank_write_group),
    .write_mask ({64{1'b1}}),
    .read_data  (read_data[2])
  );

  sram_1p_512x64 u_pb3 (
    .clk        (clk),
    .enable     (enable[3]),
    .write      (write_hit[3]),
    .address    (address[3]),
    .write_data (bank_write_group),
    .write_mask ({64{1'b1}}),
    .read_data  (read_data[3])
  );

  // Order the two read words by address
  always_ff @(posedge clk) begin
    read_bank <= {read_bank[0], bank_read_select};
    read_odd <= {read_odd[0], bank_read_address[0]};
  end

  always_comb
    if (read_odd[1]) begin
      bank_read_group0 = read_data[{read_bank[1], 1'b1}];
      bank_read_group1 = read_data[{read_bank[1], 1'b0}];
    end else begin
      bank_read_group0 = read_data[{read_bank[1], 1'b0}];
      bank_read_group1 = read_data[{read_bank[1], 1'b1}];
    end

endmodule
