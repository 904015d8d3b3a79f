`timescale 1ns/100fs

module reset_x_tb;

  // CLOCKS AND RESETS
  reg clk_core = 1'b0;
  reg clk_reg = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_reg_n = 1'b0;

  // clk_reg toggles in the same time step as the rising edge of clk_core, so the two rising edges line up.
  initial begin
    forever begin
      #0.5555 clk_core = 1'b1;
      clk_reg = ~clk_reg;
      #0.5555 clk_core = 1'b0;
    end
  end

  // REGISTER PORT
  reg         reg_awvalid = 1'b0;
  reg  [7:0]  reg_awaddr = 8'h00;
  reg         reg_wvalid = 1'b0;
  reg  [31:0] reg_wdata = 32'h0000_0000;
  reg  [3:0]  reg_wstrb = 4'h0;
  reg         reg_arvalid = 1'b0;
  reg  [7:0]  reg_araddr = 8'h00;
  wire        reg_arready;
  wire        reg_rvalid;
  wire [31:0] reg_rdata;

  localparam [7:0] IRQ_STATUS = 8'h08;
  localparam [7:0] IRQ_ENABLE = 8'h0c;
  localparam [7:0] STATUS = 8'h1c;
  localparam [7:0] CORRECTED = 8'h34;

  // Every cause but droop. The monitor model raises its droop alarm from its trace whether enabled or not,
  // and a set droop cause would drive reg_irq to 1 and hide an unknown cause behind it.
  localparam [31:0] CAUSES_ENABLED = 32'h0000_002f;

  // CONTROL OUTPUTS
  wire wb_ready;
  wire eng_valid;
  wire mac_ready;
  wire mem_req_valid;
  wire mem_fill_ready;
  wire mem_evict_valid;
  wire cmd_ready;
  wire cmd_done;
  wire reg_awready;
  wire reg_wready;
  wire reg_bvalid;
  wire reg_irq;
  wire pwr_droop_alarm;

  wire [14:0] control = {wb_ready, eng_valid, mac_ready, mem_req_valid, mem_fill_ready, mem_evict_valid,
                         cmd_ready, cmd_done, reg_awready, reg_wready, reg_bvalid, reg_arready, reg_rvalid,
                         reg_irq, pwr_droop_alarm};

  // Every input is held at a known value, with no traffic and with the engine and memory controller ready.
  brunnera_sb dut (
    .clk_core        (clk_core),
    .clk_reg         (clk_reg),
    .rst_core_n      (rst_core_n),
    .rst_reg_n       (rst_reg_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (20'd0),
    .scan_out        (),
    .pwr_droop_alarm (pwr_droop_alarm),
    .wb_valid        (1'b0),
    .wb_ready        (wb_ready),
    .wb_addr         (34'd0),
    .wb_key          (10'd0),
    .wb_data         (512'd0),
    .wb_mask         (64'd0),
    .eng_valid       (eng_valid),
    .eng_ready       (1'b1),
    .eng_data        (),
    .eng_mask        (),
    .eng_addr        (),
    .eng_key         (),
    .eng_mac         (),
    .eng_version     (),
    .eng_tag         (),
    .mac_valid       (1'b0),
    .mac_ready       (mac_ready),
    .mac_tag         (5'd0),
    .mac_value       (56'd0),
    .mem_req_valid   (mem_req_valid),
    .mem_req_ready   (1'b1),
    .mem_req_kind    (),
    .mem_req_id      (),
    .mem_req_addr    (),
    .mem_fill_valid  (1'b0),
    .mem_fill_ready  (mem_fill_ready),
    .mem_fill_id     (2'd0),
    .mem_fill_data   (128'd0),
    .mem_evict_valid (mem_evict_valid),
    .mem_evict_ready (1'b1),
    .mem_evict_kind  (),
    .mem_evict_addr  (),
    .mem_evict_data  (),
    .cmd_valid       (1'b0),
    .cmd_ready       (cmd_ready),
    .cmd_op          (2'd0),
    .cmd_key         (10'd0),
    .cmd_page        (28'd0),
    .cmd_owner       (10'd0),
    .cmd_done        (cmd_done),
    .cmd_status      (),
    .reg_awvalid     (reg_awvalid),
    .reg_awready     (reg_awready),
    .reg_awaddr      (reg_awaddr),
    .reg_wvalid      (reg_wvalid),
    .reg_wready      (reg_wready),
    .reg_wdata       (reg_wdata),
    .reg_wstrb       (reg_wstrb),
    .reg_bvalid      (reg_bvalid),
    .reg_bready      (1'b1),
    .reg_bresp       (),
    .reg_arvalid     (reg_arvalid),
    .reg_arready     (reg_arready),
    .reg_araddr      (reg_araddr),
    .reg_rvalid      (reg_rvalid),
    .reg_rready      (1'b1),
    .reg_rdata       (reg_rdata),
    .reg_rresp       (),
    .reg_irq         (reg_irq)
  );

  // SAMPLING
  // Outputs are sampled on every falling edge of clk_core once the first reset has acted.
  reg     checking = 1'b0;
  integer cycle = 0;

  always @(negedge clk_core) begin
    cycle = cycle + 1;
    if (checking) begin
      $display("CYCLE %0d %b", cycle, control);
    end
  end

  // REGISTER ACCESS
  // Each access gives up after 32 clk_reg cycles and says so, so that a port that never answers fails the
  // run instead of hanging it.
  task write_register(input [7:0] address, input [31:0] value);
    integer waited;
    begin
      @(negedge clk_reg);
      reg_awaddr = address;
      reg_wdata = value;
      reg_wstrb = 4'hf;
      reg_awvalid = 1'b1;
      reg_wvalid = 1'b1;
      waited = 0;
      @(posedge clk_reg);
      while (reg_awready !== 1'b1 && waited < 32) begin
        @(posedge clk_reg);
        waited = waited + 1;
      end
      #0.1 reg_awvalid = 1'b0;
      reg_wvalid = 1'b0;
      if (waited < 32)
        $display("WRITE %h %h", address, value);
      else
        $display("NO HANDSHAKE write %h", address);
    end
  endtask

  task read_register(input [7:0] address);
    integer waited;
    begin
      @(negedge clk_reg);
      reg_araddr = address;
      reg_arvalid = 1'b1;
      waited = 0;
      @(posedge clk_reg);
      while (reg_arready !== 1'b1 && waited < 32) begin
        @(posedge clk_reg);
        waited = waited + 1;
      end
      #0.1 reg_arvalid = 1'b0;
      @(negedge clk_reg);
      while (reg_rvalid !== 1'b1 && waited < 32) begin
        @(negedge clk_reg);
        waited = waited + 1;
      end
      if (waited < 32)
        $display("READ %h %b", address, reg_rdata);
      else
        $display("NO HANDSHAKE read %h", address);
    end
  endtask

  task read_core_registers;
    begin
      read_register(STATUS);
      read_register(IRQ_STATUS);
      read_register(CORRECTED);
    end
  endtask

  // SEQUENCE
  // Both resets together, then each alone, each released between edges. The interrupts are enabled once the
  // sweep is over and again after the register reset, which clears IRQ_ENABLE.
  initial begin
    $display("NAMES wb_ready eng_valid mac_ready mem_req_valid mem_fill_ready mem_evict_valid cmd_ready cmd_done reg_awready reg_wready reg_bvalid reg_arready reg_rvalid reg_irq pwr_droop_alarm");
    repeat (4) @(posedge clk_core);
    checking = 1'b1;
    repeat (12) @(posedge clk_core);
    #0.3 rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    $display("PHASE both resets released");
    repeat (300) @(posedge clk_core);
    write_register(IRQ_ENABLE, CAUSES_ENABLED);
    read_register(IRQ_ENABLE);
    read_core_registers;
    repeat (20) @(posedge clk_core);

    #0.3 rst_reg_n = 1'b0;
    $display("PHASE register reset alone");
    repeat (16) @(posedge clk_core);
    #0.3 rst_reg_n = 1'b1;
    repeat (20) @(posedge clk_core);
    read_register(IRQ_ENABLE);
    write_register(IRQ_ENABLE, CAUSES_ENABLED);
    read_register(IRQ_ENABLE);
    read_core_registers;
    repeat (20) @(posedge clk_core);

    #0.3 rst_core_n = 1'b0;
    $display("PHASE core reset alone");
    repeat (16) @(posedge clk_core);
    #0.3 rst_core_n = 1'b1;
    repeat (300) @(posedge clk_core);
    read_register(IRQ_ENABLE);
    read_core_registers;
    repeat (20) @(posedge clk_core);

    $display("RESET X DONE");
    $finish;
  end

endmodule
