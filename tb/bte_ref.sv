// Reference model of the block transfer engine, for the top-level testbench
package bte_ref_pkg;

  typedef struct packed {
    logic        op;
    logic [6:0]  bytes;
    logic [63:0] remote_addr;
    logic [63:0] local_va;
    logic [63:0] local_pa;
    logic        last;
    logic        last_known;
    logic        poison;
  } packet_t;

  class bte_transfer;
    int          serial;
    int          queue;
    int          slot;
    logic [15:0] tag;
    logic [15:0] node;
    logic [1:0]  opcode;
    int          length;
    logic [63:0] local_addr;
    logic [63:0] remote_addr;
    logic        invalid;
    logic        fault;
    logic        read_error;
    logic [63:0] reads[$];
    packet_t     packets[$];
    int          reads_seen;
    int          packets_seen;
    int          expected_bytes;
    int          acked;
    logic        id_bound;
    logic [6:0]  id;
    logic [2:0]  generation;
    logic        retired;
    logic        overcount;
    logic        forbidden;
    logic        completed;
    logic        dropped;
    int          posted_cycle;
    int          first_packet_cycle;
    int          last_packet_cycle;

    function new();
      reads_seen = 0;
      packets_seen = 0;
      expected_bytes = 0;
      acked = 0;
      id_bound = 0;
      id = 0;
      generation = 0;
      retired = 0;
      overcount = 0;
      forbidden = 0;
      completed = 0;
      dropped = 0;
      invalid = 0;
      fault = 0;
      read_error = 0;
      first_packet_cycle = -1;
      last_packet_cycle = -1;
    endfunction
  endclass

  // Host memory contents are a hash of the physical address, so that any
  // misplaced byte, line or page shows.
  function automatic logic [31:0] line_hash(logic [63:0] pa);
    logic [31:0] x;
    x = pa[37:6] ^ {pa[51:38], 18'h0} ^ {18'h0, pa[63:52], 2'b0};
    x = x * 32'h9E3779B1;
    x = x ^ (x >> 15);
    x = x * 32'h85EBCA6B;
    x = x ^ (x >> 13);
    return x;
  endfunction

  function automatic logic [7:0] memory_byte(logic [63:0] pa);
    logic [31:0] x;
    logic [7:0]  offset;
    x = line_hash(pa);
    offset = {2'b00, pa[5:0]} * 8'd37;
    return x[8 * pa[1:0] +: 8] ^ offset;
  endfunction

  function automatic logic [511:0] memory_line(logic [63:0] pa);
    logic [511:0] line;
    logic [31:0]  x;
    logic [7:0]   offset;
    x = line_hash(pa);
    for (int b = 0; b < 64; b++) begin
      offset = b[7:0] * 8'd37;
      line[8 * b +: 8] = x[8 * (b % 4) +: 8] ^ offset;
    end
    return line;
  endfunction

  class bte_ref;
    logic [63:0]  table_entry[512];
    bit           error_line[logic [63:0]];
    logic [2:0]   generation;
    int           next_serial;
    bte_transfer  by_node[int];
    bte_transfer  history[int];
    bte_transfer  queue_list[16][$];
    int           posted_count[16];
    bte_transfer  id_owner[int];
    bte_transfer  ar_current;
    bte_transfer  ar_order[$];
    bte_transfer  put_current;
    bte_transfer  get_current;
    bte_transfer  live[$];

    // full-queue intake
    logic         blocked;
    int           blocked_queue;

    // expected counters since the last core reset
    int           stale_exact;
    int           stray_exact;
    int           stale_or_stray;
    int           overcounts;
    int           completions;
    int           xlate_faults;
    int           total_completions;

    function new();
      for (int i = 0; i < 512; i++)
        table_entry[i] = 64'h0;
      generation = 0;
      next_serial = 0;
      blocked = 0;
      blocked_queue = 0;
      clear_domain();
    endfunction

    function void clear_domain();
      foreach (by_node[k])
        by_node[k].dropped = 1;
      by_node.delete();
      for (int q = 0; q < 16; q++) begin
        queue_list[q].delete();
        posted_count[q] = 0;
      end
      id_owner.delete();
      ar_current = null;
      ar_order.delete();
      put_current = null;
      get_current = null;
      live.delete();
      blocked = 0;
      stale_exact = 0;
      stray_exact = 0;
      stale_or_stray = 0;
      overcounts = 0;
      completions = 0;
      xlate_faults = 0;
    endfunction

    // resets
    function void core_reset();
      generation = generation + 3'd1;
      clear_domain();
    endfunction

    function void full_reset();
      generation = 3'd0;
      clear_domain();
    endfunction

    // translation
    function logic translate(logic [63:0] va, output logic [63:0] pa);
      logic [63:0] entry;
      entry = table_entry[va[20:12]];
      pa = {12'h0, entry[51:12], va[11:0]};
      return entry[0];
    endfunction

    function logic line_poisoned(logic [63:0] va, int bytes);
      logic [63:0] pa;
      logic        ok;
      for (logic [63:0] line = va >> 6; line <= (va + bytes - 1) >> 6; line++) begin
        ok = translate(line << 6, pa);
        if (error_line.exists({pa[63:6], 6'h0}))
          return 1;
      end
      return 0;
    endfunction

    // prediction of reads and packets
    function void build(bte_transfer t);
      logic [63:0] va;
      logic [63:0] ra;
      logic [63:0] pa;
      int          left;
      int          segment;
      int          offset;
      int          bytes;
      packet_t     p;

      va = t.local_addr;
      ra = t.remote_addr;
      left = t.length;
      while (left > 0) begin
        segment = 4096 - int'(va[11:0]);
        if (segment > left)
          segment = left;
        if (!translate(va, pa)) begin
          t.fault = 1;
          break;
        end

        if (t.opcode == 2'd0) begin
          for (logic [63:0] line = va >> 6; line <= (va + segment - 1) >> 6; line++) begin
            void'(translate(line << 6, pa));
            t.reads.push_back({pa[63:6], 6'h0});
            if (error_line.exists({pa[63:6], 6'h0}))
              t.read_error = 1;
          end
        end

        offset = 0;
        while (offset < segment) begin
          bytes = 64 - int'(ra[5:0] + offset[5:0]) % 64;
          if (bytes > segment - offset)
            bytes = segment - offset;
          p.op = t.opcode[0];
          p.bytes = 7'(bytes);
          p.remote_addr = ra + offset;
          p.local_va = va + offset;
          void'(translate(va + offset, pa));
          p.local_pa = pa;
          p.last = 0;
          p.last_known = 1;
          p.poison = (t.opcode == 2'd0) ? line_poisoned(va + offset, bytes) : 1'b0;
          t.packets.push_back(p);
          t.expected_bytes += bytes;
          offset += bytes;
        end

        va += segment;
        ra += segment;
        left -= segment;
      end

      // A transfer stopped by a fault has no defined last packet.
      if (t.packets.size() > 0) begin
        if (t.fault)
          t.packets[t.packets.size() - 1].last_known = 0;
        else
          t.packets[t.packets.size() - 1].last = 1;
      end
    endfunction

    // descriptor accepted on the port
    function string post(int queue, logic [255:0] d, logic forbidden, int cycle, output bte_transfer t);
      string message;
      message = "";
      t = new();
      t.serial = next_serial;
      next_serial++;
      t.queue = queue;
      t.slot = posted_count[queue] % 16;
      posted_count[queue]++;
      t.opcode = d[1:0];
      t.tag = d[31:16];
      t.length = int'(d[55:32]);
      t.local_addr = d[127:64];
      t.node = d[143:128];
      t.remote_addr = {3'b000, d[252:192]};
      t.invalid = (t.opcode > 2'd1) || (t.length == 0);
      t.forbidden = forbidden;
      t.posted_cycle = cycle;
      t.generation = generation;
      if (!t.invalid)
        build(t);
      if (t.fault)
        xlate_faults++;
      if (t.invalid || t.expected_bytes == 0)
        t.retired = 1;

      if (blocked)
        message = $sformatf("descriptor for queue %0d accepted while queue %0d was full and its descriptor waited", queue, blocked_queue);
      if (queue_list[queue].size() >= 17)
        message = $sformatf("queue %0d accepted a descriptor with %0d outstanding", queue, queue_list[queue].size());
      else if (queue_list[queue].size() == 16) begin
        blocked = 1;
        blocked_queue = queue;
      end

      if (by_node.exists(int'(t.node)))
        message = $sformatf("bench error: node %0d reused while live", t.node);
      by_node[int'(t.node)] = t;
      history[int'(t.node)] = t;
      queue_list[queue].push_back(t);
      live.push_back(t);
      return message;
    endfunction

    // the software opened queues again
    function void open_queues(logic [15:0] open);
      foreach (live[i])
        if (open[live[i].queue])
          live[i].forbidden = 0;
    endfunction

    // AR channel
    function string check_ar(logic [63:0] addr, logic [7:0] len, logic [2:0] size, logic [1:0] burst,
                             logic [3:0] cache, logic [2:0] prot);
      bte_transfer candidate;
      if (len != 8'd0 || size != 3'd6 || burst != 2'd1 || cache != 4'b0011 || prot != 3'b000)
        return $sformatf("AR fields len %0d size %0d burst %0d cache %0h prot %0h", len, size, burst, cache, prot);
      if (addr[5:0] != 6'd0)
        return $sformatf("AR address %h not line aligned", addr);

      if (ar_current != null && ar_current.reads_seen < ar_current.reads.size()) begin
        if (addr != ar_current.reads[ar_current.reads_seen])
          return $sformatf("AR address %h, expected %h (read %0d of transfer %0d)", addr,
                           ar_current.reads[ar_current.reads_seen], ar_current.reads_seen, ar_current.serial);
        ar_current.reads_seen++;
        return "";
      end

      // A new transfer starts its reads: take the oldest posted put whose
      // first line matches.
      candidate = null;
      foreach (live[i]) begin
        if (candidate == null && !live[i].invalid && live[i].opcode == 2'd0 && live[i].reads.size() > 0 &&
            live[i].reads_seen == 0 && !live[i].forbidden && live[i].reads[0] == addr)
          candidate = live[i];
      end
      if (candidate == null)
        return $sformatf("AR address %h matches no pending transfer", addr);
      ar_current = candidate;
      ar_order.push_back(candidate);
      candidate.reads_seen = 1;
      return "";
    endfunction

    // transmit port
    function string check_tx(logic [95:0] header, logic [511:0] payload, int cycle, output bte_transfer t);
      packet_t     p;
      int          k;
      int          lane_start;
      logic [63:0] pa;
      logic [7:0]  expected;
      logic [6:0]  id;
      logic [2:0]  header_generation;

      id = header[6:0];
      header_generation = header[9:7];
      t = null;
      if (!by_node.exists(int'(header[34:19])))
        return $sformatf("packet for node %0d matches no live transfer (header %h)", header[34:19], header);
      t = by_node[int'(header[34:19])];
      if (t.forbidden)
        return $sformatf("transfer %0d of disabled queue %0d sent a packet", t.serial, t.queue);
      if (t.invalid)
        return $sformatf("invalid descriptor %0d sent a packet", t.serial);
      k = t.packets_seen;
      if (k >= t.packets.size())
        return $sformatf("transfer %0d sent packet %0d of %0d", t.serial, k + 1, t.packets.size());
      p = t.packets[k];

      if (header[10] != p.op)
        return $sformatf("transfer %0d packet %0d op %0d, expected %0d", t.serial, k, header[10], p.op);
      if (header[18:13] != 6'(p.bytes - 1))
        return $sformatf("transfer %0d packet %0d bytes_m1 %0d, expected %0d", t.serial, k, header[18:13], p.bytes - 1);
      if (header[95:35] != p.remote_addr[60:0])
        return $sformatf("transfer %0d packet %0d remote address %h, expected %h", t.serial, k, header[95:35], p.remote_addr[60:0]);
      if (p.last_known && header[12] != p.last)
        return $sformatf("transfer %0d packet %0d last %0d, expected %0d", t.serial, k, header[12], p.last);
      if (header[11] != p.poison)
        return $sformatf("transfer %0d packet %0d poison %0d, expected %0d", t.serial, k, header[11], p.poison);

      // transfer ID
      if (k == 0 && !t.id_bound) begin
        if (header_generation != generation)
          return $sformatf("transfer %0d generation %0d, expected %0d", t.serial, header_generation, generation);
        if (id_owner.exists(int'(id)) && !id_owner[int'(id)].retired && id_owner[int'(id)] != t)
          return $sformatf("transfer %0d took ID %0d still in flight for transfer %0d", t.serial, id, id_owner[int'(id)].serial);
        t.id_bound = 1;
        t.id = id;
        id_owner[int'(id)] = t;
      end
      else if (id != t.id || header_generation != t.generation)
        return $sformatf("transfer %0d packet %0d ID %0d.%0d, expected %0d.%0d", t.serial, k, id, header_generation, t.id, t.generation);

      // order between transfers
      if (p.op == 1'b0) begin
        if (put_current != null && put_current != t && put_current.packets_seen < put_current.packets.size() &&
            !put_current.dropped)
          return $sformatf("put packet of transfer %0d interleaved with transfer %0d", t.serial, put_current.serial);
        if (k == 0) begin
          if (ar_order.size() == 0 || ar_order[0] != t)
            return $sformatf("put transfer %0d sent before the transfers read ahead of it", t.serial);
          void'(ar_order.pop_front());
        end
        put_current = t;
      end
      else begin
        if (get_current != null && get_current != t && get_current.packets_seen < get_current.packets.size() &&
            !get_current.dropped)
          return $sformatf("get request of transfer %0d interleaved with transfer %0d", t.serial, get_current.serial);
        get_current = t;
      end

      // payload
      if (p.op == 1'b0) begin
        if (!p.poison) begin
          lane_start = int'(p.remote_addr[5:0]);
          for (int b = lane_start; b < lane_start + int'(p.bytes); b++) begin
            void'(translate(p.local_va + (b - lane_start), pa));
            expected = memory_byte(pa);
            if (payload[8 * b +: 8] != expected)
              return $sformatf("transfer %0d packet %0d lane %0d is %h, expected %h (physical %h)", t.serial, k, b,
                               payload[8 * b +: 8], expected, pa);
          end
        end
      end
      else begin
        if (payload[63:0] != p.local_pa)
          return $sformatf("get request %0d of transfer %0d local address %h, expected %h", k, t.serial, payload[63:0], p.local_pa);
        if (payload[511:64] != 448'h0)
          return $sformatf("get request %0d of transfer %0d payload above bit 63 not zero", k, t.serial);
      end

      if (k == 0)
        t.first_packet_cycle = cycle;
      t.last_packet_cycle = cycle;
      t.packets_seen++;
      return "";
    endfunction

    // local physical lines that a packet takes bytes from
    function void packet_lines(bte_transfer t, int k, ref logic [63:0] lines[$]);
      packet_t     p;
      logic [63:0] pa;
      lines.delete();
      p = t.packets[k];
      for (logic [63:0] line = p.local_va >> 6; line <= (p.local_va + p.bytes - 1) >> 6; line++) begin
        void'(translate(line << 6, pa));
        lines.push_back({pa[63:6], 6'h0});
      end
    endfunction

    // acknowledgment accepted by the engine
    function void ack(logic [63:0] d);
      bte_transfer t;
      int          id;
      id = int'(d[6:0]);
      if (d[9:7] != generation) begin
        if (id_owner.exists(id) && !id_owner[id].retired)
          stale_exact++;
        else
          stale_or_stray++;
        return;
      end
      if (!id_owner.exists(id) || id_owner[id].retired) begin
        stray_exact++;
        return;
      end
      t = id_owner[id];
      t.acked += int'(d[31:16]);
      if (t.acked > t.expected_bytes) begin
        t.overcount = 1;
        t.retired = 1;
        overcounts++;
      end
      else if (t.acked == t.expected_bytes)
        t.retired = 1;
    endfunction

    // completion port
    function string check_completion(logic [127:0] d, output bte_transfer t);
      int q;
      q = int'(d[3:0]);
      t = null;
      if (queue_list[q].size() == 0)
        return $sformatf("completion %h for queue %0d with nothing outstanding", d, q);
      t = queue_list[q][0];
      if (t.forbidden)
        return $sformatf("completion of transfer %0d of a disabled queue", t.serial);
      if (!t.retired)
        return $sformatf("completion of transfer %0d (queue %0d slot %0d) before its count reached zero (acked %0d of %0d)",
                         t.serial, q, t.slot, t.acked, t.expected_bytes);
      if (d[7:4] != 4'(t.slot))
        return $sformatf("completion of queue %0d slot %0d, expected slot %0d (transfer %0d)", q, d[7:4], t.slot, t.serial);
      if (d[31:16] != t.tag)
        return $sformatf("completion of transfer %0d tag %h, expected %h", t.serial, d[31:16], t.tag);
      if (d[8] != t.read_error || d[9] != t.fault || d[10] != t.overcount || d[11] != t.invalid)
        return $sformatf("completion of transfer %0d status read_error %0d xlate_fault %0d overcount %0d invalid %0d, expected %0d %0d %0d %0d",
                         t.serial, d[8], d[9], d[10], d[11], t.read_error, t.fault, t.overcount, t.invalid);
      if (d[127:42] != 86'h0)
        return $sformatf("completion of transfer %0d bits 127:42 not zero", t.serial);
      if (d[41:39] != generation)
        return $sformatf("completion of transfer %0d generation %0d, expected %0d", t.serial, d[41:39], generation);
      if (t.id_bound) begin
        if (d[38:32] != t.id)
          return $sformatf("completion of transfer %0d ID %0d, expected %0d", t.serial, d[38:32], t.id);
      end
      else begin
        // A transfer without packets shows its ID only here. The ID is free
        // once the record is in the ring, so a later transfer may hold it by
        // now, but not one that held it since before this one was posted.
        if (id_owner.exists(int'(d[38:32])) && !id_owner[int'(d[38:32])].retired &&
            id_owner[int'(d[38:32])].first_packet_cycle < t.posted_cycle)
          return $sformatf("completion of transfer %0d with ID %0d, in flight for transfer %0d since before it was posted",
                           t.serial, d[38:32], id_owner[int'(d[38:32])].serial);
        t.id_bound = 1;
        t.id = d[38:32];
        if (!id_owner.exists(int'(d[38:32])) || id_owner[int'(d[38:32])].retired)
          id_owner[int'(d[38:32])] = t;
      end
      if (t.packets_seen != t.packets.size() && !t.overcount)
        return $sformatf("completion of transfer %0d after %0d of %0d packets", t.serial, t.packets_seen, t.packets.size());

      void'(queue_list[q].pop_front());
      foreach (live[i])
        if (live[i] == t) begin
          live.delete(i);
          break;
        end
      by_node.delete(int'(t.node));
      t.completed = 1;
      completions++;
      total_completions++;
      if (blocked && blocked_queue == q)
        blocked = 0;
      return "";
    endfunction

    // state queries
    function int outstanding();
      return live.size();
    endfunction

    function int in_flight();
      int n;
      n = 0;
      foreach (id_owner[i])
        if (!id_owner[i].retired)
          n++;
      return n;
    endfunction

    function int started();
      int n;
      n = 0;
      foreach (live[i])
        if (live[i].id_bound && !live[i].retired)
          n++;
      return n;
    endfunction
  endclass

endpackage
