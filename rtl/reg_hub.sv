// Register hub

module reg_hub (
  input  logic             clk,
  input  logic             reset,

  input  logic             request,
  input  logic             write,
  input  logic [17:0]      address,
  input  logic [31:0]      wdata,
  output logic             busy,
  output logic             ack,
  output logic [31:0]      rdata,

  output logic [7:0]       lane_request,
  output logic             reg_we,
  output logic [11:0]      reg_addr,
  output logic [31:0]      reg_wdata,
  input  logic             reg_ack,
  input  logic [31:0]      reg_rdata,

  input  logic             ts_busy,
  input  logic [39:0]      ts_count,
  input  logic             frozen,
  input  logic [31:0]      trig_count,
  input  logic [31:0]      trig_drops,
  input  logic [31:0]      corr_drops,
  input  logic [31:0]      aux_a_drops,
  input  logic [31:0]      aux_b_drops,
  input  logic [31:0]      stream_count,

  output logic             start_request,
  output logic             rearm,
  output logic             clear_trig_count,
  output logic             clear_trig_drops,
  output logic             clear_corr_drops,
  output logic             clear_aux_a_drops,
  output logic             clear_aux_b_drops,
  output logic             clear_stream_count,
  output logic [3:0]       trig_enable,
  output logic [3:0]       trig_freeze,
  output logic [3:0][31:0] trig_mask,
  output logic [3:0][15:0] trig_mask_high,
  output logic             aux_invert,
  output logic [11:0]      aux_timeout,
  output logic [3:0]       corr_write_cmd,
  output logic [3:0]       corr_read_cmd,
  output logic [2:0]       corr_lock_bit,
  output logic [19:0]      corr_tps_addr,
  output logic [19:0]      corr_status_addr,
  output logic [23:0]      corr_class_map,
  output logic [15:0]      corr_window
);

  localparam logic [31:0] ID_VALUE = 32'h4C544D01;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    LANE_ISSUE,
    LANE_WAIT,
    TOP_ACCESS,
    DONE
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        write_seen;
  logic [17:0] address_seen;
  logic [31:0] wdata_seen;
  logic        top_target;
  logic [2:0]  lane_number;
  logic [4:0]  word;
  logic        named;
  logic        top_write;
  logic [7:0]  ts_high;
  logic        frozen_seen;
  logic [31:0] trig_count_seen;
  logic [31:0] trig_drops_seen;
  logic [31:0] corr_drops_seen;
  logic [31:0] stream_count_seen;
  logic [31:0] top_rdata;
  logic        local_reset;

  // Register the reset next to the logic it resets, to keep its fanout local
  always_ff @(posedge clk) begin
    local_reset <= reset;
  end

  // Register the request and its payload from axi_clk
  always_ff @(posedge clk) begin
    if (local_reset) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      write_seen <= write;
      address_seen <= address;
      wdata_seen <= wdata;
    end
  end

  // Register the values that come from the east end of the spine
  always_ff @(posedge clk) begin
    frozen_seen <= frozen;
    trig_count_seen <= trig_count;
    trig_drops_seen <= trig_drops;
    corr_drops_seen <= corr_drops;
    stream_count_seen <= stream_count;
  end

  // Decode the target: 0 is the top, 1 to 8 are partitions 0 to 7
  assign top_target = address_seen[17:14] == 4'd0;
  assign lane_number = 3'(address_seen[17:14] - 4'd1);
  assign word = address_seen[4:0];
  assign named = address_seen[13:5] == 9'd0;

  // Serve one access at a time, and always finish a partition access
  always_ff @(posedge clk) begin
    if (local_reset) begin
      state <= IDLE;
      busy <= 1'b0;
      ack <= 1'b0;
      lane_request <= '0;
    end else begin
      lane_request <= '0;
      case (state)
        IDLE: begin
          if (request_seen) begin
            state <= DECODE;
            busy <= 1'b1;
          end
        end
        DECODE: begin
          if (top_target) begin
            state <= TOP_ACCESS;
          end else begin
            state <= LANE_ISSUE;
          end
        end
        LANE_ISSUE: begin
          lane_request[lane_number] <= 1'b1;
          state <= LANE_WAIT;
        end
        LANE_WAIT: begin
          if (reg_ack) begin
            state <= DONE;
            ack <= 1'b1;
          end
        end
        TOP_ACCESS: begin
          state <= DONE;
          ack <= 1'b1;
        end
        default: begin
          if (!request_seen) begin
            state <= IDLE;
            busy <= 1'b0;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Broadcast the partition access
  always_ff @(posedge clk) begin
    if (state == LANE_ISSUE) begin
      reg_we <= write_seen;
      reg_addr <= address_seen[11:0];
      reg_wdata <= wdata_seen;
    end
  end

  // Answer with the partition's or the top's read data
  always_ff @(posedge clk) begin
    if (state == LANE_WAIT && reg_ack) begin
      rdata <= write_seen ? 32'd0 : reg_rdata;
    end else if (state == TOP_ACCESS) begin
      rdata <= write_seen ? 32'd0 : top_rdata;
    end
  end

  // Read the top registers
  always_comb begin
    top_rdata = '0;
    if (named) begin
      case (word)
        5'd0: top_rdata = ID_VALUE;
        5'd1: top_rdata = {30'd0, ts_busy, 1'b0};
        5'd2: top_rdata = ts_count[31:0];
        5'd3: top_rdata = {24'd0, ts_high};
        5'd4: top_rdata = {31'd0, frozen_seen};
        5'd5: top_rdata = {24'd0, trig_freeze, trig_enable};
        5'd6: top_rdata = trig_count_seen;
        5'd7: top_rdata = trig_drops_seen;
        5'd8: top_rdata = trig_mask[0];
        5'd9: top_rdata = trig_mask[1];
        5'd10: top_rdata = trig_mask[2];
        5'd11: top_rdata = trig_mask[3];
        5'd12: top_rdata = {16'd0, trig_mask_high[0]};
        5'd13: top_rdata = {16'd0, trig_mask_high[1]};
        5'd14: top_rdata = {16'd0, trig_mask_high[2]};
        5'd15: top_rdata = {16'd0, trig_mask_high[3]};
        5'd16: top_rdata = {16'd0, aux_timeout, 3'd0, aux_invert};
        5'd17: top_rdata = aux_a_drops;
        5'd18: top_rdata = aux_b_drops;
        5'd20: top_rdata = {21'd0, corr_lock_bit, corr_read_cmd, corr_write_cmd};
        5'd21: top_rdata = {12'd0, corr_tps_addr};
        5'd22: top_rdata = {12'd0, corr_status_addr};
        5'd23: top_rdata = {8'd0, corr_class_map};
        5'd24: top_rdata = {16'd0, corr_window};
        5'd25: top_rdata = corr_drops_seen;
        5'd28: top_rdata = stream_count_seen;
        default: top_rdata = '0;
      endcase
    end
  end

  // Sample the high timestamp bits with every read of TS_LO
  always_ff @(posedge clk) begin
    if (local_reset) begin
      ts_high <= '0;
    end else if (state == TOP_ACCESS && !write_seen && named && word == 5'd2) begin
      ts_high <= ts_count[39:32];
    end
  end

  // Write the top registers and send the command pulses
  assign top_write = state == TOP_ACCESS && write_seen && named;

  always_ff @(posedge clk) begin
    if (local_reset) begin
      start_request <= 1'b0;
      rearm <= 1'b0;
      clear_trig_count <= 1'b0;
      clear_trig_drops <= 1'b0;
      clear_corr_drops <= 1'b0;
      clear_aux_a_drops <= 1'b0;
      clear_aux_b_drops <= 1'b0;
      clear_stream_count <= 1'b0;
      trig_enable <= '0;
      trig_freeze <= '0;
      trig_mask <= '0;
      trig_mask_high <= '0;
      aux_invert <= 1'b0;
      aux_timeout <= 12'd25;
      corr_write_cmd <= 4'h8;
      corr_read_cmd <= 4'h9;
      corr_lock_bit <= 3'd2;
      corr_tps_addr <= 20'h00102;
      corr_status_addr <= 20'h00202;
      corr_class_map <= 24'h004688;
      corr_window <= 16'd100;
    end else begin
      start_request <= top_write && word == 5'd1 && wdata_seen[0];
      rearm <= top_write && word == 5'd4 && wdata_seen[1];
      clear_trig_count <= top_write && word == 5'd6;
      clear_trig_drops <= top_write && word == 5'd7;
      clear_corr_drops <= top_write && word == 5'd25;
      clear_aux_a_drops <= top_write && word == 5'd17;
      clear_aux_b_drops <= top_write && word == 5'd18;
      clear_stream_count <= top_write && word == 5'd28;
      if (top_write) begin
        case (word)
          5'd5: begin
            trig_enable <= wdata_seen[3:0];
            trig_freeze <= wdata_seen[7:4];
          end
          5'd8: trig_mask[0] <= wdata_seen;
          5'd9: trig_mask[1] <= wdata_seen;
          5'd10: trig_mask[2] <= wdata_seen;
          5'd11: trig_mask[3] <= wdata_seen;
          5'd12: trig_mask_high[0] <= wdata_seen[15:0];
          5'd13: trig_mask_high[1] <= wdata_seen[15:0];
          5'd14: trig_mask_high[2] <= wdata_seen[15:0];
          5'd15: trig_mask_high[3] <= wdata_seen[15:0];
          5'd16: begin
            aux_invert <= wdata_seen[0];
            aux_timeout <= wdata_seen[15:4];
          end
          5'd20: begin
            corr_write_cmd <= wdata_seen[3:0];
            corr_read_cmd <= wdata_seen[7:4];
            corr_lock_bit <= wdata_seen[10:8];
          end
          5'd21: corr_tps_addr <= wdata_seen[19:0];
          5'd22: corr_status_addr <= wdata_seen[19:0];
          5'd23: corr_class_map <= wdata_seen[23:0];
          5'd24: corr_window <= wdata_seen[15:0];
          default: begin
          end
        endcase
      end
    end
  end

endmodule
