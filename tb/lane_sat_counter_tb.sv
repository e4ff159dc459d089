// Saturating counter unit bench

module lane_sat_counter_tb;

  logic clk = 1'b0;
  logic reset;
  logic clear;
  logic increment;
  logic [7:0] step;
  logic [31:0] errors_value;
  logic [11:0] lock_value;
  logic [15:0] slip_value;

  always #1 clk = ~clk;

  // the classifier's bit-error counter and the lock unit's event counters
  lane_sat_counter #(.WIDTH(32), .STEP_WIDTH(8)) u_errors (
    .clk(clk), .reset(reset), .clear(clear), .increment(increment), .step(step), .value(errors_value)
  );
  lane_sat_counter #(.WIDTH(12)) u_lock (
    .clk(clk), .reset(reset), .clear(clear), .increment(increment), .step(1'b1), .value(lock_value)
  );
  lane_sat_counter #(.WIDTH(16)) u_slip (
    .clk(clk), .reset(reset), .clear(clear), .increment(increment), .step(1'b1), .value(slip_value)
  );

  longint errors_model;
  longint lock_model;
  longint slip_model;
  longint cycles;
  int saturated;

  function automatic longint saturate(longint sum, int width);
    return sum > (64'd1 << width) - 1 ? (64'd1 << width) - 1 : sum;
  endfunction

  // Drive one cycle and compare every counter with its model
  task automatic cycle(bit do_clear, bit do_increment, logic [7:0] amount);
    clear = do_clear;
    increment = do_increment;
    step = amount;
    @(posedge clk);
    #0.5;
    if (do_clear) begin
      errors_model = 0;
      lock_model = 0;
      slip_model = 0;
    end else if (do_increment) begin
      errors_model = saturate(errors_model + amount, 32);
      lock_model = saturate(lock_model + 1, 12);
      slip_model = saturate(slip_model + 1, 16);
    end
    cycles++;
    if (errors_value !== 32'(errors_model) || lock_value !== 12'(lock_model) || slip_value !== 16'(slip_model))
      $fatal(1, "counter-unit: cycle %0d: values %08h %03h %04h, expected %08h %03h %04h", cycles,
             errors_value, lock_value, slip_value, 32'(errors_model), 12'(lock_model), 16'(slip_model));
  endtask

  // Climb to the top at the largest step with idle cycles between, then
  // keep counting at the top
  task automatic climb_and_hold(int rounds_at_top);
    while (errors_model < (64'd1 << 32) - 1)
      cycle(1'b0, $urandom_range(0, 15) != 0, $urandom_range(0, 7) == 0 ? 8'($urandom) : 8'd255);
    saturated++;
    repeat (rounds_at_top)
      cycle(1'b0, $urandom_range(0, 1), 8'($urandom));
    $display("counter-unit: all counters at their top after %0d cycles", cycles);
  endtask

  initial begin
    reset = 1'b1;
    clear = 1'b0;
    increment = 1'b0;
    step = '0;
    errors_model = 0;
    lock_model = 0;
    slip_model = 0;
    cycles = 0;
    saturated = 0;
    repeat (2) @(posedge clk);
    #0.5;
    reset = 1'b0;

    // random steps from zero, with clears
    repeat (200000)
      cycle($urandom_range(0, 999) == 0, $urandom_range(0, 3) != 0, 8'($urandom));

    // saturation, twice, with a clear between
    climb_and_hold(1000);
    cycle(1'b1, 1'b0, 8'd0);
    climb_and_hold(1000);

    $display("counter-unit: %0d cycles, saturated %0d times, every value as the model", cycles, saturated);
    $finish;
  end

endmodule
