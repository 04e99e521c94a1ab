// Landing addresses of one flit and the next cursor of its descriptor.
module mlu_address_generator
  import mlu_pkg::*;
(
  input  logic [DESC_FIELDS_WIDTH-1:0]  descriptor,
  input  logic [CURSOR_WIDTH-1:0]       cursor,
  output logic [WORDS*ADDR_WIDTH-1:0]   address,
  output logic [SAME_BANK_WIDTH-1:0]    same_bank,
  output logic [CURSOR_WIDTH-1:0]       next_cursor
);

  logic [ADDR_WIDTH-1:0]  base;
  logic [ADDR_WIDTH-1:0]  stride;
  logic [COUNT_WIDTH-1:0] x_count;
  logic [COUNT_WIDTH-1:0] y_count;
  logic [ADDR_WIDTH-1:0]  row_stride;

  logic [ADDR_WIDTH-1:0]  row_start;
  logic [ADDR_WIDTH-1:0]  word_address;
  logic [COUNT_WIDTH-1:0] flit;
  logic [COUNT_WIDTH-1:0] row;
  logic                   last_flit;
  logic                   last_row;

  logic [ADDR_WIDTH-1:0]  stride_twice;
  logic [ADDR_WIDTH-1:0]  stride_four;
  logic [ADDR_WIDTH-1:0]  three_sum;
  logic [ADDR_WIDTH-2:0]  three_majority;
  logic [ADDR_WIDTH-1:0]  three_carry;
  logic [BANK_WIDTH-1:0]  bank [WORDS];
  logic [COUNT_WIDTH-1:0] next_flit;
  logic [COUNT_WIDTH-1:0] next_row;
  logic [ADDR_WIDTH-1:0]  next_row_start;
  logic                   single_flit;
  logic                   single_row;
  logic                   next_last_flit;
  logic                   next_last_row;

  // FIELDS
  assign base = descriptor[BASE_LSB +: ADDR_WIDTH];
  assign stride = descriptor[STRIDE_LSB +: ADDR_WIDTH];
  assign x_count = descriptor[X_COUNT_LSB +: COUNT_WIDTH];
  assign y_count = descriptor[Y_COUNT_LSB +: COUNT_WIDTH];
  assign row_stride = descriptor[ROW_STRIDE_LSB +: ADDR_WIDTH];

  assign row_start = cursor[ROW_START_LSB +: ADDR_WIDTH];
  assign word_address = cursor[WORD_ADDRESS_LSB +: ADDR_WIDTH];
  assign flit = cursor[FLIT_LSB +: COUNT_WIDTH];
  assign row = cursor[ROW_LSB +: COUNT_WIDTH];
  assign last_flit = cursor[LAST_FLIT_BIT];
  assign last_row = cursor[LAST_ROW_BIT];

  // WORD ADDRESSES
  assign stride_twice = {stride[ADDR_WIDTH-2:0], 1'b0};
  assign stride_four = {stride[ADDR_WIDTH-3:0], 2'b00};

  assign address[0*ADDR_WIDTH +: ADDR_WIDTH] = word_address;
  assign address[1*ADDR_WIDTH +: ADDR_WIDTH] = word_address + stride;
  assign address[2*ADDR_WIDTH +: ADDR_WIDTH] = word_address + stride_twice;

  // Word 3 has three terms. They are reduced in carry-save form first so
  // that word 3 costs one adder, like the others, on the longest path of E4.
  assign three_sum = word_address ^ stride ^ stride_twice;
  assign three_majority = (ADDR_WIDTH-1)'((word_address & stride) | (word_address & stride_twice) | (stride & stride_twice));
  assign three_carry = {three_majority, 1'b0};
  assign address[3*ADDR_WIDTH +: ADDR_WIDTH] = three_sum + three_carry;

  // BANK CONFLICTS
  for (genvar k = 0; k < WORDS; k++) begin : g_bank
    assign bank[k] = address[k*ADDR_WIDTH +: BANK_WIDTH];
  end

  assign same_bank[0] = bank[1] == bank[0];
  assign same_bank[1] = bank[2] == bank[0];
  assign same_bank[2] = bank[2] == bank[1];
  assign same_bank[3] = bank[3] == bank[0];
  assign same_bank[4] = bank[3] == bank[1];
  assign same_bank[5] = bank[3] == bank[2];

  // CURSOR
  // The cursor carries the end-of-row and end-of-rows compares for its next
  // flit, so the selects below start from the cursor read and not from an
  // incrementer. A count of zero means 256, which the 8-bit compares give by
  // wrapping.
  assign next_flit = flit + 8'd1;
  assign next_row = row + 8'd1;
  assign next_last_flit = next_flit + 8'd1 == x_count;
  assign next_last_row = next_row + 8'd1 == y_count;
  assign single_flit = x_count == 8'd1;
  assign single_row = y_count == 8'd1;
  assign next_row_start = row_start + row_stride;

  always_comb begin
    if (!last_flit) begin
      next_cursor = {last_row, next_last_flit, row, next_flit, word_address + stride_four, row_start};
    end else if (!last_row) begin
      next_cursor = {next_last_row, single_flit, next_row, 8'd0, next_row_start, next_row_start};
    end else begin
      next_cursor = {single_row, single_flit, 8'd0, 8'd0, base, base};
    end
  end

endmodule
