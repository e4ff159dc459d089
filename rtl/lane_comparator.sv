// Masked 128-bit trigger comparator

module lane_comparator (
  input  logic         clk,
  input  logic         reset,
  input  logic         block_valid,
  input  logic [127:0] payload,
  input  logic [127:0] raw_payload,
  input  logic [127:0] value,
  input  logic [127:0] mask,
  input  logic         enable,
  input  logic         raw,
  input  logic         clear_hits,
  output logic         hit,
  output logic [31:0]  hits
);

  logic [127:0] difference;
  logic [15:0]  partial;
  logic         match;
  logic         armed;
  logic         armed_last;

  // Compare the masked bits in groups of eight, then all groups
  assign difference = ((raw ? raw_payload : payload) ^ value) & mask;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      partial[g] <= ~|difference[8 * g +: 8];
    end
    match <= &partial;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
      armed_last <= 1'b0;
      hit <= 1'b0;
    end else begin
      armed <= block_valid && enable;
      armed_last <= armed;
      hit <= armed_last && match;
    end
  end

  lane_sat_counter #(
    .WIDTH (32)
  ) u_hits (
    .clk       (clk),
    .reset     (reset),
    .clear     (clear_hits),
    .increment (hit),
    .step      (1'b1),
    .value     (hits)
  );

endmodule
