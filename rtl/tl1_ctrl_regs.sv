module tl1_ctrl_regs (
  input  logic        ctrl_clk,
  input  logic        ctrl_rst,
  input  logic        ctrl_hold,
  input  logic        scan_en,

  // control port
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // core domain
  output logic [3:0]  port_enable,
  output logic        invalidate_req,
  output logic        clear_hit_req,
  output logic        clear_miss_req,
  output logic        clear_replay_req,
  input  logic [31:0] hit_count,
  input  logic [31:0] miss_count,
  input  logic [31:0] replay_count,
  input  logic        invalidate_busy,
  input  logic        core_in_reset
);

  // register select, one bit per register
  localparam int PORT_ENABLE  = 0;
  localparam int INVALIDATE   = 1;
  localparam int STATUS       = 2;
  localparam int HIT_COUNT    = 3;
  localparam int MISS_COUNT   = 4;
  localparam int REPLAY_COUNT = 5;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  function automatic logic [5:0] decode(logic [9:0] word_address);
    logic [5:0] select;
    select = '0;
    case (word_address)
      10'h000: select[PORT_ENABLE] = 1'b1;
      10'h001: select[INVALIDATE] = 1'b1;
      10'h002: select[STATUS] = 1'b1;
      10'h004: select[HIT_COUNT] = 1'b1;
      10'h005: select[MISS_COUNT] = 1'b1;
      10'h006: select[REPLAY_COUNT] = 1'b1;
      default: select = '0;
    endcase
    return select;
  endfunction

  // INVALIDATE and the counters live in the core domain, so they answer
  // SLVERR while it is in reset
  function automatic logic refused(logic [5:0] select, logic in_reset);
    logic core_register;
    core_register = select[INVALIDATE] | select[HIT_COUNT] | select[MISS_COUNT] | select[REPLAY_COUNT];
    return select == '0 || (core_register && in_reset);
  endfunction

  logic        core_in_reset_q;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        aw_full;
  logic        w_full;
  logic        aw_full_next;
  logic        w_full_next;
  logic        bvalid_next;
  logic        rvalid_next;
  logic        write_go;
  logic        write_refused;
  logic        port_enable_load;

  logic [5:0]  aw_select;
  logic [3:0]  w_data;
  logic        w_strobe;
  logic [5:0]  ar_select;
  logic [31:0] read_value;

  logic        aw_clk;
  logic        w_clk;
  logic        response_clk;
  logic        port_enable_clk;
  logic        read_clk;

  always_ff @(posedge ctrl_clk) begin
    core_in_reset_q <= core_in_reset;
  end

  // handshakes: the top masks the ready outputs with the reset hold
  assign aw_take = axi_awvalid & axi_awready & ~ctrl_hold;
  assign w_take = axi_wvalid & axi_wready & ~ctrl_hold;
  assign ar_take = axi_arvalid & axi_arready & ~ctrl_hold;

  // write channel
  assign write_go = aw_full & w_full;
  assign aw_full_next = ~write_go & (aw_full | aw_take);
  assign w_full_next = ~write_go & (w_full | w_take);
  assign bvalid_next = write_go | (axi_bvalid & ~axi_bready);
  assign write_refused = refused(aw_select, core_in_reset_q);

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      axi_bvalid <= bvalid_next;
      axi_awready <= ~aw_full_next & ~bvalid_next;
      axi_wready <= ~w_full_next & ~bvalid_next;
    end
  end

  tl1_clock_gate u_aw_gate (
    .clk         (ctrl_clk),
    .enable      (aw_take),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_select <= decode(axi_awaddr[11:2]);
  end

  tl1_clock_gate u_w_gate (
    .clk         (ctrl_clk),
    .enable      (w_take),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_data <= axi_wdata[3:0];
    w_strobe <= axi_wstrb[0];
  end

  tl1_clock_gate u_response_gate (
    .clk         (ctrl_clk),
    .enable      (write_go),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    axi_bresp <= write_refused ? SLVERR : OKAY;
  end

  // register writes
  assign port_enable_load = ctrl_rst | (write_go & ~write_refused & aw_select[PORT_ENABLE] & w_strobe);

  tl1_clock_gate u_port_enable_gate (
    .clk         (ctrl_clk),
    .enable      (port_enable_load),
    .test_enable (scan_en),
    .gated_clk   (port_enable_clk)
  );

  always_ff @(posedge port_enable_clk) begin
    if (ctrl_rst) begin
      port_enable <= 4'hf;
    end else begin
      port_enable <= w_data;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      invalidate_req <= 1'b0;
      clear_hit_req <= 1'b0;
      clear_miss_req <= 1'b0;
      clear_replay_req <= 1'b0;
    end else begin
      invalidate_req <= write_go & ~write_refused & aw_select[INVALIDATE] & w_strobe & w_data[0];
      clear_hit_req <= write_go & ~write_refused & aw_select[HIT_COUNT];
      clear_miss_req <= write_go & ~write_refused & aw_select[MISS_COUNT];
      clear_replay_req <= write_go & ~write_refused & aw_select[REPLAY_COUNT];
    end
  end

  // read channel
  assign rvalid_next = ar_take | (axi_rvalid & ~axi_rready);
  assign ar_select = decode(axi_araddr[11:2]);

  always_comb begin
    read_value = '0;
    if (!refused(ar_select, core_in_reset_q)) begin
      read_value = ({32{ar_select[PORT_ENABLE]}} & {28'd0, port_enable})
                 | ({32{ar_select[INVALIDATE]}} & {31'd0, invalidate_busy})
                 | ({32{ar_select[STATUS]}} & {30'd0, core_in_reset_q, invalidate_busy})
                 | ({32{ar_select[HIT_COUNT]}} & hit_count)
                 | ({32{ar_select[MISS_COUNT]}} & miss_count)
                 | ({32{ar_select[REPLAY_COUNT]}} & replay_count);
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      axi_rvalid <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      axi_rvalid <= rvalid_next;
      axi_arready <= ~rvalid_next;
    end
  end

  tl1_clock_gate u_read_gate (
    .clk         (ctrl_clk),
    .enable      (ar_take),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    axi_rdata <= read_value;
    axi_rresp <= refused(ar_select, core_in_reset_q) ? SLVERR : OKAY;
  end

endmodule
