// Head advance decision, tile slot counters and owed ingress credits.
module mlu_slot_credit
  import mlu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             map_arrived,
  input  logic             head_valid,
  input  logic [TILES-1:0] head_members,
  input  logic             head_replica,
  input  logic             egress_credit_available,
  input  logic [TILES-1:0] land_free,
  output logic             advance,
  output logic             ingress_credit
);

  localparam int DEPTH_WIDTH = $clog2(LANDING_DEPTH + 1);
  localparam logic [DEPTH_WIDTH-1:0] DEPTH = DEPTH_WIDTH'(LANDING_DEPTH);

  logic [TILES-1:0]       slot_available;
  logic [TILES-1:0]       free_seen;
  logic [DEPTH_WIDTH-1:0] owed;
  logic                   next_credit;

  // HEAD DECISION
  assign advance = head_valid & &(~head_members | slot_available) & (!head_replica | egress_credit_available);

  // SLOTS
  // A land_free is captured at E5 and counted at E6 on every edge, with or
  // without an advance. The decision at E7 is the first to see the slot,
  // and nothing bypasses that loop.
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic [DEPTH_WIDTH-1:0] slot_count;
    logic [DEPTH_WIDTH-1:0] next_slot_count;

    assign next_slot_count = slot_count - DEPTH_WIDTH'(advance & head_members[t]) + DEPTH_WIDTH'(free_seen[t]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_seen[t] <= 1'b0;
        slot_count <= DEPTH;
        slot_available[t] <= 1'b1;
      end else begin
        free_seen[t] <= land_free[t];
        slot_count <= next_slot_count;
        slot_available[t] <= next_slot_count != '0;
      end
    end
  end

  // INGRESS CREDITS
  // The D initial credits are owed only once the first copy of the map has
  // arrived, so that no flit is decoded with the reset map.
  assign next_credit = (owed != '0) | advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
      ingress_credit <= 1'b0;
    end else begin
      ingress_credit <= next_credit;
      if (map_arrived) begin
        owed <= DEPTH;
      end else begin
        owed <= owed + DEPTH_WIDTH'(advance) - DEPTH_WIDTH'(next_credit);
      end
    end
  end

endmodule
