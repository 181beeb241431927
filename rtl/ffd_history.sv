// ----------------------------------------------------------------------------
// ffd_history.sv : per-stream tile history engine and frame counts
// ----------------------------------------------------------------------------

module ffd_history
  import ffd_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         rx_reset,
  input  cfg_core_t    cfg,
  input  logic         record_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  tile_record_t record,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         record_accept,
  output logic         accept_soon,
  output logic         frame_done,
  output logic         frame_decided,
  output logic         frame_stuck,
  output logic [9:0]   frame_repeat,
  output logic [9:0]   frame_moving,
  output logic [15:0]  frame_number,
  output logic [1:0]   frame_tag,
  output cfg_core_t    frame_cfg,
  output logic [15:0]  decided_frames,
  output logic         incomplete
);

  localparam int BANKS = 3;

  // ------------------------------------------------------------- expected tile
  logic       in_frame;
  logic       discarding;
  logic [4:0] expected_column;
  logic [4:0] expected_row;
  logic [1:0] expected_bank;
  logic [7:0] expected_address;
  logic       fetch_needed;
  logic [1:0] fetch_wait;

  logic       frame_decidable;
  logic       history_valid;
  logic [4:0] history_cols;
  logic [4:0] history_rows;

  logic [BANKS-1:0][63:0] bank_read_data;
  logic [59:0]            prefetched;

  // The stored activity is history only, and no compare reads it back.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]            prefetched_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign prefetched_word = bank_read_data[expected_bank];
  assign prefetched      = prefetched_word[59:0];

  // ------------------------------------------------------------- record classification
  logic position_zero;
  logic position_expected;
  logic position_last;
  logic word_ready;
  logic take;
  logic drop;
  logic restart;
  logic abort;
  logic orphan;
  logic decidable_now;
  logic valid;

  assign position_zero     = (record.column == 5'd0) && (record.row == 5'd0);
  assign position_expected = (record.column == expected_column) && (record.row == expected_row);
  assign position_last     = record.last;
  assign word_ready        = !fetch_needed && (fetch_wait == 2'd0);

  assign valid   = record_valid && !rx_reset;
  assign take    = valid && position_expected && word_ready;
  assign drop    = valid && !position_expected && !position_zero;
  assign restart = valid && in_frame && !position_expected && position_zero;
  assign abort   = in_frame && (rx_reset || drop || restart);
  assign orphan  = !in_frame && !discarding && drop;

  assign record_accept = take || drop;
  assign accept_soon   = !fetch_needed && (fetch_wait <= 2'd1) && !take;

  assign decidable_now = position_zero ? (!record.fresh && history_valid &&
                                          (record.cols == history_cols) &&
                                          (record.rows == history_rows))
                                       : frame_decidable;

  // ------------------------------------------------------------- next expected tile
  logic [4:0] next_column;
  logic [4:0] next_row;
  logic [1:0] next_bank;
  logic [7:0] next_address;

  always_comb begin
    if (position_last) begin
      next_column  = 5'd0;
      next_row     = 5'd0;
      next_bank    = 2'd0;
      next_address = 8'd0;
    end else begin
      if (record.column == record.cols - 5'd1) begin
        next_column = 5'd0;
        next_row    = record.row + 5'd1;
      end else begin
        next_column = record.column + 5'd1;
        next_row    = record.row;
      end
      next_bank    = (expected_bank == 2'd2) ? 2'd0 : expected_bank + 2'd1;
      next_address = (expected_bank == 2'd2) ? expected_address + 8'd1 : expected_address;
    end
  end

  // ------------------------------------------------------------- prefetch control
  logic       compare_valid;
  logic       update_valid;
  logic       refetch;
  logic       read_start;
  logic [1:0] read_bank;
  logic [7:0] read_address;

  // Refetch only with the write pipeline empty, so the read never meets a write-back on one bank.
  assign refetch      = fetch_needed && !take && !compare_valid && !update_valid;
  assign read_start   = take || refetch;
  assign read_bank    = take ? next_bank : expected_bank;
  assign read_address = take ? next_address : expected_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame         <= 1'b0;
      discarding       <= 1'b1;
      expected_column  <= 5'd0;
      expected_row     <= 5'd0;
      expected_bank    <= 2'd0;
      expected_address <= 8'd0;
      fetch_needed     <= 1'b1;
      fetch_wait       <= 2'd0;
      frame_decidable  <= 1'b0;
      history_valid    <= 1'b0;
      history_cols     <= 5'd0;
      history_rows     <= 5'd0;
      frame_tag        <= 2'd0;
      frame_cfg        <= CFG_CORE_RESET;
      incomplete       <= 1'b0;
    end else begin
      // A record without its frame's tile 0 marks that frame incomplete once, and the rest
      // of its records go quietly. A fresh frame that cuts one short follows an error that rx
      // has already reported. At an rx reset the pulse names the frame held here, and the core
      // path decides whether rx reports it instead.
      incomplete <= (abort && !(restart && record.fresh)) || orphan;
      if (abort || orphan) begin
        discarding <= 1'b1;
      end else if (take && position_zero) begin
        discarding <= 1'b0;
      end

      if (read_start) begin
        fetch_wait <= 2'd2;
      end else if (fetch_wait != 2'd0) begin
        fetch_wait <= fetch_wait - 2'd1;
      end

      if (abort) begin
        in_frame         <= 1'b0;
        history_valid    <= 1'b0;
        expected_column  <= 5'd0;
        expected_row     <= 5'd0;
        expected_bank    <= 2'd0;
        expected_address <= 8'd0;
        fetch_needed     <= 1'b1;
      end else if (take) begin
        in_frame         <= !position_last;
        expected_column  <= next_column;
        expected_row     <= next_row;
        expected_bank    <= next_bank;
        expected_address <= next_address;
        fetch_needed     <= 1'b0;
        if (position_zero) begin
          frame_decidable <= decidable_now;
          frame_tag       <= record.tag;
          frame_cfg       <= cfg;
        end
        if (position_last) begin
          history_valid <= 1'b1;
          history_cols  <= record.cols;
          history_rows  <= record.rows;
        end
      end else if (refetch) begin
        fetch_needed <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------- compare with the prefetched word
  logic [3:0][5:0] old_mean;
  logic [3:0][5:0] absolute_difference;

  assign old_mean = prefetched[55:32];

  for (genvar i = 0; i < 4; i++) begin : gen_mean
    assign absolute_difference[i] = (record.mean[i] >= old_mean[i]) ? record.mean[i] - old_mean[i]
                                                                    : old_mean[i] - record.mean[i];
  end

  logic            compare_crc_equal;
  logic [3:0][5:0] compare_difference;
  logic [3:0]      compare_old_repeat;
  logic [31:0]     compare_crc;
  logic [3:0][5:0] compare_mean;
  logic [1:0]      compare_bank;
  logic [7:0]      compare_address;
  logic            compare_decidable;
  logic            compare_first;
  logic            compare_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      compare_crc_equal  <= (record.crc == prefetched[31:0]);
      compare_difference <= absolute_difference;
      compare_old_repeat <= prefetched[59:56];
      compare_crc        <= record.crc;
      compare_mean       <= record.mean;
      compare_bank       <= expected_bank;
      compare_address    <= expected_address;
      compare_decidable  <= decidable_now;
      compare_first      <= position_zero;
      compare_last       <= position_last;
    end
  end

  // ------------------------------------------------------------- history word update
  logic [7:0] difference_sum;
  logic [3:0] activity;
  logic [3:0] repeat_count;

  assign difference_sum = {2'b00, compare_difference[0]} + {2'b00, compare_difference[1]} +
                          {2'b00, compare_difference[2]} + {2'b00, compare_difference[3]};
  assign activity       = (difference_sum > 8'd15) ? 4'd15 : difference_sum[3:0];

  always_comb begin
    if (!compare_decidable || !compare_crc_equal) begin
      repeat_count = 4'd0;
    end else if (compare_old_repeat == 4'd15) begin
      repeat_count = 4'd15;
    end else begin
      repeat_count = compare_old_repeat + 4'd1;
    end
  end

  logic [63:0] update_word;
  logic [1:0]  update_bank;
  logic [7:0]  update_address;
  logic        update_repeat;
  logic [3:0]  update_activity;
  logic        update_decidable;
  logic        update_first;
  logic        update_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      update_word      <= {compare_decidable ? activity : 4'd0, repeat_count, compare_mean, compare_crc};
      update_bank      <= compare_bank;
      update_address   <= compare_address;
      update_repeat    <= compare_decidable && compare_crc_equal;
      update_activity  <= activity;
      update_decidable <= compare_decidable;
      update_first     <= compare_first;
      update_last      <= compare_last;
    end
  end

  // ------------------------------------------------------------- frame counts
  logic update_moving;
  logic all_repeat;

  assign update_moving = update_decidable && (update_activity >= frame_cfg.act_thresh);

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_done     <= 1'b0;
      frame_repeat   <= 10'd0;
      frame_moving   <= 10'd0;
      all_repeat     <= 1'b0;
      frame_decided  <= 1'b0;
      frame_number   <= 16'd0;
      decided_frames <= 16'd0;
    end else begin
      frame_done <= update_valid && update_last;
      if (update_valid) begin
        if (update_first) begin
          frame_repeat <= {9'd0, update_repeat};
          frame_moving <= {9'd0, update_moving};
          all_repeat   <= update_repeat;
        end else begin
          frame_repeat <= frame_repeat + {9'd0, update_repeat};
          frame_moving <= frame_moving + {9'd0, update_moving};
          all_repeat   <= all_repeat && update_repeat;
        end
        if (update_last) begin
          frame_decided <= update_decidable;
          frame_number  <= frame_number + 16'd1;
          if (update_decidable) begin
            decided_frames <= decided_frames + 16'd1;
          end
        end
      end
    end
  end

  assign frame_stuck = frame_decided && all_repeat;

  // ------------------------------------------------------------- history banks
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic bank_read;
    logic bank_write;

    assign bank_read  = read_start && (read_bank == 2'(b));
    assign bank_write = update_valid && (update_bank == 2'(b));

    ffd_sram_sp256 u_bank (
      .clk        (clk),
      .reset      (reset),
      .request    (bank_read || bank_write),
      .write      (bank_write),
      .address    (bank_write ? update_address : read_address),
      .write_data (update_word),
      .read_data  (bank_read_data[b])
    );

    assert property (@(posedge clk) disable iff (reset) !(bank_read && bank_write));
  end

endmodule
