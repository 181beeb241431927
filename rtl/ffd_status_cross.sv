// ----------------------------------------------------------------------------
// ffd_status_cross.sv : status and error toggle handshake to apb
// ----------------------------------------------------------------------------

module ffd_status_cross #(
  parameter int WIDTH = 128,
  parameter int FLAGS = 8
) (
  // source side, rx or core domain
  input  logic             src_clk,
  input  logic             src_reset,
  input  logic             src_peer_reset,
  input  logic [WIDTH-1:0] src_status,
  input  logic [FLAGS-1:0] src_flag,

  // destination side, apb domain
  input  logic             dst_clk,
  input  logic             dst_reset,
  input  logic             dst_peer_reset,
  output logic [WIDTH-1:0] dst_status,
  output logic             dst_current,
  output logic [FLAGS-1:0] dst_flag
);

  // ------------------------------------------------------------- handshake state
  logic             src_clear;
  logic             dst_clear;
  logic             request_toggle;
  logic             acknowledge_toggle;
  logic             request_seen;
  logic             acknowledge_seen;
  logic             start;
  logic             capture;
  logic             stale;
  logic [WIDTH-1:0] held_status;
  logic [FLAGS-1:0] held_flag;
  logic [FLAGS-1:0] flag_collect;

  // Toggles and their synchronizers clear only while both domains are in reset.
  assign src_clear = src_reset & src_peer_reset;
  assign dst_clear = dst_reset & dst_peer_reset;

  // ============================================================= source side
  ffd_sync u_acknowledge_sync (
    .clk      (src_clk),
    .reset    (src_clear),
    .async_in (acknowledge_toggle),
    .sync_out (acknowledge_seen)
  );

  assign start = ~src_reset & ~src_peer_reset & (request_toggle == acknowledge_seen);

  always_ff @(posedge src_clk) begin
    if (src_clear) begin
      request_toggle <= 1'b0;
    end else if (start) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge src_clk) begin
    if (start) begin
      held_status <= src_status;
      held_flag   <= flag_collect | src_flag;
    end
  end

  // ------------------------------------------------------------- flag collection
  // Error pulses are gathered between snapshots, so none is lost however
  // short it is. The collection is kept through a reset of the source, which
  // takes no snapshot, so the pulses of the cycles before that reset and of
  // its first cycle go with the first snapshot after it.
  always_ff @(posedge src_clk) begin
    if (src_peer_reset || start) begin
      flag_collect <= '0;
    end else begin
      flag_collect <= flag_collect | src_flag;
    end
  end

  // ============================================================= destination side
  ffd_sync u_request_sync (
    .clk      (dst_clk),
    .reset    (dst_clear),
    .async_in (request_toggle),
    .sync_out (request_seen)
  );

  assign capture = ~dst_reset & (request_seen != acknowledge_toggle);

  always_ff @(posedge dst_clk) begin
    if (dst_clear) begin
      acknowledge_toggle <= 1'b0;
    end else if (capture) begin
      acknowledge_toggle <= ~acknowledge_toggle;
    end
  end

  // ------------------------------------------------------------- status copy
  // The copy reads as the source's reset state while the source is in reset,
  // and a snapshot taken before that reset is dropped.
  always_ff @(posedge dst_clk) begin
    if (dst_reset || dst_peer_reset) begin
      dst_status <= '0;
    end else if (capture) begin
      dst_status <= held_status;
    end
  end

  // ------------------------------------------------------------- copy freshness
  // A request still pending when the apb reset ends carries a snapshot from
  // before the reset, so the copy is current only from the capture after it,
  // or while it holds the source's reset state.
  always_ff @(posedge dst_clk) begin
    if (dst_reset) begin
      stale       <= request_seen != acknowledge_toggle;
      dst_current <= 1'b0;
    end else if (dst_peer_reset) begin
      stale       <= 1'b0;
      dst_current <= 1'b1;
    end else if (capture) begin
      stale       <= 1'b0;
      dst_current <= dst_current | ~stale;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (dst_reset) begin
      dst_flag <= '0;
    end else begin
      dst_flag <= capture ? held_flag : '0;
    end
  end

  // ------------------------------------------------------------- assertions
  held_stable : assert property (
    @(posedge src_clk) disable iff (src_clear)
    !$past(request_toggle != acknowledge_seen) || ((held_status == $past(held_status)) && (held_flag == $past(held_flag)))
  );

endmodule
