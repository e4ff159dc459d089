// Merged stream output

module stream_out (
  input  logic        clk,
  input  logic        reset,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_idle,
  output logic        in_ready,

  output logic        rec_valid,
  output logic [63:0] rec_data,
  input  logic        rec_ready,

  input  logic        clear_count,
  output logic [31:0] stream_count,
  output logic        drained
);

  logic [63:0] head;
  logic [63:0] second;
  logic [1:0]  occupancy;
  logic [1:0]  occupancy_next;
  logic        idle_seen;
  logic        push;
  logic        load;
  logic        pop;
  logic        local_reset;

  // Register the reset next to the logic it resets, to keep its fanout local
  always_ff @(posedge clk) begin
    local_reset <= reset;
  end

  assign push = in_valid && in_ready;

  // Load the output register whenever the sink takes the record or it is empty
  assign load = rec_ready || !rec_valid;
  assign pop = load && occupancy != 2'd0;

  // Keep a two-entry skid buffer in front of the output register
  always_comb begin
    occupancy_next = occupancy;
    if (push && !pop) begin
      occupancy_next = occupancy + 2'd1;
    end else if (pop && !push) begin
      occupancy_next = occupancy - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      occupancy <= '0;
      in_ready <= 1'b0;
      idle_seen <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      in_ready <= occupancy_next <= 2'd1;
      idle_seen <= in_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head <= (occupancy == 2'd2) ? second : in_data;
    end else if (occupancy == 2'd0) begin
      head <= in_data;
    end
    if (push) begin
      second <= in_data;
    end
  end

  // Drive the stream from flops
  always_ff @(posedge clk) begin
    if (local_reset) begin
      rec_valid <= 1'b0;
    end else if (load) begin
      rec_valid <= occupancy != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      rec_data <= head;
    end
  end

  // Count the records delivered
  always_ff @(posedge clk) begin
    if (local_reset || clear_count) begin
      stream_count <= '0;
    end else if (rec_valid && rec_ready) begin
      stream_count <= stream_count + 32'd1;
    end
  end

  // Report when the merge and this stage are empty
  always_ff @(posedge clk) begin
    if (local_reset) begin
      drained <= 1'b0;
    end else begin
      drained <= idle_seen && occupancy == 2'd0 && !push && !rec_valid;
    end
  end

endmodule
