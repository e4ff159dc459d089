// Training pattern classifier

module lane_classifier (
  input  logic         clk,
  input  logic         reset,
  input  logic         block_valid,
  input  logic [127:0] payload,
  input  logic [127:0] raw_payload,
  input  logic [511:0] patterns,
  input  logic [7:0]   threshold,
  input  logic [3:0]   raw,
  input  logic [4:0]   clear_blocks,
  input  logic [3:0]   clear_errors,
  output logic [2:0]   block_class,
  output logic [7:0]   block_errors,
  output logic         class_change,
  output logic [2:0]   old_class,
  output logic [2:0]   current_class,
  output logic [159:0] class_blocks,
  output logic [127:0] class_errors
);

  // Packed, so that every register has one flat name in the RTL and in the
  // netlist
  logic [3:0][15:0][3:0] group_count;
  logic [3:0][3:0][5:0]  quarter_count;
  logic [3:0][7:0]       total_count;
  logic [3:0]  close_enough;
  logic [4:0]  valid_stage;
  logic [2:0][2:0]       history;
  logic        agree;

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [1:0] pair [4];
    logic [2:0] half [2];
    for (int i = 0; i < 4; i++) begin
      pair[i] = {1'b0, bits[2 * i]} + {1'b0, bits[2 * i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      half[i] = {1'b0, pair[2 * i]} + {1'b0, pair[2 * i + 1]};
    end
    return {1'b0, half[0]} + {1'b0, half[1]};
  endfunction

  // Track the block through the stages
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[3:0], block_valid};
    end
  end

  // Count differing bits in groups of eight
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int g = 0; g < 16; g++) begin
        if (raw[k]) begin
          group_count[k][g] <= count_ones(raw_payload[8 * g +: 8] ^ patterns[128 * k + 8 * g +: 8]);
        end else begin
          group_count[k][g] <= count_ones(payload[8 * g +: 8] ^ patterns[128 * k + 8 * g +: 8]);
        end
      end
    end
  end

  // Add the groups in two further stages
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int q = 0; q < 4; q++) begin
        quarter_count[k][q] <= ({2'b00, group_count[k][4 * q]} + {2'b00, group_count[k][4 * q + 1]})
                             + ({2'b00, group_count[k][4 * q + 2]} + {2'b00, group_count[k][4 * q + 3]});
      end
      total_count[k] <= ({2'b00, quarter_count[k][0]} + {2'b00, quarter_count[k][1]})
                      + ({2'b00, quarter_count[k][2]} + {2'b00, quarter_count[k][3]});
    end
  end

  // Compare with the threshold, then take the lowest class that passes
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      close_enough[k] <= (total_count[k] <= threshold);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      block_class <= '0;
      block_errors <= '0;
    end else if (valid_stage[3]) begin
      if (close_enough[0]) begin
        block_class <= 3'd1;
        block_errors <= total_count[0];
      end else if (close_enough[1]) begin
        block_class <= 3'd2;
        block_errors <= total_count[1];
      end else if (close_enough[2]) begin
        block_class <= 3'd3;
        block_errors <= total_count[2];
      end else if (close_enough[3]) begin
        block_class <= 3'd4;
        block_errors <= total_count[3];
      end else begin
        block_class <= 3'd0;
        block_errors <= '0;
      end
    end
  end

  // Follow the class of the last four blocks
  assign agree = block_class == history[0] && block_class == history[1] && block_class == history[2];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < 3; i++) begin
        history[i] <= '0;
      end
      current_class <= '0;
      old_class <= '0;
      class_change <= 1'b0;
    end else begin
      class_change <= 1'b0;
      if (valid_stage[4]) begin
        history[0] <= block_class;
        history[1] <= history[0];
        history[2] <= history[1];
        if (agree && block_class != current_class) begin
          class_change <= 1'b1;
          old_class <= current_class;
          current_class <= block_class;
        end
      end
    end
  end

  // Count blocks per class
  for (genvar k = 0; k < 5; k++) begin : g_blocks
    lane_sat_counter #(
      .WIDTH (32)
    ) u_blocks (
      .clk       (clk),
      .reset     (reset),
      .clear     (clear_blocks[k]),
      .increment (valid_stage[4] && block_class == 3'(k)),
      .step      (1'b1),
      .value     (class_blocks[32 * k +: 32])
    );
  end

  // Add bit errors per class
  for (genvar k = 1; k < 5; k++) begin : g_errors
    lane_sat_counter #(
      .WIDTH      (32),
      .STEP_WIDTH (8)
    ) u_errors (
      .clk       (clk),
      .reset     (reset),
      .clear     (clear_errors[k - 1]),
      .increment (valid_stage[4] && block_class == 3'(k)),
      .step      (block_errors),
      .value     (class_errors[32 * (k - 1) +: 32])
    );
  end

endmodule
