// PHY capture and slip output

module lane_rx (
  input  logic        clk,
  input  logic        reset,
  input  logic [19:0] phy_data,
  input  logic        phy_valid,
  output logic        phy_slip,
  input  logic        slip_request,
  output logic [19:0] word,
  output logic        word_valid
);

  // Capture the PHY word with no gate in front of the flops, because the
  // port leaves little of the cycle. The gearbox ignores words during reset.
  always_ff @(posedge clk) begin
    word <= phy_data;
    word_valid <= phy_valid;
  end

  // Hold the slip request inverted. The kit's flops have only an inverting
  // output, so the flop then drives the port buffer with no inverter between,
  // which the slip's budget counts with the clock.
  logic slip_n;

  always_ff @(posedge clk) begin
    if (reset) begin
      slip_n <= 1'b1;
    end else begin
      slip_n <= ~slip_request;
    end
  end

  assign phy_slip = ~slip_n;

endmodule
