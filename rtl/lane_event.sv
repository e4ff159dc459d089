// Event records and event queue

module lane_event #(
  parameter int NUM_COMPARATORS = 4
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       block_valid,
  input  logic                       block_in_lock,
  input  logic [3:0]                 block_header,
  input  logic                       lock_acquired,
  input  logic                       lock_lost,
  input  logic [11:0]                hunt_slips,
  input  logic [NUM_COMPARATORS-1:0] hit,
  input  logic [2:0]                 block_class,
  input  logic [7:0]                 block_errors,
  input  logic                       class_change,
  input  logic [2:0]                 old_class,
  input  logic [2:0]                 new_class,
  input  logic                       capture,
  input  logic                       error_records,
  input  logic                       block_records,
  input  logic                       record_stop,
  input  logic [39:0]                stamp,
  input  logic [2:0]                 lane_number,
  output logic                       push_valid,
  output logic [63:0]                push_data,
  output logic                       holding
);

  // Flags in record order: lock, class change, pattern error, hit, block
  localparam int LOCK = 0;
  localparam int CHANGE = 1;
  localparam int ERROR = 2;
  localparam int HIT = 3;
  localparam int BLOCK = 4;

  logic [9:4]                 valid_stage;
  logic                       in_lock;
  logic [3:0]                 header;
  logic                       acquired;
  logic                       lost;
  logic [11:0]                slips;
  logic [NUM_COMPARATORS-1:0] hit_mask;
  logic [4:0]                 found;
  logic [4:0]                 pending;
  logic [4:0]                 lowest;
  logic [39:0]                record_stamp;
  logic [7:0]                 lock_code;
  logic [11:0]                lock_data;
  logic [11:0]                change_data;
  logic [11:0]                error_data;
  logic [11:0]                hit_data;
  logic [11:0]                block_data;
  logic [7:0]                 code;
  logic [11:0]                data;

  // Follow the block from the descrambler to the queue
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[8:4], block_valid};
    end
  end

  // Hold what is known early until the block reaches the queue
  always_ff @(posedge clk) begin
    if (reset) begin
      in_lock <= 1'b0;
      acquired <= 1'b0;
      lost <= 1'b0;
      hit_mask <= '0;
    end else begin
      if (block_valid) begin
        in_lock <= block_in_lock;
        acquired <= lock_acquired;
        lost <= lock_lost;
      end
      if (valid_stage[6]) begin
        hit_mask <= hit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_valid) begin
      header <= block_header;
      slips <= hunt_slips;
    end
  end

  // Decide which records the block writes
  always_comb begin
    found[LOCK] = acquired || lost;
    found[CHANGE] = in_lock && class_change;
    found[ERROR] = in_lock && error_records && block_class != 3'd0 && block_errors != 8'd0;
    found[HIT] = in_lock && (|hit_mask);
    found[BLOCK] = in_lock && block_records;
  end

  // Load the queue, which always empties before the next block arrives
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
    end else if (valid_stage[9]) begin
      pending <= (capture && !record_stop) ? found : 5'd0;
    end else begin
      pending <= pending & ~lowest;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_stage[9]) begin
      record_stamp <= stamp;
      lock_code <= lost ? 8'h02 : 8'h01;
      lock_data <= lost ? 12'd0 : slips;
      change_data <= {5'd0, old_class, 1'b0, new_class};
      error_data <= {1'b0, block_class, block_errors};
      hit_data <= 12'(hit_mask);
      block_data <= {header, 1'b0, block_class, (block_errors > 8'd15) ? 4'hF : block_errors[3:0]};
    end
  end

  // Send one record per cycle, lowest flag first
  assign lowest = pending & (~pending + 5'd1);

  always_comb begin
    code = 8'h06;
    data = block_data;
    if (lowest[LOCK]) begin
      code = lock_code;
      data = lock_data;
    end else if (lowest[CHANGE]) begin
      code = 8'h03;
      data = change_data;
    end else if (lowest[ERROR]) begin
      code = 8'h04;
      data = error_data;
    end else if (lowest[HIT]) begin
      code = 8'h05;
      data = hit_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= |pending;
    end
  end

  always_ff @(posedge clk) begin
    push_data <= {record_stamp, 1'b0, lane_number, code, data};
  end

  assign holding = |pending;

endmodule
