diff -ru a/dts_bank_arb.sv b/dts_bank_arb.sv
--- a/dts_bank_arb.sv
+++ b/dts_bank_arb.sv
@@ -1,6 +1,9 @@
 // Bank-pair arbiter
 
 module dts_bank_arb (
+    input  logic        clk,
+    input  logic        rst_n,
+
     // Beat in S3
     input  logic        write_valid,
     input  logic        write_pair,
@@ -11,6 +14,7 @@
     input  logic [1:0]  read_request,
     input  logic [7:0]  read_row0,
     input  logic [7:0]  read_row1,
+    input  logic        read_evict,
     output logic [1:0]  read_grant,
 
     // Drain clear on the regfile write port
@@ -29,12 +33,21 @@
     logic       write_go;
     logic [1:0] pair_write;
     logic [7:0] read_row [2];
+    logic [2:0] lost_count;
+    logic       read_wins;
+    logic       read_lost;
 
     // Share the regfile write port
     // A clear takes the port when S3 is empty, or after it has waited, and
     // then S3 holds its beat for that cycle.
     assign clear_grant = clear_valid && (!write_valid || clear_urgent);
-    assign write_hold = write_valid && clear_grant;
+
+    // Hold S3 for a clear or a winning drain
+    // A drain wins after four lost cycles in a row, or at once while it is or
+    // is queued ahead of a conflict eviction, and then S3 holds its beat if it
+    // wants a pair that the drain requests.
+    assign read_wins = lost_count[2] || read_evict;
+    assign write_hold = write_valid && (clear_grant || (read_wins && read_request[write_pair]));
     assign write_go = write_valid && !write_hold;
 
     // Grant each pair, the S3 write first
@@ -42,6 +55,21 @@
     assign pair_write[1] = write_go && write_pair;
     assign read_grant = read_request & ~pair_write;
 
+    // Count lost cycles in a row
+    // A cycle counts once even if the drain is granted its other pair. The
+    // fifth arbitration is always won, so the count never passes 4.
+    assign read_lost = (read_request & pair_write) != 2'b00;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            lost_count <= '0;
+        end else if (read_lost) begin
+            lost_count <= lost_count + 1'b1;
+        end else begin
+            lost_count <= '0;
+        end
+    end
+
     // Drive the bank pins
     assign read_row[0] = read_row0;
     assign read_row[1] = read_row1;
diff -ru a/dts_slice.sv b/dts_slice.sv
--- a/dts_slice.sv
+++ b/dts_slice.sv
@@ -512,12 +512,15 @@
     logic [7:0]                 read_row0;
     logic [7:0]                 read_row1;
     logic [1:0]                 read_grant;
+    logic                       read_evict;
     logic [3:0]                 bank_ce;
     logic [3:0]                 bank_we;
     logic [31:0]                bank_addr;
     logic [255:0]               bank_rdata;
 
     dts_bank_arb u_bank_arb (
+        .clk           (clk),
+        .rst_n         (reset_n),
         .write_valid   (s3_valid),
         .write_pair    (s3_gran[0]),
         .write_words   ({s3_strb[15:8] != 8'h00, s3_strb[7:0] != 8'h00}),
@@ -525,6 +528,7 @@
         .read_request  (read_request),
         .read_row0     (read_row0),
         .read_row1     (read_row1),
+        .read_evict    (read_evict),
         .read_grant    (read_grant),
         .clear_valid   (clear_valid && clear_write),
         .clear_urgent  (clear_urgent),
@@ -587,11 +591,13 @@
         .push_bytes      (push_bytes),
         .push_marks      (push_marks),
         .push_cleared    (!scan_pending && !need_evict),
+        .push_evict      (mismatch && !scan_pending),
         .push_reserved   (scan_pending),
         .space           (drain_space),
         .read_request    (read_request),
         .read_row0       (read_row0),
         .read_row1       (read_row1),
+        .read_evict      (read_evict),
         .read_grant      (read_grant),
         .bank_rdata      (bank_rdata),
         .clear_valid     (clear_valid),
diff -ru a/dts_slice_drain.sv b/dts_slice_drain.sv
--- a/dts_slice_drain.sv
+++ b/dts_slice_drain.sv
@@ -13,6 +13,7 @@
     input  logic [63:0]               push_bytes,
     input  logic [LANES-1:0]          push_marks,
     input  logic                      push_cleared,
+    input  logic                      push_evict,
     input  logic                      push_reserved,
     output logic                      space,
 
@@ -20,6 +21,7 @@
     output logic [1:0]                read_request,
     output logic [7:0]                read_row0,
     output logic [7:0]                read_row1,
+    output logic                      read_evict,
     input  logic [1:0]                read_grant,
     input  logic [255:0]              bank_rdata,
 
@@ -61,6 +63,7 @@
     logic [63:0]                queue_bytes [QUEUE_DEPTH];
     logic [LANES-1:0]           queue_marks [QUEUE_DEPTH];
     logic                       queue_cleared [QUEUE_DEPTH];
+    logic                       queue_evict [QUEUE_DEPTH];
     logic [QUEUE_BITS:0]        address_used;
     logic [QUEUE_BITS:0]        read_used;
     logic [QUEUE_BITS:0]        queue_used;
@@ -81,6 +84,9 @@
     logic [SLOT_BITS-1:0]       engine_slot;
     logic [63:0]                engine_bytes;
     logic                       engine_cleared;
+    logic                       engine_evict;
+    logic [QUEUE_BITS-1:0]      queue_position [QUEUE_DEPTH];
+    logic [QUEUE_DEPTH-1:0]     waiting_evict;
     logic [3:0]                 engine_pending;
     logic [1:0]                 row0_open;
     logic [1:0]                 row1_open;
@@ -113,6 +119,7 @@
             queue_bytes[write_ptr[QUEUE_BITS-1:0]] <= push_bytes;
             queue_marks[write_ptr[QUEUE_BITS-1:0]] <= push_marks;
             queue_cleared[write_ptr[QUEUE_BITS-1:0]] <= push_cleared;
+            queue_evict[write_ptr[QUEUE_BITS-1:0]] <= push_evict;
         end
     end
 
@@ -170,6 +177,19 @@
     assign read_row0 = {engine_slot, read_half[0]};
     assign read_row1 = {engine_slot, read_half[1]};
 
+    // Find conflict evictions not yet in the read engine
+    always_comb begin
+        for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
+            queue_position[entry] = QUEUE_BITS'(entry) - read_ptr[QUEUE_BITS-1:0];
+            waiting_evict[entry] = queue_evict[entry] && ({1'b0, queue_position[entry]} < read_used);
+        end
+    end
+
+    // Conflict evictions win their reads
+    // The drain in the engine also wins while an eviction waits behind it,
+    // because drains keep their queue order for AW and W.
+    assign read_evict = engine_active && (engine_evict || (waiting_evict != '0));
+
     // Hand a finished drain to the clear and take the next one
     assign engine_finish = engine_active && ((engine_pending & ~granted) == 4'b0) && (!clear_valid || clear_done);
     assign engine_take = (!engine_active || engine_finish) && (read_ptr != write_ptr);
@@ -183,6 +203,7 @@
             engine_slot <= queue_slot[read_ptr[QUEUE_BITS-1:0]];
             engine_bytes <= queue_bytes[read_ptr[QUEUE_BITS-1:0]];
             engine_cleared <= queue_cleared[read_ptr[QUEUE_BITS-1:0]];
+            engine_evict <= queue_evict[read_ptr[QUEUE_BITS-1:0]];
         end
         if (engine_finish) begin
             clear_slot <= engine_slot;
