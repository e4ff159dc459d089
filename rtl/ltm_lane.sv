// Lane partition

module ltm_lane #(
  parameter int NUM_COMPARATORS = 2
) (
  input  logic                       core_clk,
  input  logic                       rst_n,
  input  logic [19:0]                phy_data,
  input  logic                       phy_valid,
  output logic                       phy_slip,
  output logic [63:0]                rec_data,
  output logic                       rec_valid,
  output logic                       rec_idle,
  input  logic                       rec_ready,
  input  logic                       reg_req,
  input  logic                       reg_we,
  input  logic [11:0]                reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic [31:0]                reg_rdata,
  output logic                       reg_ack,
  output logic [NUM_COMPARATORS-1:0] hit,
  input  logic                       freeze,
  input  logic                       ts_start,
  output logic [7:0]                 status,
  input  logic [2:0]                 lane_id,
  input  logic                       scan_en,
  input  logic [1:0]                 scan_in,
  output logic [1:0]                 scan_out
);

  // Record stamps are taken eight cycles after the capture of the last word
  localparam int STAMP_LAG = 8;

  logic         reset;

  logic [19:0]  word;
  logic         word_valid;
  logic         slip_request;
  logic         block_valid;
  logic [131:0] block;

  logic         locked;
  logic         block_in_lock;
  logic         lock_acquired;
  logic         lock_lost;
  logic [11:0]  hunt_slips;
  logic [15:0]  locks_acquired;
  logic [15:0]  locks_lost;

  logic         payload_valid;
  logic [127:0] payload;
  logic         classify;

  logic [2:0]   block_class;
  logic [7:0]   block_errors;
  logic         class_change;
  logic [2:0]   old_class;
  logic [2:0]   current_class;
  logic [159:0] class_blocks;
  logic [127:0] class_errors;

  logic [NUM_COMPARATORS*32-1:0] cmp_hits;

  logic [39:0]  stamp;
  logic         record_stop;
  logic         push_valid;
  logic [63:0]  push_data;
  logic         event_holding;
  logic [31:0]  drops;

  logic         frozen;
  logic [7:0]   ring_pointer;
  logic         ring_wrapped;
  logic         ring_read;
  logic [7:0]   ring_entry;
  logic [1:0]   ring_word;
  logic         ring_done;
  logic [31:0]  ring_data;

  logic [2:0]   lane_number;
  logic         capture;
  logic         error_records;
  logic         block_records;
  logic [7:0]   lock_count;
  logic [7:0]   loss_count;
  logic [7:0]   window;
  logic [3:0]   slip_wait;
  logic [3:0]   data_header;
  logic [3:0]   control_header;
  logic [22:0]  scr_poly;
  logic [22:0]  scr_seed;
  logic [7:0]   reset_code;
  logic         scr_enable;
  logic         poly_written;
  logic [7:0]   class_threshold;
  logic [3:0]   class_raw;
  logic [511:0] class_patterns;
  logic [NUM_COMPARATORS*128-1:0] cmp_value;
  logic [NUM_COMPARATORS*128-1:0] cmp_mask;
  logic [NUM_COMPARATORS-1:0]     cmp_enable;
  logic [NUM_COMPARATORS-1:0]     cmp_raw;
  logic         clear_lock_events;
  logic         clear_drops;
  logic [4:0]   clear_class_blocks;
  logic [3:0]   clear_class_errors;
  logic [NUM_COMPARATORS-1:0]     clear_cmp_hits;

  logic [2:0]   scan_unused;

  // Register the reset from the top
  always_ff @(posedge core_clk) begin
    reset <= !rst_n;
  end

  // Tie off scan, the flow stitches the chains
  assign scan_out = 2'b00;
  assign scan_unused = {scan_en, scan_in};

  // Receive, assemble and lock
  lane_rx u_rx (
    .clk          (core_clk),
    .reset        (reset),
    .phy_data     (phy_data),
    .phy_valid    (phy_valid),
    .phy_slip     (phy_slip),
    .slip_request (slip_request),
    .word         (word),
    .word_valid   (word_valid)
  );

  lane_gearbox u_gearbox (
    .clk         (core_clk),
    .reset       (reset),
    .word        (word),
    .word_valid  (word_valid),
    .block_valid (block_valid),
    .block       (block)
  );

  lane_block_lock u_block_lock (
    .clk            (core_clk),
    .reset          (reset),
    .block_valid    (block_valid),
    .header         (block[3:0]),
    .data_header    (data_header),
    .control_header (control_header),
    .lock_count     (lock_count),
    .loss_count     (loss_count),
    .window         (window),
    .slip_wait      (slip_wait),
    .clear_events   (clear_lock_events),
    .locked         (locked),
    .slip_request   (slip_request),
    .block_in_lock  (block_in_lock),
    .lock_acquired  (lock_acquired),
    .lock_lost      (lock_lost),
    .hunt_slips     (hunt_slips),
    .locks_acquired (locks_acquired),
    .locks_lost     (locks_lost)
  );

  lane_descrambler u_descrambler (
    .clk            (core_clk),
    .reset          (reset),
    .block_valid    (block_valid),
    .block          (block),
    .locked         (locked),
    .lock_acquired  (lock_acquired),
    .data_header    (data_header),
    .control_header (control_header),
    .poly           (scr_poly),
    .seed           (scr_seed),
    .reset_code     (reset_code),
    .enable         (scr_enable),
    .poly_written   (poly_written),
    .payload_valid  (payload_valid),
    .payload        (payload)
  );

  // Classify, compare and keep the payloads of blocks received in lock
  assign classify = payload_valid && block_in_lock;

  lane_classifier u_classifier (
    .clk           (core_clk),
    .reset         (reset),
    .block_valid   (classify),
    .payload       (payload),
    .raw_payload   (block[131:4]),
    .patterns      (class_patterns),
    .threshold     (class_threshold),
    .raw           (class_raw),
    .clear_blocks  (clear_class_blocks),
    .clear_errors  (clear_class_errors),
    .block_class   (block_class),
    .block_errors  (block_errors),
    .class_change  (class_change),
    .old_class     (old_class),
    .current_class (current_class),
    .class_blocks  (class_blocks),
    .class_errors  (class_errors)
  );

  for (genvar c = 0; c < NUM_COMPARATORS; c++) begin : g_comparator
    lane_comparator u_comparator (
      .clk         (core_clk),
      .reset       (reset),
      .block_valid (classify),
      .payload     (payload),
      .raw_payload (block[131:4]),
      .value       (cmp_value[128 * c +: 128]),
      .mask        (cmp_mask[128 * c +: 128]),
      .enable      (cmp_enable[c]),
      .raw         (cmp_raw[c]),
      .clear_hits  (clear_cmp_hits[c]),
      .hit         (hit[c]),
      .hits        (cmp_hits[32 * c +: 32])
    );
  end

  lane_ring u_ring (
    .clk           (core_clk),
    .reset         (reset),
    .freeze        (freeze),
    .block_valid   (classify),
    .payload       (payload),
    .read_request  (ring_read),
    .read_entry    (ring_entry),
    .read_word     (ring_word),
    .read_done     (ring_done),
    .read_data     (ring_data),
    .write_pointer (ring_pointer),
    .wrapped       (ring_wrapped),
    .frozen        (frozen)
  );

  // Stamp, queue and store the records
  lane_timestamp #(
    .LAG (STAMP_LAG)
  ) u_timestamp (
    .clk         (core_clk),
    .reset       (reset),
    .ts_start    (ts_start),
    .stamp       (stamp),
    .record_stop (record_stop)
  );

  lane_event #(
    .NUM_COMPARATORS (NUM_COMPARATORS)
  ) u_event (
    .clk           (core_clk),
    .reset         (reset),
    .block_valid   (payload_valid),
    .block_in_lock (block_in_lock),
    .block_header  (block[3:0]),
    .lock_acquired (lock_acquired),
    .lock_lost     (lock_lost),
    .hunt_slips    (hunt_slips),
    .hit           (hit),
    .block_class   (block_class),
    .block_errors  (block_errors),
    .class_change  (class_change),
    .old_class     (old_class),
    .new_class     (current_class),
    .capture       (capture),
    .error_records (error_records),
    .block_records (block_records),
    .record_stop   (record_stop),
    .stamp         (stamp),
    .lane_number   (lane_number),
    .push_valid    (push_valid),
    .push_data     (push_data),
    .holding       (event_holding)
  );

  lane_trace_fifo u_trace_fifo (
    .clk            (core_clk),
    .reset          (reset),
    .push_valid     (push_valid),
    .push_data      (push_data),
    .source_holding (event_holding),
    .source         ({1'b0, lane_number}),
    .clear_drops    (clear_drops),
    .rec_ready      (rec_ready),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_idle       (rec_idle),
    .drops          (drops)
  );

  // Serve the register bus
  lane_regs #(
    .NUM_COMPARATORS (NUM_COMPARATORS)
  ) u_regs (
    .clk                (core_clk),
    .reset              (reset),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .reg_ack            (reg_ack),
    .lane_id            (lane_id),
    .lane_number        (lane_number),
    .locked             (locked),
    .current_class      (current_class),
    .frozen             (frozen),
    .hunt_slips         (hunt_slips),
    .status             (status),
    .capture            (capture),
    .error_records      (error_records),
    .block_records      (block_records),
    .lock_count         (lock_count),
    .loss_count         (loss_count),
    .window             (window),
    .slip_wait          (slip_wait),
    .data_header        (data_header),
    .control_header     (control_header),
    .scr_poly           (scr_poly),
    .scr_seed           (scr_seed),
    .reset_code         (reset_code),
    .scr_enable         (scr_enable),
    .poly_written       (poly_written),
    .class_threshold    (class_threshold),
    .class_raw          (class_raw),
    .class_patterns     (class_patterns),
    .cmp_value          (cmp_value),
    .cmp_mask           (cmp_mask),
    .cmp_enable         (cmp_enable),
    .cmp_raw            (cmp_raw),
    .locks_acquired     (locks_acquired),
    .locks_lost         (locks_lost),
    .drops              (drops),
    .ring_pointer       (ring_pointer),
    .ring_wrapped       (ring_wrapped),
    .class_blocks       (class_blocks),
    .class_errors       (class_errors),
    .cmp_hits           (cmp_hits),
    .clear_lock_events  (clear_lock_events),
    .clear_drops        (clear_drops),
    .clear_class_blocks (clear_class_blocks),
    .clear_class_errors (clear_class_errors),
    .clear_cmp_hits     (clear_cmp_hits),
    .ring_read          (ring_read),
    .ring_entry         (ring_entry),
    .ring_word          (ring_word),
    .ring_done          (ring_done),
    .ring_data          (ring_data)
  );

endmodule
