diff --git a/rtl/aou_ahb_regs.sv b/rtl/aou_ahb_regs.sv
index ca27d03..1bd2a57 100644
--- a/rtl/aou_ahb_regs.sv
+++ b/rtl/aou_ahb_regs.sv
@@ -33,7 +33,9 @@ module aou_ahb_regs
     DECODE,
     REQUEST,
     WAIT,
-    ERROR
+    ERROR,
+    TAKE,
+    JUDGE
   } state_t;
 
   state_t state;
@@ -111,14 +113,29 @@ module aou_ahb_regs
             ahb_hresp <= 1'b1;
             state <= ERROR;
           end else if (reply_toggle == request_toggle) begin
-            if (reply_error) begin
-              ahb_hresp <= 1'b1;
-              state <= ERROR;
-            end else begin
-              ahb_hrdata <= {reply_rdata[23], 8'd0, reply_rdata[22:0]};
-              ahb_hreadyout <= 1'b1;
-              state <= IDLE;
-            end
+            state <= TAKE;
+          end
+        end
+
+        // the core sets the reply data and drops core_up only one clk cycle ahead of the toggle, so the
+        // reply is taken one hclk edge after the match and core_up is judged one edge later still
+        TAKE: begin
+          ahb_hrdata <= {reply_rdata[23], 8'd0, reply_rdata[22:0]};
+          if (reply_error) begin
+            ahb_hresp <= 1'b1;
+            state <= ERROR;
+          end else begin
+            state <= JUDGE;
+          end
+        end
+
+        JUDGE: begin
+          if (!core_up) begin
+            ahb_hresp <= 1'b1;
+            state <= ERROR;
+          end else begin
+            ahb_hreadyout <= 1'b1;
+            state <= IDLE;
           end
         end
 
