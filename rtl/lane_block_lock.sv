// Block lock and slip control

module lane_block_lock (
  input  logic        clk,
  input  logic        reset,
  input  logic        block_valid,
  input  logic [3:0]  header,
  input  logic [3:0]  data_header,
  input  logic [3:0]  control_header,
  input  logic [7:0]  lock_count,
  input  logic [7:0]  loss_count,
  input  logic [7:0]  window,
  input  logic [3:0]  slip_wait,
  input  logic        clear_events,
  output logic        locked,
  output logic        slip_request,
  output logic        block_in_lock,
  output logic        lock_acquired,
  output logic        lock_lost,
  output logic [11:0] hunt_slips,
  output logic [15:0] locks_acquired,
  output logic [15:0] locks_lost
);

  logic       good;
  logic [8:0] good_next;
  logic [8:0] bad_next;
  logic [8:0] window_next;
  logic [8:0] window_size;
  logic [7:0] good_count;
  logic [7:0] bad_count;
  logic [7:0] window_count;
  logic [3:0] wait_count;
  logic [3:0] guard;
  logic       acquire;
  logic       lose;
  logic       slip;

  // Judge the header of the block
  assign good = (header == data_header) || (header == control_header);
  assign good_next = {1'b0, good_count} + 9'd1;
  assign bad_next = {1'b0, bad_count} + 9'd1;
  assign window_next = {1'b0, window_count} + 9'd1;

  // A window of zero means 256 blocks
  assign window_size = {window == 8'd0, window};

  assign acquire = block_valid && !locked && wait_count == 4'd0 && good && good_next >= {1'b0, lock_count};
  assign lose = block_valid && locked && !good && bad_next >= {1'b0, loss_count};
  assign slip = block_valid && !locked && wait_count == 4'd0 && !good && guard == 4'd0;

  // Hunt and lock
  always_ff @(posedge clk) begin
    if (reset) begin
      locked <= 1'b0;
      good_count <= '0;
      bad_count <= '0;
      window_count <= '0;
      wait_count <= '0;
      guard <= '0;
      slip_request <= 1'b0;
      lock_acquired <= 1'b0;
      lock_lost <= 1'b0;
      block_in_lock <= 1'b0;
    end else begin
      slip_request <= slip;
      lock_acquired <= acquire;
      lock_lost <= lose;
      block_in_lock <= locked;

      // Keep slips at least 16 cycles apart
      if (slip) begin
        guard <= 4'd15;
      end else if (guard != 4'd0) begin
        guard <= guard - 4'd1;
      end

      // Skip blocks after a slip, then count good headers or slip again
      if (block_valid && !locked) begin
        if (wait_count != 4'd0) begin
          wait_count <= wait_count - 4'd1;
        end else if (acquire) begin
          locked <= 1'b1;
          good_count <= '0;
          bad_count <= '0;
          window_count <= '0;
        end else if (good) begin
          good_count <= good_next[7:0];
        end else begin
          good_count <= '0;
          if (slip) begin
            wait_count <= slip_wait;
          end
        end
      end

      // Count bad headers in consecutive windows
      if (block_valid && locked) begin
        if (lose) begin
          locked <= 1'b0;
          good_count <= '0;
          wait_count <= '0;
        end else if (window_next == window_size) begin
          window_count <= '0;
          bad_count <= '0;
        end else begin
          window_count <= window_next[7:0];
          if (!good) begin
            bad_count <= bad_next[7:0];
          end
        end
      end
    end
  end

  // Count slips of the current hunt and the lock events
  lane_sat_counter #(
    .WIDTH (12)
  ) u_hunt_slips (
    .clk       (clk),
    .reset     (reset),
    .clear     (lose),
    .increment (slip),
    .step      (1'b1),
    .value     (hunt_slips)
  );

  lane_sat_counter #(
    .WIDTH (16)
  ) u_locks_acquired (
    .clk       (clk),
    .reset     (reset),
    .clear     (clear_events),
    .increment (acquire),
    .step      (1'b1),
    .value     (locks_acquired)
  );

  lane_sat_counter #(
    .WIDTH (16)
  ) u_locks_lost (
    .clk       (clk),
    .reset     (reset),
    .clear     (clear_events),
    .increment (lose),
    .step      (1'b1),
    .value     (locks_lost)
  );

endmodule
