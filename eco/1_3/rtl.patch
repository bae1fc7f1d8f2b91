diff --git a/rtl/vd_axi_regs.sv b/rtl/vd_axi_regs.sv
index f4b694d..eb4c8d2 100644
--- a/rtl/vd_axi_regs.sv
+++ b/rtl/vd_axi_regs.sv
@@ -40,6 +40,9 @@ module vd_axi_regs #(
   localparam logic [1:0] SLVERR = 2'd2;
   localparam logic [1:0] DECERR = 2'd3;
 
+  // ID[23:16]: the release as two hexadecimal digits, major and minor (interface, register map)
+  localparam logic [7:0] REVISION = 8'h13;
+
   typedef enum logic [3:0] {
     IDLE,
     WRITE_DECODE,
@@ -96,6 +99,12 @@ module vd_axi_regs #(
     end
   end
 
+  // CONTROL[1] MARGIN_CLEAR: a write with it set sends a MARGIN command to every decoder at once, through
+  // the same one-cycle command as a write to MARGIN (release 1.3, built from spare cells)
+  logic margin_clear_all;
+
+  assign margin_clear_all = hit_control & write_data[1];
+
   logic [1:0] response;
 
   assign response = !hit_any ? DECERR : hit_core & core_reset ? SLVERR : OKAY;
@@ -142,7 +151,7 @@ module vd_axi_regs #(
         WRITE_TAKE: begin
           write_ready <= 1'b0;
           write_response_valid <= 1'b1;
-          command_valid <= hit_core & response == OKAY;
+          command_valid <= hit_core & response == OKAY | margin_clear_all;
           state <= WRITE_RESPOND;
         end
         WRITE_RESPOND: begin
@@ -230,11 +239,12 @@ module vd_axi_regs #(
     end
   end
 
-  // the command fields also load at a read's handshake, where no command follows
+  // the command fields also load at a read's handshake, where no command follows; CONTROL gives a MARGIN
+  // command with every decoder selected, which only a write with MARGIN_CLEAR set sends
   always_ff @(posedge axi_clock) begin
     if (state == WRITE_TAKE | state == READ_TAKE) begin
       command <= hit_status ? COMMAND_STATUS : hit_inject ? COMMAND_INJECT : hit_count ? COMMAND_COUNT : COMMAND_MARGIN;
-      command_mask <= hit_status | hit_inject ? write_data : decoder_selected;
+      command_mask <= hit_status | hit_inject ? write_data : decoder_selected | {DECODERS{hit_control}};
     end
   end
 
@@ -254,6 +264,7 @@ module vd_axi_regs #(
     if (hit_id) begin
       axi_read_value[3:0] = 4'(DECODERS);
       axi_read_value[15:8] = 8'(BLOCK_STEPS);
+      axi_read_value[23:16] = REVISION;
     end
     if (hit_control) begin
       axi_read_value[0] = control_enable;
