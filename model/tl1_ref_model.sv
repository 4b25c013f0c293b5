package tl1_ref_model;

  localparam int PORTS = 4;
  localparam int LATENCY_LIMIT = 10;
  localparam int INITIAL_CREDITS = 8;

  typedef struct {
    logic [3:0][31:0] line_addr;
    logic [3:0]       line_valid;
    logic [15:0][6:0] texel_sel;
  } quad_t;

  typedef logic [15:0][31:0] texels_t;

  // backing memory

  function automatic logic [31:0] mix(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // lines that differ only in bit 8 share a set and hold complementary words,
  // so a refill that merges into the old line shows at every bit
  function automatic logic [31:0] texel_word(logic [31:0] line, int x, int y);
    logic [31:0] word;
    word = mix(mix(line & ~32'h100) ^ 32'(y * 8 + x));
    return line[8] ? ~word : word;
  endfunction

  function automatic logic [511:0] fill_beat(logic [31:0] line, int beat);
    logic [511:0] data;
    for (int q = 0; q < 4; q++)
      for (int i = 0; i < 4; i++)
        data[q*128 + i*32 +: 32] = texel_word(line, 2 * i + q % 2, 2 * beat + q / 2);
    return data;
  endfunction

  // texel selects

  function automatic bit texel_live(quad_t quad, int k);
    logic [6:0] sel;
    sel = quad.texel_sel[k];
    return sel[6] && quad.line_valid[sel[5:4]];
  endfunction

  function automatic logic [31:0] texel_line(quad_t quad, int k);
    return quad.line_addr[quad.texel_sel[k][5:4]];
  endfunction

  // partition bank {j[1], b[0]} of texel k
  function automatic int texel_bank(quad_t quad, int k);
    return int'({quad.texel_sel[k][3], texel_line(quad, k)[0]});
  endfunction

  function automatic texels_t expected_texels(quad_t quad);
    texels_t texels;
    for (int k = 0; k < 16; k++) begin
      logic [6:0] sel;
      int q;
      sel = quad.texel_sel[k];
      q = k % 4;
      texels[k] = '0;
      if (texel_live(quad, k))
        texels[k] = texel_word(texel_line(quad, k), 2 * int'(sel[1:0]) + q % 2, 2 * int'(sel[3:2]) + q / 2);
    end
    return texels;
  endfunction

  // one lookup in every tag bank, at most two lines of a set, one row in every partition bank
  function automatic bit single_pass(quad_t quad);
    for (int a = 0; a < 4; a++)
      for (int b = a + 1; b < 4; b++)
        if (quad.line_valid[a] && quad.line_valid[b] &&
            quad.line_addr[a][1:0] == quad.line_addr[b][1:0] &&
            quad.line_addr[a][7:2] != quad.line_addr[b][7:2])
          return 0;

    for (int a = 0; a < 4; a++) begin
      logic [31:0] distinct[$];
      if (!quad.line_valid[a])
        continue;
      for (int b = 0; b < 4; b++)
        if (quad.line_valid[b] && quad.line_addr[b][1:0] == quad.line_addr[a][1:0] &&
            !(quad.line_addr[b] inside {distinct}))
          distinct.push_back(quad.line_addr[b]);
      if (distinct.size() > 2)
        return 0;
    end

    for (int k1 = 0; k1 < 16; k1++)
      for (int k2 = k1 + 1; k2 < 16; k2++)
        if (k1 % 4 == k2 % 4 && texel_live(quad, k1) && texel_live(quad, k2) &&
            texel_bank(quad, k1) == texel_bank(quad, k2) &&
            texel_line(quad, k1) != texel_line(quad, k2))
          return 0;
    return 1;
  endfunction

  class quad_record;
    int          id;
    int          port;
    quad_t       quad;
    texels_t     expected;
    int unsigned accept_cycle;
    bit          candidate;
    int          epoch[4];
    int          fresh_after;
    // line read in each partition bank, index q*4+bank
    bit          bank_used[16];
    logic [31:0] bank_line[16];

    function new(int number, int port_index, quad_t request, int unsigned cycle);
      id = number;
      port = port_index;
      quad = request;
      expected = expected_texels(request);
      accept_cycle = cycle;
      foreach (bank_used[n])
        bank_used[n] = 0;
      for (int k = 0; k < 16; k++)
        if (texel_live(request, k)) begin
          int n;
          n = (k % 4) * 4 + texel_bank(request, k);
          bank_used[n] = 1;
          bank_line[n] = texel_line(request, k);
        end
    endfunction

    function bit rows_overlap(quad_record other);
      for (int n = 0; n < 16; n++)
        if (bank_used[n] && other.bank_used[n] && bank_line[n] != other.bank_line[n])
          return 1;
      return 0;
    endfunction
  endclass

  class line_state;
    int epoch = 0;
    bit pending = 0;
    bit resident = 0;
    int last_miss_cycle = -1;
    int filled_miss_cycle = -1;
  endclass

  typedef struct {
    logic [31:0] line;
    int unsigned last_beat;
  } sent_line_t;

  typedef struct {
    logic [31:0] line;
    int          cycle;
  } miss_t;

  // Counters stop at all ones and hold there until a clear or a core reset.
  // Releases 1.0 and 1.1 wrapped instead.
  localparam longint COUNTER_TOP = 64'hffff_ffff;

  function automatic longint counter_after(longint count, longint events);
    return count + events > COUNTER_TOP ? COUNTER_TOP : count + events;
  endfunction

  class reference_model;
    int unsigned now = 0;
    int          errors = 0;
    int          error_print_limit = 20;
    int          next_id = 0;

    quad_record  outstanding[PORTS][$];
    line_state   lines[logic [31:0]];
    miss_t       miss_order[$];
    sent_line_t  unwritten[$];
    int unsigned beats_sent = 0;
    int unsigned credits = 0;
    int          misses_outstanding = 0;

    // quads accepted from flush_from on need fills of misses after flush_cycle
    int          flush_cycle = 0;
    int          flush_from = 0;
    int          older_flush_cycle = 0;

    // figures
    int          max_latency = 0;
    int          qualifying = 0;
    int          presented = 0;
    int          peak_per_cycle = 0;
    int unsigned last_present_cycle = 0;
    int          present_in_cycle = 0;
    int          last_latency[PORTS];
    int unsigned last_presented[PORTS];
    int unsigned accept_cycle[int];
    int unsigned present_cycle[int];

    // counter model
    bit          counters_exact = 1;
    longint      expected_hits = 0;
    longint      expected_misses = 0;
    bit          looked_up[logic [31:0]];
    int          set_lines[int];

    function new();
      void'($value$plusargs("error_limit=%d", error_print_limit));
      foreach (last_latency[p]) begin
        last_latency[p] = 0;
        last_presented[p] = 0;
      end
    endfunction

    function void error(string message);
      errors++;
      if (errors <= error_print_limit)
        $display("BENCH ERROR cycle %0d: %s", now, message);
    endfunction

    function string status();
      string text;
      text = "outstanding per port";
      for (int p = 0; p < PORTS; p++)
        text = {text, $sformatf(" %0d", outstanding[p].size())};
      return {text, $sformatf(", %0d misses outstanding, %0d lines to fill, %0d beats sent, %0d credits",
                              misses_outstanding, miss_order.size(), beats_sent, credits)};
    endfunction

    function line_state line_of(logic [31:0] line);
      if (!lines.exists(line))
        lines[line] = new();
      return lines[line];
    endfunction

    function int outstanding_count();
      int count;
      count = 0;
      for (int p = 0; p < PORTS; p++)
        count += outstanding[p].size();
      return count;
    endfunction

    // requests

    function void quad_accepted(int port, quad_t quad);
      quad_record record;
      accept_cycle[next_id] = now;
      record = new(next_id++, port, quad, now);
      record.candidate = outstanding[port].size() == 0 && single_pass(quad);
      record.fresh_after = int'(now) >= flush_from ? flush_cycle : older_flush_cycle;
      for (int l = 0; l < 4; l++) begin
        line_state state;
        if (!quad.line_valid[l])
          continue;
        state = line_of(quad.line_addr[l]);
        record.epoch[l] = state.epoch;
        if (!state.resident)
          record.candidate = 0;
      end
      // a younger quad cannot delay an older one, so only older quads count
      for (int p = 0; p < PORTS; p++)
        foreach (outstanding[p][n])
          if (record.rows_overlap(outstanding[p][n]))
            record.candidate = 0;
      count_lookups(quad);
      outstanding[port].push_back(record);
    endfunction

    function void quad_presented(int port, texels_t texels);
      quad_record record;
      int latency;

      if (now != last_present_cycle) begin
        last_present_cycle = now;
        present_in_cycle = 0;
      end
      present_in_cycle++;
      if (present_in_cycle > peak_per_cycle)
        peak_per_cycle = present_in_cycle;
      presented++;

      if (outstanding[port].size() == 0) begin
        error($sformatf("port %0d presented a quad with none outstanding", port));
        return;
      end
      record = outstanding[port].pop_front();
      present_cycle[record.id] = now;
      latency = int'(now - record.accept_cycle);
      last_latency[port] = latency;
      last_presented[port] = now;

      if (latency < 9)
        error($sformatf("port %0d quad %0d presented %0d cycles after acceptance, earlier than cycle 9",
                        port, record.id, latency));
      for (int k = 0; k < 16; k++)
        if (texels[k] !== record.expected[k]) begin
          error($sformatf("port %0d quad %0d pixel %0d partition %0d: texel %h, expected %h",
                          port, record.id, k / 4, k % 4, texels[k], record.expected[k]));
          break;
        end

      for (int l = 0; l < 4; l++) begin
        line_state state;
        if (!record.quad.line_valid[l])
          continue;
        state = line_of(record.quad.line_addr[l]);
        if (state.filled_miss_cycle <= record.fresh_after)
          error($sformatf("port %0d quad %0d returned with line %h, which no fill since the last reset or invalidate brought in",
                          port, record.id, record.quad.line_addr[l]));
        if (state.epoch != record.epoch[l])
          record.candidate = 0;
      end

      if (record.candidate) begin
        qualifying++;
        if (latency > max_latency)
          max_latency = latency;
        if (latency > LATENCY_LIMIT)
          error($sformatf("port %0d quad %0d: conflict-free hit presented %0d cycles after acceptance",
                          port, record.id, latency));
      end
    endfunction

    // misses and fills

    function void miss_seen(logic [31:0] line);
      line_state state;
      bit asked;
      asked = 0;
      for (int p = 0; p < PORTS; p++)
        foreach (outstanding[p][n])
          for (int l = 0; l < 4; l++)
            if (outstanding[p][n].quad.line_valid[l] && outstanding[p][n].quad.line_addr[l] == line)
              asked = 1;
      if (!asked)
        error($sformatf("miss request for line %h, which no outstanding quad asked for", line));
      state = line_of(line);
      if (state.pending)
        error($sformatf("second miss request for line %h before its fill", line));
      if (++misses_outstanding > 16)
        error("more than 16 misses outstanding");
      state.epoch++;
      state.pending = 1;
      state.resident = 0;
      state.last_miss_cycle = int'(now);
      miss_order.push_back('{line: line, cycle: int'(now)});
    endfunction

    function void beat_sent(logic [31:0] line, int beat, int miss_cycle);
      if (beat == 3) begin
        line_state state;
        state = line_of(line);
        state.pending = 0;
        state.filled_miss_cycle = miss_cycle;
        misses_outstanding--;
        unwritten.push_back('{line: line, last_beat: beats_sent});
      end
      beats_sent++;
    endfunction

    // beats are written in arrival order and return one credit each after
    // the initial eight, so the credits tell which lines are whole in the cache
    function void credit_seen();
      credits++;
      while (unwritten.size() > 0 && credits > INITIAL_CREDITS + unwritten[0].last_beat) begin
        line_state state;
        state = line_of(unwritten[0].line);
        if (!state.pending)
          state.resident = 1;
        void'(unwritten.pop_front());
      end
    endfunction

    // resets and invalidates

    function void reset_core();
      for (int p = 0; p < PORTS; p++)
        outstanding[p].delete();
      foreach (lines[line]) begin
        lines[line].pending = 0;
        lines[line].resident = 0;
      end
      miss_order.delete();
      unwritten.delete();
      beats_sent = 0;
      credits = 0;
      misses_outstanding = 0;
      flush_cycle = int'(now);
      flush_from = 0;
      older_flush_cycle = int'(now);
      clear_counters();
      looked_up.delete();
      set_lines.delete();
      counters_exact = 1;
    endfunction

    function void invalidate_sent();
      foreach (lines[line])
        lines[line].resident = 0;
    endfunction

    function void invalidate_written(int unsigned handshake, int unsigned response);
      older_flush_cycle = flush_cycle;
      flush_cycle = int'(handshake);
      flush_from = int'(response) + 3;
      for (int p = 0; p < PORTS; p++)
        foreach (outstanding[p][n])
          if (int'(outstanding[p][n].accept_cycle) >= flush_from)
            outstanding[p][n].fresh_after = flush_cycle;
      looked_up.delete();
      set_lines.delete();
    endfunction

    // counters

    // without evictions each distinct line misses once and hits on every
    // later lookup, whatever the timing, until a set meets a third line
    function void count_lookups(quad_t quad);
      for (int l = 0; l < 4; l++) begin
        logic [31:0] line;
        if (!quad.line_valid[l])
          continue;
        line = quad.line_addr[l];
        if (looked_up.exists(line)) begin
          expected_hits = counter_after(expected_hits, 1);
        end else begin
          int set_key;
          set_key = int'(line[7:0]);
          looked_up[line] = 1;
          expected_misses = counter_after(expected_misses, 1);
          set_lines[set_key] = set_lines.exists(set_key) ? set_lines[set_key] + 1 : 1;
          if (set_lines[set_key] > 2)
            counters_exact = 0;
        end
      end
    endfunction

    function void clear_counters();
      expected_hits = 0;
      expected_misses = 0;
    endfunction
  endclass

  // control register writes

  // the fields of PORT_ENABLE and INVALIDATE lie in byte 0, so a write
  // changes them only under strobe bit 0, while any write clears a counter
  function automatic logic [3:0] enable_after_write(logic [3:0] enable, logic [31:0] data, logic [3:0] strobe);
    return strobe[0] ? data[3:0] : enable;
  endfunction

  function automatic bit invalidate_started(logic [31:0] data, logic [3:0] strobe);
    return strobe[0] && data[0];
  endfunction

  reference_model scoreboard;

endpackage
