`timescale 1ns/1ps

module apb_answer_tb;
  localparam real CLK_NS = 5.714;
  localparam real PCLK_NS = 20.0;
  localparam int PHASES = 8;
  localparam int RESET_CYCLES = 4;
  localparam int READY_LIMIT = 200;
  localparam bit [15:0] READ_ADDRESS = 16'h0000;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n;
  logic presetn;
  logic hdr_valid = 0;
  logic [1023:0] hdr_data = '0;
  logic [5:0] hdr_port = '0;
  logic [7:0] hdr_profile = '0;
  logic [15:0] hdr_handle = '0;
  logic hdr_ipv4 = 0;
  logic hdr_cont = 0;
  logic [9:0] hdr_tag = '0;
  logic apb_sel = 0;
  logic apb_enable = 0;
  logic apb_write = 0;
  logic [15:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [16:0] scan_in = '0;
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

  // pclk runs free at 50 MHz; a realign stretches its low phase so that its
  // next rising edge comes phase_ns after a rising edge of clk
  real phase_ns = 0.2;
  bit realign = 0;

  initial begin
    #3.1;
    forever begin
      if (realign) begin
        @(posedge clk);
        #(phase_ns);
        realign = 0;
      end
      pclk = 1;
      #(PCLK_NS / 2);
      pclk = 0;
      #(PCLK_NS / 2);
    end
  end

  // the core's answer, held from the acknowledge to the pclk half's load
  int failures = 0;
  bit holding = 0;
  realtime ack_time = -1;
  realtime change_time = -1;
  realtime load_time = -1;
  logic [31:0] held_rdata;
  logic held_error;
  logic [31:0] changed_rdata;
  logic changed_error;
  int acks = 0;
  int loads_checked = 0;
  string context_text = "";

  function automatic void failure(string message);
    failures++;
    if (failures <= 20) $display("FAIL %s", message);
  endfunction

  always @(posedge dut.u_apb.ack) begin
    ack_time = $realtime;
    #0.001;
    held_rdata = dut.u_apb.core_rdata;
    held_error = dut.u_apb.core_error;
    change_time = -1;
    holding = 1;
    acks++;
  end

  always @(dut.u_apb.core_rdata or dut.u_apb.core_error) begin
    if (holding && change_time < 0 && $realtime > ack_time
        && (dut.u_apb.core_rdata !== held_rdata || dut.u_apb.core_error !== held_error)) begin
      change_time = $realtime;
      changed_rdata = dut.u_apb.core_rdata;
      changed_error = dut.u_apb.core_error;
    end
  end

  // a change in the same time step as the loading edge comes after the load
  always @(posedge apb_ready) begin
    load_time = $realtime;
    if (holding) begin
      loads_checked++;
      if (change_time >= 0 && change_time < load_time)
        failure($sformatf("%s: core_rdata/core_error %08h/%0d at the acknowledge (%.3f ns) became %08h/%0d at %.3f ns, before the pclk half loaded them at %.3f ns",
                          context_text, held_rdata, held_error, ack_time, changed_rdata, changed_error, change_time, load_time));
      holding = 0;
    end
  end

  // one apb read; the setup phase begins at the first rising edge of pclk after the realign
  logic [31:0] read_data;
  logic read_error;
  bit read_hung;

  task automatic apb_read(bit [15:0] address);
    int waited;
    holding = 0;
    read_hung = 0;
    @(posedge pclk);
    apb_sel <= 1;
    apb_enable <= 0;
    apb_write <= 0;
    apb_addr <= address;
    @(posedge pclk);
    apb_enable <= 1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_ready !== 1'b1 && waited < READY_LIMIT);
    read_data = apb_rdata;
    read_error = apb_slverr;
    apb_sel <= 0;
    apb_enable <= 0;
    apb_addr <= '0;
    if (waited >= READY_LIMIT) begin
      read_hung = 1;
      failure($sformatf("%s: no apb_ready after %0d pclk cycles", context_text, READY_LIMIT));
    end
  endtask

  // clk edge before which the next transfer's pclk edges are aligned
  realtime base_time;

  task automatic align(real phase);
    phase_ns = phase;
    realign = 1;
    wait (!realign);
    base_time = $realtime - phase;
    #0.5;
  endtask

  function automatic int clk_edges(realtime t);
    return $rtoi((t - base_time) / CLK_NS + 0.001);
  endfunction

  // rst_n falls just after clk edge number step from the base and is low for a few cycles
  task automatic core_reset_after(int step);
    realtime at;
    at = base_time + step * CLK_NS + 1.0;
    if (at > $realtime) #(at - $realtime);
    rst_n = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    #1.0;
    rst_n = 1;
  endtask

  task automatic recover();
    repeat (20) @(posedge clk);
    repeat (8) @(posedge pclk);
  endtask

  bit [31:0] expected;
  int combinations = 0;
  int errors_seen = 0;
  int reset_between = 0;
  int ack_edge;
  int load_edge;
  real phase;
  realtime fall_time;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    rst_n = 0;
    presetn = 0;
    repeat (8) @(posedge clk);
    #1;
    presetn = 1;
    rst_n = 1;
    repeat (10) @(posedge clk);
    repeat (4) @(posedge pclk);

    context_text = "first read";
    apb_read(READ_ADDRESS);
    expected = read_data;
    if (read_error !== 1'b0 || expected[31:8] !== 24'h524147)
      failure($sformatf("ID read %08h with slverr %b", read_data, read_error));

    for (int p = 0; p < PHASES; p++) begin
      phase = 0.2 + p * CLK_NS / PHASES;

      // the acknowledge and the load edges at this phase, without a reset
      context_text = $sformatf("phase %.3f ns, no reset", phase);
      align(phase);
      apb_read(READ_ADDRESS);
      if (ack_time < base_time || load_time < ack_time) begin
        failure($sformatf("%s: no acknowledge before the load", context_text));
        continue;
      end
      ack_edge = clk_edges(ack_time);
      load_edge = clk_edges(load_time);
      if (read_error !== 1'b0 || read_data !== expected)
        failure($sformatf("%s: read %08h slverr %b, expected %08h", context_text, read_data, read_error, expected));
      $display("phase %.3f ns: acknowledge at clk edge %0d, load after clk edge %0d", phase, ack_edge, load_edge);
      recover();

      // rst_n falls from two edges before the acknowledge to one edge past the load
      for (int step = ack_edge - 2; step <= load_edge + 1; step++) begin
        context_text = $sformatf("phase %.3f ns, rst_n low after clk edge %0d (acknowledge %0d, load %0d)", phase, step,
                                 ack_edge, load_edge);
        align(phase);
        fall_time = base_time + step * CLK_NS + 1.0;
        fork
          apb_read(READ_ADDRESS);
          core_reset_after(step);
        join
        combinations++;
        if (read_hung) break;
        if (read_error === 1'b1) errors_seen++;
        else if (read_error !== 1'b0 || read_data !== expected)
          failure($sformatf("%s: read %08h with slverr %b, expected %08h or slverr", context_text, read_data, read_error, expected));
        if (ack_time >= base_time && fall_time > ack_time - 2 * CLK_NS && fall_time < load_time) reset_between++;
        recover();
      end
    end

    $display("%0d combinations of phase and reset time, %0d acknowledges, %0d loads checked, %0d completed with slverr, %0d with the reset between acknowledge and load",
             combinations, acks, loads_checked, errors_seen, reset_between);
    if (reset_between == 0) failure("no reset fell between an acknowledge and its load");
    if (failures > 0) begin
      $error("%0d failures", failures);
      $display("APB ANSWER FAIL %0d failures", failures);
    end else $display("APB ANSWER PASS");
    $finish;
  end

  initial begin
    #200us;
    $error("watchdog");
    $display("APB ANSWER FAIL watchdog");
    $finish;
  end
endmodule
