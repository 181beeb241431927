// ----------------------------------------------------------------------------
// ffd_col_buffer.sv : four-line column partial buffer from rx_clk to core_clk
// ----------------------------------------------------------------------------

module ffd_col_buffer (
  input  logic         wr_clk,
  input  logic         wr_reset,
  input  logic         wr_peer_reset,
  input  logic         write,
  input  logic [4:0]   word,
  input  logic [63:0]  data,
  input  logic         commit,
  output logic         full,

  input  logic         rd_clk,
  input  logic         rd_reset,
  input  logic         rd_peer_reset,
  output logic         line_valid,
  input  logic         read,
  input  logic [4:0]   read_word,
  output logic [63:0]  read_data,
  input  logic         line_release
);

  localparam int WIDTH = 3;

  function automatic logic [WIDTH-1:0] to_gray(input logic [WIDTH-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic one_step(input logic [WIDTH-1:0] present, input logic [WIDTH-1:0] previous);
    logic [WIDTH-1:0] change;
    change = present ^ previous;
    return (change & (change - WIDTH'(1))) == '0;
  endfunction

  logic [WIDTH-1:0] wr_gray;
  logic [WIDTH-1:0] rd_gray;
  logic [WIDTH-1:0] wr_bin;
  logic [WIDTH-1:0] rd_bin;

  // =============================================================================
  // Write side
  // =============================================================================

  // Line pointers and their synchronizers clear only while both domains are
  // in reset, so that a Gray pointer never jumps while the other side samples it.
  logic             wr_clear;
  logic             wr_open;
  logic [WIDTH-1:0] wr_bin_next;
  logic [WIDTH-1:0] rd_gray_sync;

  assign wr_clear    = wr_reset && wr_peer_reset;
  assign full        = wr_gray == {~rd_gray_sync[WIDTH-1:WIDTH-2], rd_gray_sync[WIDTH-3:0]};
  assign wr_open     = !full && !wr_reset && !wr_peer_reset;
  assign wr_bin_next = wr_bin + WIDTH'(1);

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (commit && wr_open) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= to_gray(wr_bin_next);
    end
  end

  for (genvar i = 0; i < WIDTH; i++) begin : gen_rd_sync
    ffd_sync u_sync (
      .clk      (wr_clk),
      .reset    (wr_clear),
      .async_in (rd_gray[i]),
      .sync_out (rd_gray_sync[i])
    );
  end

  // =============================================================================
  // Read side
  // =============================================================================

  logic             rd_clear;
  logic             rd_reset_q;
  logic             rd_peer_reset_q;
  logic             reset_fall;
  logic             discard;
  logic [WIDTH-1:0] discard_end;
  logic             flush;
  logic             skip;
  logic             empty;
  logic             advance;
  logic [WIDTH-1:0] rd_bin_next;
  logic [WIDTH-1:0] wr_gray_sync;

  for (genvar i = 0; i < WIDTH; i++) begin : gen_wr_sync
    ffd_sync u_sync (
      .clk      (rd_clk),
      .reset    (rd_clear),
      .async_in (wr_gray[i]),
      .sync_out (wr_gray_sync[i])
    );
  end

  // ------------------------------------------------------------- discard
  // Lines committed before a reset of either domain are stepped over one
  // pointer step per cycle. While the peer is in reset the end is the live
  // synchronized write pointer. When either reset falls the end is the
  // pointer seen in that cycle, so that lines committed later are kept.
  assign rd_clear   = rd_reset && rd_peer_reset;
  assign reset_fall = (rd_reset_q && !rd_reset) || (rd_peer_reset_q && !rd_peer_reset);
  assign flush      = rd_peer_reset || reset_fall || discard;
  assign skip       = rd_peer_reset || reset_fall || (discard && rd_gray != discard_end);
  assign empty      = rd_gray == wr_gray_sync;

  always_ff @(posedge rd_clk) begin
    rd_reset_q      <= rd_reset;
    rd_peer_reset_q <= rd_peer_reset;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      discard <= 1'b0;
    end else if (reset_fall) begin
      discard <= 1'b1;
    end else if (rd_gray == discard_end) begin
      discard <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (reset_fall) begin
      discard_end <= wr_gray_sync;
    end
  end

  // ------------------------------------------------------------- read pointer
  assign line_valid  = !empty && !flush && !rd_reset;
  assign advance     = !empty && ((line_release && line_valid) || skip);
  assign rd_bin_next = rd_bin + WIDTH'(1);

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (advance) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= to_gray(rd_bin_next);
    end
  end

  // ------------------------------------------------------------- register file
  // Slot s holds words 32 x s to 32 x s + 31. Read data is zero except in the cycle after
  // a word arrives, so the core can OR the four buffers' words without a select.
  ffd_rf_2p128 #(
    .HOLD_READ_DATA (1'b0)
  ) u_file (
    .write_clk     (wr_clk),
    .write_reset   (wr_reset),
    .write         (write && wr_open),
    .write_address ({wr_bin[1:0], word}),
    .write_data    (data),
    .read_clk      (rd_clk),
    .read_reset    (rd_reset),
    .read          (read && !rd_reset),
    .read_address  ({rd_bin[1:0], read_word}),
    .read_data     (read_data)
  );

  // ------------------------------------------------------------- checks
  wr_gray_one_step: assert property (@(posedge wr_clk) disable iff (wr_clear)
    $past(wr_clear) || one_step(wr_gray, $past(wr_gray)));

  rd_gray_one_step: assert property (@(posedge rd_clk) disable iff (rd_clear)
    $past(rd_clear) || one_step(rd_gray, $past(rd_gray)));

endmodule
