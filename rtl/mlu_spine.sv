// Spine of the landing cluster, from the ingress pins to the tiles and the egress.
module mlu_spine
  import mlu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          reg_clk,
  input  logic                          reg_rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [4:0]                    scan_in,         // four clk chains, one reg_clk chain
  // verilator lint_on UNUSEDSIGNAL
  output logic [4:0]                    scan_out,
  input  logic                          ingress_valid,
  input  logic [FLIT_WIDTH-1:0]         ingress_flit,
  output logic                          ingress_credit,
  output logic                          egress_valid,
  output logic [FLIT_WIDTH-1:0]         egress_flit,
  input  logic                          egress_credit,
  input  logic                          reg_req,
  input  logic                          reg_write,
  input  logic [3:0]                    reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic                          reg_ack,
  output logic [31:0]                   reg_rdata,
  output logic [TILES-1:0]              tile_rst_n,
  output logic [TILES-1:0]              land_valid,
  output logic [TILES/2*LAND_WIDTH-1:0] land_data,       // one bus per column
  input  logic [TILES-1:0]              land_free
);

  localparam int COLUMNS = TILES / 2;

  // Resets
  logic                         core_rst_n;
  logic                         register_rst_n;
  logic                         spine_rst_n;

  // E0 ingress
  logic                         ingress_clk;
  logic                         ingress_loaded;
  logic [FLIT_WIDTH-1:0]        ingress_data;

  // E1 decode
  logic [TILES*ROUTE_WIDTH-1:0] tile_core;
  logic [ROUTE_WIDTH-1:0]       local_cores;
  logic [TILES-1:0]             tile_enable;
  logic                         egress_enable;
  logic                         map_arrived;
  logic                         links_open;
  logic [TILES-1:0]             members;
  logic [ROUTE_WIDTH-1:0]       replica_route;
  logic                         replica;

  // E2 head
  logic                         head_valid;
  logic [TILES-1:0]             head_members;
  logic                         head_replica;
  logic [LAND_WIDTH-1:0]        head_flit;
  logic [ROUTE_WIDTH-1:0]       head_replica_route;
  logic                         egress_credit_available;
  logic                         advance;
  logic                         send_replica;
  logic [FLIT_WIDTH-1:0]        replica_flit;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // RESETS
  mlu_reset_sync u_core_reset_sync (
    .clk(clk),
    .raw_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n)
  );

  mlu_reset_sync u_register_reset_sync (
    .clk(reg_clk),
    .raw_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .rst_n(register_rst_n)
  );

  // The spine is held in reset by the synchronized reset and by the tile
  // reset registers together, so it enters reset before the tiles and leaves
  // it on the same edge. No flit is then sent to a tile in reset, and no
  // land_free from before a tile reset is counted.
  always_ff @(posedge clk) begin
    tile_rst_n <= {TILES{core_rst_n}};
  end

  assign spine_rst_n = core_rst_n & &tile_rst_n;

  // E0 INGRESS
  mlu_clock_gate u_ingress_gate (
    .clk(clk),
    .enable(ingress_valid | !spine_rst_n),
    .test_enable(scan_en),
    .gated_clk(ingress_clk)
  );

  always_ff @(posedge ingress_clk) begin
    ingress_data <= ingress_flit;
  end

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      ingress_loaded <= 1'b0;
    end else begin
      ingress_loaded <= ingress_valid;
    end
  end

  // MAP
  mlu_register_port u_register_port (
    .reg_clk(reg_clk),
    .reg_rst_n(register_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .rst_n(spine_rst_n),
    .scan_en(scan_en),
    .links_open(links_open),
    .tile_core(tile_core),
    .local_cores(local_cores),
    .tile_enable(tile_enable),
    .egress_enable(egress_enable),
    .map_arrived(map_arrived)
  );

  // E1 DECODE
  mlu_route_decode u_route_decode (
    .route(ingress_data[ROUTE_LSB +: ROUTE_WIDTH]),
    .rectangle(ingress_data[KIND_BIT]),
    .tile_core(tile_core),
    .local_cores(local_cores),
    .tile_enable(tile_enable),
    .egress_enable(egress_enable),
    .members(members),
    .replica_route(replica_route),
    .replica(replica)
  );

  mlu_ingress_queue u_ingress_queue (
    .clk(clk),
    .rst_n(spine_rst_n),
    .scan_en(scan_en),
    .write(ingress_loaded),
    .write_flit({ingress_data[SIDEBAND_LSB +: SIDEBAND_WIDTH], ingress_data[PAYLOAD_WIDTH-1:0]}),
    .write_members(members),
    .write_replica_route(replica_route),
    .write_replica(replica),
    .advance(advance),
    .head_valid(head_valid),
    .head_members(head_members),
    .head_replica(head_replica),
    .head_flit(head_flit),
    .head_replica_route(head_replica_route)
  );

  // E2 HEAD
  mlu_slot_credit u_slot_credit (
    .clk(clk),
    .rst_n(spine_rst_n),
    .map_arrived(map_arrived),
    .head_valid(head_valid),
    .head_members(head_members),
    .head_replica(head_replica),
    .egress_credit_available(egress_credit_available),
    .land_free(land_free),
    .advance(advance),
    .ingress_credit(ingress_credit)
  );

  // DISPATCH
  // One register per pair of facing tiles, placed at its column's centre.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic                  column_load;
    logic                  column_clk;
    logic [LAND_WIDTH-1:0] column_flit;

    assign column_load = advance & (head_members[c] | head_members[c+COLUMNS]);

    mlu_clock_gate u_dispatch_gate (
      .clk(clk),
      .enable(column_load | !spine_rst_n),
      .test_enable(scan_en),
      .gated_clk(column_clk)
    );

    always_ff @(posedge column_clk) begin
      column_flit <= head_flit;
    end

    assign land_data[c*LAND_WIDTH +: LAND_WIDTH] = column_flit;
  end

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      land_valid <= '0;
    end else begin
      land_valid <= advance ? head_members : '0;
    end
  end

  // EGRESS
  assign send_replica = advance & head_replica;

  // The replica's route is always a bitmask.
  always_comb begin
    replica_flit = {head_flit[PAYLOAD_WIDTH +: SIDEBAND_WIDTH], head_replica_route, head_flit[PAYLOAD_WIDTH-1:0]};
    replica_flit[KIND_BIT] = 1'b0;
  end

  mlu_egress u_egress (
    .clk(clk),
    .rst_n(spine_rst_n),
    .scan_en(scan_en),
    .send(send_replica),
    .replica_flit(replica_flit),
    .credit_available(egress_credit_available),
    .links_open(links_open),
    .egress_valid(egress_valid),
    .egress_flit(egress_flit),
    .egress_credit(egress_credit)
  );

endmodule
