module tl1_admit (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // quad requests
  input  logic [3:0]    req_valid,
  output logic [3:0]    req_ready,
  input  logic [511:0]  req_line_addr,
  input  logic [15:0]   req_line_valid,
  input  logic [447:0]  req_texel_sel,

  // core control, slot table and miss table
  input  logic          accept_enable,
  input  logic [3:0]    port_enable,
  input  logic [3:0]    slot_free_count,
  input  logic          tag_bubble_req,

  // tag stage
  output logic          start_valid,
  output logic [1:0]    start_port,
  output logic [11:0]   start_entry,
  output logic [267:0]  start_quad,
  input  logic [11:0]   sel_entry,
  input  logic          sel_busy,
  input  logic          sel_live,
  input  logic [1:0]    sel_port,
  input  logic          sel_busy_ahead,
  input  logic          cmp_valid,
  input  logic [1:0]    cmp_port,
  input  logic [11:0]   cmp_entry,
  input  logic          cmp_defer,
  input  logic          wb_valid,
  input  logic [11:0]   wb_entry,
  input  logic [3:0]    wb_line_done,
  input  logic [15:0]   wb_texel_done,
  input  logic [3:0]    wb_line_alloc,
  input  logic          enter_valid,
  input  logic          reserve_hold,
  input  logic [1:0]    reserve_port,
  output logic          admit_idle
);

  // assertion guard
  // Registers hold random values until the first reset, so the checks start
  // with it. Synthesis drops this register, since only assertions read it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  localparam int PORTS = 4;
  localparam int DEPTH = 3;
  localparam int ENTRIES = PORTS * DEPTH;
  localparam int QUAD_BITS = 244;

  function automatic logic [1:0] encode4(input logic [3:0] onehot);
    logic [1:0] index;
    index = '0;
    for (int k = 0; k < 4; k++) begin
      if (onehot[k]) begin
        index = index | 2'(k);
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] rr_pick(input logic [3:0] request, input logic [1:0] last);
    logic [3:0] grant;
    logic [1:0] index;
    grant = '0;
    for (int k = 4; k >= 1; k--) begin
      index = last + 2'(k);
      if (request[index]) begin
        grant = 4'b0001 << index;
      end
    end
    return grant;
  endfunction

  function automatic logic [1:0] wrap_add(input logic [1:0] base, input logic [1:0] offset);
    logic [2:0] sum;
    sum = {1'b0, base} + {1'b0, offset};
    if (sum >= 3'd3) begin
      sum = sum - 3'd3;
    end
    return sum[1:0];
  endfunction

  function automatic logic [11:0] entry_bit(input logic [1:0] port, input logic [1:0] position);
    logic [3:0] index;
    index = 4'(port) * 4'd3 + 4'(position);
    return 12'b1 << index;
  endfunction

  // queue state
  logic [PORTS-1:0][1:0]         head;
  logic [PORTS-1:0][1:0]         count;
  logic [PORTS-1:0][1:0]         tail;
  logic [PORTS-1:0]              replaying;
  logic [ENTRIES-1:0][QUAD_BITS-1:0] entry_quad;
  logic [ENTRIES-1:0][3:0]       entry_line_done;
  logic [ENTRIES-1:0][15:0]      entry_texel_done;
  logic [ENTRIES-1:0][3:0]       entry_line_alloc;
  logic [ENTRIES-1:0]            entry_multi;

  // admission state
  logic [1:0]                    ready_last;
  logic                          replay_planned;
  logic [1:0]                    replay_port;
  logic                          replay_multi;
  logic [2:0]                    starve_count;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      tail[p] = wrap_add(head[p], count[p]);
    end
  end

  // accept at the pins
  logic [PORTS-1:0] accept_port;
  logic             accept;
  logic [1:0]       accept_index;
  logic [PORTS-1:0] port_multi;
  logic             pin_multi;

  always_comb begin
    accept_port = req_valid & req_ready;
    accept = |accept_port;
    accept_index = encode4(accept_port);
  end

  // more than one lookup round: two valid lines in one tag bank at different sets
  always_comb begin
    logic [7:0] first;
    logic [7:0] second;
    for (int p = 0; p < PORTS; p++) begin
      port_multi[p] = 1'b0;
      for (int l = 0; l < 4; l++) begin
        for (int m = l + 1; m < 4; m++) begin
          first = req_line_addr[(p*4+l)*32 +: 8];
          second = req_line_addr[(p*4+m)*32 +: 8];
          if (req_line_valid[p*4+l] && req_line_valid[p*4+m] && first[1:0] == second[1:0] && first[7:2] != second[7:2]) begin
            port_multi[p] = 1'b1;
          end
        end
      end
    end
    pin_multi = |(port_multi & req_ready);
  end

  // replay candidates
  // While the tag stage holds for the reservation's holder, no quad is taken
  // and only the holder's quad is retried.
  logic [PORTS-1:0] replay_request;
  logic [3:0]       replay_choice;
  logic             starved;

  always_comb begin
    for (int r = 0; r < PORTS; r++) begin
      replay_request[r] = replaying[r];
      if (sel_live && sel_port == 2'(r)) begin
        replay_request[r] = 1'b0;
      end
      if (cmp_valid && cmp_port == 2'(r)) begin
        replay_request[r] = 1'b0;
      end
      if (replay_planned && replay_port == 2'(r)) begin
        replay_request[r] = 1'b0;
      end
      if (reserve_hold && reserve_port != 2'(r)) begin
        replay_request[r] = 1'b0;
      end
    end
    replay_choice = rr_pick(replay_request, replay_port);
    starved = starve_count == 3'd7;
  end

  // the decision is taken for each case of the quad at the pins (none, one lookup
  // round, more rounds) and for each outcome of the quad in compare, so that the
  // late pins and cmp_defer only select a result
  logic [1:0][PORTS-1:0]      next_replaying;
  logic [2:0][1:0]            plan;
  logic [2:0][1:0][3:0]       offer;

  always_comb begin
    logic [2:0]       in_flight;
    logic             slot_open;
    logic             select_open;
    logic             replay_open;
    logic             own;
    logic [1:0]       next_count;
    logic [PORTS-1:0] candidate;
    logic             give;
    for (int s = 0; s < 2; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        own = cmp_valid && cmp_port == 2'(p);
        next_replaying[s][p] = (replaying[p] && !(own && s == 0 && count[p] == 2'd1)) || (own && s == 1);
      end
    end

    for (int c = 0; c < 3; c++) begin
      in_flight = 3'(sel_busy) + 3'(cmp_valid) + 3'(enter_valid) + 3'(replay_planned) + 3'(c != 0);
      slot_open = slot_free_count > {1'b0, in_flight};
      select_open = !sel_busy_ahead && !(replay_planned && replay_multi) && c != 2;
      replay_open = |replay_request && !tag_bubble_req && select_open && slot_open;
      for (int s = 0; s < 2; s++) begin
        for (int p = 0; p < PORTS; p++) begin
          own = cmp_valid && cmp_port == 2'(p);
          next_count = count[p];
          if (c != 0 && req_ready[p]) begin
            next_count = next_count + 2'd1;
          end
          if (own && s == 0) begin
            next_count = next_count - 2'd1;
          end
          candidate[p] = req_valid[p] && port_enable[p] && next_count != 2'd3 && !next_replaying[s][p];
        end
        give = accept_enable && !reserve_hold && !tag_bubble_req && select_open && slot_open && |candidate;
        plan[c][s] = replay_open && (!give || starved);
        offer[c][s] = '0;
        if (give && !plan[c][s]) begin
          offer[c][s] = rr_pick(candidate, ready_last);
        end
      end
    end
  end

  logic [3:0]                    ready_next;
  logic                          plan_next;
  logic [PORTS-1:0]              replaying_next;
  logic [PORTS-1:0]              leave_port;

  always_comb begin
    logic [1:0] pin_case;
    pin_case = accept ? (pin_multi ? 2'd2 : 2'd1) : 2'd0;
    ready_next = offer[pin_case][cmp_defer];
    plan_next = plan[pin_case][cmp_defer];
    replaying_next = next_replaying[cmp_defer];
    for (int p = 0; p < PORTS; p++) begin
      leave_port[p] = cmp_valid && !cmp_defer && cmp_port == 2'(p);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_ready <= '0;
      ready_last <= '0;
      replay_planned <= 1'b0;
      replay_port <= '0;
      replay_multi <= 1'b0;
      starve_count <= '0;
      replaying <= '0;
      head <= '0;
      count <= '0;
    end else begin
      req_ready <= ready_next;
      if (|ready_next) begin
        ready_last <= encode4(ready_next);
      end

      replay_planned <= plan_next;
      if (plan_next) begin
        replay_port <= encode4(replay_choice);
        replay_multi <= |(entry_multi & entry_bit(encode4(replay_choice), head[encode4(replay_choice)]));
      end

      if (plan_next || replaying_next == '0) begin
        starve_count <= '0;
      end else if (!starved) begin
        starve_count <= starve_count + 3'd1;
      end

      replaying <= replaying_next;
      for (int p = 0; p < PORTS; p++) begin
        count[p] <= count[p] + 2'(accept_port[p]) - 2'(leave_port[p]);
        if (leave_port[p]) begin
          head[p] <= wrap_add(head[p], 2'd1);
        end
      end
    end
  end

  // start of select
  always_comb begin
    start_valid = accept || replay_planned;
    if (accept) begin
      start_port = accept_index;
      start_entry = entry_bit(accept_index, tail[accept_index]);
    end else begin
      start_port = replay_port;
      start_entry = entry_bit(replay_port, head[replay_port]);
    end
  end

  // queue entries
  logic [ENTRIES-1:0] entry_write;
  logic [ENTRIES-1:0] mask_write;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_write[e] = accept_port[e / DEPTH] && tail[e / DEPTH] == 2'(e % DEPTH);
      mask_write[e] = entry_write[e] || (wb_valid && wb_entry[e]);
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                 quad_clk;
    logic                 mask_clk;
    logic [QUAD_BITS-1:0] quad;
    logic                 multi;
    logic [3:0]           line_done;
    logic [15:0]          texel_done;
    logic [3:0]           line_alloc;

    tl1_clock_gate u_quad_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (quad_clk)
    );

    always_ff @(posedge quad_clk) begin
      quad <= {req_texel_sel[(e/DEPTH)*112 +: 112], req_line_valid[(e/DEPTH)*4 +: 4], req_line_addr[(e/DEPTH)*128 +: 128]};
      multi <= port_multi[e / DEPTH];
    end

    tl1_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (mask_write[e]),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      if (entry_write[e]) begin
        line_done <= '0;
        texel_done <= '0;
        line_alloc <= '0;
      end else begin
        line_done <= wb_line_done;
        texel_done <= wb_texel_done;
        line_alloc <= wb_line_alloc;
      end
    end

    assign entry_quad[e] = quad;
    assign entry_multi[e] = multi;
    assign entry_line_done[e] = line_done;
    assign entry_texel_done[e] = texel_done;
    assign entry_line_alloc[e] = line_alloc;
  end

  // quad that starts select: the ready port's pins, or a replaying port's head entry
  always_comb begin
    logic [11:0]          replay_entry;
    logic [QUAD_BITS-1:0] pin_quad;
    replay_entry = entry_bit(replay_port, head[replay_port]);
    pin_quad = '0;
    start_quad = '0;
    if (replay_planned) begin
      for (int e = 0; e < ENTRIES; e++) begin
        start_quad = start_quad | ({268{replay_entry[e]}}
                                   & {entry_line_alloc[e], entry_texel_done[e], entry_line_done[e], entry_quad[e]});
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        pin_quad = {req_texel_sel[p*112 +: 112], req_line_valid[p*4 +: 4], req_line_addr[p*128 +: 128]};
        start_quad[QUAD_BITS-1:0] = start_quad[QUAD_BITS-1:0] | ({QUAD_BITS{req_ready[p]}} & pin_quad);
      end
    end
  end

  always_comb begin
    admit_idle = count == '0 && req_ready == '0 && !replay_planned;
  end

  // invariants
  logic [ENTRIES-1:0] occupied;
  logic [PORTS-1:0]   full;
  logic [PORTS-1:0]   empty;

  always_comb begin
    logic [2:0] offset;
    for (int e = 0; e < ENTRIES; e++) begin
      offset = 3'(e % DEPTH) + 3'd3 - {1'b0, head[e / DEPTH]};
      if (offset >= 3'd3) begin
        offset = offset - 3'd3;
      end
      occupied[e] = offset < {1'b0, count[e / DEPTH]};
    end
    for (int p = 0; p < PORTS; p++) begin
      full[p] = count[p] == 2'd3;
      empty[p] = count[p] == 2'd0;
    end
  end

  ready_onehot: assert property (@(posedge clk) !checks_on || rst || (req_ready & (req_ready - 4'd1)) == '0)
    else $error("req_ready given to more than one port: %b", req_ready);
  accept_has_entry: assert property (@(posedge clk) !checks_on || rst || (accept_port & full) == '0)
    else $error("quad accepted into a full queue: %b", accept_port);
  one_start: assert property (@(posedge clk) !checks_on || rst || !(accept && replay_planned))
    else $error("accepted quad and replay start select together");
  compare_is_head: assert property (@(posedge clk) !checks_on || rst || !cmp_valid || cmp_entry == entry_bit(cmp_port, head[cmp_port]))
    else $error("port %0d passes compare out of order", cmp_port);
  replaying_not_ready: assert property (@(posedge clk) !checks_on || rst || (req_ready & replaying) == '0)
    else $error("req_ready given to a replaying port: %b", req_ready & replaying);
  replaying_not_empty: assert property (@(posedge clk) !checks_on || rst || (replaying & empty) == '0)
    else $error("port replays with an empty queue: %b", replaying & empty);
  enter_has_slot: assert property (@(posedge clk) !checks_on || rst || !enter_valid || slot_free_count != 4'd0)
    else $error("pass enters with no free slot");
  writeback_occupied: assert property (@(posedge clk) !checks_on || rst || !wb_valid || (wb_entry & occupied) == wb_entry)
    else $error("deferral written back to a free queue entry: %b", wb_entry);
  select_occupied: assert property (@(posedge clk) !checks_on || rst || !sel_busy || (sel_entry & occupied) == sel_entry)
    else $error("select reads a free queue entry: %b", sel_entry);

endmodule
