diff --git a/doc/interface.rst b/doc/interface.rst
index 3df815b..2c6914d 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -81,7 +81,11 @@ Packets
 
 Each segment is cut at remote 64-byte line boundaries, so no packet crosses a remote line or a local page. A segment of ``L`` bytes at local line offset ``lo`` and remote line offset ``ro`` makes ``ceil((lo+L)/64)`` reads and ``ceil((ro+L)/64)`` packets. For example, a 256-byte put at local offset 8 and remote offset 0 makes 5 reads and 4 packets, and at local offset 0 and remote offset 40 it makes 4 reads and 5 packets. A 64-byte get at local page offset 0xFE0 makes two 32-byte requests.
 
-Packets of one transfer leave in address order. Put packets leave in transfer order. Get requests leave in transfer order among themselves, and a put packet and a get request that wait together leave in either order (puts are preferred). Gets of the full-rate size and up send their requests at line rate, as puts do.
+Packets of one transfer leave in address order. Put packets leave in transfer order, and get requests leave in transfer order among themselves. Gets of the full-rate size and up send their requests at line rate, as puts do.
+
+When a put packet and a get request both wait for ``tx_*``, the put packet goes first unless three put packets in a row have left while a get request waited, or the get queue is filling as described below. The get request then goes next. Under a saturating put stream the get requests therefore take at least one packet in four (put, put, put, get), and put packets alone or get requests alone still leave at one per cycle. A cycle in which nothing can be taken, because ``tx_ready`` has been low, neither adds to the three nor clears them.
+
+The select's count is not seen at the ports, but one consequence of it is. Once a get request has left, the next request of the same transfer in the same local page is already waiting, so at most three put packets leave between the two. The exception is the last request of a page that the transfer runs past, since it waits for the next page's translation. For example, a 4 KB get at a page boundary makes 64 requests, and between any two consecutive ones at most three put packets appear on ``tx_*``.
 
 A get request that waits for put packets waits at the transmit side, in a queue of 4 entries (8 at ``SPLIT_CONTEXTS`` = 2) in which a segment takes one entry, and the transfers behind the get go on with their reads. Once two entries wait behind the request being sent, get requests go ahead of put packets until fewer wait. The put packets held back meanwhile wait in the reorder buffer, which has room for them because a get takes no slot. Only a full queue holds up the next get and the transfers behind it.
 
@@ -234,8 +238,8 @@ Write of a table entry's low word during a core    SLVERR only while ``STATUS``
 reset                                              before it falls stays in the staging register
 Control reset during a table access                The access is abandoned and both sides clear; a write may or may not land
 Completions of different queues ready together     Round robin over queues
-Put packet and get request ready together          The put packet goes first, and the get request waits in the get
-                                                   queue, unless two entries of that queue wait behind the request
-                                                   being sent (see Packets). The queue has 4 entries, 8 at
-                                                   ``SPLIT_CONTEXTS`` = 2
+Put packet and get request ready together          The put packet goes first, unless three put packets in a row have
+                                                   left while a get request waited or two entries of the get queue
+                                                   wait behind the request being sent (see Packets). The queue has 4
+                                                   entries, 8 at ``SPLIT_CONTEXTS`` = 2
 ================================================== ===============================================================
diff --git a/doc/plan.rst b/doc/plan.rst
index 867ac72..46435c5 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -44,7 +44,7 @@ The top ``bte`` joins nine units. SRAMs are instantiated only through ``bte_sram
      -
    * - Transmit
      - ``bte_tx``
-     - Rebuilds each header from two header queues, keeps waiting get requests a segment an entry, puts put packets ahead of get requests until two get entries wait, and drives ``tx_*`` from a registered skid buffer
+     - Rebuilds each header from two header queues, keeps waiting get requests a segment an entry, puts put packets ahead of get requests until two get entries wait but lets a waiting get through at least once in four packets, and drives ``tx_*`` from a registered skid buffer
      -
    * - Tracker
      - ``bte_tracker``
