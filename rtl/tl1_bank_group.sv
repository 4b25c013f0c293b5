module tl1_bank_group #(
  parameter int BANKS_PER_PARTITION = 4
) (
  input  logic           clk,
  input  logic           rst,

  // slot mirror write
  input  logic           mirror_wr_valid,
  input  logic [2:0]     mirror_wr_slot,
  input  logic [55:0]    mirror_wr_fields,

  // grants
  input  logic [3:0]     grant_valid,
  input  logic [11:0]    grant_slot,

  // fill writes and fill beats
  input  logic           fill_wr_valid,
  input  logic [2:0]     fill_wr_entry,
  input  logic [1:0]     fill_wr_bank,
  input  logic           fill_wr_macro,
  input  logic [7:0]     fill_wr_row,
  input  logic           fill_wr_expected,
  input  logic           fill_valid,
  input  logic [127:0]   fill_data,

  // returns
  output logic [511:0]   lanes,

  // scan
  input  logic           scan_en,
  input  logic [5:0]     scan_in,
  output logic [5:0]     scan_out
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

  localparam int MACROS = 2 * BANKS_PER_PARTITION;

  logic [3:0]            grant_valid_q;
  logic [31:0]           grant_entry_q;
  logic [7:0]            fill_entry_q;
  logic [7:0]            fill_wr_row_q;

  logic [223:0]          granted_fields;
  logic [127:0]          fill_word;

  logic [15:0]           request_valid;
  logic [15:0][1:0]      request_bank;
  logic [15:0]           request_macro;
  logic [15:0][7:0]      request_row;
  logic [15:0][1:0]      request_word;

  logic [BANKS_PER_PARTITION-1:0][7:0] bank_row;
  logic [MACROS-1:0]     macro_read;
  logic [MACROS-1:0]     macro_write;
  logic [MACROS-1:0]     macro_ce;
  logic [BANKS_PER_PARTITION-1:0] bank_fill;
  logic [MACROS-1:0][127:0] macro_rdata;

  logic [511:0]          select_next;
  logic [511:0]          select_q;
  logic [3:0]            lane_load;

  // grant and fill-write registers (cycle 5)
  // slot, buffer entry and macro are registered one-hot to keep their decode
  // out of the wide fan-out of cycle 6
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid_q <= '0;
      grant_entry_q <= '0;
      macro_write <= '0;
    end else begin
      grant_valid_q <= grant_valid;
      for (int port = 0; port < 4; port++) begin
        for (int slot = 0; slot < 8; slot++) begin
          grant_entry_q[port*8 + slot] <= grant_valid[port] && grant_slot[port*3 +: 3] == 3'(slot);
        end
      end
      for (int macro = 0; macro < MACROS; macro++) begin
        macro_write[macro] <= fill_wr_valid && {fill_wr_bank, fill_wr_macro} == 3'(macro);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      fill_entry_q[e] <= fill_wr_valid && fill_wr_entry == 3'(e);
    end
    fill_wr_row_q <= fill_wr_row;
  end

  tl1_slot_mirror u_slot_mirror (
    .clk       (clk),
    .scan_en   (scan_en),
    .wr_valid  (mirror_wr_valid),
    .wr_slot   (mirror_wr_slot),
    .wr_fields (mirror_wr_fields),
    .rd_select (grant_entry_q),
    .rd_fields (granted_fields)
  );

  tl1_fill_buffer u_fill_buffer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .fill_expected (fill_wr_expected),
    .fill_valid    (fill_valid),
    .fill_data     (fill_data),
    .rd_select     (fill_entry_q),
    .rd_data       (fill_word)
  );

  // texel requests of the granted slots (cycle 6), lane p*4+x
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      request_valid[lane] = granted_fields[lane*14 + 13];
      request_bank[lane] = granted_fields[lane*14 + 11 +: 2];
      request_macro[lane] = granted_fields[lane*14 + 10];
      request_row[lane] = granted_fields[lane*14 + 2 +: 8];
      request_word[lane] = granted_fields[lane*14 +: 2];
    end
  end

  // the hub gives each bank one row per cycle, shared by its reads and the
  // fill write, so the rows of all requests to a bank are ORed
  always_comb begin
    for (int bank = 0; bank < BANKS_PER_PARTITION; bank++) begin
      bank_row[bank] = '0;
      for (int lane = 0; lane < 16; lane++) begin
        if (request_valid[lane] && request_bank[lane] == 2'(bank)) begin
          bank_row[bank] = bank_row[bank] | request_row[lane];
        end
      end
      if (bank_fill[bank]) begin
        bank_row[bank] = bank_row[bank] | fill_wr_row_q;
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS_PER_PARTITION; bank++) begin
      bank_fill[bank] = macro_write[2*bank] | macro_write[2*bank + 1];
    end
  end

  // macro enables
  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      macro_read[macro] = 1'b0;
      for (int lane = 0; lane < 16; lane++) begin
        if (request_valid[lane] && {request_bank[lane], request_macro[lane]} == 3'(macro)) begin
          macro_read[macro] = 1'b1;
        end
      end
      macro_ce[macro] = macro_read[macro] | macro_write[macro];
    end
  end

  // crossbar selects, one-hot over texel {bank, macro, word}
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      for (int texel = 0; texel < 32; texel++) begin
        select_next[lane*32 + texel] = request_valid[lane]
                                    && {request_bank[lane], request_macro[lane], request_word[lane]} == 5'(texel);
      end
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_port
    logic         select_clk;
    logic [127:0] select_value;

    tl1_clock_gate u_select_gate (
      .clk         (clk),
      .enable      (grant_valid_q[port]),
      .test_enable (scan_en),
      .gated_clk   (select_clk)
    );

    always_ff @(posedge select_clk) begin
      select_value <= select_next[port*128 +: 128];
    end

    assign select_q[port*128 +: 128] = select_value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_load <= '0;
    end else begin
      lane_load <= grant_valid_q;
    end
  end

  // banks: macro j of bank b is u_bank{b}_m{j}
  tl1_data_sram u_bank0_m0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_write[0]),
    .addr  (bank_row[0]),
    .wdata (fill_word),
    .rdata (macro_rdata[0])
  );

  tl1_data_sram u_bank0_m1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_write[1]),
    .addr  (bank_row[0]),
    .wdata (fill_word),
    .rdata (macro_rdata[1])
  );

  tl1_data_sram u_bank1_m0 (
    .clk   (clk),
    .ce    (macro_ce[2]),
    .we    (macro_write[2]),
    .addr  (bank_row[1]),
    .wdata (fill_word),
    .rdata (macro_rdata[2])
  );

  tl1_data_sram u_bank1_m1 (
    .clk   (clk),
    .ce    (macro_ce[3]),
    .we    (macro_write[3]),
    .addr  (bank_row[1]),
    .wdata (fill_word),
    .rdata (macro_rdata[3])
  );

  tl1_data_sram u_bank2_m0 (
    .clk   (clk),
    .ce    (macro_ce[4]),
    .we    (macro_write[4]),
    .addr  (bank_row[2]),
    .wdata (fill_word),
    .rdata (macro_rdata[4])
  );

  tl1_data_sram u_bank2_m1 (
    .clk   (clk),
    .ce    (macro_ce[5]),
    .we    (macro_write[5]),
    .addr  (bank_row[2]),
    .wdata (fill_word),
    .rdata (macro_rdata[5])
  );

  tl1_data_sram u_bank3_m0 (
    .clk   (clk),
    .ce    (macro_ce[6]),
    .we    (macro_write[6]),
    .addr  (bank_row[3]),
    .wdata (fill_word),
    .rdata (macro_rdata[6])
  );

  tl1_data_sram u_bank3_m1 (
    .clk   (clk),
    .ce    (macro_ce[7]),
    .we    (macro_write[7]),
    .addr  (bank_row[3]),
    .wdata (fill_word),
    .rdata (macro_rdata[7])
  );

  // crossbar and lane registers (cycle 7)
  tl1_texel_xbar u_texel_xbar (
    .clk       (clk),
    .scan_en   (scan_en),
    .lane_load (lane_load),
    .select    (select_q),
    .texels    (macro_rdata),
    .lanes     (lanes)
  );

  // chains are stitched after the floorplan
  assign scan_out = '0;

  // checks
  logic [MACROS-1:0] macro_used;

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      macro_used[macro] = 1'b0;
      for (int lane = 0; lane < 16; lane++) begin
        macro_used[macro] = macro_used[macro] | (lane_load[lane/4] & (|select_q[lane*32 + macro*4 +: 4]));
      end
    end
  end

  // a macro is enabled without a write only for a read that a lane takes
  // in the next cycle
  always_ff @(posedge clk) begin
    if (checks_on && !rst && !$past(rst) && !scan_en && !$past(scan_en)) begin
      assert (macro_used == $past(macro_ce & ~macro_write));
    end
  end

  // one row per bank, and no fill write into a bank that a lane reads
  always_ff @(posedge clk) begin
    if (checks_on && !rst) begin
      for (int lane = 0; lane < 16; lane++) begin
        if (request_valid[lane]) begin
          assert (request_row[lane] == bank_row[request_bank[lane]]);
          assert (!bank_fill[request_bank[lane]]);
        end
      end
    end
  end

  // the texel field, the bank rows and the instances above serve four banks
  always_ff @(posedge clk) begin
    assert (BANKS_PER_PARTITION == 4);
  end

endmodule
