`timescale 1ns/1ps

module rag_guard_tb;
  import rag_tests_pkg::*;

  rag_bench_if bus();
  rag_tests bench;
  real period_ns;
  real limit_us;

  rag_guard dut (
    .clk(bus.clk),
    .rst_n(bus.rst_n),
    .pclk(bus.pclk),
    .presetn(bus.presetn),
    .hdr_valid(bus.hdr_valid),
    .hdr_data(bus.hdr_data),
    .hdr_port(bus.hdr_port),
    .hdr_profile(bus.hdr_profile),
    .hdr_handle(bus.hdr_handle),
    .hdr_ipv4(bus.hdr_ipv4),
    .hdr_cont(bus.hdr_cont),
    .hdr_tag(bus.hdr_tag),
    .vd_valid(bus.vd_valid),
    .vd_handle(bus.vd_handle),
    .vd_verdict(bus.vd_verdict),
    .vd_reason(bus.vd_reason),
    .vd_tag(bus.vd_tag),
    .vd_resume(bus.vd_resume),
    .apb_sel(bus.apb_sel),
    .apb_enable(bus.apb_enable),
    .apb_write(bus.apb_write),
    .apb_addr(bus.apb_addr),
    .apb_wdata(bus.apb_wdata),
    .apb_rdata(bus.apb_rdata),
    .apb_ready(bus.apb_ready),
    .apb_slverr(bus.apb_slverr),
    .scan_en(bus.scan_en),
    .test_mode(bus.test_mode),
    .scan_in(bus.scan_in),
    .scan_out(bus.scan_out)
  );

  // inputs start low
  initial begin
    bus.clk = 0;
    bus.pclk = 0;
    bus.rst_n = 0;
    bus.presetn = 0;
    bus.hdr_valid = 0;
    bus.hdr_data = '0;
    bus.hdr_port = '0;
    bus.hdr_profile = '0;
    bus.hdr_handle = '0;
    bus.hdr_ipv4 = 0;
    bus.hdr_cont = 0;
    bus.hdr_tag = '0;
    bus.apb_sel = 0;
    bus.apb_enable = 0;
    bus.apb_write = 0;
    bus.apb_addr = '0;
    bus.apb_wdata = '0;
    bus.scan_en = 0;
    bus.test_mode = 0;
    bus.scan_in = '0;
  end

  // clk from the plusarg; pclk at 50 MHz with an offset, so the two never align
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.45;
    #(period_ns);
    forever #(period_ns / 2.0) bus.clk = ~bus.clk;
  end

  initial begin
    #7.3;
    forever #10.0 bus.pclk = ~bus.pclk;
  end

  always @(posedge bus.clk) if (bench != null) bench.cycle = bench.cycle + 1;

  // every pin of the design is written here: writes through the virtual interface
  // reach its flip-flops but not always its combinational logic
  always @(negedge bus.clk) begin
    if (bench != null) begin
      bench.clock_edge();
      bus.hdr_valid = bench.pin_hdr_valid;
      bus.hdr_data = bench.pin_hdr_data;
      bus.hdr_port = bench.pin_hdr_port;
      bus.hdr_profile = bench.pin_hdr_profile;
      bus.hdr_handle = bench.pin_hdr_handle;
      bus.hdr_ipv4 = bench.pin_hdr_ipv4;
      bus.hdr_cont = bench.pin_hdr_cont;
      bus.hdr_tag = bench.pin_hdr_tag;
      bus.test_mode = bench.pin_test_mode;
      if (bench.rst_n_request && bench.cycle >= bench.rst_n_at) begin
        bench.rst_n_request = 0;
        fork
          apply_rst_n(bench.rst_n_value, bench.rst_n_delay);
        join_none
      end
    end
  end

  always @(negedge bus.pclk) begin
    if (bench != null) begin
      bench.pclk_edge();
      bus.apb_sel = bench.pin_apb_sel;
      bus.apb_enable = bench.pin_apb_enable;
      bus.apb_write = bench.pin_apb_write;
      bus.apb_addr = bench.pin_apb_addr;
      bus.apb_wdata = bench.pin_apb_wdata;
      if (bench.presetn_request && bench.pcycle >= bench.presetn_at) begin
        bench.presetn_request = 0;
        fork
          apply_presetn(bench.presetn_value, bench.presetn_delay);
        join_none
      end
    end
  end

  task automatic apply_rst_n(bit value, real delay_ns);
    #(delay_ns);
    bus.rst_n = value;
    bench.rst_n_changed(value);
  endtask

  task automatic apply_presetn(bit value, real delay_ns);
    #(delay_ns);
    bus.presetn = value;
  endtask

  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) period = 6.45;
    bench = new(bus, period);
    bench.choose_test();
    bench.run();
  end

  // watchdog
  initial begin
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 1000.0;
    #(limit_us * 1000.0);
    $display("ERROR: watchdog expired after %0.0f us", limit_us);
    $display("BENCH FAIL");
    $finish;
  end
endmodule