@@ -73,7 +73,7 @@ For example, a 64 KB put is acknowledged one line per cycle while 256-byte puts
 
 A transfer completes when its count reaches zero, or at once when an acknowledgment takes the count below zero (over-count status). A line whose read returned an error is still sent, with the header's ``poison`` bit set, and the network acknowledges it like any other. Poison only sets the ``read_error`` status, so the transfer completes and frees its ID when its count reaches zero, never while its acknowledgments are in the network. A completion waits in the ring, indexed by queue and slot, until every earlier transfer of its queue has completed.
 
-**Transmit arbitration.** In the base design a put packet wins over a get request, so that line rate holds. The get-fairness change adds a small counter to this select.
+**Transmit arbitration.** A put packet wins over a get request, so that line rate holds, but once three put packets in a row have gone past a waiting get request, the get goes next. A two-bit counter in the select keeps that count, so while get requests wait, no more than three put packets go in a row.
 
 **Ordering models.** Completion order per queue, acknowledgment accounting and the tracker's read-modify-write with its forward are the block's ordering rules. They are to be checked in two small Murphi models, one of the message flow and one of the tracker pipeline cycle by cycle, before the tracker's RTL is written, and every counterexample becomes a testbench case in ``+test=model_cases``.
 
diff --git a/doc/units.rst b/doc/units.rst
index 4bd2fc3..b3604fc 100644
--- a/doc/units.rst
+++ b/doc/units.rst
@@ -128,6 +128,17 @@ The transmit side keeps a running remote address: the first packet of a transfer
 
 Get requests wait in a queue of 4 entries, 8 at ``SPLIT_CONTEXTS`` = 2. A request with ``get_follows`` set is counted into the entry of the request before it while that entry waits behind another, so an entry holds a segment: the first request's header and local address, the number of requests after it, and the last one's byte count and last flag. The requests between the first and the last of a segment are whole remote lines. The head request is rebuilt in flops, with its remote and local addresses running on, and a request that finds the queue empty and the head free goes straight to the head. The entries' writes never depend on the transmit select of the same cycle, and the select itself reads the header queues' occupancy from a flop, because it fans out to the whole payload. For the same reason ``get_first``, which lets the head request win over a put packet and holds ``put_ready`` low, is a flop set when the next count of waiting entries is two or more.
 
+The transmit select takes one packet per cycle, when the skid buffer is empty, from the rotator or from the head request of the get queue. A put packet wins unless ``puts_passed`` has reached 3 or ``get_first`` is set, and then the get request goes and ``put_ready`` stays low, so the rotator keeps its packet for the next cycle.
+
+================ ===== ===== ==============================================================
+Register         Width Reset Meaning
+================ ===== ===== ==============================================================
+``puts_passed``  2     0     Put packets taken in a row while a get request waited, cleared
+                             when a get request is taken
+================ ===== ===== ==============================================================
+
+The count moves only in cycles that take a packet, so a full skid buffer leaves it as it is. It reaches 3 only while a get request waits, and that request leaves only by being taken, so the select never holds off a put packet when there is no get request to send.
+
 Registers and the core domain
 -----------------------------
 
diff --git a/rtl/bte_tx.sv b/rtl/bte_tx.sv
index bdf5136..34db1d0 100644
--- a/rtl/bte_tx.sv
+++ b/rtl/bte_tx.sv
@@ -1,8 +1,9 @@
 // Transmit side. Put packet headers are rebuilt from a per-transfer queue and a
 // per-packet queue that the splitter fills ahead of the payload, with the remote
 // address carried forward from packet to packet. Put packets and queued get
