`timescale 1ns/1ps

// Register accesses across a reset of the other domain, with one reset arrival skewed by force.
//
// Case read: a read of GAIN is acknowledged across a core reset. While the acknowledge is in the first stage of the
// port's synchronizer, rst_core_n falls 0.1 ns before a rising clk_core edge, and the core reset reaches the
// request synchronizer's second stage 0.3 ns after every other flop (a force holds that stage at 1). An acknowledge
// given before the release must carry the value written before the read; one given after it must carry GAIN's
// reset value, since the pending read is then carried out on the reset values.
//
// Case write: a write of GAIN is taken by the core, clk_core stops between two of its edges while neither reset is
// low, and runs again just before rst_reg_n falls. During the port reset the requester holds cfg_req high with a
// write of PIXELS. The core completes the write it had taken, in full and once: afterwards GAIN reads the written
// value and PIXELS its old one.

module cfw_reset_access;

  localparam real CORE_HALF_PERIOD = 3.759;
  localparam real REG_HALF_PERIOD = 20.0;
  localparam real DRIVE_SKEW = 1.0;
  localparam real RESET_LEAD = 0.1;
  localparam real STAGE_LAG = 0.3;
  localparam int ACK_LIMIT = 8;
  localparam int RELEASE_ACK_LIMIT = 12;
  localparam real WATCHDOG = 20000.0;

  localparam logic [7:0] ADDR_PIXELS = 8'h02;
  localparam logic [7:0] ADDR_GAIN = 8'h03;
  localparam logic [31:0] GAIN_RESET = 32'h0000_1BB6;
  localparam logic [31:0] GAIN_WRITTEN = 32'h0000_1234;
  localparam logic [31:0] GAIN_TAKEN = 32'h0000_0A5A;
  localparam logic [31:0] PIXELS_WRITTEN = 32'h0000_0011;
  localparam logic [31:0] PIXELS_LATE = 32'h0000_0055;

  logic         clk_core = 1'b0;
  logic         rst_core_n;
  logic         reg_clk = 1'b0;
  logic         rst_reg_n;
  logic         smp_ready;
  logic         idx_ready;
  logic         pix_valid;
  logic [31:0]  pix_data;
  logic         bus_out_valid;
  logic [127:0] bus_out_data;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [8:0]   scan_out;

  seacoast_cfw dut (
    .clk_core, .rst_core_n, .reg_clk, .rst_reg_n,
    .smp_valid (1'b0), .smp_ready, .smp_data (24'd0),
    .idx_valid (1'b0), .idx_ready, .idx_data (32'd0),
    .pix_valid, .pix_ready (1'b1), .pix_data,
    .bus_in_valid (1'b0), .bus_in_data (128'd0), .bus_out_valid, .bus_out_data,
    .cfg_req, .cfg_we, .cfg_addr, .cfg_wdata, .cfg_ack, .cfg_rdata,
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (9'd0), .scan_out
  );

  // clk_core stops after a falling edge while core_stopped is high; its next rising edge comes half a period
  // after core_stopped falls
  logic core_stopped = 1'b0;

  initial begin
    #1.0;
    forever begin
      #CORE_HALF_PERIOD clk_core = 1'b1;
      #CORE_HALF_PERIOD clk_core = 1'b0;
      while (core_stopped) @(negedge core_stopped);
    end
  end

  initial begin
    #1.0;
    forever #REG_HALF_PERIOD reg_clk = !reg_clk;
  end

  int failures = 0;

  task automatic fail(input string what);
    $display("RESET_ACCESS FAIL %s %0t", what, $realtime);
    failures++;
  endtask

  task automatic drive(input logic req, input logic we, input logic [7:0] addr, input logic [31:0] wdata);
    cfg_req = req;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
  endtask

  // one access with both resets high; returns the read data
  task automatic access(input logic we, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int waited;
    @(posedge reg_clk);
    #(DRIVE_SKEW) drive(1'b1, we, addr, wdata);
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!cfg_ack && waited <= ACK_LIMIT + 1);
    if (!cfg_ack) fail($sformatf("no cfg_ack within %0d reg_clk cycles", ACK_LIMIT + 1));
    rdata = cfg_rdata;
    #(DRIVE_SKEW) drive(1'b0, 1'b0, '0, '0);
    // the port is idle again 3 cycles after cfg_ack
    repeat (4) @(posedge reg_clk);
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    access(1'b0, addr, '0, rdata);
    if (rdata !== value) fail($sformatf("%s reads 0x%08h, not 0x%08h", what, rdata, value));
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    access(1'b1, addr, value, rdata);
  endtask

  task automatic reset_both();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (6) @(posedge reg_clk);
    #(DRIVE_SKEW) rst_reg_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (4) @(posedge reg_clk);
  endtask

  // Case read
  task automatic case_read();
    logic [31:0] rdata;
    int waited;
    bit acked;
    reset_both();
    write(ADDR_GAIN, GAIN_WRITTEN);
    expect_read(ADDR_GAIN, GAIN_WRITTEN, "GAIN before the case");

    @(posedge reg_clk);
    #(DRIVE_SKEW) drive(1'b1, 1'b0, ADDR_GAIN, '0);
    waited = 0;
    do begin
      @(posedge reg_clk);
      #(0.1);
      waited++;
    end while (!dut.u_cfg_port.u_ack_sync.stage1 && !cfg_ack && waited <= ACK_LIMIT);
    if (!dut.u_cfg_port.u_ack_sync.stage1) begin
      fail("the read's acknowledge never reached the port's first synchronizer stage");
      return;
    end

    // the core reset, 0.1 ns before the next clk_core edge, reaches the request synchronizer 0.3 ns late
    @(posedge clk_core);
    #(2.0 * CORE_HALF_PERIOD - RESET_LEAD);
    force dut.u_regs.u_req_sync.stage2 = 1'b1;
    rst_core_n = 1'b0;
    #(STAGE_LAG);
    release dut.u_regs.u_req_sync.stage2;
    dut.u_regs.u_req_sync.stage2 = 1'b0;

    // held for 5 reg_clk cycles; an acknowledge in that time is the one that was crossing
    acked = 1'b0;
    repeat (5) begin
      @(posedge reg_clk);
      if (cfg_ack && !acked) begin
        acked = 1'b1;
        if (cfg_rdata !== GAIN_WRITTEN)
          fail($sformatf("read acknowledged in the core reset returns 0x%08h, not 0x%08h", cfg_rdata,
                         GAIN_WRITTEN));
        #(DRIVE_SKEW) drive(1'b0, 1'b0, '0, '0);
      end
    end
    #(DRIVE_SKEW) rst_core_n = 1'b1;

    if (!acked) begin
      waited = 0;
      do begin
        @(posedge reg_clk);
        waited++;
      end while (!cfg_ack && waited <= RELEASE_ACK_LIMIT);
      if (!cfg_ack) begin
        fail($sformatf("the pending read has no cfg_ack within %0d reg_clk cycles of the release",
                       RELEASE_ACK_LIMIT));
      end else if (cfg_rdata !== GAIN_RESET) begin
        fail($sformatf("the read carried out after the core reset returns 0x%08h, not 0x%08h", cfg_rdata,
                       GAIN_RESET));
      end
      #(DRIVE_SKEW) drive(1'b0, 1'b0, '0, '0);
    end
    repeat (16) @(posedge reg_clk);
    if (acked) $display("RESET_ACCESS case read: acknowledged in the core reset");
    else $display("RESET_ACCESS case read: acknowledged after the core reset");
  endtask

  // Case write
  task automatic case_write();
    reset_both();
    write(ADDR_PIXELS, PIXELS_WRITTEN);
    write(ADDR_GAIN, GAIN_WRITTEN);

    // the port takes the write at edge R0, and the core's first synchronizer stage takes it at the next clk_core edge
    @(posedge reg_clk);
    #(DRIVE_SKEW) drive(1'b1, 1'b1, ADDR_GAIN, GAIN_TAKEN);
    @(posedge reg_clk);
    #(0.1);
    if (!dut.u_cfg_port.req_level) begin
      fail("the port did not take the write");
      return;
    end
    @(posedge clk_core);
    #(0.1);
    if (!dut.u_regs.u_req_sync.stage1) begin
      fail("the core did not take the write at its first edge");
      return;
    end
    // clk_core stops after its next falling edge, with neither reset low
    core_stopped = 1'b1;
    @(posedge reg_clk);
    // it runs again 2 ns before rst_reg_n falls, with its next rising edge 0.5 ns after the next reg_clk edge, and
    // the requester offers a write of PIXELS, which the port must ignore, before that edge
    #(2.0 * REG_HALF_PERIOD - CORE_HALF_PERIOD + 0.5);
    core_stopped = 1'b0;
    #(CORE_HALF_PERIOD - 2.5);
    rst_reg_n = 1'b0;
    #(0.5) drive(1'b1, 1'b1, ADDR_PIXELS, PIXELS_LATE);
    repeat (5) @(posedge reg_clk);
    #(DRIVE_SKEW) drive(1'b0, 1'b0, '0, '0);
    @(posedge reg_clk);
    #(DRIVE_SKEW) rst_reg_n = 1'b1;
    repeat (4) @(posedge reg_clk);

    expect_read(ADDR_GAIN, GAIN_TAKEN, "GAIN after the write taken before the port reset");
    expect_read(ADDR_PIXELS, PIXELS_WRITTEN, "PIXELS after the port reset");
    $display("RESET_ACCESS case write: done");
  endtask

  initial begin
    $timeformat(-9, 3, "ns", 0);
    // the resets start unknown and fall before the first clock edge, so that every flop sees their assertion
    #0.5;
    case_read();
    case_write();
    if (failures == 0) $display("RESET_ACCESS PASS");
    $finish;
  end

  initial begin
    #WATCHDOG;
    $display("RESET_ACCESS FAIL watchdog %0t", $realtime);
    $finish;
  end

endmodule
