module tl1_slot_mirror (
  input  logic           clk,
  input  logic           scan_en,
  input  logic           wr_valid,
  input  logic [2:0]     wr_slot,
  input  logic [55:0]    wr_fields,
  input  logic [31:0]    rd_select,
  output logic [223:0]   rd_fields
);

  logic [7:0]        entry_load;
  logic [7:0]        entry_clk;
  logic [7:0][55:0]  entry;

  // entries, written straight from the ports in the grant cycle
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic [55:0] value;

    assign entry_load[e] = wr_valid && wr_slot == 3'(e);

    tl1_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      value <= wr_fields;
    end

    assign entry[e] = value;
  end

  // one read port per request port, with a one-hot entry select that reads
  // zero when the port has no grant
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      rd_fields[port*56 +: 56] = '0;
      for (int e = 0; e < 8; e++) begin
        rd_fields[port*56 +: 56] = rd_fields[port*56 +: 56] | ({56{rd_select[port*8 + e]}} & entry[e]);
      end
    end
  end

endmodule