-// requests meet at one select, and the winner goes to tx_* through a skid buffer
-// whose outputs come straight from flops.
+// requests meet at one select, where a waiting get takes at least one cycle in
+// four, and the winner goes to tx_* through a skid buffer whose outputs come
+// straight from flops.
 module bte_tx #(
     parameter int SPLIT_CONTEXTS = 4
 ) (
@@ -447,16 +448,20 @@ module bte_tx #(
     assign get_head_addr = {12'd0, head_get_local};
 
     // transmit select
-    // Put packets win unless the get queue is filling. Their lines then wait in
-    // the ROB, which has room for them because the gets that filled the queue
-    // took no slot.
-    logic skid_valid;
-    logic get_first;
-    logic headers_ready;
-    logic pkt_present_next;
-    logic xfer_present_next;
-    logic put_wins;
-    logic get_wins;
+    // A put packet wins unless the get queue is filling, or three put packets in a
+    // row have gone past a waiting get request, and then the get takes the next
+    // cycle. Held-back put lines wait in the ROB, which has room for them because the
+    // gets that filled the queue took no slot. The count moves only in cycles that
+    // take something, so a low tx_ready neither adds to it nor clears it.
+    logic       skid_valid;
+    logic       get_first;
+    logic       headers_ready;
+    logic       pkt_present_next;
+    logic       xfer_present_next;
+    logic       put_wins;
+    logic       get_wins;
+    logic [1:0] puts_passed;
+    logic       get_turn;
 
     // Occupancy of both header queues comes from a flop, because the select fans out
     // to the whole payload.
@@ -473,13 +478,27 @@ module bte_tx #(
         end
     end
 
-    assign put_wins = put_valid && headers_ready && !(get_first && get_pending);
+    assign get_turn = (puts_passed == 2'd3) || (get_first && get_pending);
+    assign put_wins = put_valid && headers_ready && !get_turn;
     assign get_wins = get_pending && !put_wins;
 
-    assign put_ready = !skid_valid && headers_ready && !(get_first && get_pending);
+    assign put_ready = !skid_valid && headers_ready && !get_turn;
     assign put_take = put_wins && !skid_valid;
     assign get_take = get_wins && !skid_valid;
 
+    // puts past a waiting get
+    // The count reaches 3 only while a get waits, and that get leaves only by
+    // get_take, so get_turn never holds off a put with no get to send.
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            puts_passed <= '0;
+        end else if (get_take) begin
+            puts_passed <= '0;
+        end else if (put_take && get_pending) begin
+            puts_passed <= puts_passed + 2'd1;
+        end
+    end
+
     // skid buffer
     logic         in_valid;
     logic [95:0]  in_header;
diff --git a/tb/bte_tb.sv b/tb/bte_tb.sv
index 6924dd6..237802e 100644
--- a/tb/bte_tb.sv
+++ b/tb/bte_tb.sv
@@ -176,6 +176,9 @@ module bte_tb #(
   int           ack_combine_pct;
   int           desc_gap_pct;
   bit           ack_in_order;
+  int           slow_read_period;
+  int           slow_read_extra;
+  int           slow_read_count;
   bit           ack_hold;
   bit           released[int];
   bit           withheld[int];
@@ -223,6 +226,7 @@ module bte_tb #(
   int           get_packets;
   bit           window_active;
   int           window_packets;
+  int           window_get_requests;
   int           window_cycles;
   int           window_length;
   int           window_start_node;
@@ -238,6 +242,13 @@ module bte_tb #(
   int           ack_ready_low_max;
   bit           stale_sending;
 
+  // get requests against put packets
+  bit           get_waiting;
+  int           puts_past_get;
+  int           longest_put_run;
+  int           contended_gets;
+  int           contended_puts;
+
   // completions
   int           completions_seen;
   int           cmpl_queues[$];
@@ -578,6 +589,11 @@ module bte_tb #(
       entry.id = seen_arid;
       entry.ready_cycle = cycle + random_range(latency_min, latency_max);
       entry.deadline = cycle + latency_max;
+      if (slow_read_period > 0) begin
+        if (slow_read_count % slow_read_period == slow_read_period / 4)
+          entry.ready_cycle = entry.ready_cycle + slow_read_extra;
+        slow_read_count = slow_read_count + 1;
+      end
       reads.push_back(entry);
       ar_count = ar_count + 1;
     end
@@ -630,6 +646,11 @@ module bte_tb #(
           check_order(t);
         if (!seen_tx_header[10]) begin
           put_packets = put_packets + 1;
+          if (get_waiting) begin
+            puts_past_get = puts_past_get + 1;
+            if (puts_past_get > 3)
+              fail($sformatf("a get request waited behind %0d put packets in a row", puts_past_get));
+          end
           if (window_active)
             window_packets = window_packets + 1;
           if (!window_active && window_start_node == int'(t.node) && t.packets_seen == 1) begin
@@ -656,6 +677,9 @@ module bte_tb #(
           get_packets = get_packets + 1;
           if (window_active && window_gets)
             window_packets = window_packets + 1;
+          if (window_active)
+            window_get_requests = window_get_requests + 1;
+          get_request_sent(t);
         end
 
         entry.data = {32'h0, 16'(int'(seen_tx_header[18:13]) + 1), 6'h0, seen_tx_header[9:0]};
@@ -682,6 +706,33 @@ module bte_tb #(
                      t.opcode == 2'd0 ? "put" : "get", t.serial, t.node, expected));
   endfunction
 
+  // Once a get request has left, the next request of its page is already in the
+  // transmit queue, so every put packet sent before that one went past a waiting
+  // get. The last request of a page that the transfer runs past is left out,
+  // because it waits for the next page's translation.
+  function automatic bit same_page(packet_t a, packet_t b);
+    return a.local_va[63:12] == b.local_va[63:12];
+  endfunction
+
+  function automatic void get_request_sent(bte_transfer t);
+    int k;
+    if (get_waiting && puts_past_get > 0) begin
+      contended_gets = contended_gets + 1;
+      contended_puts = contended_puts + puts_past_get;
+    end
+    if (puts_past_get > longest_put_run)
+      longest_put_run = puts_past_get;
+    puts_past_get = 0;
+    k = t.packets_seen;
+    get_waiting = 0;
+    if (k < t.packets.size() && same_page(t.packets[k - 1], t.packets[k])) begin
+      if (k + 1 < t.packets.size())
+        get_waiting = same_page(t.packets[k], t.packets[k + 1]);
+      else
+        get_waiting = !t.fault;
+    end
+  endfunction
+
   // network: acknowledgments, out of order and sometimes combined, or
   // oldest first
   task automatic ack_agent();
@@ -1141,6 +1192,8 @@ module bte_tb #(
         else
           model.core_reset();
         error_beats = 0;
+        get_waiting = 0;
+        puts_past_get = 0;
         tx_waiting = 0;
         ar_waiting = 0;
         cmpl_waiting = 0;
@@ -1174,6 +1227,8 @@ module bte_tb #(
       ack_combine_pct = 25;
       desc_gap_pct = 0;
       ack_in_order = 0;
+      slow_read_period = 0;
+      slow_read_extra = 0;
       ack_hold = 0;
       released.delete();
       withheld.delete();
@@ -1661,6 +1716,84 @@ module bte_tb #(
       $display("FIGURE line_rate_mixed_pct %0.2f", lowest);
     endtask
 
+    // One-page gets over every queue. Twelve of them in flight keep the
+    // splitter busy for 768 cycles, far longer than a transfer takes to load.
+    task get_feeder();
+      int page;
+      int queue;
+      page = 0;
+      queue = 0;
+      while (feeding) begin
+        if (desc_fifo.size() < 4 && model.outstanding() + desc_fifo.size() < 12) begin
+          void'(post(queue, 2'd1, 4096, page_addr(page, 0), next_remote(4096, 0)));
+          page = (page + 1) % 64;
+          queue = (queue + 1) % 16;
+        end
+        @(posedge core_clk);
+      end
+    endtask
+
+    // Puts of 2 KB and one-page gets alternate on queue 0, so the splitter
+    // issues them in posting order.
+    task put_get_pairs(int pairs, int first_page);
+      for (int i = 0; i < pairs; i++) begin
+        void'(post(0, 2'd0, 2048, next_local(2048, 0, 24), next_remote(2048, 0)));
+        void'(post(0, 2'd1, 4096, page_addr(first_page + i, 0), next_remote(4096, 0)));
+      end
+    endtask
+
+    // gets alone at line rate, then gets against a saturating put stream
+    task test_fairness();
+      real rate;
+      real share;
+      max_cycles = cycle + 40000;
+      bring_up(64);
+
+      feeding = 1;
+      fork
+        get_feeder();
+      join_none
+      cycles(600);
+      window_length = 1000;
+      window_get_requests = 0;
+      window_cycles = 0;
+      window_active = 1;
+      while (window_active)
+        @(posedge core_clk);
+      rate = 100.0 * real'(window_get_requests) / 1000.0;
+      $display("FIGURE get_line_rate_pct %0.2f", rate);
+      if (rate < 99.0)
+        fail($sformatf("gets alone reached %0.2f requests per 100 cycles", rate));
+      feeding = 0;
+      wait_idle(5000, "gets alone");
+
+      // The ninth read of each put comes back 24 cycles late. The ROB head waits
+      // for it, and the put's remaining 24 packets then bunch up while the get
+      // behind it, 64 requests long, is still under way.
+      local_cursor = 0;
+      slow_read_period = 32;
+      slow_read_extra = 24;
+      slow_read_count = 0;
+      contended_gets = 0;
+      contended_puts = 0;
+      longest_put_run = 0;
+      put_get_pairs(12, 32);
+      wait_idle(20000, "puts and gets");
+
+      // again with tx_ready stalls, which must neither add to the count nor clear it
+      tx_ready_pct = 60;
+      put_get_pairs(6, 48);
+      wait_idle(20000, "puts and gets under stalls");
+
+      share = 100.0 * real'(contended_gets) / real'(contended_gets + contended_puts);
+      $display("bench: %0d get requests went past %0d put packets, at most %0d in a row", contended_gets,
+               contended_puts, longest_put_run);
+      $display("FIGURE get_share_pct %0.2f", share);
+      if (longest_put_run != 3)
+        fail($sformatf("longest run of put packets past a waiting get was %0d, expected exactly 3", longest_put_run));
+      check_counters();
+    endtask
+
     // offsets, packet and read counts, page crossings, gets and mixes
     task test_misaligned();
       int latency;
