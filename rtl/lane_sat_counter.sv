// Saturating counter

module lane_sat_counter #(
  parameter int WIDTH = 32,
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  clear,
  input  logic                  increment,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [WIDTH-1:0]      value
);

  // The value is split into a low part that takes the step and two upper
  // parts that only count its carries. A flop remembers that the middle
  // part is all ones, so no carry chain is longer than one part.
  localparam int LOW = STEP_WIDTH;
  localparam int MID = (WIDTH - LOW) / 2;
  localparam int TOP = WIDTH - LOW - MID;

  logic [LOW:0]   low_sum;
  logic [MID-1:0] mid_sum;
  logic [TOP:0]   top_sum;
  logic           mid_full;
  logic           low_carry;
  logic           mid_carry;
  logic           overflow;

  assign low_sum = {1'b0, value[LOW-1:0]} + {1'b0, step};
  assign mid_sum = value[LOW+MID-1:LOW] + {{(MID-1){1'b0}}, 1'b1};
  assign top_sum = {1'b0, value[WIDTH-1:LOW+MID]} + {{TOP{1'b0}}, 1'b1};
  assign low_carry = low_sum[LOW];
  assign mid_carry = low_carry && mid_full;
  assign overflow = mid_carry && top_sum[TOP];

  // Add the step, or stay at all ones once the sum would pass them
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      value <= '0;
      mid_full <= 1'b0;
    end else if (increment) begin
      if (overflow) begin
        value <= '1;
      end else begin
        value[LOW-1:0] <= low_sum[LOW-1:0];
        if (low_carry) begin
          value[LOW+MID-1:LOW] <= mid_sum;
          mid_full <= value[LOW+MID-1:LOW] == {{(MID-1){1'b1}}, 1'b0};
        end
        if (mid_carry) begin
          value[WIDTH-1:LOW+MID] <= top_sum[TOP-1:0];
        end
      end
    end
  end

endmodule
