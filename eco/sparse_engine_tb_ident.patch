--- a/tb/sparse_engine_tb.sv
+++ b/tb/sparse_engine_tb.sv
@@ -72,6 +72,9 @@
 
   localparam int TEST_RESET_EDGES = 3;
 
+  localparam logic [15:0] IDENT_ADDRESS = 16'h0009;
+  localparam logic [31:0] IDENT_VALUE   = 32'h0000_0107;
+
   // -------------------------------------------------------------------------
   // Design under test
   // -------------------------------------------------------------------------
@@ -416,6 +419,8 @@
       program_words[i] = '0;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "none given";
+    else if (test_name == "ident")
+      build_ident_program();
     else
       $readmemh({"tests/cases/", test_name, ".hex"}, program_words);
     if (program_words[0][7:0] !== OPC_HEADER || program_words[0][31:8] !== HEADER_MAGIC) begin
@@ -588,6 +593,7 @@
     int  edge_out;
     bit  in_reset_window;
     bit  near_reset;
+    int  first_edge;
 
     // nothing is judged before the first reset has acted
     if (!judging) begin
@@ -647,6 +653,13 @@
         fail($sformatf("write of %04h acknowledged before the super-tile completed at edge %0d was written",
                        reg_addr, request_edge - 1));
       else begin
+        // IDENT is never held: edge Y+2, with Y no earlier than E+1
+        first_edge = request_edge;
+        if (reset_seen && first_edge <= edge_out)
+          first_edge = edge_out + 1;
+        if (reg_addr == IDENT_ADDRESS && edge_now != first_edge + 2)
+          fail($sformatf("%s of IDENT completed at edge Y+%0d", reg_we ? "write" : "read",
+                         edge_now - first_edge));
         if (!reg_we && (reg_rdata & reg_mask) !== (reg_expect & reg_mask))
           fail($sformatf("read of %04h: expected %08h seen %08h (mask %08h)", reg_addr, reg_expect,
                          reg_rdata, reg_mask));
@@ -1021,6 +1034,11 @@
           lockstep_mask   <= data[64] ? data[63:32] : c[31:0];
           reg_expect    = b;
           reg_mask      = c[31:0];
+          // the case files come from the model of release 1.0, which reads 0 there
+          if (opcode == OPC_READ && a[15:0] == IDENT_ADDRESS) begin
+            reg_expect       = IDENT_VALUE;
+            lockstep_expect <= IDENT_VALUE;
+          end
           reg_done      = 1'b0;
           request_edge  = int'(cycle) + 1;
           started       = 1'b1;
@@ -1281,6 +1299,199 @@
     endcase
   endtask
 
