module tl1_texel_xbar (
  input  logic          clk,
  input  logic          scan_en,
  input  logic [3:0]    lane_load,
  input  logic [511:0]  select,
  input  logic [1023:0] texels,
  output logic [511:0]  lanes
);

  logic [511:0] crossed;

  // one-hot select of 32 texels per lane, as a tree of two, four and four
  always_comb begin
    logic [15:0][31:0] pair;
    logic [3:0][31:0]  group;

    for (int lane = 0; lane < 16; lane++) begin
      for (int n = 0; n < 16; n++) begin
        pair[n] = ({32{select[lane*32 + 2*n]}} & texels[(2*n)*32 +: 32])
                | ({32{select[lane*32 + 2*n + 1]}} & texels[(2*n + 1)*32 +: 32]);
      end
      for (int g = 0; g < 4; g++) begin
        group[g] = pair[g*4] | pair[g*4 + 1] | pair[g*4 + 2] | pair[g*4 + 3];
      end
      crossed[lane*32 +: 32] = group[0] | group[1] | group[2] | group[3];
    end
  end

  // lane registers, one clock gate per port
  for (genvar port = 0; port < 4; port++) begin : g_port
    logic         lane_clk;
    logic [127:0] lane_value;

    tl1_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_load[port]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_value <= crossed[port*128 +: 128];
    end

    assign lanes[port*128 +: 128] = lane_value;
  end

endmodule
