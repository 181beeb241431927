// ----------------------------------------------------------------------------
// ffd_rx_path.sv : rx domain unpacker, accumulators and tile state
// ----------------------------------------------------------------------------

module ffd_rx_path
  import ffd_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      core_reset,
  // The rx domain has no unit clock gate, so its test enable is not used.
  // verilator lint_off UNUSEDSIGNAL
  input  logic                      scan_enable,
  // verilator lint_on UNUSEDSIGNAL

  input  logic                      in_valid,
  input  logic [31:0]               in_data,
  input  logic [1:0]                in_stream,
  input  logic                      in_sof,
  input  logic                      in_eol,

  input  cfg_rx_t                   cfg,
  input  logic                      cfg_load,

  output logic                      fifo_push,
  output tile_record_t              fifo_record,
  input  logic                      fifo_full,

  output logic [3:0]                line_write,
  output logic [3:0][4:0]           line_word,
  output logic [3:0][63:0]          line_data,
  output logic [3:0]                line_commit,
  input  logic [3:0]                line_full,

  output rx_status_t                status,
  output logic [3:0]                frame_error,
  output logic [3:0]                incomplete,
  output logic [3:0]                overrun,
  output logic [3:0]                unfinished
);

  // ------------------------------------------------------------- unpacker
  logic [3:0]   word_valid;
  logic [31:0]  word_data;
  logic [9:0]   word_position;
  logic [10:0]  word_line;
  logic [3:0]   word_first;
  logic [3:0]   word_tile_start;
  logic         word_open;
  logic         word_line_end;
  logic         word_frame_end;
  cfg_rx_t      word_grid;
  logic         word_fresh;
  logic [1:0]   word_tag;

  ffd_unpack u_unpack (
    .clk             (clk),
    .reset           (reset),
    .core_reset      (core_reset),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_stream       (in_stream),
    .in_sof          (in_sof),
    .in_eol          (in_eol),
    .cfg             (cfg),
    .cfg_load        (cfg_load),
    .line_full       (line_full),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_position   (word_position),
    .word_line       (word_line),
    .word_first      (word_first),
    .word_tile_start (word_tile_start),
    .word_open       (word_open),
    .word_line_end   (word_line_end),
    .word_frame_end  (word_frame_end),
    .word_grid       (word_grid),
    .word_fresh      (word_fresh),
    .word_tag        (word_tag),
    .status          (status),
    .frame_error     (frame_error),
    .incomplete      (incomplete),
    .overrun         (overrun),
    .unfinished      (unfinished)
  );

  // ------------------------------------------------------------- stream accumulators
  logic [STREAMS-1:0]        state_read;
  logic [STREAMS-1:0][6:0]   state_read_address;
  logic [STREAMS-1:0]        state_read_valid;
  logic [79:0]               state_read_data;
  logic [STREAMS-1:0]        state_write;
  logic [STREAMS-1:0][6:0]   state_write_address;
  logic [STREAMS-1:0][79:0]  state_write_data;
  logic [STREAMS-1:0]        record_push;
  tile_record_t [STREAMS-1:0] record;

  for (genvar s = 0; s < STREAMS; s++) begin : gen_stream
    ffd_stream_acc #(
      .STREAM (s)
    ) u_stream_acc (
      .clk                 (clk),
      .reset               (reset),
      .word_valid          (word_valid[s]),
      .word_data           (word_data),
      .word_position       (word_position),
      .word_line           (word_line),
      .word_first          (word_first[s]),
      .word_tile_start     (word_tile_start[s]),
      .word_open           (word_open),
      .word_line_end       (word_line_end),
      .word_frame_end      (word_frame_end),
      .word_grid           (word_grid),
      .word_fresh          (word_fresh),
      .word_tag            (word_tag),
      .state_read          (state_read[s]),
      .state_read_address  (state_read_address[s]),
      .state_read_valid    (state_read_valid[s]),
      .state_read_data     (state_read_data),
      .state_write         (state_write[s]),
      .state_write_address (state_write_address[s]),
      .state_write_data    (state_write_data[s]),
      .record_push         (record_push[s]),
      .record              (record[s]),
      .line_write          (line_write[s]),
      .line_word           (line_word[s]),
      .line_data           (line_data[s]),
      .line_commit         (line_commit[s])
    );
  end

  // ------------------------------------------------------------- tile state
  ffd_tile_state u_tile_state (
    .clk           (clk),
    .reset         (reset),
    .read          (state_read),
    .read_address  (state_read_address),
    .read_valid    (state_read_valid),
    .read_data     (state_read_data),
    .write         (state_write),
    .write_address (state_write_address),
    .write_data    (state_write_data)
  );

  // ------------------------------------------------------------- record merge
  // Segment ends of two streams never share a cycle, so the records are
  // merged without arbitration. The merged record is registered because the
  // CRC and the FIFO's 16-way write fanout do not fit one rx cycle together.
  tile_record_t record_merged;
  logic         push_q;

  always_comb begin
    record_merged = '0;
    for (int s = 0; s < STREAMS; s++) begin
      record_merged = record_merged | (record_push[s] ? record[s] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      push_q <= 1'b0;
    end else begin
      push_q <= |record_push;
    end
  end

  always_ff @(posedge clk) begin
    fifo_record <= record_merged;
  end

  // A record that meets a full FIFO is lost, and the core finds its frame
  // incomplete.
  assign fifo_push = push_q && !fifo_full;

  one_record: assert property (@(posedge clk) disable iff (reset)
    (record_push & (record_push - 4'd1)) == 4'd0);

endmodule
