// Payload ring

module lane_ring (
  input  logic         clk,
  input  logic         reset,
  input  logic         freeze,
  input  logic         block_valid,
  input  logic [127:0] payload,
  input  logic         read_request,
  input  logic [7:0]   read_entry,
  input  logic [1:0]   read_word,
  output logic         read_done,
  output logic [31:0]  read_data,
  output logic [7:0]   write_pointer,
  output logic         wrapped,
  output logic         frozen
);

  logic         write_now;
  logic         read_waiting;
  logic         read_go;
  logic         read_issued;
  logic [1:0]   word_issued;
  logic         enable;
  logic [7:0]   address;
  logic [127:0] entry_data;

  // Write the payload one cycle after it is descrambled, unless frozen
  always_ff @(posedge clk) begin
    if (reset) begin
      frozen <= 1'b0;
      write_now <= 1'b0;
      write_pointer <= '0;
      wrapped <= 1'b0;
    end else begin
      frozen <= freeze;
      write_now <= block_valid && !frozen;
      if (write_now) begin
        write_pointer <= write_pointer + 8'd1;
        if (write_pointer == 8'hFF) begin
          wrapped <= 1'b1;
        end
      end
    end
  end

  // A register read takes the next cycle without a block write
  assign read_go = (read_request || read_waiting) && !write_now;
  assign enable = write_now || read_go;
  assign address = write_now ? write_pointer : read_entry;

  ltm_sram_256x128 u_sram (
    .clk        (clk),
    .enable     (enable),
    .write      (write_now),
    .address    (address),
    .write_data (payload),
    .read_data  (entry_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      read_waiting <= 1'b0;
      read_issued <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_waiting <= (read_request || read_waiting) && write_now;
      read_issued <= read_go;
      read_done <= read_issued;
    end
  end

  // Pick the requested word of the entry
  always_ff @(posedge clk) begin
    if (read_go) begin
      word_issued <= read_word;
    end
    if (read_issued) begin
      read_data <= entry_data[32 * word_issued +: 32];
    end
  end

endmodule
