// Lane timestamp and record stamp

module lane_timestamp #(
  parameter int LAG = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        ts_start,
  output logic [39:0] stamp,
  output logic        record_stop
);

  localparam int WARM_BITS = $clog2(LAG + 1);
  localparam logic [WARM_BITS-1:0] WARM_AT = WARM_BITS'(LAG);

  logic                 start_seen;
  logic                 start_last;
  logic                 clear;
  logic [WARM_BITS-1:0] warmup;
  logic                 warm;
  logic                 low_full;

  // Restart when the registered start falls, hold records off until then
  always_ff @(posedge clk) begin
    if (reset) begin
      start_seen <= 1'b0;
      start_last <= 1'b0;
    end else begin
      start_seen <= ts_start;
      start_last <= start_seen;
    end
  end

  assign clear = reset || (start_last && !start_seen);
  assign record_stop = start_seen || start_last;

  // Run the stamp LAG cycles behind the count, clamped at zero after a clear
  assign warm = warmup == WARM_AT;

  // Count in two halves, with a flop that marks the lower half all ones,
  // so that no carry chain is longer than 20 bits
  always_ff @(posedge clk) begin
    if (clear) begin
      warmup <= '0;
      stamp <= '0;
      low_full <= 1'b0;
    end else if (warm) begin
      stamp[19:0] <= stamp[19:0] + 20'd1;
      low_full <= stamp[19:0] == 20'hFFFFE;
      if (low_full) begin
        stamp[39:20] <= stamp[39:20] + 20'd1;
      end
    end else begin
      warmup <= warmup + 1'b1;
    end
  end

endmodule
