// ----------------------------------------------------------------------------
// ffd_decision.sv : stuck, frozen and parked decision and event port
// ----------------------------------------------------------------------------

module ffd_decision
  import ffd_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      rx_reset,

  input  logic [STREAMS-1:0]        frame_done,
  input  logic [STREAMS-1:0]        frame_decided,
  input  logic [STREAMS-1:0]        frame_stuck,
  input  logic [STREAMS-1:0][9:0]   frame_repeat,
  input  logic [STREAMS-1:0][9:0]   frame_moving,
  input  logic [STREAMS-1:0][15:0]  frame_number,
  input  logic [STREAMS-1:0][1:0]   frame_tag,
  input  cfg_core_t [STREAMS-1:0]   frame_cfg,
  input  logic [STREAMS-1:0][15:0]  decided_frames,

  input  logic                      result_valid,
  input  logic [1:0]                result_stream,
  input  logic [1:0]                result_tag,
  input  logic                      result_has_old,
  input  logic [4:0]                result_x,
  input  logic [15:0]               result_x_spread,
  input  logic [4:0]                result_y,
  input  logic [15:0]               result_y_spread,

  output logic                      evt_valid,
  output logic [63:0]               evt_data,
  input  logic                      evt_ready,

  output core_status_t              status,
  output logic                      evt_overflow
);

  // ------------------------------------------------------------- stuck events
  // Queues hold only the fields that vary. Stuck entries are stream, frame, rep and mov,
  // class entries add the class and both shifts.
  localparam int STUCK_WIDTH = 38;
  localparam int CLASS_WIDTH = 52;

  logic                   stuck_push;
  logic [STUCK_WIDTH-1:0] stuck_entry;

  always_comb begin
    stuck_push  = 1'b0;
    stuck_entry = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (frame_done[s] && frame_stuck[s]) begin
        stuck_push  = 1'b1;
        stuck_entry = {2'(s), frame_number[s], frame_repeat[s], frame_moving[s]};
      end
    end
  end

  // Engines finish frames in the cycles their last records were popped, one record per cycle.
  assert property (@(posedge clk) disable iff (reset) $onehot0(frame_done));

  // ------------------------------------------------------------- frames waiting for a shift
  logic [STREAMS-1:0]       await_valid;
  logic [STREAMS-1:0][1:0]  await_tag;
  logic [STREAMS-1:0]       await_stuck;
  logic [STREAMS-1:0][9:0]  await_repeat;
  logic [STREAMS-1:0][9:0]  await_moving;
  logic [STREAMS-1:0][15:0] await_number;
  cfg_core_t [STREAMS-1:0]  await_cfg;

  logic [STREAMS-1:0]       shift_valid;
  logic [STREAMS-1:0][1:0]  shift_tag;
  logic [STREAMS-1:0]       shift_has_old;
  logic [STREAMS-1:0][4:0]  shift_x;
  logic [STREAMS-1:0][15:0] shift_x_spread;
  logic [STREAMS-1:0][4:0]  shift_y;
  logic [STREAMS-1:0][15:0] shift_y_spread;

  // ------------------------------------------------------------- classification stage 1: pick
  logic [1:0] scan;
  logic       pick;

  assign pick = await_valid[scan] && shift_valid[scan] && (await_tag[scan] == shift_tag[scan]);

  logic        picked_valid;
  logic [1:0]  picked_stream;
  logic        picked_stuck;
  logic [9:0]  picked_repeat;
  logic [9:0]  picked_moving;
  logic [15:0] picked_number;
  /* verilator lint_off UNUSEDSIGNAL */
  cfg_core_t   picked_cfg;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        picked_has_old;
  logic [4:0]  picked_x;
  logic [15:0] picked_x_spread;
  logic [4:0]  picked_y;
  logic [15:0] picked_y_spread;

  always_ff @(posedge clk) begin
    if (reset) begin
      scan         <= 2'd0;
      picked_valid <= 1'b0;
      await_valid  <= '0;
      shift_valid  <= '0;
    end else begin
      picked_valid <= pick;
      if (!pick) begin
        scan <= scan + 2'd1;
      end

      for (int s = 0; s < STREAMS; s++) begin
        if (pick && (scan == 2'(s))) begin
          await_valid[s] <= 1'b0;
          shift_valid[s] <= 1'b0;
        end

        // A finished frame drops a stored shift of another frame, since shifts arrive in frame order.
        if (frame_done[s]) begin
          if (frame_decided[s]) begin
            await_valid[s] <= 1'b1;
          end
          if (!frame_decided[s] || (shift_tag[s] != frame_tag[s])) begin
            shift_valid[s] <= 1'b0;
          end
        end

        if (result_valid && (result_stream == 2'(s))) begin
          shift_valid[s] <= 1'b1;
        end
      end

      // An rx reset discards the lines of a frame that waits for its shift, and tags
      // restart behind it, so a later shift of the same tag must not find that frame.
      if (rx_reset) begin
        await_valid <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (frame_done[s] && frame_decided[s]) begin
        await_tag[s]    <= frame_tag[s];
        await_stuck[s]  <= frame_stuck[s];
        await_repeat[s] <= frame_repeat[s];
        await_moving[s] <= frame_moving[s];
        await_number[s] <= frame_number[s];
        await_cfg[s]    <= frame_cfg[s];
      end
      if (result_valid && (result_stream == 2'(s))) begin
        shift_tag[s]      <= result_tag;
        shift_has_old[s]  <= result_has_old;
        shift_x[s]        <= result_x;
        shift_x_spread[s] <= result_x_spread;
        shift_y[s]        <= result_y;
        shift_y_spread[s] <= result_y_spread;
      end
    end

    if (pick) begin
      picked_stream   <= scan;
      picked_stuck    <= await_stuck[scan];
      picked_repeat   <= await_repeat[scan];
      picked_moving   <= await_moving[scan];
      picked_number   <= await_number[scan];
      picked_cfg      <= await_cfg[scan];
      picked_has_old  <= shift_has_old[scan];
      picked_x        <= shift_x[scan];
      picked_x_spread <= shift_x_spread[scan];
      picked_y        <= shift_y[scan];
      picked_y_spread <= shift_y_spread[scan];
    end
  end

  // ------------------------------------------------------------- classification stage 2: motion
  logic [3:0] x_magnitude;
  logic [3:0] y_magnitude;
  logic       x_valid;
  logic       y_valid;

  assign x_magnitude = picked_x[4] ? 4'(-picked_x) : picked_x[3:0];
  assign y_magnitude = picked_y[4] ? 4'(-picked_y) : picked_y[3:0];
  assign x_valid     = picked_has_old && (picked_x_spread >= picked_cfg.shift_margin);
  assign y_valid     = picked_has_old && (picked_y_spread >= picked_cfg.shift_margin);

  logic        scored_valid;
  logic [1:0]  scored_stream;
  logic        scored_stuck;
  logic [9:0]  scored_repeat;
  logic [9:0]  scored_moving;
  logic [15:0] scored_number;
  logic        scored_class_en;
  logic [1:0]  scored_frozen_m;
  logic [3:0]  scored_frozen_k;
  logic        scored_x_valid;
  logic [4:0]  scored_x;
  logic        scored_y_valid;
  logic [4:0]  scored_y;
  logic        scored_motion;
  logic        scored_static;

  always_ff @(posedge clk) begin
    if (reset) begin
      scored_valid <= 1'b0;
    end else begin
      scored_valid <= picked_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (picked_valid) begin
      scored_stream   <= picked_stream;
      scored_stuck    <= picked_stuck;
      scored_repeat   <= picked_repeat;
      scored_moving   <= picked_moving;
      scored_number   <= picked_number;
      scored_class_en <= picked_cfg.class_en;
      scored_frozen_m <= picked_cfg.frozen_m;
      scored_frozen_k <= picked_cfg.frozen_k;
      scored_x_valid  <= x_valid;
      scored_x        <= picked_x;
      scored_y_valid  <= y_valid;
      scored_y        <= picked_y;
      scored_motion   <= (x_valid && (x_magnitude >= picked_cfg.shift_min)) ||
                         (y_valid && (y_magnitude >= picked_cfg.shift_min));
      scored_static   <= (picked_moving <= picked_cfg.move_max);
    end
  end

  // ------------------------------------------------------------- classification stage 3: class
  logic [STREAMS-1:0][3:0] run;
  logic [2:0]              running_others;
  logic [1:0]              class_code;
  logic                    class_push;
  logic [CLASS_WIDTH-1:0]  class_entry;

  always_comb begin
    running_others = 3'd0;
    for (int s = 0; s < STREAMS; s++) begin
      if ((scored_stream != 2'(s)) && (run[s] >= scored_frozen_k)) begin
        running_others = running_others + 3'd1;
      end
    end
  end

  always_comb begin
    if (scored_stuck) begin
      class_code = CLASS_STUCK;
    end else if (scored_static && !scored_motion && (running_others >= {1'b0, scored_frozen_m})) begin
      class_code = CLASS_FROZEN;
    end else if (scored_static && !scored_motion) begin
      class_code = CLASS_PARKED;
    end else begin
      class_code = CLASS_LIVE;
    end
  end

  assign class_push = scored_valid && scored_class_en;
  assign class_entry = {scored_stream, class_code, scored_number, scored_repeat, scored_moving,
                        scored_x_valid, scored_x, scored_y_valid, scored_y};

  // ------------------------------------------------------------- queues and output register
  logic                   stuck_full;
  logic                   stuck_empty;
  logic [STUCK_WIDTH-1:0] stuck_head;
  logic                   class_full;
  logic                   class_empty;
  logic [CLASS_WIDTH-1:0] class_head;
  logic                   load;

  assign load = !evt_valid || evt_ready;

  ffd_event_queue #(
    .WIDTH (STUCK_WIDTH)
  ) u_stuck_queue (
    .clk       (clk),
    .reset     (reset),
    .push      (stuck_push),
    .push_data (stuck_entry),
    .full      (stuck_full),
    .pop       (load),
    .empty     (stuck_empty),
    .head      (stuck_head)
  );

  ffd_event_queue #(
    .WIDTH (CLASS_WIDTH)
  ) u_class_queue (
    .clk       (clk),
    .reset     (reset),
    .push      (class_push),
    .push_data (class_entry),
    .full      (class_full),
    .pop       (load && stuck_empty),
    .empty     (class_empty),
    .head      (class_head)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      evt_valid <= 1'b0;
    end else if (load) begin
      evt_valid <= !stuck_empty || !class_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (stuck_empty) begin
        evt_data <= {EVENT_CLASS, 2'b00, class_head[51:50], class_head[49:48], 6'd0, class_head[47:0]};
      end else begin
        evt_data <= {EVENT_STUCK, 2'b00, stuck_head[37:36], CLASS_STUCK, 6'd0, stuck_head[35:0], 12'd0};
      end
    end
  end

  // ------------------------------------------------------------- status
  logic                     accepted;
  logic [1:0]               drop_count;
  logic [15:0]              events_sent;
  logic [15:0]              events_dropped;
  logic [STREAMS-1:0][1:0]  last_class;
  logic [STREAMS-1:0]       last_stuck;
  logic [STREAMS-1:0][4:0]  last_x;
  logic [STREAMS-1:0]       last_x_valid;
  logic [STREAMS-1:0][4:0]  last_y;
  logic [STREAMS-1:0]       last_y_valid;
  logic [STREAMS-1:0][9:0]  last_repeat;
  logic [STREAMS-1:0][9:0]  last_moving;

  assign drop_count = {1'b0, stuck_push && stuck_full} + {1'b0, class_push && class_full};

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted       <= 1'b0;
      events_sent    <= 16'd0;
      events_dropped <= 16'd0;
      evt_overflow   <= 1'b0;
      run            <= '0;
      last_class     <= '0;
      last_stuck     <= '0;
      last_x         <= '0;
      last_x_valid   <= '0;
      last_y         <= '0;
      last_y_valid   <= '0;
      last_repeat    <= '0;
      last_moving    <= '0;
    end else begin
      // Count acceptances a cycle late to keep evt_ready off the counter's carry chain.
      accepted <= evt_valid && evt_ready;
      if (accepted) begin
        events_sent <= events_sent + 16'd1;
      end
      events_dropped <= events_dropped + {14'd0, drop_count};
      evt_overflow   <= (drop_count != 2'd0);

      for (int s = 0; s < STREAMS; s++) begin
        if (frame_done[s] && frame_decided[s]) begin
          last_stuck[s]  <= frame_stuck[s];
          last_repeat[s] <= frame_repeat[s];
          last_moving[s] <= frame_moving[s];
        end
        if (scored_valid && (scored_stream == 2'(s))) begin
          last_class[s]   <= class_code;
          last_x[s]       <= scored_x;
          last_x_valid[s] <= scored_x_valid;
          last_y[s]       <= scored_y;
          last_y_valid[s] <= scored_y_valid;
          if (!scored_motion) begin
            run[s] <= 4'd0;
          end else if (run[s] != 4'd15) begin
            run[s] <= run[s] + 4'd1;
          end
        end
      end
    end
  end

  stream_status_t [STREAMS-1:0] stream_state;

  for (genvar s = 0; s < STREAMS; s++) begin : gen_status
    assign stream_state[s] = {last_class[s], last_stuck[s], last_x[s], last_x_valid[s], last_y[s],
                              last_y_valid[s], run[s], last_repeat[s], last_moving[s],
                              decided_frames[s], frame_number[s]};
  end

  assign status = {stream_state, events_sent, events_dropped};

endmodule
