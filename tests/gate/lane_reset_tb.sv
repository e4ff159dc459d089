// Partition four-state reset bench

`timescale 1ns/1ps

module lane_reset_tb;

  localparam real CORE_HALF_NS = 0.5;
  localparam int RESET_CYCLES = 64;
  localparam int RUN_CYCLES = 400;
  localparam int NUM_COMPARATORS = 2;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [19:0] phy_data = '0;
  logic        phy_valid = 1'b0;
  wire         phy_slip;
  wire  [63:0] rec_data;
  wire         rec_valid;
  wire         rec_idle;
  logic        rec_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire  [31:0] reg_rdata;
  wire         reg_ack;
  wire  [NUM_COMPARATORS-1:0] hit;
  logic        freeze = 1'b0;
  logic        ts_start = 1'b0;
  wire  [7:0]  status;
  logic [2:0]  lane_id = 3'd5;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = 2'b00;
  wire  [1:0]  scan_out;

  ltm_lane dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .phy_data  (phy_data),
    .phy_valid (phy_valid),
    .phy_slip  (phy_slip),
    .rec_data  (rec_data),
    .rec_valid (rec_valid),
    .rec_idle  (rec_idle),
    .rec_ready (rec_ready),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_ack   (reg_ack),
    .hit       (hit),
    .freeze    (freeze),
    .ts_start  (ts_start),
    .status    (status),
    .lane_id   (lane_id),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(CORE_HALF_NS) core_clk = !core_clk;

  // Control outputs, reg_rdata (zero outside an answer), and rec_data while valid
  localparam int CHECKS = 8;
  string names [CHECKS] = '{"phy_slip", "rec_valid", "rec_idle", "reg_ack", "hit", "status",
                            "reg_rdata", "rec_data while rec_valid"};
  int    unknown [CHECKS];
  int    first [CHECKS];

  function automatic logic known(input logic [63:0] value);
    return !$isunknown(value);
  endfunction

  task automatic check_outputs(input int cycle);
    logic ok [CHECKS];
    ok[0] = known(phy_slip);
    ok[1] = known(rec_valid);
    ok[2] = known(rec_idle);
    ok[3] = known(reg_ack);
    ok[4] = known(hit);
    ok[5] = known(status);
    ok[6] = known(reg_rdata);
    ok[7] = (rec_valid !== 1'b1) || known(rec_data);
    for (int i = 0; i < CHECKS; i++) begin
      if (!ok[i]) begin
        if (unknown[i] == 0) begin
          first[i] = cycle;
        end
        unknown[i]++;
      end
    end
  endtask

  initial begin
    int failures;
    int powerup_cycles;
    for (int i = 0; i < CHECKS; i++) begin
      unknown[i] = 0;
      first[i] = -1;
    end

    // Assert reset after the given number of cycles from power-on, for the
    // minimum core reset length
    if (!$value$plusargs("powerup=%d", powerup_cycles)) begin
      powerup_cycles = 0;
    end
    if (powerup_cycles > 0) begin
      repeat (powerup_cycles) @(posedge core_clk);
      #0.2;
    end
    rst_n = 1'b0;
    #0.1 $display("reset: before reset status=%b rec_valid=%b rec_idle=%b", status, rec_valid, rec_idle);
    $display("reset: ltm_lane, rst_n asserted %0d cycles after power-on, low for %0d core_clk cycles",
             powerup_cycles, RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.2 rst_n = 1'b1;

    // Run with idle inputs and sample before every rising edge
    $display("reset: released, %0d idle cycles", RUN_CYCLES);
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge core_clk);
      check_outputs(cycle);
    end

    // Report each output group
    failures = 0;
    for (int i = 0; i < CHECKS; i++) begin
      if (unknown[i] == 0) begin
        $display("PASS reset ltm_lane %s known in all %0d cycles", names[i], RUN_CYCLES);
      end else begin
        $display("FAIL reset ltm_lane %s unknown in %0d of %0d cycles, first in cycle %0d",
                 names[i], unknown[i], RUN_CYCLES, first[i]);
        failures++;
      end
    end
    $display("reset: final values phy_slip=%b rec_valid=%b rec_idle=%b reg_ack=%b hit=%b status=%b",
             phy_slip, rec_valid, rec_idle, reg_ack, hit, status);
    if (failures == 0) begin
      $display("RESULT PASS");
    end else begin
      $display("RESULT FAIL %0d output groups", failures);
    end
    $finish;
  end

endmodule
