diff -ruN a/tb/mbf_bench_common.svh b/tb/mbf_bench_common.svh
--- a/tb/mbf_bench_common.svh
+++ b/tb/mbf_bench_common.svh
@@ -28,14 +28,32 @@
   bit   ctl_clk_held = 1'b0;
   logic test_mode = 1'b0;
 
+  // Edge counts for the AXI timing. They are updated in the clock process
+  // itself, before the edge, so that every process woken by the edge reads
+  // the new count.
+  longint host_edges = 0;            // host_clk rising edges so far
+  int     core_edges_since_rise = 0; // core_clk edges since core_rst_n last rose
+  int     host_edges_since_fall = 0; // host_clk edges since core_rst_n last fell
+  bit     core_fall_pending = 1'b0;
+  bit     core_rise_pending = 1'b0;
+  bit     core_ready_expected = 1'b0; // CORE_READY as the slave sees it at this edge
+
   // Both clocks change in the same step, so that a ctl_clk rising edge and
   // its core_clk edge are one event for every flop. In test mode the control
   // domain runs on core_clk, and host_clk follows it.
   initial begin
+    logic host_next;
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 7.5;
     forever begin
       #(period_ns / 2.0);
+      host_next = test_mode ? 1'b1 : (ctl_clk_held ? ctl_clk : ~ctl_clk);
+      if (core_rise_pending)
+        core_edges_since_rise++;
+      if (host_next && !host_clk) begin
+        host_edges++;
+        update_core_ready();
+      end
       core_clk = 1'b1;
       if (!ctl_clk_held)
         ctl_clk = ~ctl_clk;
@@ -47,6 +65,23 @@
     end
   end
 
+  // CORE_READY is seen at 0 from the third host_clk edge after core_rst_n
+  // falls, and at 1 again from the first host_clk edge at or after the
+  // eighth core_clk edge after it rises (the fourth in test mode).
+  function automatic void update_core_ready();
+    if (core_fall_pending) begin
+      host_edges_since_fall++;
+      if (host_edges_since_fall >= 3) begin
+        core_ready_expected = 1'b0;
+        core_fall_pending = 1'b0;
+      end
+    end
+    if (core_rise_pending && !core_fall_pending && core_edges_since_rise >= (test_mode ? 4 : 8)) begin
+      core_ready_expected = 1'b1;
+      core_rise_pending = 1'b0;
+    end
+  endfunction
+
   // DESIGN
 
   logic          core_rst_n = 1'b1;
@@ -506,12 +541,200 @@
       adc_sample[12 * n +: 12] = stimulus(sample[31:0], n, seed);
   end
 
