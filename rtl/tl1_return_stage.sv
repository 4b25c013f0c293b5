module tl1_return_stage (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,
  input  logic [3:0]     arrive_valid,
  input  logic [3:0]     arrive_last,
  input  logic [2047:0]  lanes,
  output logic [3:0]     ret_valid,
  output logic [2047:0]  ret_texel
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

  // a quad of this port is still being merged
  logic [3:0] merging;

  always_ff @(posedge clk) begin
    if (rst) begin
      merging <= '0;
      ret_valid <= '0;
    end else begin
      merging <= (merging & ~arrive_valid) | (arrive_valid & ~arrive_last);
      ret_valid <= arrive_valid & arrive_last;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic         port_clk;
    logic [511:0] arriving;
    logic [511:0] texels;

    for (genvar x = 0; x < 4; x++) begin : g_pixel
      for (genvar q = 0; q < 4; q++) begin : g_partition
        assign arriving[(x * 4 + q) * 32 +: 32] = lanes[q * 512 + (p * 4 + x) * 32 +: 32];
      end
    end

    tl1_clock_gate u_return_gate (
      .clk         (clk),
      .enable      (arrive_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      texels <= arriving | ({512{merging[p]}} & texels);
    end

    assign ret_texel[p * 512 +: 512] = texels;
  end

  last_with_valid: assert property (@(posedge clk) !checks_on || rst || (arrive_last & ~arrive_valid) == '0)
    else $error("arrive_last without arrive_valid: %b", arrive_last);

endmodule
