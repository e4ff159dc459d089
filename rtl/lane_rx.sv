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

  // Drive the slip request from its own flop
  always_ff @(posedge clk) begin
    if (reset) begin
      phy_slip <= 1'b0;
    end else begin
      phy_slip <= slip_request;
    end
  end

endmodule
