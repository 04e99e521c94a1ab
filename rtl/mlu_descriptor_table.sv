// Landing descriptors and their cursors, written from the descriptor port.
module mlu_descriptor_table
  import mlu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         desc_valid,
  input  logic [INDEX_WIDTH-1:0]       desc_index,
  input  logic [DESC_WIDTH-1:0]        desc_data,
  output logic                         desc_ready,
  input  logic [DESCRIPTORS-1:0]       read_select,     // one-hot
  input  logic                         advance,
  input  logic [CURSOR_WIDTH-1:0]      next_cursor,
  output logic [DESC_FIELDS_WIDTH-1:0] descriptor,
  output logic [CURSOR_WIDTH-1:0]      cursor
);

  logic [DESC_WIDTH-1:0]   descriptors [DESCRIPTORS];
  logic [CURSOR_WIDTH-1:0] cursors [DESCRIPTORS];
  logic [DESCRIPTORS-1:0]  descriptor_clk;
  logic [DESCRIPTORS-1:0]  cursor_clk;
  logic [DESCRIPTORS-1:0]  write_select;
  logic [DESCRIPTORS-1:0]  advance_select;
  logic                    desc_write;
  logic [ADDR_WIDTH-1:0]   new_base;
  logic [CURSOR_WIDTH-1:0] reload_cursor;
  logic                    reload_last_flit;
  logic                    reload_last_row;

  // PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= 1'b1;
    end
  end

  assign desc_write = desc_valid & desc_ready;
  assign new_base = desc_data[BASE_LSB +: ADDR_WIDTH];
  assign reload_last_flit = desc_data[X_COUNT_LSB +: COUNT_WIDTH] == 8'd1;
  assign reload_last_row = desc_data[Y_COUNT_LSB +: COUNT_WIDTH] == 8'd1;
  assign reload_cursor = {reload_last_row, reload_last_flit, 8'd0, 8'd0, new_base, new_base};

  for (genvar i = 0; i < DESCRIPTORS; i++) begin : g_entry
    logic [DESC_WIDTH-1:0]   stored_descriptor;
    logic [CURSOR_WIDTH-1:0] stored_cursor;

    assign write_select[i] = desc_write & (desc_index == INDEX_WIDTH'(i));
    assign advance_select[i] = advance & read_select[i];

    // DESCRIPTOR
    mlu_clock_gate u_descriptor_gate (
      .clk(clk),
      .enable(write_select[i] | !rst_n),
      .test_enable(scan_en),
      .gated_clk(descriptor_clk[i])
    );

    always_ff @(posedge descriptor_clk[i]) begin
      if (!rst_n) begin
        stored_descriptor <= '0;
      end else begin
        stored_descriptor <= desc_data;
      end
    end

    assign descriptors[i] = stored_descriptor;

    // CURSOR
    // A write reloads the cursor even when a flit advances it at the same
    // edge, because that flit has already used the old descriptor.
    mlu_clock_gate u_cursor_gate (
      .clk(clk),
      .enable(write_select[i] | advance_select[i] | !rst_n),
      .test_enable(scan_en),
      .gated_clk(cursor_clk[i])
    );

    always_ff @(posedge cursor_clk[i]) begin
      if (!rst_n) begin
        stored_cursor <= '0;
      end else if (write_select[i]) begin
        stored_cursor <= reload_cursor;
      end else begin
        stored_cursor <= next_cursor;
      end
    end

    assign cursors[i] = stored_cursor;
  end

  // READ
  always_comb begin
    descriptor = '0;
    cursor = '0;
    for (int i = 0; i < DESCRIPTORS; i++) begin
      if (read_select[i]) begin
        descriptor |= descriptors[i][DESC_FIELDS_WIDTH-1:0];
        cursor |= cursors[i];
      end
    end
  end

endmodule
