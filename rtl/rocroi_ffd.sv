// ----------------------------------------------------------------------------
// rocroi_ffd.sv : Rocroi-FFD frozen-frame detector top level
// ----------------------------------------------------------------------------

module rocroi_ffd
  import ffd_pkg::*;
#(
  parameter int LANES = 4
) (
  // ingress
  input  logic                   rx_clk,
  input  logic                   rx_rst_n,
  input  logic                   rx_valid,
  input  logic [31:0]            rx_data,
  input  logic [1:0]             rx_stream,
  input  logic                   rx_sof,
  input  logic                   rx_eol,

  // core and event port
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  output logic                   evt_valid,
  output logic [63:0]            evt_data,
  input  logic                   evt_ready,

  // APB
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // scan and test
  input  logic                   scan_clk,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic                   test_trigger,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ============================================================= clocks
  logic core_domain_clk;
  logic rx_domain_clk;
  logic apb_domain_clk;

  ffd_clk_ctrl u_core_ctrl (
    .clk          (core_clk),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_enable  (scan_en),
    .test_trigger (test_trigger),
    .domain_clk   (core_domain_clk)
  );

  ffd_clk_ctrl u_rx_ctrl (
    .clk          (rx_clk),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_enable  (scan_en),
    .test_trigger (test_trigger),
    .domain_clk   (rx_domain_clk)
  );

  ffd_clk_mux u_apb_mux (
    .clk0    (pclk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (apb_domain_clk)
  );

  // ============================================================= resets
  logic rx_reset;
  logic core_reset;
  logic apb_reset;

  ffd_reset_sync u_rx_reset (
    .clk       (rx_domain_clk),
    .reset_n   (rx_rst_n),
    .test_mode (test_mode),
    .reset     (rx_reset)
  );

  ffd_reset_sync u_core_reset (
    .clk       (core_domain_clk),
    .reset_n   (core_rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  ffd_reset_sync u_apb_reset (
    .clk       (apb_domain_clk),
    .reset_n   (presetn),
    .test_mode (test_mode),
    .reset     (apb_reset)
  );

  // ------------------------------------------------------------- reset requests between domains
  // These synchronizers have no reset of their own, because a domain must
  // keep seeing its peers' reset state while it is itself in reset.
  logic core_reset_in_rx;
  logic apb_reset_in_rx;
  logic rx_reset_in_core;
  logic apb_reset_in_core;
  logic rx_reset_in_apb;
  logic core_reset_in_apb;

  ffd_sync u_core_reset_rx_sync (
    .clk      (rx_domain_clk),
    .reset    (1'b0),
    .async_in (core_reset),
    .sync_out (core_reset_in_rx)
  );

  ffd_sync u_apb_reset_rx_sync (
    .clk      (rx_domain_clk),
    .reset    (1'b0),
    .async_in (apb_reset),
    .sync_out (apb_reset_in_rx)
  );

  ffd_sync u_rx_reset_core_sync (
    .clk      (core_domain_clk),
    .reset    (1'b0),
    .async_in (rx_reset),
    .sync_out (rx_reset_in_core)
  );

  ffd_sync u_apb_reset_core_sync (
    .clk      (core_domain_clk),
    .reset    (1'b0),
    .async_in (apb_reset),
    .sync_out (apb_reset_in_core)
  );

  ffd_sync u_rx_reset_apb_sync (
    .clk      (apb_domain_clk),
    .reset    (1'b0),
    .async_in (rx_reset),
    .sync_out (rx_reset_in_apb)
  );

  ffd_sync u_core_reset_apb_sync (
    .clk      (apb_domain_clk),
    .reset    (1'b0),
    .async_in (core_reset),
    .sync_out (core_reset_in_apb)
  );

  // ============================================================= rx domain
  cfg_rx_t                rx_cfg;
  logic                   rx_cfg_load;
  logic                   fifo_push;
  tile_record_t           push_record;
  logic                   fifo_full;
  logic [3:0]             line_write;
  logic [3:0][4:0]        line_word;
  logic [3:0][63:0]       line_data;
  logic [3:0]             line_commit;
  logic [3:0]             line_full;
  rx_status_t             rx_status;
  logic [3:0]             rx_frame_error;
  logic [3:0]             rx_incomplete;
  logic [3:0]             rx_overrun;
  logic [3:0]             rx_unfinished;

  ffd_rx_path u_rx_path (
    .clk         (rx_domain_clk),
    .reset       (rx_reset),
    .core_reset  (core_reset_in_rx),
    .scan_enable (scan_en),
    .in_valid    (rx_valid),
    .in_data     (rx_data),
    .in_stream   (rx_stream),
    .in_sof      (rx_sof),
    .in_eol      (rx_eol),
    .cfg         (rx_cfg),
    .cfg_load    (rx_cfg_load),
    .fifo_push   (fifo_push),
    .fifo_record (push_record),
    .fifo_full   (fifo_full),
    .line_write  (line_write),
    .line_word   (line_word),
    .line_data   (line_data),
    .line_commit (line_commit),
    .line_full   (line_full),
    .status      (rx_status),
    .frame_error (rx_frame_error),
    .incomplete  (rx_incomplete),
    .overrun     (rx_overrun),
    .unfinished  (rx_unfinished)
  );

  // ============================================================= rx to core crossings
  logic                   fifo_valid;
  tile_record_t           pop_record;
  logic                   fifo_pop;
  logic [3:0]             line_valid;
  logic [3:0]             line_read;
  logic [3:0][4:0]        line_read_word;
  logic [3:0][63:0]       line_read_data;
  logic [3:0]             line_release;

  ffd_tile_fifo u_tile_fifo (
    .wr_clk        (rx_domain_clk),
    .wr_reset      (rx_reset),
    .wr_peer_reset (core_reset_in_rx),
    .push          (fifo_push),
    .wr_record     (push_record),
    .full          (fifo_full),
    .rd_clk        (core_domain_clk),
    .rd_reset      (core_reset),
    .rd_peer_reset (rx_reset_in_core),
    .valid         (fifo_valid),
    .rd_record     (pop_record),
    .pop           (fifo_pop)
  );

  for (genvar s = 0; s < STREAMS; s++) begin : gen_stream
    ffd_col_buffer u_col_buffer (
      .wr_clk        (rx_domain_clk),
      .wr_reset      (rx_reset),
      .wr_peer_reset (core_reset_in_rx),
      .write         (line_write[s]),
      .word          (line_word[s]),
      .data          (line_data[s]),
      .commit        (line_commit[s]),
      .full          (line_full[s]),
      .rd_clk        (core_domain_clk),
      .rd_reset      (core_reset),
      .rd_peer_reset (rx_reset_in_core),
      .line_valid    (line_valid[s]),
      .read          (line_read[s]),
      .read_word     (line_read_word[s]),
      .read_data     (line_read_data[s]),
      .line_release  (line_release[s])
    );
  end

  // Each stream's unfinished bit is a level, set when rx opens a frame and
  // cleared when rx takes the frame's last word.
  logic [3:0]             rx_unfinished_in_core;

  for (genvar s = 0; s < STREAMS; s++) begin : gen_unfinished_sync
    ffd_sync u_sync (
      .clk      (core_domain_clk),
      .reset    (core_reset),
      .async_in (rx_unfinished[s]),
      .sync_out (rx_unfinished_in_core[s])
    );
  end

  // ============================================================= core domain
  cfg_core_t              core_cfg;
  logic                   core_cfg_load;
  core_status_t           core_status;
  logic [3:0]             core_incomplete;
  logic                   core_evt_overflow;

  ffd_core_path #(
    .LANES (LANES)
  ) u_core_path (
    .clk            (core_domain_clk),
    .reset          (core_reset),
    .rx_reset       (rx_reset_in_core),
    .rx_unfinished  (rx_unfinished_in_core),
    .scan_enable    (scan_en),
    .cfg            (core_cfg),
    .cfg_load       (core_cfg_load),
    .fifo_valid     (fifo_valid),
    .fifo_record    (pop_record),
    .fifo_pop       (fifo_pop),
    .line_valid     (line_valid),
    .line_read      (line_read),
    .line_read_word (line_read_word),
    .line_read_data (line_read_data),
    .line_release   (line_release),
    .evt_valid      (evt_valid),
    .evt_data       (evt_data),
    .evt_ready      (evt_ready),
    .status         (core_status),
    .incomplete     (core_incomplete),
    .evt_overflow   (core_evt_overflow)
  );

  // ============================================================= apb domain
  cfg_rx_t                apb_cfg_rx;
  logic                   apb_cfg_rx_write;
  cfg_core_t              apb_cfg_core;
  logic                   apb_cfg_core_write;
  rx_status_t             apb_rx_status;
  core_status_t           apb_core_status;
  logic                   apb_rx_current;
  logic                   apb_core_current;
  logic [11:0]            apb_rx_flag;
  logic [4:0]             apb_core_flag;
  logic [3:0]             apb_incomplete;

  // Frames that an ingress error ended, and those that an rx reset cut while rx
  // held them open, are reported by rx, the others by the core.
  assign apb_incomplete = apb_rx_flag[11:8] | apb_core_flag[3:0];

  ffd_apb u_apb (
    .clk            (apb_domain_clk),
    .reset          (apb_reset),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr),
    .pwdata         (apb_pwdata),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .rx_in_reset    (rx_reset_in_apb),
    .core_in_reset  (core_reset_in_apb),
    .rx_current     (apb_rx_current),
    .core_current   (apb_core_current),
    .cfg_rx         (apb_cfg_rx),
    .cfg_rx_write   (apb_cfg_rx_write),
    .cfg_core       (apb_cfg_core),
    .cfg_core_write (apb_cfg_core_write),
    .rx_status      (apb_rx_status),
    .core_status    (apb_core_status),
    .frame_error    (apb_rx_flag[3:0]),
    .overrun        (apb_rx_flag[7:4]),
    .incomplete     (apb_incomplete),
    .evt_overflow   (apb_core_flag[4])
  );

  // ------------------------------------------------------------- configuration crossings
  ffd_cfg_cross #(
    .WIDTH       ($bits(cfg_rx_t)),
    .RESET_VALUE (CFG_RX_RESET)
  ) u_rx_config (
    .src_clk        (apb_domain_clk),
    .src_reset      (apb_reset),
    .src_peer_reset (rx_reset_in_apb),
    .src_request    (apb_cfg_rx_write),
    .src_data       (apb_cfg_rx),
    .dst_clk        (rx_domain_clk),
    .dst_reset      (rx_reset),
    .dst_peer_reset (apb_reset_in_rx),
    .dst_data       (rx_cfg),
    .dst_load       (rx_cfg_load)
  );

  ffd_cfg_cross #(
    .WIDTH       ($bits(cfg_core_t)),
    .RESET_VALUE (CFG_CORE_RESET)
  ) u_core_config (
    .src_clk        (apb_domain_clk),
    .src_reset      (apb_reset),
    .src_peer_reset (core_reset_in_apb),
    .src_request    (apb_cfg_core_write),
    .src_data       (apb_cfg_core),
    .dst_clk        (core_domain_clk),
    .dst_reset      (core_reset),
    .dst_peer_reset (apb_reset_in_core),
    .dst_data       (core_cfg),
    .dst_load       (core_cfg_load)
  );

  // ------------------------------------------------------------- status crossings
  ffd_status_cross #(
    .WIDTH ($bits(rx_status_t)),
    .FLAGS (12)
  ) u_rx_status (
    .src_clk        (rx_domain_clk),
    .src_reset      (rx_reset),
    .src_peer_reset (apb_reset_in_rx),
    .src_status     (rx_status),
    .src_flag       ({rx_incomplete, rx_overrun, rx_frame_error}),
    .dst_clk        (apb_domain_clk),
    .dst_reset      (apb_reset),
    .dst_peer_reset (rx_reset_in_apb),
    .dst_status     (apb_rx_status),
    .dst_current    (apb_rx_current),
    .dst_flag       (apb_rx_flag)
  );

  ffd_status_cross #(
    .WIDTH ($bits(core_status_t)),
    .FLAGS (5)
  ) u_core_status (
    .src_clk        (core_domain_clk),
    .src_reset      (core_reset),
    .src_peer_reset (apb_reset_in_core),
    .src_status     (core_status),
    .src_flag       ({core_evt_overflow, core_incomplete}),
    .dst_clk        (apb_domain_clk),
    .dst_reset      (apb_reset),
    .dst_peer_reset (core_reset_in_apb),
    .dst_status     (apb_core_status),
    .dst_current    (apb_core_current),
    .dst_flag       (apb_core_flag)
  );

  // ============================================================= scan
  // Chains are stitched after placement, which also gates each scan_out with
  // test_mode.
  assign scan_out = '0;

endmodule