-  // AXI PROTOCOL MONITOR
+  // AXI HANDSHAKE MODEL
+
+  // Follows the slave as the interface note gives it, at every host_clk edge:
+  // the transfer chosen at an idle edge D, the readies in the cycle after D,
+  // and the edge at which the response is first high.
+  localparam int SLAVE_IDLE       = 0;
+  localparam int SLAVE_CHOSEN     = 1;   // ready high in the cycle after D
+  localparam int SLAVE_SERVING    = 2;   // taken at D+1, no response yet
+  localparam int SLAVE_RESPONDING = 3;   // response held until its handshake
+
+  bit          ctl_up = 1'b0;
+  int          ctl_release_edges = 0;
+  int          ctl_resets = 0;
+
+  int          slave_state = SLAVE_IDLE;
+  bit          slave_write = 1'b0;
+  logic [11:0] slave_address = '0;
+  longint      slave_chosen_edge = 0;
+  int          slave_lines = 0;
+  bit          slave_table = 1'b0;       // served by the core side
+  bit          slave_fault_seen = 1'b0;  // CORE_READY seen at 0 while served
+  longint      slave_due_edge = 0;       // first edge with the response high
+  bit          slave_due_exact = 1'b0;   // otherwise the earliest such edge
+  bit          slave_response_known = 1'b0;
+  logic [1:0]  slave_response = 2'b00;
+  logic [1:0]  slave_held_response = 2'b00;
+  logic [31:0] slave_held_data = '0;
+
+  // Ternaries pad string literals to one width, so the names come from here
+  function automatic string access_kind(input bit write);
+    if (write)
+      return "write";
+    return "read";
+  endfunction
+
+  function automatic void slave_choose(input bit write, input longint edge_number);
+    slave_state = SLAVE_CHOSEN;
+    slave_write = write;
+    slave_address = write ? s_axi_awaddr : s_axi_araddr;
+    slave_chosen_edge = edge_number;
+    slave_lines = lines_started;
+  endfunction
+
+  function automatic void slave_take(input longint edge_number);
+    slave_state = SLAVE_SERVING;
+    slave_table = 1'b0;
+    slave_fault_seen = 1'b0;
+    slave_due_edge = edge_number + 1;
+    slave_due_exact = 1'b1;
+    slave_response_known = 1'b1;
+    slave_response = OKAY;
+    if (slave_write && s_axi_wstrb != 4'hF)
+      slave_response = SLVERR;
+    else if (!slave_address[11])
+      slave_response = (slave_address[11:2] <= 10'd8) ? OKAY : SLVERR;
+    else if (!core_ready_expected)
+      slave_response = SLVERR;
+    else if (slave_write && !slave_address[2])
+      slave_response = OKAY;
+    else begin
+      slave_table = 1'b1;
+      slave_due_edge = slave_chosen_edge + 12;
+      // An engine read delays the response by an amount that the note leaves
+      // open. In test mode no table latency is given at all.
+      if (line_active && cycle < line_trigger_edge + 20)
+        slave_due_exact = 1'b0;
+      if (test_mode) begin
+        slave_due_edge = slave_chosen_edge + 2;
+        slave_due_exact = 1'b0;
+      end
+    end
+  endfunction
+
+  function automatic void slave_respond(input longint edge_number);
+    logic [1:0] response;
+    response = slave_write ? s_axi_bresp : s_axi_rresp;
+    if (slave_response_known && response !== slave_response)
+      fail($sformatf("%s of %h answered %0d at edge %0d, expected %0d (chosen at %0d)",
+                     access_kind(slave_write), slave_address, response, edge_number, slave_response,
+                     slave_chosen_edge));
+    if (!slave_write && response === SLVERR && s_axi_rdata !== '0)
+      fail($sformatf("read of %h answered SLVERR with data %h", slave_address, s_axi_rdata));
+    slave_held_response = response;
+    slave_held_data = s_axi_rdata;
+  endfunction
+
+  function automatic void slave_serve(input longint edge_number);
+    bit valid;
+    bit ready;
+    valid = slave_write ? s_axi_bvalid : s_axi_rvalid;
+    ready = slave_write ? s_axi_bready : s_axi_rready;
+    if (slave_table && lines_started != slave_lines)
+      slave_due_exact = 1'b0;
+
+    // A core reset: Z is the first edge at which CORE_READY is seen at 0
+    if (slave_table && !slave_fault_seen && !core_ready_expected && edge_number <= slave_chosen_edge + 11) begin
+      slave_fault_seen = 1'b1;
+      if (slave_due_exact) begin
+        slave_due_edge = edge_number + 1;
+        slave_response = (edge_number <= slave_chosen_edge + 7) ? SLVERR : OKAY;
+      end else begin
+        slave_due_edge = slave_chosen_edge + 2;
+        slave_response_known = 1'b0;
+      end
+    end
+
+    if (slave_write ? s_axi_rvalid : s_axi_bvalid)
+      fail($sformatf("%s response high during a %s at edge %0d", access_kind(!slave_write),
+                     access_kind(slave_write), edge_number));
+    if (!valid) begin
+      if (slave_due_exact && edge_number == slave_due_edge) begin
+        fail($sformatf("no response to the %s of %h at edge %0d (chosen at %0d)", access_kind(slave_write),
+                       slave_address, edge_number, slave_chosen_edge));
+        slave_due_exact = 1'b0;
+      end
+      return;
+    end
+    if (edge_number < slave_due_edge)
+      fail($sformatf("response to the %s of %h at edge %0d, expected from edge %0d (chosen at %0d)",
+                     access_kind(slave_write), slave_address, edge_number, slave_due_edge, slave_chosen_edge));
+    slave_respond(edge_number);
+    slave_state = ready ? SLAVE_IDLE : SLAVE_RESPONDING;
+  endfunction
+
+  function automatic void slave_hold(input longint edge_number);
+    bit valid;
+    bit ready;
+    valid = slave_write ? s_axi_bvalid : s_axi_rvalid;
+    ready = slave_write ? s_axi_bready : s_axi_rready;
+    if (!valid) begin
+      fail($sformatf("response to the %s of %h dropped before its handshake at edge %0d",
+                     access_kind(slave_write), slave_address, edge_number));
+      slave_state = SLAVE_IDLE;
+      return;
+    end
+    if ((slave_write ? s_axi_bresp : s_axi_rresp) !== slave_held_response
+        || (!slave_write && s_axi_rdata !== slave_held_data))
+      fail($sformatf("response to the %s of %h changed before its handshake at edge %0d",
+                     access_kind(slave_write), slave_address, edge_number));
+    if (ready)
+      slave_state = SLAVE_IDLE;
+  endfunction
+
+  function automatic void slave_step(input longint edge_number);
+    bit write_ready;
+    bit read_ready;
+    write_ready = (slave_state == SLAVE_CHOSEN) && slave_write;
+    read_ready = (slave_state == SLAVE_CHOSEN) && !slave_write;
+    if (s_axi_awready !== write_ready || s_axi_wready !== write_ready || s_axi_arready !== read_ready)
+      fail($sformatf("awready %b wready %b arready %b at edge %0d, expected %b %b %b",
+                     s_axi_awready, s_axi_wready, s_axi_arready, edge_number, write_ready, write_ready, read_ready));
+
+    case (slave_state)
+      SLAVE_IDLE: begin
+        if (s_axi_bvalid)
+          fail($sformatf("BVALID without an open write at edge %0d", edge_number));
+        if (s_axi_rvalid)
+          fail($sformatf("RVALID without an open read at edge %0d", edge_number));
+        if (s_axi_awvalid && s_axi_wvalid)
+          slave_choose(1'b1, edge_number);
+        else if (s_axi_arvalid)
+          slave_choose(1'b0, edge_number);
+      end
+      SLAVE_CHOSEN: begin
+        if (s_axi_bvalid || s_axi_rvalid)
+          fail($sformatf("response high at edge %0d before the transfer is taken", edge_number));
+        if (slave_write ? !(s_axi_awvalid && s_axi_wvalid) : !s_axi_arvalid)
+          fail($sformatf("master dropped valid before the handshake at edge %0d", edge_number));
+        slave_take(edge_number);
+      end
+      SLAVE_SERVING:    slave_serve(edge_number);
+      SLAVE_RESPONDING: slave_hold(edge_number);
+      default:          slave_state = SLAVE_IDLE;
+    endcase
+  endfunction
+
+  always @(negedge core_rst_n) begin
+    core_fall_pending = 1'b1;
+    core_rise_pending = 1'b0;
+    host_edges_since_fall = 0;
+  end
+
+  always @(posedge core_rst_n) begin
+    core_rise_pending = 1'b1;
+    core_edges_since_rise = 0;
+  end
 
-  bit ctl_up = 1'b0;
-  int ctl_release_edges = 0;
-  int writes_open = 0;
-  int reads_open = 0;
+  // The slave's flops are reset at once, so whatever it held is gone.
+  always @(negedge ctl_rst_n) begin
+    ctl_resets++;
+    ctl_up = 1'b0;
+    ctl_release_edges = 0;
+    slave_state = SLAVE_IDLE;
+  end
 
   // The synchronizer is bypassed in test mode, so the domain is up as soon as
   // ctl_rst_n is high.
@@ -519,31 +742,18 @@
     if (test_mode && ctl_rst_n)
       ctl_up = 1'b1;
     if (checks_on) begin
-      if (!ctl_up && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
-        fail($sformatf("AXI ready or valid high while the control domain is in reset (edge %0d)", cycle));
-      if (s_axi_bvalid && s_axi_bready) begin
-        if (writes_open == 0)
-          fail("BVALID without an open write");
-        else
-          writes_open--;
+      if (!ctl_up) begin
+        if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
+          fail($sformatf("AXI ready or valid high while the control domain is in reset (edge %0d)", cycle));
+      end else begin
+        slave_step(host_edges);
       end
-      if (s_axi_rvalid && s_axi_rready) begin
-        if (reads_open == 0)
-          fail("RVALID without an open read");
-        else
-          reads_open--;
-      end
-      if (s_axi_awvalid && s_axi_wvalid && s_axi_awready && s_axi_wready)
-        writes_open++;
-      if (s_axi_arvalid && s_axi_arready)
-        reads_open++;
     end
 
     if (!ctl_rst_n) begin
       ctl_up = 1'b0;
       ctl_release_edges = 0;
-      writes_open = 0;
-      reads_open = 0;
+      slave_state = SLAVE_IDLE;
     end else if (!ctl_up) begin
       ctl_release_edges++;
       if (ctl_release_edges >= 2)
@@ -564,48 +774,86 @@
     endcase
   endfunction
 
-  // Inputs change 1 ns after a host_clk edge, and ready and valid are
-  // sampled at the edge.
-  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
-                           output logic [1:0] response, output longint taken_edge);
+  typedef struct {
+    longint      valid_edge;      // first host_clk edge with valid high
+    longint      taken_edge;
+    longint      response_edge;   // handshake of BVALID or RVALID
+    logic [1:0]  response;
+    logic [31:0] data;
+    bit          lost;            // ctl_rst_n fell before the response
+  } access_t;
+
+  function automatic access_t access_start();
+    access_t access;
+    access.valid_edge = host_edges + 1;
+    access.taken_edge = -1;
+    access.response_edge = -1;
+    access.response = 2'b11;
+    access.data = '0;
+    access.lost = 1'b0;
+    return access;
+  endfunction
+
+  // The master is reset with the port, so a fall of ctl_rst_n ends the wait.
+  task automatic next_host_edge(input int resets, output bit alive);
+    @(posedge host_clk or negedge ctl_rst_n);
+    alive = ctl_rst_n && ctl_resets == resets;
+  endtask
+
+  // Valid and payload stay until the handshake, which may come in any cycle.
+  // Inputs change 1 ns after a host_clk edge, and ready and valid are sampled
+  // at the edge. With at_once the valid rises now, otherwise 1 ns after the
+  // next host_clk edge.
+  task automatic write_access(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
+                              input bit at_once, output access_t access);
     int waited;
-    response = 2'b11;
-    taken_edge = -1;
-    @(posedge host_clk);
-    #1;
+    int resets;
+    bit alive;
+    if (!at_once) begin
+      @(posedge host_clk);
+      #1;
+    end
+    access = access_start();
+    resets = ctl_resets;
     s_axi_awaddr = address;
-    s_axi_awvalid = 1'b1;
     s_axi_wdata = data;
     s_axi_wstrb = strobe;
+    s_axi_awvalid = 1'b1;
     s_axi_wvalid = 1'b1;
 
     waited = 0;
-    forever begin
-      @(posedge host_clk);
-      if (s_axi_awready && s_axi_wready)
-        break;
-      if (s_axi_awready != s_axi_wready)
+    alive = 1'b1;
+    while (alive && access.taken_edge < 0 && waited <= AXI_TIMEOUT) begin
+      next_host_edge(resets, alive);
+      if (alive && s_axi_awready && s_axi_wready)
+        access.taken_edge = host_edges;
+      else if (alive && s_axi_awready != s_axi_wready)
         fail($sformatf("write to %h: awready %b and wready %b differ", address, s_axi_awready, s_axi_wready));
       waited++;
-      if (waited > AXI_TIMEOUT) begin
-        fail($sformatf("write to %h not taken within %0d cycles", address, AXI_TIMEOUT));
-        #1;
-        s_axi_awvalid = 1'b0;
-        s_axi_wvalid = 1'b0;
-        return;
-      end
     end
-    #1;
-    taken_edge = cycle;
+    if (alive)
+      #1;
     s_axi_awvalid = 1'b0;
     s_axi_wvalid = 1'b0;
+    if (!alive) begin
+      access.lost = 1'b1;
+      return;
+    end
+    if (access.taken_edge < 0) begin
+      fail($sformatf("write to %h not taken within %0d cycles", address, AXI_TIMEOUT));
+      return;
+    end
 
     waited = 0;
-    forever begin
-      @(posedge host_clk);
-      if (s_axi_bvalid) begin
-        response = s_axi_bresp;
-        break;
+    while (access.response_edge < 0) begin
+      next_host_edge(resets, alive);
+      if (!alive) begin
+        access.lost = 1'b1;
+        return;
+      end
+      if (s_axi_bvalid && s_axi_bready) begin
+        access.response = s_axi_bresp;
+        access.response_edge = host_edges;
       end
       waited++;
       if (waited > AXI_TIMEOUT) begin
@@ -614,45 +862,54 @@
       end
     end
     #1;
-    if (response == OKAY && strobe == 4'hF)
+    if (access.response == OKAY && strobe == 4'hF)
       shadow_write(address, data);
   endtask
 
-  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
-                          output longint taken_edge);
+  task automatic read_access(input logic [11:0] address, input bit at_once, output access_t access);
     int waited;
-    response = 2'b11;
-    data = '0;
-    taken_edge = -1;
-    @(posedge host_clk);
-    #1;
+    int resets;
+    bit alive;
+    if (!at_once) begin
+      @(posedge host_clk);
+      #1;
+    end
+    access = access_start();
+    resets = ctl_resets;
     s_axi_araddr = address;
     s_axi_arvalid = 1'b1;
 
     waited = 0;
-    forever begin
-      @(posedge host_clk);
-      if (s_axi_arready)
-        break;
+    alive = 1'b1;
+    while (alive && access.taken_edge < 0 && waited <= AXI_TIMEOUT) begin
+      next_host_edge(resets, alive);
+      if (alive && s_axi_arready)
+        access.taken_edge = host_edges;
       waited++;
-      if (waited > AXI_TIMEOUT) begin
-        fail($sformatf("read of %h not taken within %0d cycles", address, AXI_TIMEOUT));
-        #1;
-        s_axi_arvalid = 1'b0;
-        return;
-      end
     end
-    #1;
-    taken_edge = cycle;
+    if (alive)
+      #1;
     s_axi_arvalid = 1'b0;
+    if (!alive) begin
+      access.lost = 1'b1;
+      return;
+    end
+    if (access.taken_edge < 0) begin
+      fail($sformatf("read of %h not taken within %0d cycles", address, AXI_TIMEOUT));
+      return;
+    end
 
     waited = 0;
-    forever begin
-      @(posedge host_clk);
-      if (s_axi_rvalid) begin
-        response = s_axi_rresp;
-        data = s_axi_rdata;
-        break;
+    while (access.response_edge < 0) begin
+      next_host_edge(resets, alive);
+      if (!alive) begin
+        access.lost = 1'b1;
+        return;
+      end
+      if (s_axi_rvalid && s_axi_rready) begin
+        access.response = s_axi_rresp;
+        access.data = s_axi_rdata;
+        access.response_edge = host_edges;
       end
       waited++;
       if (waited > AXI_TIMEOUT) begin
@@ -663,6 +920,27 @@
     #1;
   endtask
 
+  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
+                           output logic [1:0] response, output longint taken_edge);
+    access_t access;
+    write_access(address, data, strobe, 1'b0, access);
+    if (access.lost)
+      fail($sformatf("write to %h lost to a control reset", address));
+    response = access.response;
+    taken_edge = access.taken_edge;
+  endtask
+
+  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
+                          output longint taken_edge);
+    access_t access;
+    read_access(address, 1'b0, access);
+    if (access.lost)
+      fail($sformatf("read of %h lost to a control reset", address));
+    data = access.data;
+    response = access.response;
+    taken_edge = access.taken_edge;
+  endtask
+
   task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                            input logic [1:0] expected_response = OKAY, input logic [3:0] strobe = 4'hF);
     logic [1:0] response;
@@ -693,33 +971,76 @@
       fail($sformatf("read of %h: response %0d", address, response));
   endtask
 
-  // Presents a write at once and expects it taken at the next host_clk edge.
-  task automatic write_first_cycle(input logic [11:0] address, input logic [31:0] data);
-    logic [1:0] response;
-    s_axi_awaddr = address;
-    s_axi_wdata = data;
-    s_axi_wstrb = 4'hF;
-    s_axi_awvalid = 1'b1;
-    s_axi_wvalid = 1'b1;
-    @(posedge host_clk);
-    if (!(s_axi_awready && s_axi_wready))
-      fail($sformatf("write to %h in the first cycle after the control reset was not taken", address));
-    #1;
-    s_axi_awvalid = 1'b0;
-    s_axi_wvalid = 1'b0;
-    response = 2'b11;
-    for (int waited = 0; waited < AXI_TIMEOUT; waited++) begin
-      @(posedge host_clk);
-      if (s_axi_bvalid) begin
-        response = s_axi_bresp;
-        break;
-      end
+  // Returns 1 ns after host_clk edge n, or at once in the cycle after it.
+  task automatic wait_host_edge(input longint n);
+    if (host_edges > n)
+      fail($sformatf("host_clk edge %0d already passed (now %0d)", n, host_edges));
+    if (host_edges < n) begin
+      while (host_edges < n)
+        @(posedge host_clk);
+      #1;
+    end
+  endtask
+
+  // Presents an access so that it is chosen at edge taken - 1, and checks
+  // that it is taken at the given edge.
+  task automatic write_taken_at(input logic [11:0] address, input logic [31:0] data, input longint taken_edge,
+                                output access_t access);
+    wait_host_edge(taken_edge - 2);
+    write_access(address, data, 4'hF, 1'b1, access);
+    if (access.taken_edge != taken_edge)
+      fail($sformatf("write to %h taken at edge %0d, expected %0d", address, access.taken_edge, taken_edge));
+  endtask
+
+  task automatic read_taken_at(input logic [11:0] address, input longint taken_edge, output access_t access);
+    wait_host_edge(taken_edge - 2);
+    read_access(address, 1'b1, access);
+    if (access.taken_edge != taken_edge)
+      fail($sformatf("read of %h taken at edge %0d, expected %0d", address, access.taken_edge, taken_edge));
+  endtask
+
+  // Edges and response of an access, against the interface note. A mask of
+  // 0 leaves the data unchecked, and an edge of -1 leaves that edge unchecked.
+  function automatic void check_access(input string what, input access_t access, input longint taken_edge,
+                                       input longint response_edge, input logic [1:0] response,
+                                       input logic [31:0] data = '0, input logic [31:0] mask = '0);
+    if (access.lost) begin
+      fail($sformatf("%s: lost to a control reset", what));
+      return;
     end
+    if (taken_edge >= 0 && access.taken_edge != taken_edge)
+      fail($sformatf("%s: taken at edge %0d, expected %0d", what, access.taken_edge, taken_edge));
+    if (response_edge >= 0 && access.response_edge != response_edge)
+      fail($sformatf("%s: response at edge %0d, expected %0d", what, access.response_edge, response_edge));
+    if (access.response !== response)
+      fail($sformatf("%s: response %0d, expected %0d", what, access.response, response));
+    if ((access.data & mask) !== (data & mask))
+      fail($sformatf("%s: data %h, expected %h", what, access.data & mask, data & mask));
+  endfunction
+
+  // Pulses ctl_rst_n from 1 ns after the next host_clk edge and returns at
+  // the rise with the number of the last edge before it.
+  task automatic ctl_reset_pulse(input real low_ns, output longint rise_edge);
+    @(posedge host_clk);
     #1;
-    if (response !== OKAY)
-      fail($sformatf("write to %h after the control reset: response %0d", address, response));
-    else
-      shadow_write(address, data);
+    ctl_rst_n = 1'b0;
+    shadow_reset();
+    #(low_ns);
+    ctl_rst_n = 1'b1;
+    rise_edge = host_edges;
+  endtask
+
+  // core_rst_n falls 1 ns after host_clk edge n, or 1 ns after the core_clk
+  // edge that follows it when late is set.
+  task automatic core_reset_pulse(input longint n, input bit late, input real low_ns);
+    wait_host_edge(n);
+    if (late) begin
+      @(posedge core_clk);
+      #1;
+    end
+    core_rst_n = 1'b0;
+    #(low_ns);
+    core_rst_n = 1'b1;
   endtask
 
   function automatic logic [11:0] table_address(input int entry, input bit high);
diff -ruN a/tb/mbf_top_tb.sv b/tb/mbf_top_tb.sv
--- a/tb/mbf_top_tb.sv
+++ b/tb/mbf_top_tb.sv
@@ -215,6 +215,176 @@
     reg_check(REG_LINES_DONE, 32'd1);
     reg_check(REG_STATUS, status_value(1'b0, (case_line_last == 0) ? 0 : 1));
     table_check(0, table_words[0], table_words[1]);
+
+    core_reset_during_access();
+    core_reset_after_choice();
+    core_ready_edges();
+  endtask
+
+  // A 45 ns core reset falling in each core_clk cycle from D to D+12 of a
+  // table read and of a high-word write. Z is the third edge after the fall.
+  task automatic core_reset_during_access();
+    localparam logic [31:0] LOW = 32'h20202020;
+    localparam logic [31:0] OLD_HIGH = 32'h02020202;
+    localparam logic [31:0] NEW_HIGH = 32'h2C2C2C2C;
+    access_t     access;
+    longint      chosen;
+    longint      z;
+    longint      answered;
+    logic [1:0]  response;
+    string       what;
+
+    table_write(20, LOW, OLD_HIGH);
+    for (int write = 0; write < 2; write++) begin
+      for (int half = 0; half < 24; half++) begin
+        if (write)
+          reg_write(table_address(20, 1'b1), OLD_HIGH);
+        @(posedge host_clk);
+        #1;
+        chosen = host_edges + 1;
+        fork
+          if (write)
+            write_access(table_address(20, 1'b1), NEW_HIGH, 4'hF, 1'b1, access);
+          else
+            read_access(table_address(20, 1'b1), 1'b1, access);
+          core_reset_pulse(chosen + half / 2, half % 2, 45.0);
+        join
+
+        z = chosen + half / 2 + 3;
+        answered = ((z < chosen + 11) ? z : chosen + 11) + 1;
+        response = (z <= chosen + 7) ? SLVERR : OKAY;
+        what = $sformatf("table %s with core_rst_n falling %0d.%0d cycles after D", access_kind(write),
+                         half / 2, (half % 2) * 5);
+        if (write)
+          check_access(what, access, chosen + 1, answered, response);
+        else
+          check_access(what, access, chosen + 1, answered, response,
+                       (response == OKAY) ? OLD_HIGH : 32'd0, '1);
+
+        // The write is done when the fall follows the core_clk edge between
+        // D+3 and D+4
+        wait_core_ready();
+        if (write)
+          table_check(20, LOW, (half >= 7) ? NEW_HIGH : OLD_HIGH);
+      end
+    end
+  endtask
+
+  // core_rst_n falling 1, 7 and 14 ns after an edge, first during a table
+  // read chosen at that edge, then around STATUS reads.
+  task automatic core_reset_after_choice();
+    int          offsets[3];
+    access_t     access;
+    longint      chosen;
+
+    offsets = '{1, 7, 14};
+    foreach (offsets[n]) begin
+      @(posedge host_clk);
+      #1;
+      chosen = host_edges + 1;
+      fork
+        read_access(table_address(20, 1'b0), 1'b1, access);
+        begin
+          wait_host_edge(chosen);
+          #(offsets[n] - 1);
+          core_rst_n = 1'b0;
+          #45;
+          core_rst_n = 1'b1;
+        end
+      join
+      check_access($sformatf("table read with core_rst_n falling %0d ns after D", offsets[n]), access,
+                   chosen + 1, chosen + 4, SLVERR, 32'd0, '1);
+      wait_core_ready();
+
+      for (int probe = 2; probe <= 3; probe++) begin
+        @(posedge host_clk);
+        #1;
+        chosen = host_edges + 1;
+        fork
+          begin
+            wait_host_edge(chosen);
+            #(offsets[n] - 1);
+            core_rst_n = 1'b0;
+            #45;
+            core_rst_n = 1'b1;
+          end
+          read_taken_at(REG_STATUS, chosen + probe, access);
+        join
+        check_access($sformatf("STATUS taken at edge %0d after core_rst_n falls (%0d ns)", probe, offsets[n]),
+                     access, chosen + probe, chosen + probe + 1, OKAY, (probe == 2) ? 32'h2 : 32'h0, 32'h2);
+        wait_core_ready();
+      end
+    end
+  endtask
+
+  // CORE_READY around core resets of 15 to 60 ns falling at both phases of
+  // ctl_clk, seen through STATUS and through the first table read served.
+  // R is the first ctl_clk edge at or after the eighth core_clk edge after
+  // the rise. Pulses of 45 and 60 ns also meet a table read.
+  task automatic core_ready_edges();
+    access_t     access;
+    access_t     first;
+    longint      fall_edge;
+    longint      ready_edge;
+    string       what;
+
+    for (int length = 1; length <= 4; length++) begin
+      for (int late = 0; late < 2; late++) begin
+        for (int probe = 0; probe < 10; probe++) begin
+          if (probe >= 6 && length < 3)
+            continue;
+          @(posedge host_clk);
+          #1;
+          fall_edge = host_edges + 2;
+          ready_edge = fall_edge + length + 4 + late;
+          what = $sformatf("core reset of %0d ns falling %0.1f ns after a ctl_clk edge", 15 * length,
+                           late ? 8.5 : 1.0);
+          fork
+            core_reset_pulse(fall_edge, late, 15.0 * length);
+            begin
+              if (probe >= 6) begin
+                read_access(table_address(0, 1'b1), 1'b1, first);
+                check_access({what, ": table read in progress"}, first, fall_edge, fall_edge + 4, SLVERR,
+                             32'd0, '1);
+              end
+              case ((probe >= 6) ? probe - 4 : probe)
+                0: begin
+                  read_taken_at(REG_STATUS, fall_edge + 2, access);
+                  check_access({what, ": STATUS at the 2nd edge"}, access, fall_edge + 2, fall_edge + 3, OKAY,
+                               32'h2, 32'h2);
+                end
+                1: begin
+                  read_taken_at(REG_STATUS, fall_edge + 3, access);
+                  check_access({what, ": STATUS at the 3rd edge"}, access, fall_edge + 3, fall_edge + 4, OKAY,
+                               32'h0, 32'h2);
+                end
+                2: begin
+                  read_taken_at(REG_STATUS, ready_edge - 1, access);
+                  check_access({what, ": STATUS an edge before R"}, access, ready_edge - 1, ready_edge, OKAY,
+                               32'h0, 32'h2);
+                end
+                3: begin
+                  read_taken_at(REG_STATUS, ready_edge, access);
+                  check_access({what, ": STATUS at R"}, access, ready_edge, ready_edge + 1, OKAY,
+                               32'h2, 32'h2);
+                end
+                4: begin
+                  read_taken_at(table_address(0, 1'b1), ready_edge - 1, access);
+                  check_access({what, ": table read an edge before R"}, access, ready_edge - 1, ready_edge, SLVERR,
+                               32'd0, '1);
+                end
+                default: begin
+                  read_taken_at(table_address(0, 1'b1), ready_edge, access);
+                  check_access({what, ": table read at R"}, access, ready_edge, ready_edge + 11, OKAY,
+                               table_words[1], '1);
+                end
+              endcase
+            end
+          join
+          wait_core_ready();
+        end
+      end
+    end
   endtask
 
   task automatic test_ctl_reset();
@@ -222,6 +392,8 @@
     logic [31:0] data;
     logic [1:0]  response;
     longint      taken_edge;
+    longint      rise_edge;
+    access_t     access;
 
     load_case(PROTOCOL_CASE, ok);
     if (!ok)
@@ -244,9 +416,10 @@
     repeat (3) @(posedge host_clk);
     #1;
     ctl_rst_n = 1'b1;
-    repeat (2) @(posedge host_clk);
-    #1;
-    write_first_cycle(REG_RX_LENGTH, 32'h000000AB);
+    rise_edge = host_edges;
+    write_taken_at(REG_RX_LENGTH, 32'h000000AB, rise_edge + 4, access);
+    check_access("write first high at the third edge after the control reset", access, rise_edge + 4,
+                 rise_edge + 5, OKAY);
     reg_check(REG_RX_LENGTH, 32'h000000AB);
 
     // The line runs on with the parameters taken at its trigger
@@ -270,6 +443,132 @@
     reg_write(table_address(7, 1'b1), 32'h99999999);
     table_check(7, 32'h70707070, 32'h99999999);
     table_check(0, table_words[0], table_words[1]);
+
+    // With a line running, CORE_READY is 1 at the first access after a
+    // control reset, and the first table read is served as usual
+    case_parameters(case_line_last);
+    reg_write(REG_CTRL, 32'd1);
+    expect_line(EXPECT_CASE, 0);
+    trigger_now();
+    wait_until_edge(line_trigger_edge + 40);
+    ctl_reset_pulse(30.0, rise_edge);
+    read_taken_at(REG_STATUS, rise_edge + 4, access);
+    check_access("STATUS first after a control reset", access, rise_edge + 4, rise_edge + 5, OKAY,
+                 status_value(1'b1, 0), '1);
+    ctl_reset_pulse(30.0, rise_edge);
+    read_taken_at(table_address(0, 1'b1), rise_edge + 4, access);
+    check_access("table read first after a control reset", access, rise_edge + 4, rise_edge + 15, OKAY,
+                 table_words[1], '1);
+    if (!line_active)
+      fail("the line ended during the control resets");
+    wait_line_done();
+    wait_edges(4);
+    reg_check(REG_LINES_DONE, 32'd2);
+
+    held_response_reset();
+    reset_during_entry_write();
+  endtask
+
+  // Waits until the held response is high, keeps it for three more edges,
+  // and resets the control domain, which must drop the response at once.
+  task automatic hold_and_reset(input bit write, output longint rise_edge);
+    int waited;
+    waited = 0;
+    do begin
+      @(posedge host_clk);
+      waited++;
+    end while (!(write ? s_axi_bvalid : s_axi_rvalid) && waited < AXI_TIMEOUT);
+    repeat (3) @(posedge host_clk);
+    #1;
+    ctl_rst_n = 1'b0;
+    shadow_reset();
+    #1;
+    if (write ? s_axi_bvalid : s_axi_rvalid)
+      fail($sformatf("%s still high after ctl_rst_n fell", write ? "BVALID" : "RVALID"));
+    #29;
+    s_axi_bready = 1'b1;
+    s_axi_rready = 1'b1;
+    ctl_rst_n = 1'b1;
+    rise_edge = host_edges;
+  endtask
+
+  // ctl_rst_n falls while the master holds BREADY or RREADY low
+  task automatic held_response_reset();
+    access_t access;
+    longint  rise_edge;
+
+    s_axi_bready = 1'b0;
+    fork
+      write_access(REG_RX_START, 32'h00000123, 4'hF, 1'b0, access);
+      hold_and_reset(1'b1, rise_edge);
+    join
+    if (!access.lost)
+      fail("write response given although ctl_rst_n fell while it was held");
+    read_taken_at(REG_RX_START, rise_edge + 4, access);
+    check_access("RX_START after a control reset that ended its write's response", access, rise_edge + 4,
+                 rise_edge + 5, OKAY, 32'd70, '1);
+
+    reg_write(REG_DIE_POS, 32'd5);
+    s_axi_rready = 1'b0;
+    fork
+      read_access(REG_DIE_POS, 1'b0, access);
+      hold_and_reset(1'b0, rise_edge);
+    join
+    if (!access.lost)
+      fail("read response given although ctl_rst_n fell while it was held");
+    write_taken_at(REG_LINE_LAST, 32'h0000005A, rise_edge + 4, access);
+    check_access("write after a control reset that ended a read's response", access, rise_edge + 4,
+                 rise_edge + 5, OKAY);
+    reg_check(REG_LINE_LAST, 32'h0000005A);
+    reg_check(REG_DIE_POS, 32'd0);
+  endtask
+
+  // A 15 ns control reset falling in each core_clk cycle from the one before
+  // D to the one before the response handshake at D+12 of a whole-entry
+  // high-word write. The core side writes the entry in full when the fall
+  // comes after the core_clk edge between D+2 and D+3.
+  task automatic reset_during_entry_write();
+    localparam logic [31:0] OLD_LOW = 32'h12121212;
+    localparam logic [31:0] OLD_HIGH = 32'h21212121;
+    localparam logic [31:0] NEW_LOW = 32'hC3C3C3C3;
+    localparam logic [31:0] NEW_HIGH = 32'h3C3C3C3C;
+    access_t     access;
+    longint      chosen;
+    longint      rise_edge;
+    bit          written;
+    string       what;
+
+    for (int half = 0; half < 26; half++) begin
+      table_write(12, OLD_LOW, OLD_HIGH);
+      reg_write(table_address(12, 1'b0), NEW_LOW);
+      @(posedge host_clk);
+      #1;
+      chosen = host_edges + 1;
+      fork
+        write_access(table_address(12, 1'b1), NEW_HIGH, 4'hF, 1'b1, access);
+        begin
+          wait_host_edge(chosen - 1 + half / 2);
+          if (half % 2) begin
+            @(posedge core_clk);
+            #1;
+          end
+          ctl_rst_n = 1'b0;
+          shadow_reset();
+          #15;
+          ctl_rst_n = 1'b1;
+          rise_edge = host_edges;
+        end
+      join
+
+      what = $sformatf("whole-entry write with ctl_rst_n falling %0.1f cycles after D", (half - 2) / 2.0);
+      written = half >= 7;
+      if (!access.lost)
+        fail($sformatf("%s: answered", what));
+      read_taken_at(table_address(12, 1'b1), rise_edge + 4, access);
+      check_access({what, ", high word read"}, access, rise_edge + 4, rise_edge + 15, OKAY,
+                   written ? NEW_HIGH : OLD_HIGH, '1);
+      reg_check(table_address(12, 1'b0), written ? NEW_LOW : OLD_LOW);
+    end
   endtask
 
   task automatic test_triggers();
@@ -339,6 +638,69 @@
     reg_check(REG_LINES_DONE, 32'd1);
   endtask
 
+  // Holds awvalid and wvalid high from one write to the next, with the next
+  // payload 1 ns after each handshake, while a read waits beside them.
+  task automatic stream_with_read();
+    logic [11:0] addresses[5];
+    logic [31:0] values[5];
+    longint      taken[5];
+    longint      answered[5];
+    longint      start_edge;
+    access_t     read_result;
+
+    addresses = '{REG_LINE_LAST, REG_RX_START, REG_RX_LENGTH, REG_DIE_POS, REG_RX_LENGTH};
+    values = '{32'h00000011, 32'h00000222, 32'h00000333, 32'h00000005, 32'h00000044};
+    fork
+      begin
+        @(posedge host_clk);
+        #1;
+        start_edge = host_edges + 1;
+        s_axi_awaddr = addresses[0];
+        s_axi_wdata = values[0];
+        s_axi_wstrb = 4'hF;
+        s_axi_awvalid = 1'b1;
+        s_axi_wvalid = 1'b1;
+        for (int n = 0; n < 5; n++) begin
+          taken[n] = -1;
+          answered[n] = -1;
+          for (int waited = 0; waited < AXI_TIMEOUT && taken[n] < 0; waited++) begin
+            @(posedge host_clk);
+            if (s_axi_awready && s_axi_wready)
+              taken[n] = host_edges;
+          end
+          #1;
+          if (n < 4) begin
+            s_axi_awaddr = addresses[n + 1];
+            s_axi_wdata = values[n + 1];
+          end else begin
+            s_axi_awvalid = 1'b0;
+            s_axi_wvalid = 1'b0;
+          end
+          for (int waited = 0; waited < AXI_TIMEOUT && taken[n] >= 0 && answered[n] < 0; waited++) begin
+            @(posedge host_clk);
+            if (s_axi_bvalid && s_axi_bready) begin
+              answered[n] = host_edges;
+              if (s_axi_bresp === OKAY)
+                shadow_write(addresses[n], values[n]);
+              else
+                fail($sformatf("streamed write %0d answered %0d", n, s_axi_bresp));
+            end
+          end
+        end
+      end
+      read_access(REG_RX_LENGTH, 1'b0, read_result);
+    join
+
+    if (read_result.valid_edge != start_edge)
+      fail("streamed writes and the read not raised together");
+    for (int n = 0; n < 5; n++)
+      if (taken[n] != start_edge + 1 + 3 * n || answered[n] != start_edge + 2 + 3 * n)
+        fail($sformatf("streamed write %0d taken at %0d and answered at %0d, expected E+%0d and E+%0d (E %0d)",
+                       n, taken[n], answered[n], 1 + 3 * n, 2 + 3 * n, start_edge));
+    check_access("read waiting beside streamed writes", read_result, start_edge + 16, start_edge + 17, OKAY,
+                 values[4], '1);
+  endtask
+
   task automatic test_registers();
     logic [11:0] rw_address[5];
     logic [31:0] rw_mask[5];
@@ -349,6 +711,11 @@
     logic [1:0]  write_response;
     longint      read_edge;
     longint      write_edge;
+    access_t     read_result;
+    access_t     write_result;
+    access_t     access;
+    longint      rise_edge;
+    longint      fall_edge;
 
     rw_address = '{REG_CTRL, REG_LINE_LAST, REG_RX_START, REG_RX_LENGTH, REG_DIE_POS};
     rw_mask = '{32'h1, 32'hFF, 32'hFFF, 32'hFFF, 32'h7};
@@ -401,18 +768,35 @@
     reg_check(REG_LINES_DONE, 32'd0);
     reg_check(REG_ID, ID_VALUE);
 
-    // Read and write in the same cycle
+    // Read and write in the same cycle, with nothing behind them: the write
+    // is chosen at E, and the read at E+3
     written_data = 32'h00000456;
     fork
-      axi_write(REG_RX_LENGTH, written_data, 4'hF, write_response, write_edge);
-      axi_read(REG_RX_LENGTH, data, read_response, read_edge);
+      write_access(REG_RX_LENGTH, written_data, 4'hF, 1'b0, write_result);
+      read_access(REG_RX_LENGTH, 1'b0, read_result);
     join
+    write_response = write_result.response;
+    read_response = read_result.response;
+    data = read_result.data;
+    write_edge = write_result.taken_edge;
+    read_edge = read_result.taken_edge;
     if (write_response !== OKAY || read_response !== OKAY)
       fail("simultaneous read and write not answered OKAY");
     if (data !== written_data)
       fail($sformatf("read beside a write returned %h, expected the written %h", data, written_data));
     if (write_edge < 0 || read_edge < write_edge)
       fail($sformatf("read taken at edge %0d before the write at %0d", read_edge, write_edge));
+    if (read_result.valid_edge != write_result.valid_edge)
+      fail("read and write valids not raised together");
+    check_access("write beside a read", write_result, write_result.valid_edge + 1, write_result.valid_edge + 2,
+                 OKAY);
+    check_access("read beside a write", read_result, write_result.valid_edge + 4, write_result.valid_edge + 5,
+                 OKAY, written_data, '1);
+
+    // Five writes streamed with the valids held high and a read waiting
+    // from E: the writes are taken every three edges, and the read after
+    // the stream ends
+    stream_with_read();
 
     // Lines on constant stimulus, with START_RAISED and TRIGGER_IGNORED
     table_write(0, 32'h00001234, 32'h00000000);
@@ -502,11 +886,56 @@
     repeat (2) @(posedge host_clk);
     #1;
     ctl_rst_n = 1'b1;
-    write_first_cycle(REG_RX_LENGTH, 32'h000000CD);
+    rise_edge = host_edges;
+    write_taken_at(REG_RX_LENGTH, 32'h000000CD, rise_edge + 2, access);
+    check_access("write first high at the first edge after the control reset in test mode", access, rise_edge + 2,
+                 rise_edge + 3, OKAY);
     reg_check(REG_RX_START, 32'd70);
     reg_check(REG_CTRL, 32'd0);
     reg_check(REG_RX_LENGTH, 32'h000000CD);
 
+    // CORE_READY without the synchronizers: 0 from the third core_clk edge
+    // after the fall, 1 from the fourth after the rise. The 45 ns pulses
+    // rise 1 ns after the sixth edge after the fall.
+    for (int probe = 0; probe < 4; probe++) begin
+      @(posedge host_clk);
+      #1;
+      fall_edge = host_edges + 1;
+      rise_edge = fall_edge + 6;
+      fork
+        core_reset_pulse(fall_edge, 1'b0, 45.0);
+        case (probe)
+          0: begin
+            read_taken_at(REG_STATUS, fall_edge + 2, access);
+            check_access("STATUS at the 2nd edge after a core reset in test mode", access, fall_edge + 2,
+                         fall_edge + 3, OKAY, 32'h2, 32'h2);
+            read_taken_at(REG_STATUS, rise_edge + 3, access);
+            check_access("STATUS at the 3rd edge after a core reset ends in test mode", access, rise_edge + 3,
+                         rise_edge + 4, OKAY, 32'h0, 32'h2);
+          end
+          1: begin
+            read_taken_at(REG_STATUS, fall_edge + 3, access);
+            check_access("STATUS at the 3rd edge after a core reset in test mode", access, fall_edge + 3,
+                         fall_edge + 4, OKAY, 32'h0, 32'h2);
+            read_taken_at(table_address(9, 1'b1), rise_edge + 4, access);
+            check_access("table read at the 4th edge after a core reset ends in test mode", access, rise_edge + 4,
+                         -1, OKAY, 32'h2468ACE0, '1);
+          end
+          2: begin
+            read_taken_at(table_address(9, 1'b1), rise_edge + 3, access);
+            check_access("table read at the 3rd edge after a core reset ends in test mode", access, rise_edge + 3,
+                         rise_edge + 4, SLVERR, 32'd0, '1);
+          end
+          default: begin
+            read_taken_at(REG_STATUS, rise_edge + 4, access);
+            check_access("STATUS at the 4th edge after a core reset ends in test mode", access, rise_edge + 4,
+                         rise_edge + 5, OKAY, 32'h2, 32'h2);
+          end
+        endcase
+      join
+      wait_core_ready();
+    end
+
     // Core reset acts without the synchronizer, so a trigger two edges
     // after the release already starts a line
     reg_write(REG_CTRL, 32'd1);
