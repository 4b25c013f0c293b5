module tl1_top #(
  parameter int BANKS_PER_PARTITION = 4
) (
  input  logic           clk,
  input  logic           ctrl_clk,
  input  logic           rst_n,
  input  logic           ctrl_rst_n,

  // quad requests
  input  logic [3:0]     req_valid,
  output logic [3:0]     req_ready,
  input  logic [511:0]   req_line_addr,
  input  logic [15:0]    req_line_valid,
  input  logic [447:0]   req_texel_sel,

  // texel returns
  output logic [3:0]     ret_valid,
  output logic [2047:0]  ret_texel,

  // miss requests
  output logic           miss_valid,
  input  logic           miss_ready,
  output logic [31:0]    miss_line_addr,

  // fills
  input  logic           fill_valid,
  input  logic [511:0]   fill_data,
  output logic           fill_credit,

  // control port
  input  logic           axi_awvalid,
  output logic           axi_awready,
  input  logic [11:0]    axi_awaddr,
  input  logic           axi_wvalid,
  output logic           axi_wready,
  input  logic [31:0]    axi_wdata,
  input  logic [3:0]     axi_wstrb,
  output logic           axi_bvalid,
  input  logic           axi_bready,
  output logic [1:0]     axi_bresp,
  input  logic           axi_arvalid,
  output logic           axi_arready,
  input  logic [11:0]    axi_araddr,
  output logic           axi_rvalid,
  input  logic           axi_rready,
  output logic [31:0]    axi_rdata,
  output logic [1:0]     axi_rresp,

  // scan
  input  logic           scan_en,
  input  logic [39:0]    scan_in,
  output logic [39:0]    scan_out
);

  // resets
  logic core_hold;
  logic core_rst;
  logic ctrl_hold;
  logic ctrl_rst;

  tl1_reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .hold  (core_hold),
    .reset (core_rst)
  );

  tl1_reset_sync u_ctrl_reset (
    .clk   (ctrl_clk),
    .rst_n (ctrl_rst_n),
    .hold  (ctrl_hold),
    .reset (ctrl_rst)
  );

  // control registers
  logic [3:0]  ctrl_port_enable;
  logic        invalidate_req;
  logic        clear_hit_req;
  logic        clear_miss_req;
  logic        clear_replay_req;
  logic [31:0] hit_count;
  logic [31:0] miss_count;
  logic [31:0] replay_count;
  logic        invalidate_busy;
  logic        core_in_reset;
  logic        awready_reg;
  logic        wready_reg;
  logic        arready_reg;
  logic        bvalid_reg;
  logic        rvalid_reg;

  tl1_ctrl_regs u_ctrl_regs (
    .ctrl_clk         (ctrl_clk),
    .ctrl_rst         (ctrl_rst),
    .ctrl_hold        (ctrl_hold),
    .scan_en          (scan_en),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (awready_reg),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (wready_reg),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (bvalid_reg),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (arready_reg),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (rvalid_reg),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .port_enable      (ctrl_port_enable),
    .invalidate_req   (invalidate_req),
    .clear_hit_req    (clear_hit_req),
    .clear_miss_req   (clear_miss_req),
    .clear_replay_req (clear_replay_req),
    .hit_count        (hit_count),
    .miss_count       (miss_count),
    .replay_count     (replay_count),
    .invalidate_busy  (invalidate_busy),
    .core_in_reset    (core_in_reset)
  );

  // readies fall with the synchronized reset, a cycle before the logic resets
  assign axi_awready = awready_reg & ~ctrl_hold;
  assign axi_wready = wready_reg & ~ctrl_hold;
  assign axi_arready = arready_reg & ~ctrl_hold;

  // The response valids fall with the reset pin itself, since AXI wants them
  // low for the whole reset and their registers clear only once the
  // synchronizer has passed the reset on.
  assign axi_bvalid = bvalid_reg & ctrl_rst_n;
  assign axi_rvalid = rvalid_reg & ctrl_rst_n;

  // core control
  logic [2:0] hit_inc;
  logic [2:0] miss_inc;
  logic [2:0] replay_inc;
  logic       pipe_empty;
  logic [7:0] slot_valid;
  logic       mt_empty;
  logic       accept_enable;
  logic [3:0] core_port_enable;
  logic       tag_clear_valid;
  logic [5:0] tag_clear_set;
  logic       credit_init;

  tl1_core_ctrl u_core_ctrl (
    .clk              (clk),
    .rst              (core_rst),
    .hold             (core_hold),
    .scan_en          (scan_en),
    .port_enable      (ctrl_port_enable),
    .invalidate_req   (invalidate_req),
    .clear_hit_req    (clear_hit_req),
    .clear_miss_req   (clear_miss_req),
    .clear_replay_req (clear_replay_req),
    .hit_count        (hit_count),
    .miss_count       (miss_count),
    .replay_count     (replay_count),
    .invalidate_busy  (invalidate_busy),
    .core_in_reset    (core_in_reset),
    .hit_inc          (hit_inc),
    .miss_inc         (miss_inc),
    .replay_inc       (replay_inc),
    .pipe_empty       (pipe_empty),
    .slot_valid       (slot_valid),
    .mt_empty         (mt_empty),
    .accept_enable    (accept_enable),
    .core_port_enable (core_port_enable),
    .tag_clear_valid  (tag_clear_valid),
    .tag_clear_set    (tag_clear_set),
    .credit_init      (credit_init)
  );

  // admission
  logic [3:0]   ready_reg;
  logic [3:0]   slot_free_count;
  logic         tag_bubble_req;
  logic         start_valid;
  logic [1:0]   start_port;
  logic [11:0]  start_entry;
  logic [267:0] start_quad;
  logic [11:0]  sel_entry;
  logic         sel_busy;
  logic         sel_live;
  logic [1:0]   sel_port;
  logic         sel_busy_ahead;
  logic         cmp_valid;
  logic [1:0]   cmp_port;
  logic [11:0]  cmp_entry;
  logic         cmp_defer;
  logic         wb_valid;
  logic [11:0]  wb_entry;
  logic [3:0]   wb_line_done;
  logic [15:0]  wb_texel_done;
  logic [3:0]   wb_line_alloc;
  logic         enter_valid;
  logic         admit_idle;
  logic         reserve_hold;
  logic [1:0]   reserve_port;

  tl1_admit u_admit (
    .clk             (clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_ready       (ready_reg),
    .req_line_addr   (req_line_addr),
    .req_line_valid  (req_line_valid),
    .req_texel_sel   (req_texel_sel),
    .accept_enable   (accept_enable),
    .port_enable     (core_port_enable),
    .slot_free_count (slot_free_count),
    .tag_bubble_req  (tag_bubble_req),
    .start_valid     (start_valid),
    .start_port      (start_port),
    .start_entry     (start_entry),
    .start_quad      (start_quad),
    .sel_entry       (sel_entry),
    .sel_busy        (sel_busy),
    .sel_live        (sel_live),
    .sel_port        (sel_port),
    .sel_busy_ahead  (sel_busy_ahead),
    .cmp_valid       (cmp_valid),
    .cmp_port        (cmp_port),
    .cmp_entry       (cmp_entry),
    .cmp_defer       (cmp_defer),
    .wb_valid        (wb_valid),
    .wb_entry        (wb_entry),
    .wb_line_done    (wb_line_done),
    .wb_texel_done   (wb_texel_done),
    .wb_line_alloc   (wb_line_alloc),
    .enter_valid     (enter_valid),
    .reserve_hold    (reserve_hold),
    .reserve_port    (reserve_port),
    .admit_idle      (admit_idle)
  );

  assign req_ready = ready_reg & ~{4{core_hold}};

  // tag stage
  logic [15:0]  mt_valid;
  logic [143:0] mt_line_slot;
  logic [383:0] mt_tag;
  logic [15:0]  mt_tag_pending;
  logic [3:0]   mt_alloc_ptr;
  logic [4:0]   mt_free_count;
  logic [7:0]   tw_valid;
  logic [47:0]  tw_set;
  logic [191:0] tw_tag;
  logic [7:0]   tw_done;
  logic [15:0]  wait_clear;
  logic [3:0]   alloc_valid;
  logic [35:0]  alloc_line_slot;
  logic [127:0] alloc_line_addr;
  logic [31:0]  slot_line_valid;
  logic [287:0] slot_line_slot;
  logic [7:0]   slot_eligible;
  logic [1:0]   enter_port;
  logic         enter_last;
  logic [15:0]  enter_wait;
  logic [3:0]   enter_line_valid;
  logic [35:0]  enter_line_slot;
  logic [223:0] enter_fields;

  tl1_tag_stage u_tag_stage (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .start_valid      (start_valid),
    .start_port       (start_port),
    .start_entry      (start_entry),
    .start_quad       (start_quad),
    .sel_entry        (sel_entry),
    .sel_busy         (sel_busy),
    .sel_live         (sel_live),
    .sel_port         (sel_port),
    .sel_busy_ahead   (sel_busy_ahead),
    .cmp_valid        (cmp_valid),
    .cmp_port         (cmp_port),
    .cmp_entry        (cmp_entry),
    .cmp_defer        (cmp_defer),
    .reserve_hold     (reserve_hold),
    .reserve_port     (reserve_port),
    .wb_valid         (wb_valid),
    .wb_entry         (wb_entry),
    .wb_line_done     (wb_line_done),
    .wb_texel_done    (wb_texel_done),
    .wb_line_alloc    (wb_line_alloc),
    .admit_idle       (admit_idle),
    .mt_valid         (mt_valid),
    .mt_line_slot     (mt_line_slot),
    .mt_tag           (mt_tag),
    .mt_tag_pending   (mt_tag_pending),
    .mt_alloc_ptr     (mt_alloc_ptr),
    .mt_free_count    (mt_free_count),
    .tw_valid         (tw_valid),
    .tw_set           (tw_set),
    .tw_tag           (tw_tag),
    .wait_clear       (wait_clear),
    .alloc_valid      (alloc_valid),
    .alloc_line_slot  (alloc_line_slot),
    .alloc_line_addr  (alloc_line_addr),
    .tw_done          (tw_done),
    .slot_valid       (slot_valid),
    .slot_line_valid  (slot_line_valid),
    .slot_line_slot   (slot_line_slot),
    .slot_eligible    (slot_eligible),
    .enter_valid      (enter_valid),
    .enter_port       (enter_port),
    .enter_last       (enter_last),
    .enter_wait       (enter_wait),
    .enter_line_valid (enter_line_valid),
    .enter_line_slot  (enter_line_slot),
    .enter_fields     (enter_fields),
    .tag_clear_valid  (tag_clear_valid),
    .tag_clear_set    (tag_clear_set),
    .hit_inc          (hit_inc),
    .miss_inc         (miss_inc),
    .ret_valid        (ret_valid),
    .pipe_empty       (pipe_empty)
  );

  // miss table
  logic       fc_valid;
  logic [2:0] fc_entry;
  logic [1:0] fc_bank;
  logic       fc_macro;
  logic [7:0] fc_row;
  logic [3:0] fc_miss_entry;
  logic       fc_take;
  logic       fill_expected;
  logic       credit_reg;

  tl1_miss_table u_miss_table (
    .clk             (clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .alloc_valid     (alloc_valid),
    .alloc_line_slot (alloc_line_slot),
    .alloc_line_addr (alloc_line_addr),
    .mt_valid        (mt_valid),
    .mt_line_slot    (mt_line_slot),
    .mt_tag          (mt_tag),
    .mt_tag_pending  (mt_tag_pending),
    .mt_alloc_ptr    (mt_alloc_ptr),
    .mt_free_count   (mt_free_count),
    .mt_empty        (mt_empty),
    .tw_valid        (tw_valid),
    .tw_set          (tw_set),
    .tw_tag          (tw_tag),
    .tw_done         (tw_done),
    .tag_bubble_req  (tag_bubble_req),
    .fc_valid        (fc_valid),
    .fc_entry        (fc_entry),
    .fc_bank         (fc_bank),
    .fc_macro        (fc_macro),
    .fc_row          (fc_row),
    .fc_miss_entry   (fc_miss_entry),
    .fc_take         (fc_take),
    .wait_clear      (wait_clear),
    .miss_valid      (miss_valid),
    .miss_ready      (miss_ready),
    .miss_line_addr  (miss_line_addr),
    .fill_valid      (fill_valid),
    .fill_expected   (fill_expected),
    .fill_credit     (credit_reg),
    .credit_init     (credit_init)
  );

  assign fill_credit = credit_reg & ~core_hold;

  // slots and arbiter
  logic         mirror_wr_valid;
  logic [2:0]   mirror_wr_slot;
  logic [223:0] mirror_wr_fields;
  logic [3:0]   grant_valid;
  logic [11:0]  grant_slot;
  logic         fill_wr_valid;
  logic [2:0]   fill_wr_entry;
  logic [1:0]   fill_wr_bank;
  logic         fill_wr_macro;
  logic [7:0]   fill_wr_row;
  logic [3:0]   arrive_valid;
  logic [3:0]   arrive_last;

  tl1_slot_table u_slot_table (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .enter_valid      (enter_valid),
    .enter_port       (enter_port),
    .enter_last       (enter_last),
    .enter_wait       (enter_wait),
    .enter_line_valid (enter_line_valid),
    .enter_line_slot  (enter_line_slot),
    .enter_fields     (enter_fields),
    .mt_valid         (mt_valid),
    .wait_clear       (wait_clear),
    .fc_valid         (fc_valid),
    .fc_entry         (fc_entry),
    .fc_bank          (fc_bank),
    .fc_macro         (fc_macro),
    .fc_row           (fc_row),
    .fc_miss_entry    (fc_miss_entry),
    .fc_take          (fc_take),
    .slot_valid       (slot_valid),
    .slot_line_valid  (slot_line_valid),
    .slot_line_slot   (slot_line_slot),
    .slot_eligible    (slot_eligible),
    .slot_free_count  (slot_free_count),
    .mirror_wr_valid  (mirror_wr_valid),
    .mirror_wr_slot   (mirror_wr_slot),
    .mirror_wr_fields (mirror_wr_fields),
    .grant_valid      (grant_valid),
    .grant_slot       (grant_slot),
    .fill_wr_valid    (fill_wr_valid),
    .fill_wr_entry    (fill_wr_entry),
    .fill_wr_bank     (fill_wr_bank),
    .fill_wr_macro    (fill_wr_macro),
    .fill_wr_row      (fill_wr_row),
    .arrive_valid     (arrive_valid),
    .arrive_last      (arrive_last),
    .replay_inc       (replay_inc)
  );

  // partitions
  logic [2047:0] lanes;

  tl1_bank_group u_bank_group0 (
    .clk              (clk),
    .rst              (core_rst),
    .mirror_wr_valid  (mirror_wr_valid),
    .mirror_wr_slot   (mirror_wr_slot),
    .mirror_wr_fields (mirror_wr_fields[0 +: 56]),
    .grant_valid      (grant_valid),
    .grant_slot       (grant_slot),
    .fill_wr_valid    (fill_wr_valid),
    .fill_wr_entry    (fill_wr_entry),
    .fill_wr_bank     (fill_wr_bank),
    .fill_wr_macro    (fill_wr_macro),
    .fill_wr_row      (fill_wr_row),
    .fill_wr_expected (fill_expected),
    .fill_valid       (fill_valid),
    .fill_data        (fill_data[0 +: 128]),
    .lanes            (lanes[0 +: 512]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[0 +: 6]),
    .scan_out         (scan_out[0 +: 6])
  );

  tl1_bank_group u_bank_group1 (
    .clk              (clk),
    .rst              (core_rst),
    .mirror_wr_valid  (mirror_wr_valid),
    .mirror_wr_slot   (mirror_wr_slot),
    .mirror_wr_fields (mirror_wr_fields[56 +: 56]),
    .grant_valid      (grant_valid),
    .grant_slot       (grant_slot),
    .fill_wr_valid    (fill_wr_valid),
    .fill_wr_entry    (fill_wr_entry),
    .fill_wr_bank     (fill_wr_bank),
    .fill_wr_macro    (fill_wr_macro),
    .fill_wr_row      (fill_wr_row),
    .fill_wr_expected (fill_expected),
    .fill_valid       (fill_valid),
    .fill_data        (fill_data[128 +: 128]),
    .lanes            (lanes[512 +: 512]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[6 +: 6]),
    .scan_out         (scan_out[6 +: 6])
  );

  tl1_bank_group u_bank_group2 (
    .clk              (clk),
    .rst              (core_rst),
    .mirror_wr_valid  (mirror_wr_valid),
    .mirror_wr_slot   (mirror_wr_slot),
    .mirror_wr_fields (mirror_wr_fields[112 +: 56]),
    .grant_valid      (grant_valid),
    .grant_slot       (grant_slot),
    .fill_wr_valid    (fill_wr_valid),
    .fill_wr_entry    (fill_wr_entry),
    .fill_wr_bank     (fill_wr_bank),
    .fill_wr_macro    (fill_wr_macro),
    .fill_wr_row      (fill_wr_row),
    .fill_wr_expected (fill_expected),
    .fill_valid       (fill_valid),
    .fill_data        (fill_data[256 +: 128]),
    .lanes            (lanes[1024 +: 512]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[12 +: 6]),
    .scan_out         (scan_out[12 +: 6])
  );

  tl1_bank_group u_bank_group3 (
    .clk              (clk),
    .rst              (core_rst),
    .mirror_wr_valid  (mirror_wr_valid),
    .mirror_wr_slot   (mirror_wr_slot),
    .mirror_wr_fields (mirror_wr_fields[168 +: 56]),
    .grant_valid      (grant_valid),
    .grant_slot       (grant_slot),
    .fill_wr_valid    (fill_wr_valid),
    .fill_wr_entry    (fill_wr_entry),
    .fill_wr_bank     (fill_wr_bank),
    .fill_wr_macro    (fill_wr_macro),
    .fill_wr_row      (fill_wr_row),
    .fill_wr_expected (fill_expected),
    .fill_valid       (fill_valid),
    .fill_data        (fill_data[384 +: 128]),
    .lanes            (lanes[1536 +: 512]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[18 +: 6]),
    .scan_out         (scan_out[18 +: 6])
  );

  // return stage
  tl1_return_stage u_return_stage (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .arrive_valid (arrive_valid),
    .arrive_last  (arrive_last),
    .lanes        (lanes),
    .ret_valid    (ret_valid),
    .ret_texel    (ret_texel)
  );

  // scan chains of the top are stitched after placement
  assign scan_out[39:24] = '0;

endmodule
