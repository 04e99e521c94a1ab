// Landing tile that writes flits from the spine into one core's scratchpad banks.
module mlu_tile
  import mlu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                              test_mode,
  input  logic [TILE_CHAINS-1:0]            scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TILE_CHAINS-1:0]            scan_out,
  input  logic                              land_valid,
  input  logic [LAND_WIDTH-1:0]             land_data,
  output logic                              land_free,
  output logic [BANKS-1:0]                  bank_valid,
  output logic [BANKS*BANK_ADDR_WIDTH-1:0]  bank_addr,
  output logic [BANKS*CODE_WIDTH-1:0]       bank_data,
  input  logic [BANKS-1:0]                  bank_busy,
  input  logic                              desc_valid,
  input  logic [INDEX_WIDTH-1:0]            desc_index,
  input  logic [DESC_WIDTH-1:0]             desc_data,
  output logic                              desc_ready
);

  // E3 landing buffer to E4
  logic                         pop;
  logic                         head_valid;
  logic [PAYLOAD_WIDTH-1:0]     head_payload;
  logic [DESCRIPTORS-1:0]       head_select;
  logic [DESC_FIELDS_WIDTH-1:0] descriptor;
  logic [CURSOR_WIDTH-1:0]      cursor;
  logic [CURSOR_WIDTH-1:0]      next_cursor;
  logic [WORDS*ADDR_WIDTH-1:0]  address;
  logic [SAME_BANK_WIDTH-1:0]   same_bank;

  // E4 address stage
  logic                         address_valid;
  logic                         address_ready;
  logic                         address_clk;
  logic [PAYLOAD_WIDTH-1:0]     address_payload;
  logic [WORDS*ADDR_WIDTH-1:0]  address_words;
  logic [SAME_BANK_WIDTH-1:0]   address_same_bank;

  // E5 word stage
  logic                             word_load;
  logic                             word_ready;
  logic                             word_clk;
  logic [WORDS-1:0]                 word_pending;
  logic [WORDS*CODE_WIDTH-1:0]      code;
  logic [WORDS*BANKS-1:0]           bank_select;
  logic [WORDS*BANK_ADDR_WIDTH-1:0] bank_address;
  logic [WORDS*CODE_WIDTH-1:0]      word_code;
  logic [WORDS*BANKS-1:0]           word_bank;
  logic [WORDS*BANK_ADDR_WIDTH-1:0] word_address;
  logic [SAME_BANK_WIDTH-1:0]       word_same_bank;
  logic [WORDS-1:0]                 issue;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // READY CHAIN
  // Every term starts from a register, never from bank_busy.
  assign word_ready = ~|(word_pending & ~issue);
  assign address_ready = !address_valid | word_ready;
  assign word_load = address_valid & word_ready;
  assign pop = head_valid & address_ready;

  // E3 LANDING
  mlu_landing_buffer u_landing_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .land_valid(land_valid),
    .land_data(land_data),
    .land_free(land_free),
    .pop(pop),
    .head_valid(head_valid),
    .head_payload(head_payload),
    .head_select(head_select)
  );

  // E4 DESCRIPTOR AND ADDRESSES
  mlu_descriptor_table u_descriptor_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .desc_valid(desc_valid),
    .desc_index(desc_index),
    .desc_data(desc_data),
    .desc_ready(desc_ready),
    .read_select(head_select),
    .advance(pop),
    .next_cursor(next_cursor),
    .descriptor(descriptor),
    .cursor(cursor)
  );

  mlu_address_generator u_address_generator (
    .descriptor(descriptor),
    .cursor(cursor),
    .address(address),
    .same_bank(same_bank),
    .next_cursor(next_cursor)
  );

  mlu_clock_gate u_address_gate (
    .clk(clk),
    .enable(pop | !rst_n),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_payload <= head_payload;
    address_words <= address;
    address_same_bank <= same_bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= pop | (address_valid & !word_ready);
    end
  end

  // E5 ENCODE
  for (genvar k = 0; k < WORDS; k++) begin : g_encode
    mlu_secded_encode u_encode (
      .data(address_payload[k*WORD_WIDTH +: WORD_WIDTH]),
      .code(code[k*CODE_WIDTH +: CODE_WIDTH])
    );

    assign bank_select[k*BANKS +: BANKS] = BANKS'(1) << address_words[k*ADDR_WIDTH +: BANK_WIDTH];
    assign bank_address[k*BANK_ADDR_WIDTH +: BANK_ADDR_WIDTH] = address_words[k*ADDR_WIDTH+BANK_WIDTH +: BANK_ADDR_WIDTH];
  end

  mlu_clock_gate u_word_gate (
    .clk(clk),
    .enable(word_load | !rst_n),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_code <= code;
    word_bank <= bank_select;
    word_address <= bank_address;
    word_same_bank <= address_same_bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_pending <= '0;
    end else if (word_load) begin
      word_pending <= '1;
    end else begin
      word_pending <= word_pending & ~issue;
    end
  end

  // E6 CROSSBAR
  mlu_bank_crossbar u_bank_crossbar (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pending(word_pending),
    .same_bank(word_same_bank),
    .word_bank(word_bank),
    .word_address(word_address),
    .word_code(word_code),
    .issue(issue),
    .bank_valid(bank_valid),
    .bank_addr(bank_addr),
    .bank_data(bank_data),
    .bank_busy(bank_busy)
  );

endmodule
