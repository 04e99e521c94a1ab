// Reset synchronizer that stretches every reset it catches.
module mlu_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  localparam logic [4:0] STRETCH_CYCLES = 5'd16;

  logic       caught_rst_n;
  logic [4:0] stretch_count;
  logic       stretch_done;
  logic       stretched_rst_n;

  mlu_synchronizer #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .async_in(raw_rst_n),
    .sync_out(caught_rst_n)
  );

  // STRETCH
  assign stretch_done = stretch_count == STRETCH_CYCLES;

  always_ff @(posedge clk) begin
    if (!caught_rst_n) begin
      stretch_count <= '0;
    end else if (!stretch_done) begin
      stretch_count <= stretch_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    stretched_rst_n <= caught_rst_n & stretch_done;
  end

  // Scan runs with the raw reset so that a tester controls it directly.
  assign rst_n = test_mode ? raw_rst_n : stretched_rst_n;

endmodule
