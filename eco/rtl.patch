--- a/rtl/top/mbf_axi_slave.sv
+++ b/rtl/top/mbf_axi_slave.sv
@@ -63,17 +63,30 @@
   );
 
   // HANDSHAKE
-  // Ready depends on valid, so that a write is taken only with its address
-  // and data together, and a waiting write goes ahead of a read. The
-  // synchronized reset holds every ready low until the domain leaves reset.
+  // Ready comes from a register. The slave chooses at one edge from the
+  // valids it sees and takes the transfer at the next, which is safe because
+  // valid stays high until its handshake. A write needs its address and data
+  // together and goes ahead of a read seen at the same edge.
   state_t state;
   logic   accepting;
+  logic   write_chosen;
+  logic   read_chosen;
   logic   write_take;
   logic   read_take;
 
-  assign accepting = rst_n & (state == IDLE) & ~s_axi_bvalid & ~s_axi_rvalid;
-  assign write_take = accepting & s_axi_awvalid & s_axi_wvalid;
-  assign read_take = accepting & s_axi_arvalid & ~(s_axi_awvalid & s_axi_wvalid);
+  assign accepting = (state == IDLE) & ~s_axi_bvalid & ~s_axi_rvalid & ~write_take & ~read_take;
+  assign write_chosen = accepting & s_axi_awvalid & s_axi_wvalid;
+  assign read_chosen = accepting & s_axi_arvalid & ~(s_axi_awvalid & s_axi_wvalid);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      write_take <= 1'b0;
+      read_take <= 1'b0;
+    end else begin
+      write_take <= write_chosen;
+      read_take <= read_chosen;
+    end
+  end
 
   assign s_axi_awready = write_take;
   assign s_axi_wready = write_take;
--- a/rtl/top/mbf_table_port.sv
+++ b/rtl/top/mbf_table_port.sv
@@ -48,15 +48,11 @@
       access_taken <= 1'b0;
       acknowledge <= 1'b0;
       read_half <= 32'd0;
-      read_word <= 32'd0;
     end else begin
       core_ready <= core_ready | ~request_seen;
       access_done <= access;
       access_taken <= access_done;
       read_half <= request_word ? memory_read_data[63:32] : memory_read_data[31:0];
-      if (access_taken & ~request_write) begin
-        read_word <= read_half;
-      end
       if (access_taken) begin
         acknowledge <= 1'b1;
       end else if (!request_seen) begin
@@ -65,6 +61,14 @@
     end
   end
 
+  // The read word has no reset. The control domain copies it two edges
+  // after the acknowledge, and a core reset in between must not clear it.
+  always_ff @(posedge clk) begin
+    if (access_taken & ~request_write) begin
+      read_word <= read_half;
+    end
+  end
+
   // MEMORY
   assign memory_enable = engine_read | access;
   assign memory_write = access & request_write;
