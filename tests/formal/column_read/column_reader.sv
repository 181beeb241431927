// ----------------------------------------------------------------------------
// column_reader.sv : projection builder and its four column-buffer files
// ----------------------------------------------------------------------------

// Read side as in the column buffer and the top level, with read data
// cleared between reads as the column buffer sets it. Writes only reach the
// cut macros, so they are tied off.
module column_reader #(
  parameter bit MUTANT = 1'b0
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  rx_reset,
  input  logic [3:0]            line_valid,
  input  logic [3:0][1:0]       slot,
  input  logic                  job_start,
  input  logic                  job_done,
  input  logic                  corr_request,
  input  logic [6:0]            corr_address,
  output logic [3:0]            line_read,
  output logic [3:0][4:0]       line_read_word,
  output logic [3:0]            line_release,
  output logic [3:0]            incomplete,
  output logic                  job_valid,
  output logic [1:0]            job_stream,
  output logic                  job_bank,
  output logic                  job_has_old,
  output logic [4:0]            job_cols,
  output logic [4:0]            job_rows,
  output logic [1:0]            job_tag,
  output logic [63:0]           corr_data
);

  logic [3:0][63:0] line_read_data;

  ffd_proj_build u_build (
    .clk            (clk),
    .reset          (reset),
    .rx_reset       (rx_reset),
    .line_valid     (line_valid),
    .line_read      (line_read),
    .line_read_word (line_read_word),
    .line_read_data (line_read_data),
    .line_release   (line_release),
    .incomplete     (incomplete),
    .job_valid      (job_valid),
    .job_stream     (job_stream),
    .job_bank       (job_bank),
    .job_has_old    (job_has_old),
    .job_cols       (job_cols),
    .job_rows       (job_rows),
    .job_tag        (job_tag),
    .job_start      (job_start),
    .job_done       (job_done),
    .corr_request   (corr_request),
    .corr_address   (corr_address),
    .corr_data      (corr_data)
  );

  for (genvar s = 0; s < 4; s++) begin : gen_file
    if (MUTANT && (s == 3)) begin : gen_select
      ffd_rf_2p128_mutant #(
        .HOLD_READ_DATA (1'b0)
      ) u_file (
        .write_clk     (clk),
        .write_reset   (reset),
        .write         (1'b0),
        .write_address (7'd0),
        .write_data    (64'd0),
        .read_clk      (clk),
        .read_reset    (reset),
        .read          (line_read[s] && !reset),
        .read_address  ({slot[s], line_read_word[s]}),
        .read_data     (line_read_data[s])
      );
    end else begin : gen_select
      ffd_rf_2p128 #(
        .HOLD_READ_DATA (1'b0)
      ) u_file (
        .write_clk     (clk),
        .write_reset   (reset),
        .write         (1'b0),
        .write_address (7'd0),
        .write_data    (64'd0),
        .read_clk      (clk),
        .read_reset    (reset),
        .read          (line_read[s] && !reset),
        .read_address  ({slot[s], line_read_word[s]}),
        .read_data     (line_read_data[s])
      );
    end
  end

endmodule
