// ----------------------------------------------------------------------------
// ffd_core_path.sv : core domain of Rocroi-FFD
// ----------------------------------------------------------------------------

module ffd_core_path
  import ffd_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      rx_reset,
  input  logic [STREAMS-1:0]        rx_unfinished,
  input  logic                      scan_enable,

  input  cfg_core_t                 cfg,
  input  logic                      cfg_load,

  input  logic                      fifo_valid,
  input  tile_record_t              fifo_record,
  output logic                      fifo_pop,

  input  logic [STREAMS-1:0]        line_valid,
  output logic [STREAMS-1:0]        line_read,
  output logic [STREAMS-1:0][4:0]   line_read_word,
  input  logic [STREAMS-1:0][63:0]  line_read_data,
  output logic [STREAMS-1:0]        line_release,

  output logic                      evt_valid,
  output logic [63:0]               evt_data,
  input  logic                      evt_ready,

  output core_status_t              status,
  output logic [STREAMS-1:0]        incomplete,
  output logic                      evt_overflow
);

  // ------------------------------------------------------------- configuration
  cfg_core_t cfg_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_pending <= CFG_CORE_RESET;
    end else if (cfg_load) begin
      cfg_pending <= cfg;
    end
  end

  // ------------------------------------------------------------- frames that an rx reset cuts
  // At an rx reset the engines name each stream whose frame they hold. rx reports
  // the frame that it holds open at its reset, and has reported the frame that an
  // error or a dropped line ended, so a stream is left out here when its latest
  // frame at rx is unfinished: one raise per stream, whichever of its frames the
  // reset cuts. The unfinished bit can change with the last word that rx takes, on
  // the edge where its reset rises, and crosses by a synchronizer of its own that
  // may resolve one cycle after the reset's, so it is read two cycles after the
  // engines' pulse. An rx reset does not change the bit.
  logic                rx_reset_q;
  logic [STREAMS-1:0]  engine_incomplete;
  logic [STREAMS-1:0]  cut_q;
  logic [STREAMS-1:0]  cut_qq;

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_reset_q <= 1'b0;
      cut_q      <= '0;
      cut_qq     <= '0;
    end else begin
      rx_reset_q <= rx_reset;
      cut_q      <= rx_reset_q ? engine_incomplete : '0;
      cut_qq     <= cut_q;
    end
  end

  // ------------------------------------------------------------- record at the engines
  logic                head_valid;
  tile_record_t        head;
  logic [STREAMS-1:0]  accept;
  logic [STREAMS-1:0]  accept_soon;
  logic                head_taken;

  // Pop only for an engine whose prefetch lands by the next cycle, so that a last record
  // spends no cycles of the stuck latency budget waiting in front of its engine.
  assign head_taken = head_valid && accept[head.stream];
  assign fifo_pop   = fifo_valid && !rx_reset && (!head_valid || head_taken) &&
                      accept_soon[fifo_record.stream];

  always_ff @(posedge clk) begin
    if (reset || rx_reset) begin
      head_valid <= 1'b0;
    end else if (fifo_pop) begin
      head_valid <= 1'b1;
    end else if (head_taken) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      head <= fifo_record;
    end
  end

  // ------------------------------------------------------------- history engines
  logic [STREAMS-1:0]       frame_done;
  logic [STREAMS-1:0]       frame_decided;
  logic [STREAMS-1:0]       frame_stuck;
  logic [STREAMS-1:0][9:0]  frame_repeat;
  logic [STREAMS-1:0][9:0]  frame_moving;
  logic [STREAMS-1:0][15:0] frame_number;
  logic [STREAMS-1:0][1:0]  frame_tag;
  cfg_core_t [STREAMS-1:0]  frame_cfg;
  logic [STREAMS-1:0][15:0] decided_frames;
  logic [STREAMS-1:0]       history_incomplete;
  logic [STREAMS-1:0]       projection_incomplete;

  for (genvar s = 0; s < STREAMS; s++) begin : gen_stream
    ffd_history u_history (
      .clk            (clk),
      .reset          (reset),
      .rx_reset       (rx_reset),
      .cfg            (cfg_pending),
      .record_valid   (head_valid && (head.stream == 2'(s))),
      .record         (head),
      .record_accept  (accept[s]),
      .accept_soon    (accept_soon[s]),
      .frame_done     (frame_done[s]),
      .frame_decided  (frame_decided[s]),
      .frame_stuck    (frame_stuck[s]),
      .frame_repeat   (frame_repeat[s]),
      .frame_moving   (frame_moving[s]),
      .frame_number   (frame_number[s]),
      .frame_tag      (frame_tag[s]),
      .frame_cfg      (frame_cfg[s]),
      .decided_frames (decided_frames[s]),
      .incomplete     (history_incomplete[s])
    );
  end

  // The engines' pulse in a cycle after an rx reset cycle is that reset's cut.
  assign engine_incomplete = history_incomplete | projection_incomplete;
  assign incomplete        = (rx_reset_q ? '0 : engine_incomplete) | (cut_qq & ~rx_unfinished);

  // ------------------------------------------------------------- projections
  logic        job_valid;
  logic [1:0]  job_stream;
  logic        job_bank;
  logic        job_has_old;
  logic [4:0]  job_cols;
  logic [4:0]  job_rows;
  logic [1:0]  job_tag;
  logic        job_start;
  logic        job_done;
  logic        corr_request;
  logic [6:0]  corr_address;
  logic [63:0] corr_data;

  ffd_proj_build u_proj_build (
    .clk            (clk),
    .reset          (reset),
    .rx_reset       (rx_reset),
    .line_valid     (line_valid),
    .line_read      (line_read),
    .line_read_word (line_read_word),
    .line_read_data (line_read_data),
    .line_release   (line_release),
    .incomplete     (projection_incomplete),
    .job_valid      (job_valid),
    .job_stream     (job_stream),
    .job_bank       (job_bank),
    .job_has_old    (job_has_old),
    .job_cols       (job_cols),
    .job_rows       (job_rows),
    .job_tag        (job_tag),
    .job_start      (job_start),
    .job_done       (job_done),
    .corr_request   (corr_request),
    .corr_address   (corr_address),
    .corr_data      (corr_data)
  );

  // ------------------------------------------------------------- correlator
  // The correlator runs for a few hundred cycles a frame, so its clock is gated while it
  // waits. Reset opens the gate so that its synchronous reset takes effect.
  logic        correlator_busy;
  logic        correlator_clk;

  ffd_icg u_correlator_gate (
    .clk         (clk),
    .enable      (reset || job_valid || correlator_busy),
    .test_enable (scan_enable),
    .gated_clk   (correlator_clk)
  );

  logic        result_valid;
  logic [1:0]  result_stream;
  logic [1:0]  result_tag;
  logic        result_has_old;
  logic [4:0]  result_x;
  logic [15:0] result_x_spread;
  logic [4:0]  result_y;
  logic [15:0] result_y_spread;

  ffd_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk             (correlator_clk),
    .reset           (reset),
    .job_valid       (job_valid),
    .job_stream      (job_stream),
    .job_bank        (job_bank),
    .job_has_old     (job_has_old),
    .job_cols        (job_cols),
    .job_rows        (job_rows),
    .job_tag         (job_tag),
    .job_start       (job_start),
    .job_done        (job_done),
    .busy            (correlator_busy),
    .ram_request     (corr_request),
    .ram_address     (corr_address),
    .ram_data        (corr_data),
    .result_valid    (result_valid),
    .result_stream   (result_stream),
    .result_tag      (result_tag),
    .result_has_old  (result_has_old),
    .result_x        (result_x),
    .result_x_spread (result_x_spread),
    .result_y        (result_y),
    .result_y_spread (result_y_spread)
  );

  // ------------------------------------------------------------- decision
  ffd_decision u_decision (
    .clk             (clk),
    .reset           (reset),
    .rx_reset        (rx_reset),
    .frame_done      (frame_done),
    .frame_decided   (frame_decided),
    .frame_stuck     (frame_stuck),
    .frame_repeat    (frame_repeat),
    .frame_moving    (frame_moving),
    .frame_number    (frame_number),
    .frame_tag       (frame_tag),
    .frame_cfg       (frame_cfg),
    .decided_frames  (decided_frames),
    .result_valid    (result_valid),
    .result_stream   (result_stream),
    .result_tag      (result_tag),
    .result_has_old  (result_has_old),
    .result_x        (result_x),
    .result_x_spread (result_x_spread),
    .result_y        (result_y),
    .result_y_spread (result_y_spread),
    .evt_valid       (evt_valid),
    .evt_data        (evt_data),
    .evt_ready       (evt_ready),
    .status          (status),
    .evt_overflow    (evt_overflow)
  );

  // ------------------------------------------------------------- stuck latency budget
  // A stuck event that leaves the port with evt_ready high at every edge since the last
  // record of its stream left the FIFO must carry that record's frame number and leave at
  // most 8 cycles after it. An event that waited through a low evt_ready is not timed. The
  // frame number a last record completes is its engine's frame count plus one.
  logic [STREAMS-1:0][3:0]  budget_cycles;
  logic [STREAMS-1:0][15:0] budget_frame;
  logic [STREAMS-1:0]       budget_ready;
  logic [1:0]               event_stream;
  logic                     stuck_leaves;

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (reset) begin
        budget_cycles[s] <= 4'd15;
        budget_frame[s]  <= 16'd0;
        budget_ready[s]  <= 1'b0;
      end else if (fifo_pop && fifo_record.last && (fifo_record.stream == 2'(s))) begin
        budget_cycles[s] <= 4'd1;
        budget_frame[s]  <= frame_number[s] + 16'd1;
        budget_ready[s]  <= evt_ready;
      end else begin
        budget_cycles[s] <= (budget_cycles[s] == 4'd15) ? 4'd15 : budget_cycles[s] + 4'd1;
        budget_ready[s]  <= budget_ready[s] && evt_ready;
      end
    end
  end

  assign event_stream = evt_data[57:56];
  assign stuck_leaves = evt_valid && evt_ready && (evt_data[63:60] == EVENT_STUCK);

  stuck_within_budget: assert property (@(posedge clk) disable iff (reset)
    !(stuck_leaves && budget_ready[event_stream]) ||
    ((evt_data[47:32] == budget_frame[event_stream]) && (budget_cycles[event_stream] <= 4'd8)));

endmodule
