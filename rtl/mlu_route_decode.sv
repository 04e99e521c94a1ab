// Membership of the local tiles and the rewritten route of the replica.
module mlu_route_decode
  import mlu_pkg::*;
(
  input  logic [ROUTE_WIDTH-1:0]       route,
  input  logic                         rectangle,
  input  logic [TILES*ROUTE_WIDTH-1:0] tile_core,       // one-hot core of each tile
  input  logic [ROUTE_WIDTH-1:0]       local_cores,
  input  logic [TILES-1:0]             tile_enable,
  input  logic                         egress_enable,
  output logic [TILES-1:0]             members,
  output logic [ROUTE_WIDTH-1:0]       replica_route,
  output logic                         replica
);

  localparam int COLUMNS = 1 << GRID_X_WIDTH;
  localparam int ROWS = 1 << GRID_Y_WIDTH;

  logic [GRID_X_WIDTH-1:0] x_min;
  logic [GRID_X_WIDTH-1:0] x_max;
  logic [GRID_Y_WIDTH-1:0] y_min;
  logic [GRID_Y_WIDTH-1:0] y_max;
  logic [COLUMNS-1:0]      column_hit;
  logic [ROWS-1:0]         row_hit;
  logic [ROUTE_WIDTH-1:0]  rectangle_cores;
  logic [ROUTE_WIDTH-1:0]  selected;

  // RECTANGLE
  assign x_min = route[3:0];
  assign x_max = route[7:4];
  assign y_min = route[9:8];
  assign y_max = route[11:10];

  assign column_hit = (COLUMNS'('1) << x_min) & (COLUMNS'('1) >> (GRID_X_WIDTH'(COLUMNS - 1) - x_max));
  assign row_hit = (ROWS'('1) << y_min) & (ROWS'('1) >> (GRID_Y_WIDTH'(ROWS - 1) - y_max));

  for (genvar y = 0; y < ROWS; y++) begin : g_row
    assign rectangle_cores[y*COLUMNS +: COLUMNS] = row_hit[y] ? column_hit : '0;
  end

  assign selected = rectangle ? rectangle_cores : route;

  // MEMBERS
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    assign members[t] = tile_enable[t] & |(selected & tile_core[t*ROUTE_WIDTH +: ROUTE_WIDTH]);
  end

  // REPLICA
  assign replica_route = selected & ~local_cores;
  assign replica = egress_enable & |replica_route;

endmodule
