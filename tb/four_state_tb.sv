// Four-state run of the mlu RTL that flags any unknown control output after reset.
`timescale 1ns/1ps

module four_state_tb;

  localparam int CORE_OUT_OF_RESET = 24;    // edges after R, as the interface gives them
  localparam int LINKS_OPEN = 32;
  localparam int DRAIN_CYCLES = 300;
  localparam int TIME_LIMIT_NS = 5000;

  // CLOCKS
  // reg_clk starts 0.23 ns late so that its edges never meet those of clk.
  logic clk;
  logic reg_clk;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #0.23;
    forever #5 reg_clk = ~reg_clk;
  end

  // DESIGN
  logic                rst_n;
  logic                reg_rst_n;
  logic                scan_en;
  logic                test_mode;
  logic [36:0]         scan_in;
  logic                ingress_valid;
  logic [335:0]        ingress_flit;
  wire                 ingress_credit;
  wire                 egress_valid;
  logic                egress_credit;
  wire  [63:0]         bank_valid;        // tile T in [8T+7:8T]
  logic [7:0][7:0]     bank_busy;
  logic [7:0]          desc_valid;
  logic [3:0]          desc_index;
  logic [63:0]         desc_data;
  wire  [7:0]          desc_ready;
  logic                reg_req;
  logic                reg_write;
  logic [3:0]          reg_addr;
  logic [31:0]         reg_wdata;
  wire                 reg_ack;
  wire  [31:0]         reg_rdata;

  mlu dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(),
    .ingress_valid(ingress_valid),
    .ingress_flit(ingress_flit),
    .ingress_credit(ingress_credit),
    .egress_valid(egress_valid),
    .egress_flit(),
    .egress_credit(egress_credit),
    .tile0_bank_valid(bank_valid[7:0]),
    .tile0_bank_addr(),
    .tile0_bank_data(),
    .tile0_bank_busy(bank_busy[0]),
    .tile0_desc_valid(desc_valid[0]),
    .tile0_desc_index(desc_index),
    .tile0_desc_data(desc_data),
    .tile0_desc_ready(desc_ready[0]),
    .tile1_bank_valid(bank_valid[15:8]),
    .tile1_bank_addr(),
    .tile1_bank_data(),
    .tile1_bank_busy(bank_busy[1]),
    .tile1_desc_valid(desc_valid[1]),
    .tile1_desc_index(desc_index),
    .tile1_desc_data(desc_data),
    .tile1_desc_ready(desc_ready[1]),
    .tile2_bank_valid(bank_valid[23:16]),
    .tile2_bank_addr(),
    .tile2_bank_data(),
    .tile2_bank_busy(bank_busy[2]),
    .tile2_desc_valid(desc_valid[2]),
    .tile2_desc_index(desc_index),
    .tile2_desc_data(desc_data),
    .tile2_desc_ready(desc_ready[2]),
    .tile3_bank_valid(bank_valid[31:24]),
    .tile3_bank_addr(),
    .tile3_bank_data(),
    .tile3_bank_busy(bank_busy[3]),
    .tile3_desc_valid(desc_valid[3]),
    .tile3_desc_index(desc_index),
    .tile3_desc_data(desc_data),
    .tile3_desc_ready(desc_ready[3]),
    .tile4_bank_valid(bank_valid[39:32]),
    .tile4_bank_addr(),
    .tile4_bank_data(),
    .tile4_bank_busy(bank_busy[4]),
    .tile4_desc_valid(desc_valid[4]),
    .tile4_desc_index(desc_index),
    .tile4_desc_data(desc_data),
    .tile4_desc_ready(desc_ready[4]),
    .tile5_bank_valid(bank_valid[47:40]),
    .tile5_bank_addr(),
    .tile5_bank_data(),
    .tile5_bank_busy(bank_busy[5]),
    .tile5_desc_valid(desc_valid[5]),
    .tile5_desc_index(desc_index),
    .tile5_desc_data(desc_data),
    .tile5_desc_ready(desc_ready[5]),
    .tile6_bank_valid(bank_valid[55:48]),
    .tile6_bank_addr(),
    .tile6_bank_data(),
    .tile6_bank_busy(bank_busy[6]),
    .tile6_desc_valid(desc_valid[6]),
    .tile6_desc_index(desc_index),
    .tile6_desc_data(desc_data),
    .tile6_desc_ready(desc_ready[6]),
    .tile7_bank_valid(bank_valid[63:56]),
    .tile7_bank_addr(),
    .tile7_bank_data(),
    .tile7_bank_busy(bank_busy[7]),
    .tile7_desc_valid(desc_valid[7]),
    .tile7_desc_index(desc_index),
    .tile7_desc_data(desc_data),
    .tile7_desc_ready(desc_ready[7]),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // EDGES AFTER RESET
  // Edge R is the first at which a reset is sampled high. Core outputs are
  // checked from edge R+24 of clk and reg_ack from edge R+24 of reg_clk.
  int core_edge = -1;
  int register_edge = -1;
  int checked_cycles = 0;
  int credits = 0;

  always @(posedge clk) begin
    if (core_edge >= 0 || rst_n === 1'b1) begin
      core_edge <= core_edge + 1;
    end
  end

  always @(posedge reg_clk) begin
    if (register_edge >= 0 || reg_rst_n === 1'b1) begin
      register_edge <= register_edge + 1;
    end
  end

  // Router model: credits count from edge R+32.
  always @(posedge clk) begin
    if (core_edge >= LINKS_OPEN && ingress_credit === 1'b1) begin
      credits <= credits + 1;
    end
  end

  // CHECK
  // Outputs are sampled at the falling edge of clk, half a cycle after the
  // registers that drive them.
  task automatic check_known(input logic value, input string name);
    if ($isunknown(value)) begin
      $display("FAIL  four-state: first unknown output %s = %b at %t, after edge R+%0d of clk", name, value, $realtime,
               core_edge);
      $fatal(1, "unknown control output");
    end
  endtask

  always @(negedge clk) begin
    if (core_edge >= CORE_OUT_OF_RESET) begin
      check_known(ingress_credit, "ingress_credit");
      check_known(egress_valid, "egress_valid");
      for (int tile = 0; tile < 8; tile++) begin
        for (int bank = 0; bank < 8; bank++) begin
          check_known(bank_valid[8 * tile + bank], $sformatf("tile%0d_bank_valid[%0d]", tile, bank));
        end
        check_known(desc_ready[tile], $sformatf("tile%0d_desc_ready", tile));
      end
      checked_cycles++;
    end
    if (register_edge >= CORE_OUT_OF_RESET) begin
      check_known(reg_ack, "reg_ack");
    end
  end

  // REGISTER PORT
  task automatic register_access(input logic write, input logic [3:0] address, input logic [31:0] data);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    do @(posedge reg_clk); while (reg_ack !== 1'b1);
    if (!write) begin
      $display("register 0x%h reads 0x%h at %t", address, reg_rdata, $realtime);
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
    do @(posedge reg_clk); while (reg_ack !== 1'b0);
  endtask

  // STIMULUS
  // Both resets start low. A register read is raised in the first cycle
  // after reg_rst_n rises, so that it is held across the stretched reset.
  initial begin
    $timeformat(-9, 2, " ns", 1);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ingress_valid = 1'b0;
    ingress_flit = '0;
    egress_credit = 1'b0;
    bank_busy = '0;
    desc_valid = '0;
    desc_index = '0;
    desc_data = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    fork
      begin
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(negedge reg_clk);
        reg_rst_n = 1'b1;
        register_access(1'b0, 4'h8, '0);
        register_access(1'b1, 4'h0, 32'h0);
        register_access(1'b0, 4'h9, '0);
      end
      begin
        // Descriptor 0 of tile 0: base 0x100, stride 1, one row of 256 flits.
        wait (core_edge >= 0);
        do @(negedge clk); while (desc_ready[0] !== 1'b1);
        desc_valid[0] = 1'b1;
        desc_data = 64'h0000_0000_0000_8100;
        @(negedge clk);
        desc_valid[0] = 1'b0;

        // One flit for the core at (0, 0), tile 0 in the reset map.
        wait (credits > 0);
        @(negedge clk);
        ingress_valid = 1'b1;
        ingress_flit = {16'h0000, 64'h0000_0000_0000_0001, {4{64'h0123_4567_89ab_cdef}}};
        @(negedge clk);
        ingress_valid = 1'b0;
        wait (bank_valid[7:0] != '0);
        $display("flit offered to tile 0 banks %b at %t, after edge R+%0d", bank_valid[7:0], $realtime, core_edge);
      end
    join

    repeat (DRAIN_CYCLES) @(negedge clk);
    $display("credits granted %0d", credits);
    $display("PASS  four-state: no unknown control output in %0d cycles of clk from edge R+%0d", checked_cycles,
             CORE_OUT_OF_RESET);
    $finish;
  end

  initial begin
    #(TIME_LIMIT_NS * 1.0);
    $display("FAIL  four-state: stimulus not finished after %0d ns", TIME_LIMIT_NS);
    $fatal(1, "time limit");
  end

endmodule
