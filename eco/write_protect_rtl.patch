--- a/rtl/psb_sequencer.sv
+++ b/rtl/psb_sequencer.sv
@@ -2,8 +2,10 @@
 // register, and for each plane in its mask the sequencer sends 80h, streams the plane's
 // four slots through the gearbox and sends 11h or 10h, opening the data only after 80h has
 // left the pins and confirming only after the plane's last word has. A FAIL status with
-// retries left re-issues the whole program at the next row. At the end the slots are freed
-// at once, and the completion waits in a one-entry record buffer for a done_ credit.
+// retries left re-issues the whole program at the next row, unless the taken status says
+// that the die is write-protected (WP#, bit 7, at 0), which ends the program as failed.
+// At the end the slots are freed at once, and the completion waits in a one-entry record
+// buffer for a done_ credit.
 module psb_sequencer
   import psb_pkg::*;
 (
@@ -199,7 +201,8 @@
 
   // Attempt row and retry count
   assign status_take = (state == STATE_STATUS) && status_seen;
-  assign retry = status_take && status_value[0] && (retries < active_limit);
+  // A protected die programs nothing, so a re-issue would fail again
+  assign retry = status_take && status_value[0] && status_value[7] && (retries < active_limit);
 
   psb_clock_gate u_attempt_gate (
     .clk         (clk),
@@ -420,7 +423,7 @@
   );
 
   always_ff @(posedge record_clk) begin
-    record <= {last_status[0], retries, last_status, active_tag, active_die, insert_plane_bit(base, active_low, 1'b0)};
+    record <= {last_status[0] || !last_status[7], retries, last_status, active_tag, active_die, insert_plane_bit(base, active_low, 1'b0)};
   end
 
   always_ff @(posedge clk) begin
