// Partition scan shift bench

`timescale 1ns/1ps

module lane_scan_tb;

  localparam int CHAINS = 2;
  localparam real HALF_NS = 5.0;

  logic              core_clk = 1'b0;
  logic              scan_en = 1'b1;
  wire  [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  wire               phy_slip;
  wire  [63:0]       rec_data;
  wire               rec_valid;
  wire               rec_idle;
  wire  [31:0]       reg_rdata;
  wire               reg_ack;
  wire  [1:0]        hit;
  wire  [7:0]        status;

  ltm_lane dut (
    .core_clk  (core_clk),
    .rst_n     (1'b1),
    .phy_data  (20'h00000),
    .phy_valid (1'b0),
    .phy_slip  (phy_slip),
    .rec_data  (rec_data),
    .rec_valid (rec_valid),
    .rec_idle  (rec_idle),
    .rec_ready (1'b1),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (12'h000),
    .reg_wdata (32'h00000000),
    .reg_rdata (reg_rdata),
    .reg_ack   (reg_ack),
    .hit       (hit),
    .freeze    (1'b0),
    .ts_start  (1'b0),
    .status    (status),
    .lane_id   (3'd0),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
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
