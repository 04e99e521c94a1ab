// Crossbar from the word stage onto the eight bank write ports.
module mlu_bank_crossbar
  import mlu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [WORDS-1:0]                 pending,
  input  logic [SAME_BANK_WIDTH-1:0]       same_bank,
  input  logic [WORDS*BANKS-1:0]           word_bank,      // one-hot bank of each word
  input  logic [WORDS*BANK_ADDR_WIDTH-1:0] word_address,
  input  logic [WORDS*CODE_WIDTH-1:0]      word_code,
  output logic [WORDS-1:0]                 issue,
  output logic [BANKS-1:0]                 bank_valid,
  output logic [BANKS*BANK_ADDR_WIDTH-1:0] bank_addr,
  output logic [BANKS*CODE_WIDTH-1:0]      bank_data,
  input  logic [BANKS-1:0]                 bank_busy
);

  localparam int ENTRY_WIDTH = BANK_ADDR_WIDTH + CODE_WIDTH;

  logic [WORDS-1:0]       blocked;
  logic [WORDS-1:0]       eligible;
  logic [BANKS-1:0]       bank_open;
  logic [BANKS-1:0]       route [WORDS];
  logic [ENTRY_WIDTH-1:0] word_entry [WORDS];
  logic [BANKS-1:0]       skid_valid;

  // WORD ORDER
  // A word waits while an earlier word of its flit for the same bank is
  // still pending, so that shared banks are written in word order.
  assign blocked[0] = 1'b0;
  assign blocked[1] = pending[0] & same_bank[0];
  assign blocked[2] = (pending[0] & same_bank[1]) | (pending[1] & same_bank[2]);
  assign blocked[3] = (pending[0] & same_bank[3]) | (pending[1] & same_bank[4]) | (pending[2] & same_bank[5]);
  assign eligible = pending & ~blocked;

  // ISSUE
  // A bank takes a word while its registered occupancy is at most one,
  // so bank_busy never reaches the word stage in the same cycle.
  assign bank_open = ~skid_valid;

  for (genvar k = 0; k < WORDS; k++) begin : g_word
    assign route[k] = eligible[k] ? word_bank[k*BANKS +: BANKS] : '0;
    assign issue[k] = |(route[k] & bank_open);
    assign word_entry[k] = {word_address[k*BANK_ADDR_WIDTH +: BANK_ADDR_WIDTH], word_code[k*CODE_WIDTH +: CODE_WIDTH]};
  end

  // BANK REGISTERS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                   incoming_valid;
    logic [ENTRY_WIDTH-1:0] incoming;
    logic                   take;
    logic                   output_load;
    logic                   skid_load;
    logic                   output_clk;
    logic                   skid_clk;
    logic [ENTRY_WIDTH-1:0] output_entry;
    logic [ENTRY_WIDTH-1:0] skid_entry;

    always_comb begin
      incoming_valid = 1'b0;
      incoming = '0;
      for (int k = 0; k < WORDS; k++) begin
        if (route[k][b]) begin
          incoming_valid = 1'b1;
          incoming |= word_entry[k];
        end
      end
    end

    assign take = incoming_valid & bank_open[b];
    assign output_load = (!bank_valid[b] | !bank_busy[b]) & (skid_valid[b] | take);
    assign skid_load = take & bank_valid[b] & bank_busy[b];

    // OCCUPANCY
    // The two valid bits count the words held (0, 1 or 2). The skid register
    // fills only behind an output register that bank_busy holds.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_valid[b] <= 1'b0;
        skid_valid[b] <= 1'b0;
      end else begin
        bank_valid[b] <= skid_valid[b] | take | (bank_valid[b] & bank_busy[b]);
        skid_valid[b] <= (skid_valid[b] | (take & bank_valid[b])) & bank_busy[b];
      end
    end

    // OUTPUT REGISTER
    mlu_clock_gate u_output_gate (
      .clk(clk),
      .enable(output_load | !rst_n),
      .test_enable(scan_en),
      .gated_clk(output_clk)
    );

    always_ff @(posedge output_clk) begin
      if (!rst_n) begin
        output_entry <= '0;
      end else if (skid_valid[b]) begin
        output_entry <= skid_entry;
      end else begin
        output_entry <= incoming;
      end
    end

    // SKID REGISTER
    mlu_clock_gate u_skid_gate (
      .clk(clk),
      .enable(skid_load | !rst_n),
      .test_enable(scan_en),
      .gated_clk(skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_entry <= incoming;
    end

    assign bank_addr[b*BANK_ADDR_WIDTH +: BANK_ADDR_WIDTH] = output_entry[CODE_WIDTH +: BANK_ADDR_WIDTH];
    assign bank_data[b*CODE_WIDTH +: CODE_WIDTH] = output_entry[CODE_WIDTH-1:0];
  end

endmodule
