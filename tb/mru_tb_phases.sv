// =============================================================================
// mru_tb_phases.sv   Testbench of mru for resets within jobs and accesses
// =============================================================================
`timescale 1ns/1ps

`define BENCH_ERROR(message) begin errors++; $error message; end

module mru_tb_phases;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [7:0] ADDR_CTRL       = 8'h00;
  localparam logic [7:0] ADDR_STATUS     = 8'h04;
  localparam logic [7:0] ADDR_ROI_SIZE   = 8'h08;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h10;
  localparam logic [7:0] ADDR_CYCLES     = 8'h14;
  localparam logic [7:0] ADDR_MAX_WAIT   = 8'h18;

  localparam logic [31:0] STATUS_IDLE = 32'h0;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_DONE = 32'h2;

  // ---------------------------------------------------------------------------
  // Clocks, resets and ports
  // ---------------------------------------------------------------------------
  real cfg_period = 25.0;
  real px_period  = 10.0;

  // one-time stretch of a low clk_px phase, to set its phase to clk_cfg
  real px_slip    = 0.0;

  // shortest resets, in clk_cfg periods
  real px_reset_min  = 5 * 25.0;
  real cfg_reset_min = 3 * 25.0;

  logic         clk_px      = 1'b0;
  logic         clk_cfg     = 1'b0;
  logic         rst_px_n    = 1'b1;
  logic         rst_cfg_n   = 1'b1;

  logic         roi_valid   = 1'b0;
  logic [15:0]  roi_data    = '0;
  logic         roi_ready;
  logic         res_valid;
  logic [7:0]   res_data;
  logic         res_ready   = 1'b1;

  logic         cfg_req     = 1'b0;
  logic         cfg_we      = 1'b0;
  logic [7:0]   cfg_addr    = '0;
  logic [31:0]  cfg_wdata   = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         irq_done;

  logic [127:0] pt_in_data  = '0;
  logic [7:0]   pt_in_tag   = '0;
  logic         pt_in_valid = 1'b0;
  logic [127:0] pt_out_data;
  logic [7:0]   pt_out_tag;
  logic         pt_out_valid;

  logic         scan_en     = 1'b0;
  logic         test_mode   = 1'b0;
  logic [7:0]   scan_in     = '0;
  logic [7:0]   scan_out;

  mru dut (.*);

  initial begin
    void'($value$plusargs("period_ns=%f", px_period));
    forever begin
      #(px_period / 2.0) clk_px = ~clk_px;
      if (!clk_px && px_slip > 0.0) begin
        #(px_slip);
        px_slip = 0.0;
      end
    end
  end

  initial begin
    #(7.3);
    forever #(cfg_period / 2.0) clk_cfg = ~clk_cfg;
  end

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------
  int      errors    = 0;
  string   test_name = "engine_reset";
  longint  px_cycle  = 0;
  realtime px_rise   = 0.0;

  bit          job_active = 1'b0;
  string       job_name;
  int          job_pixels = 0;
  int          roi_count  = 0;
  int          res_count  = 0;
  longint      first_pixel_cycle;
  longint      last_result_cycle;
  logic [7:0]  job_expect [4096];
  logic [15:0] pixel_queue [$];

  `include "mru_tb_images.svh"

  // ---------------------------------------------------------------------------
  // ROI stream and result stream
  // ---------------------------------------------------------------------------
  always @(negedge clk_px)
    px_cycle++;

  always @(posedge clk_px)
    px_rise = $realtime;

  always @(posedge clk_px) begin
    if (roi_valid && roi_ready === 1'b1) begin
      if (!job_active || roi_count >= job_pixels)
        `BENCH_ERROR(("roi_ready is high outside a load, at %0t", $realtime))
      else begin
        if (roi_count == 0)
          first_pixel_cycle = px_cycle;
        roi_count++;
      end
      void'(pixel_queue.pop_front());
    end

    if (pixel_queue.size() > 0) begin
      roi_valid <= 1'b1;
      roi_data  <= pixel_queue[0];
    end
    else
      roi_valid <= 1'b0;
  end

  always @(posedge clk_px)
    if (rst_px_n && res_valid === 1'b1) begin
      if (!job_active || res_count >= job_pixels || roi_count < job_pixels)
        `BENCH_ERROR(("res_valid is high with no result due, at %0t", $realtime))
      else begin
        if (res_data !== job_expect[res_count])
          `BENCH_ERROR(("%s: result (%0d, %0d) is %h, expected %h", job_name, res_count % image_width,
                        res_count / image_width, res_data, job_expect[res_count]))
        res_count++;
        if (res_count == job_pixels)
          last_result_cycle = px_cycle;
      end
    end
    else if (!rst_px_n && res_valid === 1'b1)
      `BENCH_ERROR(("res_valid is high while rst_px_n is asserted"))

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------
  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited = 0;

    @(posedge clk_cfg);
    cfg_req   <= 1'b1;
    cfg_we    <= write;
    cfg_addr  <= address;
    cfg_wdata <= wdata;
    @(posedge clk_cfg);
    while (cfg_ack !== 1'b1 && waited < 64) begin
      @(posedge clk_cfg);
      waited++;
    end
    rdata = cfg_rdata;
    cfg_req <= 1'b0;
    cfg_we  <= 1'b0;
    if (cfg_ack !== 1'b1)
      `BENCH_ERROR(("no acknowledge for address %h", address))
  endtask

  task automatic cfg_write(input logic [7:0] address, input logic [31:0] wdata);
    logic [31:0] unused;

    cfg_access(1'b1, address, wdata, unused);
  endtask

  task automatic cfg_read(input logic [7:0] address, output logic [31:0] rdata);
    cfg_access(1'b0, address, '0, rdata);
  endtask

  // Drives a request with no wait for its ack. Callers change the request
  // away from clk_cfg edges, so that the edge that takes it is the same in
  // every simulator.
  task automatic show_access(input bit write, input logic [7:0] address, input logic [31:0] wdata);
    cfg_req   = 1'b1;
    cfg_we    = write;
    cfg_addr  = address;
    cfg_wdata = wdata;
  endtask

  task automatic end_access();
    cfg_req = 1'b0;
    cfg_we  = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Resets and jobs
  // ---------------------------------------------------------------------------
  task automatic power_up();
    #(1.0);
    rst_px_n  = 1'b0;
    rst_cfg_n = 1'b0;
    fork
      #(px_reset_min + 31.1) rst_px_n = 1'b1;
      #(cfg_reset_min + 12.9) rst_cfg_n = 1'b1;
    join
    repeat (4) @(posedge clk_cfg);
  endtask

  task automatic pulse_px_reset();
    rst_px_n = 1'b0;
    job_active = 1'b0;
    pixel_queue.delete();
    #(px_reset_min);
    rst_px_n = 1'b1;
  endtask

  task automatic start_job();
    cfg_write(ADDR_ROI_SIZE, {18'b0, 6'(image_height - 1), 2'b0, 6'(image_width - 1)});
    queue_job();
    cfg_write(ADDR_CTRL, 32'h1);
  endtask

  task automatic queue_job();
    job_name   = image_name;
    job_pixels = image_width * image_height;
    roi_count  = 0;
    res_count  = 0;
    for (int i = 0; i < job_pixels; i++) begin
      job_expect[i] = image_expect[i];
      pixel_queue.push_back(image_data[i]);
    end
    job_active = 1'b1;
  endtask

  // Waits for every result and for DONE, then reads the job's snapshot.
  task automatic finish_job(output logic [31:0] cycles, output logic [31:0] max_wait);
    logic [31:0] status = STATUS_BUSY;
    longint      limit  = px_cycle + 64'(job_pixels) * 40 + 20000;

    wait (res_count == job_pixels || px_cycle > limit);
    if (res_count < job_pixels)
      `BENCH_ERROR(("%s: timeout with %0d of %0d pixels taken and %0d results out", job_name, roi_count,
                    job_pixels, res_count))
    for (int poll = 0; poll < 400 && status !== STATUS_DONE; poll++)
      cfg_read(ADDR_STATUS, status);
    if (status !== STATUS_DONE)
      `BENCH_ERROR(("%s: STATUS reads %h, DONE never came", job_name, status))
    cfg_read(ADDR_CYCLES, cycles);
    cfg_read(ADDR_MAX_WAIT, max_wait);
    if (cycles !== 32'(last_result_cycle - first_pixel_cycle + 1))
      `BENCH_ERROR(("%s: CYCLES reads %0d, the bench counted %0d", job_name, cycles,
                    last_result_cycle - first_pixel_cycle + 1))
    $display("%s: %0d x %0d, %0d cycles, MAX_WAIT %0d", job_name, image_width, image_height, cycles, max_wait);
    job_active = 1'b0;
  endtask

  // Small probe images, each with its highest mask level at one place, so
  // that the sequencer takes that pixel first
  typedef struct {
    int width;
    int height;
    int top_x;
    int top_y;
  } probe_t;

  task automatic make_probe(input probe_t probe, input int number);
    image_random = 32'h2545_F491 + 32'(number);
    make_random($sformatf("probe_%0d", number), probe.width, probe.height);
    set_pixel(probe.top_x, probe.top_y, 8'd255, 8'd200);
    compute_reference();
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // A job that follows a clk_px reset must take the same cycles and give the
  // same MAX_WAIT as after a finished job. Each probe image runs once, then
  // again after a full ROI has been aborted in its union-find phase, which
  // runs from about 4,400 to 18,000 cycles after the last pixel. The
  // sequencer is still admitting pixels there. A short ROI gives the engine
  // two or three cycles to count its pixels before the sequencer starts, and
  // a tall one seven.
  task automatic test_engine_reset();
    logic [31:0] first_cycles;
    logic [31:0] first_wait;
    logic [31:0] cycles;
    logic [31:0] max_wait;
    int          offsets [4] = '{4500, 6000, 11000, 16000};
    probe_t      probes [8] = '{'{8, 64, 3, 0}, '{16, 2, 5, 0}, '{7, 2, 0, 0}, '{5, 3, 4, 0},
                                '{9, 3, 2, 1}, '{6, 4, 1, 0}, '{12, 8, 6, 0}, '{3, 2, 2, 1}};

    foreach (probes[k]) begin
      make_probe(probes[k], k);
      start_job();
      finish_job(first_cycles, first_wait);

      make_workload("abort", 64, 64);
      compute_reference();
      start_job();
      wait (roi_count == job_pixels);
      repeat (offsets[k % 4]) @(posedge clk_px);
      if (res_count != 0)
        `BENCH_ERROR(("abort: results came out before the reset"))
      #(3.1);
      pulse_px_reset();

      #(4000.0);
      make_probe(probes[k], k);
      start_job();
      finish_job(cycles, max_wait);
      if (cycles !== first_cycles || max_wait !== first_wait)
        `BENCH_ERROR(("%s after a reset %0d cycles after the last pixel: CYCLES %0d and MAX_WAIT %0d, before %0d and %0d",
                      job_name, offsets[k % 4], cycles, max_wait, first_cycles, first_wait))
    end
  endtask

  // The last pixel of the sorted order sits in node bank 3, so that its
  // retirement writes that bank just before the engine hands the banks to
  // resolve. The jobs follow each other without a gap.
  task automatic test_last_write();
    logic [31:0] cycles;
    logic [31:0] max_wait;
    int          sizes [6][2] = '{'{4, 1}, '{4, 2}, '{8, 2}, '{8, 3}, '{12, 4}, '{16, 6}};

    foreach (sizes[k]) begin
      image_random = 32'h7F4A_7C15 + 32'(k);
      make_random($sformatf("last_%0d", k), sizes[k][0], sizes[k][1]);
      for (int y = 0; y < image_height; y++)
        for (int x = 0; x < image_width; x++)
          set_pixel(x, y, 8'(random_range(20, 60)), 8'(random_range(0, 60)));
      set_pixel(3, 0, 8'd1, 8'd0);
      compute_reference();
      start_job();
      finish_job(cycles, max_wait);
    end
  endtask

  // A write shown while rst_cfg_n or its synchronizer holds the register port
  // must be dropped. Edges are counted from the fall of rst_cfg_n: 1 to 3 fall
  // in the reset and 4 and 5 before the synchronizer releases. Each case shows
  // the ROI_SIZE write at the edges given, then turns the request into a
  // STATUS read, which must be taken at edge 6. The port is driven and
  // sampled 1 ns after each edge.
  task automatic test_port_reset_write();
    int          cases [5][2] = '{'{1, 1}, '{2, 2}, '{4, 1}, '{5, 1}, '{4, 2}};
    logic [31:0] size;

    foreach (cases[k]) begin
      int first = cases[k][0];
      int last  = cases[k][0] + cases[k][1] - 1;

      cfg_write(ADDR_ROI_SIZE, 32'h3D37);
      @(posedge clk_cfg);
      #(5.0);
      rst_cfg_n = 1'b0;

      for (int edge_number = 1; edge_number <= 6; edge_number++) begin
        if (edge_number >= first && edge_number <= last)
          show_access(1'b1, ADDR_ROI_SIZE, 32'h3E2F);
        else if (edge_number > last)
          show_access(1'b0, ADDR_STATUS, '0);

        // 80 ns of reset, just over its minimum
        if (edge_number == 4) begin
          #(9.0);
          rst_cfg_n = 1'b1;
        end

        @(posedge clk_cfg);
        #(1.0);
        if (edge_number < 6 && (cfg_ack !== 1'b0 || cfg_rdata !== '0))
          `BENCH_ERROR(("write at edges %0d to %0d: cfg_ack %b and cfg_rdata %h after edge %0d",
                        first, last, cfg_ack, cfg_rdata, edge_number))
      end
      if (cfg_ack !== 1'b1 || cfg_rdata !== STATUS_IDLE)
        `BENCH_ERROR(("write at edges %0d to %0d: STATUS read not taken at edge 6, cfg_ack %b, cfg_rdata %h",
                      first, last, cfg_ack, cfg_rdata))
      end_access();

      cfg_read(ADDR_ROI_SIZE, size);
      if (size !== 32'h3D37)
        `BENCH_ERROR(("write at edges %0d to %0d of rst_cfg_n: ROI_SIZE reads %h, expected 3d37", first, last, size))
      else
        $display("write at edges %0d to %0d of rst_cfg_n: dropped", first, last);
    end
  endtask

  function automatic real wrap_time(real value, real period);
    while (value >= period)
      value -= period;
    while (value < 0.0)
      value += period;
    return value;
  endfunction

  // A START is taken at a clk_cfg edge, and in its ack cycle the requester
  // already shows a ROI_SIZE write of 40 x 40. rst_cfg_n falls in that cycle,
  // after clk_px has sampled the request, so the job starts while the write is
  // held at the port through the reset. The job must keep its 6 x 5 size.
  // clk_px decides between the two sizes by whether its copy edge comes before
  // the first clk_cfg edge in the reset, so its first edge after the START is
  // stepped through its period, with an early and a late reset at each step.
  task automatic test_cut_start_write();
    logic [31:0] value;
    logic [31:0] cycles;
    logic [31:0] max_wait;
    realtime     start_edge;
    real         phase;
    real         measured;
    real         fall;
    int          edges;
    longint      limit;

    // clk_px must be free to take the START at once, so the histogram clear
    // after power-up is left to finish first. The reset would drop a request
    // that waited for it.
    #(4000.0);

    for (int step = 0; step < 20; step++) begin
      phase = px_period * (real'(step / 2) + 0.5) / 10.0;
      image_random = 32'h3C6E_F372 + 32'(step);
      make_random($sformatf("cut_%0d", step), 6, 5);
      compute_reference();
      cfg_write(ADDR_ROI_SIZE, 32'h0405);
      queue_job();

      // START, taken at the edge after the slip
      @(posedge clk_cfg);
      #(1.0);
      px_slip = wrap_time($realtime - 1.0 + cfg_period + phase - px_rise, px_period);
      show_access(1'b1, ADDR_CTRL, 32'h1);
      @(posedge clk_cfg);
      start_edge = $realtime;
      @(posedge clk_px);
      measured = $realtime - start_edge;
      show_access(1'b1, ADDR_ROI_SIZE, 32'h2727);
      if (cfg_ack !== 1'b1)
        `BENCH_ERROR(("%s: START not acknowledged", job_name))
      if (measured < phase - 0.01 || measured > phase + 0.01)
        `BENCH_ERROR(("%s: clk_px edge %0.2f ns after the START, set to %0.2f ns", job_name, measured, phase))

      // rst_cfg_n within the ack cycle, the write held through it
      fall = step % 2 == 0 ? 1.0 : cfg_period - 1.0 - measured;
      #(fall);
      rst_cfg_n = 1'b0;
      #(cfg_reset_min + 2.0);
      rst_cfg_n = 1'b1;
      edges = 0;
      do begin
        @(posedge clk_cfg);
        #(1.0);
        edges++;
      end while (cfg_ack !== 1'b1 && edges < 8);
      if (edges != 3)
        `BENCH_ERROR(("%s: held ROI_SIZE write taken at edge %0d after rst_cfg_n, expected 3", job_name, edges))
      end_access();

      limit = px_cycle + 2000;
      wait (roi_count == job_pixels || px_cycle > limit);
      @(posedge clk_px);
      if (roi_ready === 1'b1)
        `BENCH_ERROR(("%s: roi_ready is still high after %0d of %0d pixels", job_name, roi_count, job_pixels))
      finish_job(cycles, max_wait);
      cfg_read(ADDR_ROI_SIZE, value);
      if (value !== 32'h0405)
        `BENCH_ERROR(("%s: ROI_SIZE reads %h after the job, expected 0405", job_name, value))
      cfg_read(ADDR_IRQ_STATUS, value);
      if (value !== 32'h0)
        `BENCH_ERROR(("%s: IRQ_STATUS reads %h after a job cut by rst_cfg_n", job_name, value))
      $display("%s: clk_px edge %0.1f ns after the START, rst_cfg_n %0.1f ns after it", job_name, measured,
               measured + fall);

      // A job that took the wrong size never ends, so it is aborted.
      if (res_count < job_pixels) begin
        pulse_px_reset();
        #(4000.0);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence and watchdog
  // ---------------------------------------------------------------------------
  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("test %s, clk_px %0.2f ns", test_name, px_period);
    power_up();
    case (test_name)
      "engine_reset":     test_engine_reset();
      "last_write":       test_last_write();
      "port_reset_write": test_port_reset_write();
      "cut_start_write":  test_cut_start_write();
      default:            `BENCH_ERROR(("unknown test %s", test_name))
    endcase

    repeat (20) @(posedge clk_px);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(5.0e6);
    `BENCH_ERROR(("watchdog expired in test %s", test_name))
    $display("BENCH FAIL");
    $finish;
  end

endmodule
