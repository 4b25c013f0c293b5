module tl1_slot_table (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  // enter register of the tag stage
  input  logic           enter_valid,
  input  logic [1:0]     enter_port,
  input  logic           enter_last,
  input  logic [15:0]    enter_wait,
  input  logic [3:0]     enter_line_valid,
  input  logic [35:0]    enter_line_slot,
  input  logic [223:0]   enter_fields,

  // miss table
  input  logic [15:0]    mt_valid,
  input  logic [15:0]    wait_clear,
  input  logic           fc_valid,
  input  logic [2:0]     fc_entry,
  input  logic [1:0]     fc_bank,
  input  logic           fc_macro,
  input  logic [7:0]     fc_row,
  input  logic [3:0]     fc_miss_entry,
  output logic           fc_take,

  // occupancy
  output logic [7:0]     slot_valid,
  output logic [31:0]    slot_line_valid,
  output logic [287:0]   slot_line_slot,
  output logic [7:0]     slot_eligible,
  output logic [3:0]     slot_free_count,

  // partitions
  output logic           mirror_wr_valid,
  output logic [2:0]     mirror_wr_slot,
  output logic [223:0]   mirror_wr_fields,
  output logic [3:0]     grant_valid,
  output logic [11:0]    grant_slot,
  output logic           fill_wr_valid,
  output logic [2:0]     fill_wr_entry,
  output logic [1:0]     fill_wr_bank,
  output logic           fill_wr_macro,
  output logic [7:0]     fill_wr_row,

  // return stage and counters
  output logic [3:0]     arrive_valid,
  output logic [3:0]     arrive_last,
  output logic [2:0]     replay_inc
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

  localparam int SLOTS = 8;
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;
  localparam int WATCHDOG_CYCLES = 2000;

  // one bit per unordered pair of slots, low index first
  function automatic int pair_index(int low, int high);
    return low * (2 * SLOTS - low - 1) / 2 + high - low - 1;
  endfunction

  logic [SLOTS-1:0] valid;
  logic [SLOTS-1:0] fill_bar;
  logic [1:0]       slot_port [SLOTS];
  logic             slot_last [SLOTS];
  logic [15:0]      wait_mask [SLOTS];
  logic [3:0]       line_valid [SLOTS];
  logic [35:0]      line_slot [SLOTS];
  logic [15:0]      bank_use [SLOTS];
  logic [127:0]     bank_row [SLOTS];
  logic [PAIRS-1:0] age_pair;
  logic [PAIRS-1:0] conflict_pair;

  // bank rows of the entering pass
  logic [15:0]      enter_use;
  logic [127:0]     enter_row;
  logic [15:0]      enter_row_clash;

  for (genvar q = 0; q < 4; q++) begin : g_enter_partition
    for (genvar k = 0; k < 4; k++) begin : g_enter_bank
      logic [3:0] names;
      logic [7:0] row;
      logic [3:0] other_row;

      for (genvar x = 0; x < 4; x++) begin : g_texel
        localparam int BASE = q * 56 + x * 14;
        assign names[x] = enter_fields[BASE + 13] & (enter_fields[BASE + 11 +: 2] == 2'(k));
      end

      always_comb begin
        row = '0;
        for (int x = 0; x < 4; x++) begin
          row = row | ({8{names[x]}} & enter_fields[q * 56 + x * 14 + 2 +: 8]);
        end
      end

      for (genvar x = 0; x < 4; x++) begin : g_row_check
        assign other_row[x] = names[x] & (enter_fields[q * 56 + x * 14 + 2 +: 8] != row);
      end

      assign enter_use[q * 4 + k] = |names;
      assign enter_row[(q * 4 + k) * 8 +: 8] = row;
      assign enter_row_clash[q * 4 + k] = |other_row;
    end
  end

  // conflicts of the entering pass with every slot
  logic [SLOTS-1:0] enter_conflict;

  for (genvar m = 0; m < SLOTS; m++) begin : g_enter_conflict
    logic [15:0] row_differs;

    for (genvar i = 0; i < 16; i++) begin : g_pair
      assign row_differs[i] = enter_row[i * 8 +: 8] != bank_row[m][i * 8 +: 8];
    end

    assign enter_conflict[m] = |(enter_use & bank_use[m] & row_differs);
  end

  // Only slots free at the start of the cycle are taken. A slot released by this
  // cycle's grant would get its mirror entry rewritten before the partitions read it.
  logic [SLOTS-1:0] free_first;
  logic [SLOTS-1:0] load;
  logic [2:0]       free_index;

  assign free_first = ~valid & (valid + 1'b1);
  assign load = {SLOTS{enter_valid}} & free_first;

  always_comb begin
    free_index = '0;
    for (int a = 0; a < SLOTS; a++) begin
      free_index = free_index | ({3{free_first[a]}} & 3'(a));
    end
  end

  always_comb begin
    slot_free_count = '0;
    for (int a = 0; a < SLOTS; a++) begin
      slot_free_count = slot_free_count + 4'(~valid[a]);
    end
  end

  // slot fields
  for (genvar a = 0; a < SLOTS; a++) begin : g_slot
    logic         field_clk;
    logic         wait_clk;
    logic [1:0]   port_field;
    logic         last_field;
    logic [3:0]   line_valid_field;
    logic [35:0]  line_slot_field;
    logic [15:0]  use_field;
    logic [127:0] row_field;
    logic [15:0]  wait_field;

    tl1_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (load[a]),
      .test_enable (scan_en),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
      port_field <= enter_port;
      last_field <= enter_last;
      line_valid_field <= enter_line_valid;
      line_slot_field <= enter_line_slot;
      use_field <= enter_use;
      row_field <= enter_row;
    end

    assign slot_port[a] = port_field;
    assign slot_last[a] = last_field;
    assign line_valid[a] = line_valid_field;
    assign line_slot[a] = line_slot_field;
    assign bank_use[a] = use_field;
    assign bank_row[a] = row_field;

    tl1_clock_gate u_wait_gate (
      .clk         (clk),
      .enable      (load[a] | (|wait_clear)),
      .test_enable (scan_en),
      .gated_clk   (wait_clk)
    );

    // A pass that enters in the cycle of its last fill beat must not keep the
    // wait bit, so wait_clear is applied to the entering mask as well.
    always_ff @(posedge wait_clk) begin
      if (load[a]) begin
        wait_field <= enter_wait & ~wait_clear;
      end else begin
        wait_field <= wait_field & ~wait_clear;
      end
    end

    assign wait_mask[a] = wait_field;

    assign slot_line_valid[a * 4 +: 4] = line_valid[a] & {4{valid[a]}};
    assign slot_line_slot[a * 36 +: 36] = line_slot[a];
  end

  assign slot_valid = valid;

  // age and conflict matrices
  logic matrix_clk;

  tl1_clock_gate u_matrix_gate (
    .clk         (clk),
    .enable      (enter_valid),
    .test_enable (scan_en),
    .gated_clk   (matrix_clk)
  );

  always_ff @(posedge matrix_clk) begin
    for (int low = 0; low < SLOTS; low++) begin
      for (int high = low + 1; high < SLOTS; high++) begin
        if (load[low] || load[high]) begin
          age_pair[pair_index(low, high)] <= load[high];
          conflict_pair[pair_index(low, high)] <= load[high] ? enter_conflict[low] : enter_conflict[high];
        end
      end
    end
  end

  // eligibility
  logic [SLOTS-1:0] ready;
  logic [SLOTS-1:0] eligible;
  logic [SLOTS-1:0] port_older [SLOTS];
  logic [SLOTS-1:0] conflict_older [SLOTS];
  logic [3:0]       uses_bank [SLOTS];

  for (genvar b = 0; b < SLOTS; b++) begin : g_eligible
    for (genvar a = 0; a < SLOTS; a++) begin : g_other
      if (a == b) begin : g_self
        assign port_older[b][a] = 1'b0;
        assign conflict_older[b][a] = 1'b0;
      end else begin : g_pair
        localparam int PAIR = a < b ? pair_index(a, b) : pair_index(b, a);
        logic older;

        assign older = a < b ? age_pair[PAIR] : ~age_pair[PAIR];
        assign port_older[b][a] = valid[a] & older & (slot_port[a] == slot_port[b]);
        assign conflict_older[b][a] = older & conflict_pair[PAIR];
      end
    end

    assign ready[b] = valid[b] & ~|wait_mask[b];
    assign eligible[b] = ready[b] & ~|port_older[b];
    assign slot_eligible[b] = eligible[b];
    assign uses_bank[b] = bank_use[b][3:0] | bank_use[b][7:4] | bank_use[b][11:8] | bank_use[b][15:12];
  end

  // fill write choice
  logic [SLOTS-1:0] fill_barred;
  logic [SLOTS-1:0] fill_hit;

  for (genvar a = 0; a < SLOTS; a++) begin : g_fill_bar
    assign fill_barred[a] = eligible[a] & fill_bar[a] & uses_bank[a][fc_bank];
  end

  assign fc_take = fc_valid & ~|fill_barred;

  // grant
  logic [SLOTS-1:0] grant;

  for (genvar b = 0; b < SLOTS; b++) begin : g_grant
    assign fill_hit[b] = fc_take & uses_bank[b][fc_bank];
    assign grant[b] = eligible[b] & ~fill_hit[b] & ~|(eligible & conflict_older[b]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      fill_bar <= '0;
    end else begin
      valid <= load | (valid & ~grant);
      fill_bar <= ~load & ~grant & (fill_bar | (eligible & fill_hit));
    end
  end

  // grants per port
  logic [3:0]       port_grant;
  logic [3:0]       port_last;
  logic [11:0]      port_slot;
  logic [SLOTS-1:0] lost;
  logic [SLOTS-1:0] lost_delayed;
  logic [2:0]       lost_count;

  always_comb begin
    port_grant = '0;
    port_last = '0;
    port_slot = '0;
    for (int p = 0; p < 4; p++) begin
      for (int a = 0; a < SLOTS; a++) begin
        port_grant[p] = port_grant[p] | (grant[a] & (slot_port[a] == 2'(p)));
        port_last[p] = port_last[p] | (grant[a] & (slot_port[a] == 2'(p)) & slot_last[a]);
        port_slot[p * 3 +: 3] = port_slot[p * 3 +: 3] | ({3{grant[a] & (slot_port[a] == 2'(p))}} & 3'(a));
      end
    end
  end

  assign lost = eligible & ~grant;

  // replays are counted a cycle late to keep the sum out of the grant cycle
  always_comb begin
    lost_count = '0;
    for (int a = 0; a < SLOTS; a++) begin
      lost_count = lost_count + 3'(lost_delayed[a]);
    end
  end

  // registered outputs, arrivals delayed to cycle 8
  logic [3:0] grant_last;
  logic [3:0] address_valid;
  logic [3:0] address_last;
  logic [3:0] read_valid;
  logic [3:0] read_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      mirror_wr_valid <= 1'b0;
      grant_valid <= '0;
      grant_last <= '0;
      address_valid <= '0;
      address_last <= '0;
      read_valid <= '0;
      read_last <= '0;
      arrive_valid <= '0;
      arrive_last <= '0;
      fill_wr_valid <= 1'b0;
      lost_delayed <= '0;
      replay_inc <= '0;
    end else begin
      mirror_wr_valid <= enter_valid;
      grant_valid <= port_grant;
      grant_last <= port_last;
      address_valid <= grant_valid;
      address_last <= grant_last;
      read_valid <= address_valid;
      read_last <= address_last;
      arrive_valid <= read_valid;
      arrive_last <= read_last;
      fill_wr_valid <= fc_take;
      lost_delayed <= lost;
      replay_inc <= lost_count;
    end
  end

  logic mirror_clk;
  logic grant_clk;
  logic fill_clk;

  tl1_clock_gate u_mirror_gate (
    .clk         (clk),
    .enable      (enter_valid),
    .test_enable (scan_en),
    .gated_clk   (mirror_clk)
  );

  always_ff @(posedge mirror_clk) begin
    mirror_wr_slot <= free_index;
    mirror_wr_fields <= enter_fields;
  end

  tl1_clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (|eligible),
    .test_enable (scan_en),
    .gated_clk   (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    grant_slot <= port_slot;
  end

  tl1_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fc_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_wr_entry <= fc_entry;
    fill_wr_bank <= fc_bank;
    fill_wr_macro <= fc_macro;
    fill_wr_row <= fc_row;
  end

  // assertions
  logic [8:0] fill_line_slot;

  assign fill_line_slot = {fc_row[0], fc_bank[0], fc_row[7:2], fc_row[1]};

  // The watchdog counts only while every older slot of the port is ready,
  // because an older slot can wait on a miss for as long as the fill source likes.
  for (genvar a = 0; a < SLOTS; a++) begin : g_check
    logic [3:0]  references_fill;
    logic [10:0] ready_cycles;

    always_ff @(posedge clk) begin
      if (rst || !ready[a] || grant[a] || |(port_older[a] & ~ready)) begin
        ready_cycles <= '0;
      end else if (ready_cycles != '1) begin
        ready_cycles <= ready_cycles + 1'b1;
      end
    end

    for (genvar n = 0; n < 4; n++) begin : g_line
      assign references_fill[n] = line_valid[a][n] & (line_slot[a][n * 9 +: 9] == fill_line_slot);
    end

    slot_granted_in_time: assert property (@(posedge clk) !checks_on || rst || ready_cycles < 11'(WATCHDOG_CYCLES))
      else $error("slot %0d ready and not granted for %0d cycles", a, WATCHDOG_CYCLES);
    fill_into_waiting_line: assert property (@(posedge clk) !checks_on || rst || !fc_take || !valid[a] || !(|references_fill) || wait_mask[a][fc_miss_entry])
      else $error("fill beat written into a line that slot %0d reads without waiting on miss %0d", a, fc_miss_entry);
    wait_names_valid_miss: assert property (@(posedge clk) !checks_on || rst || !valid[a] || (wait_mask[a] & ~mt_valid) == '0)
      else $error("slot %0d waits on a free miss table entry", a);
    granted_off_fill_bank: assert property (@(posedge clk) !checks_on || rst || !fc_take || !grant[a] || !uses_bank[a][fc_bank])
      else $error("slot %0d granted on the bank of the fill write", a);
    fill_bar_holds: assert property (@(posedge clk) !checks_on || rst || !(eligible[a] && fill_bar[a]) || !fill_hit[a])
      else $error("slot %0d lost to a fill write twice", a);
  end

  logic [3:0] enter_references_fill;

  for (genvar n = 0; n < 4; n++) begin : g_enter_line
    assign enter_references_fill[n] = enter_line_valid[n] & (enter_line_slot[n * 9 +: 9] == fill_line_slot);
  end

  enter_fill_wait: assert property (@(posedge clk) !checks_on || rst || !fc_take || !enter_valid || !(|enter_references_fill) || enter_wait[fc_miss_entry])
    else $error("fill beat written into a line that the entering pass reads without waiting on miss %0d", fc_miss_entry);

  for (genvar p = 0; p < 4; p++) begin : g_port_check
    logic [SLOTS-1:0] port_grants;

    for (genvar a = 0; a < SLOTS; a++) begin : g_slot
      assign port_grants[a] = grant[a] & (slot_port[a] == 2'(p));
    end

    one_grant_per_port: assert property (@(posedge clk) !checks_on || rst || (port_grants & (port_grants - 1'b1)) == '0)
      else $error("port %0d granted twice", p);
  end

  enter_into_free_slot: assert property (@(posedge clk) !checks_on || rst || !enter_valid || free_first != '0)
    else $error("pass entered with no free slot");
  one_row_per_bank: assert property (@(posedge clk) !checks_on || rst || !enter_valid || enter_row_clash == '0)
    else $error("entering pass reads two rows of one bank");

endmodule
