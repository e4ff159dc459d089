// DPCD correlator

module dpcd_correlator (
  input  logic                  clk,
  input  logic                  reset,

  input  logic [1:0]            arrival_valid,
  input  logic [1:0]            arrival_lost,
  input  logic [1:0][7:0]       arrival_code,
  input  logic [1:0][11:0]      arrival_data,
  input  logic [1:0]            event_seen,
  input  logic [7:0][7:0]       lane_status,

  input  logic [3:0]            write_cmd,
  input  logic [3:0]            read_cmd,
  input  logic [2:0]            lock_bit,
  input  logic [19:0]           tps_addr,
  input  logic [19:0]           status_addr,
  input  logic [23:0]           class_map,
  input  logic [15:0]           window,
  input  logic                  ts_busy,
  input  logic [39:0]           count,
  input  logic                  clear_drops,
  output logic [31:0]           drops,

  output logic                  rec_valid,
  output logic [63:0]           rec_data,
  output logic                  rec_idle,
  input  logic                  rec_ready
);

  localparam logic [3:0] SOURCE = 4'd10;
  localparam logic [7:0] REQUEST_CODE = 8'h20;
  localparam logic [7:0] REPLY_CODE = 8'h21;
  localparam logic [7:0] WRITE_SEEN_CODE = 8'h40;
  localparam logic [7:0] CLASS_CODE = 8'h41;
  localparam logic [7:0] LOCK_CODE = 8'h42;
  localparam logic [7:0] LOSS_CODE = 8'h0F;
  localparam int QUEUE_DEPTH = 2;

  // The output codes 0x0F, 0x40, 0x41 and 0x42 differ only in bits 0, 1, 3
  // and 6, and bit 2 equals bit 3
  function automatic logic [3:0] code_bits(input logic [7:0] code);
    return {code[6], code[3], code[1], code[0]};
  endfunction

  function automatic logic [7:0] code_from_bits(input logic [3:0] bits);
    return {1'b0, bits[3], 2'b00, bits[2], bits[2], bits[1], bits[0]};
  endfunction

  logic [55:0]            rec_fields;
  logic [7:0][7:0]        status_seen;
  logic [25:0]            window_product;
  logic [22:0]            window_eighths;
  logic [25:0]            window_cycles;
  logic                   lock_bit_unused;
  logic [23:0]            class_table;

  logic [1:0]             in_transaction;
  logic [1:0][2:0]        byte_index;
  logic [1:0][3:0]        command;
  logic [1:0][19:0]       address;
  logic [1:0][7:0]        pattern_value;
  logic [1:0]             status_armed;
  logic [1:0][7:0]        status_low;
  logic [1:0][7:0]        status_high;
  logic [1:0][3:0]        lock_snapshot;
  logic [1:0]             compare_pending;
  logic [1:0][2:0]        compare_class;
  logic [1:0][25:0]       compare_wait;
  // Pending records: even index from AUX bytes, odd index from the timed compare
  logic [3:0]             pending;
  logic [3:0][19:0]       pending_record;
  logic [1:0][7:0]        pending_value;
  logic [1:0][6:0]        pending_class;
  logic [1:0]             pending_lock;
  logic [3:0]             generate_record;
  logic [3:0][19:0]       generated;

  logic [QUEUE_DEPTH-1:0][50:0] queue;
  logic [59:0]            queue_head;
  logic                   queue_in;
  logic                   queue_out;
  logic [1:0]             queue_count;
  logic [3:0]             take;
  logic                   push;
  logic [19:0]            push_record;
  logic [3:0]             lost;
  logic [2:0]             lost_now;
  logic [2:0]             lost_pending;
  logic [12:0]            lost_sum;
  logic [11:0]            lost_count;
  logic                   prefix_done;
  logic                   clear_drops_seen;
  logic [32:0]            drops_sum;
  logic                   load;
  logic                   emit_loss;
  logic                   pop;
  logic                   local_reset;

  // Register the reset next to the logic it resets, to keep its fanout local
  always_ff @(posedge clk) begin
    local_reset <= reset;
  end

  // Register the lane status that comes along the spine
  always_ff @(posedge clk) begin
    status_seen <= lane_status;
  end

  // Convert the window from microseconds to cycles. The count is a multiple of
  // eight, so its three low bits are not registered.
  assign window_product = {window, 10'd0} - {6'd0, window, 4'd0} - {7'd0, window, 3'd0};

  always_ff @(posedge clk) begin
    window_eighths <= window_product[25:3];
  end

  assign window_cycles = {window_eighths, 3'd0};

  assign class_table = class_map;

  // A lane's nibble has four bits, so the top bit of the lock bit number is not used
  assign lock_bit_unused = lock_bit[2];

  // Parse each link's transactions. A byte is accepted only in a transaction whose
  // first byte was accepted and that has lost no record since, and a transaction is
  // acted on at its last byte, once it is known to be complete.
  for (genvar l = 0; l < 2; l++) begin : g_link
    logic [7:0]  value;
    logic        first;
    logic        last;
    logic [2:0]  index;
    logic        request;
    logic        reply;
    logic        accept;
    logic        pattern_write;
    logic [7:0]  pattern;
    logic [3:0]  reported;
    logic [3:0]  lock_differs;
    logic [3:0]  class_differs;
    logic [2:0]  expected;
    logic [3:0]  lock_now;

    assign value = arrival_data[l][7:0];
    assign first = arrival_data[l][11];
    assign last = arrival_data[l][10];
    assign index = first ? 3'd0 : byte_index[l];
    assign request = arrival_code[l] == REQUEST_CODE;
    assign reply = arrival_code[l] == REPLY_CODE;
    assign accept = arrival_valid[l] && (request || reply) && (first || (in_transaction[l] && !arrival_lost[l]));

    // The first data byte of a write is byte 4, which may be the byte that arrives now
    assign pattern = (index == 3'd4) ? value : pattern_value[l];
    assign pattern_write = accept && request && last && index >= 3'd4 && command[l] == write_cmd &&
                           address[l] == tps_addr;
    assign expected = class_table[3 * pattern[2:0] +: 3];

    // Compare the reported lock bits with the lock seen at the last byte's line event.
    // The second status byte may be the byte that arrives now.
    for (genvar k = 0; k < 4; k++) begin : g_lane
      logic [7:0] status_byte;
      assign status_byte = (k < 2) ? status_low[l] : ((index == 3'd2) ? value : status_high[l]);
      assign reported[k] = status_byte[4 * (k % 2) + 32'(lock_bit[1:0])];
      assign lock_differs[k] = reported[k] != lock_snapshot[l][k];
      logic [3:0] lane;
      assign lane = status_seen[4 * l + k][3:0];
      assign lock_now[k] = lane[0];
      assign class_differs[k] = lane[3:1] != compare_class[l];
    end

    always_ff @(posedge clk) begin
      if (event_seen[l]) begin
        lock_snapshot[l] <= lock_now;
      end
    end

    // Close the transaction on a loss or an error record, then accept the byte
    always_ff @(posedge clk) begin
      if (local_reset) begin
        in_transaction[l] <= 1'b0;
        byte_index[l] <= '0;
        status_armed[l] <= 1'b0;
      end else begin
        if (arrival_lost[l] || (arrival_valid[l] && !request && !reply)) begin
          in_transaction[l] <= 1'b0;
          status_armed[l] <= 1'b0;
        end
        if (accept) begin
          in_transaction[l] <= !last;
          if (index != 3'd7) begin
            byte_index[l] <= index + 3'd1;
          end
          if (request) begin
            case (index)
              3'd0: begin
                command[l] <= value[7:4];
                address[l][19:16] <= value[3:0];
              end
              3'd1: address[l][15:8] <= value;
              3'd2: address[l][7:0] <= value;
              3'd4: pattern_value[l] <= value;
              default: begin
              end
            endcase
            status_armed[l] <= last && index >= 3'd3 && command[l] == read_cmd && address[l] == status_addr;
          end else begin
            if (index == 3'd1) begin
              status_low[l] <= value;
            end
            if (index == 3'd2) begin
              status_high[l] <= value;
            end
            if (last) begin
              status_armed[l] <= 1'b0;
            end
          end
        end
      end
    end

    // Report a complete training pattern write and time its class comparison. A
    // timestamp start stops the records but not the comparison.
    assign generate_record[2 * l] = accept && last && !ts_busy &&
                                    (pattern_write || (reply && index >= 3'd2 && status_armed[l] && |lock_differs));
    assign generated[2 * l] = request ? {WRITE_SEEN_CODE, 1'(l), 3'd0, pattern}
                                      : {LOCK_CODE, 1'(l), 3'd0, lock_differs, lock_snapshot[l]};

    always_ff @(posedge clk) begin
      if (local_reset) begin
        compare_pending[l] <= 1'b0;
      end else if (pattern_write) begin
        compare_pending[l] <= 1'b1;
        compare_class[l] <= expected;
        compare_wait[l] <= (window_cycles == 26'd0) ? 26'd0 : window_cycles - 26'd1;
      end else if (compare_pending[l]) begin
        if (compare_wait[l] == 26'd0) begin
          compare_pending[l] <= 1'b0;
        end else begin
          compare_wait[l] <= compare_wait[l] - 26'd1;
        end
      end
    end

    assign generate_record[2 * l + 1] = compare_pending[l] && compare_wait[l] == 26'd0 && !ts_busy && |class_differs;
    assign generated[2 * l + 1] = {CLASS_CODE, 1'(l), 3'd0, class_differs, 1'b0, compare_class[l]};
  end

  // Hold generated records until the queue takes them; a record that finds its
  // holding register still full is lost
  always_comb begin
    take = '0;
    for (int p = 3; p >= 0; p--) begin
      if (pending[p]) begin
        take = 4'b0001 << p;
      end
    end
  end

  assign push = |pending && queue_count != 2'(QUEUE_DEPTH);

  always_comb begin
    push_record = '0;
    for (int p = 0; p < 4; p++) begin
      push_record = push_record | (pending_record[p] & {20{take[p]}});
    end
  end

  // A record whose holding register is still full is lost
  for (genvar p = 0; p < 4; p++) begin : g_lost
    assign lost[p] = generate_record[p] && pending[p] && !(push && take[p]);
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      pending <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (generate_record[p] && !lost[p]) begin
          pending[p] <= 1'b1;
        end else if (push && take[p]) begin
          pending[p] <= 1'b0;
        end
      end
    end
  end

  // Each holding register keeps only the bits that vary. The code, the link
  // bit and the three zero bits above the low byte are fixed by its place,
  // apart from the lock flag of the even places (code 0x42 against 0x40).
  // Bit 3 of a class record is zero too.
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (generate_record[2 * l] && !lost[2 * l]) begin
        pending_lock[l] <= generated[2 * l][13];
        pending_value[l] <= generated[2 * l][7:0];
      end
      if (generate_record[2 * l + 1] && !lost[2 * l + 1]) begin
        pending_class[l] <= {generated[2 * l + 1][7:4], generated[2 * l + 1][2:0]};
      end
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_pending
    assign pending_record[2 * l] = {pending_lock[l] ? LOCK_CODE : WRITE_SEEN_CODE, 1'(l), 3'd0, pending_value[l]};
    assign pending_record[2 * l + 1] = {CLASS_CODE, 1'(l), 3'd0, pending_class[l][6:3], 1'b0, pending_class[l][2:0]};
  end

  // Stamp each record as it enters the queue, so the queue stays in order. A loss
  // record with the head's stamp goes out ahead of the head, and the head always
  // follows it, so losses that go on meanwhile cannot hold the head back.
  assign load = rec_ready || !rec_valid;
  assign emit_loss = load && queue_count != 2'd0 && lost_count != 12'd0 && !prefix_done;
  assign pop = load && queue_count != 2'd0 && !emit_loss;

  // Every code in the queue is 0x40, 0x41 or 0x42, and bits 8 to 10 of every
  // record are zero, so an entry keeps only the stamp, the two low code bits,
  // the link bit and the low byte
  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (push && queue_in == 1'(e)) begin
        queue[e] <= {count, push_record[13:11], push_record[7:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      queue_in <= '0;
      queue_out <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_in <= !queue_in;
      end
      if (pop) begin
        queue_out <= !queue_out;
      end
      if (push && !pop) begin
        queue_count <= queue_count + 2'd1;
      end else if (pop && !push) begin
        queue_count <= queue_count - 2'd1;
      end
    end
  end

  // Send the records to the west merge node
  always_ff @(posedge clk) begin
    if (local_reset) begin
      rec_valid <= 1'b0;
      rec_idle <= 1'b0;
    end else begin
      if (load) begin
        rec_valid <= queue_count != 2'd0;
      end
      rec_idle <= pending == 4'd0 && generate_record == 4'd0 && queue_count == 2'd0 && !(rec_valid && !rec_ready);
    end
  end

  assign queue_head = {queue[queue_out][50:11], 6'b010000, queue[queue_out][10:8], 3'd0, queue[queue_out][7:0]};

  // The source field and the fixed code bits are constants, so only the other
  // bits are registered
  always_ff @(posedge clk) begin
    if (emit_loss) begin
      rec_fields <= {queue_head[59:20], code_bits(LOSS_CODE), lost_count};
    end else if (pop) begin
      rec_fields <= {queue_head[59:20], code_bits(queue_head[19:12]), queue_head[11:0]};
    end
  end

  assign rec_data = {rec_fields[55:16], SOURCE, code_from_bits(rec_fields[15:12]), rec_fields[11:0]};

  // Count the lost records for the loss record and for CORR_DROPS. The losses of a
  // cycle are added one cycle later, to keep the adders off the compare path.
  assign lost_now = 3'(lost[0]) + 3'(lost[1]) + 3'(lost[2]) + 3'(lost[3]);
  assign lost_sum = (emit_loss ? 13'd0 : {1'b0, lost_count}) + 13'(lost_pending);
  assign drops_sum = {1'b0, drops} + 33'(lost_pending);

  always_ff @(posedge clk) begin
    if (local_reset) begin
      lost_pending <= '0;
    end else begin
      lost_pending <= lost_now;
    end
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      lost_count <= '0;
      prefix_done <= 1'b0;
      clear_drops_seen <= 1'b0;
    end else begin
      lost_count <= lost_sum[12] ? 12'hFFF : lost_sum[11:0];
      if (emit_loss) begin
        prefix_done <= 1'b1;
      end else if (pop) begin
        prefix_done <= 1'b0;
      end
      clear_drops_seen <= clear_drops;
    end
  end

  always_ff @(posedge clk) begin
    if (local_reset || clear_drops_seen) begin
      drops <= '0;
    end else begin
      drops <= drops_sum[32] ? 32'hFFFFFFFF : drops_sum[31:0];
    end
  end

endmodule
