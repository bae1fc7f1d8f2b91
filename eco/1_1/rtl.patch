diff -ruN a/rtl/liskeard_vd.sv b/rtl/liskeard_vd.sv
--- a/rtl/liskeard_vd.sv
+++ b/rtl/liskeard_vd.sv
@@ -119,7 +119,6 @@
   // registers
   logic [DECODERS-1:0]       clock_gate;
   logic [DECODERS-1:0]       inject_command;
-  logic [DECODERS-1:0]       count_clear;
   logic [DECODERS-1:0]       margin_clear;
   logic [DECODERS-1:0]       inject_armed_column;
   logic [DECODERS-1:0][31:0] symbol_count_column;
@@ -153,7 +152,6 @@
     .stop(stop),
     .clock_gate(clock_gate),
     .inject_command(inject_command),
-    .count_clear(count_clear),
     .margin_clear(margin_clear),
     .parity_error(parity_error),
     .inject_armed(inject_armed_column),
@@ -166,7 +164,6 @@
     logic        reset_column;
     logic        flush_column;
     logic        inject_column;
-    logic        count_clear_column;
     logic        margin_clear_column;
     logic        clock_enable;
     logic        decoder_clock;
@@ -179,7 +176,6 @@
       reset_column <= core_reset;
       flush_column <= stream_flush;
       inject_column <= inject_command[d];
-      count_clear_column <= count_clear[d];
       margin_clear_column <= margin_clear[d];
     end
 
@@ -193,7 +189,6 @@
                       | core_reset
                       | stream_flush
                       | inject_command[d]
-                      | count_clear[d]
                       | margin_clear[d];
     end
 
@@ -224,7 +219,6 @@
       .block_release(block_release[d]),
       .inject_command(inject_column),
       .inject_armed(inject_armed),
-      .count_clear(count_clear_column),
       .margin_clear(margin_clear_column),
       .symbol_count(symbol_count),
       .margin(margin),
diff -ruN a/rtl/vd_axi_regs.sv b/rtl/vd_axi_regs.sv
--- a/rtl/vd_axi_regs.sv
+++ b/rtl/vd_axi_regs.sv
@@ -28,7 +28,6 @@
   output logic                      stop,
   output logic [DECODERS-1:0]       clock_gate,
   output logic [DECODERS-1:0]       inject_command,
-  output logic [DECODERS-1:0]       count_clear,
   output logic [DECODERS-1:0]       margin_clear,
   // status from the decoder columns on core_clk
   input  logic [DECODERS-1:0]       parity_error,
@@ -154,7 +153,6 @@
         end
         READ_TAKE: begin
           read_ready <= 1'b0;
-          command_valid <= (hit_count | hit_margin) & response == OKAY;
           capture_request <= 1'b1;
           state <= READ_WAIT;
         end
@@ -232,7 +230,7 @@
     end
   end
 
-  // reads of SYMBOL_COUNT and MARGIN clear them as writes do
+  // the command fields also load at a read's handshake, where no command follows
   always_ff @(posedge axi_clock) begin
     if (state == WRITE_TAKE | state == READ_TAKE) begin
       command <= hit_status ? COMMAND_STATUS : hit_inject ? COMMAND_INJECT : hit_count ? COMMAND_COUNT : COMMAND_MARGIN;
@@ -298,7 +296,6 @@
     command_seen <= command_valid;
     status_clear <= command_start & command == COMMAND_STATUS ? command_mask : '0;
     inject_command <= command_start & command == COMMAND_INJECT ? command_mask : '0;
-    count_clear <= command_start & command == COMMAND_COUNT ? command_mask : '0;
     margin_clear <= command_start & command == COMMAND_MARGIN ? command_mask : '0;
   end
 
@@ -340,9 +337,7 @@
     end
   end
 
-  // a read's clear reaches its decoder two edges after the command pulse, and the column register
-  // holds the value from just before the clear one edge later; the capture takes exactly that
-  // value, so a count or step in the cycle of the clear stays in the decoder for the next read
+  // the capture takes the column registers three core edges after the read's handshake
   logic       capture_seen;
   logic [2:0] capture_delay;
 
@@ -360,7 +355,7 @@
   // commands last exactly one core cycle
   always_ff @(posedge core_clock) begin
     if (command_start) begin
-      assert (!(|status_clear | |inject_command | |count_clear | |margin_clear));
+      assert (!(|status_clear | |inject_command | |margin_clear));
     end
   end
 
diff -ruN a/rtl/vd_decoder.sv b/rtl/vd_decoder.sv
--- a/rtl/vd_decoder.sv
+++ b/rtl/vd_decoder.sv
@@ -18,7 +18,6 @@
   input  logic        block_release,
   input  logic        inject_command,
   output logic        inject_armed,
-  input  logic        count_clear,
   input  logic        margin_clear,
   output logic [31:0] symbol_count,
   output logic [6:0]  margin,
@@ -368,12 +367,10 @@
   assign block_symbols = block_word[43:0];
   assign block_parity_error = block_word_valid & ((^{block_word[44], block_word[21:0]}) | (^{block_word[45], block_word[43:22]}));
 
-  // symbol count
+  // symbol count, free running
   always_ff @(posedge clock) begin
     if (reset) begin
       symbol_count <= 32'd0;
-    end else if (count_clear) begin
-      symbol_count <= block_read ? 32'd4 : 32'd0;
     end else if (block_read) begin
       symbol_count <= symbol_count + 32'd4;
     end
