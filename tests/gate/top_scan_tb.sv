// Top scan shift bench

`timescale 1ns/1ps

module top_scan_tb;

  localparam int CHAINS = 10;
  localparam real HALF_NS = 5.0;

  // Both clocks run at the shift frequency, in phase
  logic              core_clk = 1'b0;
  wire               aux_clk;
  wire  [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  wire  [7:0]        phy_slip;
  wire  [63:0]       rec_data;
  wire               rec_valid;
  wire  [3:0]        trig_out;
  wire               axi_clk_out;
  wire               s_axi_awready;
  wire               s_axi_wready;
  wire  [1:0]        s_axi_bresp;
  wire               s_axi_bvalid;
  wire               s_axi_arready;
  wire  [31:0]       s_axi_rdata;
  wire  [1:0]        s_axi_rresp;
  wire               s_axi_rvalid;

  assign aux_clk = core_clk;

  ltm_top dut (
    .core_clk      (core_clk),
    .aux_clk       (aux_clk),
    .core_rst_n    (1'b1),
    .axi_rst_n     (1'b1),
    .aux_rst_n     (1'b1),
    .phy_a0_data   (20'h00000),
    .phy_a0_valid  (1'b0),
    .phy_a0_slip   (phy_slip[0]),
    .phy_a1_data   (20'h00000),
    .phy_a1_valid  (1'b0),
    .phy_a1_slip   (phy_slip[1]),
    .phy_a2_data   (20'h00000),
    .phy_a2_valid  (1'b0),
    .phy_a2_slip   (phy_slip[2]),
    .phy_a3_data   (20'h00000),
    .phy_a3_valid  (1'b0),
    .phy_a3_slip   (phy_slip[3]),
    .phy_b0_data   (20'h00000),
    .phy_b0_valid  (1'b0),
    .phy_b0_slip   (phy_slip[4]),
    .phy_b1_data   (20'h00000),
    .phy_b1_valid  (1'b0),
    .phy_b1_slip   (phy_slip[5]),
    .phy_b2_data   (20'h00000),
    .phy_b2_valid  (1'b0),
    .phy_b2_slip   (phy_slip[6]),
    .phy_b3_data   (20'h00000),
    .phy_b3_valid  (1'b0),
    .phy_b3_slip   (phy_slip[7]),
    .rec_data      (rec_data),
    .rec_valid     (rec_valid),
    .rec_ready     (1'b1),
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
    .aux_a_rx      (1'b0),
    .aux_b_rx      (1'b0),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(HALF_NS) core_clk = !core_clk;

  scan_pattern #(
    .CHAINS  (CHAINS),
    .HALF_NS (HALF_NS)
  ) u_pattern (
    .clk      (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
