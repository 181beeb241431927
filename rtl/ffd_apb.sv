// ----------------------------------------------------------------------------
// ffd_apb.sv : APB slave and register block
// ----------------------------------------------------------------------------

module ffd_apb
  import ffd_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // APB
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // domain reset state, synchronized to clk
  input  logic         rx_in_reset,
  input  logic         core_in_reset,

  // status copies up to date
  input  logic         rx_current,
  input  logic         core_current,

  // configuration
  output cfg_rx_t      cfg_rx,
  output logic         cfg_rx_write,
  output cfg_core_t    cfg_core,
  output logic         cfg_core_write,

  // status copies and error pulses
  input  rx_status_t   rx_status,
  input  core_status_t core_status,
  input  logic [3:0]   frame_error,
  input  logic [3:0]   overrun,
  input  logic [3:0]   incomplete,
  input  logic         evt_overflow
);

  // ------------------------------------------------------------- register offsets
  localparam logic [9:0] WORD_ID           = 10'h000;
  localparam logic [9:0] WORD_CTRL         = 10'h001;
  localparam logic [9:0] WORD_GRID         = 10'h002;
  localparam logic [9:0] WORD_STATIC       = 10'h003;
  localparam logic [9:0] WORD_SHIFT        = 10'h004;
  localparam logic [9:0] WORD_FROZEN       = 10'h005;
  localparam logic [9:0] WORD_RESET_STATUS = 10'h006;
  localparam logic [9:0] WORD_ERROR        = 10'h007;
  localparam logic [9:0] WORD_STREAM_FIRST = 10'h008;
  localparam logic [9:0] WORD_STREAM_LAST  = 10'h017;
  localparam logic [9:0] WORD_EVENTS       = 10'h018;

  localparam logic [31:0] ID_VALUE = 32'h4646_4401;

  // ------------------------------------------------------------- access decode
  // Every access is decided at the end of its setup phase, so read data and
  // the error come from registers in the access phase and pready needs no
  // wait state.
  logic       setup;
  logic [9:0] word;
  logic [1:0] stream;
  logic [1:0] stream_register;
  logic       stream_space;
  logic       core_register;
  logic       core_config;
  logic       rx_register;
  logic       domain_error;
  logic       range_error;
  logic       access_error;
  logic       write_accept;

  assign setup           = psel & ~penable;
  assign word            = paddr[11:2];
  assign stream          = 2'(word[4:2] - 3'd2);
  assign stream_register = word[1:0];
  assign stream_space    = (word >= WORD_STREAM_FIRST) && (word <= WORD_STREAM_LAST);

  assign core_config = (word == WORD_CTRL)
                     | (word == WORD_STATIC)
                     | (word == WORD_SHIFT)
                     | (word == WORD_FROZEN);

  assign core_register = core_config
                       | (word == WORD_EVENTS)
                       | (stream_space & (stream_register != 2'd3));

  assign rx_register = (word == WORD_GRID)
                     | (stream_space & (stream_register == 2'd3));

  assign domain_error = (core_register & (core_in_reset | ~core_current))
                      | (rx_register & (rx_in_reset | ~rx_current));

  // ------------------------------------------------------------- range checks
  logic [4:0] write_cols;
  logic [4:0] write_rows;
  logic [3:0] write_shift_min;
  logic [1:0] write_frozen_m;
  logic [3:0] write_frozen_k;
  logic       grid_range_error;
  logic       shift_range_error;
  logic       frozen_range_error;

  assign write_cols      = pwdata[4:0];
  assign write_rows      = pwdata[12:8];
  assign write_shift_min = pwdata[3:0];
  assign write_frozen_m  = pwdata[1:0];
  assign write_frozen_k  = pwdata[11:8];

  assign grid_range_error = (write_cols < 5'(MIN_COLS))
                          | (write_cols > 5'(MAX_COLS))
                          | (write_rows < 5'(MIN_ROWS))
                          | (write_rows > 5'(MAX_ROWS));

  assign shift_range_error  = (write_shift_min == 4'd0) | (write_shift_min > 4'd8);
  assign frozen_range_error = (write_frozen_m == 2'd0) | (write_frozen_k == 4'd0);

  assign range_error = ((word == WORD_GRID) & grid_range_error)
                     | ((word == WORD_SHIFT) & shift_range_error)
                     | ((word == WORD_FROZEN) & frozen_range_error);

  assign access_error = domain_error | (pwrite & range_error);
  assign write_accept = setup & pwrite & ~access_error;

  // ------------------------------------------------------------- configuration registers
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_rx <= CFG_RX_RESET;
    end else if (write_accept && (word == WORD_GRID)) begin
      cfg_rx.cols <= write_cols;
      cfg_rx.rows <= write_rows;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_core <= CFG_CORE_RESET;
    end else if (write_accept) begin
      case (word)
        WORD_CTRL: begin
          cfg_core.class_en <= pwdata[0];
        end
        WORD_STATIC: begin
          cfg_core.act_thresh <= pwdata[3:0];
          cfg_core.move_max   <= pwdata[25:16];
        end
        WORD_SHIFT: begin
          cfg_core.shift_min    <= write_shift_min;
          cfg_core.shift_margin <= pwdata[31:16];
        end
        WORD_FROZEN: begin
          cfg_core.frozen_m <= write_frozen_m;
          cfg_core.frozen_k <= write_frozen_k;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_rx_write   <= 1'b0;
      cfg_core_write <= 1'b0;
    end else begin
      cfg_rx_write   <= write_accept & (word == WORD_GRID);
      cfg_core_write <= write_accept & core_config;
    end
  end

  // ------------------------------------------------------------- error register
  // A cause wins over a clearing write in the same cycle.
  logic [12:0] error_flags;
  logic [12:0] error_set;
  logic [12:0] error_clear;

  assign error_set   = {evt_overflow, incomplete, overrun, frame_error};
  assign error_clear = (write_accept && (word == WORD_ERROR)) ? pwdata[12:0] : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      error_flags <= '0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_set;
    end
  end

  // ------------------------------------------------------------- read mux
  stream_status_t    [STREAMS-1:0] core_streams;
  rx_stream_status_t [STREAMS-1:0] rx_streams;
  stream_status_t                  core_stream;
  rx_stream_status_t               rx_stream;
  logic [31:0]                     stream_word;
  logic [31:0]                     read_word;

  assign core_streams = core_status.stream;
  assign rx_streams   = rx_status.stream;
  assign core_stream  = core_streams[stream];
  assign rx_stream    = rx_streams[stream];

  always_comb begin
    case (stream_register)
      2'd0: begin
        stream_word = {8'd0,
                       core_stream.run,
                       3'd0,
                       core_stream.shift_y_valid,
                       core_stream.shift_y,
                       1'b0,
                       core_stream.shift_x_valid,
                       core_stream.shift_x,
                       1'b0,
                       core_stream.stuck,
                       core_stream.class_code};
      end
      2'd1: begin
        stream_word = {6'd0, core_stream.moving_tiles, 6'd0, core_stream.repeat_tiles};
      end
      2'd2: begin
        stream_word = {core_stream.complete_frames, core_stream.decided_frames};
      end
      default: begin
        stream_word = {rx_stream.frame_errors, rx_stream.frames_started};
      end
    endcase
  end

  always_comb begin
    read_word = '0;
    if (stream_space) begin
      read_word = stream_word;
    end else begin
      case (word)
        WORD_ID:           read_word = ID_VALUE;
        WORD_CTRL:         read_word = {31'd0, cfg_core.class_en};
        WORD_GRID:         read_word = {19'd0, cfg_rx.rows, 3'd0, cfg_rx.cols};
        WORD_STATIC:       read_word = {6'd0, cfg_core.move_max, 12'd0, cfg_core.act_thresh};
        WORD_SHIFT:        read_word = {cfg_core.shift_margin, 12'd0, cfg_core.shift_min};
        WORD_FROZEN:       read_word = {20'd0, cfg_core.frozen_k, 6'd0, cfg_core.frozen_m};
        WORD_RESET_STATUS: read_word = {30'd0, core_in_reset, rx_in_reset};
        WORD_ERROR:        read_word = {19'd0, error_flags};
        WORD_EVENTS:       read_word = {core_status.events_dropped, core_status.events_sent};
        default:           read_word = '0;
      endcase
    end
  end

  // ------------------------------------------------------------- response registers
  // pslverr resets high, so an access whose setup phase fell in reset
  // completes with an error in the access phase after it.
  always_ff @(posedge clk) begin
    if (reset) begin
      prdata  <= '0;
      pslverr <= 1'b1;
    end else if (setup) begin
      prdata  <= (pwrite || access_error) ? '0 : read_word;
      pslverr <= access_error;
    end else begin
      pslverr <= 1'b0;
    end
  end

  assign pready = 1'b1;

endmodule
