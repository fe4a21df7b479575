--- a/model/ibp_model.sv
+++ b/model/ibp_model.sv
@@ -13,6 +13,7 @@
   localparam bit [2:0] KIND_INDIRECT_CALL = 3'd5;
 
   localparam bit [31:0] CONTROL_RESET = 32'h0000_08c7;
+  localparam bit [31:0] CONTROL_MASK = 32'h0000_1fff;
 
   typedef struct packed {
     logic [159:0] stack;
@@ -140,6 +141,36 @@
     history_t history;
   endclass
 
+  // prefetch queue, filter and counts, assuming that the core copy of CONTROL changed at the edge that ends cycle change
+  class ibp_prefetch_path;
+    longint change;
+    longint latest;
+    logic [41:0] filter[$];
+    logic [41:0] queue[$];
+    bit [31:0] sent;
+    bit [31:0] filtered;
+    bit [31:0] full;
+    int wait_cycles;
+
+    function ibp_prefetch_path copy();
+      ibp_prefetch_path other = new();
+      other.change = change;
+      other.latest = latest;
+      other.filter = filter;
+      other.queue = queue;
+      other.sent = sent;
+      other.filtered = filtered;
+      other.full = full;
+      other.wait_cycles = wait_cycles;
+      return other;
+    endfunction
+
+    function bit same(ibp_prefetch_path other);
+      return filter == other.filter && queue == other.queue && sent == other.sent && filtered == other.filtered &&
+             full == other.full && wait_cycles == other.wait_cycles;
+    endfunction
+  endclass
+
   class ibp_write;
     longint cycle;
     int macro;
@@ -157,6 +188,9 @@
     bit parity_invert;
     bit [3:0] throttle;
     bit [3:0] blocked_limit;
+    bit prefetch_conf0_only;
+    bit [31:0] control;
+    bit [31:0] control_before;
 
     logic [63:0] memory [10][256];
 
@@ -180,8 +214,10 @@
     bit [3:0] mispredict_count [5];
     bit [3:0] blocked_count [5];
 
+    // queue and filter of the first path, kept for the testbench
     logic [41:0] filter[$];
     logic [41:0] queue[$];
+    ibp_prefetch_path paths[$];
 
     bit [31:0] counter [15];
     int coverage[string];
@@ -197,6 +233,56 @@
       parity_invert = value[3];
       throttle = value[7:4];
       blocked_limit = value[11:8];
+      prefetch_conf0_only = value[12];
+      control = value & CONTROL_MASK;
+      foreach (paths[p])
+        paths[p].change = -NEVER;
+    endfunction
+
+    // A written CONTROL value whose crossing time is known only to a window. Every prefetch path keeps the old value
+    // until control_edge gives it an edge to change at, and paths that the prefetch port contradicts are dropped.
+    function void expect_control(bit [31:0] value);
+      control_before = control;
+      set_control(value);
+      foreach (paths[p])
+        paths[p].change = NEVER;
+    endfunction
+
+    function void control_edge(longint at);
+      ibp_prefetch_path other;
+      foreach (paths[p])
+        if (paths[p].change == NEVER) begin
+          other = paths[p].copy();
+          other.change = at;
+          other.latest = at;
+          paths.push_back(other);
+          return;
+        end
+    endfunction
+
+    // the window has closed, so the core copy has changed; returns 0 when no path is left
+    function bit control_settled();
+      ibp_prefetch_path kept[$];
+      foreach (paths[p])
+        if (paths[p].change != NEVER)
+          kept.push_back(paths[p]);
+      if (kept.size() == 0)
+        return 0;
+      paths = kept;
+      mirror();
+      return 1;
+    endfunction
+
+    function bit prefetch_allowed(bit [31:0] value, logic [1:0] conf);
+      return value[1] && !(value[12] && conf == 2'd1);
+    endfunction
+
+    function void mirror();
+      queue = paths[0].queue;
+      filter = paths[0].filter;
+      counter[11] = paths[0].sent;
+      counter[12] = paths[0].filtered;
+      counter[13] = paths[0].full;
     endfunction
 
     function void clear_tables();
@@ -205,6 +291,10 @@
     endfunction
 
     function void reset();
+      ibp_prefetch_path fresh = new();
+      fresh.change = -NEVER;
+      paths.delete();
+      paths.push_back(fresh);
       set_control(CONTROL_RESET);
       clear_tables();
       history = '0;
@@ -224,10 +314,9 @@
         mispredict_count[t] = '0;
         blocked_count[t] = '0;
       end
-      filter.delete();
-      queue.delete();
       foreach (counter[i])
         counter[i] = '0;
+      mirror();
     endfunction
 
     function void count_case(string name);
@@ -661,8 +750,8 @@
           due.push_back(inflight[i]);
           if (inflight[i].hit)
             counter[1]++;
-          if (inflight[i].prefetch_candidate && prefetch)
-            offer_prefetch(inflight[i].prefetch_line);
+          if (inflight[i].prefetch_candidate)
+            offer_prefetch(cycle, inflight[i]);
         end
         else
           still.push_back(inflight[i]);
@@ -670,31 +759,93 @@
       inflight = still;
     endfunction
 
-    function void offer_prefetch(logic [41:0] line);
-      foreach (filter[i])
-        if (filter[i] == line) begin
-          counter[12]++;
-          count_case("prefetch_filtered");
+    // a lookup answered in this cycle follows the core copy held in the cycle before
+    function void offer_prefetch(longint cycle, ibp_request request);
+      bit [31:0] value;
+      foreach (paths[p]) begin
+        value = (paths[p].change <= cycle - 2) ? control : control_before;
+        if (p == 0 && value[1] && value[12] && request.conf == 2'd1)
+          count_case("prefetch_conf1_suppressed");
+        if (!prefetch_allowed(value, request.conf))
+          continue;
+        if (p == 0)
+          count_case(request.conf == 2'd0 ? "prefetch_candidate_conf0" : "prefetch_candidate_conf1");
+        take_candidate(paths[p], request.prefetch_line, p == 0);
+      end
+      mirror();
+    endfunction
+
+    function void take_candidate(ibp_prefetch_path path, logic [41:0] line, bit counted);
+      foreach (path.filter[i])
+        if (path.filter[i] == line) begin
+          path.filtered++;
+          if (counted)
+            count_case("prefetch_filtered");
           return;
         end
-      if (queue.size() >= 4) begin
-        counter[13]++;
-        count_case("prefetch_queue_full");
+      if (path.queue.size() >= 4) begin
+        path.full++;
+        if (counted)
+          count_case("prefetch_queue_full");
         return;
       end
-      queue.push_back(line);
-      filter.push_back(line);
-      if (filter.size() > 16)
-        void'(filter.pop_front());
-      count_case("prefetch_queued");
-    endfunction
-
-    function bit prefetch_sent(logic [41:0] line, output logic [41:0] expected);
-      expected = (queue.size() != 0) ? queue[0] : '0;
-      if (queue.size() == 0 || queue[0] != line)
+      path.queue.push_back(line);
+      path.filter.push_back(line);
+      if (path.filter.size() > 16)
+        void'(path.filter.pop_front());
+      if (counted)
+        count_case("prefetch_queued");
+    endfunction
+
+    // the prefetch port as seen at the end of this cycle; a path that it contradicts is dropped, and the message of the
+    // first one is returned when none is left
+    function bit observe_prefetch(longint cycle, logic valid, logic ready, logic [41:0] line, output string message);
+      ibp_prefetch_path kept[$];
+      string first_message;
+      foreach (paths[p]) begin
+        ibp_prefetch_path path = paths[p];
+        string problem = "";
+        if (valid === 1'b1 && path.queue.size() == 0)
+          problem = "prefetch offered with no line queued";
+        else if (valid === 1'b1 && ready === 1'b1) begin
+          if (path.queue[0] != line)
+            problem = $sformatf("prefetch line %h sent, expected %h", {line, 6'b0}, {path.queue[0], 6'b0});
+          else begin
+            void'(path.queue.pop_front());
+            path.sent++;
+          end
+        end
+        if (path.queue.size() != 0 && valid !== 1'b1)
+          path.wait_cycles++;
+        else
+          path.wait_cycles = 0;
+        if (problem == "" && path.wait_cycles == 4)
+          problem = "queued prefetch line not offered within three cycles";
+        if (p == 0)
+          first_message = problem;
+        if (problem == "")
+          kept.push_back(path);
+      end
+      message = first_message;
+      if (kept.size() == 0) begin
+        kept.push_back(paths[0]);
+        paths = kept;
+        mirror();
         return 0;
-      void'(queue.pop_front());
-      counter[11]++;
+      end
+
+      // paths that have both changed and agree can no longer part
+      for (int a = 0; a < kept.size(); a++)
+        for (int b = kept.size() - 1; b > a; b--)
+          if (kept[a].change <= cycle - 1 && kept[b].change <= cycle - 1 && kept[a].same(kept[b])) begin
+            if (kept[b].change < kept[a].change)
+              kept[a].change = kept[b].change;
+            if (kept[b].latest > kept[a].latest)
+              kept[a].latest = kept[b].latest;
+            kept.delete(b);
+          end
+      paths = kept;
+      mirror();
       return 1;
     endfunction
 
--- a/rtl/holme_ibp.sv
+++ b/rtl/holme_ibp.sv
@@ -141,7 +141,7 @@
   logic [7:0] mbist_fail_addr;
   logic [3:0] mbist_fail_macro;
 
-  logic [11:0] control;
+  logic [12:0] control;
   logic [EVENTS-1:0] events;
   logic [EVENTS-1:0] events_q;
   logic [EVENTS-1:0][31:0] counts;
@@ -281,6 +281,7 @@
     .bank_parity_error(bank_parity_error),
     .bank_word(bank_word),
     .prefetch_enable(control[1]),
+    .prefetch_conf0_only(control[12]),
     .candidate_valid(candidate_valid),
     .candidate_line(candidate_line),
     .mbist_enable(mbist_enable),
--- a/rtl/ibp_lookup.sv
+++ b/rtl/ibp_lookup.sv
@@ -64,6 +64,7 @@
   input  word_t [TABLES-1:0][1:0] bank_word,
 
   input  logic prefetch_enable,
+  input  logic prefetch_conf0_only,
   output logic candidate_valid,
   output logic [47:6] candidate_line,
 
@@ -387,6 +388,7 @@
       candidate_valid <= 1'b0;
     end else begin
       candidate_valid <= p3_live && prefetch_enable && p3_hit && is_indirect(p3_kind) && !provider_conf[1]
+        && !(prefetch_conf0_only && provider_conf[0])
         && alternate_valid && (alternate_target[45:4] != provider_target[45:4]);
     end
   end
--- a/rtl/ibp_ring_node.sv
+++ b/rtl/ibp_ring_node.sv
@@ -14,12 +14,12 @@
   input  logic              clk_core,
   input  logic              core_reset_n,
   input  logic [14:0][31:0] counts,
-  output logic [11:0]       control
+  output logic [12:0]       control
 );
 
   localparam logic [7:0]  NODE_WINDOW   = 8'h1C;
   localparam logic [31:0] ID_VALUE      = 32'h1B1D_0001;
-  localparam logic [11:0] CONTROL_RESET = 12'h8C7;
+  localparam logic [12:0] CONTROL_RESET = 13'h08C7;
 
   logic              select_id;
   logic              select_control;
@@ -37,7 +37,7 @@
   logic              out_ack_q;
   logic [15:0]       out_addr_q;
   logic [31:0]       out_data_q;
-  logic [11:0]       control_q;
+  logic [12:0]       control_q;
   logic              config_toggle_q;
   logic              config_announced_q;
   logic              snapshot_request_q;
@@ -45,7 +45,7 @@
 
   logic              config_toggle_sync;
   logic              config_seen_q;
-  logic [11:0]       control_core_q;
+  logic [12:0]       control_core_q;
   logic              snapshot_request_sync;
   logic              snapshot_ack_q;
   logic [14:0][31:0] snapshot_q;
@@ -77,7 +77,7 @@
     if (select_id) begin
       read_value = ID_VALUE;
     end else if (select_control) begin
-      read_value[11:0] = control_q;
+      read_value[12:0] = control_q;
     end else if (select_snapshot) begin
       read_value[0] = pending;
     end else if (select_count && !pending) begin
@@ -107,7 +107,7 @@
       out_valid_q <= ring_in_valid;
       config_announced_q <= 1'b1;
       if (control_write) begin
-        control_q <= ring_in_data[11:0];
+        control_q <= ring_in_data[12:0];
       end
       if (control_write || !config_announced_q) begin
         config_toggle_q <= !config_toggle_q;
--- a/tb/holme_ibp_tb.sv
+++ b/tb/holme_ibp_tb.sv
@@ -8,6 +8,8 @@
   localparam bit [31:0] AGING_OFF = 32'h0000_02c3;
   localparam bit [31:0] AGING_ON = 32'h0000_02c7;
   localparam bit [31:0] AGING_SATURATED = 32'h0000_0fc7;
+  localparam bit [31:0] CONF0_ONLY = 32'h0000_1000;
+  localparam real RING_PERIOD = 5.0;
 
   localparam int TAP_RESET = 0;
   localparam int TAP_IDLE = 1;
@@ -217,6 +219,15 @@
   ibp_request taken_request;
   longint answer_cycle[int];
 
+  // scripted indirect lookups resolve right at confidence 0 and wrong above it
+  bit swing = 0;
+
+  // a CONTROL change that may reach clk_core at any edge from control_from to control_until
+  bit control_moving = 0;
+  realtime control_from;
+  realtime control_until;
+  longint control_edges[$];
+
   bit forced_retire = 0;
   bit presented_forced = 0;
   bit presented_script = 0;
@@ -242,7 +253,6 @@
   longint retires_accepted = 0;
   longint redirects_accepted = 0;
   int low_ready_run = 0;
-  int prefetch_wait = 0;
 
   // fill bus reference
   logic fill_valid_history [3];
@@ -336,7 +346,7 @@
   // scoreboard at every clk_core edge
   task automatic scoreboard();
     ibp_request due[$];
-    logic [41:0] expected_line;
+    string message;
 
     // fill bus, in every state of every reset
     if (fill_known >= 3) begin
@@ -367,6 +377,18 @@
       model.redirect_cycle = cycle - 10;
     end
 
+    if (control_moving) begin
+      if ($realtime > control_from && $realtime <= control_until) begin
+        model.control_edge(cycle);
+        control_edges.push_back(cycle);
+      end
+      else if ($realtime > control_until) begin
+        control_moving = 0;
+        if (!model.control_settled())
+          fail("no clk_core edge in the window of a CONTROL change");
+      end
+    end
+
     model.begin_cycle(cycle, due);
 
     // answers
@@ -399,18 +421,8 @@
     end
 
     // prefetch port
-    if (pf_valid === 1'b1 && model.queue.size() == 0)
-      fail("prefetch offered with no line queued");
-    if (pf_valid && pf_ready) begin
-      if (!model.prefetch_sent(pf_line, expected_line))
-        fail($sformatf("prefetch line %h sent, expected %h", {pf_line, 6'b0}, {expected_line, 6'b0}));
-    end
-    if (model.queue.size() != 0 && pf_valid !== 1'b1)
-      prefetch_wait++;
-    else
-      prefetch_wait = 0;
-    if (prefetch_wait == 4)
-      fail("queued prefetch line not offered within three cycles");
+    if (!model.observe_prefetch(cycle, pf_valid, pf_ready, pf_line, message))
+      fail(message);
 
     // readies that must be low
     if (fe_ready && model.fe_ready_low(cycle))
@@ -449,6 +461,8 @@
       else
         outcome = site_outcome(current_site, previous_site);
       r = model.lookup(cycle, fe_pc, fe_kind, outcome);
+      if (scripted && swing && is_indirect(fe_kind) && r.hit && r.conf == 2'd0)
+        model.records[r.record].resolved = r.target;
       lookups_accepted++;
       fe_taken = 1;
       fe_taken_cycle = cycle;
@@ -579,6 +593,7 @@
     case (pf_mode)
       0: pf_ready = 1'b0;
       1: pf_ready = 1'b1;
+      3: pf_ready = ($urandom_range(0, 7) == 0);
       default: pf_ready = (model.queue.size() >= 2) || ($urandom_range(0, 3) != 0);
     endcase
   endtask
@@ -698,6 +713,96 @@
     retire_everything();
   endtask
 
+  // one more scripted lookup, with at most two waiting
+  task automatic queue_lookup(bit [45:0] pc, bit [2:0] kind, bit [45:0] resolved);
+    int guard = 0;
+    step_in();
+    while (script.size() >= 2 && guard < 2000) begin
+      step_in();
+      guard++;
+    end
+    if (guard >= 2000)
+      fail("scripted lookups never accepted");
+    push_script(pc, kind, resolved);
+  endtask
+
+  // prefetch sites, one set each, whose provider has confidence 0 or 1 and an alternate target in another line
+  localparam int PREFETCH_SITES = 40;
+  bit [45:0] prefetch_pc [PREFETCH_SITES];
+
+  // With the history at zero and allocation on, a miss, a right prediction, a misprediction that allocates the next
+  // table and a right prediction there leave every site at confidence 1. A misprediction then takes the odd sites to
+  // confidence 0, so that the confidences alternate along the sites.
+  task automatic train_prefetch_sites();
+    bit [45:0] first [PREFETCH_SITES];
+    bit [45:0] second [PREFETCH_SITES];
+    bit [7:0] base_set = 8'($urandom());
+    int gap = retire_gap;
+    foreach (prefetch_pc[s]) begin
+      prefetch_pc[s] = pc_in_set(base_set + 8'(s));
+      first[s] = random_pc();
+      second[s] = first[s] ^ {26'($urandom_range(1, 32'h3ff_ffff)), 20'b0};
+    end
+    swing = 0;
+    for (int round = 0; round < 5; round++) begin
+      retiring = 1;
+      retire_gap = 2;
+      foreach (prefetch_pc[s])
+        if (round < 4)
+          queue_lookup(prefetch_pc[s], KIND_INDIRECT_JUMP, (round < 2) ? first[s] : second[s]);
+        else if (s % 2 == 1)
+          queue_lookup(prefetch_pc[s], KIND_INDIRECT_JUMP, random_pc());
+      settle();
+    end
+    retire_gap = gap;
+  endtask
+
+  // lookups of the first sites, in turn or at random, and now and then one of kind none
+  task automatic prefetch_traffic(int count, bit in_turn, int sites);
+    int site;
+    int gap = retire_gap;
+    swing = 1;
+    retiring = 1;
+    retire_gap = 2;
+    for (int i = 0; i < count; i++) begin
+      site = in_turn ? i % sites : $urandom_range(0, sites - 1);
+      queue_lookup(prefetch_pc[site], KIND_INDIRECT_JUMP, random_pc());
+      if ($urandom_range(0, 3) == 0)
+        queue_lookup(prefetch_pc[$urandom_range(0, sites - 1)], KIND_NONE, '0);
+    end
+    retire_gap = gap;
+  endtask
+
+  // The prefetch port must narrow the change down to one edge of the window, or to a few edges between which no
+  // answer tells the old value from the new. Traffic that leaves two paths differing in their counts alone fails.
+  task automatic control_pinned(string where);
+    int guard = 0;
+    while (control_moving && guard < 200) begin
+      @(posedge clk_core);
+      guard++;
+    end
+    wait_cycles(12);
+    if (model.paths.size() != 1)
+      fail($sformatf("%s: %0d ways for the CONTROL change remain open", where, model.paths.size()));
+    else if (model.paths[0].latest - model.paths[0].change + 1 >= control_edges.size())
+      fail($sformatf("scenario: %s: no answer inside the window told the old CONTROL value from the new", where));
+    else
+      $display("%s: CONTROL reached the lookups at edge %0d to %0d of the %0d edges in its window", where,
+               model.paths[0].change - control_edges[0] + 1, model.paths[0].latest - control_edges[0] + 1,
+               control_edges.size());
+  endtask
+
+  // a CONTROL write in mid-traffic, whose window opens as the packet leaves the node
+  task automatic control_in_traffic(bit [31:0] value);
+    control_from = $realtime + 1.0e9;
+    control_until = control_from;
+    control_edges.delete();
+    model.expect_control(value);
+    control_moving = 1;
+    ring_write(8'h01, value);
+    control_pinned($sformatf("CONTROL write %h", value));
+  endtask
+
   task automatic arm_redirect(ibp_request prior, bit [2:0] kind, bit [45:0] pc, bit [7:0] ckpt, bit [4:0] record,
                               bit [45:0] resolved, longint at = 0);
     redirect_before = prior;
@@ -856,13 +961,17 @@
         default: judge_data = 0;
       endcase
     if (ours && write && addr[7:0] == 8'h01)
-      ring_control = data & 32'h0000_0fff;
+      ring_control = data & CONTROL_MASK;
     if (!ring_in_reset) begin
       ring_expect.push_back(expected);
       ring_expect_cycle.push_back(ring_cycle + 2);
       ring_expect_data.push_back(judge_data);
     end
     @(posedge ring_clk);
+    if (ours && write && addr[7:0] == 8'h01 && control_moving) begin
+      control_from = $realtime;
+      control_until = $realtime + 8 * core_period + 4 * RING_PERIOD;
+    end
     #0.3;
     ring_in_valid = 1'b0;
     ring_in_write = 1'($urandom());
@@ -1273,6 +1382,7 @@
     bit out;
     int guard;
     longint sweep_cycles;
+    int count;
 
     // rst_n in mid-traffic; a lookup and a retire in the first ready cycle
     run_program(900, 1);
@@ -1424,6 +1534,89 @@
     run_program(200, 1);
     settle();
     check_counters("reset");
+
+    // rst_n alone in mid-traffic with prefetch_conf0_only set; the ring copy keeps it, the core copy does not
+    core_reset_assert();
+    wait_cycles(4);
+    core_reset_release();
+    wait_ready();
+    train_prefetch_sites();
+    write_control(CONTROL_RESET | CONF0_ONLY);
+    pf_mode = 2;
+    count = model.covered("prefetch_conf1_suppressed");
+    prefetch_traffic(300, 1, PREFETCH_SITES);
+    if (model.covered("prefetch_conf1_suppressed") == count)
+      fail("scenario: no confidence 1 lookup suppressed before rst_n");
+    core_reset_assert();
+    push_script(prefetch_pc[0], KIND_NONE, '0);
+    forced_record = 5'd0;
+    forced_target = random_pc();
+    forced_retire = 1;
+    wait_cycles(5);
+    fork
+      core_reset_release();
+      ring_read(8'h01, value);
+    join
+    wait_ready();
+    if (!first_lookup || !first_retire)
+      fail("the first ready cycle took no lookup or no retire");
+    ring_read(8'h01, value);
+    if (value !== (CONTROL_RESET | CONF0_ONLY))
+      fail($sformatf("CONTROL reads %h after rst_n alone, written %h", value, CONTROL_RESET | CONF0_ONLY));
+    train_prefetch_sites();
+    pf_mode = 1;
+    count = model.covered("prefetch_candidate_conf1");
+    prefetch_traffic(200, 1, PREFETCH_SITES);
+    if (model.covered("prefetch_candidate_conf1") == count)
+      fail("scenario: no confidence 1 candidate after rst_n");
+    settle();
+
+    // ring_rst_n alone in mid-traffic with the bit set, twice, so that the toggle is reset from both of its values
+    for (int round = 0; round < 2; round++) begin
+      write_control(CONTROL_RESET | CONF0_ONLY);
+      fork
+        prefetch_traffic(500, 1, PREFETCH_SITES);
+        begin
+          wait_cycles(150);
+          control_edges.delete();
+          model.expect_control(CONTROL_RESET);
+          @(posedge ring_clk);
+          #1.3;
+          ring_rst_n = 1'b0;
+          ring_in_reset = 1;
+          ring_control = CONTROL_RESET;
+          control_from = $realtime;
+          control_until = $realtime + 1.0e9;
+          control_moving = 1;
+          repeat (5) @(posedge ring_clk);
+          #0.9;
+          ring_rst_n = 1'b1;
+          @(posedge ring_clk);
+          ring_grace = ring_cycle + 1;
+          fork
+            begin
+              @(posedge ring_clk);
+              control_until = $realtime + 8 * core_period + 4 * RING_PERIOD;
+              count = lookups_accepted;
+              @(posedge ring_clk);
+              if (lookups_accepted == count)
+                fail("no lookup accepted in the first ring_clk cycle after ring_rst_n");
+            end
+            begin
+              #0.5;
+              ring_in_reset = 0;
+              ring_read(8'h01, value);
+            end
+          join
+          if (value !== CONTROL_RESET)
+            fail($sformatf("CONTROL reads %h in the first cycle after ring_rst_n", value));
+          control_pinned($sformatf("ring_rst_n round %0d", round));
+        end
+      join
+      settle();
+    end
+    swing = 0;
+    check_counters("prefetch_conf0_only over resets");
   endtask
 
   // addresses of one set, with the history held at zero
@@ -1591,6 +1784,50 @@
     run_program(300, 1);
     settle();
     check_counters("prefetch");
+
+    // prefetch_conf0_only set and cleared in mid-traffic, on fresh tables
+    core_reset_assert();
+    wait_cycles(4);
+    core_reset_release();
+    wait_ready();
+    pf_mode = 1;
+    train_prefetch_sites();
+    fork
+      prefetch_traffic(800, 1, PREFETCH_SITES);
+      begin
+        wait_cycles(300);
+        control_in_traffic(CONTROL_RESET | CONF0_ONLY);
+        wait_cycles(300);
+        control_in_traffic(CONTROL_RESET);
+      end
+    join
+    check_counters("prefetch_conf0_only in mid-traffic");
+
+    // sustained traffic with the bit clear, then set, over a few sites and a slow prefetch port
+    for (int phase = 0; phase < 2; phase++) begin
+      int made [2];
+      int suppressed = model.covered("prefetch_conf1_suppressed");
+      int filtered = model.counter[12];
+      int full = model.counter[13];
+      made[0] = model.covered("prefetch_candidate_conf0");
+      made[1] = model.covered("prefetch_candidate_conf1");
+      write_control(phase == 0 ? CONTROL_RESET : CONTROL_RESET | CONF0_ONLY);
+      pf_mode = 3;
+      prefetch_traffic(1200, 0, 24);
+      if (model.covered("prefetch_candidate_conf0") == made[0] || model.counter[12] == filtered ||
+          model.counter[13] == full)
+        fail($sformatf("scenario: phase %0d made no confidence 0 candidate, or none was filtered or met a full queue",
+                       phase));
+      if (phase == 0 && model.covered("prefetch_candidate_conf1") == made[1])
+        fail("scenario: no confidence 1 candidate with prefetch_conf0_only clear");
+      if (phase == 1 && model.covered("prefetch_conf1_suppressed") == suppressed)
+        fail("scenario: no confidence 1 lookup suppressed with prefetch_conf0_only set");
+      check_counters($sformatf("prefetch_conf0_only %0d", phase));
+    end
+    swing = 0;
+    pf_mode = 1;
+    write_control(CONTROL_RESET);
+    check_counters("prefetch_conf0_only");
   endtask
 
   task automatic test_mbist();
@@ -1662,6 +1899,18 @@
     end
     ring_write(8'h01, 32'hffff_ffff);
     ring_read(8'h01, value);
+
+    // prefetch_conf0_only beside the other fields
+    ring_write(8'h01, CONTROL_RESET | CONF0_ONLY);
+    ring_read(8'h01, value);
+    if (value !== 32'h0000_18c7)
+      fail($sformatf("CONTROL reads %h, written 18c7", value));
+    ring_write(8'h01, ~CONF0_ONLY);
+    ring_read(8'h01, value);
+    ring_write(8'h01, CONF0_ONLY);
+    ring_read(8'h01, value);
+    ring_write(8'h01, CONTROL_RESET);
+    ring_read(8'h01, value);
     for (int i = 0; i < 8; i++)
       ring_access(1'($urandom()), {8'($urandom_range(0, 8'h1b)), 8'($urandom())}, $urandom(), 1'($urandom()), value);
     ring_access(0, RING_BASE | 16'h03, $urandom(), 0, value);
--- a/tb/holme_ibp_xcheck_tb.sv
+++ b/tb/holme_ibp_xcheck_tb.sv
@@ -289,8 +289,8 @@
     end
   end
 
-  // register ring
-  task ring_packet(input write, input [15:0] address, input [31:0] data);
+  // register ring, returning the data that left the node
+  task ring_packet(input write, input [15:0] address, input [31:0] data, output [31:0] result);
     begin
       @(posedge ring_clk);
       #0.3;
@@ -300,6 +300,7 @@
       ring_in_data = data;
       @(posedge ring_clk);
       #0.3;
+      result = ring_out_data;
       ring_in_valid = 1'b0;
       ring_in_write = 1'b0;
       ring_in_addr = 16'h0;
@@ -357,6 +358,7 @@
   endtask
 
   reg [31:0] value;
+  reg [31:0] ring_value;
   reg out;
   integer polls;
   integer guard;
@@ -403,13 +405,20 @@
     fork
       wait_core(1500);
       begin
-        ring_packet(1'b0, RING_BASE, 32'h0);
-        ring_packet(1'b1, RING_BASE | 16'h01, 32'h0000_0847);
-        ring_packet(1'b0, 16'h3300, 32'h1234_5678);
-        ring_packet(1'b1, RING_BASE | 16'h02, 32'h1);
+        ring_packet(1'b0, RING_BASE, 32'h0, ring_value);
+        ring_packet(1'b1, RING_BASE | 16'h01, 32'h0000_0847, ring_value);
+        ring_packet(1'b0, 16'h3300, 32'h1234_5678, ring_value);
+        ring_packet(1'b1, RING_BASE | 16'h02, 32'h1, ring_value);
         repeat (20) @(posedge ring_clk);
-        ring_packet(1'b0, RING_BASE | 16'h10, 32'h0);
-        ring_packet(1'b1, RING_BASE | 16'h01, 32'h0000_08c7);
+        ring_packet(1'b0, RING_BASE | 16'h10, 32'h0, ring_value);
+
+        // prefetch_conf0_only set under traffic, read back, and cleared
+        ring_packet(1'b1, RING_BASE | 16'h01, 32'h0000_18c7, ring_value);
+        ring_packet(1'b0, RING_BASE | 16'h01, 32'h0, ring_value);
+        if (ring_value !== 32'h0000_18c7)
+          fail("CONTROL did not read back 0x000018c7");
+        repeat (60) @(posedge ring_clk);
+        ring_packet(1'b1, RING_BASE | 16'h01, 32'h0000_08c7, ring_value);
       end
       begin
         tap_step(0, 0, out);
