diff -ruN a/rtl/block_sequencer.sv b/rtl/block_sequencer.sv
--- a/rtl/block_sequencer.sv
+++ b/rtl/block_sequencer.sv
@@ -20,6 +20,7 @@
   output logic        error_group_long,
   output logic        error_dup_index,
   output logic        error_framing,
+  output logic [7:0]  job_count,
 
   output logic        pending_valid,
   output logic        promote,
@@ -183,6 +184,14 @@
 
   assign status_done = done;
 
+  // jobs ended since the core reset, in Gray code for the ring domain
+  job_counter u_job_counter (
+    .clk(clk),
+    .rst_n(rst_n),
+    .job_end(job_end),
+    .count(job_count)
+  );
+
   // sticky errors
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/rtl/job_count_sync.sv b/rtl/job_count_sync.sv
--- a/rtl/job_count_sync.sv
+++ b/rtl/job_count_sync.sv
@@ -0,0 +1,35 @@
+module job_count_sync (
+  input  logic       clk,
+  input  logic [7:0] count_in,
+  output logic [7:0] count_out
+);
+
+  logic [7:0] sample;
+  logic [7:0] previous_sample;
+  logic [7:0] held_count;
+
+  for (genvar i = 0; i < 8; i++) begin : gen_bit_sync
+    synchronizer u_bit_sync (
+      .clk(clk),
+      .data_in(count_in[i]),
+      .data_out(sample[i])
+    );
+  end
+
+  // a core reset clears several bits on one edge, which can reach the
+  // synchronizers apart, so a sample is taken only when the next one agrees
+  always_ff @(posedge clk) begin
+    previous_sample <= sample;
+    if (sample == previous_sample) begin
+      held_count <= sample;
+    end
+  end
+
+  // gray to binary, so that a read returns the count
+  always_comb begin
+    for (int i = 0; i < 8; i++) begin
+      count_out[i] = ^(held_count >> i);
+    end
+  end
+
+endmodule
diff -ruN a/rtl/job_counter.sv b/rtl/job_counter.sv
--- a/rtl/job_counter.sv
+++ b/rtl/job_counter.sv
@@ -0,0 +1,53 @@
+module job_counter (
+  input  logic       clk,
+  input  logic       rst_n,
+  input  logic       job_end,
+  output logic [7:0] count
+);
+
+  logic [7:0] binary;
+  logic [7:0] binary_next;
+  logic [7:0] count_next;
+
+  // gray to binary, one more, and back to gray
+  always_comb begin
+    for (int i = 0; i < 8; i++) begin
+      binary[i] = ^(count >> i);
+    end
+  end
+
+  assign binary_next = binary + 8'd1;
+  assign count_next = binary_next ^ (binary_next >> 1);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      count <= '0;
+    end
+    else if (job_end) begin
+      count <= count_next;
+    end
+  end
+
+  // the ring domain samples the register bit by bit, so it may change one
+  // bit in the cycle after a job end and none otherwise. The crossing check
+  // does not look at the coding. The one-hot test is spelled out, because
+  // Icarus miscounts $countones in a clocked process
+  logic [7:0] count_seen;
+  logic [7:0] count_change;
+  logic       job_end_seen;
+  logic       counting;
+
+  assign count_change = count ^ count_seen;
+
+  always_ff @(posedge clk) begin
+    count_seen <= count;
+    job_end_seen <= job_end;
+    counting <= rst_n;
+    if (rst_n && counting) begin
+      assert (job_end_seen ? count_change != '0 && (count_change & (count_change - 8'd1)) == '0
+                           : count_change == '0)
+        else $error("job count steps from %h to %h", count_seen, count);
+    end
+  end
+
+endmodule
diff -ruN a/rtl/ring_bridge.sv b/rtl/ring_bridge.sv
--- a/rtl/ring_bridge.sv
+++ b/rtl/ring_bridge.sv
@@ -23,6 +23,7 @@
   output logic        ring_bist_busy,
   output logic        ring_bist_done,
   output logic [23:0] ring_bist_result,
+  output logic [7:0]  ring_jobs_done,
 
   output logic        request_valid,
   output logic [1:0]  request_op,
@@ -40,7 +41,8 @@
   input  logic        error_framing,
   input  logic        bist_busy,
   input  logic        bist_done,
-  input  logic [23:0] bist_fail
+  input  logic [23:0] bist_fail,
+  input  logic [7:0]  job_count
 );
 
   localparam int STATUS_BITS = 8;
@@ -168,4 +170,11 @@
   assign ring_bist_done = ring_bist_done_seen && ring_bist_done_sync;
   assign ring_bist_busy = ring_status[6] && !ring_bist_done;
 
+  // job count
+  job_count_sync u_job_count_sync (
+    .clk(ring_clk),
+    .count_in(job_count),
+    .count_out(ring_jobs_done)
+  );
+
 endmodule
diff -ruN a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -28,7 +28,8 @@
   input  logic        error_framing,
   input  logic        bist_busy,
   input  logic        bist_done,
