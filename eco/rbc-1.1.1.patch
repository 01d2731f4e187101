diff -ru a/rtl/rbc_fail_log.sv b/rtl/rbc_fail_log.sv
--- a/rtl/rbc_fail_log.sv
+++ b/rtl/rbc_fail_log.sv
@@ -201,7 +201,7 @@
     if (entry_read & !empty_read) begin
       reg_rdata <= entry_word[pointer_read];
     end else if (status_read) begin
-      reg_rdata <= 32'(count_read);
+      reg_rdata <= {27'b0, count_read == COUNT_WIDTH'(LOG_DEPTH), 4'(count_read)};
     end else begin
       reg_rdata <= '0;
     end
diff -ru a/rtl/rbc_ring.sv b/rtl/rbc_ring.sv
--- a/rtl/rbc_ring.sv
+++ b/rtl/rbc_ring.sv
@@ -27,7 +27,7 @@
   output logic [19:0] timeout_epoch
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h5242, 8'h01, 8'(LOG_DEPTH)};
+  localparam logic [31:0] ID_VALUE = {16'h5242, 8'h02, 8'(LOG_DEPTH)};
   localparam logic        TIMEOUT_ENABLE_RESET = 1'b1;
   localparam logic [19:0] TIMEOUT_EPOCH_RESET = 20'h00400;
   localparam logic [63:0] KEY_RESET = 64'h9e37_79b9_7f4a_7c15;
