// 20-bit word to 132-bit block gearbox

module lane_gearbox (
  input  logic         clk,
  input  logic         reset,
  input  logic [19:0]  word,
  input  logic         word_valid,
  output logic         block_valid,
  output logic [131:0] block
);

  logic [127:0] history;
  logic [147:0] stream;
  logic [5:0]   fill;
  logic [5:0]   fill_next;
  logic [4:0]   finish;
  logic [4:0]   finish_next;

  // Fill counts the bits of the open block in units of four. The word
  // that arrives with fill = 28 + i closes the block and leaves 4 * i bits
  // for the next one, so finish is kept one-hot one word ahead.
  assign stream = {word, history};

  always_comb begin
    if (|finish) begin
      fill_next = fill - 6'd28;
    end else begin
      fill_next = fill + 6'd5;
    end
    for (int i = 0; i < 5; i++) begin
      finish_next[i] = fill_next == 6'd28 + 6'(i);
    end
  end

  // Track the block boundary
  always_ff @(posedge clk) begin
    if (reset) begin
      fill <= '0;
      finish <= '0;
      block_valid <= 1'b0;
    end else begin
      block_valid <= word_valid && (|finish);
      if (word_valid) begin
        fill <= fill_next;
        finish <= finish_next;
      end
    end
  end

  // Shift in the word and cut out a finished block
  always_ff @(posedge clk) begin
    if (word_valid) begin
      history <= stream[147:20];
      if (finish[0]) begin
        block <= stream[147:16];
      end
      if (finish[1]) begin
        block <= stream[143:12];
      end
      if (finish[2]) begin
        block <= stream[139:8];
      end
      if (finish[3]) begin
        block <= stream[135:4];
      end
      if (finish[4]) begin
        block <= stream[131:0];
      end
    end
  end

endmodule
