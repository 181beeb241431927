// ----------------------------------------------------------------------------
// icg_shift.v : smallest case of a scan register behind an ASAP7 clock gate
// ----------------------------------------------------------------------------
// One launch register on the free clock, one clock gate whose test enable is the scan enable, and
// one scan register behind the gate, as below the correlator's clock gate of Rocroi-FFD.

module icg_shift (
  input  wire clk,
  input  wire scan_en,
  input  wire enable,
  input  wire d,
  output wire q
);

  wire launch_qn, gated_clk, capture_qn;

  DFFHQNx1_ASAP7_75t_L u_launch (.CLK(clk), .D(d), .QN(launch_qn));

  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));

  SDFHx1_ASAP7_75t_L u_capture (.CLK(gated_clk), .D(launch_qn), .SE(scan_en), .SI(launch_qn),
                                .QN(capture_qn));

  assign q = capture_qn;

endmodule
