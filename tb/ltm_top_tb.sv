// Colmar-LTM top-level testbench

`timescale 1ns/1ps

module ltm_top_tb;

  localparam int LANES = 8;
  localparam int BLOCKS_PER_LANE = 1184;
  localparam int SEGMENTS = 8;
  localparam int MAXB = 65536;
  localparam int CYC_MAP = 262144;
  localparam int PHY_BUF = 2048;
  localparam int MAX_CMP = 6;
  localparam int MAX_EVENTS = 4;
  localparam logic [127:0] HUNT_PAYLOAD = {16{8'hAA}};
  localparam logic [3:0] HUNT_HEADER = 4'hC;
  localparam logic [3:0] BAD_HEADER = 4'hA;
  localparam int ENTRY_HUNT = -1;
  localparam int ENTRY_BAD = -2;
  localparam int MODE_IDLE = 0;
  localparam int MODE_HUNT = 1;
  localparam int MODE_DATA = 2;
  localparam int AXI_TIMEOUT = 3000;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;
  localparam real AUX_HALF_NS = 5.0;

  // Ports
  logic core_clk;
  logic aux_clk;
  logic core_rst_n;
  logic axi_rst_n;
  logic aux_rst_n;
  logic [19:0] phy_data [LANES];
  logic phy_valid [LANES];
  wire  phy_slip [LANES];
  wire [63:0] rec_data;
  wire rec_valid;
  logic rec_ready;
  wire [3:0] trig_out;
  wire axi_clk_out;
  logic [19:0] s_axi_awaddr;
  logic s_axi_awvalid;
  wire  s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  wire  s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire  s_axi_bvalid;
  logic s_axi_bready;
  logic [19:0] s_axi_araddr;
  logic s_axi_arvalid;
  wire  s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire  s_axi_rvalid;
  logic s_axi_rready;
  logic aux_a_rx;
  logic aux_b_rx;
  logic scan_en;
  logic started_scan_check = 1'b0;
  logic scan_slip_window = 1'b0;
  logic scan_mode;
  logic [9:0] scan_in;
  wire [9:0] scan_out;

  ltm_top dut (
    .core_clk(core_clk),
    .aux_clk(aux_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .aux_rst_n(aux_rst_n),
    .phy_a0_data(phy_data[0]), .phy_a0_valid(phy_valid[0]), .phy_a0_slip(phy_slip[0]),
    .phy_a1_data(phy_data[1]), .phy_a1_valid(phy_valid[1]), .phy_a1_slip(phy_slip[1]),
    .phy_a2_data(phy_data[2]), .phy_a2_valid(phy_valid[2]), .phy_a2_slip(phy_slip[2]),
    .phy_a3_data(phy_data[3]), .phy_a3_valid(phy_valid[3]), .phy_a3_slip(phy_slip[3]),
    .phy_b0_data(phy_data[4]), .phy_b0_valid(phy_valid[4]), .phy_b0_slip(phy_slip[4]),
    .phy_b1_data(phy_data[5]), .phy_b1_valid(phy_valid[5]), .phy_b1_slip(phy_slip[5]),
    .phy_b2_data(phy_data[6]), .phy_b2_valid(phy_valid[6]), .phy_b2_slip(phy_slip[6]),
    .phy_b3_data(phy_data[7]), .phy_b3_valid(phy_valid[7]), .phy_b3_slip(phy_slip[7]),
    .rec_data(rec_data),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .trig_out(trig_out),
    .axi_clk_out(axi_clk_out),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .aux_a_rx(aux_a_rx),
    .aux_b_rx(aux_b_rx),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings and bookkeeping

  string test_name;
  int seed;
  real period_ns;
  real aux_phase_ns;
  int cyc;
  real t_first_edge;
  int failures;
  bit judging;
  bit run_checked;
  int watchdog_cycles;

  // Runs of one simulation: +test, then each run that +then names, in order
  string chain [$];
  int run_index;
  int chain_failures;
  string chain_verdicts [$];

  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL cycle %0d: %s", cyc, message);
    if (failures == 40)
      $display("BENCH FAIL further failures are not printed");
  endfunction

  // Check that scan stays off in every functional run. The constraints take
  // the scan inputs out of functional timing on that ground. Only the slip
  // gate window of the lock run may raise scan_en, and never scan_mode.
  always @(posedge core_clk) begin
    if (started_scan_check && ((scan_slip_window ? $isunknown(scan_en) : scan_en !== 1'b0) || scan_mode !== 1'b0))
      fail($sformatf("bench: scan_en=%b scan_mode=%b in a functional run", scan_en, scan_mode));
  end

  function automatic void progress(string message);
    $display("[%0d] %s", cyc, message);
  endfunction

  function automatic real edge_time(longint edge_index);
    return t_first_edge + real'(edge_index - 1) * period_ns;
  endfunction

  function automatic int time_to_edge(real t);
    return int'($floor((t - t_first_edge) / period_ns + 0.5)) + 1;
  endfunction

  function automatic longint sdiff40(logic [39:0] a, logic [39:0] b);
    logic [39:0] d;
    d = a - b;
    if (d[39])
      return longint'({24'hFFFFFF, d});
    return longint'({24'h0, d});
  endfunction

  function automatic int source_rank(int source);
    case (source)
      8: return 0;
      9: return 1;
      10: return 2;
      0: return 3;
      4: return 4;
      1: return 5;
      5: return 6;
      2: return 7;
      6: return 8;
      3: return 9;
      7: return 10;
      15: return 11;
      default: return -1;
    endcase
  endfunction

  function automatic int rand_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Vectors from the reference model

  logic [287:0] block_mem [LANES * BLOCKS_PER_LANE];
  logic [287:0] block_tmp [BLOCKS_PER_LANE];
  logic [31:0] segment_mem [LANES * SEGMENTS];
  logic [63:0] config_mem [1024];
  logic [63:0] aux_mem [4096];
  logic [127:0] register_mem [256];
  int seg_start [LANES][SEGMENTS];
  int seg_length [LANES][SEGMENTS];
  logic [127:0] cmp_value [LANES][MAX_CMP];
  logic [127:0] cmp_mask [LANES][MAX_CMP];
  bit hunt_is_data [LANES];

  task automatic load_vectors();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < BLOCKS_PER_LANE; i++)
        block_tmp[i] = 'x;
      $readmemh($sformatf("tests/cases/lane%0d_blocks.hex", lane), block_tmp);
      for (int i = 0; i < BLOCKS_PER_LANE; i++) begin
        if ($isunknown(block_tmp[i]))
          fail($sformatf("lane %0d block file entry %0d missing", lane, i));
        block_mem[lane * BLOCKS_PER_LANE + i] = block_tmp[i];
      end
    end
    for (int i = 0; i < LANES * SEGMENTS; i++)
      segment_mem[i] = 'x;
    $readmemh("tests/cases/lane_segments.hex", segment_mem);
    for (int lane = 0; lane < LANES; lane++)
      for (int s = 0; s < SEGMENTS; s++) begin
        if ($isunknown(segment_mem[lane * SEGMENTS + s]))
          fail("segment index file incomplete");
        seg_start[lane][s] = int'(segment_mem[lane * SEGMENTS + s][31:16]);
        seg_length[lane][s] = int'(segment_mem[lane * SEGMENTS + s][15:0]);
      end
    for (int i = 0; i < 1024; i++)
      config_mem[i] = {8'hFF, 56'h0};
    $readmemh("tests/cases/lane_config.hex", config_mem);
    for (int i = 0; i < 4096; i++)
      aux_mem[i] = {4'hF, 60'h0};
    $readmemh("tests/cases/aux_transactions.hex", aux_mem);
    for (int i = 0; i < 256; i++)
      register_mem[i] = {4'hF, 124'h0};
    $readmemh("tests/cases/registers.hex", register_mem);
    if (config_mem[0][63:56] == 8'hFF || aux_mem[0][63:60] == 4'hF || register_mem[0][127:124] == 4'hF)
      fail("vector files in tests/cases are missing or empty");
    vector_settings();
  endtask

  // Comparator settings and hunt block kind of each lane, from the configuration file
  function automatic void vector_settings();
    for (int lane = 0; lane < LANES; lane++)
      for (int c = 0; c < MAX_CMP; c++) begin
        cmp_value[lane][c] = '0;
        cmp_mask[lane][c] = '0;
      end
    for (int lane = 0; lane < LANES; lane++)
      hunt_is_data[lane] = 1'b0;
    for (int i = 0; i < 1024 && config_mem[i][63:56] != 8'hFF; i++)
      if (config_mem[i][63:56] == 8'h01 && config_mem[i][47:32] == 16'h4)
        hunt_is_data[int'(config_mem[i][55:48])] = config_mem[i][3:0] == HUNT_HEADER;
    for (int i = 0; i < 1024 && config_mem[i][63:56] != 8'hFF; i++)
      if (config_mem[i][63:56] == 8'h02) begin
        int lane;
        int word;
        int c;
        int w;
        lane = int'(config_mem[i][55:48]);
        word = int'(config_mem[i][47:32]);
        c = (word - 'h40) / 16;
        w = (word - 'h40) % 16;
        if (w < 4)
          cmp_value[lane][c][32 * w +: 32] = config_mem[i][31:0];
        else if (w < 8)
          cmp_mask[lane][c][32 * (w - 4) +: 32] = config_mem[i][31:0];
      end
  endfunction

  // Block file fields
  function automatic logic [287:0] entry_word(int lane, int entry);
    return block_mem[lane * BLOCKS_PER_LANE + entry];
  endfunction

  // Clocks

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    #(period_ns / 2.0);
    forever begin
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  initial begin
    int phase_seed;
    aux_clk = 1'b0;
    if (!$value$plusargs("seed=%d", phase_seed))
      phase_seed = 1;
    aux_phase_ns = 0.137 + 0.611 * real'(phase_seed % 16);
    #(aux_phase_ns);
    forever begin
      aux_clk = 1'b1;
      #(AUX_HALF_NS);
      aux_clk = 1'b0;
      #(AUX_HALF_NS);
    end
  end

  always @(posedge core_clk) begin
    cyc = cyc + 1;
    if (cyc == 1)
      t_first_edge = $realtime;
  end

  // Lane register shadows

  int num_cmp;
  logic [2:0] sh_ctrl [LANES];
  logic [2:0] sh_ctrl_old [LANES];
  logic [MAX_CMP-1:0] sh_cmp_en [LANES];
  logic [MAX_CMP-1:0] sh_cmp_en_old [LANES];
  logic [MAX_CMP-1:0] sh_cmp_raw [LANES];
  logic [MAX_CMP-1:0] sh_cmp_raw_old [LANES];
  int sh_unc_until [LANES];
  int lock_count_cfg [LANES];
  int slip_wait_cfg [LANES];
  int lock_count_old [LANES];
  int slip_wait_old [LANES];
  int lock_cfg_changed [LANES];

  // Trigger unit shadow
  logic [31:0] tr_mask [4];
  logic [31:0] tr_mask_old [4];
  logic [15:0] tr_mask_hi [4];
  logic [15:0] tr_mask_hi_old [4];
  logic [7:0] tr_ctrl;
  logic [7:0] tr_ctrl_old;
  int tr_unc_until;

  function automatic void lane_shadow_reset(int lane);
    sh_ctrl[lane] = 3'b011;
    sh_ctrl_old[lane] = 3'b011;
    sh_cmp_en[lane] = '0;
    sh_cmp_en_old[lane] = '0;
    sh_cmp_raw[lane] = '0;
    sh_cmp_raw_old[lane] = '0;
    sh_unc_until[lane] = -1;
    lock_count_cfg[lane] = 64;
    slip_wait_cfg[lane] = 4;
    lock_count_old[lane] = 64;
    slip_wait_old[lane] = 4;
    lock_cfg_changed[lane] = -1;
  endfunction

  function automatic void trigger_shadow_reset();
    for (int n = 0; n < 4; n++) begin
      tr_mask[n] = '0;
      tr_mask_old[n] = '0;
      tr_mask_hi[n] = '0;
      tr_mask_hi_old[n] = '0;
    end
    tr_ctrl = '0;
    tr_ctrl_old = '0;
    tr_unc_until = -1;
  endfunction

  // PHY lanes

  int ph_mode [LANES];
  bit ph_pause [LANES];
  int ph_gap_permille;
  int ph_slip_delay_max;
  int ph_seg [LANES];
  int ph_pos [LANES];
  int ph_bad_pending [LANES];
  int ph_insert_pending [LANES];
  bit ph_want_data [LANES];
  int ph_want_seg [LANES];
  int ph_resume_seg [LANES];
  bit ph_locked [LANES];
  int ph_since_align [LANES];
  int al_needed [LANES];
  int slip_due [LANES];
  int last_slip [LANES];
  bit slip_prev [LANES];
  int bits_since_slip [LANES];
  bit await_kafter [LANES];
  bit await_hunt_blk [LANES];
  int nblk [LANES];
  int lock_run_left [LANES][$];
  bit lock_run [LANES];
  int locks_seen_phy [LANES];

  bit pb_bit [LANES][PHY_BUF];
  int pb_first [LANES][PHY_BUF];
  int pb_last [LANES][PHY_BUF];
  int pb_rd [LANES];
  int pb_cnt [LANES];

  int blk_entry [LANES][MAXB];
  int blk_cap [LANES][MAXB];
  logic [3:0] blk_header [LANES][MAXB];
  logic [7:0] blk_flags [LANES][MAXB];
  int blk_evn [LANES][MAXB];
  logic [7:0] blk_evcode [LANES][MAXB][MAX_EVENTS];
  logic [11:0] blk_evdata [LANES][MAXB][MAX_EVENTS];
  bit blk_evopt [LANES][MAXB][MAX_EVENTS];
  int cyc_blk [LANES][CYC_MAP];
  int last_cap_blk [LANES];

  // Hunt bookkeeping for the lock records
  int hunt_start_cyc [LANES][$];
  int hunt_start_blk [LANES][$];
  int hunt_after_reset [LANES][$];
  int slip_cyc [LANES][$];
  int slip_kafter [LANES][$];
  int loss_blk_q [LANES][$];

  // Block flags
  localparam logic [7:0] FLAG_OPTIONAL = 8'h01;
  localparam logic [7:0] FLAG_NO_RECORD = 8'h02;
  localparam logic [7:0] FLAG_TS_BUSY = 8'h04;

  // Class tracking
  int tk_hist [LANES][4];
  int tk_count [LANES];
  int tk_current [LANES];
  int cls_hist_cyc [LANES][$];
  int cls_hist_val [LANES][$];
  int lock_hist_cyc [LANES][$];
  int lock_hist_val [LANES][$];

  // Counters since the last clear
  bit cnt_valid [LANES];
  longint cnt_class_blocks [LANES][5];
  longint cnt_class_errors [LANES][5];
  longint cnt_cmp_hits [LANES][MAX_CMP];
  longint cnt_cmp_spread [LANES][MAX_CMP];

  // Payload ring map
  bit ring_valid [LANES];
  int ring_next [LANES];
  int ring_blk [LANES][256][2];
  int ring_blk_cap [LANES][256][2];
  bit frozen_expected;
  int freeze_trig_cap;
  bit ts_busy_bench;

  // Triggers, per capture cycle
  logic [3:0] exp_trig [CYC_MAP];
  logic [3:0] exp_trig_unc [CYC_MAP];
  int exp_trig_cycle [CYC_MAP];
  logic [5:0] cap_hits [LANES];
  logic [5:0] cap_hits_old [LANES];
  bit cap_unc [LANES];
  bit cap_any;
  int trq_cap [$];
  logic [11:0] trq_data [$];
  bit trq_opt [$];
  int trigger_latency_worst;
  longint trigger_cycles;
  logic [LANES-1:0] trig_lanes_at [CYC_MAP];
  bit trigger_lanes_seen [LANES];
  bit debug_triggers;
  bit debug_records;
  int debug_lane;
  bit debug_aux;
  int trigger_pulses;

  function automatic void phy_lane_reset(int lane);
    ph_mode[lane] = MODE_IDLE;
    ph_pause[lane] = 1'b0;
    ph_seg[lane] = 0;
    ph_pos[lane] = 0;
    ph_bad_pending[lane] = 0;
    ph_insert_pending[lane] = 0;
    ph_want_data[lane] = 1'b0;
    ph_want_seg[lane] = 0;
    ph_resume_seg[lane] = 0;
    ph_locked[lane] = 1'b0;
    ph_since_align[lane] = 0;
    al_needed[lane] = -1;
    slip_due[lane] = -1;
    last_slip[lane] = -100;
    slip_prev[lane] = 1'b0;
    bits_since_slip[lane] = 0;
    await_kafter[lane] = 1'b0;
    await_hunt_blk[lane] = 1'b0;
    pb_rd[lane] = 0;
    pb_cnt[lane] = 0;
    tk_count[lane] = 0;
    tk_current[lane] = 0;
    for (int i = 0; i < 4; i++)
      tk_hist[lane][i] = 0;
    cnt_valid[lane] = 1'b0;
    ring_valid[lane] = 1'b0;
    phy_valid[lane] = 1'b0;
    phy_data[lane] = '0;
  endfunction

  function automatic void pb_push(int lane, bit value, int first, int last);
    int w;
    if (pb_cnt[lane] >= PHY_BUF) begin
      fail("PHY buffer overflow");
      return;
    end
    w = (pb_rd[lane] + pb_cnt[lane]) % PHY_BUF;
    pb_bit[lane][w] = value;
    pb_first[lane][w] = first;
    pb_last[lane][w] = last;
    pb_cnt[lane]++;
  endfunction

  function automatic void push_block(int lane, logic [3:0] header, logic [127:0] payload, int entry);
    int seq;
    int slot;
    seq = nblk[lane];
    nblk[lane]++;
    slot = seq % MAXB;
    blk_entry[lane][slot] = entry;
    blk_cap[lane][slot] = -1;
    blk_header[lane][slot] = header;
    blk_flags[lane][slot] = '0;
    blk_evn[lane][slot] = 0;
    for (int i = 0; i < 132; i++) begin
      bit value;
      value = (i < 4) ? header[i] : payload[i - 4];
      pb_push(lane, value, (i == 0) ? seq : -1, (i == 131) ? seq : -1);
    end
  endfunction

  // Bad headers planned at given blocks: kind 0 stays in lock, kind 1 loses it
  int bad_plan_seq [LANES][$];
  int bad_plan_kind [LANES][$];

  function automatic void refill(int lane);
    while (pb_cnt[lane] < 200) begin
      if (bad_plan_seq[lane].size() > 0 && bad_plan_seq[lane][0] == nblk[lane] && ph_bad_pending[lane] == 0) begin
        void'(bad_plan_seq[lane].pop_front());
        if (bad_plan_kind[lane].pop_front() == 0) begin
          push_block(lane, BAD_HEADER, HUNT_PAYLOAD, ENTRY_HUNT);
          continue;
        end
        ph_bad_pending[lane] = 1;
        ph_insert_pending[lane] = 0;
        ph_locked[lane] = 1'b0;
        ph_since_align[lane] = -1000;
        lock_hist_cyc[lane].push_back(cyc);
        lock_hist_val[lane].push_back(0);
      end
      if (ph_bad_pending[lane] > 0) begin
        int seq;
        seq = nblk[lane];
        push_block(lane, BAD_HEADER, HUNT_PAYLOAD, ENTRY_BAD);
        if (lane == debug_lane)
          progress($sformatf("lane %0d bad block %0d, then %0d filler bits", lane, seq, ph_insert_pending[lane]));
        ph_bad_pending[lane]--;
        loss_blk_q[lane].push_back(seq);
        hunt_start_cyc[lane].push_back(-1);
        hunt_start_blk[lane].push_back(seq + 1);
        hunt_after_reset[lane].push_back(0);
        al_needed[lane] = ph_insert_pending[lane];
        for (int i = 0; i < ph_insert_pending[lane]; i++)
          pb_push(lane, i[0], -1, -1);
        ph_insert_pending[lane] = 0;
      end else if (ph_mode[lane] == MODE_DATA) begin
        int entry;
        logic [287:0] word;
        entry = seg_start[lane][ph_seg[lane]] + ph_pos[lane];
        word = entry_word(lane, entry);
        push_block(lane, word[287:284], word[283:156], entry);
        ph_pos[lane] = (ph_pos[lane] + 1) % seg_length[lane][ph_seg[lane]];
      end else begin
        push_block(lane, HUNT_HEADER, HUNT_PAYLOAD, ENTRY_HUNT);
      end
    end
  endfunction

  function automatic bit pb_pop(int lane, output int first, output int last);
    bit value;
    value = pb_bit[lane][pb_rd[lane]];
    first = pb_first[lane][pb_rd[lane]];
    last = pb_last[lane][pb_rd[lane]];
    pb_rd[lane] = (pb_rd[lane] + 1) % PHY_BUF;
    pb_cnt[lane]--;
    return value;
  endfunction

  function automatic int find_block(int lane, int capture);
    int b;
    if (capture < 0)
      return -1;
    b = cyc_blk[lane][capture % CYC_MAP] - 1;
    if (b < 0 || b >= nblk[lane])
      return -1;
    if (blk_cap[lane][b % MAXB] != capture)
      return -1;
    return b;
  endfunction

  function automatic void block_started(int lane, int seq);
    ph_since_align[lane]++;
    if (await_kafter[lane]) begin
      await_kafter[lane] = 1'b0;
      slip_kafter[lane][slip_kafter[lane].size() - 1] = seq;
      ph_since_align[lane] = 0;
    end
    if (await_hunt_blk[lane]) begin
      await_hunt_blk[lane] = 1'b0;
      hunt_start_blk[lane][hunt_start_blk[lane].size() - 1] = seq;
      ph_since_align[lane] = 0;
    end
    if (blk_entry[lane][seq % MAXB] == ENTRY_BAD)
      ph_since_align[lane] = -1;
  endfunction

  // Hunt end as the PHY sees it: no slip for long enough after alignment
  function automatic void check_assumed_lock(int lane);
    int needed;
    if (ph_locked[lane] || ph_mode[lane] == MODE_IDLE || ph_bad_pending[lane] > 0)
      return;
    needed = slip_wait_cfg[lane] + lock_count_cfg[lane] + 8;
    if (al_needed[lane] > 0 || ph_since_align[lane] < needed)
      return;
    ph_locked[lane] = 1'b1;
    al_needed[lane] = 0;
    locks_seen_phy[lane]++;
    if (lane == debug_lane)
      progress($sformatf("lane %0d taken as locked at block %0d", lane, nblk[lane]));
    lock_hist_cyc[lane].push_back(cyc);
    lock_hist_val[lane].push_back(1);
    if (lock_run[lane]) begin
      if (lock_run_left[lane].size() > 0) begin
        ph_bad_pending[lane] = 1;
        ph_insert_pending[lane] = lock_run_left[lane].pop_front();
        ph_locked[lane] = 1'b0;
        ph_since_align[lane] = -1000;
        lock_hist_cyc[lane].push_back(cyc);
        lock_hist_val[lane].push_back(0);
      end
    end else if (ph_want_data[lane]) begin
      ph_want_data[lane] = 1'b0;
      ph_mode[lane] = MODE_DATA;
      ph_seg[lane] = ph_want_seg[lane];
      ph_pos[lane] = 0;
    end
  endfunction

  // One PHY word per lane at each falling edge
  function automatic void phy_cycle(int lane);
    logic [19:0] word;
    bit gap;
    int first;
    int last;
    if (ph_mode[lane] == MODE_IDLE || ph_pause[lane]) begin
      phy_valid[lane] = 1'b0;
      phy_data[lane] = 20'($urandom);
      return;
    end
    gap = (ph_gap_permille > 0) && (($urandom % 1000) < ph_gap_permille);
    if (gap) begin
      phy_valid[lane] = 1'b0;
      phy_data[lane] = 20'($urandom);
      return;
    end
    refill(lane);
    if (slip_due[lane] >= 0 && cyc >= slip_due[lane]) begin
      void'(pb_pop(lane, first, last));
      if (last >= 0)
        blk_cap[lane][last % MAXB] = -2;
      slip_due[lane] = -1;
      await_kafter[lane] = 1'b1;
      if (first >= 0)
        block_started(lane, first);
    end
    for (int i = 0; i < 20; i++) begin
      word[i] = pb_pop(lane, first, last);
      if (first >= 0)
        block_started(lane, first);
      if (last >= 0)
        block_captured(lane, last, cyc + 1);
    end
    bits_since_slip[lane] += 20;
    phy_valid[lane] = 1'b1;
    phy_data[lane] = word;
    check_assumed_lock(lane);
  endfunction

  // Slip requests seen at the falling edge
  function automatic void slip_monitor(int lane);
    bit slip;
    slip = phy_slip[lane];
    if (!judging) begin
      slip_prev[lane] = 1'b0;
      return;
    end
    if ($isunknown(phy_slip[lane])) begin
      fail($sformatf("phy slip of lane %0d unknown", lane));
      return;
    end
    if (slip && slip_prev[lane])
      fail($sformatf("slip request of lane %0d longer than one cycle", lane));
    else if (slip) begin
      if (cyc - last_slip[lane] < 16)
        fail($sformatf("lane %0d slipped %0d cycles after its last slip", lane, cyc - last_slip[lane]));
      if (last_slip[lane] >= 0 && slip_wait_cfg[lane] > 1 &&
          bits_since_slip[lane] < (slip_wait_cfg[lane] - 1) * 132)
        fail($sformatf("lane %0d slipped after %0d bits, before its slip wait", lane, bits_since_slip[lane]));
      if (al_needed[lane] == 0 || ph_locked[lane])
        fail($sformatf("lane %0d requested a slip at an aligned boundary", lane));
      if (al_needed[lane] > 0)
        al_needed[lane]--;
      slip_cyc[lane].push_back(cyc);
      slip_kafter[lane].push_back(-1);
      if (lane == debug_lane)
        progress($sformatf("lane %0d slip, %0d still needed", lane, al_needed[lane]));
      last_slip[lane] = cyc;
      bits_since_slip[lane] = 0;
      slip_due[lane] = cyc + rand_range(0, ph_slip_delay_max);
      ph_since_align[lane] = 0;
    end
    slip_prev[lane] = slip;
  endfunction

  // Expected records of each block

  function automatic logic [5:0] hits_of(logic [MAX_CMP-1:0] enable, logic [MAX_CMP-1:0] raw,
                                         logic [5:0] match_desc, logic [5:0] match_raw);
    logic [5:0] hits;
    hits = '0;
    for (int c = 0; c < MAX_CMP; c++)
      if (c < num_cmp && enable[c])
        hits[c] = raw[c] ? match_raw[c] : match_desc[c];
    return hits;
  endfunction

  function automatic int events_of(logic [2:0] ctrl, logic [3:0] header, int cls, int errors, bit change,
                                   int old_class, logic [5:0] hits,
                                   output logic [7:0] codes [MAX_EVENTS], output logic [11:0] datas [MAX_EVENTS]);
    int n;
    n = 0;
    for (int k = 0; k < MAX_EVENTS; k++) begin
      codes[k] = '0;
      datas[k] = '0;
    end
    if (!ctrl[0])
      return 0;
    if (change) begin
      codes[n] = 8'h03;
      datas[n] = 12'((old_class << 4) | cls);
      n++;
    end
    if (ctrl[1] && cls >= 1 && cls <= 4 && errors > 0) begin
      codes[n] = 8'h04;
      datas[n] = 12'((cls << 8) | (errors & 255));
      n++;
    end
    if (hits != 0) begin
      codes[n] = 8'h05;
      datas[n] = {6'b0, hits};
      n++;
    end
    if (ctrl[2]) begin
      codes[n] = 8'h06;
      datas[n] = {header, 4'(cls), 4'((errors > 15) ? 15 : errors)};
      n++;
    end
    return n;
  endfunction

  function automatic logic [5:0] hunt_matches(int lane);
    logic [5:0] m;
    m = '0;
    for (int c = 0; c < MAX_CMP; c++)
      m[c] = ((HUNT_PAYLOAD ^ cmp_value[lane][c]) & cmp_mask[lane][c]) == '0;
    return m;
  endfunction

  function automatic void block_captured(int lane, int seq, int capture);
    int slot;
    int entry;
    logic [287:0] word;
    logic [3:0] header;
    int cls;
    int errors;
    logic [5:0] match_raw;
    logic [5:0] match_desc;
    logic [5:0] hits;
    logic [5:0] hits_old;
    bit change;
    int old_class;
    bit uncertain;
    bit hidden;
    logic [7:0] codes [MAX_EVENTS];
    logic [11:0] datas [MAX_EVENTS];
    logic [7:0] codes_old [MAX_EVENTS];
    logic [11:0] datas_old [MAX_EVENTS];
    int n;
    int n_old;
    slot = seq % MAXB;
    if (blk_cap[lane][slot] == -2)
      return;
    blk_cap[lane][slot] = capture;
    cyc_blk[lane][capture % CYC_MAP] = seq + 1;
    last_cap_blk[lane] = seq;
    entry = blk_entry[lane][slot];
    header = blk_header[lane][slot];
    if (entry >= 0) begin
      word = entry_word(lane, entry);
      cls = int'(word[27:24]);
      errors = int'(word[23:16]);
      match_raw = word[13:8];
      match_desc = word[5:0];
    end else begin
      cls = 0;
      errors = 0;
      match_raw = hunt_matches(lane);
      match_desc = match_raw;
    end
    // a hunt block that this lane takes for a data block is descrambled with an unknown key
    hidden = entry == ENTRY_HUNT && hunt_is_data[lane];
    if (entry == ENTRY_BAD) begin
      for (int h = hunt_start_cyc[lane].size() - 1; h >= 0; h--)
        if (hunt_start_cyc[lane][h] == -1)
          hunt_start_cyc[lane][h] = capture;
      cap_hits[lane] = '0;
      cap_hits_old[lane] = '0;
      return;
    end

    // class tracking
    change = 1'b0;
    old_class = tk_current[lane];
    for (int i = 3; i > 0; i--)
      tk_hist[lane][i] = tk_hist[lane][i - 1];
    tk_hist[lane][0] = cls;
    if (tk_count[lane] < 4)
      tk_count[lane]++;
    if (tk_count[lane] == 4 && tk_hist[lane][1] == cls && tk_hist[lane][2] == cls && tk_hist[lane][3] == cls &&
        cls != tk_current[lane]) begin
      change = 1'b1;
      tk_current[lane] = cls;
      cls_hist_cyc[lane].push_back(capture);
      cls_hist_val[lane].push_back(cls);
    end

    // records with the new and, near a register write, the old settings
    uncertain = capture <= sh_unc_until[lane];
    hits = hits_of(sh_cmp_en[lane], sh_cmp_raw[lane], match_desc, match_raw);
    hits_old = uncertain ? hits_of(sh_cmp_en_old[lane], sh_cmp_raw_old[lane], match_desc, match_raw)
                         : hits;
    if (hidden) begin
      hits = hits_of(sh_cmp_en[lane], sh_cmp_raw[lane], 6'h3F, match_raw);
      hits_old = hits_of(sh_cmp_en[lane], sh_cmp_raw[lane], 6'h00, match_raw);
    end
    n = events_of(sh_ctrl[lane], header, cls, errors, change, old_class, hits, codes, datas);
    n_old = uncertain ? events_of(sh_ctrl_old[lane], header, cls, errors, change, old_class, hits_old, codes_old, datas_old)
                      : 0;
    blk_evn[lane][slot] = n;
    for (int k = 0; k < MAX_EVENTS; k++) begin
      blk_evcode[lane][slot][k] = codes[k];
      blk_evdata[lane][slot][k] = datas[k];
      blk_evopt[lane][slot][k] = 1'b0;
    end
    if (uncertain) begin
      // merge both lists in record order, every entry optional
      int m;
      int i;
      int j;
      logic [7:0] mc [MAX_EVENTS];
      logic [11:0] md [MAX_EVENTS];
      m = 0;
      i = 0;
      j = 0;
      while ((i < n || j < n_old) && m < MAX_EVENTS) begin
        if (j >= n_old || (i < n && codes[i] <= codes_old[j])) begin
          if (j < n_old && codes[i] == codes_old[j] && datas[i] == datas_old[j])
            j++;
          mc[m] = codes[i];
          md[m] = datas[i];
          i++;
        end else begin
          mc[m] = codes_old[j];
          md[m] = datas_old[j];
          j++;
        end
        m++;
      end
      blk_evn[lane][slot] = m;
      for (int k = 0; k < m; k++) begin
        blk_evcode[lane][slot][k] = mc[k];
        blk_evdata[lane][slot][k] = md[k];
        blk_evopt[lane][slot][k] = 1'b1;
      end
    end
    if (ts_busy_bench)
      blk_flags[lane][slot] |= FLAG_OPTIONAL | FLAG_TS_BUSY;
    if (hidden && hits != hits_old) begin
      blk_flags[lane][slot] |= FLAG_OPTIONAL;
      for (int k = 0; k < blk_evn[lane][slot]; k++)
        blk_evopt[lane][slot][k] = 1'b1;
    end

    // counters
    if (cnt_valid[lane]) begin
      cnt_class_blocks[lane][cls]++;
      if (cls > 0)
        cnt_class_errors[lane][cls] += errors;
      for (int c = 0; c < MAX_CMP; c++) begin
        if (hits_old[c] && hits[c])
          cnt_cmp_hits[lane][c]++;
        else if (hits_old[c] || hits[c])
          cnt_cmp_spread[lane][c]++;
      end
    end

    // payload ring
    if (ring_valid[lane] && !frozen_expected) begin
      int e;
      e = ring_next[lane];
      ring_blk[lane][e][1] = ring_blk[lane][e][0];
      ring_blk_cap[lane][e][1] = ring_blk_cap[lane][e][0];
      ring_blk[lane][e][0] = seq;
      ring_blk_cap[lane][e][0] = capture;
      ring_next[lane] = (e + 1) % 256;
    end

    // hits for the trigger unit
    cap_hits[lane] = hits;
    cap_hits_old[lane] = hits_old;
    cap_unc[lane] = uncertain || (hidden && hits != hits_old);
    if (hits != 0 || hits_old != 0)
      cap_any = 1'b1;
  endfunction

  function automatic logic [11:0] trigger_data(logic [31:0] masks [4], logic [15:0] masks_hi [4], logic [7:0] ctrl,
                                               logic [5:0] hits [LANES]);
    logic [3:0] fired;
    logic [7:0] columns;
    fired = '0;
    columns = '0;
    for (int n = 0; n < 4; n++) begin
      if (!ctrl[n])
        continue;
      for (int lane = 0; lane < LANES; lane++)
        if ((masks[n][4 * lane +: 4] & hits[lane][3:0]) != 0 || (masks_hi[n][2 * lane +: 2] & hits[lane][5:4]) != 0) begin
          fired[n] = 1'b1;
          columns[2 * (lane % 4) + lane / 4] = 1'b1;
        end
    end
    if (fired == 0)
      return '0;
    return {fired, columns};
  endfunction

  // Trigger expectation of the blocks captured at one edge
  function automatic void trigger_expect(int capture);
    logic [11:0] now;
    logic [11:0] earlier;
    logic [5:0] old_hits [LANES];
    logic [5:0] new_hits [LANES];
    bit uncertain;
    int slot;
    slot = (capture + 8) % CYC_MAP;
    exp_trig[slot] = '0;
    exp_trig_unc[slot] = '0;
    exp_trig_cycle[slot] = capture + 8;
    if (!cap_any)
      return;
    uncertain = capture <= tr_unc_until;
    for (int lane = 0; lane < LANES; lane++) begin
      new_hits[lane] = cap_hits[lane];
      old_hits[lane] = cap_unc[lane] ? cap_hits_old[lane] : cap_hits[lane];
      if (cap_unc[lane])
        uncertain = 1'b1;
    end
    now = trigger_data(tr_mask, tr_mask_hi, tr_ctrl, new_hits);
    earlier = uncertain ? trigger_data(tr_mask_old, tr_mask_hi_old, tr_ctrl_old, old_hits) : now;
    exp_trig[slot] = now[11:8];
    exp_trig_unc[slot] = now[11:8] ^ earlier[11:8];
    trig_lanes_at[slot] = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (now[2 * (lane % 4) + lane / 4])
        trig_lanes_at[slot][lane] = 1'b1;
    if (now != earlier && now[11:8] == earlier[11:8])
      exp_trig_unc[slot] = now[11:8];
    if (now[11:8] != 0 || earlier[11:8] != 0) begin
      trq_cap.push_back(capture);
      trq_data.push_back(now[11:8] != 0 ? now : earlier);
      trq_opt.push_back(now != earlier || ts_busy_bench);
      if (!frozen_expected && (now[11:8] & tr_ctrl[7:4]) != 0 && now == earlier) begin
        frozen_expected = 1'b1;
        freeze_trig_cap = capture;
        progress($sformatf("trigger with freeze from blocks captured at edge %0d", capture));
      end
    end
  endfunction

  // Trigger outputs, checked in every cycle
  function automatic void trigger_monitor();
    int slot;
    logic [3:0] expected;
    logic [3:0] unc;
    if (!judging)
      return;
    if ($isunknown(trig_out)) begin
      fail("trig_out unknown");
      return;
    end
    slot = cyc % CYC_MAP;
    expected = (exp_trig_cycle[slot] == cyc) ? exp_trig[slot] : 4'b0;
    unc = (exp_trig_cycle[slot] == cyc) ? exp_trig_unc[slot] : 4'b0;
    if (core_reset_window())
      unc = 4'hF;
    if (((trig_out ^ expected) & ~unc) != 0)
      fail($sformatf("trig_out %b, expected %b (blocks captured at edge %0d)", trig_out, expected, cyc - 8));
    for (int n = 0; n < 4; n++)
      if (trig_out[n]) begin
        int latency;
        latency = -1;
        for (int back = 0; back < 24 && latency < 0; back++) begin
          int s;
          s = (cyc - back) % CYC_MAP;
          if (exp_trig_cycle[s] == cyc - back && (exp_trig[s][n] || exp_trig_unc[s][n]))
            latency = 9 + back;
        end
        if (latency > trigger_latency_worst)
          trigger_latency_worst = latency;
        trigger_pulses++;
      end
    if (trig_out != 0) begin
      trigger_cycles++;
      for (int lane = 0; lane < LANES; lane++)
        if (exp_trig_cycle[slot] == cyc && (exp_trig[slot] & trig_out) != 0 && trig_lanes_at[slot][lane])
          trigger_lanes_seen[lane] = 1'b1;
    end
  endfunction

  // Merged stream: handshake, order, time base

  localparam int MAX_EPOCHS = 256;
  int ep_total;
  int rec_ep;
  int next_ep;
  int ep_low [MAX_EPOCHS];
  int ep_span [MAX_EPOCHS];
  bit ep_constrained [MAX_EPOCHS];
  int ep_cands [MAX_EPOCHS][$];
  int ep_t0 [MAX_EPOCHS];
  bit ep_closed [MAX_EPOCHS];
  bit ep_fixed [MAX_EPOCHS];
  int ep_ts_write [MAX_EPOCHS];
  int ep_started_by_ts [MAX_EPOCHS];
  logic [63:0] ep_pend [MAX_EPOCHS][$];
  int ep_pend_aux [MAX_EPOCHS][$];

  bit rr_value;
  int rr_stall_until;
  int rr_random_permille;
  int rr_short_max;
  int rr_short_until;
  bit prev_valid;
  bit prev_taken;
  logic [63:0] prev_data;
  bit have_last;
  logic [63:0] last_rec;
  bit ts_switch_armed;
  longint records_total;
  longint records_since_reset;
  int records_source [16];
  int window_start;
  int window_end;
  longint window_records;
  int last_record_cycle;
  int core_fall_cycle;
  int core_rise_cycle;
  bit core_in_reset;

  function automatic bit core_reset_window();
    if (core_in_reset)
      return 1'b1;
    return (core_rise_cycle >= 0) && (cyc <= core_rise_cycle + 2);
  endfunction

  function automatic int new_epoch(int low, int span, int ts_write);
    int ep;
    ep = ep_total;
    if (ep_total < MAX_EPOCHS - 1)
      ep_total++;
    else
      fail("too many time bases");
    ep_low[ep] = low;
    ep_span[ep] = span;
    ep_constrained[ep] = 1'b0;
    ep_cands[ep].delete();
    ep_t0[ep] = -1000000;
    ep_closed[ep] = 1'b0;
    ep_fixed[ep] = 1'b1;
    ep_ts_write[ep] = -1;
    ep_started_by_ts[ep] = ts_write;
    ep_pend[ep].delete();
    ep_pend_aux[ep].delete();
    return ep;
  endfunction

  // Narrow the candidate time bases with one record
  function automatic void constrain(int ep, logic [63:0] rec, int aux_id);
    int stamp;
    int source;
    int kept [$];
    if (ep_t0[ep] > -1000000)
      return;
    stamp = int'(rec[63:24]);
    source = int'(rec[23:20]);
    if (stamp < 32)
      return;
    if (source <= 7) begin
      if (!ep_constrained[ep]) begin
        for (int t0 = ep_low[ep]; t0 < ep_low[ep] + ep_span[ep]; t0++)
          if (find_block(source, t0 + stamp) >= 0)
            kept.push_back(t0);
      end else begin
        foreach (ep_cands[ep][i])
          if (find_block(source, ep_cands[ep][i] + stamp) >= 0)
            kept.push_back(ep_cands[ep][i]);
      end
    end else if ((source == 8 || source == 9) && aux_id >= 0 && ax_is_byte[aux_id]) begin
      int first;
      int last;
      first = time_to_edge(ax_t_lo[aux_id] - 10.0) - stamp - 1;
      last = time_to_edge(ax_t_hi[aux_id] + 10.0) - stamp + 1;
      if (!ep_constrained[ep]) begin
        for (int t0 = first; t0 <= last; t0++)
          if (t0 >= ep_low[ep] && t0 < ep_low[ep] + ep_span[ep] &&
              aux_error_ns(aux_id, t0, stamp) <= 10.0)
            kept.push_back(t0);
      end else begin
        foreach (ep_cands[ep][i])
          if (aux_error_ns(aux_id, ep_cands[ep][i], stamp) <= 10.0)
            kept.push_back(ep_cands[ep][i]);
      end
    end else
      return;
    ep_constrained[ep] = 1'b1;
    ep_cands[ep] = kept;
    if (kept.size() == 0) begin
      fail($sformatf("record %016h fits no common time base with the records before it", rec));
      ep_t0[ep] = ep_low[ep];
      return;
    end
    if (kept.size() == 1 && source <= 7) begin
      ep_t0[ep] = kept[0];
      progress($sformatf("time base %0d: count zero at edge %0d", ep, kept[0]));
      process_pending(ep);
    end
  endfunction

  function automatic void process_pending(int ep);
    while (ep_pend[ep].size() > 0) begin
      logic [63:0] rec;
      int aux_id;
      rec = ep_pend[ep].pop_front();
      aux_id = ep_pend_aux[ep].pop_front();
      check_record(ep, rec, aux_id);
    end
  endfunction

  function automatic void close_epoch(int ep);
    if (ep < 0 || ep_closed[ep])
      return;
    ep_closed[ep] = 1'b1;
    if (ep_t0[ep] <= -1000000) begin
      if (ep_pend[ep].size() == 0)
        return;
      if (!ep_constrained[ep]) begin
        // only records stamped near zero: their contents were checked, their stamps cannot be
        foreach (ep_pend[ep][i])
          if (ep_pend[ep][i][23:20] <= 4'd7 || ep_pend[ep][i][23:20] == 4'd15)
            fail($sformatf("time base %0d has lane or trigger records but no stamp that fixes it", ep));
        ep_fixed[ep] = 1'b0;
        ep_t0[ep] = ep_low[ep];
        progress($sformatf("time base %0d: only records stamped near zero", ep));
        process_pending(ep);
        return;
      end
      if (ep_cands[ep].size() == 0) begin
        fail($sformatf("time base %0d has records but no stamp that fixes it", ep));
        return;
      end
      ep_t0[ep] = ep_cands[ep][ep_cands[ep].size() / 2];
      progress($sformatf("time base %0d: count zero near edge %0d (from AUX records)", ep, ep_t0[ep]));
    end
    process_pending(ep);
  endfunction

  // Sink ready for the coming edge
  function automatic void drive_ready();
    bit ready;
    ready = 1'b1;
    if (cyc < rr_stall_until)
      ready = 1'b0;
    if (cyc < rr_short_until)
      ready = 1'b0;
    else if (rr_random_permille > 0 && ($urandom % 1000) < rr_random_permille) begin
      rr_short_until = cyc + rand_range(1, rr_short_max);
      ready = 1'b0;
    end
    rr_value = ready;
    rec_ready = ready;
  endfunction

  function automatic void stream_monitor();
    if (!judging) begin
      prev_valid = 1'b0;
      prev_taken = 1'b0;
      return;
    end
    if ($isunknown(rec_valid)) begin
      fail("rec_valid unknown");
      return;
    end
    if (core_reset_window()) begin
      if (core_in_reset && cyc >= core_fall_cycle + 8 && rec_valid)
        fail($sformatf("rec_valid high after edge %0d of the core reset", cyc - core_fall_cycle));
      prev_valid = 1'b0;
      prev_taken = 1'b0;
      if (core_in_reset)
        return;
    end
    if (prev_valid && !prev_taken) begin
      if (!rec_valid)
        fail($sformatf("rec_valid fell before its record %016h was taken", prev_data));
      else if (rec_data !== prev_data)
        fail($sformatf("rec_data changed from %016h to %016h while waiting", prev_data, rec_data));
    end
    prev_valid = rec_valid;
    prev_data = rec_data;
    prev_taken = rec_valid && rr_value;
    if (rec_valid && rr_value) begin
      if ($isunknown(rec_data))
        fail("rec_data unknown in a transfer");
      else
        record_taken(rec_data);
    end
  endfunction

  function automatic void record_taken(logic [63:0] rec);
    int source;
    int aux_id;
    int ep;
    source = int'(rec[23:20]);
    if (debug_records)
      progress($sformatf("record %016h", rec));
    records_total++;
    records_since_reset++;
    records_source[source]++;
    last_record_cycle = cyc;
    if (cyc + 1 >= window_start && cyc + 1 < window_end)
      window_records++;

    // order, with the one allowed step back at a timestamp start
    if (ts_switch_armed && have_last && sdiff40(rec[63:24], last_rec[63:24]) < -1000) begin
      ts_switch_armed = 1'b0;
      close_epoch(rec_ep);
      rec_ep = next_ep;
      progress($sformatf("first record after the timestamp start: %016h", rec));
    end else if (have_last) begin
      longint d;
      d = sdiff40(rec[63:24], last_rec[63:24]);
      if (d < 0 || (d == 0 && source_rank(source) < source_rank(int'(last_rec[23:20]))))
        fail($sformatf("record %016h leaves after %016h", rec, last_rec));
    end
    if (source_rank(source) < 0)
      fail($sformatf("record %016h has an unknown source", rec));
    have_last = 1'b1;
    last_rec = rec;

    ep = rec_ep;
    aux_id = -1;
    if (source == 8 || source == 9)
      aux_id = aux_match(source - 8, rec);
    if (source == 10)
      corr_delivered(rec, ep);
    ep_pend[ep].push_back(rec);
    ep_pend_aux[ep].push_back(aux_id);
    if (ep_t0[ep] > -1000000)
      process_pending(ep);
    else
      constrain(ep, rec, aux_id);
  endfunction

  function automatic void check_record(int ep, logic [63:0] rec, int aux_id);
    int source;
    source = int'(rec[23:20]);
    if (source <= 7)
      lane_record(ep, source, rec[63:24], rec[19:12], rec[11:0]);
    else if (source == 8 || source == 9)
      aux_stamp_check(ep, aux_id, rec);
    else if (source == 15)
      trigger_record(ep, rec);
  endfunction

  // Lane records

  bit sb_locked [LANES];
  int sb_ptr_blk [LANES];
  int sb_ptr_ev [LANES];
  int sb_lock_blk [LANES];
  int sb_hunt [LANES];
  int sb_slip_idx [LANES];
  int sb_run [LANES];
  bit sb_seen_loss [LANES];
  longint sb_dropped [LANES];
  int sb_losses [LANES];
  int sb_locks [LANES];
  int sb_lock_lost [LANES];
  int sb_delivered [LANES];
  int sb_min_run [LANES];
  int lock_offsets_seen [LANES][132];
  bit lossy_run;

  function automatic void lane_sb_reset(int lane);
    sb_locked[lane] = 1'b0;
    sb_ptr_blk[lane] = 0;
    sb_ptr_ev[lane] = 0;
    sb_lock_blk[lane] = -1;
    sb_run[lane] = 0;
    sb_seen_loss[lane] = 1'b0;
    sb_min_run[lane] = 1000000;
  endfunction

  function automatic bit event_mandatory(int lane, int b, int k);
    int slot;
    slot = b % MAXB;
    if (b <= sb_lock_blk[lane])
      return 1'b0;
    if (blk_entry[lane][slot] == ENTRY_BAD)
      return 1'b0;
    if ((blk_flags[lane][slot] & (FLAG_OPTIONAL | FLAG_NO_RECORD)) != 0)
      return 1'b0;
    return !blk_evopt[lane][slot][k];
  endfunction

  // Walk the expected records of a lane up to block b; returns mandatory records passed over
  function automatic int lane_walk(int lane, int b);
    int missing;
    missing = 0;
    while (sb_ptr_blk[lane] < b) begin
      int slot;
      slot = sb_ptr_blk[lane] % MAXB;
      if (blk_cap[lane][slot] >= 0)
        for (int k = sb_ptr_ev[lane]; k < blk_evn[lane][slot]; k++)
          if (event_mandatory(lane, sb_ptr_blk[lane], k))
            missing++;
      sb_ptr_blk[lane]++;
      sb_ptr_ev[lane] = 0;
    end
    return missing;
  endfunction

  function automatic string expected_list(int lane, int b);
    string text;
    int slot;
    slot = b % MAXB;
    text = "";
    for (int k = 0; k < blk_evn[lane][slot]; k++)
      text = {text, $sformatf(" %02h:%03h%s", blk_evcode[lane][slot][k], blk_evdata[lane][slot][k],
                              blk_evopt[lane][slot][k] ? "?" : "")};
    if (text == "")
      text = " none";
    return text;
  endfunction

  function automatic void lane_lock_record(int lane, int b, logic [11:0] data);
    int h;
    int start;
    int capture;
    int slips;
    int k_align;
    int last_k;
    int low;
    int high;
    h = sb_hunt[lane];
    capture = blk_cap[lane][b % MAXB];
    if (h >= hunt_start_cyc[lane].size()) begin
      fail($sformatf("lane %0d lock record with no hunt under way", lane));
      return;
    end
    start = hunt_start_cyc[lane][h];
    slips = 0;
    last_k = -1;
    while (sb_slip_idx[lane] < slip_cyc[lane].size() && slip_cyc[lane][sb_slip_idx[lane]] < start)
      sb_slip_idx[lane]++;
    for (int i = sb_slip_idx[lane]; i < slip_cyc[lane].size() && slip_cyc[lane][i] <= capture; i++) begin
      slips++;
      last_k = slip_kafter[lane][i];
    end
    k_align = (slips > 0) ? last_k : hunt_start_blk[lane][h];
    if (data != 12'((slips > 4095) ? 4095 : slips))
      fail($sformatf("lane %0d lock record counts %0d slips, %0d requested", lane, data, slips));
    low = k_align + lock_count_cfg[lane] - 1;
    high = k_align + slip_wait_cfg[lane] + lock_count_cfg[lane] + 2 + (hunt_after_reset[lane][h] != 0 ? 6 : 0);
    if (lock_cfg_changed[lane] >= start) begin
      // the lock settings changed during this hunt, either value may have counted
      int low_old;
      int high_old;
      low_old = k_align + ((lock_count_old[lane] < lock_count_cfg[lane]) ? lock_count_old[lane] : lock_count_cfg[lane]) - 1;
      high_old = k_align + slip_wait_old[lane] + lock_count_old[lane] + 2 + (hunt_after_reset[lane][h] != 0 ? 6 : 0);
      if (low_old < low)
        low = low_old;
      if (high_old > high)
        high = high_old;
    end
    if (k_align < 0 || b < low || b > high)
      fail($sformatf("lane %0d lock on block %0d, expected between %0d and %0d", lane, b, low, high));
    if (slips < 132)
      lock_offsets_seen[lane][slips]++;
    sb_locks[lane]++;
  endfunction

  function automatic void lane_record(int ep, int lane, logic [39:0] stamp, logic [7:0] code, logic [11:0] data);
    int capture;
    int b;
    int slot;
    int missing;
    int k;
    capture = ep_t0[ep] + int'(stamp);
    b = find_block(lane, capture);
    if (stamp == 0 && ep_started_by_ts[ep] >= 0) begin
      // a block captured just before the counters cleared carries the clamped stamp zero
      b = -1;
      for (int back = 24; back >= 0 && b < 0; back--) begin
        int c;
        c = find_block(lane, capture - back);
        if (c >= 0 && c >= sb_ptr_blk[lane])
          for (int k = (c == sb_ptr_blk[lane]) ? sb_ptr_ev[lane] : 0; k < blk_evn[lane][c % MAXB]; k++)
            if (blk_evcode[lane][c % MAXB][k] == code && blk_evdata[lane][c % MAXB][k] == data)
              b = c;
      end
    end
    if (b < 0) begin
      fail($sformatf("lane %0d record %02h:%03h stamp %0d (edge %0d) matches no block capture",
                     lane, code, data, stamp, capture));
      return;
    end
    slot = b % MAXB;
    if (ep_ts_write[ep] >= 0 && blk_cap[lane][slot] > ep_ts_write[ep] + 60)
      fail($sformatf("lane %0d wrote a record for a block captured %0d cycles after the timestamp start",
                     lane, blk_cap[lane][slot] - ep_ts_write[ep]));
    if (ep_started_by_ts[ep] >= 0 && blk_cap[lane][slot] < ep_t0[ep] - 24)
      fail($sformatf("lane %0d record after the timestamp start from a block captured before it", lane));
    sb_delivered[lane]++;
    if (lane == debug_lane)
      progress($sformatf("lane %0d record %02h:%03h block %0d (edge %0d)", lane, code, data, b, blk_cap[lane][slot]));

    if (!sb_locked[lane]) begin
      if (code != 8'h01) begin
        fail($sformatf("lane %0d record %02h:%03h of block %0d before its lock record", lane, code, data, b));
        return;
      end
      lane_lock_record(lane, b, data);
      sb_locked[lane] = 1'b1;
      sb_lock_blk[lane] = b;
      sb_ptr_blk[lane] = b + 1;
      sb_ptr_ev[lane] = 0;
      return;
    end

    if (code == 8'h01) begin
      fail($sformatf("lane %0d second lock record (block %0d) without a loss", lane, b));
      return;
    end

    if (code == 8'h02) begin
      missing = lane_walk(lane, b);
      if (missing > 0 && !lossy_run)
        fail($sformatf("lane %0d missed %0d records before its loss of lock", lane, missing));
      if (loss_blk_q[lane].size() == 0 || loss_blk_q[lane][0] != b)
        fail($sformatf("lane %0d lost lock on block %0d, expected block %0d", lane, b,
                       loss_blk_q[lane].size() ? loss_blk_q[lane][0] : -1));
      if (loss_blk_q[lane].size() > 0)
        void'(loss_blk_q[lane].pop_front());
      sb_locked[lane] = 1'b0;
      sb_lock_lost[lane]++;
      sb_hunt[lane]++;
      sb_ptr_blk[lane] = b + 1;
      sb_ptr_ev[lane] = 0;
      return;
    end

    if (code == 8'h0F) begin
      // records lost in the trace FIFO: the next expected record carries this stamp
      int count;
      int skipped;
      if (!lossy_run)
        fail($sformatf("lane %0d lost %0d records in its trace FIFO", lane, data));
      while (sb_ptr_blk[lane] < nblk[lane] &&
             (blk_cap[lane][sb_ptr_blk[lane] % MAXB] < 0 || sb_ptr_ev[lane] >= blk_evn[lane][sb_ptr_blk[lane] % MAXB]))
      begin
        sb_ptr_blk[lane]++;
        sb_ptr_ev[lane] = 0;
      end
      if (sb_ptr_blk[lane] != b)
        fail($sformatf("lane %0d loss record stamped %0d (block %0d), first lost record is of block %0d",
                       lane, stamp, b, sb_ptr_blk[lane]));
      if (sb_seen_loss[lane] && sb_run[lane] < 63)
        fail($sformatf("lane %0d delivered only %0d records between two loss records", lane, sb_run[lane]));
      if (sb_seen_loss[lane] && sb_run[lane] < sb_min_run[lane])
        sb_min_run[lane] = sb_run[lane];
      count = int'(data);
      skipped = 0;
      while (skipped < count && sb_ptr_blk[lane] < nblk[lane]) begin
        slot = sb_ptr_blk[lane] % MAXB;
        if (blk_cap[lane][slot] >= 0 && sb_ptr_ev[lane] < blk_evn[lane][slot]) begin
          sb_ptr_ev[lane]++;
          skipped++;
        end else begin
          sb_ptr_blk[lane]++;
          sb_ptr_ev[lane] = 0;
        end
      end
      sb_dropped[lane] += count;
      sb_losses[lane]++;
      sb_seen_loss[lane] = 1'b1;
      sb_run[lane] = 0;
      return;
    end

    missing = lane_walk(lane, b);
    k = -1;
    for (int i = sb_ptr_ev[lane]; i < blk_evn[lane][slot] && k < 0; i++)
      if (blk_evcode[lane][slot][i] == code && (blk_evdata[lane][slot][i] == data || blk_evopt[lane][slot][i] &&
          blk_evcode[lane][slot][i] == 8'h05))
        k = i;
    if (k < 0) begin
      fail($sformatf("lane %0d record %02h:%03h for block %0d (edge %0d, entry %0d), expected%s", lane, code, data,
                     b, blk_cap[lane][slot], blk_entry[lane][slot], expected_list(lane, b)));
      return;
    end
    for (int i = sb_ptr_ev[lane]; i < k; i++)
      if (event_mandatory(lane, b, i))
        missing++;
    if ((blk_flags[lane][slot] & FLAG_NO_RECORD) != 0)
      fail($sformatf("lane %0d wrote record %02h for block %0d, which must write none", lane, code, b));
    if (missing > 0)
      fail($sformatf("lane %0d missed %0d records before %02h:%03h of block %0d", lane, missing, code, data, b));
    sb_ptr_ev[lane] = k + 1;
    sb_run[lane]++;
  endfunction

  // Every record that should have left by now has left
  function automatic void lane_final_check(int lane);
    int missing;
    int b;
    if (!sb_locked[lane]) begin
      if (ph_locked[lane] && ph_mode[lane] != MODE_IDLE)
        fail($sformatf("lane %0d never delivered its lock record", lane));
      return;
    end
    b = sb_ptr_blk[lane];
    missing = lane_walk(lane, nblk[lane]);
    if (missing > 0)
      fail($sformatf("lane %0d: %0d records from block %0d on were never delivered", lane, missing, b));
  endfunction

  // Trigger records

  // A 0x0F record of the trigger unit takes the place and the stamp of the first record that its full queue
  // dropped. It counts that record and the later ones dropped before recording resumed, so every record between
  // its stamp and the next trigger record delivered was lost.
  int trig_lost_pending;
  int trig_lost_capture;
  longint trig_lost_sum;
  longint trig_records_seen;
  longint trig_skipped_low;
  longint trig_skipped_high;

  function automatic void trigger_record(int ep, logic [63:0] rec);
    int capture;
    int skipped;
    int skipped_mandatory;
    int first;
    capture = ep_t0[ep] + int'(rec[63:24]);
    if (rec[19:12] != 8'h0F && rec[19:12] != 8'h60) begin
      fail($sformatf("trigger unit record with code %02h", rec[19:12]));
      return;
    end
    if (rec[19:12] == 8'h60)
      trig_records_seen++;
    if (debug_triggers)
      progress($sformatf("trigger record %016h for edge %0d, next expected edge %0d", rec, capture,
                         trq_cap.size() ? trq_cap[0] : -1));

    // take the expected records of blocks captured before this one
    skipped = 0;
    skipped_mandatory = 0;
    first = -1;
    while (trq_cap.size() > 0 && trq_cap[0] < capture) begin
      if (first < 0)
        first = trq_cap[0];
      skipped++;
      if (!trq_opt[0])
        skipped_mandatory++;
      void'(trq_cap.pop_front());
      void'(trq_data.pop_front());
      void'(trq_opt.pop_front());
    end
    trig_skipped_low += skipped_mandatory;
    trig_skipped_high += skipped;

    // compare the records skipped since a loss record with its count, which saturates at 0xFFF
    if (trig_lost_pending >= 0) begin
      if (rec[19:12] == 8'h0F)
        fail("two trigger unit loss records in a row");
      else if ((trig_lost_pending == 'hFFF) ? skipped < 'hFFF :
               (trig_lost_pending < skipped_mandatory || trig_lost_pending > skipped))
        fail($sformatf("trigger loss record counts %0d lost, %0d to %0d records of edges %0d to %0d were not delivered",
                       trig_lost_pending, skipped_mandatory, skipped, trig_lost_capture, capture - 1));
      trig_lost_pending = -1;
    end else if (trig_skipped_low > trig_lost_sum + 4)
      fail($sformatf("%0d trigger records missing, of blocks captured from edge %0d to %0d, beyond those counted lost",
                     trig_skipped_low - trig_lost_sum, first, capture - 1));

    // a loss record stands where the first record that it counts would have been
    if (rec[19:12] == 8'h0F) begin
      if (rec[11:0] == 12'h0)
        fail($sformatf("trigger loss record %016h counts no record", rec));
      if (trq_cap.size() == 0 || trq_cap[0] != capture)
        fail($sformatf("trigger loss record %016h (edge %0d) not stamped with a trigger record that was expected", rec,
                       capture));
      trig_lost_pending = int'(rec[11:0]);
      trig_lost_capture = capture;
      trig_lost_sum += rec[11:0];
      return;
    end

    if (trq_cap.size() == 0 || trq_cap[0] != capture) begin
      fail($sformatf("trigger record %016h (edge %0d) not expected", rec, capture));
      return;
    end
    if (!trq_opt[0] && rec[11:0] != trq_data[0])
      fail($sformatf("trigger record data %03h, expected %03h", rec[11:0], trq_data[0]));
    void'(trq_cap.pop_front());
    void'(trq_data.pop_front());
    void'(trq_opt.pop_front());
  endfunction

  function automatic void trigger_final_check(int until_cycle);
    while (trq_cap.size() > 0 && trq_cap[0] < until_cycle) begin
      if (!trq_opt[0])
        trig_skipped_low++;
      trig_skipped_high++;
      void'(trq_cap.pop_front());
      void'(trq_data.pop_front());
      void'(trq_opt.pop_front());
    end
    if (trig_lost_sum < trig_skipped_low || (trig_lost_sum > trig_skipped_high && trig_skipped_high < 4095))
      fail($sformatf("trigger loss records count %0d lost, %0d to %0d trigger records were not delivered",
                     trig_lost_sum, trig_skipped_low, trig_skipped_high));
  endfunction

  // AUX lines and their records

  localparam int MAX_AUX = 8192;
  localparam int AUX_MANDATORY = 0;
  localparam int AUX_OPTIONAL = 1;
  localparam int AUX_MUST_DROP = 2;
  localparam int AUX_FORBIDDEN = 3;
  localparam int AUX_UNCOUNTED = 4;
  localparam int AUX_AMBIGUOUS = 5;
  int txn_line [64];
  int txn_total;
  int ax_total;
  logic [7:0] ax_code [MAX_AUX];
  logic [11:0] ax_data [MAX_AUX];
  real ax_t_lo [MAX_AUX];
  real ax_t_hi [MAX_AUX];
  real ax_txn_start [MAX_AUX];
  bit ax_is_byte [MAX_AUX];
  bit ax_seen [MAX_AUX];
  int ax_last_added [2];
  int ax_q [2][$];
  int ax_lost_pending [2];
  logic [39:0] ax_lost_stamp [2];
  longint ax_lost_sum [2];
  longint ax_lost_counted [2];
  longint ax_lost_possible [2];
  int ax_delivered [2];
  bit ax_next_request [2];
  real ax_last_end [2];
  bit ax_last_was_request [2];
  real aux_timeout_ns;
  real aux_error_worst;
  int aux_checked;
  bit aux_invert;
  real dz_aux_lo [$];
  real dz_aux_hi [$];
  real dz_core_lo [$];
  real dz_core_hi [$];
  real dz_busy_lo [$];
  real dz_busy_hi [$];
  real dz_drop_lo [$];
  real dz_drop_hi [$];
  real dz_stall_lo [$];
  real dz_stall_hi [$];

  // Correlator
  int corr_write_cmd;
  int corr_read_cmd;
  int corr_lock_bit;
  int corr_tps_addr;
  int corr_status_addr;
  logic [23:0] corr_map;
  int corr_window_us;
  bit corr_pending_status [2];
  logic [7:0] cx_code [$];
  logic [11:0] cx_data [$];
  logic [11:0] cx_mask [$];
  real cx_lo [$];
  real cx_hi [$];
  bit cx_opt [$];
  logic [63:0] cd_rec [$];
  int cd_ep [$];

  function automatic void index_transactions();
    txn_total = 0;
    for (int i = 0; i < 4096; i++) begin
      if (aux_mem[i][63:60] == 4'hF)
        break;
      if (aux_mem[i][63:60] == 4'h1 && txn_total < 64) begin
        txn_line[txn_total] = i;
        txn_total++;
      end
    end
  endfunction

  function automatic void aux_reset_model();
    for (int ch = 0; ch < 2; ch++) begin
      ax_next_request[ch] = 1'b1;
      ax_last_was_request[ch] = 1'b0;
      ax_last_end[ch] = -1.0;
    end
  endfunction

  function automatic bit in_zone(real t, real lo, real hi);
    return t >= lo && t <= hi;
  endfunction

  function automatic int aux_class(int id);
    real te;
    int verdict;
    te = ax_t_hi[id];
    verdict = AUX_MANDATORY;
    foreach (dz_aux_lo[i]) begin
      if (dz_aux_lo[i] > ax_txn_start[id] - 1.0 && dz_aux_lo[i] < te - 100.0)
        return AUX_FORBIDDEN;
      if (in_zone(te, dz_aux_lo[i], dz_aux_hi[i]))
        return AUX_FORBIDDEN;
      // a record near an AUX reset may be cut in the decoder (never made) or in the FIFO (lost, counted)
      if (in_zone(te, dz_aux_lo[i] - 1500.0, dz_aux_hi[i] + 100.0))
        verdict = AUX_AMBIGUOUS;
    end
    foreach (dz_drop_lo[i])
      if (in_zone(te, dz_drop_lo[i], dz_drop_hi[i]))
        verdict = AUX_MUST_DROP;
    foreach (dz_busy_lo[i])
      if (verdict == AUX_MANDATORY && in_zone(te, dz_busy_lo[i] - 300.0, dz_busy_hi[i] + 300.0))
        verdict = AUX_OPTIONAL;
    foreach (dz_stall_lo[i])
      if (verdict == AUX_MANDATORY && in_zone(te, dz_stall_lo[i], dz_stall_hi[i] + 300.0))
        verdict = AUX_OPTIONAL;
    // A byte's record is written into the crossing FIFO 450 to 750 ns after its line event. One written while
    // the write side sees the core reset is dropped and counted after the reset. Records still in the crossing,
    // the decoder's delay or the merge when the reset comes are lost, and the drop counters restart, so neither
    // they nor earlier losses are counted.
    foreach (dz_core_lo[i]) begin
      if (te + 450.0 >= dz_core_lo[i] + 30.0 && te + 750.0 <= dz_core_hi[i] + 30.0)
        return AUX_MUST_DROP;
      if (te + 750.0 >= dz_core_lo[i] - 10.0 && te + 450.0 <= dz_core_hi[i] + 40.0)
        return AUX_AMBIGUOUS;
      if (in_zone(te, dz_core_lo[i] - 4000.0, dz_core_hi[i] + 400.0))
        return AUX_UNCOUNTED;
      if (verdict != AUX_MANDATORY && dz_core_lo[i] > te)
        return AUX_UNCOUNTED;
    end
    return verdict;
  endfunction

  function automatic real aux_error_ns(int id, int t0, int stamp);
    real t;
    t = edge_time(longint'(t0) + longint'(stamp));
    if (t < ax_t_lo[id])
      return ax_t_lo[id] - t;
    if (t > ax_t_hi[id])
      return t - ax_t_hi[id];
    return 0.0;
  endfunction

  function automatic int aux_match(int ch, logic [63:0] rec);
    logic [7:0] code;
    logic [11:0] data;
    int lost;
    int lost_high;
    int found;
    code = rec[19:12];
    data = rec[11:0];
    ax_delivered[ch]++;
    if (debug_aux)
      progress($sformatf("AUX %s delivers %016h", ch ? "B" : "A", rec));
    if (code == 8'h0F) begin
      if (ax_lost_pending[ch] >= 0)
        fail($sformatf("AUX %s: two loss records in a row", ch ? "B" : "A"));
      ax_lost_pending[ch] = int'(data);
      ax_lost_stamp[ch] = rec[63:24];
      ax_lost_sum[ch] += data;
      return -1;
    end
    lost = 0;
    lost_high = 0;
    found = -1;
    for (int i = 0; i < ax_q[ch].size() && found < 0; i++) begin
      int id;
      int verdict;
      id = ax_q[ch][i];
      verdict = aux_class(id);
      if (verdict == AUX_FORBIDDEN)
        continue;
      if (ax_code[id] == code && ax_data[id] == data && verdict != AUX_MUST_DROP)
        found = i;
      else begin
        if (verdict == AUX_MANDATORY)
          fail($sformatf("AUX %s record %02h:%03h (line event %0.1f ns) missing before %02h:%03h",
                         ch ? "B" : "A", ax_code[id], ax_data[id], ax_t_hi[id], code, data));
        if (verdict != AUX_UNCOUNTED)
          lost_high++;
        if (verdict != AUX_UNCOUNTED && verdict != AUX_AMBIGUOUS)
          lost++;
      end
    end
    if (found < 0) begin
      fail($sformatf("AUX %s record %016h not expected", ch ? "B" : "A", rec));
      return -1;
    end
    if (ax_lost_pending[ch] >= 0 && ax_lost_stamp[ch] != rec[63:24])
      fail($sformatf("AUX %s loss record stamped %0d, the next record %0d", ch ? "B" : "A", ax_lost_stamp[ch],
                     rec[63:24]));
    ax_lost_pending[ch] = -1;
    // the loss record leads the next record to leave, which may have been queued before the losses
    ax_lost_counted[ch] += lost;
    ax_lost_possible[ch] += lost_high;
    if (ax_lost_counted[ch] > ax_lost_sum[ch] + 8)
      fail($sformatf("AUX %s lost %0d records, its loss records count %0d", ch ? "B" : "A", ax_lost_counted[ch],
                     ax_lost_sum[ch]));
    begin
      int id;
      id = ax_q[ch][found];
      ax_seen[id] = 1'b1;
      for (int i = 0; i <= found; i++)
        void'(ax_q[ch].pop_front());
      return id;
    end
  endfunction

  function automatic void aux_stamp_check(int ep, int id, logic [63:0] rec);
    real error;
    if (id < 0)
      return;
    if (rec[63:24] == 0 && ax_t_lo[id] < edge_time(ep_t0[ep]) + 10.0)
      return;
    if (!ep_fixed[ep])
      return;
    error = aux_error_ns(id, ep_t0[ep], int'(rec[63:24]));
    if (ax_is_byte[id]) begin
      aux_checked++;
      if (error > aux_error_worst)
        aux_error_worst = error;
      if (error > 10.0)
        fail($sformatf("AUX record %016h stamped %0.1f ns from its line event", rec, error));
    end else if (error > 10.0)
      fail($sformatf("AUX error record %016h stamped %0.1f ns outside its window", rec, error));
  endfunction

  function automatic void aux_final_check();
    for (int ch = 0; ch < 2; ch++)
      if (ax_lost_sum[ch] < ax_lost_counted[ch] || ax_lost_sum[ch] > ax_lost_possible[ch])
        fail($sformatf("AUX %s lost %0d to %0d records, its loss records count %0d", ch ? "B" : "A",
                       ax_lost_counted[ch], ax_lost_possible[ch], ax_lost_sum[ch]));
    for (int ch = 0; ch < 2; ch++)
      foreach (ax_q[ch][i]) begin
        int id;
        id = ax_q[ch][i];
        if (aux_class(id) == AUX_MANDATORY)
          fail($sformatf("AUX %s record %02h:%03h (line event %0.1f ns) never delivered", ch ? "B" : "A",
                         ax_code[id], ax_data[id], ax_t_hi[id]));
      end
  endfunction

  function automatic int add_aux_expectation(int ch, logic [7:0] code, logic [11:0] data, real lo, real hi,
                                             real start, bit is_byte);
    int id;
    id = ax_total;
    if (ax_total < MAX_AUX - 1)
      ax_total++;
    ax_code[id] = code;
    ax_data[id] = data;
    ax_t_lo[id] = lo;
    ax_t_hi[id] = hi;
    ax_txn_start[id] = start;
    ax_is_byte[id] = is_byte;
    ax_seen[id] = 1'b0;
    ax_last_added[ch] = id;
    ax_q[ch].push_back(id);
    if (debug_aux)
      progress($sformatf("AUX %s expects %02h:%03h between %0.1f and %0.1f ns", ch ? "B" : "A", code, data, lo, hi));
    return id;
  endfunction

  // Class and lock of a lane as the bench knows them
  function automatic int class_at(int lane, int edge_index);
    int value;
    value = 0;
    foreach (cls_hist_cyc[lane][i])
      if (cls_hist_cyc[lane][i] <= edge_index)
        value = cls_hist_val[lane][i];
    return value;
  endfunction

  function automatic bit class_steady(int lane, int from_edge, int to_edge);
    foreach (cls_hist_cyc[lane][i])
      if (cls_hist_cyc[lane][i] > from_edge && cls_hist_cyc[lane][i] <= to_edge)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int lock_at(int lane, int edge_index);
    int value;
    value = 0;
    foreach (lock_hist_cyc[lane][i])
      if (lock_hist_cyc[lane][i] <= edge_index)
        value = lock_hist_val[lane][i];
    return value;
  endfunction

  function automatic bit lock_steady(int lane, int from_edge, int to_edge);
    foreach (lock_hist_cyc[lane][i])
      if (lock_hist_cyc[lane][i] > from_edge && lock_hist_cyc[lane][i] <= to_edge)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void corr_expect(logic [7:0] code, logic [11:0] data, logic [11:0] mask, real lo, real hi,
                                      bit optional);
    cx_code.push_back(code);
    cx_data.push_back(data);
    cx_mask.push_back(mask);
    cx_lo.push_back(lo);
    cx_hi.push_back(hi);
    cx_opt.push_back(optional);
  endfunction

  longint corr_lost_sum;

  function automatic void corr_delivered(logic [63:0] rec, int ep);
    if (rec[19:12] == 8'h0F) begin
      corr_lost_sum += rec[11:0];
      return;
    end
    cd_rec.push_back(rec);
    cd_ep.push_back(ep);
  endfunction

  task automatic corr_class_check(int link, int expected, real t_from, real t_to);
    int from_edge;
    int to_edge;
    bit steady;
    logic [3:0] differ;
    int index;
    index = run_index;
    #(t_to - $realtime + 3000.0);
    // a comparison left over from an earlier run of a chain expects nothing
    if (run_index != index)
      return;
    from_edge = time_to_edge(t_from - 2000.0);
    to_edge = time_to_edge(t_to + 2000.0);
    steady = 1'b1;
    differ = '0;
    for (int i = 0; i < 4; i++) begin
      int lane;
      lane = 4 * link + i;
      if (!class_steady(lane, from_edge, to_edge))
        steady = 1'b0;
      if (class_at(lane, to_edge) != expected)
        differ[i] = 1'b1;
    end
    if (!steady)
      corr_expect(8'h41, {link[0], 8'h0, 3'(expected)}, 12'h807, t_from - 1500.0, t_to + 1500.0, 1'b1);
    else if (differ != 0)
      corr_expect(8'h41, {link[0], 3'b0, differ, 1'b0, 3'(expected)}, 12'hFFF, t_from - 1500.0, t_to + 1500.0, 1'b0);
  endtask

  function automatic void corr_observe(int ch, bit is_request, logic [7:0] bytes [$], real events [$], real t_end);
    if (is_request) begin
      int command;
      int address;
      corr_pending_status[ch] = 1'b0;
      if (bytes.size() < 3)
        return;
      command = int'(bytes[0][7:4]);
      address = int'({bytes[0][3:0], bytes[1], bytes[2]});
      if (command == corr_read_cmd && address == corr_status_addr)
        corr_pending_status[ch] = 1'b1;
      if (command == corr_write_cmd && address == corr_tps_addr && bytes.size() >= 5) begin
        int expected;
        real t_from;
        real t_to;
        corr_expect(8'h40, {ch[0], 3'b0, bytes[4]}, 12'hFFF, events[0] - 10.0, t_end + 3000.0, 1'b0);
        expected = int'(corr_map[3 * int'(bytes[4][2:0]) +: 3]);
        t_from = events[4] + 1000.0 * real'(corr_window_us) - 1000.0;
        t_to = t_end + 1000.0 * real'(corr_window_us) + 1000.0;
        fork
          corr_class_check(ch, expected, t_from, t_to);
        join_none
      end
    end else if (corr_pending_status[ch]) begin
      corr_pending_status[ch] = 1'b0;
      if (bytes.size() >= 3) begin
        logic [3:0] reported;
        logic [3:0] observed;
        bit steady;
        int at_edge;
        at_edge = time_to_edge(events[bytes.size() - 1]);
        steady = 1'b1;
        for (int i = 0; i < 4; i++) begin
          logic [7:0] status;
          logic [3:0] nibble;
          status = bytes[1 + i / 2];
          nibble = (i % 2) ? status[7:4] : status[3:0];
          reported[i] = nibble[corr_lock_bit];
          observed[i] = lock_at(4 * ch + i, at_edge) != 0;
          if (!lock_steady(4 * ch + i, at_edge - 6000, at_edge + 1000))
            steady = 1'b0;
        end
        if (!steady)
          corr_expect(8'h42, {ch[0], 11'h0}, 12'h800, events[0] - 10.0, t_end + 3000.0, 1'b1);
        else if (reported != observed)
          corr_expect(8'h42, {ch[0], 3'b0, reported ^ observed, observed}, 12'hFFF, events[0] - 10.0,
                      t_end + 3000.0, 1'b0);
      end
    end
  endfunction

  function automatic void corr_forget(int j);
    cx_code.delete(j);
    cx_data.delete(j);
    cx_mask.delete(j);
    cx_lo.delete(j);
    cx_hi.delete(j);
    cx_opt.delete(j);
  endfunction

  // A record made in a sink stall, before a core reset that comes while the sink still stalls, is inside the
  // design when the reset clears it, because the sink has taken nothing since the stall began. Such a record
  // is never delivered.
  function automatic bit corr_cleared(int j);
    foreach (dz_core_lo[i])
      foreach (dz_stall_lo[k])
        if (dz_core_lo[i] >= dz_stall_lo[k] && dz_core_lo[i] <= dz_stall_hi[k] && cx_lo[j] >= dz_stall_lo[k] &&
            cx_hi[j] <= dz_core_lo[i])
          return 1'b1;
    return 1'b0;
  endfunction

  function automatic void corr_final_check();
    longint missing_allowed;
    // neither require nor accept what a core reset cleared behind a stall
    for (int j = cx_code.size() - 1; j >= 0; j--)
      if (corr_cleared(j))
        corr_forget(j);
    foreach (cd_rec[i]) begin
      logic [63:0] rec;
      int ep;
      real t;
      int found;
      rec = cd_rec[i];
      ep = cd_ep[i];
      t = edge_time(longint'(ep_t0[ep]) + longint'(rec[63:24]));
      found = -1;
      foreach (cx_code[j])
        if (found < 0 && cx_code[j] == rec[19:12] && ((cx_data[j] ^ rec[11:0]) & cx_mask[j]) == 0 &&
            t >= cx_lo[j] && t <= cx_hi[j])
          found = j;
      if (found < 0)
        fail($sformatf("correlator record %016h (%0.1f ns) not expected", rec, t));
      else
        corr_forget(found);
    end
    // records lost in the correlator's queue excuse as many missing ones
    missing_allowed = corr_lost_sum;
    foreach (cx_code[j]) begin
      bit excused;
      // a timestamp start or a core reset stops the correlator's records
      excused = 1'b0;
      foreach (dz_busy_lo[i])
        if (cx_hi[j] >= dz_busy_lo[i] - 2000.0 && cx_lo[j] <= dz_busy_hi[i] + 2000.0)
          excused = 1'b1;
      foreach (dz_core_lo[i])
        if (cx_hi[j] >= dz_core_lo[i] - 4000.0 && cx_lo[j] <= dz_core_hi[i] + 500.0)
          excused = 1'b1;
      if (!cx_opt[j] && !excused && missing_allowed > 0)
        missing_allowed--;
      else if (!cx_opt[j] && !excused)
        fail($sformatf("correlator record %02h:%03h (between %0.1f and %0.1f ns) never delivered", cx_code[j],
                       cx_data[j], cx_lo[j], cx_hi[j]));
    end
  endfunction

  task automatic aux_drive(int ch, logic level);
    if (ch == 0)
      aux_a_rx = level;
    else
      aux_b_rx = level;
  endtask

  // Idle level of the lines
  localparam real AUX_IDLE_SWITCH_NS = 1000.0;
  bit aux_line_busy [2] = '{1'b0, 1'b0};

  // Check that a line idles at the level of AUX_CFG.invert
  function automatic void aux_idle_check(int ch);
    logic level;
    level = (ch == 0) ? aux_a_rx : aux_b_rx;
    if (level !== aux_invert)
      fail($sformatf("bench: AUX %s idles at %b with AUX_CFG.invert %b", (ch != 0) ? "B" : "A", level, aux_invert));
  endfunction

  task automatic aux_play_now(int ch, int txn);
    int line;
    logic [63:0] head;
    int nbytes;
    int flags;
    int bit_ns;
    real start;
    real t_end;
    bit is_request;
    logic [7:0] code;
    logic [7:0] bytes [$];
    real events [$];
    real error_lo;
    real error_hi;
    int error_byte;
    int seg_level [$];
    int seg_duration [$];
    line = txn_line[txn];
    head = aux_mem[line];
    nbytes = int'(head[55:48]);
    flags = int'(head[47:40]);
    bit_ns = int'(head[31:0]);
    error_byte = -1;
    error_lo = 0.0;
    error_hi = 0.0;
    line++;
    while (aux_mem[line][63:60] != 4'hE && line < 4095) begin
      case (aux_mem[line][63:60])
        4'h2: begin
          bytes.push_back(aux_mem[line][47:40]);
          events.push_back(real'(aux_mem[line][31:0]));
        end
        4'h3: begin
          error_byte = int'(aux_mem[line][39:32]);
          error_lo = real'(aux_mem[line][31:0]);
        end
        4'h5: error_hi = real'(aux_mem[line][31:0]);
        4'h4: begin
          seg_level.push_back(int'(aux_mem[line][32]));
          seg_duration.push_back(int'(aux_mem[line][31:0]));
        end
        default: ;
      endcase
      line++;
    end
    if (bytes.size() != nbytes)
      fail("AUX transaction table damaged");
    if ((flags & 2) != 0 && !aux_invert)
      fail("bench: inverted AUX transaction played with AUX_CFG.invert clear");
    if ((flags & 2) == 0 && aux_invert)
      fail("bench: plain AUX transaction played with AUX_CFG.invert set");

    // keep clear of the reply timeout, so that request and reply are known
    if (ax_last_end[ch] >= 0.0 && ax_last_was_request[ch] && $realtime - ax_last_end[ch] > 0.6 * aux_timeout_ns &&
        $realtime - ax_last_end[ch] < 1.5 * aux_timeout_ns)
      #(ax_last_end[ch] + 1.5 * aux_timeout_ns - $realtime + 100.0);
    start = $realtime;
    if (ax_last_end[ch] >= 0.0) begin
      real gap;
      gap = start - ax_last_end[ch];
      if (ax_last_was_request[ch] && gap > 0.6 * aux_timeout_ns && gap < 1.5 * aux_timeout_ns)
        fail($sformatf("bench: AUX %s gap of %0.1f ns too close to the reply timeout", ch ? "B" : "A", gap));
      if (ax_last_was_request[ch] && gap > aux_timeout_ns)
        ax_next_request[ch] = 1'b1;
    end
    is_request = ax_next_request[ch];
    code = is_request ? 8'h20 : 8'h21;
    for (int n = 0; n < nbytes; n++) begin
      real te;
      if (error_byte >= 0 && n >= error_byte)
        break;
      events[n] = start + events[n];
      te = events[n];
      void'(add_aux_expectation(ch, code, {n == 0, n == nbytes - 1, 2'b00, bytes[n]}, te, te, start, 1'b1));
    end
    if (error_byte >= 0)
      void'(add_aux_expectation(ch, 8'h2E, 12'h000, start + error_lo - 10.0,
                                start + error_hi + 2.0 * real'(bit_ns) + 100.0, start, 1'b0));

    aux_idle_check(ch);
    aux_line_busy[ch] = 1'b1;
    foreach (seg_level[i]) begin
      aux_drive(ch, seg_level[i][0]);
      #(real'(seg_duration[i]));
    end
    aux_drive(ch, (flags & 2) != 0);
    aux_line_busy[ch] = 1'b0;
    t_end = $realtime;
    ax_last_end[ch] = t_end;
    ax_last_was_request[ch] = is_request;
    ax_next_request[ch] = (error_byte >= 0) ? 1'b1 : !is_request;
    // a decoder reset during the transaction makes the next one a request
    foreach (dz_aux_lo[i])
      if (dz_aux_lo[i] >= start) begin
        ax_next_request[ch] = 1'b1;
        ax_last_end[ch] = -1.0;
      end
    if (error_byte < 0)
      corr_observe(ch, is_request, bytes, events, t_end);
  endtask

  // One player per AUX line; callers queue a transaction and wait for its end
  int aux_txn_q [2][$];
  int aux_played [2];
  int aux_queued [2];

  initial begin
    aux_played[0] = 0;
    aux_queued[0] = 0;
    wait (started);
    forever begin
      while (aux_txn_q[0].size() == 0)
        @(negedge core_clk);
      aux_play_now(0, aux_txn_q[0][0]);
      void'(aux_txn_q[0].pop_front());
      aux_played[0]++;
    end
  end

  initial begin
    aux_played[1] = 0;
    aux_queued[1] = 0;
    wait (started);
    forever begin
      while (aux_txn_q[1].size() == 0)
        @(negedge core_clk);
      aux_play_now(1, aux_txn_q[1][0]);
      void'(aux_txn_q[1].pop_front());
      aux_played[1]++;
    end
  end

  task automatic aux_play(int ch, int txn);
    int id;
    id = aux_queued[ch];
    aux_queued[ch]++;
    aux_txn_q[ch].push_back(txn);
    while (aux_played[ch] <= id)
      @(negedge core_clk);
  endtask

  // Drive both lines to the idle level of a new AUX_CFG.invert before the register changes.
  // A decoder sees the step and then the register change as two flips of its line, and the
  // waits here and in top_write keep each run longer than a half bit, so neither starts a preamble.
  task automatic aux_idle_switch(bit invert);
    if (aux_line_busy[0] || aux_line_busy[1] || aux_txn_q[0].size() > 0 || aux_txn_q[1].size() > 0)
      fail("bench: AUX_CFG.invert changed while an AUX line is busy");
    aux_drive(0, invert);
    aux_drive(1, invert);
    if (invert)
      progress("AUX lines idle high");
    else
      progress("AUX lines idle low");
    #(AUX_IDLE_SWITCH_NS);
  endtask

  // AXI4-Lite master

  int axi_last_hs;
  int axi_accesses;
  bit axi_in_reset;

  task automatic axi_wait_pre();
    int guard;
    guard = 0;
    do begin
      @(negedge core_clk);
      guard++;
    end while (axi_clk_out !== 1'b0 && guard < 64);
    if (guard >= 64)
      fail("axi_clk_out does not toggle");
  endtask

  task automatic axi_wait_post();
    int guard;
    guard = 0;
    do begin
      @(negedge core_clk);
      guard++;
    end while (axi_clk_out !== 1'b1 && guard < 64);
    if (guard >= 64)
      fail("axi_clk_out does not toggle");
  endtask

  function automatic void axi_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endfunction

  function automatic void axi_check_outputs();
    if (!judging || axi_in_reset)
      return;
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
      fail("AXI ready or valid output unknown");
    if (core_in_reset && cyc >= core_fall_cycle + 12 && (s_axi_awready || s_axi_arready))
      fail("AXI slave accepts an address during core reset");
  endfunction

  // Address and data phases of a write, then its response
  task automatic axi_write_now(input logic [19:0] addr, input logic [31:0] data, output logic [1:0] resp);
    bit aw_done;
    bit w_done;
    int guard;
    resp = 2'bxx;
    axi_wait_post();
    s_axi_awaddr = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wvalid = 1'b1;
    s_axi_wstrb = 4'($urandom);
    aw_done = 1'b0;
    w_done = 1'b0;
    guard = 0;
    while (!(aw_done && w_done)) begin
      axi_wait_pre();
      axi_check_outputs();
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        aw_done = 1'b1;
        axi_last_hs = cyc + 1;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        w_done = 1'b1;
      axi_wait_post();
      if (aw_done)
        s_axi_awvalid = 1'b0;
      if (w_done)
        s_axi_wvalid = 1'b0;
      guard++;
      if (guard > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %05h not accepted", addr));
        axi_idle();
        return;
      end
    end
    guard = 0;
    s_axi_bready = ($urandom % 4) != 0;
    forever begin
      axi_wait_pre();
      axi_check_outputs();
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        resp = s_axi_bresp;
        break;
      end
      axi_wait_post();
      s_axi_bready = ($urandom % 4) != 0;
      guard++;
      if (guard > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %05h got no response", addr));
        axi_idle();
        return;
      end
    end
    axi_wait_post();
    s_axi_bready = 1'b0;
    axi_accesses++;
  endtask

  task automatic axi_read_now(input logic [19:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int guard;
    resp = 2'bxx;
    data = 'x;
    axi_wait_post();
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    guard = 0;
    forever begin
      axi_wait_pre();
      axi_check_outputs();
      if (s_axi_arready === 1'b1) begin
        axi_last_hs = cyc + 1;
        break;
      end
      axi_wait_post();
      guard++;
      if (guard > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %05h not accepted", addr));
        axi_idle();
        return;
      end
    end
    axi_wait_post();
    s_axi_arvalid = 1'b0;
    s_axi_rready = ($urandom % 4) != 0;
    guard = 0;
    forever begin
      axi_wait_pre();
      axi_check_outputs();
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        resp = s_axi_rresp;
        data = s_axi_rdata;
        break;
      end
      axi_wait_post();
      s_axi_rready = ($urandom % 4) != 0;
      guard++;
      if (guard > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %05h got no data", addr));
        axi_idle();
        return;
      end
    end
    axi_wait_post();
    s_axi_rready = 1'b0;
    axi_accesses++;
  endtask

  // A write and a read presented in the same cycle
  task automatic axi_write_read_now(input logic [19:0] waddr, input logic [31:0] wdata, input logic [19:0] raddr,
                                output logic [1:0] bresp, output logic [31:0] rdata, output logic [1:0] rresp);
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    int guard;
    bresp = 2'bxx;
    rresp = 2'bxx;
    rdata = 'x;
    axi_wait_post();
    s_axi_awaddr = waddr;
    s_axi_wdata = wdata;
    s_axi_araddr = raddr;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    aw_done = 0;
    w_done = 0;
    ar_done = 0;
    b_done = 0;
    r_done = 0;
    guard = 0;
    while (!(b_done && r_done)) begin
      axi_wait_pre();
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        aw_done = 1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        w_done = 1;
      if (s_axi_arvalid && s_axi_arready === 1'b1)
        ar_done = 1;
      if (!b_done && s_axi_bvalid === 1'b1) begin
        b_done = 1;
        bresp = s_axi_bresp;
      end
      if (!r_done && s_axi_rvalid === 1'b1) begin
        r_done = 1;
        rresp = s_axi_rresp;
        rdata = s_axi_rdata;
      end
      axi_wait_post();
      if (aw_done)
        s_axi_awvalid = 1'b0;
      if (w_done)
        s_axi_wvalid = 1'b0;
      if (ar_done)
        s_axi_arvalid = 1'b0;
      if (b_done)
        s_axi_bready = 1'b0;
      if (r_done)
        s_axi_rready = 1'b0;
      guard++;
      if (guard > AXI_TIMEOUT) begin
        fail("AXI write and read together did not finish");
        axi_idle();
        return;
      end
    end
    axi_accesses += 2;
  endtask

  // One process owns the bus; callers queue an access and wait for its result
  localparam int ACCESS_READ = 0;
  localparam int ACCESS_WRITE = 1;
  localparam int ACCESS_WRITE_READ = 2;
  int acc_kind [$];
  logic [19:0] acc_addr [$];
  logic [31:0] acc_data [$];
  int acc_submitted;
  int acc_completed;
  logic [31:0] acc_result_data [16];
  logic [1:0] acc_result_resp [16];
  logic [1:0] acc_result_bresp [16];

  initial begin
    acc_submitted = 0;
    acc_completed = 0;
    wait (started);
    forever begin
      int kind;
      logic [19:0] addr;
      logic [31:0] data;
      logic [31:0] rdata;
      logic [1:0] resp;
      logic [1:0] bresp;
      int slot;
      while (acc_kind.size() == 0)
        @(negedge core_clk);
      kind = acc_kind.pop_front();
      addr = acc_addr.pop_front();
      data = acc_data.pop_front();
      slot = acc_completed % 16;
      rdata = '0;
      bresp = 2'b00;
      if (kind == ACCESS_READ)
        axi_read_now(addr, rdata, resp);
      else if (kind == ACCESS_WRITE)
        axi_write_now(addr, data, resp);
      else
        axi_write_read_now(addr, data, addr, bresp, rdata, resp);
      acc_result_data[slot] = rdata;
      acc_result_resp[slot] = resp;
      acc_result_bresp[slot] = bresp;
      acc_completed++;
    end
  end

  task automatic axi_access(input int kind, input logic [19:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output logic [1:0] resp, output logic [1:0] bresp);
    int id;
    id = acc_submitted;
    acc_submitted++;
    acc_kind.push_back(kind);
    acc_addr.push_back(addr);
    acc_data.push_back(data);
    while (acc_completed <= id)
      @(negedge core_clk);
    rdata = acc_result_data[id % 16];
    resp = acc_result_resp[id % 16];
    bresp = acc_result_bresp[id % 16];
  endtask

  task automatic axi_write(input logic [19:0] addr, input logic [31:0] data, output logic [1:0] resp);
    logic [31:0] rdata;
    logic [1:0] bresp;
    axi_access(ACCESS_WRITE, addr, data, rdata, resp, bresp);
  endtask

  task automatic axi_read(input logic [19:0] addr, output logic [31:0] data, output logic [1:0] resp);
    logic [1:0] bresp;
    axi_access(ACCESS_READ, addr, 32'h0, data, resp, bresp);
  endtask

  task automatic axi_write_read(input logic [19:0] addr, input logic [31:0] wdata, output logic [1:0] bresp,
                                output logic [31:0] rdata, output logic [1:0] rresp);
    axi_access(ACCESS_WRITE_READ, addr, wdata, rdata, rresp, bresp);
  endtask

  // Register helpers

  function automatic logic [19:0] lane_addr(int lane, int word);
    return 20'(32'h10000 * (lane + 1) + 4 * word);
  endfunction

  task automatic reg_write(input logic [19:0] addr, input logic [31:0] data, input logic [1:0] expected = RESP_OKAY);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    if (resp !== expected)
      fail($sformatf("write %08h to %05h answered %0d, expected %0d", data, addr, resp, expected));
  endtask

  task automatic reg_read(input logic [19:0] addr, output logic [31:0] data, input logic [1:0] expected = RESP_OKAY);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== expected)
      fail($sformatf("read of %05h answered %0d, expected %0d", addr, resp, expected));
    if ((expected == RESP_DECERR || expected == RESP_SLVERR) && data !== 32'h0)
      fail($sformatf("read of %05h answered an error with data %08h", addr, data));
  endtask

  task automatic expect_reg(input logic [19:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string name);
    logic [31:0] data;
    reg_read(addr, data);
    if (((data ^ expected) & mask) !== 32'h0)
      fail($sformatf("%s (%05h) reads %08h, expected %08h (mask %08h)", name, addr, data, expected, mask));
  endtask

  // Writes that change what a lane records: the old and new values both hold near the write
  task automatic lane_write(int lane, int word, logic [31:0] value);
    bit shadowed;
    shadowed = 1'b0;
    if (word == 1 || (word >= 'h48 && word < 'h48 + 16 * MAX_CMP && (word - 'h48) % 16 == 0)) begin
      shadowed = 1'b1;
      sh_ctrl_old[lane] = sh_ctrl[lane];
      sh_cmp_en_old[lane] = sh_cmp_en[lane];
      sh_cmp_raw_old[lane] = sh_cmp_raw[lane];
      if (word == 1)
        sh_ctrl[lane] = value[2:0];
      else begin
        int c;
        c = (word - 'h48) / 16;
        sh_cmp_en[lane][c] = value[0];
        sh_cmp_raw[lane][c] = value[1];
      end
      sh_unc_until[lane] = cyc + 100000;
    end
    if (word == 3) begin
      lock_count_old[lane] = lock_count_cfg[lane];
      slip_wait_old[lane] = slip_wait_cfg[lane];
      lock_cfg_changed[lane] = cyc + 60;
      lock_count_cfg[lane] = int'(value[7:0]);
      slip_wait_cfg[lane] = int'(value[27:24]);
    end
    reg_write(lane_addr(lane, word), value);
    if (shadowed)
      sh_unc_until[lane] = axi_last_hs + 60;
  endtask

  task automatic top_write(int addr, logic [31:0] value);
    bit shadowed;
    bit idle_switch;
    shadowed = 1'b0;
    idle_switch = addr == 'h40 && value[0] != aux_invert;
    if (idle_switch)
      aux_idle_switch(value[0]);
    if (addr == 'h14 || (addr >= 'h20 && addr <= 'h3C)) begin
      shadowed = 1'b1;
      tr_ctrl_old = tr_ctrl;
      for (int n = 0; n < 4; n++) begin
        tr_mask_old[n] = tr_mask[n];
        tr_mask_hi_old[n] = tr_mask_hi[n];
      end
      if (addr == 'h14)
        tr_ctrl = value[7:0];
      else if (addr < 'h30)
        tr_mask[(addr - 'h20) / 4] = value;
      else
        tr_mask_hi[(addr - 'h30) / 4] = value[15:0];
      tr_unc_until = cyc + 100000;
    end
    if (addr == 'h40) begin
      aux_invert = value[0];
      aux_timeout_ns = 1000.0 * real'(value[15:4]);
    end
    if (addr == 'h50) begin
      corr_write_cmd = int'(value[3:0]);
      corr_read_cmd = int'(value[7:4]);
      corr_lock_bit = int'(value[10:8]);
    end
    if (addr == 'h54)
      corr_tps_addr = int'(value[19:0]);
    if (addr == 'h58)
      corr_status_addr = int'(value[19:0]);
    if (addr == 'h5C)
      corr_map = value[23:0];
    if (addr == 'h60)
      corr_window_us = int'(value[15:0]);
    reg_write(20'(addr), value);
    if (shadowed)
      tr_unc_until = axi_last_hs + 40;
    if (idle_switch)
      #(AUX_IDLE_SWITCH_NS);
  endtask

  // Resets

  function automatic void hunt_begin(int lane, bit after_reset);
    hunt_start_cyc[lane].push_back(cyc);
    hunt_start_blk[lane].push_back(-1);
    hunt_after_reset[lane].push_back(after_reset);
    await_hunt_blk[lane] = 1'b1;
  endfunction

  function automatic void phy_start(int lane, int gap_permille);
    if (ph_mode[lane] == MODE_IDLE) begin
      ph_mode[lane] = MODE_HUNT;
      hunt_begin(lane, 1'b1);
    end
    ph_gap_permille = gap_permille;
  endfunction

  // Core state that a core reset returns to its reset value, as the bench models it
  function automatic void model_core_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_shadow_reset(lane);
      tk_count[lane] = 0;
      tk_current[lane] = 0;
      for (int i = 0; i < 4; i++)
        tk_hist[lane][i] = 0;
      cls_hist_cyc[lane].push_back(cyc);
      cls_hist_val[lane].push_back(0);
      cnt_valid[lane] = 1'b0;
      ring_valid[lane] = 1'b0;
      if (ph_mode[lane] != MODE_IDLE) begin
        // the partition forgets its settings, so data waits until the run has written them again
        if (ph_mode[lane] == MODE_DATA)
          ph_resume_seg[lane] = ph_seg[lane];
        else if (ph_want_data[lane])
          ph_resume_seg[lane] = ph_want_seg[lane];
        ph_want_data[lane] = 1'b0;
        ph_mode[lane] = MODE_HUNT;
      end
      if (ph_locked[lane]) begin
        lock_hist_cyc[lane].push_back(cyc);
        lock_hist_val[lane].push_back(0);
      end
      ph_locked[lane] = 1'b0;
      al_needed[lane] = -1;
      ph_since_align[lane] = -1000;
      ph_bad_pending[lane] = 0;
      lock_run[lane] = 1'b0;
      loss_blk_q[lane].delete();
    end
    trigger_shadow_reset();
    trigger_cycles = 0;
    trig_lost_pending = -1;
    trig_lost_sum = 0;
    trig_skipped_low = 0;
    trig_skipped_high = 0;
    trq_cap.delete();
    trq_data.delete();
    trq_opt.delete();
    frozen_expected = 1'b0;
    aux_timeout_ns = 25000.0;
    aux_invert = 1'b0;
    corr_defaults();
    ax_lost_sum[0] = 0;
    ax_lost_sum[1] = 0;
    ax_lost_counted[0] = 0;
    ax_lost_counted[1] = 0;
    ax_lost_possible[0] = 0;
    ax_lost_possible[1] = 0;
    corr_lost_sum = 0;
    ts_busy_bench = 1'b0;
    ts_switch_armed = 1'b0;
  endfunction

  function automatic void corr_defaults();
    corr_write_cmd = 8;
    corr_read_cmd = 9;
    corr_lock_bit = 2;
    corr_tps_addr = 'h102;
    corr_status_addr = 'h202;
    corr_map = 24'h004688;
    corr_window_us = 100;
    corr_pending_status[0] = 1'b0;
    corr_pending_status[1] = 1'b0;
  endfunction

  // Core reset from one falling edge for 'length' cycles
  task automatic core_reset_pulse(int length);
    core_in_reset = 1'b1;
    core_fall_cycle = cyc;
    dz_core_lo.push_back($realtime);
    dz_core_hi.push_back(1.0e18);
    core_rst_n = 1'b0;
    model_core_reset();
    repeat (length) @(negedge core_clk);
    core_rst_n = 1'b1;
    core_rise_cycle = cyc;
    core_in_reset = 1'b0;
    dz_core_hi[dz_core_hi.size() - 1] = $realtime;
    close_epoch(rec_ep);
    rec_ep = new_epoch(cyc - 8, 256, -1);
    have_last = 1'b0;
    records_since_reset = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_sb_reset(lane);
      sb_hunt[lane] = hunt_start_cyc[lane].size();
      sb_ptr_blk[lane] = nblk[lane];
      if (ph_mode[lane] != MODE_IDLE)
        hunt_begin(lane, 1'b1);
    end
    progress($sformatf("core reset released after %0d cycles", length));
  endtask

  task automatic axi_reset_pulse(real length_ns);
    axi_in_reset = 1'b1;
    axi_rst_n = 1'b0;
    axi_idle();
    #(length_ns);
    axi_rst_n = 1'b1;
    progress($sformatf("AXI reset released after %0.1f ns", length_ns));
  endtask

  task automatic aux_reset_pulse(real length_ns);
    dz_aux_lo.push_back($realtime);
    dz_aux_hi.push_back(1.0e18);
    aux_rst_n = 1'b0;
    aux_reset_model();
    #(length_ns);
    aux_rst_n = 1'b1;
    dz_aux_hi[dz_aux_hi.size() - 1] = $realtime;
    progress($sformatf("AUX reset released after %0.1f ns", length_ns));
  endtask

  // AXI outputs while the slave is in reset
  task automatic axi_reset_watch(int axi_cycles);
    // synchronizer up to 3 cycles, the slave's reset flop and its output registers one each
    repeat (5) axi_wait_pre();
    for (int i = 5; i < axi_cycles; i++) begin
      axi_wait_pre();
      if (axi_rst_n !== 1'b0)
        break;
      if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
        fail("AXI ready or valid output high during AXI reset");
    end
  endtask

  // Forwarded AXI clock: it toggles every core cycle, and stops low only in a joint reset. It stops by the
  // third edge after the second pin falls and restarts at the fourth or fifth edge after the first pin rises.
  int joint_start = -1;
  int joint_end = -1;
  bit axi_prev;
  bit axi_prev_known;

  function automatic void axi_clock_monitor();
    bit joint;
    bit held;
    joint = core_rst_n === 1'b0 && axi_rst_n === 1'b0;
    if (joint) begin
      if (joint_start < 0)
        joint_start = cyc;
      joint_end = -1;
    end else if (joint_start >= 0 && joint_end < 0)
      joint_end = cyc;
    if (joint_end >= 0 && cyc > joint_end + 7) begin
      joint_start = -1;
      joint_end = -1;
    end
    if (!judging || $isunknown(axi_clk_out)) begin
      axi_prev_known = 1'b0;
      if (!joint) begin
        joint_start = -1;
        joint_end = -1;
      end
      return;
    end
    held = axi_prev_known && axi_clk_out === axi_prev;
    if (joint && cyc > joint_start + 3 && axi_clk_out !== 1'b0)
      fail($sformatf("axi_clk_out high at edge %0d of a joint reset", cyc - joint_start));
    if (held && (joint_start < 0 || (joint_end >= 0 && cyc > joint_end + 5)))
      fail($sformatf("axi_clk_out held at cycle %0d outside a joint reset", cyc));
    if (joint_end >= 0 && axi_clk_out === 1'b1 && axi_prev === 1'b0) begin
      if (cyc < joint_end + 3)
        fail($sformatf("axi_clk_out restarted %0d edges after a joint reset", cyc - joint_end));
      progress($sformatf("axi_clk_out held for %0d core cycles by a joint reset", cyc - joint_start));
      joint_start = -1;
      joint_end = -1;
    end
    axi_prev = axi_clk_out;
    axi_prev_known = 1'b1;
  endfunction

  // Ports of a domain in reset offer and accept nothing
  int core_low_since = -1;
  int axi_low_since = -1;

  function automatic void reset_port_monitor();
    if (core_rst_n === 1'b0) begin
      if (core_low_since < 0)
        core_low_since = cyc;
    end else
      core_low_since = -1;
    if (axi_rst_n === 1'b0) begin
      if (axi_low_since < 0)
        axi_low_since = cyc;
    end else
      axi_low_since = -1;
    if (!judging)
      return;
    // the reset reaches the AXI slave through a synchronizer in axi_clk, the partitions through five flops
    if (core_low_since >= 0 && cyc >= core_low_since + 12) begin
      if (s_axi_awready !== 1'b0 || s_axi_arready !== 1'b0)
        fail($sformatf("AXI address ready %b%b at edge %0d of a core reset", s_axi_awready, s_axi_arready,
                       cyc - core_low_since));
      for (int lane = 0; lane < LANES; lane++)
        if (phy_slip[lane] !== 1'b0)
          fail($sformatf("slip request of lane %0d at edge %0d of a core reset", lane, cyc - core_low_since));
    end
    if (axi_low_since >= 0 && cyc >= axi_low_since + 12 &&
        {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
      fail($sformatf("AXI handshake outputs %b at edge %0d of an AXI reset",
                     {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}, cyc - axi_low_since));
  endfunction

  // All three resets from time zero; the first release starts the checks
  task automatic power_on(int core_cycles, real axi_ns, real aux_ns);
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    aux_rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_fall_cycle = 0;
    axi_in_reset = 1'b1;
    fork
      begin
        #(axi_ns);
        axi_rst_n = 1'b1;
      end
      begin
        #(aux_ns);
        aux_rst_n = 1'b1;
      end
    join_none
    repeat (core_cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_rise_cycle = cyc;
    wait (axi_rst_n === 1'b1 && aux_rst_n === 1'b1);
    @(negedge core_clk);
    rec_ep = new_epoch(core_rise_cycle - 8, 256, -1);
    judging = 1'b1;
    axi_in_reset = 1'b0;
    progress("power-on reset released");
    repeat (4) @(negedge core_clk);
  endtask

  // Common steps of the runs

  task automatic probe_comparators();
    logic [31:0] data;
    num_cmp = 2;
    for (int c = 2; c < MAX_CMP; c++) begin
      reg_write(lane_addr(0, 'h48 + 16 * c), 32'h2);
      reg_read(lane_addr(0, 'h48 + 16 * c), data);
      if (data[1] !== 1'b1)
        break;
      reg_write(lane_addr(0, 'h48 + 16 * c), 32'h0);
      num_cmp = c + 1;
    end
    progress($sformatf("partitions have %0d comparators", num_cmp));
  endtask

  task automatic configure_lanes(logic [7:0] lanes, int group);
    // lock settings of every lane first, so that the hunts under way use them
    for (int i = 0; i < 1024 && config_mem[i][63:56] != 8'hFF; i++)
      if (config_mem[i][63:56] == 8'(group) && lanes[int'(config_mem[i][55:48])] && config_mem[i][47:32] == 16'h3)
        lane_write(int'(config_mem[i][55:48]), 3, config_mem[i][31:0]);
    for (int i = 0; i < 1024 && config_mem[i][63:56] != 8'hFF; i++) begin
      int lane;
      lane = int'(config_mem[i][55:48]);
      if (config_mem[i][63:56] != 8'(group) || !lanes[lane] || config_mem[i][47:32] == 16'h3)
        continue;
      if (group == 2) begin
        int c;
        c = (int'(config_mem[i][47:32]) - 'h40) / 16;
        if (c >= num_cmp)
          continue;
      end
      lane_write(lane, int'(config_mem[i][47:32]), config_mem[i][31:0]);
    end
  endtask

  task automatic wait_locked(logic [7:0] lanes, int limit);
    int start;
    bit all;
    start = cyc;
    do begin
      @(negedge core_clk);
      all = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        if (lanes[lane] && !ph_locked[lane])
          all = 1'b0;
    end while (!all && cyc - start < limit);
    if (!all)
      fail("lanes did not lock in time");
    else
      progress("lanes locked");
  endtask

  // Drop blocks that the PHY has queued but not begun to send
  function automatic void flush_unstarted(int lane);
    for (int i = 0; i < pb_cnt[lane]; i++) begin
      int slot;
      slot = (pb_rd[lane] + i) % PHY_BUF;
      if (pb_first[lane][slot] >= 0) begin
        for (int j = i; j < pb_cnt[lane]; j++) begin
          int drop;
          drop = pb_last[lane][(pb_rd[lane] + j) % PHY_BUF];
          if (drop >= 0)
            blk_cap[lane][drop % MAXB] = -2;
        end
        pb_cnt[lane] = i;
        break;
      end
    end
  endfunction

  function automatic void start_data(int lane, int segment);
    if (ph_pause[lane] && ph_bad_pending[lane] == 0)
      flush_unstarted(lane);
    if (ph_locked[lane]) begin
      ph_mode[lane] = MODE_DATA;
      ph_seg[lane] = segment;
      ph_pos[lane] = 0;
    end else begin
      ph_want_data[lane] = 1'b1;
      ph_want_seg[lane] = segment;
    end
  endfunction

  function automatic void restart_data(logic [7:0] lanes);
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane])
        start_data(lane, ph_resume_seg[lane]);
  endfunction

  task automatic wait_data(logic [7:0] lanes, int limit);
    int start;
    bit all;
    start = cyc;
    do begin
      @(negedge core_clk);
      all = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        if (lanes[lane] && ph_mode[lane] != MODE_DATA)
          all = 1'b0;
    end while (!all && cyc - start < limit);
    if (!all)
      fail("lanes did not start their data streams");
  endtask

  task automatic pause_lanes(logic [7:0] lanes, int settle);
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane])
        ph_pause[lane] = 1'b1;
    repeat (settle) @(negedge core_clk);
  endtask

  function automatic void resume_lanes(logic [7:0] lanes);
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane])
        ph_pause[lane] = 1'b0;
  endfunction

  task automatic clear_lane_counters(int lane);
    for (int k = 0; k <= 4; k++)
      reg_write(lane_addr(lane, 'h20 + k), $urandom);
    for (int k = 1; k <= 4; k++)
      reg_write(lane_addr(lane, 'h28 + k), $urandom);
    for (int c = 0; c < num_cmp; c++)
      reg_write(lane_addr(lane, 'h49 + 16 * c), $urandom);
    for (int k = 0; k < 5; k++) begin
      cnt_class_blocks[lane][k] = 0;
      cnt_class_errors[lane][k] = 0;
    end
    for (int c = 0; c < MAX_CMP; c++) begin
      cnt_cmp_hits[lane][c] = 0;
      cnt_cmp_spread[lane][c] = 0;
    end
    cnt_valid[lane] = 1'b1;
  endtask

  function automatic logic [31:0] sat32(longint value);
    return (value > 64'hFFFFFFFF) ? 32'hFFFFFFFF : 32'(value);
  endfunction

  task automatic check_lane_counters(int lane);
    if (!cnt_valid[lane])
      return;
    for (int k = 0; k <= 4; k++)
      expect_reg(lane_addr(lane, 'h20 + k), sat32(cnt_class_blocks[lane][k]), 32'hFFFFFFFF,
                 $sformatf("lane %0d CLASS_BLOCKS_%0d", lane, k));
    for (int k = 1; k <= 4; k++)
      expect_reg(lane_addr(lane, 'h28 + k), sat32(cnt_class_errors[lane][k]), 32'hFFFFFFFF,
                 $sformatf("lane %0d CLASS_ERRORS_%0d", lane, k));
    for (int c = 0; c < num_cmp; c++) begin
      logic [31:0] data;
      reg_read(lane_addr(lane, 'h49 + 16 * c), data);
      if (data < sat32(cnt_cmp_hits[lane][c]) || data > sat32(cnt_cmp_hits[lane][c] + cnt_cmp_spread[lane][c]))
        fail($sformatf("lane %0d CMP_HITS_%0d reads %0d, expected %0d to %0d", lane, c, data, cnt_cmp_hits[lane][c],
                       cnt_cmp_hits[lane][c] + cnt_cmp_spread[lane][c]));
    end
  endtask

  // Payload ring
  function automatic bit payload_word_matches(int lane, int b, int w, logic [31:0] value);
    int entry;
    logic [287:0] word;
    if (b < 0)
      return 1'b0;
    entry = blk_entry[lane][b % MAXB];
    if (entry >= 0) begin
      word = entry_word(lane, entry);
      return value == word[28 + 32 * w +: 32];
    end
    if (hunt_is_data[lane])
      return 1'b1;
    return value == HUNT_PAYLOAD[32 * w +: 32];
  endfunction

  task automatic ring_anchor(int lane);
    logic [31:0] data;
    reg_read(lane_addr(lane, 'h00B), data);
    ring_next[lane] = int'(data[7:0]);
    for (int e = 0; e < 256; e++)
      for (int k = 0; k < 2; k++) begin
        ring_blk[lane][e][k] = -1;
        ring_blk_cap[lane][e][k] = -1;
      end
    ring_valid[lane] = 1'b1;
  endtask

  // Read one ring entry while blocks are written
  task automatic ring_read_live(int lane, int entry);
    for (int w = 0; w < 4; w++) begin
      logic [31:0] data;
      int hs;
      bit ok;
      bit known;
      reg_read(lane_addr(lane, 'h800 + 4 * entry + w), data);
      hs = axi_last_hs;
      ok = 1'b0;
      known = 1'b0;
      for (int k = 0; k < 2; k++) begin
        int b;
        int cap;
        b = ring_blk[lane][entry][k];
        cap = ring_blk_cap[lane][entry][k];
        if (b < 0) begin
          // the entry may still hold content from before the map was anchored
          known = 1'b0;
          break;
        end
        if (cap > hs + 45)
          continue;
        known = 1'b1;
        if (payload_word_matches(lane, b, w, data))
          ok = 1'b1;
        if (cap < hs - 10)
          break;
      end
      if (known && !ok) begin
        string seen;
        seen = "";
        for (int k = 0; k < 2; k++) begin
          int b;
          b = ring_blk[lane][entry][k];
          if (b >= 0 && blk_entry[lane][b % MAXB] >= 0)
            seen = {seen, $sformatf(" block %0d (edge %0d, entry %0d, payload %08h)", b, ring_blk_cap[lane][entry][k],
                                    blk_entry[lane][b % MAXB],
                                    entry_word(lane, blk_entry[lane][b % MAXB])[28 + 32 * w +: 32])};
        end
        fail($sformatf("lane %0d ring entry %0d word %0d reads %08h at edge %0d, written:%s", lane, entry, w, data,
                       hs, seen));
      end
    end
  endtask

  // Frozen ring: the newest entries hold the blocks up to the one that triggered
  task automatic ring_check_frozen(int lane);
    logic [31:0] data;
    logic [31:0] words [3][4];
    int p;
    bit found;
    reg_read(lane_addr(lane, 'h00B), data);
    p = int'(data[7:0]);
    expect_reg(lane_addr(lane, 'h002), 32'h10, 32'h10, $sformatf("lane %0d STATUS frozen", lane));
    for (int back = 0; back < 3; back++)
      for (int w = 0; w < 4; w++)
        reg_read(lane_addr(lane, 'h800 + 4 * ((p + 255 - back) % 256) + w), words[back][w]);
    // blocks of one class without errors repeat, so try every block near the trigger
    found = 1'b0;
    for (int b = last_cap_blk[lane]; b >= 2 && b > last_cap_blk[lane] - 400 && !found; b--) begin
      int cap;
      bit match;
      cap = blk_cap[lane][b % MAXB];
      if (cap < freeze_trig_cap - 8 || cap > freeze_trig_cap + 16)
        continue;
      match = 1'b1;
      for (int back = 0; back < 3; back++)
        for (int w = 0; w < 4; w++)
          if (!payload_word_matches(lane, b - back, w, words[back][w]))
            match = 1'b0;
      found = match;
    end
    if (!found)
      fail($sformatf("lane %0d frozen ring entries %0d to %0d (%08h %08h %08h) hold no three blocks up to the trigger",
                     lane, (p + 253) % 256, (p + 255) % 256, words[0][0], words[1][0], words[2][0]));
  endtask

  // Background AUX traffic: requests and their replies, one channel
  bit aux_background_stop;
  int aux_background_running;

  task automatic aux_background(int ch, int rounds);
    int requests [4] = '{0, 4, 7, 4};
    int replies [4] = '{1, 5, 8, 17};
    aux_background_running++;
    for (int r = 0; r < rounds && !aux_background_stop; r++) begin
      int k;
      k = rand_range(0, 3);
      aux_play(ch, requests[k]);
      #(real'(rand_range(800, 2000)));
      aux_play(ch, replies[k]);
      #(real'(rand_range(800, 3000)));
    end
    aux_background_running--;
  endtask

  task automatic aux_idle_wait();
    int start;
    aux_background_stop = 1'b1;
    // let transactions forked just before join their queues
    @(negedge core_clk);
    start = cyc;
    while ((aux_txn_q[0].size() > 0 || aux_txn_q[1].size() > 0 || aux_background_running > 0) &&
           cyc - start < 400000)
      @(negedge core_clk);
  endtask

  // Stop traffic and wait for the stream to empty
  task automatic drain();
    int start;
    aux_idle_wait();
    for (int lane = 0; lane < LANES; lane++)
      ph_pause[lane] = 1'b1;
    rr_stall_until = 0;
    rr_random_permille = 0;
    start = cyc;
    while (cyc - start < 40000 && (cyc - last_record_cycle < 600 || cyc - start < 600))
      @(negedge core_clk);
    if (cyc - start >= 40000)
      fail("the stream did not drain");
  endtask

  // Runs

  // Seven lanes in per-block mode at full rate, sink always ready
  task automatic run_workload();
    int window = 20000;
    power_on(100, 200.0, 200.0);
    for (int lane = 0; lane < LANES; lane++)
      phy_start(lane, 0);
    configure_lanes(8'hFF, 1);
    for (int lane = 0; lane < 7; lane++)
      lane_write(lane, 1, 32'h5);
    lane_write(7, 1, 32'h1);
    for (int lane = 0; lane < LANES; lane++)
      start_data(lane, 1 + lane % 4);
    wait_data(8'hFF, 20000);
    repeat (2000) @(negedge core_clk);
    window_start = cyc + 1;
    window_end = window_start + window;
    window_records = 0;
    progress("throughput window opens");
    repeat (window + 2) @(negedge core_clk);
    $display("FIGURE stream_records_per_kcycle %0d", (window_records * 1000) / window);
    progress($sformatf("%0d records in %0d cycles", window_records, window));
  endtask

  // Lock and slip from every bit offset on every lane
  task automatic run_lock();
    power_on(100, 200.0, 200.0);
    ph_slip_delay_max = 5;
    for (int lane = 0; lane < LANES; lane++) begin
      int order [132];
      lane_write(lane, 3, 32'h02080105);
      lane_write(lane, 1, 32'h1);
      for (int i = 0; i < 132; i++)
        order[i] = i;
      for (int i = 131; i > 0; i--) begin
        int j;
        int t;
        j = rand_range(0, i);
        t = order[i];
        order[i] = order[j];
        order[j] = t;
      end
      lock_run_left[lane].delete();
      for (int i = 0; i < 132; i++)
        lock_run_left[lane].push_back(order[i]);
      lock_run[lane] = 1'b1;
    end
    for (int lane = 0; lane < LANES; lane++)
      phy_start(lane, 30);
    begin
      int start;
      bit busy;
      start = cyc;
      do begin
        repeat (500) @(negedge core_clk);
        busy = 1'b0;
        for (int lane = 0; lane < LANES; lane++)
          if (lock_run_left[lane].size() > 0 || !ph_locked[lane])
            busy = 1'b1;
        if ((cyc - start) % 20000 < 500)
          progress($sformatf("lock run: lane 0 has %0d offsets left", lock_run_left[0].size()));
      end while (busy && cyc - start < 400000);
      if (busy)
        fail("lock run did not finish");
    end
    pause_lanes(8'hFF, 300);
    for (int lane = 0; lane < LANES; lane++) begin
      int slips;
      slips = 0;
      for (int i = slip_cyc[lane].size() - 1; i >= 0 && slip_cyc[lane][i] > hunt_start_cyc[lane][hunt_start_cyc[lane].size() - 1]; i--)
        slips++;
      expect_reg(lane_addr(lane, 'h009), {16'(locks_seen_phy[lane] - 1), 16'(locks_seen_phy[lane])}, 32'hFFFFFFFF,
                 $sformatf("lane %0d LOCK_EVENTS", lane));
      expect_reg(lane_addr(lane, 'h002), {12'h0, 12'(slips), 8'h01}, 32'h000FFF21, $sformatf("lane %0d STATUS", lane));
    end

    // clear the lock event counters by a write
    for (int lane = 0; lane < LANES; lane++) begin
      reg_write(lane_addr(lane, 'h009), $urandom);
      expect_reg(lane_addr(lane, 'h009), 32'h0, 32'hFFFFFFFF, $sformatf("lane %0d LOCK_EVENTS after a write", lane));
    end

    run_loss_windows();

    // check the run now, because nothing is read after the scan_en window
    check_run();
    run_scan_slip();
  endtask

  // Bursts of bad headers against loss windows of several sizes
  task automatic run_loss_windows();
    int bad_seq [LANES];
    int locks_before [LANES];
    int window [LANES];
    int loss [LANES];
    int start;
    bit all;
    progress("loss windows: relock under the new settings");

    // lose lock once with the old settings, and write the new ones while hunting
    for (int lane = 0; lane < LANES; lane++) begin
      lock_run[lane] = 1'b0;
      window[lane] = 6 + 2 * lane;
      loss[lane] = 4 + lane % 3;
      locks_before[lane] = sb_locks[lane];
      bad_seq[lane] = nblk[lane];
      bad_plan_seq[lane].delete();
      bad_plan_kind[lane].delete();
      bad_plan_seq[lane].push_back(nblk[lane]);
      bad_plan_kind[lane].push_back(1);
    end
    resume_lanes(8'hFF);
    start = cyc;
    do begin
      @(negedge core_clk);
      all = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!ph_pause[lane] && blk_entry[lane][bad_seq[lane] % MAXB] == ENTRY_BAD && blk_cap[lane][bad_seq[lane] % MAXB] >= 0)
          ph_pause[lane] = 1'b1;
        if (!ph_pause[lane])
          all = 1'b0;
      end
    end while (!all && cyc - start < 2000);
    if (!all)
      fail("loss windows: the bad blocks were not sent");
    for (int lane = 0; lane < LANES; lane++)
      lane_write(lane, 3, {4'h0, 4'd2, 8'(window[lane]), 8'(loss[lane]), 8'd5});
    resume_lanes(8'hFF);
    start = cyc;
    do begin
      @(negedge core_clk);
      all = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        if (sb_locks[lane] <= locks_before[lane] || !ph_locked[lane])
          all = 1'b0;
    end while (!all && cyc - start < 5000);
    if (!all)
      fail("loss windows: lanes did not lock again");

    // a burst split across two windows keeps lock, one inside a window loses it
    for (int lane = 0; lane < LANES; lane++) begin
      int w;
      int l;
      int first;
      int split;
      w = window[lane];
      l = loss[lane];
      first = nblk[lane] + 3 + l;
      split = sb_lock_blk[lane] + 1 + w * ((first - sb_lock_blk[lane] - 1 + w - 1) / w);
      for (int b = split - (l - 1); b < split + l - 1; b++) begin
        bad_plan_seq[lane].push_back(b);
        bad_plan_kind[lane].push_back(0);
      end
      for (int b = split + 3 * w + 1; b <= split + 3 * w + l; b++) begin
        bad_plan_seq[lane].push_back(b);
        bad_plan_kind[lane].push_back(b == split + 3 * w + l);
      end
      locks_before[lane] = sb_locks[lane];
      if (lane == 4)
        progress($sformatf("lane 4: window %0d, loss count %0d, lock at block %0d, split burst at block %0d",
                           w, l, sb_lock_blk[lane], split));
    end
    start = cyc;
    do begin
      @(negedge core_clk);
      all = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        if (sb_locks[lane] <= locks_before[lane] || !ph_locked[lane] || bad_plan_seq[lane].size() > 0)
          all = 1'b0;
    end while (!all && cyc - start < 8000);
    if (!all)
      fail("loss windows: a burst inside a window did not cost lock");
    pause_lanes(8'hFF, 300);
    for (int lane = 0; lane < LANES; lane++)
      expect_reg(lane_addr(lane, 'h009), {16'd2, 16'd2}, 32'hFFFFFFFF, $sformatf("lane %0d LOCK_EVENTS after the loss windows", lane));
  endtask

  // Slip gate while scan_en is high, on hunting lanes
  // Take every figure before scan_en rises. On the final netlist scan_en shifts every chain and scrambles all
  // state, so the run reads nothing after the window and ends in a reset.
  task automatic run_scan_slip();
    int stretch = 300;
    int window = 300;
    int gap_limit = 40;
    int window_slips;
    int start;
    bit all;
    int slips_min;
    int slips_max;
    int gap_max;
    int distance_min;
    real reset_start;

    // lose lock at one bad header and hunt far from the boundary
    for (int lane = 0; lane < LANES; lane++)
      lane_write(lane, 3, 32'h02080105);
    repeat (100) @(negedge core_clk);
    for (int lane = 0; lane < LANES; lane++) begin
      ph_bad_pending[lane] = 1;
      ph_insert_pending[lane] = 100 + lane;
      ph_locked[lane] = 1'b0;
      ph_since_align[lane] = -1000;
      lock_hist_cyc[lane].push_back(cyc);
      lock_hist_val[lane].push_back(0);
    end
    resume_lanes(8'hFF);
    progress("scan slip: lanes lose lock and hunt 100 to 107 bits from the boundary");
    start = cyc;
    do begin
      @(negedge core_clk);
      all = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        if (sb_locked[lane])
          all = 1'b0;
    end while (!all && cyc - start < 3000);
    if (!all)
      fail("scan slip: the loss records were not delivered");

    // check the slips at the outputs in the stretch just before the window
    start = cyc;
    repeat (stretch) @(negedge core_clk);
    window_slips = (window + 15) / 16;
    slips_min = stretch;
    slips_max = 0;
    gap_max = 0;
    distance_min = 1000;
    for (int lane = 0; lane < LANES; lane++) begin
      int slips;
      int last;
      int gap;
      slips = 0;
      last = start;
      gap = 0;
      foreach (slip_cyc[lane][i])
        if (slip_cyc[lane][i] > start) begin
          slips++;
          if (slip_cyc[lane][i] - last > gap)
            gap = slip_cyc[lane][i] - last;
          last = slip_cyc[lane][i];
        end
      if (cyc - last > gap)
        gap = cyc - last;
      if (slips == 0 || gap > gap_limit)
        fail($sformatf("scan slip: lane %0d slipped %0d times in %0d cycles, with a gap of %0d cycles", lane, slips,
                       stretch, gap));
      // every request in the window could reach the PHY, and the lane must still hunt after the last one
      if (ph_locked[lane] || al_needed[lane] <= window_slips)
        fail($sformatf("scan slip: lane %0d is %0d slips from its boundary, the window has room for %0d", lane,
                       al_needed[lane], window_slips));
      if (slips < slips_min)
        slips_min = slips;
      if (slips > slips_max)
        slips_max = slips;
      if (gap > gap_max)
        gap_max = gap;
      if (al_needed[lane] < distance_min)
        distance_min = al_needed[lane];
    end
    progress($sformatf("scan slip: %0d cycles before the window, %0d to %0d slips per lane, no gap over %0d cycles",
                       stretch, slips_min, slips_max, gap_max));
    progress($sformatf("scan slip: lanes %0d or more slips from the boundary, %0d fit in the window, margin %0d",
                       distance_min, window_slips, distance_min - window_slips));

    // hold every slip output low with scan_en high
    // Stop the monitors first, because on the netlist the shift makes every other output meaningless.
    judging = 1'b0;
    scan_slip_window = 1'b1;
    scan_en = 1'b1;
    progress("scan slip: scan_en rises");
    for (int i = 0; i < window; i++) begin
      @(negedge core_clk);
      for (int lane = 0; lane < LANES; lane++)
        if (phy_slip[lane] !== 1'b0)
          fail($sformatf("scan slip: slip output of lane %0d is %b with scan_en high", lane, phy_slip[lane]));
    end
    progress($sformatf("scan slip: %0d cycles with scan_en high, checked every slip output", window));

    // lower scan_en and end the run with every reset at its minimum length
    scan_en = 1'b0;
    scan_slip_window = 1'b0;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    aux_rst_n = 1'b0;
    reset_start = $realtime;
    progress("scan slip: scan_en falls, every reset asserted");
    repeat (64) @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    if ($realtime < reset_start + 120.0)
      #(reset_start + 120.0 - $realtime);
    aux_rst_n = 1'b1;
    progress($sformatf("scan slip: resets released after %0.1f ns (core and AXI) and %0.1f ns (AUX), the run ends",
                       64.0 * period_ns, $realtime - reset_start));
  endtask

  // Every class, its error counts and records, counters read back
  task automatic run_classes();
    power_on(100, 200.0, 200.0);
    for (int lane = 0; lane < LANES; lane++)
      phy_start(lane, 10);
    configure_lanes(8'hFF, 1);
    probe_comparators();
    for (int lane = 0; lane < LANES; lane++)
      lane_write(lane, 1, (lane >= 4) ? 32'h7 : 32'h3);
    wait_locked(8'hFF, 20000);
    pause_lanes(8'hFF, 200);
    for (int lane = 0; lane < LANES; lane++) begin
      clear_lane_counters(lane);
      ring_anchor(lane);
      start_data(lane, 0);
    end
    resume_lanes(8'hFF);
    for (int i = 0; i < 12; i++) begin
      int lane;
      lane = i % LANES;
      repeat (300) @(negedge core_clk);
      ring_read_live(lane, rand_range(0, 255));
    end
    repeat (3000) @(negedge core_clk);
    pause_lanes(8'hFF, 300);
    for (int lane = 0; lane < LANES; lane++) begin
      check_lane_counters(lane);
      expect_reg(lane_addr(lane, 'h002), {24'h0, 4'h0, 3'(tk_current[lane]), 1'b1}, 32'h0000002F,
                 $sformatf("lane %0d STATUS class", lane));
    end

    // clear one block counter alone
    for (int lane = 0; lane < LANES; lane++) begin
      if (cnt_class_blocks[lane][0] == 0 || cnt_class_blocks[lane][4] == 0)
        fail($sformatf("lane %0d saw no blocks of class 0 or 4", lane));
      reg_write(lane_addr(lane, 'h024), $urandom);
      cnt_class_blocks[lane][4] = 0;
      check_lane_counters(lane);
    end
    progress("CLASS_BLOCKS_4 cleared alone");

    run_heavy_errors();
  endtask

  // Class 1 blocks with many bit errors under a raised threshold
  task automatic run_heavy_errors();
    int start;
    bit all;
    progress("heavy errors: steady class 1 first");
    for (int lane = 0; lane < LANES; lane++)
      start_data(lane, 1);
    resume_lanes(8'hFF);

    // stop each lane inside its steady run, so that the block in flight is class 1 at either threshold
    start = cyc;
    do begin
      @(negedge core_clk);
      all = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!ph_pause[lane] && cyc - start > 150 && ph_mode[lane] == MODE_DATA && ph_seg[lane] == 1 &&
            ph_pos[lane] >= 5 && ph_pos[lane] <= 12)
          ph_pause[lane] = 1'b1;
        if (!ph_pause[lane])
          all = 1'b0;
      end
    end while (!all && cyc - start < 5000);
    if (!all)
      fail("lanes did not stop inside their steady class 1 runs");
    repeat (200) @(negedge core_clk);

    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] class_cfg;
      class_cfg = 32'h8;
      for (int i = 0; i < 1024 && config_mem[i][63:56] != 8'hFF; i++)
        if (config_mem[i][63:56] == 8'h01 && int'(config_mem[i][55:48]) == lane && config_mem[i][47:32] == 16'h8)
          class_cfg = config_mem[i][31:0];
      lane_write(lane, 8, {class_cfg[31:8], 8'd128});
      clear_lane_counters(lane);
      start_data(lane, 6);
    end
    resume_lanes(8'hFF);
    repeat (900) @(negedge core_clk);
    pause_lanes(8'hFF, 2000);
    for (int lane = 0; lane < LANES; lane++)
      check_lane_counters(lane);
    progress($sformatf("heavy errors: lane 6 counted %0d bit errors in class 1, lane 0 %0d",
                       cnt_class_errors[6][1], cnt_class_errors[0][1]));
    if (cnt_class_errors[6][1] < 4096)
      fail("heavy error segment too short to pass 2^12 errors");
  endtask

  // Comparators, triggers, freeze and ring readout
  task automatic run_compare_trigger();
    power_on(100, 200.0, 200.0);
    for (int lane = 0; lane < LANES; lane++)
      phy_start(lane, 10);
    configure_lanes(8'hFF, 1);
    probe_comparators();
    for (int lane = 0; lane < LANES; lane++)
      lane_write(lane, 1, 32'h1);
    wait_locked(8'hFF, 20000);
    pause_lanes(8'hFF, 200);
    configure_lanes(8'hFF, 2);
    top_write('h20, 32'h11111111);
    top_write('h24, 32'h22222222);
    top_write('h28, 32'h44444444);
    top_write('h2C, 32'h11118888);
    top_write('h14, 32'h2F);
    for (int lane = 0; lane < LANES; lane++) begin
      clear_lane_counters(lane);
      ring_anchor(lane);
      start_data(lane, 0);
    end
    resume_lanes(8'hFF);
    progress("comparators armed, streams running");
    begin
      int start;
      start = cyc;
      while (!frozen_expected && cyc - start < 12000) begin
        ring_read_live(rand_range(0, 7), rand_range(0, 255));
        repeat (rand_range(20, 200)) @(negedge core_clk);
      end
      if (!frozen_expected)
        fail("no freezing trigger in the stream");
    end
    repeat (200) @(negedge core_clk);
    pause_lanes(8'hFF, 200);
    expect_reg('h10, 32'h1, 32'h1, "FREEZE frozen");
    for (int lane = 0; lane < LANES; lane++)
      ring_check_frozen(lane);
    top_write('h14, 32'h0F);
    reg_write('h10, 32'h2);
    frozen_expected = 1'b0;
    expect_reg('h10, 32'h0, 32'h1, "FREEZE after rearm");
    for (int lane = 0; lane < LANES; lane++) begin
      expect_reg(lane_addr(lane, 'h002), 32'h0, 32'h10, $sformatf("lane %0d STATUS not frozen", lane));
      ring_anchor(lane);
    end
    resume_lanes(8'hFF);
    for (int i = 0; i < 16; i++) begin
      ring_read_live(i % LANES, rand_range(0, 255));
      repeat (rand_range(1, 90)) @(negedge core_clk);
    end
    repeat (3000) @(negedge core_clk);
    pause_lanes(8'hFF, 300);
    for (int lane = 0; lane < LANES; lane++) begin
      check_lane_counters(lane);
      for (int c = 0; c < num_cmp; c++)
        if (cnt_cmp_hits[lane][c] == 0)
          fail($sformatf("bench: comparator %0d of lane %0d never hit", c, lane));
      if (!trigger_lanes_seen[lane])
        fail($sformatf("bench: no trigger came from lane %0d", lane));
    end
    expect_reg('h18, sat32(trigger_cycles), 32'hFFFFFFFF, "TRIG_COUNT");
    if (trig_records_seen == 0)
      fail("no trigger record was delivered");
  endtask

  // Long sink stalls with bursty lanes and AUX traffic
  task automatic run_merge_stall();
    real start;
    power_on(100, 200.0, 200.0);
    for (int lane = 0; lane < LANES; lane++)
      phy_start(lane, 5);
    configure_lanes(8'hFF, 1);
    top_write('h40, 32'h60);
    // a short correlation window, so that every class comparison ends within the run
    top_write('h60, 32'd2);
    for (int lane = 0; lane < LANES; lane++)
      start_data(lane, 0);
    wait_data(8'hFF, 20000);
    aux_background_stop = 1'b0;
    fork
      aux_background(0, 100);
      aux_play(1, 33);
    join_none
    fork
      begin
        for (int round = 0; round < 30; round++) begin
          for (int lane = 0; lane < LANES; lane++)
            ph_pause[lane] = ($urandom % 3) == 0;
          repeat (rand_range(200, 900)) @(negedge core_clk);
        end
        resume_lanes(8'hFF);
      end
    join_none
    stall(2600);
    rr_random_permille = 40;
    rr_short_max = 10;
    repeat (3000) @(negedge core_clk);
    rr_random_permille = 0;
    stall(2100);
    repeat (2000) @(negedge core_clk);
    stall(3000);
    rr_random_permille = 200;
    rr_short_max = 3;
    repeat (3000) @(negedge core_clk);
    aux_background_stop = 1'b1;
    rr_random_permille = 0;
    repeat (4000) @(negedge core_clk);

    // AUX B bytes wait in their crossing FIFO through later line events. Lane records fill the merge chain and
    // five records of line A the links of the west node, and line B's twelve bytes then fill its FIFO. The
    // byte that finds it full is counted, and the next record reports it. Line B's transaction at the start
    // of the run keeps the FIFO from being filled from place zero.
    progress("AUX B bytes behind a long sink stall");
    aux_idle_wait();
    repeat (1000) @(negedge core_clk);
    resume_lanes(8'hFF);
    start = aux_grid_start($realtime + 100.0);
    aux_start_at(0, 8, start);
    aux_start_at(1, 14, start + 12000.0);
    #(start + 1000.0 - $realtime);
    stall_begin();
    repeat (800) @(negedge core_clk);
    pause_lanes(8'hFF, 0);
    #(start + 12000.0 + aux_byte_event(14, 11) + 1000.0 - $realtime);
    stall_end();
    resume_lanes(8'hFF);
    aux_idle_wait();
    aux_play(1, 31);
    repeat (3000) @(negedge core_clk);
  endtask

  task automatic stall(int cycles);
    dz_stall_lo.push_back(edge_time(cyc));
    dz_stall_hi.push_back(edge_time(cyc + cycles));
    rr_stall_until = cyc + cycles;
    progress($sformatf("sink stalls for %0d cycles", cycles));
    repeat (cycles) @(negedge core_clk);
  endtask

  // Eight lanes in per-block mode far past the FIFO fill time
  task automatic run_overflow();
    power_on(100, 200.0, 200.0);
    lossy_run = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      phy_start(lane, 0);
    configure_lanes(8'hFF, 1);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_write(lane, 1, 32'h7);
      start_data(lane, 0);
    end
    wait_data(8'hFF, 20000);
    repeat (300) @(negedge core_clk);
    stall(4000);
    repeat (30000) @(negedge core_clk);
  endtask

  task automatic overflow_final();
    for (int lane = 0; lane < LANES; lane++) begin
      expect_reg(lane_addr(lane, 'h00A), sat32(sb_dropped[lane]), 32'hFFFFFFFF, $sformatf("lane %0d DROPS", lane));
      if (sb_losses[lane] < 2)
        fail($sformatf("lane %0d wrote %0d loss records, the FIFO never overflowed twice", lane, sb_losses[lane]));
      progress($sformatf("lane %0d: %0d loss records, %0d dropped, shortest run %0d", lane, sb_losses[lane],
                         sb_dropped[lane], sb_min_run[lane]));
    end
  endtask

  // Both AUX channels and the correlator
  task automatic run_aux_correlator();
    power_on(100, 200.0, 200.0);
    // lane A0 stays without lock, so that link A's status replies meet an unlocked lane 0
    for (int lane = 1; lane < LANES; lane++)
      phy_start(lane, 5);
    configure_lanes(8'hFF, 1);
    for (int lane = 0; lane < LANES; lane++)
      lane_write(lane, 1, 32'h1);
    top_write('h40, 32'h40);
    top_write('h60, 32'd2);
    top_write('h5C, 32'h0045C688);
    for (int lane = 1; lane < 4; lane++)
      start_data(lane, 1);
    start_data(4, 2);
    start_data(5, 2);
    start_data(6, 2);
    start_data(7, 3);
    wait_data(8'hFE, 20000);
    repeat (1000) @(negedge core_clk);
    progress("AUX transactions on both lines");
    fork
      begin
        aux_play(0, 2);
        #1500;
        aux_play(0, 1);
        #1500;
        aux_play(0, 4);
        #1500;
        aux_play(0, 6);
        #1500;
        aux_play(0, 4);
        #1500;
        aux_play(0, 34);
        #1500;
        aux_play(0, 9);
        #8000;
        aux_play(0, 12);
      end
      begin
        aux_play(1, 0);
        #1500;
        aux_play(1, 15);
        #1500;
        aux_play(1, 4);
        #1500;
        aux_play(1, 16);
        #1500;
        aux_play(1, 3);
      end
    join
    #1500;
    progress("AUX lines with inverted coding");
    top_write('h40, 32'h41);

    // Play each request and its reply inverted, with no AUX_CFG write between them. The idle-level
    // change around a write outlasts the 4 us reply timeout and would make the reply a request.
    fork
      begin
        aux_play(0, 35);
        #1500;
        aux_play(0, 36);
        inverted_reply_check(0, "status reply");
      end
      begin
        aux_play(1, 10);
        #1500;
        aux_play(1, 11);
        inverted_reply_check(1, "ACK");
      end
    join
    top_write('h40, 32'h40);
    #(real'(corr_window_us) * 1000.0 + 4000.0);
  endtask

  // Confirm that the bench expected a reply, so that a missed reply shows as a failure
  function automatic void inverted_reply_check(int ch, string name);
    if (ax_last_was_request[ch])
      fail($sformatf("bench: inverted %s on AUX %s was played as a request", name, ch ? "B" : "A"));
    else
      progress($sformatf("AUX %s: inverted %s played as the reply to its inverted request", ch ? "B" : "A", name));
  endfunction

  // AUX transactions drawn by the bench at any bit period

  int aux_sends [2] = '{0, 0};
  real aux_send_events [2][$];
  localparam int KIND_BYTE = 0;
  localparam int KIND_LAST = 1;
  localparam int KIND_CUT = 2;
  localparam int KIND_ERROR = 3;
  int aux_send_ids [$];
  int aux_send_kind [$];
  real aux_send_bit [$];

  // Line event of byte n from the start of a transaction
  function automatic real aux_event_offset(real bit_ns, int preamble, int n);
    return real'(preamble + 4 + 8 * n + 7) * bit_ns + bit_ns / 2.0;
  endfunction

  // Play one transaction on a line, Manchester-II with a falling mid-bit
  // transition for a 1, and every level flipped while AUX_CFG.invert is set.
  // With cut at n the line returns to idle after the last mid-bit transition
  // of byte n, and no stop pattern follows. The records of the first
  // 'dropped' bytes must be lost, and the correlator must ignore the transaction.
  task automatic aux_send(int ch, logic [7:0] bytes [$], real bit_ns, int preamble, int cut, int dropped);
    bit invert;
    real half;
    int sent;
    real start;
    real t_end;
    bit is_request;
    logic [7:0] code;
    real events [$];
    bit levels [$];
    real lengths [$];
    half = bit_ns / 2.0;
    sent = (cut >= 0) ? cut + 1 : bytes.size();

    // draw preamble, sync end, data and stop pattern
    for (int i = 0; i < preamble; i++) begin
      levels.push_back(1'b0);
      lengths.push_back(half);
      levels.push_back(1'b1);
      lengths.push_back(half);
    end
    levels.push_back(1'b1);
    lengths.push_back(2.0 * bit_ns);
    levels.push_back(1'b0);
    lengths.push_back(2.0 * bit_ns);
    for (int n = 0; n < 8 * sent; n++) begin
      bit value;
      value = bytes[n / 8][7 - n % 8];
      levels.push_back(value);
      lengths.push_back(half);
      levels.push_back(!value);
      lengths.push_back(half);
    end
    if (cut < 0) begin
      levels.push_back(1'b1);
      lengths.push_back(2.0 * bit_ns);
      levels.push_back(1'b0);
      lengths.push_back(2.0 * bit_ns);
    end else begin
      levels.push_back(1'b0);
      lengths.push_back(4.0 * bit_ns);
    end

    // keep clear of the reply timeout, so that request and reply are known
    if (ax_last_end[ch] >= 0.0 && ax_last_was_request[ch] && $realtime - ax_last_end[ch] > 0.6 * aux_timeout_ns &&
        $realtime - ax_last_end[ch] < 1.5 * aux_timeout_ns)
      #(ax_last_end[ch] + 1.5 * aux_timeout_ns - $realtime + 100.0);
    start = $realtime;
    if (ax_last_end[ch] >= 0.0 && ax_last_was_request[ch] && start - ax_last_end[ch] > aux_timeout_ns)
      ax_next_request[ch] = 1'b1;
    is_request = ax_next_request[ch];
    code = is_request ? 8'h20 : 8'h21;

    // expect one record per byte, then the error of a cut line
    for (int n = 0; n < sent; n++) begin
      real te;
      te = start + aux_event_offset(bit_ns, preamble, n);
      events.push_back(te);
      if (n < dropped) begin
        dz_drop_lo.push_back(te - 1.0);
        dz_drop_hi.push_back(te + 1.0);
      end
      aux_send_ids.push_back(add_aux_expectation(ch, code, {n == 0, cut < 0 && n == sent - 1, 2'b00, bytes[n]}, te,
                                                 te, start, 1'b1));
      aux_send_kind.push_back((cut >= 0) ? KIND_CUT : (n == sent - 1) ? KIND_LAST : KIND_BYTE);
      aux_send_bit.push_back(bit_ns);
    end
    if (cut >= 0) begin
      real after;
      after = start + real'(preamble + 4 + 8 * sent) * bit_ns;
      aux_send_ids.push_back(add_aux_expectation(ch, 8'h2E, 12'h000, after + half - 10.0,
                                                 after + 4.0 * bit_ns + 100.0, start, 1'b0));
      aux_send_kind.push_back(KIND_ERROR);
      aux_send_bit.push_back(bit_ns);
    end
    aux_send_events[ch] = events;
    aux_sends[ch]++;
    if (debug_aux)
      progress($sformatf("AUX %s plays %0d of %0d bytes at %0.1f ns a bit", ch ? "B" : "A", sent, bytes.size(),
                         bit_ns));

    // drive the line, inverted as a whole while AUX_CFG.invert is set
    invert = aux_invert;
    aux_idle_check(ch);
    aux_line_busy[ch] = 1'b1;
    foreach (levels[i]) begin
      aux_drive(ch, levels[i] ^ invert);
      #(lengths[i]);
    end
    aux_drive(ch, invert);
    aux_line_busy[ch] = 1'b0;
    t_end = $realtime;
    ax_last_end[ch] = t_end;
    ax_last_was_request[ch] = is_request;
    ax_next_request[ch] = (cut >= 0) ? 1'b1 : !is_request;
    if (cut < 0 && dropped == 0)
      corr_observe(ch, is_request, bytes, events, t_end);
    else
      corr_pending_status[ch] = 1'b0;
  endtask

  // Wait for the line event of byte n of the transaction after 'send' on a line, plus a delay
  task automatic aux_after_byte(int ch, int send, int n, real delay);
    wait (aux_sends[ch] > send);
    #(aux_send_events[ch][n] + delay - $realtime);
  endtask

  // Count what the drawn transactions delivered, after the final checks
  task automatic aux_send_report();
    int required [4];
    int delivered [4];
    int optional;
    int must_drop;
    string names [4] = '{"other bytes", "last bytes (bit 10 set)", "bytes of cut lines (bit 10 clear)",
                         "errors of cut lines"};
    check_run();
    required = '{0, 0, 0, 0};
    delivered = '{0, 0, 0, 0};
    optional = 0;
    must_drop = 0;
    foreach (aux_send_ids[i]) begin
      int id;
      int verdict;
      id = aux_send_ids[i];
      verdict = aux_class(id);
      if (verdict == AUX_MANDATORY) begin
        required[aux_send_kind[i]]++;
        if (ax_seen[id])
          delivered[aux_send_kind[i]]++;
      end else if (verdict == AUX_MUST_DROP) begin
        must_drop++;
        if (ax_seen[id])
          fail($sformatf("AUX record %02h:%03h was delivered, but had to be lost", ax_code[id], ax_data[id]));
      end else if (ax_seen[id])
        optional++;
    end
    for (int k = 0; k < 4; k++)
      if (required[k] > 0) begin
        progress($sformatf("%s: %0d of %0d required records delivered", names[k], delivered[k], required[k]));
        if (delivered[k] != required[k])
          fail($sformatf("%s: %0d required records not delivered", names[k], required[k] - delivered[k]));
      end
    progress($sformatf("%0d optional AUX records delivered, %0d records lost as required", optional, must_drop));
  endtask

  // Lines that fall low after a byte, and well-formed transactions around them
  task automatic run_aux_low_end();
    power_on(100, 200.0, 200.0);
    top_write('h40, 32'h20);
    progress("line A: request and reply; line B: requests cut after byte 0");
    fork
      begin
        aux_send(0, '{8'h90, 8'h00, 8'h01, 8'h00}, 500.0, 8, -1, 0);
        #800;
        aux_send(0, '{8'h00, 8'h12}, 500.0, 8, -1, 0);
      end
      begin
        // last bit 1, so the line is already low after its mid-bit transition
        aux_send(1, '{8'h91, 8'h23}, 500.0, 8, 0, 0);
        #3500;
        // last bit 0, so the line falls at the end of the bit
        aux_send(1, '{8'h90, 8'h02, 8'h02}, 500.0, 8, 0, 0);
      end
    join
    #3500;
    progress("line A: requests cut after byte 0 and byte 1; line B: request and reply");
    fork
      begin
        aux_send(0, '{8'h45, 8'h81, 8'h00}, 500.0, 8, 0, 0);
        #3500;
        aux_send(0, '{8'h90, 8'h03, 8'h00}, 500.0, 8, 1, 0);
      end
      begin
        aux_send(1, '{8'h91, 8'h23, 8'h00, 8'h01}, 500.0, 8, -1, 0);
        #800;
        aux_send(1, '{8'h00, 8'hA5, 8'h5A}, 500.0, 8, -1, 0);
      end
    join
    #2000;
    aux_send_report();
  endtask

  // Requests and replies across the AUX bit periods of the DisplayPort Standard,
  // line A at the even entries and line B at the odd ones
  real aux_rate_bit_ns [] = '{401.0, 420.0, 478.0, 450.0, 600.0, 500.0};

  task automatic run_aux_rate();
    power_on(100, 200.0, 200.0);
    top_write('h40, 32'h20);
    fork
      for (int i = 0; i < aux_rate_bit_ns.size(); i += 2) begin
        progress($sformatf("line A at %0.0f ns a bit", aux_rate_bit_ns[i]));
        aux_send(0, '{8'(8'h90 + i), 8'(8'hA0 + i), 8'(8'h50 + i)}, aux_rate_bit_ns[i], 16, -1, 0);
        #800;
        aux_send(0, '{8'(8'hC0 + i)}, aux_rate_bit_ns[i], 16, -1, 0);
        #1000;
      end
      for (int i = 1; i < aux_rate_bit_ns.size(); i += 2) begin
        progress($sformatf("line B at %0.0f ns a bit", aux_rate_bit_ns[i]));
        aux_send(1, '{8'(8'h90 + i), 8'(8'hA0 + i), 8'(8'h50 + i)}, aux_rate_bit_ns[i], 16, -1, 0);
        #800;
        aux_send(1, '{8'(8'hC0 + i)}, aux_rate_bit_ns[i], 16, -1, 0);
        #1000;
      end
    join
    aux_send_report();
    aux_rate_counts(aux_rate_bit_ns);
  endtask

  // Report the records delivered at each bit period
  function automatic void aux_rate_counts(real rates []);
    foreach (rates[r]) begin
      int required;
      int delivered;
      required = 0;
      delivered = 0;
      foreach (aux_send_ids[i])
        if (aux_send_bit[i] == rates[r]) begin
          required++;
          if (ax_seen[aux_send_ids[i]])
            delivered++;
        end
      progress($sformatf("%0.0f ns a bit: %0d of %0d records delivered", rates[r], delivered, required));
    end
  endfunction

  // Ends of the bit-rate range and lines that fall low after a byte, with AUX_CFG.invert set.
  // Only a few cases of aux_rate and aux_low_end are repeated, on both lines at once, to keep the run short.
  real aux_inverted_bit_ns [] = '{401.0, 600.0};

  task automatic run_aux_inverted();
    power_on(100, 200.0, 200.0);
    top_write('h40, 32'h21);
    fork
      begin
        progress("line A at 401 ns a bit, then a request cut after byte 1");
        aux_send(0, '{8'h90, 8'hA0, 8'h50}, 401.0, 16, -1, 0);
        #800;
        aux_send(0, '{8'hC0}, 401.0, 16, -1, 0);
        #1000;
        // last bit 0, so the decoded line falls at the end of the bit
        aux_send(0, '{8'h90, 8'h02, 8'h02}, 500.0, 8, 1, 0);
      end
      begin
        progress("line B at 600 ns a bit, then a request cut after byte 0");
        aux_send(1, '{8'h91, 8'hA1, 8'h51}, 600.0, 8, -1, 0);
        #800;
        aux_send(1, '{8'hC1}, 600.0, 8, -1, 0);
        #1000;
        // last bit 1, so the decoded line is already low after its mid-bit transition
        aux_send(1, '{8'h91, 8'h23}, 500.0, 8, 0, 0);
      end
    join
    #2000;
    aux_send_report();
    aux_rate_counts(aux_inverted_bit_ns);
  endtask

  // Correlator records around AUX records lost to a timestamp start
  task automatic run_corr_drop();
    logic [7:0] status_read [$] = '{8'h90, 8'h02, 8'h02, 8'h01};
    logic [7:0] status_locked [$] = '{8'h00, 8'h44, 8'h44};
    logic [7:0] ack [$] = '{8'h00};
    int send;
    int expected;
    int codes [3];
    power_on(100, 200.0, 200.0);
    top_write('h40, 32'h20);
    top_write('h60, 32'd2);
    top_write('h5C, 32'h0001C691);

    // Every lane stays without lock and at class 0. The status replies below
    // report every lane locked, and training patterns 0, 1, 3 and 5 expect
    // classes 1, 2, 3 and 3, so a training write that is taken gives a 0x41.
    progress("line A: status read and reply; line B: training write 5 and its reply");
    fork
      begin
        aux_send(0, status_read, 500.0, 8, -1, 0);
        #800;
        aux_send(0, status_locked, 500.0, 8, -1, 0);
      end
      begin
        aux_send(1, '{8'h80, 8'h01, 8'h02, 8'h00, 8'h05}, 500.0, 8, -1, 0);
        #800;
        aux_send(1, ack, 500.0, 8, -1, 0);
      end
    join
    #1000;

    // Start the timestamp after the line event of byte 0 on both lines, so that
    // both first records reach their FIFOs while the start is busy
    progress("training writes 1 and 0 that lose their first byte to a timestamp start");
    send = aux_sends[0];
    fork
      aux_send(0, '{8'h80, 8'h01, 8'h02, 8'h00, 8'h01}, 500.0, 8, -1, 1);
      aux_send(1, '{8'h80, 8'h01, 8'h02, 8'h00, 8'h00}, 500.0, 8, -1, 1);
      begin
        aux_after_byte(0, send, 0, 100.0);
        timestamp_start(0);
      end
    join
    if (aux_send_events[0][0] != aux_send_events[1][0])
      fail("bench: the two training writes did not start together");

    // Answer on line A as if the write had been a status read, and write
    // training pattern 3 on line B after the reply timeout
    progress("line A: reply with every lane locked; line B: training write 3");
    fork
      begin
        #800;
        aux_send(0, status_locked, 500.0, 8, -1, 0);
      end
      begin
        #(1.5 * aux_timeout_ns + 500.0);
        aux_send(1, '{8'h80, 8'h01, 8'h02, 8'h00, 8'h03}, 500.0, 8, -1, 0);
      end
    join
    #(real'(corr_window_us) * 1000.0 + 5000.0);

    expected = cx_code.size();
    aux_send_report();
    for (int ch = 0; ch < 2; ch++)
      if (ax_lost_sum[ch] != 1)
        fail($sformatf("AUX %s loss records count %0d, the timestamp start dropped 1", ch ? "B" : "A",
                       ax_lost_sum[ch]));
    codes = '{0, 0, 0};
    foreach (cd_rec[i])
      if (cd_rec[i][19:12] >= 8'h40 && cd_rec[i][19:12] <= 8'h42)
        codes[int'(cd_rec[i][19:12]) - 'h40]++;
    progress($sformatf("correlator: %0d records expected, %0d delivered (0x40: %0d, 0x41: %0d, 0x42: %0d)", expected,
                       cd_rec.size(), codes[0], codes[1], codes[2]));
    if (expected != 5)
      fail($sformatf("the bench expected %0d correlator records, the sequence gives 5", expected));
  endtask

  // Register windows, reset values, field widths and decode errors
  task automatic run_registers();
    logic [31:0] data;
    logic [1:0] bresp;
    logic [1:0] rresp;
    power_on(100, 200.0, 200.0);
    probe_comparators();
    for (int i = 0; i < 256 && register_mem[i][127:124] != 4'hF; i++) begin
      int window;
      int kind;
      int address;
      int comparator;
      logic [31:0] reset_value;
      logic [31:0] mask;
      window = int'(register_mem[i][127:124]);
      kind = int'(register_mem[i][123:120]);
      address = int'(register_mem[i][119:104]);
      comparator = int'(register_mem[i][103:100]);
      reset_value = register_mem[i][63:32];
      mask = register_mem[i][31:0];
      if (window == 0) begin
        if (kind != 3)
          expect_reg(20'(address), reset_value, 32'hFFFFFFFF, $sformatf("top register %04h reset", address));
        if (kind == 0) begin
          logic [31:0] value;
          value = $urandom;
          reg_write(20'(address), value);
          expect_reg(20'(address), value & mask, 32'hFFFFFFFF, $sformatf("top register %04h", address));
          reg_write(20'(address), 32'hFFFFFFFF);
          expect_reg(20'(address), mask, 32'hFFFFFFFF, $sformatf("top register %04h fields", address));
          reg_write(20'(address), reset_value);
        end else if (kind == 1 || kind == 2) begin
          reg_write(20'(address), $urandom);
          expect_reg(20'(address), reset_value, 32'hFFFFFFFF, $sformatf("top register %04h after a write", address));
        end
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          bit full;
          full = (lane == 0 || lane == 7 || address < 'h10 || (address & 'h3F) == 'h11);
          if (!full)
            continue;
          if (comparator > 0 && comparator - 1 >= num_cmp) begin
            if (lane == 0)
              expect_reg(lane_addr(lane, address), 32'h0, 32'hFFFFFFFF, $sformatf("lane word %03h absent", address));
            continue;
          end
          if (kind == 5)
            expect_reg(lane_addr(lane, address), reset_value + lane, 32'hFFFFFFFF, $sformatf("lane %0d LANE_ID", lane));
          else if (kind == 3) begin
            if (address == 'h00B)
              expect_reg(lane_addr(lane, address), 32'h0, 32'hFFFFFFFF, $sformatf("lane %0d RING_PTR", lane));
            else
              expect_reg(lane_addr(lane, address), 32'h0, 32'hFFFFFFDF, $sformatf("lane %0d STATUS", lane));
          end else
            expect_reg(lane_addr(lane, address), reset_value, 32'hFFFFFFFF,
                       $sformatf("lane %0d word %03h reset", lane, address));
          if (kind == 0) begin
            logic [31:0] value;
            value = $urandom;
            reg_write(lane_addr(lane, address), value);
            expect_reg(lane_addr(lane, address), value & mask, 32'hFFFFFFFF,
                       $sformatf("lane %0d word %03h", lane, address));
            if (lane == 0 || lane == 7) begin
              reg_write(lane_addr(lane, address), 32'hFFFFFFFF);
              expect_reg(lane_addr(lane, address), mask, 32'hFFFFFFFF,
                         $sformatf("lane %0d word %03h fields", lane, address));
            end
            reg_write(lane_addr(lane, address), reset_value);
          end else if (kind == 1 || kind == 2 || kind == 5) begin
            reg_write(lane_addr(lane, address), $urandom);
            expect_reg(lane_addr(lane, address), (kind == 5) ? reset_value + lane : reset_value, 32'hFFFFFFFF,
                       $sformatf("lane %0d word %03h after a write", lane, address));
          end
        end
      end
    end
    progress("reset values and fields checked");

    // lock settings: every field bit, and no write from another row's word 3
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] value;
      expect_reg(lane_addr(lane, 'h003), 32'h04401040, 32'hFFFFFFFF, $sformatf("lane %0d LOCK_CFG restored", lane));
      value = ($urandom & 32'h0FFFFFFF) | 32'h00808080;
      reg_write(lane_addr(lane, 'h003), value);
      expect_reg(lane_addr(lane, 'h003), value, 32'hFFFFFFFF, $sformatf("lane %0d LOCK_CFG high bits", lane));
      foreach (row_word3[i]) begin
        reg_write(lane_addr(lane, row_word3[i]), ~value);
        expect_reg(lane_addr(lane, 'h003), value, 32'hFFFFFFFF,
                   $sformatf("lane %0d LOCK_CFG after a write of word %03h", lane, row_word3[i]));
      end
      reg_write(lane_addr(lane, 'h003), 32'h04401040);
      for (int i = 1; i < 4; i++)
        reg_write(lane_addr(lane, row_word3[i]), 32'h0);
    end
    progress("lock settings checked");

    // settings of one row keep their values through writes of the other words in the row, with every field
    // bit written as 1 in one round and as 0 in the other
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] values [7];
      foreach (misc_words[i])
        values[i] = $urandom & misc_masks[i];
      for (int round = 0; round < 2; round++) begin
        foreach (misc_words[i]) begin
          values[i] = ~values[i] & misc_masks[i];
          reg_write(lane_addr(lane, misc_words[i]), values[i]);
        end
        foreach (misc_words[i])
          expect_reg(lane_addr(lane, misc_words[i]), values[i], 32'hFFFFFFFF,
                     $sformatf("lane %0d word %03h after writes of its row", lane, misc_words[i]));
      end
      foreach (misc_words[i])
        reg_write(lane_addr(lane, misc_words[i]), misc_defaults[i]);
    end
    progress("settings of one row checked against each other");

    // words that name no register
    foreach (unmapped_lane_words[i]) begin
      int lane;
      lane = i % LANES;
      reg_write(lane_addr(lane, unmapped_lane_words[i]), $urandom);
      expect_reg(lane_addr(lane, unmapped_lane_words[i]), 32'h0, 32'hFFFFFFFF,
                 $sformatf("lane %0d word %03h", lane, unmapped_lane_words[i]));
    end
    foreach (unmapped_top[i]) begin
      reg_write(20'(unmapped_top[i]), $urandom);
      expect_reg(20'(unmapped_top[i]), 32'h0, 32'hFFFFFFFF, $sformatf("top address %04h", unmapped_top[i]));
    end

    // decode errors
    foreach (decerr_addresses[i]) begin
      reg_write(decerr_addresses[i], $urandom, RESP_DECERR);
      reg_read(decerr_addresses[i], data, RESP_DECERR);
    end
    expect_reg(lane_addr(0, 1), 32'h3, 32'hFFFFFFFF, "lane 0 CTRL after decode errors");
    progress("unmapped words and decode errors checked");

    // address bits 1:0 ignored
    expect_reg(20'h00003, 32'h4C544D01, 32'hFFFFFFFF, "ID at a byte offset");
    expect_reg(lane_addr(5, 0) | 20'h2, 32'h4C4E0005, 32'hFFFFFFFF, "lane 5 LANE_ID at a byte offset");

    // a write and a read of one register together: the write is served first
    for (int i = 0; i < 4; i++) begin
      logic [31:0] value;
      logic [19:0] addr;
      value = $urandom;
      addr = (i % 2) ? 20'h00024 : lane_addr(3 + i, 'h006);
      axi_write_read(addr, value, bresp, data, rresp);
      if (bresp !== RESP_OKAY || rresp !== RESP_OKAY)
        fail("write and read together answered an error");
      if (data !== (value & ((i % 2) ? 32'hFFFFFFFF : 32'h007FFFFF)))
        fail($sformatf("read beside a write to %05h returned %08h, not the new %08h", addr, data, value));
    end

    // timestamp copy
    begin
      logic [31:0] first;
      logic [31:0] second;
      int hs1;
      int hs2;
      reg_read('h08, first);
      hs1 = axi_last_hs;
      repeat (500) @(negedge core_clk);
      reg_read('h08, second);
      hs2 = axi_last_hs;
      if (int'(second - first) < hs2 - hs1 - 40 || int'(second - first) > hs2 - hs1 + 40)
        fail($sformatf("TS_LO advanced by %0d over %0d cycles", second - first, hs2 - hs1));
      expect_reg('h0C, 32'h0, 32'hFFFFFFFF, "TS_HI");
    end
    reg_write('h10, 32'h2);
    expect_reg('h10, 32'h0, 32'hFFFFFFFF, "FREEZE after a rearm while not frozen");
    progress($sformatf("%0d register accesses", axi_accesses));
  endtask

  int unmapped_lane_words [] = '{'h00C, 'h00F, 'h025, 'h028, 'h02D, 'h030, 'h03F, 'h04A, 'h7FF, 'hC00, 'hFFF,
                                 'h0A0, 'h013 + 'h100};
  int row_word3 [] = '{'h103, 'h013, 'h043, 'h053, 'h023};
  int misc_words [7] = '{'h001, 'h003, 'h004, 'h005, 'h006, 'h007, 'h008};
  logic [31:0] misc_masks [7] = '{32'h7, 32'h0FFFFFFF, 32'hFF, 32'h007FFFFF, 32'h007FFFFF, 32'h1FF, 32'hFFF};
  logic [31:0] misc_defaults [7] = '{32'h3, 32'h04401040, 32'hC3, 32'h00210125, 32'h007FFFFF, 32'h1FF, 32'h8};
  int unmapped_top [] = '{'h004C, 'h0068, 'h006C, 'h0074, 'h0100, 'hFFFC};
  logic [19:0] decerr_addresses [] = '{20'h14000, 20'h1FFFC, 20'h2A000, 20'h84000, 20'h90000, 20'hA0000,
                                       20'hFFFFC};

  // Timestamp start: arm the switch to a new time base
  task automatic timestamp_start(int stall_cycles);
    logic [31:0] data;
    int write_cycle;
    int start;
    ts_busy_bench = 1'b1;
    dz_busy_lo.push_back($realtime);
    dz_busy_hi.push_back(1.0e18);
    next_ep = new_epoch(cyc, 40000, cyc);
    ts_switch_armed = 1'b1;
    reg_write('h04, 32'h1);
    write_cycle = axi_last_hs;
    ep_ts_write[rec_ep] = write_cycle;
    ep_low[next_ep] = write_cycle;
    ep_started_by_ts[next_ep] = write_cycle;
    progress("timestamp start written");
    if (stall_cycles > 0) begin
      dz_drop_lo.push_back($realtime + 500.0);
      dz_drop_hi.push_back(edge_time(cyc + stall_cycles) - 500.0);
      fork
        stall(stall_cycles);
      join_none
      repeat (300) @(negedge core_clk);
      reg_write('h04, 32'h1);
      expect_reg('h04, 32'h2, 32'hFFFFFFFF, "TS_CTRL busy during the start");
    end
    start = cyc;
    do begin
      reg_read('h04, data);
    end while (data[1] && cyc - start < 30000);
    if (data[1])
      fail("TS_CTRL busy never fell");
    if (data !== 32'h0)
      fail($sformatf("TS_CTRL reads %08h after the start", data));
    dz_busy_hi[dz_busy_hi.size() - 1] = $realtime;
    ep_span[next_ep] = axi_last_hs - write_cycle + 10;
    ts_busy_bench = 1'b0;
    progress("timestamp start finished");
  endtask

  // Timestamp restart during capture with AUX traffic
  int ts_lo_value;
  int ts_lo_hs;
  int ts_lo_ep;

  task automatic run_ts_start();
    power_on(100, 200.0, 200.0);
    for (int lane = 0; lane < LANES; lane++)
      phy_start(lane, 5);
    configure_lanes(8'hFF, 1);
    for (int lane = 0; lane < LANES; lane++)
      lane_write(lane, 1, (lane == 1) ? 32'h5 : 32'h3);
    top_write('h40, 32'h60);
    for (int lane = 0; lane < LANES; lane++)
      start_data(lane, 0);
    wait_data(8'hFF, 20000);
    aux_background_stop = 1'b0;
    fork
      aux_background(0, 100);
      begin
        #700;
        aux_background(1, 100);
      end
    join_none
    while (cyc < 14000)
      @(negedge core_clk);
    timestamp_start(3000);
    repeat (3000) @(negedge core_clk);
    begin
      logic [31:0] data;
      reg_read('h08, data);
      ts_lo_value = int'(data);
      ts_lo_hs = axi_last_hs;
      ts_lo_ep = rec_ep;
    end
    repeat (3000) @(negedge core_clk);
    aux_background_stop = 1'b1;
    #30000;
  endtask

  // Each reset alone in mid-traffic and an access right after each
  task automatic run_resets();
    logic [31:0] data;
    logic [1:0] resp;
    real start;
    power_on(100, 200.0, 200.0);
    for (int lane = 0; lane < LANES; lane++)
      phy_start(lane, 5);
    configure_lanes(8'hFF, 1);
    for (int lane = 0; lane < LANES; lane++)
      lane_write(lane, 1, (lane == 0 || lane == 4) ? 32'h7 : 32'h3);
    top_write('h40, 32'h60);
    top_write('h14, 32'h0);
    for (int lane = 0; lane < LANES; lane++)
      start_data(lane, 0);
    wait_data(8'hFF, 20000);
    aux_background_stop = 1'b0;
    fork
      aux_background(0, 1);
    join_none

    // AXI reset alone during a read of lane B3, then a read of lane A0 at once
    progress("AXI reset during a read of lane B3");
    axi_wait_post();
    s_axi_araddr = lane_addr(7, 0);
    s_axi_arvalid = 1'b1;
    do
      axi_wait_pre();
    while (s_axi_arready !== 1'b1);
    axi_wait_post();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    repeat (4) @(negedge core_clk);
    fork
      axi_reset_pulse(70.0);
      axi_reset_watch(34);
    join
    axi_in_reset = 1'b0;
    axi_read(lane_addr(0, 0), data, resp);
    if (resp !== RESP_OKAY || data !== 32'h4C4E0000)
      fail($sformatf("read of lane A0 after an AXI reset returned %08h (response %0d)", data, resp));
    expect_reg(lane_addr(7, 0), 32'h4C4E0007, 32'hFFFFFFFF, "lane B3 LANE_ID after the AXI reset");

    // AXI reset alone once a write has reached lane B1: the write stands, its answer is lost
    progress("AXI reset after a write has reached lane B1");
    axi_wait_post();
    s_axi_awaddr = lane_addr(5, 'h040);
    s_axi_wdata = 32'h5A5A0001;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
    do
      axi_wait_pre();
    while (s_axi_awready !== 1'b1);
    axi_last_hs = cyc + 1;
    axi_wait_post();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (cyc < axi_last_hs + 44)
      @(negedge core_clk);
    axi_reset_pulse(64.0);
    axi_in_reset = 1'b0;
    expect_reg(lane_addr(5, 'h040), 32'h5A5A0001, 32'hFFFFFFFF, "lane B1 CMP_VALUE_0 written before an AXI reset");

    // a command written once acts once
    timestamp_start(0);
    repeat (2000) @(negedge core_clk);

    // core reset alone during a read of lane B3, with settings and counters away from their reset values
    progress("core reset during a read of lane B3");
    top_write('h14, 32'h30);
    core_state_away();
    axi_wait_post();
    s_axi_araddr = lane_addr(7, 'h800);
    s_axi_arvalid = 1'b1;
    do
      axi_wait_pre();
    while (s_axi_arready !== 1'b1);
    axi_wait_post();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    @(negedge core_clk);
    fork
      begin
        core_reset_pulse(80);
        // AUX transactions that start in the first cycle after the reset are recorded whole
        fork
          aux_play(0, 28);
          aux_play(1, 29);
        join_none
      end
      begin
        int guard;
        guard = 0;
        do begin
          axi_wait_pre();
          guard++;
        end while (s_axi_rvalid !== 1'b1 && guard < 400);
        if (s_axi_rresp !== RESP_SLVERR || s_axi_rdata !== 32'h0)
          fail($sformatf("read ended by core reset answered %0d with %08h", s_axi_rresp, s_axi_rdata));
        axi_wait_post();
        s_axi_rready = 1'b0;
        // an access waiting through the reset is served once it ends
        axi_read(20'h00014, data, resp);
        if (resp !== RESP_OKAY || data !== 32'h0)
          fail($sformatf("TRIG_CTRL read right after the core reset: %08h (response %0d)", data, resp));
      end
    join
    core_state_check("after a core reset");

    // core reset alone during a write
    progress("core reset during a write");
    fork
      begin
        axi_write(lane_addr(2, 1), 32'h7, resp);
        if (resp !== RESP_SLVERR)
          fail($sformatf("write ended by core reset answered %0d", resp));
      end
      begin
        do
          @(negedge core_clk);
        while (!(s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1));
        repeat (3) @(negedge core_clk);
        core_reset_pulse(70);
      end
    join
    expect_reg(lane_addr(2, 1), 32'h3, 32'hFFFFFFFF, "lane A2 CTRL after a write ended by core reset");
    configure_lanes(8'hFF, 1);
    top_write('h40, 32'h60);
    restart_data(8'hFF);
    wait_data(8'hFF, 30000);
    aux_idle_wait();

    // AUX reset alone while line A and every lane carry traffic; it cuts A's transaction after its last byte,
    // since a cut any earlier leaves zero runs that the decoder may take for a preamble
    progress("AUX reset during a transaction on line A");
    start = aux_grid_start($realtime + 100.0);
    aux_start_at(0, 8, start);
    #(start + aux_byte_event(8, 4) + real'(rand_range(0, 700)) - $realtime);
    aux_reset_pulse(130.0);
    // line B is idle, so its transaction starts in the first cycle after the reset and is recorded whole
    fork
      aux_play(1, 31);
      aux_play(0, 30);
    join_none
    expect_reg(20'h00000, 32'h4C544D01, 32'hFFFFFFFF, "ID right after the AUX reset");
    aux_idle_wait();
    repeat (3000) @(negedge core_clk);
    fork
      aux_play(0, 27);
      aux_play(1, 26);
    join
  endtask

  // Line event of byte n of a transaction, from the transaction's start
  function automatic real aux_byte_event(int txn, int n);
    return real'(aux_mem[txn_line[txn] + 1 + n][31:0]);
  endfunction

  // First core_clk falling edge after the next aux_clk rising edge from t, so that
  // every line transition of a transaction started there has the same aux_clk phase
  function automatic real aux_grid_start(real t);
    real aux_edge;
    aux_edge = aux_phase_ns + 2.0 * AUX_HALF_NS * $ceil((t - aux_phase_ns) / (2.0 * AUX_HALF_NS));
    return period_ns * $ceil(aux_edge / period_ns);
  endfunction

  function automatic real aux_edge_before(real t);
    return aux_phase_ns + 2.0 * AUX_HALF_NS * $floor((t - aux_phase_ns) / (2.0 * AUX_HALF_NS));
  endfunction

  // Start a transaction on one line at a falling edge of core_clk
  task automatic aux_start_at(int ch, int txn, real at);
    fork
      begin
        #(at - period_ns / 2.0 - $realtime);
        aux_play(ch, txn);
      end
    join_none
  endtask

  // Core settings and counters away from their reset values
  task automatic core_state_away();
    logic [31:0] data;
    top_write('h20, 32'h8421_1248);
    top_write('h24, 32'h0000_0001);
    top_write('h30, 32'h0000_A55A);
    top_write('h50, 32'h0000_03A9);
    top_write('h54, 32'h0001_2345);
    top_write('h58, 32'h0005_4321);
    top_write('h5C, 32'h00ED_CBA9);
    top_write('h60, 32'h0000_0077);
    for (int lane = 0; lane < LANES; lane += 3) begin
      reg_write(lane_addr(lane, 'h040), 32'h1234_0000 + lane);
      reg_write(lane_addr(lane, 'h047), 32'hFFFF_0000 + lane);
      reg_write(lane_addr(lane, 'h053), 32'h0000_5AA5);
      expect_reg(lane_addr(lane, 'h002), 32'h1, 32'h1, $sformatf("lane %0d STATUS lock before the core reset", lane));
    end
    reg_read(lane_addr(6, 'h009), data);
    if (data[15:0] == 16'h0)
      fail("bench: lane B2 counted no lock before the core reset");
  endtask

  // Earliest cycle at which a lane can hold lock again after the last core reset. Lock needs lock_count good
  // headers in a row at one boundary, so it comes at least that many blocks of PHY words after the release,
  // or after a slip that broke the run before it could give lock.
  function automatic int relock_earliest(int lane);
    int words;
    int run_start;
    words = (lock_count_cfg[lane] * 132 + 19) / 20;
    run_start = core_rise_cycle;
    foreach (slip_cyc[lane][i]) begin
      if (slip_cyc[lane][i] <= run_start)
        continue;
      if (slip_cyc[lane][i] >= run_start + words)
        break;
      run_start = slip_cyc[lane][i];
    end
    return run_start + words;
  endfunction

  // Lock state of a lane after a core reset. A lane that hunts at a boundary that happens to be right locks
  // again without a slip, so the reset value is expected only from a read that samples the partition before
  // the earliest lock. A later read may count the blocks received in lock since then, and nothing more.
  task automatic expect_lock_state(int lane, int word, string name, string when);
    logic [31:0] data;
    int sample;
    int earliest;
    int blocks;
    bit good;
    reg_read(lane_addr(lane, word), data);

    // take the last cycle at which the read can sample the partition: 40 to arrive, 8 to answer
    sample = axi_last_hs + 48;
    earliest = relock_earliest(lane);
    if (sample < earliest) begin
      if (word == 'h002)
        good = data[7:0] === 8'h20;
      else
        good = data === 32'h0;
      if (!good)
        fail($sformatf("lane %0d %s %s reads %08h before the lane can lock again", lane, name, when, data));
      return;
    end

    // bound the counts by the blocks since the earliest lock
    blocks = (sample - earliest) * 20 / 132 + 1;
    progress($sformatf("lane %0d may hold lock again at its %s read, %0d blocks since the earliest lock",
                       lane, name, blocks));
    case (word)
      'h002: good = data[7:6] === 2'b00 && data[4] === 1'b0 && data[5] === !data[0];
      'h009: good = data[31:16] <= data[15:0] && int'(data[15:0]) <= 1 + blocks / (lock_count_cfg[lane] + 1);
      'h00B: good = data[31:9] === '0 && (data[8] ? blocks >= 256 : int'(data[7:0]) <= blocks);
      default: good = !$isunknown(data) && data <= 32'(blocks);
    endcase
    if (!good)
      fail($sformatf("lane %0d %s %s reads %08h, more than %0d blocks since the earliest lock can give",
                     lane, name, when, data, blocks));
  endtask

  // Registers right after a core reset: settings at their reset values, every lane hunting or locked anew
  task automatic core_state_check(string when);
    for (int lane = 0; lane < LANES; lane++)
      expect_lock_state(lane, 'h002, "STATUS", when);
    for (int lane = 0; lane < LANES; lane += 3) begin
      expect_lock_state(lane, 'h009, "LOCK_EVENTS", when);
      expect_lock_state(lane, 'h00B, "RING_PTR", when);
      expect_lock_state(lane, 'h020, "CLASS_BLOCKS_0", when);
    end
    for (int lane = 0; lane < LANES; lane += 3) begin
      expect_reg(lane_addr(lane, 'h001), 32'h3, 32'hFFFFFFFF, $sformatf("lane %0d CTRL %s", lane, when));
      expect_reg(lane_addr(lane, 'h003), 32'h04401040, 32'hFFFFFFFF, $sformatf("lane %0d LOCK_CFG %s", lane, when));
      expect_reg(lane_addr(lane, 'h006), 32'h007FFFFF, 32'hFFFFFFFF, $sformatf("lane %0d SCR_SEED %s", lane, when));
      expect_reg(lane_addr(lane, 'h040), 32'h0, 32'hFFFFFFFF, $sformatf("lane %0d CMP_VALUE_0 %s", lane, when));
      expect_reg(lane_addr(lane, 'h047), 32'h0, 32'hFFFFFFFF, $sformatf("lane %0d CMP_MASK_0 %s", lane, when));
      expect_reg(lane_addr(lane, 'h053), 32'h0, 32'hFFFFFFFF, $sformatf("lane %0d CMP_VALUE_1 %s", lane, when));
    end
    // the AUX drop counters and STREAM_COUNT count again as soon as the reset ends
    foreach (min_top_checks[i])
      if (min_top_checks[i] != 'h44 && min_top_checks[i] != 'h48 && min_top_checks[i] != 'h70)
        expect_reg(20'(min_top_checks[i]), min_top_values[i], 32'hFFFFFFFF,
                   $sformatf("top register %04h %s", min_top_checks[i], when));
    foreach (more_top_checks[i])
      expect_reg(20'(more_top_checks[i]), more_top_values[i], 32'hFFFFFFFF,
                 $sformatf("top register %04h %s", more_top_checks[i], when));
  endtask

  int more_top_checks [] = '{'h1C, 'h24, 'h28, 'h2C, 'h30, 'h34, 'h38, 'h3C, 'h54, 'h58, 'h64};
  logic [31:0] more_top_values [] = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h00102, 32'h00202,
                                      32'h0};


  // Resets in each cycle of a transfer between clocks: AXI to core and AUX to core
  localparam int AXI_SWEEP_CYCLES = 56;
  // Time from the aux_clk edge before a transaction's start to the FIFO write of a byte record, less the byte's
  // line event offset: about one bit period, and 130 ns more for the last byte, whose end the decoder must see
  // first. These were measured once on the RTL, and each sweep checks that it reached the write.
  localparam real AUX_WRITE_MID_NS = 540.0;
  localparam real AUX_WRITE_LAST_NS = 670.0;

  task automatic run_reset_cross();
    logic [31:0] seeds [LANES];
    real start;
    int id_a [4];
    int id_b [4];
    int delivered;
    // the lanes stay idle, so that the run spends its cycles on the crossings
    power_on(100, 200.0, 200.0);
    top_write('h40, 32'h60);
    for (int lane = 0; lane < LANES; lane++) begin
      seeds[lane] = 32'h00100000 + 32'h00011111 * lane;
      reg_write(lane_addr(lane, 6), seeds[lane]);
    end

    progress("AXI resets swept across reads of the partitions");
    for (int d = 0; d < AXI_SWEEP_CYCLES; d++)
      axi_reset_in_read(d % LANES, (d + 3) % LANES, d, seeds);
    progress("AXI resets swept across writes to the partitions");
    for (int d = 0; d < AXI_SWEEP_CYCLES; d += 2)
      axi_reset_in_write((d + 5) % LANES, d, seeds);
    progress("core resets swept across reads of the partitions");
    for (int d = -4; d < AXI_SWEEP_CYCLES; d++)
      core_reset_in_read((d + 8) % LANES, d);

    // AUX resets from 30 ns before the FIFO write of a byte record to 40 ns after it, one aux_clk cycle apart:
    // line A takes the points up to the write, line B, 40 ns ahead, the points after it
    progress("AUX resets swept across the crossing of a byte record");
    for (int r = 0; r < 4; r++) begin
      real write_a;
      start = aux_grid_start($realtime + 100.0);
      aux_start_at(1, 22 + r, start);
      aux_start_at(0, 18 + r, start + 40.0);
      write_a = aux_edge_before(start) + 40.0 + aux_byte_event(18 + r, 0) + AUX_WRITE_LAST_NS;
      #($floor(write_a) - 30.0 + 10.0 * real'(r) - $realtime);
      id_a[r] = ax_last_added[0];
      id_b[r] = ax_last_added[1];
      aux_reset_pulse(120.0);
      aux_idle_wait();
      #1000;
    end
    delivered = 0;
    for (int r = 0; r < 4; r++) begin
      delivered += ax_seen[id_a[r]];
      if (!ax_seen[id_b[r]])
        fail($sformatf("AUX B record written %0d ns before an AUX reset was lost", 10 + 10 * r));
    end
    if (delivered == 0 || delivered == 4)
      fail($sformatf("bench: %0d of the 4 AUX A records near an AUX reset were delivered, so the sweep missed the write",
                     delivered));

    // Core resets across the same crossing, both lines in one long transaction. Line A takes each core_clk
    // cycle from 7 ns after the write down to 4 ns before it, which covers the read side. Line B, 20 ns
    // later, takes the points from 13 to 24 ns before its write, where the write side starts to see the
    // reset. A record that the write side drops is counted in a loss entry that the next reset discards,
    // so only the last point's count reaches the stream, and it shows that the sweep reached the write side.
    progress("core resets swept across the crossings of byte records");
    start = aux_grid_start($realtime + 100.0);
    aux_start_at(0, 14, start);
    aux_start_at(1, 14, start + 20.0);
    for (int k = 0; k < 12; k++) begin
      real write_a;
      write_a = aux_edge_before(start) + aux_byte_event(14, k) + ((k == 11) ? AUX_WRITE_LAST_NS : AUX_WRITE_MID_NS);
      #($floor(write_a) + 7.0 - real'(k) - $realtime);
      core_reset_pulse(64);
    end
    aux_idle_wait();
    fork
      aux_play(0, 28);
      aux_play(1, 29);
    join
    repeat (3000) @(negedge core_clk);
    if (ax_lost_sum[1] < 1)
      fail("bench: line B counted no record lost to the last core reset, so the sweep missed the write side");

    // Core reset while correlator records wait behind a sink stall. Two training writes on each line, the
    // first with the four lane settings as well, fill the merge chain, the west node's links and then the
    // correlator's queue, and the reset must empty the queue. A record of the old time base left there would
    // hold the timestamp start after the reset until the count passes its stamp, and the final check allows
    // none of them to leave.
    progress("core reset with correlator records queued behind a sink stall");
    // reply timeout of 1 us, so that writes 1.6 us apart are both requests
    top_write('h40, 32'h10);
    stall_begin();
    fork
      begin
        aux_send(0, '{8'h80, 8'h01, 8'h02, 8'h04, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00}, 401.0, 8, -1, 0);
        #1600;
        aux_send(0, '{8'h80, 8'h01, 8'h02, 8'h00, 8'h10}, 401.0, 8, -1, 0);
      end
      begin
        aux_send(1, '{8'h80, 8'h01, 8'h02, 8'h04, 8'h08, 8'h00, 8'h00, 8'h00, 8'h00}, 401.0, 8, -1, 0);
        #1600;
        aux_send(1, '{8'h80, 8'h01, 8'h02, 8'h00, 8'h18}, 401.0, 8, -1, 0);
      end
    join
    // wait out the 3 us that the bench allows for a write's record, so that every record is made before the reset
    #3100;
    core_reset_pulse(64);
    stall_end();

    // Line A's byte leaves before the timestamp start. Line B starts 4 us after it, so that its byte arrives
    // about 2 us after the start has finished, stamped well below line A's byte.
    fork
      begin
        #4000;
        aux_send(1, '{8'hA5}, 401.0, 8, -1, 0);
      end
      begin
        aux_send(0, '{8'h5A}, 401.0, 8, -1, 0);
        timestamp_start(0);
      end
    join
  endtask

  // Watch the read data channel at the axi_clk edge that follows
  task automatic watch_read(inout bit done, inout logic [31:0] data, inout logic [1:0] resp);
    @(negedge core_clk);
    if (!done && axi_clk_out === 1'b0 && s_axi_rvalid === 1'b1 && s_axi_rready) begin
      done = 1'b1;
      data = s_axi_rdata;
      resp = s_axi_rresp;
    end
  endtask

  // Present a read and return the edge of its handshake
  task automatic present_read(input logic [19:0] addr, output int handshake);
    axi_wait_post();
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    do
      axi_wait_pre();
    while (s_axi_arready !== 1'b1);
    handshake = cyc + 1;
    axi_last_hs = handshake;
    axi_wait_post();
    s_axi_arvalid = 1'b0;
  endtask

  // AXI reset 'delay' edges after the handshake of a read of one lane, then a read of another lane at once
  task automatic axi_reset_in_read(int lane, int other, int delay, logic [31:0] seeds [LANES]);
    int handshake;
    bit done;
    logic [31:0] data;
    logic [1:0] resp;
    logic [31:0] other_data;
    done = 1'b0;
    present_read(lane_addr(lane, 6), handshake);
    while (cyc < handshake + delay)
      watch_read(done, data, resp);
    axi_idle();
    axi_reset_pulse(64.0);
    axi_in_reset = 1'b0;
    if (done && (resp !== RESP_OKAY || data !== seeds[lane]))
      fail($sformatf("read of lane %0d answered %08h (response %0d) before an AXI reset", lane, data, resp));
    reg_read(lane_addr(other, 6), other_data);
    if (other_data !== seeds[other])
      fail($sformatf("read of lane %0d right after an AXI reset %0d cycles into a read of lane %0d returned %08h",
                     other, delay, lane, other_data));
  endtask

  // AXI reset 'delay' edges after the handshake of a write: the write stands once it has reached the partition
  task automatic axi_reset_in_write(int lane, int delay, inout logic [31:0] seeds [LANES]);
    logic [31:0] value;
    logic [31:0] data;
    bit done;
    int handshake;
    value = (seeds[lane] ^ 32'h0005A5A5) & 32'h007FFFFF;
    done = 1'b0;
    axi_wait_post();
    s_axi_awaddr = lane_addr(lane, 6);
    s_axi_wdata = value;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    do
      axi_wait_pre();
    while (s_axi_awready !== 1'b1);
    handshake = cyc + 1;
    axi_wait_post();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (cyc < handshake + delay) begin
      @(negedge core_clk);
      if (axi_clk_out === 1'b0 && s_axi_bvalid === 1'b1 && s_axi_bready) begin
        done = 1'b1;
        if (s_axi_bresp !== RESP_OKAY)
          fail($sformatf("write to lane %0d answered %0d before an AXI reset", lane, s_axi_bresp));
      end
    end
    axi_idle();
    axi_reset_pulse(64.0);
    axi_in_reset = 1'b0;
    reg_read(lane_addr(lane, 6), data);
    // a write reaches the partition at most 40 cycles after its handshake
    if (data !== value && (done || delay >= 44 || data !== seeds[lane]))
      fail($sformatf("lane %0d SCR_SEED reads %08h after an AXI reset %0d cycles into a write of %08h over %08h",
                     lane, data, delay, value, seeds[lane]));
    seeds[lane] = data;
  endtask

  // Core reset 'delay' edges after the handshake of a read; with a negative delay the read is presented
  // as the reset begins
  task automatic core_reset_in_read(int lane, int delay);
    int handshake;
    bit done;
    logic [31:0] data;
    logic [1:0] resp;
    done = 1'b0;
    top_write('h20, 32'hA5A50000 + delay);
    if (delay < 0) begin
      fork
        begin
          repeat (-delay) @(negedge core_clk);
          core_reset_pulse(64);
        end
        begin
          present_read(lane_addr(lane, 0), handshake);
          for (int guard = 0; guard < 400 && !done; guard++)
            watch_read(done, data, resp);
        end
      join
    end else begin
      present_read(lane_addr(lane, 0), handshake);
      while (cyc < handshake + delay)
        watch_read(done, data, resp);
      fork
        core_reset_pulse(64);
        for (int guard = 0; guard < 400 && !done; guard++)
          watch_read(done, data, resp);
      join
    end
    s_axi_rready = 1'b0;
    if (!done)
      fail($sformatf("read of lane %0d with a core reset %0d cycles after its handshake got no answer", lane, delay));
    else if (!(resp === RESP_OKAY && data === 32'h4C4E0000 + lane) && !(resp === RESP_SLVERR && data === 32'h0))
      fail($sformatf("read of lane %0d with a core reset %0d cycles after its handshake answered %08h (response %0d)",
                     lane, delay, data, resp));
    // the synchronized reset reaches the slave within 3 axi_clk cycles, before the read can reach the partition
    else if (delay >= 0 && delay <= 2 && resp !== RESP_SLVERR)
      fail($sformatf("read of lane %0d with a core reset %0d cycles after its handshake was not ended by it", lane,
                     delay));
    expect_reg('h20, 32'h0, 32'hFFFFFFFF, "TRIG_MASK_0 after a core reset");
  endtask

  // Resets at their minimum length from a random state, alone and together
  task automatic run_reset_min();
    real start;
    int release_cycle;
    int handshake;
    power_on(64, 64.0, 120.0);
    expect_reg(20'h00000, 32'h4C544D01, 32'hFFFFFFFF, "ID after minimum resets");
    for (int lane = 0; lane < LANES; lane++) begin
      expect_reg(lane_addr(lane, 0), 32'h4C4E0000 + lane, 32'hFFFFFFFF, "LANE_ID after minimum resets");
      expect_reg(lane_addr(lane, 1), 32'h3, 32'hFFFFFFFF, "CTRL after minimum resets");
      expect_reg(lane_addr(lane, 'h00A), 32'h0, 32'hFFFFFFFF, "DROPS after minimum resets");
      expect_reg(lane_addr(lane, 'h00B), 32'h0, 32'hFFFFFFFF, "RING_PTR after minimum resets");
    end
    foreach (min_top_checks[i])
      expect_reg(20'(min_top_checks[i]), min_top_values[i], 32'hFFFFFFFF, "top register after minimum resets");
    for (int lane = 0; lane < LANES; lane++)
      phy_start(lane, 5);
    min_reset_traffic();

    // core reset alone at its minimum, near the crossing of a byte record on each line
    progress("core reset alone at its minimum length");
    start = aux_grid_start($realtime + 100.0);
    aux_start_at(0, 20, start);
    aux_start_at(1, 21, start + real'(rand_range(1, 2000)));
    #(start + real'(rand_range(8000, 11500)) - $realtime);
    @(negedge core_clk);
    fork
      core_reset_pulse(64);
      read_through_reset(20'h00014, 32'h0, "TRIG_CTRL", 1'b0, release_cycle);
    join
    expect_reg(lane_addr(6, 1), 32'h3, 32'hFFFFFFFF, "CTRL after a minimum core reset");
    min_reset_traffic();
    aux_idle_wait();

    // AXI reset alone at its minimum during a read, then a read at once
    progress("AXI reset alone at its minimum length");
    axi_wait_post();
    s_axi_araddr = lane_addr(3, 0);
    s_axi_arvalid = 1'b1;
    do
      axi_wait_pre();
    while (s_axi_arready !== 1'b1);
    axi_wait_post();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    repeat (rand_range(0, 40)) @(negedge core_clk);
    fork
      axi_reset_pulse(64.0);
      axi_reset_watch(32);
    join
    axi_in_reset = 1'b0;
    expect_reg(lane_addr(4, 0), 32'h4C4E0004, 32'hFFFFFFFF, "LANE_ID right after a minimum AXI reset");

    // AUX reset alone at its minimum while records wait in the crossing behind a stalled sink. Block records
    // of lane A0 fill the merge chain and line A's records the links of the west node, so that line B's last
    // records stay in its FIFO. Every lane pauses before its own FIFO fills.
    progress("AUX reset alone at its minimum length, records waiting in a crossing");
    start = aux_grid_start($realtime + 100.0);
    aux_start_at(0, 8, start);
    aux_start_at(1, 7, start + 12000.0);
    #(start + aux_byte_event(8, 0) - 500.0 - $realtime);
    stall_begin();
    for (int lane = 1; lane < LANES; lane++)
      ph_pause[lane] = 1'b1;
    repeat (300) @(negedge core_clk);
    ph_pause[0] = 1'b1;
    #(start + 12000.0 + aux_byte_event(7, 3) + AUX_WRITE_LAST_NS + real'(rand_range(100, 800)) - $realtime);
    aux_reset_pulse(120.0);
    // line A is idle, so its transaction starts in the first cycle after the reset and is recorded whole
    fork
      aux_play(0, 22);
    join_none
    expect_reg(20'h00000, 32'h4C544D01, 32'hFFFFFFFF, "ID right after a minimum AUX reset");
    stall_end();
    resume_lanes(8'hFF);
    aux_idle_wait();

    // two resets together at their minimum, each pair from a random point of the traffic
    progress("core and AXI resets together at their minimum length");
    repeat (rand_range(1, 400)) @(negedge core_clk);
    top_write('h14, 32'h30);
    // a read in progress when the joint reset begins is abandoned
    present_read(lane_addr(1, 0), handshake);
    repeat (rand_range(0, 8)) @(negedge core_clk);
    axi_idle();
    axi_in_reset = 1'b1;
    fork
      core_reset_pulse(64);
      axi_reset_pulse(64.0);
      read_through_reset(20'h00014, 32'h0, "TRIG_CTRL", 1'b1, release_cycle);
    join
    axi_in_reset = 1'b0;
    min_reset_traffic();

    progress("core and AUX resets together at their minimum length");
    start = aux_grid_start($realtime + 100.0);
    aux_start_at(1, 23, start);
    #(start + aux_byte_event(23, 0) + real'(rand_range(0, 700)) - $realtime);
    @(negedge core_clk);
    fork
      core_reset_pulse(64);
      aux_reset_pulse(120.0);
    join
    // line A is idle, so its transaction starts in the first cycle after both resets
    fork
      aux_play(0, 24);
    join_none
    expect_reg(20'h00040, 32'h190, 32'hFFFFFFFF, "AUX_CFG after core and AUX resets");
    min_reset_traffic();
    aux_idle_wait();

    progress("AXI and AUX resets together at their minimum length");
    repeat (rand_range(1, 400)) @(negedge core_clk);
    axi_in_reset = 1'b1;
    fork
      axi_reset_pulse(64.0);
      aux_reset_pulse(120.0);
      read_through_reset(lane_addr(2, 0), 32'h4C4E0002, "lane A2 LANE_ID", 1'b0, release_cycle);
    join
    axi_in_reset = 1'b0;
    fork
      aux_play(0, 25);
      aux_play(1, 26);
    join_none
    aux_idle_wait();

    // all three together at their minimum
    progress("all resets together at their minimum length");
    @(negedge core_clk);
    top_write('h14, 32'h30);
    axi_in_reset = 1'b1;
    fork
      core_reset_pulse(64);
      axi_reset_pulse(64.0);
      aux_reset_pulse(120.0);
      read_through_reset(20'h00014, 32'h0, "TRIG_CTRL", 1'b1, release_cycle);
    join
    axi_in_reset = 1'b0;
    fork
      aux_play(0, 27);
      aux_play(1, 32);
    join_none
    expect_reg(20'h00040, 32'h190, 32'hFFFFFFFF, "AUX_CFG after minimum joint reset");
    min_reset_traffic();
    aux_idle_wait();
    repeat (1000) @(negedge core_clk);
  endtask

  // Settings that the minimum-reset run keeps, written again after each core reset
  task automatic min_reset_traffic();
    configure_lanes(8'hFF, 1);
    for (int lane = 0; lane < LANES; lane++)
      lane_write(lane, 1, (lane == 0) ? 32'h5 : 32'h3);
    top_write('h40, 32'h60);
    restart_data(8'hFF);
    for (int lane = 0; lane < LANES; lane++)
      if (ph_mode[lane] == MODE_IDLE || (!ph_want_data[lane] && ph_mode[lane] != MODE_DATA))
        start_data(lane, 1 + lane % 4);
    wait_data(8'hFF, 20000);
  endtask

  // A read presented while a reset is asserted: it is accepted once the reset ends, and answered with reset
  // values. After a joint reset whose pins rise together it is accepted 20 or 21 cycles after them.
  task automatic read_through_reset(input logic [19:0] addr, input logic [31:0] expected, input string name,
                                    input bit joint, output int release_cycle);
    logic [31:0] data;
    logic [1:0] resp;
    int handshake_before;
    repeat (20) @(negedge core_clk);
    handshake_before = axi_last_hs;
    fork
      axi_read(addr, data, resp);
      begin
        wait (core_rst_n === 1'b1 && axi_rst_n === 1'b1);
        release_cycle = cyc;
        // nothing answers a transfer that the reset ended
        while (axi_last_hs == handshake_before) begin
          @(negedge core_clk);
          if (s_axi_rvalid !== 1'b0 || s_axi_bvalid !== 1'b0)
            fail($sformatf("AXI response %b%b after a reset, before the next transfer", s_axi_rvalid, s_axi_bvalid));
        end
      end
    join
    if (resp !== RESP_OKAY || data !== expected)
      fail($sformatf("%s read through a reset: %08h (response %0d), expected %08h", name, data, resp, expected));
    progress($sformatf("%s read through a reset accepted at edge %0d after the resets ended", name,
                       axi_last_hs - release_cycle));
    // the synchronizers and the slave's own reset flop delay the first handshake
    if (joint ? (axi_last_hs < release_cycle + 20 || axi_last_hs > release_cycle + 21) : axi_last_hs > release_cycle + 16)
      fail($sformatf("%s read accepted %0d cycles after the resets ended", name, axi_last_hs - release_cycle));
  endtask

  // Sink stall of open length
  function automatic void stall_begin();
    dz_stall_lo.push_back(edge_time(cyc));
    dz_stall_hi.push_back(1.0e18);
    rr_stall_until = 1 << 30;
    progress("sink stalls");
  endfunction

  function automatic void stall_end();
    dz_stall_hi[dz_stall_hi.size() - 1] = edge_time(cyc);
    rr_stall_until = 0;
    progress("sink ready again");
  endfunction

  int min_top_checks [] = '{'h04, 'h10, 'h14, 'h18, 'h20, 'h40, 'h44, 'h48, 'h50, 'h5C, 'h60, 'h70};
  logic [31:0] min_top_values [] = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h190, 32'h0, 32'h0, 32'h298, 32'h4688,
                                     32'd100, 32'h0};

  // Per-cycle work at the falling edge

  bit started;

  always @(negedge core_clk) begin
    if (started) begin
      for (int lane = 0; lane < LANES; lane++)
        slip_monitor(lane);
      trigger_monitor();
      if (judging && core_in_reset && cyc >= core_fall_cycle + 8 && trig_out !== 4'b0)
        fail($sformatf("trig_out high after edge %0d of the core reset", cyc - core_fall_cycle));
      axi_clock_monitor();
      reset_port_monitor();
      drive_ready();
      stream_monitor();
      cap_any = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        cap_hits[lane] = '0;
        cap_hits_old[lane] = '0;
        cap_unc[lane] = 1'b0;
      end
      for (int lane = 0; lane < LANES; lane++)
        phy_cycle(lane);
      trigger_expect(cyc + 1);
      if (cyc > watchdog_cycles) begin
        fail($sformatf("watchdog: the run passed %0d cycles", watchdog_cycles));
        if (chain.size() > 1)
          $display("BENCH FAIL: watchdog in run %s", test_name);
        else
          $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Trigger load and timestamp start runs

  bit watch_on;
  longint watch_pulses;
  longint watch_records;
  longint watch_losses;
  longint watch_backlog_peak;
  longint watch_hold_worst;
  longint watch_aux_hold_worst;
  int watch_pulse_cycles [$];
  logic [39:0] watch_stamps [$];
  int watch_epochs [$];

  // Count trig_out[0] pulses and trigger unit records. Sample a tenth of a period after the falling edge, once
  // the bench has driven rec_ready and taken the record for the coming edge.
  task automatic trigger_watch();
    watch_on = 1'b1;
    watch_pulses = 0;
    watch_records = 0;
    watch_losses = 0;
    watch_backlog_peak = 0;
    watch_hold_worst = 0;
    watch_aux_hold_worst = 0;
    watch_pulse_cycles.delete();
    watch_stamps.delete();
    watch_epochs.delete();
    while (watch_on) begin
      @(negedge core_clk);
      #(period_ns / 10.0);
      if (trig_out[0] === 1'b1) begin
        watch_pulses++;
        watch_pulse_cycles.push_back(cyc);
      end
      if (rec_valid === 1'b1 && rec_ready === 1'b1 && rec_data[23:20] == 4'hF) begin
        if (rec_data[19:12] == 8'h60) begin
          watch_records++;
          watch_stamps.push_back(rec_data[63:24]);
          watch_epochs.push_back(rec_ep);
        end else begin
          watch_losses++;
          progress($sformatf("trigger unit loss record %016h counts %0d lost", rec_data, rec_data[11:0]));
        end
      end

      // hold from the stamp's edge to the transfer at the coming edge, once the time base is known
      if (rec_valid === 1'b1 && rec_ready === 1'b1 && ep_t0[rec_ep] > -1000000) begin
        longint hold;
        hold = longint'(cyc) + 1 - longint'(ep_t0[rec_ep]) - longint'(rec_data[63:24]);
        if (rec_data[23:20] == 4'hF && rec_data[19:12] == 8'h60 && hold > watch_hold_worst)
          watch_hold_worst = hold;
        if ((rec_data[23:20] == 4'h8 || rec_data[23:20] == 4'h9) && hold > watch_aux_hold_worst)
          watch_aux_hold_worst = hold;
      end
      if (watch_pulses - watch_records > watch_backlog_peak)
        watch_backlog_peak = watch_pulses - watch_records;
    end
  endtask

  // Firing cycles of a lane, as residues of the 33 cycles that carry five blocks
  function automatic logic [32:0] lane_phases(int lane);
    logic [32:0] phases;
    phases = '0;
    for (int back = 0; back < 5; back++) begin
      int seq;
      int capture;
      seq = last_cap_blk[lane] - back;
      if (seq < 0)
        continue;
      capture = blk_cap[lane][seq % MAXB];
      if (capture >= 0)
        phases[capture % 33] = 1'b1;
    end
    return phases;
  endfunction

  // The phases of a lane's firing cycles, a variable rather than a parameter: Verilator unrolls a loop with a
  // constant bound, and unrolled at every call, these loops made the bench's C++ about four times larger.
  int phase_count = 33;

  function automatic logic [32:0] rotate_phases(logic [32:0] phases, int shift);
    logic [32:0] rotated;
    rotated = '0;
    for (int i = 0; i < phase_count; i++)
      if (phases[i])
        rotated[(i + shift) % phase_count] = 1'b1;
    return rotated;
  endfunction

  function automatic logic [32:0] all_phases();
    logic [32:0] covered;
    covered = '0;
    for (int lane = 0; lane < LANES; lane++)
      covered |= lane_phases(lane);
    return covered;
  endfunction

  // Arrangements of the lanes' firing phases
  localparam int PHASES_IN_STEP = 0;
  localparam int PHASES_SPREAD = 1;
  localparam int PHASES_STAGGERED = 2;

  // Hold each lane's words back by 0 to 32 cycles. Spread lanes fire on as many of the 33 phases as they can,
  // lanes in step on the phases of lane A0, and staggered lanes A1 to B1 each one cycle after the lane before,
  // so that the blocks of A0 to B1 end in six consecutive cycles.
  task automatic set_lane_phases(int arrangement);
    int delay [LANES];
    logic [32:0] first;
    logic [32:0] covered;
    ph_gap_permille = 0;
    repeat (100) @(negedge core_clk);
    first = lane_phases(0);
    covered = first;
    delay[0] = 0;
    for (int lane = 1; lane < LANES; lane++) begin
      logic [32:0] own;
      int best;
      own = lane_phases(lane);
      best = -1;
      delay[lane] = 0;
      for (int shift = 0; shift < phase_count; shift++) begin
        logic [32:0] moved;
        int score;
        moved = rotate_phases(own, shift);
        case (arrangement)
          PHASES_SPREAD: score = $countones(moved & ~covered);
          PHASES_STAGGERED: score = (lane < 6 && moved == rotate_phases(first, lane)) ? 1 : 0;
          default: score = $countones(moved & covered);
        endcase
        if (score > best) begin
          best = score;
          delay[lane] = shift;
        end
      end
      if (arrangement == PHASES_SPREAD)
        covered |= rotate_phases(own, delay[lane]);
    end
    for (int step = 0; step < 33; step++) begin
      for (int lane = 0; lane < LANES; lane++)
        ph_pause[lane] = step < delay[lane];
      @(negedge core_clk);
    end
    resume_lanes(8'hFF);
    repeat (100) @(negedge core_clk);
    covered = all_phases();
    progress($sformatf("lanes fire on %0d of 33 phases", $countones(covered)));
    if (arrangement == PHASES_SPREAD && $countones(covered) < 30)
      fail($sformatf("bench: lanes spread over only %0d of 33 phases", $countones(covered)));
    if (arrangement == PHASES_IN_STEP && $countones(covered) != 5)
      fail($sformatf("bench: lanes in step fire on %0d phases, not 5", $countones(covered)));
    if (arrangement == PHASES_STAGGERED) begin
      covered = '0;
      for (int lane = 0; lane < 6; lane++)
        covered |= lane_phases(lane);
      progress($sformatf("lanes A0 to B1 fire on %0d of 33 phases", $countones(covered)));
      if ($countones(covered) != 30)
        fail($sformatf("bench: staggered lanes A0 to B1 fire on %0d phases, not 30", $countones(covered)));
    end
  endtask

  // Lock all lanes on hunt blocks, then comparator 0 of every lane on trigger output 0 through 'mask' and lane
  // records off. Gaps in the words during the hunt make the lock records fix the time base.
  task automatic trigger_load_setup(int arrangement, logic [31:0] mask);
    power_on(100, 200.0, 200.0);
    for (int lane = 0; lane < LANES; lane++) begin
      // The registers keep their reset values, so hunt blocks are control blocks and an empty mask hits them
      hunt_is_data[lane] = 1'b0;
      cmp_value[lane][0] = '0;
      cmp_mask[lane][0] = '0;
      phy_start(lane, 20);
    end
    wait_locked(8'hFF, 20000);
    repeat (300) @(negedge core_clk);
    set_lane_phases(arrangement);
    for (int lane = 0; lane < LANES; lane++)
      lane_write(lane, 1, 32'h0);
    for (int lane = 0; lane < LANES; lane++)
      lane_write(lane, 'h48, 32'h1);
    fork
      trigger_watch();
    join_none
    top_write('h20, mask);
    top_write('h14, 32'h1);
    progress($sformatf("trigger 0 armed on every block of the lanes of TRIG_MASK_0 %08h", mask));
  endtask

  // Stop the lanes and wait until the stream has been quiet for 300 cycles
  task automatic trigger_quiet();
    int start;
    pause_lanes(8'hFF, 0);
    start = cyc;
    while ((cyc - last_record_cycle < 300 || cyc - start < 300) && cyc - start < 20000)
      @(negedge core_clk);
    watch_on = 1'b0;
    @(negedge core_clk);
  endtask

  // Trigger on every block of eight lanes out of step, up to one trigger record per cycle
  task automatic run_trigger_load();
    int window = 5000;
    longint pulses_before;
    logic [31:0] drops;
    logic [31:0] count;
    watchdog_cycles = 40000;
    trigger_load_setup(PHASES_SPREAD, 32'h11111111);
    repeat (200) @(negedge core_clk);
    pulses_before = watch_pulses;
    repeat (window) @(negedge core_clk);
    progress($sformatf("trig_out[0] fired in %0d of %0d cycles", watch_pulses - pulses_before, window));
    if ((watch_pulses - pulses_before) * 10 < window * 9)
      fail("bench: the load fired in fewer than 9 of 10 cycles");
    trigger_quiet();
    reg_read('h1C, drops);
    reg_read('h18, count);
    progress($sformatf("%0d trig_out[0] pulses, %0d trigger records, %0d loss records, TRIG_DROPS %0d, TRIG_COUNT %0d",
                       watch_pulses, watch_records, watch_losses, drops, count));
    if (drops !== 32'h0)
      fail($sformatf("TRIG_DROPS reads %0d under a trigger on every block", drops));
    if (watch_losses != 0)
      fail($sformatf("%0d trigger unit loss records", watch_losses));
    if (watch_records != watch_pulses)
      fail($sformatf("%0d trigger records for %0d cycles with trig_out[0] fired", watch_records, watch_pulses));
    if (count !== 32'(watch_pulses))
      fail($sformatf("TRIG_COUNT reads %0d, trig_out[0] fired in %0d cycles", count, watch_pulses));
  endtask

  // Count zero of a time base from its trigger records, which must match lane A0's block captures. Records
  // stamped below 24 are left out, since a block captured before the count cleared carries the stamp zero.
  function automatic int trigger_time_base(int ep, int low, int high);
    int fits;
    int zero_edge;
    fits = 0;
    zero_edge = -1;
    for (int t0 = low; t0 <= high; t0++) begin
      bit match;
      int used;
      match = 1'b1;
      used = 0;
      foreach (watch_stamps[i])
        if (watch_epochs[i] == ep && watch_stamps[i] >= 24) begin
          used++;
          if (find_block(0, t0 + int'(watch_stamps[i])) < 0)
            match = 1'b0;
        end
      if (match && used > 0) begin
        fits++;
        zero_edge = t0;
      end
    end
    if (fits != 1)
      fail($sformatf("bench: %0d count zero edges fit the trigger records of time base %0d", fits, ep));
    return zero_edge;
  endfunction

  // Timestamp start under a trigger on every block of eight lanes in step
  task automatic run_trigger_ts_start();
    localparam int BUSY_LIMIT = 400;
    int old_ep;
    int new_ep;
    int write_cycle;
    int low_cycle;
    int pulses_inside;
    int late_records;
    int new_records;
    int zero_edge;
    int clamped;
    bit held;
    logic [31:0] drops;
    watchdog_cycles = 60000;
    trigger_load_setup(PHASES_IN_STEP, 32'h11111111);
    repeat (1500) @(negedge core_clk);
    if (watch_records == 0)
      fail("bench: no trigger record before the start");
    old_ep = rec_ep;
    held = 1'b0;
    fork
      timestamp_start(0);
      begin
        int start;
        @(negedge core_clk);
        start = cyc;
        while (ts_busy_bench && cyc - start < BUSY_LIMIT)
          @(negedge core_clk);
        if (ts_busy_bench) begin
          fail($sformatf("TS_CTRL.busy still high %0d cycles after the start, with trig_out[0] firing", BUSY_LIMIT));
          // stop the triggers so that the start can end and the run can go on
          held = 1'b1;
          pause_lanes(8'hFF, 0);
        end
      end
    join
    new_ep = next_ep;
    write_cycle = ep_ts_write[old_ep];
    low_cycle = axi_last_hs;
    if (held)
      resume_lanes(8'hFF);
    pulses_inside = 0;
    foreach (watch_pulse_cycles[i])
      if (watch_pulse_cycles[i] > write_cycle && watch_pulse_cycles[i] <= low_cycle)
        pulses_inside++;
    progress($sformatf("busy read low %0d cycles after the start was written, %0d trig_out[0] pulses in between",
                       low_cycle - write_cycle, pulses_inside));
    if (pulses_inside == 0)
      fail("trig_out[0] did not fire during the timestamp start");

    // Find the count zero edge from the trigger records around one pause, and expect the blocks captured in
    // the 24 cycles before it at that edge, with the clamped stamp zero
    repeat (100) @(negedge core_clk);
    pause_lanes(8'hFF, 3);
    resume_lanes(8'hFF);
    repeat (150) @(negedge core_clk);
    zero_edge = trigger_time_base(new_ep, write_cycle, low_cycle + 10);
    clamped = 0;
    foreach (trq_cap[i])
      if (trq_cap[i] >= zero_edge - 24 && trq_cap[i] < zero_edge) begin
        trq_cap[i] = zero_edge;
        clamped++;
      end
    progress($sformatf("count zero at edge %0d after the start, %0d blocks captured in the 24 cycles before it",
                       zero_edge, clamped));

    // lane A0's hit records and pauses of every lane fix the new time base
    lane_write(0, 1, 32'h1);
    for (int i = 0; i < 4; i++) begin
      repeat (150) @(negedge core_clk);
      pause_lanes(8'hFF, 2 + i);
      resume_lanes(8'hFF);
    end
    repeat (500) @(negedge core_clk);
    trigger_quiet();
    reg_read('h1C, drops);

    // check the trigger records of both time bases
    late_records = 0;
    new_records = 0;
    if (ep_t0[old_ep] <= -1000000)
      fail("bench: the time base before the start is not fixed");
    foreach (watch_stamps[i]) begin
      if (watch_epochs[i] == old_ep && ep_t0[old_ep] + int'(watch_stamps[i]) > write_cycle + 30) begin
        if (late_records < 4)
          fail($sformatf("trigger record stamped %0d for a block captured %0d cycles after the start was written",
                         watch_stamps[i], ep_t0[old_ep] + int'(watch_stamps[i]) - write_cycle));
        late_records++;
      end
      if (watch_epochs[i] == new_ep)
        new_records++;
    end
    progress($sformatf("%0d trigger records, %0d after the start, %0d stamped inside it, %0d lost, TRIG_DROPS %0d",
                       watch_records, new_records, late_records, watch_losses, drops));
    if (new_records == 0)
      fail("no trigger record after the timestamp start");
    if (ep_t0[new_ep] != zero_edge)
      fail($sformatf("bench: lane records put count zero at edge %0d, trigger records at %0d", ep_t0[new_ep],
                     zero_edge));
    if (watch_losses != 0 || drops !== 32'h0)
      fail($sformatf("trigger records lost with the lanes in step: %0d loss records, TRIG_DROPS %0d", watch_losses,
                     drops));
  endtask

  // Trigger on every block while AUX A bytes wait for their last-byte flag. Each byte holds every later record
  // until its own record is made one bit period after its line event, so the slowest bit rate holds longest.
  // Either load offers one trigger record in about 6.6 cycles, well below the stream's one per cycle.
  task automatic run_trigger_aux();
    logic [7:0] no_reply [$];
    watchdog_cycles = 150000;
    trigger_load_setup(PHASES_IN_STEP, 32'h00000001);

    progress("lane A0 alone on trigger 0, AUX A at 500 ns a bit");
    trigger_aux_play('{8'h90, 8'h01}, '{8'h00}, 500.0);

    // one request alone near the decoder's longest half bit of 63 samples, to keep the run short
    top_write('h20, 32'h11111111);
    progress("every lane in step on trigger 0, AUX A at 1250 ns a bit");
    trigger_aux_play('{8'h90, 8'h02}, no_reply, 1250.0);

    trigger_quiet();
    aux_send_report();
    trigger_aux_checks();
  endtask

  // Trigger records and counters after a trigger load with AUX bytes pending
  task automatic trigger_aux_checks();
    logic [31:0] drops;
    logic [31:0] count;
    reg_read('h1C, drops);
    reg_read('h18, count);
    progress($sformatf("%0d trig_out[0] pulses, %0d trigger records, %0d loss records, TRIG_DROPS %0d, TRIG_COUNT %0d",
                       watch_pulses, watch_records, watch_losses, drops, count));
    if (drops !== 32'h0)
      fail($sformatf("TRIG_DROPS reads %0d after triggers on every block with AUX bytes pending", drops));
    if (watch_losses != 0)
      fail($sformatf("%0d trigger unit loss records with AUX bytes pending", watch_losses));
    if (watch_records != watch_pulses)
      fail($sformatf("%0d trigger records for %0d cycles with trig_out[0] fired", watch_records, watch_pulses));
    if (trig_skipped_low != 0)
      fail($sformatf("%0d trigger records expected by the bench were not delivered", trig_skipped_low));
    if (count !== 32'(watch_pulses))
      fail($sformatf("TRIG_COUNT reads %0d, trig_out[0] fired in %0d cycles", count, watch_pulses));
  endtask

  // One request on line A and its reply, if any, 300 ns after it, then the trigger records lost while they played
  task automatic trigger_aux_play(logic [7:0] request [$], logic [7:0] reply [$], real bit_ns);
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    longint pulses;
    longint losses;
    reg_read('h1C, drops_before);
    pulses = watch_pulses;
    losses = watch_losses;
    aux_send(0, request, bit_ns, 16, -1, 0);
    if (reply.size() > 0) begin
      #300;
      aux_send(0, reply, bit_ns, 16, -1, 0);
    end

    // wait out the hold of the last byte, whose record is made in the stop pattern
    repeat (300) @(negedge core_clk);
    reg_read('h1C, drops_after);
    progress($sformatf("%0.0f ns a bit: %0d trig_out[0] pulses, %0d loss records, TRIG_DROPS up by %0d", bit_ns,
                       watch_pulses - pulses, watch_losses - losses, drops_after - drops_before));
    if (drops_after != drops_before)
      fail($sformatf("%0d trigger records lost while AUX A bytes at %0.0f ns a bit were pending",
                     drops_after - drops_before, bit_ns));
  endtask

  // AUX bytes pending under a full load

  localparam int RATE_WINDOW = 1000;
  localparam int RATE_FLOOR = 990;

  // Eight lanes in per-block mode offer about 1.2 records per cycle with the sink always ready, so their FIFOs
  // fill during the preamble of a read request on AUX A at 500 ns a bit. The records that wait in the FIFOs
  // were stamped long before each byte's line event, so they must keep leaving at one per cycle while the byte
  // waits for its last-byte flag.
  task automatic run_merge_aux();
    longint taken [$];
    longint worst;
    int worst_start;
    watchdog_cycles = 80000;
    power_on(100, 200.0, 200.0);
    lossy_run = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      phy_start(lane, 0);
    configure_lanes(8'hFF, 1);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_write(lane, 1, 32'h7);
      start_data(lane, 0);
    end
    wait_data(8'hFF, 20000);

    progress("AUX A: native read request of four bytes at 500 ns a bit");
    fork
      aux_send(0, '{8'h90, 8'h01, 8'h00, 8'h0F}, 500.0, 16, -1, 0);
    join_none
    aux_after_byte(0, 0, 0, -real'(RATE_WINDOW) * period_ns);

    // Count the records once a cycle, a tenth of a period after the falling edge, once the bench has taken
    // the record of the coming edge
    progress("stream windows open one window before the first byte's line event");
    while (aux_line_busy[0] || taken.size() < RATE_WINDOW) begin
      @(negedge core_clk);
      #(period_ns / 10.0);
      taken.push_back(records_total);
    end
    repeat (RATE_WINDOW) begin
      @(negedge core_clk);
      #(period_ns / 10.0);
      taken.push_back(records_total);
    end

    // find the window of fewest records
    worst = RATE_WINDOW + 1;
    worst_start = -1;
    for (int i = 0; i + RATE_WINDOW < taken.size(); i++)
      if (taken[i + RATE_WINDOW] - taken[i] < worst) begin
        worst = taken[i + RATE_WINDOW] - taken[i];
        worst_start = cyc - taken.size() + i + 2;
      end
    progress($sformatf("%0d windows of %0d cycles, the fewest records %0d, from cycle %0d",
                       taken.size() - RATE_WINDOW, RATE_WINDOW, worst, worst_start));
    if (worst < RATE_FLOOR)
      fail($sformatf("%0d records in the %0d cycles from cycle %0d with AUX A bytes pending, expected at least %0d",
                     worst, RATE_WINDOW, worst_start, RATE_FLOOR));
    aux_send_report();
    for (int lane = 0; lane < LANES; lane++)
      if (sb_losses[lane] == 0)
        fail($sformatf("bench: lane %0d never filled its FIFO", lane));
  endtask

  // Comparator 0 of lanes A0 to B1 hits every block, and the lanes are staggered so that their blocks end
  // in six consecutive cycles. Trigger 0 then fires in 30 of 33 cycles, 0.909 records per cycle, while AUX A
  // plays a native write of one byte near the decoder's longest half bit. The records stamped before each
  // pending byte leave while it waits, so the queue must not fill.
  task automatic run_merge_aux_trigger();
    logic [7:0] no_reply [$];
    int start;
    longint pulses;
    watchdog_cycles = 150000;
    trigger_load_setup(PHASES_STAGGERED, 32'h00111111);
    repeat (200) @(negedge core_clk);

    progress("lanes A0 to B1 staggered on trigger 0, AUX A at 1250 ns a bit");
    start = cyc;
    pulses = watch_pulses;
    trigger_aux_play('{8'h80, 8'h01, 8'h03, 8'h00, 8'h00}, no_reply, 1250.0);
    progress($sformatf("trig_out[0] fired in %0d of %0d cycles, at most %0d trigger records fired but not delivered",
                       watch_pulses - pulses, cyc - start, watch_backlog_peak));
    if ((watch_pulses - pulses) * 100 < (cyc - start) * 90)
      fail("bench: the load fired in fewer than 90 of 100 cycles");

    trigger_quiet();
    aux_send_report();
    trigger_aux_checks();
  endtask

  // The load of merge_aux_trigger with a request on each AUX line near the decoder's longest half bit, line B
  // 0.9 bit period behind line A. Each B byte's line event then comes before A's byte has its record, so
  // B's byte is still pending when A's record leaves. The trigger records stamped between the two line
  // events must follow A's record at once, and none may wait for B's record as well.
  localparam real PAIR_BIT_NS = 1253.0;
  localparam real PAIR_OFFSET_NS = 1128.0;
  localparam int TRIGGER_QUEUE = 2048;

  task automatic run_merge_aux_pair();
    logic [7:0] request_a [$];
    logic [7:0] request_b [$];
    logic [31:0] drops;
    int start;
    longint pulses;
    int hold_limit;
    watchdog_cycles = 150000;
    trigger_load_setup(PHASES_STAGGERED, 32'h00111111);
    top_write('h40, 32'h50);
    repeat (200) @(negedge core_clk);

    // two bytes each, so that a byte inside the transaction and a last byte are both held
    request_a = '{8'h80, 8'h01};
    request_b = '{8'h90, 8'h02};
    progress($sformatf("lanes A0 to B1 staggered on trigger 0, AUX A and AUX B at %0.0f ns a bit, B %0.0f ns behind",
                       PAIR_BIT_NS, PAIR_OFFSET_NS));
    start = cyc;
    pulses = watch_pulses;
    fork
      aux_send(0, request_a, PAIR_BIT_NS, 16, -1, 0);
      begin
        #(PAIR_OFFSET_NS);
        aux_send(1, request_b, PAIR_BIT_NS, 16, -1, 0);
      end
    join
    repeat (300) @(negedge core_clk);
    progress($sformatf("trig_out[0] fired in %0d of %0d cycles", watch_pulses - pulses, cyc - start));
    if ((watch_pulses - pulses) * 100 < longint'(cyc - start) * 90)
      fail("bench: the load fired in fewer than 90 of 100 cycles");

    trigger_quiet();
    aux_send_report();
    trigger_aux_checks();

    // A last byte has its record 2.5 half bits after its line event. Allow 100 cycles more for the crossing
    // and the merge chain, about twice what they take. Waiting for the other line's byte too adds about 1,100.
    hold_limit = int'(1.25 * PAIR_BIT_NS / period_ns) + 100;

    // report the trigger queue and the holds
    reg_read('h1C, drops);
    progress($sformatf("trigger records offered %0d, delivered %0d, lost %0d (%0d loss records)", watch_pulses,
                       watch_records, drops, watch_losses));
    progress($sformatf("at most %0d trigger records fired but not delivered, queue of %0d", watch_backlog_peak,
                       TRIGGER_QUEUE));
    progress($sformatf("worst hold from stamp to stream: trigger record %0d cycles, AUX record %0d, limit %0d",
                       watch_hold_worst, watch_aux_hold_worst, hold_limit));
    if (watch_backlog_peak >= TRIGGER_QUEUE)
      fail($sformatf("%0d trigger records fired but not delivered, more than the queue holds", watch_backlog_peak));
    if (watch_aux_hold_worst == 0 || watch_hold_worst == 0)
      fail("bench: no hold measured, the time base is not fixed");
    if (watch_hold_worst > hold_limit)
      fail($sformatf("a trigger record was held %0d cycles, more than one AUX byte's hold", watch_hold_worst));
    if (watch_aux_hold_worst > hold_limit)
      fail($sformatf("an AUX record was held %0d cycles, more than its own byte's hold", watch_aux_hold_worst));
  endtask

  // Length of an AUX transaction on the line
  function automatic real aux_length(int txn);
    int line;
    line = txn_line[txn] + 1;
    while (aux_mem[line][63:60] != 4'hE && line < 4095)
      line++;
    return real'(aux_mem[line][31:0]);
  endfunction

  // Training writes of value 2 on both links, lanes steady in class 1, and one timestamp start 3 us after link
  // A's data byte and 20 us after link B's. Both class comparisons must still be made, in the new time base.
  task automatic run_corr_ts_start();
    localparam int TPS_WRITE_2 = 2;
    int window_us = 30;
    real txn_start [2];
    real data_event [2];
    int old_ep;
    int new_ep;
    real write_time;
    watchdog_cycles = 150000;
    power_on(100, 200.0, 200.0);
    for (int lane = 0; lane < LANES; lane++)
      phy_start(lane, 5);
    configure_lanes(8'hFF, 1);
    // lane B3's block records fix each time base
    for (int lane = 0; lane < LANES; lane++)
      lane_write(lane, 1, (lane == 7) ? 32'h5 : 32'h1);
    top_write('h60, 32'(window_us));
    for (int lane = 0; lane < LANES; lane++)
      start_data(lane, 1);
    wait_data(8'hFF, 20000);
    repeat (1000) @(negedge core_clk);
    for (int lane = 0; lane < LANES; lane++)
      if (class_at(lane, cyc) != 1)
        fail($sformatf("bench: lane %0d in class %0d, not 1", lane, class_at(lane, cyc)));

    txn_start[1] = aux_grid_start($realtime + 100.0);
    data_event[1] = txn_start[1] + aux_byte_event(TPS_WRITE_2, 4);
    txn_start[0] = aux_grid_start(data_event[1] + 17000.0 - aux_byte_event(TPS_WRITE_2, 4));
    data_event[0] = txn_start[0] + aux_byte_event(TPS_WRITE_2, 4);
    aux_start_at(1, TPS_WRITE_2, txn_start[1]);
    aux_start_at(0, TPS_WRITE_2, txn_start[0]);
    progress("training writes of value 2 on both AUX lines");
    #(data_event[0] + 3000.0 - $realtime);
    old_ep = rec_ep;
    timestamp_start(0);
    new_ep = next_ep;
    write_time = edge_time(ep_ts_write[old_ep]);
    progress($sformatf("start written %0.2f us after link A's data byte, %0.2f us after link B's",
                       (write_time - data_event[0]) / 1000.0, (write_time - data_event[1]) / 1000.0));
    #(data_event[0] + 1000.0 * real'(window_us) + 6000.0 - $realtime);

    if (ep_t0[new_ep] <= -1000000)
      fail("bench: the time base after the start is not fixed");
    // check one 0x41 record of each link, in the new time base and the class comparison window of the bench
    for (int link = 0; link < 2; link++) begin
      string name;
      int found;
      real low;
      real high;
      name = link ? "B" : "A";
      found = 0;
      low = data_event[link] + 1000.0 * real'(window_us) - 2500.0;
      high = txn_start[link] + aux_length(TPS_WRITE_2) + 1000.0 * real'(window_us) + 2500.0;
      foreach (cd_rec[i])
        if (cd_rec[i][19:12] == 8'h41 && cd_rec[i][11] == link[0]) begin
          real t;
          found++;
          t = edge_time(longint'(ep_t0[cd_ep[i]]) + longint'(cd_rec[i][63:24]));
          progress($sformatf("link %s 0x41 %016h in time base %0d, %0.2f us after the data byte", name, cd_rec[i],
                             cd_ep[i], (t - data_event[link]) / 1000.0));
          if (cd_ep[i] != new_ep)
            fail($sformatf("link %s 0x41 in time base %0d, not in the one after the start", name, cd_ep[i]));
          else if (t < low || t > high)
            fail($sformatf("link %s 0x41 stamped %0.2f us after the data byte, expected %0.2f to %0.2f us", name,
                           (t - data_event[link]) / 1000.0, (low - data_event[link]) / 1000.0,
                           (high - data_event[link]) / 1000.0));
          if (cd_rec[i][7:0] != 8'hF2)
            fail($sformatf("link %s 0x41 data %03h, expected lanes 3:0 and class 2", name, cd_rec[i][11:0]));
        end
      progress($sformatf("link %s: %0d class comparison records, start %0.2f us after the data byte", name, found,
                         (write_time - data_event[link]) / 1000.0));
      if (found != 1)
        fail($sformatf("link %s: %0d class comparison records after a start %0.2f us into the window, expected 1",
                       name, found, (write_time - data_event[link]) / 1000.0));
    end
  endtask

  // Start, dispatch and verdict

  task automatic init_state();
    cyc = 0;
    t_first_edge = 0.0;
    failures = 0;
    judging = 1'b0;
    run_checked = 1'b0;
    started = 1'b0;
    num_cmp = 4;
    ph_gap_permille = 0;
    ph_slip_delay_max = 7;
    ep_total = 0;
    rec_ep = 0;
    next_ep = 0;
    rr_value = 1'b1;
    rr_stall_until = 0;
    rr_random_permille = 0;
    rr_short_max = 1;
    rr_short_until = 0;
    prev_valid = 1'b0;
    prev_taken = 1'b0;
    prev_data = '0;
    have_last = 1'b0;
    last_rec = '0;
    ts_switch_armed = 1'b0;
    records_total = 0;
    records_since_reset = 0;
    window_start = -1;
    window_end = -1;
    window_records = 0;
    last_record_cycle = 0;
    core_fall_cycle = -1;
    core_rise_cycle = -1;
    core_in_reset = 1'b0;
    lossy_run = 1'b0;
    frozen_expected = 1'b0;
    freeze_trig_cap = -1;
    ts_busy_bench = 1'b0;
    trigger_latency_worst = 0;
    trigger_pulses = 0;
    trigger_cycles = 0;
    trig_lost_pending = -1;
    trig_lost_sum = 0;
    trig_records_seen = 0;
    trig_skipped_low = 0;
    trig_skipped_high = 0;
    axi_last_hs = 0;
    axi_accesses = 0;
    axi_in_reset = 1'b1;
    ax_total = 0;
    corr_lost_sum = 0;
    aux_timeout_ns = 25000.0;
    aux_error_worst = 0.0;
    aux_checked = 0;
    aux_invert = 1'b0;
    aux_background_stop = 1'b0;
    aux_background_running = 0;
    ts_lo_value = 0;
    ts_lo_hs = -1;
    ts_lo_ep = 0;
    for (int i = 0; i < 16; i++)
      records_source[i] = 0;
    for (int ch = 0; ch < 2; ch++) begin
      ax_q[ch].delete();
      ax_lost_pending[ch] = -1;
      ax_lost_sum[ch] = 0;
      ax_lost_counted[ch] = 0;
      ax_lost_possible[ch] = 0;
      ax_delivered[ch] = 0;
    end
    aux_reset_model();
    corr_defaults();
    trigger_shadow_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_shadow_reset(lane);
      phy_lane_reset(lane);
      lane_sb_reset(lane);
      nblk[lane] = 0;
      last_cap_blk[lane] = -1;
      sb_hunt[lane] = 0;
      sb_slip_idx[lane] = 0;
      sb_dropped[lane] = 0;
      sb_losses[lane] = 0;
      sb_locks[lane] = 0;
      sb_lock_lost[lane] = 0;
      sb_delivered[lane] = 0;
      locks_seen_phy[lane] = 0;
      lock_run[lane] = 1'b0;
      trigger_lanes_seen[lane] = 1'b0;
      for (int i = 0; i < 132; i++)
        lock_offsets_seen[lane][i] = 0;
      for (int i = 0; i < CYC_MAP; i++)
        cyc_blk[lane][i] = 0;
      for (int e = 0; e < 256; e++)
        for (int k = 0; k < 2; k++) begin
          ring_blk[lane][e][k] = -1;
          ring_blk_cap[lane][e][k] = -1;
        end
    end
    for (int i = 0; i < CYC_MAP; i++) begin
      exp_trig_cycle[i] = -1;
      exp_trig[i] = '0;
      exp_trig_unc[i] = '0;
    end
    rec_ready = 1'b1;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    aux_rst_n = 1'b0;
    aux_a_rx = 1'b0;
    aux_b_rx = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_slip_window = 1'b0;
    started_scan_check = 1'b1;
    scan_in = '0;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_araddr = '0;
    axi_idle();
  endtask

  // Bench state that is empty at time zero and that init_state leaves alone
  function automatic void chain_clear();
    for (int lane = 0; lane < LANES; lane++) begin
      lock_run_left[lane].delete();
      hunt_start_cyc[lane].delete();
      hunt_start_blk[lane].delete();
      hunt_after_reset[lane].delete();
      slip_cyc[lane].delete();
      slip_kafter[lane].delete();
      loss_blk_q[lane].delete();
      bad_plan_seq[lane].delete();
      bad_plan_kind[lane].delete();
      cls_hist_cyc[lane].delete();
      cls_hist_val[lane].delete();
      lock_hist_cyc[lane].delete();
      lock_hist_val[lane].delete();
      for (int k = 0; k < 5; k++) begin
        cnt_class_blocks[lane][k] = 0;
        cnt_class_errors[lane][k] = 0;
      end
      for (int c = 0; c < MAX_CMP; c++) begin
        cnt_cmp_hits[lane][c] = 0;
        cnt_cmp_spread[lane][c] = 0;
      end
    end
    // the trigger load runs change the comparator settings and hunt block kind of the bench
    vector_settings();

    // time bases and expected records
    for (int ep = 0; ep < MAX_EPOCHS; ep++) begin
      ep_low[ep] = 0;
      ep_span[ep] = 0;
      ep_constrained[ep] = 1'b0;
      ep_cands[ep].delete();
      ep_t0[ep] = 0;
      ep_closed[ep] = 1'b0;
      ep_fixed[ep] = 1'b0;
      ep_ts_write[ep] = 0;
      ep_started_by_ts[ep] = 0;
      ep_pend[ep].delete();
      ep_pend_aux[ep].delete();
    end
    trq_cap.delete();
    trq_data.delete();
    trq_opt.delete();
    trigger_cycles = 0;
    cx_code.delete();
    cx_data.delete();
    cx_mask.delete();
    cx_lo.delete();
    cx_hi.delete();
    cx_opt.delete();
    cd_rec.delete();
    cd_ep.delete();

    // reset, busy, drop and stall zones of the AUX records
    dz_aux_lo.delete();
    dz_aux_hi.delete();
    dz_core_lo.delete();
    dz_core_hi.delete();
    dz_busy_lo.delete();
    dz_busy_hi.delete();
    dz_drop_lo.delete();
    dz_drop_hi.delete();
    dz_stall_lo.delete();
    dz_stall_hi.delete();

    // drawn AUX transactions
    for (int ch = 0; ch < 2; ch++) begin
      ax_last_added[ch] = 0;
      aux_sends[ch] = 0;
      aux_send_events[ch].delete();
    end
    aux_send_ids.delete();
    aux_send_kind.delete();
    aux_send_bit.delete();

    // reset and clock monitors
    joint_start = -1;
    joint_end = -1;
    axi_prev = 1'b0;
    axi_prev_known = 1'b0;
    core_low_since = -1;
    axi_low_since = -1;

    // trigger watch
    watch_on = 1'b0;
    watch_pulses = 0;
    watch_records = 0;
    watch_losses = 0;
    watch_backlog_peak = 0;
    watch_hold_worst = 0;
    watch_aux_hold_worst = 0;
    watch_pulse_cycles.delete();
    watch_stamps.delete();
    watch_epochs.delete();
  endfunction

  // Final checks against everything that the run delivered, once
  task automatic check_run();
    logic [31:0] data;
    if (run_checked)
      return;
    progress("draining the stream");
    drain();
    if (ts_switch_armed)
      fail("no record followed the timestamp start");
    close_epoch(rec_ep);
    for (int lane = 0; lane < LANES; lane++)
      lane_final_check(lane);
    trigger_final_check(cyc - 100);
    aux_final_check();
    corr_final_check();
    if (ts_lo_hs >= 0) begin
      int expected;
      expected = ts_lo_hs - ep_t0[ts_lo_ep];
      if (ts_lo_value < expected || ts_lo_value > expected + 80)
        fail($sformatf("TS_LO read %0d, the count at the handshake was %0d", ts_lo_value, expected));
    end
    reg_read('h70, data);
    if (data !== 32'(records_since_reset))
      fail($sformatf("STREAM_COUNT reads %0d, %0d records were delivered", data, records_since_reset));
    // loss counters against the loss records delivered since the last core reset
    expect_reg('h44, sat32(ax_lost_sum[0]), 32'hFFFFFFFF, "AUX_A_DROPS");
    expect_reg('h48, sat32(ax_lost_sum[1]), 32'hFFFFFFFF, "AUX_B_DROPS");
    expect_reg('h64, sat32(corr_lost_sum), 32'hFFFFFFFF, "CORR_DROPS");
    expect_reg('h1C, sat32(trig_lost_sum), 32'hFFFFFFFF, "TRIG_DROPS");
    if (test_name == "overflow")
      overflow_final();
    if (test_name == "lock")
      for (int lane = 0; lane < LANES; lane++) begin
        int covered;
        covered = 0;
        for (int i = 0; i < 132; i++)
          if (lock_offsets_seen[lane][i] > 0)
            covered++;
        progress($sformatf("lane %0d: %0d locks, %0d losses, %0d of 132 offsets", lane, sb_locks[lane],
                           sb_lock_lost[lane], covered));
        if (covered != 132)
          fail($sformatf("lane %0d locked from only %0d of the 132 offsets", lane, covered));
      end
    run_checked = 1'b1;
  endtask

  function automatic void parse_chain();
    string list;
    int from;
    chain.delete();
    chain.push_back(test_name);
    if (!$value$plusargs("then=%s", list))
      return;
    from = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (i > from)
          chain.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
  endfunction

  // End a run of a chain. Stop whatever it left running, then let the AXI master and the AUX players finish
  // their queues while the design is still out of reset.
  task automatic settle_run();
    int start;
    disable fork;
    start = cyc;
    while ((acc_completed < acc_submitted || aux_txn_q[0].size() > 0 || aux_txn_q[1].size() > 0) &&
           cyc - start < 100000)
      @(negedge core_clk);
    if (acc_completed < acc_submitted || aux_txn_q[0].size() > 0 || aux_txn_q[1].size() > 0) begin
      fail("bench: AXI accesses or AUX transactions still queued at the end of the run");
      acc_kind.delete();
      aux_txn_q[0].delete();
      aux_txn_q[1].delete();
    end
  endtask

  // Assert every reset and return the bench to its state at time zero. The next run starts on an aux_clk
  // period boundary, so that both clocks have the phase that they have at time zero.
  task automatic restart_bench();
    judging = 1'b0;
    started = 1'b0;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    aux_rst_n = 1'b0;
    for (int i = 0; i < 1000; i++) begin
      @(negedge core_clk);
      if (longint'($realtime * 1000.0) % longint'(2000.0 * AUX_HALF_NS) == 0)
        break;
    end
    #(period_ns / 4.0);
    run_index++;
    init_state();
    chain_clear();
  endtask

  task automatic finish_run();
    // Keep the run_checked test inside check_run. With the test here, Verilator 5.046 read run_checked and
    // records_total in this task as the zeros that init_state writes, after the lock run had changed both.
    check_run();
    if (chain.size() > 1)
      settle_run();
    progress($sformatf("%0d records delivered, %0d AXI accesses, %0d trigger pulses", records_total, axi_accesses,
                       trigger_pulses));
    if (trigger_pulses > 0)
      $display("FIGURE trigger_latency_cycles %0d", trigger_latency_worst);
    if (aux_checked > 0)
      $display("FIGURE aux_order_error_ns %0.1f", aux_error_worst);
    if (failures == 0 && records_total == 0 && test_name != "registers")
      fail("the run delivered no record");
    if (chain.size() > 1) begin
      chain_failures += failures;
      chain_verdicts.push_back(failures == 0 ? "passed" : $sformatf("failed with %0d failures", failures));
      progress($sformatf("run %s %s", test_name, chain_verdicts[chain_verdicts.size() - 1]));
      return;
    end
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  endtask

  // Verdict over every run of a chain
  function automatic void chain_verdict();
    string failed;
    failed = "";
    for (int k = 0; k < chain.size(); k++) begin
      $display("run %0d of %0d, %s: %s", k + 1, chain.size(), chain[k], chain_verdicts[k]);
      if (chain_verdicts[k] != "passed")
        failed = (failed == "") ? chain[k] : {failed, ", ", chain[k]};
    end
    if (chain_failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures in %s", chain_failures, failed);
  endfunction

  // Each run is a process of its own, which the dispatcher below starts through run_active and which hands
  // back by clearing it. Verilator inlines every task into the process that calls it and compiles each
  // process into one C++ function; with every run called from the dispatcher, that function grew past 100 MB
  // and took the C++ compiler over two hours beside other jobs.
  int run_active = -1;

`define LTM_RUN_PROCESS(INDEX, NAME) \
  initial forever begin \
    wait (run_active == INDEX); \
    run_``NAME(); \
    run_active = -1; \
  end

  `LTM_RUN_PROCESS(0, workload)
  `LTM_RUN_PROCESS(1, lock)
  `LTM_RUN_PROCESS(2, classes)
  `LTM_RUN_PROCESS(3, compare_trigger)
  `LTM_RUN_PROCESS(4, merge_stall)
  `LTM_RUN_PROCESS(5, overflow)
  `LTM_RUN_PROCESS(6, aux_correlator)
  `LTM_RUN_PROCESS(7, registers)
  `LTM_RUN_PROCESS(8, resets)
  `LTM_RUN_PROCESS(9, reset_min)
  `LTM_RUN_PROCESS(10, reset_cross)
  `LTM_RUN_PROCESS(11, ts_start)
  `LTM_RUN_PROCESS(12, trigger_load)
  `LTM_RUN_PROCESS(13, trigger_ts_start)
  `LTM_RUN_PROCESS(14, trigger_aux)
  `LTM_RUN_PROCESS(15, corr_ts_start)
  `LTM_RUN_PROCESS(16, aux_low_end)
  `LTM_RUN_PROCESS(17, corr_drop)
  `LTM_RUN_PROCESS(18, aux_rate)
  `LTM_RUN_PROCESS(19, aux_inverted)
  `LTM_RUN_PROCESS(20, merge_aux)
  `LTM_RUN_PROCESS(21, merge_aux_trigger)
  `LTM_RUN_PROCESS(22, merge_aux_pair)
`undef LTM_RUN_PROCESS

  initial begin
    init_state();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    debug_triggers = $test$plusargs("debug_triggers");
    debug_records = $test$plusargs("debug_records");
    debug_aux = $test$plusargs("debug_aux");
    if (!$value$plusargs("debug_lane=%d", debug_lane))
      debug_lane = -1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    watchdog_cycles = 600000;
    load_vectors();
    index_transactions();
    parse_chain();
    chain_failures = 0;
    for (int k = 0; k < chain.size(); k++) begin
      // each run of a chain starts from power-on with the seed of the simulation
      if (k > 0) begin
        restart_bench();
        test_name = chain[k];
        void'($urandom(seed));
        watchdog_cycles = 600000;
      end
      if (chain.size() > 1)
        progress($sformatf("run %0d of %0d in this simulation", k + 1, chain.size()));
      progress($sformatf("run %s, seed %0d, core_clk %0.3f ns", test_name, seed, period_ns));
      started = 1'b1;
      case (test_name)
        "workload": run_active = 0;
        "lock": run_active = 1;
        "classes": run_active = 2;
        "compare_trigger": run_active = 3;
        "merge_stall": run_active = 4;
        "overflow": run_active = 5;
        "aux_correlator": run_active = 6;
        "registers": run_active = 7;
        "resets": run_active = 8;
        "reset_min": run_active = 9;
        "reset_cross": run_active = 10;
        "ts_start": run_active = 11;
        "trigger_load": run_active = 12;
        "trigger_ts_start": run_active = 13;
        "trigger_aux": run_active = 14;
        "corr_ts_start": run_active = 15;
        "aux_low_end": run_active = 16;
        "corr_drop": run_active = 17;
        "aux_rate": run_active = 18;
        "aux_inverted": run_active = 19;
        "merge_aux": run_active = 20;
        "merge_aux_trigger": run_active = 21;
        "merge_aux_pair": run_active = 22;
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      wait (run_active < 0);
      finish_run();
    end
    if (chain.size() > 1) begin
      chain_verdict();
      $finish;
    end
  end

endmodule