@@ -3480,9 +3613,28 @@ module bte_tb #(
       check_counters();
     endtask
 
+    task run(string name);
+      case (name)
+        "workload":    test_workload();
+        "misaligned":  test_misaligned();
+        "random":      test_random();
+        "queues":      test_queues();
+        "registers":   test_registers();
+        "errors":      test_errors();
+        "resets":      test_resets();
+        "handshake_reset": test_handshake_reset();
+        "model_cases": test_model_cases();
+        "counters":    test_counters();
+        "page_mixes":  test_page_mixes();
+        "fairness":    test_fairness();
+        default:       fail($sformatf("unknown test %s", name));
+      endcase
+    endtask
+
   endclass
 
   bench_tests tests;
+  string      then_name;
 
   // top-level flow
   initial begin
@@ -3555,6 +3707,13 @@ module bte_tb #(
     ack_ready_low = 0;
     ack_ready_low_max = 0;
     stale_sending = 0;
+    get_waiting = 0;
+    puts_past_get = 0;
+    longest_put_run = 0;
+    contended_gets = 0;
+    contended_puts = 0;
+    window_get_requests = 0;
+    slow_read_count = 0;
     completions_seen = 0;
     axil_write_active = 0;
     axil_read_active = 0;
@@ -3595,20 +3754,17 @@ module bte_tb #(
     running = 1;
     tests.cycles(8);
 
-    case (test_name)
-      "workload":    tests.test_workload();
-      "misaligned":  tests.test_misaligned();
-      "random":      tests.test_random();
-      "queues":      tests.test_queues();
-      "registers":   tests.test_registers();
-      "errors":      tests.test_errors();
-      "resets":      tests.test_resets();
-      "handshake_reset": tests.test_handshake_reset();
-      "model_cases": tests.test_model_cases();
-      "counters":    tests.test_counters();
-      "page_mixes":  tests.test_page_mixes();
-      default:       fail($sformatf("unknown test %s", test_name));
-    endcase
+    tests.run(test_name);
+
+    // A second test in the same run starts from a reset of both domains, which
+    // keeps the number of runs within the bench's limit.
+    if (!failed && $value$plusargs("then=%s", then_name)) begin
+      tests.reset_pulse(1, 1, RESET_CYCLES);
+      tests.default_settings();
+      tests.cycles(8);
+      test_name = then_name;
+      tests.run(test_name);
+    end
 
     if (!failed) begin
       $display("bench: %0d descriptors, %0d put packets, %0d get requests, %0d reads, %0d acks, %0d completions, longest ack_ready low %0d",
