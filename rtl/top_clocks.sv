// Top clocks and resets

module top_clocks (
  input  logic core_clk,
  input  logic aux_clk,
  input  logic core_rst_n,
  input  logic axi_rst_n,
  input  logic aux_rst_n,
  input  logic scan_mode,
  output logic axi_clk,
  output logic core_reset,
  output logic partition_reset_n,
  output logic core_aux_reset,
  output logic axi_reset,
  output logic axi_core_reset,
  output logic aux_reset,
  output logic aux_core_reset
);

  logic       core_reset_n;
  logic       axi_reset_n_core;
  logic       joint_reset;
  logic [7:0] joint_history;
  logic       divider_run;
  logic       divider;
  logic       divided_clk;
  logic [1:0] axi_synced;
  logic [1:0] aux_synced;
  logic       aux_reset_n_core;

  // Synchronize the core and AXI resets into core_clk
  ltm_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk      (core_clk),
    .data_in  ({core_rst_n, axi_rst_n}),
    .data_out ({core_reset_n, axi_reset_n_core})
  );

  assign core_reset = !core_reset_n;

  // Hold the divider for the first eight cycles of a joint reset.
  // The divider flop has no reset of its own. While the history is unknown
  // after power-on the hold branch is taken, which gives the divider its phase.
  assign joint_reset = !core_reset_n && !axi_reset_n_core;

  always_ff @(posedge core_clk) begin
    joint_history <= {joint_history[6:0], joint_reset};
  end

  assign divider_run = !joint_reset || (&joint_history);

  always_ff @(posedge core_clk) begin
    if (divider_run) begin
      divider <= !divider;
    end else begin
      divider <= 1'b0;
    end
  end

  // The generated axi_clk is defined on this buffer's output
  BUFx4_ASAP7_75t_L u_axi_clk_buffer (
    .A (divider),
    .Y (divided_clk)
  );

  // Shift axi_clk flops on core_clk in scan mode
  ltm_clock_mux u_axi_clk_mux (
    .clk0    (divided_clk),
    .clk1    (core_clk),
    .select  (scan_mode),
    .clk_out (axi_clk)
  );

  // Pipeline the core reset once towards the partitions
  always_ff @(posedge core_clk) begin
    partition_reset_n <= core_reset_n;
  end

  // Synchronize the AXI reset and the core reset into axi_clk
  ltm_sync #(
    .WIDTH (2)
  ) u_axi_sync (
    .clk      (axi_clk),
    .data_in  ({axi_rst_n, core_rst_n}),
    .data_out (axi_synced)
  );

  assign axi_reset = !axi_synced[1];
  assign axi_core_reset = !axi_synced[0];

  // Synchronize the AUX reset and the core reset into aux_clk
  ltm_sync #(
    .WIDTH (2)
  ) u_aux_sync (
    .clk      (aux_clk),
    .data_in  ({aux_rst_n, core_rst_n}),
    .data_out (aux_synced)
  );

  assign aux_reset = !aux_synced[1];
  assign aux_core_reset = !aux_synced[0];

  // Bring the AUX reset into core_clk from its aux_clk synchronizer, so that the
  // core side of the AUX FIFOs sees it only after the aux side has stopped writing
  ltm_sync #(
    .WIDTH (1)
  ) u_aux_core_sync (
    .clk      (core_clk),
    .data_in  (aux_synced[1]),
    .data_out (aux_reset_n_core)
  );

  assign core_aux_reset = !aux_reset_n_core;

endmodule
