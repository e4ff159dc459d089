// Spine column stage

module spine_column (
  input  logic             clk,
  input  logic             reset,

  input  logic             partition_reset_n,
  output logic             lane_rst_n,

  input  logic [1:0]       lane_request,
  input  logic             reg_we_in,
  input  logic [11:0]      reg_addr_in,
  input  logic [31:0]      reg_wdata_in,
  output logic             reg_req_a,
  output logic             reg_req_b,
  output logic             reg_we,
  output logic [11:0]      reg_addr,
  output logic [31:0]      reg_wdata,

  input  logic             ack_chain_in,
  input  logic [31:0]      rdata_chain_in,
  input  logic             reg_ack_a,
  input  logic [31:0]      reg_rdata_a,
  input  logic             reg_ack_b,
  input  logic [31:0]      reg_rdata_b,
  output logic             ack_chain_out,
  output logic [31:0]      rdata_chain_out,

  input  logic             ts_start_in,
  output logic             ts_start,
  input  logic             freeze_in,
  output logic             freeze,

  input  logic [7:0]       status_a,
  input  logic [7:0]       status_b,
  output logic [15:0]      status_out,

  input  logic [5:0]       hit_a,
  input  logic [5:0]       hit_b,
  input  logic [3:0][5:0]  mask_a,
  input  logic [3:0][5:0]  mask_b,
  output logic [7:0]       hit_terms
);

  logic [7:0] terms;
  logic       local_reset;

  // Register the reset next to the logic it resets, to keep its fanout local
  always_ff @(posedge clk) begin
    local_reset <= reset;
  end

  // Pipeline the reset to both partitions
  always_ff @(posedge clk) begin
    lane_rst_n <= partition_reset_n;
  end

  // Pass register requests to the column's partitions
  always_ff @(posedge clk) begin
    if (local_reset) begin
      reg_req_a <= 1'b0;
      reg_req_b <= 1'b0;
    end else begin
      reg_req_a <= lane_request[0];
      reg_req_b <= lane_request[1];
    end
  end

  always_ff @(posedge clk) begin
    reg_we <= reg_we_in;
    reg_addr <= reg_addr_in;
    reg_wdata <= reg_wdata_in;
  end

  // OR the column's answers into the chain running west
  always_ff @(posedge clk) begin
    if (local_reset) begin
      ack_chain_out <= 1'b0;
      rdata_chain_out <= '0;
    end else begin
      ack_chain_out <= ack_chain_in || reg_ack_a || reg_ack_b;
      rdata_chain_out <= rdata_chain_in | reg_rdata_a | reg_rdata_b;
    end
  end

  // Pipeline the start and freeze levels
  always_ff @(posedge clk) begin
    if (local_reset) begin
      ts_start <= 1'b0;
      freeze <= 1'b0;
    end else begin
      ts_start <= ts_start_in;
      freeze <= freeze_in;
    end
  end

  // Register the lane status for the correlator
  always_ff @(posedge clk) begin
    if (local_reset) begin
      status_out <= '0;
    end else begin
      status_out <= {status_b, status_a};
    end
  end

  // Combine each lane's selected hits per trigger output, A lane in the even bit
  for (genvar n = 0; n < 4; n++) begin : g_trigger
    assign terms[2 * n] = |(hit_a & mask_a[n]);
    assign terms[2 * n + 1] = |(hit_b & mask_b[n]);
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      hit_terms <= '0;
    end else begin
      hit_terms <= terms;
    end
  end

endmodule
