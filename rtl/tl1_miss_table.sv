module tl1_miss_table (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  // allocations from compare
  input  logic [3:0]     alloc_valid,
  input  logic [35:0]    alloc_line_slot,
  input  logic [127:0]   alloc_line_addr,

  // entries
  output logic [15:0]    mt_valid,
  output logic [143:0]   mt_line_slot,
  output logic [383:0]   mt_tag,
  output logic [15:0]    mt_tag_pending,
  output logic [3:0]     mt_alloc_ptr,
  output logic [4:0]     mt_free_count,
  output logic           mt_empty,

  // tag writes
  output logic [7:0]     tw_valid,
  output logic [47:0]    tw_set,
  output logic [191:0]   tw_tag,
  input  logic [7:0]     tw_done,
  output logic           tag_bubble_req,

  // fill write candidate
  output logic           fc_valid,
  output logic [2:0]     fc_entry,
  output logic [1:0]     fc_bank,
  output logic           fc_macro,
  output logic [7:0]     fc_row,
  output logic [3:0]     fc_miss_entry,
  input  logic           fc_take,
  output logic [15:0]    wait_clear,

  // miss port
  output logic           miss_valid,
  input  logic           miss_ready,
  output logic [31:0]    miss_line_addr,

  // fill port
  input  logic           fill_valid,
  output logic           fill_expected,
  output logic           fill_credit,
  input  logic           credit_init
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

  localparam int ENTRIES = 16;
  localparam int BUFFER_ENTRIES = 8;

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] tag_pending;
  logic [31:0]        line_addr [ENTRIES];
  logic               line_way [ENTRIES];
  logic [2:0]         tag_wait [ENTRIES];
  logic [3:0]         alloc_ptr;
  logic [4:0]         free_count;
  logic [3:0]         send_ptr;
  logic [4:0]         unsent_count;
  logic [5:0]         take_count;
  logic [3:0]         buffered_count;

  // allocation
  logic [2:0]         alloc_count;
  logic [ENTRIES-1:0] alloc_write;

  assign alloc_count = 3'(alloc_valid[0]) + 3'(alloc_valid[1]) + 3'(alloc_valid[2]) + 3'(alloc_valid[3]);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [3:0]  offset;
    logic        entry_clk;
    logic [31:0] addr_field;
    logic        way_field;

    assign offset = 4'(e) - alloc_ptr;
    assign alloc_write[e] = ~offset[3] & ~offset[2] & alloc_valid[offset[1:0]];

    tl1_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (alloc_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      addr_field <= alloc_line_addr[offset[1:0] * 32 +: 32];
      way_field <= alloc_line_slot[offset[1:0] * 9];
    end

    assign line_addr[e] = addr_field;
    assign line_way[e] = way_field;

    assign mt_line_slot[e * 9 +: 9] = {line_addr[e][1:0], line_addr[e][7:2], line_way[e]};
    assign mt_tag[e * 24 +: 24] = line_addr[e][31:8];
  end

  assign mt_valid = valid;
  assign mt_tag_pending = tag_pending;
  assign mt_alloc_ptr = alloc_ptr;
  assign mt_free_count = free_count;
  assign mt_empty = free_count[4] & (buffered_count == '0);

  // tag write offers, one per tag bank, oldest pending entry first
  logic [3:0]         head;
  logic [ENTRIES-1:0] from_head;
  logic [ENTRIES-1:0] offered [4];
  logic [3:0]         offer_done;
  logic [ENTRIES-1:0] tag_written;

  assign head = take_count[5:2];
  assign from_head = ~((ENTRIES'(1) << head) - 1'b1);

  for (genvar b = 0; b < 4; b++) begin : g_tag_bank
    logic [ENTRIES-1:0] candidate;
    logic [ENTRIES-1:0] older_first;
    logic [ENTRIES-1:0] pick;
    logic [3:0]         pick_index;
    logic               pick_way;
    logic [29:0]        pick_word;
    logic               offer_valid;
    logic [3:0]         offer_entry;
    logic               offer_way;
    logic [29:0]        offer_word;
    logic               offer_load;
    logic               offer_clk;

    assign offered[b] = {ENTRIES{offer_valid}} & (ENTRIES'(1) << offer_entry);

    for (genvar e = 0; e < ENTRIES; e++) begin : g_match
      assign candidate[e] = tag_pending[e] & ~offered[b][e] & (line_addr[e][1:0] == 2'(b));
    end

    assign older_first = (candidate & from_head) != '0 ? candidate & from_head : candidate;
    assign pick = older_first & (~older_first + 1'b1);

    always_comb begin
      pick_index = '0;
      pick_way = 1'b0;
      pick_word = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        pick_index = pick_index | ({4{pick[e]}} & 4'(e));
        pick_way = pick_way | (pick[e] & line_way[e]);
        pick_word = pick_word | ({30{pick[e]}} & line_addr[e][31:2]);
      end
    end

    // An offer stays until it is written, because every later allocation is younger.
    assign offer_done[b] = tw_done[2 * b] | tw_done[2 * b + 1];
    assign offer_load = ~offer_valid | offer_done[b];

    always_ff @(posedge clk) begin
      if (rst) begin
        offer_valid <= 1'b0;
      end else if (offer_load) begin
        offer_valid <= |candidate;
      end
    end

    tl1_clock_gate u_offer_gate (
      .clk         (clk),
      .enable      (offer_load & (|candidate)),
      .test_enable (scan_en),
      .gated_clk   (offer_clk)
    );

    always_ff @(posedge offer_clk) begin
      offer_entry <= pick_index;
      offer_way <= pick_way;
      offer_word <= pick_word;
    end

    assign tw_valid[2 * b] = offer_valid & ~offer_way;
    assign tw_valid[2 * b + 1] = offer_valid & offer_way;
    assign tw_set[2 * b * 6 +: 12] = {2{offer_word[5:0]}};
    assign tw_tag[2 * b * 24 +: 48] = {2{offer_word[29:6]}};
  end

  always_comb begin
    tag_written = '0;
    for (int b = 0; b < 4; b++) begin
      tag_written = tag_written | ({ENTRIES{offer_done[b]}} & offered[b]);
    end
  end

  // cycles an allocation has waited for its tag write
  logic tag_wait_clk;

  tl1_clock_gate u_tag_wait_gate (
    .clk         (clk),
    .enable      ((|tag_pending) | (|alloc_valid)),
    .test_enable (scan_en),
    .gated_clk   (tag_wait_clk)
  );

  always_ff @(posedge tag_wait_clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc_write[e]) begin
        tag_wait[e] <= '0;
      end else if (tag_pending[e] && !tag_wait[e][2]) begin
        tag_wait[e] <= tag_wait[e] + 1'b1;
      end
    end
  end

  always_comb begin
    tag_bubble_req = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      tag_bubble_req = tag_bubble_req | (tag_pending[e] & tag_wait[e][2]);
    end
  end

  // fill write candidate
  logic [1:0]  beat;
  logic [3:0]  head_after;
  logic [8:0]  head_slot;
  logic [8:0]  head_slot_next;
  logic        complete;

  assign beat = take_count[1:0];
  assign head_after = head + 1'b1;

  // The oldest entry's line slot is copied into a register to take the table read
  // out of the grant cycle. It is reloaded every cycle, and an entry is written at
  // least two cycles before its first fill beat can be buffered.
  assign head_slot_next = complete ? {line_addr[head_after][1:0], line_addr[head_after][7:2], line_way[head_after]}
                                   : {line_addr[head][1:0], line_addr[head][7:2], line_way[head]};

  always_ff @(posedge clk) begin
    head_slot <= head_slot_next;
  end

  // The last beat waits for the tag write, because completion drops the bypass of the tag.
  assign fc_valid = (buffered_count != '0) & ~(beat == 2'd3 & tag_pending[head]);
  assign fc_entry = take_count[2:0];
  assign fc_bank = {beat[1], head_slot[7]};
  assign fc_macro = beat[0];
  assign fc_row = {head_slot[6:1], head_slot[0], head_slot[8]};
  assign fc_miss_entry = head;

  assign complete = fc_take & (beat == 2'd3);
  assign wait_clear = {ENTRIES{complete}} & (ENTRIES'(1) << head);

  // The fill_valid pin lies on the south edge, far from the hub, so a beat is
  // counted one cycle after it arrives.
  logic fill_arrived;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_arrived <= 1'b0;
    end else begin
      fill_arrived <= fill_valid;
    end
  end

  // table state
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      tag_pending <= '0;
      alloc_ptr <= '0;
      free_count <= 5'(ENTRIES);
      take_count <= '0;
      buffered_count <= '0;
    end else begin
      valid <= alloc_write | (valid & ~wait_clear);
      tag_pending <= alloc_write | (tag_pending & ~tag_written);
      alloc_ptr <= alloc_ptr + 4'(alloc_count);
      free_count <= free_count - 5'(alloc_count) + 5'(complete);
      take_count <= take_count + 6'(fc_take);
      buffered_count <= buffered_count + 4'(fill_arrived) - 4'(fc_take);
    end
  end

  // miss port
  logic send_load;
  logic miss_clk;

  // A new miss is loaded only in a cycle after miss_valid was low, so miss_ready
  // from the far pin reaches miss_valid alone. One miss every two cycles is
  // more than the fills can follow.
  assign send_load = (unsent_count != '0) & ~miss_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      miss_valid <= 1'b0;
      send_ptr <= '0;
      unsent_count <= '0;
    end else begin
      miss_valid <= send_load | (miss_valid & ~miss_ready);
      send_ptr <= send_ptr + 4'(send_load);
      unsent_count <= unsent_count + 5'(alloc_count) - 5'(send_load);
    end
  end

  tl1_clock_gate u_miss_gate (
    .clk         (clk),
    .enable      (send_load),
    .test_enable (scan_en),
    .gated_clk   (miss_clk)
  );

  always_ff @(posedge miss_clk) begin
    miss_line_addr <= line_addr[send_ptr];
  end

  // fill window for the partitions' beat registers
  // A miss entry is in use at least two cycles before its first beat can
  // arrive and until its last beat is written, so a beat arrives only while
  // the flag was already set in the cycle before.
  assign fill_expected = ~free_count[4];

  // credits
  logic [1:0] credit_delay;
  logic [3:0] initial_credits;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_delay <= '0;
      initial_credits <= '0;
      fill_credit <= 1'b0;
    end else begin
      credit_delay <= {credit_delay[0], fc_take};
      fill_credit <= credit_delay[1] | (initial_credits != '0);
      if (credit_init) begin
        initial_credits <= 4'(BUFFER_ENTRIES);
      end else if (initial_credits != '0 && !credit_delay[1]) begin
        initial_credits <= initial_credits - 1'b1;
      end
    end
  end

  // assertions
  logic [4:0] held_credits;
  logic [4:0] sent_count;
  logic [4:0] arriving_entry;

  assign held_credits = 5'(buffered_count) + 5'(fill_arrived) + 5'(credit_delay[0]) + 5'(credit_delay[1]) + 5'(fill_credit) + 5'(initial_credits);
  assign sent_count = 5'(ENTRIES) - free_count - unsent_count - 5'(miss_valid);
  assign arriving_entry = 5'((5'(beat) + 5'(buffered_count) + 5'(fill_arrived)) >> 2);

  alloc_packed: assert property (@(posedge clk) !checks_on || rst || alloc_valid inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111})
    else $error("allocations not packed from 0: %b", alloc_valid);
  alloc_into_free: assert property (@(posedge clk) !checks_on || rst || 5'(alloc_count) <= free_count)
    else $error("%0d allocations with %0d free entries", alloc_count, free_count);
  tag_write_offered: assert property (@(posedge clk) !checks_on || rst || (tw_done & ~tw_valid) == '0)
    else $error("tag write done without an offer: %b", tw_done);
  take_offered: assert property (@(posedge clk) !checks_on || rst || !fc_take || fc_valid)
    else $error("fill write taken without a candidate");
  beat_of_valid_miss: assert property (@(posedge clk) !checks_on || rst || !fc_valid || valid[head])
    else $error("buffered beat for free miss entry %0d", head);
  head_copy_current: assert property (@(posedge clk) !checks_on || rst || !fc_valid || head_slot == mt_line_slot[head * 9 +: 9])
    else $error("line slot copy of miss entry %0d is stale", head);
  credits_bounded: assert property (@(posedge clk) !checks_on || rst || held_credits <= 5'(BUFFER_ENTRIES))
    else $error("more than %0d fill credits outstanding", BUFFER_ENTRIES);
  buffer_not_full: assert property (@(posedge clk) !checks_on || rst || !fill_valid || 5'(buffered_count) + 5'(fill_arrived) + 5'(credit_delay[0]) + 5'(credit_delay[1]) < 5'(BUFFER_ENTRIES))
    else $error("fill beat with a full fill buffer");
  fill_for_sent_miss: assert property (@(posedge clk) !checks_on || rst || !fill_valid || arriving_entry < sent_count)
    else $error("fill beat for a miss that was not sent");

  for (genvar n = 0; n < 4; n++) begin : g_alloc_check
    alloc_slot_matches: assert property (@(posedge clk) !checks_on || rst || !alloc_valid[n] || alloc_line_slot[n * 9 + 1 +: 8] == {alloc_line_addr[n * 32 +: 2], alloc_line_addr[n * 32 + 2 +: 6]})
      else $error("allocation %0d: line slot does not match its address", n);
  end

  last_beat_after_tag: assert property (@(posedge clk) !checks_on || rst || !complete || !tag_pending[head])
    else $error("miss entry %0d completed before its tag was written", head);
  credit_init_idle: assert property (@(posedge clk) !checks_on || rst || !credit_init || held_credits == '0)
    else $error("credit_init with credits outstanding");

endmodule
