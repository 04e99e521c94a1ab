// Scan shift testbench for the final netlists of mlu_tile and mlu.
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 37;
`else
  localparam int CHAINS = 4;
`endif

  logic              clk;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  int                cycles;
  int                trace;
  string             trace_name;

  // CLOCK
  // Every clock shifts at 10 ns, and reg_clk takes the same edges as clk.
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // DESIGN
  // Functional inputs are held at zero and resets stay inactive. Shift mode
  // selects the scan input at every flop, so neither reaches a chain.
`ifdef SCAN_TOP
  mlu dut (
    .clk(clk),
    .rst_n(1'b1),
    .reg_clk(clk),
    .reg_rst_n(1'b1),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ingress_valid(1'b0),
    .ingress_flit('0),
    .egress_credit(1'b0),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .tile0_bank_busy('0),
    .tile0_desc_valid(1'b0),
    .tile0_desc_index('0),
    .tile0_desc_data('0),
    .tile1_bank_busy('0),
    .tile1_desc_valid(1'b0),
    .tile1_desc_index('0),
    .tile1_desc_data('0),
    .tile2_bank_busy('0),
    .tile2_desc_valid(1'b0),
    .tile2_desc_index('0),
    .tile2_desc_data('0),
    .tile3_bank_busy('0),
    .tile3_desc_valid(1'b0),
    .tile3_desc_index('0),
    .tile3_desc_data('0),
    .tile4_bank_busy('0),
    .tile4_desc_valid(1'b0),
    .tile4_desc_index('0),
    .tile4_desc_data('0),
    .tile5_bank_busy('0),
    .tile5_desc_valid(1'b0),
    .tile5_desc_index('0),
    .tile5_desc_data('0),
    .tile6_bank_busy('0),
    .tile6_desc_valid(1'b0),
    .tile6_desc_index('0),
    .tile6_desc_data('0),
    .tile7_bank_busy('0),
    .tile7_desc_valid(1'b0),
    .tile7_desc_index('0),
    .tile7_desc_data('0)
  );
`else
  mlu_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .land_valid(1'b0),
    .land_data('0),
    .bank_busy('0),
    .desc_valid(1'b0),
    .desc_index('0),
    .desc_data('0)
  );
`endif

  // SHIFT
  // A new random bit enters every chain at each falling edge, and both ends
  // are written to the trace 1 ns before the next rising edge. A chain of L
  // flops therefore shows at its output the bit that entered L lines earlier.
  initial begin
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", trace_name)) begin
      $fatal(1, "scan_shift_tb needs +cycles=N and +trace=FILE");
    end
    trace = $fopen(trace_name, "w");
    repeat (cycles) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
      end
      #4;
      $fdisplay(trace, "%b %b", scan_in, scan_out);
    end
    $fclose(trace);
    $finish;
  end

endmodule
