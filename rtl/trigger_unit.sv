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

  // Size the queue for a trigger in every cycle. A record leaves the unit once the chain
  // horizon of the column 3 node (lag 47) has passed its stamp, 40 cycles after it is
  // queued, or 46 while that horizon is clamped after a timestamp start.
  localparam int QUEUE_DEPTH = 48;
  localparam logic [3:0] SOURCE = 4'hF;
  localparam logic [7:0] TRIGGER_CODE = 8'h60;
  localparam logic [7:0] LOSS_CODE = 8'h0F;

  logic [59:0]     rec_fields;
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

  logic [QUEUE_DEPTH-1:0][51:0] queue;
  logic [51:0]     queue_head;
  logic [51:0]     queue_entry;
  logic [QUEUE_DEPTH-1:0] entry_write;
  logic [QUEUE_DEPTH-1:0] entry_shift;
  logic [5:0]      queue_count;
  logic            push;
  logic            lost;
  logic [11:0]     lost_count;
  logic            prefix_done;
  logic            load;
  logic            emit_loss;
  logic            pop;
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
  // A record that finds the queue full is lost.
  assign record = |fired && !busy_seen;
  assign push = record && queue_count != 6'(QUEUE_DEPTH);
  assign lost = record && queue_count == 6'(QUEUE_DEPTH);

  // Send a loss record with the head's stamp ahead of the head. The head always
  // follows its loss record, so losses that go on meanwhile cannot hold it back.
  assign load = rec_ready || !rec_valid;
  assign emit_loss = load && queue_count != 6'd0 && lost_count != 12'd0 && !prefix_done;
  assign pop = load && queue_count != 6'd0 && !emit_loss;

  // Shift the queue toward the head on a pop, and write a new record behind the last one.
  // A shift register needs no read multiplexer, which at this depth is most of the logic.
  assign queue_entry = {stamp, fired, lanes};

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      entry_write[e] = (pop && 6'(e) < queue_count) || (push && 6'(e) == queue_count);
      entry_shift[e] = pop && !(push && 6'(e + 1) == queue_count) && e < QUEUE_DEPTH - 1;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH - 1; e++) begin
      if (entry_write[e]) begin
        queue[e] <= entry_shift[e] ? queue[e + 1] : queue_entry;
      end
    end
    if (entry_write[QUEUE_DEPTH - 1]) begin
      queue[QUEUE_DEPTH - 1] <= queue_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      queue_count <= '0;
    end else if (push && !pop) begin
      queue_count <= queue_count + 6'd1;
    end else if (pop && !push) begin
      queue_count <= queue_count - 6'd1;
    end
  end

  // Count the lost records for the loss record and for TRIG_DROPS
  always_ff @(posedge clk) begin
    if (local_reset) begin
      lost_count <= '0;
      prefix_done <= 1'b0;
    end else begin
      if (emit_loss) begin
        lost_count <= 12'(lost);
        prefix_done <= 1'b1;
      end else if (lost && lost_count != 12'hFFF) begin
        lost_count <= lost_count + 12'd1;
      end
      if (pop) begin
        prefix_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (local_reset || clear_drops_seen) begin
      drops <= '0;
    end else if (lost && drops != 32'hFFFFFFFF) begin
      drops <= drops + 32'd1;
    end
  end

  // Send the records to the column 3 merge node. Idle follows the records written,
  // not the triggers, because triggers keep firing through a timestamp start.
  always_ff @(posedge clk) begin
    if (local_reset) begin
      rec_valid <= 1'b0;
      rec_idle <= 1'b0;
    end else begin
      if (load) begin
        rec_valid <= queue_count != 6'd0;
      end
      rec_idle <= !record && queue_count == 6'd0 && !(rec_valid && !rec_ready);
    end
  end

  assign queue_head = queue[0];

  // The source field is a constant, so only the other fields are registered
  always_ff @(posedge clk) begin
    if (emit_loss) begin
      rec_fields <= {queue_head[51:12], LOSS_CODE, lost_count};
    end else if (pop) begin
      rec_fields <= {queue_head[51:12], TRIGGER_CODE, queue_head[11:0]};
    end
  end

  assign rec_data = {rec_fields[59:20], SOURCE, rec_fields[19:0]};

endmodule
