`timescale 1ns/1ps

module xprop_tb;
  localparam real CLK_NS = 5.714;
  localparam real PCLK_NS = 20.0;

  logic clk = 0;
  logic pclk = 0;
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
  logic apb_sel;
  logic apb_enable;
  logic apb_write;
  logic [15:0] apb_addr;
  logic [31:0] apb_wdata;
  logic scan_en;
  logic test_mode;
  logic [16:0] scan_in;
  wire vd_valid;
  wire [15:0] vd_handle;
  wire [1:0] vd_verdict;
  wire [3:0] vd_reason;
  wire [9:0] vd_tag;
  wire [10:0] vd_resume;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  wire [16:0] scan_out;

  rag_guard dut (.*);

  always #(CLK_NS / 2) clk = ~clk;

  initial begin
    #3.1;
    forever #(PCLK_NS / 2) pclk = ~pclk;
  end

  // unknown outputs, checked mid-cycle once the resets have acted
  bit check_core = 0;
  bit check_apb = 0;
  int unknown = 0;
  int samples = 0;
  int verdicts = 0;

  task automatic expect_known(string name, logic [63:0] value, int width);
    logic [63:0] mask = (64'd1 << width) - 1;
    if ($isunknown(value & mask)) begin
      unknown++;
      if (unknown <= 20)
        $display("%t: %s is %b", $realtime, name, value[31:0]);
    end
  endtask

  always @(negedge clk) begin
    if (check_core) begin
      samples++;
      expect_known("vd_valid", vd_valid, 1);
      expect_known("vd_handle", vd_handle, 16);
      expect_known("vd_verdict", vd_verdict, 2);
      expect_known("vd_reason", vd_reason, 4);
      expect_known("vd_tag", vd_tag, 10);
      expect_known("vd_resume", vd_resume, 11);
      expect_known("scan_out", scan_out, 17);
      if (vd_valid === 1'b1)
        verdicts++;
    end
  end

  always @(negedge pclk) begin
    if (check_apb) begin
      expect_known("apb_ready", apb_ready, 1);
      expect_known("apb_slverr", apb_slverr, 1);
      expect_known("apb_rdata", apb_rdata, 32);
    end
  end

  // windows
  logic [7:0] bytes [128];

  task automatic window(bit ipv4, bit cont, logic [9:0] tag, logic [15:0] handle);
    @(posedge clk);
    for (int i = 0; i < 128; i++)
      hdr_data[1023 - 8 * i -: 8] <= bytes[i];
    hdr_valid <= 1;
    hdr_ipv4 <= ipv4;
    hdr_cont <= cont;
    hdr_tag <= tag;
    hdr_handle <= handle;
    hdr_port <= 6'd5;
    hdr_profile <= 8'd3;
    @(posedge clk);
    hdr_valid <= 0;
    hdr_data <= '0;
    hdr_ipv4 <= 0;
    hdr_cont <= 0;
    hdr_tag <= '0;
    hdr_handle <= '0;
  endtask

  task automatic ipv6(logic [7:0] next_header, int payload);
    foreach (bytes[i])
      bytes[i] = 8'h00;
    bytes[0] = 8'h60;
    bytes[4] = payload[15:8];
    bytes[5] = payload[7:0];
    bytes[6] = next_header;
    bytes[7] = 8'd255;
    bytes[8] = 8'hfe;
    bytes[9] = 8'h80;
    bytes[23] = 8'h01;
    bytes[24] = 8'hff;
    bytes[25] = 8'h02;
    bytes[39] = 8'h01;
  endtask

  task automatic ipv4(logic [7:0] protocol, logic [15:0] source_port);
    foreach (bytes[i])
      bytes[i] = 8'h00;
    bytes[0] = 8'h45;
    bytes[3] = 8'd48;
    bytes[8] = 8'd64;
    bytes[9] = protocol;
    bytes[12] = 8'd10;
    bytes[15] = 8'd7;
    bytes[20] = source_port[15:8];
    bytes[21] = source_port[7:0];
    bytes[23] = 8'd68;
  endtask

  task automatic send_mix(logic [15:0] base);
    ipv6(8'd6, 20);
    window(0, 0, '0, base);
    ipv4(8'd17, 16'd53);
    window(1, 0, '0, base + 1);
    ipv6(8'd58, 16);
    bytes[40] = 8'd134;
    window(0, 0, '0, base + 2);
    ipv6(8'd17, 16);
    bytes[40] = 8'h02;
    bytes[41] = 8'h23;
    bytes[42] = 8'h02;
    bytes[43] = 8'h22;
    window(0, 0, '0, base + 3);
    ipv4(8'd17, 16'd67);
    window(1, 0, '0, base + 4);
    ipv6(8'd44, 16);
    bytes[42] = 8'h01;
    bytes[43] = 8'h00;
    window(0, 0, '0, base + 5);
    foreach (bytes[i])
      bytes[i] = 8'h00;
    window(0, 1, 10'h011, base + 6);
  endtask

  // apb
  task automatic apb(bit write, logic [15:0] addr, logic [31:0] data, output logic [31:0] rdata);
    int waited = 0;
    @(posedge pclk);
    apb_sel <= 1;
    apb_enable <= 0;
    apb_write <= write;
    apb_addr <= addr;
    apb_wdata <= data;
    @(posedge pclk);
    apb_enable <= 1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_ready !== 1'b1 && waited < 200);
    rdata = apb_rdata;
    apb_sel <= 0;
    apb_enable <= 0;
    apb_write <= 0;
    apb_addr <= '0;
    apb_wdata <= '0;
    if (waited >= 200)
      $error("no apb_ready for the access to %h", addr);
  endtask

  logic [31:0] rdata;

  initial begin
    $timeformat(-9, 2, " ns", 10);

    // Every input is unknown for the first cycles, as at power-up.
    {rst_n, presetn, hdr_valid, hdr_data, hdr_port, hdr_profile, hdr_handle, hdr_ipv4, hdr_cont, hdr_tag} = 'x;
    {apb_sel, apb_enable, apb_write, apb_addr, apb_wdata, scan_en, test_mode, scan_in} = 'x;
    repeat (3) @(posedge clk);

    // both resets, idle inputs
    #1;
    {rst_n, presetn} = 2'b00;
    {hdr_valid, hdr_data, hdr_port, hdr_profile, hdr_handle, hdr_ipv4, hdr_cont, hdr_tag} = '0;
    {apb_sel, apb_enable, apb_write, apb_addr, apb_wdata, scan_en, test_mode, scan_in} = '0;
    fork
      begin
        repeat (4) @(posedge clk);
        check_core = 1;
      end
      begin
        repeat (2) @(posedge pclk);
        check_apb = 1;
      end
    join
    repeat (16) @(posedge clk);
    #1;
    presetn = 1;
    rst_n = 1;

    // idle, then windows and registers with the tables as found at power-up
    repeat (40) @(posedge clk);
    send_mix(16'h0100);
    apb(0, 16'h0000, 0, rdata);
    apb(0, 16'h0004, 0, rdata);
    apb(0, 16'h0010, 0, rdata);
    apb(0, 16'h0fff, 0, rdata);
    repeat (40) @(posedge clk);

    // cleared tables, guard enabled
    apb(1, 16'h0008, 32'h3, rdata);
    do
      apb(0, 16'h000c, 0, rdata);
    while (rdata[0] === 1'b1);
    apb(1, 16'h0004, 32'h1, rdata);
    send_mix(16'h0200);
    repeat (20) @(posedge clk);
    apb(0, 16'h1314, 0, rdata);
    apb(0, 16'h000c, 0, rdata);
    repeat (40) @(posedge clk);
    if (verdicts != 14)
      $error("%0d verdicts for 14 windows", verdicts);

    // each reset alone, the core one in mid-traffic
    fork
      send_mix(16'h0300);
      begin
        repeat (3) @(posedge clk);
        #1;
        rst_n = 0;
        repeat (6) @(posedge clk);
        #1;
        rst_n = 1;
      end
    join
    repeat (40) @(posedge clk);
    apb(0, 16'h0000, 0, rdata);
    @(posedge pclk);
    #1;
    presetn = 0;
    repeat (3) @(posedge pclk);
    #1;
    presetn = 1;
    apb(0, 16'h0000, 0, rdata);
    send_mix(16'h0400);
    repeat (40) @(posedge clk);
    if (verdicts < 21)
      $error("%0d verdicts for the 21 windows outside a reset", verdicts);
    if (unknown)
      $error("XPROP FAIL: %0d unknown outputs in %0d clk samples", unknown, samples);
    else
      $display("XPROP PASS: no unknown output in %0d clk samples, %0d verdicts", samples, verdicts);
    $finish;
  end

  initial begin
    #200us;
    $error("watchdog");
    $finish;
  end
endmodule
