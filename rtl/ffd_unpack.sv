// ----------------------------------------------------------------------------
// ffd_unpack.sv : ingress word unpacker and grid position tracker
// ----------------------------------------------------------------------------

module ffd_unpack
  import ffd_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         core_reset,

  input  logic         in_valid,
  input  logic [31:0]  in_data,
  input  logic [1:0]   in_stream,
  input  logic         in_sof,
  input  logic         in_eol,

  input  cfg_rx_t      cfg,
  input  logic         cfg_load,
  input  logic [3:0]   line_full,

  output logic [3:0]   word_valid,
  output logic [31:0]  word_data,
  output logic [9:0]   word_position,
  output logic [10:0]  word_line,
  output logic [3:0]   word_first,
  output logic [3:0]   word_tile_start,
  output logic         word_open,
  output logic         word_line_end,
  output logic         word_frame_end,
  output cfg_rx_t      word_grid,
  output logic         word_fresh,
  output logic [1:0]   word_tag,

  output rx_status_t   status,
  output logic [3:0]   frame_error,
  output logic [3:0]   incomplete,
  output logic [3:0]   overrun,
  output logic [3:0]   unfinished
);

  // The previous line's commit reaches line_full three cycles after its last
  // word, so the slot check waits for the fifth word of the next line.
  localparam logic [9:0] OPEN_POSITION = 10'd4;

  // ------------------------------------------------------------- port registers
  // Only the valid flag is reset. The other fields act only with it.
  logic        port_valid;
  logic [31:0] port_data;
  logic [1:0]  port_stream;
  logic        port_sof;
  logic        port_eol;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data   <= in_data;
    port_stream <= in_stream;
    port_sof    <= in_sof;
    port_eol    <= in_eol;
  end

  // ------------------------------------------------------------- grid for the next frames
  cfg_rx_t grid_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      grid_pending <= CFG_RX_RESET;
    end else if (cfg_load) begin
      grid_pending <= cfg;
    end
  end

  // ------------------------------------------------------------- stream state
  logic [STREAMS-1:0]       active;
  logic [STREAMS-1:0]       complete;
  logic [STREAMS-1:0]       fresh_next;
  logic [STREAMS-1:0]       fresh;
  logic [STREAMS-1:0][1:0]  tag;
  cfg_rx_t [STREAMS-1:0]    grid;
  logic [STREAMS-1:0][9:0]  position;
  logic [STREAMS-1:0][10:0] line;

  // ------------------------------------------------------------- word checks
  logic        live;
  logic        start;
  logic        early;
  logic        in_frame;
  logic        beyond;
  cfg_rx_t     grid_now;
  logic [9:0]  position_now;
  logic [10:0] line_now;
  logic        line_end;
  logic        frame_end;
  logic        length_error;
  logic        open;
  logic        drop;
  logic        accept;
  logic        error;
  logic        cut;
  logic        fresh_now;
  logic [1:0]  tag_now;
  logic [3:0]  stream_select;

  always_comb begin
    live         = port_valid && !core_reset;
    start        = live && port_sof;
    early        = start && active[port_stream];
    in_frame     = live && (port_sof || active[port_stream]);
    beyond       = live && !port_sof && complete[port_stream];
    grid_now     = port_sof ? grid_pending : grid[port_stream];
    position_now = port_sof ? 10'd0 : position[port_stream];
    line_now     = port_sof ? 11'd0 : line[port_stream];
    line_end     = position_now == {grid_now.cols - 5'd1, 5'h1f};
    frame_end    = line_now == {grid_now.rows - 5'd1, 6'h3f};
    length_error = port_eol != line_end;
    open         = position_now == OPEN_POSITION;
    drop         = open && line_full[port_stream];
    accept       = in_frame && !length_error && !drop;
    error        = early || beyond || (in_frame && length_error);
    cut          = early || (in_frame && (length_error || drop));
  end

  always_comb begin
    fresh_now = fresh[port_stream];
    tag_now   = tag[port_stream];
    if (port_sof) begin
      fresh_now = fresh_next[port_stream] || early || (grid_pending != grid[port_stream]);
      tag_now   = tag[port_stream] + 2'd1;
    end
  end

  assign stream_select = 4'b0001 << port_stream;

  // ------------------------------------------------------------- frame state update
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (reset || core_reset) begin
        active[s]     <= 1'b0;
        complete[s]   <= 1'b0;
        fresh_next[s] <= 1'b1;
      end else if (live && stream_select[s]) begin
        if (in_frame) begin
          active[s]   <= accept && !(line_end && frame_end);
          complete[s] <= accept && line_end && frame_end;
        end else if (beyond) begin
          complete[s] <= 1'b0;
        end

        // An early rx_sof opens the next frame, which takes its fresh flag
        // from fresh_now, so the opening wins over the error it raises.
        if (start && accept) begin
          fresh_next[s] <= 1'b0;
        end else if (error || (in_frame && drop)) begin
          fresh_next[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (reset) begin
        tag[s] <= 2'd0;
      end else if (start && stream_select[s]) begin
        tag[s] <= tag_now;
      end
    end
  end

  // Position, line, grid and fresh are read only while the stream is in a
  // frame, and a frame start loads them, so they need no reset.
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (start && stream_select[s]) begin
        grid[s]  <= grid_now;
        fresh[s] <= fresh_now;
      end

      if (accept && stream_select[s]) begin
        position[s] <= line_end ? 10'd0 : position_now + 10'd1;
        line[s]     <= line_end ? line_now + 11'd1 : line_now;
      end
    end
  end

  // ------------------------------------------------------------- counters
  logic [STREAMS-1:0][15:0] frames_started;
  logic [STREAMS-1:0][15:0] frame_errors;

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (reset) begin
        frames_started[s] <= 16'd0;
        frame_errors[s]   <= 16'd0;
      end else begin
        if (start && stream_select[s]) begin
          frames_started[s] <= frames_started[s] + 16'd1;
        end
        if (error && stream_select[s]) begin
          frame_errors[s] <= frame_errors[s] + 16'd1;
        end
      end
    end
  end

  rx_stream_status_t [STREAMS-1:0] counters;

  for (genvar s = 0; s < STREAMS; s++) begin : gen_status
    assign counters[s] = {frames_started[s], frame_errors[s]};
  end

  assign status = counters;

  // ------------------------------------------------------------- error pulses
  // In the first cycle of an rx reset, which the frame state still holds from
  // the cycle before, each stream with a frame open raises INCOMPLETE for the
  // frame that the reset cuts. The frame state is cleared then, so the pulse
  // comes once.
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_error <= 4'd0;
      incomplete  <= active;
      overrun     <= 4'd0;
    end else begin
      frame_error <= error ? stream_select : 4'd0;
      incomplete  <= cut ? stream_select : 4'd0;
      overrun     <= (in_frame && !length_error && drop) ? stream_select : 4'd0;
    end
  end

  // ------------------------------------------------------------- frames that rx did not finish
  // A stream's bit is set when rx opens a frame and cleared when rx takes the
  // frame's last word, so it stays set for a frame that an error or a dropped
  // line ended, or that is still open. rx reports those frames itself, and the
  // core reads the bit at an rx reset to leave them out. An rx reset leaves the
  // bit as it is, so the core reads the value from before the reset at any time
  // during it; a core reset clears it with the frames.
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (core_reset) begin
        unfinished[s] <= 1'b0;
      end else if (live && stream_select[s] && !reset) begin
        if (start && accept) begin
          unfinished[s] <= 1'b1;
        end else if (accept && line_end && frame_end) begin
          unfinished[s] <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------- word to the accumulators
  // Valid and the segment flags are decoded per stream here, which spreads
  // their load over four registers ahead of the accumulators' wide selects.
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 4'd0;
    end else begin
      word_valid <= accept ? stream_select : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    word_first      <= (position_now[4:0] == 5'd0) ? stream_select : 4'd0;
    word_tile_start <= (line_now[5:0] == 6'd0) ? stream_select : 4'd0;
  end

  always_ff @(posedge clk) begin
    word_data      <= port_data;
    word_position  <= position_now;
    word_line      <= line_now;
    word_open      <= open;
    word_line_end  <= line_end;
    word_frame_end <= frame_end;
    word_grid      <= grid_now;
    word_fresh     <= fresh_now;
    word_tag       <= tag_now;
  end

endmodule
