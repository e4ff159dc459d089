// Trace FIFO with output queue and record output register

module lane_trace_fifo #(
  parameter int BANK_BITS = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        push_valid,
  input  logic [63:0] push_data,
  input  logic        source_holding,
  input  logic [3:0]  source,
  input  logic        clear_drops,
  input  logic        rec_ready,
  output logic        rec_valid,
  output logic [63:0] rec_data,
  output logic        rec_idle,
  output logic [31:0] drops
);

  // Each bank holds even or odd entries, in 256-entry SRAMs
  localparam int ENTRIES = 2 << BANK_BITS;
  localparam int SRAMS = 1 << (BANK_BITS - 8);
  localparam int LEVEL_BITS = BANK_BITS + 2;

  logic [BANK_BITS:0]  write_pointer;
  logic [BANK_BITS:0]  read_pointer;
  logic [LEVEL_BITS-1:0] stored;
  logic        stored_empty;
  logic        stored_single;
  logic        stored_full;
  logic        room_for_loss;
  logic        read_pending;
  logic        pair_pending;
  logic        read_bank;

  logic        dropping;
  logic [11:0] lost;
  logic [39:0] lost_stamp;
  logic [11:0] loss_count;
  logic [63:0] loss_record;

  logic        bypass;
  logic        loss_write;
  logic        push_write;
  logic        push_drop;
  logic        write;
  logic [63:0] write_data;
  logic [2:0]  queue_held;
  logic        room_for_read;
  logic        room_for_pair;
  logic        read;
  logic        read_pair;

  logic [1:0]  bank_enable;
  logic [1:0]  bank_write;
  logic [BANK_BITS-1:0] bank_address [2];
  logic [BANK_BITS-1:0] read_address [2];
  logic [63:0] bank_data [2];

  logic [63:0] queue [3];
  logic [1:0]  queue_in;
  logic [1:0]  queue_out;
  logic [1:0]  queue_count;
  logic        queue_empty;
  logic [1:0]  queue_second;
  logic        enqueue;
  logic        enqueue_pair;
  logic [63:0] enqueue_data;
  logic        load;
  logic        pop;
  logic        upstream_empty;

  assign queue_empty = queue_count == 2'd0;

  // Send a record around the SRAMs when they are empty and nothing is in flight
  assign bypass = push_valid && stored_empty && !read_pending && queue_count != 2'd3;

  // Drop after an overflow until 64 entries are free, then write the loss record
  assign loss_write = dropping && room_for_loss;
  assign push_write = push_valid && !bypass && !dropping && !stored_full;
  assign push_drop = push_valid && (dropping || stored_full);
  assign write = loss_write || push_write;

  // Count a record pushed in the loss cycle in the loss record itself
  assign loss_count = (push_valid && lost != 12'hFFF) ? lost + 12'd1 : lost;
  assign loss_record = {lost_stamp, source, 8'h0F, loss_count};
  assign write_data = loss_write ? loss_record : push_data;

  // Read ahead while the queue, after this cycle's pop and the reads in
  // flight, leaves room. A write wins its bank, and a read that waits for
  // it is made up by reading both banks in a later cycle without a write,
  // so that the queue regains the entry that it lost. Pairs are not read
  // during a drop episode, so that free entries rise by one at a time.
  assign queue_held = queue_count + 3'(read_pending) + 3'(pair_pending);
  assign room_for_read = queue_held <= 3'd2 || (pop && queue_held == 3'd3);
  assign room_for_pair = queue_held <= 3'd1 || (pop && queue_held == 3'd2);
  assign read = !stored_empty && room_for_read && !(write && write_pointer[0] == read_pointer[0]);
  assign read_pair = read && room_for_pair && !write && !stored_single && !dropping;

  // Address each bank at its first entry from the read pointer on
  assign read_address[0] = read_pointer[BANK_BITS:1] + BANK_BITS'(read_pointer[0]);
  assign read_address[1] = read_pointer[BANK_BITS:1];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b] = write && write_pointer[0] == 1'(b);
      bank_enable[b] = bank_write[b] || (read && read_pointer[0] == 1'(b)) || read_pair;
      bank_address[b] = bank_write[b] ? write_pointer[BANK_BITS:1] : read_address[b];
    end
  end

  // Select the SRAM of a bank by the address bits above 256 entries, and
  // its read data by the selection of the cycle before
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [63:0] sram_data [SRAMS];
    for (genvar k = 0; k < SRAMS; k++) begin : g_sram
      ltm_sram_256x64 u_sram (
        .clk        (clk),
        .enable     (bank_enable[b] && (bank_address[b] >> 8) == BANK_BITS'(k)),
        .write      (bank_write[b]),
        .address    (bank_address[b][7:0]),
        .write_data (write_data),
        .read_data  (sram_data[k])
      );
    end

    if (SRAMS == 1) begin : g_one
      assign bank_data[b] = sram_data[0];
    end else begin : g_many
      logic [BANK_BITS-9:0] read_select;

      always_ff @(posedge clk) begin
        if (bank_enable[b]) begin
          read_select <= (BANK_BITS - 8)'(bank_address[b] >> 8);
        end
      end

      assign bank_data[b] = sram_data[read_select];
    end
  end

  // Move the pointers and the fill level. The level flags are kept in
  // flops, chosen from compares on the old level, so that the write and
  // read decisions start from flops.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      stored_empty <= 1'b1;
      stored_single <= 1'b0;
      stored_full <= 1'b0;
      room_for_loss <= 1'b1;
      read_pending <= 1'b0;
      pair_pending <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      if (write && !read) begin
        stored <= stored + LEVEL_BITS'(1);
        stored_empty <= 1'b0;
        stored_single <= stored == LEVEL_BITS'(0);
        stored_full <= stored == LEVEL_BITS'(ENTRIES - 1);
        room_for_loss <= stored <= LEVEL_BITS'(ENTRIES - 65);
      end else if (read_pair) begin
        stored <= stored - LEVEL_BITS'(2);
        stored_empty <= stored == LEVEL_BITS'(2);
        stored_single <= stored == LEVEL_BITS'(3);
        stored_full <= 1'b0;
        room_for_loss <= stored <= LEVEL_BITS'(ENTRIES - 62);
      end else if (read && !write) begin
        stored <= stored - LEVEL_BITS'(1);
        stored_empty <= stored == LEVEL_BITS'(1);
        stored_single <= stored == LEVEL_BITS'(2);
        stored_full <= 1'b0;
        room_for_loss <= stored <= LEVEL_BITS'(ENTRIES - 63);
      end
      if (write) begin
        write_pointer <= write_pointer + (BANK_BITS + 1)'(1);
      end
      if (read_pair) begin
        read_pointer <= read_pointer + (BANK_BITS + 1)'(2);
      end else if (read) begin
        read_pointer <= read_pointer + (BANK_BITS + 1)'(1);
      end
      read_pending <= read;
      pair_pending <= read_pair;
      read_bank <= read_pointer[0];
    end
  end

  // Count drops and keep the stamp of the first one
  always_ff @(posedge clk) begin
    if (reset) begin
      dropping <= 1'b0;
      lost <= '0;
    end else if (loss_write) begin
      dropping <= 1'b0;
      lost <= '0;
    end else if (push_drop) begin
      dropping <= 1'b1;
      if (!dropping) begin
        lost <= 12'd1;
      end else if (lost != 12'hFFF) begin
        lost <= lost + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_drop && !dropping) begin
      lost_stamp <= push_data[63:24];
    end
  end

  lane_sat_counter #(
    .WIDTH (32)
  ) u_drops (
    .clk       (clk),
    .reset     (reset),
    .clear     (clear_drops),
    .increment (push_drop),
    .step      (1'b1),
    .value     (drops)
  );

  // Fill the output queue from the bypass or from the SRAM reads, the
  // second bank of a pair behind the first
  assign enqueue = bypass || read_pending;
  assign enqueue_pair = pair_pending;
  assign enqueue_data = read_pending ? bank_data[read_bank] : push_data;
  assign queue_second = (queue_in == 2'd2) ? 2'd0 : queue_in + 2'd1;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 3; e++) begin
      if (enqueue && queue_in == 2'(e)) begin
        queue[e] <= enqueue_data;
      end else if (enqueue_pair && queue_second == 2'(e)) begin
        queue[e] <= bank_data[!read_bank];
      end
    end
  end

  // Load the output register whenever the sink is ready or the register is empty
  assign load = rec_ready || !rec_valid;
  assign pop = load && !queue_empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_in <= '0;
      queue_out <= '0;
      queue_count <= '0;
    end else begin
      if (enqueue_pair) begin
        queue_in <= (queue_second == 2'd2) ? 2'd0 : queue_second + 2'd1;
      end else if (enqueue) begin
        queue_in <= queue_second;
      end
      if (pop) begin
        queue_out <= (queue_out == 2'd2) ? 2'd0 : queue_out + 2'd1;
      end
      queue_count <= queue_count + 2'(enqueue) + 2'(enqueue_pair) - 2'(pop);
    end
  end

  // Drive the record output register
  assign upstream_empty = stored_empty && !read_pending && !dropping && !push_valid && !source_holding;

  always_ff @(posedge clk) begin
    if (reset) begin
      rec_valid <= 1'b0;
      rec_idle <= 1'b0;
    end else if (load) begin
      rec_valid <= !queue_empty;
      rec_idle <= queue_empty && upstream_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      rec_data <= queue[queue_out];
    end
  end

endmodule
