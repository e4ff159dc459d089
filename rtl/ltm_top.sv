// Colmar-LTM top level

module ltm_top (
  input  logic        core_clk,
  input  logic        aux_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,
  input  logic        aux_rst_n,

  input  logic [19:0] phy_a0_data,
  input  logic        phy_a0_valid,
  output logic        phy_a0_slip,
  input  logic [19:0] phy_a1_data,
  input  logic        phy_a1_valid,
  output logic        phy_a1_slip,
  input  logic [19:0] phy_a2_data,
  input  logic        phy_a2_valid,
  output logic        phy_a2_slip,
  input  logic [19:0] phy_a3_data,
  input  logic        phy_a3_valid,
  output logic        phy_a3_slip,
  input  logic [19:0] phy_b0_data,
  input  logic        phy_b0_valid,
  output logic        phy_b0_slip,
  input  logic [19:0] phy_b1_data,
  input  logic        phy_b1_valid,
  output logic        phy_b1_slip,
  input  logic [19:0] phy_b2_data,
  input  logic        phy_b2_valid,
  output logic        phy_b2_slip,
  input  logic [19:0] phy_b3_data,
  input  logic        phy_b3_valid,
  output logic        phy_b3_slip,

  output logic [63:0] rec_data,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [3:0]  trig_out,

  output logic        axi_clk_out,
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

  input  logic        aux_a_rx,
  input  logic        aux_b_rx,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // Built comparators per partition. The partition is instantiated without a
  // parameter override, so this must equal the default of its NUM_COMPARATORS.
  localparam int COMPARATORS = 2;

  // Comparators that the trigger masks can select, four in TRIG_MASK_n and two in
  // TRIG_MASK_HI_n. Hits of comparators that are not built are tied to zero.
  localparam int MASK_COMPARATORS = 6;

  // Fixed latencies in core_clk cycles, each the lag of a stamp or a horizon behind
  // the top's copy of the count.
  //
  // AUX_EVENT_LAG centres an AUX stamp on its line event. From the line transition to
  // the stamp flop there are: up to one aux_clk period until the first synchronizer
  // flop samples it (5 ns on average), three more aux_clk edges (second synchronizer
  // flop, decoder, event toggle) of 30 ns, 0 to 1 ns until the first core_clk
  // synchronizer flop, and one more core_clk edge to the stamp flop: 36.5 ns on average.
  // The stamp is then within 6.5 ns of the line event.
  //
  // AUX_HORIZON_LAG covers the time until the decoder's busy level reaches the west
  // node. Busy rises with a byte's event pulse and falls only after the byte's record
  // has been written to the FIFO, and the FIFO withholds idle while busy is seen. If
  // the node sees the AUX input idle in cycle t, busy was still low at its
  // synchronizer output in cycle t - 2 (FIFO idle flop, node idle flop). The event
  // toggle leaves the aux domain no earlier than busy, so it reaches the stamp flop
  // in cycle t - 2 or later (one cycle for a synchronizer that resolves differently),
  // and the stamp is at least count(t) - 2 - AUX_EVENT_LAG. The toggle in fact leaves
  // one aux_clk period after busy, which leaves about nine cycles to spare.
  //
  // The other horizons follow from the links: a lane's idle flag bounds its later
  // stamps by 16 cycles and reaches the node one cycle later; a node's bound adds
  // three cycles (its two bound registers and the chain horizon register) to the
  // largest lag of its inputs; the trigger unit's edge 8
  // register is seven cycles after capture and its idle flag reaches the node two
  // cycles later; a correlator record is stamped when it is queued, after its idle
  // flag has reached the node.
  localparam int AUX_EVENT_LAG = 37;
  localparam int AUX_HORIZON_LAG = AUX_EVENT_LAG + 2;
  localparam int CORRELATOR_HORIZON_LAG = 2;
  localparam int LANE_HORIZON_LAG = 17;
  localparam int TRIGGER_HORIZON_LAG = 8;
  localparam int TRIGGER_STAMP_LAG = 6;

  // Lag of the chain input of column c's node
  function automatic int chain_lag(input int column);
    int lag;
    lag = ((AUX_HORIZON_LAG > CORRELATOR_HORIZON_LAG) ? AUX_HORIZON_LAG : CORRELATOR_HORIZON_LAG) + 3;
    for (int k = 0; k < column; k++) begin
      lag = ((lag > LANE_HORIZON_LAG) ? lag : LANE_HORIZON_LAG) + 3;
    end
    return lag;
  endfunction

  // Stamps taken from lagged counts: the AUX event stamp, and the trigger record's
  // capture count, registered once at the east end so taken one cycle early
  localparam int LAG_COUNT = 2;
  localparam logic [13*LAG_COUNT-1:0] LAGS = {13'(TRIGGER_STAMP_LAG), 13'(AUX_EVENT_LAG)};

  localparam logic [3:0] AUX_A_SOURCE = 4'd8;
  localparam logic [3:0] AUX_B_SOURCE = 4'd9;

  // Clocks and resets
  logic                  axi_clk;
  logic                  core_reset;
  logic                  partition_reset_n;
  logic                  core_aux_reset;
  logic                  axi_reset;
  logic                  axi_core_reset;
  logic                  axi_output_enable;
  logic                  aux_reset;
  logic                  aux_core_reset;

  // Timestamp
  logic                  ts_start;
  logic                  ts_busy;
  logic                  ts_clear;
  logic [39:0]           ts_count;
  logic [12:0]           ts_since;
  logic [LAG_COUNT-1:0][39:0] lagged;

  // Register access
  logic                  slave_awready;
  logic                  slave_wready;
  logic                  slave_bvalid;
  logic                  slave_arready;
  logic                  slave_rvalid;
  logic                  slave_request;
  logic                  hub_request;
  logic                  hub_write;
  logic [17:0]           hub_address;
  logic [31:0]           hub_wdata;
  logic                  hub_busy;
  logic                  hub_ack;
  logic [31:0]           hub_rdata;
  logic [7:0]            hub_lane_request;
  logic                  hub_reg_we;
  logic [11:0]           hub_reg_addr;
  logic [31:0]           hub_reg_wdata;
  logic [4:0]            ack_chain;
  logic [4:0][31:0]      rdata_chain;

  logic                  start_request;
  logic                  rearm;
  logic                  clear_trig_count;
  logic                  clear_aux_a_drops;
  logic                  clear_aux_b_drops;
  logic                  clear_stream_count;
  logic [3:0]            trig_enable;
  logic [3:0]            trig_freeze;
  logic [3:0][31:0]      trig_mask;
  logic [3:0][15:0]      trig_mask_high;
  logic                  clear_trig_drops;
  logic                  clear_corr_drops;
  logic [31:0]           trig_drops;
  logic [31:0]           corr_drops;
  logic                  aux_invert;
  logic [11:0]           aux_timeout;
  logic                  aux_invert_synced;
  logic [11:0]           aux_timeout_synced;
  logic [3:0]            corr_write_cmd;
  logic [3:0]            corr_read_cmd;
  logic [2:0]            corr_lock_bit;
  logic [19:0]           corr_tps_addr;
  logic [19:0]           corr_status_addr;
  logic [23:0]           corr_class_map;
  logic [15:0]           corr_window;

  // Partitions, by lane number: A0 to A3 are 0 to 3, B0 to B3 are 4 to 7
  logic [7:0]            lane_rec_valid;
  logic [7:0][63:0]      lane_rec_data;
  logic [7:0]            lane_rec_idle;
  logic [7:0]            lane_rec_ready;
  logic [7:0]            lane_reg_req;
  logic [7:0][31:0]      lane_reg_rdata;
  logic [7:0]            lane_reg_ack;
  logic [7:0][COMPARATORS-1:0] lane_hit;
  logic [7:0][7:0]       lane_status;
  logic [7:0]            lane_scan_link;

  // Spine columns
  logic [3:0]            lane_rst_n;
  logic [3:0]            lane_reg_we;
  logic [3:0][11:0]      lane_reg_addr;
  logic [3:0][31:0]      lane_reg_wdata;
  logic [3:0]            lane_ts_start;
  logic [3:0]            lane_freeze;
  logic [3:0][15:0]      column_status;
  logic [3:0][7:0]       hit_terms;

  // AUX
  logic [1:0]            aux_event;
  logic [1:0]            aux_busy;
  logic [1:0]            aux_record_valid;
  logic [1:0][7:0]       aux_record_code;
  logic [1:0][11:0]      aux_record_data;
  logic [1:0][31:0]      aux_drops;
  logic [1:0]            aux_event_seen;
  logic [1:0]            arrival_valid;
  logic [1:0]            arrival_lost;
  logic [1:0][7:0]       arrival_code;
  logic [1:0][11:0]      arrival_data;

  // Merge links: node inputs and outputs
  logic [4:0]            node_valid;
  logic [4:0][63:0]      node_data;
  logic [4:0]            node_idle;
  logic [4:0][39:0]      node_bound;
  logic [4:0]            node_bound_live;
  logic [4:0]            node_ready;
  logic [1:0]            aux_rec_valid;
  logic [1:0][63:0]      aux_rec_data;
  logic [1:0]            aux_rec_idle;
  logic                  corr_rec_valid;
  logic [63:0]           corr_rec_data;
  logic                  corr_rec_idle;
  logic [2:0]            west_ready;
  logic [3:0][2:0]       column_ready;
  logic                  trig_rec_valid;
  logic [63:0]           trig_rec_data;
  logic                  trig_rec_idle;
  logic                  trig_rec_ready;
  logic                  frozen;
  logic [31:0]           trig_count;
  logic [31:0]           stream_count;
  logic                  drained;

  logic [1:0]            scan_unused;

  // Clocks, resets and the forwarded AXI clock
  top_clocks u_clocks (
    .core_clk          (core_clk),
    .aux_clk           (aux_clk),
    .core_rst_n        (core_rst_n),
    .axi_rst_n         (axi_rst_n),
    .aux_rst_n         (aux_rst_n),
    .scan_mode         (scan_mode),
    .axi_clk           (axi_clk),
    .core_reset        (core_reset),
    .partition_reset_n (partition_reset_n),
    .core_aux_reset    (core_aux_reset),
    .axi_reset         (axi_reset),
    .axi_core_reset    (axi_core_reset),
    .axi_output_enable (axi_output_enable),
    .aux_reset         (aux_reset),
    .aux_core_reset    (aux_core_reset)
  );

  assign axi_clk_out = axi_clk;

  // Chains 8 and 9 are stitched through the spine by the flow
  assign scan_out[9:8] = 2'b00;
  assign scan_unused = scan_in[9:8];

  // Timestamp copy, start sequence and lagged counts
  top_timestamp #(
    .LAG_COUNT (LAG_COUNT),
    .LAGS      (LAGS)
  ) u_timestamp (
    .clk               (core_clk),
    .reset             (core_reset),
    .partition_reset_n (partition_reset_n),
    .start_request     (start_request),
    .drained           (drained),
    .ts_start          (ts_start),
    .busy              (ts_busy),
    .clear             (ts_clear),
    .count             (ts_count),
    .since_clear       (ts_since),
    .lagged            (lagged)
  );

  // Register access
  axi_lite_slave u_axi (
    .clk           (axi_clk),
    .reset         (axi_reset),
    .core_reset    (axi_core_reset),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (slave_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (slave_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (slave_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (slave_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (slave_rvalid),
    .s_axi_rready  (s_axi_rready),
    .hub_request   (slave_request),
    .hub_write     (hub_write),
    .hub_address   (hub_address),
    .hub_wdata     (hub_wdata),
    .hub_busy      (hub_busy),
    .hub_ack       (hub_ack),
    .hub_rdata     (hub_rdata)
  );

  // Mask the slave's handshake outputs and hub request after a joint reset.
  // The slave resumes from the state that it had when axi_clk stopped, for
  // the few axi_clk edges until its own reset acts, and nothing it does then
  // may reach the AXI master or the register hub.
  assign s_axi_awready = slave_awready && axi_output_enable;
  assign s_axi_wready = slave_wready && axi_output_enable;
  assign s_axi_bvalid = slave_bvalid && axi_output_enable;
  assign s_axi_arready = slave_arready && axi_output_enable;
  assign s_axi_rvalid = slave_rvalid && axi_output_enable;
  assign hub_request = slave_request && axi_output_enable;

  reg_hub u_hub (
    .clk                (core_clk),
    .reset              (core_reset),
    .request            (hub_request),
    .write              (hub_write),
    .address            (hub_address),
    .wdata              (hub_wdata),
    .busy               (hub_busy),
    .ack                (hub_ack),
    .rdata              (hub_rdata),
    .lane_request       (hub_lane_request),
    .reg_we             (hub_reg_we),
    .reg_addr           (hub_reg_addr),
    .reg_wdata          (hub_reg_wdata),
    .reg_ack            (ack_chain[0]),
    .reg_rdata          (rdata_chain[0]),
    .ts_busy            (ts_busy),
    .ts_count           (ts_count),
    .frozen             (frozen),
    .trig_count         (trig_count),
    .trig_drops         (trig_drops),
    .corr_drops         (corr_drops),
    .aux_a_drops        (aux_drops[0]),
    .aux_b_drops        (aux_drops[1]),
    .stream_count       (stream_count),
    .start_request      (start_request),
    .rearm              (rearm),
    .clear_trig_count   (clear_trig_count),
    .clear_trig_drops   (clear_trig_drops),
    .clear_corr_drops   (clear_corr_drops),
    .clear_aux_a_drops  (clear_aux_a_drops),
    .clear_aux_b_drops  (clear_aux_b_drops),
    .clear_stream_count (clear_stream_count),
    .trig_enable        (trig_enable),
    .trig_freeze        (trig_freeze),
    .trig_mask          (trig_mask),
    .trig_mask_high     (trig_mask_high),
    .aux_invert         (aux_invert),
    .aux_timeout        (aux_timeout),
    .corr_write_cmd     (corr_write_cmd),
    .corr_read_cmd      (corr_read_cmd),
    .corr_lock_bit      (corr_lock_bit),
    .corr_tps_addr      (corr_tps_addr),
    .corr_status_addr   (corr_status_addr),
    .corr_class_map     (corr_class_map),
    .corr_window        (corr_window)
  );

  // AUX decoding and crossing, A in index 0 and B in index 1
  ltm_sync #(
    .WIDTH (13)
  ) u_aux_config_sync (
    .clk      (aux_clk),
    .data_in  ({aux_invert, aux_timeout}),
    .data_out ({aux_invert_synced, aux_timeout_synced})
  );

  aux_decoder u_aux_decoder_a (
    .clk           (aux_clk),
    .reset         (aux_reset),
    .line          (aux_a_rx),
    .invert        (aux_invert_synced),
    .reply_timeout (aux_timeout_synced),
    .event_pulse   (aux_event[0]),
    .busy          (aux_busy[0]),
    .record_valid  (aux_record_valid[0]),
    .record_code   (aux_record_code[0]),
    .record_data   (aux_record_data[0])
  );

  aux_decoder u_aux_decoder_b (
    .clk           (aux_clk),
    .reset         (aux_reset),
    .line          (aux_b_rx),
    .invert        (aux_invert_synced),
    .reply_timeout (aux_timeout_synced),
    .event_pulse   (aux_event[1]),
    .busy          (aux_busy[1]),
    .record_valid  (aux_record_valid[1]),
    .record_code   (aux_record_code[1]),
    .record_data   (aux_record_data[1])
  );

  aux_cdc_fifo #(
    .SOURCE (AUX_A_SOURCE)
  ) u_aux_fifo_a (
    .aux_clk        (aux_clk),
    .aux_reset      (aux_reset),
    .aux_core_reset (aux_core_reset),
    .event_pulse    (aux_event[0]),
    .line_busy      (aux_busy[0]),
    .record_valid   (aux_record_valid[0]),
    .record_code    (aux_record_code[0]),
    .record_data    (aux_record_data[0]),
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .core_aux_reset (core_aux_reset),
    .ts_busy        (ts_busy),
    .ts_clear       (ts_clear),
    .event_count    (lagged[0]),
    .clear_drops    (clear_aux_a_drops),
    .drops          (aux_drops[0]),
    .event_seen     (aux_event_seen[0]),
    .arrival_valid  (arrival_valid[0]),
    .arrival_lost   (arrival_lost[0]),
    .arrival_code   (arrival_code[0]),
    .arrival_data   (arrival_data[0]),
    .rec_valid      (aux_rec_valid[0]),
    .rec_data       (aux_rec_data[0]),
    .rec_idle       (aux_rec_idle[0]),
    .rec_ready      (west_ready[0])
  );

  aux_cdc_fifo #(
    .SOURCE (AUX_B_SOURCE)
  ) u_aux_fifo_b (
    .aux_clk        (aux_clk),
    .aux_reset      (aux_reset),
    .aux_core_reset (aux_core_reset),
    .event_pulse    (aux_event[1]),
    .line_busy      (aux_busy[1]),
    .record_valid   (aux_record_valid[1]),
    .record_code    (aux_record_code[1]),
    .record_data    (aux_record_data[1]),
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .core_aux_reset (core_aux_reset),
    .ts_busy        (ts_busy),
    .ts_clear       (ts_clear),
    .event_count    (lagged[0]),
    .clear_drops    (clear_aux_b_drops),
    .drops          (aux_drops[1]),
    .event_seen     (aux_event_seen[1]),
    .arrival_valid  (arrival_valid[1]),
    .arrival_lost   (arrival_lost[1]),
    .arrival_code   (arrival_code[1]),
    .arrival_data   (arrival_data[1]),
    .rec_valid      (aux_rec_valid[1]),
    .rec_data       (aux_rec_data[1]),
    .rec_idle       (aux_rec_idle[1]),
    .rec_ready      (west_ready[1])
  );

  dpcd_correlator u_correlator (
    .clk           (core_clk),
    .reset         (core_reset),
    .arrival_valid (arrival_valid),
    .arrival_lost  (arrival_lost),
    .arrival_code  (arrival_code),
    .arrival_data  (arrival_data),
    .event_seen    (aux_event_seen),
    .lane_status   ({column_status[3][15:8], column_status[2][15:8], column_status[1][15:8], column_status[0][15:8],
                     column_status[3][7:0], column_status[2][7:0], column_status[1][7:0], column_status[0][7:0]}),
    .write_cmd     (corr_write_cmd),
    .read_cmd      (corr_read_cmd),
    .lock_bit      (corr_lock_bit),
    .tps_addr      (corr_tps_addr),
    .status_addr   (corr_status_addr),
    .class_map     (corr_class_map),
    .window        (corr_window),
    .ts_busy       (ts_busy),
    .count         (ts_count),
    .clear_drops   (clear_corr_drops),
    .drops         (corr_drops),
    .rec_valid     (corr_rec_valid),
    .rec_data      (corr_rec_data),
    .rec_idle      (corr_rec_idle),
    .rec_ready     (west_ready[2])
  );

  // West merge node: AUX A, AUX B, correlator
  merge_node #(
    .INPUTS    (3),
    .GROUPS    (2),
    .GROUP_OF  (6'b01_00_00),
    .GROUP_LAG ({13'(CORRELATOR_HORIZON_LAG), 13'(AUX_HORIZON_LAG)})
  ) u_merge_west (
    .clk           (core_clk),
    .reset         (core_reset),
    .in_valid      ({corr_rec_valid, aux_rec_valid[1], aux_rec_valid[0]}),
    .in_data       ({corr_rec_data, aux_rec_data[1], aux_rec_data[0]}),
    .in_idle       ({corr_rec_idle, aux_rec_idle[1], aux_rec_idle[0]}),
    .in_ready      (west_ready),
    .count_early   (ts_count),
    .since_early   (ts_since),
    .in_bound      ('0),
    .in_bound_live (1'b0),
    .out_valid     (node_valid[0]),
    .out_data      (node_data[0]),
    .out_idle      (node_idle[0]),
    .out_ready     (node_ready[0]),
    .out_bound     (node_bound[0]),
    .out_bound_live(node_bound_live[0])
  );

  // Spine columns with their partitions and merge nodes
  assign ack_chain[4] = 1'b0;
  assign rdata_chain[4] = '0;

  for (genvar c = 0; c < 4; c++) begin : g_column
    localparam int CHAIN_HORIZON_LAG = chain_lag(c);

    logic [3:0][MASK_COMPARATORS-1:0] mask_a;
    logic [3:0][MASK_COMPARATORS-1:0] mask_b;

    // Gather each lane's mask bits: comparators 0 to 3 from TRIG_MASK_n, 4 and 5 from TRIG_MASK_HI_n
    for (genvar n = 0; n < 4; n++) begin : g_mask
      assign mask_a[n] = {trig_mask_high[n][2 * c +: 2], trig_mask[n][4 * c +: 4]};
      assign mask_b[n] = {trig_mask_high[n][2 * (c + 4) +: 2], trig_mask[n][4 * (c + 4) +: 4]};
    end

    spine_column u_column (
      .clk               (core_clk),
      .reset             (core_reset),
      .partition_reset_n (partition_reset_n),
      .lane_rst_n        (lane_rst_n[c]),
      .lane_request      ({hub_lane_request[c + 4], hub_lane_request[c]}),
      .reg_we_in         (hub_reg_we),
      .reg_addr_in       (hub_reg_addr),
      .reg_wdata_in      (hub_reg_wdata),
      .reg_req_a         (lane_reg_req[c]),
      .reg_req_b         (lane_reg_req[c + 4]),
      .reg_we            (lane_reg_we[c]),
      .reg_addr          (lane_reg_addr[c]),
      .reg_wdata         (lane_reg_wdata[c]),
      .ack_chain_in      (ack_chain[c + 1]),
      .rdata_chain_in    (rdata_chain[c + 1]),
      .reg_ack_a         (lane_reg_ack[c]),
      .reg_rdata_a       (lane_reg_rdata[c]),
      .reg_ack_b         (lane_reg_ack[c + 4]),
      .reg_rdata_b       (lane_reg_rdata[c + 4]),
      .ack_chain_out     (ack_chain[c]),
      .rdata_chain_out   (rdata_chain[c]),
      .ts_start_in       (ts_start),
      .ts_start          (lane_ts_start[c]),
      .freeze_in         (frozen),
      .freeze            (lane_freeze[c]),
      .status_a          (lane_status[c]),
      .status_b          (lane_status[c + 4]),
      .status_out        (column_status[c]),
      .hit_a             (MASK_COMPARATORS'(lane_hit[c])),
      .hit_b             (MASK_COMPARATORS'(lane_hit[c + 4])),
      .mask_a            (mask_a),
      .mask_b            (mask_b),
      .hit_terms         (hit_terms[c])
    );

    if (c < 3) begin : g_node
      merge_node #(
        .INPUTS    (3),
        .GROUPS    (2),
        .GROUP_OF  (6'b01_01_00),
        .GROUP_LAG ({13'(LANE_HORIZON_LAG), 13'(CHAIN_HORIZON_LAG)}),
        .CHAIN     (1'b1)
      ) u_merge (
        .clk           (core_clk),
        .reset         (core_reset),
        .in_valid      ({lane_rec_valid[c + 4], lane_rec_valid[c], node_valid[c]}),
        .in_data       ({lane_rec_data[c + 4], lane_rec_data[c], node_data[c]}),
        .in_idle       ({lane_rec_idle[c + 4], lane_rec_idle[c], node_idle[c]}),
        .in_ready      (column_ready[c]),
        .count_early   (ts_count),
        .since_early   (ts_since),
        .in_bound      (node_bound[c]),
        .in_bound_live (node_bound_live[c]),
        .out_valid     (node_valid[c + 1]),
        .out_data      (node_data[c + 1]),
        .out_idle      (node_idle[c + 1]),
        .out_ready     (node_ready[c + 1]),
        .out_bound     (node_bound[c + 1]),
        .out_bound_live(node_bound_live[c + 1])
      );
    end else begin : g_east_node
      merge_node #(
        .INPUTS    (4),
        .GROUPS    (3),
        .GROUP_OF  (8'b10_01_01_00),
        .GROUP_LAG ({13'(TRIGGER_HORIZON_LAG), 13'(LANE_HORIZON_LAG), 13'(CHAIN_HORIZON_LAG)}),
        .CHAIN     (1'b1),
        .BOUND     (1'b0)
      ) u_merge (
        .clk           (core_clk),
        .reset         (core_reset),
        .in_valid      ({trig_rec_valid, lane_rec_valid[c + 4], lane_rec_valid[c], node_valid[c]}),
        .in_data       ({trig_rec_data, lane_rec_data[c + 4], lane_rec_data[c], node_data[c]}),
        .in_idle       ({trig_rec_idle, lane_rec_idle[c + 4], lane_rec_idle[c], node_idle[c]}),
        .in_ready      ({trig_rec_ready, column_ready[c]}),
        .count_early   (ts_count),
        .since_early   (ts_since),
        .in_bound      (node_bound[c]),
        .in_bound_live (node_bound_live[c]),
        .out_valid     (node_valid[c + 1]),
        .out_data      (node_data[c + 1]),
        .out_idle      (node_idle[c + 1]),
        .out_ready     (node_ready[c + 1]),
        .out_bound     (node_bound[c + 1]),
        .out_bound_live(node_bound_live[c + 1])
      );
    end

    assign node_ready[c] = column_ready[c][0];
    assign lane_rec_ready[c] = column_ready[c][1];
    assign lane_rec_ready[c + 4] = column_ready[c][2];
  end

  // Slip requests to the PHYs
  // A slip is held low while scan_en is high, so that shifting the slip flops
  // never moves a PHY's word boundary, and so that shift mode, whose ports are
  // timed from the registers' mean arrival, puts no hold buffers on the slip.
  logic [7:0] lane_slip;

  assign phy_a0_slip = lane_slip[0] & ~scan_en;
  assign phy_a1_slip = lane_slip[1] & ~scan_en;
  assign phy_a2_slip = lane_slip[2] & ~scan_en;
  assign phy_a3_slip = lane_slip[3] & ~scan_en;
  assign phy_b0_slip = lane_slip[4] & ~scan_en;
  assign phy_b1_slip = lane_slip[5] & ~scan_en;
  assign phy_b2_slip = lane_slip[6] & ~scan_en;
  assign phy_b3_slip = lane_slip[7] & ~scan_en;

  // Partitions
  ltm_lane u_lane_a0 (
    .core_clk  (core_clk),
    .rst_n     (lane_rst_n[0]),
    .phy_data  (phy_a0_data),
    .phy_valid (phy_a0_valid),
    .phy_slip  (lane_slip[0]),
    .rec_data  (lane_rec_data[0]),
    .rec_valid (lane_rec_valid[0]),
    .rec_idle  (lane_rec_idle[0]),
    .rec_ready (lane_rec_ready[0]),
    .reg_req   (lane_reg_req[0]),
    .reg_we    (lane_reg_we[0]),
    .reg_addr  (lane_reg_addr[0]),
    .reg_wdata (lane_reg_wdata[0]),
    .reg_rdata (lane_reg_rdata[0]),
    .reg_ack   (lane_reg_ack[0]),
    .hit       (lane_hit[0]),
    .freeze    (lane_freeze[0]),
    .ts_start  (lane_ts_start[0]),
    .status    (lane_status[0]),
    .lane_id   (3'd0),
    .scan_en   (scan_en),
    .scan_in   ({lane_scan_link[0], scan_in[0]}),
    .scan_out  ({scan_out[0], lane_scan_link[0]})
  );

  ltm_lane u_lane_a1 (
    .core_clk  (core_clk),
    .rst_n     (lane_rst_n[1]),
    .phy_data  (phy_a1_data),
    .phy_valid (phy_a1_valid),
    .phy_slip  (lane_slip[1]),
    .rec_data  (lane_rec_data[1]),
    .rec_valid (lane_rec_valid[1]),
    .rec_idle  (lane_rec_idle[1]),
    .rec_ready (lane_rec_ready[1]),
    .reg_req   (lane_reg_req[1]),
    .reg_we    (lane_reg_we[1]),
    .reg_addr  (lane_reg_addr[1]),
    .reg_wdata (lane_reg_wdata[1]),
    .reg_rdata (lane_reg_rdata[1]),
    .reg_ack   (lane_reg_ack[1]),
    .hit       (lane_hit[1]),
    .freeze    (lane_freeze[1]),
    .ts_start  (lane_ts_start[1]),
    .status    (lane_status[1]),
    .lane_id   (3'd1),
    .scan_en   (scan_en),
    .scan_in   ({lane_scan_link[1], scan_in[1]}),
    .scan_out  ({scan_out[1], lane_scan_link[1]})
  );

  ltm_lane u_lane_a2 (
    .core_clk  (core_clk),
    .rst_n     (lane_rst_n[2]),
    .phy_data  (phy_a2_data),
    .phy_valid (phy_a2_valid),
    .phy_slip  (lane_slip[2]),
    .rec_data  (lane_rec_data[2]),
    .rec_valid (lane_rec_valid[2]),
    .rec_idle  (lane_rec_idle[2]),
    .rec_ready (lane_rec_ready[2]),
    .reg_req   (lane_reg_req[2]),
    .reg_we    (lane_reg_we[2]),
    .reg_addr  (lane_reg_addr[2]),
    .reg_wdata (lane_reg_wdata[2]),
    .reg_rdata (lane_reg_rdata[2]),
    .reg_ack   (lane_reg_ack[2]),
    .hit       (lane_hit[2]),
    .freeze    (lane_freeze[2]),
    .ts_start  (lane_ts_start[2]),
    .status    (lane_status[2]),
    .lane_id   (3'd2),
    .scan_en   (scan_en),
    .scan_in   ({lane_scan_link[2], scan_in[2]}),
    .scan_out  ({scan_out[2], lane_scan_link[2]})
  );

  ltm_lane u_lane_a3 (
    .core_clk  (core_clk),
    .rst_n     (lane_rst_n[3]),
    .phy_data  (phy_a3_data),
    .phy_valid (phy_a3_valid),
    .phy_slip  (lane_slip[3]),
    .rec_data  (lane_rec_data[3]),
    .rec_valid (lane_rec_valid[3]),
    .rec_idle  (lane_rec_idle[3]),
    .rec_ready (lane_rec_ready[3]),
    .reg_req   (lane_reg_req[3]),
    .reg_we    (lane_reg_we[3]),
    .reg_addr  (lane_reg_addr[3]),
    .reg_wdata (lane_reg_wdata[3]),
    .reg_rdata (lane_reg_rdata[3]),
    .reg_ack   (lane_reg_ack[3]),
    .hit       (lane_hit[3]),
    .freeze    (lane_freeze[3]),
    .ts_start  (lane_ts_start[3]),
    .status    (lane_status[3]),
    .lane_id   (3'd3),
    .scan_en   (scan_en),
    .scan_in   ({lane_scan_link[3], scan_in[3]}),
    .scan_out  ({scan_out[3], lane_scan_link[3]})
  );

  ltm_lane u_lane_b0 (
    .core_clk  (core_clk),
    .rst_n     (lane_rst_n[0]),
    .phy_data  (phy_b0_data),
    .phy_valid (phy_b0_valid),
    .phy_slip  (lane_slip[4]),
    .rec_data  (lane_rec_data[4]),
    .rec_valid (lane_rec_valid[4]),
    .rec_idle  (lane_rec_idle[4]),
    .rec_ready (lane_rec_ready[4]),
    .reg_req   (lane_reg_req[4]),
    .reg_we    (lane_reg_we[0]),
    .reg_addr  (lane_reg_addr[0]),
    .reg_wdata (lane_reg_wdata[0]),
    .reg_rdata (lane_reg_rdata[4]),
    .reg_ack   (lane_reg_ack[4]),
    .hit       (lane_hit[4]),
    .freeze    (lane_freeze[0]),
    .ts_start  (lane_ts_start[0]),
    .status    (lane_status[4]),
    .lane_id   (3'd4),
    .scan_en   (scan_en),
    .scan_in   ({lane_scan_link[4], scan_in[4]}),
    .scan_out  ({scan_out[4], lane_scan_link[4]})
  );

  ltm_lane u_lane_b1 (
    .core_clk  (core_clk),
    .rst_n     (lane_rst_n[1]),
    .phy_data  (phy_b1_data),
    .phy_valid (phy_b1_valid),
    .phy_slip  (lane_slip[5]),
    .rec_data  (lane_rec_data[5]),
    .rec_valid (lane_rec_valid[5]),
    .rec_idle  (lane_rec_idle[5]),
    .rec_ready (lane_rec_ready[5]),
    .reg_req   (lane_reg_req[5]),
    .reg_we    (lane_reg_we[1]),
    .reg_addr  (lane_reg_addr[1]),
    .reg_wdata (lane_reg_wdata[1]),
    .reg_rdata (lane_reg_rdata[5]),
    .reg_ack   (lane_reg_ack[5]),
    .hit       (lane_hit[5]),
    .freeze    (lane_freeze[1]),
    .ts_start  (lane_ts_start[1]),
    .status    (lane_status[5]),
    .lane_id   (3'd5),
    .scan_en   (scan_en),
    .scan_in   ({lane_scan_link[5], scan_in[5]}),
    .scan_out  ({scan_out[5], lane_scan_link[5]})
  );

  ltm_lane u_lane_b2 (
    .core_clk  (core_clk),
    .rst_n     (lane_rst_n[2]),
    .phy_data  (phy_b2_data),
    .phy_valid (phy_b2_valid),
    .phy_slip  (lane_slip[6]),
    .rec_data  (lane_rec_data[6]),
    .rec_valid (lane_rec_valid[6]),
    .rec_idle  (lane_rec_idle[6]),
    .rec_ready (lane_rec_ready[6]),
    .reg_req   (lane_reg_req[6]),
    .reg_we    (lane_reg_we[2]),
    .reg_addr  (lane_reg_addr[2]),
    .reg_wdata (lane_reg_wdata[2]),
    .reg_rdata (lane_reg_rdata[6]),
    .reg_ack   (lane_reg_ack[6]),
    .hit       (lane_hit[6]),
    .freeze    (lane_freeze[2]),
    .ts_start  (lane_ts_start[2]),
    .status    (lane_status[6]),
    .lane_id   (3'd6),
    .scan_en   (scan_en),
    .scan_in   ({lane_scan_link[6], scan_in[6]}),
    .scan_out  ({scan_out[6], lane_scan_link[6]})
  );

  ltm_lane u_lane_b3 (
    .core_clk  (core_clk),
    .rst_n     (lane_rst_n[3]),
    .phy_data  (phy_b3_data),
    .phy_valid (phy_b3_valid),
    .phy_slip  (lane_slip[7]),
    .rec_data  (lane_rec_data[7]),
    .rec_valid (lane_rec_valid[7]),
    .rec_idle  (lane_rec_idle[7]),
    .rec_ready (lane_rec_ready[7]),
    .reg_req   (lane_reg_req[7]),
    .reg_we    (lane_reg_we[3]),
    .reg_addr  (lane_reg_addr[3]),
    .reg_wdata (lane_reg_wdata[3]),
    .reg_rdata (lane_reg_rdata[7]),
    .reg_ack   (lane_reg_ack[7]),
    .hit       (lane_hit[7]),
    .freeze    (lane_freeze[3]),
    .ts_start  (lane_ts_start[3]),
    .status    (lane_status[7]),
    .lane_id   (3'd7),
    .scan_en   (scan_en),
    .scan_in   ({lane_scan_link[7], scan_in[7]}),
    .scan_out  ({scan_out[7], lane_scan_link[7]})
  );

  // Trigger unit and merged stream at the east end
  trigger_unit u_trigger (
    .clk         (core_clk),
    .reset       (core_reset),
    .hit_terms   (hit_terms),
    .trig_enable (trig_enable),
    .trig_freeze (trig_freeze),
    .rearm       (rearm),
    .clear_count (clear_trig_count),
    .clear_drops (clear_trig_drops),
    .ts_busy     (ts_busy),
    .stamp_early (lagged[1]),
    .trig_out    (trig_out),
    .frozen      (frozen),
    .trig_count  (trig_count),
    .drops       (trig_drops),
    .rec_valid   (trig_rec_valid),
    .rec_data    (trig_rec_data),
    .rec_idle    (trig_rec_idle),
    .rec_ready   (trig_rec_ready)
  );

  stream_out u_stream (
    .clk          (core_clk),
    .reset        (core_reset),
    .in_valid     (node_valid[4]),
    .in_data      (node_data[4]),
    .in_idle      (node_idle[4]),
    .in_ready     (node_ready[4]),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_ready    (rec_ready),
    .clear_count  (clear_stream_count),
    .stream_count (stream_count),
    .drained      (drained)
  );

endmodule
