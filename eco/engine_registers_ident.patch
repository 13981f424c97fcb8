--- a/rtl/engine_registers.sv
+++ b/rtl/engine_registers.sv
@@ -51,6 +51,10 @@
   localparam int PASSES        = 6;
   localparam int BASE_STEP     = 7;
   localparam int WEIGHT_TARGET = 8;
+  localparam int IDENT         = 9;
+
+  // Release number read at IDENT, [15:8] major and [7:0] minor
+  localparam logic [15:0] RELEASE = 16'h0107;
 
   // -------------------------------------------------------------------------
   // Port registers
@@ -241,6 +245,19 @@
     end
   end
 
-  assign reg_rdata = {16'd0, read_data};
+  // -------------------------------------------------------------------------
+  // Release number
+  // -------------------------------------------------------------------------
+  // IDENT has no select bit, so read_data takes 0 for it as for any unmapped
+  // address, and the release number is ORed in after the register. The
+  // requester holds the address until the transfer completes, so in the
+  // acknowledge cycle ident_select still belongs to the served request.
+  logic ident_select;
+
+  always_ff @(posedge clk) begin
+    ident_select <= reg_addr == 16'(IDENT);
+  end
+
+  assign reg_rdata = {16'd0, read_data | ({16{ident_select}} & RELEASE)};
 
 endmodule
