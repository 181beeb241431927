// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shift through every scan chain of a netlist
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module scan_shift_tb;

  parameter int CHAINS     = 24;
  parameter int MAX_LENGTH = 700;
  parameter int EXTRA      = 256;

  localparam int CYCLES = MAX_LENGTH + EXTRA;

  // ------------------------------------------------------------- functional clocks
  // The functional clocks keep running, and shift must not depend on them.
  logic core_clk = 1'b0;
  logic rx_clk   = 1'b0;
  logic pclk     = 1'b0;

  always #444  core_clk = ~core_clk;
  always #833  rx_clk   = ~rx_clk;
  always #5000 pclk     = ~pclk;

  // ------------------------------------------------------------- design
  logic              scan_clk     = 1'b0;
  logic              scan_en      = 1'b0;
  logic              test_mode    = 1'b1;
  logic [CHAINS-1:0] scan_in      = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               evt_valid;
  wire  [63:0]       evt_data;
  wire  [31:0]       apb_prdata;
  wire               apb_pready;
  wire               apb_pslverr;

  // The resets are held released. Scan flops take SI in shift whatever their
  // reset, and in test mode the synchronizers pass the ports straight through.
  rocroi_ffd dut (
    .rx_clk       (rx_clk),
    .rx_rst_n     (1'b1),
    .rx_valid     (1'b0),
    .rx_data      (32'd0),
    .rx_stream    (2'd0),
    .rx_sof       (1'b0),
    .rx_eol       (1'b0),
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .evt_valid    (evt_valid),
    .evt_data     (evt_data),
    .evt_ready    (1'b0),
    .pclk         (pclk),
    .presetn      (1'b1),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'd0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .test_trigger (1'b0),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ------------------------------------------------------------- traced chains
  int length     [CHAINS];
  int parity     [CHAINS];
  int trace_fail [CHAINS];
  int trace_errors;

  initial begin
    string path;
    int    file;
    int    count;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains= file");
    end
    if (!$value$plusargs("trace_errors=%d", trace_errors)) begin
      $fatal(1, "no +trace_errors= count");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %0s", path);
    end
    for (int c = 0; c < CHAINS; c++) begin
      count = $fscanf(file, "%d %d %d", length[c], parity[c], trace_fail[c]);
      if (count != 3) begin
        $fatal(1, "%0s has no line for chain %0d", path, c);
      end
    end
    $fclose(file);
  end

  // ------------------------------------------------------------- patterns
  // Each chain gets runs of zeros and ones, a lone one, a lone zero and an
  // alternating stretch, then a pseudo-random sequence seeded by its index.
  logic [CYCLES-1:0] pattern [CHAINS];

  initial begin
    logic [15:0] lfsr;

    for (int c = 0; c < CHAINS; c++) begin
      lfsr = 16'hACE1 ^ (c * 16'h9E37);
      if (lfsr == 16'd0) begin
        lfsr = 16'd1;
      end
      for (int t = 0; t < CYCLES; t++) begin
        if (t < 16) begin
          pattern[c][t] = 1'b0;
        end else if (t < 32) begin
          pattern[c][t] = 1'b1;
        end else if (t < 48) begin
          pattern[c][t] = (t == 39);
        end else if (t < 64) begin
          pattern[c][t] = (t != 55);
        end else if (t < 80) begin
          pattern[c][t] = t[0];
        end else begin
          pattern[c][t] = lfsr[15];
          lfsr          = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        end
      end
    end
  end

  // ------------------------------------------------------------- shift and compare
  logic [CYCLES-1:0] observed   [CHAINS];
  int                compared   [CHAINS];
  int                mismatches [CHAINS];
  int                unknown    [CHAINS];

  task automatic sample(input int cycle);
    logic expected;

    for (int c = 0; c < CHAINS; c++) begin
      observed[c][cycle] = scan_out[c];
      if (length[c] > 0 && cycle >= length[c] - 1) begin
        expected = pattern[c][cycle - length[c] + 1] ^ (parity[c] != 0);
        compared[c]++;
        if (scan_out[c] === 1'bx || scan_out[c] === 1'bz) begin
          unknown[c]++;
        end
        if (scan_out[c] !== expected) begin
          mismatches[c]++;
          if (mismatches[c] <= 3) begin
            $display("chain %2d  cycle %4d  scan_out %b  expected %b", c, cycle, scan_out[c], expected);
          end
        end
      end
    end
  endtask

  // ------------------------------------------------------------- simulated length
  // The length and parity seen in simulation are the delay and polarity at
  // which the whole observed stream repeats the pattern, with at least
  // MIN_OVERLAP bits compared. Anything but exactly one such pair gives 0.
  localparam int MIN_OVERLAP = 64;

  int simulated_length [CHAINS];
  int simulated_parity [CHAINS];

  task automatic correlate(input int c);
    int  found;
    int  t;
    bit  matching;

    found               = 0;
    simulated_length[c] = 0;
    simulated_parity[c] = 0;
    for (int delay = 1; delay <= CYCLES - MIN_OVERLAP; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        matching = 1'b1;
        t        = delay - 1;
        while (matching && t < CYCLES) begin
          matching = observed[c][t] === (pattern[c][t - delay + 1] ^ polarity[0]);
          t++;
        end
        if (matching) begin
          found++;
          simulated_length[c] = delay;
          simulated_parity[c] = polarity;
        end
      end
    end
    if (found != 1) begin
      simulated_length[c] = 0;
    end
  endtask

  // ------------------------------------------------------------- sequence
  initial begin
    int    failed;
    int    flops;
    int    bits;
    bit    chain_ok;
    string simulated;

    for (int c = 0; c < CHAINS; c++) begin
      compared[c]   = 0;
      mismatches[c] = 0;
      unknown[c]    = 0;
    end

    // Capture mode first, so that the root gates settle closed on their own clocks.
    #20000;

    // The tester raises scan_en while scan_clk is low.
    scan_en = 1'b1;
    #5000;

    for (int t = 0; t < CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern[c][t];
      end
      #2500;
      scan_clk = 1'b1;
      #5000;
      scan_clk = 1'b0;
      #2500;
      sample(t);
    end

    scan_en = 1'b0;
    #5000;

    // Summary
    failed = 0;
    flops  = 0;
    bits   = 0;
    for (int c = 0; c < CHAINS; c++) begin
      correlate(c);
      chain_ok = trace_fail[c] == 0 && length[c] > 0 && simulated_length[c] == length[c]
                 && simulated_parity[c] == parity[c] && compared[c] > 0 && mismatches[c] == 0
                 && unknown[c] == 0;
      if (simulated_length[c] > 0) begin
        simulated = $sformatf("%4d %s", simulated_length[c], simulated_parity[c] ? "odd " : "even");
      end else begin
        simulated = "none     ";
      end
      $display("chain %2d  traced %4d %s  simulated %s  compared %4d  mismatches %4d  unknown %4d  %s",
               c, length[c], parity[c] ? "odd " : "even", simulated, compared[c], mismatches[c],
               unknown[c], chain_ok ? "pass" : "FAIL");
      failed += !chain_ok;
      flops  += length[c];
      bits   += compared[c];
    end
    if (failed == 0 && trace_errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d bits compared", CHAINS, flops, bits);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains failed, %0d trace errors", failed, CHAINS, trace_errors);
    end
    $finish;
  end

endmodule
