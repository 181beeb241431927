// ----------------------------------------------------------------------------
// miter.sv : correlator against its lane-valid mutant at LANES = 4
// ----------------------------------------------------------------------------

module lane_valid_miter (
  input  logic        clk,
  input  logic        reset,
  input  logic        job_valid,
  input  logic [1:0]  job_stream,
  input  logic        job_bank,
  input  logic        job_has_old,
  input  logic [4:0]  job_cols,
  input  logic [4:0]  job_rows,
  input  logic [1:0]  job_tag,
  input  logic [63:0] ram_data
);

  localparam int WIDTH = 1 + 1 + 1 + 1 + 7 + 1 + 2 + 2 + 1 + 5 + 16 + 5 + 16;

  logic [WIDTH-1:0] original;
  logic [WIDTH-1:0] mutant;

  ffd_correlator #(
    .LANES (4)
  ) u_original (
    .clk             (clk),
    .reset           (reset),
    .job_valid       (job_valid),
    .job_stream      (job_stream),
    .job_bank        (job_bank),
    .job_has_old     (job_has_old),
    .job_cols        (job_cols),
    .job_rows        (job_rows),
    .job_tag         (job_tag),
    .job_start       (original[0]),
    .job_done        (original[1]),
    .busy            (original[2]),
    .ram_request     (original[3]),
    .ram_address     (original[10:4]),
    .ram_data        (ram_data),
    .result_valid    (original[11]),
    .result_stream   (original[13:12]),
    .result_tag      (original[15:14]),
    .result_has_old  (original[16]),
    .result_x        (original[21:17]),
    .result_x_spread (original[37:22]),
    .result_y        (original[42:38]),
    .result_y_spread (original[58:43])
  );

  ffd_correlator_mutant #(
    .LANES (4)
  ) u_mutant (
    .clk             (clk),
    .reset           (reset),
    .job_valid       (job_valid),
    .job_stream      (job_stream),
    .job_bank        (job_bank),
    .job_has_old     (job_has_old),
    .job_cols        (job_cols),
    .job_rows        (job_rows),
    .job_tag         (job_tag),
    .job_start       (mutant[0]),
    .job_done        (mutant[1]),
    .busy            (mutant[2]),
    .ram_request     (mutant[3]),
    .ram_address     (mutant[10:4]),
    .ram_data        (ram_data),
    .result_valid    (mutant[11]),
    .result_stream   (mutant[13:12]),
    .result_tag      (mutant[15:14]),
    .result_has_old  (mutant[16]),
    .result_x        (mutant[21:17]),
    .result_x_spread (mutant[37:22]),
    .result_y        (mutant[42:38]),
    .result_y_spread (mutant[58:43])
  );

  // both copies start from the same zero state under reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // grid limits of the specification
  always_comb begin
    if (!started) begin
      assume (reset);
    end
    if (job_valid) begin
      assume ((job_cols >= 5'd8) && (job_cols <= 5'd30));
      assume ((job_rows >= 5'd2) && (job_rows <= 5'd24));
    end
  end

  // ------------------------------------------------------------- invariants of the original
  // The lane past bin i + 1 only exists at first_shift 14 to 16. These
  // invariants tie first_shift and the next current bin to the position, so
  // that such a step never falls on the last position, which is 3 mod 4.
  localparam logic [2:0] IDLE  = 3'd0;
  localparam logic [2:0] PRIME = 3'd2;
  localparam logic [2:0] RUN   = 3'd3;

  logic [2:0] state;
  logic [6:0] length;
  logic [6:0] position;
  logic [4:0] first_shift;

  assign state       = u_original.state;
  assign length      = u_original.vector_length;
  assign position    = u_original.position;
  assign first_shift = u_original.first_shift;

  always_comb begin
    if (started) begin
      assert (first_shift <= 5'd16);
      if (state != IDLE) begin
        assert ((u_original.cols >= 5'd8) && (u_original.cols <= 5'd30));
        assert ((u_original.rows >= 5'd2) && (u_original.rows <= 5'd24));
      end
      if (state == PRIME) begin
        assert (first_shift == 5'd0);
        assert (position == 7'd0);
        assert (u_original.count <= 5'd9);
        assert (u_original.cur_next == ((u_original.count < 5'd2) ? {3'd0, u_original.count} : 8'd2));
        if (u_original.count >= 5'd2) begin
          assert (u_original.cur1_ok == (7'd1 < length));
        end
      end else if (state == RUN) begin
        assert (((first_shift[1:0] + position[1:0]) & 2'd3) == 2'd0);
        assert (position < length);
        assert (u_original.cur_next == {1'b0, position} + 8'd2);
        assert (u_original.cur1_ok == (position + 7'd1 < length));
      end else begin
        assert (first_shift == 5'd0);
      end
    end
  end

  // ------------------------------------------------------------- equal state and outputs
  always_comb begin
    if (started) begin
`include "equal.svh"
      assert (original == mutant);
    end
  end

endmodule
