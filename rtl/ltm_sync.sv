// Multi-flop synchronizer

module ltm_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [STAGES-1:0][WIDTH-1:0] stage;

  // Shift the asynchronous input through the chain
  always_ff @(posedge clk) begin
    stage[0] <= data_in;
    for (int s = 1; s < STAGES; s++) begin
      stage[s] <= stage[s - 1];
    end
  end

  assign data_out = stage[STAGES - 1];

endmodule
