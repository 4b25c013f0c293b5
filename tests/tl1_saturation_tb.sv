module tl1_saturation_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import tl1_ref_model::*;
  import tl1_tb_pkg::*;

  // clocks, resets and strobes
  logic          clk;
  logic          ctrl_clk;
  logic          rst_n;
  logic          ctrl_rst_n;
  logic          sample_strobe;
  logic          drive_strobe;
  int unsigned   cycle;
  logic          ctrl_cycle_start;
  logic          ctrl_edge_next;
  logic          core_reset_edge;
  logic          ctrl_reset_edge;
  int            core_reset_edges;
  int            core_run_edges;
  int            ctrl_reset_edges;
  int            core_reset_ctrl_edges;
  logic          core_reset_sure;
  logic          core_running_sure;

  // design ports
  logic [3:0]    req_valid;
  logic [3:0]    req_ready;
  logic [511:0]  req_line_addr;
  logic [15:0]   req_line_valid;
  logic [447:0]  req_texel_sel;
  logic [3:0]    ret_valid;
  logic [2047:0] ret_texel;
  logic          miss_valid;
  logic          miss_ready;
  logic [31:0]   miss_line_addr;
  logic          fill_valid;
  logic [511:0]  fill_data;
  logic          fill_credit;
  logic          axi_awvalid;
  logic          axi_awready;
  logic [11:0]   axi_awaddr;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [31:0]   axi_wdata;
  logic [3:0]    axi_wstrb;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [1:0]    axi_bresp;
  logic          axi_arvalid;
  logic          axi_arready;
  logic [11:0]   axi_araddr;
  logic          axi_rvalid;
  logic          axi_rready;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;
  logic          scan_en;
  logic [39:0]   scan_in;
  logic [39:0]   scan_out;

  assign scan_en = 1'b0;
  assign scan_in = '0;

  tl1_top dut (
    .clk            (clk),
    .ctrl_clk       (ctrl_clk),
    .rst_n          (rst_n),
    .ctrl_rst_n     (ctrl_rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_line_addr  (req_line_addr),
    .req_line_valid (req_line_valid),
    .req_texel_sel  (req_texel_sel),
    .ret_valid      (ret_valid),
    .ret_texel      (ret_texel),
    .miss_valid     (miss_valid),
    .miss_ready     (miss_ready),
    .miss_line_addr (miss_line_addr),
    .fill_valid     (fill_valid),
    .fill_data      (fill_data),
    .fill_credit    (fill_credit),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  tl1_clock_source clocks (
    .clk              (clk),
    .ctrl_clk         (ctrl_clk),
    .rst_n            (rst_n),
    .ctrl_rst_n       (ctrl_rst_n),
    .sample_strobe    (sample_strobe),
    .drive_strobe     (drive_strobe),
    .cycle            (cycle),
    .ctrl_cycle_start (ctrl_cycle_start),
    .ctrl_edge_next   (ctrl_edge_next),
    .core_reset_edge  (core_reset_edge),
    .ctrl_reset_edge  (ctrl_reset_edge),
    .core_reset_edges (core_reset_edges),
    .core_run_edges   (core_run_edges),
    .ctrl_reset_edges (ctrl_reset_edges),
    .core_reset_ctrl_edges (core_reset_ctrl_edges)
  );

  tl1_quad_source requests (
    .sample_strobe    (sample_strobe),
    .drive_strobe     (drive_strobe),
    .cycle            (cycle),
    .rst_n            (rst_n),
    .core_reset_edge  (core_reset_edge),
    .core_reset_edges (core_reset_edges),
    .core_run_edges   (core_run_edges),
    .req_ready        (req_ready),
    .req_valid        (req_valid),
    .req_line_addr    (req_line_addr),
    .req_line_valid   (req_line_valid),
    .req_texel_sel    (req_texel_sel)
  );

  tl1_texture_filter filter (
    .sample_strobe    (sample_strobe),
    .core_reset_edge  (core_reset_edge),
    .core_reset_edges (core_reset_edges),
    .ret_valid        (ret_valid),
    .ret_texel        (ret_texel)
  );

  tl1_miss_sink misses (
    .sample_strobe    (sample_strobe),
    .drive_strobe     (drive_strobe),
    .core_reset_edge  (core_reset_edge),
    .core_reset_edges (core_reset_edges),
    .core_run_edges   (core_run_edges),
    .miss_valid       (miss_valid),
    .miss_line_addr   (miss_line_addr),
    .miss_ready       (miss_ready)
  );

  tl1_fill_source fills (
    .sample_strobe    (sample_strobe),
    .drive_strobe     (drive_strobe),
    .cycle            (cycle),
    .rst_n            (rst_n),
    .core_reset_edge  (core_reset_edge),
    .core_reset_edges (core_reset_edges),
    .core_run_edges   (core_run_edges),
    .fill_credit      (fill_credit),
    .fill_valid       (fill_valid),
    .fill_data        (fill_data)
  );

  tl1_axi_master axi (
    .sample_strobe    (sample_strobe),
    .drive_strobe     (drive_strobe),
    .cycle            (cycle),
    .ctrl_cycle_start (ctrl_cycle_start),
    .ctrl_edge_next   (ctrl_edge_next),
    .ctrl_rst_n       (ctrl_rst_n),
    .ctrl_reset_edge  (ctrl_reset_edge),
    .ctrl_reset_edges (ctrl_reset_edges),
    .core_reset_sure  (core_reset_sure),
    .core_running_sure (core_running_sure),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp)
  );

  assign core_reset_sure = rst_n ? core_run_edges < 64 : core_reset_ctrl_edges >= 4;
  assign core_running_sure = rst_n && fills.credits_since_reset > 0;

  localparam logic [31:0] TOP = 32'hffff_ffff;
  localparam logic [11:0] COUNTERS[3] = '{HIT_COUNT, MISS_COUNT, REPLAY_COUNT};

  string        test = "";
  int           seed = 1;
  random_source rng;
  longint       expected_replays = 0;

  // Test-only access to the counters' registers and to their increment
  // inputs. Neither exists by name in a netlist, so this testbench runs on
  // the RTL alone.
  logic [2:0]   forced_hits = '0;
  logic [2:0]   forced_misses = '0;
  logic [2:0]   forced_replays = '0;
  int           largest_increment[3];

  always @(posedge clk)
    if (rst_n) begin
      if (int'(dut.u_core_ctrl.hit_inc) > largest_increment[0])
        largest_increment[0] = int'(dut.u_core_ctrl.hit_inc);
      if (int'(dut.u_core_ctrl.miss_inc) > largest_increment[1])
        largest_increment[1] = int'(dut.u_core_ctrl.miss_inc);
      if (int'(dut.u_core_ctrl.replay_inc) > largest_increment[2])
        largest_increment[2] = int'(dut.u_core_ctrl.replay_inc);
    end

  // common steps

  function void error(string message);
    scoreboard.error(message);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function bit quiet();
    return requests.pending_all() == 0 && scoreboard.outstanding_count() == 0 &&
           scoreboard.miss_order.size() == 0 && scoreboard.unwritten.size() == 0;
  endfunction

  task automatic finish_run();
    if (scoreboard.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic wait_until_quiet(int limit = 3000);
    int waited;
    waited = 0;
    while (!quiet()) begin
      if (waited++ >= limit) begin
        error($sformatf("traffic did not drain in %0d cycles: %s", limit, scoreboard.status()));
        finish_run();
      end
      wait_cycles(1);
    end
  endtask

  function logic [31:0] line_in(int tag, int set, int bank);
    return {24'(tag), 6'(set), 2'(bank)};
  endfunction

  // lines of distinct tag banks, looked up in one pass
  function quad_t lines_quad(int tag, int set, int lines);
    quad_t quad;
    quad.line_addr = '0;
    quad.line_valid = '0;
    quad.texel_sel = '0;
    for (int l = 0; l < lines; l++) begin
      quad.line_addr[l] = line_in(tag, set, l);
      quad.line_valid[l] = 1'b1;
    end
    return quad;
  endfunction

  // counter model

  function longint expected_count(int counter);
    case (counter)
      0: return scoreboard.expected_hits;
      1: return scoreboard.expected_misses;
      default: return expected_replays;
    endcase
  endfunction

  function void set_expected(int counter, longint value);
    case (counter)
      0: scoreboard.expected_hits = value;
      1: scoreboard.expected_misses = value;
      default: expected_replays = value;
    endcase
  endfunction

  function string counter_name(int counter);
    return counter == 0 ? "HIT_COUNT" : counter == 1 ? "MISS_COUNT" : "REPLAY_COUNT";
  endfunction

  // control port

  function axi_command_t axi_command(bit write, logic [11:0] addr, logic [31:0] data = '0, logic [3:0] strobe = 4'hf);
    axi_command_t command;
    command.id = 0;
    command.write = write;
    command.addr = addr;
    command.data = data;
    command.strobe = strobe;
    command.order = write_order_t'(rng.below(3));
    command.lag = rng.below(3);
    command.response_delay = rng.chance(30) ? 1 + rng.below(3) : 0;
    return command;
  endfunction

  // an access with no lag and no held response
  function axi_command_t prompt_command(bit write, logic [11:0] addr, logic [31:0] data = '0);
    axi_command_t command;
    command = axi_command(write, addr, data);
    command.order = TOGETHER;
    command.lag = 0;
    command.response_delay = 0;
    return command;
  endfunction

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, input logic [1:0] expected = OKAY);
    axi_result_t result;
    axi.access(axi_command(0, addr), result);
    data = result.data;
    if (result.aborted)
      error($sformatf("read of %h aborted", addr));
    else if (result.resp != expected)
      error($sformatf("read of %h answered %b, expected %b", addr, result.resp, expected));
  endtask

  task automatic check_counter(int counter, string where);
    logic [31:0] data;
    if (counter < 2 && !scoreboard.counters_exact)
      error($sformatf("%s: the traffic left the counters unpredictable", where));
    axi_read(COUNTERS[counter], data);
    if (data != 32'(expected_count(counter)))
      error($sformatf("%s: %s reads %h, expected %h", where, counter_name(counter), data, 32'(expected_count(counter))));
  endtask

  task automatic clear_counter(int counter);
    axi_result_t result;
    axi.access(axi_command(1, COUNTERS[counter], rng.next(), 4'(rng.next())), result);
    if (!result.done || result.resp != OKAY)
      error($sformatf("clear of %s not answered OKAY", counter_name(counter)));
    set_expected(counter, 0);
  endtask

  // deposits and increments

  // The register is written directly, at a falling edge, because a
  // released force does not keep its value in every simulator.
  task automatic deposit(int counter, logic [31:0] value);
    @(negedge clk);
    case (counter)
      0: dut.u_core_ctrl.g_counter[0].value = value;
      1: dut.u_core_ctrl.g_counter[1].value = value;
      default: dut.u_core_ctrl.g_counter[2].value = value;
    endcase
    set_expected(counter, value);
  endtask

  // preset and read back, so that a deposit that missed the register fails
  task automatic preset(int counter, logic [31:0] value);
    deposit(counter, value);
    check_counter(counter, "after a deposit");
  endtask

  function void set_forced(int counter, int amount);
    case (counter)
      0: forced_hits = 3'(amount);
      1: forced_misses = 3'(amount);
      default: forced_replays = 3'(amount);
    endcase
  endfunction

  // The counter's increment input is forced for the given number of core
  // cycles, then to zero for one more before it is released, because a
  // simulator may keep a released value until its driving register next
  // changes.
  task automatic force_increments(int counter, int amount, int cycles);
    @(negedge clk);
    set_forced(counter, amount);
    case (counter)
      0: force dut.u_core_ctrl.hit_inc = forced_hits;
      1: force dut.u_core_ctrl.miss_inc = forced_misses;
      default: force dut.u_core_ctrl.replay_inc = forced_replays;
    endcase
    wait_cycles(cycles);
    set_forced(counter, 0);
    wait_cycles(1);
    case (counter)
      0: release dut.u_core_ctrl.hit_inc;
      1: release dut.u_core_ctrl.miss_inc;
      default: release dut.u_core_ctrl.replay_inc;
    endcase
  endtask

  // reaching the top

  // Each counter starts 0 to 7 below the top and takes one increment of 1
  // to 4. Hits and misses come from quads of that many lines in one pass,
  // replays from the forced input.
  task automatic run_crossing();
    int tag;
    tag = 32'h5000;
    for (int amount = 1; amount <= 4; amount++)
      for (int below = 0; below <= 7; below++) begin
        quad_t quad;
        string where;
        where = $sformatf("%0d below the top, increment of %0d", below, amount);
        quad = lines_quad(tag, tag % 64, amount);
        tag++;

        preset(1, TOP - 32'(below));
        largest_increment[1] = 0;
        requests.push(amount % PORTS, quad);
        wait_until_quiet();
        if (largest_increment[1] != amount)
          error($sformatf("%s: quad of %0d fresh lines gave a largest miss increment of %0d",
                          where, amount, largest_increment[1]));
        check_counter(1, where);

        preset(0, TOP - 32'(below));
        largest_increment[0] = 0;
        requests.push((amount + 1) % PORTS, quad);
        wait_until_quiet();
        if (largest_increment[0] != amount)
          error($sformatf("%s: quad of %0d resident lines gave a largest hit increment of %0d",
                          where, amount, largest_increment[0]));
        check_counter(0, where);

        preset(2, TOP - 32'(below));
        force_increments(2, amount, 1);
        set_expected(2, counter_after(expected_count(2), amount));
        wait_cycles(2);
        check_counter(2, where);
      end
  endtask

  // One of the upper 29 bits is clear and the low three are set, so that an
  // increment carries into the upper bits and stays below the top.
  task automatic run_below_top();
    for (int bit_index = 3; bit_index < 32; bit_index++) begin
      int counter;
      int amount;
      counter = bit_index % 3;
      amount = 1 + bit_index % 4;
      preset(counter, TOP & ~(32'h1 << bit_index));
      force_increments(counter, amount, 1);
      set_expected(counter, counter_after(expected_count(counter), amount));
      check_counter(counter, $sformatf("bit %0d clear, increment of %0d", bit_index, amount));
    end
  endtask

  // more hits, misses and replays at the top
  task automatic run_holding();
    for (int counter = 0; counter < 3; counter++)
      preset(counter, TOP - 32'(counter));
    for (int n = 0; n < 16; n++)
      requests.push(n % PORTS, lines_quad(32'h5000 + n, (32'h5000 + n) % 64, 4));
    for (int n = 0; n < 8; n++)
      requests.push(n % PORTS, lines_quad(32'h5400 + n, 32 + n, 1 + n % 4));
    wait_until_quiet();
    force_increments(2, 4, 12);
    set_expected(2, counter_after(expected_count(2), 48));
    wait_cycles(2);
    for (int counter = 0; counter < 3; counter++) begin
      if (expected_count(counter) != TOP)
        error($sformatf("%s: the model expects %h after the traffic at the top", counter_name(counter),
                        expected_count(counter)));
      check_counter(counter, "increments at the top");
    end
  endtask

  // Reads are taken back to back while a counter climbs in steps of the
  // given size to the top and stays there. Each read must give one of the
  // steps, never less than the read before.
  task automatic reads_across_top(int counter, int amount, int offset);
    logic [31:0] start;
    int          ids[$];
    logic [31:0] last;
    start = TOP - 32'(4 * amount - 1);
    preset(counter, start);
    fork
      begin
        wait_cycles(offset);
        force_increments(counter, amount, 10);
      end
      for (int n = 0; n < 8; n++) begin
        int id;
        id = axi.post(prompt_command(0, COUNTERS[counter]));
        ids.push_back(id);
        while (!axi.finished(id))
          wait_cycles(1);
      end
    join
    set_expected(counter, counter_after(start, 10 * amount));
    last = start;
    foreach (ids[n]) begin
      logic [31:0] data;
      bit          step;
      data = axi.results[ids[n]].data;
      step = 0;
      for (int s = 0; s <= 10; s++)
        if (data == 32'(counter_after(start, s * amount)))
          step = 1;
      if (axi.results[ids[n]].resp != OKAY || !step || data < last)
        error($sformatf("%s climbing by %0d from %h: read %0d gave %h %b after %h", counter_name(counter),
                        amount, start, n, data, axi.results[ids[n]].resp, last));
      last = data;
    end
    check_counter(counter, "after the climb");
  endtask

  task automatic run_top();
    run_crossing();
    run_below_top();
    run_holding();
    for (int amount = 1; amount <= 4; amount++)
      for (int offset = 0; offset < 4; offset++)
        reads_across_top((amount + offset) % 3, amount, offset);
  endtask

  // clears

  // A write clears the counter at one core edge between its handshake and
  // the second core cycle after its response, and drops the increment of
  // that edge, so the count that follows lies between those of the two ends.
  task automatic clear_meets_increments(int counter, int amount, logic [31:0] start, int lead);
    int          id;
    int unsigned first_edge;
    int unsigned last_edge;
    int unsigned handshake;
    int unsigned response;
    int unsigned counted_from;
    logic [31:0] data;
    longint      low;
    longint      high;
    preset(counter, start);
    wait_cycles(1);
    fork
      begin
        if (lead < 0)
          wait_cycles(-lead);
        first_edge = cycle + 3;
        force_increments(counter, amount, 24);
        last_edge = cycle;
      end
      begin
        if (lead > 0)
          wait_cycles(lead);
        id = axi.post(prompt_command(1, COUNTERS[counter], rng.next()));
        while (!axi.finished(id))
          wait_cycles(1);
      end
    join
    handshake = axi.results[id].address_cycle + 1;
    response = axi.results[id].response_cycle + 1;
    if (!axi.results[id].done || axi.results[id].resp != OKAY)
      error($sformatf("clear of %s not answered OKAY", counter_name(counter)));
    if (response + 2 >= last_edge)
      error($sformatf("the increments on %s ended before the clear's window", counter_name(counter)));
    counted_from = handshake > first_edge - 1 ? handshake : first_edge - 1;
    low = longint'(amount) * longint'(last_edge - (response + 2));
    high = longint'(amount) * longint'(last_edge - counted_from);
    axi_read(COUNTERS[counter], data);
    if (data % amount != 0 || data < low || data > high)
      error($sformatf("%s from %h, increments of %0d at edges %0d to %0d, clear taken at %0d and answered at %0d: reads %h, expected %0d to %0d",
                      counter_name(counter), start, amount, first_edge, last_edge, handshake, response, data, low, high));
    set_expected(counter, data);
  endtask

  task automatic run_clears();
    // idle at the top, each counter alone
    for (int counter = 0; counter < 3; counter++) begin
      for (int other = 0; other < 3; other++)
        preset(other, TOP);
      clear_counter(counter);
      for (int other = 0; other < 3; other++)
        check_counter(other, $sformatf("clear of %s at the top", counter_name(counter)));
    end

    // Increments in every cycle from 2 * amount - 1 below the top, which
    // carry past it at their second edge. The write is posted from 6 cycles
    // before they start to 3 after, so that the clear meets the counter
    // before, at and after that edge, and at the top.
    for (int amount = 1; amount <= 4; amount++)
      for (int lead = -6; lead <= 3; lead++)
        clear_meets_increments((amount + lead + 6) % 3, amount, TOP - 32'(2 * amount - 1), lead);
    for (int counter = 0; counter < 3; counter++)
      clear_meets_increments(counter, 4, TOP, 2);

    // counting again after a clear at the top
    for (int counter = 0; counter < 2; counter++)
      preset(counter, TOP);
    clear_counter(0);
    clear_counter(1);
    for (int n = 0; n < 8; n++)
      requests.push(n % PORTS, lines_quad(32'h5800 + n, 40 + n % 8, 1 + n % 4));
    for (int n = 0; n < 4; n++)
      requests.push(n % PORTS, lines_quad(32'h5800 + n, 40 + n % 8, 1 + n % 4));
    wait_until_quiet();
    check_counter(0, "hits after a clear at the top");
    check_counter(1, "misses after a clear at the top");
  endtask

  // resets

  // Reads of one counter are taken back to back from the core reset's
  // release on. Until the domain is out of reset they are answered SLVERR,
  // and the first one answered OKAY must find the counter cleared.
  task automatic first_read_after_core_reset(int counter, int offset);
    int          okay_reads;
    int          refused_reads;
    int unsigned first_okay;
    okay_reads = 0;
    refused_reads = 0;
    wait_cycles(offset);
    while (okay_reads == 0) begin
      axi_result_t result;
      axi.access(prompt_command(0, COUNTERS[counter]), result);
      if (result.resp == OKAY) begin
        okay_reads++;
        first_okay = result.address_cycle;
        if (result.data != 0)
          error($sformatf("%s reads %h in the first access after a core reset", counter_name(counter), result.data));
      end else begin
        refused_reads++;
      end
      if (refused_reads > 200) begin
        error($sformatf("%s still refused 200 reads after a core reset", counter_name(counter)));
        finish_run();
      end
    end
    $display("%s: %0d reads refused after the core reset's release, first read answered OKAY taken in cycle %0d, first fill credit in cycle %0d",
             counter_name(counter), refused_reads, first_okay,
             fills.last_credit_cycle - (fills.credits_since_reset - 1));
  endtask

  task automatic core_reset_at_top(int round);
    logic [31:0] data;
    for (int counter = 0; counter < 3; counter++)
      preset(counter, round % 2 == 0 ? TOP : TOP - 32'(8 + counter));
    for (int n = 0; n < 24; n++)
      requests.push(n % PORTS, lines_quad(32'h6000 + round * 32 + n, n, 1 + n % 4));
    wait_cycles(10 + round);
    clocks.schedule_core(0, 0.2 + 0.2 * round);
    while (!requests.in_reset)
      wait_cycles(1);
    expected_replays = 0;
    wait_cycles(8);
    axi_read(COUNTERS[round % 3], data, SLVERR);
    clocks.schedule_core(1, 0.5);
    while (!rst_n)
      wait_cycles(1);
    first_read_after_core_reset(round % 3, round);
    for (int counter = 0; counter < 3; counter++)
      check_counter(counter, "after a core reset at the top");
    for (int n = 0; n < 8; n++)
      requests.push(n % PORTS, lines_quad(32'h6800 + round * 32 + n, n, 1 + n % 4));
    wait_until_quiet();
    check_counter(0, "hits after a core reset at the top");
    check_counter(1, "misses after a core reset at the top");
  endtask

  // A control reset alone leaves the counters counting. Reads posted during
  // it are taken once it ends, the first in the first cycle of the port.
  task automatic control_reset_at_top(int round);
    logic [31:0] values[3];
    int          ids[3];
    int unsigned released;

    // lines made resident first, so that the traffic across the reset only hits
    for (int n = 0; n < 4; n++)
      requests.push(n, lines_quad(32'h6400 + round * 8 + n, 48 + n, 4));
    wait_until_quiet();

    values = '{TOP, 32'h1234_5678 + 32'(round), TOP - 32'(1 + round)};
    for (int counter = 0; counter < 3; counter++)
      preset(counter, values[counter]);
    for (int n = 0; n < 16; n++)
      requests.push(n % PORTS, lines_quad(32'h6400 + round * 8 + n % 4, 48 + n % 4, 4), n % 3);
    wait_cycles(4);
    if (!ctrl_cycle_start)
      wait_cycles(1);
    clocks.schedule_ctrl(0, 0.1 + 0.3 * round);
    wait_cycles(8);
    for (int n = 0; n < 3; n++)
      ids[n] = axi.post(prompt_command(0, COUNTERS[(n + round) % 3]));
    wait_cycles(4);
    clocks.schedule_ctrl(1, 0.7 - 0.3 * round);
    while (!ctrl_rst_n)
      wait_cycles(1);
    released = cycle;
    while (!axi.idle())
      wait_cycles(1);
    if (axi.results[ids[0]].address_cycle > released + 2 * 9)
      error("the control port took no read within eight cycles of the control reset's release");
    for (int n = 0; n < 3; n++) begin
      int counter;
      counter = (n + round) % 3;
      if (axi.results[ids[n]].resp != OKAY || axi.results[ids[n]].data != values[counter])
        error($sformatf("%s reads %h %b after a control reset, expected %h", counter_name(counter),
                        axi.results[ids[n]].data, axi.results[ids[n]].resp, values[counter]));
    end
    wait_until_quiet();
    for (int counter = 0; counter < 3; counter++)
      check_counter(counter, "after a control reset at the top");
    force_increments(2, 4, 2);
    set_expected(2, counter_after(expected_count(2), 8));
    check_counter(2, "increments after a control reset");
    clear_counter(round % 3);
    check_counter(round % 3, "clear after a control reset");
  endtask

  task automatic run_resets();
    for (int round = 0; round < 4; round++) begin
      $display("core reset %0d, counters %s", round, round % 2 == 0 ? "at the top" : "below the top");
      core_reset_at_top(round);
    end
    for (int round = 0; round < 2; round++) begin
      $display("control reset %0d", round);
      control_reset_at_top(round);
    end
  endtask

  // program

  initial begin
    scoreboard = new();
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed, 5);

    wait_cycles(16);
    clocks.schedule_core(1, 0.4);
    clocks.schedule_ctrl(1, 0.3);
    requests.push(0, lines_quad(32'h0077, 33, 1));
    wait_until_quiet();

    case (test)
      "top":    run_top();
      "clears": run_clears();
      "resets": run_resets();
      default:  error($sformatf("unknown test '%s'", test));
    endcase

    wait_until_quiet();
    finish_run();
  end

endmodule
