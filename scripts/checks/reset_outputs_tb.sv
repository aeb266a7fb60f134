`timescale 1ns/1ps

module reset_outputs_tb;

  localparam realtime CORE_OFFSET = 0.5;
  localparam realtime CORE_HALF = 0.48;
  localparam realtime TM_OFFSET = 0.738;
  localparam realtime TM_HIGH = 0.454;
  localparam realtime TM_LOW = 0.455;
  localparam realtime DRIVE_DELAY = 0.15;
  localparam int POWER_UP_EDGES = 8;
  localparam int CORE_RESET_EDGES = 3;
  // 3 + ceil(2 * 960 / 909): a tm reset outlasts the acknowledge of a flush that is still ending
  localparam int TM_RESET_EDGES = 6;
  localparam int SETTLE_CYCLES = 80;
  localparam int REPORTED_UNKNOWNS = 4;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [511:0] in_vector = '0;
  logic [127:0] in_meta = '0;
  logic tm_clk = 1'b0;
  logic tm_rst_n = 1'b0;
  logic desc_ready = 1'b0;
  logic orig_valid;
  logic copy_valid;
  logic desc_valid;
  logic desc_copy_valid;

  egress_mirror dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_vector(in_vector),
    .in_meta(in_meta),
    .orig_valid(orig_valid),
    .orig_vector(),
    .orig_meta(),
    .copy_valid(copy_valid),
    .copy_header(),
    .copy_start(),
    .tm_clk(tm_clk),
    .tm_rst_n(tm_rst_n),
    .desc_valid(desc_valid),
    .desc_orig(),
    .desc_copy(),
    .desc_copy_valid(desc_copy_valid),
    .desc_ready(desc_ready),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out()
  );

  // clocks
  initial begin
    #(CORE_OFFSET);
    forever begin
      core_clk = 1'b1;
      #(CORE_HALF) core_clk = 1'b0;
      #(CORE_HALF);
    end
  end

  initial begin
    #(TM_OFFSET);
    forever begin
      tm_clk = 1'b1;
      #(TM_HIGH) tm_clk = 1'b0;
      #(TM_LOW);
    end
  end

  // traffic
  // data vectors carry no mirror request, so no output depends on the uninitialised tables
  int core_cycle = 0;
  int tm_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    #(DRIVE_DELAY);
    in_valid = core_cycle % 4 != 3;
    in_vector = {16{core_cycle[31:0] ^ 32'h5A5A_0F0F}};
    in_meta = '0;
    in_meta[9:0] = core_cycle[9:0];
    in_meta[25:12] = 14'd64 + 14'(core_cycle % 1400);
    in_meta[34:26] = 9'(core_cycle % 288);
    in_meta[127:64] = {2{core_cycle[31:0]}};
  end

  always @(posedge tm_clk) begin
    tm_cycle <= tm_cycle + 1;
    #(DRIVE_DELAY);
    desc_ready = tm_cycle % 5 != 4;
  end

  // monitor
  string phase = "";
  int core_checks = 0;
  int tm_checks = 0;
  int unknowns = 0;
  int originals = 0;
  int pairs = 0;

  task automatic sample(input string port, input logic value);
    if ($isunknown(value)) begin
      if (unknowns < REPORTED_UNKNOWNS) begin
        $display("reset unknown %s %s at %0.3f ns", phase, port, $realtime);
      end
      unknowns++;
    end
  endtask

  always @(posedge core_clk) begin
    if (phase != "") begin
      sample("orig_valid", orig_valid);
      sample("copy_valid", copy_valid);
      core_checks++;
      originals += orig_valid === 1'b1;
    end
  end

  always @(posedge tm_clk) begin
    if (phase != "") begin
      sample("desc_valid", desc_valid);
      sample("desc_copy_valid", desc_copy_valid);
      tm_checks++;
      pairs += desc_valid === 1'b1 && desc_ready === 1'b1;
    end
  end

  task automatic close_phase();
    $display("reset phase %s core_checks %0d tm_checks %0d unknowns %0d originals %0d pairs %0d", phase,
             core_checks, tm_checks, unknowns, originals, pairs);
    core_checks = 0;
    tm_checks = 0;
    unknowns = 0;
    originals = 0;
    pairs = 0;
  endtask

  task automatic settle();
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    #(DRIVE_DELAY);
    close_phase();
  endtask

  task automatic pulse_core(input int edges);
    core_rst_n = 1'b0;
    repeat (edges) @(posedge core_clk);
    #(DRIVE_DELAY) core_rst_n = 1'b1;
  endtask

  task automatic pulse_tm(input int edges);
    @(posedge tm_clk);
    #(DRIVE_DELAY) tm_rst_n = 1'b0;
    repeat (edges) @(posedge tm_clk);
    #(DRIVE_DELAY) tm_rst_n = 1'b1;
  endtask

  // power-up, each reset alone, then both at once
  initial begin
    fork
      repeat (POWER_UP_EDGES) @(posedge core_clk);
      repeat (POWER_UP_EDGES) @(posedge tm_clk);
    join
    @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    tm_rst_n = 1'b1;
    phase = "power_up";
    settle();

    phase = "core_reset";
    pulse_core(CORE_RESET_EDGES);
    settle();

    phase = "tm_reset";
    pulse_tm(TM_RESET_EDGES);
    settle();

    phase = "both_resets";
    fork
      pulse_core(CORE_RESET_EDGES);
      begin
        tm_rst_n = 1'b0;
        repeat (TM_RESET_EDGES) @(posedge tm_clk);
        #(DRIVE_DELAY) tm_rst_n = 1'b1;
      end
    join
    settle();

    $display("reset end");
    $finish;
  end

endmodule
