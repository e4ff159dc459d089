// Lane partition testbench

`timescale 1ns/1ps

module ltm_lane_tb;

  localparam int MAX_CMP = 6;
  localparam int BITS = 8192;
  localparam logic [3:0] DATA_HEADER = 4'b0011;
  localparam logic [3:0] CONTROL_HEADER = 4'b1100;
  localparam logic [31:0] LOCK_FAST = 32'h01401004;
  // the data header as control header too, so that no window across two all-zero payloads looks like a header
  localparam logic [31:0] HEADERS_DATA_ONLY = 32'h00000033;

  logic core_clk;
  logic rst_n;
  logic [19:0] phy_data;
  logic phy_valid;
  wire phy_slip;
  wire [63:0] rec_data;
  wire rec_valid;
  wire rec_idle;
  logic rec_ready;
  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  wire [31:0] reg_rdata;
  wire reg_ack;
  wire [1:0] hit;
  logic freeze;
  logic ts_start;
  wire [7:0] status;
  logic [2:0] lane_id;
  logic scan_en;
  logic [1:0] scan_in;
  wire [1:0] scan_out;

  ltm_lane dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .phy_data(phy_data),
    .phy_valid(phy_valid),
    .phy_slip(phy_slip),
    .rec_data(rec_data),
    .rec_valid(rec_valid),
    .rec_idle(rec_idle),
    .rec_ready(rec_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .hit(hit),
    .freeze(freeze),
    .ts_start(ts_start),
    .status(status),
    .lane_id(lane_id),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings and bookkeeping

  string test_name;
  real period_ns;
  int cyc;
  int failures;
  bit judging;
  int watchdog_cycles = 2000000;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL cycle %0d: %s", cyc, message);
  endfunction

  function automatic void progress(string message);
    $display("[%0d] %s", cyc, message);
  endfunction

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

  always @(posedge core_clk)
    cyc = cyc + 1;

  // PHY: blocks go out as a bit stream, 20 bits a word, and a slip request drops one bit

  bit line_bits [BITS];
  int line_read;
  int line_count;
  logic [3:0] next_header;
  logic [127:0] next_payload;
  bit phy_on;
  int slips_seen;

  logic [127:0] counted_payload;
  longint counted_blocks;

  // blocks queued here go out ahead of next_header and next_payload
  logic [131:0] line_blocks [$];
  int line_blocks_sent;

  // bits pushed and popped since the start, and the first bit of each queued block among them
  longint line_pushed;
  longint line_popped;
  longint line_block_bits [$];

  function automatic void push_block(logic [3:0] header, logic [127:0] payload);
    if (payload == counted_payload)
      counted_blocks++;
    for (int i = 0; i < 132; i++) begin
      line_bits[(line_read + line_count) % BITS] = (i < 4) ? header[i] : payload[i - 4];
      line_count++;
    end
    line_pushed += 132;
  endfunction

  function automatic bit pop_bit();
    bit value;
    value = line_bits[line_read];
    line_read = (line_read + 1) % BITS;
    line_count--;
    line_popped++;
    return value;
  endfunction

  always @(negedge core_clk) begin
    if (phy_slip === 1'b1 && judging) begin
      slips_seen++;
      if (line_count > 0)
        void'(pop_bit());
    end
    if (phy_on) begin
      while (line_count < 200) begin
        logic [131:0] block;
        if (line_blocks.size() > 0) begin
          block = line_blocks.pop_front();
          line_block_bits.push_back(line_pushed);
          push_block(block[3:0], block[131:4]);
          line_blocks_sent++;
        end else
          push_block(next_header, next_payload);
      end
      for (int i = 0; i < 20; i++)
        phy_data[i] = pop_bit();
      phy_valid = 1'b1;
    end else begin
      phy_valid = 1'b0;
      phy_data = 20'($urandom);
    end
  end

  // Register port: one request at a time, answered 2 to 8 cycles later

  task automatic reg_access(input bit write, input logic [11:0] word, input logic [31:0] value,
                            output logic [31:0] data, output bit answered);
    int wait_cycles;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = word;
    reg_wdata = value;
    @(negedge core_clk);
    reg_req = 1'b0;
    reg_we = 1'($urandom);
    reg_addr = 12'($urandom);
    reg_wdata = $urandom;
    answered = 1'b0;
    data = '0;
    for (wait_cycles = 1; wait_cycles <= 12 && !answered; wait_cycles++) begin
      if (reg_ack === 1'b1) begin
        answered = 1'b1;
        data = reg_rdata;
        if (wait_cycles < 2 || wait_cycles > 8)
          fail($sformatf("word %03h answered %0d cycles after its request", word, wait_cycles));
      end
      @(negedge core_clk);
    end
  endtask

  task automatic reg_write(logic [11:0] word, logic [31:0] value);
    logic [31:0] data;
    bit answered;
    reg_access(1'b1, word, value, data, answered);
    if (!answered)
      fail($sformatf("write of word %03h not answered", word));
  endtask

  task automatic expect_reg(logic [11:0] word, logic [31:0] expected, logic [31:0] mask, string name);
    logic [31:0] data;
    bit answered;
    reg_access(1'b0, word, 32'h0, data, answered);
    if (!answered)
      fail($sformatf("read of %s not answered", name));
    else if (((data ^ expected) & mask) != 0)
      fail($sformatf("%s reads %08h, expected %08h (mask %08h)", name, data, expected, mask));
  endtask

  task automatic read_reg(logic [11:0] word, output logic [31:0] data);
    bit answered;
    reg_access(1'b0, word, 32'h0, data, answered);
    if (!answered)
      fail($sformatf("read of word %03h not answered", word));
  endtask

  // Ports between requests and while the partition is in reset
  int reset_low_since = -1;
  int reset_high_since = -1;
  bit partition_in_reset;

  always @(negedge core_clk) begin
    if (rst_n === 1'b0) begin
      if (reset_low_since < 0)
        reset_low_since = cyc;
      reset_high_since = -1;
    end else begin
      reset_low_since = -1;
      if (reset_high_since < 0)
        reset_high_since = cyc;
    end
    // the partition's own register on rst_n puts it in reset one edge after the pin, and out one edge after
    partition_in_reset = (reset_low_since >= 0 && cyc >= reset_low_since + 1) ||
                         (reset_high_since >= 0 && cyc < reset_high_since + 1);
    if (judging) begin
      if (reg_ack !== 1'b1 && reg_rdata !== 32'h0)
        fail($sformatf("reg_rdata %08h outside an answer", reg_rdata));
      if ($isunknown({rec_valid, phy_slip, hit, reg_ack}))
        fail("partition output unknown");
      if (reset_low_since >= 0 && cyc >= reset_low_since + 2) begin
        if ({rec_valid, phy_slip, hit, reg_ack} !== '0)
          fail($sformatf("output high at edge %0d of a partition reset: rec_valid %b slip %b hit %b reg_ack %b",
                         cyc - reset_low_since, rec_valid, phy_slip, hit, reg_ack));
        if (status !== 8'h00)
          fail($sformatf("status %02h at edge %0d of a partition reset", status, cyc - reset_low_since));
      end
    end
  end

  // Records: every record taken, and the codes in order

  logic [63:0] taken [$];

  always @(negedge core_clk)
    if (judging && rec_valid === 1'b1 && rec_ready)
      taken.push_back(rec_data);

  // Classification by the specification: the lowest class within the threshold
  logic [127:0] patterns [1:4];
  int threshold;

  function automatic int popcount128(logic [127:0] value);
    int n;
    n = 0;
    for (int i = 0; i < 128; i++)
      n += value[i];
    return n;
  endfunction

  function automatic void classify(logic [127:0] payload, output int cls, output int errors);
    cls = 0;
    errors = 0;
    for (int k = 4; k >= 1; k--)
      if (popcount128(payload ^ patterns[k]) <= threshold) begin
        cls = k;
        errors = popcount128(payload ^ patterns[k]);
      end
  endfunction

  task automatic write_patterns();
    for (int k = 1; k <= 4; k++)
      for (int w = 0; w < 4; w++)
        reg_write(12'h010 + 12'(4 * (k - 1) + w), patterns[k][32 * w +: 32]);
  endtask

  // Send one payload until the partition has seen 'count' blocks of it in lock
  task automatic send_blocks(logic [127:0] payload, int count);
    next_header = DATA_HEADER;
    next_payload = payload;
    // bits already queued carry the previous payload
    repeat (7 + (132 * count + 19) / 20) @(negedge core_clk);
  endtask

  // Wait for lock with the stream as it is
  task automatic wait_lock(int limit);
    int start;
    start = cyc;
    while (status[0] !== 1'b1 && cyc - start < limit)
      @(negedge core_clk);
    if (status[0] !== 1'b1)
      fail("no block lock");
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    phy_on = 1'b1;
    repeat (64) @(negedge core_clk);
    rst_n = 1'b1;
    judging = 1'b1;
    @(negedge core_clk);
  endtask

  // Runs

  // Counters past the carry into their upper parts, and every group of the bit-error count
  task automatic run_counters();
    logic [31:0] data;
    longint errors;
    power_on();
    reg_write(12'h004, HEADERS_DATA_ONLY);
    reg_write(12'h003, LOCK_FAST);
    reg_write(12'h007, 32'h000000FF);
    reg_write(12'h001, 32'h3);

    // patterns 64 bits apart from each other, and blocks 16 bits from one of them in two neighbouring bytes
    patterns[1] = '0;
    patterns[2] = '1;
    patterns[3] = {16{8'h0F}};
    patterns[4] = {16{8'h33}};
    threshold = 20;
    write_patterns();
    reg_write(12'h008, threshold);
    next_header = DATA_HEADER;
    next_payload = patterns[1];
    wait_lock(20000);
    send_blocks(patterns[1], 8);
    repeat (40) @(negedge core_clk);
    for (int k = 0; k <= 4; k++)
      reg_write(12'h020 + 12'(k), 32'h0);
    for (int k = 1; k <= 4; k++)
      reg_write(12'h028 + 12'(k), 32'h0);
    taken.delete();
    progress("sixteen errors in two neighbouring bytes, every class and quarter");
    for (int k = 1; k <= 4; k++) begin
      longint expected;
      expected = 0;
      for (int q = 0; q < 4; q++) begin
        logic [127:0] payload;
        int cls;
        int count;
        payload = patterns[k] ^ (128'hFFFF << (8 * (4 * q + 2)));
        classify(payload, cls, count);
        if (cls != k || count != 16)
          fail("bench: block not 16 errors from its own pattern");
        counted_payload = payload;
        counted_blocks = 0;
        send_blocks(payload, 4);
        send_blocks(patterns[k], 4);
        repeat (40) @(negedge core_clk);
        expected += 16 * counted_blocks;
        expect_reg(12'h028 + 12'(k), 32'(expected), 32'hFFFFFFFF, $sformatf("CLASS_ERRORS_%0d", k));
      end
    end
    foreach (taken[i])
      if (taken[i][19:12] == 8'h04 && taken[i][7:0] != 8'd16)
        fail($sformatf("pattern error record %016h, expected 16 bit errors", taken[i]));

    // Class 1 blocks with 128 errors, then class 4 blocks with 63, until each error counter has passed 2^20.
    // Patterns 1 to 3 are equal, so that class 4 can take 63 errors under a threshold of 63.
    progress("error counters past 2^20");
    reg_write(12'h001, 32'h1);
    patterns[1] = '0;
    patterns[2] = '0;
    patterns[3] = '0;
    patterns[4] = '1;
    threshold = 128;
    write_patterns();
    reg_write(12'h008, threshold);
    send_blocks(patterns[1], 8);
    repeat (40) @(negedge core_clk);
    reg_write(12'h029, 32'h0);
    counted_payload = '1;
    counted_blocks = 0;
    send_blocks('1, 8200);
    send_blocks(patterns[1], 8);
    repeat (40) @(negedge core_clk);
    read_reg(12'h029, data);
    errors = data;
    if (errors != 128 * counted_blocks || errors < 64'h100000)
      fail($sformatf("CLASS_ERRORS_1 reads %0d after %0d blocks with 128 bit errors", errors, counted_blocks));
    progress($sformatf("class 1: %0d blocks with 128 bit errors, CLASS_ERRORS_1 %0d", counted_blocks, errors));

    threshold = 63;
    reg_write(12'h008, threshold);
    repeat (40) @(negedge core_clk);
    reg_write(12'h02C, 32'h0);
    counted_payload = {{63{1'b0}}, {65{1'b1}}};
    counted_blocks = 0;
    send_blocks(counted_payload, 16680);
    send_blocks(patterns[1], 8);
    repeat (40) @(negedge core_clk);
    read_reg(12'h02C, data);
    errors = data;
    if (errors != 63 * counted_blocks || errors < 64'h100000)
      fail($sformatf("CLASS_ERRORS_4 reads %0d after %0d blocks with 63 bit errors", errors, counted_blocks));
    progress($sformatf("class 4: %0d blocks with 63 bit errors, CLASS_ERRORS_4 %0d", counted_blocks, errors));
  endtask

  // The partition's reset as the top drives it: alone in mid-traffic, at the length that a minimum core
  // reset gives, and an access in the first cycle after it
  task automatic run_reset();
    logic [31:0] data;
    bit answered;
    power_on();
    progress("reset values from a random state");
    check_reset_values();
    reg_write(12'h003, LOCK_FAST);
    reg_write(12'h007, 32'h000000FF);
    reg_write(12'h001, 32'h5);
    patterns[1] = '0;
    patterns[2] = '1;
    patterns[3] = {16{8'h0F}};
    patterns[4] = {16{8'h33}};
    threshold = 8;
    write_patterns();
    next_header = DATA_HEADER;
    next_payload = 128'h7;
    wait_lock(20000);
    send_blocks(128'h7, 30);
    if (status[3:1] !== 3'd1)
      fail($sformatf("status %02h in lock on class 1 blocks", status));

    for (int round = 0; round < 3; round++) begin
      int fall;
      progress($sformatf("partition reset %0d in mid-traffic", round));
      // a read in flight, then the reset a random number of cycles into it
      fork
        reg_access(1'b0, 12'h006, 32'h0, data, answered);
        begin
          repeat ($urandom_range(0, 9)) @(negedge core_clk);
          rst_n = 1'b0;
          fall = cyc;
        end
      join
      if (answered && data !== 32'h007FFFFF)
        fail($sformatf("read answered %08h as the reset began", data));
      // requests while in reset are never answered
      while (cyc < fall + 48) begin
        reg_access(1'b1, 12'h001, 32'h0, data, answered);
        if (answered)
          fail("register write answered while the partition is in reset");
      end
      while (cyc < fall + 64)
        @(negedge core_clk);
      taken.delete();
      hunt_slips = slips_seen;
      rst_n = 1'b1;
      // the partition leaves reset one edge after the pin, so this request falls in its first cycle out of it
      @(negedge core_clk);
      expect_reg(12'h001, 32'h3, 32'hFFFFFFFF, "CTRL in the first cycle after the reset");
      check_reset_values();
      reg_write(12'h003, LOCK_FAST);
      reg_write(12'h007, 32'h000000FF);
      reg_write(12'h001, 32'h5);
      wait_lock(20000);
      send_blocks(128'h7, 20);
      check_relock_records();
    end
  endtask

  task automatic check_reset_values();
    expect_reg(12'h000, 32'h4C4E0000 + 32'(lane_id), 32'hFFFFFFFF, "LANE_ID");
    expect_reg(12'h001, 32'h3, 32'hFFFFFFFF, "CTRL");
    expect_reg(12'h002, 32'h20, 32'hFF, "STATUS");
    expect_reg(12'h003, 32'h04401040, 32'hFFFFFFFF, "LOCK_CFG");
    expect_reg(12'h004, 32'hC3, 32'hFFFFFFFF, "SYNC_HDR");
    reg_write(12'h004, HEADERS_DATA_ONLY);
    expect_reg(12'h005, 32'h00210125, 32'hFFFFFFFF, "SCR_POLY");
    expect_reg(12'h006, 32'h007FFFFF, 32'hFFFFFFFF, "SCR_SEED");
    expect_reg(12'h007, 32'h1FF, 32'hFFFFFFFF, "SCR_CTRL");
    expect_reg(12'h008, 32'h8, 32'hFFFFFFFF, "CLASS_CFG");
    expect_reg(12'h009, 32'h0, 32'hFFFFFFFF, "LOCK_EVENTS");
    expect_reg(12'h00A, 32'h0, 32'hFFFFFFFF, "DROPS");
    expect_reg(12'h00B, 32'h0, 32'hFFFFFFFF, "RING_PTR");
    expect_reg(12'h010, 32'h0, 32'hFFFFFFFF, "CLASS_PATTERN_1");
    expect_reg(12'h020, 32'h0, 32'hFFFFFFFF, "CLASS_BLOCKS_0");
    expect_reg(12'h040, 32'h0, 32'hFFFFFFFF, "CMP_VALUE_0");
    expect_reg(12'h048, 32'h0, 32'hFFFFFFFF, "CMP_CTRL_0");
  endtask

  // After a reset the first record is the lock, with the hunt's slips, and block records follow in order:
  // class 1 with 3 errors, and one class change from 0 to 1 on the fourth block
  int hunt_slips;

  task automatic check_relock_records();
    int changes;
    if (taken.size() < 10) begin
      fail($sformatf("only %0d records after the partition reset", taken.size()));
      return;
    end
    if (taken[0][19:12] != 8'h01)
      fail($sformatf("first record after the partition reset is %016h, not a lock", taken[0]));
    else if (taken[0][11:0] != 12'(slips_seen - hunt_slips))
      fail($sformatf("lock record %016h after the partition reset, %0d slips requested", taken[0],
                     slips_seen - hunt_slips));
    changes = 0;
    for (int i = 1; i < taken.size(); i++) begin
      if (taken[i][19:12] == 8'h03 && taken[i][11:0] == 12'h001)
        changes++;
      else if (taken[i][19:12] != 8'h06 || taken[i][11:0] != {DATA_HEADER, 8'h13})
        fail($sformatf("record %016h after the lock, expected block records of class 1 with 3 errors", taken[i]));
      if (taken[i][63:24] < taken[i - 1][63:24])
        fail($sformatf("record %016h stamped before the one ahead of it", taken[i]));
    end
    if (changes != 1)
      fail($sformatf("%0d class change records after the partition reset", changes));
  endtask

  // Settings of one row keep their values through writes of the other words in the row
  task automatic run_registers_row();
    logic [11:0] words [7] = '{12'h001, 12'h003, 12'h004, 12'h005, 12'h006, 12'h007, 12'h008};
    logic [31:0] masks [7] = '{32'h7, 32'h0FFFFFFF, 32'hFF, 32'h007FFFFF, 32'h007FFFFF, 32'h1FF, 32'hFFF};
    logic [31:0] values [7];
    for (int round = 0; round < 4; round++) begin
      foreach (words[i]) begin
        values[i] = $urandom & masks[i];
        if (round[0])
          values[i] = values[i] | (masks[i] & 32'h80808080);
        reg_write(words[i], values[i]);
      end
      foreach (words[i])
        expect_reg(words[i], values[i], 32'hFFFFFFFF, $sformatf("word %03h after writes of its row", words[i]));
    end
  endtask

  // Key of one data block from the LFSR: the output is state bit 0, and the XOR of the tapped bits enters at bit 22
  function automatic logic [127:0] lfsr_key(input logic [22:0] state, input logic [22:0] taps,
                                            output logic [22:0] state_after);
    logic [127:0] key;
    for (int i = 0; i < 128; i++) begin
      key[i] = state[0];
      state = {^(state & taps), state[22:1]};
    end
    state_after = state;
    return key;
  endfunction

  localparam logic [22:0] SEED = 23'h7FFFFF;
  localparam logic [22:0] TAPS_DEFAULT = 23'h210125;
  // x^23 + x^18 + 1
  localparam logic [22:0] TAPS_OTHER = 23'h040001;

  // Name the taps that a key follows: its first 23 bits are the LFSR state it started from
  function automatic string key_taps(logic [127:0] key);
    logic [22:0] state_after;
    if (key == lfsr_key(key[22:0], TAPS_OTHER, state_after))
      return "key of the other taps";
    if (key == lfsr_key(key[22:0], TAPS_DEFAULT, state_after))
      return "key of the default taps out of step";
    return "key of neither taps";
  endfunction

  localparam int OLD_TAPS_BLOCKS = 54;
  localparam int NEW_TAPS_BLOCKS = 24;

  // SCR_POLY written in lock: the running key keeps the old taps until the next seed load, and the new
  // taps start from that load. Every payload is read back from the ring.
  task automatic run_scr_poly();
    logic [127:0] expected [$];
    logic [127:0] sent [$];
    int kind [$];
    string kind_names [3] = '{"control", "old taps", "new taps"};
    int checked [3];
    int wrong [3];
    logic [22:0] state;
    logic [127:0] key;
    logic [127:0] payload;
    logic [127:0] ring [$];
    logic [31:0] data;
    int ring_ptr;
    int entries;
    int first;
    int write_cycle;
    int sent_at_write;
    watchdog_cycles = 100000;
    power_on();
    reg_write(12'h004, HEADERS_DATA_ONLY);
    reg_write(12'h003, LOCK_FAST);
    expect_reg(12'h005, 32'(TAPS_DEFAULT), 32'hFFFFFFFF, "SCR_POLY");
    expect_reg(12'h006, 32'(SEED), 32'hFFFFFFFF, "SCR_SEED");
    expect_reg(12'h007, 32'h1FF, 32'hFFFFFFFF, "SCR_CTRL");
    next_header = DATA_HEADER;
    next_payload = '0;
    wait_lock(20000);
    progress("locked with the default taps");

    // tell control headers apart from here on
    reg_write(12'h004, 32'hC3);
    repeat (40) @(negedge core_clk);

    // Queue the line: a reset code, data blocks under the default taps, a reset code, data blocks under the
    // other taps, then control blocks that leave the key alone
    for (int i = 0; i < OLD_TAPS_BLOCKS + NEW_TAPS_BLOCKS + 2; i++) begin
      if (i == 0 || i == OLD_TAPS_BLOCKS + 1) begin
        payload = {$urandom, $urandom, $urandom, 24'($urandom), 8'hFF};
        line_blocks.push_back({payload, CONTROL_HEADER});
        sent.push_back(payload);
        expected.push_back(payload);
        kind.push_back(0);
        state = SEED;
      end else begin
        payload = {32'(i), $urandom, $urandom, $urandom};
        key = lfsr_key(state, (i <= OLD_TAPS_BLOCKS) ? TAPS_DEFAULT : TAPS_OTHER, state);
        line_blocks.push_back({payload ^ key, DATA_HEADER});
        sent.push_back(payload ^ key);
        expected.push_back(payload);
        kind.push_back((i <= OLD_TAPS_BLOCKS) ? 1 : 2);
      end
    end
    next_header = CONTROL_HEADER;
    next_payload = '0;

    // Write the other taps once 15 data blocks of the default taps are on the line
    while (line_blocks_sent < 16)
      @(negedge core_clk);
    repeat (20) @(negedge core_clk);
    sent_at_write = line_blocks_sent;
    write_cycle = cyc;
    reg_write(12'h005, 32'(TAPS_OTHER));
    progress($sformatf("SCR_POLY written with %06h, %0d queued blocks on the line", TAPS_OTHER, sent_at_write));

    // Check that the second reset code comes well after the 35 cycles that the key tables take
    while (line_blocks_sent < OLD_TAPS_BLOCKS + 2)
      @(negedge core_clk);
    if (cyc - write_cycle < 100)
      fail($sformatf("bench: second reset code sent %0d cycles after the taps write", cyc - write_cycle));
    progress($sformatf("second reset code sent %0d cycles after the taps write", cyc - write_cycle));
    while (line_blocks.size() > 0)
      @(negedge core_clk);
    repeat (60) @(negedge core_clk);
    freeze = 1'b1;
    repeat (4) @(negedge core_clk);

    // Read the ring oldest entry first
    read_reg(12'h00B, data);
    ring_ptr = data[7:0];
    entries = data[8] ? 256 : ring_ptr;
    progress($sformatf("ring frozen with RING_PTR %03h, reading %0d entries", data[8:0], entries));
    for (int n = 0; n < entries; n++) begin
      int entry;
      entry = data[8] ? (ring_ptr + n) % 256 : n;
      for (int w = 0; w < 4; w++) begin
        logic [31:0] word;
        read_reg(12'h800 + 12'(4 * entry + w), word);
        payload[32 * w +: 32] = word;
      end
      ring.push_back(payload);
    end

    // Compare every queued block from the first reset code on
    first = -1;
    foreach (ring[n])
      if (first < 0 && ring[n] == expected[0])
        first = n;
    checked = '{0, 0, 0};
    wrong = '{0, 0, 0};
    if (first < 0)
      fail("first reset-code block not found in the ring");
    else
      foreach (expected[i]) begin
        if (first + i >= ring.size()) begin
          fail($sformatf("ring ends before queued block %0d", i));
          break;
        end
        checked[kind[i]]++;
        if (ring[first + i] !== expected[i]) begin
          wrong[kind[i]]++;
          fail($sformatf("block %0d (%s): ring %032h, expected %032h, %s", i, kind_names[kind[i]],
                         ring[first + i], expected[i], key_taps(ring[first + i] ^ sent[i])));
        end
      end
    for (int k = 0; k < 3; k++)
      progress($sformatf("%s: %0d blocks checked, %0d wrong", kind_names[k], checked[k], wrong[k]));
    if (checked[0] != 2 || checked[1] != OLD_TAPS_BLOCKS || checked[2] != NEW_TAPS_BLOCKS)
      fail("not every queued block was checked");
    freeze = 1'b0;
  endtask

  // Seed load while the key tables are rebuilt

  // x^23 + x^21 + x^20 + x^18 + x^16 + x^15 + x^14 + x^10 + x^9 + x^8 + x^3 + x + 1
  localparam logic [22:0] TAPS_RELOAD = 23'h35C70B;
  localparam logic [22:0] SEED_RELOAD = 23'h2B1D4E;
  localparam int RELOAD_OLD_BLOCKS = 8;
  localparam int RELOAD_NEW_BLOCKS = 12;
  localparam int RELOAD_SETTLE = 38;
  localparam int RELOAD_RING_ENTRIES = 40;

  int last_block_hits [$];
  int reset_code_hits [$];

  always @(negedge core_clk)
    if (judging) begin
      if (hit[0] === 1'b1)
        last_block_hits.push_back(cyc);
      if (hit[1] === 1'b1)
        reset_code_hits.push_back(cyc);
    end

  // Edges from the next one to the capture of a line bit. Call it a quarter cycle after a falling edge, so
  // that the PHY has driven its word: the bits of that word give 0.
  function automatic int capture_offset(longint bit_index);
    longint ahead;
    ahead = bit_index - line_popped;
    if (ahead >= 0)
      return int'(ahead / 20) + 1;
    return 1 - int'((19 - ahead) / 20);
  endfunction

  // Step of the sequence of these taps from the seed at which a key starts, in 32-step chunks, or -1
  function automatic int key_chunk(logic [127:0] key, logic [22:0] taps);
    logic [22:0] state;
    logic [22:0] state_after;
    state = SEED_RELOAD;
    for (int n = 0; n < 256; n++) begin
      if (lfsr_key(state, taps, state_after) == key)
        return n;
      for (int i = 0; i < 32; i++)
        state = {^(state & taps), state[22:1]};
    end
    return -1;
  endfunction

  // Name a key by its block in the sequence, or by its step where it falls between blocks
  function automatic string key_name(logic [127:0] key);
    int chunk;
    chunk = key_chunk(key, TAPS_RELOAD);
    if (chunk >= 0 && chunk % 4 == 0)
      return $sformatf("key %0d of the new taps", chunk / 4);
    if (chunk >= 0)
      return $sformatf("the new taps' key from step %0d, between blocks", 32 * chunk);
    chunk = key_chunk(key, TAPS_DEFAULT);
    if (chunk >= 0 && chunk % 4 == 0)
      return $sformatf("key %0d of the default taps", chunk / 4);
    if (chunk >= 0)
      return $sformatf("the default taps' key from step %0d, between blocks", 32 * chunk);
    return "no key from the seed";
  endfunction

  // SCR_POLY written in lock and a reset code 3 to 26 cycles later, inside the table build. Blocks in the
  // build may take any key but use up 128 bits each, so blocks from 38 cycles after the write on follow
  // the new taps from the seed in their own places. The comparator hits confirm the bench's capture edges.
  task automatic run_scr_poly_reload();
    int offsets [6] = '{3, 7, 12, 17, 22, 26};
    logic [127:0] sent [$];
    logic [127:0] expected [$];
    int kind [$];
    int capture [$];
    logic [127:0] ring [$];
    logic [22:0] state;
    logic [127:0] key;
    logic [127:0] payload;
    logic [31:0] data;
    longint start_bit;
    int base;
    int control;
    int write_edge;
    int ring_ptr;
    int entries;
    int first;
    int judged;
    int wrong;
    int free_blocks;
    int wrong_total;
    watchdog_cycles = 30000;
    power_on();
    reg_write(12'h004, HEADERS_DATA_ONLY);
    reg_write(12'h003, LOCK_FAST);
    next_header = DATA_HEADER;
    next_payload = '0;
    wait_lock(20000);
    progress("locked with the default taps");

    // Turn records off, tell control headers apart, load another seed, and compare whole payloads
    reg_write(12'h001, 32'h0);
    reg_write(12'h004, 32'hC3);
    reg_write(12'h006, 32'(SEED_RELOAD));
    next_header = CONTROL_HEADER;
    for (int c = 0; c < 2; c++) begin
      for (int w = 0; w < 4; w++)
        reg_write(12'h044 + 12'(16 * c + w), 32'hFFFFFFFF);
      reg_write(12'h048 + 12'(16 * c), 32'h1);
    end

    wrong_total = 0;
    foreach (offsets[r]) begin
      // Put the default taps back, for the round's first reset code to install
      reg_write(12'h005, 32'(TAPS_DEFAULT));

      // Build the line: a reset code, data blocks under the default taps, the reset code that the write
      // meets, and data blocks under the new taps from the seed
      sent.delete();
      expected.delete();
      kind.delete();
      for (int i = 0; i < RELOAD_OLD_BLOCKS + RELOAD_NEW_BLOCKS + 2; i++) begin
        if (i == 0 || i == RELOAD_OLD_BLOCKS + 1) begin
          payload = {$urandom, $urandom, $urandom, 24'($urandom), 8'hFF};
          sent.push_back(payload);
          expected.push_back(payload);
          kind.push_back(0);
          state = SEED_RELOAD;
        end else begin
          payload = {$urandom, $urandom, $urandom, $urandom};
          key = lfsr_key(state, (i <= RELOAD_OLD_BLOCKS) ? TAPS_DEFAULT : TAPS_RELOAD, state);
          sent.push_back(payload ^ key);
          expected.push_back(payload);
          kind.push_back((i <= RELOAD_OLD_BLOCKS) ? 1 : 2);
        end
      end
      control = RELOAD_OLD_BLOCKS + 1;

      // Aim comparator 1 at the reset code and comparator 0 at the last data block
      for (int w = 0; w < 4; w++) begin
        reg_write(12'h040 + 12'(w), expected[$][32 * w +: 32]);
        reg_write(12'h050 + 12'(w), sent[control][32 * w +: 32]);
      end
      repeat (RELOAD_SETTLE) @(negedge core_clk);
      last_block_hits.delete();
      reset_code_hits.delete();

      base = line_blocks_sent;
      foreach (sent[i])
        line_blocks.push_back({sent[i], (kind[i] == 0) ? CONTROL_HEADER : DATA_HEADER});

      // Write the new taps when the reset code is the offset's number of edges away
      while (line_blocks_sent <= base)
        @(negedge core_clk);
      start_bit = line_block_bits[base];
      do begin
        @(negedge core_clk);
        #(period_ns / 4.0);
      end while (capture_offset(start_bit + 132 * (control + 1) - 1) > offsets[r]);
      if (capture_offset(start_bit + 132 * (control + 1) - 1) != offsets[r])
        fail($sformatf("bench: reset code %0d edges from the write, not %0d",
                       capture_offset(start_bit + 132 * (control + 1) - 1), offsets[r]));
      write_edge = cyc + 1;
      capture.delete();
      foreach (sent[i])
        capture.push_back(write_edge + capture_offset(start_bit + 132 * (i + 1) - 1));
      reg_write(12'h005, 32'(TAPS_RELOAD));
      progress($sformatf("round %0d: SCR_POLY written with %06h at edge %0d, reset code captured at +%0d",
                         r, TAPS_RELOAD, write_edge, capture[control] - write_edge));

      // Freeze the ring once the last block is in
      while (cyc < capture[$] + 30)
        @(negedge core_clk);
      freeze = 1'b1;
      repeat (4) @(negedge core_clk);

      // Check the hits against the capture edges
      if (reset_code_hits.size() != 1 || reset_code_hits[0] != capture[control] + 5)
        fail($sformatf("round %0d: comparator 1 hit %0d times, expected once at edge %0d for the reset code",
                       r, reset_code_hits.size(), capture[control] + 5));
      if (last_block_hits.size() != 1 || last_block_hits[0] != capture[$] + 5)
        fail($sformatf("round %0d: comparator 0 hit %0d times, expected once at edge %0d for the last data block",
                       r, last_block_hits.size(), capture[$] + 5));

      // Read the newest ring entries, oldest first
      read_reg(12'h00B, data);
      ring_ptr = data[7:0];
      entries = (data[8] || ring_ptr >= RELOAD_RING_ENTRIES) ? RELOAD_RING_ENTRIES : ring_ptr;
      ring.delete();
      for (int n = 0; n < entries; n++) begin
        int entry;
        entry = (ring_ptr + 256 - entries + n) % 256;
        for (int w = 0; w < 4; w++) begin
          logic [31:0] word;
          read_reg(12'h800 + 12'(4 * entry + w), word);
          payload[32 * w +: 32] = word;
        end
        ring.push_back(payload);
      end
      freeze = 1'b0;

      // Judge the old taps before the write and the new taps from 38 edges after it
      first = -1;
      foreach (ring[n])
        if (first < 0 && ring[n] == expected[0])
          first = n;
      if (first < 0 || first + sent.size() > ring.size()) begin
        fail($sformatf("round %0d: the queued blocks are not in the last %0d ring entries", r, entries));
        continue;
      end
      judged = 0;
      wrong = 0;
      free_blocks = 0;
      foreach (sent[i]) begin
        if ((kind[i] == 1 && capture[i] >= write_edge) || (kind[i] == 2 && capture[i] < write_edge + RELOAD_SETTLE)) begin
          free_blocks++;
          continue;
        end
        judged++;
        if (ring[first + i] !== expected[i]) begin
          wrong++;
          if (kind[i] == 0)
            fail($sformatf("round %0d: reset code block %0d reads %032h, expected %032h", r, i,
                           ring[first + i], expected[i]));
          else
            fail($sformatf("round %0d: block %0d captured at +%0d took %s, expected %s", r, i,
                           capture[i] - write_edge, key_name(ring[first + i] ^ sent[i]),
                           key_name(expected[i] ^ sent[i])));
        end
      end
      wrong_total += wrong;
      progress($sformatf("round %0d: reset code at +%0d, %0d blocks judged, %0d wrong, %0d free inside the build",
                         r, offsets[r], judged, wrong, free_blocks));
    end
    progress($sformatf("%0d rounds, %0d blocks wrong", $size(offsets), wrong_total));
  endtask

  // Trace FIFO rate: a backlog built behind a low rec_ready drains at one record per cycle while blocks
  // keep arriving

  // A record counts as held from this many cycles after its stamp. LANE_IDLE_LAG (16) bounds its way from
  // capture to the FIFO, and the rest covers where the count's zero falls after ts_start.
  localparam int HELD_AGE = 24;

  bit rate_logging;
  int rate_zero_cycle;
  logic [63:0] rate_records [$];
  int rate_cycle [$];
  bit rate_ready [$];
  bit rate_valid [$];
  int rate_next [$];
  int rate_taken_cycle [$];

  always @(negedge core_clk)
    if (rate_logging) begin
      // sample once the bench has driven rec_ready for the cycle
      #(period_ns / 4.0);
      rate_cycle.push_back(cyc);
      rate_ready.push_back(rec_ready);
      rate_valid.push_back(rec_valid === 1'b1);
      rate_next.push_back(rate_records.size());
      if (rec_valid === 1'b1 && rec_ready) begin
        rate_records.push_back(rec_data);
        rate_taken_cycle.push_back(cyc);
      end
    end

  function automatic bit rate_held(int n);
    int k;
    k = rate_next[n];
    if (rate_valid[n] && rate_ready[n])
      return 1'b1;
    return k < rate_records.size() &&
           longint'(rate_records[k][63:24]) + rate_zero_cycle + HELD_AGE <= rate_cycle[n];
  endfunction

  task automatic run_fifo_rate();
    int stalls [3] = '{1600, 2400, 3000};
    int rises [$];
    int held [3];
    int gaps [3];
    int backlog [3];
    int round;
    int blocks;
    int changes;
    longint stamp;
    longint last_stamp;
    longint last_block;
    longint delay;
    longint delay_min;
    longint delay_max;
    watchdog_cycles = 100000;
    power_on();
    reg_write(12'h004, HEADERS_DATA_ONLY);
    reg_write(12'h003, LOCK_FAST);
    reg_write(12'h007, 32'h000000FF);
    reg_write(12'h001, 32'h5);

    // Restart the timestamp count at a known cycle
    ts_start = 1'b1;
    repeat (20) @(negedge core_clk);
    ts_start = 1'b0;
    rate_zero_cycle = cyc;
    rate_logging = 1'b1;
    next_header = DATA_HEADER;
    next_payload = '0;
    wait_lock(20000);
    progress("locked, block records on");
    repeat (200) @(negedge core_clk);

    // Stall the sink, then drain with blocks still arriving
    foreach (stalls[r]) begin
      progress($sformatf("rec_ready low for %0d cycles", stalls[r]));
      rec_ready = 1'b0;
      repeat (stalls[r]) @(negedge core_clk);
      rises.push_back(cyc);
      rec_ready = 1'b1;
      repeat (1200) @(negedge core_clk);
    end
    rate_logging = 1'b0;
    repeat (2) @(negedge core_clk);
    expect_reg(12'h00A, 32'h0, 32'hFFFFFFFF, "DROPS");

    // Check every record: the lock, one class change, and a block record for every block in order
    blocks = 0;
    changes = 0;
    last_stamp = 0;
    last_block = -1;
    delay_min = longint'(1) << 40;
    delay_max = 0;
    if (rate_records.size() == 0 || rate_records[0][19:12] != 8'h01)
      fail("first record is not the lock");
    foreach (rate_records[i]) begin
      stamp = rate_records[i][63:24];
      if (rate_records[i][23:20] != 4'(lane_id))
        fail($sformatf("record %016h from source %0d", rate_records[i], rate_records[i][23:20]));
      if (stamp < last_stamp)
        fail($sformatf("record %0d (%016h) stamped before the one ahead of it", i, rate_records[i]));
      last_stamp = stamp;
      delay = rate_taken_cycle[i] - rate_zero_cycle - stamp;
      delay_min = (delay < delay_min) ? delay : delay_min;
      delay_max = (delay > delay_max) ? delay : delay_max;
      if (i == 0)
        continue;
      if (rate_records[i][19:12] == 8'h03 && rate_records[i][11:0] == 12'h001)
        changes++;
      else if (rate_records[i][19:12] == 8'h06 && rate_records[i][11:0] == 12'h310) begin
        if (last_block >= 0 && stamp - last_block != 6 && stamp - last_block != 7)
          fail($sformatf("block record %0d stamped %0d cycles after the one before", i, stamp - last_block));
        last_block = stamp;
        blocks++;
      end else
        fail($sformatf("record %0d is %016h, expected block records of class 1 with no errors", i,
                       rate_records[i]));
    end
    if (changes != 1)
      fail($sformatf("%0d class change records", changes));
    if (last_block + rate_zero_cycle + 40 < rate_cycle[$])
      fail($sformatf("last block record stamped %0d, the run ended at count %0d", last_block,
                     rate_cycle[$] - rate_zero_cycle));
    progress($sformatf("%0d records taken, %0d block records in order, taken %0d to %0d cycles after their stamps",
                       rate_records.size(), blocks, delay_min, delay_max));

    // Count the cycles with a record held and rec_ready high, and those of them without a record out
    held = '{0, 0, 0};
    gaps = '{0, 0, 0};
    round = -1;
    foreach (rate_cycle[n]) begin
      while (round < 2 && rate_cycle[n] >= rises[round + 1]) begin
        round++;
        backlog[round] = 0;
        for (int k = rate_next[n]; k < rate_records.size(); k++)
          if (longint'(rate_records[k][63:24]) + rate_zero_cycle + HELD_AGE <= rate_cycle[n])
            backlog[round]++;
      end
      if (round < 0 || !rate_ready[n] || !rate_held(n))
        continue;
      held[round]++;
      if (!rate_valid[n]) begin
        gaps[round]++;
        fail($sformatf("cycle %0d: rec_valid low with record %0d (stamp %0d) held and rec_ready high",
                       rate_cycle[n], rate_next[n], rate_records[rate_next[n]][63:24]));
      end
    end
    for (int r = 0; r < 3; r++)
      progress($sformatf("stall %0d: %0d records held at the rise, %0d cycles with a record held, %0d gaps",
                         r, backlog[r], held[r], gaps[r]));
    progress($sformatf("%0d cycles with a record held and rec_ready high, %0d of them without a record out",
                       held.sum(), gaps.sum()));
    if (blocks < 1000 || held.sum() < 1000)
      fail("too few records or held cycles to judge the rate");
  endtask

  initial begin
    cyc = 0;
    failures = 0;
    judging = 1'b0;
    phy_on = 1'b0;
    line_read = 0;
    line_count = 0;
    line_blocks_sent = 0;
    line_pushed = 0;
    line_popped = 0;
    rate_logging = 1'b0;
    slips_seen = 0;
    next_header = DATA_HEADER;
    next_payload = '0;
    counted_payload = 'x;
    counted_blocks = 0;
    rst_n = 1'b0;
    rec_ready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    freeze = 1'b0;
    ts_start = 1'b0;
    lane_id = 3'd5;
    scan_en = 1'b0;
    scan_in = '0;
    phy_data = '0;
    phy_valid = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "counters";
    progress($sformatf("run %s", test_name));
    case (test_name)
      "counters": begin
        run_counters();
        run_registers_row();
      end
      "reset": run_reset();
      "scr_poly": run_scr_poly();
      "scr_poly_reload": run_scr_poly_reload();
      "fifo_rate": run_fifo_rate();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

  // Watchdog
  initial begin
    wait (cyc >= watchdog_cycles);
    fail($sformatf("watchdog: the run passed %0d cycles", watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