+  // -------------------------------------------------------------------------
+  // IDENT run
+  // -------------------------------------------------------------------------
+  // Its records are built here, since the case files and their model know
+  // the register map of release 1.0 only.
+
+  logic [15:0] ident_shadow [10];
+
+  // reads back to back, so that a value left in the read path shows up
+  localparam int IDENT_SEQUENCE [14] = '{8, 9, 10, 9, 8, 9, 7, 9, 0, 9, 6, 9, 9, 10};
+
+  task automatic add_record(logic [7:0] opcode, logic [23:0] a = '0, logic [31:0] b = '0,
+                            logic [63:0] c = '0, logic [383:0] data = '0);
+    program_words[program_length] = {data, c, b, a, opcode};
+    program_length++;
+  endtask
+
+  function automatic logic [15:0] field_mask(int address);
+    case (address)
+      0:       return 16'h0006;
+      2:       return 16'h0001;
+      3, 4, 5: return 16'h00FF;
+      6:       return 16'hFFFF;
+      7:       return 16'h00FF;
+      8:       return 16'h03FF;
+      default: return 16'h0000;
+    endcase
+  endfunction
+
+  function automatic logic [31:0] ident_expected(int address);
+    if (address == int'(IDENT_ADDRESS))
+      return IDENT_VALUE;
+    if (address < 9)
+      return {16'd0, ident_shadow[address]};
+    return '0;
+  endfunction
+
+  task automatic ident_write(int address, logic [31:0] value);
+    add_record(OPC_WRITE, 24'(address), value);
+    if (address < 9)
+      ident_shadow[address] = value[15:0] & field_mask(address);
+  endtask
+
+  task automatic ident_read(int address);
+    add_record(OPC_READ, 24'(address), ident_expected(address), 64'hFFFF_FFFF);
+  endtask
+
+  task automatic ident_note(string text);
+    logic [383:0] packed_text;
+    packed_text = '0;
+    for (int i = 0; i < text.len(); i++)
+      packed_text = {packed_text[375:0], text[i]};
+    add_record(OPC_NOTE, '0, '0, '0, packed_text);
+  endtask
+
+  task automatic ident_read_all();
+    for (int address = 0; address <= 10; address++)
+      ident_read(address);
+  endtask
+
+  // third beat sampled one edge before the request, so the write is held
+  task automatic ident_supertile_before();
+    add_record(OPC_WEIGHT, '0, '0, '0, noise());
+    add_record(OPC_WAIT_WEIGHTS, 24'd1);
+    add_record(OPC_WAIT, 24'd1);
+    ident_shadow[8] = (ident_shadow[8] + 16'd1) & 16'h03FF;
+  endtask
+
+  task automatic build_ident_program();
+    for (int address = 0; address < 10; address++)
+      ident_shadow[address] = '0;
+    program_length = 1;
+
+    // start-up reset, and a read held through a second one
+    ident_note("reset, IDENT held through reset");
+    add_record(OPC_RESET, 24'd4);
+    add_record(OPC_RES_READY, 24'(READY_HIGH));
+    add_record(OPC_WAIT, 24'd20);
+    add_record(OPC_RESET, 24'd4);
+    ident_read(9);
+    add_record(OPC_WAIT, 24'd20);
+
+    // requests first sampled at E+1, after resets of four edges and of one
+    ident_note("IDENT in the first cycle after reset");
+    add_record(OPC_RESET, 24'd4);
+    add_record(OPC_WAIT, 24'd5);
+    ident_read(9);
+    ident_read(9);
+    add_record(OPC_RESET, 24'd1);
+    add_record(OPC_WAIT, 24'd3);
+    ident_read(9);
+    ident_read(8);
+    ident_read(10);
+    ident_read_all();
+
+    ident_note("registers around IDENT");
+    ident_write(0, 32'hFFFF_FFF6);
+    ident_write(2, 32'hFFFF_FFFF);
+    ident_write(3, 32'h0000_00A5);
+    ident_write(4, 32'h0000_005A);
+    ident_write(5, 32'h0000_00FE);
+    ident_write(6, 32'hFFFF_FEFE);
+    ident_write(7, 32'h0000_007F);
+    ident_write(8, 32'h0000_02FE);
+    foreach (IDENT_SEQUENCE[i])
+      ident_read(IDENT_SEQUENCE[i]);
+
+    ident_note("writes to IDENT");
+    ident_read(9);
+    ident_write(9, 32'hFFFF_FFFF);
+    ident_read(9);
+    ident_write(9, 32'h0000_0000);
+    ident_read(9);
+    ident_write(9, 32'h0000_FEFE);
+    ident_read(8);
+    ident_write(9, next_random());
+    ident_read(10);
+    ident_write(9, 32'h0000_0101);
+    ident_read(9);
+    ident_read_all();
+
+    ident_note("IDENT next to writes of other registers");
+    ident_write(2, 32'h0000_0000);
+    ident_read(9);
+    ident_write(3, 32'h0000_0011);
+    ident_read(9);
+    ident_write(8, 32'h0000_0155);
+    ident_read(9);
+    ident_read(8);
+    ident_write(9, 32'hFFFF_FFFF);
+    ident_read(8);
+    ident_write(10, 32'hFFFF_FFFF);
+    ident_read(9);
+    ident_write(6, 32'h0000_0101);
+    ident_read(6);
+    ident_read(9);
+    ident_write(6, 32'h0000_0000);
+    ident_read(9);
+    ident_read(6);
+
+    ident_note("addresses one bit from IDENT");
+    for (int bit_index = 0; bit_index < 16; bit_index++) begin
+      ident_read(9 ^ (1 << bit_index));
+      ident_read(9);
+    end
+
+    // CONTROL and WEIGHT_TARGET writes held for super-tiles in the weight path
+    ident_note("IDENT with held register writes");
+    ident_write(8, 32'h0000_0120);
+    ident_supertile_before();
+    ident_write(8, 32'h0000_0230);
+    ident_read(9);
+    ident_read(8);
+    ident_supertile_before();
+    ident_write(0, 32'h0000_0006);
+    ident_read(9);
+    ident_read(0);
+    ident_read(8);
+    ident_supertile_before();
+    ident_read(9);
+    add_record(OPC_WAIT, 24'd8);
+    ident_read(8);
+    ident_supertile_before();
+    ident_write(9, 32'hFFFF_FFFF);
+    ident_write(0, 32'h0000_0002);
+    ident_read(9);
+    ident_read(8);
+
+    // third beat sampled at the request's own edge, so the super-tile goes to the new target
+    add_record(OPC_WEIGHT, '0, '0, '0, noise());
+    add_record(OPC_WAIT_WEIGHTS, 24'd1);
+    ident_write(8, 32'h0000_01F0);
+    ident_shadow[8] = 16'h01F1;
+    ident_read(9);
+    ident_read(8);
+
+    add_record(OPC_WEIGHT, '0, '0, '0, noise());
+    add_record(OPC_WEIGHT, '0, '0, '0, noise());
+    add_record(OPC_WAIT_WEIGHTS, 24'd1);
+    add_record(OPC_WAIT, 24'd1);
+    ident_shadow[8] = (ident_shadow[8] + 16'd2) & 16'h03FF;
+    ident_write(8, 32'h0000_03FF);
+    ident_read(9);
+    ident_read(8);
+    ident_read(10);
+    add_record(OPC_WAIT_WEIGHTS);
+    ident_read_all();
+    ident_read(9);
+
+    add_record(OPC_END);
+    program_words[0] = {384'd0, 64'd40000, 32'(program_length), HEADER_MAGIC, OPC_HEADER};
+  endtask
+
   task automatic run_program();
     int records;
     bit done;
