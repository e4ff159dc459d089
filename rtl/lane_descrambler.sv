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
  // advance matrix. The engine builds both from the taps in 32 cycles
  // after reset or a tap write, by running the register on vectors.
  // It builds into a set of its own, which a seed load installs, so
  // that the running key keeps its taps until the next seed load.
  logic [22:0][22:0] advance;
  logic [8:0][22:0]  extra;
  logic [22:0][22:0] build_advance;
  logic [8:0][22:0]  build_extra;
  logic [22:0]  feedback;
  logic         engine_start;
  logic         engine_busy;
  logic [4:0]   engine_step;
  logic         install;
  logic         install_waiting;

  logic [22:0]  state;
  logic [22:0]  state_next;
  logic [31:0]  chunk;
  logic [127:0] key;
  logic [1:0]   chunk_index;
  logic         generating;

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

  // Sum the rows that the taps select
  always_comb begin
    feedback = '0;
    for (int i = 0; i < 23; i++) begin
      if (poly[i]) begin
        feedback = feedback ^ build_advance[i];
      end
    end
  end

  // Run the engine for 32 steps. The first step is taken in the start
  // cycle, from the identity, whose feedback row is the taps themselves.
  // The install then fits in the 32nd cycle after the start, and key
  // steps held for it resume in the 33rd.
  assign engine_start = reset || poly_written;

  always_ff @(posedge clk) begin
    if (engine_start) begin
      engine_busy <= 1'b1;
      engine_step <= '0;
    end else if (engine_busy) begin
      engine_step <= engine_step + 5'd1;
      if (engine_step == 5'd30) begin
        engine_busy <= 1'b0;
      end
    end
  end

  // Step the register on vectors
  always_ff @(posedge clk) begin
    if (engine_start) begin
      for (int i = 0; i < 22; i++) begin
        build_advance[i] <= 23'd1 << (i + 1);
      end
      build_advance[22] <= poly;
      for (int i = 0; i < 8; i++) begin
        build_extra[i] <= build_extra[i + 1];
      end
      build_extra[8] <= poly;
    end else if (engine_busy) begin
      for (int i = 0; i < 22; i++) begin
        build_advance[i] <= build_advance[i + 1];
      end
      build_advance[22] <= feedback;
      if (engine_step < 5'd8) begin
        for (int i = 0; i < 8; i++) begin
          build_extra[i] <= build_extra[i + 1];
        end
        build_extra[8] <= feedback;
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
      advance <= build_advance;
      extra <= build_extra;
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

  // Fill the key one chunk per cycle after each take or seed load
  always_ff @(posedge clk) begin
    if (reset) begin
      generating <= 1'b0;
      chunk_index <= '0;
      reload_pending <= 1'b0;
      state <= '0;
    end else begin
      reload_pending <= code_reload;
      if (seed_load) begin
        state <= seed;
        chunk_index <= '0;
        generating <= 1'b1;
      end else if (consume) begin
        chunk_index <= '0;
        generating <= 1'b1;
      end else if (key_step) begin
        state <= state_next;
        chunk_index <= chunk_index + 2'd1;
        if (chunk_index == 2'd3) begin
          generating <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (key_step) begin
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
