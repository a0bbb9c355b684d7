diff --git a/rtl/gaillac_rtr.sv b/rtl/gaillac_rtr.sv
index 7ca10f9..ee280b3 100644
--- a/rtl/gaillac_rtr.sv
+++ b/rtl/gaillac_rtr.sv
@@ -163,6 +163,8 @@ module gaillac_rtr
   logic [15:0]                           cfg_route;
   logic [NUM_LINKS-1:0]                  cfg_dateline;
   logic [15:0]                           cfg_idle_interval;
+  logic [NUM_LINKS-1:0][3:0]             cfg_forward_weight;
+  logic [NUM_LINKS-1:0][3:0]             cfg_local_weight;
 
   logic [NUM_LINKS-1:0]                  ev_rx_flit;
   logic [NUM_LINKS-1:0]                  ev_rx_drop;
@@ -369,6 +371,8 @@ module gaillac_rtr
     .eject_pop       (eject_pop),
     .stage_full      (stage_full),
     .stage_full_next (stage_full_next),
+    .cfg_forward_weight (cfg_forward_weight),
+    .cfg_local_weight   (cfg_local_weight),
     .rd_valid        (rd_valid),
     .rd_vc           (rd_vc),
     .rd_ptr          (rd_ptr),
@@ -434,6 +438,8 @@ module gaillac_rtr
     .cfg_route         (cfg_route),
     .cfg_dateline      (cfg_dateline),
     .cfg_idle_interval (cfg_idle_interval),
+    .cfg_forward_weight (cfg_forward_weight),
+    .cfg_local_weight   (cfg_local_weight),
     .cnt_index         (cnt_index),
     .cnt_data          (cnt_data)
   );
diff --git a/rtl/rtr_axi_regs.sv b/rtl/rtr_axi_regs.sv
index 6e22b1f..550112f 100644
--- a/rtl/rtr_axi_regs.sv
+++ b/rtl/rtr_axi_regs.sv
@@ -36,6 +36,8 @@ module rtr_axi_regs
   output logic [15:0] cfg_route,
   output logic [3:0]  cfg_dateline,
   output logic [15:0] cfg_idle_interval,
+  output logic [NUM_LINKS-1:0][3:0] cfg_forward_weight,
+  output logic [NUM_LINKS-1:0][3:0] cfg_local_weight,
 
   output logic [4:0]  cnt_index,
   input  logic [31:0] cnt_data
@@ -55,6 +57,7 @@ module rtr_axi_regs
   logic        write_accept;
   logic        write_done;
   logic        write_config;
+  logic        write_weight;
 
   logic        address_take;
   logic        data_take;
@@ -75,6 +78,7 @@ module rtr_axi_regs
   logic        read_answer;
   logic        read_done;
   logic        read_config;
+  logic        read_weight;
   logic        read_counter;
   logic [31:0] config_data;
 
@@ -82,6 +86,8 @@ module rtr_axi_regs
   logic [15:0] route;
   logic [3:0]  dateline;
   logic [15:0] idle_interval;
+  logic [NUM_LINKS-1:0][3:0] forward_weight;
+  logic [NUM_LINKS-1:0][3:0] local_weight;
 
   // Register the core reset in this clock
   always_ff @(posedge axi_clk) begin
@@ -102,8 +108,10 @@ module rtr_axi_regs
   assign axi_rresp = read_resp_q & {2{read_response}};
 
   // Decode addresses
-  assign write_config = write_address[11:4] == 8'h00;
-  assign read_config = axi_araddr[11:4] == 8'h00;
+  assign write_config = write_address[11:5] == 7'h00;
+  assign write_weight = write_address[11:4] == ADDR_WEIGHT[11:4];
+  assign read_config = axi_araddr[11:5] == 7'h00;
+  assign read_weight = axi_araddr[11:4] == ADDR_WEIGHT[11:4];
   assign read_counter = axi_araddr[11:8] == ADDR_COUNTERS[11:8] && axi_araddr[7:2] < 6'(COUNTER_COUNT);
 
   // Take address and data beats, never while the pin is low
