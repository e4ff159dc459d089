// Timestamp merge node

module merge_node #(
  parameter int INPUTS = 3,
  parameter int GROUPS = 2,
  // horizon group of each input in two bits, input 0 lowest; inputs are in tie order
  parameter logic [2*INPUTS-1:0] GROUP_OF = 6'b01_01_00,
  // lag of each group in 13 bits, group 0 lowest
  parameter logic [13*GROUPS-1:0] GROUP_LAG = {13'd17, 13'd2},
  // input 0 takes its horizon from the previous node's bound
  parameter bit CHAIN = 1'b0,
  // the node registers a bound for the next node
  parameter bit BOUND = 1'b1
) (
  input  logic                     clk,
  input  logic                     reset,

  input  logic [INPUTS-1:0]        in_valid,
  input  logic [INPUTS-1:0][63:0]  in_data,
  input  logic [INPUTS-1:0]        in_idle,
  output logic [INPUTS-1:0]        in_ready,
  input  logic [39:0]              count_early,
  input  logic [12:0]              since_early,
  input  logic [39:0]              in_bound,
  input  logic                     in_bound_live,

  output logic                     out_valid,
  output logic [63:0]              out_data,
  output logic                     out_idle,
  input  logic                     out_ready,
  output logic [39:0]              out_bound,
  output logic                     out_bound_live
);

  logic [INPUTS-1:0][63:0] head;
  logic [INPUTS-1:0][63:0] second;
  logic [INPUTS-1:0][1:0]  occupancy;
  logic [INPUTS-1:0][1:0]  occupancy_next;
  logic [INPUTS-1:0]       idle_seen;
  logic [INPUTS-1:0][39:0] horizon;
  logic [INPUTS-1:0][1:0]  horizon_age;
  logic [INPUTS-1:0]       horizon_live;
  logic                    epoch_seen;
  logic [INPUTS-1:0]       has_head;
  logic [INPUTS-1:0]       empty_idle;
  logic [INPUTS-1:0][INPUTS-1:0] before_head;
  logic [INPUTS-1:0][INPUTS-1:0] before_horizon;
  logic [INPUTS-1:0]       eligible;
  logic [INPUTS-1:0]       select;
  logic [INPUTS-1:0]       push;
  logic                    out_load;
  logic                    any_select;
  logic                    all_empty_idle;
  logic                    out_valid_next;
  logic [INPUTS-1:0][63:0] offered;
  logic [63:0]             selected;
  logic                    local_reset;
  logic                    chain_live;
  logic [7:0][39:0]        candidate;
  logic [7:0]              candidate_valid;
  logic [3:0][39:0]        pair_least;
  logic [3:0]              pair_valid;
  logic [3:0][39:0]        pair_held;
  logic [3:0]              pair_held_valid;
  logic                    live_held;
  logic [1:0][39:0]        quad_least;
  logic [1:0]              quad_valid;
  logic [1:0]              half_order;
  logic [39:0]             least;
  logic                    bound_live_next;

  // Register the reset next to the logic it resets, to keep its fanout local
  always_ff @(posedge clk) begin
    local_reset <= reset;
  end

  // Order two stamps modulo 2^40: bit 1 says the low 39 bits are equal, a tie (or
  // exactly 2^39 apart, outside the operating limit, which is then also taken as a
  // tie so that one input is still chosen); bit 0 says the first is earlier. The low
  // bits are compared in 4-bit groups and a four-level tree, so the order is ready
  // in about ten gate levels whatever adder synthesis would pick.
  function automatic logic [1:0] order(input logic [39:0] stamp, input logic [39:0] other);
    logic [39:0] low;
    logic [39:0] other_low;
    logic [9:0]  below;
    logic [9:0]  same;
    logic [4:0]  below_pair;
    logic [4:0]  same_pair;
    logic [2:0]  below_quad;
    logic [2:0]  same_quad;
    logic        below_half;
    logic        same_half;
    logic        below_all;
    logic        same_all;
    low = {1'b0, stamp[38:0]};
    other_low = {1'b0, other[38:0]};
    for (int g = 0; g < 10; g++) begin
      below[g] = low[4 * g +: 4] < other_low[4 * g +: 4];
      same[g] = low[4 * g +: 4] == other_low[4 * g +: 4];
    end
    for (int p = 0; p < 5; p++) begin
      below_pair[p] = below[2 * p + 1] || (same[2 * p + 1] && below[2 * p]);
      same_pair[p] = same[2 * p + 1] && same[2 * p];
    end
    below_quad[0] = below_pair[1] || (same_pair[1] && below_pair[0]);
    same_quad[0] = same_pair[1] && same_pair[0];
    below_quad[1] = below_pair[3] || (same_pair[3] && below_pair[2]);
    same_quad[1] = same_pair[3] && same_pair[2];
    below_quad[2] = below_pair[4];
    same_quad[2] = same_pair[4];
    below_half = below_quad[1] || (same_quad[1] && below_quad[0]);
    same_half = same_quad[1] && same_quad[0];
    below_all = below_quad[2] || (same_quad[2] && below_half);
    same_all = same_quad[2] && same_half;
    return {same_all, below_all ^ stamp[39] ^ other[39]};
  endfunction

  // Register each input's horizon: its group's count less the group's lag while the
  // input is idle, else the stamp of each record that it delivers, and zero until the
  // count passes the lag. Either value bounds every later stamp of the input, because
  // the lag covers the longest delay from an idle flag to a following stamp and each
  // input's records come in stamp order. The count arrives one cycle late, so one less
  // is taken off. A chain input takes the previous node's bound instead, which covers
  // the records still inside that node as well as those it can still receive.
  for (genvar i = 0; i < INPUTS; i++) begin : g_horizon
    localparam logic [12:0] LAG = GROUP_LAG[13 * GROUP_OF[2 * i +: 2] +: 13];

    if (CHAIN && i == 0) begin : g_chain
      always_ff @(posedge clk) begin
        if (local_reset || since_early < LAG - 13'd1) begin
          horizon[i] <= '0;
        end else begin
          horizon[i] <= in_bound;
        end
      end
    end else begin : g_source
      always_ff @(posedge clk) begin
        if (local_reset || since_early < LAG - 13'd1) begin
          horizon[i] <= '0;
        end else if (in_idle[i]) begin
          horizon[i] <= count_early - 40'(LAG - 13'd1);
        end else if (push[i]) begin
          horizon[i] <= in_data[i][63:24];
        end
      end
    end
  end

  // Retire a horizon after two to three steps of count bit 37, between 2^38 and
  // 1.5 x 2^38 cycles after it was loaded. The modulo compare holds only within 2^39
  // cycles, so an input that stays empty and busy that long blocks every selection.
  always_ff @(posedge clk) begin
    epoch_seen <= count_early[37];
  end

  for (genvar i = 0; i < INPUTS; i++) begin : g_age
    if (CHAIN && i == 0) begin : g_chain
      assign horizon_age[i] = '0;
      assign horizon_live[i] = chain_live;
    end else begin : g_source
      always_ff @(posedge clk) begin
        if (local_reset || since_early < GROUP_LAG[13 * GROUP_OF[2 * i +: 2] +: 13] - 13'd1 ||
            in_idle[i] || push[i]) begin
          horizon_age[i] <= '0;
        end else if (count_early[37] != epoch_seen && horizon_age[i] != 2'd3) begin
          horizon_age[i] <= horizon_age[i] + 2'd1;
        end
      end

      assign horizon_live[i] = horizon_age[i] != 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      chain_live <= 1'b0;
    end else begin
      chain_live <= in_bound_live;
    end
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      idle_seen <= '0;
    end else begin
      idle_seen <= in_idle;
    end
  end

  for (genvar i = 0; i < INPUTS; i++) begin : g_state
    assign has_head[i] = occupancy[i] != 2'd0;
    assign empty_idle[i] = occupancy[i] == 2'd0 && idle_seen[i];
  end

  // Compare every head with every later input's head, and with every other input's
  // horizon; a tie goes to the earlier input
  for (genvar i = 0; i < INPUTS; i++) begin : g_row
    for (genvar j = 0; j < INPUTS; j++) begin : g_column
      if (i < j) begin : g_upper
        logic [1:0] pair;
        assign pair = order(head[i][63:24], head[j][63:24]);
        assign before_head[i][j] = pair[1] || pair[0];
      end else if (i > j) begin : g_lower
        assign before_head[i][j] = !before_head[j][i];
      end else begin : g_diagonal
        assign before_head[i][j] = 1'b1;
      end
      if (i != j) begin : g_other
        logic [1:0] bound;
        assign bound = order(head[i][63:24], horizon[j]);
        assign before_horizon[i][j] = bound[1] ? (i < j) : bound[0];
      end else begin : g_self
        assign before_horizon[i][j] = 1'b1;
      end
    end
  end

  // An input is eligible when it goes before every other head and every empty
  // input's live horizon
  for (genvar i = 0; i < INPUTS; i++) begin : g_eligible
    logic [INPUTS-1:0] allow;
    for (genvar j = 0; j < INPUTS; j++) begin : g_other_input
      if (i == j) begin : g_self
        assign allow[j] = has_head[i];
      end else begin : g_other
        assign allow[j] = has_head[j] ? before_head[i][j] : (horizon_live[j] && before_horizon[i][j]);
      end
    end
    assign eligible[i] = &allow;
  end

  assign out_load = !out_valid || out_ready;
  assign select = eligible & {INPUTS{out_load}};
  assign any_select = |select;
  assign push = in_valid & in_ready;

  // Keep each input's two-entry skid buffer, head in a fixed register
  for (genvar i = 0; i < INPUTS; i++) begin : g_skid
    assign occupancy_next[i] = (push[i] && !select[i]) ? occupancy[i] + 2'd1
                             : (select[i] && !push[i]) ? occupancy[i] - 2'd1
                             : occupancy[i];

    always_ff @(posedge clk) begin
      if (local_reset) begin
        occupancy[i] <= '0;
        in_ready[i] <= 1'b0;
      end else begin
        occupancy[i] <= occupancy_next[i];
        in_ready[i] <= occupancy_next[i] <= 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (select[i]) begin
        head[i] <= (occupancy[i] == 2'd2) ? second[i] : in_data[i];
      end else if (occupancy[i] == 2'd0) begin
        head[i] <= in_data[i];
      end
      if (push[i]) begin
        second[i] <= in_data[i];
      end
    end

    assign offered[i] = head[i] & {64{select[i]}};
  end

  // Move the selected head to the output register
  always_comb begin
    selected = '0;
    for (int i = 0; i < INPUTS; i++) begin
      selected = selected | offered[i];
    end
  end

  assign all_empty_idle = &empty_idle;
  assign out_valid_next = any_select || (out_valid && !out_ready);

  always_ff @(posedge clk) begin
    if (local_reset) begin
      out_valid <= 1'b0;
      out_idle <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      out_idle <= all_empty_idle && !any_select && !out_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (any_select) begin
      out_data <= selected;
    end
  end

  if (BOUND) begin : g_bound
    // Gather the bound candidates: each input's head, or its horizon while it is empty
    for (genvar i = 0; i < 8; i++) begin : g_candidate
      if (i < INPUTS) begin : g_input
        assign candidate[i] = has_head[i] ? head[i][63:24] : horizon[i];
        assign candidate_valid[i] = 1'b1;
      end else begin : g_unused
        assign candidate[i] = '0;
        assign candidate_valid[i] = 1'b0;
      end
    end

    // Take the least candidate in a tree of pairs
    for (genvar p = 0; p < 4; p++) begin : g_pair
      logic [1:0] pair;
      logic       first;
      assign pair = order(candidate[2 * p], candidate[2 * p + 1]);
      assign first = candidate_valid[2 * p] && (!candidate_valid[2 * p + 1] || pair[1] || pair[0]);
      assign pair_least[p] = first ? candidate[2 * p] : candidate[2 * p + 1];
      assign pair_valid[p] = candidate_valid[2 * p] || candidate_valid[2 * p + 1];
    end

    // Register the pairs, so the bound takes two cycles. A late bound is still a
    // bound, and the whole tree in one cycle missed setup by 138 ps at placement
    // (top-place-11).
    always_ff @(posedge clk) begin
      pair_held <= pair_least;
      pair_held_valid <= pair_valid;
    end

    for (genvar q = 0; q < 2; q++) begin : g_quad
      logic [1:0] pair;
      logic       first;
      assign pair = order(pair_held[2 * q], pair_held[2 * q + 1]);
      assign first = pair_held_valid[2 * q] && (!pair_held_valid[2 * q + 1] || pair[1] || pair[0]);
      assign quad_least[q] = first ? pair_held[2 * q] : pair_held[2 * q + 1];
      assign quad_valid[q] = pair_held_valid[2 * q] || pair_held_valid[2 * q + 1];
    end

    assign half_order = order(quad_least[0], quad_least[1]);
    assign least = (!quad_valid[1] || half_order[1] || half_order[0]) ? quad_least[0] : quad_least[1];

    // Register the bound, live while every empty input's horizon is live. A record in
    // the output register bounds every later record by itself, since it went before
    // every head and every empty input's horizon when it was selected.
    always_comb begin
      bound_live_next = 1'b1;
      for (int i = 0; i < INPUTS; i++) begin
        if (!has_head[i] && !horizon_live[i]) begin
          bound_live_next = 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (local_reset) begin
        live_held <= 1'b0;
        out_bound <= '0;
        out_bound_live <= 1'b0;
      end else begin
        live_held <= bound_live_next;
        out_bound <= out_valid ? out_data[63:24] : least;
        out_bound_live <= live_held;
      end
    end
  end else begin : g_no_bound
    assign out_bound = '0;
    assign out_bound_live = 1'b0;
  end

endmodule
