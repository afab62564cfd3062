`timescale 1ns/1ps

module scan_shift_tb;
  `include "chains.svh"

  localparam real PERIOD_NS = 40.0;
  localparam int PCLK_CHAIN = 16;
  localparam int MARGIN = 256;

  logic clk = 0;
  logic pclk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire vd_valid;
  wire [15:0] vd_handle;
  wire [1:0] vd_verdict;
  wire [3:0] vd_reason;
  wire [9:0] vd_tag;
  wire [10:0] vd_resume;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;

  rag_guard dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .hdr_valid(1'b0),
    .hdr_data(1024'd0),
    .hdr_port(6'd0),
    .hdr_profile(8'd0),
    .hdr_handle(16'd0),
    .hdr_ipv4(1'b0),
    .hdr_cont(1'b0),
    .hdr_tag(10'd0),
    .vd_valid(vd_valid),
    .vd_handle(vd_handle),
    .vd_verdict(vd_verdict),
    .vd_reason(vd_reason),
    .vd_tag(vd_tag),
    .vd_resume(vd_resume),
    .apb_sel(1'b0),
    .apb_enable(1'b0),
    .apb_write(1'b0),
    .apb_addr(16'd0),
    .apb_wdata(32'd0),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  localparam int CYCLES = LONGEST + MARGIN;

  bit [31:0] state [CHAINS];
  bit sent [CHAINS][CYCLES];
  bit seen [CHAINS][CYCLES];
  int failures = 0;

  function automatic bit next_bit(int chain);
    bit [31:0] x = state[chain];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    state[chain] = x;
    return x[0];
  endfunction

  // true when scan_out shows scan_in delayed by exactly delay cycles
  function automatic bit delayed_by(int chain, int delay, bit invert);
    if (delay < 0 || delay > CYCLES - 32)
      return 0;
    for (int cycle = delay; cycle < CYCLES; cycle++)
      if (seen[chain][cycle] != (sent[chain][cycle - delay] ^ invert))
        return 0;
    return 1;
  endfunction

  function automatic void judge(int chain, string pass);
    int length = LENGTH[chain];
    // A pattern that does not change would also match one cycle either side.
    if (delayed_by(chain, length, 0) && !delayed_by(chain, length - 1, 0) && !delayed_by(chain, length + 1, 0)) begin
      $display("chain %0d (%s): %0d cycles, as traced", chain, pass, length);
      return;
    end
    failures++;
    for (int delay = 0; delay < CYCLES; delay++) begin
      if (delayed_by(chain, delay, 0)) begin
        $display("FAIL chain %0d (%s): pattern emerges after %0d cycles, traced length %0d",
                 chain, pass, delay, length);
        return;
      end
      if (delayed_by(chain, delay, 1)) begin
        $display("FAIL chain %0d (%s): pattern emerges inverted after %0d cycles", chain, pass, delay);
        return;
      end
    end
    $display("FAIL chain %0d (%s): pattern never emerges on scan_out[%0d], traced length %0d",
             chain, pass, chain, length);
  endfunction

  task automatic shift(int round, bit run_clk, bit run_pclk, string pass);
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h85eb_ca6b) ^ (32'(round) * 32'h27d4_eb2d);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
      #(PERIOD_NS / 2);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][cycle] = scan_out[chain];
      clk = run_clk;
      pclk = run_pclk;
      #(PERIOD_NS / 2);
      clk = 0;
      pclk = 0;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      if (chain == PCLK_CHAIN ? run_pclk : run_clk)
        judge(chain, pass);
  endtask

  initial begin
    // Each clock also shifts alone, so a chain that takes a flop of the other
    // clock stalls there, although it shifts correctly while both run in phase.
    shift(1, 1, 1, "both clocks");
    shift(2, 1, 0, "clk alone");
    shift(3, 0, 1, "pclk alone");

    if (failures == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles a pass", CHAINS, CYCLES);
    else
      $fatal(1, "SCAN SHIFT FAIL: %0d chain checks failed", failures);
    $finish;
  end
endmodule
