diff --git a/doc/interface.rst b/doc/interface.rst
index 3df815b..9baf2f8 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -70,11 +70,17 @@ Bits     Field            Meaning
 11:1     reserved         Stored and returned
 51:12    ``frame``        Physical address bits 51:12
 61:52    reserved         Stored and returned
-62       reserved         Stored and returned (huge page in a later revision)
+62       ``huge``         The entry maps a 4 KB piece of a 2 MB page
 63       reserved         Stored and returned
 ======== ================ ==================================================
 
-The physical address of byte ``va`` is ``{12'b0, frame, va[11:0]}``. A transfer is cut into segments at every local 4 KB boundary, and each segment is translated on its own. When a segment's entry is invalid, the transfer stops there: the packets already issued go out, no later read or packet is issued, and the transfer completes with the translation-fault status once every issued packet is acknowledged. The last packet sent before the stop carries ``last``.
+The physical address of byte ``va`` is ``{12'b0, frame, va[11:0]}``, so every 4 KB piece of local memory is translated by its own entry, whatever the page size. A transfer is cut into segments at local page boundaries. When the entry of a piece is invalid, the transfer stops at the start of that piece: the packets already issued go out, no later read or packet is issued, and the transfer completes with the translation-fault status once every issued packet is acknowledged. The last packet sent before the stop carries ``last``.
+
+A page is 4 KB unless its entries have ``huge`` set. Since a 2 MB page spans every index, the driver maps one by writing all 512 entries, entry ``i`` with ``huge`` set and the frame of the page's piece ``i`` (the frame of piece 0 plus ``i``). The frames of a 2 MB page are therefore contiguous. A put is not cut at the end of a piece whose entry has ``huge`` set, unless the next piece has index 0 (it starts the next 2 MB page) or its entry is invalid. A get is cut at every 4 KB boundary and ignores ``huge``, because the local address in a get request comes from the entry of the piece where the request starts, and keeping that entry after the splitter has moved on to the next would cost more logic than the change allows.
+
+For example, a 256-byte put at local page offset 0xF80 and remote offset 8 makes 4 reads either way. It makes 6 packets when the entry of its first piece has ``huge`` clear, since it is cut at the page end, and 5 packets when ``huge`` is set. A 256-byte get at the same offsets makes 6 requests in both cases.
+
+Entries that break the driver's rule are a driver error, and the block then behaves as follows. The cut at the end of a piece follows that piece's own ``huge`` bit, so a piece with ``huge`` set runs on into a valid 4 KB entry after it, and a piece with ``huge`` clear is cut at its end whatever its neighbours hold. A frame that does not follow on from the previous piece is read as written, and the packet that crosses the piece end takes bytes from both frames. An invalid entry after a piece with ``huge`` set stops the transfer at that piece end, as with 4 KB pages.
 
 Packets
 -------
diff --git a/doc/plan.rst b/doc/plan.rst
index 867ac72..cca43ae 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -1,7 +1,7 @@
 Block transfer engine: plan
 ===========================
 
-The block transfer engine (``bte``) moves data between host memory and the network for one NIC. Software posts 32-byte descriptors into sixteen queues. Each describes a put or a get of up to 16 MB between a local virtual address and a remote node and address. The engine cuts every transfer into packets that never cross a remote 64-byte line or a local 4 KB page. For a put it reads the payload from host memory over a 512-bit AXI4 read master, aligns it to the remote address with a byte rotator and hands each packet with its 96-bit header to the transmit pipe. A get sends header-only requests, and the remote node writes the data into local memory through another path. The network acknowledges every packet, and once all of a transfer's bytes are acknowledged its completion event leaves, in posting order within its queue.
+The block transfer engine (``bte``) moves data between host memory and the network for one NIC. Software posts 32-byte descriptors into sixteen queues. Each describes a put or a get of up to 16 MB between a local virtual address and a remote node and address. The engine cuts every transfer into packets that never cross a remote 64-byte line or a local page (4 KB, or 2 MB for a put whose translation entries say so). For a put it reads the payload from host memory over a 512-bit AXI4 read master, aligns it to the remote address with a byte rotator and hands each packet with its 96-bit header to the transmit pipe. A get sends header-only requests, and the remote node writes the data into local memory through another path. The network acknowledges every packet, and once all of a transfer's bytes are acknowledged its completion event leaves, in posting order within its queue.
 
 The block runs at 1.0625 GHz in ASAP7, placed flat, with about 50,000 standard cells and 14 SRAM macros. It sends one line per cycle (68 GB/s) for transfers of the full-rate size and up. The ports, formats and registers are specified in doc/interface.rst, and the signals between units in doc/units.rst.
 
@@ -63,7 +63,9 @@ A get needs no read. Its context sends one header-only request per packet straig
 
 **Contexts.** A context prepares one transfer at a time and turns over at least one transfer every 16 cycles. ``SPLIT_CONTEXTS`` is 4 in the plan and may be set from 2 to 6 (Block transfer engine: architecture plan, Units and pipeline).
 
-**Page boundary.** A transfer is cut into segments at every local 4 KB boundary, and each segment is translated and cut on its own, so no packet crosses a local page. A 64-byte get at local page offset 0xFE0 therefore makes two 32-byte requests. The test for the last line of a page compares the line address with the page under a mask, so that the huge-page change only widens the mask from bit 12 to bit 21. It is on the critical path and is built as a masked equality, never as a subtraction.
+**Page boundary.** A transfer is cut into segments at every local page boundary, and each segment is translated and cut on its own, so no packet crosses a local page. A 64-byte get at local page offset 0xFE0 therefore makes two 32-byte requests. The test for the last line of a page compares the line address with the page under a mask. It is on the critical path and is built as a masked equality, never as a subtraction.
+
+A put can also lie in a 2 MB page, whose 512 entries have bit 62 set. The context still looks up every 4 KB piece of it, one piece ahead, and reads each piece through its own entry, so the lookups, the read master and the read addresses are those of 4 KB pages and only the cut moves. Each context registers bit 62 with its current and next entries. Both walkers still stop at the last line of every piece and change entries there together. The piece runs on into the next without a cut when its own bit 62 is set, the next entry is valid and the next index is not 0 (while the next entry is held, the context's lookup page is that index). The read of a piece's last line must know whether the piece runs on, so in a piece with bit 62 set it waits for the next entry. The packet walker needs no extra wait, because the packet that would flush the line's tail already waits for the next entry. At a piece end that runs on, the read carries no flush, the packet walker steps over the flush packet without sending it, and the change of entries neither restarts the packet byte counts nor marks the next read as a segment's first. The tail of the last line then goes out with the first line of the next piece, and the rotator's merge register and the poison of the last line carry across. A put whose first line ends a piece, with its local line offset above the remote one, normally starts with a flush packet of that line alone. When the piece runs on, that packet is stepped over in the same way, and the first packet takes the line together with the first line of the next piece. Gets keep 4 KB pages. With bit 62 clear in every entry, the block runs cycle for cycle as it does without the change.
 
 **Headers.** ``bte_tx`` rebuilds each put header from two queues in flops. The per-transfer queue holds the ID, generation, node and first remote address, and the per-packet queue holds each packet's byte count and last flag, for up to 64 packets. A running remote address carries across a transfer's packets. The splitter stalls when either queue is full.
 
@@ -344,13 +346,13 @@ Two functional changes come after netlist freeze. Each stays within 150 added ce
 ================ ========================= =============================================================
 Revision         Configuration             Change
 ================ ========================= =============================================================
-``bte_huge``     ``signoff/bte_huge.toml`` A translation entry with bit 62 set maps a 2 MB page, and the splitter cuts at 2 MB instead of 4 KB
+``bte_huge``     ``signoff/bte_huge.toml`` A translation entry with bit 62 set maps a 2 MB page, and the splitter cuts puts at 2 MB instead of 4 KB
 ``bte_fair``     ``signoff/bte_fair.toml`` When a get request and a put packet both wait for ``tx_*``, the get wins at least one cycle in four
 ================ ========================= =============================================================
 
 After the freeze the workload's long-then-short phase measured 82.2 packets per 100 cycles against the specification's 99 for ``line_rate_late_ack_pct``. IDs were taken in sequence, so the starts stalled at the long put's ID, and the short puts' initial counts took acknowledgment cycles that never came back. The tracker now offers the lowest free ID and skips a write-back that the next acknowledgment repeats, and the phase runs at 100. This change was made to the frozen RTL itself, at commit e4115d6, and is not one of the two revisions. It adds 72 um2 to the synthesized area (13,768.1 against 13,696.3 um2, 46.1% of the L), and the outline stays as frozen.
 
-Both revisions are prepared in the base design. Bit 62 of every translation entry is stored and returned on read-back, and the huge-page change only registers it with the translation and widens the page mask from bit 12 to bit 21. The get-fairness change adds a two-bit counter to the transmit select.
+Both revisions are prepared in the base design. Bit 62 of every translation entry is stored and returned on read-back, and the huge-page change registers it with the translation and lets a put run on across the end of a 4 KB piece (Units and pipeline, Page boundary). The get-fairness change adds a two-bit counter to the transmit select.
 
 The base carries no spare-cell array. Each late change adds its own cells, at most 150, in free sites next to its logic. So that they find sites without moving many neighbours, the standard-cell density in a 20 um window about the contexts' page-end registers and about the transmit select (``tx_valid`` and ``skid_valid``) is kept no higher than the block's mean. After global placement the flow places the cells in those windows (and 2 um about them) again by an incremental global placement under partial placement blockages of 65% density, with the ten registers themselves held where global placement put them, removes the blockages, and pads the cells in the windows by three sites on each side in every later legalization. The own floorplan check measures both windows on the final database against the mean. In base_02, before the padding, the page-end windows stood at 44.4% and the transmit select at 57.2% against a mean of 40.9%; in base_05, with the padding alone, at 46.3% and 55.1% against 42.3%. On base_05's placement the blockages took them to 30.7% and 29.3% against 35.6% (the mean after placement), but in base_07's final database the transmit select's window stood at 48.1% against a mean of 42.8% (the page-end windows at 38.2%), since the port buffers, the electrical repair and the tree put cells back into it; spread after the port buffers instead, it met the mean, at a cost of 231.2 ps of setup at placement and 358 global-routing overflows (runs/base_07.rst). The target is not met in any final database so far. The registers had been placed again with their neighbours and followed their loads out of the square cleared for them: in base_22 the transmit select's two ended 14 and 39 um from it, and ``skid_valid``'s window lay among the transmit side's header queues at 49.0% after placement. Held in place, under blockages of 65%, the windows stood at 26.5% after placement and 33.7% after the tree against means of 35.6% and 40.6% on base_22's global placement, and setup at placement went from -76.8 to -37.0 ps (runs/base_23.rst).
 
diff --git a/rtl/bte_split_context.sv b/rtl/bte_split_context.sv
index 894068b..83cef7e 100644
--- a/rtl/bte_split_context.sv
+++ b/rtl/bte_split_context.sv
@@ -5,6 +5,8 @@
 // issuing packets, each only while it holds its turn. Both stop at every local
 // page end until the other is there too and the next page's entry is in, so two
 // entries cover any transfer, and an invalid entry ends the transfer at that page.
+// In a put, a piece whose entry has bit 62 set runs on into the next piece of its
+// 2 MB page without a cut, although the walkers still change entries there.
 module bte_split_context #(
     parameter int INDEX = 0
 ) (
@@ -84,8 +86,8 @@ module bte_split_context #(
     output logic         withhold_invalid
 );
 
-    // Line bits inside a page, as va[20:6]. Page-end tests are masked equalities
-    // on these bits so that a 2 MB page only widens the mask.
+    // Line bits of a 4 KB piece within va[20:6]. Both walkers stop at every
+    // piece end, also inside a 2 MB page, to change entries.
     localparam logic [14:0] PAGE_LINES = 15'h003f;
     localparam logic [12:0] PAGE_NUMBER = 13'h1fff;
 
@@ -134,12 +136,10 @@ module bte_split_context #(
     logic [12:0] lookup_page;
     logic        current_valid;
     logic [39:0] current_frame;
-    /* verilator lint_off UNUSEDSIGNAL */
     logic        current_huge;
     logic        next_valid;
     logic [39:0] next_frame;
     logic        next_huge;
-    /* verilator lint_on UNUSEDSIGNAL */
 
     // read walker
     logic [18:0] read_line;
@@ -171,6 +171,9 @@ module bte_split_context #(
     logic        packet_segment_end;
     logic        segment_sync;
     logic        segment_switch;
+    logic        segment_cut;
+    logic        piece_runs_on;
+    logic        read_hold;
     logic        truncate;
     logic        release_context;
     logic        xfer_go;
@@ -182,6 +185,8 @@ module bte_split_context #(
     logic        packet_flush_here;
     logic        packet_segment_last;
     logic        packet_needs_next;
+    logic        packet_available;
+    logic        packet_step_only;
     logic        packet_ready;
     logic        packet_go;
     logic        packet_step_line;
@@ -211,6 +216,11 @@ module bte_split_context #(
     assign lookup_index = lookup_started ? lookup_page[8:0] + 9'd1 : lookup_page[8:0];
     assign entry_mine = entry_valid && entry_context == 3'(INDEX);
 
+    // A put runs on from one piece into the next when the piece's entry has bit
+    // 62 set and the next entry is valid and does not open a 2 MB page. While
+    // the next entry is held, lookup_page is its page.
+    assign piece_runs_on = current_huge && !op_get && next_valid && lookup_page[8:0] != '0;
+
     // issue phase
     assign ready_to_issue = busy && started && !issuing && (op_invalid || (prepared && current_present));
     // A walker that takes its last item of the page in this cycle counts as
@@ -220,6 +230,7 @@ module bte_split_context #(
     assign packet_segment_end = packet_segment_done || (packet_go && packet_needs_next);
     assign segment_sync = packet_segment_end && read_segment_end;
     assign segment_switch = segment_sync && next_present && next_valid;
+    assign segment_cut = segment_switch && !piece_runs_on;
     assign truncate = issuing && !stopped && next_present && !next_valid;
     assign release_context = issuing && xfer_passed && read_passed && packet_passed && !withhold_request && withhold_step == '0 && lookup_pending == '0;
 
@@ -230,9 +241,9 @@ module bte_split_context #(
 
     // read walker
     assign read_line_next = read_line + 19'd1;
-    assign read_flush = read_at_end ? final_flush : (read_page_end && shift_nonzero);
+    assign read_flush = (read_at_end ? final_flush : (read_page_end && shift_nonzero)) && !(piece_runs_on && !read_at_end);
     assign read_packet = !read_transfer_first || first_line_packet;
-    assign read_valid = issuing && !read_done && !read_segment_done;
+    assign read_valid = issuing && !read_done && !read_segment_done && !read_hold;
     assign read_go = read_turn && read_valid && rd_ready;
     assign read_pass = read_turn && !read_passed && ((read_go && read_at_end) || read_done);
     assign read_addr = {12'b0, current_frame, read_line[5:0]};
@@ -253,9 +264,10 @@ module bte_split_context #(
     assign packet_segment_last = (packet_at_end || packet_page_end) && (packet_flush_phase || !packet_flush_here);
     assign packet_needs_next = packet_segment_last && !packet_at_end;
     assign packet_last = packet_segment_last && (packet_at_end || !next_valid);
-    assign packet_valid = issuing && !packet_done && !packet_segment_done && (op_get || xfer_done) && (!packet_needs_next || next_present);
+    assign packet_available = issuing && !packet_done && !packet_segment_done && (op_get || xfer_done) && (!packet_needs_next || next_present);
+    assign packet_valid = packet_available && !packet_step_only;
     assign packet_ready = op_get ? get_ready : pkt_ready;
-    assign packet_go = packet_turn && packet_valid && packet_ready;
+    assign packet_go = packet_turn && packet_available && packet_ready;
     assign packet_pass = packet_turn && !packet_passed && ((packet_go && packet_last) || packet_done);
     assign packet_step_line = packet_flush_phase || !packet_flush_here;
     assign packet_get = op_get;
@@ -292,6 +304,15 @@ module bte_split_context #(
     // also ends the segment (then it gives a flush packet alone).
     assign packet_skip = !first_line_packet && !read_at_end && ((read_line[14:0] & PAGE_LINES) != PAGE_LINES);
 
+    // The read of a piece's last line must know whether the piece runs on, so
+    // with bit 62 set it waits for the next entry. A 4 KB piece keeps its timing.
+    assign read_hold = current_huge && read_page_end && !read_at_end && !next_present;
+
+    // The packet walker cuts as for a 4 KB page, but when the piece runs on it
+    // steps over the flush packet without sending it. That packet waits for the
+    // next entry already. The line's tail then goes out with the next line.
+    assign packet_step_only = piece_runs_on && packet_flush_phase && packet_page_end && !packet_at_end;
+
     // control registers
     always_ff @(posedge context_clk) begin
         if (!rst_n) begin
@@ -508,7 +529,7 @@ module bte_split_context #(
             read_segment_first <= 1'b0;
             read_transfer_first <= 1'b0;
         end
-        if (segment_switch) begin
+        if (segment_cut) begin
             read_segment_first <= 1'b1;
         end
 
@@ -523,9 +544,11 @@ module bte_split_context #(
         end
         if (packet_go) begin
             packet_flush_phase <= !packet_flush_phase && packet_flush_here;
+        end
+        if (packet_go && !packet_step_only) begin
             packet_segment_first <= 1'b0;
         end
-        if (segment_switch) begin
+        if (segment_cut) begin
             packet_segment_first <= 1'b1;
             packet_segment0 <= 1'b0;
         end
diff --git a/tb/bte_ref.sv b/tb/bte_ref.sv
index 9c975fd..993749e 100644
--- a/tb/bte_ref.sv
+++ b/tb/bte_ref.sv
@@ -177,6 +177,17 @@ package bte_ref_pkg;
       return entry[0];
     endfunction
 
+    // A put runs on from one 4 KB piece into the next without a cut when the
+    // piece's entry has bit 62 set, the next piece is in the same 2 MB page and
+    // its entry is valid. Each piece is still read through its own entry.
+    function logic piece_runs_on(logic [63:0] next_va);
+      logic [63:0] entry;
+      logic [63:0] next_entry;
+      entry = table_entry[next_va[20:12] - 9'd1];
+      next_entry = table_entry[next_va[20:12]];
+      return entry[62] && next_va[20:12] != 9'd0 && next_entry[0];
+    endfunction
+
     function logic line_poisoned(logic [63:0] va, int bytes);
       logic [63:0] pa;
       logic        ok;
@@ -204,6 +215,9 @@ package bte_ref_pkg;
       left = t.length;
       while (left > 0) begin
         segment = 4096 - int'(va[11:0]);
+        if (t.opcode == 2'd0 && translate(va, pa))
+          while (segment < left && piece_runs_on(va + 64'(segment)))
+            segment += 4096;
         if (segment > left)
           segment = left;
         if (!translate(va, pa)) begin
diff --git a/tb/bte_tb.sv b/tb/bte_tb.sv
index 6924dd6..750eda7 100644
--- a/tb/bte_tb.sv
+++ b/tb/bte_tb.sv
@@ -150,9 +150,11 @@ module bte_tb #(
   // bench state
   bte_ref       model;
   string        test_name;
+  string        then_name;
   int           seed;
   real          period_ns;
   int           cycle;
+  int           cycle_base;
   int           max_cycles;
   bit           failed;
   bit           armed;
@@ -365,8 +367,8 @@ module bte_tb #(
       ack_agent();
     end
 
-    if (cycle >= max_cycles)
-      fail($sformatf("watchdog after %0d cycles", cycle));
+    if (cycle - cycle_base >= max_cycles)
+      fail($sformatf("watchdog after %0d cycles", cycle - cycle_base));
   end
 
   // Outputs are judged low from the fourth edge of a reset, since the
@@ -908,10 +910,27 @@ module bte_tb #(
       frame = (40'(page) * 40'h9_E37B) ^ 40'h8_5A00_0000;
       entry = {random32(), random32()};
       entry[51:12] = frame;
+      entry[62] = 1'b0;
       entry[0] = valid;
       return entry;
     endfunction
 
+    // Entry i of a 2 MB page holds the frame of the page's 4 KB piece i, as the
+    // driver writes it, so the frames of one page are contiguous.
+    function logic [63:0] huge_entry(int page, int index, bit valid);
+      logic [63:0] entry;
+      entry = make_entry(index, valid);
+      entry[51:21] = (31'(page) * 31'h1_3579) ^ 31'h2A_0000;
+      entry[20:12] = 9'(index);
+      entry[62] = 1'b1;
+      return entry;
+    endfunction
+
+    task map_huge(int page, int first, int count);
+      for (int index = first; index < first + count; index++)
+        table_write(index, huge_entry(page, index, 1));
+    endtask
+
     task table_write(int index, logic [63:0] entry);
       reg_write(REG_TABLE + 16'(8 * index), entry[31:0]);
       reg_write(REG_TABLE + 16'(8 * index + 4), entry[63:32]);
@@ -1233,6 +1252,26 @@ module bte_tb #(
       message = probe.post(2, make_descriptor(2'd0, 300, LOCAL_BASE + 4096 * 3 + 'hF00, 16'd7, REMOTE_BASE + 5, 16'h0), 0, 0, t);
       if (!t.fault || t.expected_bytes != 256 || t.packets[t.packets.size() - 1].last_known)
         fail("model: fault at a page crossing");
+      // Across a 4 KB boundary a put is cut in two, unless the entry of the first
+      // piece has bit 62 set. Either way each piece is read through its own entry.
+      message = probe.post(2, make_descriptor(2'd0, 256, LOCAL_BASE + 'hF80, 16'd8, REMOTE_BASE + 8, 16'h0), 0, 0, t);
+      if (t.reads.size() != 4 || t.packets.size() != 6 || t.reads[2] != {12'h0, probe.table_entry[1][51:12], 12'h0})
+        fail("model: 256-byte put at local page offset 0xF80 and remote offset 8");
+      probe.table_entry[0][62] = 1;
+      message = probe.post(2, make_descriptor(2'd0, 256, LOCAL_BASE + 'hF80, 16'd9, REMOTE_BASE + 8, 16'h0), 0, 0, t);
+      if (t.reads.size() != 4 || t.packets.size() != 5 || t.reads[2] != {12'h0, probe.table_entry[1][51:12], 12'h0})
+        fail("model: the same put in a 2 MB page");
+      message = probe.post(2, make_descriptor(2'd1, 256, LOCAL_BASE + 'hF80, 16'd10, REMOTE_BASE + 8, 16'h0), 0, 0, t);
+      if (t.packets.size() != 6 || t.packets[3].local_pa != {12'h0, probe.table_entry[1][51:12], 12'h0})
+        fail("model: a get ignores bit 62");
+      probe.table_entry[3][62] = 1;
+      message = probe.post(2, make_descriptor(2'd0, 300, LOCAL_BASE + 4096 * 3 + 'hF00, 16'd11, REMOTE_BASE + 5, 16'h0), 0, 0, t);
+      if (!t.fault || t.expected_bytes != 256 || t.packets.size() != 5)
+        fail("model: an invalid entry after one with bit 62 set");
+      probe.table_entry[511] = probe.table_entry[3];
+      message = probe.post(2, make_descriptor(2'd0, 256, LOCAL_BASE + 4096 * 511 + 'hF80, 16'd12, REMOTE_BASE + 8, 16'h0), 0, 0, t);
+      if (t.fault || t.packets.size() != 6)
+        fail("model: a put across a 2 MB boundary");
       line = memory_line(64'h1234_5640);
       for (int b = 0; b < 64; b++)
         if (line[8 * b +: 8] != memory_byte(64'h1234_5640 + 64'(b)))
@@ -2638,6 +2677,131 @@ module bte_tb #(
       check_status(3'(2 * (length + 3)));
     endtask
 
+    // 2 MB pages. Page 1 is written at indices 40 to 47 with 4 KB pages at 48
+    // and 49 beside it, and page 2 at the last 12 indices.
+    task test_huge_pages();
+      logic [63:0] pa;
+      int          huge_page;
+      max_cycles = 160000;
+      latency_min = 10;
+      latency_max = 40;
+      bring_up(32);
+      map_huge(1, 40, 8);
+      table_write(48, make_entry(48, 1));
+      table_write(49, make_entry(49, 1));
+      map_huge(2, 500, 12);
+
+      // across 4 KB inside a 2 MB page, no cut
+      void'(post(0, 2'd0, 1000, page_addr(41, 'hE80), next_remote(1000, 17)));
+      void'(post(1, 2'd0, 12288, page_addr(40, 'h10), next_remote(12288, 0)));
+      void'(post(2, 2'd0, 300, page_addr(42, 'hFC8), next_remote(300, 3)));
+      void'(post(2, 2'd0, 200, page_addr(43, 'hFC0), next_remote(200, 40)));
+      void'(post(3, 2'd1, 5000, page_addr(41, 'hF10), next_remote(5000, 7)));
+
+      // A 4 KB entry cuts at its end. An entry with bit 62 set does not, even
+      // when the next one is a 4 KB entry.
+      void'(post(4, 2'd0, 600, page_addr(48, 'hF00), next_remote(600, 5)));
+      void'(post(4, 2'd0, 600, page_addr(47, 'hF00), next_remote(600, 5)));
+      wait_idle(8000, "4 KB crossings in a 2 MB page");
+
+      // across 2 MB, cut into the 4 KB page at index 0
+      void'(post(5, 2'd0, 1000, page_addr(511, 'hF00), next_remote(1000, 9)));
+      void'(post(5, 2'd0, 7 * 4096 + 300, page_addr(505, 'h40), next_remote(7 * 4096 + 300, 33)));
+      void'(post(6, 2'd0, 200, page_addr(511, 'hFC8), next_remote(200, 3)));
+      void'(post(6, 2'd0, 100, page_addr(511, 'hFC0), next_remote(100, 50)));
+      void'(post(7, 2'd1, 300, page_addr(511, 'hF00), next_remote(300, 0)));
+      wait_idle(8000, "2 MB crossings");
+
+      // every context, with page sizes mixed from one transfer to the next
+      for (int i = 0; i < 4; i++)
+        void'(post(12, 2'd0, 256, page_addr(44 + i, 'h100 + 64 * i), next_remote(256, 0)));
+      for (int i = 0; i < 4; i++)
+        void'(post(13, 2'd0, 300, page_addr(10 + 2 * i, 'hF40), next_remote(300, i)));
+      wait_idle(8000, "4 KB after 2 MB");
+      for (int i = 0; i < 4; i++)
+        void'(post(12, 2'd1, 64, page_addr(20 + i, 'h200), next_remote(64, 0)));
+      for (int i = 0; i < 4; i++)
+        void'(post(13, 2'd0, (6 - i) * 4096 + 200, page_addr(506 + i, 'h80), next_remote((6 - i) * 4096 + 200, 9)));
+      for (int i = 0; i < 4; i++)
+        void'(post(14, 2'd0, 130, page_addr(41 + i, 'hFC0 + 8 * i), next_remote(130, 2 * i)));
+      wait_idle(8000, "2 MB after gets");
+
+      // 2 MB, 4 KB, then 2 MB again
+      table_write(1, huge_entry(3, 1, 1));
+      table_write(2, huge_entry(3, 2, 1));
+      void'(post(8, 2'd0, 128 + 4096 + 8192, page_addr(511, 'hF80), next_remote(128 + 4096 + 8192, 21)));
+      wait_idle(8000, "2 MB after 4 KB");
+
+      // An R error reaches the packet that crosses into the next piece.
+      void'(model.translate(page_addr(44, 'hFC0), pa));
+      model.error_line[pa] = 1;
+      void'(post(4, 2'd0, 200, page_addr(44, 'hF90), next_remote(200, 5)));
+      void'(post(4, 2'd0, 200, page_addr(44, 'hFD0), next_remote(200, 60)));
+      wait_idle(3000, "read error before a 4 KB crossing");
+      check_counters();
+      model.error_line.delete();
+
+      // An invalid entry stops a transfer at the end of the piece before it, in
+      // a 2 MB page as in a 4 KB one.
+      table_write(0, make_entry(0, 0));
+      table_write(45, huge_entry(1, 45, 0));
+      void'(post(9, 2'd0, 700, page_addr(511, 'hE00), next_remote(700, 0)));
+      void'(post(9, 2'd0, 13000, page_addr(509, 'h80), next_remote(13000, 11)));
+      void'(post(10, 2'd0, 300, page_addr(45, 'h100), next_remote(300, 0)));
+      void'(post(10, 2'd0, 9000, page_addr(43, 'h200), next_remote(9000, 2)));
+      void'(post(11, 2'd0, 300, page_addr(44, 'hFC8), next_remote(300, 3)));
+      wait_idle(8000, "faults in 2 MB pages");
+      check_counters();
+
+      // Every context now holds the invalid entry 45 as its next one. A put that
+      // starts alone on the last line of a piece must wait for its own next
+      // entry before it reads that line, since the entry decides the flush.
+      for (int i = 0; i < 4; i++)
+        void'(post(10, 2'd0, 9000, page_addr(43, 'h40 * i), next_remote(9000, 2)));
+      wait_idle(8000, "faults on every context");
+      for (int i = 0; i < 4; i++) begin
+        void'(post(11, 2'd0, 300, page_addr(41, 'hFC8), next_remote(300, 3)));
+        wait_idle(3000, "put alone from the last line of a piece");
+      end
+      check_counters();
+
+      // A whole 2 MB page, entered at its last piece through the alias of
+      // index 511, and left again at index 0.
+      for (int index = 0; index < 512; index++)
+        table_write(index, huge_entry(4, index, 1));
+      void'(post(11, 2'd0, 64 + 2097152 + 320, page_addr(511, 'hFC0), next_remote(64 + 2097152 + 320, 5)));
+      wait_idle(80000, "two 2 MB crossings");
+      check_counters();
+
+      // mix over 2 MB and 4 KB entries under stalls
+      huge_page = 5;
+      for (int index = 0; index < 32; index++) begin
+        if (chance(30))
+          huge_page++;
+        if (chance(50))
+          table_write(index, huge_entry(huge_page, index, 1));
+        else
+          table_write(index, make_entry(index, 1));
+      end
+      local_cursor = 0;
+      stress_settings();
+      for (int i = 0; i < 150; i++)
+        post_random(32, 6000, 70);
+      wait_idle(30000, "mix of page sizes");
+      check_counters();
+    endtask
+
+    // A second test in the same run starts from a reset of both domains.
+    task restart();
+      wait_idle(20000, "end of the first test");
+      default_settings();
+      model.error_line.delete();
+      reset_pulse(1, 1, RESET_CYCLES);
+      cycles(8);
+      local_cursor = 0;
+      cycle_base = cycle;
+    endtask
+
     // counterexamples of the protocol models, at the ports
     task expect_id(int node, int id, string what);
       bte_transfer t;
@@ -3484,6 +3648,24 @@ module bte_tb #(
 
   bench_tests tests;
 
+  task automatic run_test();
+    case (test_name)
+      "workload":    tests.test_workload();
+      "misaligned":  tests.test_misaligned();
+      "random":      tests.test_random();
+      "queues":      tests.test_queues();
+      "registers":   tests.test_registers();
+      "errors":      tests.test_errors();
+      "resets":      tests.test_resets();
+      "handshake_reset": tests.test_handshake_reset();
+      "model_cases": tests.test_model_cases();
+      "counters":    tests.test_counters();
+      "page_mixes":  tests.test_page_mixes();
+      "huge_pages":  tests.test_huge_pages();
+      default:       fail($sformatf("unknown test %s", test_name));
+    endcase
+  endtask
+
   // top-level flow
   initial begin
     core_rst_n = 0;
@@ -3514,6 +3696,7 @@ module bte_tb #(
     s_axil_araddr = 0;
     s_axil_rready = 0;
     cycle = 0;
+    cycle_base = 0;
     failed = 0;
     armed = 0;
     running = 0;
@@ -3568,6 +3751,8 @@ module bte_tb #(
       period_ns = 0.941177;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    if (!$value$plusargs("then=%s", then_name))
+      then_name = "";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0DCD);
@@ -3595,20 +3780,12 @@ module bte_tb #(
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
+    run_test();
+    if (then_name != "" && !failed) begin
+      tests.restart();
+      test_name = then_name;
+      run_test();
+    end
 
     if (!failed) begin
       $display("bench: %0d descriptors, %0d put packets, %0d get requests, %0d reads, %0d acks, %0d completions, longest ack_ready low %0d",
