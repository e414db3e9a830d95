Overrun flag: error flag 6, STATUS bit 14 (interface specification, sections 2.4 and 5.1).
Made by diff -u from the base sources to the changed copy; patch -p1 applies it to a copy of the sources.

--- a/rtl/kcp_packet.sv
+++ b/rtl/kcp_packet.sv
@@ -69,6 +69,7 @@
   localparam int FLAG_FIELD     = 3;
   localparam int FLAG_SHORT     = 4;
   localparam int FLAG_LONG      = 5;
+  localparam int FLAG_OVERRUN   = 6;
 
   // Response queue depth, counting words in flight from port 0
   localparam logic [2:0] RESPONSE_ROOM = 3'd4;
@@ -160,13 +161,14 @@
 
   logic [7:0]  event_count;
   logic [7:0]  handled;
-  logic [5:0]  error_flags;
+  logic [6:0]  error_flags;
   logic        irq_q;
+  logic [1:0]  count_low_q;
 
   logic [15:0] wait_cycles;
   logic [15:0] run_cycles;
   logic [15:0] last_cycles;
-  logic [24:0] status_snapshot;
+  logic [25:0] status_snapshot;
   logic [15:0] cycles_snapshot;
 
   logic        step_start_q;
@@ -311,7 +313,8 @@
   logic        advance_word;
   logic        port_free;
   logic [3:0]  command_class;
-  logic [24:0] status_fields;
+  logic [25:0] status_fields;
+  logic        overrun;
 
   assign command_class = command[31:28];
   assign port_free     = ~p0_req_q | p0_grant;
@@ -319,7 +322,9 @@
   // READBACK and STATUS hold the input until their last word has left.
   assign release_hold  = release_command | response_done;
 
-  assign status_fields = {event_count, handled, error_flags, p_copy, running, irq_q};
+  // OVERRUN shows in STATUS from the cycle whose counts set it.
+  assign status_fields = {error_flags[FLAG_OVERRUN] | overrun, event_count, handled, error_flags[5:0], p_copy,
+                          running, irq_q};
 
   always_comb begin
     state_next      = state;
@@ -501,7 +506,7 @@
           push_reserve = 1'b1;
           advance_word = 1'b1;
           if (word == 4'd0) begin
-            push_data = {status_snapshot[24:9], 2'b00, status_snapshot[8:3], 5'b00000,
+            push_data = {status_snapshot[24:9], 1'b0, status_snapshot[25], status_snapshot[8:3], 5'b00000,
                          status_snapshot[2:0]};
             push_last = 1'b0;
           end else begin
@@ -667,8 +672,8 @@
   // Errors, events and interrupt
   // ---------------------------------------------------------------------------
 
-  logic [5:0] flags_set;
-  logic [5:0] flags_clear;
+  logic [6:0] flags_set;
+  logic [6:0] flags_clear;
   logic       packet_event;
   logic [7:0] event_count_next;
   logic [7:0] handled_next;
@@ -681,13 +686,27 @@
     flags_set[FLAG_FIELD]     = error_field;
     flags_set[FLAG_SHORT]     = error_short;
     flags_set[FLAG_LONG]      = error_long;
-    flags_clear               = clear_flags ? head_data[5:0] : 6'b000000;
+    flags_set[FLAG_OVERRUN]   = overrun;
+    flags_clear               = clear_flags ? head_data[6:0] : 7'b0000000;
 
     packet_event     = error_class | error_field | error_short | error_long;
     event_count_next = event_count + {7'b0000000, packet_event} + {7'b0000000, step_end};
     handled_next     = clear_irq ? head_data[7:0] : handled;
   end
 
+  // Overrun, one cycle after the events, from registers alone. The low bits
+  // of the count before the edge tell how many events it took: bit 0 changes
+  // with one, bit 1 alone with two. One or more that left the count equal to
+  // the handled number (irq_q low), or two that took it one past, set it.
+  logic [1:0] count_steps;
+  logic       any_events;
+  logic       two_events;
+
+  assign count_steps = count_low_q ^ event_count[1:0];
+  assign any_events  = |count_steps;
+  assign two_events  = count_steps == 2'b10;
+  assign overrun     = (any_events & ~irq_q) | (two_events & (event_count == handled + 8'd1));
+
   // A flag found in the cycle of its clear stays set.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -703,6 +722,12 @@
     end
   end
 
+  // Without a reset of its own, since the internal reset lasts two edges or
+  // more and holds the count at 0 over the second.
+  always_ff @(posedge clk) begin
+    count_low_q <= event_count[1:0];
+  end
+
   assign irq = irq_q;
 
   // STATUS contents at header decode
