// ----------------------------------------------------------------------------
// ffd_rf_2p128.sv : registered wrapper of the 128x64 two-port register file
// ----------------------------------------------------------------------------

module ffd_rf_2p128 #(
  parameter bit HOLD_READ_DATA = 1'b1
) (
  input  logic        write_clk,
  input  logic        write_reset,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_reset,
  input  logic        read,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  // ------------------------------------------------------------- write pin registers
  logic        write_q;
  logic [6:0]  write_address_q;
  logic [63:0] write_data_q;

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_q <= 1'b0;
    end else begin
      write_q <= write;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write) begin
      write_address_q <= write_address;
      write_data_q    <= write_data;
    end
  end

  // ------------------------------------------------------------- read pin registers
  logic        read_q;
  logic [6:0]  read_address_q;
  logic        read_pending;
  logic [63:0] macro_data;

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_q       <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      read_q       <= read;
      read_pending <= read_q;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read) begin
      read_address_q <= read_address;
    end
    if (read_pending) begin
      read_data <= macro_data;
    end else if (!HOLD_READ_DATA) begin
      read_data <= '0;
    end
  end

  // ------------------------------------------------------------- macro
  // Every write is a whole word, so the bit mask is tied high.
  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_q),
    .waddr_in  (write_address_q),
    .wdata_in  (write_data_q),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_q),
    .raddr_in  (read_address_q),
    .rdata_out (macro_data)
  );

endmodule
