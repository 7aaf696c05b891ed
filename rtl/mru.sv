// ============================================================================
// mru.sv : morphological reconstruction unit top level
// ============================================================================

module mru #(
  parameter int NUM_THREADS = 4,
  parameter int WINDOW      = 4
) (
  input  logic         clk_px,
  input  logic         clk_cfg,
  input  logic         rst_px_n,
  input  logic         rst_cfg_n,

  // ROI stream
  input  logic         roi_valid,
  input  logic [15:0]  roi_data,
  output logic         roi_ready,

  // Result stream
  output logic         res_valid,
  output logic [7:0]   res_data,
  input  logic         res_ready,

  // Register port
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  output logic         irq_done,

  // Pass-through
  input  logic [127:0] pt_in_data,
  input  logic [7:0]   pt_in_tag,
  input  logic         pt_in_valid,
  output logic [127:0] pt_out_data,
  output logic [7:0]   pt_out_tag,
  output logic         pt_out_valid,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ---- Resets --------------------------------------------------------------

  logic rst_px_sync_n;
  logic rst_cfg_sync_n;

  mru_reset_sync u_reset_px (
    .clk       (clk_px),
    .rst_in_n  (rst_px_n),
    .test_mode (test_mode),
    .rst_out_n (rst_px_sync_n)
  );

  mru_reset_sync u_reset_cfg (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (rst_cfg_sync_n)
  );

  // ---- Register file (clk_cfg) ---------------------------------------------

  logic        start_req;
  logic [5:0]  cfg_width_m1;
  logic [5:0]  cfg_height_m1;
  logic        px_alive;
  logic        px_busy;
  logic        px_done;
  logic [31:0] snapshot_cycles;
  logic [15:0] snapshot_max_wait;

  mru_regs #(
    .NUM_THREADS (NUM_THREADS),
    .WINDOW      (WINDOW)
  ) u_regs (
    .clk               (clk_cfg),
    .rst_n             (rst_cfg_sync_n),
    .cfg_req           (cfg_req),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .irq_done          (irq_done),
    .start_req         (start_req),
    .roi_width_m1      (cfg_width_m1),
    .roi_height_m1     (cfg_height_m1),
    .px_alive          (px_alive),
    .px_busy           (px_busy),
    .px_done           (px_done),
    .snapshot_cycles   (snapshot_cycles),
    .snapshot_max_wait (snapshot_max_wait)
  );

  // ---- Phase control (clk_px) ----------------------------------------------

  logic [5:0]  roi_width_m1;
  logic [5:0]  roi_height_m1;
  logic        load_start;
  logic        load_first_pixel;
  logic        load_done;
  logic        prefix_start;
  logic        prefix_done;
  logic        scatter_start;
  logic        scatter_done;
  logic        clear_start;
  logic        clear_busy;
  logic        uf_start;
  logic        uf_busy;
  logic        uf_done;
  logic        resolve_start;
  logic        resolve_done;
  logic        output_start;
  logic        output_done;
  logic        last_transfer;
  logic [15:0] max_wait;
  logic        loader_clock_enable;
  logic        sorter_clock_enable;
  logic        resolve_clock_enable;
  logic        output_clock_enable;
  logic        engine_clock_enable;

  mru_ctrl u_ctrl (
    .clk                  (clk_px),
    .rst_n                (rst_px_sync_n),
    .start_req            (start_req),
    .cfg_width_m1         (cfg_width_m1),
    .cfg_height_m1        (cfg_height_m1),
    .px_alive             (px_alive),
    .px_busy              (px_busy),
    .px_done              (px_done),
    .snapshot_cycles      (snapshot_cycles),
    .snapshot_max_wait    (snapshot_max_wait),
    .roi_width_m1         (roi_width_m1),
    .roi_height_m1        (roi_height_m1),
    .load_start           (load_start),
    .load_first_pixel     (load_first_pixel),
    .load_done            (load_done),
    .prefix_start         (prefix_start),
    .prefix_done          (prefix_done),
    .scatter_start        (scatter_start),
    .scatter_done         (scatter_done),
    .clear_start          (clear_start),
    .clear_busy           (clear_busy),
    .uf_start             (uf_start),
    .uf_done              (uf_done),
    .resolve_start        (resolve_start),
    .resolve_done         (resolve_done),
    .output_start         (output_start),
    .output_done          (output_done),
    .last_transfer        (last_transfer),
    .max_wait             (max_wait),
    .loader_clock_enable  (loader_clock_enable),
    .sorter_clock_enable  (sorter_clock_enable),
    .resolve_clock_enable (resolve_clock_enable),
    .output_clock_enable  (output_clock_enable),
    .engine_clock_enable  (engine_clock_enable)
  );

  // ---- Phase unit clocks ---------------------------------------------------

  logic clk_loader;
  logic clk_sorter;
  logic clk_resolve;
  logic clk_output;
  logic clk_engine;

  mru_clock_gate u_gate_loader (
    .clk_in      (clk_px),
    .enable      (loader_clock_enable),
    .test_enable (scan_en),
    .clk_out     (clk_loader)
  );

  mru_clock_gate u_gate_sorter (
    .clk_in      (clk_px),
    .enable      (sorter_clock_enable),
    .test_enable (scan_en),
    .clk_out     (clk_sorter)
  );

  mru_clock_gate u_gate_resolve (
    .clk_in      (clk_px),
    .enable      (resolve_clock_enable),
    .test_enable (scan_en),
    .clk_out     (clk_resolve)
  );

  mru_clock_gate u_gate_output (
    .clk_in      (clk_px),
    .enable      (output_clock_enable),
    .test_enable (scan_en),
    .clk_out     (clk_output)
  );

  mru_clock_gate u_gate_engine (
    .clk_in      (clk_px),
    .enable      (engine_clock_enable),
    .test_enable (scan_en),
    .clk_out     (clk_engine)
  );

  // ---- Shared buses --------------------------------------------------------

  // Every unit drives its request buses to zero while idle, so each shared
  // bus is the OR of its users.

  logic [7:0]        loader_ext_req;
  logic [7:0]        loader_ext_we;
  logic [7:0][8:0]   loader_ext_addr;
  logic [7:0][31:0]  loader_ext_wdata;
  logic [7:0][31:0]  loader_ext_wmask;
  logic [7:0]        sorter_ext_req;
  logic [7:0]        sorter_ext_we;
  logic [7:0][8:0]   sorter_ext_addr;
  logic [7:0][31:0]  sorter_ext_wdata;
  logic [7:0][31:0]  sorter_ext_wmask;
  logic [7:0]        resolve_ext_req;
  logic [7:0]        resolve_ext_we;
  logic [7:0][8:0]   resolve_ext_addr;
  logic [7:0][31:0]  resolve_ext_wdata;
  logic [7:0][31:0]  resolve_ext_wmask;
  logic [7:0]        output_ext_req;
  logic [7:0]        output_ext_we;
  logic [7:0][8:0]   output_ext_addr;
  logic [7:0][31:0]  output_ext_wdata;
  logic [7:0][31:0]  output_ext_wmask;
  logic [7:0]        ext_req;
  logic [7:0]        ext_we;
  logic [7:0][8:0]   ext_addr;
  logic [7:0][31:0]  ext_wdata;
  logic [7:0][31:0]  ext_wmask;
  logic [7:0][31:0]  node_rdata;

  assign ext_req   = loader_ext_req   | sorter_ext_req   | resolve_ext_req   | output_ext_req;
  assign ext_we    = loader_ext_we    | sorter_ext_we    | resolve_ext_we    | output_ext_we;
  assign ext_addr  = loader_ext_addr  | sorter_ext_addr  | resolve_ext_addr  | output_ext_addr;
  assign ext_wdata = loader_ext_wdata | sorter_ext_wdata | resolve_ext_wdata | output_ext_wdata;
  assign ext_wmask = loader_ext_wmask | sorter_ext_wmask | resolve_ext_wmask | output_ext_wmask;

  logic        sorter_sort_req;
  logic        sorter_sort_we;
  logic [9:0]  sorter_sort_addr;
  logic [63:0] sorter_sort_wdata;
  logic [63:0] sorter_sort_wmask;
  logic        uf_sort_req;
  logic [9:0]  uf_sort_addr;
  logic [9:0]  uf_sort_addr_gated;
  logic        resolve_sort_req;
  logic [9:0]  resolve_sort_addr;
  logic        sort_en;
  logic [9:0]  sort_addr;
  logic [63:0] sort_rdata;

  // The engine holds its fetch address while idle, so its address is
  // qualified by its request before the OR.
  assign uf_sort_addr_gated = uf_sort_req ? uf_sort_addr : 10'h000;
  assign sort_en            = sorter_sort_req  | uf_sort_req        | resolve_sort_req;
  assign sort_addr          = sorter_sort_addr | uf_sort_addr_gated | resolve_sort_addr;

  logic        loader_hist_rd_en;
  logic [7:0]  loader_hist_rd_addr;
  logic        loader_hist_wr_en;
  logic [7:0]  loader_hist_wr_addr;
  logic [15:0] loader_hist_wr_data;
  logic        sorter_hist_rd_en;
  logic [7:0]  sorter_hist_rd_addr;
  logic        sorter_hist_wr_en;
  logic [7:0]  sorter_hist_wr_addr;
  logic [15:0] sorter_hist_wr_data;
  logic        hist_rd_en;
  logic [7:0]  hist_rd_addr;
  logic [15:0] hist_rd_data;
  logic        hist_wr_en;
  logic [7:0]  hist_wr_addr;
  logic [15:0] hist_wr_data;

  assign hist_rd_en   = loader_hist_rd_en   | sorter_hist_rd_en;
  assign hist_rd_addr = loader_hist_rd_addr | sorter_hist_rd_addr;
  assign hist_wr_en   = loader_hist_wr_en   | sorter_hist_wr_en;
  assign hist_wr_addr = loader_hist_wr_addr | sorter_hist_wr_addr;
  assign hist_wr_data = loader_hist_wr_data | sorter_hist_wr_data;

  // ---- Loader --------------------------------------------------------------

  mru_loader u_loader (
    .clk           (clk_loader),
    .rst_n         (rst_px_sync_n),
    .start         (load_start),
    .roi_width_m1  (roi_width_m1),
    .roi_height_m1 (roi_height_m1),
    .roi_valid     (roi_valid),
    .roi_data      (roi_data),
    .roi_ready     (roi_ready),
    .first_pixel   (load_first_pixel),
    .done          (load_done),
    .ext_req       (loader_ext_req),
    .ext_we        (loader_ext_we),
    .ext_addr      (loader_ext_addr),
    .ext_wdata     (loader_ext_wdata),
    .ext_wmask     (loader_ext_wmask),
    .hist_rd_en    (loader_hist_rd_en),
    .hist_rd_addr  (loader_hist_rd_addr),
    .hist_rd_data  (hist_rd_data),
    .hist_wr_en    (loader_hist_wr_en),
    .hist_wr_addr  (loader_hist_wr_addr),
    .hist_wr_data  (loader_hist_wr_data)
  );

  // ---- Sorter --------------------------------------------------------------

  mru_sorter u_sorter (
    .clk           (clk_sorter),
    .rst_n         (rst_px_sync_n),
    .prefix_start  (prefix_start),
    .scatter_start (scatter_start),
    .clear_start   (clear_start),
    .roi_width_m1  (roi_width_m1),
    .roi_height_m1 (roi_height_m1),
    .prefix_done   (prefix_done),
    .scatter_done  (scatter_done),
    .clear_busy    (clear_busy),
    .hist_rd_en    (sorter_hist_rd_en),
    .hist_rd_addr  (sorter_hist_rd_addr),
    .hist_rd_data  (hist_rd_data),
    .hist_wr_en    (sorter_hist_wr_en),
    .hist_wr_addr  (sorter_hist_wr_addr),
    .hist_wr_data  (sorter_hist_wr_data),
    .ext_req       (sorter_ext_req),
    .ext_we        (sorter_ext_we),
    .ext_addr      (sorter_ext_addr),
    .ext_wdata     (sorter_ext_wdata),
    .ext_wmask     (sorter_ext_wmask),
    .node_rdata    (node_rdata),
    .sort_req      (sorter_sort_req),
    .sort_we       (sorter_sort_we),
    .sort_addr     (sorter_sort_addr),
    .sort_wdata    (sorter_sort_wdata),
    .sort_wmask    (sorter_sort_wmask)
  );

  // ---- Union-find engine ---------------------------------------------------

  mru_union_find #(
    .NUM_THREADS (NUM_THREADS),
    .WINDOW      (WINDOW)
  ) u_union_find (
    .clk           (clk_px),
    .clk_engine    (clk_engine),
    .rst_n         (rst_px_sync_n),
    .scan_en       (scan_en),
    .roi_width_m1  (roi_width_m1),
    .roi_height_m1 (roi_height_m1),
    .uf_start      (uf_start),
    .uf_busy       (uf_busy),
    .uf_done       (uf_done),
    .sort_req      (uf_sort_req),
    .sort_addr     (uf_sort_addr),
    .sort_rdata    (sort_rdata),
    .ext_req       (ext_req),
    .ext_we        (ext_we),
    .ext_addr      (ext_addr),
    .ext_wdata     (ext_wdata),
    .ext_wmask     (ext_wmask),
    .node_rdata    (node_rdata),
    .max_wait      (max_wait)
  );

  // ---- Resolve -------------------------------------------------------------

  mru_resolve u_resolve (
    .clk           (clk_resolve),
    .rst_n         (rst_px_sync_n),
    .start         (resolve_start),
    .roi_width_m1  (roi_width_m1),
    .roi_height_m1 (roi_height_m1),
    .done          (resolve_done),
    .sort_req      (resolve_sort_req),
    .sort_addr     (resolve_sort_addr),
    .sort_rdata    (sort_rdata),
    .ext_req       (resolve_ext_req),
    .ext_we        (resolve_ext_we),
    .ext_addr      (resolve_ext_addr),
    .ext_wdata     (resolve_ext_wdata),
    .ext_wmask     (resolve_ext_wmask),
    .node_rdata    (node_rdata)
  );

  // ---- Output --------------------------------------------------------------

  mru_output u_output (
    .clk           (clk_output),
    .rst_n         (rst_px_sync_n),
    .start         (output_start),
    .roi_width_m1  (roi_width_m1),
    .roi_height_m1 (roi_height_m1),
    .done          (output_done),
    .last_transfer (last_transfer),
    .ext_req       (output_ext_req),
    .ext_we        (output_ext_we),
    .ext_addr      (output_ext_addr),
    .ext_wdata     (output_ext_wdata),
    .ext_wmask     (output_ext_wmask),
    .node_rdata    (node_rdata),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready)
  );

  // ---- Memories ------------------------------------------------------------

  mru_sram_sort u_sram_sort (
    .clk   (clk_px),
    .en    (sort_en),
    .we    (sorter_sort_we),
    .addr  (sort_addr),
    .wdata (sorter_sort_wdata),
    .wmask (sorter_sort_wmask),
    .rdata (sort_rdata)
  );

  mru_sram_hist u_sram_hist (
    .clk     (clk_px),
    .rd_en   (hist_rd_en),
    .rd_addr (hist_rd_addr),
    .rd_data (hist_rd_data),
    .wr_en   (hist_wr_en),
    .wr_addr (hist_wr_addr),
    .wr_data (hist_wr_data)
  );

  // ---- Pass-through --------------------------------------------------------

  mru_passthru u_passthru (
    .clk          (clk_px),
    .scan_en      (scan_en),
    .pt_in_data   (pt_in_data),
    .pt_in_tag    (pt_in_tag),
    .pt_in_valid  (pt_in_valid),
    .pt_out_data  (pt_out_data),
    .pt_out_tag   (pt_out_tag),
    .pt_out_valid (pt_out_valid)
  );

  // ---- Scan ----------------------------------------------------------------

  // Chains are stitched in the netlist.
  assign scan_out = 8'h00;

endmodule
