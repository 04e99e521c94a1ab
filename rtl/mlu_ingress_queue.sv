// Ingress queue of decoded flits, in arrival order.
module mlu_ingress_queue
  import mlu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   write,
  input  logic [LAND_WIDTH-1:0]  write_flit,
  input  logic [TILES-1:0]       write_members,
  input  logic [ROUTE_WIDTH-1:0] write_replica_route,
  input  logic                   write_replica,
  input  logic                   advance,
  output logic                   head_valid,
  output logic [TILES-1:0]       head_members,
  output logic                   head_replica,
  output logic [LAND_WIDTH-1:0]  head_flit,
  output logic [ROUTE_WIDTH-1:0] head_replica_route
);

  localparam int DEPTH = LANDING_DEPTH;
  localparam int CONTROL_WIDTH = TILES + 1;
  localparam int DATA_WIDTH = LAND_WIDTH + ROUTE_WIDTH;

  logic [DEPTH-1:0]         entry_valid;
  logic [DEPTH-1:0]         write_pointer;      // one-hot
  logic [DEPTH-1:0]         read_pointer;       // one-hot
  logic [DEPTH-1:0]         next_read_pointer;
  logic [DEPTH-1:0]         write_entry;
  logic [DEPTH-1:0]         read_entry;
  logic [DEPTH-1:0]         next_entry_valid;
  logic [CONTROL_WIDTH-1:0] write_control;
  logic [CONTROL_WIDTH-1:0] entry_control [DEPTH];
  logic [DATA_WIDTH-1:0]    entry_data [DEPTH];
  logic [CONTROL_WIDTH-1:0] next_head_control;
  logic [DEPTH-1:0]         following_pointer;
  logic [DATA_WIDTH-1:0]    write_data;
  logic [DATA_WIDTH-1:0]    following_data;
  logic                     take_write;
  logic                     head_load;
  logic                     head_clk;
  logic [DATA_WIDTH-1:0]    head_data;

  assign write_control = {write_replica, write_members};
  assign write_data = {write_replica_route, write_flit};
  assign write_entry = write ? write_pointer : '0;
  assign read_entry = advance ? read_pointer : '0;
  assign next_read_pointer = advance ? {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]} : read_pointer;
  assign next_entry_valid = (entry_valid & ~read_entry) | write_entry;

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                     entry_clk;
    logic [CONTROL_WIDTH-1:0] stored_control;
    logic [DATA_WIDTH-1:0]    stored_data;

    mlu_clock_gate u_gate (
      .clk(clk),
      .enable(write_entry[i] | !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_control <= write_control;
      stored_data <= write_data;
    end

    assign entry_control[i] = stored_control;
    assign entry_data[i] = stored_data;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
    end else begin
      entry_valid <= next_entry_valid;
      if (write) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      read_pointer <= next_read_pointer;
    end
  end

  // HEAD
  // The head's member bits and replica flag are kept in registers of their
  // own, so that the head decision starts from flops and not from the
  // entry multiplexer. A flit written at this edge into the next head entry
  // is taken from the write side.
  always_comb begin
    next_head_control = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (next_read_pointer[i]) begin
        next_head_control |= write_entry[i] ? write_control : entry_control[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_members <= '0;
      head_replica <= 1'b0;
    end else begin
      head_valid <= |(next_entry_valid & next_read_pointer);
      {head_replica, head_members} <= next_head_control;
    end
  end

  // The head's data is a copy of the entry under the read pointer, so the
  // dispatch and egress registers load from flops and not through the
  // entry multiplexer. As the head advances, the copy loads the entry after
  // it, or the flit being written there at the same edge. An empty queue
  // loads the flit being written. The advance decision reaches only the
  // clock gate, and the multiplexer selects from flops.
  assign following_pointer = {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
  assign take_write = !head_valid | |(write_pointer & following_pointer);
  assign head_load = advance | (write & !head_valid);

  always_comb begin
    following_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (following_pointer[i]) begin
        following_data |= entry_data[i];
      end
    end
  end

  mlu_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load | !rst_n),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= take_write ? write_data : following_data;
  end

  assign head_flit = head_data[LAND_WIDTH-1:0];
  assign head_replica_route = head_data[LAND_WIDTH +: ROUTE_WIDTH];

endmodule
