// ----------------------------------------------------------------------------
// miter.sv : column reads with stream 3's read-data enable stuck at 1
// ----------------------------------------------------------------------------

module column_read_miter (
  input  logic            clk,
  input  logic            reset,
  input  logic            rx_reset,
  input  logic [3:0]      line_valid,
  input  logic [3:0][1:0] slot,
  input  logic            job_start,
  input  logic            job_done,
  input  logic            corr_request,
  input  logic [6:0]      corr_address
);

  localparam int WIDTH = 4 + 20 + 4 + 4 + 1 + 2 + 1 + 1 + 5 + 5 + 2 + 64;

  logic [WIDTH-1:0] original;
  logic [WIDTH-1:0] mutant;

  column_reader #(
    .MUTANT (1'b0)
  ) u_original (
    .clk            (clk),
    .reset          (reset),
    .rx_reset       (rx_reset),
    .line_valid     (line_valid),
    .slot           (slot),
    .job_start      (job_start),
    .job_done       (job_done),
    .corr_request   (corr_request),
    .corr_address   (corr_address),
    .line_read      (original[3:0]),
    .line_read_word (original[23:4]),
    .line_release   (original[27:24]),
    .incomplete     (original[31:28]),
    .job_valid      (original[32]),
    .job_stream     (original[34:33]),
    .job_bank       (original[35]),
    .job_has_old    (original[36]),
    .job_cols       (original[41:37]),
    .job_rows       (original[46:42]),
    .job_tag        (original[48:47]),
    .corr_data      (original[112:49])
  );

  column_reader #(
    .MUTANT (1'b1)
  ) u_mutant (
    .clk            (clk),
    .reset          (reset),
    .rx_reset       (rx_reset),
    .line_valid     (line_valid),
    .slot           (slot),
    .job_start      (job_start),
    .job_done       (job_done),
    .corr_request   (corr_request),
    .corr_address   (corr_address),
    .line_read      (mutant[3:0]),
    .line_read_word (mutant[23:4]),
    .line_release   (mutant[27:24]),
    .incomplete     (mutant[31:28]),
    .job_valid      (mutant[32]),
    .job_stream     (mutant[34:33]),
    .job_bank       (mutant[35]),
    .job_has_old    (mutant[36]),
    .job_cols       (mutant[41:37]),
    .job_rows       (mutant[46:42]),
    .job_tag        (mutant[48:47]),
    .corr_data      (mutant[112:49])
  );

  // ------------------------------------------------------------- start
  // Both copies start from zeros, and reset is high in the first cycle.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
  end

  // ------------------------------------------------------------- invariants of the original
  // The builder reads a file word three cycles after its request: the line
  // word at META step 2 and each partial at an odd WORDS step. The file's
  // read pipeline then holds that request, so both copies load the same
  // macro word into stream 3's read data at the edge before.
  localparam logic [2:0] META  = 3'd1;
  localparam logic [2:0] WORDS = 3'd2;

  logic [2:0] state;
  logic [6:0] step;
  logic [5:0] half_step;
  logic [5:0] columns;
  logic       third;
  logic       in_line;

  assign state     = u_original.u_build.state;
  assign step      = u_original.u_build.step;
  assign half_step = step[6:1];
  assign columns   = {1'b0, u_original.u_build.line.cols};
  assign third     = (u_original.u_build.stream == 2'd3);
  assign in_line   = (half_step >= 6'd1) && (half_step <= columns);

  always_comb begin
    assert (state <= 3'd4);
    if (third && (state == META)) begin
      assert ((step != 7'd0) || u_original.gen_file[3].gen_select.u_file.read_q);
      assert ((step != 7'd1) || u_original.gen_file[3].gen_select.u_file.read_pending);
      assert (step <= 7'd2);
    end
    if (third && (state == WORDS) && in_line) begin
      if (step[0]) begin
        assert (u_original.gen_file[3].gen_select.u_file.read_q || (half_step == columns));
      end else begin
        assert (u_original.gen_file[3].gen_select.u_file.read_pending);
      end
    end
  end

  // ------------------------------------------------------------- equal state and outputs
  always_comb begin
`include "equal.svh"
    if (third && (((state == META) && (step == 7'd2)) || ((state == WORDS) && step[0] && in_line))) begin
      assert (u_original.gen_file[3].gen_select.u_file.read_data ==
              u_mutant.gen_file[3].gen_select.u_file.read_data);
    end
    assert (original == mutant);
  end

endmodule
