// Top timestamp copy, start sequencer and lagged counts

module top_timestamp #(
  parameter int LAG_COUNT = 1,
  // lag of each lagged count in 13 bits, count 0 lowest
  parameter logic [13*LAG_COUNT-1:0] LAGS = '0,
  parameter int WAIT_MIN = 48,
  parameter int DRAIN_STABLE = 16
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          partition_reset_n,
  input  logic                          start_request,
  input  logic                          drained,
  output logic                          ts_start,
  output logic                          busy,
  output logic                          clear,
  output logic [39:0]                   count,
  output logic [12:0]                   since_clear,
  output logic [LAG_COUNT-1:0][39:0]    lagged
);

  localparam logic [12:0] SINCE_MAX = '1;

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    FALL
  } state_t;

  state_t                state;
  logic [5:0]            wait_count;
  logic                  drained_seen;
  logic [4:0]            stable_count;
  logic                  ts_start_column;
  logic                  reset_n_column;
  logic                  lane_reset;
  logic                  start_seen;
  logic                  start_last;
  logic                  local_reset;

  // Register the reset next to the logic it resets, to keep its fanout local
  always_ff @(posedge clk) begin
    local_reset <= reset;
  end

  // Sequence a timestamp start. The level needs two flops to reach a partition and
  // the idle flags about 12 cycles to come back along the merge chain, so ts_start
  // is held for WAIT_MIN cycles at least, and until the merge has been drained for
  // DRAIN_STABLE cycles in a row.
  always_ff @(posedge clk) begin
    drained_seen <= drained;
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      state <= IDLE;
      ts_start <= 1'b0;
      busy <= 1'b0;
      wait_count <= '0;
      stable_count <= '0;
    end else begin
      if (!drained_seen) begin
        stable_count <= '0;
      end else if (stable_count != 5'd31) begin
        stable_count <= stable_count + 5'd1;
      end
      if (wait_count != 6'd63) begin
        wait_count <= wait_count + 6'd1;
      end
      case (state)
        IDLE: begin
          if (start_request) begin
            state <= DRAIN;
            ts_start <= 1'b1;
            busy <= 1'b1;
            wait_count <= '0;
          end
        end
        DRAIN: begin
          if (wait_count >= 6'(WAIT_MIN) && stable_count >= 5'(DRAIN_STABLE)) begin
            state <= FALL;
            ts_start <= 1'b0;
          end
        end
        default: begin
          if (clear) begin
            state <= IDLE;
            busy <= 1'b0;
          end
        end
      endcase
    end
  end

  // Mirror the spine column flop and the partition's own start and reset flops,
  // so that the copy clears in the same cycle as the eight partition counters
  always_ff @(posedge clk) begin
    if (local_reset) begin
      ts_start_column <= 1'b0;
    end else begin
      ts_start_column <= ts_start;
    end
  end

  always_ff @(posedge clk) begin
    reset_n_column <= partition_reset_n;
    lane_reset <= !reset_n_column;
  end

  always_ff @(posedge clk) begin
    if (lane_reset) begin
      start_seen <= 1'b0;
      start_last <= 1'b0;
    end else begin
      start_seen <= ts_start_column;
      start_last <= start_seen;
    end
  end

  assign clear = lane_reset || (start_last && !start_seen);

  // Count cycles since the clear, and saturate a second count for the merge horizons
  always_ff @(posedge clk) begin
    if (clear) begin
      count <= '0;
      since_clear <= '0;
    end else begin
      count <= count + 40'd1;
      if (since_clear != SINCE_MAX) begin
        since_clear <= since_clear + 1'b1;
      end
    end
  end

  // Hold each lagged count at zero until the count passes its lag, then count
  for (genvar k = 0; k < LAG_COUNT; k++) begin : g_lagged
    always_ff @(posedge clk) begin
      if (clear) begin
        lagged[k] <= '0;
      end else if (since_clear >= LAGS[13 * k +: 13]) begin
        lagged[k] <= lagged[k] + 40'd1;
      end else begin
        lagged[k] <= '0;
      end
    end
  end

endmodule
