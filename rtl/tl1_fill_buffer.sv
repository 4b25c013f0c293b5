module tl1_fill_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         fill_valid,
  input  logic [127:0] fill_data,
  input  logic [7:0]   rd_select,
  output logic [127:0] rd_data
);

  logic [2:0]         wr_ptr;
  logic [7:0]         entry_load;
  logic [7:0]         entry_clk;
  logic [7:0][127:0]  entry;

  // write pointer
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= '0;
    end else if (fill_valid) begin
      wr_ptr <= wr_ptr + 3'd1;
    end
  end

  // entries
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic [127:0] value;

    assign entry_load[e] = fill_valid && wr_ptr == 3'(e);

    tl1_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      value <= fill_data;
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

endmodule