-  input  logic [23:0] bist_result
+  input  logic [23:0] bist_result,
+  input  logic [7:0]  jobs_done
 );
 
   localparam int PACKET_BYTES = 5;
@@ -164,7 +165,8 @@
     .error_framing(error_framing),
     .bist_busy(bist_busy),
     .bist_done(bist_done),
-    .bist_result(bist_result)
+    .bist_result(bist_result),
+    .jobs_done(jobs_done)
   );
 
 endmodule
diff -ruN a/rtl/ring_registers.sv b/rtl/ring_registers.sv
--- a/rtl/ring_registers.sv
+++ b/rtl/ring_registers.sv
@@ -28,7 +28,8 @@
   input  logic        error_framing,
   input  logic        bist_busy,
   input  logic        bist_done,
-  input  logic [23:0] bist_result
+  input  logic [23:0] bist_result,
+  input  logic [7:0]  jobs_done
 );
 
   localparam logic [7:0] ADDRESS_ID = 8'h00;
@@ -42,6 +43,7 @@
   localparam logic [7:0] ADDRESS_XBAR = 8'h08;
   localparam logic [7:0] ADDRESS_BIST_RESULT_LO = 8'h09;
   localparam logic [7:0] ADDRESS_BIST_RESULT_HI = 8'h0A;
+  localparam logic [7:0] ADDRESS_JOBS_DONE = 8'h0B;
 
   localparam logic [1:0] OP_START = 2'd1;
   localparam logic [1:0] OP_BIST_START = 2'd2;
@@ -182,6 +184,7 @@
       ADDRESS_XBAR: read_data = {8'h00, config_xbar};
       ADDRESS_BIST_RESULT_LO: read_data = bist_result[15:0];
       ADDRESS_BIST_RESULT_HI: read_data = {8'h00, bist_result[23:16]};
+      ADDRESS_JOBS_DONE: read_data = {8'h00, jobs_done};
       default: read_data = 16'h0000;
     endcase
   end
diff -ruN a/rtl/spmv_core.sv b/rtl/spmv_core.sv
--- a/rtl/spmv_core.sv
+++ b/rtl/spmv_core.sv
@@ -35,6 +35,7 @@
   output logic                    error_group_long,
   output logic                    error_dup_index,
   output logic                    error_framing,
+  output logic [7:0]              job_count,
 
   output logic [2*ROWS-1:0]       weight_ce,
   output logic [2*ROWS-1:0]       weight_we,
@@ -138,6 +139,7 @@
     .error_group_long(error_group_long),
     .error_dup_index(error_dup_index),
     .error_framing(error_framing),
+    .job_count(job_count),
     .pending_valid(pending_valid),
     .promote(promote),
     .running_passes(running_passes),
diff -ruN a/rtl/spmv_tile.sv b/rtl/spmv_tile.sv
--- a/rtl/spmv_tile.sv
+++ b/rtl/spmv_tile.sv
@@ -67,6 +67,7 @@
   logic        ring_bist_busy;
   logic        ring_bist_done;
   logic [23:0] ring_bist_result;
+  logic [7:0]  ring_jobs_done;
 
   logic        request_valid;
   logic [1:0]  request_op;
@@ -82,6 +83,7 @@
   logic        error_group_long;
   logic        error_dup_index;
   logic        error_framing;
+  logic [7:0]  job_count;
 
   logic        bist_start;
   logic        bist_busy;
@@ -184,7 +186,8 @@
     .error_framing(ring_error_framing),
     .bist_busy(ring_bist_busy),
     .bist_done(ring_bist_done),
-    .bist_result(ring_bist_result)
+    .bist_result(ring_bist_result),
+    .jobs_done(ring_jobs_done)
   );
 
   ring_bridge u_ring_bridge (
@@ -211,6 +214,7 @@
     .ring_bist_busy(ring_bist_busy),
     .ring_bist_done(ring_bist_done),
     .ring_bist_result(ring_bist_result),
+    .ring_jobs_done(ring_jobs_done),
     .request_valid(request_valid),
     .request_op(request_op),
     .config_passes(config_passes),
@@ -227,7 +231,8 @@
     .error_framing(error_framing),
     .bist_busy(bist_busy),
     .bist_done(bist_done),
-    .bist_fail(bist_fail)
+    .bist_fail(bist_fail),
+    .job_count(job_count)
   );
 
   // core
@@ -264,6 +269,7 @@
     .error_group_long(error_group_long),
     .error_dup_index(error_dup_index),
     .error_framing(error_framing),
+    .job_count(job_count),
     .weight_ce(weight_ce),
     .weight_we(weight_we),
     .weight_addr(weight_addr),
diff -ruN a/rtl/vector_scratchpad.sv b/rtl/vector_scratchpad.sv
--- a/rtl/vector_scratchpad.sv
+++ b/rtl/vector_scratchpad.sv
@@ -394,6 +394,9 @@
       if (!framer_on_pending) begin
         framer_active <= pending_vector_beats != 20'd0;
       end
+      else begin
+        framer_active <= framer_active_next;
+      end
     end
     else if (!framer_on_pending && !framer_active_next && pending_valid) begin
       framer_on_pending <= 1'b1;
