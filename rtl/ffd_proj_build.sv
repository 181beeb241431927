// ----------------------------------------------------------------------------
// ffd_proj_build.sv : column and row projection accumulation
// ----------------------------------------------------------------------------

module ffd_proj_build
  import ffd_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      rx_reset,

  input  logic [STREAMS-1:0]        line_valid,
  output logic [STREAMS-1:0]        line_read,
  output logic [STREAMS-1:0][4:0]   line_read_word,
  input  logic [STREAMS-1:0][63:0]  line_read_data,
  output logic [STREAMS-1:0]        line_release,
  output logic [STREAMS-1:0]        incomplete,

  output logic                      job_valid,
  output logic [1:0]                job_stream,
  output logic                      job_bank,
  output logic                      job_has_old,
  output logic [4:0]                job_cols,
  output logic [4:0]                job_rows,
  output logic [1:0]                job_tag,
  input  logic                      job_start,
  input  logic                      job_done,

  input  logic                      corr_request,
  input  logic [6:0]                corr_address,
  output logic [63:0]               corr_data
);

  typedef enum logic [2:0] {
    IDLE,
    META,
    WORDS,
    RELEASE,
    HOLD
  } state_t;

  // ------------------------------------------------------------- per-stream frame state
  logic [STREAMS-1:0]       frame_active;
  logic [STREAMS-1:0][10:0] expected_line;
  logic [STREAMS-1:0]       frame_bank;
  logic [STREAMS-1:0]       done_valid;
  logic [STREAMS-1:0]       done_bank;
  logic [STREAMS-1:0][4:0]  done_cols;
  logic [STREAMS-1:0][4:0]  done_rows;
  logic [STREAMS-1:0][22:0] row_sum;
  logic [STREAMS-1:0]       correlation_pending;

  // ------------------------------------------------------------- line sequencer
  state_t     state;
  logic [1:0] scan;
  logic [1:0] stream;
  logic [6:0] step;
  logic       eligible;

  logic [63:0] partials;
  line_meta_t  meta;
  /* verilator lint_off UNUSEDSIGNAL */
  line_meta_t line;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       first_line;
  logic       bank;
  logic       row_end;
  logic [6:0] write_end;

  assign eligible = line_valid[scan] && !correlation_pending[scan] && !rx_reset;
  assign meta     = partials[$bits(line_meta_t)-1:0];

  // A column buffer drives its read data only in the cycle after the word arrives, so the
  // four buffers are ORed without the stream select. The select would otherwise run to the
  // south edge and the selected word back north within one cycle.
  always_comb begin
    partials = '0;
    for (int s = 0; s < STREAMS; s++) begin
      partials = partials | line_read_data[s];
    end
  end

  logic meta_start;
  logic meta_continue;

  assign meta_start    = (meta.line == 11'd0);
  assign meta_continue = frame_active[stream] && (meta.line == expected_line[stream]);

  // ------------------------------------------------------------- word schedule
  // Column-buffer reads go out on even steps and RAM reads on odd steps, so that every RAM
  // write (even step 2w+4) meets neither a RAM read nor the read data it depends on.
  logic [5:0] half_step;
  logic [4:0] read_word;
  logic [4:0] write_word;
  logic       column_read;
  logic       ram_read;
  logic       partial_ready;
  logic       column_write;
  logic       row_read;
  logic       row_write;

  assign half_step     = step[6:1];
  assign read_word     = half_step[4:0];
  assign write_word    = 5'(half_step - 6'd2);
  assign column_read   = (state == WORDS) && !step[0] && (half_step < {1'b0, line.cols});
  assign ram_read      = (state == WORDS) && step[0] && (half_step < {1'b0, line.cols}) && !first_line;
  assign partial_ready = (state == WORDS) && step[0] && (half_step >= 6'd1) &&
                         (half_step <= {1'b0, line.cols});
  assign column_write  = (state == WORDS) && !step[0] && (half_step >= 6'd2) &&
                         (half_step <= {1'b0, line.cols} + 6'd1);
  assign row_read      = (state == WORDS) && row_end && (line.line[5:4] != 2'd0) &&
                         (step == {line.cols, 1'b0} + 7'd3);
  assign row_write     = (state == WORDS) && row_end && (step == write_end);

  // ------------------------------------------------------------- partial scaling
  logic [3:0][5:0] scaled;
  logic [13:0]     partial_sum;

  always_ff @(posedge clk) begin
    if (partial_ready) begin
      for (int j = 0; j < 4; j++) begin
        scaled[j] <= 6'(({1'b0, partials[16*j +: 12]} + {6'd0, line.line[6:0]}) >> 7);
      end
      partial_sum <= {2'd0, partials[11:0]}  + {2'd0, partials[27:16]} +
                     {2'd0, partials[43:32]} + {2'd0, partials[59:48]};
    end
  end

  // ------------------------------------------------------------- RAM requests
  logic [STREAMS-1:0][63:0] ram_read_data;
  logic [63:0]              accumulate_data;
  logic [63:0]              row_data;
  logic [15:0]              row_bin;
  logic [63:0]              stream_data;
  logic [22:0]              stream_row_sum;
  logic                     acc_request;
  logic                     acc_write;
  logic [6:0]               acc_address;
  logic [63:0]              acc_write_data;

  assign stream_data    = ram_read_data[stream];
  assign stream_row_sum = row_sum[stream];
  assign row_bin        = 16'(stream_row_sum >> 7);

  // Place the row bin with constant slices. A variable part-select write netlists as a
  // select at a negative offset, which some simulators place at the wrong bits.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (first_line) begin
        accumulate_data[16*j +: 16] = {10'd0, scaled[j]};
      end else begin
        accumulate_data[16*j +: 16] = stream_data[16*j +: 16] + {10'd0, scaled[j]};
      end

      if (line.line[5:4] == 2'(j)) begin
        row_data[16*j +: 16] = row_bin;
      end else if (line.line[5:4] == 2'd0) begin
        row_data[16*j +: 16] = 16'd0;
      end else begin
        row_data[16*j +: 16] = stream_data[16*j +: 16];
      end
    end
  end

  always_comb begin
    acc_request    = 1'b0;
    acc_write      = 1'b0;
    acc_address    = '0;
    acc_write_data = accumulate_data;
    if (ram_read) begin
      acc_request = 1'b1;
      acc_address = {bank, 1'b0, read_word};
    end else if (row_read) begin
      acc_request = 1'b1;
      acc_address = {bank, 1'b1, line.line[10:6]};
    end else if (row_write) begin
      acc_request    = 1'b1;
      acc_write      = 1'b1;
      acc_address    = {bank, 1'b1, line.line[10:6]};
      acc_write_data = row_data;
    end else if (column_write) begin
      acc_request = 1'b1;
      acc_write   = 1'b1;
      acc_address = {bank, 1'b0, write_word};
    end
  end

  always_comb begin
    line_read      = '0;
    line_read_word = '0;
    if ((state == IDLE) && eligible) begin
      line_read[scan]      = 1'b1;
      line_read_word[scan] = 5'd31;
    end else if (column_read) begin
      line_read[stream]      = 1'b1;
      line_read_word[stream] = read_word;
    end
  end

  // ------------------------------------------------------------- correlation jobs
  logic [STREAMS-1:0][1:0] job_order;
  logic [1:0]              job_head;
  logic [1:0]              job_tail;
  logic [2:0]              job_count;
  logic [STREAMS-1:0]      job_bank_of;
  logic [STREAMS-1:0]      job_has_old_of;
  logic [STREAMS-1:0][4:0] job_cols_of;
  logic [STREAMS-1:0][4:0] job_rows_of;
  logic [STREAMS-1:0][1:0] job_tag_of;
  logic                    correlator_busy;
  logic [1:0]              correlator_stream;
  logic                    frame_end;

  assign frame_end   = (state == RELEASE) && line.last && frame_active[stream] && !rx_reset;
  assign job_valid   = (job_count != 3'd0);
  assign job_stream  = job_order[job_head];
  assign job_bank    = job_bank_of[job_stream];
  assign job_has_old = job_has_old_of[job_stream];
  assign job_cols    = job_cols_of[job_stream];
  assign job_rows    = job_rows_of[job_stream];
  assign job_tag     = job_tag_of[job_stream];

  always_ff @(posedge clk) begin
    if (reset) begin
      job_head          <= 2'd0;
      job_tail          <= 2'd0;
      job_count         <= 3'd0;
      correlator_busy   <= 1'b0;
      correlator_stream <= 2'd0;
    end else begin
      if (frame_end) begin
        job_tail <= job_tail + 2'd1;
      end
      if (job_start && job_valid) begin
        job_head          <= job_head + 2'd1;
        correlator_busy   <= 1'b1;
        correlator_stream <= job_stream;
      end else if (job_done) begin
        correlator_busy <= 1'b0;
      end
      job_count <= job_count + {2'd0, frame_end} - {2'd0, job_start && job_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end) begin
      job_order[job_tail]    <= stream;
      job_bank_of[stream]    <= bank;
      job_has_old_of[stream] <= done_valid[stream] && (done_cols[stream] == line.cols) &&
                                (done_rows[stream] == line.rows);
      job_cols_of[stream]    <= line.cols;
      job_rows_of[stream]    <= line.rows;
      job_tag_of[stream]     <= line.tag;
    end
  end

  // ------------------------------------------------------------- sequencer state
  always_ff @(posedge clk) begin
    if (reset) begin
      state               <= IDLE;
      scan                <= 2'd0;
      stream              <= 2'd0;
      step                <= 7'd0;
      frame_active        <= '0;
      done_valid          <= '0;
      done_bank           <= '0;
      correlation_pending <= '0;
      line_release        <= '0;
      incomplete          <= '0;
    end else begin
      line_release <= '0;
      incomplete   <= '0;
      step         <= step + 7'd1;

      if (job_done && correlator_busy) begin
        correlation_pending[correlator_stream] <= 1'b0;
      end

      // At an rx reset the pulse names the frames held here, and the core path
      // leaves out those that rx reports itself.
      if (rx_reset) begin
        state        <= IDLE;
        incomplete   <= frame_active;
        frame_active <= '0;
      end else begin
        case (state)
          IDLE: begin
            step <= 7'd0;
            if (eligible) begin
              stream <= scan;
              state  <= META;
            end else begin
              scan <= scan + 2'd1;
            end
          end

          META: begin
            if (step == 7'd2) begin
              line <= meta;
              step <= 7'd0;
              if (meta_start || meta_continue) begin
                state      <= WORDS;
                first_line <= meta_start;
                bank       <= meta_start ? !done_bank[stream] : frame_bank[stream];
                row_end    <= (meta.line[3:0] == 4'hf);
                write_end  <= {meta.cols, 1'b0} + ((meta.line[5:4] == 2'd0) ? 7'd3 : 7'd6);
                // A fresh frame follows an error, which rx has already reported.
                if (meta_start) begin
                  incomplete[stream]   <= frame_active[stream] && !meta.fresh;
                  frame_active[stream] <= 1'b1;
                  frame_bank[stream]   <= !done_bank[stream];
                  row_sum[stream]      <= '0;
                end
              end else begin
                state                <= RELEASE;
                incomplete[stream]   <= frame_active[stream];
                frame_active[stream] <= 1'b0;
              end
            end
          end

          WORDS: begin
            if (column_write) begin
              row_sum[stream] <= row_sum[stream] + {9'd0, partial_sum};
            end
            if (row_write) begin
              row_sum[stream] <= '0;
            end
            if ((row_end && (step == write_end)) ||
                (!row_end && (step == {line.cols, 1'b0} + 7'd2))) begin
              state <= RELEASE;
            end
          end

          RELEASE: begin
            state                <= HOLD;
            step                 <= 7'd0;
            line_release[stream] <= 1'b1;
            if (frame_active[stream]) begin
              expected_line[stream] <= line.line + 11'd1;
            end
            if (frame_end) begin
              frame_active[stream]        <= 1'b0;
              done_valid[stream]          <= 1'b1;
              done_bank[stream]           <= bank;
              done_cols[stream]           <= line.cols;
              done_rows[stream]           <= line.rows;
              correlation_pending[stream] <= 1'b1;
            end
          end

          // Give the column buffer two cycles to retire the released slot before line_valid is read again.
          HOLD: begin
            if (step == 7'd1) begin
              state <= IDLE;
              scan  <= scan + 2'd1;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  assert property (@(posedge clk) disable iff (reset) !(frame_end && (job_count == 3'd4)));
  assert property (@(posedge clk) disable iff (reset)
                   !(correlator_busy && (state == WORDS) && (stream == correlator_stream)));

  // Every word that the sequencer takes was read three cycles earlier from its own stream alone.
  read_three_before: assert property (@(posedge clk) disable iff (reset)
    !(((state == META) && (step == 7'd2)) || partial_ready) || ($past(line_read, 3) == (STREAMS'(1) << stream)));

  // ------------------------------------------------------------- projection RAMs
  for (genvar s = 0; s < STREAMS; s++) begin : gen_stream
    logic owned;
    logic mine;

    assign owned = correlator_busy && (correlator_stream == 2'(s));
    assign mine  = (stream == 2'(s));

    ffd_sram_sp128 u_ram (
      .clk        (clk),
      .reset      (reset),
      .request    (owned ? corr_request : (mine && acc_request)),
      .write      (!owned && acc_write),
      .address    (owned ? corr_address : acc_address),
      .write_data (acc_write_data),
      .read_data  (ram_read_data[s])
    );
  end

  assign corr_data = ram_read_data[correlator_stream];

endmodule
