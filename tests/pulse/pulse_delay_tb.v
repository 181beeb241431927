// ----------------------------------------------------------------------------
// pulse_delay_tb.v : clock pulse check on the routed netlist with SDF
// ----------------------------------------------------------------------------

`timescale 1ps/10fs

module pulse_delay_tb;

  // ------------------------------------------------------------- clocks
  reg core_clk = 1'b0;
  reg rx_clk   = 1'b0;
  reg pclk     = 1'b0;
  reg scan_clk = 1'b0;

  always #444  core_clk = ~core_clk;
  always #833  rx_clk   = ~rx_clk;
  always #5000 pclk     = ~pclk;

  // The tester runs scan_clk only while shifting or for a capture pulse.
  reg scan_run = 1'b0;

  always #5000 scan_clk = scan_run ? ~scan_clk : 1'b0;

  realtime source_rise [0:3];

  always @(posedge core_clk) source_rise[0] = $realtime;
  always @(posedge rx_clk)   source_rise[1] = $realtime;
  always @(posedge pclk)     source_rise[2] = $realtime;
  always @(posedge scan_clk) source_rise[3] = $realtime;

  // ------------------------------------------------------------- design
  reg         test_mode    = 1'b0;
  reg         scan_en      = 1'b0;
  reg         test_trigger = 1'b0;
  wire        evt_valid;
  wire [63:0] evt_data;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [23:0] scan_out;

  rocroi_ffd dut (
    .rx_clk       (rx_clk),
    .rx_rst_n     (1'b0),
    .rx_valid     (1'b0),
    .rx_data      (32'd0),
    .rx_stream    (2'd0),
    .rx_sof       (1'b0),
    .rx_eol       (1'b0),
    .core_clk     (core_clk),
    .core_rst_n   (1'b0),
    .evt_valid    (evt_valid),
    .evt_data     (evt_data),
    .evt_ready    (1'b1),
    .pclk         (pclk),
    .presetn      (1'b0),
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
    .test_trigger (test_trigger),
    .scan_in      (24'd0),
    .scan_out     (scan_out)
  );

  reg [8*512-1:0] sdf_file;

  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("PULSE CHECK FAIL: no SDF given");
      $finish;
    end
    $sdf_annotate(sdf_file, dut);
  end

  // ------------------------------------------------------------- phase state
  // Domains are 0 core, 1 rx, 2 apb; probe kinds are 0 root gate, 1 mux, 2 leaf.
  // An expected count of -1 is not checked, and minimum applies where exact is -1.
  reg [8*24-1:0] phase = "power-up";
  reg            watching = 1'b0;
  integer        failures = 0;
  realtime       period [0:2];
  realtime       uncertainty [0:2];
  integer        scan_source [0:2];
  integer        exact [0:8];
  integer        minimum [0:8];
  integer        index;
  event          report;

  task select_clocks(input integer scan_core, input integer scan_rx, input integer scan_apb);
    begin
      scan_source[0] = scan_core;
      scan_source[1] = scan_rx;
      scan_source[2] = scan_apb;
      period[0]      = scan_core ? 10000.0 : 888.0;
      period[1]      = scan_rx   ? 10000.0 : 1666.0;
      period[2]      = 10000.0;
      uncertainty[0] = scan_core ? 300.0 : 27.0;
      uncertainty[1] = scan_rx   ? 300.0 : 50.0;
      uncertainty[2] = 300.0;
    end
  endtask

  task expect_counts(input integer core_gate, input integer core_leaf, input integer rx_gate,
                     input integer rx_leaf, input integer apb_leaf);
    begin
      for (index = 0; index < 9; index = index + 1) minimum[index] = 0;
      exact[0] = core_gate;
      exact[1] = core_leaf;
      exact[2] = core_leaf;
      exact[3] = rx_gate;
      exact[4] = rx_leaf;
      exact[5] = rx_leaf;
      exact[6] = -1;
      exact[7] = apb_leaf;
      exact[8] = apb_leaf;
    end
  endtask

  task expect_running(input realtime window);
    begin
      for (index = 0; index < 9; index = index + 1) exact[index] = -1;
      for (index = 0; index < 9; index = index + 1) minimum[index] = $rtoi(window / period[index / 3]) - 1;
      minimum[6] = 0;
    end
  endtask

  task expect_any;
    begin
      for (index = 0; index < 9; index = index + 1) exact[index] = -1;
      for (index = 0; index < 9; index = index + 1) minimum[index] = 0;
    end
  endtask

  task end_phase;
    begin
      -> report;
      #1;
    end
  endtask

  // ------------------------------------------------------------- probes
  `include "probes.vh"

  // ------------------------------------------------------------- sequence
  integer trigger;
  integer scan_pulses;

  always @(posedge scan_clk) scan_pulses = scan_pulses + 1;

  task scan_cycles(input integer count);
    begin
      scan_run = 1'b1;
      repeat (count) @(negedge scan_clk);
      scan_run = 1'b0;
    end
  endtask

  // test_mode moves the APB mux, so it changes only while pclk and scan_clk are
  // low at the mux, 2.5 ns after a falling pclk edge.
  task set_test_mode(input value);
    begin
      @(negedge pclk);
      #2500 test_mode = value;
    end
  endtask

  initial begin
    select_clocks(0, 0, 0);

    // Functional mode: both gates open, APB on pclk.
    #20000 watching = 1'b1;
    phase = "func";
    expect_running(100000.0);
    #100000 end_phase;

    phase = "entering test mode";
    expect_any;
    set_test_mode(1'b1);
    #20000 end_phase;

    phase = "capture, no trigger";
    expect_counts(0, 0, 0, 0, 0);
    #20000 end_phase;

    // Capture: two functional pulses a trigger, at three phases of core_clk.
    for (trigger = 0; trigger < 3; trigger = trigger + 1) begin
      phase = "capture";
      expect_counts(2, 2, 2, 2, 0);
      #(3100 + 700 * trigger) test_trigger = 1'b1;
      #40000 test_trigger = 1'b0;
      #20000 end_phase;
    end

    // APB captures on one scan_clk pulse with scan_en low.
    phase = "capture, APB";
    select_clocks(0, 0, 1);
    expect_counts(0, 0, 0, 0, 1);
    #1234 scan_cycles(1);
    #20000 end_phase;

    // Enter shift with scan_clk low and both gates closed.
    phase = "entering shift";
    select_clocks(1, 1, 1);
    expect_counts(0, 3, 0, 3, 3);
    #1234 scan_en = 1'b1;
    #20000 scan_cycles(3);
    #2000 end_phase;

    phase = "shift";
    expect_counts(0, 15, 0, 15, 15);
    scan_cycles(15);
    #2000 end_phase;

    // Leave shift with scan_clk low.
    phase = "leaving shift";
    expect_counts(0, 3, 0, 3, 3);
    scan_cycles(3);
    #3333 scan_en = 1'b0;
    #50000 end_phase;

    phase = "capture after shift";
    select_clocks(0, 0, 1);
    expect_counts(2, 2, 2, 2, 0);
    #2100 test_trigger = 1'b1;
    #40000 test_trigger = 1'b0;
    #20000 end_phase;

    phase = "leaving test mode";
    select_clocks(0, 0, 0);
    expect_any;
    set_test_mode(1'b0);
    #30000 end_phase;

    phase = "func after test";
    expect_running(60000.0);
    #60000 end_phase;

    if (failures == 0) begin
      $display("PULSE CHECK PASS");
    end else begin
      $display("PULSE CHECK FAIL: %0d failures", failures);
    end
    $finish;
  end

  initial scan_pulses = 0;

endmodule

// ----------------------------------------------------------------------------
// Probe on one clock pin
// ----------------------------------------------------------------------------

module pulse_probe #(
  parameter        NAME   = "",
  parameter integer DOMAIN = 0,
  parameter integer KIND   = 0
) (
  input wire clock
);

  reg      level = 1'bx;
  reg      seen_rise = 1'b0;
  reg      seen_fall = 1'b0;
  realtime rise_at;
  realtime fall_at;
  realtime width;
  realtime spacing;
  realtime latency;
  integer  pulses = 0;
  integer  messages = 0;
  integer  expected_exact;
  integer  expected_minimum;
  realtime high_min, high_max, low_min, spacing_min, spacing_max, latency_max;

  task clear;
    begin
      pulses      = 0;
      high_min    = 1.0e9;
      high_max    = 0.0;
      low_min     = 1.0e9;
      spacing_min = 1.0e9;
      spacing_max = 0.0;
      latency_max = 0.0;
    end
  endtask

  initial clear;

  task fail(input [8*40-1:0] what, input realtime value);
    begin
      pulse_delay_tb.failures = pulse_delay_tb.failures + 1;
      messages = messages + 1;
      if (messages <= 5) begin
        $display("FAIL %0.1f ps %0s, %0s: %0s %0.1f ps", $realtime, pulse_delay_tb.phase, NAME, what, value);
      end
    end
  endtask

  always @(clock) begin
    if (pulse_delay_tb.watching) begin
      if (clock !== 1'b0 && clock !== 1'b1) begin
        fail("unknown clock level at", $realtime);
      end else if (clock === 1'b1 && level === 1'b0) begin
        // Rising edge: the low time before it and the spacing from the last rise.
        if (seen_fall) begin
          width = $realtime - fall_at;
          if (width < low_min) low_min = width;
          if (width < 0.4 * pulse_delay_tb.period[DOMAIN]) fail("runt low pulse of", width);
        end
        if (seen_rise) begin
          spacing = $realtime - rise_at;
          if (spacing < 1.5 * pulse_delay_tb.period[DOMAIN]) begin
            if (spacing < spacing_min) spacing_min = spacing;
            if (spacing > spacing_max) spacing_max = spacing;
            if (spacing < pulse_delay_tb.period[DOMAIN] - pulse_delay_tb.uncertainty[DOMAIN] ||
                spacing > pulse_delay_tb.period[DOMAIN] + pulse_delay_tb.uncertainty[DOMAIN]) begin
              fail("rising edges apart by", spacing);
            end
          end
        end
        latency = $realtime - pulse_delay_tb.source_rise[pulse_delay_tb.scan_source[DOMAIN] ? 3 : DOMAIN];
        if (latency > latency_max) latency_max = latency;
        pulses    = pulses + 1;
        rise_at   = $realtime;
        seen_rise = 1'b1;
      end else if (clock === 1'b0 && level === 1'b1) begin
        if (seen_rise) begin
          width = $realtime - rise_at;
          if (width < high_min) high_min = width;
          if (width > high_max) high_max = width;
          if (width < 0.4 * pulse_delay_tb.period[DOMAIN]) fail("runt high pulse of", width);
        end
        fall_at   = $realtime;
        seen_fall = 1'b1;
      end
    end
    level = clock;
  end

  always @(pulse_delay_tb.report) begin
    expected_exact   = pulse_delay_tb.exact[DOMAIN * 3 + KIND];
    expected_minimum = pulse_delay_tb.minimum[DOMAIN * 3 + KIND];
    if ((expected_exact >= 0 && pulses != expected_exact) || pulses < expected_minimum) begin
      pulse_delay_tb.failures = pulse_delay_tb.failures + 1;
      $display("FAIL %0s, %0s: %0d pulses, expected %0s%0d", pulse_delay_tb.phase, NAME, pulses,
               expected_exact >= 0 ? "" : "at least ", expected_exact >= 0 ? expected_exact : expected_minimum);
    end
    $display("MEASURE | %-22s | %-34s | %4d | %7.1f | %7.1f | %7.1f | %7.1f | %7.1f | %6.1f",
             pulse_delay_tb.phase, NAME, pulses,
             high_max > 0.0 ? high_min : 0.0, high_max, low_min < 1.0e9 ? low_min : 0.0,
             spacing_max > 0.0 ? spacing_min : 0.0, spacing_max, latency_max);
    clear;
  end

endmodule
