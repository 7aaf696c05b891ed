// =============================================================================
// mru_tb.sv   Self-checking top-level testbench of mru
// =============================================================================
`timescale 1ns/1ps

`define BENCH_ERROR(message) begin errors++; $error message; end

module mru_tb;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [7:0] ADDR_CTRL       = 8'h00;
  localparam logic [7:0] ADDR_STATUS     = 8'h04;
  localparam logic [7:0] ADDR_ROI_SIZE   = 8'h08;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h0C;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h10;
  localparam logic [7:0] ADDR_CYCLES     = 8'h14;
  localparam logic [7:0] ADDR_MAX_WAIT   = 8'h18;
  localparam logic [7:0] ADDR_ID         = 8'h1C;
  localparam logic [7:0] ADDR_REVISION   = 8'h20;

  localparam logic [31:0] STATUS_IDLE = 32'h0;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_DONE = 32'h2;

  // revision under test
  localparam logic [31:0] EXPECTED_REVISION = 32'h0;

  // ---------------------------------------------------------------------------
  // Clocks, resets and ports
  // ---------------------------------------------------------------------------
  real cfg_period = 25.0;
  real px_period  = 10.0;

  // shortest resets, in clk_cfg periods
  real px_reset_min  = 5 * 25.0;
  real cfg_reset_min = 3 * 25.0;

  // clk_px edges from the end of rst_px_n to roi_ready, with START taken
  // during the histogram clear
  localparam int READY_AFTER_RESET = 263;

  // clk_cfg edges from the end of rst_cfg_n to cfg_ack, with cfg_req held
  localparam int ACK_AFTER_RESET = 3;

  // revision B's bound on every bank wait, in clk_px cycles
  localparam int WAIT_BOUND = 12;

  logic         clk_px      = 1'b0;
  logic         clk_cfg     = 1'b0;
  logic         rst_px_n    = 1'b1;
  logic         rst_cfg_n   = 1'b1;

  logic         roi_valid   = 1'b0;
  logic [15:0]  roi_data    = '0;
  logic         roi_ready;
  logic         res_valid;
  logic [7:0]   res_data;
  logic         res_ready   = 1'b0;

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
    forever #(px_period / 2.0) clk_px = ~clk_px;
  end

  // clk_cfg runs at an unrelated phase, so its edges never meet clk_px edges
  initial begin
    #(7.3);
    forever #(cfg_period / 2.0) clk_cfg = ~clk_cfg;
  end

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------
  int     errors          = 0;
  string  test_name       = "workload";
  int     seed            = 1;
  bit     bench_started   = 1'b0;
  longint px_cycle        = 0;
  int     cfg_since_reset = 0;
  int     cfg_reset_count = 0;

  // traffic shape, in percent
  int roi_gap_percent   = 0;
  int res_stall_percent = 0;
  int pt_valid_percent  = 50;

  // current job
  bit          job_active   = 1'b0;
  string       job_name;
  int          job_pixels   = 0;
  int          roi_count    = 0;
  int          res_count    = 0;
  longint      first_pixel_cycle;
  longint      last_result_cycle;
  realtime     last_result_time;
  logic [7:0]  job_expect [4096];
  logic [15:0] pixel_queue [$];
  event        last_result_event;
  event        cfg_request_event;

  // results of the last job
  longint      measured_cycles;
  logic [31:0] read_cycles;
  logic [31:0] read_max_wait;
  realtime     last_irq_time;
  int          longest_wait = 0;

  // sweep bounds, kept variable so that the loops are not unrolled
  int handshake_span = 160;
  int last_address   = 8'hFC;

  // register shadows
  bit irq_enable_shadow = 1'b0;
  int irq_enable_quiet  = 0;

  `include "mru_tb_images.svh"

  // ---------------------------------------------------------------------------
  // ROI stream driver and monitor
  // ---------------------------------------------------------------------------
  // counted on the falling edge, so that every rising-edge process sees one value
  always @(negedge clk_px)
    px_cycle++;

  always @(posedge clk_px) begin
    if (bench_started) begin
      if ($isunknown(roi_ready))
        `BENCH_ERROR(("roi_ready is unknown at cycle %0d", px_cycle))
      if (!rst_px_n && roi_ready)
        `BENCH_ERROR(("roi_ready is high while rst_px_n is asserted"))
      if (roi_ready === 1'b1 && !(job_active && roi_count < job_pixels))
        `BENCH_ERROR(("roi_ready is high outside a load (job %s, %0d of %0d pixels taken)",
                      job_active ? job_name : "none", roi_count, job_pixels))
    end

    if (roi_valid && roi_ready === 1'b1) begin
      if (job_active && roi_count < job_pixels) begin
        if (roi_count == 0)
          first_pixel_cycle = px_cycle;
        roi_count++;
      end
      if (pixel_queue.size() > 0)
        void'(pixel_queue.pop_front());
    end

    // valid stays up until the transfer, gaps only between pixels
    if (pixel_queue.size() == 0)
      roi_valid <= 1'b0;
    else if ((roi_valid && roi_ready !== 1'b1) || $urandom_range(99) >= roi_gap_percent) begin
      roi_valid <= 1'b1;
      roi_data  <= pixel_queue[0];
    end
    else
      roi_valid <= 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Result stream monitor
  // ---------------------------------------------------------------------------
  bit         res_waiting = 1'b0;
  logic [7:0] res_waiting_data;

  always @(posedge clk_px) begin
    if (bench_started) begin
      if ($isunknown(res_valid))
        `BENCH_ERROR(("res_valid is unknown at cycle %0d", px_cycle))
      if (!rst_px_n && res_valid)
        `BENCH_ERROR(("res_valid is high while rst_px_n is asserted"))
      if (res_waiting && rst_px_n && (res_valid !== 1'b1 || res_data !== res_waiting_data))
        `BENCH_ERROR(("result %0d of %s: valid %b data %h changed before the transfer (was %h)",
                      res_count, job_name, res_valid, res_data, res_waiting_data))
    end

    res_waiting = 1'b0;
    if (bench_started && rst_px_n && res_valid === 1'b1) begin
      if (!job_active || res_count >= job_pixels || roi_count < job_pixels)
        `BENCH_ERROR(("res_valid is high with no result due (job %s, %0d of %0d pixels in, %0d out)",
                      job_active ? job_name : "none", roi_count, job_pixels, res_count))
      else if (res_ready) begin
        if (res_data !== job_expect[res_count])
          `BENCH_ERROR(("%s: result (%0d, %0d) is %h, expected %h, at %0t", job_name,
                        res_count % image_width, res_count / image_width, res_data,
                        job_expect[res_count], $realtime))
        res_count++;
        if (res_count == job_pixels) begin
          last_result_cycle = px_cycle;
          last_result_time  = $realtime;
          -> last_result_event;
        end
      end
      else begin
        res_waiting      = 1'b1;
        res_waiting_data = res_data;
      end
    end

    res_ready <= $urandom_range(99) >= res_stall_percent;
  end

  // ---------------------------------------------------------------------------
  // Pass-through traffic and checker
  // ---------------------------------------------------------------------------
  logic [135:0] pt_sent       [2];
  logic         pt_sent_valid [2];
  int           pt_history    = 0;
  longint       pt_beats      = 0;

  always @(posedge clk_px) begin
    if (pt_history >= 2) begin
      if (pt_out_valid !== pt_sent_valid[1])
        `BENCH_ERROR(("pt_out_valid is %b, expected %b two cycles after the input, at %0t",
                      pt_out_valid, pt_sent_valid[1], $realtime))
      else if (pt_out_valid && {pt_out_tag, pt_out_data} !== pt_sent[1])
        `BENCH_ERROR(("pass-through beat %0d: tag %h data %h, expected %h, at %0t", pt_beats, pt_out_tag,
                      pt_out_data, pt_sent[1], $realtime))
      if (pt_out_valid === 1'b1)
        pt_beats++;
    end

    pt_sent[1]       = pt_sent[0];
    pt_sent_valid[1] = pt_sent_valid[0];
    pt_sent[0]       = {pt_in_tag, pt_in_data};
    pt_sent_valid[0] = pt_in_valid;
    if (pt_history < 2)
      pt_history++;

    pt_in_valid <= $urandom_range(99) < pt_valid_percent;
    pt_in_tag   <= 8'($urandom);
    pt_in_data  <= {$urandom, $urandom, $urandom, $urandom};
  end

  // ---------------------------------------------------------------------------
  // Register port and interrupt monitor
  // ---------------------------------------------------------------------------
  logic cfg_req_before = 1'b0;
  logic cfg_ack_before = 1'b0;

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_since_reset = 0;
      if (bench_started && cfg_ack !== 1'b0)
        `BENCH_ERROR(("cfg_ack is %b while rst_cfg_n is asserted", cfg_ack))
      if (bench_started && irq_done !== 1'b0)
        `BENCH_ERROR(("irq_done is %b while rst_cfg_n is asserted", irq_done))
    end
    else begin
      cfg_since_reset++;
      if (bench_started && cfg_since_reset > 3 && ($isunknown(cfg_ack) || $isunknown(irq_done)))
        `BENCH_ERROR(("cfg_ack %b or irq_done %b is unknown", cfg_ack, irq_done))
      if (cfg_ack === 1'b1 && !(cfg_req_before && cfg_ack_before !== 1'b1))
        `BENCH_ERROR(("cfg_ack without an accepted request at %0t", $realtime))
    end

    if (irq_enable_shadow)
      irq_enable_quiet = 0;
    else
      irq_enable_quiet++;
    if (irq_done === 1'b1 && irq_enable_quiet > 1)
      `BENCH_ERROR(("irq_done is high with IRQ_ENABLE clear, at %0t", $realtime))
    if (irq_done === 1'b1 && job_active && res_count < job_pixels)
      `BENCH_ERROR(("irq_done is high before the last result of %s (%0d of %0d)", job_name, res_count,
                    job_pixels))

    cfg_req_before = cfg_req;
    cfg_ack_before = cfg_ack;
  end

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------
  // The acknowledge must follow acceptance by one cycle, except around a
  // clk_cfg reset, where the access waits for the synchronizer to release.
  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited = 1;
    int resets = cfg_reset_count;
    bit exact;

    @(posedge clk_cfg);
    exact     = rst_cfg_n && cfg_since_reset >= 3;
    cfg_req   <= 1'b1;
    cfg_we    <= write;
    cfg_addr  <= address;
    cfg_wdata <= wdata;
    -> cfg_request_event;

    @(posedge clk_cfg);
    while (cfg_ack !== 1'b1 && waited < 64) begin
      @(posedge clk_cfg);
      waited++;
    end
    rdata = cfg_rdata;
    cfg_req <= 1'b0;
    cfg_we  <= 1'b0;

    if (cfg_ack !== 1'b1)
      `BENCH_ERROR(("no acknowledge for %s of address %h", write ? "write" : "read", address))
    else if (exact && resets == cfg_reset_count && waited != 2)
      `BENCH_ERROR(("acknowledge for address %h came %0d cycles after the request", address, waited))
    if (write && rdata !== 32'h0)
      `BENCH_ERROR(("cfg_rdata is %h in the acknowledge of a write", rdata))
    if (write && address[7:2] == ADDR_IRQ_ENABLE[7:2] && resets == cfg_reset_count)
      irq_enable_shadow = wdata[0];
  endtask

  // Register accesses and job steps are served by one process each. Each task
  // call is inlined when the bench is verilated, and this keeps one copy.
  bit          cfg_busy = 1'b0;
  event        cfg_go;
  bit          cfg_op_write;
  logic [7:0]  cfg_op_address;
  logic [31:0] cfg_op_wdata;
  logic [31:0] cfg_op_rdata;
  bit          cfg_op_check;
  logic [31:0] cfg_op_expected;
  string       cfg_op_what;

  always begin
    @(cfg_go);
    cfg_access(cfg_op_write, cfg_op_address, cfg_op_wdata, cfg_op_rdata);
    if (cfg_op_check && cfg_op_rdata !== cfg_op_expected)
      `BENCH_ERROR(("%s: address %h reads %h, expected %h", cfg_op_what, cfg_op_address, cfg_op_rdata,
                    cfg_op_expected))
    cfg_busy = 1'b0;
  end

  task automatic cfg_call(input bit write, input logic [7:0] address, input logic [31:0] wdata, input bit check,
                          input logic [31:0] expected, input string what);
    if (cfg_busy)
      wait (!cfg_busy);
    cfg_op_write    = write;
    cfg_op_address  = address;
    cfg_op_wdata    = wdata;
    cfg_op_check    = check;
    cfg_op_expected = expected;
    cfg_op_what     = what;
    cfg_busy        = 1'b1;
    -> cfg_go;
    wait (!cfg_busy);
  endtask

  task automatic cfg_write(input logic [7:0] address, input logic [31:0] wdata);
    cfg_call(1'b1, address, wdata, 1'b0, '0, "");
  endtask

  task automatic cfg_read(input logic [7:0] address, output logic [31:0] rdata);
    cfg_call(1'b0, address, '0, 1'b0, '0, "");
    rdata = cfg_op_rdata;
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    cfg_call(1'b0, address, '0, 1'b1, expected, what);
  endtask

  function automatic logic [31:0] size_word(int width, int height);
    return {18'b0, 6'(height - 1), 2'b0, 6'(width - 1)};
  endfunction

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  task automatic abort_job();
    job_active = 1'b0;
    pixel_queue.delete();
  endtask

  task automatic pulse_px_reset(input real length);
    rst_px_n = 1'b0;
    abort_job();
    #(length);
    rst_px_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(input real length);
    rst_cfg_n = 1'b0;
    cfg_reset_count++;
    irq_enable_shadow = 1'b0;
    #(length);
    rst_cfg_n = 1'b1;
  endtask

  // Outputs are judged from the third clk_cfg edge in reset, once both
  // reset synchronizers have acted on any start state.
  task automatic power_up(input real px_length, input real cfg_length);
    #(1.0);
    rst_px_n  = 1'b0;
    rst_cfg_n = 1'b0;
    fork
      #(px_length) rst_px_n = 1'b1;
      #(cfg_length) rst_cfg_n = 1'b1;
      begin
        repeat (3) @(posedge clk_cfg);
        bench_started = 1'b1;
      end
    join
    repeat (4) @(posedge clk_cfg);
  endtask

  // ---------------------------------------------------------------------------
  // Jobs
  // ---------------------------------------------------------------------------
  task automatic queue_pixels();
    for (int i = 0; i < image_width * image_height; i++)
      pixel_queue.push_back(image_data[i]);
  endtask

  task automatic arm_job();
    job_name   = image_name;
    job_pixels = image_width * image_height;
    roi_count  = 0;
    res_count  = 0;
    for (int i = 0; i < job_pixels; i++)
      job_expect[i] = image_expect[i];
    job_active = 1'b1;
  endtask

  // Writes the size, queues the pixels and writes START. BUSY must read 1 and
  // the old DONE 0 from the START write on.
  task automatic start_job_step(input bit pixels_queued);
    cfg_write(ADDR_ROI_SIZE, size_word(image_width, image_height));
    expect_register(ADDR_ROI_SIZE, size_word(image_width, image_height), "ROI_SIZE before START");
    if (!pixels_queued)
      queue_pixels();
    arm_job();
    cfg_write(ADDR_CTRL, 32'h1);
    expect_register(ADDR_STATUS, STATUS_BUSY, {"STATUS after START of ", job_name});
  endtask

  // Waits for every result, then for DONE by polling or by irq_done, and
  // checks the registers of the finished job. A clk_cfg reset during the job
  // clears the busy flag and leaves IRQ_STATUS open, so check_irq = 0 then
  // accepts an idle STATUS while results flow.
  task automatic finish_job_step(input bit use_irq, input bit check_irq);
    longint      limit = px_cycle + 64'(job_pixels) * 40 + 20000;
    logic [31:0] value;
    realtime     waited_since;

    while (res_count < job_pixels && px_cycle < limit) begin
      if (use_irq)
        @(posedge clk_cfg);
      else begin
        cfg_read(ADDR_STATUS, value);
        if (value !== STATUS_BUSY && !(value === STATUS_IDLE && !check_irq) && res_count < job_pixels)
          `BENCH_ERROR(("%s: STATUS reads %h with %0d of %0d results out", job_name, value, res_count,
                        job_pixels))
      end
    end
    if (res_count < job_pixels) begin
      `BENCH_ERROR(("%s: timeout with %0d of %0d pixels taken and %0d results out", job_name, roi_count,
                    job_pixels, res_count))
      return;
    end
    measured_cycles = last_result_cycle - first_pixel_cycle + 1;

    // done
    waited_since = $realtime;
    if (use_irq) begin
      while (irq_done !== 1'b1 && $realtime - waited_since < 20000.0)
        @(posedge clk_cfg);
      if (irq_done !== 1'b1)
        `BENCH_ERROR(("%s: irq_done did not rise after the last result", job_name))
      last_irq_time = $realtime;
    end
    value = STATUS_BUSY;
    while (value !== STATUS_DONE && $realtime - waited_since < 20000.0) begin
      cfg_read(ADDR_STATUS, value);
      if (value !== STATUS_DONE && value !== STATUS_BUSY && !(value === STATUS_IDLE && !check_irq))
        `BENCH_ERROR(("%s: STATUS reads %h after the last result", job_name, value))
    end
    if (value !== STATUS_DONE)
      `BENCH_ERROR(("%s: STATUS reads %h, DONE never came", job_name, value))

    if (roi_count != job_pixels || pixel_queue.size() != 0)
      `BENCH_ERROR(("%s: %0d pixels taken, %0d expected", job_name, roi_count, job_pixels))

    // snapshot
    cfg_read(ADDR_CYCLES, read_cycles);
    if (read_cycles !== 32'(measured_cycles))
      `BENCH_ERROR(("%s: CYCLES reads %0d, the bench counted %0d", job_name, read_cycles, measured_cycles))
    cfg_read(ADDR_MAX_WAIT, read_max_wait);
    if ($isunknown(read_max_wait) || read_max_wait[31:16] !== 16'h0)
      `BENCH_ERROR(("%s: MAX_WAIT reads %h", job_name, read_max_wait))
    if (job_pixels == 1 && read_max_wait !== 32'h0)
      `BENCH_ERROR(("%s: MAX_WAIT reads %0d for a single pixel", job_name, read_max_wait))
    if (!$isunknown(read_max_wait) && int'(read_max_wait) > longest_wait)
      longest_wait = int'(read_max_wait);
    expect_register(ADDR_CYCLES, read_cycles, "CYCLES read again");

    // interrupt
    if (check_irq) begin
      expect_register(ADDR_IRQ_STATUS, 32'h1, {"IRQ_STATUS after ", job_name});
      if (irq_done !== (use_irq ? 1'b1 : 1'b0))
        `BENCH_ERROR(("%s: irq_done is %b with IRQ_ENABLE %b", job_name, irq_done, use_irq))
    end
    cfg_write(ADDR_IRQ_STATUS, 32'h1);
    expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after W1C");
    if (irq_done !== 1'b0)
      `BENCH_ERROR(("%s: irq_done is still high after IRQ_STATUS was cleared", job_name))
    expect_register(ADDR_STATUS, STATUS_DONE, "STATUS after IRQ_STATUS clear");
    job_active = 1'b0;
  endtask

  typedef enum int {
    STEP_LOAD_CASE,
    STEP_READ_CASE,
    STEP_RANDOM_CASE,
    STEP_QUEUE,
    STEP_ARM,
    STEP_START,
    STEP_FINISH,
    STEP_RUN
  } step_t;

  bit    step_busy = 1'b0;
  event  step_go;
  step_t step_kind;
  string step_name;
  int    step_width;
  int    step_height;
  bit    step_flag;
  bit    step_check;
  bit    step_found;

  always begin
    @(step_go);
    case (step_kind)
      STEP_LOAD_CASE:   load_case(step_name);
      STEP_READ_CASE:   step_found = read_case(step_name);
      STEP_RANDOM_CASE: begin
        make_random(step_name, step_width, step_height);
        compute_reference();
      end
      STEP_QUEUE:       queue_pixels();
      STEP_ARM:         arm_job();
      STEP_START:       start_job_step(step_flag);
      STEP_FINISH:      finish_job_step(step_flag, step_check);
      default: begin
        cfg_write(ADDR_IRQ_ENABLE, {31'b0, step_flag});
        start_job_step(1'b0);
        finish_job_step(step_flag, 1'b1);
        $display("%s: %0d x %0d, %0d cycles, MAX_WAIT %0d", job_name, image_width, image_height,
                 measured_cycles, read_max_wait);
      end
    endcase
    step_busy = 1'b0;
  end

  task automatic step(input step_t kind, input string name = "", input int width = 0, input int height = 0,
                      input bit flag = 1'b0, input bit check = 1'b1);
    step_kind   = kind;
    step_name   = name;
    step_width  = width;
    step_height = height;
    step_flag   = flag;
    step_check  = check;
    step_busy   = 1'b1;
    -> step_go;
    wait (!step_busy);
  endtask

  task automatic start_job(input bit pixels_queued = 1'b0);
    step(STEP_START, "", 0, 0, pixels_queued);
  endtask

  task automatic finish_job(input bit use_irq, input bit check_irq = 1'b1);
    step(STEP_FINISH, "", 0, 0, use_irq, check_irq);
  endtask

  task automatic run_job(input bit use_irq);
    step(STEP_RUN, "", 0, 0, use_irq);
  endtask

  task automatic run_case(input string name, input bit use_irq = 1'b1);
    step(STEP_LOAD_CASE, name);
    step(STEP_RUN, "", 0, 0, use_irq);
  endtask

  task automatic random_case(input string name, input int width, input int height);
    step(STEP_RANDOM_CASE, name, width, height);
  endtask

  // Checks that no job starts by itself: no pixel may be taken while the
  // queued pixels wait, and STATUS keeps its value.
  task automatic expect_no_job(input real window, input logic [31:0] status, input string what);
    if (pixel_queue.size() == 0)
      step(STEP_QUEUE);
    #(window);
    expect_register(ADDR_STATUS, status, what);
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------
  task automatic test_workload();
    logic [31:0] id;
    int          bound;

    pt_valid_percent = 50;
    cfg_read(ADDR_ID, id);
    bound = id[7:0] >= 6 ? 36000 : 42000;
    run_case("workload");
    $display("FIGURE cycles %0d", measured_cycles);
    if (measured_cycles > bound)
      `BENCH_ERROR(("workload took %0d cycles with %0d threads, over the bound of %0d", measured_cycles,
                    id[7:0], bound))
  endtask

  // Under fixed priority the image must starve a thread past the bound that
  // revision B guarantees, or it cannot tell the two revisions apart.
  task automatic test_contention();
    run_case("contention");
    $display("FIGURE contention_max_wait %0d", read_max_wait[15:0]);
    if (read_max_wait <= WAIT_BOUND)
      `BENCH_ERROR(("contention: MAX_WAIT is %0d, not above %0d, so no thread starves under fixed priority",
                    read_max_wait, WAIT_BOUND))
  endtask

  task automatic test_flat();
    run_case("flat");
    $display("FIGURE cycles %0d", measured_cycles);
  endtask

  task automatic expect_max_wait(input int expected);
    if (read_max_wait !== 32'(expected))
      `BENCH_ERROR(("%s: MAX_WAIT reads %0d, expected %0d", job_name, read_max_wait, expected))
  endtask

  task automatic test_directed();
    // one write a bank per retirement and no find, so at most 1
    run_case("plateau_row");
    expect_max_wait(0);
    run_case("plateau_col", 1'b0);
    run_case("scatter_runs");
    run_case("resolve_chain", 1'b0);
    run_case("chain");
    run_case("saddle", 1'b0);
    run_case("four_roots");

    // counterexamples of the protocol models
    run_case("protocol_evict_a");
    run_case("protocol_evict_b", 1'b0);
    run_case("protocol_evict_c");
    run_case("protocol_lost_a", 1'b0);
    run_case("protocol_lost_b");

    // Images whose waits are fixed by their data. Revision B must read the
    // same values, because its guard changes a grant only for a thread that
    // would otherwise lose a fifth consecutive cycle. The block images link
    // nothing, so a sequencer read waits at most one cycle. Whether it meets
    // a write at all, and how long a find waits, follow the schedule.
    run_case("block_a");
    expect_max_wait(1);
    run_case("block_b", 1'b0);
    expect_max_wait(1);
    run_case("block_c");
    expect_max_wait(1);
    run_case("column_seed", 1'b0);
    expect_max_wait(1);
    // two link writes to bank 0 in a row at each pixel of 150
    run_case("bank_pairs");
    expect_max_wait(2);

    // A find loses exactly four cycles at one bank, the last three to
    // sequencer reads. A thread that takes priority after three lost cycles
    // gives 3.
    run_case("held_find", 1'b0);
    expect_max_wait(4);
  endtask

  task automatic test_random();
    string committed [8] = '{"rand_1x1_11", "rand_1x64_12", "rand_64x1_13", "rand_5x7_14", "rand_13x29_15",
                            "rand_33x17_16", "rand_24x40_17", "rand_64x64_18"};

    // committed random cases, where present
    foreach (committed[i]) begin
      step(STEP_READ_CASE, committed[i]);
      if (step_found)
        run_job(i % 2 == 0);
    end

    // small_a then small_b, then mixed sizes, with no reset between
    run_case("small_a");
    run_case("small_b", 1'b0);
    for (int job = 0; job < 8; job++) begin
      int width  = job == 0 ? 1 : job == 1 ? 64 : random_range(1, 64);
      int height = job == 0 ? 1 : job == 1 ? 2 : random_range(1, 40);
      random_case($sformatf("random_%0d", job), width, height);
      run_job(job % 2 == 1);
    end
  endtask

  task automatic test_stalls();
    roi_gap_percent   = 30;
    res_stall_percent = 40;
    for (int job = 0; job < 4; job++) begin
      random_case($sformatf("stall_%0d", job), random_range(1, 64), random_range(1, 32));
      run_job(job % 2 == 0);
    end
    roi_gap_percent   = 85;
    res_stall_percent = 85;
    random_case("stall_heavy", 24, 24);
    run_job(1'b1);
    roi_gap_percent   = 0;
    res_stall_percent = 95;
    random_case("stall_output", 40, 8);
    run_job(1'b0);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] cycles_before;

    // identity and idle state
    cfg_read(ADDR_ID, value);
    if (value[31:16] !== 16'h4D52 || value[7:0] < 4 || value[7:0] > 8 || value[15:8] < 1 || value[15:8] > 8)
      `BENCH_ERROR(("ID reads %h", value))
    expect_register(ADDR_STATUS, STATUS_IDLE, "STATUS after reset");
    expect_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
    expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
    expect_register(ADDR_CTRL, 32'h0, "CTRL");
    expect_register(ADDR_ID + 8'h3, value, "ID at byte offset 3");
    expect_register(ADDR_REVISION, EXPECTED_REVISION, "REVISION");
    expect_register(ADDR_REVISION + 8'h3, EXPECTED_REVISION, "REVISION at byte offset 3");
    expect_register(ADDR_CYCLES, 32'h0, "CYCLES after reset");
    expect_register(ADDR_MAX_WAIT, 32'h0, "MAX_WAIT after reset");

    // ROI_SIZE fields
    cfg_write(ADDR_ROI_SIZE, 32'hFFFF_FFFF);
    expect_register(ADDR_ROI_SIZE, 32'h0000_3F3F, "ROI_SIZE all ones");
    cfg_write(ADDR_ROI_SIZE, 32'h5A5A_C0C0);
    expect_register(ADDR_ROI_SIZE, 32'h0, "ROI_SIZE unused bits");
    cfg_write(ADDR_ROI_SIZE + 8'h2, 32'h0000_2A15);
    expect_register(ADDR_ROI_SIZE + 8'h1, 32'h0000_2A15, "ROI_SIZE at byte offsets");

    // IRQ_ENABLE and IRQ_STATUS
    cfg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE all ones");
    cfg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFE);
    expect_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE bit 0 clear");
    cfg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS W1C when clear");

    // read-only registers ignore writes
    cfg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    cfg_write(ADDR_ID, 32'h0);
    cfg_write(ADDR_REVISION, ~EXPECTED_REVISION);
    cfg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    expect_register(ADDR_STATUS, STATUS_IDLE, "STATUS after writes to read-only registers");
    expect_register(ADDR_ID, value, "ID after a write");
    expect_register(ADDR_REVISION, EXPECTED_REVISION, "REVISION after a write");

    // reserved addresses
    for (int address = 8'h24; address <= last_address; address += 4) begin
      cfg_write(8'(address), 32'hFFFF_FFFF);
      expect_register(8'(address) | 8'(address % 3), 32'h0, "reserved address");
    end
    expect_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reserved writes");
    expect_register(ADDR_STATUS, STATUS_IDLE, "STATUS after reserved writes");

    // a job with the interrupt off, then enable and disable it
    random_case("registers_a", 20, 12);
    cfg_write(ADDR_IRQ_ENABLE, 32'h0);
    start_job();

    // size and START while busy are ignored
    repeat (4) @(posedge clk_cfg);
    cfg_write(ADDR_ROI_SIZE, size_word(3, 3));
    expect_register(ADDR_ROI_SIZE, size_word(20, 12), "ROI_SIZE written while BUSY");
    cfg_write(ADDR_CTRL, 32'h1);
    expect_register(ADDR_STATUS, STATUS_BUSY, "STATUS after START while BUSY");
    expect_register(ADDR_CYCLES, 32'h0, "CYCLES while BUSY");
    expect_register(ADDR_MAX_WAIT, 32'h0, "MAX_WAIT while BUSY");
    while (res_count < job_pixels / 2 && job_active)
      @(posedge clk_cfg);
    cfg_write(ADDR_CTRL, 32'h1);
    cfg_write(ADDR_ROI_SIZE, size_word(64, 64));

    wait (res_count == job_pixels || !job_active);
    status = STATUS_BUSY;
    for (int poll = 0; poll < 200 && status !== STATUS_DONE; poll++)
      cfg_read(ADDR_STATUS, status);
    if (status !== STATUS_DONE)
      `BENCH_ERROR(("STATUS reads %h after the job", status))
    expect_register(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS with the interrupt off");
    if (irq_done !== 1'b0)
      `BENCH_ERROR(("irq_done is high with IRQ_ENABLE clear"))
    cfg_write(ADDR_IRQ_ENABLE, 32'h1);
    repeat (2) @(posedge clk_cfg);
    if (irq_done !== 1'b1)
      `BENCH_ERROR(("irq_done did not rise when IRQ_ENABLE was set with IRQ_STATUS pending"))
    cfg_write(ADDR_IRQ_ENABLE, 32'h0);
    repeat (2) @(posedge clk_cfg);
    if (irq_done !== 1'b0)
      `BENCH_ERROR(("irq_done did not fall when IRQ_ENABLE was cleared"))
    cfg_write(ADDR_IRQ_ENABLE, 32'h1);
    cfg_write(ADDR_IRQ_STATUS, 32'h0);
    expect_register(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after writing 0");
    finish_job(1'b1);
    expect_register(ADDR_ROI_SIZE, size_word(20, 12), "ROI_SIZE after the job");

    // no second job from the START written while busy
    expect_no_job(3000.0, STATUS_DONE, "STATUS after START written while BUSY");
    abort_job();

    // old DONE is masked from the next START on, CYCLES holds until then
    cycles_before = read_cycles;
    expect_register(ADDR_CYCLES, cycles_before, "CYCLES while DONE");
    random_case("registers_b", 5, 9);
    cfg_write(ADDR_IRQ_ENABLE, 32'h1);
    start_job();
    finish_job(1'b1);

    // back-to-back accesses with cfg_req held high
    @(posedge clk_cfg);
    cfg_req  <= 1'b1;
    cfg_we   <= 1'b0;
    cfg_addr <= ADDR_ID;
    do @(posedge clk_cfg); while (cfg_ack !== 1'b1);
    if (cfg_rdata !== value)
      `BENCH_ERROR(("ID reads %h in the first of two back-to-back reads", cfg_rdata))
    cfg_addr <= ADDR_ROI_SIZE;
    repeat (2) @(posedge clk_cfg);
    if (cfg_ack !== 1'b1 || cfg_rdata !== size_word(5, 9))
      `BENCH_ERROR(("second back-to-back read: ack %b data %h", cfg_ack, cfg_rdata))
    cfg_req <= 1'b0;
    @(posedge clk_cfg);
  endtask

  task automatic test_passthru();
    pt_valid_percent = 100;
    for (int phase = 0; phase < 4; phase++) begin
      random_case($sformatf("passthru_%0d", phase), 24, 24);
      cfg_write(ADDR_IRQ_ENABLE, 32'h1);
      start_job();
      case (phase)
        0: wait (roi_count >= job_pixels / 3);
        1: wait (roi_count == job_pixels);
        2: wait (res_count >= job_pixels / 2);
        default: ;
      endcase
      if (phase < 3) begin
        #(px_period * 50 * phase + 2.3);
        pulse_px_reset(px_reset_min + 7.0 * phase);
        #(px_period * 3 + 0.5);
        pulse_px_reset(px_reset_min);
        pt_valid_percent = 60 + 20 * phase;
        #(3000.0);
      end
      else
        finish_job(1'b1);
    end
    $display("pass-through: %0d beats checked", pt_beats);
  endtask

  // A clk_px reset aborts the job at each phase, and the next job is right.
  task automatic test_reset_px();
    logic [31:0] value;
    realtime     accept_time;

    // aborts in load, in the middle and in output, then the next job
    for (int phase = 0; phase < 3; phase++) begin
      random_case($sformatf("abort_%0d", phase), 40, 40);
      cfg_write(ADDR_IRQ_ENABLE, 32'h1);
      start_job();
      case (phase)
        0: wait (roi_count >= job_pixels / 2);
        1: wait (roi_count == job_pixels);
        default: wait (res_count >= job_pixels / 3);
      endcase
      #(px_period * 40 + 3.1);
      pulse_px_reset(px_reset_min);

      // the first cycle after the reset
      random_case($sformatf("after_abort_%0d", phase), 17, 23);
      step(STEP_QUEUE);
      expect_register(ADDR_STATUS, STATUS_IDLE, "STATUS right after rst_px_n");
      expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after an aborted job");
      #(4000.0);
      cfg_write(ADDR_IRQ_ENABLE, 32'h1);
      start_job(1'b1);
      finish_job(1'b1);
    end

    // rst_px_n in each cycle of the start handshake
    random_case("start_handshake", 8, 8);
    for (int offset = -20; offset <= handshake_span; offset += 5) begin
      step(STEP_QUEUE);
      step(STEP_ARM);
      fork
        cfg_write(ADDR_CTRL, 32'h1);
        begin
          @(cfg_request_event);
          #(cfg_period + offset + 0.4);
          pulse_px_reset(px_reset_min);
        end
      join
      expect_no_job(4000.0, STATUS_IDLE, $sformatf("STATUS after rst_px_n at %0d ns into the start handshake", offset));
      abort_job();
    end
    cfg_write(ADDR_IRQ_ENABLE, 32'h1);
    start_job();
    finish_job(1'b1);

    // START written while clk_px is in reset
    fork
      pulse_px_reset(px_reset_min + 4 * cfg_period);
      begin
        #(px_reset_min - cfg_period);
        cfg_write(ADDR_CTRL, 32'h1);
        expect_register(ADDR_STATUS, STATUS_IDLE, "STATUS after START during rst_px_n");
      end
    join
    expect_no_job(5000.0, STATUS_IDLE, "STATUS after START during rst_px_n");
    abort_job();

    // rst_px_n in each cycle of the done handshake
    random_case("done_handshake", 8, 8);
    cfg_write(ADDR_IRQ_ENABLE, 32'h1);
    start_job();
    finish_job(1'b1);
    for (int offset = 0; offset <= handshake_span + 40; offset += 5) begin
      start_job();
      @(last_result_event);
      #(offset + 0.6);
      pulse_px_reset(px_reset_min);
      expect_register(ADDR_STATUS, STATUS_IDLE, $sformatf("STATUS after rst_px_n %0d ns after the last result",
                                                          offset));
      cfg_write(ADDR_IRQ_STATUS, 32'h1);
      #(3000.0);
    end
    start_job();
    finish_job(1'b1);

    // roi_ready after the release, with START accepted during the clear
    random_case("release", 6, 5);
    for (int round = 0; round < 2; round++) begin
      int edges = 0;

      @(posedge clk_px);
      #(3.3 + 2.1 * round);
      pulse_px_reset(px_reset_min + cfg_period * round);
      fork
        while (roi_ready !== 1'b1) begin
          @(posedge clk_px);
          #(0.1);
          edges++;
        end
        begin
          repeat (8) @(posedge clk_cfg);
          cfg_write(ADDR_IRQ_ENABLE, 32'h1);
          start_job();
        end
      join
      $display("roi_ready rose at clk_px edge %0d after rst_px_n", edges);
      if (edges != READY_AFTER_RESET)
        `BENCH_ERROR(("roi_ready rose at clk_px edge %0d after rst_px_n, expected %0d", edges, READY_AFTER_RESET))
      finish_job(1'b1);
    end
  endtask

  // A clk_cfg reset leaves the job running, clears the control registers
  // and raises no interrupt.
  task automatic test_reset_cfg();
    logic [31:0] value;
    realtime     done_delay;

    // mid-job, with an access waiting through the reset
    for (int phase = 0; phase < 2; phase++) begin
      random_case($sformatf("cfg_reset_%0d", phase), 32, 32);
      cfg_write(ADDR_IRQ_ENABLE, 32'h1);
      start_job();
      if (phase == 0)
        wait (roi_count >= job_pixels / 2);
      else
        wait (roi_count == job_pixels);
      #(px_period * 30 + 1.7);
      fork
        pulse_cfg_reset(cfg_reset_min);
        begin
          #(cfg_period);
          cfg_read(ADDR_IRQ_ENABLE, value);
          if (value !== 32'h0)
            `BENCH_ERROR(("IRQ_ENABLE reads %h after rst_cfg_n", value))
        end
      join
      // an access in the first cycle after the reset
      cfg_read(ADDR_IRQ_ENABLE, value);
      if (value !== 32'h0)
        `BENCH_ERROR(("IRQ_ENABLE reads %h right after rst_cfg_n", value))
      expect_register(ADDR_ROI_SIZE, size_word(32, 32), "ROI_SIZE after rst_cfg_n");
      finish_job(1'b0, 1'b0);
      if (irq_done !== 1'b0)
        `BENCH_ERROR(("irq_done after a job that ran through rst_cfg_n"))
    end

    // an access requested throughout the reset is acknowledged at a fixed edge
    for (int round = 0; round < 2; round++) begin
      int edges = 0;

      @(posedge clk_cfg);
      #(4.1 + 6.3 * round);
      fork
        pulse_cfg_reset(cfg_reset_min + cfg_period * round);
        begin
          #(cfg_period / 2.0);
          cfg_req  = 1'b1;
          cfg_we   = 1'b0;
          cfg_addr = ADDR_ID;
        end
      join
      while (cfg_ack !== 1'b1 && edges < 16) begin
        @(posedge clk_cfg);
        #(0.1);
        edges++;
      end
      cfg_req = 1'b0;
      $display("cfg_ack rose at clk_cfg edge %0d after rst_cfg_n", edges);
      if (edges != ACK_AFTER_RESET || cfg_rdata[31:16] !== 16'h4D52)
        `BENCH_ERROR(("first access after rst_cfg_n: cfg_ack rose at clk_cfg edge %0d, expected %0d, data %h",
                      edges, ACK_AFTER_RESET, cfg_rdata))
      @(posedge clk_cfg);
    end

    // test_mode bypasses the synchronizer, so the access is taken at the
    // first edge after the release
    begin
      int          edges = 0;
      logic [31:0] data;

      @(posedge clk_cfg);
      #(5.2);
      test_mode = 1'b1;
      fork
        pulse_cfg_reset(cfg_reset_min);
        begin
          #(cfg_period / 2.0);
          cfg_req  = 1'b1;
          cfg_we   = 1'b0;
          cfg_addr = ADDR_ID;
        end
      join
      while (cfg_ack !== 1'b1 && edges < 16) begin
        @(posedge clk_cfg);
        #(0.1);
        edges++;
      end
      data    = cfg_rdata;
      cfg_req = 1'b0;
      @(posedge clk_cfg);
      #(5.2);
      test_mode = 1'b0;
      if (edges != 1 || data[31:16] !== 16'h4D52)
        `BENCH_ERROR(("first access after rst_cfg_n with test_mode: cfg_ack rose at clk_cfg edge %0d, data %h",
                      edges, data))
    end

    // rst_cfg_n in each cycle of the start handshake
    random_case("cfg_start", 8, 8);
    for (int offset = -20; offset <= handshake_span; offset += 5) begin
      step(STEP_QUEUE);
      cfg_write(ADDR_ROI_SIZE, size_word(8, 8));
      step(STEP_ARM);
      fork
        cfg_write(ADDR_CTRL, 32'h1);
        begin
          @(cfg_request_event);
          #(cfg_period + offset + 0.4);
          pulse_cfg_reset(cfg_reset_min);
        end
      join
      expect_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after rst_cfg_n");
      #(3000.0);
      // DONE of the job before may survive the reset, an interrupt may not
      if (roi_count == 0) begin
        abort_job();
        cfg_read(ADDR_STATUS, value);
        if (value !== STATUS_IDLE && value !== STATUS_DONE)
          `BENCH_ERROR(("STATUS reads %h after rst_cfg_n %0d ns into the start handshake", value, offset))
        expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after rst_cfg_n with no job");
      end
      else
        finish_job(1'b0, 1'b0);
    end

    // rst_cfg_n in each cycle of the done handshake, measured first
    random_case("cfg_done", 8, 8);
    cfg_write(ADDR_IRQ_ENABLE, 32'h1);
    start_job();
    finish_job(1'b1);
    done_delay = last_irq_time - last_result_time;
    $display("done handshake: irq_done %0.1f ns after the last result", done_delay);
    for (real offset = 0.0; offset <= done_delay + 2 * cfg_period; offset += 5.0) begin
      cfg_write(ADDR_IRQ_ENABLE, 32'h1);
      start_job();
      fork
        begin
          @(last_result_event);
          #(offset + 0.3);
          pulse_cfg_reset(cfg_reset_min);
        end
        begin
          wait (res_count == job_pixels);
          // the first cycle after the reset
          wait (rst_cfg_n == 1'b0);
          wait (rst_cfg_n == 1'b1);
          cfg_read(ADDR_IRQ_ENABLE, value);
          if (value !== 32'h0)
            `BENCH_ERROR(("IRQ_ENABLE reads %h after rst_cfg_n in the done handshake", value))
        end
      join
      #(2000.0);
      if (irq_done !== 1'b0)
        `BENCH_ERROR(("irq_done after rst_cfg_n %0.1f ns into the done handshake", offset))
      cfg_read(ADDR_STATUS, value);
      if (value[0] !== 1'b0)
        `BENCH_ERROR(("STATUS reads %h after rst_cfg_n in the done handshake", value))
      cfg_write(ADDR_IRQ_STATUS, 32'h1);
      job_active = 1'b0;
    end
    cfg_write(ADDR_IRQ_ENABLE, 32'h1);
    start_job();
    finish_job(1'b1);
  endtask

  // Both resets at their shortest, together and apart, each time followed
  // by a checked job.
  task automatic test_reset_both();
    real px_start [4]  = '{0.0, 0.0, 300.0, 40.0};
    real cfg_start [4] = '{0.0, 400.0, 0.0, 90.0};

    for (int round = 0; round < 4; round++) begin
      random_case($sformatf("both_%0d", round), random_range(4, 24), random_range(4, 24));
      cfg_write(ADDR_IRQ_ENABLE, 32'h1);
      start_job();
      wait (roi_count >= job_pixels / 2);
      #(0.9 + round);
      fork
        begin
          #(px_start[round]);
          pulse_px_reset(px_reset_min);
        end
        begin
          #(cfg_start[round]);
          pulse_cfg_reset(cfg_reset_min);
        end
      join
      expect_register(ADDR_STATUS, STATUS_IDLE, "STATUS after both resets");
      expect_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after both resets");
      #(3000.0);
      run_job(round % 2 == 0);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence and watchdog
  // ---------------------------------------------------------------------------
  real watchdog_ns = 5.0e6;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    image_random = 32'h9E37_79B9 ^ 32'(seed * 7919);
    void'($urandom(seed));
    $display("test %s, seed %0d, clk_px %0.2f ns", test_name, seed, px_period);

    if (test_name == "reset_both")
      power_up(px_reset_min, cfg_reset_min);
    else
      power_up(px_reset_min + 31.1, cfg_reset_min + 12.9);

    case (test_name)
      "workload":   test_workload();
      "contention": test_contention();
      "flat":       test_flat();
      "directed":   test_directed();
      "random":     test_random();
      "stalls":     test_stalls();
      "registers":  test_registers();
      "passthru":   test_passthru();
      "reset_px":   test_reset_px();
      "reset_cfg":  test_reset_cfg();
      "reset_both": test_reset_both();
      default:      `BENCH_ERROR(("unknown test %s", test_name))
    endcase

    repeat (20) @(posedge clk_px);
    $display("longest wait %0d", longest_wait);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(watchdog_ns);
    `BENCH_ERROR(("watchdog expired in test %s", test_name))
    $display("BENCH FAIL");
    $finish;
  end

endmodule
