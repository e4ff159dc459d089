// AXI4-Lite slave

module axi_lite_slave (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_reset,
  input  logic [19:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [19:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        hub_request,
  output logic        hub_write,
  output logic [17:0] hub_address,
  output logic [31:0] hub_wdata,
  input  logic        hub_busy,
  input  logic        hub_ack,
  input  logic [31:0] hub_rdata
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  typedef enum logic [2:0] {
    IDLE,
    ACCEPT,
    DECODE,
    ISSUE,
    WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        core_reset_seen;
  logic        write_accept;
  logic        read_accept;
  logic        decode_error;
  logic [1:0]  response;
  logic [31:0] read_data;
  logic [7:0]  input_unused;
  logic        local_reset;

  // Register the reset next to the logic it resets, to keep its fanout local
  always_ff @(posedge clk) begin
    local_reset <= reset;
  end

  // Write strobes and the byte offset are ignored, every access is to a whole register
  assign input_unused = {s_axi_wstrb, s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // Flop the synchronized core reset once more. Ready is computed from the
  // earlier copy, so it is already low in the first cycle the reset is seen.
  always_ff @(posedge clk) begin
    core_reset_seen <= core_reset;
  end

  assign write_accept = s_axi_awvalid && s_axi_wvalid;
  assign read_accept = s_axi_arvalid && !write_accept;

  // The address and the data of a write are taken together, so one flop
  // drives both ready outputs
  assign s_axi_awready = s_axi_wready;

  // Decode the windows: top at 0x00000, partition n at 0x10000 x (n + 1) up to 0x3FFF above
  assign decode_error = (hub_address[17:14] > 4'd8) || (hub_address[17:14] != 4'd0 && hub_address[13:12] != 2'd0);

  always_ff @(posedge clk) begin
    if (local_reset) begin
      state <= IDLE;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      hub_request <= 1'b0;
      hub_write <= 1'b0;
      response <= OKAY;
    end else begin
      case (state)
        IDLE: begin
          if (!core_reset && !core_reset_seen) begin
            if (write_accept) begin
              s_axi_wready <= 1'b1;
              hub_write <= 1'b1;
              state <= ACCEPT;
            end else if (read_accept) begin
              s_axi_arready <= 1'b1;
              hub_write <= 1'b0;
              state <= ACCEPT;
            end
          end
        end
        ACCEPT: begin
          s_axi_wready <= 1'b0;
          s_axi_arready <= 1'b0;
          state <= DECODE;
        end
        DECODE: begin
          if (core_reset_seen) begin
            response <= SLVERR;
            state <= RESPOND;
          end else if (decode_error) begin
            response <= DECERR;
            state <= RESPOND;
          end else begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (core_reset_seen) begin
            response <= SLVERR;
            state <= RESPOND;
          end else if (!hub_busy && !hub_ack) begin
            hub_request <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (core_reset_seen) begin
            hub_request <= 1'b0;
            response <= SLVERR;
            state <= RESPOND;
          end else if (hub_ack) begin
            hub_request <= 1'b0;
            response <= OKAY;
            state <= RESPOND;
          end
        end
        default: begin
          if (hub_write) begin
            if (s_axi_bvalid && s_axi_bready) begin
              s_axi_bvalid <= 1'b0;
              state <= IDLE;
            end else begin
              s_axi_bvalid <= 1'b1;
            end
          end else begin
            if (s_axi_rvalid && s_axi_rready) begin
              s_axi_rvalid <= 1'b0;
              state <= IDLE;
            end else begin
              s_axi_rvalid <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // Capture the address and data in the handshake cycle
  always_ff @(posedge clk) begin
    if (state == ACCEPT) begin
      if (hub_write) begin
        hub_address <= s_axi_awaddr[19:2];
        hub_wdata <= s_axi_wdata;
      end else begin
        hub_address <= s_axi_araddr[19:2];
      end
    end
  end

  // Take the read data with the acknowledge, zero on an error
  always_ff @(posedge clk) begin
    if (local_reset) begin
      read_data <= '0;
    end else if (state == WAIT && hub_ack && !core_reset_seen) begin
      read_data <= hub_rdata;
    end else if (state != WAIT && state != RESPOND) begin
      read_data <= '0;
    end
  end

  assign s_axi_rdata = read_data;
  assign s_axi_bresp = response;
  assign s_axi_rresp = response;

endmodule
