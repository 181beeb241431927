// ----------------------------------------------------------------------------
// ffd_correlator.sv : projection correlator for the global shift
// ----------------------------------------------------------------------------

module ffd_correlator #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        job_valid,
  input  logic [1:0]  job_stream,
  input  logic        job_bank,
  input  logic        job_has_old,
  input  logic [4:0]  job_cols,
  input  logic [4:0]  job_rows,
  input  logic [1:0]  job_tag,
  output logic        job_start,
  output logic        job_done,
  output logic        busy,

  output logic        ram_request,
  output logic [6:0]  ram_address,
  input  logic [63:0] ram_data,

  output logic        result_valid,
  output logic [1:0]  result_stream,
  output logic [1:0]  result_tag,
  output logic        result_has_old,
  output logic [4:0]  result_x,
  output logic [15:0] result_x_spread,
  output logic [4:0]  result_y,
  output logic [15:0] result_y_spread
);

  localparam int SHIFTS      = 17;
  localparam int WINDOW      = 18;
  localparam int SUM_WIDTH   = 23;
  localparam int NORM_LENGTH = SHIFTS + 6;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    PRIME,
    RUN,
    DRAIN,
    NORM,
    FINISH
  } state_t;

  // ------------------------------------------------------------- job
  state_t     state;
  logic [4:0] count;
  logic [1:0] stream;
  logic       bank;
  logic       has_old;
  logic [4:0] cols;
  logic [4:0] rows;
  logic [1:0] tag;
  logic       vector;
  logic [6:0] setup_length;
  logic [6:0] vector_length;
  logic [4:0] words;

  assign setup_length = vector ? {rows, 2'b00} : {cols, 2'b00};

  // The vector's length gates the window's shift enable, so it comes from a register. SETUP
  // loads it one cycle before PRIME first reads it, and it holds until the next SETUP.
  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      vector_length <= setup_length;
    end
  end

  // The word count is read from the length register. A register of its own would hold the
  // same bits, and synthesis merges such copies into one, which leaves the RTL's copy with no
  // register of the netlist to compare against.
  assign words = vector_length[6:2];

  assign job_start = (state == IDLE) && job_valid;
  assign busy      = (state != IDLE) || job_done;

  // ------------------------------------------------------------- word reads
  logic       feeding;
  logic [4:0] cur_requested;
  logic [4:0] old_requested;
  logic [2:0] flight_valid;
  logic [2:0] flight_old;
  logic [1:0] cur_flight;
  logic [1:0] old_flight;
  logic [1:0] cur_count;
  logic [1:0] old_count;
  logic       cur_want;
  logic       old_want;
  logic       read_cur;
  logic       read_old;
  logic       prefer_old;

  assign feeding = (state == PRIME) || (state == RUN);

  always_comb begin
    cur_flight = 2'd0;
    old_flight = 2'd0;
    for (int f = 0; f < 3; f++) begin
      cur_flight = cur_flight + {1'b0, flight_valid[f] && !flight_old[f]};
      old_flight = old_flight + {1'b0, flight_valid[f] && flight_old[f]};
    end
  end

  assign cur_want  = feeding && (cur_requested < words) &&
                     ({1'b0, cur_count} + {1'b0, cur_flight} < 3'd2);
  assign old_want  = feeding && (old_requested < words) &&
                     ({1'b0, old_count} + {1'b0, old_flight} < 3'd2);
  assign read_old  = old_want && (!cur_want || prefer_old);
  assign read_cur  = cur_want && !read_old;

  assign ram_request = read_cur || read_old;
  assign ram_address = read_old ? {!bank, vector, old_requested} : {bank, vector, cur_requested};

  always_ff @(posedge clk) begin
    if (reset) begin
      flight_valid <= 3'd0;
      flight_old   <= 3'd0;
      prefer_old   <= 1'b1;
    end else begin
      flight_valid <= {flight_valid[1:0], ram_request};
      flight_old   <= {flight_old[1:0], read_old};
      if (ram_request) begin
        prefer_old <= read_cur;
      end
    end
  end

  // ------------------------------------------------------------- bin feeds
  logic        cur_available;
  logic        old_available;
  logic [15:0] cur_bin;
  logic [15:0] old_bin;
  logic        cur_pop;
  logic        old_pop;

  ffd_bin_feed u_cur_feed (
    .clk       (clk),
    .reset     (reset),
    .clear     (state == SETUP),
    .push      (flight_valid[2] && !flight_old[2]),
    .push_word (ram_data),
    .pop       (cur_pop),
    .available (cur_available),
    .count     (cur_count),
    .head      (cur_bin)
  );

  ffd_bin_feed u_old_feed (
    .clk       (clk),
    .reset     (reset),
    .clear     (state == SETUP),
    .push      (flight_valid[2] && flight_old[2]),
    .push_word (ram_data),
    .pop       (old_pop),
    .available (old_available),
    .count     (old_count),
    .head      (old_bin)
  );

  // ------------------------------------------------------------- window of old bins
  // Window entry j holds old bin i - 8 + j, so the pair (i, d) reads entry d + 8 and
  // the pair (i + 1, d) reads entry d + 9.
  logic [WINDOW-1:0][15:0] window;
  logic [WINDOW-1:0]       window_ok;
  logic [15:0]             cur0;
  logic [15:0]             cur1;
  logic                    cur0_ok;
  logic                    cur1_ok;
  logic [7:0]              cur_next;
  logic [7:0]              old_next;
  logic [6:0]              position;
  logic [4:0]              first_shift;
  logic                    advance;
  logic                    old_ready;
  logic                    cur_ready;
  logic                    old_exhausted;
  logic                    cur_exhausted;
  logic                    prime_step;
  logic                    run_step;
  logic                    shift_old;
  logic                    shift_cur;

  assign advance    = ({1'b0, first_shift} + 6'(LANES)) >= 6'(SHIFTS);
  assign old_ready  = old_exhausted || old_available;
  assign cur_ready  = cur_exhausted || cur_available;
  assign prime_step = (state == PRIME) && old_ready && ((count >= 5'd2) || cur_ready);
  assign run_step   = (state == RUN) && (!advance || (old_ready && cur_ready));
  assign shift_old  = prime_step || (run_step && advance);
  assign shift_cur  = (prime_step && (count < 5'd2)) || (run_step && advance);
  assign old_pop    = shift_old && !old_exhausted;
  assign cur_pop    = shift_cur && !cur_exhausted;

  // Each feed's end of vector is compared one step ahead and kept in a register, so that no
  // comparison stands in front of the window's shift enable.
  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      window_ok     <= '0;
      cur0_ok       <= 1'b0;
      cur1_ok       <= 1'b0;
      cur_next      <= 8'd0;
      old_next      <= 8'd0;
      old_exhausted <= (setup_length == 7'd0);
      cur_exhausted <= (setup_length == 7'd0);
    end else begin
      if (shift_old) begin
        window[WINDOW-2:0]    <= window[WINDOW-1:1];
        window_ok[WINDOW-2:0] <= window_ok[WINDOW-1:1];
        window[WINDOW-1]      <= old_bin;
        window_ok[WINDOW-1]   <= old_pop;
        old_next              <= old_next + 8'd1;
        old_exhausted         <= (8'(old_next + 8'd1) >= {1'b0, vector_length});
      end
      if (shift_cur) begin
        cur0          <= cur1;
        cur0_ok       <= cur1_ok;
        cur1          <= cur_bin;
        cur1_ok       <= cur_pop;
        cur_next      <= cur_next + 8'd1;
        cur_exhausted <= (8'(cur_next + 8'd1) >= {1'b0, vector_length});
      end
    end
  end

  // ------------------------------------------------------------- lane operands
  logic [LANES-1:0][15:0] lane_cur;
  logic [LANES-1:0][15:0] lane_old;
  logic [LANES-1:0]       lane_ok;
  logic                   lane_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= run_step;
    end
  end

  // Lane and difference registers load every cycle of a job. Only steps marked valid reach
  // the accumulators, so they need no enable.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (int'(first_shift) + l < SHIFTS) begin
        lane_cur[l] <= cur0;
        lane_old[l] <= window[int'(first_shift) + l];
        lane_ok[l]  <= cur0_ok && window_ok[int'(first_shift) + l];
      end else begin
        lane_cur[l] <= cur1;
        lane_old[l] <= window[int'(first_shift) + l - 16];
        lane_ok[l]  <= cur1_ok && window_ok[int'(first_shift) + l - 16];
      end
    end
  end

  // ------------------------------------------------------------- absolute differences
  logic [LANES-1:0][15:0] difference;
  logic                   difference_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!lane_ok[l]) begin
        difference[l] <= 16'd0;
      end else if (lane_cur[l] >= lane_old[l]) begin
        difference[l] <= lane_cur[l] - lane_old[l];
      end else begin
        difference[l] <= lane_old[l] - lane_cur[l];
      end
    end
  end

  // ------------------------------------------------------------- accumulator ring
  // Slot p holds the sum of shift (p + first_shift) mod 17, so lane l always adds into
  // slot l. The ring turns by LANES slots with every step, which keeps that true without
  // routing lanes to accumulators.
  logic [SHIFTS-1:0][SUM_WIDTH-1:0] sum;

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      sum <= '0;
    end else if (difference_valid) begin
      for (int p = 0; p < SHIFTS; p++) begin
        if ((p + LANES) % SHIFTS < LANES) begin
          sum[p] <= sum[(p + LANES) % SHIFTS] + {7'd0, difference[(p + LANES) % SHIFTS]};
        end else begin
          sum[p] <= sum[(p + LANES) % SHIFTS];
        end
      end
    end
  end

  // ------------------------------------------------------------- normalization
  // Shifts are visited as 0, -1, +1, -2, +2 and so on, so that a strict minimum keeps
  // the smallest magnitude and then the negative shift on a tie.
  logic [4:0] visit_shift;
  logic [3:0] visit_magnitude;
  logic [4:0] visit_index;
  logic [4:0] visit_slot;
  logic [6:0] overlap;
  logic       visit_valid;

  assign visit_magnitude = 4'((count + 5'd1) >> 1);
  assign visit_shift     = count[0] ? 5'(-visit_magnitude) : {1'b0, visit_magnitude};
  assign visit_index     = 5'(visit_shift + 5'd8);
  assign visit_slot      = (visit_index >= first_shift) ? 5'(visit_index - first_shift)
                                                        : 5'(visit_index + 5'(SHIFTS) - first_shift);
  assign overlap         = vector_length - {3'd0, visit_magnitude};
  assign visit_valid     = (state == NORM) && (count < 5'(SHIFTS));

  logic [127:0][14:0] reciprocal;

  for (genvar c = 0; c < 128; c++) begin : gen_reciprocal
    assign reciprocal[c] = (c < 4) ? 15'd0 : 15'(65536 / c);
  end

  logic [4:0]           norm_valid;
  logic [4:0][4:0]      norm_shift;
  logic [4:0]           norm_qualifies;
  logic [SUM_WIDTH-1:0] visit_sum;
  logic [6:0]           visit_overlap;
  logic [SUM_WIDTH-1:0] multiplicand;
  logic [SUM_WIDTH+1:0] multiplicand_triple;
  logic [14:0]          multiplier;
  logic [3:0][26:0]     product_quarter;
  logic [1:0][30:0]     product_half;
  logic [SUM_WIDTH-1:0] norm;

  always_ff @(posedge clk) begin
    if (reset) begin
      norm_valid <= '0;
    end else begin
      norm_valid <= {norm_valid[3:0], visit_valid};
    end
  end

  always_ff @(posedge clk) begin
    norm_shift[0]     <= visit_shift;
    norm_qualifies[0] <= ({overlap, 1'b0} >= {1'b0, vector_length});
    visit_sum         <= sum[visit_slot];
    visit_overlap     <= overlap;
    for (int n = 1; n < 5; n++) begin
      norm_shift[n]     <= norm_shift[n-1];
      norm_qualifies[n] <= norm_qualifies[n-1];
    end
  end

  // ------------------------------------------------------------- reciprocal multiply
  // Radix-4 digits of the reciprocal select 0, 1, 2 or 3 times the sum, and three adder
  // stages combine the eight terms.
  logic [7:0][SUM_WIDTH+1:0] product_term;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      case (2'(({1'b0, multiplier} >> (2 * j))))
        2'd0:    product_term[j] = '0;
        2'd1:    product_term[j] = {2'b00, multiplicand};
        2'd2:    product_term[j] = {1'b0, multiplicand, 1'b0};
        default: product_term[j] = multiplicand_triple;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    multiplicand        <= visit_sum;
    multiplicand_triple <= {2'b00, visit_sum} + {1'b0, visit_sum, 1'b0};
    multiplier          <= reciprocal[visit_overlap];
    for (int m = 0; m < 4; m++) begin
      product_quarter[m] <= {2'b00, product_term[2*m]} + {product_term[2*m+1], 2'b00};
    end
    for (int m = 0; m < 2; m++) begin
      product_half[m] <= {4'd0, product_quarter[2*m]} + {product_quarter[2*m+1], 4'd0};
    end
    norm <= SUM_WIDTH'(({8'd0, product_half[0]} + {product_half[1], 8'd0}) >> 16);
  end

  // ------------------------------------------------------------- minimum and maximum
  logic                 have_norm;
  logic [SUM_WIDTH-1:0] norm_min;
  logic [SUM_WIDTH-1:0] norm_max;
  logic [4:0]           best_shift;
  logic [SUM_WIDTH-1:0] spread;
  logic [15:0]          spread_limited;

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      have_norm <= 1'b0;
    end else if (norm_valid[4] && norm_qualifies[4]) begin
      have_norm <= 1'b1;
      if (!have_norm || (norm < norm_min)) begin
        norm_min   <= norm;
        best_shift <= norm_shift[4];
      end
      if (!have_norm || (norm > norm_max)) begin
        norm_max <= norm;
      end
    end
  end

  assign spread         = norm_max - norm_min;
  assign spread_limited = (spread > SUM_WIDTH'(16'hffff)) ? 16'hffff : spread[15:0];

  // ------------------------------------------------------------- sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state           <= IDLE;
      count           <= 5'd0;
      vector          <= 1'b0;
      cur_requested   <= 5'd0;
      old_requested   <= 5'd0;
      first_shift     <= 5'd0;
      position        <= 7'd0;
      job_done        <= 1'b0;
      result_valid    <= 1'b0;
      result_x        <= 5'd0;
      result_x_spread <= 16'd0;
      result_y        <= 5'd0;
      result_y_spread <= 16'd0;
    end else begin
      job_done     <= 1'b0;
      result_valid <= 1'b0;

      if (read_cur) begin
        cur_requested <= cur_requested + 5'd1;
      end
      if (read_old) begin
        old_requested <= old_requested + 5'd1;
      end

      case (state)
        IDLE: begin
          vector <= 1'b0;
          if (job_valid) begin
            stream  <= job_stream;
            bank    <= job_bank;
            has_old <= job_has_old;
            cols    <= job_cols;
            rows    <= job_rows;
            tag     <= job_tag;
            if (job_has_old) begin
              state <= SETUP;
            end else begin
              state    <= FINISH;
              result_x <= 5'd0;
              result_y <= 5'd0;
            end
          end
        end

        SETUP: begin
          count         <= 5'd0;
          cur_requested <= 5'd0;
          old_requested <= 5'd0;
          first_shift   <= 5'd0;
          position      <= 7'd0;
          state         <= PRIME;
        end

        PRIME: begin
          if (prime_step) begin
            count <= count + 5'd1;
            if (count == 5'd9) begin
              state <= RUN;
            end
          end
        end

        RUN: begin
          if (run_step) begin
            if (advance) begin
              first_shift <= 5'(first_shift + 5'(LANES) - 5'(SHIFTS));
              position    <= position + 7'd1;
              if (position == vector_length - 7'd1) begin
                state <= DRAIN;
                count <= 5'd0;
              end
            end else begin
              first_shift <= 5'(first_shift + 5'(LANES));
            end
          end
        end

        DRAIN: begin
          count <= count + 5'd1;
          if (count == 5'd3) begin
            state <= NORM;
            count <= 5'd0;
          end
        end

        NORM: begin
          count <= count + 5'd1;
          if (count == 5'(NORM_LENGTH - 1)) begin
            if (vector) begin
              result_y        <= best_shift;
              result_y_spread <= spread_limited;
              state           <= FINISH;
            end else begin
              result_x        <= best_shift;
              result_x_spread <= spread_limited;
              vector          <= 1'b1;
              state           <= SETUP;
            end
          end
        end

        FINISH: begin
          job_done     <= 1'b1;
          result_valid <= 1'b1;
          state        <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign result_stream  = stream;
  assign result_tag     = tag;
  assign result_has_old = has_old;

  length_loaded: assert property (@(posedge clk) disable iff (reset)
    (state == IDLE) || (state == SETUP) || (state == FINISH) ||
    ((vector_length == setup_length) && (words == (vector ? rows : cols))));

  feeds_exhausted: assert property (@(posedge clk) disable iff (reset)
    (state == IDLE) || (state == SETUP) || (state == FINISH) ||
    ((old_exhausted == (old_next >= {1'b0, vector_length})) &&
     (cur_exhausted == (cur_next >= {1'b0, vector_length}))));

endmodule
