// Lane register slave

module lane_regs #(
  parameter int NUM_COMPARATORS = 4
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           reg_req,
  input  logic                           reg_we,
  input  logic [11:0]                    reg_addr,
  input  logic [31:0]                    reg_wdata,
  output logic [31:0]                    reg_rdata,
  output logic                           reg_ack,
  input  logic [2:0]                     lane_id,
  output logic [2:0]                     lane_number,

  input  logic                           locked,
  input  logic [2:0]                     current_class,
  input  logic                           frozen,
  input  logic [11:0]                    hunt_slips,
  output logic [7:0]                     status,

  output logic                           capture,
  output logic                           error_records,
  output logic                           block_records,
  output logic [7:0]                     lock_count,
  output logic [7:0]                     loss_count,
  output logic [7:0]                     window,
  output logic [3:0]                     slip_wait,
  output logic [3:0]                     data_header,
  output logic [3:0]                     control_header,
  output logic [22:0]                    scr_poly,
  output logic [22:0]                    scr_seed,
  output logic [7:0]                     reset_code,
  output logic                           scr_enable,
  output logic                           poly_written,
  output logic [7:0]                     class_threshold,
  output logic [3:0]                     class_raw,
  output logic [511:0]                   class_patterns,
  output logic [NUM_COMPARATORS*128-1:0] cmp_value,
  output logic [NUM_COMPARATORS*128-1:0] cmp_mask,
  output logic [NUM_COMPARATORS-1:0]     cmp_enable,
  output logic [NUM_COMPARATORS-1:0]     cmp_raw,

  input  logic [15:0]                    locks_acquired,
  input  logic [15:0]                    locks_lost,
  input  logic [31:0]                    drops,
  input  logic [7:0]                     ring_pointer,
  input  logic                           ring_wrapped,
  input  logic [159:0]                   class_blocks,
  input  logic [127:0]                   class_errors,
  input  logic [NUM_COMPARATORS*32-1:0]  cmp_hits,
  output logic                           clear_lock_events,
  output logic                           clear_drops,
  output logic [4:0]                     clear_class_blocks,
  output logic [3:0]                     clear_class_errors,
  output logic [NUM_COMPARATORS-1:0]     clear_cmp_hits,

  output logic                           ring_read,
  output logic [7:0]                     ring_entry,
  output logic [1:0]                     ring_word,
  input  logic                           ring_done,
  input  logic [31:0]                    ring_data
);

  // Rows of 16 words in the first 256 words of the window
  localparam logic [3:0] ROW_MISC = 4'h0;
  localparam logic [3:0] ROW_PATTERN = 4'h1;
  localparam logic [3:0] ROW_COUNTER = 4'h2;
  localparam logic [3:0] ROW_CMP = 4'h4;

  logic        request;
  logic        request_write;
  logic [11:0] address;
  logic [31:0] write_data;

  logic        write;
  logic        read;
  logic        low_page;
  logic        ring_space;
  logic [3:0]  row;
  logic [3:0]  word;

  logic                       read_select;
  logic [15:0]                word_select;
  logic                       select_misc;
  logic                       select_pattern;
  logic                       select_counter;
  logic [NUM_COMPARATORS-1:0] select_cmp;
  logic                       read_stage;
  logic [31:0]                part_misc;
  logic [31:0]                part_pattern;
  logic [31:0]                part_cmp;

  logic [31:0] misc_words [16];
  logic [31:0] counter_words [16];
  logic [31:0] pattern_words [16];
  logic [31:0] cmp_words [NUM_COMPARATORS][16];
  logic [31:0] misc_read;
  logic [31:0] pattern_read;
  logic [31:0] cmp_read;

  // Capture the request
  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= reg_we;
    address <= reg_addr;
    write_data <= reg_wdata;
    lane_number <= lane_id;
  end

  // Decode the word address
  assign write = request && request_write;
  assign read = request && !request_write;
  assign low_page = address[11:8] == 4'h0;
  assign ring_space = address[11:10] == 2'b10;
  assign row = address[7:4];
  assign word = address[3:0];

  // Write the configuration registers
  always_ff @(posedge clk) begin
    if (reset) begin
      capture <= 1'b1;
      error_records <= 1'b1;
      block_records <= 1'b0;
      lock_count <= 8'd64;
      loss_count <= 8'd16;
      window <= 8'd64;
      slip_wait <= 4'd4;
      data_header <= 4'b0011;
      control_header <= 4'b1100;
      scr_poly <= 23'h210125;
      scr_seed <= 23'h7FFFFF;
      reset_code <= 8'hFF;
      scr_enable <= 1'b1;
      class_threshold <= 8'd8;
      class_raw <= 4'd0;
      class_patterns <= '0;
      cmp_value <= '0;
      cmp_mask <= '0;
      cmp_enable <= '0;
      cmp_raw <= '0;
    end else if (write && low_page) begin
      if (row == ROW_MISC) begin
        case (word)
          4'h1: begin
            capture <= write_data[0];
            error_records <= write_data[1];
            block_records <= write_data[2];
          end
          4'h3: begin
            lock_count <= write_data[7:0];
            loss_count <= write_data[15:8];
            window <= write_data[23:16];
            slip_wait <= write_data[27:24];
          end
          4'h4: begin
            data_header <= write_data[3:0];
            control_header <= write_data[7:4];
          end
          4'h5: begin
            scr_poly <= write_data[22:0];
          end
          4'h6: begin
            scr_seed <= write_data[22:0];
          end
          4'h7: begin
            reset_code <= write_data[7:0];
            scr_enable <= write_data[8];
          end
          4'h8: begin
            class_threshold <= write_data[7:0];
            class_raw <= write_data[11:8];
          end
          default: begin
          end
        endcase
      end
      for (int w = 0; w < 16; w++) begin
        if (row == ROW_PATTERN && word == 4'(w)) begin
          class_patterns[32 * w +: 32] <= write_data;
        end
      end
      for (int c = 0; c < NUM_COMPARATORS; c++) begin
        if (row == ROW_CMP + 4'(c)) begin
          for (int w = 0; w < 4; w++) begin
            if (word == 4'(w)) begin
              cmp_value[128 * c + 32 * w +: 32] <= write_data;
            end
            if (word == 4'(w + 4)) begin
              cmp_mask[128 * c + 32 * w +: 32] <= write_data;
            end
          end
          if (word == 4'h8) begin
            cmp_enable[c] <= write_data[0];
            cmp_raw[c] <= write_data[1];
          end
        end
      end
    end
  end

  // Clear counters and restart the descrambler engine one cycle later
  always_ff @(posedge clk) begin
    if (reset) begin
      poly_written <= 1'b0;
      clear_lock_events <= 1'b0;
      clear_drops <= 1'b0;
      clear_class_blocks <= '0;
      clear_class_errors <= '0;
      clear_cmp_hits <= '0;
    end else begin
      poly_written <= write && low_page && row == ROW_MISC && word == 4'h5;
      clear_lock_events <= write && low_page && row == ROW_MISC && word == 4'h9;
      clear_drops <= write && low_page && row == ROW_MISC && word == 4'hA;
      for (int k = 0; k < 5; k++) begin
        clear_class_blocks[k] <= write && low_page && row == ROW_COUNTER && word == 4'(k);
      end
      for (int k = 1; k < 5; k++) begin
        clear_class_errors[k - 1] <= write && low_page && row == ROW_COUNTER && word == 4'(8 + k);
      end
      for (int c = 0; c < NUM_COMPARATORS; c++) begin
        clear_cmp_hits[c] <= write && low_page && row == ROW_CMP + 4'(c) && word == 4'h9;
      end
    end
  end

  // Keep the status flop
  always_ff @(posedge clk) begin
    if (reset) begin
      status <= '0;
    end else begin
      status <= {2'b00, !locked, frozen, current_class, locked};
    end
  end

  // Gather the readable words
  always_comb begin
    for (int w = 0; w < 16; w++) begin
      misc_words[w] = '0;
      counter_words[w] = '0;
      pattern_words[w] = class_patterns[32 * w +: 32];
    end
    misc_words[0] = {16'h4C4E, 13'd0, lane_number};
    misc_words[1] = {29'd0, block_records, error_records, capture};
    misc_words[2] = {12'd0, hunt_slips, status};
    misc_words[3] = {4'd0, slip_wait, window, loss_count, lock_count};
    misc_words[4] = {24'd0, control_header, data_header};
    misc_words[5] = {9'd0, scr_poly};
    misc_words[6] = {9'd0, scr_seed};
    misc_words[7] = {23'd0, scr_enable, reset_code};
    misc_words[8] = {20'd0, class_raw, class_threshold};
    misc_words[9] = {locks_lost, locks_acquired};
    misc_words[10] = drops;
    misc_words[11] = {23'd0, ring_wrapped, ring_pointer};
    for (int k = 0; k < 5; k++) begin
      counter_words[k] = class_blocks[32 * k +: 32];
    end
    for (int k = 1; k < 5; k++) begin
      counter_words[8 + k] = class_errors[32 * (k - 1) +: 32];
    end
    for (int c = 0; c < NUM_COMPARATORS; c++) begin
      for (int w = 0; w < 16; w++) begin
        cmp_words[c][w] = '0;
      end
      for (int w = 0; w < 4; w++) begin
        cmp_words[c][w] = cmp_value[128 * c + 32 * w +: 32];
        cmp_words[c][4 + w] = cmp_mask[128 * c + 32 * w +: 32];
      end
      cmp_words[c][8] = {30'd0, cmp_raw[c], cmp_enable[c]};
      cmp_words[c][9] = cmp_hits[32 * c +: 32];
    end
  end

  // Register the row and word selects of a read
  always_ff @(posedge clk) begin
    if (reset) begin
      read_select <= 1'b0;
      word_select <= '0;
      select_misc <= 1'b0;
      select_pattern <= 1'b0;
      select_counter <= 1'b0;
      select_cmp <= '0;
    end else begin
      read_select <= read && !ring_space;
      for (int w = 0; w < 16; w++) begin
        word_select[w] <= word == 4'(w);
      end
      select_misc <= read && low_page && row == ROW_MISC;
      select_pattern <= read && low_page && row == ROW_PATTERN;
      select_counter <= read && low_page && row == ROW_COUNTER;
      for (int c = 0; c < NUM_COMPARATORS; c++) begin
        select_cmp[c] <= read && low_page && row == ROW_CMP + 4'(c);
      end
    end
  end

  // Reduce each row group to one word
  always_comb begin
    misc_read = '0;
    pattern_read = '0;
    cmp_read = '0;
    for (int w = 0; w < 16; w++) begin
      if (word_select[w]) begin
        misc_read = misc_read | ({32{select_misc}} & misc_words[w]) | ({32{select_counter}} & counter_words[w]);
        pattern_read = pattern_read | ({32{select_pattern}} & pattern_words[w]);
        for (int c = 0; c < NUM_COMPARATORS; c++) begin
          cmp_read = cmp_read | ({32{select_cmp[c]}} & cmp_words[c][w]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_stage <= 1'b0;
    end else begin
      read_stage <= read_select;
    end
  end

  always_ff @(posedge clk) begin
    part_misc <= misc_read;
    part_pattern <= pattern_read;
    part_cmp <= cmp_read;
  end

  // Pass a ring read on to the ring
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_read <= 1'b0;
      ring_entry <= '0;
      ring_word <= '0;
    end else begin
      ring_read <= read && ring_space;
      if (read && ring_space) begin
        ring_entry <= address[9:2];
        ring_word <= address[1:0];
      end
    end
  end

  // Answer writes after two cycles, reads when their data is ready
  always_ff @(posedge clk) begin
    if (reset) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= write || read_stage || ring_done;
      if (read_stage) begin
        reg_rdata <= part_misc | part_pattern | part_cmp;
      end else if (ring_done) begin
        reg_rdata <= ring_data;
      end else begin
        reg_rdata <= '0;
      end
    end
  end

endmodule
