// Additive descrambler with a key stream one block ahead

module lane_descrambler (
  input  logic         clk,
  input  logic         reset,
  input  logic         block_valid,
  input  logic [131:0] block,
  input  logic         locked,
  input  logic         lock_acquired,
  input  logic [3:0]   data_header,
  input  logic [3:0]   control_header,
  input  logic [22:0]  poly,
  input  logic [22:0]  seed,
  input  logic [7:0]   reset_code,
  input  logic         enable,
  input  logic         poly_written,
  output logic         payload_valid,
  output logic [127:0] payload
);

  // The key is produced 32 bits per cycle. A 32-step advance of the
  // 23-bit register outputs its 23 state bits, then nine bits that are
  // dot products with the extra rows, and leaves the state given by the
  // advance matrix. Key bit k of a seed load is the dot product of the
  // seed with row k, the coefficients of x^k modulo the taps, so rows 23
  // to 54 give the nine extra rows and the advance matrix. The engine
  // builds them eight rows a cycle into a set of its own, which a seed
  // load installs, so that the running key keeps its taps until then.
  logic [22:0][22:0] advance;
  logic [8:0][22:0]  extra;
  logic [31:0][22:0] build_rows;
  logic [7:0][22:0]  next_rows;
  logic         engine_start;
  logic         engine_busy;
  logic [1:0]   engine_step;
  logic         install;
  logic         install_waiting;

  logic [22:0]  state;
  logic [22:0]  state_next;
  logic [31:0]  chunk;
  logic [127:0] key;
  logic [1:0]   chunk_index;
  logic         generating;
  logic [4:0]   owed;
  logic [4:0]   owed_next;

  logic [127:0] block_payload;
  logic         is_data;
  logic         is_control;
  logic         consume;
  logic         code_reload;
  logic         reload_pending;
  logic         seed_load;
  logic         restart;
  logic         key_step;

  assign block_payload = block[131:4];
  assign is_data = block[3:0] == data_header;
  assign is_control = block[3:0] == control_header;

  // Multiply by x modulo the taps, eight times
  function automatic logic [7:0][22:0] eight_rows(input logic [22:0] first, input logic [22:0] taps);
    logic [7:0][22:0] rows;
    rows[0] = first;
    for (int i = 1; i < 8; i++) begin
      rows[i] = {rows[i - 1][21:0], 1'b0} ^ (rows[i - 1][22] ? taps : 23'd0);
    end
    return rows;
  endfunction

  // Eight rows on from the last one built, or rows 23 to 30 at the start
  always_comb begin
    if (engine_start) begin
      next_rows = eight_rows(poly, poly);
    end else begin
      next_rows = eight_rows({build_rows[31][21:0], 1'b0} ^ (build_rows[31][22] ? poly : 23'd0), poly);
    end
  end

  // Run the engine for three cycles after the start cycle
  assign engine_start = reset || poly_written;

  always_ff @(posedge clk) begin
    if (engine_start) begin
      engine_busy <= 1'b1;
      engine_step <= '0;
    end else if (engine_busy) begin
      engine_step <= engine_step + 2'd1;
      if (engine_step == 2'd2) begin
        engine_busy <= 1'b0;
      end
    end
  end

  // Shift the rows in, eight a cycle, so that rows 23 to 54 end in place
  always_ff @(posedge clk) begin
    if (engine_start || engine_busy) begin
      for (int i = 0; i < 24; i++) begin
        build_rows[i] <= build_rows[i + 8];
      end
      for (int i = 0; i < 8; i++) begin
        build_rows[24 + i] <= next_rows[i];
      end
    end
  end

  // Install the built set at a seed load, or once the engine is done
  // when the seed load came while it was building. After reset the
  // install waits for the engine as well.
  assign seed_load = lock_acquired || reload_pending;
  assign install = (seed_load || install_waiting) && !engine_busy && !engine_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      install_waiting <= 1'b1;
    end else if (install) begin
      install_waiting <= 1'b0;
    end else if (seed_load) begin
      install_waiting <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (install) begin
      advance <= build_rows[31:9];
      extra <= build_rows[8:0];
    end
  end

  // Produce 32 key bits and the state 32 steps on
  always_comb begin
    chunk[22:0] = state;
    for (int i = 0; i < 9; i++) begin
      chunk[23 + i] = ^(extra[i] & state);
    end
    for (int i = 0; i < 23; i++) begin
      state_next[i] = ^(advance[i] & state);
    end
  end

  // A data block in lock takes the key and a seed load restarts it. Key
  // steps wait until the tables for the seed load are installed.
  assign consume = block_valid && locked && is_data;
  assign code_reload = block_valid && locked && is_control && block_payload[7:0] == reset_code;
  assign restart = seed_load || consume;
  assign key_step = generating && !install_waiting && !restart;

  // A block that takes the key before it is filled still uses up its 128
  // bits, so its missing chunks are owed. Owed steps advance the state
  // without filling the key, which keeps later blocks in the sequence.
  always_comb begin
    owed_next = owed;
    if (consume && generating) begin
      owed_next = (owed > 5'd27) ? 5'd31 : owed + 5'd4 - 5'(chunk_index);
    end else if (key_step && owed != 5'd0) begin
      owed_next = owed - 5'd1;
    end
  end

  // Fill the key one chunk per cycle after each take or seed load
  always_ff @(posedge clk) begin
    if (reset) begin
      generating <= 1'b0;
      chunk_index <= '0;
      owed <= '0;
      reload_pending <= 1'b0;
      state <= '0;
    end else begin
      reload_pending <= code_reload;
      if (seed_load) begin
        state <= seed;
        chunk_index <= '0;
        owed <= '0;
        generating <= 1'b1;
      end else begin
        owed <= owed_next;
        if (consume) begin
          chunk_index <= '0;
          generating <= 1'b1;
        end else if (key_step) begin
          state <= state_next;
          if (owed == 5'd0) begin
            chunk_index <= chunk_index + 2'd1;
            if (chunk_index == 2'd3) begin
              generating <= 1'b0;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (key_step && owed == 5'd0) begin
      case (chunk_index)
        2'd0: key[31:0] <= chunk;
        2'd1: key[63:32] <= chunk;
        2'd2: key[95:64] <= chunk;
        default: key[127:96] <= chunk;
      endcase
    end
  end

  // Descramble data blocks received in lock
  always_ff @(posedge clk) begin
    if (reset) begin
      payload_valid <= 1'b0;
    end else begin
      payload_valid <= block_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (block_valid) begin
      if (consume && enable) begin
        payload <= block_payload ^ key;
      end else begin
        payload <= block_payload;
      end
    end
  end

endmodule
