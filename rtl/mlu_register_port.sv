// Register port on reg_clk and the shadow copy of the map in the core domain.
module mlu_register_port
  import mlu_pkg::*;
(
  input  logic                         reg_clk,
  input  logic                         reg_rst_n,
  input  logic                         reg_req,
  input  logic                         reg_write,
  input  logic [3:0]                   reg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                  reg_wdata,       // bits above the widest register are ignored
  // verilator lint_on UNUSEDSIGNAL
  output logic                         reg_ack,
  output logic [31:0]                  reg_rdata,
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         links_open,
  output logic [TILES*ROUTE_WIDTH-1:0] tile_core,       // one-hot core of each tile
  output logic [ROUTE_WIDTH-1:0]       local_cores,
  output logic [TILES-1:0]             tile_enable,
  output logic                         egress_enable,
  output logic                         map_arrived      // first copy after a core reset
);

  localparam int COORD_WIDTH = GRID_X_WIDTH + GRID_Y_WIDTH;
  localparam int ENABLE_WIDTH = TILES + 1;
  localparam int MAP_WIDTH = TILES * COORD_WIDTH + ENABLE_WIDTH;
  localparam int RESET_ROW_TILES = 4;
  localparam logic [3:0] ENABLE_ADDRESS = 4'h8;
  localparam logic [3:0] STATUS_ADDRESS = 4'h9;
  localparam logic [ENABLE_WIDTH-1:0] ENABLE_RESET = 9'h0FF;

  function automatic logic [COORD_WIDTH-1:0] reset_coord(int tile);
    return {GRID_Y_WIDTH'(tile / RESET_ROW_TILES), GRID_X_WIDTH'(tile % RESET_ROW_TILES)};
  endfunction

  function automatic logic [ROUTE_WIDTH-1:0] reset_local_cores();
    logic [ROUTE_WIDTH-1:0] cores = '0;
    for (int t = 0; t < TILES; t++) begin
      cores[reset_coord(t)] = 1'b1;
    end
    return cores;
  endfunction

  // Register side
  logic                         request_seen;
  logic                         access;
  logic                         map_write;
  logic [COORD_WIDTH-1:0]       coord [TILES];
  logic [ENABLE_WIDTH-1:0]      enable;
  logic [MAP_WIDTH-1:0]         map;
  logic [31:0]                  read_value;
  logic                         pending;

  // Copy, register side
  logic                         copy_request_seen;
  logic                         push_ack_seen;
  logic                         push_owed;
  logic                         push_request;
  logic                         push_start;
  logic                         snapshot_clk;
  logic [MAP_WIDTH-1:0]         snapshot;

  // Copy, core side
  logic                         push_request_seen;
  logic                         push_ack;
  logic                         map_ready;
  logic                         copy_request;
  logic                         copy_armed;
  logic                         shadow_load;
  logic                         shadow_clk;
  logic [COORD_WIDTH-1:0]       snapshot_coord [TILES];
  logic [TILES*ROUTE_WIDTH-1:0] snapshot_core;
  logic [ROUTE_WIDTH-1:0]       snapshot_local;

  // HANDSHAKE
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_seen <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request_seen <= reg_req;
      reg_ack <= request_seen;
    end
  end

  assign access = request_seen & !reg_ack;
  assign map_write = access & reg_write & (reg_addr <= ENABLE_ADDRESS);

  // REGISTERS
  for (genvar t = 0; t < TILES; t++) begin : g_coord
    always_ff @(posedge reg_clk) begin
      if (!reg_rst_n) begin
        coord[t] <= reset_coord(t);
      end else if (map_write & (reg_addr == 4'(t))) begin
        coord[t] <= reg_wdata[COORD_WIDTH-1:0];
      end
    end

    assign map[t*COORD_WIDTH +: COORD_WIDTH] = coord[t];
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      enable <= ENABLE_RESET;
    end else if (map_write & (reg_addr == ENABLE_ADDRESS)) begin
      enable <= reg_wdata[ENABLE_WIDTH-1:0];
    end
  end

  assign map[TILES*COORD_WIDTH +: ENABLE_WIDTH] = enable;

  // READ
  always_comb begin
    read_value = '0;
    if (!reg_addr[3]) begin
      read_value[COORD_WIDTH-1:0] = coord[reg_addr[2:0]];
    end else if (reg_addr == ENABLE_ADDRESS) begin
      read_value[ENABLE_WIDTH-1:0] = enable;
    end else if (reg_addr == STATUS_ADDRESS) begin
      read_value[0] = pending;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else if (access & !reg_write) begin
      reg_rdata <= read_value;
    end else if (!request_seen) begin
      reg_rdata <= '0;
    end
  end

  // COPY REQUEST AND PUSH
  // A write or a register reset owes a push, and so does the core side
  // while it waits for its first copy. One push is in flight at a time.
  mlu_synchronizer #(
    .WIDTH(1)
  ) u_copy_request_sync (
    .clk(reg_clk),
    .async_in(copy_request),
    .sync_out(copy_request_seen)
  );

  mlu_synchronizer #(
    .WIDTH(1)
  ) u_push_ack_sync (
    .clk(reg_clk),
    .async_in(push_ack),
    .sync_out(push_ack_seen)
  );

  assign push_start = reg_rst_n & (push_owed | copy_request_seen) & !push_request & !push_ack_seen;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      push_owed <= 1'b1;
      push_request <= 1'b0;
    end else begin
      push_owed <= map_write | (push_owed & !push_start);
      push_request <= push_start | (push_request & !push_ack_seen);
    end
  end

  assign pending = push_owed | copy_request_seen | push_request;

  // SNAPSHOT
  // The snapshot has no reset and its gate stays shut during a register
  // reset, so a reset that cuts a push short never changes the data that
  // the core side may still be loading.
  mlu_clock_gate u_snapshot_gate (
    .clk(reg_clk),
    .enable(push_start),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= map;
  end

  // CORE SIDE HANDSHAKE
  mlu_synchronizer #(
    .WIDTH(1)
  ) u_push_request_sync (
    .clk(clk),
    .async_in(push_request),
    .sync_out(push_request_seen)
  );

  assign shadow_load = push_request_seen & !push_ack;

  // The request for the first copy waits until the links open at edge R+32,
  // so the first ingress credit can never leave before the router counts it.
  // A push that was already up may hold a map from before the reset, so it is
  // loaded but not counted, and only a push seen to rise after the request
  // counts.
  assign map_arrived = shadow_load & copy_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_ack <= 1'b0;
      map_ready <= 1'b0;
      copy_request <= 1'b0;
      copy_armed <= 1'b0;
    end else begin
      push_ack <= push_request_seen;
      map_ready <= map_ready | map_arrived;
      copy_request <= links_open & !(map_ready | map_arrived);
      copy_armed <= copy_request & (copy_armed | !push_request_seen);
    end
  end

  // SHADOW
  for (genvar t = 0; t < TILES; t++) begin : g_snapshot_core
    assign snapshot_coord[t] = snapshot[t*COORD_WIDTH +: COORD_WIDTH];
    assign snapshot_core[t*ROUTE_WIDTH +: ROUTE_WIDTH] = ROUTE_WIDTH'(1) << snapshot_coord[t];
  end

  always_comb begin
    snapshot_local = '0;
    for (int t = 0; t < TILES; t++) begin
      snapshot_local |= snapshot_core[t*ROUTE_WIDTH +: ROUTE_WIDTH];
    end
  end

  mlu_clock_gate u_shadow_gate (
    .clk(clk),
    .enable(shadow_load | !rst_n),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  for (genvar t = 0; t < TILES; t++) begin : g_shadow_core
    always_ff @(posedge shadow_clk) begin
      if (!rst_n) begin
        tile_core[t*ROUTE_WIDTH +: ROUTE_WIDTH] <= ROUTE_WIDTH'(1) << reset_coord(t);
      end else begin
        tile_core[t*ROUTE_WIDTH +: ROUTE_WIDTH] <= snapshot_core[t*ROUTE_WIDTH +: ROUTE_WIDTH];
      end
    end
  end

  // The egress stays disabled until the first copy arrives.
  always_ff @(posedge shadow_clk) begin
    if (!rst_n) begin
      local_cores <= reset_local_cores();
      tile_enable <= ENABLE_RESET[TILES-1:0];
      egress_enable <= 1'b0;
    end else begin
      local_cores <= snapshot_local;
      tile_enable <= snapshot[TILES*COORD_WIDTH +: TILES];
      egress_enable <= snapshot[MAP_WIDTH-1];
    end
  end

endmodule
