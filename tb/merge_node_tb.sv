// Merge node unit testbench

`timescale 1ns/1ps

module merge_node_tb;

  localparam int INPUTS = 4;
  localparam int CHAIN_INPUT = 0;
  localparam int DEPTH = 4096;
  localparam int LOG_DEPTH = 65536;
  localparam int RETIRE_WINDOW = 3;
  localparam int STALE_MAX = 4;
  localparam logic [39:0] STEP = 40'h20_0000_0000;
  localparam logic [39:0] HALF_RANGE = 40'h80_0000_0000;

  // Node under test: the column 3 node by default, the west node with +west
  logic west;
  int   inputs;
  int   cases_expected;

  // Inputs by role: early goes first in the tie order, held is the one made busy,
  // late follows it and last is the trigger unit (the correlator at the west node)
  int early_input;
  int held_input;
  int late_input;
  int last_input;

  function automatic int lag(input int index);
    if (west) begin
      lag = (index == 2) ? 2 : 39;
    end else begin
      case (index)
        0: lag = 51;
        3: lag = 8;
        default: lag = 17;
      endcase
    end
  endfunction

  function automatic logic is_chain(input int index);
    is_chain = !west && index == CHAIN_INPUT;
  endfunction

  logic                    clk = 1'b0;
  logic                    reset;
  logic [INPUTS-1:0]       in_valid;
  logic [INPUTS-1:0][63:0] in_data;
  logic [INPUTS-1:0]       in_idle;
  logic [INPUTS-1:0]       in_ready;
  logic [39:0]             count_early;
  logic [12:0]             since_early;
  logic [39:0]             in_bound;
  logic                    in_bound_live;
  logic                    out_valid;
  logic [63:0]             out_data;
  logic                    out_idle;
  logic                    out_ready;
  logic [39:0]             out_bound;
  logic                    out_bound_live;

  always #5 clk = ~clk;

  // Column 3 node
  logic [INPUTS-1:0] column_ready;
  logic              column_valid;
  logic [63:0]       column_data;
  logic              column_idle;
  logic [39:0]       column_bound;
  logic              column_bound_live;

  merge_node #(
    .INPUTS    (4),
    .GROUPS    (3),
    .GROUP_OF  (8'b10_01_01_00),
    .GROUP_LAG ({13'd8, 13'd17, 13'd51}),
    .CHAIN     (1'b1)
  ) column (
    .clk            (clk),
    .reset          (reset),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_idle        (in_idle),
    .in_ready       (column_ready),
    .count_early    (count_early),
    .since_early    (since_early),
    .in_bound       (in_bound),
    .in_bound_live  (in_bound_live),
    .out_valid      (column_valid),
    .out_data       (column_data),
    .out_idle       (column_idle),
    .out_ready      (out_ready),
    .out_bound      (column_bound),
    .out_bound_live (column_bound_live)
  );

  // West node
  logic [2:0]  west_ready;
  logic        west_valid;
  logic [63:0] west_data;
  logic        west_idle;
  logic [39:0] west_bound;
  logic        west_bound_live;

  merge_node #(
    .INPUTS    (3),
    .GROUPS    (2),
    .GROUP_OF  (6'b01_00_00),
    .GROUP_LAG ({13'd2, 13'd39}),
    .CHAIN     (1'b0)
  ) west_node (
    .clk            (clk),
    .reset          (reset),
    .in_valid       (in_valid[2:0]),
    .in_data        (in_data[2:0]),
    .in_idle        (in_idle[2:0]),
    .in_ready       (west_ready),
    .count_early    (count_early),
    .since_early    (since_early),
    .in_bound       (40'd0),
    .in_bound_live  (1'b0),
    .out_valid      (west_valid),
    .out_data       (west_data),
    .out_idle       (west_idle),
    .out_ready      (out_ready),
    .out_bound      (west_bound),
    .out_bound_live (west_bound_live)
  );

  // Select the node under test
  assign in_ready = west ? {1'b0, west_ready} : column_ready;
  assign out_valid = west ? west_valid : column_valid;
  assign out_data = west ? west_data : column_data;
  assign out_idle = west ? west_idle : column_idle;
  assign out_bound = west ? west_bound : column_bound;
  assign out_bound_live = west ? west_bound_live : column_bound_live;

  // Stamp order

  function automatic logic precedes(input logic [39:0] stamp, input logic [39:0] other);
    logic [39:0] difference;
    difference = stamp - other;
    precedes = difference[39];
  endfunction

  function automatic logic goes_first(input logic [39:0] stamp, input int index,
                                      input logic [39:0] other, input int other_index);
    goes_first = precedes(stamp, other) || (stamp == other && index < other_index);
  endfunction

  function automatic logic [39:0] later_of(input logic [39:0] stamp, input logic [39:0] other);
    later_of = precedes(stamp, other) ? other : stamp;
  endfunction

  function automatic logic [39:0] stamp_of(input logic [63:0] word);
    stamp_of = word[63:24];
  endfunction

  function automatic int input_of(input logic [63:0] word);
    input_of = int'(word[23:20]);
  endfunction

  function automatic int number_of(input logic [63:0] word);
    number_of = int'(word[19:0]) % LOG_DEPTH;
  endfunction

  // Case bookkeeping

  int case_number;
  int case_errors;
  int case_first;
  int cases_passed;
  int cases_failed;
  int cycle;

  task automatic fail(input string message);
    case_errors++;
    if (case_errors <= 20) begin
      $display("  ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Print a missed step even after the cycle checks have hit their limit
  task automatic miss(input string message);
    case_errors++;
    $display("  ERROR cycle %0d: %s", cycle, message);
  endtask

  // Node model and cycle checker

  logic [63:0] queue_data [0:INPUTS*DEPTH-1];
  int          queue_head [0:INPUTS-1];
  int          queue_tail [0:INPUTS-1];
  logic [39:0] horizon [0:INPUTS-1];
  int          horizon_steps [0:INPUTS-1];
  int          retire_wait [0:INPUTS-1];
  logic        chain_live;
  logic [63:0] out_log [0:LOG_DEPTH-1];
  int          out_total;
  logic [INPUTS-1:0] taken;
  logic [INPUTS-1:0] strict_ok;
  logic [INPUTS-1:0] loose_ok;
  logic        must_load;
  logic [63:0] eligible_word;
  logic        could_load;
  logic        out_valid_last;
  logic        out_taken_last;
  logic [63:0] out_data_last;
  logic        bit37_last;
  int          held_by_horizon;
  int          ties_at_horizon;
  int          sink_stalls;
  int          link_stalls;

  // Bound model: the output register's stamp of the cycle before while it holds a
  // record, else the least input candidate of two cycles before, and the live flag
  // of two cycles before, strict while a retirement may still be a cycle away
  logic [39:0] bound_expected;
  logic        bound_strict;
  logic        bound_loose;
  logic        bound_known;
  logic [39:0] bound_stage;
  logic        bound_stage_strict;
  logic        bound_stage_loose;
  logic        bound_stage_known;
  int          bound_stage_source;
  int          bound_wait;
  int          bound_checks;
  int          bound_by_output;
  int          bound_by_head;
  int          bound_by_horizon;
  int          bound_dead;

  // Latest live bound, checked against every later record of legal traffic
  logic [39:0] safety_latest;
  logic        safety_valid;
  int          safety_wait;
  logic        delivered_valid;
  logic [63:0] delivered_word;
  logic        legal [0:LOG_DEPTH-1];
  int          safety_checks;
  int          safety_skipped;

  initial begin
    out_total = 0;
    cycle = 0;
    for (int i = 0; i < INPUTS; i++) begin
      queue_head[i] = 0;
      queue_tail[i] = 0;
    end
  end

  always @(posedge clk) begin
    logic        loaded;
    logic        changed;
    logic        renew;
    logic        live;
    logic        maybe;
    logic        allowed;
    logic [39:0] stamp;
    logic [39:0] candidate;
    logic [39:0] held_expected;
    logic        held_strict;
    logic        held_loose;
    logic        held_known;
    int          source;
    int          index;

    cycle++;
    if (reset) begin
      for (int i = 0; i < INPUTS; i++) begin
        queue_head[i] = queue_tail[i];
        horizon[i] = '0;
        horizon_steps[i] = 0;
        retire_wait[i] = 0;
      end
      chain_live = 1'b0;
      taken = '0;
      strict_ok = '0;
      loose_ok = '0;
      must_load = 1'b0;
      could_load = 1'b0;
      out_valid_last = 1'b0;
      out_taken_last = 1'b0;
      bit37_last = count_early[37];
      bound_known = 1'b0;
      bound_stage_known = 1'b0;
      bound_wait = 3;
      safety_valid = 1'b0;
      delivered_valid = 1'b0;
    end else begin

      // Check what the output register took at the last edge
      loaded = out_valid && (!out_valid_last || out_taken_last);
      if (out_valid && !loaded && out_data !== out_data_last) begin
        fail($sformatf("output record changed from %h to %h while held", out_data_last, out_data));
      end
      if (out_idle && out_valid) begin
        fail("out_idle is set with a record in the output register");
      end
      if (loaded) begin
        index = input_of(out_data);
        if (index >= inputs || queue_head[index] == queue_tail[index]) begin
          fail($sformatf("record %h left but was never delivered", out_data));
        end else if (out_data !== queue_data[index * DEPTH + queue_head[index] % DEPTH]) begin
          fail($sformatf("record %h left ahead of the head %h of input %0d", out_data,
                         queue_data[index * DEPTH + queue_head[index] % DEPTH], index));
        end else begin
          if (!loose_ok[index] || !could_load) begin
            fail($sformatf("record %h of input %0d (stamp %h) left while not eligible", out_data,
                           index, stamp_of(out_data)));
          end
          queue_head[index]++;
          out_log[out_total % LOG_DEPTH] = out_data;
          out_total++;
        end
      end else if (must_load) begin
        fail($sformatf("head %h of input %0d was eligible but not selected", eligible_word,
                       input_of(eligible_word)));
      end

      // Check the bound registered at the last edge
      if (bound_wait > 0) begin
        bound_wait--;
      end else if (bound_known) begin
        bound_checks++;
        if (out_bound !== bound_expected) begin
          fail($sformatf("out_bound is %h, the least candidate was %h", out_bound, bound_expected));
        end
        if (bound_strict && !out_bound_live) begin
          fail("out_bound_live is low while every empty input's horizon is live");
        end
        if (!bound_loose && out_bound_live) begin
          fail("out_bound_live is high while an empty input's horizon is not live");
        end
      end

      // Check the record delivered at the last edge against every live bound so far
      if (safety_wait > 0) begin
        safety_wait--;
        safety_valid = 1'b0;
      end else if (out_bound_live && bound_wait == 0) begin
        if (!safety_valid || precedes(safety_latest, out_bound)) begin
          safety_latest = out_bound;
        end
        safety_valid = 1'b1;
      end
      if (delivered_valid && safety_valid) begin
        if (!legal[number_of(delivered_word)]) begin
          safety_skipped++;
        end else begin
          safety_checks++;
          if (precedes(stamp_of(delivered_word), safety_latest)) begin
            fail($sformatf("record %h left after the live bound %h", delivered_word, safety_latest));
          end
        end
      end
      delivered_valid = out_valid && out_ready;
      delivered_word = out_data;

      // Find the heads that may leave in this cycle
      for (int i = 0; i < inputs; i++) begin
        strict_ok[i] = 1'b0;
        loose_ok[i] = 1'b0;
        if (queue_head[i] != queue_tail[i]) begin
          stamp = stamp_of(queue_data[i * DEPTH + queue_head[i] % DEPTH]);
          strict_ok[i] = 1'b1;
          loose_ok[i] = 1'b1;
          for (int j = 0; j < inputs; j++) begin
            if (j != i) begin
              if (queue_head[j] != queue_tail[j]) begin
                allowed = goes_first(stamp, i, stamp_of(queue_data[j * DEPTH + queue_head[j] % DEPTH]), j);
                strict_ok[i] &= allowed;
                loose_ok[i] &= allowed;
              end else begin
                allowed = goes_first(stamp, i, horizon[j], j);
                if (stamp == horizon[j]) begin
                  ties_at_horizon++;
                end
                if (!allowed) begin
                  held_by_horizon++;
                end
                if (is_chain(j)) begin
                  live = chain_live;
                  maybe = 1'b0;
                end else begin
                  live = horizon_steps[j] < 3;
                  maybe = horizon_steps[j] >= 3 && retire_wait[j] > 0;
                end
                strict_ok[i] &= allowed && live;
                loose_ok[i] &= allowed && (live || maybe);
              end
            end
          end
        end
      end
      for (int i = INPUTS - 1; i >= 0; i--) begin
        if (strict_ok[i]) begin
          eligible_word = queue_data[i * DEPTH + queue_head[i] % DEPTH];
        end
      end
      could_load = !out_valid || out_ready;
      if (out_valid && !out_ready) begin
        sink_stalls++;
      end
      if (|(in_valid & ~in_ready)) begin
        link_stalls++;
      end
      must_load = (|strict_ok) && could_load;
      out_valid_last = out_valid;
      out_taken_last = out_valid && out_ready;
      out_data_last = out_data;

      // Pass on the output register's stamp while it holds a record, else last
      // cycle's least, to the next edge's check
      held_expected = out_valid ? stamp_of(out_data) : bound_stage;
      held_strict = bound_stage_strict;
      held_loose = bound_stage_loose;
      held_known = bound_stage_known;
      if (bound_wait == 0 && held_known) begin
        case (out_valid ? 0 : bound_stage_source)
          0: bound_by_output++;
          1: bound_by_head++;
          default: bound_by_horizon++;
        endcase
        if (!held_loose) begin
          bound_dead++;
        end
      end

      // Take the least of this cycle's inputs for the bound two edges on
      bound_known = 1'b1;
      bound_strict = 1'b1;
      bound_loose = 1'b1;
      bound_expected = '0;
      source = 1;
      for (int i = 0; i < inputs; i++) begin
        if (queue_head[i] != queue_tail[i]) begin
          candidate = stamp_of(queue_data[i * DEPTH + queue_head[i] % DEPTH]);
        end else begin
          candidate = horizon[i];
          if (is_chain(i)) begin
            bound_strict &= chain_live;
            bound_loose &= chain_live;
          end else begin
            bound_strict &= horizon_steps[i] < 3;
            bound_loose &= horizon_steps[i] < 3 || retire_wait[i] > 0;
          end
        end
        if (i == 0 || precedes(candidate, bound_expected)) begin
          bound_expected = candidate;
          source = (queue_head[i] != queue_tail[i]) ? 1 : 2;
        end
      end
      bound_stage = bound_expected;
      bound_stage_source = source;
      bound_stage_strict = bound_strict;
      bound_stage_loose = bound_loose;
      bound_stage_known = bound_known;
      bound_expected = held_expected;
      bound_strict = held_strict;
      bound_loose = held_loose;
      bound_known = held_known;

      // Take this edge's records and horizons
      changed = count_early[37] != bit37_last;
      bit37_last = count_early[37];
      for (int i = 0; i < inputs; i++) begin
        taken[i] = in_valid[i] && in_ready[i];
        renew = 1'b1;
        if (int'(since_early) + 1 < lag(i)) begin
          horizon[i] = '0;
        end else if (is_chain(i)) begin
          horizon[i] = in_bound;
        end else if (in_idle[i]) begin
          horizon[i] = count_early + 40'd1 - 40'(lag(i));
        end else if (taken[i]) begin
          horizon[i] = stamp_of(in_data[i]);
        end else begin
          renew = 1'b0;
        end
        if (taken[i]) begin
          queue_data[i * DEPTH + queue_tail[i] % DEPTH] = in_data[i];
          queue_tail[i]++;
        end
        if (renew) begin
          horizon_steps[i] = 0;
          retire_wait[i] = 0;
        end else if (changed && horizon_steps[i] < 3) begin
          horizon_steps[i]++;
          if (horizon_steps[i] == 3) begin
            retire_wait[i] = RETIRE_WINDOW;
          end
        end else if (retire_wait[i] > 0) begin
          retire_wait[i]--;
        end
      end
      chain_live = in_bound_live;
    end
  end

  // Stimulus

  logic [63:0] send_data [0:INPUTS*DEPTH-1];
  int          send_read [0:INPUTS-1];
  int          send_write [0:INPUTS-1];
  logic [INPUTS-1:0] busy;
  int          record_number;
  logic        jump_pending;
  logic [39:0] jump_value;
  logic        start_pending;
  logic        random_mode;
  logic        random_sources;
  logic        random_bound;
  logic        heavy;
  int          seed;
  int          stall_left;
  logic [39:0] floor_stamp [0:INPUTS-1];
  logic [39:0] promise [0:INPUTS-1];
  logic [39:0] legal_floor [0:INPUTS-1];
  int          generated;
  int          illegal_sends;

  // Previous node's bound as seen by the chain input
  logic        bound_hold;
  logic        bound_off;
  logic        bound_good;
  int          stale_left;
  int          dead_left;
  int          stale_cycles;
  int          dead_cycles;

  // Queue a record, marked legal when it is not earlier than any horizon that its
  // input has shown, so that the bound must cover it
  task automatic send(input int index, input logic [39:0] stamp);
    logic [63:0] word;
    word = {stamp, 4'(index), 20'(record_number)};
    legal[number_of(word)] = !precedes(stamp, legal_floor[index]);
    if (legal[number_of(word)]) begin
      legal_floor[index] = stamp;
    end else begin
      illegal_sends++;
    end
    send_data[index * DEPTH + send_write[index] % DEPTH] = word;
    send_write[index]++;
    record_number++;
  endtask

  function automatic int chance(input int range);
    chance = $unsigned($random(seed)) % range;
  endfunction

  // Make a record no earlier than the input's last stamp and its last promise
  task automatic generate_record(input int index);
    logic [39:0] lowest;
    logic [39:0] stamp;
    lowest = later_of(floor_stamp[index], promise[index]);
    case (chance(3))
      0: stamp = lowest;
      1: stamp = lowest + 40'(chance(4));
      default: stamp = count_early - 40'(chance(lag(index) + 1));
    endcase
    if (precedes(stamp, lowest)) begin
      stamp = lowest;
    end
    floor_stamp[index] = stamp;
    send(index, stamp);
    generated++;
  endtask

  // Give the least stamp that the chain input can still deliver
  function automatic logic [39:0] chain_bound();
    chain_bound = promise[CHAIN_INPUT];
    if (in_valid[CHAIN_INPUT]) begin
      chain_bound = stamp_of(in_data[CHAIN_INPUT]);
    end else if (send_read[CHAIN_INPUT] != send_write[CHAIN_INPUT]) begin
      chain_bound = stamp_of(send_data[CHAIN_INPUT * DEPTH + send_read[CHAIN_INPUT] % DEPTH]);
    end
    if (precedes(promise[CHAIN_INPUT], chain_bound)) begin
      chain_bound = promise[CHAIN_INPUT];
    end
  endfunction

  function automatic logic [39:0] lagged_count(input int index);
    lagged_count = (int'(since_early) + 1 < lag(index)) ? 40'd0 : count_early + 40'd1 - 40'(lag(index));
  endfunction

  task automatic tick();
    logic stale;
    logic dead;

    @(negedge clk);

    // Advance the count as the top's copy does
    if (reset || start_pending) begin
      count_early = '0;
      since_early = '0;
      start_pending = 1'b0;
      safety_wait = 4;
      for (int i = 0; i < INPUTS; i++) begin
        legal_floor[i] = '0;
      end
    end else begin
      if (jump_pending) begin
        count_early = jump_value;
        jump_pending = 1'b0;
        safety_wait = 4;
      end else begin
        count_early = count_early + 40'd1;
      end
      if (since_early != '1) begin
        since_early = since_early + 13'd1;
      end
    end

    // Run the previous node's bound on whatever the chain input does
    if (!west) begin
      promise[CHAIN_INPUT] = lagged_count(CHAIN_INPUT);
    end

    // Drive the sender registers
    for (int i = 0; i < inputs; i++) begin
      if (reset) begin
        in_valid[i] = 1'b0;
        in_idle[i] = 1'b1;
      end else begin
        if (random_sources) begin
          if (busy[i] ? chance(150) == 0 : chance(60) == 0) begin
            busy[i] = !busy[i];
          end
          if (send_read[i] == send_write[i] && chance(heavy ? 6 : 40) == 0) begin
            generate_record(i);
          end
        end
        if (taken[i] || !in_valid[i]) begin
          if (send_read[i] != send_write[i]) begin
            in_valid[i] = 1'b1;
            in_data[i] = send_data[i * DEPTH + send_read[i] % DEPTH];
            send_read[i]++;
          end else begin
            in_valid[i] = 1'b0;
          end
        end
        in_idle[i] = !in_valid[i] && !busy[i];
        if (in_idle[i] && !is_chain(i)) begin
          promise[i] = lagged_count(i);
          legal_floor[i] = promise[i];
        end
      end
    end

    // Drive the chain bound: fresh, held a few cycles, or not live with a value
    // later than the chain's next record, which the node must then ignore
    stale = bound_hold;
    dead = bound_off;
    if (random_bound) begin
      if (dead_left > 0) begin
        dead_left--;
      end else if (chance(300) == 0) begin
        dead_left = chance(40);
      end
      if (stale_left > 0) begin
        stale_left--;
      end else if (chance(10) == 0) begin
        stale_left = chance(STALE_MAX);
      end
      stale |= stale_left > 0;
      dead |= dead_left > 0;
    end
    if (reset || west) begin
      in_bound = '0;
      in_bound_live = 1'b0;
      bound_good = 1'b0;
    end else if (dead) begin
      in_bound = chain_bound() + 40'd500 + 40'(chance(1000));
      in_bound_live = 1'b0;
      bound_good = 1'b0;
      dead_cycles++;
    end else begin
      if (stale && bound_good) begin
        stale_cycles++;
      end else begin
        in_bound = chain_bound();
      end
      in_bound_live = 1'b1;
      bound_good = 1'b1;
      if (int'(since_early) + 1 >= lag(CHAIN_INPUT)) begin
        legal_floor[CHAIN_INPUT] = later_of(legal_floor[CHAIN_INPUT], in_bound);
      end
    end

    // Drive the sink
    if (random_mode) begin
      if (stall_left > 0) begin
        stall_left--;
        out_ready = 1'b0;
      end else if (chance(100) == 0) begin
        stall_left = 1 + chance(30);
        out_ready = 1'b0;
      end else begin
        out_ready = chance(4) != 0;
      end
    end else begin
      out_ready = 1'b1;
    end
  endtask

  task automatic run(input int cycles);
    repeat (cycles) tick();
  endtask

  task automatic jump(input logic [39:0] value);
    jump_value = value;
    jump_pending = 1'b1;
    tick();
  endtask

  // Make an input busy and return the horizon that it showed when last idle
  task automatic go_busy(input int index, output logic [39:0] last_horizon);
    busy[index] = 1'b1;
    tick();
    last_horizon = count_early - 40'(lag(index));
  endtask

  function automatic logic settled();
    settled = !out_valid && !(|in_valid);
    for (int i = 0; i < INPUTS; i++) begin
      if (queue_head[i] != queue_tail[i] || send_read[i] != send_write[i]) begin
        settled = 1'b0;
      end
    end
  endfunction

  task automatic drain(input int limit);
    int waited;
    busy = '0;
    random_mode = 1'b0;
    random_sources = 1'b0;
    random_bound = 1'b0;
    bound_hold = 1'b0;
    bound_off = 1'b0;
    stale_left = 0;
    dead_left = 0;
    waited = 0;
    while (!settled() && waited < limit) begin
      tick();
      waited++;
    end
    if (!settled()) begin
      fail($sformatf("records still held after %0d cycles of drain", limit));
    end
  endtask

  task automatic begin_case(input int number, input string title);
    case_number = number;
    case_errors = 0;
    case_first = out_total;
    held_by_horizon = 0;
    ties_at_horizon = 0;
    sink_stalls = 0;
    link_stalls = 0;
    bound_checks = 0;
    bound_by_output = 0;
    bound_by_head = 0;
    bound_by_horizon = 0;
    bound_dead = 0;
    safety_checks = 0;
    safety_skipped = 0;
    illegal_sends = 0;
    stale_cycles = 0;
    dead_cycles = 0;
    $display("case %0d: %s", number, title);
  endtask

  task automatic end_case();
    drain(2000);
    $display("  bound checked in %0d cycles (least: output %0d, head %0d, horizon %0d; not live %0d)",
             bound_checks, bound_by_output, bound_by_head, bound_by_horizon, bound_dead);
    $display("  %0d records checked against the live bounds before them, %0d sent below a horizon and skipped",
             safety_checks, safety_skipped);
    if (case_errors == 0) begin
      cases_passed++;
      $display("case %0d: passed, %0d records out", case_number, out_total - case_first);
    end else begin
      cases_failed++;
      $display("case %0d: FAILED with %0d errors", case_number, case_errors);
    end
  endtask

  // Check the records out so far in this case, each given by input and stamp
  task automatic expect_count(input string step, input int total);
    if (out_total - case_first != total) begin
      miss($sformatf("%s: %0d records out, expected %0d", step, out_total - case_first, total));
    end else begin
      $display("  %s: %0d records out", step, total);
    end
  endtask

  task automatic expect_record(input int position, input int index, input logic [39:0] stamp);
    logic [63:0] word;
    if (position >= out_total - case_first) begin
      miss($sformatf("record %0d missing, expected input %0d stamp %h", position, index, stamp));
    end else begin
      word = out_log[(case_first + position) % LOG_DEPTH];
      if (input_of(word) != index || stamp_of(word) != stamp) begin
        miss($sformatf("record %0d is input %0d stamp %h, expected input %0d stamp %h", position,
                       input_of(word), stamp_of(word), index, stamp));
      end
    end
  endtask

  // Cases

  task automatic case_idle_horizon();
    logic [39:0] h;
    begin_case(1, "empty busy input holds back only heads at or after its idle horizon");
    jump(40'd100000);
    run(5);
    go_busy(held_input, h);
    $display("  input %0d busy and empty, last idle at horizon %0d", held_input, h);

    // Heads before h leave, and at h only the early input goes ahead of the held one
    send(late_input, h - 40'd3);
    send(late_input, h - 40'd1);
    send(late_input, h);
    send(late_input, h + 40'd1);
    send(early_input, h - 40'd2);
    send(early_input, h);
    send(early_input, h + 40'd2);
    run(40);
    expect_count("heads before the horizon", 4);
    expect_record(0, late_input, h - 40'd3);
    expect_record(1, early_input, h - 40'd2);
    expect_record(2, late_input, h - 40'd1);
    expect_record(3, early_input, h);

    // The held input delivers h itself, and the late input at h still waits behind it
    send(held_input, h);
    run(30);
    expect_count("held input delivers its horizon", 5);
    expect_record(4, held_input, h);

    // The held input going idle releases the rest
    busy[held_input] = 1'b0;
    run(30);
    expect_count("held input idle", 8);
    expect_record(5, late_input, h);
    expect_record(6, late_input, h + 40'd1);
    expect_record(7, early_input, h + 40'd2);
    end_case();
  endtask

  task automatic case_delivered_horizon();
    logic [39:0] h;
    logic [39:0] s;
    begin_case(2, "each delivered record renews the horizon of a busy input");
    jump(40'd200000);
    run(5);
    go_busy(held_input, h);
    s = h + 40'd50;
    send(held_input, s);
    run(120);
    expect_count("held input delivers stamp h + 50 and empties", 1);
    expect_record(0, held_input, s);

    // Heads before s leave, later ones and the late input at s wait
    send(late_input, h + 40'd10);
    send(late_input, s - 40'd1);
    send(late_input, s);
    send(late_input, s + 40'd5);
    send(early_input, s);
    run(40);
    expect_count("heads before the delivered stamp", 4);
    expect_record(1, late_input, h + 40'd10);
    expect_record(2, late_input, s - 40'd1);
    expect_record(3, early_input, s);

    // A second delivery moves the horizon on to s + 3
    send(held_input, s + 40'd3);
    run(30);
    expect_count("held input delivers s + 3", 6);
    expect_record(4, late_input, s);
    expect_record(5, held_input, s + 40'd3);

    busy[held_input] = 1'b0;
    run(30);
    expect_count("held input idle", 7);
    expect_record(6, late_input, s + 40'd5);
    end_case();
  endtask

  task automatic case_timestamp_start();
    logic [39:0] h;
    logic [39:0] low;
    begin_case(3, "a timestamp start clears the horizon");
    jump(40'd300000);
    run(5);
    go_busy(held_input, h);
    run(10);
    $display("  input %0d busy with horizon %0d, timestamp start", held_input, h);

    // Keep the chain bound from before the start for 20 cycles, which the chain lag must hide
    bound_hold = !west;
    start_pending = 1'b1;
    run(5);

    // Send at the inputs' new horizons, and only a stamp 0 ahead of the held input may pass
    low = promise[late_input];
    send(early_input, 40'd0);
    send(late_input, low);
    send(late_input, low + 40'd5);
    send(last_input, low + 40'd20);
    run(15);
    bound_hold = 1'b0;
    run(25);
    expect_count("heads after the start", 1);
    expect_record(0, early_input, 40'd0);

    busy[held_input] = 1'b0;
    run(30);
    expect_count("held input idle", 4);
    expect_record(1, late_input, low);
    expect_record(2, late_input, low + 40'd5);
    expect_record(3, last_input, low + 40'd20);

    // A chain bound kept from before a second start must not pass a record after it
    if (!west) begin
      bound_hold = 1'b1;
      start_pending = 1'b1;
      run(5);
      low = promise[late_input];
      send(late_input, low + 40'd3);
      run(20);
      expect_count("second start, chain bound kept from before it", 4);
      bound_hold = 1'b0;
      run(40);
      expect_count("chain bound past the lane B record", 5);
      expect_record(4, late_input, low + 40'd3);
    end
    end_case();
  endtask

  task automatic case_retirement();
    logic [39:0] s;
    logic [39:0] h;
    begin_case(4, "a horizon not renewed for 2^38 to 1.5 x 2^38 cycles is retired");

    // Renew the held input's horizon in the middle of a step of count bit 37
    jump(STEP / 2);
    run(5);
    go_busy(held_input, h);
    s = count_early + 40'd10;
    send(held_input, s);
    run(100);
    expect_count("held input delivers its stamp", 1);
    expect_record(0, held_input, s);

    // One and two steps later the horizon still holds
    jump(STEP + STEP / 2);
    run(5);
    send(early_input, s - 40'd9);
    send(late_input, s + 40'd5);
    run(30);
    expect_count("first step of bit 37", 2);
    expect_record(1, early_input, s - 40'd9);

    jump(2 * STEP + STEP / 2 - 40'd1000);
    run(5);
    send(early_input, s - 40'd7);
    run(30);
    expect_count("second step, just under 2^38 cycles", 3);
    expect_record(2, early_input, s - 40'd7);

    // The third step retires it, and the held input blocks every head
    jump(3 * STEP + STEP / 2 + 40'd1000);
    run(10);
    send(early_input, s - 40'd5);
    run(30);
    expect_count("third step, over 1.5 x 2^38 cycles", 3);

    busy[held_input] = 1'b0;
    run(20);
    expect_count("held input idle", 5);
    expect_record(3, early_input, s - 40'd5);
    expect_record(4, late_input, s + 40'd5);

    // A horizon 2^39 behind must not let a head pass in the modulo compare
    go_busy(held_input, h);
    $display("  input %0d busy again at horizon %h", held_input, h);
    run(5);
    jump(4 * STEP + STEP / 2);
    run(5);
    jump(5 * STEP + STEP / 2);
    run(5);
    jump(6 * STEP + STEP / 2);
    run(5);
    jump(h + HALF_RANGE + 40'd2000);
    run(10);
    send(last_input, h + HALF_RANGE + 40'd100);
    send(early_input, h + HALF_RANGE + 40'd150);
    run(30);
    expect_count("heads 2^39 after the old horizon", 5);

    busy[held_input] = 1'b0;
    run(20);
    expect_count("held input idle", 7);
    expect_record(5, last_input, h + HALF_RANGE + 40'd100);
    expect_record(6, early_input, h + HALF_RANGE + 40'd150);
    end_case();
  endtask

  task automatic case_random_order();
    logic [63:0] previous;
    logic [63:0] word;
    int          sent;
    int          received;
    begin_case(5, "random traffic across the count wrap with sink stalls");

    // Start just below the wrap so that the run crosses it
    jump(40'hFF_FFFF_F000);
    run(5);
    for (int i = 0; i < INPUTS; i++) begin
      floor_stamp[i] = promise[i];
    end
    generated = 0;
    random_mode = 1'b1;
    random_sources = 1'b1;
    random_bound = 1'b1;
    for (int k = 1; k <= 8; k++) begin
      heavy = k % 2;
      run(1000);
      $display("  %0d cycles at %s load, %0d records in, %0d out", 1000 * k, heavy ? "heavy" : "light",
               generated, out_total - case_first);
    end
    drain(3000);

    // Every record arrives once, in stamp and tie order
    sent = generated;
    received = out_total - case_first;
    if (received != sent) begin
      fail($sformatf("%0d records sent, %0d received", sent, received));
    end
    for (int k = 1; k < received; k++) begin
      previous = out_log[(case_first + k - 1) % LOG_DEPTH];
      word = out_log[(case_first + k) % LOG_DEPTH];
      if (goes_first(stamp_of(word), input_of(word), stamp_of(previous), input_of(previous))) begin
        fail($sformatf("record %h follows the later record %h", word, previous));
      end
    end
    if (illegal_sends != 0) begin
      fail($sformatf("%0d random records were made below their input's horizon", illegal_sends));
    end
    $display("  %0d records sent, %0d received, order checked", sent, received);
    $display("  heads held by an empty input's horizon in %0d checks, %0d at an equal stamp", held_by_horizon,
             ties_at_horizon);
    $display("  %0d cycles of sink stall, %0d with a sender held by ready", sink_stalls, link_stalls);
    if (!west) begin
      $display("  chain bound held stale in %0d cycles, not live in %0d", stale_cycles, dead_cycles);
    end
    end_case();
  endtask

  task automatic case_chain_bound();
    logic [39:0] s;
    logic [39:0] p;
    begin_case(6, "the chain bound passes a lane record while the chain input is busy and empty");
    jump(40'd600000);
    run(60);

    // The chain input delivers one record and stays busy
    busy[CHAIN_INPUT] = 1'b1;
    s = promise[CHAIN_INPUT] + 40'd5;
    send(CHAIN_INPUT, s);
    run(40);
    expect_count("chain input delivers its record", 1);
    expect_record(0, CHAIN_INPUT, s);

    // A horizon kept at s would hold lane B's record until the chain input is idle
    p = promise[late_input];
    send(late_input, p);
    $display("  chain input busy after stamp %0d, lane B sends stamp %0d", s, p);
    run(20);
    expect_count("lane B waits while the chain bound is below its stamp", 1);
    run(20);
    expect_count("chain bound passes lane B's record", 2);
    expect_record(1, late_input, p);

    // The chain input delivers at the bound it gave
    s = chain_bound();
    p = promise[late_input];
    send(CHAIN_INPUT, s);
    send(late_input, p);
    run(40);
    expect_count("chain record at its bound, then lane B", 4);
    expect_record(2, CHAIN_INPUT, s);
    expect_record(3, late_input, p);
    end_case();
  endtask

  task automatic case_chain_stale_and_dead();
    logic [39:0] p;
    logic [39:0] q;
    begin_case(7, "a stale chain bound holds records back, and one that is not live holds every record");
    jump(40'd700000);
    run(60);
    busy[CHAIN_INPUT] = 1'b1;

    // Hold the bound while lane B sends a stamp past it
    bound_hold = 1'b1;
    run(2);
    p = promise[late_input];
    send(late_input, p);
    run(60);
    expect_count("stale chain bound holds lane B", 0);
    bound_hold = 1'b0;
    run(6);
    expect_count("renewed chain bound passes lane B", 1);
    expect_record(0, late_input, p);

    // Drop the live flag with a bound that would pass every head
    bound_off = 1'b1;
    run(2);
    p = promise[late_input];
    q = promise[last_input];
    send(late_input, p);
    send(last_input, q);
    run(60);
    expect_count("chain bound not live holds every head", 1);
    bound_off = 1'b0;
    run(6);
    expect_count("live chain bound passes them", 3);
    expect_record(1, late_input, p);
    expect_record(2, last_input, q);
    end_case();
  endtask

  initial begin
    west = $test$plusargs("west");
    inputs = west ? 3 : 4;
    cases_expected = west ? 5 : 7;
    early_input = 0;
    held_input = 1;
    late_input = 2;
    last_input = west ? 2 : 3;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("%s node, seed %0d", west ? "west" : "column 3", seed);
    cases_passed = 0;
    cases_failed = 0;
    record_number = 0;
    jump_pending = 1'b0;
    start_pending = 1'b0;
    random_mode = 1'b0;
    random_sources = 1'b0;
    random_bound = 1'b0;
    bound_hold = 1'b0;
    bound_off = 1'b0;
    bound_good = 1'b0;
    stale_left = 0;
    dead_left = 0;
    heavy = 1'b0;
    stall_left = 0;
    safety_wait = 0;
    busy = '0;
    for (int i = 0; i < INPUTS; i++) begin
      send_read[i] = 0;
      send_write[i] = 0;
      promise[i] = '0;
      legal_floor[i] = '0;
      floor_stamp[i] = '0;
    end
    in_valid = '0;
    in_idle = '1;
    in_data = '0;
    in_bound = '0;
    in_bound_live = 1'b0;
    out_ready = 1'b1;
    count_early = '0;
    since_early = '0;

    // Reset, then let the count pass every lag
    reset = 1'b1;
    run(10);
    reset = 1'b0;
    run(100);

    case_idle_horizon();
    case_delivered_horizon();
    case_timestamp_start();
    case_retirement();
    case_random_order();
    if (!west) begin
      case_chain_bound();
      case_chain_stale_and_dead();
    end

    $display("%0d passed, %0d failed", cases_passed, cases_failed);
    if (cases_failed != 0 || cases_passed != cases_expected) begin
      $fatal(1, "merge node unit testbench failed");
    end
    $finish;
  end

endmodule
