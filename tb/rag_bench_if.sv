interface rag_bench_if;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  logic hdr_valid;
  logic [1023:0] hdr_data;
  logic [5:0] hdr_port;
  logic [7:0] hdr_profile;
  logic [15:0] hdr_handle;
  logic hdr_ipv4;
  logic hdr_cont;
  logic [9:0] hdr_tag;

  logic vd_valid;
  logic [15:0] vd_handle;
  logic [1:0] vd_verdict;
  logic [3:0] vd_reason;
  logic [9:0] vd_tag;
  logic [10:0] vd_resume;

  logic apb_sel;
  logic apb_enable;
  logic apb_write;
  logic [15:0] apb_addr;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;

  logic scan_en;
  logic test_mode;
  logic [16:0] scan_in;
  logic [16:0] scan_out;
endinterface
