Release 1.4 RTL fix: the decision drops every frame that waits for its shift while the
synchronized rx reset is high in the core domain (specification, section 3.3; design-review T2).
Applied with patch -p1 to a copy of rtl/ by eco/source.py.

--- a/rtl/ffd_core_path.sv
+++ b/rtl/ffd_core_path.sv
@@ -204,6 +204,7 @@
   ffd_decision u_decision (
     .clk             (clk),
     .reset           (reset),
+    .rx_reset        (rx_reset),
     .frame_done      (frame_done),
     .frame_decided   (frame_decided),
     .frame_stuck     (frame_stuck),
--- a/rtl/ffd_decision.sv
+++ b/rtl/ffd_decision.sv
@@ -7,6 +7,7 @@
 (
   input  logic                      clk,
   input  logic                      reset,
+  input  logic                      rx_reset,
 
   input  logic [STREAMS-1:0]        frame_done,
   input  logic [STREAMS-1:0]        frame_decided,
@@ -128,6 +129,12 @@
           shift_valid[s] <= 1'b1;
         end
       end
+
+      // An rx reset discards the lines of a frame that waits for its shift, and tags
+      // restart behind it, so a later shift of the same tag must not find that frame.
+      if (rx_reset) begin
+        await_valid <= '0;
+      end
     end
   end
 
