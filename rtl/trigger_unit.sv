// Trigger unit

module trigger_unit (
  input  logic            clk,
  input  logic            reset,

  input  logic [3:0][7:0] hit_terms,
  input  logic [3:0]      trig_enable,
  input  logic [3:0]      trig_freeze,
  input  logic            rearm,
  input  logic            clear_count,
  input  logic            clear_drops,
  input  logic            ts_busy,
  input  logic [39:0]     stamp_early,

  output logic [3:0]      trig_out,
  output logic            frozen,
  output logic [31:0]     trig_count,
  output logic [31:0]     drops,

  output logic            rec_valid,
  output logic [63:0]     rec_data,
  output logic            rec_idle,
  input  logic            rec_ready
);

  localparam logic [3:0] SOURCE = 4'hF;
  localparam logic [7:0] TRIGGER_CODE = 8'h60;

  logic            rearm_seen;
  logic            clear_seen;
  logic            clear_drops_seen;
  logic            busy_seen;
  logic [39:0]     stamp;
  logic [3:0]      any_hit;
  logic [3:0]      fired;
  logic [3:0][7:0] terms;
  logic [7:0]      lanes;
  logic            record;

  logic            local_reset;

  // Register the reset next to the logic it resets, to keep its fanout local
  always_ff @(posedge clk) begin
    local_reset <= reset;
  end

  // Register the commands and levels that cross the spine
  always_ff @(posedge clk) begin
    if (local_reset) begin
      rearm_seen <= 1'b0;
      clear_seen <= 1'b0;
      clear_drops_seen <= 1'b0;
      busy_seen <= 1'b0;
    end else begin
      rearm_seen <= rearm;
      clear_seen <= clear_count;
      clear_drops_seen <= clear_drops;
      busy_seen <= ts_busy;
    end
  end

  // Keep the capture count of the block that reaches edge 8 in this cycle
  always_ff @(posedge clk) begin
    stamp <= stamp_early;
  end

  // Combine the columns at edge 8
  for (genvar n = 0; n < 4; n++) begin : g_combine
    assign any_hit[n] = |{hit_terms[3][2 * n +: 2], hit_terms[2][2 * n +: 2], hit_terms[1][2 * n +: 2], hit_terms[0][2 * n +: 2]};
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      fired <= '0;
      terms <= '0;
    end else begin
      fired <= any_hit & trig_enable;
      terms <= hit_terms;
    end
  end

  // Drive the outputs and the freeze level at edge 9
  always_ff @(posedge clk) begin
    if (local_reset) begin
      trig_out <= '0;
      frozen <= 1'b0;
    end else begin
      trig_out <= fired;
      frozen <= (frozen && !rearm_seen) || (|(fired & trig_freeze));
    end
  end

  always_ff @(posedge clk) begin
    if (local_reset || clear_seen) begin
      trig_count <= '0;
    end else if (|fired && trig_count != 32'hFFFFFFFF) begin
      trig_count <= trig_count + 32'd1;
    end
  end

  // Name the lanes whose hits took part, bit 2c for lane A and 2c + 1 for lane B of column c
  for (genvar c = 0; c < 4; c++) begin : g_lanes
    logic [7:0] column_terms;
    assign column_terms = terms[c];
    assign lanes[2 * c] = |({column_terms[6], column_terms[4], column_terms[2], column_terms[0]} & fired);
    assign lanes[2 * c + 1] = |({column_terms[7], column_terms[5], column_terms[3], column_terms[1]} & fired);
  end

  // Queue one record per cycle with a trigger, none while a timestamp start is busy.
  // While an AUX byte is pending every later record is held for up to about 1,650
  // cycles at the slowest AUX bit period, so the queue takes 2,048 records in eight
  // SRAMs. Idle follows the records written, not the triggers, because triggers keep
  // firing through a timestamp start.
  assign record = |fired && !busy_seen;

  lane_trace_fifo #(
    .BANK_BITS (10)
  ) u_queue (
    .clk            (clk),
    .reset          (local_reset),
    .push_valid     (record),
    .push_data      ({stamp, SOURCE, TRIGGER_CODE, fired, lanes}),
    .source_holding (1'b0),
    .source         (SOURCE),
    .clear_drops    (clear_drops_seen),
    .rec_ready      (rec_ready),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_idle       (rec_idle),
    .drops          (drops)
  );

endmodule
