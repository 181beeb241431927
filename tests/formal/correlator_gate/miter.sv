// ----------------------------------------------------------------------------
// miter.sv : gated correlator against the one on a free-running clock
// ----------------------------------------------------------------------------

module correlator_gate_miter (
  input  logic        reset_next,
  input  logic        job_valid_next,
  input  logic [1:0]  job_stream_next,
  input  logic        job_bank_next,
  input  logic        job_has_old_next,
  input  logic [4:0]  job_cols_next,
  input  logic [4:0]  job_rows_next,
  input  logic [1:0]  job_tag_next,
  input  logic [63:0] ram_data_next
);

  localparam int WIDTH = 1 + 1 + 1 + 1 + 7 + 1 + 2 + 2 + 1 + 5 + 16 + 5 + 16;

  // ------------------------------------------------------------- clock and inputs
  // core_clk toggles at every solver step. Inputs come from flops on it, as in
  // the core path, so they are stable while the gate's latch is open.
  (* gclk *) logic formal_clock;

  logic clk = 1'b0;

  always_ff @(posedge formal_clock) begin
    clk <= !clk;
  end

  logic        reset;
  logic        job_valid;
  logic [1:0]  job_stream;
  logic        job_bank;
  logic        job_has_old;
  logic [4:0]  job_cols;
  logic [4:0]  job_rows;
  logic [1:0]  job_tag;
  logic [63:0] ram_data;

  always_ff @(posedge clk) begin
    reset       <= reset_next;
    job_valid   <= job_valid_next;
    job_stream  <= job_stream_next;
    job_bank    <= job_bank_next;
    job_has_old <= job_has_old_next;
    job_cols    <= job_cols_next;
    job_rows    <= job_rows_next;
    job_tag     <= job_tag_next;
    ram_data    <= ram_data_next;
  end

  // ------------------------------------------------------------- gates, as in the core path
  logic [WIDTH-1:0] original;
  logic [WIDTH-1:0] mutant;
  logic             original_clk;
  logic             mutant_clk;

  ffd_icg u_original_gate (
    .clk         (clk),
    .enable      (reset || job_valid || original[2]),
    .test_enable (1'b0),
    .gated_clk   (original_clk)
  );

  ffd_icg_mutant u_mutant_gate (
    .clk         (clk),
    .enable      (reset || job_valid || mutant[2]),
    .test_enable (1'b0),
    .gated_clk   (mutant_clk)
  );

  // ------------------------------------------------------------- correlators
  ffd_correlator #(
    .LANES (4)
  ) u_original (
    .clk             (original_clk),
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

  ffd_correlator #(
    .LANES (4)
  ) u_mutant (
    .clk             (mutant_clk),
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

  // ------------------------------------------------------------- start and grid limits
  // Both copies start from zeros, so the assertions below already hold in the
  // first step, and reset is high in the first clock cycle.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset_next);
    end
    if (job_valid) begin
      assume ((job_cols >= 5'd8) && (job_cols <= 5'd30));
      assume ((job_rows >= 5'd2) && (job_rows <= 5'd24));
    end
  end

  // ------------------------------------------------------------- invariants of the original
  // While the gate is closed the correlator is idle with its pipelines empty,
  // so the extra edges of the free-running copy reload only registers that
  // nothing reads before the next job refills them.
  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] SETUP  = 3'd1;
  localparam logic [2:0] PRIME  = 3'd2;
  localparam logic [2:0] DRAIN  = 3'd4;
  localparam logic [2:0] NORM   = 3'd5;
  localparam logic [2:0] FINISH = 3'd6;

  logic [2:0] state;
  logic [4:0] count;

  assign state = u_original.state;
  assign count = u_original.count;

  always_comb begin
    assert (state <= FINISH);
    assert ((u_original.flight_old & ~u_original.flight_valid) == 3'd0);
    assert (u_original.result_valid == u_original.job_done);
    if (u_original.job_done) begin
      assert (state == IDLE);
    end
    if ((state == IDLE) && !u_original.job_done) begin
      assert (!u_original.vector);
    end
    if (state == NORM) begin
      for (int n = 0; n < 5; n++) begin
        assert (u_original.norm_valid[n] == ((count > 5'(n)) && (count - 5'(n) - 5'd1 < 5'd17)));
      end
    end else begin
      assert (u_original.norm_valid == 5'd0);
    end
    if (state == DRAIN) begin
      assert ((count == 5'd0) || (!u_original.lane_valid && !u_original.flight_valid[0]));
      assert ((count <= 5'd1) || (!u_original.difference_valid && (u_original.flight_valid[1:0] == 2'd0)));
      assert ((count <= 5'd2) || (u_original.flight_valid == 3'd0));
    end
    if ((state == IDLE) || (state == SETUP) || (state == NORM) || (state == FINISH)) begin
      assert (u_original.flight_valid == 3'd0);
    end
    if ((state == IDLE) || (state == SETUP) || (state == PRIME) || (state == NORM) || (state == FINISH)) begin
      assert (!u_original.lane_valid && !u_original.difference_valid);
    end

    // The correlator's own length checks are sampled only at edges of its
    // clock, too few of which fall in the induction window, so they are
    // repeated here for every step.
    if ((state != IDLE) && (state != SETUP) && (state != FINISH)) begin
      assert (u_original.vector_length == u_original.setup_length);
      assert (u_original.words == (u_original.vector ? u_original.rows : u_original.cols));
      assert (u_original.old_exhausted == (u_original.old_next >= {1'b0, u_original.vector_length}));
      assert (u_original.cur_exhausted == (u_original.cur_next >= {1'b0, u_original.vector_length}));
    end
  end

  // ------------------------------------------------------------- equal state and outputs
  always_comb begin
`include "equal.svh"
    if (u_original.lane_valid) begin
      assert (u_original.lane_cur == u_mutant.lane_cur);
      assert (u_original.lane_old == u_mutant.lane_old);
      assert (u_original.lane_ok == u_mutant.lane_ok);
    end
    if (u_original.difference_valid) begin
      assert (u_original.difference == u_mutant.difference);
    end
    if (u_original.norm_valid[0]) begin
      assert (u_original.visit_sum == u_mutant.visit_sum);
      assert (u_original.visit_overlap == u_mutant.visit_overlap);
    end
    if (u_original.norm_valid[1]) begin
      assert (u_original.multiplicand == u_mutant.multiplicand);
      assert (u_original.multiplicand_triple == u_mutant.multiplicand_triple);
      assert (u_original.multiplier == u_mutant.multiplier);
    end
    if (u_original.norm_valid[2]) begin
      assert (u_original.product_quarter == u_mutant.product_quarter);
    end
    if (u_original.norm_valid[3]) begin
      assert (u_original.product_half == u_mutant.product_half);
    end
    if (u_original.norm_valid[4]) begin
      assert (u_original.norm == u_mutant.norm);
    end
    for (int n = 0; n < 5; n++) begin
      if (u_original.norm_valid[n]) begin
        assert (u_original.norm_shift[n] == u_mutant.norm_shift[n]);
        assert (u_original.norm_qualifies[n] == u_mutant.norm_qualifies[n]);
      end
    end
    assert (original == mutant);
  end

endmodule
