// Landing buffer that holds flits from the spine in arrival order.
module mlu_landing_buffer
  import mlu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     land_valid,
  input  logic [LAND_WIDTH-1:0]    land_data,
  output logic                     land_free,
  input  logic                     pop,
  output logic                     head_valid,
  output logic [PAYLOAD_WIDTH-1:0] head_payload,
  output logic [DESCRIPTORS-1:0]   head_select      // one-hot descriptor of the head
);

  logic [LANDING_DEPTH-1:0] entry_valid;
  logic [LANDING_DEPTH-1:0] write_pointer;      // one-hot
  logic [LANDING_DEPTH-1:0] read_pointer;       // one-hot
  logic [LANDING_DEPTH-1:0] next_read_pointer;
  logic [LANDING_DEPTH-1:0] write_entry;
  logic [LANDING_DEPTH-1:0] read_entry;
  logic [LANDING_DEPTH-1:0] entry_clk;
  logic [LAND_WIDTH-1:0]    entry_data [LANDING_DEPTH];
  logic [DESCRIPTORS-1:0]   land_select;
  logic [DESCRIPTORS-1:0]   entry_select [LANDING_DEPTH];
  logic [DESCRIPTORS-1:0]   next_head_select;

  assign land_select = DESCRIPTORS'(1) << land_data[LAND_INDEX_LSB +: INDEX_WIDTH];
  assign write_entry = land_valid ? write_pointer : '0;
  assign read_entry = pop ? read_pointer : '0;
  assign next_read_pointer = pop ? {read_pointer[LANDING_DEPTH-2:0], read_pointer[LANDING_DEPTH-1]} : read_pointer;

  // ENTRIES
  for (genvar i = 0; i < LANDING_DEPTH; i++) begin : g_entry
    logic [LAND_WIDTH-1:0] stored;

    mlu_clock_gate u_gate (
      .clk(clk),
      .enable(write_entry[i] | !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored <= land_data;
    end

    assign entry_data[i] = stored;
    assign entry_select[i] = DESCRIPTORS'(1) << stored[LAND_INDEX_LSB +: INDEX_WIDTH];
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_pointer <= LANDING_DEPTH'(1);
      read_pointer <= LANDING_DEPTH'(1);
      head_select <= DESCRIPTORS'(1);
      land_free <= 1'b0;
    end else begin
      entry_valid <= (entry_valid & ~read_entry) | write_entry;
      if (land_valid) begin
        write_pointer <= {write_pointer[LANDING_DEPTH-2:0], write_pointer[LANDING_DEPTH-1]};
      end
      read_pointer <= next_read_pointer;
      head_select <= next_head_select;
      land_free <= pop;
    end
  end

  // HEAD
  // The head's descriptor is kept decoded in a register so that the
  // descriptor read starts from a flop and not from the entry multiplexer.
  // Indices are decoded before the select, which keeps land_valid and
  // land_data short on their way to this register.
  always_comb begin
    next_head_select = '0;
    for (int i = 0; i < LANDING_DEPTH; i++) begin
      if (next_read_pointer[i]) begin
        next_head_select |= write_entry[i] ? land_select : entry_select[i];
      end
    end
  end

  always_comb begin
    head_payload = '0;
    for (int i = 0; i < LANDING_DEPTH; i++) begin
      if (read_pointer[i]) begin
        head_payload |= entry_data[i][PAYLOAD_WIDTH-1:0];
      end
    end
  end

  assign head_valid = |(entry_valid & read_pointer);

endmodule
