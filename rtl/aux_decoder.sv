// AUX channel decoder

module aux_decoder (
  input  logic        clk,
  input  logic        reset,
  input  logic        line,
  input  logic        invert,
  input  logic [11:0] reply_timeout,
  output logic        event_pulse,
  output logic        busy,
  output logic        record_valid,
  output logic [7:0]  record_code,
  output logic [11:0] record_data
);

  // Half bits of 18 to 63 samples cover unit intervals of 0.36 to 1.26 us at 100 MHz. With
  // 18 a run of two bit periods, as in the sync and stop patterns, stays above 63 at every rate.
  localparam logic [8:0] HALF_MIN = 9'd18;
  localparam logic [8:0] HALF_MAX = 9'd63;
  localparam logic [3:0] PREAMBLE_RUNS = 4'd14;
  localparam logic [7:0] REQUEST_CODE = 8'h20;
  localparam logic [7:0] REPLY_CODE = 8'h21;
  localparam logic [7:0] ERROR_CODE = 8'h2E;

  typedef enum logic [1:0] {
    HUNT,
    SYNC,
    DATA,
    STOP
  } state_t;

  state_t      state;
  logic        line_synced;
  logic        level;
  logic        level_last;
  logic        edge_seen;
  logic        falling;
  logic [8:0]  elapsed;
  logic [8:0]  since_mid;
  logic        boundary;

  logic [7:0]  estimate;
  logic [5:0]  estimate_whole;
  logic [3:0]  runs;
  logic        run_in_range;
  logic        run_close;
  logic signed [9:0] run_difference;
  logic signed [9:0] estimate_step;
  logic [1:0]  step_unused;
  logic [8:0]  run_distance;
  logic [8:0]  long_min;
  logic [8:0]  long_max;

  logic [5:0]  half_bit;
  logic [8:0]  limit_half;
  logic [8:0]  limit_1p5;
  logic [8:0]  limit_2p5;
  logic [8:0]  limit_3p5;
  logic [8:0]  limit_4p5;
  logic [8:0]  limit_5p5;

  logic        boundary_seen;
  logic [6:0]  shift;
  logic [2:0]  bit_count;
  logic [1:0]  byte_count;
  logic        byte_pending;
  logic        pending_first;
  logic [7:0]  pending_byte;
  logic        is_request;
  logic        expect_reply;
  logic [6:0]  prescale;
  logic [11:0] gap_us;
  logic [11:0] series_start_us;
  logic [1:0]  error_step;

  logic        mid_bit;
  logic        missing;
  logic        fault;
  logic        byte_done;

  // Sample the line on aux_clk and find its transitions
  ltm_sync #(
    .WIDTH (1)
  ) u_line_sync (
    .clk      (clk),
    .data_in  (line),
    .data_out (line_synced)
  );

  assign level = line_synced ^ invert;

  always_ff @(posedge clk) begin
    if (reset) begin
      level_last <= 1'b0;
      elapsed <= '0;
      since_mid <= '0;
    end else begin
      level_last <= level;
      if (edge_seen) begin
        elapsed <= 9'd1;
      end else if (elapsed != 9'h1FF) begin
        elapsed <= elapsed + 9'd1;
      end
      if (edge_seen && !boundary) begin
        since_mid <= 9'd1;
      end else if (since_mid != 9'h1FF) begin
        since_mid <= since_mid + 9'd1;
      end
    end
  end

  assign edge_seen = level != level_last;
  assign falling = level_last && !level;

  // Measure the half-bit period over the preamble runs
  assign estimate_whole = estimate[7:2];
  assign run_in_range = elapsed >= HALF_MIN && elapsed <= HALF_MAX;
  assign run_difference = $signed({1'b0, elapsed}) - $signed({4'd0, estimate_whole});
  assign run_distance = run_difference[9] ? 9'(-run_difference) : run_difference[8:0];
  assign run_close = run_distance <= 9'(estimate_whole[5:2]);
  assign long_min = 9'(estimate_whole) * 9'd3 + 9'(estimate_whole[5:1]);
  assign long_max = 9'(estimate_whole) * 9'd6;
  assign estimate_step = ($signed({2'b00, elapsed[5:0], 2'b00}) - $signed({2'b00, estimate})) >>> 2;
  assign step_unused = estimate_step[9:8];

  // Place the windows from the measured half bit
  assign limit_half = 9'(half_bit[5:1]);
  assign limit_1p5 = 9'(half_bit) + limit_half;
  assign limit_2p5 = 9'(half_bit) * 9'd2 + limit_half;
  assign limit_3p5 = 9'(half_bit) * 9'd3 + limit_half;
  assign limit_4p5 = 9'(half_bit) * 9'd4 + limit_half;
  assign limit_5p5 = 9'(half_bit) * 9'd5 + limit_half;

  // Classify the transition, or its absence, against the last mid-bit transition.
  // A boundary transition does not move the windows, so a byte is always
  // finished within 2.5 half bits of its last mid-bit transition.
  always_comb begin
    mid_bit = 1'b0;
    boundary = 1'b0;
    missing = 1'b0;
    fault = 1'b0;
    case (state)
      SYNC: begin
        if (edge_seen) begin
          boundary = since_mid < limit_4p5;
          mid_bit = !boundary;
          fault = since_mid < limit_3p5 || (boundary && boundary_seen);
        end else begin
          fault = since_mid > limit_5p5;
        end
      end
      DATA: begin
        if (edge_seen) begin
          boundary = since_mid < limit_1p5;
          mid_bit = !boundary;
          fault = since_mid < limit_half || (boundary && boundary_seen);
        end else begin
          // Take a quiet bit period after a byte as its end only while the line is high, as at
          // the start of a stop pattern
          missing = since_mid > limit_2p5;
          fault = missing && !(bit_count == 3'd0 && byte_pending && level);
        end
      end
      STOP: begin
        if (edge_seen) begin
          fault = since_mid < limit_4p5;
        end else begin
          fault = since_mid > limit_5p5;
        end
      end
      default: begin
      end
    endcase
  end

  // A byte is complete at the mid-bit transition of its last bit
  assign byte_done = mid_bit && !fault && bit_count == 3'd7;

  // Hold busy from a line event until one cycle after its record, so that it falls only
  // after the record is in the crossing FIFO. It rises with the event pulse, one aux_clk
  // period ahead of the event toggle that gives the record its stamp.
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= fault || byte_done || byte_pending || error_step != 2'd0 || record_valid;
    end
  end

  // Track the transaction
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= HUNT;
      estimate <= '0;
      runs <= '0;
      half_bit <= '0;
      boundary_seen <= 1'b0;
      bit_count <= '0;
      byte_count <= '0;
      byte_pending <= 1'b0;
      is_request <= 1'b1;
      expect_reply <= 1'b0;
      series_start_us <= '0;
      event_pulse <= 1'b0;
      record_valid <= 1'b0;
      error_step <= '0;
    end else begin
      event_pulse <= 1'b0;
      record_valid <= 1'b0;

      // Finish an error: its event one cycle after any byte it ends, its record one cycle after that
      if (error_step == 2'd2) begin
        event_pulse <= 1'b1;
        error_step <= 2'd1;
      end else if (error_step == 2'd1) begin
        record_valid <= 1'b1;
        record_code <= ERROR_CODE;
        record_data <= '0;
        error_step <= 2'd0;
      end

      case (state)
        HUNT: begin
          if (edge_seen) begin
            if (runs >= PREAMBLE_RUNS && elapsed >= long_min && elapsed <= long_max) begin
              state <= SYNC;
              half_bit <= estimate_whole;
              boundary_seen <= 1'b0;
              bit_count <= '0;
              byte_count <= '0;
              is_request <= !(expect_reply && series_start_us <= reply_timeout);
            end else if (run_in_range && (runs == 4'd0 || !run_close)) begin
              estimate <= {elapsed[5:0], 2'b00};
              runs <= 4'd1;
              series_start_us <= gap_us;
            end else if (run_in_range) begin
              estimate <= estimate + estimate_step[7:0];
              if (runs != 4'hF) begin
                runs <= runs + 4'd1;
              end
            end else begin
              runs <= '0;
            end
          end
        end
        default: begin
          if (fault) begin
            if (byte_pending) begin
              record_valid <= 1'b1;
              record_code <= is_request ? REQUEST_CODE : REPLY_CODE;
              record_data <= {pending_first, 3'b000, pending_byte};
              error_step <= 2'd2;
            end else begin
              event_pulse <= 1'b1;
              error_step <= 2'd1;
            end
            byte_pending <= 1'b0;
            expect_reply <= is_request;
            runs <= '0;
            state <= HUNT;
          end else if (state == STOP) begin
            if (edge_seen) begin
              expect_reply <= is_request;
              runs <= '0;
              state <= HUNT;
            end
          end else if (missing) begin
            record_valid <= 1'b1;
            record_code <= is_request ? REQUEST_CODE : REPLY_CODE;
            record_data <= {pending_first, 3'b100, pending_byte};
            byte_pending <= 1'b0;
            state <= STOP;
          end else if (edge_seen) begin
            boundary_seen <= boundary;
            if (mid_bit) begin
              state <= DATA;
              shift <= {shift[5:0], falling};
              bit_count <= bit_count + 3'd1;
              if (bit_count == 3'd0 && byte_pending) begin
                record_valid <= 1'b1;
                record_code <= is_request ? REQUEST_CODE : REPLY_CODE;
                record_data <= {pending_first, 3'b000, pending_byte};
                byte_pending <= 1'b0;
              end
              if (bit_count == 3'd7) begin
                event_pulse <= 1'b1;
                byte_pending <= 1'b1;
                pending_first <= byte_count == 2'd0;
                pending_byte <= {shift, falling};
                if (byte_count != 2'd3) begin
                  byte_count <= byte_count + 2'd1;
                end
              end
            end
          end
        end
      endcase
    end
  end

  // Time the gap after a transaction in microseconds
  always_ff @(posedge clk) begin
    if (reset || state != HUNT) begin
      prescale <= '0;
      gap_us <= '0;
    end else if (prescale == 7'd99) begin
      prescale <= '0;
      if (gap_us != 12'hFFF) begin
        gap_us <= gap_us + 12'd1;
      end
    end else begin
      prescale <= prescale + 7'd1;
    end
  end

endmodule
