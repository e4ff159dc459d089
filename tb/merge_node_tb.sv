// Merge node unit testbench

`timescale 1ns/1ps

module merge_node_tb;

  localparam int INPUTS = 4;
  localparam int CHAIN = 0;
  localparam int LANE_A = 1;
  localparam int LANE_B = 2;
  localparam int TRIGGER = 3;
  localparam int DEPTH = 4096;
  localparam int LOG_DEPTH = 65536;
  localparam int CASES = 5;
  localparam int RETIRE_WINDOW = 3;
  localparam logic [39:0] STEP = 40'h20_0000_0000;
  localparam logic [39:0] HALF_RANGE = 40'h80_0000_0000;

  // Lags of the column 3 node
  function automatic int lag(input int index);
    case (index)
      CHAIN: lag = 47;
      TRIGGER: lag = 8;
      default: lag = 17;
    endcase
  endfunction

  logic                    clk = 1'b0;
  logic                    reset;
  logic [INPUTS-1:0]       in_valid;
  logic [INPUTS-1:0][63:0] in_data;
  logic [INPUTS-1:0]       in_idle;
  logic [INPUTS-1:0]       in_ready;
  logic [39:0]             count_early;
  logic [12:0]             since_early;
  logic                    out_valid;
  logic [63:0]             out_data;
  logic                    out_idle;
  logic                    out_ready;

  always #5 clk = ~clk;

  merge_node #(
    .INPUTS    (INPUTS),
    .GROUPS    (3),
    .GROUP_OF  (8'b10_01_01_00),
    .GROUP_LAG ({13'd8, 13'd17, 13'd47})
  ) dut (
    .clk         (clk),
    .reset       (reset),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_idle     (in_idle),
    .in_ready    (in_ready),
    .count_early (count_early),
    .since_early (since_early),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_idle    (out_idle),
    .out_ready   (out_ready)
  );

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

  function automatic logic [39:0] stamp_of(input logic [63:0] word);
    stamp_of = word[63:24];
  endfunction

  function automatic int input_of(input logic [63:0] word);
    input_of = int'(word[23:20]);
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

  // Node model and cycle checker

  logic [63:0] queue_data [0:INPUTS*DEPTH-1];
  int          queue_head [0:INPUTS-1];
  int          queue_tail [0:INPUTS-1];
  logic [39:0] horizon [0:INPUTS-1];
  int          horizon_steps [0:INPUTS-1];
  int          retire_wait [0:INPUTS-1];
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
    int          index;

    cycle++;
    if (reset) begin
      for (int i = 0; i < INPUTS; i++) begin
        queue_head[i] = queue_tail[i];
        horizon[i] = '0;
        horizon_steps[i] = 0;
        retire_wait[i] = 0;
      end
      taken = '0;
      strict_ok = '0;
      loose_ok = '0;
      must_load = 1'b0;
      could_load = 1'b0;
      out_valid_last = 1'b0;
      out_taken_last = 1'b0;
      bit37_last = count_early[37];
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
        if (index >= INPUTS || queue_head[index] == queue_tail[index]) begin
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

      // Find the heads that may leave in this cycle
      for (int i = 0; i < INPUTS; i++) begin
        strict_ok[i] = 1'b0;
        loose_ok[i] = 1'b0;
        if (queue_head[i] != queue_tail[i]) begin
          stamp = stamp_of(queue_data[i * DEPTH + queue_head[i] % DEPTH]);
          strict_ok[i] = 1'b1;
          loose_ok[i] = 1'b1;
          for (int j = 0; j < INPUTS; j++) begin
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
                live = horizon_steps[j] < 3;
                maybe = horizon_steps[j] >= 3 && retire_wait[j] > 0;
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

      // Take this edge's records and horizons
      changed = count_early[37] != bit37_last;
      bit37_last = count_early[37];
      for (int i = 0; i < INPUTS; i++) begin
        taken[i] = in_valid[i] && in_ready[i];
        renew = 1'b1;
        if (int'(since_early) + 1 < lag(i)) begin
          horizon[i] = '0;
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
  logic        heavy;
  int          seed;
  int          stall_left;
  logic [39:0] floor_stamp [0:INPUTS-1];
  logic [39:0] promise [0:INPUTS-1];
  int          generated;

  task automatic send(input int index, input logic [39:0] stamp);
    send_data[index * DEPTH + send_write[index] % DEPTH] = {stamp, 4'(index), 20'(record_number)};
    send_write[index]++;
    record_number++;
  endtask

  function automatic int chance(input int range);
    chance = $unsigned($random(seed)) % range;
  endfunction

  // Make a record no earlier than the input's last stamp and the horizon of its last idle flag
  task automatic generate_record(input int index);
    logic [39:0] lowest;
    logic [39:0] stamp;
    lowest = floor_stamp[index];
    if (precedes(lowest, promise[index])) begin
      lowest = promise[index];
    end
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

  task automatic tick();
    @(negedge clk);

    // Advance the count as the top's copy does
    if (reset || start_pending) begin
      count_early = '0;
      since_early = '0;
      start_pending = 1'b0;
    end else begin
      if (jump_pending) begin
        count_early = jump_value;
        jump_pending = 1'b0;
      end else begin
        count_early = count_early + 40'd1;
      end
      if (since_early != '1) begin
        since_early = since_early + 13'd1;
      end
    end

    // Drive the sender registers
    for (int i = 0; i < INPUTS; i++) begin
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
        if (in_idle[i]) begin
          promise[i] = count_early + 40'd1 - 40'(lag(i));
        end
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
    $display("case %0d: %s", number, title);
  endtask

  task automatic end_case();
    drain(2000);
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
      fail($sformatf("%s: %0d records out, expected %0d", step, out_total - case_first, total));
    end else begin
      $display("  %s: %0d records out", step, total);
    end
  endtask

  task automatic expect_record(input int position, input int index, input logic [39:0] stamp);
    logic [63:0] word;
    if (position >= out_total - case_first) begin
      fail($sformatf("record %0d missing, expected input %0d stamp %h", position, index, stamp));
    end else begin
      word = out_log[(case_first + position) % LOG_DEPTH];
      if (input_of(word) != index || stamp_of(word) != stamp) begin
        fail($sformatf("record %0d is input %0d stamp %h, expected input %0d stamp %h", position,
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
    go_busy(LANE_A, h);
    $display("  lane A busy and empty, last idle at horizon %0d", h);

    // Heads before h leave, and at h only the chain input goes ahead of lane A
    send(LANE_B, h - 40'd3);
    send(LANE_B, h - 40'd1);
    send(LANE_B, h);
    send(LANE_B, h + 40'd1);
    send(CHAIN, h - 40'd2);
    send(CHAIN, h);
    send(CHAIN, h + 40'd2);
    run(40);
    expect_count("heads before the horizon", 4);
    expect_record(0, LANE_B, h - 40'd3);
    expect_record(1, CHAIN, h - 40'd2);
    expect_record(2, LANE_B, h - 40'd1);
    expect_record(3, CHAIN, h);

    // Lane A delivers h itself, and lane B at h still waits behind it
    send(LANE_A, h);
    run(30);
    expect_count("lane A delivers its horizon", 5);
    expect_record(4, LANE_A, h);

    // Lane A idle releases the rest
    busy[LANE_A] = 1'b0;
    run(30);
    expect_count("lane A idle", 8);
    expect_record(5, LANE_B, h);
    expect_record(6, LANE_B, h + 40'd1);
    expect_record(7, CHAIN, h + 40'd2);
    end_case();
  endtask

  task automatic case_delivered_horizon();
    logic [39:0] h;
    logic [39:0] s;
    begin_case(2, "each delivered record renews the horizon of a busy input");
    jump(40'd200000);
    run(5);
    go_busy(LANE_A, h);
    s = h + 40'd50;
    send(LANE_A, s);
    run(120);
    expect_count("lane A delivers stamp h + 50 and empties", 1);
    expect_record(0, LANE_A, s);

    // Heads before s leave, later ones and lane B at s wait
    send(LANE_B, h + 40'd10);
    send(LANE_B, s - 40'd1);
    send(LANE_B, s);
    send(LANE_B, s + 40'd5);
    send(CHAIN, s);
    run(40);
    expect_count("heads before the delivered stamp", 4);
    expect_record(1, LANE_B, h + 40'd10);
    expect_record(2, LANE_B, s - 40'd1);
    expect_record(3, CHAIN, s);

    // A second delivery moves the horizon on to s + 3
    send(LANE_A, s + 40'd3);
    run(30);
    expect_count("lane A delivers s + 3", 6);
    expect_record(4, LANE_B, s);
    expect_record(5, LANE_A, s + 40'd3);

    busy[LANE_A] = 1'b0;
    run(30);
    expect_count("lane A idle", 7);
    expect_record(6, LANE_B, s + 40'd5);
    end_case();
  endtask

  task automatic case_timestamp_start();
    logic [39:0] h;
    begin_case(3, "a timestamp start clears the horizon");
    jump(40'd300000);
    run(5);
    go_busy(LANE_A, h);
    run(10);
    $display("  lane A busy with horizon %0d, timestamp start", h);
    start_pending = 1'b1;
    run(60);

    // Only a stamp 0 ahead of lane A in the tie order may pass
    send(CHAIN, 40'd0);
    send(LANE_B, 40'd0);
    send(LANE_B, 40'd5);
    send(TRIGGER, 40'd20);
    run(40);
    expect_count("heads after the start", 1);
    expect_record(0, CHAIN, 40'd0);

    busy[LANE_A] = 1'b0;
    run(30);
    expect_count("lane A idle", 4);
    expect_record(1, LANE_B, 40'd0);
    expect_record(2, LANE_B, 40'd5);
    expect_record(3, TRIGGER, 40'd20);
    end_case();
  endtask

  task automatic case_retirement();
    logic [39:0] s;
    logic [39:0] h;
    begin_case(4, "a horizon not renewed for 2^38 to 1.5 x 2^38 cycles is retired");

    // Renew lane A's horizon in the middle of a step of count bit 37
    jump(STEP / 2);
    run(5);
    go_busy(LANE_A, h);
    s = count_early + 40'd10;
    send(LANE_A, s);
    run(100);
    expect_count("lane A delivers its stamp", 1);
    expect_record(0, LANE_A, s);

    // One and two steps later the horizon still holds
    jump(STEP + STEP / 2);
    run(5);
    send(CHAIN, s - 40'd9);
    send(LANE_B, s + 40'd5);
    run(30);
    expect_count("first step of bit 37", 2);
    expect_record(1, CHAIN, s - 40'd9);

    jump(2 * STEP + STEP / 2 - 40'd1000);
    run(5);
    send(CHAIN, s - 40'd7);
    run(30);
    expect_count("second step, just under 2^38 cycles", 3);
    expect_record(2, CHAIN, s - 40'd7);

    // The third step retires it, and lane A blocks every head
    jump(3 * STEP + STEP / 2 + 40'd1000);
    run(10);
    send(CHAIN, s - 40'd5);
    run(30);
    expect_count("third step, over 1.5 x 2^38 cycles", 3);

    busy[LANE_A] = 1'b0;
    run(20);
    expect_count("lane A idle", 5);
    expect_record(3, CHAIN, s - 40'd5);
    expect_record(4, LANE_B, s + 40'd5);

    // A horizon 2^39 behind must not let a head pass in the modulo compare
    go_busy(LANE_A, h);
    $display("  lane A busy again at horizon %h", h);
    run(5);
    jump(4 * STEP + STEP / 2);
    run(5);
    jump(5 * STEP + STEP / 2);
    run(5);
    jump(6 * STEP + STEP / 2);
    run(5);
    jump(h + HALF_RANGE + 40'd2000);
    run(10);
    send(TRIGGER, h + HALF_RANGE + 40'd100);
    send(CHAIN, h + HALF_RANGE + 40'd150);
    run(30);
    expect_count("heads 2^39 after the old horizon", 5);

    busy[LANE_A] = 1'b0;
    run(20);
    expect_count("lane A idle", 7);
    expect_record(5, TRIGGER, h + HALF_RANGE + 40'd100);
    expect_record(6, CHAIN, h + HALF_RANGE + 40'd150);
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
    $display("  %0d records sent, %0d received, order checked", sent, received);
    $display("  heads held by an empty input's horizon in %0d checks, %0d at an equal stamp", held_by_horizon,
             ties_at_horizon);
    $display("  %0d cycles of sink stall, %0d with a sender held by ready", sink_stalls, link_stalls);
    end_case();
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    cases_passed = 0;
    cases_failed = 0;
    record_number = 0;
    jump_pending = 1'b0;
    start_pending = 1'b0;
    random_mode = 1'b0;
    random_sources = 1'b0;
    heavy = 1'b0;
    stall_left = 0;
    busy = '0;
    for (int i = 0; i < INPUTS; i++) begin
      send_read[i] = 0;
      send_write[i] = 0;
    end
    in_valid = '0;
    in_idle = '1;
    in_data = '0;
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

    $display("%0d passed, %0d failed", cases_passed, cases_failed);
    if (cases_failed != 0 || cases_passed != CASES) begin
      $fatal(1, "merge node unit testbench failed");
    end
    $finish;
  end

endmodule
