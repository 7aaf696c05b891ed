// =============================================================================
// mru_regs_tb.sv   Testbench of mru_regs for the done handshake
// =============================================================================
`timescale 1ns/1ps

`define BENCH_ERROR(message) begin errors++; $error message; end

module mru_regs_tb;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [7:0] ADDR_CTRL       = 8'h00;
  localparam logic [7:0] ADDR_STATUS     = 8'h04;
  localparam logic [7:0] ADDR_ROI_SIZE   = 8'h08;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h0C;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h10;
  localparam logic [7:0] ADDR_CYCLES     = 8'h14;

  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_DONE = 32'h2;

  // ---------------------------------------------------------------------------
  // Clock, reset and ports
  // ---------------------------------------------------------------------------
  real cfg_period    = 25.0;
  real cfg_reset_min = 3 * 25.0;

  // clk_px raises px_busy two to three of its cycles after start_req rises
  real px_take_delay = 23.0;

  logic        clk_cfg           = 1'b0;
  logic        rst_cfg_n         = 1'b1;

  logic        cfg_req           = 1'b0;
  logic        cfg_we            = 1'b0;
  logic [7:0]  cfg_addr          = '0;
  logic [31:0] cfg_wdata         = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        irq_done;

  logic        start_req;
  logic [5:0]  roi_width_m1;
  logic [5:0]  roi_height_m1;

  logic        px_alive          = 1'b0;
  logic        px_busy           = 1'b0;
  logic        px_done           = 1'b0;
  logic [31:0] snapshot_cycles   = '0;
  logic [15:0] snapshot_max_wait = '0;

  mru_regs dut (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .*
  );

  initial begin
    #(7.3);
    forever #(cfg_period / 2.0) clk_cfg = ~clk_cfg;
  end

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------
  int      errors         = 0;
  string   test_name      = "old_done";
  real     never          = 1.0e12;
  realtime busy_fall_time = 0.0;
  realtime done_rise_time = 0.0;
  bit      irq_allowed    = 1'b0;
  int      irq_rises      = 0;
  logic    irq_last       = 1'b0;

  // ---------------------------------------------------------------------------
  // clk_px side and interrupt
  // ---------------------------------------------------------------------------
  always @(posedge start_req) begin
    #(px_take_delay);
    px_busy        = 1'b1;
    px_done        = 1'b0;
    busy_fall_time = never;
    done_rise_time = never;
  end

  // px_busy and px_done change in one clk_px cycle, but their synchronizer
  // bits can resolve a clk_cfg cycle apart. A skewed end models that: px_busy
  // falls 1.5 ns before a clk_cfg edge and px_done one cycle later, so the
  // edge after both sees the synchronized busy low and the synchronized done
  // still low. The task returns just after the edge before that one.
  task automatic px_end(input bit skewed, input bit interrupt, input logic [31:0] cycles);
    @(posedge clk_cfg);
    #(cfg_period - 1.5);
    px_busy        = 1'b0;
    busy_fall_time = $realtime;
    if (skewed) begin
      @(posedge clk_cfg);
      #(cfg_period - 1.5);
    end
    snapshot_cycles   = cycles;
    snapshot_max_wait = 16'(cycles);
    px_done           = 1'b1;
    done_rise_time    = $realtime;
    irq_allowed       = interrupt;
    next_edge();
  endtask

  always @(negedge clk_cfg) begin
    if (irq_done === 1'b1 && irq_last !== 1'b1) begin
      irq_rises++;
      if (!irq_allowed)
        `BENCH_ERROR(("irq_done rose at %0.1f ns with no job end that may raise it", $realtime))
    end
    irq_last = irq_done;
  end

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------
  // The bench drives and samples 1 ns after each clk_cfg edge, so that no
  // simulator can order its assignments against the edge.
  task automatic next_edge();
    @(posedge clk_cfg);
    #(1.0);
  endtask

  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    next_edge();
    next_access(write, address, wdata, rdata);
    end_access();
  endtask

  task automatic cfg_write(input logic [7:0] address, input logic [31:0] wdata);
    logic [31:0] unused;

    cfg_access(1'b1, address, wdata, unused);
  endtask

  task automatic cfg_read(input logic [7:0] address, output logic [31:0] rdata);
    cfg_access(1'b0, address, '0, rdata);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;

    cfg_read(address, value);
    if (value !== expected)
      `BENCH_ERROR(("%s: reads %h, expected %h", what, value, expected))
  endtask

  // Shows an access and returns in its ack cycle. cfg_req stays at 1, so the
  // next call makes the next access two cycles after this one.
  task automatic next_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata);
    int waited = 0;

    cfg_req   = 1'b1;
    cfg_we    = write;
    cfg_addr  = address;
    cfg_wdata = wdata;
    do begin
      next_edge();
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 64);
    rdata = cfg_rdata;
    if (cfg_ack !== 1'b1)
      `BENCH_ERROR(("no acknowledge for address %h", address))
  endtask

  task automatic end_access();
    cfg_req = 1'b0;
    cfg_we  = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Resets and jobs
  // ---------------------------------------------------------------------------

  // rst_n of the register file is the synchronized reset, which releases
  // just after a clk_cfg edge.
  task automatic pulse_cfg_reset();
    @(posedge clk_cfg);
    #(5.0);
    rst_cfg_n = 1'b0;
    #(cfg_reset_min);
    next_edge();
    rst_cfg_n = 1'b1;
  endtask

  task automatic power_up();
    #(1.0);
    rst_cfg_n = 1'b0;
    #(20.0);
    px_alive = 1'b1;
    pulse_cfg_reset();
    repeat (4) @(posedge clk_cfg);
  endtask

  task automatic start_job(input string name);
    int waited = 0;

    cfg_write(ADDR_IRQ_ENABLE, 32'h1);
    cfg_write(ADDR_ROI_SIZE, 32'h0405);
    cfg_write(ADDR_CTRL, 32'h1);
    while (px_busy !== 1'b1 && waited < 8) begin
      next_edge();
      waited++;
    end
    if (px_busy !== 1'b1)
      `BENCH_ERROR(("%s: START not taken", name))
  endtask

  // Reads STATUS and IRQ_STATUS in turn, back to back, and checks each read
  // against the clk_px side at the edge that took it. Runs for `count` reads,
  // or with until_done until DONE reads 1 after the job's end.
  task automatic watch(input string name, input int count, input bit until_done);
    logic [31:0] value;
    realtime     taken;
    bit          finished      = 1'b0;
    int          reads         = 0;
    int          status_faults = 0;
    int          irq_faults    = 0;

    while (reads < 400 && (until_done ? !finished : reads < count)) begin
      next_access(1'b0, reads % 2 == 0 ? ADDR_STATUS : ADDR_IRQ_STATUS, '0, value);
      taken = $realtime - 1.0;
      if (reads % 2 == 0) begin
        if (taken < busy_fall_time && value !== STATUS_BUSY) begin
          if (status_faults == 0)
            `BENCH_ERROR(("%s: STATUS reads %h at %0.1f ns, before the job's end", name, value, taken))
          status_faults++;
        end
        finished = value === STATUS_DONE && taken > busy_fall_time;
      end
      else if (taken < done_rise_time && value !== 32'h0) begin
        if (irq_faults == 0)
          `BENCH_ERROR(("%s: IRQ_STATUS reads %h at %0.1f ns, before the job's end", name, value, taken))
        irq_faults++;
      end
      reads++;
    end
    end_access();

    if (until_done && !finished)
      `BENCH_ERROR(("%s: DONE never came", name))
    if (status_faults + irq_faults > 1)
      $display("%s: %0d STATUS and %0d IRQ_STATUS reads wrong in all", name, status_faults, irq_faults);
  endtask

  // The job's end must have raised the interrupt exactly once. IRQ_STATUS is
  // then cleared and must stay clear.
  task automatic check_interrupt(input string name, input logic [31:0] cycles);
    expect_register(ADDR_IRQ_STATUS, 32'h1, {name, ": IRQ_STATUS after the end"});
    expect_register(ADDR_CYCLES, cycles, {name, ": CYCLES after the end"});
    next_edge();
    if (irq_done !== 1'b1)
      `BENCH_ERROR(("%s: irq_done is %b after the end", name, irq_done))
    if (irq_rises != 1)
      `BENCH_ERROR(("%s: irq_done rose %0d times", name, irq_rises))

    cfg_write(ADDR_IRQ_STATUS, 32'h1);
    irq_allowed = 1'b0;
    repeat (20) @(posedge clk_cfg);
    expect_register(ADDR_IRQ_STATUS, 32'h0, {name, ": IRQ_STATUS after the clear"});
    if (irq_done !== 1'b0)
      `BENCH_ERROR(("%s: irq_done is %b after the clear", name, irq_done))
    irq_rises = 0;
    $display("%s: ended and its interrupt cleared", name);
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // With no clk_cfg reset the busy flag still holds BUSY when the synchronized
  // busy and done disagree, so a START shown then is ignored. A plain end
  // follows.
  task automatic test_irq_once();
    logic [31:0] value;

    start_job("job C");
    watch("job C", 6, 1'b0);
    px_end(1'b1, 1'b1, 32'd1234);
    next_access(1'b1, ADDR_CTRL, 32'h1, value);
    if (start_req !== 1'b0)
      `BENCH_ERROR(("job C: START taken while the busy flag was set"))
    watch("job C", 0, 1'b1);
    check_interrupt("job C", 32'd1234);

    start_job("job D");
    fork
      begin
        repeat (30) @(posedge clk_cfg);
        px_end(1'b0, 1'b1, 32'd4321);
      end
      watch("job D", 0, 1'b1);
    join
    check_interrupt("job D", 32'd4321);
  endtask

  // rst_cfg_n clears the busy flag while job A runs. Job A then ends with
  // skewed synchronizer bits, and the START of job B is taken at the edge
  // that sees neither busy nor done. The done of job A must not end job B.
  task automatic test_old_done();
    logic [31:0] value;

    start_job("job A");
    pulse_cfg_reset();
    if (start_req !== 1'b0)
      `BENCH_ERROR(("job A: start_req is %b after rst_cfg_n", start_req))
    cfg_write(ADDR_IRQ_ENABLE, 32'h1);
    watch("job A after rst_cfg_n", 6, 1'b0);

    px_end(1'b1, 1'b0, 32'd1111);
    next_access(1'b1, ADDR_CTRL, 32'h1, value);
    if (start_req !== 1'b1)
      `BENCH_ERROR(("job B: START not taken between the synchronized busy and done"))
    fork
      begin
        repeat (30) @(posedge clk_cfg);
        px_end(1'b0, 1'b1, 32'd2222);
      end
      watch("job B", 0, 1'b1);
    join
    check_interrupt("job B", 32'd2222);
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence and watchdog
  // ---------------------------------------------------------------------------
  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("test %s", test_name);
    power_up();
    case (test_name)
      "irq_once": test_irq_once();
      "old_done": test_old_done();
      default:    `BENCH_ERROR(("unknown test %s", test_name))
    endcase

    repeat (4) @(posedge clk_cfg);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(2.0e5);
    `BENCH_ERROR(("watchdog expired in test %s", test_name))
    $display("BENCH FAIL");
    $finish;
  end

endmodule
