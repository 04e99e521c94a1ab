// Hsiao SEC-DED check bits for one 64-bit word.
module mlu_secded_encode
  import mlu_pkg::*;
(
  input  logic [WORD_WIDTH-1:0] data,
  output logic [CODE_WIDTH-1:0] code
);

  logic [CHECK_WIDTH-1:0] check;

  // Number of ones in an 8-bit value.
  function automatic int weight(input logic [7:0] value);
    int ones;
    ones = 0;
    for (int i = 0; i < 8; i++) begin
      ones += int'(value[i]);
    end
    return ones;
  endfunction

  // Data bits covered by one check bit. Columns are the weight-three
  // values in increasing order, then the first weight-five values.
  function automatic logic [WORD_WIDTH-1:0] check_mask(input logic [2:0] check_index);
    logic [WORD_WIDTH-1:0] mask;
    logic [7:0] candidate;
    int column;
    mask = '0;
    column = 0;
    for (int column_weight = 3; column_weight <= 5; column_weight += 2) begin
      for (int value = 0; value < 256; value++) begin
        candidate = 8'(value);
        if (weight(candidate) == column_weight && column < WORD_WIDTH) begin
          mask[column] = candidate[check_index];
          column++;
        end
      end
    end
    return mask;
  endfunction

  for (genvar i = 0; i < CHECK_WIDTH; i++) begin : g_check
    localparam logic [WORD_WIDTH-1:0] MASK = check_mask(3'(i));
    assign check[i] = ^(data & MASK);
  end

  assign code = {check, data};

endmodule
