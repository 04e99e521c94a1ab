// Egress register and the credit count of the link to the east router.
module mlu_egress
  import mlu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  send,
  input  logic [FLIT_WIDTH-1:0] replica_flit,
  output logic                  credit_available,
  output logic                  links_open,        // edge R+32 reached after a core reset
  output logic                  egress_valid,
  output logic [FLIT_WIDTH-1:0] egress_flit,
  input  logic                  egress_credit
);

  localparam int CREDIT_WIDTH = 5;
  localparam int START_WIDTH = 4;

  // The spine leaves reset at edge R+20 and the east router may grant from
  // edge R+32, so pulses are taken from the thirteenth edge on. The figure
  // follows the reset chain in the spine and must move with it.
  localparam logic [START_WIDTH-1:0] START_EDGES = 4'd12;

  logic [START_WIDTH-1:0]  start_count;
  logic                    counting;
  logic                    credit_seen;
  logic [CREDIT_WIDTH-1:0] credit_count;
  logic [CREDIT_WIDTH-1:0] next_credit_count;
  logic                    flit_clk;

  // START
  assign counting = start_count == START_EDGES;
  assign links_open = counting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_count <= '0;
    end else if (!counting) begin
      start_count <= start_count + START_WIDTH'(1);
    end
  end

  // CREDITS
  assign next_credit_count = credit_count + CREDIT_WIDTH'(credit_seen) - CREDIT_WIDTH'(send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_seen <= 1'b0;
      credit_count <= '0;
      credit_available <= 1'b0;
    end else begin
      credit_seen <= egress_credit & counting;
      credit_count <= next_credit_count;
      credit_available <= next_credit_count != '0;
    end
  end

  // EGRESS REGISTER
  mlu_clock_gate u_flit_gate (
    .clk(clk),
    .enable(send | !rst_n),
    .test_enable(scan_en),
    .gated_clk(flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    if (!rst_n) begin
      egress_flit <= '0;
    end else begin
      egress_flit <= replica_flit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_valid <= 1'b0;
    end else begin
      egress_valid <= send;
    end
  end

endmodule
