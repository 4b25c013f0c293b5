module tl1_tag_stage (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // admission
  input  logic          start_valid,
  input  logic [1:0]    start_port,
  input  logic [11:0]   start_entry,
  input  logic [267:0]  start_quad,
  output logic [11:0]   sel_entry,
  output logic          sel_busy,
  output logic          sel_live,
  output logic [1:0]    sel_port,
  output logic          sel_busy_ahead,
  output logic          cmp_valid,
  output logic [1:0]    cmp_port,
  output logic [11:0]   cmp_entry,
  output logic          cmp_defer,
  output logic          reserve_hold,
  output logic [1:0]    reserve_port,
  output logic          wb_valid,
  output logic [11:0]   wb_entry,
  output logic [3:0]    wb_line_done,
  output logic [15:0]   wb_texel_done,
  output logic [3:0]    wb_line_alloc,
  input  logic          admit_idle,

  // miss table
  input  logic [15:0]   mt_valid,
  input  logic [143:0]  mt_line_slot,
  input  logic [383:0]  mt_tag,
  input  logic [15:0]   mt_tag_pending,
  input  logic [3:0]    mt_alloc_ptr,
  input  logic [4:0]    mt_free_count,
  input  logic [7:0]    tw_valid,
  input  logic [47:0]   tw_set,
  input  logic [191:0]  tw_tag,
  input  logic [15:0]   wait_clear,
  output logic [3:0]    alloc_valid,
  output logic [35:0]   alloc_line_slot,
  output logic [127:0]  alloc_line_addr,
  output logic [7:0]    tw_done,

  // slot table
  input  logic [7:0]    slot_valid,
  input  logic [31:0]   slot_line_valid,
  input  logic [287:0]  slot_line_slot,
  input  logic [7:0]    slot_eligible,
  output logic          enter_valid,
  output logic [1:0]    enter_port,
  output logic          enter_last,
  output logic [15:0]   enter_wait,
  output logic [3:0]    enter_line_valid,
  output logic [35:0]   enter_line_slot,
  output logic [223:0]  enter_fields,

  // core control
  input  logic          tag_clear_valid,
  input  logic [5:0]    tag_clear_set,

  // return stage
  input  logic [3:0]    ret_valid,
  output logic [2:0]    hit_inc,
  output logic [2:0]    miss_inc,
  output logic          pipe_empty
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

  logic [7:0][27:0] tag_rdata;

  // quad in select
  logic             sel_clk;
  logic [267:0]     sel_quad;

  tl1_clock_gate u_sel_gate (
    .clk         (clk),
    .enable      (start_valid),
    .test_enable (scan_en),
    .gated_clk   (sel_clk)
  );

  always_ff @(posedge sel_clk) begin
    sel_quad <= start_quad;
  end

  logic [3:0][31:0] sel_addr;
  logic [3:0]       sel_line_valid;
  logic [3:0]       sel_line_done;
  logic [3:0]       sel_active;

  always_comb begin
    sel_addr = sel_quad[127:0];
    sel_line_valid = sel_quad[131:128];
    sel_line_done = sel_quad[247:244];
    sel_active = sel_line_valid & ~sel_line_done;
  end

  // lookup rounds
  logic            sel_first;
  logic [3:0]      sel_pending;
  logic [3:0]      read_prev;
  logic [3:0]      lookup;
  logic [3:0]      leader;
  logic [3:0]      read_now;
  logic            last_round;
  logic [3:0]      bank_read;
  logic [3:0][5:0] bank_set;
  logic [3:0]      bank_used;

  always_comb begin
    lookup = '0;
    if (sel_busy) begin
      lookup = sel_first ? sel_active : sel_pending;
    end

    for (int l = 0; l < 4; l++) begin
      leader[l] = lookup[l];
      for (int m = 0; m < l; m++) begin
        if (lookup[m] && sel_addr[m][1:0] == sel_addr[l][1:0]) begin
          leader[l] = 1'b0;
        end
      end
    end

    for (int l = 0; l < 4; l++) begin
      read_now[l] = 1'b0;
      for (int m = 0; m <= l; m++) begin
        if (leader[m] && sel_addr[m][7:0] == sel_addr[l][7:0]) begin
          read_now[l] = lookup[l];
        end
      end
    end

    last_round = (lookup & ~read_now) == '0;

    sel_busy_ahead = 1'b0;
    for (int l = 0; l < 4; l++) begin
      for (int m = l + 1; m < 4; m++) begin
        for (int n = m + 1; n < 4; n++) begin
          if (lookup[l] && lookup[m] && lookup[n]
              && sel_addr[l][1:0] == sel_addr[m][1:0] && sel_addr[m][1:0] == sel_addr[n][1:0]
              && sel_addr[l][7:2] != sel_addr[m][7:2] && sel_addr[m][7:2] != sel_addr[n][7:2]
              && sel_addr[l][7:2] != sel_addr[n][7:2]) begin
            sel_busy_ahead = 1'b1;
          end
        end
      end
    end

    for (int b = 0; b < 4; b++) begin
      bank_read[b] = 1'b0;
      bank_set[b] = '0;
      bank_used[b] = 1'b0;
      for (int l = 0; l < 4; l++) begin
        if (sel_addr[l][1:0] == 2'(b)) begin
          bank_read[b] = bank_read[b] | read_now[l];
          bank_set[b] = bank_set[b] | ({6{leader[l]}} & sel_addr[l][7:2]);
          bank_used[b] = bank_used[b] | sel_active[l];
        end
      end
    end
  end

  // select register
  logic kill_select;
  logic kill_start;

  always_comb begin
    kill_select = cmp_defer && cmp_port == sel_port;
    kill_start = cmp_defer && cmp_port == start_port;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sel_busy <= 1'b0;
      sel_live <= 1'b0;
      sel_first <= 1'b0;
      sel_pending <= '0;
      sel_port <= '0;
      sel_entry <= '0;
      read_prev <= '0;
    end else begin
      read_prev <= read_now;
      if (start_valid) begin
        sel_busy <= 1'b1;
        sel_live <= !kill_start;
        sel_first <= 1'b1;
        sel_port <= start_port;
        sel_entry <= start_entry;
      end else if (!last_round) begin
        sel_live <= sel_live && !kill_select;
        sel_first <= 1'b0;
        sel_pending <= lookup & ~read_now;
      end else begin
        sel_busy <= 1'b0;
        sel_live <= 1'b0;
        sel_first <= 1'b0;
      end
    end
  end

  // hits of earlier rounds, compared in the cycle after their read
  logic [3:0][1:0] capture_hit;

  for (genvar l = 0; l < 4; l++) begin : g_capture
    logic       capture_clk;
    logic [1:0] hits;

    tl1_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (sel_busy && !sel_first && read_prev[l]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      for (int w = 0; w < 2; w++) begin
        hits[w] <= tag_rdata[{sel_addr[l][1:0], 1'(w)}][24] && tag_rdata[{sel_addr[l][1:0], 1'(w)}][23:0] == sel_addr[l][31:8];
      end
    end

    assign capture_hit[l] = hits;
  end

  // victim bits, one per set
  logic [3:0][63:0] victim;

  // references seen in select, corrected in compare for changes made in the select cycle
  logic [3:0][1:0][15:0] pre_entry_match;
  logic [3:0][1:0]       pre_mt_match;
  logic [3:0][1:0][3:0]  pre_mt_index;
  logic [3:0][1:0]       pre_mt_pending;
  logic [3:0][1:0]       pre_pend_hit;
  logic [3:0][1:0][7:0]  pre_slot_ref;
  logic [3:0][1:0]       pre_enter_ref;
  logic [3:0]            pre_victim;
  logic [3:0][3:0]       pre_same_set;
  logic [3:0][3:0]       pre_same_addr;
  logic [3:0][3:0]       pre_bank;

  always_comb begin
    logic [7:0]  place;
    logic [15:0] place_match;
    logic [23:0] entry_tag;
    for (int l = 0; l < 4; l++) begin
      place = {sel_addr[l][1:0], sel_addr[l][7:2]};
      pre_victim[l] = victim[sel_addr[l][1:0]][sel_addr[l][7:2]];
      pre_bank[l] = {3'b000, read_now[l]} << sel_addr[l][1:0];
      for (int m = 0; m < 4; m++) begin
        pre_same_set[l][m] = m != l && sel_addr[m][7:0] == sel_addr[l][7:0];
        pre_same_addr[l][m] = m != l && sel_addr[m] == sel_addr[l];
      end

      for (int e = 0; e < 16; e++) begin
        place_match[e] = mt_valid[e] && mt_line_slot[e*9+1 +: 8] == place;
      end

      for (int w = 0; w < 2; w++) begin
        pre_mt_index[l][w] = '0;
        entry_tag = '0;
        for (int e = 0; e < 16; e++) begin
          pre_entry_match[l][w][e] = place_match[e] && mt_line_slot[e*9] == 1'(w);
          pre_mt_index[l][w] = pre_mt_index[l][w] | ({4{pre_entry_match[l][w][e]}} & 4'(e));
          entry_tag = entry_tag | ({24{pre_entry_match[l][w][e]}} & mt_tag[e*24 +: 24]);
        end
        pre_mt_match[l][w] = |pre_entry_match[l][w];
        pre_mt_pending[l][w] = |(pre_entry_match[l][w] & mt_tag_pending);
        pre_pend_hit[l][w] = entry_tag == sel_addr[l][31:8];

        for (int a = 0; a < 8; a++) begin
          pre_slot_ref[l][w][a] = 1'b0;
          for (int n = 0; n < 4; n++) begin
            if (slot_valid[a] && slot_line_valid[a*4+n] && slot_line_slot[(a*4+n)*9 +: 9] == {place, 1'(w)}) begin
              pre_slot_ref[l][w][a] = 1'b1;
            end
          end
        end

        pre_enter_ref[l][w] = 1'b0;
        for (int n = 0; n < 4; n++) begin
          if (enter_valid && enter_line_valid[n] && enter_line_slot[n*9 +: 9] == {place, 1'(w)}) begin
            pre_enter_ref[l][w] = 1'b1;
          end
        end
      end
    end
  end

  // texels of the quad in select
  logic [15:0]          pre_texel_need;
  logic [15:0]          pre_texel_zero;
  logic [15:0][1:0]     pre_texel_first;
  logic [3:0][3:0][3:0] pre_texel_conflict;

  always_comb begin
    logic [3:0][1:0]  sel_first_copy;
    logic             texel_valid;
    logic [1:0]       texel_line_sel;
    logic [15:0][1:0] texel_bank;
    for (int l = 0; l < 4; l++) begin
      sel_first_copy[l] = 2'(l);
      for (int m = 3; m >= 0; m--) begin
        if (m < l && sel_active[m] && pre_same_addr[l][m]) begin
          sel_first_copy[l] = 2'(m);
        end
      end
    end

    for (int t = 0; t < 16; t++) begin
      texel_valid = sel_quad[132+t*7+6] && !sel_quad[248+t];
      texel_line_sel = sel_quad[132+t*7+4 +: 2];
      pre_texel_need[t] = texel_valid && sel_line_valid[texel_line_sel];
      pre_texel_zero[t] = texel_valid && !sel_line_valid[texel_line_sel];
      pre_texel_first[t] = sel_first_copy[texel_line_sel];
      texel_bank[t] = {sel_quad[132+t*7+3], sel_addr[texel_line_sel][0]};
    end

    // two lines that share a texel bank always differ in row, because lines of one
    // tag bank and set lie in different ways, so the way is not needed here
    for (int q = 0; q < 4; q++) begin
      for (int y = 0; y < 4; y++) begin
        for (int x = 0; x < 4; x++) begin
          pre_texel_conflict[q][y][x] = texel_bank[y*4+q] == texel_bank[x*4+q] && pre_texel_first[y*4+q] != pre_texel_first[x*4+q];
        end
      end
    end
  end

  // compare register
  logic                  cmp_load;
  logic                  cmp_clk;
  logic [3:0][31:0]      cmp_addr;
  logic [3:0]            cmp_line_valid;
  logic [3:0]            cmp_old_line_done;
  logic [3:0]            cmp_old_line_alloc;
  logic [15:0][6:0]      cmp_texel;
  logic [15:0]           cmp_old_texel_done;
  logic [3:0][3:0]       cmp_bank;
  logic [3:0]            cmp_captured;
  logic [3:0][1:0]       cmp_mt_match;
  logic [3:0][1:0][3:0]  cmp_mt_index;
  logic [3:0][1:0]       cmp_mt_pending;
  logic [3:0][1:0]       cmp_pend_hit;
  logic [3:0][1:0][7:0]  cmp_slot_ref;
  logic [3:0][1:0]       cmp_enter_ref;
  logic [3:0]            cmp_victim;
  logic [3:0][3:0]       cmp_same_set;
  logic [3:0][3:0]       cmp_same_addr;
  logic [15:0]           cmp_texel_need;
  logic [15:0]           cmp_texel_zero;
  logic [15:0][1:0]      cmp_texel_first;
  logic [3:0][3:0][3:0]  cmp_texel_conflict;

  assign cmp_load = sel_busy && last_round;

  tl1_clock_gate u_cmp_gate (
    .clk         (clk),
    .enable      (cmp_load),
    .test_enable (scan_en),
    .gated_clk   (cmp_clk)
  );

  always_ff @(posedge cmp_clk) begin
    cmp_port <= sel_port;
    cmp_entry <= sel_entry;
    cmp_addr <= sel_addr;
    cmp_line_valid <= sel_line_valid;
    cmp_old_line_done <= sel_line_done;
    cmp_old_line_alloc <= sel_quad[267:264];
    cmp_texel <= sel_quad[243:132];
    cmp_old_texel_done <= sel_quad[263:248];
    cmp_bank <= pre_bank;
    cmp_captured <= ~read_now;
    cmp_mt_match <= pre_mt_match;
    cmp_mt_index <= pre_mt_index;
    cmp_mt_pending <= pre_mt_pending;
    cmp_pend_hit <= pre_pend_hit;
    cmp_slot_ref <= pre_slot_ref;
    cmp_enter_ref <= pre_enter_ref;
    cmp_victim <= pre_victim;
    cmp_same_set <= pre_same_set;
    cmp_same_addr <= pre_same_addr;
    cmp_texel_need <= pre_texel_need;
    cmp_texel_zero <= pre_texel_zero;
    cmp_texel_first <= pre_texel_first;
    cmp_texel_conflict <= pre_texel_conflict;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmp_valid <= 1'b0;
    end else begin
      cmp_valid <= cmp_load && sel_live && !kill_select;
    end
  end

  // state that changed since select
  logic [15:0]      wait_clear_last;
  logic [3:0]       last_alloc_valid;
  logic [3:0]       last_alloc_toggle;
  logic [3:0][31:0] last_alloc_addr;
  logic [3:0]       last_alloc_way;
  logic [3:0][3:0]  last_alloc_entry;

  always_ff @(posedge clk) begin
    wait_clear_last <= wait_clear;
  end

  // hits
  logic [3:0][1:0]       hit_way;
  logic [3:0][1:0]       external_ref;
  logic [3:0][1:0][15:0] hit_wait;
  logic [3:0][1:0]       fill_open;
  logic [3:0]            victim_bit;

  always_comb begin
    logic        sram_hit;
    logic        recent_match;
    logic        recent_hit;
    logic        recent_toggle;
    logic [15:0] recent_wait;
    logic        pending;
    logic        pending_hit;
    logic        entry_live;
    logic        enter_ref;
    for (int l = 0; l < 4; l++) begin
      recent_toggle = 1'b0;
      for (int n = 0; n < 4; n++) begin
        if (last_alloc_toggle[n] && last_alloc_addr[n][7:0] == cmp_addr[l][7:0]) begin
          recent_toggle = 1'b1;
        end
      end
      victim_bit[l] = cmp_victim[l] ^ recent_toggle;

      for (int w = 0; w < 2; w++) begin
        // every bank is compared and the line's bank picks the result, to keep the
        // bank select off the path from the SRAM outputs
        sram_hit = cmp_captured[l] && capture_hit[l][w];
        for (int b = 0; b < 4; b++) begin
          if (cmp_bank[l][b] && tag_rdata[b*2+w][24] && tag_rdata[b*2+w][23:0] == cmp_addr[l][31:8]) begin
            sram_hit = 1'b1;
          end
        end

        recent_match = 1'b0;
        recent_hit = 1'b0;
        recent_wait = '0;
        for (int n = 0; n < 4; n++) begin
          if (last_alloc_valid[n] && last_alloc_addr[n][7:0] == cmp_addr[l][7:0] && last_alloc_way[n] == 1'(w)) begin
            recent_match = 1'b1;
            recent_wait = recent_wait | (16'b1 << last_alloc_entry[n]);
            if (last_alloc_addr[n][31:8] == cmp_addr[l][31:8]) begin
              recent_hit = 1'b1;
            end
          end
        end

        pending = (cmp_mt_match[l][w] && cmp_mt_pending[l][w]) || recent_match;
        pending_hit = (cmp_mt_match[l][w] && cmp_mt_pending[l][w] && cmp_pend_hit[l][w]) || recent_hit;
        hit_way[l][w] = pending ? pending_hit : sram_hit;

        entry_live = cmp_mt_match[l][w] && !wait_clear_last[cmp_mt_index[l][w]];
        hit_wait[l][w] = ({16{entry_live}} & (16'b1 << cmp_mt_index[l][w])) | recent_wait;
        fill_open[l][w] = entry_live || recent_match;

        enter_ref = 1'b0;
        for (int n = 0; n < 4; n++) begin
          if (enter_valid && enter_line_valid[n] && enter_line_slot[n*9 +: 9] == {cmp_addr[l][1:0], cmp_addr[l][7:2], 1'(w)}) begin
            enter_ref = 1'b1;
          end
        end

        external_ref[l][w] = |(cmp_slot_ref[l][w] & slot_valid) || cmp_enter_ref[l][w] || enter_ref || entry_live || recent_match;
      end
    end
  end

  // lines of the quad
  logic [3:0]      active;
  logic [3:0]      duplicate;
  logic [3:0][1:0] first_copy;
  logic [3:0]      unique_line;

  always_comb begin
    active = cmp_line_valid & ~cmp_old_line_done;
    for (int l = 0; l < 4; l++) begin
      duplicate[l] = 1'b0;
      first_copy[l] = 2'(l);
      for (int m = 3; m >= 0; m--) begin
        if (m < l && active[m] && cmp_same_addr[l][m]) begin
          duplicate[l] = 1'b1;
          first_copy[l] = 2'(m);
        end
      end
    end
    unique_line = active & ~duplicate;
  end

  // quads of each port that have left the tag stage and are not yet presented
  // Quads of one port leave compare and are presented in order, so a quad in
  // compare has an older quad of its port in the cache when its port's count
  // is not zero.
  logic [3:0][3:0] port_cached;
  logic            older_cached;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_cached <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        port_cached[p] <= port_cached[p] + 4'(cmp_valid && !cmp_defer && cmp_port == 2'(p)) - 4'(ret_valid[p]);
      end
    end
  end

  assign older_cached = port_cached[cmp_port] != '0;

  // a quad that the latency limit can cover, as far as compare sees it
  // No older quad of its port is in the cache and no earlier pass of it took
  // a slot, so its slot is the oldest of its port; every line hits a way
  // whose fill has been written, so the slot is ready as it enters; its lines
  // need one lookup in each tag bank and its texels one row of each bank.
  logic [3:0] clean_hit;
  logic       multi_lookup;
  logic       texel_blocked;
  logic       exempt;

  always_comb begin
    multi_lookup = 1'b0;
    for (int l = 0; l < 4; l++) begin
      clean_hit[l] = (hit_way[l][0] && !fill_open[l][0]) || (hit_way[l][1] && !fill_open[l][1]);
      for (int m = l + 1; m < 4; m++) begin
        if (active[l] && active[m] && cmp_addr[l][1:0] == cmp_addr[m][1:0] && cmp_addr[l][7:2] != cmp_addr[m][7:2]) begin
          multi_lookup = 1'b1;
        end
      end
    end
    exempt = !older_cached && cmp_old_line_done == '0 && !multi_lookup && !texel_blocked
             && (unique_line & ~clean_hit) == '0;
  end

  // reservation for a deferred line
  // One port at a time holds it, for the line that its head quad could not
  // resolve. A line of another port's quad in that line's set may then not
  // allocate, and it hits only when its quad is one that the latency limit
  // can cover; such a quad is served in one pass and its slot is ready and
  // the oldest of its port as it enters, so it keeps the set's ways only
  // until its grant. Once the holder has also lacked a miss table entry, no
  // line of another port allocates.
  logic [3:0]      starving;
  logic [3:0][7:0] starve_place;
  logic [3:0]      starve_entry;
  logic            reserve_valid;
  logic [7:0]      reserve_place;
  logic            reserve_entry;
  logic [3:0]      reserved_set;
  logic            alloc_blocked;
  logic [3:0]      open_line;

  always_comb begin
    reserve_place = starve_place[reserve_port];
    reserve_entry = starve_entry[reserve_port];
    for (int l = 0; l < 4; l++) begin
      reserved_set[l] = reserve_valid && cmp_port != reserve_port && cmp_addr[l][7:0] == reserve_place;
    end
    alloc_blocked = reserve_valid && reserve_entry && cmp_port != reserve_port;
    open_line = unique_line & ~reserved_set;
  end

  // victim and miss table entry of each line
  logic [3:0]      hit_line;
  logic [3:0]      miss_line;
  logic [3:0]      want;
  logic [3:0]      alloc_way;
  logic [3:0]      first_victim;
  logic [3:0][1:0] want_before;
  logic [3:0]      alloc;
  logic [3:0]      toggle;
  logic [3:0][3:0] alloc_entry;
  logic [3:0]      resolved_unique;
  logic [3:0]      way_unique;
  logic [3:0]      resolved;
  logic [3:0]      line_way;
  logic [3:0]      entry_open;

  always_comb begin
    logic [1:0] quad_ref;
    logic [1:0] free;
    logic       earlier_one;
    logic       earlier_two;
    logic       found;
    logic       before_one;
    logic       before_two;
    logic       before_three;
    for (int l = 0; l < 4; l++) begin
      hit_line[l] = (open_line[l] && (hit_way[l][0] || hit_way[l][1])) || (unique_line[l] && reserved_set[l] && exempt);
      miss_line[l] = open_line[l] && !hit_way[l][0] && !hit_way[l][1];
    end

    for (int l = 0; l < 4; l++) begin
      for (int w = 0; w < 2; w++) begin
        quad_ref[w] = 1'b0;
        for (int m = 0; m < 4; m++) begin
          if (open_line[m] && cmp_same_set[l][m] && hit_way[m][w]) begin
            quad_ref[w] = 1'b1;
          end
        end
        free[w] = !external_ref[l][w] && !quad_ref[w];
      end

      earlier_one = 1'b0;
      earlier_two = 1'b0;
      for (int m = 0; m < l; m++) begin
        if (miss_line[m] && cmp_same_set[l][m]) begin
          earlier_one = 1'b1;
        end
        for (int n = m + 1; n < l; n++) begin
          if (miss_line[m] && miss_line[n] && cmp_same_set[l][m] && cmp_same_set[l][n]) begin
            earlier_two = 1'b1;
          end
        end
      end

      if (free == 2'b11) begin
        found = !earlier_two;
        alloc_way[l] = victim_bit[l] ^ earlier_one;
        first_victim[l] = !earlier_one;
      end else begin
        found = free != 2'b00 && !earlier_one;
        alloc_way[l] = free[1];
        first_victim[l] = 1'b0;
      end
      want[l] = miss_line[l] && found;
    end

    for (int k = 0; k < 4; k++) begin
      entry_open[k] = mt_free_count > 5'(k) && !alloc_blocked;
    end

    // entry n of this cycle is free when more than n entries are
    for (int l = 0; l < 4; l++) begin
      before_one = 1'b0;
      before_two = 1'b0;
      before_three = 1'b0;
      for (int m = 0; m < l; m++) begin
        before_one = before_one | want[m];
        for (int n = m + 1; n < l; n++) begin
          before_two = before_two | (want[m] && want[n]);
          for (int k = n + 1; k < l; k++) begin
            before_three = before_three | (want[m] && want[n] && want[k]);
          end
        end
      end
      want_before[l] = before_three ? 2'd3 : before_two ? 2'd2 : before_one ? 2'd1 : 2'd0;
      alloc[l] = want[l] && entry_open[0] && (!before_one || entry_open[1])
                 && (!before_two || entry_open[2]) && (!before_three || entry_open[3]);
      toggle[l] = alloc[l] && first_victim[l];
      alloc_entry[l] = mt_alloc_ptr + 4'(want_before[l]);
      resolved_unique[l] = hit_line[l] || alloc[l];
      way_unique[l] = hit_line[l] ? hit_way[l][1] : alloc_way[l];
    end

    for (int l = 0; l < 4; l++) begin
      resolved[l] = active[l] && resolved_unique[first_copy[l]];
      line_way[l] = way_unique[first_copy[l]];
    end
  end

  // texels
  logic [15:0][1:0]  texel_line;
  logic [15:0][15:0] take_table;
  logic [15:0]       taken;
  logic              remain;

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      texel_line[t] = cmp_texel[t][5:4];
    end
  end

  // texels taken for each of the 16 patterns of resolved unique lines, so that the
  // late resolved vector only selects a column
  always_comb begin
    logic [3:0] combo;
    logic [3:0] taken_here;
    for (int r = 0; r < 16; r++) begin
      combo = 4'(r);
      for (int q = 0; q < 4; q++) begin
        taken_here = '0;
        for (int x = 0; x < 4; x++) begin
          taken_here[x] = cmp_texel_need[x*4+q] && combo[cmp_texel_first[x*4+q]];
          for (int y = 0; y < x; y++) begin
            if (taken_here[y] && cmp_texel_conflict[q][y][x]) begin
              taken_here[x] = 1'b0;
            end
          end
          take_table[x*4+q][r] = taken_here[x];
        end
      end
    end
  end

  // with every line resolved a texel is left over only by a bank conflict, which is
  // known early, so a deferral then follows from the lines alone

  always_comb begin
    logic [3:0] taken_here;
    texel_blocked = 1'b0;
    for (int q = 0; q < 4; q++) begin
      taken_here = '0;
      for (int x = 0; x < 4; x++) begin
        taken_here[x] = cmp_texel_need[x*4+q] && unique_line[cmp_texel_first[x*4+q]];
        for (int y = 0; y < x; y++) begin
          if (taken_here[y] && cmp_texel_conflict[q][y][x]) begin
            taken_here[x] = 1'b0;
          end
        end
        if (cmp_texel_need[x*4+q] && !taken_here[x]) begin
          texel_blocked = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      taken[t] = take_table[t][resolved_unique];
    end
    remain = (unique_line & ~resolved_unique) != '0 || texel_blocked;
    cmp_defer = cmp_valid && remain;
  end

  // lines that this pass leaves unresolved
  logic [3:0] lacking;
  logic       lacking_entry;
  logic [7:0] lacking_place;

  always_comb begin
    lacking = unique_line & ~resolved_unique;
    lacking_entry = (want & ~alloc) != '0;
    lacking_place = '0;
    for (int l = 3; l >= 0; l--) begin
      if (lacking[l]) begin
        lacking_place = cmp_addr[l][7:0];
      end
    end
  end

  // a port starves from a pass that leaves a line unresolved until one that
  // leaves none, and the reservation goes round the starving ports in turn
  function automatic logic [1:0] next_port(input logic [3:0] request, input logic [1:0] last);
    logic [1:0] index;
    logic [1:0] pick;
    pick = last;
    for (int k = 4; k >= 1; k--) begin
      index = last + 2'(k);
      if (request[index]) begin
        pick = index;
      end
    end
    return pick;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      starving <= '0;
      reserve_valid <= 1'b0;
      reserve_port <= '0;
    end else begin
      if (cmp_valid) begin
        starving[cmp_port] <= lacking != '0;
      end
      if (reserve_valid) begin
        if (!starving[reserve_port]) begin
          reserve_valid <= 1'b0;
        end
      end else if (starving != '0) begin
        reserve_valid <= 1'b1;
        reserve_port <= next_port(starving, reserve_port);
      end
    end
  end

  // next enter register
  logic         next_enter_valid;
  logic [15:0]  next_enter_wait;
  logic [35:0]  next_line_slot;
  logic [223:0] next_fields;

  always_comb begin
    logic [1:0] line;
    next_enter_valid = cmp_valid && (resolved != '0 || !remain);

    next_enter_wait = '0;
    for (int l = 0; l < 4; l++) begin
      for (int w = 0; w < 2; w++) begin
        if (hit_line[l] && hit_way[l][w]) begin
          next_enter_wait = next_enter_wait | hit_wait[l][w];
        end
      end
      if (alloc[l]) begin
        next_enter_wait = next_enter_wait | (16'b1 << alloc_entry[l]);
      end
    end
    next_enter_wait = next_enter_wait & ~wait_clear;

    for (int l = 0; l < 4; l++) begin
      next_line_slot[l*9 +: 9] = {cmp_addr[l][1:0], cmp_addr[l][7:2], line_way[l]};
    end

    // texel t = x*4+q goes to partition q's fields, pixel x
    for (int t = 0; t < 16; t++) begin
      line = texel_line[t];
      next_fields[((t % 4) * 4 + t / 4) * 14 +: 14] = {taken[t], cmp_texel[t][3], cmp_addr[line][0], cmp_texel[t][2],
                                 cmp_addr[line][7:2], line_way[line], cmp_addr[line][1], cmp_texel[t][1:0]};
    end
  end

  // enter register, with the pass's progress for a deferral
  logic             enter_clk;
  logic [3:0]       done_lines;
  logic [15:0]      done_texels;
  logic [3:0][15:0] line_texels;
  logic [3:0]       enter_resolved;
  logic [3:0]       enter_alloc;
  logic [3:0]       done_alloc;
  logic [3:0]       line_finished;
  logic [3:0]       line_missed;

  tl1_clock_gate u_enter_gate (
    .clk         (clk),
    .enable      (cmp_valid),
    .test_enable (scan_en),
    .gated_clk   (enter_clk)
  );

  always_ff @(posedge enter_clk) begin
    enter_port <= cmp_port;
    enter_last <= !remain;
    enter_wait <= next_enter_wait;
    enter_line_valid <= resolved;
    enter_line_slot <= next_line_slot;
    enter_fields <= next_fields;
    wb_entry <= cmp_entry;
    done_lines <= cmp_old_line_done;
    done_texels <= cmp_old_texel_done | cmp_texel_zero;
    done_alloc <= cmp_old_line_alloc;
    for (int p = 0; p < 4; p++) begin
      if (cmp_port == 2'(p) && lacking != '0) begin
        starve_place[p] <= lacking_place;
        starve_entry[p] <= (starving[p] && starve_entry[p]) || lacking_entry;
      end
    end
    for (int l = 0; l < 4; l++) begin
      for (int t = 0; t < 16; t++) begin
        line_texels[l][t] <= cmp_texel_need[t] && texel_line[t] == 2'(l);
      end
      last_alloc_addr[l] <= cmp_addr[l];
      last_alloc_way[l] <= alloc_way[l];
      last_alloc_entry[l] <= alloc_entry[l];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enter_valid <= 1'b0;
      wb_valid <= 1'b0;
      last_alloc_valid <= '0;
      last_alloc_toggle <= '0;
      enter_resolved <= '0;
      enter_alloc <= '0;
      hit_inc <= '0;
      miss_inc <= '0;
    end else begin
      enter_valid <= next_enter_valid;
      wb_valid <= cmp_defer;
      last_alloc_valid <= {4{cmp_valid}} & alloc;
      last_alloc_toggle <= {4{cmp_valid}} & toggle;
      enter_resolved <= {4{cmp_valid}} & resolved;
      enter_alloc <= {4{cmp_valid}} & alloc;
      hit_inc <= 3'(line_finished[0] && !line_missed[0]) + 3'(line_finished[1] && !line_missed[1])
                 + 3'(line_finished[2] && !line_missed[2]) + 3'(line_finished[3] && !line_missed[3]);
      miss_inc <= 3'(line_finished[0] && line_missed[0]) + 3'(line_finished[1] && line_missed[1])
                  + 3'(line_finished[2] && line_missed[2]) + 3'(line_finished[3] && line_missed[3]);
    end
  end

  // progress masks of a deferred quad, written back one cycle after compare
  always_comb begin
    logic [15:0] texels_taken;
    for (int t = 0; t < 16; t++) begin
      texels_taken[t] = enter_fields[((t % 4) * 4 + t / 4) * 14 + 13];
    end
    wb_texel_done = done_texels | texels_taken;
    wb_line_alloc = done_alloc | enter_alloc;
    for (int l = 0; l < 4; l++) begin
      line_finished[l] = enter_resolved[l] && (line_texels[l] & ~texels_taken) == '0;
      wb_line_done[l] = done_lines[l] || line_finished[l];
    end
    line_missed = wb_line_alloc;
  end

  // allocations, packed from 0
  always_comb begin
    alloc_valid = '0;
    alloc_line_slot = '0;
    alloc_line_addr = '0;
    for (int n = 0; n < 4; n++) begin
      for (int l = 0; l < 4; l++) begin
        if (cmp_valid && alloc[l] && want_before[l] == 2'(n)) begin
          alloc_valid[n] = 1'b1;
          alloc_line_slot[n*9 +: 9] = {cmp_addr[l][1:0], cmp_addr[l][7:2], alloc_way[l]};
          alloc_line_addr[n*32 +: 32] = cmp_addr[l];
        end
      end
    end
  end

  // victim bit update
  for (genvar b = 0; b < 4; b++) begin : g_victim
    logic        victim_clk;
    logic        victim_enable;
    logic [63:0] flip;
    logic [63:0] bits;

    always_comb begin
      victim_enable = rst;
      flip = '0;
      for (int l = 0; l < 4; l++) begin
        if (cmp_addr[l][1:0] == 2'(b)) begin
          victim_enable = victim_enable | (cmp_valid && active[l]);
          flip = flip | ({63'b0, toggle[l]} << cmp_addr[l][7:2]);
        end
      end
    end

    tl1_clock_gate u_victim_gate (
      .clk         (clk),
      .enable      (victim_enable),
      .test_enable (scan_en),
      .gated_clk   (victim_clk)
    );

    always_ff @(posedge victim_clk) begin
      if (rst) begin
        bits <= '0;
      end else begin
        bits <= bits ^ flip;
      end
    end

    assign victim[b] = bits;
  end

  // tag SRAM ports
  logic [7:0]       sram_read;
  logic [7:0]       sram_ce;
  logic [7:0]       sram_we;
  logic [7:0][5:0]  sram_addr;
  logic [7:0][27:0] sram_wdata;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      sram_read[k] = sel_live && bank_read[k/2];
      tw_done[k] = tw_valid[k] && !(sel_live && bank_used[k/2]) && !tag_clear_valid;
      sram_ce[k] = sram_read[k] || tw_done[k] || tag_clear_valid;
      sram_we[k] = tw_done[k] || tag_clear_valid;
      if (tag_clear_valid) begin
        sram_addr[k] = tag_clear_set;
        sram_wdata[k] = '0;
      end else if (tw_done[k]) begin
        sram_addr[k] = tw_set[k*6 +: 6];
        sram_wdata[k] = {3'b000, 1'b1, tw_tag[k*24 +: 24]};
      end else begin
        sram_addr[k] = bank_set[k/2];
        sram_wdata[k] = '0;
      end
    end
  end

  tl1_tag_sram u_tag_sram0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (sram_wdata[0]),
    .rdata (tag_rdata[0])
  );

  tl1_tag_sram u_tag_sram1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (sram_wdata[1]),
    .rdata (tag_rdata[1])
  );

  tl1_tag_sram u_tag_sram2 (
    .clk   (clk),
    .ce    (sram_ce[2]),
    .we    (sram_we[2]),
    .addr  (sram_addr[2]),
    .wdata (sram_wdata[2]),
    .rdata (tag_rdata[2])
  );

  tl1_tag_sram u_tag_sram3 (
    .clk   (clk),
    .ce    (sram_ce[3]),
    .we    (sram_we[3]),
    .addr  (sram_addr[3]),
    .wdata (sram_wdata[3]),
    .rdata (tag_rdata[3])
  );

  tl1_tag_sram u_tag_sram4 (
    .clk   (clk),
    .ce    (sram_ce[4]),
    .we    (sram_we[4]),
    .addr  (sram_addr[4]),
    .wdata (sram_wdata[4]),
    .rdata (tag_rdata[4])
  );

  tl1_tag_sram u_tag_sram5 (
    .clk   (clk),
    .ce    (sram_ce[5]),
    .we    (sram_we[5]),
    .addr  (sram_addr[5]),
    .wdata (sram_wdata[5]),
    .rdata (tag_rdata[5])
  );

  tl1_tag_sram u_tag_sram6 (
    .clk   (clk),
    .ce    (sram_ce[6]),
    .we    (sram_we[6]),
    .addr  (sram_addr[6]),
    .wdata (sram_wdata[6]),
    .rdata (tag_rdata[6])
  );

  tl1_tag_sram u_tag_sram7 (
    .clk   (clk),
    .ce    (sram_ce[7]),
    .we    (sram_we[7]),
    .addr  (sram_addr[7]),
    .wdata (sram_wdata[7]),
    .rdata (tag_rdata[7])
  );

  always_comb begin
    pipe_empty = admit_idle && !sel_busy && !cmp_valid && !enter_valid;
  end

  // progress of the reserved line
  // A way of the reserved set is held for long by a miss table entry, by a
  // slot that is not eligible (it waits for a fill or for an older slot of
  // its port) or by the enter register with a wait. Other ports cannot make
  // such holders there: their lines do not allocate in the set, and their
  // quads that hit in it enter ready and as the oldest slot of their port.
  // A way held by none of these is free, or held only until grants that
  // the arbiter makes in order of age.
  localparam int RESERVE_LIMIT = 64;

  logic [1:0] reserve_way_long;
  logic       reserve_short;
  logic [6:0] reserve_wait;
  logic       reserve_open;

  always_comb begin
    logic [8:0] line_slot;
    for (int w = 0; w < 2; w++) begin
      line_slot = {reserve_place[1:0], reserve_place[7:2], 1'(w)};
      reserve_way_long[w] = 1'b0;
      for (int a = 0; a < 8; a++) begin
        for (int n = 0; n < 4; n++) begin
          if (slot_valid[a] && !slot_eligible[a] && slot_line_valid[a*4+n] && slot_line_slot[(a*4+n)*9 +: 9] == line_slot) begin
            reserve_way_long[w] = 1'b1;
          end
        end
      end
      for (int e = 0; e < 16; e++) begin
        if (mt_valid[e] && mt_line_slot[e*9 +: 9] == line_slot) begin
          reserve_way_long[w] = 1'b1;
        end
      end
      for (int n = 0; n < 4; n++) begin
        if (enter_valid && enter_wait != '0 && enter_line_valid[n] && enter_line_slot[n*9 +: 9] == line_slot) begin
          reserve_way_long[w] = 1'b1;
        end
      end
    end
    reserve_short = reserve_way_long != 2'b11;
    reserve_open = reserve_valid && reserve_short && (!reserve_entry || mt_free_count != '0)
                   && slot_valid != 8'hff
                   && !(cmp_valid && cmp_port == reserve_port && !(lacking != '0 && lacking_place == reserve_place));
  end

  // hold for the holder
  // When the holder's pass finds no free way in the reserved set while a way
  // is held only until grants, admission takes no quad and retries no quad
  // of another port until the holder's next pass, so those grants free the
  // way and nothing new takes it first.
  always_ff @(posedge clk) begin
    if (rst || !reserve_valid) begin
      reserve_hold <= 1'b0;
    end else if (cmp_valid && cmp_port == reserve_port) begin
      reserve_hold <= lacking != '0 && lacking_place == reserve_place && !lacking_entry && reserve_short;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !reserve_open) begin
      reserve_wait <= '0;
    end else if (reserve_wait != '1) begin
      reserve_wait <= reserve_wait + 7'd1;
    end
  end

  // invariants
  for (genvar p = 0; p < 4; p++) begin : g_port_check
    port_cached_range: assert property (@(posedge clk) !checks_on || rst
                                        || !(port_cached[p] == '0 && ret_valid[p])
                                        && !(port_cached[p] == '1 && cmp_valid && !cmp_defer && cmp_port == 2'(p)))
      else $error("port %0d: quad count in the cache out of range (%0d, presented %b)", p,
                  $sampled(port_cached[p]), $sampled(ret_valid[p]));
  end

  reserve_progress: assert property (@(posedge clk) !checks_on || rst || reserve_wait < 7'(RESERVE_LIMIT))
    else $error("reserved line of port %0d still unresolved %0d cycles after a way was held only until grants", reserve_port, reserve_wait);
  start_on_free_select: assert property (@(posedge clk) !checks_on || rst || !start_valid || last_round)
    else $error("quad started while select still has lookups");
  tag_clear_idle: assert property (@(posedge clk) !checks_on || rst || !tag_clear_valid || !sel_busy && !cmp_valid)
    else $error("tag clear while a quad is in select or compare");
  write_not_read: assert property (@(posedge clk) !checks_on || rst || (tw_done & sram_read) == '0)
    else $error("tag write and select read on one SRAM: %b", tw_done & sram_read);
  alloc_within_free: assert property (@(posedge clk) !checks_on || rst || $countones(alloc_valid) <= 32'(mt_free_count))
    else $error("%0d allocations with %0d free miss entries", $countones(alloc_valid), mt_free_count);

  for (genvar l = 0; l < 4; l++) begin : g_check_line
    one_way_hit: assert property (@(posedge clk) !checks_on || rst || !cmp_valid || !unique_line[l]
                                  || !(hit_way[l][0] && hit_way[l][1]))
      else $error("line %0d hits both ways", l);
    victim_unreferenced: assert property (@(posedge clk) !checks_on || rst || !cmp_valid || !alloc[l] || !external_ref[l][alloc_way[l]])
      else $error("line %0d evicts a referenced way", l);
    spare_bits_zero: assert property (@(posedge clk) !checks_on || rst || !(cmp_valid && active[l] && !cmp_captured[l])
                                      || (tag_rdata[{cmp_addr[l][1:0], 1'b0}][27:25] == '0
                                          && tag_rdata[{cmp_addr[l][1:0], 1'b1}][27:25] == '0))
      else $error("tag word of line %0d has spare bits set", l);
    for (genvar w = 0; w < 2; w++) begin : g_way
      one_entry_per_line_slot: assert property (@(posedge clk) !checks_on || rst || !sel_busy
                                                || (pre_entry_match[l][w] & (pre_entry_match[l][w] - 16'd1)) == '0)
        else $error("two miss entries hold one line slot: %b", pre_entry_match[l][w]);
    end
  end

  for (genvar t = 0; t < 16; t++) begin : g_check_texel
    texel_line_open: assert property (@(posedge clk) !checks_on || rst || !cmp_valid || !cmp_texel_need[t] || !cmp_old_line_done[texel_line[t]])
      else $error("texel %0d pending on a finished line", t);
    for (genvar u = t + 4; u < 16; u += 4) begin : g_pair
      one_row_per_bank: assert property (@(posedge clk) !checks_on || rst
                                         || !(cmp_valid && taken[t] && taken[u]
                                              && next_fields[((t % 4) * 4 + t / 4) * 14 + 11 +: 2] == next_fields[((u % 4) * 4 + u / 4) * 14 + 11 +: 2])
                                         || next_fields[((t % 4) * 4 + t / 4) * 14 + 2 +: 8] == next_fields[((u % 4) * 4 + u / 4) * 14 + 2 +: 8])
        else $error("texels %0d and %0d take one bank at two rows", t, u);
    end
  end

endmodule