@@ -171,7 +179,7 @@ module rtr_axi_regs
       route <= '0;
       dateline <= '0;
       idle_interval <= '0;
-    end else if (write_accept && write_config) begin
+    end else if (write_accept && write_config && !write_weight) begin
       case (write_address[3:2])
         ADDR_CUBE_ID[3:2]: begin
           if (write_strobe[0]) cube_id <= write_data[2:0];
@@ -191,14 +199,29 @@ module rtr_axi_regs
     end
   end
 
+  // Write the arbitration weights
+  always_ff @(posedge axi_clk) begin
+    if (!axi_rst_n && !rst_n) begin
+      forward_weight <= '0;
+      local_weight <= '0;
+    end else if (write_accept && write_weight) begin
+      if (write_strobe[0]) forward_weight[write_address[3:2]] <= write_data[3:0];
+      if (write_strobe[1]) local_weight[write_address[3:2]] <= write_data[11:8];
+    end
+  end
+
   // Read configuration
   always_comb begin
-    case (axi_araddr[3:2])
-      ADDR_CUBE_ID[3:2]: config_data = {29'd0, cube_id};
-      ADDR_ROUTE[3:2]: config_data = {16'd0, route};
-      ADDR_DATELINE[3:2]: config_data = {28'd0, dateline};
-      ADDR_TX_IDLE[3:2]: config_data = {16'd0, idle_interval};
-    endcase
+    if (read_weight) begin
+      config_data = {20'd0, local_weight[axi_araddr[3:2]], 4'd0, forward_weight[axi_araddr[3:2]]};
+    end else begin
+      case (axi_araddr[3:2])
+        ADDR_CUBE_ID[3:2]: config_data = {29'd0, cube_id};
+        ADDR_ROUTE[3:2]: config_data = {16'd0, route};
+        ADDR_DATELINE[3:2]: config_data = {28'd0, dateline};
+        ADDR_TX_IDLE[3:2]: config_data = {16'd0, idle_interval};
+      endcase
+    end
   end
 
   // Copy the configuration into the core clock
@@ -212,6 +235,13 @@ module rtr_axi_regs
     cfg_idle_interval <= idle_interval;
   end
 
+  // Send the weights from their AXI registers
+  // The allocator's weight copy is the core register of this crossing, so a
+  // write reaches the arbiters in the second core cycle after its AXI edge,
+  // as the copies above reach the units.
+  assign cfg_forward_weight = forward_weight;
+  assign cfg_local_weight = local_weight;
+
   // Accept reads
   // A counter read while the core is in reset is held until the core is out
   // of reset, and then returns the cleared count. A read taken while the pin
diff --git a/rtl/rtr_pkg.sv b/rtl/rtr_pkg.sv
index 4068ebc..0b21793 100644
--- a/rtl/rtr_pkg.sv
+++ b/rtl/rtr_pkg.sv
@@ -40,6 +40,7 @@ package rtr_pkg;
   localparam logic [11:0] ADDR_ROUTE = 12'h004;
   localparam logic [11:0] ADDR_DATELINE = 12'h008;
   localparam logic [11:0] ADDR_TX_IDLE = 12'h00C;
+  localparam logic [11:0] ADDR_WEIGHT = 12'h010;
   localparam logic [11:0] ADDR_COUNTERS = 12'h100;
   localparam int COUNTER_COUNT = 22;
 
diff --git a/rtl/rtr_switch_allocator.sv b/rtl/rtr_switch_allocator.sv
index be2f85f..290b74c 100644
--- a/rtl/rtr_switch_allocator.sv
+++ b/rtl/rtr_switch_allocator.sv
@@ -16,6 +16,8 @@ module rtr_switch_allocator
   input  logic                                eject_pop,
   input  logic [NUM_LINKS-1:0]                stage_full,
   input  logic [NUM_LINKS-1:0]                stage_full_next,
+  input  logic [NUM_LINKS-1:0][3:0]           cfg_forward_weight,
+  input  logic [NUM_LINKS-1:0][3:0]           cfg_local_weight,
 
   output logic [NUM_SOURCES-1:0]              rd_valid,
   output logic [NUM_SOURCES-1:0][1:0]         rd_vc,
@@ -168,6 +170,8 @@ module rtr_switch_allocator
   logic [NUM_SOURCES-1:0][REST_BITS-1:0]                     source_rest;
   logic [NUM_SOURCES-1:0][QUEUE_COUNT-1:0]                   queue_first;
   logic [NUM_OUTPUTS-1:0][NUM_SOURCES-1:0]                   source_first;
+  logic [NUM_LINKS-1:0][NUM_LINKS-1:0]                       forward_first;
+  logic [NUM_LINKS-1:0]                                      local_open;
 
   logic [NUM_OUTPUTS-1:0]                                    output_free;
   logic [NUM_SOURCES-1:0]                                    source_free;
@@ -179,6 +183,10 @@ module rtr_switch_allocator
   logic [NUM_OUTPUTS-1:0]                                    reserve_valid_next;
   logic [NUM_OUTPUTS-1:0][NUM_SOURCES-1:0][QUEUE_COUNT-1:0]  reserve_owner_next;
   logic [NUM_LINKS-1:0][1:0]                                 reserve_vc_next;
+  logic [NUM_OUTPUTS-1:0]                                    reserve_update;
+  logic [NUM_OUTPUTS-1:0]                                    claim_valid;
+  logic [NUM_OUTPUTS-1:0][NUM_SOURCES-1:0][QUEUE_COUNT-1:0]  claim_owner;
+  logic [NUM_LINKS-1:0][1:0]                                 claim_link_vc;
 
   // Open one gap at a port's next packet boundary after its staging queue fills
   // A full queue drains one entry per empty cycle, so holding grants for as
@@ -387,7 +395,12 @@ module rtr_switch_allocator
         logic [4:0]             pointer;
         logic [4:0]             pointer_base;
         logic [2:0]             advanced;
-        logic [NUM_OUTPUTS-1:0] owner_next;
+        logic [NUM_OUTPUTS-1:0] hold_owner;
+        logic [NUM_OUTPUTS-1:0] claim_owner_here;
+        logic [3:0][NUM_OUTPUTS-1:0] next_port;
+        logic [3:0][1:0]        next_vc;
+        logic [3:0]             next_popped;
+        logic [3:0]             next_blocked;
         logic                   blocked;
         logic                   stay_blocked;
         logic                   body_blocked;
@@ -508,14 +521,41 @@ module rtr_switch_allocator
 
         // Check every possible next head against the next reservation state
         // A pop loses the owner's right at the next edge, as popped shows then.
+        // Both the held reservation and the claim are checked, for the head
+        // that stays, the body's next entry and the incoming descriptor, and
+        // each output's update picks one, as it picks the next reservation.
         for (genvar o = 0; o < NUM_OUTPUTS; o++) begin : g_owner
-          assign owner_next[o] = reserve_owner_next[o][s][q];
+          assign hold_owner[o] = reserve_owner[o][s][q];
+          assign claim_owner_here[o] = claim_owner[o][s][q];
         end
 
-        assign stay_blocked = reserved_next(port, {CLASS, dl}, owner_next, 1'b0, reserve_valid_next, reserve_vc_next);
-        assign body_blocked = reserved_next(body_port, {CLASS, body_head[3]}, owner_next, |advance, reserve_valid_next, reserve_vc_next);
-        assign incoming_blocked = reserved_next(incoming_port, {CLASS, incoming_entry[3]}, owner_next, 1'b0, reserve_valid_next, reserve_vc_next);
-        assign incoming_popped_blocked = reserved_next(incoming_port, {CLASS, incoming_entry[3]}, owner_next, |advance, reserve_valid_next, reserve_vc_next);
+        assign next_port = {incoming_port, incoming_port, body_port, port};
+        assign next_vc = {{CLASS, incoming_entry[3]}, {CLASS, incoming_entry[3]}, {CLASS, body_head[3]}, {CLASS, dl}};
+        assign next_popped = {|advance, 1'b0, |advance, 1'b0};
+
+        // The checks are kept apart, so that synthesis leaves each output's
+        // update as the last choice before the flag.
+        for (genvar v = 0; v < 4; v++) begin : g_next
+          (* keep *) logic [NUM_OUTPUTS-1:0] hold_hit;
+          (* keep *) logic [NUM_OUTPUTS-1:0] claim_hit;
+
+          for (genvar o = 0; o < NUM_OUTPUTS; o++) begin : g_output
+            if (o == VAULT) begin : g_vault
+              assign hold_hit[o] = next_port[v][o] & reserve_valid[o] & ~(hold_owner[o] & ~next_popped[v]);
+              assign claim_hit[o] = next_port[v][o] & claim_valid[o] & ~(claim_owner_here[o] & ~next_popped[v]);
+            end else begin : g_link
+              assign hold_hit[o] = next_port[v][o] & reserve_valid[o] & (reserve_vc[o] == next_vc[v]) & ~(hold_owner[o] & ~next_popped[v]);
+              assign claim_hit[o] = next_port[v][o] & claim_valid[o] & (claim_link_vc[o] == next_vc[v]) & ~(claim_owner_here[o] & ~next_popped[v]);
+            end
+          end
+
+          assign next_blocked[v] = |(reserve_update & claim_hit | ~reserve_update & hold_hit);
+        end
+
+        assign stay_blocked = next_blocked[0];
+        assign body_blocked = next_blocked[1];
+        assign incoming_blocked = next_blocked[2];
+        assign incoming_popped_blocked = next_blocked[3];
 
         // Refill the head register
         always_ff @(posedge clk) begin
@@ -624,8 +664,134 @@ module rtr_switch_allocator
     for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_request
       assign request[o][s] = offer[s][o];
     end
+  end
+
+  // Choose round-robin over the five sources at the ejection output
+  assign win[VAULT] = round_robin(request[VAULT], source_first[VAULT]);
+
+  // Weigh forwarded against local packets at each transmit port
+  for (genvar o = 0; o < NUM_LINKS; o++) begin : g_weight
+    logic [4:0]           forward_weight;
+    logic [4:0]           local_weight;
+    logic                 forward_weight_one;
+    logic                 local_weight_one;
+    logic [4:0]           forward_weight_next;
+    logic [4:0]           local_weight_next;
+    logic                 weight_change;
+    logic [4:0]           forward_deficit;
+    logic [4:0]           local_deficit;
+    logic                 forward_zero;
+    logic                 forward_one;
+    logic                 local_zero;
+    logic                 local_one;
+    logic                 forward_granted;
+    logic                 local_granted;
+    logic                 refill;
+    logic                 restart;
+    logic [4:0]           forward_left;
+    logic [4:0]           local_left;
+    logic                 forward_left_zero;
+    logic                 forward_left_one;
+    logic                 local_left_zero;
+    logic                 local_left_one;
+    logic                 forward_pending;
+    logic                 forward_outcome;
+    logic [NUM_LINKS-1:0] forward_pick;
+
+    // Copy the weights into the core clock, each field plus one
+    // The change flag is set in the first cycle in which the copy holds new
+    // weights, and starts a new round there.
+    assign forward_weight_next = 5'(cfg_forward_weight[o]) + 5'd1;
+    assign local_weight_next = 5'(cfg_local_weight[o]) + 5'd1;
+
+    always_ff @(posedge clk) begin
+      forward_weight <= forward_weight_next;
+      local_weight <= local_weight_next;
+      forward_weight_one <= cfg_forward_weight[o] == 4'd0;
+      local_weight_one <= cfg_local_weight[o] == 4'd0;
+      weight_change <= forward_weight_next != forward_weight || local_weight_next != local_weight;
+    end
+
+    // Apply the last cycle's grant to the registered deficits
+    // The deficit registers lag the rule by that one grant, so the choice
+    // reads a few gates on registers and never waits for this cycle's update.
+    assign refill = (local_granted & local_one & forward_zero) | (forward_granted & forward_one & local_zero);
+    assign restart = weight_change | refill;
+    assign local_open[o] = restart | (~local_zero & ~(local_granted & local_one));
+
+    always_comb begin
+      if (restart) begin
+        forward_left = forward_weight;
+        local_left = local_weight;
+        forward_left_zero = 1'b0;
+        local_left_zero = 1'b0;
+        forward_left_one = forward_weight_one;
+        local_left_one = local_weight_one;
+      end else begin
+        forward_left = forward_deficit - 5'(forward_granted && !forward_zero);
+        local_left = local_deficit - 5'(local_granted && !local_zero);
+        forward_left_zero = forward_zero | (forward_granted & forward_one);
+        local_left_zero = local_zero | (local_granted & local_one);
+        forward_left_one = forward_granted ? forward_deficit == 5'd2 : forward_one;
+        local_left_one = local_granted ? local_deficit == 5'd2 : local_one;
+      end
+    end
 
-    assign win[o] = round_robin(request[o], source_first[o]);
+    // Load both weights in every reset cycle
+    always_ff @(posedge clk) begin
+      if (!reset_n) begin
+        forward_deficit <= forward_weight;
+        local_deficit <= local_weight;
+        forward_zero <= 1'b0;
+        local_zero <= 1'b0;
+        forward_one <= forward_weight_one;
+        local_one <= local_weight_one;
+        forward_granted <= 1'b0;
+        local_granted <= 1'b0;
+      end else begin
+        forward_deficit <= forward_left;
+        local_deficit <= local_left;
+        forward_zero <= forward_left_zero;
+        local_zero <= local_left_zero;
+        forward_one <= forward_left_one;
+        local_one <= local_left_one;
+        forward_granted <= forward_outcome;
+        local_granted <= win[o][VAULT];
+      end
+    end
+
+    // Grant the vault within its deficit, or when no receive port offers
+    assign forward_pending = |request[o][NUM_LINKS-1:0];
+    assign forward_pick = NUM_LINKS'(round_robin(NUM_SOURCES'(request[o][NUM_LINKS-1:0]), NUM_SOURCES'(forward_first[o])));
+    assign win[o][VAULT] = request[o][VAULT] & (local_open[o] | ~forward_pending);
+    assign win[o][NUM_LINKS-1:0] = forward_pick & {NUM_LINKS{~(request[o][VAULT] & local_open[o])}};
+    assign forward_outcome = forward_pending & ~win[o][VAULT];
+
+    // Move the pointer past the receive port, on a forwarded grant only
+    always_ff @(posedge clk) begin
+      if (!reset_n) begin
+        forward_first[o] <= NUM_LINKS'(1);
+      end else if (forward_outcome) begin
+        forward_first[o] <= {forward_pick[NUM_LINKS-2:0], forward_pick[NUM_LINKS-1]};
+      end
+    end
+
+    // Check the flags, the deficits against the weights and the fallback
+    // Both deficits at zero would mean a refill missed, and a free port with
+    // an offer must grant in its cycle.
+    always_ff @(posedge clk) begin
+      if (reset_n) begin
+        assert (forward_weight_one == (forward_weight == 5'd1));
+        assert (local_weight_one == (local_weight == 5'd1));
+        assert (forward_zero == (forward_deficit == 5'd0));
+        assert (forward_one == (forward_deficit == 5'd1));
+        assert (local_zero == (local_deficit == 5'd0));
+        assert (local_one == (local_deficit == 5'd1));
+        assert (!(forward_zero && local_zero));
+        assert (weight_change || (forward_deficit <= forward_weight && local_deficit <= local_weight));
+        assert (|request[o] == |win[o]);
+      end
+    end
   end
 
   for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_granted
@@ -841,9 +1007,13 @@ module rtr_switch_allocator
 
     assign reserve_valid_next[o] = reset_n & (update ? claim_short : reserve_valid[o]);
     assign reserve_owner_next[o] = update ? claim : reserve_owner[o];
+    assign reserve_update[o] = update;
+    assign claim_valid[o] = claim_short;
+    assign claim_owner[o] = claim;
 
     if (o != VAULT) begin : g_link
       assign reserve_vc_next[o] = update ? claim_vc : reserve_vc[o];
+      assign claim_link_vc[o] = claim_vc;
 
       always_ff @(posedge clk) begin
         reserve_vc[o] <= reserve_vc_next[o];
