module tl1_fill_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         fill_expected,
  input  logic         fill_valid,
  input  logic [127:0] fill_data,
  input  logic [7:0]   rd_select,
  output logic [127:0] rd_data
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

  logic [2:0]         wr_ptr;
  logic [7:0]         entry_load;
  logic [7:0]         entry_clk;
  logic [7:0][127:0]  entry;
  logic               beat_valid;
  logic               beat_window;
  logic               beat_clk;
  logic [127:0]       beat_data;

  // input register
  // fill_valid is one top pin that reaches all four partitions late, so the
  // beat is registered at the partition's edge and written a cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fill_valid;
    end
  end

  // The beat register is gated by a registered copy of the hub's fill_expected
  // rather than by fill_valid, because a gate's enable closes about 170 ps before
  // the registers' mean clock edge. A beat can arrive only while a miss entry
  // is in use, and the hub's flag covers every such cycle with one to spare.
  always_ff @(posedge clk) begin
    beat_window <= fill_expected;
  end

  tl1_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_window),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= fill_data;
  end

  // write pointer
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= '0;
    end else if (beat_valid) begin
      wr_ptr <= wr_ptr + 3'd1;
    end
  end

  // entries
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic [127:0] value;

    assign entry_load[e] = beat_valid && wr_ptr == 3'(e);

    tl1_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      value <= beat_data;
    end

    assign entry[e] = value;
  end

  // one-hot read select
  always_comb begin
    rd_data = '0;
    for (int e = 0; e < 8; e++) begin
      rd_data = rd_data | ({128{rd_select[e]}} & entry[e]);
    end
  end

  // beats only while the beat register is clocked
  always_ff @(posedge clk) begin
    if (checks_on && !rst && fill_valid) begin
      assert (beat_window)
        else $error("fill beat outside the window of fill_expected");
    end
  end

endmodule
