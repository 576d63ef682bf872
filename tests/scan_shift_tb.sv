// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 10.0;
  localparam int MAX_CYCLES = 8192;
  localparam int SNAPSHOTS = 32;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire in_ready;
  wire hit_valid;
  wire [63:0] hit_data;
  wire reg_ack;
  wire [31:0] reg_rdata;

  int cycles;
  logic [CHAINS-1:0] reg_chains;
  logic [31:0] state [CHAINS];
  logic [MAX_CYCLES-1:0] shifted_in [CHAINS];
  logic [MAX_CYCLES-1:0] shifted_out [CHAINS];
  int driven [CHAINS];
  int sampled [CHAINS];
  int core_done = 0;
  int reg_done = 0;

  // Hold the functional inputs in scan shift
  amrum_spf dut (
    .clk_core(clk_core),
    .rst_core_n(1'b1),
    .clk_reg(clk_reg),
    .rst_reg_n(1'b1),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_data(64'd0),
    .in_be(8'd0),
    .in_sop(1'b0),
    .in_eop(1'b0),
    .in_ctx(12'd0),
    .hit_valid(hit_valid),
    .hit_ready(1'b0),
    .hit_data(hit_data),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Step each chain's pattern generator (xorshift32) and drive the next bit
  task automatic drive(input int chain);
    logic [31:0] x;
    x = state[chain];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    state[chain] = x;
    scan_in[chain] = x[0];
    shifted_in[chain][driven[chain]] = x[0];
    driven[chain]++;
  endtask

  task automatic print_bits(input string label, input int chain, input logic [MAX_CYCLES-1:0] bits, input int count);
    $write("%s %0d ", label, chain);
    for (int i = 0; i < count; i++) $write("%b", bits[i]);
    $write("\n");
  endtask

  `include "scan_flops.svh"

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 2300;
    if (cycles + SNAPSHOTS > MAX_CYCLES) $fatal(1, "scan_shift_tb: at most %0d cycles", MAX_CYCLES - SNAPSHOTS);
    if (!$value$plusargs("reg_chains=%h", reg_chains)) reg_chains = 8'h80;
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h9e37_79b9 ^ (32'h0101_0101 * (c + 1));
      driven[c] = 0;
      sampled[c] = 0;
      drive(c);
    end
    $display("scan_shift_tb: shifting %0d cycles at %0.1f ns, clk_reg chains %b", cycles, PERIOD, reg_chains);
  end

  // Shift the clk_core chains
  initial begin
    #1;
    for (int m = 0; m < cycles; m++) begin
      #(PERIOD / 2) clk_core = 1'b1;
      #(PERIOD / 2) clk_core = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        if (reg_chains[c]) continue;
        shifted_out[c][sampled[c]] = scan_out[c];
        sampled[c]++;
        if (m + 1 < cycles) drive(c);
      end
      if (m % 500 == 499) begin
        $display("scan_shift_tb: %0d clk_core cycles", m + 1);
        $fflush;
      end
    end
    core_done = 1;
  end

  // Shift the clk_reg chains a quarter period later, so that a link between domains shows as a wrong length
  initial begin
    #(1 + PERIOD / 4);
    for (int m = 0; m < cycles; m++) begin
      #(PERIOD / 2) clk_reg = 1'b1;
      #(PERIOD / 2) clk_reg = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        if (!reg_chains[c]) continue;
        shifted_out[c][sampled[c]] = scan_out[c];
        sampled[c]++;
        if (m + 1 < cycles) drive(c);
      end
    end
    reg_done = 1;
  end

  // Shift every chain SNAPSHOTS cycles more, and write every flop's state after each of them
  // Each flop's states then form a SNAPSHOTS-bit window of its chain's pattern, which places the
  // flop in its chain, where a single state would pass a swap of two neighbours half the time.
  initial begin
    wait (core_done && reg_done);
    for (int s = 0; s < SNAPSHOTS; s++) begin
      for (int c = 0; c < CHAINS; c++) drive(c);
      #(PERIOD / 2) begin clk_core = 1'b1; clk_reg = 1'b1; end
      #(PERIOD / 2) begin clk_core = 1'b0; clk_reg = 1'b0; end
      for (int c = 0; c < CHAINS; c++) begin
        shifted_out[c][sampled[c]] = scan_out[c];
        sampled[c]++;
      end
      report_flops(s);
    end
    #(PERIOD);
    for (int c = 0; c < CHAINS; c++) begin
      print_bits("SCANIN", c, shifted_in[c], driven[c]);
      print_bits("SCANOUT", c, shifted_out[c], sampled[c]);
    end
    $display("scan_shift_tb: done, %0d snapshots", SNAPSHOTS);
    $finish;
  end

endmodule
