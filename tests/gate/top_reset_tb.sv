// Top four-state reset bench

`timescale 1ns/1ps

module top_reset_tb;

  localparam real CORE_HALF_NS = 0.5;
  localparam real AUX_HALF_NS = 5.0;
  localparam real AUX_PHASE_NS = 0.37;
  localparam int  CORE_RESET_CYCLES = 64;
  localparam real AXI_RESET_NS = 64.0;
  localparam real AUX_RESET_NS = 120.0;
  localparam int  QUIET_EDGE = 8;
  localparam int  RUN_CYCLES = 400;

  logic        core_clk = 1'b0;
  logic        aux_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        axi_rst_n = 1'b1;
  logic        aux_rst_n = 1'b1;
  logic [19:0] phy_data = '0;
  logic        phy_valid = 1'b0;
  wire  [7:0]  phy_slip;
  wire  [63:0] rec_data;
  wire         rec_valid;
  logic        rec_ready = 1'b1;
  wire  [3:0]  trig_out;
  wire         axi_clk_out;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        aux_rx = 1'b0;
  wire  [9:0]  scan_out;

  ltm_top dut (
    .core_clk      (core_clk),
    .aux_clk       (aux_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .aux_rst_n     (aux_rst_n),
    .phy_a0_data   (phy_data),
    .phy_a0_valid  (phy_valid),
    .phy_a0_slip   (phy_slip[0]),
    .phy_a1_data   (phy_data),
    .phy_a1_valid  (phy_valid),
    .phy_a1_slip   (phy_slip[1]),
    .phy_a2_data   (phy_data),
    .phy_a2_valid  (phy_valid),
    .phy_a2_slip   (phy_slip[2]),
    .phy_a3_data   (phy_data),
    .phy_a3_valid  (phy_valid),
    .phy_a3_slip   (phy_slip[3]),
    .phy_b0_data   (phy_data),
    .phy_b0_valid  (phy_valid),
    .phy_b0_slip   (phy_slip[4]),
    .phy_b1_data   (phy_data),
    .phy_b1_valid  (phy_valid),
    .phy_b1_slip   (phy_slip[5]),
    .phy_b2_data   (phy_data),
    .phy_b2_valid  (phy_valid),
    .phy_b2_slip   (phy_slip[6]),
    .phy_b3_data   (phy_data),
    .phy_b3_valid  (phy_valid),
    .phy_b3_slip   (phy_slip[7]),
    .rec_data      (rec_data),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .trig_out      (trig_out),
    .axi_clk_out   (axi_clk_out),
    .s_axi_awaddr  (20'h00000),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'h00000000),
    .s_axi_wstrb   (4'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (20'h00000),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .aux_a_rx      (aux_rx),
    .aux_b_rx      (aux_rx),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (10'h000),
    .scan_out      (scan_out)
  );

  always #(CORE_HALF_NS) core_clk = !core_clk;

  // Run aux_clk with a phase of its own, since it is asynchronous
  initial begin
    #(AUX_PHASE_NS);
    forever #(AUX_HALF_NS) aux_clk = !aux_clk;
  end

  // Assert every reset together, after the given number of core cycles from
  // power-on, and release each after its own minimum low time
  int   powerup_cycles = 0;
  realtime assert_ns = 0.0;

  initial begin
    if (!$value$plusargs("powerup=%d", powerup_cycles)) begin
      powerup_cycles = 0;
    end
    if (powerup_cycles > 0) begin
      repeat (powerup_cycles) @(posedge core_clk);
      #0.3;
    end
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    aux_rst_n = 1'b0;
    assert_ns = $realtime;
    fork
      #(AXI_RESET_NS) axi_rst_n = 1'b1;
      #(AUX_RESET_NS) aux_rst_n = 1'b1;
    join_none
  end

  // Control outputs, and data outputs checked only while their valid is high
  localparam int CHECKS = 14;
  string names [CHECKS] = '{"phy_*_slip", "rec_valid", "trig_out", "axi_clk_out",
                            "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready",
                            "s_axi_rvalid", "rec_data while rec_valid",
                            "s_axi_bresp while s_axi_bvalid", "s_axi_rresp while s_axi_rvalid",
                            "s_axi_rdata while s_axi_rvalid", "axi_clk_out toggling"};
  int    unknown [CHECKS];
  int    first [CHECKS];

  function automatic logic known(input logic [63:0] value);
    return !$isunknown(value);
  endfunction

  task automatic check_outputs(input int cycle);
    logic ok [CHECKS];
    ok[0] = known(phy_slip);
    ok[1] = known(rec_valid);
    ok[2] = known(trig_out);
    ok[3] = known(axi_clk_out);
    ok[4] = known(s_axi_awready);
    ok[5] = known(s_axi_wready);
    ok[6] = known(s_axi_bvalid);
    ok[7] = known(s_axi_arready);
    ok[8] = known(s_axi_rvalid);
    ok[9] = (rec_valid !== 1'b1) || known(rec_data);
    ok[10] = (s_axi_bvalid !== 1'b1) || known(s_axi_bresp);
    ok[11] = (s_axi_rvalid !== 1'b1) || known(s_axi_rresp);
    ok[12] = (s_axi_rvalid !== 1'b1) || known(s_axi_rdata);
    ok[13] = 1'b1;
    for (int i = 0; i < CHECKS; i++) begin
      if (!ok[i]) begin
        if (unknown[i] == 0) begin
          first[i] = cycle;
        end
        unknown[i]++;
      end
    end
  endtask

  // Count forwarded clock edges after the release
  int axi_edges = 0;
  logic counting = 1'b0;
  always @(posedge axi_clk_out) begin
    if (counting) begin
      axi_edges++;
    end
  end

  initial begin
    int failures;
    int quiet_errors;
    for (int i = 0; i < CHECKS; i++) begin
      unknown[i] = 0;
      first[i] = -1;
    end

    // Hold the core reset, and check the stream and triggers go quiet
    wait (core_rst_n === 1'b0);
    #0.1 $display("reset: before reset rec_valid=%b trig_out=%b axi_clk_out=%b arready=%b",
                  rec_valid, trig_out, axi_clk_out, s_axi_arready);
    $display("reset: ltm_top, resets asserted at %0.1f ns (%0d core cycles after power-on)",
             assert_ns, powerup_cycles);
    $display("reset: core_rst_n low for %0d core_clk cycles, axi_rst_n %0.0f ns, aux_rst_n %0.0f ns",
             CORE_RESET_CYCLES, AXI_RESET_NS, AUX_RESET_NS);
    quiet_errors = 0;
    for (int edge_count = 1; edge_count <= CORE_RESET_CYCLES; edge_count++) begin
      @(negedge core_clk);
      if (edge_count >= QUIET_EDGE && (rec_valid !== 1'b0 || trig_out !== 4'b0000)) begin
        if (quiet_errors == 0) begin
          $display("reset: edge %0d in reset: rec_valid=%b trig_out=%b", edge_count, rec_valid, trig_out);
        end
        quiet_errors++;
      end
    end
    #0.7 core_rst_n = 1'b1;

    // Run with idle inputs and sample between the rising edges
    wait (axi_rst_n && aux_rst_n);
    $display("reset: every reset released at %0.1f ns, %0d idle cycles", $realtime, RUN_CYCLES);
    counting = 1'b1;
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge core_clk);
      check_outputs(cycle);
    end
    counting = 1'b0;
    if (axi_edges < RUN_CYCLES / 2 - 1 || axi_edges > RUN_CYCLES / 2 + 1) begin
      unknown[13] = 1;
      first[13] = 0;
    end

    // Report each output group
    failures = 0;
    if (quiet_errors == 0) begin
      $display("PASS reset ltm_top rec_valid and trig_out low from edge %0d of the core reset", QUIET_EDGE);
    end else begin
      $display("FAIL reset ltm_top rec_valid or trig_out not low in %0d core reset cycles from edge %0d",
               quiet_errors, QUIET_EDGE);
      failures++;
    end
    for (int i = 0; i < CHECKS; i++) begin
      if (i == 13) begin
        if (unknown[i] == 0) begin
          $display("PASS reset ltm_top %s, %0d rising edges in %0d core cycles", names[i], axi_edges, RUN_CYCLES);
        end else begin
          $display("FAIL reset ltm_top %s, %0d rising edges in %0d core cycles", names[i], axi_edges, RUN_CYCLES);
          failures++;
        end
      end else if (unknown[i] == 0) begin
        $display("PASS reset ltm_top %s known in all %0d cycles", names[i], RUN_CYCLES);
      end else begin
        $display("FAIL reset ltm_top %s unknown in %0d of %0d cycles, first in cycle %0d",
                 names[i], unknown[i], RUN_CYCLES, first[i]);
        failures++;
      end
    end
    $display("reset: final values phy_slip=%b rec_valid=%b trig_out=%b axi_clk_out=%b awready=%b wready=%b bvalid=%b arready=%b rvalid=%b",
             phy_slip, rec_valid, trig_out, axi_clk_out, s_axi_awready, s_axi_wready, s_axi_bvalid,
             s_axi_arready, s_axi_rvalid);
    if (failures == 0) begin
      $display("RESULT PASS");
    end else begin
      $display("RESULT FAIL %0d output groups", failures);
    end
    $finish;
  end

endmodule
