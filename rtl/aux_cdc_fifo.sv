// AUX record crossing into core_clk

module aux_cdc_fifo #(
  parameter logic [3:0] SOURCE = 4'd8
) (
  input  logic        aux_clk,
  input  logic        aux_reset,
  input  logic        aux_core_reset,
  input  logic        event_pulse,
  input  logic        line_busy,
  input  logic        record_valid,
  input  logic [7:0]  record_code,
  input  logic [11:0] record_data,

  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        core_aux_reset,
  input  logic        ts_busy,
  input  logic        ts_clear,
  input  logic [39:0] event_count,
  input  logic        clear_drops,
  output logic [31:0] drops,
  output logic        event_seen,
  output logic        arrival_valid,
  output logic        arrival_lost,
  output logic [7:0]  arrival_code,
  output logic [11:0] arrival_data,

  output logic        rec_valid,
  output logic [63:0] rec_data,
  output logic        rec_idle,
  input  logic        rec_ready
);

  localparam logic [7:0] LOSS_CODE = 8'h0F;
  localparam logic [7:0] REQUEST_CODE = 8'h20;
  localparam logic [7:0] REPLY_CODE = 8'h21;
  localparam logic [7:0] ERROR_CODE = 8'h2E;

  typedef enum logic [1:0] {
    NORMAL,
    TRACK,
    DRAIN,
    HOLD
  } mode_t;

  // Entry: has record, loss count, kind (request, reply, error), data
  logic [54:0]       rec_fields;
  logic [7:0][26:0]  memory;
  logic [1:0]        record_kind;

  logic              write_reset;
  logic              read_reset;
  logic [2:0]        write_pointer;
  logic [3:0]        write_next;
  logic [3:0]        write_gray;
  logic [3:0]        read_gray_synced;
  logic              full;
  logic              write_record;
  logic              write_loss;
  logic [11:0]       pending_loss;
  logic              event_toggle;

  mode_t             mode;
  logic [1:0]        track_count;
  logic [3:0]        write_gray_synced;
  logic [3:0]        write_visible;
  logic [3:0]        arrive_pointer;
  logic [3:0]        read_pointer;
  logic [2:0]        read_gray;
  logic [3:0]        read_gray_next;
  logic              event_synced;
  logic              busy_synced;
  logic              event_last;
  logic [39:0]       event_stamp;
  logic [7:0][39:0]  slot_stamp;
  logic [7:0]        slot_keep;

  logic              arrival_error;
  logic              arrival_reply;
  logic              arrive;
  logic [26:0]       arrive_entry;
  logic              arrive_keep;
  logic [12:0]       arrive_lost;
  logic              unread;
  logic              head_loaded;
  logic [26:0]       head_entry;
  logic [7:0]        head_code;
  logic              head_keep;
  logic [39:0]       head_stamp;
  logic [12:0]       head_total;
  logic [11:0]       total_loss;
  logic              prefix_done;
  logic [11:0]       carried_loss;
  logic              load;
  logic              emit_loss;
  logic              emit_record;
  logic              skip;
  logic              drain_step;
  logic [3:0]        read_pointer_next;
  logic [3:0]        arrive_pointer_next;
  logic              rec_valid_next;
  logic [12:0]       drop_step;
  logic [12:0]       drop_pending;
  logic [32:0]       drop_sum;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    logic [3:0] value;
    value[3] = gray[3];
    for (int b = 2; b >= 0; b--) begin
      value[b] = value[b + 1] ^ gray[b];
    end
    return value;
  endfunction

  function automatic logic [7:0] code_of(input logic [1:0] kind);
    return (kind == 2'd2) ? ERROR_CODE : ((kind == 2'd1) ? REPLY_CODE : REQUEST_CODE);
  endfunction

  // The record codes 0x0F, 0x20, 0x21 and 0x2E differ only in bits 0, 1 and 5,
  // and bits 2 and 3 equal bit 1
  function automatic logic [2:0] code_bits(input logic [7:0] code);
    return {code[5], code[1], code[0]};
  endfunction

  function automatic logic [7:0] code_from_bits(input logic [2:0] bits);
    return {2'b00, bits[2], 1'b0, {3{bits[1]}}, bits[0]};
  endfunction

  function automatic logic [11:0] saturate(input logic [12:0] value);
    return value[12] ? 12'hFFF : value[11:0];
  endfunction

  // Register the core reset next to the read side, to keep its fanout local
  always_ff @(posedge core_clk) begin
    read_reset <= core_reset;
  end

  // Reset the write pointer while either side is in reset
  assign write_reset = aux_reset || aux_core_reset;

  // Bring the read pointer into aux_clk. Its top Gray bit is the top bit of the
  // binary pointer, so only the three bits below are kept in read_gray.
  ltm_sync #(
    .WIDTH (4)
  ) u_read_sync (
    .clk      (aux_clk),
    .data_in  ({read_pointer[3], read_gray}),
    .data_out (read_gray_synced)
  );

  assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};

  // Write a record, or a loss entry as soon as there is room after a drop
  assign write_record = record_valid && !full && !write_reset;
  assign write_loss = !record_valid && pending_loss != 12'd0 && !full && !write_reset;

  // Count writes in write_gray and the three low bits of the binary count. The
  // top bit of the binary count is the top Gray bit, so it is not kept twice.
  assign write_next = {write_gray[3], write_pointer} + 4'd1;

  always_ff @(posedge aux_clk) begin
    if (write_reset) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_record || write_loss) begin
      write_pointer <= write_next[2:0];
      write_gray <= to_gray(write_next);
    end
  end

  // Keep only the kind of the record, its code is one of three
  assign record_kind = (record_code == ERROR_CODE) ? 2'd2 : ((record_code == REPLY_CODE) ? 2'd1 : 2'd0);

  always_ff @(posedge aux_clk) begin
    for (int e = 0; e < 8; e++) begin
      if ((write_record || write_loss) && write_pointer[2:0] == 3'(e)) begin
        memory[e] <= {write_record, pending_loss, record_kind, record_data};
      end
    end
  end

  // Count records dropped while the FIFO is full or the core side is in reset.
  // Only a joint reset clears the count, so losses from a reset of one side are reported.
  always_ff @(posedge aux_clk) begin
    if (aux_reset && aux_core_reset) begin
      pending_loss <= '0;
    end else if (record_valid && !write_record) begin
      pending_loss <= saturate({1'b0, pending_loss} + 13'd1);
    end else if (write_record || write_loss) begin
      pending_loss <= '0;
    end
  end

  // Toggle on each line event for stamping in the core domain
  always_ff @(posedge aux_clk) begin
    if (aux_reset) begin
      event_toggle <= 1'b0;
    end else if (event_pulse) begin
      event_toggle <= !event_toggle;
    end
  end

  // Bring the decoder's busy level, the event toggle and the write pointer into core_clk
  ltm_sync #(
    .WIDTH (6)
  ) u_write_sync (
    .clk      (core_clk),
    .data_in  ({line_busy, event_toggle, write_gray}),
    .data_out ({busy_synced, event_synced, write_gray_synced})
  );

  assign write_visible = from_gray(write_gray_synced);

  // Stamp each line event as it is seen, zero after a timestamp start
  always_ff @(posedge core_clk) begin
    if (read_reset) begin
      event_last <= 1'b0;
      event_seen <= 1'b0;
      event_stamp <= '0;
    end else begin
      event_last <= event_synced;
      event_seen <= event_synced != event_last;
      if (ts_clear) begin
        event_stamp <= '0;
      end else if (event_synced != event_last) begin
        event_stamp <= event_count;
      end
    end
  end

  // Follow an AUX reset: keep counting arrivals until the last write is surely
  // visible, discard what is unread, then hold both pointers at zero
  always_ff @(posedge core_clk) begin
    if (read_reset) begin
      mode <= NORMAL;
      track_count <= '0;
    end else begin
      case (mode)
        NORMAL: begin
          if (core_aux_reset) begin
            mode <= TRACK;
            track_count <= '0;
          end
        end
        TRACK: begin
          track_count <= track_count + 2'd1;
          if (track_count == 2'd2) begin
            mode <= DRAIN;
          end
        end
        DRAIN: begin
          if (read_pointer_next == arrive_pointer_next && !drain_step) begin
            mode <= HOLD;
          end
        end
        default: begin
          if (!core_aux_reset) begin
            mode <= NORMAL;
          end
        end
      endcase
    end
  end

  // Take one arrival per cycle, stamp it with its line event, and drop it while a
  // timestamp start is busy or an AUX reset is being followed
  assign arrive = (mode == NORMAL || mode == TRACK) && write_visible != arrive_pointer;
  assign arrive_entry = memory[arrive_pointer[2:0]];
  assign arrive_keep = arrive_entry[26] && !ts_busy && mode == NORMAL;
  assign arrive_lost = {1'b0, arrive_entry[25:14]} + 13'(arrive_entry[26] && !arrive_keep);
  assign arrive_pointer_next = (mode == HOLD) ? 4'd0 : arrive_pointer + 4'(arrive);

  always_ff @(posedge core_clk) begin
    if (read_reset) begin
      arrive_pointer <= '0;
    end else begin
      arrive_pointer <= arrive_pointer_next;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < 8; e++) begin
      if (arrive && arrive_pointer[2:0] == 3'(e)) begin
        slot_stamp[e] <= event_stamp;
        slot_keep[e] <= arrive_keep;
      end
    end
  end

  // Tell the correlator of every loss, in order with the records it keeps: a count
  // carried by the entry, or the entry's own record not kept
  always_ff @(posedge core_clk) begin
    if (read_reset) begin
      arrival_valid <= 1'b0;
      arrival_lost <= 1'b0;
    end else begin
      arrival_valid <= arrive && arrive_keep;
      arrival_lost <= arrive && (arrive_entry[25:14] != 12'd0 || !arrive_keep);
    end
  end

  // Register only the two flags that set the arrival code apart
  always_ff @(posedge core_clk) begin
    arrival_error <= arrive_entry[13:12] == 2'd2;
    arrival_reply <= arrive_entry[13:12] == 2'd1;
    arrival_data <= arrive_entry[11:0];
  end

  assign arrival_code = {4'h2, {3{arrival_error}}, arrival_reply};

  // Load the oldest unread entry into the head registers, then deliver it in the
  // next cycle; a loss record with the entry's stamp goes first. Taking two cycles
  // for an entry keeps the memory read off the delivery logic.
  assign unread = read_pointer != arrive_pointer;

  always_ff @(posedge core_clk) begin
    if (read_reset) begin
      head_loaded <= 1'b0;
    end else if (skip || emit_record || drain_step || mode == HOLD) begin
      head_loaded <= 1'b0;
    end else if (unread && mode != TRACK) begin
      head_loaded <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!head_loaded) begin
      head_entry <= memory[read_pointer[2:0]];
      head_keep <= slot_keep[read_pointer[2:0]];
      head_stamp <= slot_stamp[read_pointer[2:0]];
    end
  end

  assign head_total = {1'b0, carried_loss} + (prefix_done ? 13'd0 : {1'b0, head_entry[25:14]});
  assign head_code = code_of(head_entry[13:12]);
  assign total_loss = saturate(head_total);
  assign load = rec_ready || !rec_valid;

  assign skip = mode == NORMAL && head_loaded && !head_keep;
  assign emit_loss = mode == NORMAL && head_loaded && head_keep && total_loss != 12'd0 && !prefix_done && load;
  assign emit_record = mode == NORMAL && head_loaded && head_keep && (total_loss == 12'd0 || prefix_done) && load;
  assign drain_step = mode == DRAIN && head_loaded;
  assign read_pointer_next = (mode == HOLD) ? 4'd0 : read_pointer + 4'(skip || emit_record || drain_step);
  assign read_gray_next = to_gray(read_pointer_next);

  always_ff @(posedge core_clk) begin
    if (read_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
      prefix_done <= 1'b0;
      carried_loss <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_gray_next[2:0];
      if (skip || drain_step) begin
        carried_loss <= saturate(head_total + 13'(head_entry[26]));
        prefix_done <= 1'b0;
      end else if (emit_loss) begin
        carried_loss <= '0;
        prefix_done <= 1'b1;
      end else if (emit_record) begin
        carried_loss <= '0;
        prefix_done <= 1'b0;
      end
    end
  end

  // Count the losses: at arrival, and for kept records discarded by an AUX reset.
  // The count is added one cycle later, off the read path.
  assign drop_step = (arrive ? arrive_lost : 13'd0) + 13'(drain_step && head_keep);
  assign drop_sum = {1'b0, drops} + 33'(drop_pending);

  always_ff @(posedge core_clk) begin
    if (read_reset) begin
      drop_pending <= '0;
    end else begin
      drop_pending <= drop_step;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_reset || clear_drops) begin
      drops <= '0;
    end else begin
      drops <= drop_sum[32] ? 32'hFFFFFFFF : drop_sum[31:0];
    end
  end

  // Drive the link to the west merge node. Idle is withheld while the decoder is busy,
  // because a byte whose line event has passed may not have reached the FIFO yet.
  assign rec_valid_next = emit_loss || emit_record || (rec_valid && !rec_ready);

  always_ff @(posedge core_clk) begin
    if (read_reset) begin
      rec_valid <= 1'b0;
      rec_idle <= 1'b0;
    end else begin
      rec_valid <= rec_valid_next;
      rec_idle <= !rec_valid_next && !busy_synced && (mode != NORMAL || read_pointer_next == arrive_pointer_next);
    end
  end

  // The source field and the fixed code bits are constants, so only the other
  // bits are registered
  always_ff @(posedge core_clk) begin
    if (emit_loss) begin
      rec_fields <= {head_stamp, code_bits(LOSS_CODE), total_loss};
    end else if (emit_record) begin
      rec_fields <= {head_stamp, code_bits(head_code), head_entry[11:0]};
    end
  end

  assign rec_data = {rec_fields[54:15], SOURCE, code_from_bits(rec_fields[14:12]), rec_fields[11:0]};

endmodule
