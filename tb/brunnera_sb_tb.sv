`timescale 1ns/1ps

module brunnera_sb_tb;
  import sb_tb_pkg::*;

  localparam logic [63:0] FULL = '1;
  localparam realtime STROBE_FIRST_NS = 47.3;
  localparam realtime STROBE_PERIOD_NS = 40.0;
  localparam realtime STROBE_DELAY_STEP_NS = 0.14;

  // CLOCKS AND RESETS
  real  period_ns = 1.111;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  // clk_reg toggles on every rising edge of clk_core, in the same process and
  // time step, so that both domains sample the same values on a shared edge.
  // The low phase takes the rounding, so the period stays exact at 1 ps.
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk_core = 1'b1;
      clk_reg = ~clk_reg;
      #(high_ns);
      clk_core = 1'b0;
    end
  end

  // PORTS
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;
  logic         pwr_droop_alarm;

  logic         wb_valid = 1'b0;
  logic         wb_ready;
  logic [33:0]  wb_addr = '0;
  logic [9:0]   wb_key = '0;
  logic [511:0] wb_data = '0;
  logic [63:0]  wb_mask = '0;

  logic         eng_valid;
  logic         eng_ready;
  logic [511:0] eng_data;
  logic [63:0]  eng_mask;
  logic [33:0]  eng_addr;
  logic [9:0]   eng_key;
  logic [55:0]  eng_mac;
  logic [35:0]  eng_version;
  logic [4:0]   eng_tag;
  logic         mac_valid;
  logic         mac_ready;
  logic [4:0]   mac_tag;
  logic [55:0]  mac_value;

  logic         mem_req_valid;
  logic         mem_req_ready;
  logic         mem_req_kind;
  logic [1:0]   mem_req_id;
  logic [33:0]  mem_req_addr;
  logic         mem_fill_valid;
  logic         mem_fill_ready;
  logic [1:0]   mem_fill_id;
  logic [127:0] mem_fill_data;
  logic         mem_evict_valid;
  logic         mem_evict_ready;
  logic         mem_evict_kind;
  logic [33:0]  mem_evict_addr;
  logic [127:0] mem_evict_data;

  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [1:0]   cmd_op = '0;
  logic [9:0]   cmd_key = '0;
  logic [27:0]  cmd_page = '0;
  logic [9:0]   cmd_owner = '0;
  logic         cmd_done;
  logic [1:0]   cmd_status;

  logic         reg_awvalid;
  logic         reg_awready;
  logic [7:0]   reg_awaddr;
  logic         reg_wvalid;
  logic         reg_wready;
  logic [31:0]  reg_wdata;
  logic [3:0]   reg_wstrb;
  logic         reg_bvalid;
  logic         reg_bready;
  logic [1:0]   reg_bresp;
  logic         reg_arvalid;
  logic         reg_arready;
  logic [7:0]   reg_araddr;
  logic         reg_rvalid;
  logic         reg_rready;
  logic [31:0]  reg_rdata;
  logic [1:0]   reg_rresp;
  logic         reg_irq;

  // DESIGN
  brunnera_sb dut (
    .clk_core        (clk_core),
    .clk_reg         (clk_reg),
    .rst_core_n      (rst_core_n),
    .rst_reg_n       (rst_reg_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .pwr_droop_alarm (pwr_droop_alarm),
    .wb_valid        (wb_valid),
    .wb_ready        (wb_ready),
    .wb_addr         (wb_addr),
    .wb_key          (wb_key),
    .wb_data         (wb_data),
    .wb_mask         (wb_mask),
    .eng_valid       (eng_valid),
    .eng_ready       (eng_ready),
    .eng_data        (eng_data),
    .eng_mask        (eng_mask),
    .eng_addr        (eng_addr),
    .eng_key         (eng_key),
    .eng_mac         (eng_mac),
    .eng_version     (eng_version),
    .eng_tag         (eng_tag),
    .mac_valid       (mac_valid),
    .mac_ready       (mac_ready),
    .mac_tag         (mac_tag),
    .mac_value       (mac_value),
    .mem_req_valid   (mem_req_valid),
    .mem_req_ready   (mem_req_ready),
    .mem_req_kind    (mem_req_kind),
    .mem_req_id      (mem_req_id),
    .mem_req_addr    (mem_req_addr),
    .mem_fill_valid  (mem_fill_valid),
    .mem_fill_ready  (mem_fill_ready),
    .mem_fill_id     (mem_fill_id),
    .mem_fill_data   (mem_fill_data),
    .mem_evict_valid (mem_evict_valid),
    .mem_evict_ready (mem_evict_ready),
    .mem_evict_kind  (mem_evict_kind),
    .mem_evict_addr  (mem_evict_addr),
    .mem_evict_data  (mem_evict_data),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_op          (cmd_op),
    .cmd_key         (cmd_key),
    .cmd_page        (cmd_page),
    .cmd_owner       (cmd_owner),
    .cmd_done        (cmd_done),
    .cmd_status      (cmd_status),
    .reg_awvalid     (reg_awvalid),
    .reg_awready     (reg_awready),
    .reg_awaddr      (reg_awaddr),
    .reg_wvalid      (reg_wvalid),
    .reg_wready      (reg_wready),
    .reg_wdata       (reg_wdata),
    .reg_wstrb       (reg_wstrb),
    .reg_bvalid      (reg_bvalid),
    .reg_bready      (reg_bready),
    .reg_bresp       (reg_bresp),
    .reg_arvalid     (reg_arvalid),
    .reg_arready     (reg_arready),
    .reg_araddr      (reg_araddr),
    .reg_rvalid      (reg_rvalid),
    .reg_rready      (reg_rready),
    .reg_rdata       (reg_rdata),
    .reg_rresp       (reg_rresp),
    .reg_irq         (reg_irq)
  );

  // NEIGHBOURS
  sb_engine_model u_engine (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .eng_valid   (eng_valid),
    .eng_ready   (eng_ready),
    .eng_data    (eng_data),
    .eng_mask    (eng_mask),
    .eng_addr    (eng_addr),
    .eng_key     (eng_key),
    .eng_mac     (eng_mac),
    .eng_version (eng_version),
    .eng_tag     (eng_tag),
    .mac_valid   (mac_valid),
    .mac_ready   (mac_ready),
    .mac_tag     (mac_tag),
    .mac_value   (mac_value)
  );

  sb_memory_model u_memory (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .mem_req_valid   (mem_req_valid),
    .mem_req_ready   (mem_req_ready),
    .mem_req_kind    (mem_req_kind),
    .mem_req_id      (mem_req_id),
    .mem_req_addr    (mem_req_addr),
    .mem_fill_valid  (mem_fill_valid),
    .mem_fill_ready  (mem_fill_ready),
    .mem_fill_id     (mem_fill_id),
    .mem_fill_data   (mem_fill_data),
    .mem_evict_valid (mem_evict_valid),
    .mem_evict_ready (mem_evict_ready),
    .mem_evict_kind  (mem_evict_kind),
    .mem_evict_addr  (mem_evict_addr),
    .mem_evict_data  (mem_evict_data)
  );

  sb_register_master u_registers (
    .clk     (clk_reg),
    .rst_n   (rst_reg_n),
    .awvalid (reg_awvalid),
    .awready (reg_awready),
    .awaddr  (reg_awaddr),
    .wvalid  (reg_wvalid),
    .wready  (reg_wready),
    .wdata   (reg_wdata),
    .wstrb   (reg_wstrb),
    .bvalid  (reg_bvalid),
    .bready  (reg_bready),
    .bresp   (reg_bresp),
    .arvalid (reg_arvalid),
    .arready (reg_arready),
    .araddr  (reg_araddr),
    .rvalid  (reg_rvalid),
    .rready  (reg_rready),
    .rdata   (reg_rdata),
    .rresp   (reg_rresp),
    .irq     (reg_irq)
  );

  sb_scoreboard u_scoreboard (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .wb_valid        (wb_valid),
    .wb_ready        (wb_ready),
    .wb_addr         (wb_addr),
    .wb_key          (wb_key),
    .wb_data         (wb_data),
    .wb_mask         (wb_mask),
    .eng_valid       (eng_valid),
    .eng_ready       (eng_ready),
    .eng_data        (eng_data),
    .eng_mask        (eng_mask),
    .eng_addr        (eng_addr),
    .eng_key         (eng_key),
    .eng_mac         (eng_mac),
    .eng_version     (eng_version),
    .eng_tag         (eng_tag),
    .mac_valid       (mac_valid),
    .mac_ready       (mac_ready),
    .mac_tag         (mac_tag),
    .mac_value       (mac_value),
    .mem_req_valid   (mem_req_valid),
    .mem_req_ready   (mem_req_ready),
    .mem_req_kind    (mem_req_kind),
    .mem_req_id      (mem_req_id),
    .mem_req_addr    (mem_req_addr),
    .mem_fill_ready  (mem_fill_ready),
    .mem_evict_valid (mem_evict_valid),
    .mem_evict_ready (mem_evict_ready),
    .mem_evict_kind  (mem_evict_kind),
    .mem_evict_addr  (mem_evict_addr),
    .mem_evict_data  (mem_evict_data),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_op          (cmd_op),
    .cmd_key         (cmd_key),
    .cmd_page        (cmd_page),
    .cmd_owner       (cmd_owner),
    .cmd_done        (cmd_done),
    .cmd_status      (cmd_status)
  );

  // L2 SOURCE AND COMMAND SOURCE
  // Both drive on the falling edge, so that a test can queue work from a rising
  // edge without racing the drivers.
  typedef struct {
    logic [33:0]  address;
    logic [9:0]   key;
    logic [63:0]  mask;
    logic [511:0] data;
    longint       not_before;      // earliest cycle in which it may be taken
  } write_t;

  write_t  l2_queue[$];
  int      l2_gap_percent = 0;
  bit      l2_taken = 1'b0;
  longint  l2_accept_cycles[$];
  int      write_count [logic [33:0]];
  Random   random = new(7);

  bit          command_pending = 1'b0;
  bit          command_taken = 1'b0;
  longint      command_taken_cycle = -1;
  logic [1:0]  next_op;
  logic [9:0]  next_key;
  logic [27:0] next_page;
  logic [9:0]  next_owner;
  longint      command_not_before = 0;
  bit          pair_armed = 1'b0;
  longint      cycle = 0;

  function automatic write_t make_write(logic [33:0] address, logic [9:0] key, logic [63:0] mask);
    write_t write;
    int count;
    count = write_count.exists(address) ? write_count[address] + 1 : 1;
    write_count[address] = count;
    write.address = address;
    write.key = key;
    write.mask = mask;
    write.data = line_data(address, count, mask);
    write.not_before = 0;
    // Bytes outside the mask carry noise, which the block must not pass on.
    for (int i = 0; i < 64; i++) begin
      if (!mask[i]) begin
        write.data[8*i +: 8] = 8'(random.next());
      end
    end
    return write;
  endfunction

  function automatic void post(logic [33:0] address, logic [9:0] key, logic [63:0] mask);
    l2_queue.push_back(make_write(address, key, mask));
  endfunction

  // Offered so that it is taken in cycle 'at' when wb_ready is high and the queue ahead has gone.
  function automatic write_t post_at(logic [33:0] address, logic [9:0] key, logic [63:0] mask, longint at);
    write_t write = make_write(address, key, mask);
    write.not_before = at;
    l2_queue.push_back(write);
    return write;
  endfunction

  function automatic logic [63:0] random_mask();
    logic [63:0] mask;
    mask = random.next();
    if (random.percent(30)) begin
      mask = FULL;
    end
    if (mask == 0) begin
      mask = 64'h1;
    end
    return mask;
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    l2_taken = wb_valid && wb_ready;
    if (l2_taken) begin
      void'(l2_queue.pop_front());
      l2_accept_cycles.push_back(cycle);
    end
    if (cmd_valid && cmd_ready) begin
      command_taken = 1'b1;
      command_taken_cycle = cycle;
      command_pending = 1'b0;
    end
  end

  always @(negedge clk_core) begin
    if (pair_armed && l2_queue.size() == 1 && !wb_valid && !cmd_valid && wb_ready && cmd_ready) begin
      pair_armed = 1'b0;
      wb_valid = 1'b1;
      wb_addr = l2_queue[0].address;
      wb_key = l2_queue[0].key;
      wb_mask = l2_queue[0].mask;
      wb_data = l2_queue[0].data;
    end else if (pair_armed) begin
      wb_valid = wb_valid && !l2_taken;
    end else if (wb_valid && !l2_taken) begin
      // held until taken
    end else if (l2_queue.size() > 0 && cycle + 1 >= l2_queue[0].not_before && !random.percent(l2_gap_percent)) begin
      wb_valid = 1'b1;
      wb_addr = l2_queue[0].address;
      wb_key = l2_queue[0].key;
      wb_mask = l2_queue[0].mask;
      wb_data = l2_queue[0].data;
    end else begin
      wb_valid = 1'b0;
    end
    l2_taken = 1'b0;

    if (command_pending && !pair_armed && cycle + 1 >= command_not_before) begin
      cmd_valid = 1'b1;
      cmd_op = next_op;
      cmd_key = next_key;
      cmd_page = next_page;
      cmd_owner = next_owner;
    end else if (!command_pending) begin
      cmd_valid = 1'b0;
    end
  end

  task automatic command(logic [1:0] op, logic [9:0] key, logic [27:0] page, logic [9:0] owner,
                         output longint taken);
    int waited = 0;
    next_op = op;
    next_key = key;
    next_page = page;
    next_owner = owner;
    command_taken = 1'b0;
    command_pending = 1'b1;
    while (!command_taken) begin
      @(posedge clk_core);
      if (++waited > 4000) begin
        fail($sformatf("command op %0d is never taken", op));
        command_pending = 1'b0;
        break;
      end
    end
    taken = command_taken_cycle;
    command_not_before = 0;
  endtask

  // Offered so that it is taken in cycle 'at' when cmd_ready is high.
  task automatic command_at(logic [1:0] op, logic [9:0] key, logic [27:0] page, logic [9:0] owner, longint at,
                            output longint taken);
    command_not_before = at;
    command(op, key, page, owner, taken);
    if (taken != at) begin
      note($sformatf("command op %0d meant for cycle %0d was taken at %0d", op, at, taken));
    end
  endtask

  // A write and a command offered in the same cycle.
  task automatic write_with_command(logic [33:0] address, logic [9:0] key, logic [1:0] op,
                                    logic [9:0] command_key, logic [27:0] page, logic [9:0] owner);
    longint taken;
    int waited = 0;
    wait_l2_idle();
    post(address, key, FULL);
    next_op = op;
    next_key = command_key;
    next_page = page;
    next_owner = owner;
    command_taken = 1'b0;
    command_pending = 1'b1;
    pair_armed = 1'b1;
    while (!command_taken) begin
      @(posedge clk_core);
      if (++waited > 4000) begin
        fail("a write and a command meant for one cycle are never taken");
        return;
      end
    end
    taken = command_taken_cycle;
    if (l2_accept_cycles[$] != taken) begin
      fail($sformatf("write taken at %0d and command at %0d were meant for one cycle", l2_accept_cycles[$], taken));
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_l2_idle();
    while (l2_queue.size() != 0 || wb_valid) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_command_done(int number, int limit = 6000);
    int waited = 0;
    while (u_scoreboard.command_done(number) < 0) begin
      @(posedge clk_core);
      if (++waited > limit) begin
        fail($sformatf("command %0d never completes", number));
        return;
      end
    end
  endtask

  // REGISTER ACCESS
  task automatic register_read(logic [7:0] address, output logic [31:0] data);
    bit completed;
    u_registers.read(address, data, completed);
    if (!completed) begin
      fail($sformatf("read of %h did not complete", address));
    end
  endtask

  task automatic register_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    bit completed;
    u_registers.write(address, data, strobe, completed);
    if (!completed) begin
      fail($sformatf("write of %h to %h did not complete", data, address));
    end
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    register_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
    end
  endtask

  // DRAINING AND COUNTERS
  task automatic wait_quiet(string what, int limit = 30000);
    int waited = 0;
    logic [31:0] status;
    while (!(l2_queue.size() == 0 && !wb_valid && !command_pending && u_scoreboard.outstanding() == 0
             && u_engine.outstanding() == 0 && u_memory.outstanding() == 0 && u_scoreboard.idle())) begin
      @(posedge clk_core);
      if (++waited > limit) begin
        fail_and_stop($sformatf("%s: the block did not drain (%0d writes or MACs outstanding, %0d MACs, %0d fills)",
                                what, u_scoreboard.outstanding(), u_engine.outstanding(), u_memory.outstanding()));
        return;
      end
    end

    // Dropped lines leave nothing to see, so give them time and let STATUS confirm.
    wait_cycles(48);
    for (int i = 0; i < 20; i++) begin
      register_read(REG_STATUS, status);
      if ((status & 32'h8000_3F7F) == 0) begin
        u_scoreboard.settle_dropped();
        return;
      end
      wait_cycles(40);
    end
    fail($sformatf("%s: STATUS reads %h after the block drained; lines due to be dropped:%s", what, status,
                   u_scoreboard.pending_drops()));
  endtask

  task automatic check_counters(string what);
    logic [31:0] accepted;
    logic [31:0] merged;
    logic [31:0] drained;
    logic [31:0] dropped;
    u_scoreboard.check_empty();
    register_read(REG_ACCEPTED, accepted);
    register_read(REG_MERGED, merged);
    register_read(REG_DRAINED, drained);
    register_read(REG_DROPPED, dropped);
    if (accepted != 32'(u_scoreboard.accepted)) begin
      fail($sformatf("%s: ACCEPTED %0d, expected %0d", what, accepted, u_scoreboard.accepted));
    end
    if (drained != 32'(u_scoreboard.drained)) begin
      fail($sformatf("%s: DRAINED %0d, expected %0d", what, drained, u_scoreboard.drained));
    end
    if (longint'(dropped) < u_scoreboard.dropped
        || longint'(dropped) > u_scoreboard.dropped + u_scoreboard.dropped_spare) begin
      fail($sformatf("%s: DROPPED %0d, expected %0d to %0d", what, dropped, u_scoreboard.dropped,
                     u_scoreboard.dropped + u_scoreboard.dropped_spare));
    end
    if (merged != accepted - drained - dropped) begin
      fail($sformatf("%s: MERGED %0d, but %0d taken, %0d drained and %0d dropped", what, merged, accepted,
                     drained, dropped));
    end
    note($sformatf("%s: accepted %0d merged %0d drained %0d dropped %0d", what, accepted, merged, drained, dropped));
  endtask

  // SETUP
  function automatic void set_line(logic [33:0] address, logic [35:0] version, logic [55:0] mac);
    u_memory.set_line(address, version, mac);
    u_scoreboard.set_line(address, version, mac);
  endfunction

  function automatic void set_page(logic [27:0] page, logic [1:0] state, logic [9:0] owner);
    u_memory.set_page(page, state, owner);
    u_scoreboard.set_page(page, state, owner);
  endfunction

  function automatic void neighbours(int ready_percent, int mac_low, int mac_high, int fill_low, int fill_high,
                                     int request_percent, int evict_percent);
    u_engine.ready_percent = ready_percent;
    u_engine.latency_low = mac_low;
    u_engine.latency_high = mac_high;
    u_memory.fill_latency_low = fill_low;
    u_memory.fill_latency_high = fill_high;
    u_memory.req_ready_percent = request_percent;
    u_memory.evict_ready_percent = evict_percent;
  endfunction

  task automatic warm(logic [33:0] base, int count, logic [9:0] key);
    for (int i = 0; i < count; i++) begin
      post(base + 34'(i), key, random_mask());
    end
    wait_quiet("warm-up");
  endtask

  // MONITOR
  logic [16:0] trace [0:63];

  function automatic logic [11:0] expected_reading(int k, logic [7:0] trim);
    return 12'(trace[k % 64][11:0] + {4'b0, trim} - 12'h080);
  endfunction

  function automatic realtime strobe_edge_ns(int k);
    return STROBE_FIRST_NS + STROBE_PERIOD_NS * k + STROBE_DELAY_STEP_NS * trace[k % 64][16:13];
  endfunction

  function automatic int strobe_index(realtime now);
    int k;
    if (now < strobe_edge_ns(0)) begin
      return -1;
    end
    k = int'($floor((now - STROBE_FIRST_NS) / STROBE_PERIOD_NS));
    if (now < strobe_edge_ns(k)) begin
      k--;
    end
    return k;
  endfunction

  // Waits for a moment 14 ns after a strobe edge, past its capture and clear of the next edge.
  task automatic wait_strobe_window(output int k);
    realtime now;
    now = $realtime;
    k = strobe_index(now) + 1;
    #(strobe_edge_ns(k) + 14.0 - now);
  endtask

  // The model inverts the reading outside its window, from 5 ns before to 15 ns after the
  // edge, and the trace delays the edges over every phase of clk_reg. Each capture must be
  // the value from inside the window.
  task automatic case_monitor_window();
    logic [7:0] trim = 8'h3B;
    logic [31:0] value;
    logic [11:0] current;
    logic [11:0] previous;
    realtime edge_ns;
    realtime lead_ns;
    realtime earliest_ns = 100.0;
    realtime latest_ns = -100.0;
    logic [15:0] steps_seen = '0;
    int k;

    register_write(REG_CTRL, {16'b0, trim, 8'h01});
    wait_strobe_window(k);
    for (int i = 0; i < 32; i++) begin
      k = strobe_index($realtime) + 1;
      edge_ns = strobe_edge_ns(k);
      #(edge_ns - $realtime);
      @(posedge clk_reg);

      // First clk_reg edge after the strobe edge; the load comes two periods later
      lead_ns = $realtime - edge_ns;
      earliest_ns = (lead_ns < earliest_ns) ? lead_ns : earliest_ns;
      latest_ns = (lead_ns > latest_ns) ? lead_ns : latest_ns;
      steps_seen[trace[k % 64][16:13]] = 1'b1;

      #(edge_ns + 14.0 - $realtime);
      register_read(REG_MONITOR, value);
      current = expected_reading(k, trim);
      previous = ~expected_reading(k - 1, trim);
      if (current == previous) begin
        fail($sformatf("trace: reading %0d equals the inverse of reading %0d at trim %h", k, k - 1, trim));
      end
      if (value[11:0] != current) begin
        fail($sformatf("MONITOR after strobe %0d, edge %0.3f ns before clk_reg, reads %h: window %h, before %h, after %h",
                       k, lead_ns, value[11:0], current, previous, ~current));
      end
    end

    if (steps_seen != '1) begin
      fail($sformatf("strobe delays met %b, not all 16", steps_seen));
    end
    if (latest_ns - earliest_ns < 0.9 * 2.0 * period_ns) begin
      fail($sformatf("strobe edges only %0.3f to %0.3f ns before clk_reg", earliest_ns, latest_ns));
    end
    note($sformatf("monitor window: loads %0.3f to %0.3f ns after the strobe edge, window -5 to +15 ns",
                   earliest_ns + 4.0 * period_ns, latest_ns + 4.0 * period_ns));
  endtask

  // The droop alarm reaches its port with no register.
  always @(posedge clk_core) begin
    realtime now;
    int k;
    bit expected;
    now = $realtime;
    k = strobe_index(now);
    if (k >= 0) begin
      expected = trace[k % 64][12];
      if (now > strobe_edge_ns(k) + 0.05 && now < strobe_edge_ns(k + 1) - 0.05 && pwr_droop_alarm !== expected) begin
        fail($sformatf("pwr_droop_alarm is %b in strobe period %0d, expected %0d", pwr_droop_alarm, k, expected));
      end
    end else if (pwr_droop_alarm !== 1'b0) begin
      fail("pwr_droop_alarm is high before the first strobe edge");
    end
  end

  // RESET CHECKS
  task automatic check_core_port_quiet(string what);
    if (wb_ready || cmd_ready || mac_ready || mem_fill_ready || eng_valid || mem_req_valid || mem_evict_valid
        || cmd_done) begin
      fail($sformatf("%s: core port active (wb_ready %0d cmd_ready %0d mac_ready %0d fill_ready %0d eng_valid %0d req_valid %0d evict_valid %0d cmd_done %0d)",
                     what, wb_ready, cmd_ready, mac_ready, mem_fill_ready, eng_valid, mem_req_valid,
                     mem_evict_valid, cmd_done));
    end
  endtask

  // From the third edge, once the reset synchronizers have seen a clock.
  always @(posedge clk_core) begin
    if (!rst_core_n && cycle > 3) begin
      check_core_port_quiet("in core reset");
    end
  end

  // ECC VECTORS FROM THE REFERENCE MODEL
  logic [263:0] ecc_vectors [0:255];

  task automatic check_ecc_vectors();
    logic [119:0] payload;
    logic [127:0] word;
    int status;
    int checked = 0;
    for (int i = 0; i < 256; i++) begin
      if (ecc_vectors[i] == '1) begin
        break;
      end
      word = ecc_vectors[i][255:128];
      if (ecc_vectors[i][263:260] == 0) begin
        status = secded_decode(word, 120, 8, payload);
        if (ecc_vectors[i][259:256] == ECC_CLEAN && integrity_encode(ecc_vectors[i][119:0]) != word) begin
          fail($sformatf("ECC vector %0d: bench encodes integrity payload differently from the model", i));
        end
      end else begin
        status = secded_decode({64'b0, word[63:0]}, 57, 7, payload);
        if (ecc_vectors[i][259:256] == ECC_CLEAN && {64'b0, ownership_encode(ecc_vectors[i][56:0])} != word) begin
          fail($sformatf("ECC vector %0d: bench encodes ownership payload differently from the model", i));
        end
      end
      if (status != int'(ecc_vectors[i][259:256])
          || (status != ECC_UNCORRECTABLE && payload != ecc_vectors[i][119:0])) begin
        fail($sformatf("ECC vector %0d: bench decodes to status %0d, the model to %0d", i, status,
                       ecc_vectors[i][259:256]));
      end
      checked++;
    end
    if (checked < 32) begin
      fail($sformatf("only %0d ECC vectors were read from tests/cases/ecc_vectors.hex", checked));
    end
  endtask

  // START AND FINISH
  task automatic start(longint seed);
    u_engine.set_seed(seed);
    u_memory.set_seed(seed);
    random = new(seed * 11 + 7);
    neighbours(100, 4, 24, 6, 20, 100, 100);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    wait_cycles(6);
    #(0.3);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    while (!wb_ready) begin
      @(posedge clk_core);
      if (cycle > 2000) begin
        fail("wb_ready never rises after reset");
        break;
      end
    end
  endtask

  // DIRECTED CASES
  task automatic wait_drains(logic [33:0] address, longint count, string what, int limit = 2000);
    int waited = 0;
    while (u_scoreboard.drains_of(address) < count) begin
      @(posedge clk_core);
      if (++waited > limit) begin
        fail($sformatf("%s: line %h left %0d times in %0d cycles, expected %0d", what, address,
                       u_scoreboard.drains_of(address), limit, count));
        return;
      end
    end
  endtask

  task automatic wait_request(bit kind, logic [33:0] address, string what);
    int waited = 0;
    while (!u_memory.pending_word(kind, address)) begin
      @(posedge clk_core);
      if (++waited > 2000) begin
        fail($sformatf("%s: kind %0d address %h was never requested", what, kind, address));
        return;
      end
    end
  endtask

  // X and the three other lines take the four ways of a fresh set and are left
  // dirty. The extra line caches the page of Z.
  task automatic fill_set(logic [33:0] x, logic [33:0] others [3], logic [33:0] page_line, string what);
    post(x, 10'd1, FULL);
    foreach (others[i]) begin
      post(others[i], 10'd1, FULL);
    end
    post(page_line, 10'd1, FULL);
    wait_quiet(what, 4000);
  endtask

  // The other three lines are sent with their MACs held, so that their ways are
  // recorded and an install of the set may take only X's way.
  task automatic pin_ways(logic [33:0] others [3], string what);
    longint drains [3];
    foreach (others[i]) begin
      drains[i] = u_scoreboard.drains_of(others[i]);
      u_engine.hold_line(others[i]);
      post(others[i], 10'd1, FULL);
    end
    foreach (others[i]) begin
      wait_drains(others[i], drains[i] + 1, what);
    end
  endtask

  function automatic void unpin_ways(logic [33:0] others [3]);
    foreach (others[i]) begin
      u_engine.release_line(others[i]);
    end
  endfunction

  // Install against a write-back (F1)
  // The install of Z reads the set while X's way is held, and X's write-back
  // lands before the install chooses its victim. The evict port is held, so a
  // word that leaves without an evict shows as a request.
  task automatic case_install_meets_write_back();
    logic [33:0] x;
    logic [33:0] z;
    logic [33:0] others [3];
    logic [35:0] version;
    transfer_t first;
    transfer_t second;
    longint since;
    longint at;
    longint drains;

    for (int delay = 0; delay <= 3; delay++) begin
      x = 34'h0_1100_0080 + 34'(delay);
      z = x + 34'(4 << 8);
      foreach (others[i]) begin
        others[i] = x + 34'((i + 1) << 8);
      end
      fill_set(x, others, z ^ 34'h20, "F1 warm-up");
      pin_ways(others, "F1 case");
      u_memory.evict_ready_low = 1'b1;
      u_memory.hold(KIND_INTEGRITY, z);
      since = cycle;
      post(z, 10'd1, FULL);
      wait_request(KIND_INTEGRITY, z, "F1 case");

      version = u_scoreboard.version_of(x);
      drains = u_scoreboard.drains_of(x);
      u_engine.hold_line(x);
      post(x, 10'd1, FULL);
      wait_drains(x, drains + 1, "F1 case, first write of X");

      // Past the models' own latencies, so that both are taken when meant
      wait_cycles(30);
      at = cycle + 4;
      u_memory.release_at(KIND_INTEGRITY, z, at);
      u_engine.release_line_at(x, at + delay);
      wait_cycles(30);
      post(x, 10'd1, FULL);
      wait_drains(x, drains + 2, "F1 case, second write of X");
      first = u_scoreboard.transfer_of(x, -2);
      second = u_scoreboard.transfer_of(x, -1);
      note($sformatf("F1 case, MAC %0d cycles after the fill: fill of Z taken at %0d, MAC of X at %0d (meant %0d and %0d)",
                     delay, u_memory.first_fill(KIND_INTEGRITY, z), first.mac_cycle, at, at + delay));
      if (u_memory.requests_of(KIND_INTEGRITY, x, since) != 0) begin
        fail($sformatf("F1 case, MAC %0d cycles after the fill: X was requested from memory, so its word left the block without an evict",
                       delay));
      end
      if (second.version != 36'(version + 2)) begin
        fail($sformatf("F1 case, MAC %0d cycles after the fill: second drain of X sent version %h, expected %h", delay,
                       second.version, 36'(version + 2)));
      end
      unpin_ways(others);
      u_memory.evict_ready_low = 1'b0;
      wait_quiet("F1 case", 4000);
    end
  endtask

  // Install behind a full evict queue (F3)
  // No drain is in flight when the queue drains, so only the evict can wake
  // the blocked install.
  task automatic case_full_evict_queue();
    logic [33:0] base = 34'h0_1300_00C1;
    logic [33:0] newcomer;
    int waited;

    for (int i = 0; i < 5; i++) begin
      for (int j = 0; j < 4; j++) begin
        post(base + 34'(i) + 34'(j << 8), 10'd1, FULL);
      end
    end
    post(base + 34'(5) + 34'(4 << 8), 10'd1, FULL);
    wait_quiet("F3 warm-up", 4000);

    u_memory.evict_ready_low = 1'b1;
    for (int i = 0; i < 4; i++) begin
      post(base + 34'(i) + 34'(4 << 8), 10'd1, FULL);
    end
    for (int i = 0; i < 4; i++) begin
      wait_drains(base + 34'(i) + 34'(4 << 8), 1, "F3 case, four evicting installs");
    end
    waited = 0;
    while ((u_engine.outstanding() != 0 || u_scoreboard.tags_busy() != 0) && waited < 400) begin
      @(posedge clk_core);
      waited++;
    end
    wait_cycles(20);
    if (!mem_evict_valid) begin
      fail("F3 case: no evict is offered after four installs into dirty sets");
    end

    newcomer = base + 34'(4) + 34'(4 << 8);
    post(newcomer, 10'd1, FULL);
    wait_cycles(200);
    if (u_scoreboard.drains_of(newcomer) != 0) begin
      fail("F3 case: a fifth dirty victim was taken while four evicts filled the queue");
    end
    if (u_engine.outstanding() != 0 || u_scoreboard.tags_busy() != 0) begin
      fail("F3 case: a drain is still in flight when the evict port opens");
    end
    u_memory.evict_ready_low = 1'b0;
    wait_quiet("F3 case, blocked install after the evict queue drains", 3000);
  endtask

  // Pick right after an install read
  // X's way is the only one that the install of Z may take. The sweep moves
  // X's write against Z's fill so that the install reads in the even cycle
  // just before X would be picked.
  task automatic case_install_before_pick();
    logic [33:0] x;
    logic [33:0] z;
    logic [33:0] others [3];
    logic [35:0] version_x;
    logic [35:0] version_z;
    transfer_t sent_x;
    transfer_t sent_z;
    longint since;
    longint at;
    longint drains_x;
    longint drains_z;

    for (int offset = -4; offset <= 3; offset++) begin
      x = 34'h0_1200_0088 + 34'(offset + 4);
      z = x + 34'(4 << 8);
      foreach (others[i]) begin
        others[i] = x + 34'((i + 1) << 8);
      end
      fill_set(x, others, z ^ 34'h20, "pick case warm-up");
      pin_ways(others, "pick case");
      u_memory.evict_ready_low = 1'b1;
      u_memory.hold(KIND_INTEGRITY, z);
      since = cycle;
      post(z, 10'd1, FULL);
      wait_request(KIND_INTEGRITY, z, "pick case");

      version_x = u_scoreboard.version_of(x);
      version_z = u_scoreboard.version_of(z);
      drains_x = u_scoreboard.drains_of(x);
      drains_z = u_scoreboard.drains_of(z);
      wait_cycles(30);
      at = cycle + 6;
      u_memory.release_at(KIND_INTEGRITY, z, at);
      void'(post_at(x, 10'd1, FULL, at + offset));
      wait_drains(x, drains_x + 1, "pick case, X");
      wait_drains(z, drains_z + 1, "pick case, Z");
      note($sformatf("pick case, X taken %0d cycles from the fill of Z: fill taken at %0d, X sent at %0d and Z at %0d",
                     offset, u_memory.first_fill(KIND_INTEGRITY, z), u_scoreboard.sent_at(x), u_scoreboard.sent_at(z)));
      unpin_ways(others);
      u_memory.evict_ready_low = 1'b0;
      wait_quiet("pick case", 4000);
      if (u_memory.requests_of(KIND_INTEGRITY, z, since) != 1) begin
        fail($sformatf("pick case, X taken %0d cycles from the fill of Z: Z requested %0d times", offset,
                       u_memory.requests_of(KIND_INTEGRITY, z, since)));
      end
      sent_x = u_scoreboard.transfer_of(x, -1);
      sent_z = u_scoreboard.transfer_of(z, -1);
      if (sent_x.version != 36'(version_x + 1) || sent_z.version != 36'(version_z + 1)) begin
        fail($sformatf("pick case, X taken %0d cycles from the fill of Z: versions %h and %h, expected %h and %h", offset,
                       sent_x.version, sent_z.version, 36'(version_x + 1), 36'(version_z + 1)));
      end

      // A word lost in the set shows as an old version here.
      post(x, 10'd1, FULL);
      post(z, 10'd1, FULL);
      wait_quiet("pick case, second writes", 4000);
    end
  endtask

  // New entry closes the older one (F4)
  // Every tag is held, so all three writes of X wait as entries.
  task automatic case_new_entry_closes_older();
    logic [33:0] held_base = 34'h0_0230_0000;
    logic [33:0] x;
    logic [63:0] masks [3] = '{64'h0000_0000_0000_FFFF, 64'h0000_00FF_FFFF_0000, 64'hFF00_0000_0000_FF00};
    logic [9:0] keys [3] = '{10'd0, 10'd1, 10'd0};
    write_t writes [3];
    transfer_t sent;
    longint at;
    longint when [3];
    longint drains;
    int waited;
    int index;

    for (int i = 0; i < 32; i++) begin
      post(held_base + 34'(i), 10'd2, FULL);
    end
    for (int gap = 0; gap <= 2; gap++) begin
      post(34'h0_0210_0060 + 34'(gap), 10'd0, FULL);
    end
    wait_quiet("F4 warm-up", 4000);

    for (int gap = 0; gap <= 2; gap++) begin
      x = 34'h0_0210_0060 + 34'(gap);
      u_engine.hold_macs = 1'b1;
      for (int i = 0; i < 32; i++) begin
        post(held_base + 34'(i), 10'd2, FULL);
      end
      waited = 0;
      while (u_scoreboard.tags_busy() < TAGS && waited < 1000) begin
        @(posedge clk_core);
        waited++;
      end
      if (u_scoreboard.tags_busy() < TAGS) begin
        fail($sformatf("F4 case: only %0d tags in use with every MAC held", u_scoreboard.tags_busy()));
      end

      drains = u_scoreboard.drains_of(x);
      index = l2_accept_cycles.size();
      at = cycle + 4;
      for (int i = 0; i < 3; i++) begin
        when[i] = at + i * (gap + 1);
        writes[i] = post_at(x, keys[i], masks[i], when[i]);
      end
      wait_cycles(12 + 2 * gap);
      for (int i = 0; i < 3; i++) begin
        if (l2_accept_cycles.size() <= index + i || l2_accept_cycles[index + i] != when[i]) begin
          fail($sformatf("F4 case: write %0d of X meant for cycle %0d was not taken then", i, when[i]));
        end
      end
      if (u_scoreboard.drains_of(x) != drains) begin
        fail("F4 case: X left while every tag was held");
      end
      u_engine.hold_macs = 1'b0;
      wait_quiet("F4 case", 4000);

      if (u_scoreboard.drains_of(x) != drains + 3) begin
        fail($sformatf("F4 case, %0d cycles between writes: X left %0d times, expected 3", gap,
                       u_scoreboard.drains_of(x) - drains));
      end else begin
        for (int i = 0; i < 3; i++) begin
          sent = u_scoreboard.transfer_of(x, int'(drains) + i);
          if (sent.key != keys[i] || sent.mask != masks[i]
              || sent.data != merge_data('0, writes[i].data, masks[i])) begin
            fail($sformatf("F4 case, %0d cycles between writes: transfer %0d of X has key %0d mask %h, expected key %0d mask %h and its own data only",
                           gap, i, sent.key, sent.mask, keys[i], masks[i]));
          end
        end
      end
    end
  endtask

  // Write after the pick
  // The second write of X makes an entry of its own, which may leave only
  // after the first one's write-back.
  task automatic case_write_after_pick();
    logic [33:0] x = 34'h0_0220_0070;
    transfer_t first;
    transfer_t second;
    longint at;
    longint lag;
    longint drains;
    int index;

    neighbours(100, 40, 40, 6, 16, 100, 100);
    post(x, 10'd3, FULL);
    wait_quiet("write-after-pick warm-up", 4000);

    // Pick of a write taken in an odd cycle into an idle block
    at = cycle + 4;
    at += (at % 2 == 0);
    void'(post_at(x, 10'd3, FULL, at));
    wait_quiet("write-after-pick calibration", 4000);
    first = u_scoreboard.transfer_of(x, -1);
    lag = first.cycle - PICK_TO_ENGINE - at;

    for (int delay = 0; delay <= 6; delay++) begin
      drains = u_scoreboard.drains_of(x);
      index = l2_accept_cycles.size();
      at = cycle + 4;
      at += (at % 2 == 0);
      void'(post_at(x, 10'd3, 64'h0000_0000_FFFF_FFFF, at));
      void'(post_at(x, 10'd3, 64'hFFFF_FFFF_0000_0000, at + lag + delay));
      wait_quiet("write-after-pick case", 4000);
      if (u_scoreboard.drains_of(x) != drains + 2) begin
        fail($sformatf("write-after-pick case, %0d cycles after the pick: X left %0d times, expected 2", delay,
                       u_scoreboard.drains_of(x) - drains));
        continue;
      end
      first = u_scoreboard.transfer_of(x, -2);
      second = u_scoreboard.transfer_of(x, -1);
      if (l2_accept_cycles[index + 1] - (first.cycle - PICK_TO_ENGINE) != delay) begin
        fail($sformatf("write-after-pick case: second write taken %0d cycles after the pick, meant %0d",
                       l2_accept_cycles[index + 1] - (first.cycle - PICK_TO_ENGINE), delay));
      end
      if (second.version != 36'(first.version + 1)) begin
        fail($sformatf("write-after-pick case, %0d cycles after the pick: second X sent version %h after %h", delay,
                       second.version, first.version));
      end
      if (second.cycle <= first.mac_cycle + PICK_TO_ENGINE) begin
        fail($sformatf("write-after-pick case, %0d cycles after the pick: second X left at %0d, before the write-back of the first, whose MAC was taken at %0d",
                       delay, second.cycle, first.mac_cycle));
      end
    end
    neighbours(100, 4, 20, 6, 16, 100, 100);
  endtask

  // Conversion against an install (F2)
  // P is not cached and its set has one invalid way, which both the conversion
  // and the install of Q would take.
  task automatic case_conversion_meets_install();
    logic [27:0] pages [13];
    logic [27:0] p;
    logic [27:0] q;
    longint since;
    longint at;
    longint taken;

    for (int delay = 1; delay <= 6; delay++) begin
      foreach (pages[k]) begin
        pages[k] = {20'(20'h0B100 + k), 8'(8'h60 + delay)};
      end
      p = pages[4];
      q = pages[5];
      set_page(p, STATE_PRIVATE, 10'd0);
      for (int k = 1; k <= 3; k++) begin
        post({pages[k], 6'd0}, 10'd0, FULL);
      end
      wait_quiet("F2 warm-up", 4000);
      register_write(REG_IRQ_STATUS, 32'h1 << CAUSE_OWN);

      u_memory.hold(KIND_OWNERSHIP, 34'(q));
      since = cycle;
      post({q, 6'd1}, 10'd0, FULL);
      wait_request(KIND_OWNERSHIP, 34'(q), "F2 case");
      wait_cycles(30);
      at = cycle + 6;
      u_memory.release_at(KIND_OWNERSHIP, 34'(q), at + delay);
      command_at(OP_PRIVATE, '0, p, 10'd1, at, taken);
      wait_command_done(u_scoreboard.last_command());
      post({p, 6'd2}, 10'd0, FULL);
      wait_quiet("F2 case", 4000);
      note($sformatf("F2 case, fill %0d cycles after the conversion: conversion taken at %0d, fill of Q at %0d", delay,
                     taken, u_memory.first_fill(KIND_OWNERSHIP, 34'(q))));
      if (u_memory.requests_of(KIND_OWNERSHIP, 34'(p), since) != 0) begin
        fail($sformatf("F2 case, fill %0d cycles after the conversion: P was requested after its conversion, so the converted word left the cache without an evict",
                       delay));
      end
      expect_register(REG_IRQ_STATUS, 32'h1 << CAUSE_OWN, 32'h1 << CAUSE_OWN,
                      $sformatf("F2 case, fill %0d cycles after the conversion: key 0 in a page private to key 1", delay));
      register_write(REG_IRQ_STATUS, 32'h1 << CAUSE_OWN);
    end

    // Conversions of seven more pages of the last set fill it with dirty words,
    // so P's may be replaced. Whatever happens to it, the owner must hold.
    since = cycle;
    for (int k = 6; k < 13; k++) begin
      command(OP_SHARED, '0, pages[k], '0, taken);
      wait_command_done(u_scoreboard.last_command());
    end
    post({p, 6'd2}, 10'd0, FULL);
    post({p, 6'd3}, 10'd1, FULL);
    wait_quiet("F2 case, after the set is replaced", 4000);
    note($sformatf("F2 case: P's converted word was evicted %0d times", u_memory.evicts_of(KIND_OWNERSHIP, 34'(p), since)));
  endtask

  // Clean victims in turn
  // Lines refused by their owner leave their integrity words clean, so a set of them is replaced in
  // round-robin order, oldest first once every way has been taken in turn. An uncorrectable fill then
  // empties the oldest way, and the install into that way is no clean choice, so the next clean
  // victim is still the oldest remaining line. Each step waits for quiet, so that no other install
  // moves the turn.
  function automatic logic [33:0] turn_line(int index);
    return 34'h0_2E00_00E7 + 34'(index << 8);
  endfunction

  task automatic case_clean_victims();
    logic [33:0] broken;
    logic [33:0] probes [4];
    longint since;
    int count;

    for (int i = 0; i < 10; i++) begin
      set_page(turn_line(i) >> 6, STATE_PRIVATE, 10'd9);
    end

    // Four lines fill the set, four more replace them in turn
    for (int i = 0; i < 8; i++) begin
      post(turn_line(i), 10'd1, FULL);
      wait_quiet("clean victims, fill", 4000);
    end

    // The uncorrectable word takes the oldest way and is cleared by its own drop
    broken = turn_line(10);
    u_memory.inject(KIND_INTEGRITY, broken, 30, 100);
    u_scoreboard.expect_ecc_drop(broken);
    post(broken, 10'd1, FULL);
    wait_quiet("clean victims, uncorrectable fill", 4000);

    // One install into the empty way, one more clean victim
    post(turn_line(8), 10'd1, FULL);
    wait_quiet("clean victims, empty way", 4000);
    post(turn_line(9), 10'd1, FULL);
    wait_quiet("clean victims, next turn", 4000);

    // Lines 6, 7, 8 and 9 hit for their owner, line 5 was the victim
    since = cycle;
    foreach (probes[i]) begin
      probes[i] = turn_line(6 + i);
      post(probes[i], 10'd9, FULL);
      wait_quiet("clean victims, probes", 4000);
    end
    foreach (probes[i]) begin
      count = u_memory.requests_of(KIND_INTEGRITY, probes[i], since);
      if (count != 0) begin
        fail($sformatf("clean victims: line %h was replaced out of turn (%0d requests)", probes[i], count));
      end
    end
    post(turn_line(5), 10'd9, FULL);
    wait_quiet("clean victims, oldest line", 4000);
    count = u_memory.requests_of(KIND_INTEGRITY, turn_line(5), since);
    if (count != 1) begin
      fail($sformatf("clean victims: the oldest clean line was requested %0d times after two installs, expected once",
                     count));
    end
    register_write(REG_ERR_INFO, 32'h8000_0000);
    register_write(REG_IRQ_STATUS, 32'h1F);
  endtask

  // Fills under full-rate hits
  // 128 cached lines drain one every two cycles, and every 24 writes a fresh line of a cached page
  // misses with its fill returned at once. The install waits at most four frames, reads in the frame
  // whose pick is held back and writes in its D4. Its line is then the oldest entry and is picked
  // in the next frame, so it leaves within 12 frames of the fill. Each fresh line costs the hits its
  // failed lookup, the held-back frame and the frame after the install's read, which makes no pick.
  localparam int INSTALL_BOUND = 24;

  task automatic case_fills_at_full_rate();
    logic [33:0] base = 34'h0_3A00_0000;
    logic [33:0] fresh [10];
    logic [31:0] misses_before;
    logic [31:0] misses_after;
    longint since;
    longint fill;
    longint latency;
    longint longest = 0;
    longint span;
    longint allowed;
    int index;
    int drains;

    foreach (fresh[i]) begin
      fresh[i] = base + 34'(128 + 3 * i);
    end
    neighbours(100, 4, 8, 1, 2, 100, 100);
    warm(base, 128, 10'd1);
    post(base + 34'd191, 10'd1, FULL);
    wait_quiet("full-rate fills, page warm-up");

    register_read(REG_MISSES, misses_before);
    since = cycle;
    index = u_scoreboard.drain_cycles.size();
    for (int i = 0; i < 256; i++) begin
      if (i % 24 == 12 && i / 24 < $size(fresh)) begin
        post(fresh[i / 24], 10'd1, FULL);
      end
      post(base + 34'(i % 128), 10'd1, random_mask());
    end
    wait_quiet("full-rate fills");
    register_read(REG_MISSES, misses_after);
    if (misses_after - misses_before != 32'($size(fresh))) begin
      fail($sformatf("full-rate fills: %0d misses, expected one for each of the %0d fresh lines",
                     misses_after - misses_before, $size(fresh)));
    end

    // Every fill installed, and its line out within the bound
    foreach (fresh[i]) begin
      fill = u_memory.first_fill(KIND_INTEGRITY, fresh[i]);
      if (u_memory.requests_of(KIND_INTEGRITY, fresh[i], since) != 1 || fill < since
          || u_scoreboard.drains_of(fresh[i]) != 1) begin
        fail($sformatf("full-rate fills: line %h requested %0d times, filled at %0d, left %0d times", fresh[i],
                       u_memory.requests_of(KIND_INTEGRITY, fresh[i], since), fill,
                       u_scoreboard.drains_of(fresh[i])));
        continue;
      end
      latency = u_scoreboard.sent_at(fresh[i]) - fill;
      if (latency > longest) begin
        longest = latency;
      end
      if (latency > INSTALL_BOUND) begin
        fail($sformatf("full-rate fills: line %h left %0d cycles after its fill, the bound is %0d", fresh[i],
                       latency, INSTALL_BOUND));
      end
    end

    // Hits lose at most three frames to each fresh line
    drains = u_scoreboard.drain_cycles.size() - index;
    if (drains != 256 + $size(fresh)) begin
      fail($sformatf("full-rate fills: %0d transfers, expected %0d", drains, 256 + $size(fresh)));
    end else begin
      span = u_scoreboard.drain_cycles[$] - u_scoreboard.drain_cycles[index];
      allowed = 2 * (drains - 1) + 6 * $size(fresh);
      note($sformatf("full-rate fills: %0d transfers in %0d cycles (at most %0d), lines out at most %0d cycles after their fills",
                     drains, span, allowed, longest));
      if (span > allowed) begin
        fail($sformatf("full-rate fills: %0d transfers took %0d cycles, more than the %0d that the held-back frames allow",
                       drains, span, allowed));
      end
    end

    // The installed words stay cached
    since = cycle;
    foreach (fresh[i]) begin
      post(fresh[i], 10'd1, FULL);
    end
    wait_quiet("full-rate fills, second pass");
    foreach (fresh[i]) begin
      if (u_memory.requests_of(KIND_INTEGRITY, fresh[i], since) != 0) begin
        fail($sformatf("full-rate fills: line %h was requested again after its install", fresh[i]));
      end
    end
    neighbours(100, 4, 24, 6, 20, 100, 100);
  endtask

  // Conversion with no usable way
  // Four conversions leave an ownership set dirty, and four more fill the held evict queue with its
  // words. The ninth finds no way it may take, so it must wait for the evict port and write then.
  task automatic case_blocked_conversion();
    logic [27:0] page;
    longint taken;
    int number;

    for (int k = 0; k < 8; k++) begin
      if (k == 4) begin
        u_memory.evict_ready_low = 1'b1;
      end
      command(OP_SHARED, '0, {20'(20'h0B300 + k), 8'h5D}, '0, taken);
      wait_command_done(u_scoreboard.last_command());
    end
    page = {20'h0B308, 8'h5D};
    command(OP_PRIVATE, '0, page, 10'd4, taken);
    number = u_scoreboard.last_command();
    wait_cycles(120);
    if (u_scoreboard.command_done(number) >= 0) begin
      fail("blocked conversion: completed with every way dirty and the evict queue full");
    end
    if (!mem_evict_valid) begin
      fail("blocked conversion: no evict offered from the full queue");
    end
    u_memory.evict_ready_low = 1'b0;
    wait_command_done(number, 400);
    post({page, 6'd1}, 10'd4, FULL);
    post({page, 6'd2}, 10'd5, FULL);
    wait_quiet("blocked conversion", 4000);
  endtask

  // Oldest ready entry first
  // Ordered lines always hit and are written again only after their last write-back, so each is
  // ready from the cycle its entry is made and they must leave in the order they came. Fresh lines
  // that miss, repeated lines behind an older entry of their line, and held lines written again
  // under an outstanding MAC free rows out of order, so each round fills the rows in a new order.
  // The MACs of held and repeated lines are kept back, so that a second drain that does not wait
  // shows. A slow engine with stalls keeps many entries ready and fills the send queue.
  typedef struct {
    logic [33:0] address;
    logic [9:0]  key;
    bit          ordered;
  } age_item_t;

  task automatic case_age_order(int rounds);
    logic [33:0] ordered_base = 34'h0_0250_0000;   // integrity sets 00 to 3F, one page
    logic [33:0] repeat_base = 34'h0_0250_0040;    // sets 40 to 7F, the next page
    logic [33:0] fresh_base = 34'h0_0260_0080;     // sets 80 to BF, pages in other ownership sets
    logic [33:0] held_base = 34'h0_0250_00C0;      // sets C0 to FF
    age_item_t items[$];
    logic [33:0] expected[$];
    logic [33:0] left[$];
    logic [33:0] held[$];
    logic [33:0] repeated[$];
    logic [33:0] held_repeated[$];
    logic [33:0] line;
    longint drains [logic [33:0]];
    transfer_t last;
    int pool [64];
    int fresh = 0;
    int count;
    int place;
    int start;
    int waited;
    int swap;
    int other;
    bit done;

    neighbours(100, 4, 24, 6, 20, 100, 100);
    for (int i = 0; i < 64; i++) begin
      post(ordered_base + 34'(i), 10'd1, FULL);
      post(repeat_base + 34'(i), 10'd1, FULL);
      post(held_base + 34'(i), 10'd1, FULL);
      pool[i] = i;
    end
    wait_quiet("age order warm-up", 4000);
    neighbours(60, 2, 10, 6, 20, 100, 100);

    for (int round = 0; round < rounds; round++) begin

      // Ordered lines in a new order, the others in between
      for (int i = 63; i > 0; i--) begin
        other = random.below(i + 1);
        swap = pool[i];
        pool[i] = pool[other];
        pool[other] = swap;
      end
      items.delete();
      count = random.range_of(32, 40);
      for (int i = 0; i < count; i++) begin
        items.push_back('{ordered_base + 34'(pool[i]), 10'd1, 1'b1});
      end
      repeat (random.range_of(6, 10)) begin
        line = fresh_base + 34'(fresh % 64) + 34'((fresh / 64) << 8);
        fresh++;
        items.insert(random.below(items.size() + 1), '{line, 10'd1, 1'b0});
      end
      // Repeated lines are held to the end of the next round
      foreach (repeated[i]) begin
        u_engine.release_line(repeated[i]);
      end
      repeated = held_repeated;
      held_repeated.delete();
      repeat (random.range_of(5, 6)) begin
        line = repeat_base + 34'(8 * (round % 8) + random.below(8));
        held_repeated.push_back(line);
        u_engine.hold_line(line);
        place = random.below(items.size() + 1);
        items.insert(place, '{line, 10'd1, 1'b0});
        items.insert(place + 1 + random.below(16) % (items.size() - place), '{line, 10'd2, 1'b0});
      end
      held.delete();
      for (int i = 0; i < 14; i++) begin
        line = held_base + 34'((14 * round + i) % 64);
        held.push_back(line);
        u_engine.hold_line(line);
        items.insert(random.below(items.size() / 8 + 1), '{line, 10'd1, 1'b0});
      end
      foreach (held[i]) begin
        place = items.size() * 5 / 8;
        items.insert(place + random.below(items.size() - place + 1), '{held[i], 10'd2, 1'b0});
      end

      start = u_scoreboard.drain_lines.size();
      expected.delete();
      drains.delete();
      foreach (items[i]) begin
        post(items[i].address, items[i].key, random_mask());
        if (items[i].ordered) begin
          expected.push_back(items[i].address);
          drains[items[i].address] = u_scoreboard.drains_of(items[i].address) + 1;
        end
      end

      repeat (2) begin
        wait_cycles(random.range_of(10, 80));
        u_engine.ready_low = 1'b1;
        wait_cycles(random.range_of(8, 40));
        u_engine.ready_low = 1'b0;
      end

      // Every ordered line sent and its MAC taken
      waited = 0;
      done = 1'b0;
      while (!done && waited < 4000) begin
        done = 1'b1;
        foreach (expected[i]) begin
          last = u_scoreboard.transfer_of(expected[i], -1);
          if (u_scoreboard.drains_of(expected[i]) < drains[expected[i]] || last.mac_cycle < 0) begin
            done = 1'b0;
            break;
          end
        end
        if (!done) begin
          @(posedge clk_core);
          waited++;
        end
      end
      if (!done) begin
        fail_and_stop($sformatf("age order, round %0d: the ordered lines did not all leave", round));
      end
      foreach (held[i]) begin
        u_engine.release_line(held[i]);
      end

      left.delete();
      for (int i = start; i < u_scoreboard.drain_lines.size(); i++) begin
        if (drains.exists(u_scoreboard.drain_lines[i])) begin
          left.push_back(u_scoreboard.drain_lines[i]);
        end
      end
      foreach (expected[i]) begin
        if (i >= left.size() || left[i] != expected[i]) begin
          fail($sformatf("age order, round %0d: ordered line %0d to leave is %h, expected %h, which came earlier",
                         round, i, (i < left.size()) ? left[i] : 34'h0, expected[i]));
          break;
        end
      end

      // Past the write-back of the last MAC, so that the next round's lines are ready at once
      wait_cycles(40);
    end
    foreach (repeated[i]) begin
      u_engine.release_line(repeated[i]);
    end
    foreach (held_repeated[i]) begin
      u_engine.release_line(held_repeated[i]);
    end
    neighbours(100, 4, 24, 6, 20, 100, 100);
    wait_quiet("age order", 8000);
  endtask

  // Every way of every set
  // 1,024 pages, four to each ownership set, each with one line, and the lines four to each
  // integrity set, fill both caches exactly from empty. Every word is requested once, and a
  // second pass hits everywhere, so a way that loses or aliases a word shows as a request.
  function automatic logic [33:0] filling_line(int index);
    logic [27:0] page;
    page = 28'h0567_000 + 28'(index);
    return {page, page[7:2]};
  endfunction

  task automatic case_every_way();
    logic [31:0] misses_before;
    logic [31:0] misses_after;
    longint since;
    int requests;
    int count;

    neighbours(100, 4, 24, 2, 8, 100, 100);
    since = cycle;
    for (int i = 0; i < 1024; i++) begin
      post(filling_line(i), 10'd1, random_mask());
    end
    wait_quiet("every way, fill", 40000);
    for (int i = 0; i < 1024; i++) begin
      count = u_memory.requests_of(KIND_INTEGRITY, filling_line(i), since);
      if (count != 1) begin
        fail($sformatf("every way: line %h was requested %0d times while the caches filled", filling_line(i), count));
      end
      count = u_memory.requests_of(KIND_OWNERSHIP, 34'(filling_line(i) >> 6), since);
      if (count != 1) begin
        fail($sformatf("every way: page %h was requested %0d times while the caches filled", filling_line(i) >> 6,
                       count));
      end
    end

    register_read(REG_MISSES, misses_before);
    requests = u_memory.requests.size();
    for (int i = 0; i < 1024; i++) begin
      post(filling_line(i), 10'd2, random_mask());
    end
    wait_quiet("every way, hits", 20000);
    register_read(REG_MISSES, misses_after);
    if (misses_after != misses_before || u_memory.requests.size() != requests) begin
      fail($sformatf("every way: with both caches full, %0d lookups missed and %0d words were requested",
                     misses_after - misses_before, u_memory.requests.size() - requests));
    end
    neighbours(100, 4, 24, 6, 20, 100, 100);
  endtask

  // Fence behind every tag
  // All 32 tags carry lines of the fenced key with their MACs held. Every MAC but one is
  // returned, and the one left is that of a different tag in each round, so cmd_done must wait
  // for each tag in turn.
  task automatic case_fence_every_tag();
    logic [33:0] base = 34'h0_0c40_0000;
    logic [33:0] last;
    longint taken;
    int waited;

    for (int tag = 0; tag < TAGS; tag++) begin
      for (int i = 0; i < TAGS; i++) begin
        u_engine.hold_line(base + 34'(i));
        post(base + 34'(i), 10'd12, FULL);
      end
      waited = 0;
      while (u_scoreboard.tags_busy() < TAGS && waited < 2000) begin
        @(posedge clk_core);
        waited++;
      end
      if (u_scoreboard.tags_busy() < TAGS) begin
        fail_and_stop($sformatf("fence behind tag %0d: only %0d tags in use with every MAC held", tag,
                                u_scoreboard.tags_busy()));
      end
      last = u_scoreboard.tag_address[tag];
      command(OP_FENCE, 10'd12, '0, '0, taken);
      for (int i = 0; i < TAGS; i++) begin
        if (base + 34'(i) != last) begin
          u_engine.release_line(base + 34'(i));
        end
      end
      waited = 0;
      while (u_scoreboard.tags_busy() > 1 && waited < 2000) begin
        @(posedge clk_core);
        waited++;
      end
      wait_cycles(40);
      if (u_scoreboard.command_done(u_scoreboard.last_command()) >= 0) begin
        fail($sformatf("fence behind tag %0d completed while that tag's MAC was held", tag));
      end
      u_engine.release_line(last);
      wait_command_done(u_scoreboard.last_command());
    end
    wait_quiet("fence behind every tag");
  endtask

  // Fence behind every row
  // Lines held by a first fence fill rows 0 to k of an empty table and become ready together at
  // its cmd_done, so that the youngest, in row k, is picked last. That line is fresh and its fill
  // is held, so it stays in its row while the others leave. A second fence of the same key is
  // taken at once and must wait for it.
  task automatic case_fence_every_row();
    logic [33:0] base = 34'h0_0cc0_0000;
    logic [33:0] opener = 34'h0_0cc0_0040;
    logic [33:0] last;
    longint taken;
    longint drains;
    int second;

    warm(base, 48, 10'd14);
    for (int row = 0; row < 48; row++) begin
      last = 34'h0_0cd0_0000 + 34'(row << 8);
      drains = u_scoreboard.drains_of(opener);
      u_engine.hold_line(opener);
      post(opener, 10'd14, FULL);
      wait_drains(opener, drains + 1, "fence behind every row");
      command(OP_FENCE, 10'd14, '0, '0, taken);
      for (int i = 0; i < row; i++) begin
        post(base + 34'(i), 10'd14, FULL);
      end
      post(last, 10'd14, FULL);
      wait_l2_idle();
      wait_cycles(4);
      u_memory.hold(KIND_INTEGRITY, last);
      u_engine.release_line(opener);
      command(OP_FENCE, 10'd14, '0, '0, taken);
      second = u_scoreboard.last_command();
      wait_request(KIND_INTEGRITY, last, "fence behind every row");
      wait_cycles(60);
      if (u_scoreboard.command_done(second) >= 0) begin
        fail($sformatf("fence behind row %0d completed while the line in that row waited for its fill", row));
      end
      u_memory.release_word(KIND_INTEGRITY, last);
      wait_command_done(second);
    end
    wait_quiet("fence behind every row");
  endtask

  // Fence holding a full table
  // The fence waits for a line of its key that itself waits for a held MAC, while 47 lines of
  // the key arrive behind it. They must all wait in the table, in every other row, until cmd_done.
  task automatic case_fence_holds_table();
    logic [33:0] base = 34'h0_0c80_0000;
    longint taken;
    longint drained;

    u_engine.hold_line(base);
    post(base, 10'd13, FULL);
    wait_drains(base, 1, "full table behind a fence");
    post(base, 10'd13, FULL);
    wait_l2_idle();
    wait_cycles(4);
    command(OP_FENCE, 10'd13, '0, '0, taken);
    drained = u_scoreboard.drained;
    for (int i = 1; i < 48; i++) begin
      post(base + 34'(i), 10'd13, FULL);
    end
    wait_l2_idle();
    wait_cycles(100);
    if (u_scoreboard.drained != drained) begin
      fail($sformatf("%0d lines of a fenced key left before cmd_done", u_scoreboard.drained - drained));
    end
    u_engine.release_line(base);
    wait_command_done(u_scoreboard.last_command());
    wait_quiet("full table behind a fence");
  endtask

  // RUN: WORKLOAD
  // Warm 256 lines, then time a burst of 32 lines into the empty buffer and 256
  // drains that all hit, with MAC latencies of 4 to 24 cycles varying per line.
  task automatic run_workload();
    logic [33:0] base = 34'h0_0123_4000;
    logic [31:0] misses_before;
    logic [31:0] misses_after;
    longint accept_cycles;
    longint drain_span;
    int index;

    neighbours(100, 4, 24, 6, 20, 100, 100);
    warm(base, 256, 10'd1);

    // Accept burst
    index = l2_accept_cycles.size();
    for (int i = 0; i < 32; i++) begin
      post(base + 34'(i), 10'd1, random_mask());
    end
    wait_l2_idle();
    accept_cycles = l2_accept_cycles[index + 31] - l2_accept_cycles[index] + 1;
    wait_quiet("accept burst");

    // Drain run
    register_read(REG_MISSES, misses_before);
    index = u_scoreboard.drain_cycles.size();
    for (int i = 0; i < 256; i++) begin
      post(base + 34'(i), 10'd2 + 10'(i % 3), random_mask());
    end
    wait_quiet("drain run");
    register_read(REG_MISSES, misses_after);
    if (misses_after != misses_before) begin
      fail($sformatf("%0d misses in the drain run, whose tags should all hit", misses_after - misses_before));
    end
    if (u_scoreboard.drain_cycles.size() < index + 256) begin
      fail("fewer than 256 drains in the drain run");
      return;
    end
    // Every entry is ready from the cycle it is made, so lines leave in the order they came.
    for (int i = 0; i < 256; i++) begin
      if (u_scoreboard.drain_lines[index + i] != base + 34'(i)) begin
        fail($sformatf("drain run: transfer %0d carries line %h, expected %h in order of arrival", i,
                       u_scoreboard.drain_lines[index + i], base + 34'(i)));
        break;
      end
    end
    drain_span = u_scoreboard.drain_cycles[index + 255] - u_scoreboard.drain_cycles[index];
    check_counters("workload");
    $display("FIGURE accept_cycles_per_kline %0d", accept_cycles * 1000 / 32);
    $display("FIGURE drain_cycles_per_kline %0d", drain_span * 1000 / 255);
  endtask

  // RUN: MERGING
  task automatic run_merging();
    logic [33:0] base = 34'h0_0200_0040;
    logic [33:0] line;
    longint earlier;

    neighbours(100, 4, 20, 6, 16, 100, 100);
    warm(base, 16, 10'd3);

    // A write in every cycle around the pick, so one lands in the pick cycle
    u_scoreboard.strict_pick = 1'b1;
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 14; i++) begin
        post(base, 10'd3, 64'h1 << i | 64'h1 << (i + 30));
        for (int j = 0; j < round; j++) begin
          post(base + 34'(1 + j), 10'd3, 64'h1 << (i + 16));
        end
      end
      wait_quiet("merge at the pick");
    end
    for (int i = 0; i < 40; i++) begin
      post(base + 34'(2 + i % 3), 10'd3, random_mask());
    end
    wait_quiet("merge streams");
    u_scoreboard.strict_pick = 1'b0;

    // Same line, two keys, in order of arrival
    for (int i = 0; i < 6; i++) begin
      post(base + 34'd5, 10'd3, random_mask());
      post(base + 34'd5, 10'd4, random_mask());
      post(base + 34'd6, 10'd4, random_mask());
      post(base + 34'd5, 10'd3, random_mask());
    end
    wait_quiet("two keys");
    case_new_entry_closes_older();
    case_write_after_pick();

    // A write with no byte enabled is still a line of its own
    line = base + 34'd7;
    earlier = u_scoreboard.drains_of(line);
    post(line, 10'd3, 64'h0);
    wait_quiet("empty mask");
    if (u_scoreboard.drains_of(line) != earlier + 1) begin
      fail("a write with an all-zero mask did not leave as a line");
    end

    // Merge soak with back-pressure from the engine
    neighbours(80, 4, 30, 6, 16, 100, 100);
    l2_gap_percent = 30;
    for (int i = 0; i < 600; i++) begin
      post(base + 34'(8 + random.below(8)), 10'd3 + 10'(random.below(2)), random_mask());
    end
    wait_quiet("merge soak");
    l2_gap_percent = 0;
    case_age_order(56);
    check_counters("merging");
  endtask

  // RUN: MISSES
  task automatic run_misses();
    logic [33:0] page_base = 34'h0_0800_0000;
    logic [33:0] set_base;
    logic [33:0] x;
    logic [33:0] y;
    logic [33:0] z;
    logic [33:0] victim;
    logic [33:0] lines [6];
    logic [31:0] corrected;
    longint since;
    int count;

    // A page-sequential stream on an empty cache
    neighbours(100, 4, 24, 10, 30, 100, 100);
    since = cycle;
    for (int page = 0; page < 2; page++) begin
      for (int i = 0; i < 64; i++) begin
        post(page_base + 34'(page * 64 + i), 10'd1, FULL);
      end
    end
    wait_quiet("page stream");
    for (int page = 0; page < 2; page++) begin
      count = u_memory.requests_of(KIND_OWNERSHIP, 34'((page_base + 34'(page * 64)) >> 6), since);
      if (count != 1) begin
        fail($sformatf("page stream: page %0d requested %0d times", page, count));
      end
    end
    for (int i = 0; i < 128; i++) begin
      count = u_memory.requests_of(KIND_INTEGRITY, page_base + 34'(i), since);
      if (count != 1) begin
        fail($sformatf("page stream: line %0d requested %0d times", i, count));
      end
    end

    // Fills to the set of a drain held at the engine
    set_base = 34'h0_0900_0011;
    x = set_base;
    post(x, 10'd1, FULL);
    wait_quiet("held drain warm-up");
    for (int i = 1; i <= 3; i++) begin
      u_memory.hold(KIND_INTEGRITY, set_base + 34'(i << 8));
      post(set_base + 34'(i << 8), 10'd1, FULL);
    end
    wait_cycles(60);
    u_engine.ready_low = 1'b1;
    post(x, 10'd1, FULL);
    wait_cycles(12);
    for (int i = 1; i <= 3; i++) begin
      u_memory.release_word(KIND_INTEGRITY, set_base + 34'(i << 8));
      wait_cycles(2);
    end
    wait_cycles(40);
    u_engine.ready_low = 1'b0;
    wait_quiet("fills under a held drain");

    // A fill while every way of its set is held by a drain in flight. Its word has one wrong bit, and
    // the install that waits and retries counts once.
    register_read(REG_CORRECTED, corrected);
    u_memory.inject(KIND_INTEGRITY, set_base + 34'(4 << 8), 40, -1);
    u_engine.hold_macs = 1'b1;
    for (int i = 0; i < 4; i++) begin
      post(set_base + 34'(i << 8), 10'd1, FULL);
    end
    wait_cycles(30);
    post(set_base + 34'(4 << 8), 10'd1, FULL);
    wait_cycles(80);
    u_engine.hold_macs = 1'b0;
    wait_quiet("fill into a fully held set");
    expect_register(REG_CORRECTED, corrected + 32'd1, '1, "fill into a fully held set, one corrected install");

    // Back-pressured evicts, then writes to the victims' lines
    set_base = 34'h0_0a00_0022;
    for (int i = 0; i < 4; i++) begin
      lines[i] = set_base + 34'(i << 8);
      post(lines[i], 10'd1, FULL);
    end
    wait_quiet("evict warm-up");
    u_memory.evict_ready_low = 1'b1;
    since = cycle;
    post(set_base + 34'(4 << 8), 10'd1, FULL);
    post(set_base + 34'(5 << 8), 10'd1, FULL);
    count = 0;
    while (!mem_evict_valid && count < 400) begin
      @(posedge clk_core);
      count++;
    end
    if (!mem_evict_valid) begin
      fail("no evict offered for a set of four dirty lines");
    end
    victim = mem_evict_addr;
    wait_cycles(60);
    for (int i = 0; i < 4; i++) begin
      if (lines[i] != victim) begin
        post(lines[i], 10'd1, FULL);
      end
    end
    wait_cycles(200);
    for (int i = 0; i < 4; i++) begin
      if (lines[i] != victim && u_memory.requests_of(KIND_INTEGRITY, lines[i], since) != 0) begin
        fail($sformatf("line %h was requested while its dirty copy could wait in the evict queue", lines[i]));
      end
    end
    if (u_scoreboard.outstanding() != 0) begin
      fail("lines whose words sit in the evict queue wait for the evict port");
    end
    post(victim, 10'd1, FULL);
    wait_cycles(50);
    u_memory.evict_ready_low = 1'b0;
    wait_quiet("take-back");

    // False miss: X cached dirty at version 10 while memory holds 3, one set per offset
    set_base = 34'h0_0b00_0040;
    for (int i = 0; i < 13; i++) begin
      set_line(set_base + 34'(i), 36'd3, 56'h00AB_CDEF_0123_45 + 56'(i));
    end
    for (int i = 0; i < 7; i++) begin
      for (int j = 0; j < 13; j++) begin
        post(set_base + 34'(j), 10'd1, FULL);
      end
      wait_quiet("false miss warm-up");
    end
    neighbours(100, 4, 24, 6, 12, 100, 100);
    for (int offset = -1; offset < 12; offset++) begin
      x = set_base + 34'(offset + 1);
      y = x + 34'(1 << 8);
      z = x + 34'(2 << 8);
      if (u_scoreboard.version_of(x) != 36'd10) begin
        fail($sformatf("false miss: X holds version %0d after seven drains from 3", u_scoreboard.version_of(x)));
      end
      u_memory.hold(KIND_INTEGRITY, y);
      u_memory.hold(KIND_INTEGRITY, z);
      post(y, 10'd1, FULL);
      post(z, 10'd1, FULL);
      count = 0;
      while (!(u_memory.pending_word(KIND_INTEGRITY, y) && u_memory.pending_word(KIND_INTEGRITY, z)) && count < 400) begin
        @(posedge clk_core);
        count++;
      end
      wait_cycles(20);
      if (offset < 0) begin
        u_memory.release_word(KIND_INTEGRITY, y);
        wait_cycles(1);
        u_memory.release_word(KIND_INTEGRITY, z);
        wait_cycles(-offset);
        post(x, 10'd1, FULL);
      end else begin
        post(x, 10'd1, FULL);
        wait_l2_idle();
        wait_cycles(offset);
        u_memory.release_word(KIND_INTEGRITY, y);
        wait_cycles(1);
        u_memory.release_word(KIND_INTEGRITY, z);
      end
      wait_quiet("false miss");
      note($sformatf("false miss, offset %0d: fills of Y and Z taken %0d and %0d cycles from the transfer of X",
                     offset, u_memory.first_fill(KIND_INTEGRITY, y) - u_scoreboard.sent_at(x),
                     u_memory.first_fill(KIND_INTEGRITY, z) - u_scoreboard.sent_at(x)));
      if (u_scoreboard.version_of(x) != 36'd11) begin
        fail($sformatf("false miss, offset %0d: X reached version %0d, expected 11", offset,
                       u_scoreboard.version_of(x)));
      end
    end
    neighbours(100, 4, 24, 6, 20, 100, 100);
    case_full_evict_queue();
    case_install_meets_write_back();
    case_install_before_pick();
    case_clean_victims();
    case_fills_at_full_rate();
    check_counters("misses");
  endtask

  // RUN: COMMANDS
  task automatic run_commands();
    logic [33:0] base = 34'h0_0c00_0100;
    logic [27:0] page;
    longint taken;
    longint sent;
    int number;

    neighbours(100, 4, 24, 6, 20, 100, 100);
    warm(base, 64, 10'd5);

    // Write and fence of its key in the same cycle
    for (int i = 0; i < 4; i++) begin
      post(base + 34'(8 + i), 10'd5, FULL);
      write_with_command(base + 34'(i), 10'd5, OP_FENCE, 10'd5, '0, '0);
      post(base + 34'(12 + i), 10'd5, FULL);
      wait_command_done(u_scoreboard.last_command());
    end
    wait_quiet("write then fence");

    // Fence right after the last drain of its key, its MAC still outstanding
    neighbours(100, 40, 40, 6, 20, 100, 100);
    for (int round = 0; round < 3; round++) begin
      sent = u_scoreboard.drained;
      for (int i = 0; i < 4; i++) begin
        post(base + 34'(16 + 4 * round + i), 10'd6, FULL);
      end
      while (u_scoreboard.drained < sent + 4) begin
        @(posedge clk_core);
      end
      command(OP_FENCE, 10'd6, '0, '0, taken);
      post(base + 34'(16 + 4 * round), 10'd6, FULL);
      post(base + 34'(40), 10'd7, FULL);
      wait_command_done(u_scoreboard.last_command());
    end
    wait_quiet("fence behind MACs");
    neighbours(100, 4, 24, 6, 20, 100, 100);

    // Page conversions with drains before and after
    page = base[33:6] + 28'd4;
    set_page(page, STATE_PRIVATE, 10'd5);
    for (int i = 0; i < 8; i++) begin
      post({page, 6'(i)}, 10'd5, random_mask());
    end
    command(OP_PRIVATE, '0, page, 10'd8, taken);
    number = u_scoreboard.last_command();
    for (int i = 0; i < 8; i++) begin
      post({page, 6'(i)}, (i % 2 == 0) ? 10'd8 : 10'd5, random_mask());
    end
    wait_command_done(number);
    wait_quiet("convert to private");
    for (int i = 0; i < 4; i++) begin
      post({page, 6'(i)}, 10'd8, random_mask());
    end
    command(OP_SHARED, '0, page, '0, taken);
    for (int i = 0; i < 4; i++) begin
      post({page, 6'(8 + i)}, 10'd5, random_mask());
    end
    wait_quiet("convert to shared");

    // A conversion of a page that is not cached
    page = 28'h0ABC_DE5;
    command(OP_PRIVATE, '0, page, 10'd9, taken);
    wait_command_done(u_scoreboard.last_command());
    post({page, 6'd1}, 10'd9, FULL);
    post({page, 6'd2}, 10'd3, FULL);
    wait_quiet("convert an uncached page");

    // Commands in traffic
    l2_gap_percent = 20;
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 20; i++) begin
        post(base + 34'(random.below(64)), 10'd5 + 10'(random.below(3)), random_mask());
      end
      wait_cycles(10);
      if (round % 2 == 0) begin
        command(OP_FENCE, 10'd5 + 10'(random.below(3)), '0, '0, taken);
      end else begin
        command(OP_SHARED, '0, base[33:6] + 28'(random.below(1)), '0, taken);
      end
      wait_command_done(u_scoreboard.last_command());
    end
    l2_gap_percent = 0;
    wait_quiet("commands in traffic");

    case_conversion_meets_install();
    case_blocked_conversion();
    case_fence_every_tag();
    case_fence_holds_table();
    case_fence_every_row();

    // Reserved op
    command(OP_RESERVED, '0, '0, '0, taken);
    wait_cycles(4);
    expect_register(REG_IRQ_STATUS, 32'h1 << CAUSE_PROTOCOL, 32'h1 << CAUSE_PROTOCOL, "reserved op");
    register_write(REG_IRQ_STATUS, 32'h1 << CAUSE_PROTOCOL);
    check_counters("commands");
  endtask

  // ECC IN EVERY WAY
  // Sweep lines sit four to a set, in sets C0 to DF, so that their words fill every way.
  function automatic logic [33:0] sweep_line(int position);
    return 34'h0_0d10_00C0 + 34'(position % 32) + 34'((position / 32) << 8);
  endfunction

  // Sweep pages sit four to an ownership set, in sets A0 to AF.
  function automatic logic [27:0] sweep_page(int position);
    return 28'h0345_6A0 + 28'(position % 16) + 28'((position / 16) << 8);
  endfunction

  // In the first two sets the owners of one way are complements, so every owner bit is read as
  // 0 and as 1 from every way.
  function automatic logic [9:0] sweep_owner(int position);
    if (position % 16 < 2) begin
      return ((position % 2 == 0) ? 10'h155 : 10'h2AA) ^ 10'((position / 16) << 4);
    end
    return 10'(position * 83 + 17);
  endfunction

  // Each page's line sits in an integrity set of its own.
  function automatic logic [33:0] sweep_page_line(int position);
    return {sweep_page(position), 6'(6'h30 | (position / 4) % 16)};
  endfunction

  // One wrong bit at each of the 128 positions of an integrity fill. The corrected lines then hit
  // in every way, and four fresh lines a set replace every dirty word.
  task automatic case_integrity_sweep();
    logic [31:0] corrected;
    logic [31:0] dropped;
    longint since;
    int count;

    register_read(REG_CORRECTED, corrected);
    register_read(REG_DROPPED, dropped);
    register_write(REG_IRQ_STATUS, 32'h6);
    since = cycle;
    for (int position = 0; position < 128; position++) begin
      u_memory.inject(KIND_INTEGRITY, sweep_line(position), position, -1);
      post(sweep_line(position), 10'd1, random_mask());
    end
    wait_quiet("integrity sweep");
    expect_register(REG_CORRECTED, corrected + 32'd128, '1, "integrity sweep, installs corrected");
    expect_register(REG_DROPPED, dropped, '1, "integrity sweep, drops");
    expect_register(REG_IRQ_STATUS, 32'h4, 32'h6, "integrity sweep, causes");
    for (int position = 0; position < 128; position++) begin
      count = u_memory.requests_of(KIND_INTEGRITY, sweep_line(position), since);
      if (count != 1) begin
        fail($sformatf("integrity sweep: the line with bit %0d wrong was requested %0d times", position, count));
      end
    end

    // Hits in every way
    since = cycle;
    for (int position = 0; position < 128; position++) begin
      post(sweep_line(position), 10'd2, random_mask());
    end
    wait_quiet("integrity sweep, hits");
    for (int position = 0; position < 128; position++) begin
      if (u_memory.requests_of(KIND_INTEGRITY, sweep_line(position), since) != 0) begin
        fail($sformatf("integrity sweep: the line with bit %0d wrong missed after it was installed", position));
      end
    end

    // Every install into a set of four dirty words evicts one
    for (int tag = 4; tag < 8; tag++) begin
      for (int set = 0; set < 32; set++) begin
        post(sweep_line(set) + 34'(tag << 8), 10'd1, FULL);
      end
      wait_quiet("integrity sweep, replacements");
    end
    count = 0;
    for (int tag = 0; tag < 8; tag++) begin
      for (int set = 0; set < 32; set++) begin
        count += u_memory.evicts_of(KIND_INTEGRITY, sweep_line(set) + 34'(tag << 8), since);
      end
    end
    if (count != 128) begin
      fail($sformatf("integrity sweep: 128 installs into sets of dirty words gave %0d evicts", count));
    end
    expect_register(REG_CORRECTED, corrected + 32'd128, '1, "integrity sweep, no correction after the installs");
  endtask

  // One wrong bit at each of the 64 positions of an ownership fill, in private and shared pages
  // four to a set. Owners then drain and pass in every way, and other keys are refused, with the
  // owner read from each way in the error log.
  task automatic case_ownership_sweep();
    logic [31:0] corrected;
    logic [31:0] dropped;
    logic [33:0] line;
    logic [9:0] key;
    longint since;
    int count;
    int position;

    for (int i = 0; i < 64; i++) begin
      if (i % 16 < 12) begin
        set_page(sweep_page(i), STATE_PRIVATE, sweep_owner(i));
      end else begin
        set_page(sweep_page(i), STATE_SHARED, 10'd0);
      end
    end
    register_read(REG_CORRECTED, corrected);
    register_read(REG_DROPPED, dropped);
    register_write(REG_IRQ_STATUS, 32'h6);
    since = cycle;
    for (int i = 0; i < 64; i++) begin
      u_memory.inject(KIND_OWNERSHIP, 34'(sweep_page(i)), i, -1);
      post(sweep_page_line(i), sweep_owner(i), random_mask());
    end
    wait_quiet("ownership sweep");
    expect_register(REG_CORRECTED, corrected + 32'd64, '1, "ownership sweep, installs corrected");
    expect_register(REG_DROPPED, dropped, '1, "ownership sweep, drops");
    expect_register(REG_IRQ_STATUS, 32'h4, 32'h7, "ownership sweep, causes");
    for (int i = 0; i < 64; i++) begin
      count = u_memory.requests_of(KIND_OWNERSHIP, 34'(sweep_page(i)), since);
      if (count != 1) begin
        fail($sformatf("ownership sweep: the page with bit %0d wrong was requested %0d times", i, count));
      end
    end

    // Owners pass in every way
    for (int i = 0; i < 64; i++) begin
      post(sweep_page_line(i) ^ 34'h1, sweep_owner(i), random_mask());
    end
    wait_quiet("ownership sweep, owners");
    expect_register(REG_DROPPED, dropped, '1, "ownership sweep, owners refused");

    // Other keys are refused, and the log shows the owner read
    for (int way = 0; way < 4; way++) begin
      for (int set = 0; set < 2; set++) begin
        position = set + 16 * way;
        line = sweep_page_line(position) ^ 34'h2;
        key = ~sweep_owner(position);
        register_write(REG_ERR_INFO, 32'h8000_0000);
        post(line, key, FULL);
        wait_quiet("ownership sweep, other keys");
        expect_register(REG_ERR_ADDR, line[31:0], '1, "ownership sweep, refused line");
        expect_register(REG_ERR_INFO, {1'b1, 7'b0, 2'd1, sweep_owner(position), key, line[33:32]}, '1,
                        $sformatf("ownership sweep, page %0d refused", position));
      end
    end
    expect_register(REG_DROPPED, dropped + 32'd8, '1, "ownership sweep, refusals");
    expect_register(REG_CORRECTED, corrected + 32'd64, '1, "ownership sweep, no correction after the installs");
    register_write(REG_IRQ_STATUS, 32'h7);
  endtask

  // An uncorrectable fill of a word whose set already holds 'depth' clean words, so that the bad
  // word lands in a deeper way each time.
  task automatic double_error_case(bit kind, logic [33:0] line, int depth, int first, int second);
    logic [33:0] target;
    logic [33:0] neighbour;
    logic [31:0] dropped;
    string what;
    longint since;

    target = (kind == KIND_INTEGRITY) ? line : {6'b0, line[33:6]};
    what = $sformatf("double error, kind %0d, bits %0d and %0d behind %0d words", kind, first, second, depth);
    for (int i = 1; i <= depth; i++) begin
      neighbour = (kind == KIND_INTEGRITY) ? line + 34'(i << 8) : line + 34'(i << 14);
      post(neighbour, 10'd1, FULL);
    end
    wait_quiet(what, 4000);

    register_write(REG_ERR_INFO, 32'h8000_0000);
    register_write(REG_IRQ_STATUS, 32'h6);
    register_read(REG_DROPPED, dropped);
    u_memory.inject(kind, target, first, second);
    u_scoreboard.expect_ecc_drop(line);
    post(line, 10'd1, FULL);
    wait_quiet(what, 4000);
    expect_register(REG_DROPPED, dropped + 32'd1, '1, what);
    expect_register(REG_ERR_ADDR, line[31:0], '1, what);
    expect_register(REG_ERR_INFO, {1'b1, 7'b0, 2'd2, 10'd0, 10'd1, line[33:32]}, '1, what);
    expect_register(REG_IRQ_STATUS, 32'h2, 32'h6, what);

    // The bad word is gone, so the line fills afresh
    since = cycle;
    post(line, 10'd1, FULL);
    wait_quiet(what, 4000);
    if (u_memory.requests_of(kind, target, since) != 1) begin
      fail($sformatf("%s: the word was not filled afresh after its drop", what));
    end
    register_write(REG_IRQ_STATUS, 32'h6);
  endtask

  task automatic case_double_errors();
    int integrity_pairs [8][2] = '{'{0, 1}, '{30, 100}, '{118, 119}, '{120, 127}, '{5, 121}, '{26, 82},
                                   '{60, 61}, '{2, 64}};
    int ownership_pairs [8][2] = '{'{0, 1}, '{25, 60}, '{30, 58}, '{33, 62}, '{19, 20}, '{29, 31},
                                   '{40, 56}, '{57, 63}};

    for (int depth = 0; depth < 4; depth++) begin
      for (int j = 0; j < 2; j++) begin
        double_error_case(KIND_INTEGRITY, 34'h0_0d20_00E0 + 34'(2 * depth + j), depth,
                          integrity_pairs[2 * depth + j][0], integrity_pairs[2 * depth + j][1]);
        double_error_case(KIND_OWNERSHIP, {28'h0345_6C0 + 28'(2 * depth + j), 6'h2C}, depth,
                          ownership_pairs[2 * depth + j][0], ownership_pairs[2 * depth + j][1]);
      end
    end
  endtask

  // RUN: ECC
  task automatic run_ecc();
    logic [33:0] warm_line = 34'h0_0d00_0000;
    logic [33:0] line;
    logic [27:0] page;
    logic [31:0] expected_corrected;
    logic [31:0] expected_dropped;
    longint since;
    int integrity_bits [10][2] = '{'{0, -1}, '{40, -1}, '{100, -1}, '{118, -1}, '{120, -1}, '{127, -1},
                                    '{30, 100}, '{5, 121}, '{26, 82}, '{119, 124}};
    int ownership_bits [10][2] = '{'{3, -1}, '{21, -1}, '{32, -1}, '{40, -1}, '{57, -1}, '{63, -1},
                                    '{25, 60}, '{0, 1}, '{30, 58}, '{33, 62}};

    neighbours(100, 4, 24, 6, 20, 100, 100);
    register_write(REG_IRQ_ENABLE, 32'h6);
    post(warm_line, 10'd1, FULL);
    wait_quiet("ECC warm");
    case_integrity_sweep();
    case_ownership_sweep();
    case_double_errors();
    register_read(REG_CORRECTED, expected_corrected);
    register_read(REG_DROPPED, expected_dropped);

    // Integrity words, each in a set of its own, behind a cached page
    for (int i = 0; i < 10; i++) begin
      line = warm_line + 34'(16 + i * 3);
      register_write(REG_ERR_INFO, 32'h8000_0000);
      u_memory.inject(KIND_INTEGRITY, line, integrity_bits[i][0], integrity_bits[i][1]);
      if (integrity_bits[i][1] >= 0) begin
        u_scoreboard.expect_ecc_drop(line);
        expected_dropped++;
      end else begin
        expected_corrected++;
      end
      post(line, 10'd1, FULL);
      wait_quiet("integrity ECC case");
      expect_register(REG_CORRECTED, expected_corrected, '1, $sformatf("integrity bits %0d %0d", integrity_bits[i][0],
                      integrity_bits[i][1]));
      expect_register(REG_DROPPED, expected_dropped, '1, "integrity ECC drop count");
      if (integrity_bits[i][1] >= 0) begin
        expect_register(REG_ERR_ADDR, line[31:0], '1, "ECC drop address");
        expect_register(REG_ERR_INFO, {1'b1, 7'b0, 2'd2, 10'd0, 10'd1, line[33:32]}, 32'hFFC0_0FFF, "ECC drop log");
        expect_register(REG_IRQ_STATUS, 32'h1 << CAUSE_ECC, 32'h1 << CAUSE_ECC, "ECC cause");
        if (!reg_irq) begin
          fail("reg_irq low with ecc_error set and enabled");
        end

        // The bad word is discarded, so the next drain of the line fills afresh.
        since = cycle;
        post(line, 10'd1, FULL);
        wait_quiet("refill after an ECC drop");
        if (u_memory.requests_of(KIND_INTEGRITY, line, since) != 1) begin
          fail($sformatf("line %h was not filled afresh after its uncorrectable word", line));
        end
      end else begin
        expect_register(REG_IRQ_STATUS, 32'h1 << CAUSE_CORRECTED, 32'h1 << CAUSE_CORRECTED, "corrected cause");
      end
      register_write(REG_IRQ_STATUS, 32'h6);
    end

    // Ownership words, their fill returned after the line's
    for (int i = 0; i < 10; i++) begin
      page = 28'h0123_400 + 28'(i * 5 + 1);
      line = {page, 6'd9};
      register_write(REG_ERR_INFO, 32'h8000_0000);
      u_memory.inject(KIND_OWNERSHIP, 34'(page), ownership_bits[i][0], ownership_bits[i][1]);
      u_memory.hold(KIND_OWNERSHIP, 34'(page));
      if (ownership_bits[i][1] >= 0) begin
        u_scoreboard.expect_ecc_drop(line);
        expected_dropped++;
      end else begin
        expected_corrected++;
      end
      since = cycle;
      post(line, 10'd1, FULL);
      while (!(u_memory.requests_of(KIND_INTEGRITY, line, since) > 0 && !u_memory.pending_word(KIND_INTEGRITY, line))) begin
        @(posedge clk_core);
        if (cycle > since + 2000) begin
          fail("ownership ECC case: the line's integrity word was never filled");
          break;
        end
      end
      wait_cycles(30);
      u_memory.release_word(KIND_OWNERSHIP, 34'(page));
      wait_quiet("ownership ECC case");
      expect_register(REG_CORRECTED, expected_corrected, '1, $sformatf("ownership bits %0d %0d", ownership_bits[i][0],
                      ownership_bits[i][1]));
      expect_register(REG_DROPPED, expected_dropped, '1, "ownership ECC drop count");
      if (ownership_bits[i][1] >= 0) begin
        expect_register(REG_ERR_ADDR, line[31:0], '1, "ECC drop address");
        expect_register(REG_ERR_INFO, {1'b1, 7'b0, 2'd2, 10'd0, 10'd1, line[33:32]}, 32'hFFC0_0FFF, "ECC drop log");
      end
      register_write(REG_IRQ_STATUS, 32'h6);
    end
    expect_register(REG_IRQ_STATUS, 32'h0, 32'hF, "causes after clearing");
    if (reg_irq) begin
      fail("reg_irq high after every enabled cause was cleared");
    end
    check_counters("ecc");
  endtask

  // Version at the end of its range
  // Four lines of one page are filled at versions 2^35-2, 2^35-1, 2^36-2 and all ones. The first two
  // leave on either side of the version cause, the third leaves at the last version and then stops,
  // and the fourth never leaves. A dropped line keeps its cached word, so it is dropped again
  // without a second fill.
  localparam logic [35:0] VERSION_HALF = 36'h8_0000_0000;

  task automatic expect_version_drop(logic [33:0] line, logic [9:0] key, logic [31:0] dropped, longint since,
                                     string what);
    longint drains;
    drains = u_scoreboard.drains_of(line);
    register_write(REG_ERR_INFO, 32'h8000_0000);
    register_write(REG_IRQ_STATUS, 32'h1 << CAUSE_VERSION);
    post(line, key, FULL);
    wait_quiet(what);
    if (u_scoreboard.drains_of(line) != drains) begin
      fail($sformatf("%s: line %h left at its last version", what, line));
    end
    expect_register(REG_DROPPED, dropped, '1, $sformatf("%s: DROPPED", what));
    expect_register(REG_ERR_ADDR, line[31:0], '1, $sformatf("%s: ERR_ADDR", what));
    expect_register(REG_ERR_INFO, {1'b1, 7'b0, 2'd3, 10'd0, key, line[33:32]}, 32'hFFC0_0FFF,
                    $sformatf("%s: ERR_INFO", what));
    expect_register(REG_IRQ_STATUS, 32'h1 << CAUSE_VERSION, 32'h1 << CAUSE_VERSION, $sformatf("%s: version cause", what));
    if (!reg_irq) begin
      fail($sformatf("%s: reg_irq low with the version cause set and enabled", what));
    end
    if (u_memory.requests_of(KIND_INTEGRITY, line, since) != 1) begin
      fail($sformatf("%s: line %h requested %0d times, its word should stay cached", what, line,
                     u_memory.requests_of(KIND_INTEGRITY, line, since)));
    end
  endtask

  task automatic expect_version_sent(logic [33:0] line, logic [35:0] version, bit cause, string what);
    transfer_t sent;
    register_write(REG_IRQ_STATUS, 32'h1 << CAUSE_VERSION);
    post(line, 10'd3, FULL);
    wait_quiet(what);
    sent = u_scoreboard.transfer_of(line, -1);
    if (sent.cycle < 0 || sent.version != version) begin
      fail($sformatf("%s: line %h left %0d times, last at version %h, expected version %h", what, line,
                     u_scoreboard.drains_of(line), sent.version, version));
    end
    expect_register(REG_IRQ_STATUS, 32'(cause) << CAUSE_VERSION, 32'h1 << CAUSE_VERSION,
                    $sformatf("%s: version cause", what));
    if (reg_irq != cause) begin
      fail($sformatf("%s: reg_irq is %0d with the version cause enabled, expected %0d", what, reg_irq, cause));
    end
  endtask

  task automatic case_version_limit();
    logic [33:0] base = 34'h2_0789_0C40;
    logic [33:0] below_half = base;
    logic [33:0] at_half = base + 34'd1;
    logic [33:0] next_to_last = base + 34'd2;
    logic [33:0] last = base + 34'd3;
    logic [31:0] dropped;
    longint since;

    set_line(below_half, VERSION_HALF - 36'd2, 56'h11_2233_4455_6677);
    set_line(at_half, VERSION_HALF - 36'd1, 56'h22_3344_5566_7788);
    set_line(next_to_last, 36'hF_FFFF_FFFE, 56'h33_4455_6677_8899);
    set_line(last, 36'hF_FFFF_FFFF, 56'h44_5566_7788_99AA);
    register_write(REG_IRQ_ENABLE, 32'h1 << CAUSE_VERSION);
    register_write(REG_ERR_INFO, 32'h8000_0000);
    register_read(REG_DROPPED, dropped);
    since = cycle;

    expect_version_sent(below_half, VERSION_HALF - 36'd1, 1'b0, "version below 2^35");
    expect_version_sent(at_half, VERSION_HALF, 1'b1, "version 2^35");
    expect_register(REG_ERR_INFO, 32'h0, 32'h8000_0000, "version 2^35: a sent line is not logged");
    expect_register(REG_DROPPED, dropped, '1, "version 2^35: DROPPED");

    expect_version_drop(last, 10'd3, dropped + 1, since, "last version from memory");
    expect_version_drop(last, 10'd4, dropped + 2, since, "last version, second write");

    expect_version_sent(next_to_last, 36'hF_FFFF_FFFF, 1'b1, "version 2^36-1");
    expect_version_drop(next_to_last, 10'd3, dropped + 3, since, "last version after a write-back");

    register_write(REG_IRQ_STATUS, 32'h1 << CAUSE_VERSION);
    register_write(REG_ERR_INFO, 32'h8000_0000);
    register_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // RUN: OWNERSHIP
  task automatic run_ownership();
    logic [27:0] private_five = 28'h0456_010;
    logic [27:0] private_six = 28'h0456_011;
    logic [27:0] shared = 28'h0456_012;
    logic [27:0] unowned = 28'h0456_013;
    logic [27:0] reserved = 28'h0456_014;
    logic [27:0] zero = 28'h0456_015;
    logic [33:0] first;

    neighbours(100, 4, 24, 6, 20, 100, 100);
    set_page(private_five, STATE_PRIVATE, 10'd5);
    set_page(private_six, STATE_PRIVATE, 10'd6);
    set_page(shared, STATE_SHARED, 10'd0);
    set_page(unowned, STATE_NONE, 10'd0);
    set_page(reserved, STATE_RESERVED, 10'd2);
    u_memory.ownership_store[zero] = 64'h0;
    u_scoreboard.set_page(zero, STATE_NONE, 10'd0);
    register_write(REG_IRQ_ENABLE, 32'h1 << CAUSE_OWN);
    register_write(REG_ERR_INFO, 32'h8000_0000);
    register_write(REG_IRQ_STATUS, 32'h1F);

    // The first drop is logged
    first = {private_five, 6'd3};
    post(first, 10'd6, FULL);
    wait_quiet("first drop");
    expect_register(REG_ERR_ADDR, first[31:0], '1, "first drop address");
    expect_register(REG_ERR_INFO, {1'b1, 7'b0, 2'd1, 10'd5, 10'd6, first[33:32]}, 32'hFFFF_FFFF, "first drop log");
    expect_register(REG_IRQ_STATUS, 32'h1, 32'h1, "own_error cause");
    if (!reg_irq) begin
      fail("reg_irq low with own_error set and enabled");
    end

    // Later drops leave the log alone; lines that may pass still drain
    post({private_six, 6'd1}, 10'd5, FULL);
    post({unowned, 6'd2}, 10'd5, FULL);
    post({reserved, 6'd3}, 10'd2, FULL);
    post({zero, 6'd4}, 10'd1, FULL);
    post({private_five, 6'd5}, 10'd5, random_mask());
    post({private_five, 6'd5}, 10'd5, random_mask());
    post({private_six, 6'd6}, 10'd6, FULL);
    post({shared, 6'd7}, 10'd7, FULL);
    post({shared, 6'd8}, 10'd8, FULL);
    wait_quiet("more drops");
    expect_register(REG_ERR_ADDR, first[31:0], '1, "log keeps the first drop");
    expect_register(REG_DROPPED, 32'd5, '1, "five drops");

    // Clearing
    register_write(REG_IRQ_STATUS, 32'h1);
    wait_cycles(8);
    if (reg_irq) begin
      fail("reg_irq stays high after own_error was cleared");
    end
    register_write(REG_ERR_INFO, 32'h8000_0000);
    expect_register(REG_ERR_INFO, 32'h0, 32'h8000_0000, "log cleared");

    // The next drop is logged, and the enable gates the interrupt
    register_write(REG_IRQ_ENABLE, 32'h0);
    post({unowned, 6'd9}, 10'd9, FULL);
    wait_quiet("drop after clear");
    expect_register(REG_ERR_ADDR, {unowned[25:0], 6'd9}, '1, "second logged drop");
    expect_register(REG_ERR_INFO, {1'b1, 7'b0, 2'd1, 10'd0, 10'd9, unowned[27:26]}, 32'hFFC0_0FFF, "second log");
    if (reg_irq) begin
      fail("reg_irq high with own_error disabled");
    end
    register_write(REG_IRQ_ENABLE, 32'h1);
    wait_cycles(8);
    if (!reg_irq) begin
      fail("reg_irq low after own_error was enabled again");
    end

    // Mixed traffic, with the counters against the scoreboard
    for (int i = 0; i < 200; i++) begin
      case (random.below(4))
        0: post({shared, 6'(random.below(64))}, 10'(random.below(4)), random_mask());
        1: post({private_five, 6'(random.below(64))}, 10'd5, random_mask());
        2: post({private_six, 6'(random.below(64))}, 10'd6, random_mask());
        default: post({private_five, 6'(i % 64)}, 10'd4, FULL);
      endcase
    end
    wait_quiet("mixed ownership");
    register_write(REG_IRQ_STATUS, 32'h1F);
    register_write(REG_IRQ_ENABLE, 32'h0);
    case_version_limit();
    check_counters("ownership");
  endtask

  // RUN: CORE RESET
  task automatic run_core_reset();
    logic [33:0] base = 34'h0_0e00_0000;
    logic [31:0] value;
    longint released;
    longint first_accept;
    int index;

    neighbours(80, 4, 30, 4, 24, 80, 80);
    l2_gap_percent = 10;
    for (int i = 0; i < 400; i++) begin
      post(base + 34'(random.below(96)), 10'd1, random_mask());
    end
    command(OP_FENCE, 10'd1, '0, '0, released);
    wait_cycles(250);

    // Assert between edges, in mid-traffic, while a counter is being read
    @(posedge clk_reg);
    fork
      register_read(REG_ACCEPTED, value);
      begin
        #(period_ns * 2.3);
        rst_core_n = 1'b0;
        #(0.02);
        check_core_port_quiet("right after rst_core_n fell");
      end
    join
    register_read(REG_ID, value);
    if (value != BLOCK_ID) begin
      fail($sformatf("ID reads %h during the core reset", value));
    end
    register_read(REG_ACCEPTED, value);
    wait_cycles(8);
    register_write(REG_CTRL, 32'h0000_7700);
    expect_register(REG_CTRL, 32'h0000_7700, 32'h0000_FF01, "CTRL during core reset");

    // Release between edges; the sweep keeps the readies low
    l2_queue.delete();
    post(base + 34'd200, 10'd1, FULL);
    #(period_ns * 0.4);
    rst_core_n = 1'b1;
    index = l2_accept_cycles.size();
    @(posedge clk_core);
    @(posedge clk_core);
    released = u_scoreboard.released_at;
    wait_cycles(100);
    expect_register(REG_STATUS, 32'h1_0000, 32'h1_0000, "sweep in progress");
    while (l2_accept_cycles.size() == index && cycle < released + 400) begin
      @(posedge clk_core);
    end
    if (l2_accept_cycles.size() == index) begin
      fail("no write-back taken after the sweep");
    end else begin
      first_accept = l2_accept_cycles[index];
      if (first_accept < released + SWEEP_CYCLES || first_accept > released + SWEEP_CYCLES + 6) begin
        fail($sformatf("first write-back after the core reset taken %0d cycles after release, expected %0d to %0d",
                       first_accept - released, SWEEP_CYCLES, SWEEP_CYCLES + 6));
      end
    end
    expect_register(REG_ERR_INFO, 32'h0, '1, "log after core reset");
    expect_register(REG_IRQ_STATUS, 32'h0, 32'hF, "causes after core reset");

    // A MAC from before the reset is not outstanding
    wait_quiet("after core reset");
    u_engine.inject(5'd3, 56'h1234);
    wait_cycles(10);
    expect_register(REG_IRQ_STATUS, 32'h1 << CAUSE_PROTOCOL, 32'h1 << CAUSE_PROTOCOL, "stale MAC");
    register_write(REG_IRQ_STATUS, 32'h1F);

    // Traffic goes on
    for (int i = 0; i < 200; i++) begin
      post(base + 34'(random.below(96)), 10'd1, random_mask());
    end
    wait_quiet("traffic after core reset");
    l2_gap_percent = 0;
    check_counters("core reset");

    // In test mode the port drives the reset without its synchronizer
    test_mode = 1'b1;
    for (int i = 0; i < 40; i++) begin
      post(base + 34'(random.below(96)), 10'd1, random_mask());
    end
    wait_cycles(30);
    #(period_ns * 0.3);
    rst_core_n = 1'b0;
    #(0.02);
    check_core_port_quiet("right after rst_core_n fell in test mode");
    wait_cycles(4);
    l2_queue.delete();
    post(base + 34'd201, 10'd1, FULL);
    #(period_ns * 0.4);
    rst_core_n = 1'b1;
    index = l2_accept_cycles.size();
    @(posedge clk_core);
    @(posedge clk_core);
    released = u_scoreboard.released_at;
    while (l2_accept_cycles.size() == index && cycle < released + 400) begin
      @(posedge clk_core);
    end
    if (l2_accept_cycles.size() == index) begin
      fail("no write-back taken after the sweep of a core reset in test mode");
    end else begin
      note($sformatf("core reset in test mode: first write-back taken %0d cycles after release",
                     l2_accept_cycles[index] - released));
    end
    wait_quiet("after core reset in test mode");
    test_mode = 1'b0;
    check_counters("core reset in test mode");
  endtask

  // RUN: REGISTER RESET
  task automatic run_register_reset();
    logic [33:0] base = 34'h0_0f00_0000;
    logic [31:0] accepted_before;
    longint drained_before;
    logic [31:0] reading;
    bit completed;
    int k;

    neighbours(90, 4, 24, 6, 20, 100, 100);
    register_write(REG_CTRL, 32'h0000_7F01);
    register_write(REG_IRQ_ENABLE, 32'h1F);
    u_engine.inject(5'd9, 56'h77);
    wait_cycles(10);
    l2_gap_percent = 10;
    for (int i = 0; i < 600; i++) begin
      post(base + 34'(random.below(64)), 10'd1, random_mask());
    end
    wait_cycles(100);
    if (!reg_irq) begin
      fail("reg_irq low with protocol_error set and enabled");
    end

    // Assert between clk_reg edges while a write is on the port
    fork
      u_registers.write(REG_IRQ_ENABLE, 32'h0, 4'hF, completed);
      begin
        @(posedge clk_reg);
        @(posedge clk_reg);
        #(period_ns * 0.7);
        rst_reg_n = 1'b0;
        #(0.02);
        if (reg_awready || reg_wready || reg_arready || reg_bvalid || reg_rvalid || reg_irq) begin
          fail("register port still active right after rst_reg_n fell");
        end
      end
    join
    if (completed) begin
      fail("a write completed across the register reset");
    end
    drained_before = u_scoreboard.drained;
    repeat (6) @(posedge clk_reg);
    if (u_scoreboard.drained == drained_before) begin
      fail("core traffic stopped during the register reset");
    end

    // Release between edges, with a read in the first cycle after
    #(period_ns * 0.6);
    rst_reg_n = 1'b1;
    expect_register(REG_CTRL, CTRL_RESET, 32'h0000_FF01, "CTRL after register reset");
    expect_register(REG_IRQ_ENABLE, 32'h0, 32'h1F, "IRQ_ENABLE after register reset");
    expect_register(REG_MONITOR, 32'h0, 32'h0001_0FFF, "MONITOR after register reset");

    // Reset trim at the monitor pin
    register_write(REG_CTRL, 32'h0000_0001, 4'b0001);
    wait_strobe_window(k);
    register_read(REG_MONITOR, reading);
    if (reading[11:0] != expected_reading(k, CTRL_RESET[15:8]) || !reading[16]) begin
      fail($sformatf("MONITOR after strobe %0d reads %h with the trim left at reset, expected reading %h", k, reading,
                     expected_reading(k, CTRL_RESET[15:8])));
    end
    register_write(REG_CTRL, 32'h0000_0000, 4'b0001);

    expect_register(REG_IRQ_STATUS, 32'h1 << CAUSE_PROTOCOL, 32'h1 << CAUSE_PROTOCOL, "causes kept");
    if (reg_irq) begin
      fail("reg_irq high with every cause disabled");
    end
    register_read(REG_ACCEPTED, accepted_before);
    if (longint'(accepted_before) == 0) begin
      fail("ACCEPTED reads 0 after the register reset");
    end
    wait_quiet("register reset");
    l2_gap_percent = 0;
    register_write(REG_IRQ_STATUS, 32'h1F);
    check_counters("register reset");
  endtask

  // RUN: REGISTERS AND MONITOR
  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] shown;
    logic [7:0] trim;
    logic [7:0] trims [14] = '{8'h80, 8'h3B, 8'h00, 8'hFF, 8'h55, 8'hAA, 8'h01, 8'h02, 8'h04, 8'h08, 8'h10,
                               8'h20, 8'h40, 8'hFE};
    int k;
    bit droop_seen;

    expect_register(REG_ID, BLOCK_ID, '1, "ID");
    expect_register(REG_CTRL, CTRL_RESET, 32'h0000_FF01, "CTRL reset value");
    expect_register(REG_STATUS, 32'h0, 32'h8001_3F7F, "STATUS when idle");
    expect_register(REG_MONITOR, 32'h0, 32'h0001_0FFF, "MONITOR before enable");

    // Byte strobes and read-only or unused addresses
    register_write(REG_CTRL, 32'hFFFF_5A00, 4'b0010);
    expect_register(REG_CTRL, 32'h0000_5A00, 32'h0000_FF01, "CTRL trim byte alone");
    register_write(REG_CTRL, 32'hFFFF_FF00, 4'b0001);
    expect_register(REG_CTRL, 32'h0000_5A00, 32'h0000_FF01, "CTRL low byte, enable clear");
    u_registers.data_delay = 3;
    register_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    u_registers.data_delay = 0;
    expect_register(REG_IRQ_ENABLE, 32'h1F, 32'h1F, "IRQ_ENABLE written with its data three cycles late");
    register_write(REG_IRQ_ENABLE, 32'h0);
    register_write(REG_ID, 32'h0);
    expect_register(REG_ID, BLOCK_ID, '1, "ID after a write");
    register_write(REG_ACCEPTED, 32'h1234);
    expect_register(REG_ACCEPTED, 32'h0, '1, "ACCEPTED after a write");
    for (int address = 60; address < 256; address += 68) begin
      register_write(8'(address), 32'hDEAD_BEEF);
      expect_register(8'(address), 32'h0, '1, "unused address");
    end
    expect_register(8'h18, 32'h0, '1, "unused address 18");

    // IRQ_STATUS is write-one-to-clear
    u_engine.inject(5'd1, 56'h1);
    wait_cycles(8);
    register_write(REG_IRQ_STATUS, 32'h0);
    expect_register(REG_IRQ_STATUS, 32'h8, 32'h8, "protocol_error kept by a zero write");
    register_write(REG_IRQ_ENABLE, 32'h8);
    wait_cycles(4);
    if (!reg_irq) begin
      fail("reg_irq low with protocol_error set and enabled");
    end
    register_write(REG_IRQ_STATUS, 32'h8);
    expect_register(REG_IRQ_STATUS, 32'h0, 32'h8, "protocol_error cleared");
    wait_cycles(4);
    if (reg_irq) begin
      fail("reg_irq high after protocol_error was cleared");
    end

    // Monitor readings over trims that set and clear every bit
    foreach (trims[round]) begin
      trim = trims[round];
      register_write(REG_CTRL, {16'b0, trim, 8'h01});
      for (int i = 0; i < ((round < 2) ? 4 : 1); i++) begin
        wait_strobe_window(k);
        register_read(REG_MONITOR, value);
        if (value[11:0] != expected_reading(k, trim) || !value[16] || value[17] != trace[k % 64][12]) begin
          fail($sformatf("MONITOR after strobe %0d with trim %h reads %h, expected reading %h, alarm %0d",
                         k, trim, value, expected_reading(k, trim), trace[k % 64][12]));
        end
      end
    end

    // Reading window at every phase of clk_reg
    case_monitor_window();

    // Disabled, the reading stays
    register_write(REG_CTRL, 32'h0000_3B00);
    wait_strobe_window(k);
    register_read(REG_MONITOR, shown);
    for (int i = 0; i < 3; i++) begin
      wait_strobe_window(k);
      expect_register(REG_MONITOR, shown, 32'h0000_0FFF, "MONITOR while disabled");
    end

    // Droop cause from the alarm's synchronized copy
    register_write(REG_IRQ_ENABLE, 32'h1 << CAUSE_DROOP);
    droop_seen = 1'b0;
    for (int i = 0; i < 24; i++) begin
      wait_strobe_window(k);
      if (trace[k % 64][12] && !trace[(k + 63) % 64][12]) begin
        expect_register(REG_IRQ_STATUS, 32'h10, 32'h10, "droop cause during an alarm");
        expect_register(REG_MONITOR, 32'h2_0000, 32'h2_0000, "alarm now during an alarm");
        if (!reg_irq) begin
          fail("reg_irq low with the droop cause set and enabled");
        end

        // The alarm sets the cause in every cycle, so a clear meets a new cause.
        register_write(REG_IRQ_STATUS, 32'h10);
        expect_register(REG_IRQ_STATUS, 32'h10, 32'h10, "droop cause cleared while the alarm is high");
        droop_seen = 1'b1;
      end else if (!trace[k % 64][12] && !trace[(k + 63) % 64][12]) begin
        register_write(REG_IRQ_STATUS, 32'h10);
        expect_register(REG_IRQ_STATUS, 32'h0, 32'h10, "droop cause clear between alarms");
        expect_register(REG_MONITOR, 32'h0, 32'h2_0000, "alarm now between alarms");
      end
    end
    if (!droop_seen) begin
      fail("no droop period was met");
    end
    register_write(REG_IRQ_ENABLE, 32'h0);
    register_write(REG_IRQ_STATUS, 32'h1F);

    // STATUS with a command in progress behind a held MAC
    neighbours(100, 4, 24, 6, 20, 100, 100);
    u_engine.hold_macs = 1'b1;
    post(34'h0_0123_0000, 10'd2, FULL);
    wait_cycles(200);
    fork
      begin
        longint taken;
        command(OP_FENCE, 10'd2, '0, '0, taken);
      end
    join_none
    wait_cycles(20);
    expect_register(REG_STATUS, 32'h8000_0100, 32'h8000_3F7F, "STATUS with one tag out and a fence waiting");
    u_engine.hold_macs = 1'b0;
    wait_quiet("registers");
    check_counters("registers");
  endtask

  // RUN: SLOTS
  // Rates at and past the tag bound, over whole multiples of 32 drains.
  task automatic run_slots();
    logic [33:0] base = 34'h0_1000_0000;
    int latencies [3] = '{40, TAG_BOUND, 88};
    longint span;
    real measured;
    real stated;
    int index;
    int full_seen;
    logic [31:0] status;

    case_every_way();
    neighbours(100, 4, 24, 6, 20, 100, 100);
    warm(base, 256, 10'd1);
    for (int i = 0; i < 3; i++) begin
      neighbours(100, latencies[i], latencies[i], 6, 20, 100, 100);
      index = u_scoreboard.drain_cycles.size();
      full_seen = 0;
      for (int j = 0; j < 256; j++) begin
        post(base + 34'(j), 10'd1, FULL);
      end
      wait_cycles(300);
      for (int j = 0; j < 12; j++) begin
        register_read(REG_STATUS, status);
        if (status[13:8] == 6'd32) begin
          full_seen++;
        end
      end
      wait_quiet("slots");
      span = u_scoreboard.drain_cycles[index + 32 + 192] - u_scoreboard.drain_cycles[index + 32];
      measured = real'(span) / 192.0;
      stated = (latencies[i] <= TAG_BOUND) ? 2.0 : real'(latencies[i] + 8) / 32.0;
      note($sformatf("MAC latency %0d: %0.3f cycles per line, stated %0.3f", latencies[i], measured, stated));
      if (measured > stated * 1.01 || (latencies[i] > TAG_BOUND && measured < stated * 0.99)) begin
        fail($sformatf("MAC latency %0d gives %0.3f cycles per line, the stated rate is %0.3f", latencies[i],
                       measured, stated));
      end
      if (latencies[i] > TAG_BOUND && full_seen == 0) begin
        fail("STATUS never showed all 32 tags in use past the bound");
      end
    end
    check_counters("slots");
  endtask

  // RUN: STRESS
  task automatic run_stress(longint seed);
    logic [33:0] lines [36];
    logic [27:0] forbidden = 28'h0777_001;
    longint taken;
    int forbidden_next = 0;

    foreach (lines[i]) begin
      lines[i] = 34'((34'h2000 + (i / 6)) << 8 | (34'h10 + 34'(i % 6)));
    end
    set_page(forbidden, STATE_PRIVATE, 10'd9);
    neighbours(70, 2, 70, 2, 40, 70, 50);
    l2_gap_percent = 20;
    for (int round = 0; round < 20; round++) begin
      for (int i = 0; i < 120; i++) begin
        if (random.percent(4) && forbidden_next < 64) begin
          post({forbidden, 6'(forbidden_next++)}, 10'(1 + random.below(3)), FULL);
        end else begin
          post(lines[random.below(36)], 10'(1 + random.below(3)), random_mask());
        end
      end
      wait_cycles(random.range_of(20, 200));
      case (random.below(4))
        0: command(OP_FENCE, 10'(1 + random.below(3)), '0, '0, taken);
        1: command(OP_SHARED, '0, lines[random.below(36)] >> 6, '0, taken);
        2: command(OP_PRIVATE, '0, lines[random.below(36)] >> 6, 10'(1 + random.below(3)), taken);
        default: ;
      endcase
      if (random.percent(30)) begin
        u_memory.evict_ready_low = 1'b1;
        wait_cycles(random.range_of(20, 120));
        u_memory.evict_ready_low = 1'b0;
      end
    end
    wait_quiet("stress", 60000);
    l2_gap_percent = 0;
    check_counters($sformatf("stress seed %0d", seed));
  endtask

  // MAIN
  initial begin
    string test;
    longint seed;
    int watchdog_cycles;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    test_name = test;
    $timeformat(-9, 1, " ns", 0);
    $readmemh("tests/cases/monitor_trace.hex", trace);
    foreach (ecc_vectors[i]) begin
      ecc_vectors[i] = '1;
    end
    $readmemh("tests/cases/ecc_vectors.hex", ecc_vectors);
    check_ecc_vectors();
    watchdog_cycles = 400000;
    fork
      begin
        wait_cycles(watchdog_cycles);
        fail($sformatf("watchdog: %s still running after %0d cycles", test, watchdog_cycles));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    start(seed);
    case (test)
      "workload": run_workload();
      "merging": run_merging();
      "misses": run_misses();
      "commands": run_commands();
      "ecc": run_ecc();
      "ownership": run_ownership();
      "core_reset": run_core_reset();
      "register_reset": run_register_reset();
      "registers": run_registers();
      "slots": run_slots();
      "stress": run_stress(seed);
      default: fail($sformatf("unknown test %s", test));
    endcase

    note($sformatf("%s finished at cycle %0d", test, cycle));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
