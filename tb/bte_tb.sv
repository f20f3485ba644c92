// Self-checking top-level testbench of the block transfer engine
module bte_tb #(
    parameter int SPLIT_CONTEXTS = 4
);
  import bte_ref_pkg::*;

  // register map
  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_CONTROL      = 16'h0004;
  localparam logic [15:0] REG_STATUS       = 16'h0008;
  localparam logic [15:0] REG_QUEUE_ENABLE = 16'h000C;
  localparam logic [15:0] REG_ACTIVITY     = 16'h0010;
  localparam logic [15:0] REG_STALE_ACKS   = 16'h0020;
  localparam logic [15:0] REG_STRAY_ACKS   = 16'h0024;
  localparam logic [15:0] REG_READ_ERRORS  = 16'h0028;
  localparam logic [15:0] REG_XLATE_FAULTS = 16'h002C;
  localparam logic [15:0] REG_OVERCOUNTS   = 16'h0030;
  localparam logic [15:0] REG_COMPLETIONS  = 16'h0034;
  localparam logic [15:0] REG_TABLE        = 16'h1000;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [63:0] LOCAL_BASE  = 64'h0000_3A00_0000_0000;
  localparam logic [63:0] REMOTE_BASE = 64'h0155_0000_0000_0000;
  localparam int          RESET_CYCLES = 32;

  // The contexts together start a transfer every 16 / SPLIT_CONTEXTS cycles,
  // so full rate needs transfers of at least that many lines. The bench never
  // overrides a parameter of the design, so a build at another setting must
  // change the default of bte to match (make bench-contexts does both).
  localparam int          FULL_RATE_BYTES = 64 * ((16 + SPLIT_CONTEXTS - 1) / SPLIT_CONTEXTS);

  // DUT ports
  // The resets start high and fall at time 0, so that the asynchronous clears
  // see an edge at power-up, as a four-state start from X would give them.
  logic         core_clk;
  logic         core_rst_n = 1'b1;
  logic         ctrl_rst_n = 1'b1;
  logic         ctrl_phase;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [63:0]  m_axi_araddr;
  logic [5:0]   m_axi_arid;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [511:0] m_axi_rdata;
  logic [5:0]   m_axi_rid;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         tx_valid;
  logic         tx_ready;
  logic [95:0]  tx_header;
  logic [511:0] tx_payload;
  logic         ack_valid;
  logic         ack_ready;
  logic [63:0]  ack_data;
  logic         desc_valid;
  logic         desc_ready;
  logic [3:0]   desc_queue;
  logic [255:0] desc_data;
  logic         cmpl_valid;
  logic         cmpl_ready;
  logic [127:0] cmpl_data;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [15:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [15:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  bte dut (.*);

  // Outputs are sampled at the falling edge, where they hold the value that
  // the next rising edge sees, so no result depends on event order.
  logic         seen_phase;
  logic         seen_arvalid;
  logic [63:0]  seen_araddr;
  logic [5:0]   seen_arid;
  logic [7:0]   seen_arlen;
  logic [2:0]   seen_arsize;
  logic [1:0]   seen_arburst;
  logic [3:0]   seen_arcache;
  logic [2:0]   seen_arprot;
  logic         seen_rready;
  logic         seen_tx_valid;
  logic [95:0]  seen_tx_header;
  logic [511:0] seen_tx_payload;
  logic         seen_ack_ready;
  logic         seen_desc_ready;
  logic         seen_cmpl_valid;
  logic [127:0] seen_cmpl_data;
  logic         seen_awready;
  logic         seen_wready;
  logic         seen_bvalid;
  logic [1:0]   seen_bresp;
  logic         seen_arready;
  logic         seen_rvalid;
  logic [31:0]  seen_rdata;
  logic [1:0]   seen_rresp;

  always @(negedge core_clk) begin
    seen_phase = ctrl_phase;
    seen_arvalid = m_axi_arvalid;
    seen_araddr = m_axi_araddr;
    seen_arid = m_axi_arid;
    seen_arlen = m_axi_arlen;
    seen_arsize = m_axi_arsize;
    seen_arburst = m_axi_arburst;
    seen_arcache = m_axi_arcache;
    seen_arprot = m_axi_arprot;
    seen_rready = m_axi_rready;
    seen_tx_valid = tx_valid;
    seen_tx_header = tx_header;
    seen_tx_payload = tx_payload;
    seen_ack_ready = ack_ready;
    seen_desc_ready = desc_ready;
    seen_cmpl_valid = cmpl_valid;
    seen_cmpl_data = cmpl_data;
    seen_awready = s_axil_awready;
    seen_wready = s_axil_wready;
    seen_bvalid = s_axil_bvalid;
    seen_bresp = s_axil_bresp;
    seen_arready = s_axil_arready;
    seen_rvalid = s_axil_rvalid;
    seen_rdata = s_axil_rdata;
    seen_rresp = s_axil_rresp;
  end

  // bench state
  bte_ref       model;
  string        test_name;
  int           seed;
  real          period_ns;
  int           cycle;
  int           max_cycles;
  bit           failed;
  bit           armed;
  bit           running;
  int           core_age;
  int           core_up;
  int           ctrl_age;
  int           ctrl_up;
  logic         last_phase;
  logic [31:0]  random_state;

  // agent settings
  int           tx_ready_pct;
  int           cmpl_ready_pct;
  int           arready_pct;
  int           bready_pct;
  int           latency_min;
  int           latency_max;
  int           ack_delay_min;
  int           ack_delay_max;
  int           ack_combine_pct;
  int           desc_gap_pct;
  bit           ack_in_order;
  bit           ack_hold;
  bit           released[int];
  bit           withheld[int];

  // descriptor driver
  typedef struct packed {
    logic [3:0]   queue;
    logic [255:0] data;
  } descriptor_t;
  descriptor_t  desc_fifo[$];
  int           desc_accepted;
  int           last_desc_cycle;
  bit           queue_open[16];
  bit           enable_open;
  int           next_node;
  logic [63:0]  local_cursor;
  logic [63:0]  remote_cursor;

  // host memory
  typedef struct packed {
    logic [63:0] addr;
    logic [5:0]  id;
    int          ready_cycle;
    int          deadline;
  } read_t;
  read_t        reads[$];
  bit           read_busy[64];
  bit           read_presented;
  read_t        read_current;
  int           error_beats;
  int           ar_count;
  int           r_cycle[logic [63:0]];

  // network
  typedef struct packed {
    logic [63:0] data;
    int          due;
    int          node;
  } ack_t;
  ack_t         ack_pending[$];
  logic [63:0]  ack_inject[$];
  int           acks_accepted;
  int           ack_accept_cycle;
  int           put_packets;
  int           get_packets;
  bit           window_active;
  int           window_packets;
  int           window_cycles;
  int           window_length;
  int           window_start_node;
  bit           window_gets;
  bit           order_check;
  int           put_order[$];
  int           get_order[$];
  bit           network_flush;
  int           axil_done_cycle;
  bit           probe_latency;
  int           probe_max;
  int           ack_ready_low;
  int           ack_ready_low_max;
  bit           stale_sending;

  // completions
  int           completions_seen;
  int           cmpl_queues[$];

  // register master
  bit           axil_write_active;
  bit           axil_read_active;
  int           core_reset_starts[$];
  int           core_reset_ends[$];
  realtime      core_assert_times[$];
  realtime      core_release_times[$];
  realtime      read_taken_time;
  realtime      ctrl_edge_times[$];
  int           table_accesses;
  bit           feeding;

  // protocol history
  bit           tx_waiting;
  logic [95:0]  tx_held_header;
  logic [511:0] tx_held_payload;
  bit           ar_waiting;
  logic [91:0]  ar_held;
  bit           cmpl_waiting;
  logic [127:0] cmpl_held;
  bit           b_waiting;
  logic [1:0]   b_held;
  bit           r_waiting;
  logic [33:0]  r_held;

  // random numbers
  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int pct);
    return int'(random32() % 100) < pct;
  endfunction

  // verdict
  function automatic void fail(string message);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL: %s (test %s, cycle %0d)", message, test_name, cycle);
      $finish;
    end
  endfunction

  // clock, first rising edge half a period after time 0
  initial begin
    core_clk = 0;
    wait (period_ns > 0.0);
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Core outputs change only at a rising edge. A second look a quarter period
  // after the falling edge catches a register clocked on the wrong edge, which
  // the falling-edge sample alone misses.
  always @(negedge core_clk) begin
    #(period_ns / 4.0);
    if (armed && !failed && core_rst_n && core_up > 2 &&
        (tx_valid != seen_tx_valid || tx_header != seen_tx_header || tx_payload != seen_tx_payload ||
         m_axi_arvalid != seen_arvalid || m_axi_araddr != seen_araddr || m_axi_arid != seen_arid ||
         cmpl_valid != seen_cmpl_valid || cmpl_data != seen_cmpl_data || desc_ready != seen_desc_ready ||
         ack_ready != seen_ack_ready || m_axi_rready != seen_rready))
      fail("core outputs changed between rising edges of core_clk");
  end

  // per-cycle agents
  always @(posedge core_clk) begin
    cycle = cycle + 1;

    if (!core_rst_n) begin
      core_age = core_age + 1;
      core_up = 0;
    end
    else begin
      core_up = core_up + 1;
      core_age = 0;
    end
    if (!ctrl_rst_n) begin
      ctrl_age = ctrl_age + 1;
      ctrl_up = 0;
    end
    else begin
      ctrl_up = ctrl_up + 1;
      ctrl_age = 0;
    end

    // ctrl_clk rises at this edge when ctrl_phase was high in the cycle before
    if (seen_phase === 1'b1) begin
      ctrl_edge_times.push_back($realtime);
      if (ctrl_edge_times.size() > 1024)
        void'(ctrl_edge_times.pop_front());
    end

    if (armed && !failed) begin
      check_resets();
      check_phase();
      check_streams();
    end
    last_phase = seen_phase;

    if (running && !failed) begin
      if (window_active) begin
        window_cycles = window_cycles + 1;
        if (window_cycles >= window_length)
          window_active = 0;
      end
      completion_agent();
      descriptor_agent();
      host_agent();
      transmit_agent();
      ack_agent();
    end

    if (cycle >= max_cycles)
      fail($sformatf("watchdog after %0d cycles", cycle));
  end

  // Outputs are judged low from the fourth edge of a reset, since the
  // reset is asserted asynchronously but acts on control flops at an edge.
  task automatic check_resets();
    if (core_age >= 4) begin
      if (seen_desc_ready || seen_ack_ready || seen_rready || seen_arvalid || seen_tx_valid || seen_cmpl_valid)
        fail($sformatf("core outputs in reset: desc_ready %0d ack_ready %0d rready %0d arvalid %0d tx_valid %0d cmpl_valid %0d",
                       seen_desc_ready, seen_ack_ready, seen_rready, seen_arvalid, seen_tx_valid, seen_cmpl_valid));
    end
    if (ctrl_age >= 5) begin
      if (seen_awready || seen_wready || seen_arready || seen_bvalid || seen_rvalid)
        fail($sformatf("AXI4-Lite outputs in control reset: awready %0d wready %0d arready %0d bvalid %0d rvalid %0d",
                       seen_awready, seen_wready, seen_arready, seen_bvalid, seen_rvalid));
    end
    if (core_up > 6 && !seen_rready)
      fail("m_axi_rready low out of reset");
    if (core_up > 6) begin
      if (!seen_ack_ready)
        ack_ready_low = ack_ready_low + 1;
      else
        ack_ready_low = 0;
      if (ack_ready_low > ack_ready_low_max)
        ack_ready_low_max = ack_ready_low;
      // bench limit on a run of withheld counts
      if (ack_ready_low > 15)
        fail("ack_ready low for more than 15 cycles in a row");
    end
    else
      ack_ready_low = 0;
  endtask

  // ctrl_phase toggles through a reset of one domain and stays low while
  // both are asserted
  task automatic check_phase();
    if (seen_phase && last_phase)
      fail("ctrl_phase high in two consecutive cycles");
    if (core_age >= 4 && ctrl_age >= 4 && seen_phase)
      fail("ctrl_phase high while both resets are asserted");
    if ((ctrl_up > 8 || (ctrl_age > 0 && core_up > 8)) && seen_phase == last_phase)
      fail("ctrl_phase does not alternate");
  endtask

  // valid held until ready, payload stable
  task automatic check_streams();
    if (!core_rst_n) begin
      tx_waiting = 0;
      ar_waiting = 0;
      cmpl_waiting = 0;
    end
    else if (core_up > 1) begin
      if (tx_waiting && (!seen_tx_valid || seen_tx_header != tx_held_header || seen_tx_payload != tx_held_payload))
        fail("tx packet changed or withdrawn before tx_ready");
      if (ar_waiting && (!seen_arvalid || ar_fields() != ar_held))
        fail("AR changed or withdrawn before arready");
      if (cmpl_waiting && (!seen_cmpl_valid || seen_cmpl_data != cmpl_held))
        fail("completion changed or withdrawn before cmpl_ready");
      tx_waiting = seen_tx_valid && !tx_ready;
      tx_held_header = seen_tx_header;
      tx_held_payload = seen_tx_payload;
      ar_waiting = seen_arvalid && !m_axi_arready;
      ar_held = ar_fields();
      cmpl_waiting = seen_cmpl_valid && !cmpl_ready;
      cmpl_held = seen_cmpl_data;
    end

    if (!ctrl_rst_n) begin
      b_waiting = 0;
      r_waiting = 0;
    end
    else if (seen_phase && ctrl_up > 2) begin
      if (b_waiting && (!seen_bvalid || seen_bresp != b_held))
        fail("AXI4-Lite B changed or withdrawn before bready");
      if (r_waiting && (!seen_rvalid || {seen_rresp, seen_rdata} != r_held))
        fail("AXI4-Lite R changed or withdrawn before rready");
      if (seen_bvalid && !axil_write_active && cycle != axil_done_cycle)
        fail("AXI4-Lite B response without a write");
      if (seen_rvalid && !axil_read_active && cycle != axil_done_cycle)
        fail("AXI4-Lite R response without a read");
      b_waiting = seen_bvalid && !s_axil_bready;
      b_held = seen_bresp;
      r_waiting = seen_rvalid && !s_axil_rready;
      r_held = {seen_rresp, seen_rdata};
    end
  endtask

  function automatic logic [91:0] ar_fields();
    return {seen_araddr, seen_arid, seen_arlen, seen_arsize, seen_arburst, seen_arcache, seen_arprot};
  endfunction

  // core readies and valids, read directly rather than at the falling edge
  function automatic logic [5:0] core_ports();
    return {desc_ready, ack_ready, m_axi_rready, m_axi_arvalid, tx_valid, cmpl_valid};
  endfunction

  function automatic string core_ports_text(logic [5:0] ports);
    return $sformatf("desc_ready %0d ack_ready %0d m_axi_rready %0d m_axi_arvalid %0d tx_valid %0d cmpl_valid %0d",
                     ports[5], ports[4], ports[3], ports[2], ports[1], ports[0]);
  endfunction

  // ctrl_clk edges after time first, up to and including time last
  function automatic int ctrl_edges_between(realtime first, realtime last);
    int count;
    count = 0;
    for (int i = ctrl_edge_times.size() - 1; i >= 0 && ctrl_edge_times[i] > first; i--)
      if (ctrl_edge_times[i] <= last)
        count = count + 1;
    return count;
  endfunction

  // STATUS as the ctrl_clk edge at time taken leaves it. Bit 0 falls at the
  // second edge after a core reset is asserted and rises at the fourth after
  // its release, and the generation advances at the third. The generation
  // is given as it stands once the last core reset has advanced it.
  function automatic void status_rule(realtime taken, logic [2:0] generation, output bit up,
                                      output logic [2:0] expected);
    int last;
    int since_assert;
    last = -1;
    foreach (core_assert_times[i])
      if (core_assert_times[i] < taken)
        last = i;
    up = 1;
    expected = generation;
    if (last < 0)
      return;
    since_assert = ctrl_edges_between(core_assert_times[last], taken);
    if (since_assert < 3)
      expected = generation - 3'd1;
    if (since_assert >= 2)
      up = last < core_release_times.size() && core_release_times[last] < taken &&
           ctrl_edges_between(core_release_times[last], taken) >= 4;
    else if (last > 0)
      up = ctrl_edges_between(core_release_times[last - 1], taken) >= 4;
  endfunction

  function automatic string status_edge_text(realtime taken);
    int last;
    last = core_assert_times.size() - 1;
    if (last < 0)
      return "a ctrl_clk edge before any core reset";
    if (last < core_release_times.size() && core_release_times[last] < taken)
      return $sformatf("ctrl_clk edge %0d after the core reset's release", ctrl_edges_between(core_release_times[last], taken));
    return $sformatf("ctrl_clk edge %0d after the core reset's assertion", ctrl_edges_between(core_assert_times[last], taken));
  endfunction

  // completion sink
  task automatic completion_agent();
    bte_transfer t;
    string       message;
    if (core_rst_n && seen_cmpl_valid && cmpl_ready) begin
      message = model.check_completion(seen_cmpl_data, t);
      if (message != "")
        fail(message);
      completions_seen = completions_seen + 1;
      cmpl_queues.push_back(int'(seen_cmpl_data[3:0]));
    end
    cmpl_ready <= core_rst_n && chance(cmpl_ready_pct);
  endtask

  // descriptor driver
  task automatic descriptor_agent();
    bte_transfer t;
    string       message;
    bit          present;
    present = desc_valid;
    if (core_rst_n && desc_valid && seen_desc_ready) begin
      message = model.post(int'(desc_queue), desc_data, !(enable_open && queue_open[desc_queue]), cycle, t);
      if (message != "")
        fail(message);
      void'(desc_fifo.pop_front());
      desc_accepted = desc_accepted + 1;
      last_desc_cycle = cycle;
      present = 0;
    end
    if (!present && desc_fifo.size() > 0 && !chance(desc_gap_pct)) begin
      desc_queue <= desc_fifo[0].queue;
      desc_data <= desc_fifo[0].data;
      present = 1;
    end
    desc_valid <= present;
  endtask

  // AXI4 read slave and host memory
  task automatic host_agent();
    read_t  entry;
    string  message;
    int     pick;
    bit     present;

    if (!core_rst_n) begin
      reads.delete();
      for (int i = 0; i < 64; i++)
        read_busy[i] = 0;
      m_axi_arready <= 0;
      m_axi_rvalid <= 0;
      read_presented = 0;
      return;
    end

    if (seen_arvalid && m_axi_arready) begin
      message = model.check_ar(seen_araddr, seen_arlen, seen_arsize, seen_arburst, seen_arcache, seen_arprot);
      if (message != "")
        fail(message);
      if (read_busy[seen_arid])
        fail($sformatf("ARID %0d reused while its read is outstanding", seen_arid));
      read_busy[seen_arid] = 1;
      entry.addr = seen_araddr;
      entry.id = seen_arid;
      entry.ready_cycle = cycle + random_range(latency_min, latency_max);
      entry.deadline = cycle + latency_max;
      reads.push_back(entry);
      ar_count = ar_count + 1;
    end
    m_axi_arready <= chance(arready_pct);

    present = read_presented;
    if (read_presented && seen_rready) begin
      read_busy[read_current.id] = 0;
      if (model.error_line.exists(read_current.addr))
        error_beats = error_beats + 1;
      r_cycle[read_current.addr] = cycle;
      present = 0;
    end

    // earliest deadline among the reads whose latency has passed
    if (!present) begin
      pick = -1;
      foreach (reads[i])
        if (reads[i].ready_cycle <= cycle + 1 && (pick < 0 || reads[i].deadline < reads[pick].deadline))
          pick = i;
      if (pick >= 0) begin
        read_current = reads[pick];
        reads.delete(pick);
        m_axi_rdata <= memory_line(read_current.addr);
        m_axi_rid <= read_current.id;
        m_axi_rresp <= model.error_line.exists(read_current.addr) ? SLVERR : OKAY;
        m_axi_rlast <= 1;
        present = 1;
      end
    end
    read_presented = present;
    m_axi_rvalid <= present;
  endtask

  // network: transmit side
  task automatic transmit_agent();
    bte_transfer t;
    string       message;
    logic [63:0] lines[$];
    int          latency;
    int          ready;
    ack_t        entry;

    if (core_rst_n && seen_tx_valid && tx_ready) begin
      message = model.check_tx(seen_tx_header, seen_tx_payload, cycle, t);
      if (message != "")
        fail(message);
      else begin
        if (order_check && t.packets_seen == 1)
          check_order(t);
        if (!seen_tx_header[10]) begin
          put_packets = put_packets + 1;
          if (window_active)
            window_packets = window_packets + 1;
          if (!window_active && window_start_node == int'(t.node) && t.packets_seen == 1) begin
            window_active = 1;
            window_cycles = 0;
            window_packets = 1;
            window_start_node = -1;
          end
          if (probe_latency) begin
            model.packet_lines(t, t.packets_seen - 1, lines);
            ready = 0;
            foreach (lines[i]) begin
              if (!r_cycle.exists(lines[i]))
                fail("packet sent before its read returned");
              else if (r_cycle[lines[i]] > ready)
                ready = r_cycle[lines[i]];
            end
            latency = cycle - ready;
            if (latency > probe_max)
              probe_max = latency;
          end
        end
        else begin
          get_packets = get_packets + 1;
          if (window_active && window_gets)
            window_packets = window_packets + 1;
        end

        entry.data = {32'h0, 16'(int'(seen_tx_header[18:13]) + 1), 6'h0, seen_tx_header[9:0]};
        entry.due = cycle + random_range(ack_delay_min, ack_delay_max);
        entry.node = int'(t.node);
        ack_pending.push_back(entry);
      end
    end
    tx_ready <= core_rst_n && chance(tx_ready_pct);
  endtask

  // A transfer's first packet or request, against the posting order of its
  // kind. This holds only for a stream posted round robin over all sixteen
  // queues, which the loader's round robin then takes in posting order.
  function automatic void check_order(bte_transfer t);
    int expected;
    expected = -1;
    if (t.opcode == 2'd0 && put_order.size() > 0)
      expected = put_order.pop_front();
    else if (t.opcode == 2'd1 && get_order.size() > 0)
      expected = get_order.pop_front();
    if (int'(t.node) != expected)
      fail($sformatf("%s transfer %0d of node %0d left out of transfer order, expected node %0d",
                     t.opcode == 2'd0 ? "put" : "get", t.serial, t.node, expected));
  endfunction

  // network: acknowledgments, out of order and sometimes combined, or
  // oldest first
  task automatic ack_agent();
    bit          present;
    int          pick;
    int          count;
    int          bytes;
    logic [63:0] data;

    present = ack_valid;
    if (network_flush) begin
      ack_pending.delete();
      ack_inject.delete();
      present = 0;
      network_flush = 0;
    end
    else if (core_rst_n && ack_valid && seen_ack_ready) begin
      model.ack(ack_data);
      acks_accepted = acks_accepted + 1;
      ack_accept_cycle = cycle;
      present = 0;
    end

    if (!present && ack_inject.size() > 0) begin
      ack_data <= ack_inject.pop_front();
      present = 1;
    end
    else if (!present) begin
      count = 0;
      pick = -1;
      foreach (ack_pending[i])
        if (ack_pending[i].due <= cycle && (!ack_hold || released.exists(ack_pending[i].node)) &&
            !withheld.exists(ack_pending[i].node)) begin
          count = count + 1;
          if (ack_in_order ? count == 1 : random_range(1, count) == 1)
            pick = i;
        end
      if (pick >= 0) begin
        data = ack_pending[pick].data;
        bytes = int'(data[31:16]);
        ack_pending.delete(pick);
        if (chance(ack_combine_pct)) begin
          for (int i = ack_pending.size() - 1; i >= 0; i--)
            if (ack_pending[i].data[9:0] == data[9:0] && ack_pending[i].due <= cycle &&
                (!ack_hold || released.exists(ack_pending[i].node)) && !withheld.exists(ack_pending[i].node) &&
                bytes + int'(ack_pending[i].data[31:16]) < 65536) begin
              bytes = bytes + int'(ack_pending[i].data[31:16]);
              ack_pending.delete(i);
            end
          data[31:16] = 16'(bytes);
        end
        ack_data <= data;
        present = 1;
      end
    end
    ack_valid <= present;
  endtask

  // The steps are class methods because Verilator inlines every task that a
  // timed process calls, which made the test sequence one C++ function that
  // took ten minutes to compile. Class methods stay separate functions.
  class bench_tests;
    int status_aim;

    // sequencing helpers
    task cycles(int n);
      repeat (n) @(posedge core_clk);
    endtask

    task ctrl_edge();
      do
        @(posedge core_clk);
      while (!seen_phase);
    endtask

    // One AXI4-Lite access, aligned to ctrl_phase. Signals change at the
    // falling edge after each ctrl_clk edge, because Verilator lets a timed
    // process's non-blocking writes reach the DUT in the edge that woke it.
    // A control reset abandons the access.
    task reg_access(input bit write, input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                    output logic [1:0] resp, output logic [31:0] rdata, output bit abandoned,
                    output int start_cycle, output int end_cycle);
      bit aw_pending;
      bit w_pending;
      bit ar_pending;
      bit done;

      abandoned = 0;
      resp = 2'bxx;
      rdata = 32'h0;
      while (!ctrl_rst_n || ctrl_up < 1)
        @(posedge core_clk);
      ctrl_edge();
      while (!ctrl_rst_n) begin
        @(posedge core_clk);
        ctrl_edge();
      end

      start_cycle = cycle;
      aw_pending = write;
      w_pending = write;
      ar_pending = !write;
      axil_write_active = write;
      axil_read_active = !write;
      @(negedge core_clk);
      s_axil_awvalid = write;
      s_axil_awaddr = addr;
      s_axil_wvalid = write;
      s_axil_wdata = data;
      s_axil_wstrb = strb;
      s_axil_arvalid = !write;
      s_axil_araddr = addr;
      s_axil_bready = chance(bready_pct);
      s_axil_rready = chance(bready_pct);

      done = 0;
      while (!done) begin
        ctrl_edge();
        if (!ctrl_rst_n) begin
          @(negedge core_clk);
          s_axil_awvalid = 0;
          s_axil_wvalid = 0;
          s_axil_arvalid = 0;
          axil_write_active = 0;
          axil_read_active = 0;
          abandoned = 1;
          end_cycle = cycle;
          return;
        end
        if (write) begin
          if (seen_bvalid && (aw_pending || w_pending))
            fail("AXI4-Lite B before the write's address and data were taken");
          if (!aw_pending && !w_pending && seen_bvalid && s_axil_bready) begin
            resp = seen_bresp;
            done = 1;
          end
          if (aw_pending && seen_awready)
            aw_pending = 0;
          if (w_pending && seen_wready)
            w_pending = 0;
        end
        else begin
          if (seen_rvalid && ar_pending)
            fail("AXI4-Lite R before the read's address was taken");
          if (!ar_pending && seen_rvalid && s_axil_rready) begin
            resp = seen_rresp;
            rdata = seen_rdata;
            done = 1;
          end
          if (ar_pending && seen_arready) begin
            ar_pending = 0;
            read_taken_time = $realtime;
          end
        end
        @(negedge core_clk);
        s_axil_awvalid = aw_pending;
        s_axil_wvalid = w_pending;
        s_axil_arvalid = ar_pending;
        s_axil_bready = chance(bready_pct);
        s_axil_rready = chance(bready_pct);
        if (cycle - start_cycle > 4000)
          fail($sformatf("AXI4-Lite access to %h never completed", addr));
      end
      end_cycle = cycle;
      axil_done_cycle = cycle;
      if (resp == OKAY && addr[15:12] == 4'h1 && (!write || addr[2]))
        table_accesses = table_accesses + 1;
      axil_write_active = 0;
      axil_read_active = 0;
    endtask

    task reg_write(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] expected = OKAY,
                   input logic [3:0] strb = 4'hF);
      logic [1:0]  resp;
      logic [31:0] rdata;
      bit          abandoned;
      int          start_cycle;
      int          end_cycle;
      reg_access(1, addr, data, strb, resp, rdata, abandoned, start_cycle, end_cycle);
      if (abandoned)
        fail($sformatf("write of %h abandoned", addr));
      if (resp != expected)
        fail($sformatf("write of %h to %h answered %0d, expected %0d", data, addr, resp, expected));
    endtask

    task reg_read(input logic [15:0] addr, output logic [31:0] rdata, output logic [1:0] resp);
      bit abandoned;
      int start_cycle;
      int end_cycle;
      reg_access(0, addr, 32'h0, 4'hF, resp, rdata, abandoned, start_cycle, end_cycle);
      if (abandoned)
        fail($sformatf("read of %h abandoned", addr));
    endtask

    task reg_check(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFF_FFFF,
                   input logic [1:0] expected_resp = OKAY);
      logic [31:0] rdata;
      logic [1:0]  resp;
      reg_read(addr, rdata, resp);
      if (resp != expected_resp)
        fail($sformatf("read of %h answered %0d, expected %0d", addr, resp, expected_resp));
      else if (resp == OKAY && (rdata & mask) != (expected & mask))
        fail($sformatf("read of %h gave %h, expected %h under mask %h", addr, rdata, expected, mask));
    endtask

    // A core-domain access right after a core reset may still see the reset
    // through the synchronizer, so it is retried while it gives SLVERR.
    task reg_read_core(input logic [15:0] addr, output logic [31:0] rdata);
      logic [1:0] resp;
      for (int attempt = 0; attempt < 4; attempt++) begin
        reg_read(addr, rdata, resp);
        if (resp == OKAY)
          return;
        if (resp != SLVERR || core_up > 40)
          fail($sformatf("read of %h answered %0d out of core reset", addr, resp));
      end
      fail($sformatf("read of %h kept answering SLVERR after the core reset", addr));
    endtask

    // translation table
    function logic [63:0] make_entry(int page, bit valid);
      logic [63:0] entry;
      logic [39:0] frame;
      frame = (40'(page) * 40'h9_E37B) ^ 40'h8_5A00_0000;
      entry = {random32(), random32()};
      entry[51:12] = frame;
      entry[0] = valid;
      return entry;
    endfunction

    task table_write(int index, logic [63:0] entry);
      reg_write(REG_TABLE + 16'(8 * index), entry[31:0]);
      reg_write(REG_TABLE + 16'(8 * index + 4), entry[63:32]);
      model.table_entry[index] = entry;
    endtask

    task table_check(int index);
      reg_check(REG_TABLE + 16'(8 * index), model.table_entry[index][31:0]);
      reg_check(REG_TABLE + 16'(8 * index + 4), model.table_entry[index][63:32]);
    endtask

    task load_table(int first, int count);
      for (int page = first; page < first + count; page++)
        table_write(page, make_entry(page, 1));
    endtask

    // queue control as software sees it
    task set_enable(bit enable);
      if (enable) begin
        enable_open = 1;
        model.open_queues(queues_mask());
        reg_write(REG_CONTROL, 32'h1);
      end
      else begin
        reg_write(REG_CONTROL, 32'h0);
        enable_open = 0;
      end
    endtask

    function logic [15:0] queues_mask();
      logic [15:0] mask;
      for (int q = 0; q < 16; q++)
        mask[q] = enable_open && queue_open[q];
      return mask;
    endfunction

    task set_queues(logic [15:0] mask);
      for (int q = 0; q < 16; q++)
        if (mask[q])
          queue_open[q] = 1;
      model.open_queues(queues_mask());
      reg_write(REG_QUEUE_ENABLE, {16'h0, mask});
      for (int q = 0; q < 16; q++)
        queue_open[q] = mask[q];
    endtask

    // descriptors
    function logic [255:0] make_descriptor(logic [1:0] opcode, int length, logic [63:0] local_addr,
                                           logic [15:0] node, logic [63:0] remote_addr, logic [15:0] tag);
      logic [255:0] d;
      d = {random32(), random32(), random32(), random32(), random32(), random32(), random32(), random32()};
      d[1:0] = opcode;
      d[31:16] = tag;
      d[55:32] = 24'(length);
      d[127:64] = local_addr;
      d[143:128] = node;
      d[255:192] = {3'b000, remote_addr[60:0]};
      return d;
    endfunction

    function int post(int queue, logic [1:0] opcode, int length, logic [63:0] local_addr, logic [63:0] remote_addr);
      descriptor_t entry;
      int          node;
      node = next_node;
      entry.queue = 4'(queue);
      entry.data = make_descriptor(opcode, length, local_addr, 16'(node), remote_addr, 16'(random32()));
      next_node = next_node % 65535 + 1;
      desc_fifo.push_back(entry);
      return node;
    endfunction

    // Local addresses come from a cursor over the mapped pages, so that no
    // two transfers in flight start on one line.
    function logic [63:0] next_local(int length, int offset, int pages);
      logic [63:0] va;
      if (local_cursor + length + offset + 64 > 64'(pages) * 4096)
        local_cursor = 0;
      va = LOCAL_BASE + local_cursor + offset;
      local_cursor = (local_cursor + length + offset + 64) & ~64'h3F;
      return va;
    endfunction

    function logic [63:0] next_remote(int length, int offset);
      logic [63:0] ra;
      ra = REMOTE_BASE + remote_cursor + offset;
      remote_cursor = (remote_cursor + length + offset + 64) & ~64'h3F;
      return ra;
    endfunction

    function logic [63:0] page_addr(int page, int offset);
      return LOCAL_BASE + 64'(page) * 4096 + 64'(offset);
    endfunction

    // waits
    function bit quiet();
      return desc_fifo.size() == 0 && !desc_valid && model.outstanding() == 0 && ack_pending.size() == 0 &&
             ack_inject.size() == 0 && !ack_valid && reads.size() == 0 && !read_presented;
    endfunction

    function void show_live();
      foreach (model.live[i])
        if (i < 8)
          $display("bench: waiting transfer %0d queue %0d slot %0d op %0d length %0d local %h remote %h reads %0d/%0d packets %0d/%0d acked %0d/%0d%s%s",
                   model.live[i].serial, model.live[i].queue, model.live[i].slot, model.live[i].opcode, model.live[i].length,
                   model.live[i].local_addr, model.live[i].remote_addr, model.live[i].reads_seen, model.live[i].reads.size(),
                   model.live[i].packets_seen, model.live[i].packets.size(), model.live[i].acked, model.live[i].expected_bytes,
                   model.live[i].retired ? " retired" : "", model.live[i].forbidden ? " held" : "");
    endfunction

    task wait_idle(int timeout, string what);
      int start;
      start = cycle;
      while (!quiet()) begin
        @(posedge core_clk);
        if (cycle - start > timeout)
          show_live();
        if (cycle - start > timeout)
          fail($sformatf("%s: still busy after %0d cycles (%0d descriptors waiting, %0d transfers outstanding, %0d acks pending, %0d reads)",
                         what, timeout, desc_fifo.size(), model.outstanding(), ack_pending.size(), reads.size()));
      end
      cycles(4);
    endtask

    task wait_posted(int timeout);
      int start;
      start = cycle;
      while (desc_fifo.size() > 0 || desc_valid) begin
        @(posedge core_clk);
        if (cycle - start > timeout)
          fail("descriptors not taken");
      end
    endtask

    // counters and activity at rest
    task check_counters();
      logic [31:0] stale;
      logic [31:0] stray;
      logic [31:0] value;
      reg_read_core(REG_ACTIVITY, value);
      if (value[7:0] != 8'd0 || !value[16])
        fail($sformatf("ACTIVITY %h at rest", value));
      reg_read_core(REG_STALE_ACKS, stale);
      reg_read_core(REG_STRAY_ACKS, stray);
      if (int'(stale) < model.stale_exact || int'(stray) < model.stray_exact ||
          int'(stale + stray) != model.stale_exact + model.stray_exact + model.stale_or_stray)
        fail($sformatf("STALE_ACKS %0d STRAY_ACKS %0d, expected %0d and %0d plus %0d of either", stale, stray,
                       model.stale_exact, model.stray_exact, model.stale_or_stray));
      reg_read_core(REG_READ_ERRORS, value);
      if (int'(value) != error_beats)
        fail($sformatf("READ_ERRORS %0d, expected %0d", value, error_beats));
      reg_read_core(REG_XLATE_FAULTS, value);
      if (int'(value) != model.xlate_faults)
        fail($sformatf("XLATE_FAULTS %0d, expected %0d", value, model.xlate_faults));
      reg_read_core(REG_OVERCOUNTS, value);
      if (int'(value) != model.overcounts)
        fail($sformatf("OVERCOUNTS %0d, expected %0d", value, model.overcounts));
      reg_read_core(REG_COMPLETIONS, value);
      if (int'(value) != model.completions)
        fail($sformatf("COMPLETIONS %0d, expected %0d", value, model.completions));
    endtask

    // One STATUS read, checked at the ctrl_clk edge of its AR handshake. The
    // slave reads a local register in the cycle after that edge, so the read
    // shows the register as the edge left it.
    task read_status(logic [2:0] generation, output bit up);
      logic [31:0] value;
      logic [1:0]  resp;
      logic [2:0]  expected;
      reg_read(REG_STATUS, value, resp);
      status_rule(read_taken_time, generation, up, expected);
      if (resp != OKAY || value[0] != up || value[3:1] != expected)
        fail($sformatf("STATUS %h answered %0d at %s, expected bit 0 %0d and generation %0d", value, resp,
                       status_edge_text(read_taken_time), up, expected));
    endtask

    // Waits at a falling edge until a read started there is taken at the
    // given ctrl_clk edge after time first, two edges on.
    task aim_read(realtime first, int edge_number);
      @(negedge core_clk);
      while (ctrl_edges_between(first, $realtime) < edge_number - 2)
        @(negedge core_clk);
    endtask

    // STATUS until the core is up. Right after a release the first read is
    // aimed at the third or the fourth edge, in turn, so that the reads see
    // both sides of the rise.
    task check_status(logic [2:0] generation);
      realtime released;
      bit      up;
      int      reads;
      if (core_release_times.size() > 0) begin
        released = core_release_times[$];
        status_aim = 1 - status_aim;
        if (ctrl_edges_between(released, $realtime) < 2)
          aim_read(released, 3 + status_aim);
      end
      reads = 0;
      do begin
        read_status(generation, up);
        reads = reads + 1;
        if (!up && reads >= 4)
          fail("STATUS bit 0 still low after four reads");
      end while (!up);
    endtask

    task check_in_flight(int expected, string what);
      logic [31:0] value;
      reg_read_core(REG_ACTIVITY, value);
      if (int'(value[7:0]) != expected)
        fail($sformatf("%s: ACTIVITY shows %0d transfers in flight, expected %0d", what, value[7:0], expected));
    endtask

    // resets, asserted and released between edges
    task reset_pulse(bit core, bit ctrl, int length);
      @(negedge core_clk);
      if (core)
        core_rst_n = 0;
      if (ctrl)
        ctrl_rst_n = 0;
      if (core) begin
        core_reset_starts.push_back(cycle + 1);
        core_assert_times.push_back($realtime);
        if (ctrl) begin
          model.full_reset();
          network_flush = 1;
        end
        else
          model.core_reset();
        error_beats = 0;
        tx_waiting = 0;
        ar_waiting = 0;
        cmpl_waiting = 0;
      end
      table_accesses = 0;
      if (ctrl) begin
        enable_open = 0;
        for (int q = 0; q < 16; q++)
          queue_open[q] = 0;
      end
      repeat (length) @(negedge core_clk);
      if (core) begin
        core_rst_n = 1;
        core_reset_ends.push_back(cycle + 1);
        core_release_times.push_back($realtime);
      end
      if (ctrl)
        ctrl_rst_n = 1;
    endtask

    // settings
    task default_settings();
      tx_ready_pct = 100;
      cmpl_ready_pct = 100;
      arready_pct = 100;
      bready_pct = 100;
      latency_min = 41;
      latency_max = 48;
      ack_delay_min = 4;
      ack_delay_max = 40;
      ack_combine_pct = 25;
      desc_gap_pct = 0;
      ack_in_order = 0;
      ack_hold = 0;
      released.delete();
      withheld.delete();
    endtask

    task stress_settings();
      tx_ready_pct = 70;
      cmpl_ready_pct = 60;
      arready_pct = 80;
      bready_pct = 70;
      latency_min = 1;
      latency_max = 48;
      ack_delay_min = 0;
      ack_delay_max = 120;
      ack_combine_pct = 30;
      desc_gap_pct = 20;
    endtask

    task bring_up(int pages);
      load_table(0, pages);
      set_queues(16'hFFFF);
      set_enable(1);
    endtask

    // reference model self-test, from the worked examples
    task self_test();
      bte_ref      probe;
      bte_transfer t;
      string       message;
      logic [63:0] lines[$];
      logic [511:0] line;
      probe = new();
      for (int page = 0; page < 4; page++) begin
        probe.table_entry[page] = 64'h0;
        probe.table_entry[page][51:12] = 40'h123 + 40'(page * 7);
        probe.table_entry[page][0] = 1;
      end
      message = probe.post(0, make_descriptor(2'd0, 256, LOCAL_BASE + 8, 16'd1, REMOTE_BASE, 16'h0), 0, 0, t);
      if (t.reads.size() != 5 || t.packets.size() != 4)
        fail($sformatf("model: 256 bytes at local 8 remote 0 gives %0d reads and %0d packets", t.reads.size(), t.packets.size()));
      message = probe.post(0, make_descriptor(2'd0, 256, LOCAL_BASE, 16'd2, REMOTE_BASE + 40, 16'h0), 0, 0, t);
      if (t.reads.size() != 4 || t.packets.size() != 5)
        fail($sformatf("model: 256 bytes at local 0 remote 40 gives %0d reads and %0d packets", t.reads.size(), t.packets.size()));
      message = probe.post(0, make_descriptor(2'd0, 64, LOCAL_BASE, 16'd3, REMOTE_BASE + 40, 16'h0), 0, 0, t);
      if (t.reads.size() != 1 || t.packets.size() != 2 || t.packets[0].bytes != 24 || t.packets[1].bytes != 40)
        fail("model: 64 bytes at local 0 remote 40");
      message = probe.post(1, make_descriptor(2'd1, 64, LOCAL_BASE + 'hFE0, 16'd4, REMOTE_BASE, 16'h0), 0, 0, t);
      if (t.reads.size() != 0 || t.packets.size() != 2 || t.packets[0].bytes != 32 || t.packets[1].bytes != 32 ||
          t.packets[1].local_pa != {12'h0, probe.table_entry[1][51:12], 12'h0})
        fail("model: 64-byte get at local page offset 0xFE0");
      message = probe.post(1, make_descriptor(2'd2, 64, LOCAL_BASE, 16'd5, REMOTE_BASE, 16'h0), 0, 0, t);
      if (!t.invalid || !t.retired)
        fail("model: invalid opcode");
      message = probe.post(1, make_descriptor(2'd0, 0, LOCAL_BASE, 16'd6, REMOTE_BASE, 16'h0), 0, 0, t);
      if (!t.invalid)
        fail("model: zero length");
      message = probe.post(2, make_descriptor(2'd0, 300, LOCAL_BASE + 4096 * 3 + 'hF00, 16'd7, REMOTE_BASE + 5, 16'h0), 0, 0, t);
      if (!t.fault || t.expected_bytes != 256 || t.packets[t.packets.size() - 1].last_known)
        fail("model: fault at a page crossing");
      line = memory_line(64'h1234_5640);
      for (int b = 0; b < 64; b++)
        if (line[8 * b +: 8] != memory_byte(64'h1234_5640 + 64'(b)))
          fail("model: memory line and byte disagree");

      // ack accounting
      probe.ack({32'h0, 16'd64, 6'h0, 3'd5, 7'd9});
      if (probe.stale_or_stray != 1)
        fail("model: old generation");
      probe.ack({32'h0, 16'd64, 6'h0, 3'd0, 7'd9});
      if (probe.stray_exact != 1)
        fail("model: stray");
    endtask

    // transfer lookup by node
    function bte_transfer transfer_of(int node);
      if (model.history.exists(node))
        return model.history[node];
      return null;
    endfunction

    function bit all_sent();
      foreach (model.live[i])
        if (!model.live[i].forbidden && model.live[i].packets_seen < model.live[i].packets.size())
          return 0;
      return desc_fifo.size() == 0 && !desc_valid;
    endfunction

    task wait_sent(int timeout, string what);
      int start;
      start = cycle;
      while (!all_sent()) begin
        @(posedge core_clk);
        if (cycle - start > timeout)
          fail($sformatf("%s: packets not sent after %0d cycles", what, timeout));
      end
    endtask

    // every transfer but the withheld ones has its count at zero
    task wait_retired(int timeout, string what);
      int start;
      bit busy;
      start = cycle;
      do begin
        @(posedge core_clk);
        busy = desc_fifo.size() > 0 || desc_valid;
        foreach (model.live[i])
          if (!model.live[i].retired && !withheld.exists(int'(model.live[i].node)))
            busy = 1;
        if (cycle - start > timeout)
          fail($sformatf("%s: transfers not acknowledged after %0d cycles", what, timeout));
      end while (busy);
      cycles(20);
    endtask

    function void drop_acks(int node);
      for (int i = ack_pending.size() - 1; i >= 0; i--)
        if (ack_pending[i].node == node)
          ack_pending.delete(i);
    endfunction

    function logic [63:0] ack_word(bte_transfer t, int bytes, logic [2:0] generation);
      return {32'h0, 16'(bytes), 6'h0, generation, t.id};
    endfunction

    // random transfer, with the cursor kept clear of transfers in flight
    task post_random(int pages, int max_length, int put_pct);
      int          length;
      int          local_offset;
      int          remote_offset;
      int          size_class;
      logic [1:0]  opcode;
      size_class = random_range(0, 9);
      if (size_class < 4)
        length = random_range(1, 64);
      else if (size_class < 8)
        length = random_range(65, 512);
      else
        length = random_range(513, max_length);
      local_offset = random_range(0, 63);
      if (chance(15))
        local_offset = random_range(0, 4095);
      remote_offset = random_range(0, 63);
      opcode = chance(put_pct) ? 2'd0 : 2'd1;
      if (local_cursor + length + local_offset + 64 > 64'(pages) * 4096) begin
        wait_idle(20000, "cursor wrap");
        local_cursor = 0;
      end
      void'(post(random_range(0, 15), opcode, length, next_local(length, local_offset, pages), next_remote(length, remote_offset)));
    endtask

    // lone put, checked against the 8-cycle bound from R to tx
    task lone_put(int length, int local_offset, int remote_offset, output int latency);
      probe_latency = 1;
      probe_max = 0;
      void'(post(0, 2'd0, length, next_local(length, local_offset, 32), next_remote(length, remote_offset)));
      wait_idle(3000, "lone put");
      probe_latency = 0;
      latency = probe_max;
      if (latency > 8)
        fail($sformatf("lone put of %0d bytes at local %0d remote %0d left %0d cycles after its R beat", length,
                       local_offset, remote_offset, latency));
    endtask

    // Descriptors go round robin over the queues but one, and the number
    // outstanding is capped, so that neither a full queue nor the 128 IDs
    // throttle the stream.
    task feeder(int length, int skip_queue);
      int queue;
      queue = 0;
      while (feeding) begin
        if (desc_fifo.size() < 4 && model.outstanding() + desc_fifo.size() < 100) begin
          if (queue == skip_queue)
            queue = (queue + 1) % 16;
          void'(post(queue, 2'd0, length, next_local(length, 0, 64), next_remote(length, 0)));
          queue = (queue + 1) % 16;
        end
        @(posedge core_clk);
      end
    endtask

    // Transfers of one length at offset 0, round robin from queue 0 and at
    // most one every spacing cycles, with at most limit outstanding. Each is
    // a get with probability gets_in_sixteen / 16, and otherwise a put. The
    // stream ends after a whole round, so that every queue has taken as many.
    // A put or get page offset of 0 or more places each transfer of that kind
    // at the offset on the next of 60 pages instead. A run length above 0
    // replaces the draws with alternating runs of that many puts and gets.
    task stream(int length, int spacing, int limit, int gets_in_sixteen = 0, int put_page_offset = -1,
                int get_page_offset = -1, int run_length = 0);
      int          queue;
      int          last;
      int          node;
      int          posted;
      int          page;
      int          page_offset;
      logic [1:0]  opcode;
      logic [63:0] local_addr;
      queue = 0;
      page = 0;
      posted = 0;
      last = cycle - spacing;
      while (feeding || queue != 0) begin
        if (desc_fifo.size() < 4 && model.outstanding() + desc_fifo.size() < limit && cycle - last >= spacing) begin
          opcode = 2'd0;
          if (run_length > 0)
            opcode = (posted / run_length) % 2 == 1 ? 2'd1 : 2'd0;
          else if (gets_in_sixteen > 0 && random32() % 16 < 32'(gets_in_sixteen))
            opcode = 2'd1;
          page_offset = opcode == 2'd0 ? put_page_offset : get_page_offset;
          if (page_offset >= 0) begin
            local_addr = page_addr(page, page_offset);
            page = (page + 1) % 60;
          end
          else
            local_addr = next_local(length, 0, 64);
          node = post(queue, opcode, length, local_addr, next_remote(length, 0));
          if (order_check && opcode == 2'd0)
            put_order.push_back(node);
          else if (order_check)
            get_order.push_back(node);
          queue = (queue + 1) % 16;
          posted++;
          last = cycle;
        end
        @(posedge core_clk);
      end
    endtask

    // put packets over a window that opens after a warm-up
    task count_window(int warmup, int length, output real rate);
      cycles(warmup);
      window_length = length;
      window_packets = 0;
      window_cycles = 0;
      window_active = 1;
      while (window_active)
        @(posedge core_clk);
      rate = 100.0 * real'(window_packets) / real'(length);
    endtask

    // One mix of full-rate gets and puts, with put packets and get requests
    // counted together and each kind checked in transfer order
    task measure_mixed(int gets_in_sixteen, output real rate, input int put_page_offset = -1,
                       input int get_page_offset = -1, input int run_length = 0);
      int    requests;
      string mix;
      requests = get_packets;
      mix = "";
      if (put_page_offset >= 0 || get_page_offset >= 0)
        mix = $sformatf(", puts at local page offset 0x%0h and gets at 0x%0h", put_page_offset, get_page_offset);
      if (run_length > 0)
        mix = {mix, $sformatf(", in runs of %0d of each kind", run_length)};

      // A lone transfer on queue 15 leaves the loader's round robin at queue
      // 0, where the stream starts, so that loads follow the posting order.
      local_cursor = 0;
      void'(post(15, 2'd0, 64, next_local(64, 0, 64), next_remote(64, 0)));
      wait_idle(1000, "mixed stream alignment");

      window_gets = 1;
      order_check = 1;
      feeding = 1;
      fork
        stream(FULL_RATE_BYTES, 1, 1000, gets_in_sixteen, put_page_offset, get_page_offset, run_length);
      join_none
      count_window(800, 4000, rate);
      $display("bench: line rate %0.2f with gets at %0d in sixteen transfers%s", rate, gets_in_sixteen, mix);
      feeding = 0;
      wait_idle(5000, "mixed drain");
      if (put_order.size() > 0 || get_order.size() > 0)
        fail($sformatf("%0d puts and %0d gets of the mixed stream never sent", put_order.size(), get_order.size()));
      if (get_packets == requests)
        fail("mixed stream sent no get request");
      window_gets = 0;
      order_check = 0;
      check_counters();
    endtask

    task measure_window(int length, output real rate);
      int start;
      start = cycle;
      while (!window_active) begin
        @(posedge core_clk);
        if (cycle - start > 20000)
          fail("rate window never started");
      end
      while (window_active)
        @(posedge core_clk);
      rate = 100.0 * real'(window_packets) / real'(length);
    endtask

    // Half of the transfers gets, each cut at a local page into two segments,
    // then with only the gets cut
    task measure_page_mixes(output real lowest);
      real rate;
      measure_mixed(8, rate, 'hF80, 'hF80);
      lowest = rate;
      measure_mixed(8, rate, 'hFC0, 'hFC0);
      lowest = rate < lowest ? rate : lowest;
      measure_mixed(8, rate, 0, 'hF80);
      lowest = rate < lowest ? rate : lowest;

      // Alternating runs of 16 puts and 16 gets. Every run of gets then waits
      // behind the put packets of a whole run, which the draws give only by chance.
      measure_mixed(8, rate, 'hF80, 'hF80, 16);
      lowest = rate < lowest ? rate : lowest;
    endtask

    // page-crossing mixes at the build's full-rate size
    task test_page_mixes();
      real lowest;
      if (SPLIT_CONTEXTS < 2 || SPLIT_CONTEXTS > 6)
        fail($sformatf("SPLIT_CONTEXTS %0d is outside 2 to 6", SPLIT_CONTEXTS));
      bring_up(64);
      $display("bench: %0d splitter contexts, %0d-byte transfers", SPLIT_CONTEXTS, FULL_RATE_BYTES);

      // as in the workload's mixes
      latency_min = 48;
      latency_max = 48;
      ack_delay_min = 40;
      ack_delay_max = 40;
      ack_in_order = 1;
      ack_combine_pct = 0;
      desc_gap_pct = 50;
      measure_page_mixes(lowest);
      desc_gap_pct = 0;
      $display("FIGURE line_rate_pages_contexts_pct %0.2f", lowest);
      if (lowest < 99.0)
        fail($sformatf("page-crossing mixes of %0d-byte transfers reached %0.2f packets and requests per 100 cycles",
                       FULL_RATE_BYTES, lowest));
    endtask

    // sustained full-rate puts, small-put latency, line rate with late acks,
    // and line rate of puts mixed with gets
    task test_workload();
      real rate;
      real lowest;
      real page_lowest;
      int  latency;
      int  node;
      int  start;
      int  count;
      int  taken;
      max_cycles = 80000;
      bring_up(64);

      feeding = 1;
      fork
        feeder(256, -1);
      join_none
      cycles(1500);
      window_length = 4000;
      window_packets = 0;
      window_cycles = 0;
      window_active = 1;
      measure_window(4000, rate);
      $display("FIGURE line_rate_pct %0.2f", rate);
      feeding = 0;
      wait_idle(5000, "workload drain");

      lone_put(64, 0, 0, latency);
      $display("FIGURE put_latency_cycles %0d", latency);
      check_counters();

      // A long put keeps the count RAM's write port busy with its late acks
      // while the short puts behind it need their initial counts written.
      ack_delay_min = 200;
      ack_delay_max = 200;
      ack_combine_pct = 0;
      local_cursor = 0;
      void'(post(1, 2'd0, 65536, next_local(65536, 0, 64), next_remote(65536, 0)));
      window_start_node = next_node;
      window_length = 1000;
      feeding = 1;
      fork
        feeder(256, 1);
      join_none
      measure_window(1000, rate);
      $display("FIGURE line_rate_late_ack_pct %0.2f", rate);
      feeding = 0;
      wait_idle(5000, "late-ack drain");
      check_counters();

      // Every packet is acknowledged on its own and the acknowledgments of
      // different transfers interleave, so the count RAM's write port takes
      // a write-back for nearly every one.
      latency_min = 48;
      latency_max = 48;
      ack_delay_min = 20;
      ack_delay_max = 60;
      ack_combine_pct = 0;
      local_cursor = 0;
      feeding = 1;
      fork
        stream(256, 2, 100);
      join_none
      count_window(800, 4000, rate);
      $display("FIGURE line_rate_any_order_pct %0.2f", rate);
      feeding = 0;
      wait_idle(5000, "any-order drain");
      check_counters();

      // As above with due times of 1 to 300 cycles, picked at random among
      // the due ones, and the next descriptor offered with probability one
      // half in each cycle after a take. The acknowledgments that complete a
      // transfer, the only ones that leave the write port free, then come in
      // bunches.
      ack_delay_min = 1;
      ack_delay_max = 300;
      desc_gap_pct = 50;
      local_cursor = 0;
      feeding = 1;
      fork
        stream(256, 1, 1000);
      join_none
      count_window(800, 4000, rate);
      $display("FIGURE line_rate_any_order_wide_pct %0.2f", rate);
      feeding = 0;
      wait_idle(5000, "wide any-order drain");
      desc_gap_pct = 0;
      check_counters();

      // Descriptors offered in every cycle fill the queues, and the intake
      // then follows the completions. On empty queues a read must still
      // issue during the first burst of posts, since a load that meets a
      // post waits only one cycle.
      ack_delay_min = 40;
      ack_delay_max = 40;
      ack_in_order = 1;
      local_cursor = 0;
      start = cycle;
      count = ar_count;
      taken = desc_accepted;
      feeding = 1;
      fork
        stream(256, 1, 1000);
      join_none
      while (ar_count == count) begin
        @(posedge core_clk);
        if (cycle - start > 2000)
          fail("no read issued while descriptors were posted back to back");
      end
      taken = desc_accepted - taken;
      count_window(800 - (cycle - start), 3000, rate);
      $display("bench: line rate %0.2f with descriptors posted back to back on empty queues, first read after %0d were taken",
               rate, taken);
      feeding = 0;
      wait_idle(5000, "back-to-back drain");

      // Queue 0 one descriptor ahead of the others staggers the queues, so
      // that a queue's slot frees the intake for the fifteen behind it.
      void'(post(0, 2'd0, 64, next_local(64, 0, 64), next_remote(64, 0)));
      wait_idle(1000, "stagger");
      feeding = 1;
      fork
        stream(256, 1, 1000);
      join_none
      count_window(800, 3000, rate);
      $display("FIGURE line_rate_post_burst_pct %0.2f", rate);
      if (taken >= 256)
        fail($sformatf("the first read on empty queues waited until %0d descriptors posted back to back were taken", taken));
      feeding = 0;
      wait_idle(5000, "post burst drain");
      check_counters();

      // Gets mixed with puts on one stream, as in the wide any-order phase
      // but with acknowledgments in order, first one in sixteen and then
      // half of the transfers
      latency_min = 48;
      latency_max = 48;
      ack_delay_min = 40;
      ack_delay_max = 40;
      ack_in_order = 1;
      ack_combine_pct = 0;
      desc_gap_pct = 50;
      measure_mixed(1, rate);
      lowest = rate;
      measure_mixed(8, rate);
      lowest = rate < lowest ? rate : lowest;

      // the same across local pages
      measure_page_mixes(page_lowest);
      $display("FIGURE line_rate_mixed_pages_pct %0.2f", page_lowest);
      desc_gap_pct = 0;
      $display("FIGURE line_rate_mixed_pct %0.2f", lowest);
    endtask

    // offsets, packet and read counts, page crossings, gets and mixes
    task test_misaligned();
      int latency;
      int worst;
      int queue;
      int cases[][3];
      max_cycles = 50000;
      latency_min = 20;
      bring_up(32);

      worst = 0;
      lone_put(64, 0, 0, latency);
      worst = latency > worst ? latency : worst;
      lone_put(64, 0, 40, latency);
      worst = latency > worst ? latency : worst;
      lone_put(20, 30, 50, latency);
      worst = latency > worst ? latency : worst;
      lone_put(1, 63, 0, latency);
      worst = latency > worst ? latency : worst;
      lone_put(33, 7, 31, latency);
      worst = latency > worst ? latency : worst;
      $display("bench: lone small puts left at most %0d cycles after their R beat", worst);

      // length, local offset, remote offset
      cases = '{'{256, 8, 0}, '{256, 0, 40}, '{200, 30, 10}, '{200, 10, 30}, '{100, 40, 0}, '{1, 0, 0}, '{63, 1, 1},
                '{65, 63, 0}, '{127, 0, 63}, '{129, 17, 33}, '{256, 0, 0}, '{512, 63, 1}, '{64, 32, 32}};
      queue = 0;
      foreach (cases[i]) begin
        void'(post(queue, 2'd0, cases[i][0], next_local(cases[i][0], cases[i][1], 32), next_remote(cases[i][0], cases[i][2])));
        queue = (queue + 1) % 16;
      end
      wait_idle(5000, "offset cases");

      // page crossings and gets
      void'(post(1, 2'd0, 300, page_addr(5, 'hFA8), next_remote(300, 17)));
      void'(post(2, 2'd0, 9000, page_addr(8, 'h7F3), next_remote(9000, 50)));
      void'(post(3, 2'd1, 64, page_addr(12, 'hFE0), next_remote(64, 0)));
      void'(post(3, 2'd1, 5000, page_addr(14, 'hF10), next_remote(5000, 7)));
      void'(post(4, 2'd1, 1, page_addr(17, 'h3FF), next_remote(1, 63)));
      void'(post(4, 2'd0, 4096, page_addr(18, 'h0), next_remote(4096, 0)));
      void'(post(5, 2'd0, 4096, page_addr(20, 'h40), next_remote(4096, 3)));
      void'(post(6, 2'd1, 8192, page_addr(22, 'h20), next_remote(8192, 60)));
      wait_idle(8000, "page crossings");
      local_cursor = 64'h1_E000;

      // mix under stalls
      stress_settings();
      for (int i = 0; i < 120; i++)
        post_random(32, 3000, 60);
      wait_idle(30000, "mix");
      check_counters();
    endtask

    // long random mix with every stall
    task test_random();
      max_cycles = 60000;
      bring_up(32);
      stress_settings();
      for (int i = 0; i < 220; i++) begin
        post_random(32, 6000, 70);
        if (chance(10))
          cycles(random_range(1, 200));
      end
      wait_idle(30000, "random mix");
      check_counters();
    endtask

    // The completions seen since the queues were released: the first one's
    // queue may repeat while its backlog drains, then each queue with a
    // completion left takes its turn in order after the previous one.
    task check_round_robin(int first_queue);
      int counts[16];
      int pointer;
      int expected;
      int k;
      for (int q = 0; q < 16; q++)
        counts[q] = 0;
      k = 0;
      while (k < cmpl_queues.size() && cmpl_queues[k] == first_queue)
        k = k + 1;
      for (int i = k; i < cmpl_queues.size(); i++)
        counts[cmpl_queues[i]] = counts[cmpl_queues[i]] + 1;
      pointer = first_queue;
      for (int i = k; i < cmpl_queues.size(); i++) begin
        expected = -1;
        for (int step = 1; step <= 16; step++)
          if (expected < 0 && counts[(pointer + step) % 16] > 0)
            expected = (pointer + step) % 16;
        if (cmpl_queues[i] != expected)
          fail($sformatf("completion %0d of those ready together came from queue %0d, expected queue %0d in round robin after queue %0d",
                         i, cmpl_queues[i], expected, pointer));
        counts[expected] = counts[expected] - 1;
        pointer = expected;
      end
    endtask

    // completion order, round robin, a full queue, 128 transfers in flight,
    // disabled queues
    task test_queues();
      int          nodes[$];
      int          first;
      int          count;
      int          held;
      int          head_slots[$];
      logic [31:0] value;
      bte_transfer t;
      max_cycles = 60000;
      latency_min = 10;
      latency_max = 30;
      head_slots = '{1, 5, 10, 14};
      bring_up(32);

      // per-queue order: the later transfers are acknowledged first
      ack_hold = 1;
      nodes.delete();
      nodes.push_back(post(2, 2'd0, 4096, next_local(4096, 0, 32), next_remote(4096, 0)));
      nodes.push_back(post(2, 2'd1, 64, next_local(64, 0, 32), next_remote(64, 0)));
      nodes.push_back(post(2, 2'd0, 64, next_local(64, 5, 32), next_remote(64, 9)));
      nodes.push_back(post(6, 2'd1, 64, next_local(64, 0, 32), next_remote(64, 0)));
      wait_sent(3000, "order case");
      released[nodes[1]] = 1;
      released[nodes[2]] = 1;
      released[nodes[3]] = 1;
      count = completions_seen;
      cycles(300);
      if (completions_seen != count + 1)
        fail($sformatf("%0d completions while queue 2 waits for its oldest, expected only queue 6's", completions_seen - count));
      ack_hold = 0;
      released.delete();
      wait_idle(3000, "order case");

      // full queue: the 17th descriptor of queue 3 waits and blocks queue 5
      ack_hold = 1;
      nodes.delete();
      for (int i = 0; i < 16; i++)
        nodes.push_back(post(3, 2'd1, 64, next_local(64, 0, 32), next_remote(64, 0)));
      wait_sent(3000, "full queue");
      count = desc_accepted;
      void'(post(3, 2'd1, 64, next_local(64, 0, 32), next_remote(64, 0)));
      void'(post(5, 2'd1, 64, next_local(64, 0, 32), next_remote(64, 0)));
      cycles(300);
      if (desc_accepted > count + 1)
        fail("descriptor accepted behind a full queue");
      if (desc_fifo.size() == 0)
        fail("descriptor for queue 5 accepted while queue 3 was full");
      first = completions_seen;
      released[nodes[0]] = 1;
      wait_posted(2000);
      if (completions_seen == first)
        fail("full queue released before its oldest completion left");
      ack_hold = 0;
      released.delete();
      wait_idle(3000, "full queue");

      // Completions of every queue ready together leave in round robin.
      // Queue 3's backlog fills the completion path first, so the turn after
      // queue 3 goes to queue 4, and queue 15's to queue 0.
      cmpl_ready_pct = 0;
      for (int i = 0; i < 10; i++)
        void'(post(3, 2'd1, 64, next_local(64, 0, 32), next_remote(64, 0)));
      wait_retired(3000, "round robin backlog");
      for (int i = 0; i < 32; i++)
        void'(post(i % 16, (i % 3 == 0) ? 2'd0 : 2'd1, 64, next_local(64, 0, 32), next_remote(64, 0)));
      wait_retired(3000, "round robin");
      cmpl_queues.delete();
      cmpl_ready_pct = 100;
      wait_idle(3000, "round robin");
      check_round_robin(3);

      // a full queue whose younger transfers finish before its oldest, with
      // the oldest at several slots, so that every head passes done slots
      foreach (head_slots[i]) begin
        count = (head_slots[i] - model.posted_count[0] % 16 + 16) % 16;
        for (int j = 0; j < count; j++)
          void'(post(0, 2'd1, 1, next_local(64, 0, 32), next_remote(1, 0)));
        wait_idle(3000, "full queue wrap setup");
        nodes.delete();
        for (int j = 0; j < 16; j++)
          nodes.push_back(post(0, 2'd1, 64, next_local(64, 0, 32), next_remote(64, 0)));
        withheld[nodes[0]] = 1;
        wait_retired(3000, "full queue wrap");
        withheld.delete(nodes[0]);
        wait_idle(3000, $sformatf("full queue with its oldest at slot %0d", head_slots[i]));
      end

      // 128 transfers in flight, and the next two wait for an ID
      ack_hold = 1;
      for (int i = 0; i < 130; i++)
        void'(post(i / 16, (i % 2) ? 2'd1 : 2'd0, 64, next_local(64, i % 64, 32), next_remote(64, 0)));
      held = 0;
      for (int wait_cycles = 0; wait_cycles < 8000 && held < 300; wait_cycles++) begin
        count = model.started();
        @(posedge core_clk);
        held = (model.started() == count) ? held + 1 : 0;
      end
      if (model.started() != 128)
        fail($sformatf("%0d transfers in flight with acknowledgments held, expected 128", model.started()));
      reg_read_core(REG_ACTIVITY, value);
      if (value[7:0] != 8'd128 || value[16])
        fail($sformatf("ACTIVITY %h with 128 transfers in flight", value));
      ack_hold = 0;
      wait_idle(8000, "128 in flight");

      // disabled queues hold their descriptors
      set_queues(16'hFFFF & ~16'h0280);
      for (int i = 0; i < 3; i++) begin
        void'(post(7, 2'd0, 200, next_local(200, 3, 32), next_remote(200, 9)));
        void'(post(1, 2'd0, 100, next_local(100, 0, 32), next_remote(100, 0)));
      end
      void'(post(9, 2'd1, 300, next_local(300, 0, 32), next_remote(300, 0)));
      void'(post(9, 2'd0, 64, next_local(64, 0, 32), next_remote(64, 0)));
      cycles(600);
      if (model.queue_list[1].size() != 0)
        fail("queue 1 did not complete beside disabled queues");
      if (model.queue_list[7].size() != 3 || model.queue_list[9].size() != 2)
        fail("disabled queues lost descriptors");
      set_queues(16'hFFFF & ~16'h0200);
      cycles(600);
      if (model.queue_list[7].size() != 0)
        fail("queue 7 did not complete once enabled");
      set_queues(16'hFFFF);
      wait_idle(3000, "disabled queues");

      // the engine disabled holds every queue
      set_enable(0);
      for (int i = 0; i < 4; i++)
        void'(post(4 + i, 2'd0, 128, next_local(128, 0, 32), next_remote(128, 0)));
      cycles(500);
      set_enable(1);
      wait_idle(3000, "engine disabled");
      check_counters();
    endtask

    // access response window for a register that needs the core
    function int core_response(int start_cycle, int end_cycle);
      int must;
      int may;
      int finish;
      must = 0;
      may = 0;
      foreach (core_reset_starts[i]) begin
        finish = (i < core_reset_ends.size()) ? core_reset_ends[i] : 32'h3FFF_FFFF;
        if (core_reset_starts[i] <= end_cycle && finish + 8 >= start_cycle)
          may = 1;
        if (core_reset_starts[i] <= end_cycle - 8 && finish - 1 >= start_cycle + 2)
          must = 1;
      end
      return must ? 1 : (may ? 2 : 0);
    endfunction

    task core_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                     output logic [1:0] resp, output logic [31:0] rdata, output bit abandoned);
      int start_cycle;
      int end_cycle;
      int rule;
      reg_access(write, addr, data, 4'hF, resp, rdata, abandoned, start_cycle, end_cycle);
      if (abandoned)
        return;
      rule = core_response(start_cycle, end_cycle);
      if (rule == 1 && resp != SLVERR)
        fail($sformatf("access to %h during a core reset answered %0d, expected SLVERR", addr, resp));
      if (rule == 0 && resp != OKAY)
        fail($sformatf("access to %h out of core reset answered %0d", addr, resp));
      if (rule == 2 && resp != OKAY && resp != SLVERR)
        fail($sformatf("access to %h near a core reset answered %0d", addr, resp));
    endtask

    // every register, error responses, table load then lookup
    task test_registers();
      logic [31:0] value;
      logic [1:0]  resp;
      bit          up;
      logic [63:0] entry;
      logic [63:0] other;
      logic [31:0] staged;
      bit          abandoned;
      logic [15:0] unmapped[$];
      logic [15:0] read_only[$];
      int          node;
      max_cycles = 30000;
      bready_pct = 60;

      // reset values
      reg_check(REG_ID, 32'h4254_4501);
      reg_check(REG_CONTROL, 32'h0, 32'h1);
      reg_check(REG_QUEUE_ENABLE, 32'h0, 32'hFFFF);
      check_status(3'd0);
      check_counters();

      // read and write
      reg_write(REG_CONTROL, 32'h1);
      reg_check(REG_CONTROL, 32'h1, 32'h1);
      reg_write(REG_CONTROL, 32'h0);
      reg_check(REG_CONTROL, 32'h0, 32'h1);
      reg_write(REG_QUEUE_ENABLE, 32'h0000_A5C3);
      reg_check(REG_QUEUE_ENABLE, 32'h0000_A5C3, 32'hFFFF);
      reg_write(REG_QUEUE_ENABLE, 32'h0000_5A3C);
      reg_check(REG_QUEUE_ENABLE, 32'h0000_5A3C, 32'hFFFF);

      // partial strobes change nothing
      reg_write(REG_CONTROL, 32'h1, SLVERR, 4'b0111);
      reg_check(REG_CONTROL, 32'h0, 32'h1);
      reg_write(REG_QUEUE_ENABLE, 32'hFFFF, SLVERR, 4'b0001);
      reg_write(REG_QUEUE_ENABLE, 32'hFFFF, SLVERR, 4'b0000);
      reg_write(REG_QUEUE_ENABLE, 32'hFFFF, SLVERR, 4'b1110);
      reg_check(REG_QUEUE_ENABLE, 32'h0000_5A3C, 32'hFFFF);

      // read-only registers
      read_only = '{REG_ID, REG_STATUS, REG_ACTIVITY, REG_STALE_ACKS, REG_STRAY_ACKS, REG_READ_ERRORS, REG_XLATE_FAULTS,
                    REG_OVERCOUNTS, REG_COMPLETIONS};
      foreach (read_only[i])
        reg_write(read_only[i], 32'hFFFF_FFFF, SLVERR);
      reg_check(REG_ID, 32'h4254_4501);
      check_status(3'd0);
      check_counters();

      // unmapped addresses
      unmapped = '{16'h0014, 16'h0018, 16'h001C, 16'h0038, 16'h003C, 16'h0100, 16'h0FFC, 16'h2000, 16'h8000, 16'hFFFC,
                   16'h0005, 16'h000E, 16'h1001, 16'h1002, 16'h1007, 16'h1FFF};
      foreach (unmapped[i]) begin
        reg_check(unmapped[i], 32'h0, 32'h0, DECERR);
        reg_write(unmapped[i], 32'h1234_5678, DECERR);
      end

      // table read-back of every bit
      foreach (read_only[i]) begin
        entry = {random32(), random32()};
        table_write((i * 61) % 512, entry);
      end
      table_write(0, 64'hFFFF_FFFF_FFFF_FFFF);
      table_write(511, 64'h0);
      table_write(256, 64'hA5A5_5A5A_0F0F_F0F0);
      table_write(255, 64'h5A5A_A5A5_F0F0_0F0F);
      foreach (read_only[i])
        table_check((i * 61) % 512);
      table_check(0);
      table_check(511);
      table_check(256);
      table_check(255);

      // the staging register pairs with any entry's high word
      staged = random32();
      reg_write(REG_TABLE + 16'(8 * 300), staged);
      reg_write(REG_TABLE + 16'(8 * 301 + 4), 32'hC0DE_0001);
      model.table_entry[301] = {32'hC0DE_0001, staged};
      table_check(301);
      table_check(0);
      reg_write(REG_TABLE + 16'(8 * 302), 32'h1111_2222, SLVERR, 4'b0011);
      reg_write(REG_TABLE + 16'(8 * 302 + 4), 32'h3333_4444);
      model.table_entry[302] = {32'h3333_4444, staged};
      table_check(302);
      reg_write(REG_TABLE + 16'(8 * 302 + 4), 32'h5555_6666, SLVERR, 4'b1000);
      table_check(302);

      // table load, then lookup by a transfer
      load_table(0, 8);
      set_queues(16'hFFFF);
      set_enable(1);
      table_write(5, make_entry(77, 1));
      void'(post(0, 2'd0, 256, page_addr(5, 'h100), next_remote(256, 0)));
      void'(post(1, 2'd1, 64, page_addr(5, 'h200), next_remote(64, 0)));
      wait_idle(3000, "lookup after load");
      table_write(5, make_entry(99, 1));
      void'(post(0, 2'd0, 256, page_addr(5, 'h100), next_remote(256, 0)));
      void'(post(1, 2'd1, 64, page_addr(5, 'h200), next_remote(64, 0)));
      wait_idle(3000, "lookup after reload");
      reg_check(REG_ACTIVITY, 32'h0001_0000, 32'h0001_00FF);
      check_counters();

      // during a core reset: STATUS answers, the core registers give SLVERR
      fork
        reset_pulse(1, 0, RESET_CYCLES);
        begin
          cycles(3);
          read_status(model.generation, up);
          if (up)
            fail("STATUS read in a core reset was taken before bit 0 fell");
          core_access(0, REG_COMPLETIONS, 32'h0, resp, value, abandoned);
          core_access(1, REG_TABLE + 16'(8 * 400 + 4), 32'h1, resp, value, abandoned);
          reg_write(REG_CONTROL, 32'h1);
          reg_check(REG_CONTROL, 32'h1, 32'h1);
        end
      join
      table_write(400, make_entry(400, 1));
      core_access(0, REG_ACTIVITY, 32'h0, resp, value, abandoned);
      check_status(3'd1);
      table_check(5);
      check_counters();
    endtask

    // acknowledgment accounting, R errors, translation faults, bad descriptors
    task test_errors();
      bte_transfer t;
      int          node;
      int          count;
      logic [63:0] pa;
      logic [2:0]  wrong;
      max_cycles = 50000;
      latency_min = 10;
      latency_max = 40;
      bring_up(32);

      // invalid descriptors
      void'(post(0, 2'd2, 64, next_local(64, 0, 32), next_remote(64, 0)));
      void'(post(0, 2'd3, 64, next_local(64, 0, 32), next_remote(64, 0)));
      void'(post(1, 2'd0, 0, next_local(64, 0, 32), next_remote(64, 0)));
      void'(post(1, 2'd1, 0, next_local(64, 0, 32), next_remote(64, 0)));
      void'(post(1, 2'd0, 64, next_local(64, 0, 32), next_remote(64, 0)));
      wait_idle(2000, "invalid descriptors");

      // translation faults on the first page and at a crossing
      table_write(40, make_entry(40, 0));
      table_write(41, make_entry(41, 1));
      table_write(42, make_entry(42, 0));
      void'(post(2, 2'd0, 256, page_addr(40, 'h100), next_remote(256, 0)));
      void'(post(2, 2'd1, 100, page_addr(40, 'h800), next_remote(100, 0)));
      void'(post(3, 2'd0, 600, page_addr(41, 'hF00), next_remote(600, 5)));
      void'(post(3, 2'd1, 300, page_addr(41, 'hF80), next_remote(300, 0)));
      void'(post(3, 2'd0, 64, next_local(64, 0, 32), next_remote(64, 0)));
      wait_idle(3000, "translation faults");
      check_counters();

      // A get that crosses into a valid page must wait for that page's entry
      // before it marks its first request last. Four faults at a crossing
      // come first so that every splitter context holds an invalid next entry,
      // and each get then starts alone with the packet turn at once.
      for (int i = 0; i < 4; i++)
        void'(post(2, 2'd1, 64, page_addr(41, 'hFE0), next_remote(64, 0)));
      wait_idle(3000, "faults at a crossing");
      for (int i = 0; i < 4; i++) begin
        void'(post(2, 2'd1, 64, page_addr(20 + i, 'hFE0), next_remote(64, 0)));
        wait_idle(3000, "get across a page after a fault");
      end
      check_counters();

      // R errors poison every packet that takes bytes from the line
      void'(model.translate(page_addr(10, 'h40), pa));
      model.error_line[pa] = 1;
      void'(model.translate(page_addr(11, 'h80), pa));
      model.error_line[pa] = 1;
      void'(post(4, 2'd0, 256, page_addr(10, 'h0), next_remote(256, 0)));
      void'(post(4, 2'd0, 256, page_addr(11, 'h60), next_remote(256, 16)));
      void'(post(5, 2'd0, 64, page_addr(12, 'h0), next_remote(64, 0)));
      wait_idle(3000, "read errors");
      check_counters();
      model.error_line.delete();

      // The same on every splitter context, so one queue alone loads them in
      // turn: the error reaches the packet that the next line completes, but
      // not the first packet of the next page.
      for (int i = 0; i < 5; i++) begin
        void'(model.translate(page_addr(13 + i, 'h80), pa));
        model.error_line[pa] = 1;
        void'(model.translate(page_addr(24 + i, 'hFC0), pa));
        model.error_line[pa] = 1;
      end
      for (int i = 0; i < 5; i++)
        void'(post(4, 2'd0, 256, page_addr(13 + i, 'h60), next_remote(256, 16)));
      for (int i = 0; i < 5; i++)
        void'(post(4, 2'd0, 200, page_addr(24 + i, 'hF90), next_remote(200, 5)));
      wait_idle(3000, "read errors on every context");
      check_counters();
      model.error_line.delete();

      // over-count: a 128-byte acknowledgment as the last of 256 bytes
      ack_hold = 1;
      node = post(5, 2'd0, 256, next_local(256, 0, 32), next_remote(256, 0));
      wait_sent(3000, "over-count");
      t = transfer_of(node);
      drop_acks(node);
      ack_inject.push_back(ack_word(t, 64, t.generation));
      ack_inject.push_back(ack_word(t, 64, t.generation));
      ack_inject.push_back(ack_word(t, 64, t.generation));
      ack_inject.push_back(ack_word(t, 128, t.generation));
      wait_idle(2000, "over-count");
      ack_inject.push_back(ack_word(t, 64, t.generation));
      wait_idle(500, "ack after over-count");

      // duplicate before the last: early completion, then a stray
      node = post(6, 2'd0, 192, next_local(192, 0, 32), next_remote(192, 0));
      wait_sent(3000, "duplicate");
      t = transfer_of(node);
      drop_acks(node);
      ack_inject.push_back(ack_word(t, 64, t.generation));
      ack_inject.push_back(ack_word(t, 64, t.generation));
      ack_inject.push_back(ack_word(t, 64, t.generation));
      wait_idle(2000, "duplicate");
      ack_inject.push_back(ack_word(t, 64, t.generation));
      wait_idle(500, "ack after duplicate");

      // duplicate that over-counts: packets of 40 and 64 bytes
      node = post(6, 2'd0, 104, next_local(104, 0, 32), next_remote(104, 24));
      wait_sent(3000, "duplicate over-count");
      t = transfer_of(node);
      drop_acks(node);
      ack_inject.push_back(ack_word(t, 64, t.generation));
      ack_inject.push_back(ack_word(t, 64, t.generation));
      wait_idle(2000, "duplicate over-count");
      ack_inject.push_back(ack_word(t, 40, t.generation));
      wait_idle(500, "ack after duplicate over-count");

      // duplicate of the last acknowledgment
      node = post(7, 2'd1, 128, next_local(128, 0, 32), next_remote(128, 0));
      wait_sent(3000, "duplicate last");
      t = transfer_of(node);
      drop_acks(node);
      ack_inject.push_back(ack_word(t, 64, t.generation));
      ack_inject.push_back(ack_word(t, 64, t.generation));
      wait_idle(2000, "duplicate last");
      ack_inject.push_back(ack_word(t, 64, t.generation));
      wait_idle(500, "ack after duplicate last");

      // stray acknowledgments for idle IDs
      for (int i = 0; i < 3; i++)
        ack_inject.push_back({32'h0, 16'd64, 6'h0, model.generation, 7'(random32())});
      wait_idle(500, "stray");

      // old generation for a live ID, and for idle IDs
      node = post(8, 2'd0, 128, next_local(128, 0, 32), next_remote(128, 0));
      wait_sent(3000, "old generation");
      t = transfer_of(node);
      wrong = model.generation + 3'd5;
      ack_inject.push_back(ack_word(t, 64, wrong));
      ack_inject.push_back(ack_word(t, 128, wrong));
      count = model.stale_exact;
      cycles(50);
      if (model.stale_exact != count + 2 || t.retired)
        fail("old-generation acknowledgments not taken as stale");
      ack_hold = 0;
      wait_idle(2000, "old generation");
      ack_inject.push_back({32'h0, 16'd64, 6'h0, model.generation + 3'd1, 7'd3});
      wait_idle(500, "old generation idle");
      check_counters();

      // two acknowledgments of one transfer in consecutive cycles
      ack_hold = 1;
      ack_combine_pct = 0;
      node = post(9, 2'd0, 1024, next_local(1024, 0, 32), next_remote(1024, 0));
      wait_sent(3000, "consecutive acks");
      released[node] = 1;
      wait_idle(2000, "consecutive acks");
      ack_hold = 0;
      released.delete();

      // first acknowledgments that race the initial counts
      latency_min = 1;
      latency_max = 3;
      ack_delay_min = 0;
      ack_delay_max = 1;
      for (int i = 0; i < 60; i++)
        void'(post(i % 16, (i % 3 == 2) ? 2'd1 : 2'd0, (i % 4 == 0) ? 640 : 128, next_local(640, 0, 32), next_remote(640, 0)));
      wait_idle(5000, "ack races");
      check_counters();
    endtask

    // each reset alone in mid-traffic, both together, generation rules
    task start_traffic(int count);
      for (int i = 0; i < count; i++)
        post_random(32, 2048, 70);
    endtask

    task wait_busy(int timeout);
      int start;
      start = cycle;
      while (!(reads.size() >= 3 && ack_pending.size() >= 3)) begin
        @(posedge core_clk);
        if (cycle - start > timeout)
          fail("traffic never had reads and acknowledgments outstanding together");
      end
    endtask

    task test_resets();
      logic [31:0] value;
      logic [1:0]  resp;
      bit          up;
      bit          abandoned;
      int          stale_before;
      int          first_node;
      int          node;
      int          held[$];
      max_cycles = 60000;
      check_status(3'd0);
      bring_up(32);
      latency_min = 20;
      latency_max = 48;
      ack_delay_min = 60;
      ack_delay_max = 200;

      // core reset alone with reads and acknowledgments outstanding
      start_traffic(30);
      wait_busy(4000);
      first_node = cycle;
      fork
        reset_pulse(1, 0, RESET_CYCLES);
        begin
          cycles(3);
          read_status(model.generation, up);
          if (up)
            fail("STATUS read in a core reset was taken before bit 0 fell");
          core_access(0, REG_STALE_ACKS, 32'h0, resp, value, abandoned);
          core_access(1, REG_TABLE + 16'(8 * 450 + 4), 32'h0, resp, value, abandoned);
          start_traffic(4);
        end
      join
      core_access(0, REG_TABLE + 16'(8 * 3), 32'h0, resp, value, abandoned);
      if (resp == OKAY && value != model.table_entry[3][31:0])
        fail("table entry lost at a core reset");
      start_traffic(10);
      wait_idle(20000, "after core reset");
      if (model.stale_exact + model.stale_or_stray == 0)
        fail("no old-generation acknowledgment reached the engine after the core reset");
      check_ids_from_zero(first_node, "after core reset");
      table_write(450, make_entry(450, 1));
      check_status(3'd1);
      check_counters();

      // control reset alone: transfers in flight finish, nothing new starts
      start_traffic(30);
      wait_busy(4000);
      fork
        reset_pulse(0, 1, RESET_CYCLES);
        begin
          cycles(4);
          start_traffic(4);
        end
      join
      reg_check(REG_CONTROL, 32'h0, 32'h1);
      reg_check(REG_QUEUE_ENABLE, 32'h0, 32'hFFFF);
      check_status(3'd1);
      cycles(800);
      foreach (model.live[i])
        if (model.live[i].packets_seen > 0)
          fail($sformatf("transfer %0d in flight at the control reset did not finish", model.live[i].serial));
      set_queues(16'hFFFF);
      set_enable(1);
      wait_idle(20000, "after control reset");
      check_counters();

      // control reset alone with IDs held: allocation goes on from the bits
      ack_delay_min = 4;
      ack_delay_max = 30;
      held.delete();
      for (int i = 0; i < 3; i++) begin
        held.push_back(post(5, 2'd1, 64, next_local(64, 0, 32), next_remote(64, 0)));
        withheld[held[i]] = 1;
      end
      wait_sent(2000, "IDs held over a control reset");
      expect_ids(held, '{0, 1, 2}, "IDs held over a control reset");
      reset_pulse(0, 1, RESET_CYCLES);
      set_queues(16'hFFFF);
      set_enable(1);
      node = post(6, 2'd1, 64, next_local(64, 0, 32), next_remote(64, 0));
      wait_idle_except(held, 2000, "first transfer after the control reset");
      expect_id(node, 3, "first transfer after the control reset");
      for (int i = 0; i < 3; i++)
        if (transfer_of(held[i]).id == 7'd1) begin
          withheld.delete(held[i]);
          while (!transfer_of(held[i]).retired)
            @(posedge core_clk);
          cycles(10);
        end
      node = post(6, 2'd1, 64, next_local(64, 0, 32), next_remote(64, 0));
      wait_sent(2000, "ID 1 reused");
      expect_id(node, 1, "ID 1 reused after the control reset");
      release_all(held);
      wait_idle(2000, "IDs held over a control reset");
      check_counters();

      // both together
      start_traffic(30);
      wait_busy(4000);
      fork
        reset_pulse(1, 1, RESET_CYCLES);
        begin
          cycles(2);
          start_traffic(3);
        end
      join
      check_status(3'd0);
      bring_up(32);
      start_traffic(10);
      wait_idle(20000, "after both resets");
      check_counters();

      // the generation counts core resets alone, modulo 8
      ack_delay_min = 4;
      ack_delay_max = 30;
      for (int i = 1; i <= 9; i++) begin
        reset_pulse(1, 0, RESET_CYCLES);
        check_status(3'(i));
        void'(post(i % 16, 2'd0, 64, next_local(64, 0, 32), next_remote(64, 0)));
        wait_idle(2000, "generation step");
      end
      reset_pulse(0, 1, RESET_CYCLES);
      check_status(3'd1);
      set_queues(16'hFFFF);
      set_enable(1);
      void'(post(0, 2'd1, 64, next_local(64, 0, 32), next_remote(64, 0)));
      wait_idle(2000, "after last control reset");
      check_counters();

      core_ports_reset_case();
      check_status(3'd2);
      check_counters();
      status_edges_case();
      check_counters();
    endtask

    // STATUS and a counter read taken at chosen ctrl_clk edges around core
    // resets alone: STATUS at the first, second and third edge after the
    // assertion and the third, fourth and fifth after the release, and the
    // counter at the third and fourth after the release, where it must give
    // SLVERR and then OKAY.
    task status_edges_case();
      logic [31:0] value;
      logic [1:0]  resp;
      logic [2:0]  generation;
      bit          up;
      int          target;
      int          taken;
      for (int k = 1; k <= 5; k++) begin
        generation = model.generation + 3'd1;
        ctrl_edge();
        fork
          begin
            ctrl_edge();
            reset_pulse(1, 0, RESET_CYCLES);
          end
          if (k <= 3) begin
            repeat (k - 1)
              ctrl_edge();
            read_status(generation, up);
            taken = ctrl_edges_between(core_assert_times[$], read_taken_time);
            $display("bench: STATUS read at ctrl_clk edge %0d after a core reset's assertion shows bit 0 %0d", taken, up);
            if (taken != k)
              fail($sformatf("STATUS read meant for edge %0d after the assertion was taken at edge %0d", k, taken));
          end
        join

        // after the release
        target = (k <= 3) ? k + 2 : k - 1;
        aim_read(core_release_times[$], target);
        if (k <= 3)
          read_status(generation, up);
        else
          reg_read(REG_COMPLETIONS, value, resp);
        taken = ctrl_edges_between(core_release_times[$], read_taken_time);
        if (taken != target)
          fail($sformatf("read meant for edge %0d after the release was taken at edge %0d", target, taken));
        if (k <= 3)
          $display("bench: STATUS read at ctrl_clk edge %0d after a core reset's release shows bit 0 %0d", taken, up);
        else begin
          $display("bench: COMPLETIONS read at ctrl_clk edge %0d after a core reset's release answered %0d", taken, resp);
          if (resp != ((taken < 4) ? SLVERR : OKAY))
            fail($sformatf("COMPLETIONS read at ctrl_clk edge %0d after the core reset's release answered %0d, expected %0d",
                           taken, resp, (taken < 4) ? SLVERR : OKAY));
        end
      end
      check_status(model.generation);
    endtask

    task check_core_ports_low(string when);
      if (core_ports() != 6'b0)
        fail($sformatf("core ports %s: %s", when, core_ports_text(core_ports())));
    endtask

    // A core reset alone asserted 250 ps after a rising edge, while a packet,
    // a read and a descriptor are offered. The ports are read just after the
    // assertion, 50 ps before and after every edge of the reset, and in the
    // middle of each cycle after the release, where cycle k begins at the
    // k-th rising edge after it.
    task core_ports_reset_case();
      string      names[6];
      int         first_up[6];
      int         waiting;
      int         start;
      logic [5:0] ports;
      names = '{"desc_ready", "ack_ready", "m_axi_rready", "m_axi_arvalid", "tx_valid", "cmpl_valid"};
      tx_ready_pct = 33;
      arready_pct = 33;
      latency_min = 20;
      latency_max = 48;
      ack_delay_min = 20;
      ack_delay_max = 60;
      start_traffic(40);

      start = cycle;
      do begin
        if (desc_fifo.size() == 0)
          start_traffic(1);
        @(posedge core_clk);
        #0.25;
        if (cycle - start > 4000)
          fail("a packet, a read and a descriptor were never offered together");
      end while (!(desc_valid && tx_valid && m_axi_arvalid));

      // assertion
      core_rst_n = 0;
      core_reset_starts.push_back(cycle + 1);
      core_assert_times.push_back($realtime);
      model.core_reset();
      error_beats = 0;
      tx_waiting = 0;
      ar_waiting = 0;
      cmpl_waiting = 0;
      table_accesses = 0;
      #0.001;
      check_core_ports_low("just after core_rst_n fell");
      for (int edge_count = 1; edge_count <= RESET_CYCLES; edge_count++) begin
        @(negedge core_clk);
        #(period_ns / 2.0 - 0.05);
        check_core_ports_low($sformatf("before edge %0d of the core reset", edge_count));
        @(posedge core_clk);
        #0.05;
        check_core_ports_low($sformatf("after edge %0d of the core reset", edge_count));
      end

      // release 100 ps after an edge
      #0.05;
      core_rst_n = 1;
      core_reset_ends.push_back(cycle + 1);
      core_release_times.push_back($realtime);
      for (int i = 0; i < 6; i++)
        first_up[i] = -1;
      waiting = 6;
      for (int k = 0; k < 1000 && waiting > 0; k++) begin
        @(negedge core_clk);
        #0.05;
        ports = core_ports();
        for (int i = 0; i < 6; i++)
          if (first_up[i] < 0 && ports[5 - i]) begin
            first_up[i] = k;
            waiting = waiting - 1;
          end
      end
      for (int i = 0; i < 6; i++)
        $display("bench: after a core reset released 100 ps after an edge, %s is first high in cycle %0d", names[i],
                 first_up[i]);
      for (int i = 0; i < 3; i++)
        if (first_up[i] < 0 || first_up[i] > 20)
          fail($sformatf("%s not high within 20 cycles of the core reset's release", names[i]));
      default_settings();
      wait_idle(20000, "after a core reset between edges");
    endtask

    // After a core reset every ID is free, so the transfers started since
    // take ID 0 first and never an ID above their own count.
    task check_ids_from_zero(int since, string what);
      int count;
      bit zero;
      count = 0;
      zero = 0;
      foreach (model.history[n])
        if (model.history[n].posted_cycle >= since && model.history[n].id_bound)
          count = count + 1;
      foreach (model.history[n])
        if (model.history[n].posted_cycle >= since && model.history[n].id_bound) begin
          if (int'(model.history[n].id) >= count)
            fail($sformatf("%s: transfer took ID %0d, above the %0d transfers started", what, model.history[n].id, count));
          if (model.history[n].id == 7'd0)
            zero = 1;
        end
      if (!zero)
        fail($sformatf("%s: no transfer took ID 0", what));
    endtask

    task wait_idle_except(int nodes[$], int timeout, string what);
      int start;
      bit busy;
      start = cycle;
      do begin
        @(posedge core_clk);
        busy = desc_fifo.size() > 0 || desc_valid;
        foreach (model.live[i])
          if (!withheld.exists(int'(model.live[i].node)))
            busy = 1;
        if (cycle - start > timeout)
          fail($sformatf("%s: not done after %0d cycles", what, timeout));
      end while (busy);
    endtask

    // A reset of either domain in each cycle of a table access, with the
    // handshake toggles at 1 when the access starts.
    task table_access_count_odd();
      logic [31:0] value;
      if (table_accesses % 2 == 0) begin
        reg_read_core(REG_TABLE + 16'(8 * 500), value);
        if (value != model.table_entry[500][31:0])
          fail("table entry 500 changed");
      end
    endtask

    task table_reset_case(bit core, bit write, int delay, int index);
      logic [63:0] old_entry;
      logic [63:0] new_entry;
      logic [63:0] seen;
      logic [31:0] value;
      logic [1:0]  resp;
      bit          abandoned;
      int          start_cycle;
      int          end_cycle;
      int          rule;
      bit          started;

      table_write(index, make_entry(index, 1));
      old_entry = model.table_entry[index];
      new_entry = make_entry(index, 1);
      table_access_count_odd();
      if (write)
        reg_write(REG_TABLE + 16'(8 * index), new_entry[31:0]);

      started = 0;
      fork
        begin
          reg_access(write, REG_TABLE + 16'(8 * index + 4), new_entry[63:32], 4'hF, resp, value, abandoned, start_cycle, end_cycle);
        end
        begin
          while (!axil_write_active && !axil_read_active)
            @(negedge core_clk);
          repeat (delay) @(negedge core_clk);
          reset_pulse(core, !core, RESET_CYCLES);
        end
      join

      // what the interrupted access may have done
      if (!abandoned) begin
        rule = core ? core_response(start_cycle, end_cycle) : 0;
        if (rule == 1 && resp != SLVERR)
          fail($sformatf("table access hit by a core reset %0d cycles in answered %0d", delay, resp));
        if (rule == 0 && resp != OKAY)
          fail($sformatf("table access %0d cycles before a reset answered %0d", delay, resp));
        if (!write && resp == OKAY && value != old_entry[63:32])
          fail($sformatf("table read beside a reset gave %h, expected %h", value, old_entry[63:32]));
      end

      // first access after the reset, then the neighbours
      reg_read_core(REG_TABLE + 16'(8 * index + 4), value);
      seen[63:32] = value;
      reg_read_core(REG_TABLE + 16'(8 * index), value);
      seen[31:0] = value;
      if (seen != old_entry && !(write && seen == new_entry))
        fail($sformatf("entry %0d is %h after a reset %0d cycles into a table %s, expected %h%s", index, seen, delay,
                       write ? "write" : "read", old_entry, write ? $sformatf(" or %h", new_entry) : ""));
      if (write && !abandoned && resp == OKAY && seen != new_entry)
        fail($sformatf("entry %0d lost a write that was answered OKAY", index));
      model.table_entry[index] = seen;
      table_check(0);
      table_check(500);
      table_write(index, make_entry(index, 1));
      table_check(index);
    endtask

    task test_handshake_reset();
      int          length;
      logic [1:0]  resp;
      logic [31:0] value;
      bit          abandoned;
      int          start_cycle;
      int          end_cycle;
      max_cycles = 60000;
      table_write(0, make_entry(0, 1));
      table_write(500, make_entry(500, 1));

      // the access length sets the sweep
      reg_access(1, REG_TABLE + 16'(8 * 500 + 4), model.table_entry[500][63:32], 4'hF, resp, value, abandoned,
                 start_cycle, end_cycle);
      length = end_cycle - start_cycle;
      $display("bench: a table write takes %0d core cycles", length);
      for (int delay = 0; delay <= length + 2; delay++) begin
        table_reset_case(1, 1, delay, 1 + delay);
        table_reset_case(0, 1, delay, 101 + delay);
        table_reset_case(1, 0, delay, 201 + delay);
        table_reset_case(0, 0, delay, 301 + delay);
      end
      check_status(3'(2 * (length + 3)));
    endtask

    // counterexamples of the protocol models, at the ports
    task expect_id(int node, int id, string what);
      bte_transfer t;
      t = transfer_of(node);
      if (t == null)
        fail($sformatf("%s: transfer not posted", what));
      else if (!t.id_bound)
        fail($sformatf("%s: transfer not started", what));
      else if (int'(t.id) != id)
        fail($sformatf("%s: transfer took ID %0d, expected %0d, the lowest free ID", what, t.id, id));
    endtask

    // IDs of the given transfers, checked against a set
    task expect_ids(int nodes[$], int ids[$], string what);
      bte_transfer t;
      bit          wanted[int];
      foreach (ids[i])
        wanted[ids[i]] = 1;
      foreach (nodes[i]) begin
        t = transfer_of(nodes[i]);
        if (t == null || !t.id_bound)
          fail($sformatf("%s: transfer %0d not started", what, nodes[i]));
        else if (!wanted.exists(int'(t.id)))
          fail($sformatf("%s: transfer took ID %0d, outside the IDs that were free", what, t.id));
        else
          wanted.delete(int'(t.id));
      end
    endtask

    task wait_completed(bte_transfer t, int timeout, string what);
      int start;
      start = cycle;
      while (!t.completed) begin
        @(posedge core_clk);
        if (cycle - start > timeout)
          fail($sformatf("%s: transfer %0d did not complete", what, t.serial));
      end
    endtask

    function void release_all(int nodes[$]);
      foreach (nodes[i])
        withheld.delete(nodes[i]);
    endfunction

    task test_model_cases();
      bte_transfer t;
      bte_transfer poisoned;
      bte_transfer waiting;
      int          held[$];
      int          waiters[$];
      int          freed[$];
      int          node;
      int          old_node;
      int          new_node;
      int          count;
      logic [63:0] pa;
      max_cycles = 90000;
      latency_min = 10;
      latency_max = 20;
      ack_combine_pct = 0;
      bring_up(32);
      table_write(44, make_entry(44, 1));
      table_write(45, make_entry(45, 0));

      // CE-T1: ID 5 keeps a stale count from its last use, then restarts
      // with 128 bytes of which 64 are withheld by a fault. The transfers
      // ahead of it are held, so IDs 0 to 5 are taken together.
      reset_pulse(1, 0, RESET_CYCLES);
      held.delete();
      for (int i = 0; i < 6; i++) begin
        held.push_back(post(i, 2'd0, 128, next_local(128, 0, 32), next_remote(128, 0)));
        withheld[held[i]] = 1;
      end
      wait_sent(3000, "CE-T1 setup");
      expect_ids(held, '{0, 1, 2, 3, 4, 5}, "CE-T1 setup");
      release_all(held);
      wait_idle(3000, "CE-T1 setup");
      reset_pulse(1, 0, RESET_CYCLES);
      held.delete();
      for (int i = 0; i < 5; i++) begin
        held.push_back(post(i, 2'd1, 64, next_local(64, 0, 32), next_remote(64, 0)));
        withheld[held[i]] = 1;
      end
      wait_sent(3000, "CE-T1 held gets");
      node = post(6, 2'd0, 128, page_addr(44, 'hFC0), next_remote(128, 0));
      ack_delay_min = 10;
      ack_delay_max = 10;
      cycles(1);
      while (desc_fifo.size() > 0)
        @(posedge core_clk);
      cycles(200);
      expect_id(node, 5, "CE-T1");
      release_all(held);
      wait_idle(3000, "CE-T1");
      check_counters();

      // CE-T2: starts, withheld bytes and a burst of write-backs together
      ack_delay_min = 0;
      ack_delay_max = 0;
      for (int round = 0; round < 4; round++) begin
        ack_hold = 1;
        for (int i = 0; i < 3; i++)
          void'(post(i, 2'd0, 256, next_local(256, 0, 32), next_remote(256, 0)));
        wait_sent(3000, "CE-T2 setup");
        ack_hold = 0;
        for (int i = 0; i < 6; i++) begin
          void'(post(3 + i, 2'd0, 64, next_local(64, round, 32), next_remote(64, 0)));
          void'(post(3 + i, 2'd0, 100 + 30 * round, page_addr(44, 'hFC0 + 8 * round), next_remote(100, round)));
          void'(post(10 + i % 6, 2'd1, 0, next_local(64, 0, 32), next_remote(64, 0)));
        end
        wait_idle(5000, "CE-T2");
      end
      check_counters();

      // CE-T3: an acknowledgment right behind the one that completes its ID
      ack_delay_min = 4;
      ack_delay_max = 30;
      ack_hold = 1;
      node = post(0, 2'd0, 64, next_local(64, 0, 32), next_remote(64, 0));
      wait_sent(2000, "CE-T3");
      t = transfer_of(node);
      drop_acks(node);
      count = model.stray_exact;
      ack_inject.push_back(ack_word(t, 64, t.generation));
      ack_inject.push_back(ack_word(t, 64, t.generation));
      wait_idle(1000, "CE-T3");
      if (model.stray_exact != count + 1)
        fail("CE-T3: second acknowledgment not taken as stray");

      // CE-M1: line 0 acknowledged twice, then line 1 is stray
      node = post(0, 2'd0, 128, next_local(128, 0, 32), next_remote(128, 0));
      wait_sent(2000, "CE-M1");
      t = transfer_of(node);
      drop_acks(node);
      ack_inject.push_back(ack_word(t, 64, t.generation));
      ack_inject.push_back(ack_word(t, 64, t.generation));
      wait_idle(1000, "CE-M1");
      ack_inject.push_back(ack_word(t, 64, t.generation));
      wait_idle(1000, "CE-M1 stray");

      // CE-M2: a first acknowledgment of 128 completes, one of 192 over-counts
      node = post(1, 2'd0, 128, next_local(128, 0, 32), next_remote(128, 0));
      wait_sent(2000, "CE-M2");
      t = transfer_of(node);
      drop_acks(node);
      ack_inject.push_back(ack_word(t, 128, t.generation));
      wait_idle(1000, "CE-M2");
      ack_inject.push_back(ack_word(t, 64, t.generation));
      wait_idle(1000, "CE-M2 stray");
      node = post(1, 2'd0, 128, next_local(128, 0, 32), next_remote(128, 0));
      wait_sent(2000, "CE-M2 over-count");
      t = transfer_of(node);
      drop_acks(node);
      ack_inject.push_back(ack_word(t, 192, t.generation));
      wait_idle(1000, "CE-M2 over-count");
      ack_inject.push_back(ack_word(t, 64, t.generation));
      wait_idle(1000, "CE-M2 over-count stray");
      ack_hold = 0;
      check_counters();

      // CE-M3: a poisoned transfer keeps its ID until its count reaches zero
      node = post(0, 2'd0, 128, page_addr(20, 'h0), next_remote(128, 0));
      void'(model.translate(page_addr(20, 'h0), pa));
      model.error_line[pa] = 1;
      withheld[node] = 1;
      wait_sent(2000, "CE-M3");
      poisoned = transfer_of(node);

      // every other ID is held by a one-line get, so the next start waits
      held.delete();
      for (int i = 0; i < 127; i++) begin
        held.push_back(post(1 + i % 15, 2'd1, 64, next_local(64, 0, 32), next_remote(64, 0)));
        withheld[held[i]] = 1;
      end
      wait_sent(5000, "CE-M3 held gets");
      check_in_flight(128, "CE-M3");
      new_node = post(1, 2'd1, 64, next_local(64, 0, 32), next_remote(64, 0));
      withheld[new_node] = 1;
      cycles(400);
      waiting = transfer_of(new_node);
      if (waiting == null)
        fail("CE-M3: transfer not posted");
      else if (waiting.id_bound || waiting.packets_seen > 0)
        fail("CE-M3: a transfer started while all 128 IDs were in flight");
      withheld.delete(node);
      wait_sent(3000, "CE-M3 waiting get");
      wait_completed(poisoned, 1000, "CE-M3");
      if (!poisoned.completed || !poisoned.read_error)
        fail("CE-M3: the poisoned transfer did not complete with the read-error status");
      if (waiting.id != poisoned.id)
        fail($sformatf("CE-M3: the waiting transfer took ID %0d, expected the poisoned transfer's %0d", waiting.id, poisoned.id));
      held.push_back(new_node);
      model.error_line.delete();

      // Three IDs are freed in consecutive cycles while three starts wait,
      // so the starts come back to back and each must skip the ID that the
      // one before it is taking.
      waiters.delete();
      for (int i = 0; i < 3; i++)
        waiters.push_back(post(1 + i, 2'd1, 64, next_local(64, 0, 32), next_remote(64, 0)));
      cycles(300);
      foreach (waiters[i])
        if (transfer_of(waiters[i]).id_bound)
          fail("ID reuse: a transfer started while all 128 IDs were in flight");
      freed.delete();
      foreach (held[i]) begin
        t = transfer_of(held[i]);
        if (t.id == 7'd17 || t.id == 7'd50 || t.id == 7'd90) begin
          freed.push_back(int'(t.id));
          withheld.delete(held[i]);
        end
      end
      if (freed.size() != 3)
        fail("ID reuse: IDs 17, 50 and 90 were not all held");
      wait_sent(3000, "ID reuse");
      expect_ids(waiters, freed, "ID reuse");
      full_table_cases(waiters);
      release_all(held);
      release_all(waiters);
      wait_idle(5000, "ID reuse");
      check_counters();

      start_wait_case();
      id_reuse_cases();

      // CE-M4: an acknowledgment held over seven core resets stays stale
      old_node = post(2, 2'd0, 64, next_local(64, 0, 32), next_remote(64, 0));
      withheld[old_node] = 1;
      wait_sent(2000, "CE-M4");
      for (int i = 0; i < 7; i++) begin
        reset_pulse(1, 0, RESET_CYCLES);
        check_status(model.generation);
      end
      new_node = post(2, 2'd0, 64, next_local(64, 0, 32), next_remote(64, 0));
      withheld[new_node] = 1;
      wait_sent(2000, "CE-M4 new put");
      expect_id(new_node, 0, "CE-M4");
      withheld.delete(old_node);
      cycles(100);
      t = transfer_of(new_node);
      if (t == null)
        fail("CE-M4: transfer not posted");
      else if (t.retired || model.stale_exact + model.stale_or_stray != 1)
        fail("CE-M4: the held acknowledgment was not dropped as stale");
      withheld.delete(new_node);
      wait_idle(2000, "CE-M4");
      check_counters();

      // CE-M5: both resets together clear the generation
      reset_pulse(1, 0, RESET_CYCLES);
      check_status(model.generation);
      reset_pulse(1, 1, RESET_CYCLES);
      check_status(3'd0);
      bring_up(32);
      void'(post(3, 2'd0, 64, next_local(64, 0, 32), next_remote(64, 0)));
      wait_idle(2000, "CE-M5");

      // CE-M6: a control reset alone keeps the generation
      old_node = post(4, 2'd0, 64, next_local(64, 0, 32), next_remote(64, 0));
      withheld[old_node] = 1;
      wait_sent(2000, "CE-M6 old put");
      reset_pulse(1, 0, RESET_CYCLES);
      new_node = post(4, 2'd0, 64, next_local(64, 0, 32), next_remote(64, 0));
      withheld[new_node] = 1;
      wait_sent(2000, "CE-M6 new put");
      reset_pulse(0, 1, RESET_CYCLES);
      check_status(3'd1);
      set_queues(16'hFFFF);
      set_enable(1);
      count = model.stale_exact + model.stale_or_stray;
      withheld.delete(old_node);
      cycles(100);
      if (model.stale_exact + model.stale_or_stray != count + 1)
        fail("CE-M6: the generation-0 acknowledgment was not dropped as stale");
      withheld.delete(new_node);
      wait_idle(2000, "CE-M6");
      check_counters();

      withheld_hold_case();
    endtask

    // Four gets stopped at a page crossing are loaded two cycles apart behind
    // a stream of write-backs, followed by four gets on an invalid page, so
    // each round has eight withheld counts and ack_ready must be low in
    // exactly eight cycles, however the counts fall against the stream and
    // the starts. A run of low cycles is then at least one and at most eight
    // long. The stream's start is swept over the cycles around the loads.
    task withheld_hold_case();
      int          puts[$];
      bte_transfer streams[$];
      int          run;
      int          longest;
      int          low;
      ack_delay_min = 0;
      ack_delay_max = 0;
      longest = 0;
      for (int delay = 6; delay <= 14; delay++) begin
        ack_hold = 1;
        puts.delete();
        streams.delete();
        for (int i = 0; i < 2; i++)
          puts.push_back(post(i, 2'd0, 4096, next_local(4096, 0, 32), next_remote(4096, 0)));
        wait_sent(3000, "withheld hold, puts");
        foreach (puts[i]) begin
          streams.push_back(transfer_of(puts[i]));
          drop_acks(puts[i]);
        end
        ack_hold = 0;
        set_enable(0);
        for (int i = 0; i < 4; i++)
          void'(post(3 + i, 2'd1, 128, page_addr(44, 'hFC0), next_remote(128, 0)));
        for (int i = 0; i < 4; i++)
          void'(post(7 + i, 2'd1, 64, page_addr(45, 'h100), next_remote(64, 0)));
        wait_posted(2000);
        fork
          begin
            cycles(delay);
            for (int k = 0; k < 64; k++)
              foreach (streams[i])
                ack_inject.push_back(ack_word(streams[i], 64, streams[i].generation));
          end
          set_enable(1);
          begin
            run = 0;
            low = 0;
            while (!quiet()) begin
              @(posedge core_clk);
              run = seen_ack_ready ? 0 : run + 1;
              low = low + (seen_ack_ready ? 0 : 1);
              if (run > longest)
                longest = run;
            end
          end
        join
        cycles(4);
        if (low != 8)
          fail($sformatf("withheld hold: ack_ready low in %0d cycles for eight withheld counts (stream %0d cycles in)", low, delay));
      end
      $display("bench: eight withheld counts held ack_ready low for at most %0d cycles in a row", longest);
      if (longest < 1 || longest > 8)
        fail($sformatf("withheld hold: ack_ready stayed low for %0d cycles in a row, expected 1 to 8", longest));
      check_counters();
    endtask

    // live transfer that holds an ID
    function int holder(int id);
      foreach (model.live[i])
        if (model.live[i].id_bound && int'(model.live[i].id) == id && !model.live[i].retired)
          return int'(model.live[i].node);
      return -1;
    endfunction

    // The holder's remaining bytes go in as one injected acknowledgment.
    function void free_id(int id);
      bte_transfer t;
      t = transfer_of(holder(id));
      if (t == null)
        fail($sformatf("no transfer holds ID %0d", id));
      else begin
        drop_acks(int'(t.node));
        ack_inject.push_back(ack_word(t, t.expected_bytes - t.acked, t.generation));
      end
    endfunction

    function void drop_one_ack(int node);
      foreach (ack_pending[i])
        if (ack_pending[i].node == node) begin
          ack_pending.delete(i);
          return;
        end
    endfunction

    task expect_waiting(int nodes[$], int settle, string what);
      cycles(settle);
      foreach (nodes[i])
        if (transfer_of(nodes[i]) == null || transfer_of(nodes[i]).id_bound)
          fail($sformatf("%s: a transfer started while all 128 IDs were in flight", what));
    endtask

    task wait_accepted(int count, int timeout, string what);
      int start;
      start = cycle;
      while (acks_accepted < count) begin
        @(posedge core_clk);
        if (cycle - start > timeout)
          fail($sformatf("%s: injected acknowledgments not taken", what));
      end
    endtask

    // Cases that need every ID in flight and starts waiting in the contexts.
    // Starts and the offered ID are not seen at the ports, so the cases
    // check the ID each waiting transfer carries and when its request leaves.
    task full_table_cases(int waiters[$]);
      bte_transfer t;
      bte_transfer late;
      bte_transfer owner;
      int          mine[$];
      int          group[$];
      int          node;
      int          count;
      int          stray;
      int          delay;
      int          run;
      int          longest;
      int          puts[$];
      int          pause;
      int          first_ack;
      logic [2:0]  generation;

      // every ID in flight again
      foreach (waiters[i])
        while (!transfer_of(waiters[i]).retired)
          @(posedge core_clk);
      cycles(10);
      for (int i = 0; i < 3; i++) begin
        mine.push_back(post(13 + i, 2'd1, 64, next_local(64, 0, 32), next_remote(64, 0)));
        withheld[mine[i]] = 1;
      end
      wait_sent(2000, "full table");
      check_in_flight(128, "full table");
      generation = model.generation;

      // A start waiting with no ID free takes a freed ID five cycles after
      // the acknowledgment that frees it: port register, accept, update,
      // record and search. A get's request then leaves four cycles after its
      // start. The offered ID reads 127 while none is free, so the header
      // also shows that the ID is taken in the start cycle and not while the
      // start waits.
      node = post(12, 2'd1, 64, next_local(64, 0, 32), next_remote(64, 0));
      withheld[node] = 1;
      mine.push_back(node);
      expect_waiting('{node}, 200, "freed ID");
      count = acks_accepted;
      free_id(37);
      wait_accepted(count + 1, 200, "freed ID");
      wait_sent(500, "freed ID");
      expect_id(node, 37, "freed ID");
      delay = transfer_of(node).first_packet_cycle - ack_accept_cycle;
      if (delay != 9)
        fail($sformatf("freed ID: request left %0d cycles after the freeing acknowledgment, expected 9", delay));

      // Late acknowledgment of the same generation, accepted from one cycle
      // before to two cycles after the record of its transfer, whose ID a
      // waiting start takes two cycles after the record. Stale
      // acknowledgments fill the cycles between. The first two are stray. The
      // last two complete the new transfer, so its own acknowledgments are
      // dropped from the network and another get takes the ID. The reference
      // model cannot tell these apart, because it sees the new transfer's ID
      // only on its first request.
      for (int k = 0; k < 4; k++) begin
        node = post(8 + k, 2'd1, 128, next_local(128, 0, 32), next_remote(128, 0));
        withheld[node] = 1;
        mine.push_back(node);
        expect_waiting('{node}, 150, "late acknowledgment");
        owner = transfer_of(holder(40 + k));
        count = acks_accepted;
        free_id(40 + k);
        for (int f = 0; f <= k; f++)
          ack_inject.push_back({32'h0, 16'd64, 6'h0, generation + 3'd1, 7'd100});
        ack_inject.push_back(ack_word(owner, 128, generation));
        stray = model.stray_exact;
        wait_accepted(count + k + 3, 200, "late acknowledgment");
        late = transfer_of(node);
        if (model.stray_exact != stray + 1)
          fail($sformatf("late acknowledgment %0d cycles after the record: the reference model applied it", k - 1));
        if (k >= 2) begin
          model.stray_exact = stray;
          late.acked = late.acked + 128;
          late.retired = 1;
        end
        wait_sent(500, "late acknowledgment");
        expect_id(node, 40 + k, "late acknowledgment");
        if (k >= 2) begin
          drop_acks(node);
          node = post(8 + k, 2'd1, 64, next_local(64, 0, 32), next_remote(64, 0));
          withheld[node] = 1;
          mine.push_back(node);
          wait_sent(500, "late acknowledgment, ID taken again");
          expect_id(node, 40 + k, "late acknowledgment, ID taken again");
        end
      end

      // Control reset alone while a context waits at its start. The loaded
      // descriptor still starts and completes, and one posted during the
      // reset waits until the queues are enabled again.
      node = post(0, 2'd1, 64, next_local(64, 0, 32), next_remote(64, 0));
      expect_waiting('{node}, 150, "control reset, waiting start");
      reset_pulse(0, 1, RESET_CYCLES);
      group.delete();
      group.push_back(post(0, 2'd1, 64, next_local(64, 0, 32), next_remote(64, 0)));
      withheld[group[0]] = 1;
      mine.push_back(group[0]);
      free_id(70);
      wait_completed(transfer_of(node), 1000, "control reset, waiting start");
      expect_id(node, 70, "control reset, waiting start");
      expect_waiting(group, 300, "control reset, later descriptor");
      set_queues(16'hFFFF);
      set_enable(1);
      wait_sent(1000, "control reset, later descriptor");
      expect_id(group[0], 70, "control reset, later descriptor");

      // Four waiting gets start back to back on IDs 5, 6, 7 and 2. ID 2's
      // record is written in the cycle the second start takes 6, so it is
      // offered only to the fourth.
      group.delete();
      for (int i = 0; i < 4; i++) begin
        group.push_back(post(2, 2'd1, 64, next_local(64, 0, 32), next_remote(64, 0)));
        withheld[group[i]] = 1;
        mine.push_back(group[i]);
      end
      expect_waiting(group, 200, "back-to-back starts");
      free_id(5);
      free_id(6);
      free_id(7);
      free_id(2);
      wait_sent(500, "back-to-back starts");
      for (int i = 0; i < 4; i++)
        expect_id(group[i], (i == 3) ? 2 : 5 + i, "back-to-back starts");

      // Two long puts whose acknowledgments alternate in every cycle, so that
      // every update writes back and no write-back is skipped. IDs 8 to 15
      // are freed ahead of the stream, because each freeing acknowledgment
      // would let the queue write a count. Eight gets posted behind the
      // stream take them, and their counts fill the initial-count queue and
      // stay there while the stream lasts. ack_ready stays high, because no
      // count is withheld. The eighth get's first acknowledgment is sent as
      // soon as its request leaves, so it finds the count still in the queue
      // and the RAM word of ID 15 still holding the 64 bytes of the ID's last
      // transfer.
      free_id(60);
      free_id(61);
      puts.delete();
      for (int i = 0; i < 2; i++) begin
        puts.push_back(post(6, 2'd0, 4096, next_local(4096, 0, 32), next_remote(4096, 0)));
        withheld[puts[i]] = 1;
        mine.push_back(puts[i]);
      end
      wait_sent(3000, "write-back stream, puts");
      expect_ids(puts, '{60, 61}, "write-back stream, puts");
      foreach (puts[i])
        drop_acks(puts[i]);
      count = acks_accepted;
      for (int id = 8; id < 16; id++)
        free_id(id);
      wait_accepted(count + 8, 200, "write-back stream, freed IDs");
      cycles(10);
      for (int i = 0; i < 64; i++) begin
        ack_inject.push_back(ack_word(transfer_of(puts[0]), 64, generation));
        ack_inject.push_back(ack_word(transfer_of(puts[1]), 64, generation));
      end
      group.delete();
      for (int i = 0; i < 8; i++) begin
        group.push_back(post(0, 2'd1, (i == 7) ? 128 : 64, next_local(128, 0, 32), next_remote(128, 0)));
        withheld[group[i]] = 1;
        mine.push_back(group[i]);
      end
      run = 0;
      longest = 0;
      first_ack = -1;
      while (ack_inject.size() > 0 || ack_valid) begin
        @(posedge core_clk);
        run = seen_ack_ready ? 0 : run + 1;
        if (run > longest)
          longest = run;
        t = transfer_of(group[7]);
        if (t != null) begin
          if (first_ack == -1 && t.packets_seen > 0) begin
            ack_inject.push_front(ack_word(t, 64, generation));
            first_ack = 0;
          end
          if (first_ack == 0 && t.acked > 0)
            first_ack = cycle;
        end
      end
      pause = ack_accept_cycle;
      wait_sent(500, "write-back stream");
      for (int i = 0; i < 8; i++) begin
        expect_id(group[i], 8 + i, "write-back stream");
        if (transfer_of(group[i]).first_packet_cycle > pause)
          fail($sformatf("write-back stream: get %0d of eight did not start while the stream lasted", i + 1));
      end
      $display("bench: write-back stream held ack_ready low for %0d cycles in a row", longest);
      if (longest != 0)
        fail($sformatf("write-back stream: ack_ready low for %0d cycles in a row with no count withheld", longest));
      t = transfer_of(group[7]);
      if (first_ack <= 0 || first_ack >= pause)
        fail("write-back stream: the eighth get's first acknowledgment did not arrive while the stream lasted");
      if (t.acked != 64 || t.retired)
        fail("write-back stream: the eighth get's first acknowledgment was not counted");
      drop_one_ack(group[7]);
      release_all(mine);
    endtask

    // Nine gets posted together behind two long puts whose acknowledgments
    // alternate in every cycle. Every update writes back, so the first eight
    // counts fill the initial-count queue and the ninth get must not start
    // until the stream pauses. The stream stops one pair short of the puts'
    // last acknowledgments, so that the pause is an idle ack port rather
    // than a completion. The gets find their IDs free, because an
    // acknowledgment that frees an ID also frees a cycle of the write port,
    // and an acknowledgment of a waiting count takes it from the queue.
    task start_wait_case();
      int          puts[$];
      int          gets[$];
      bte_transfer t;
      bte_transfer ninth;
      int          count;
      int          run;
      int          longest;
      int          pause;
      ack_delay_min = 0;
      ack_delay_max = 0;
      for (int i = 0; i < 2; i++) begin
        puts.push_back(post(6, 2'd0, 4096, next_local(4096, 0, 32), next_remote(4096, 0)));
        withheld[puts[i]] = 1;
      end
      wait_sent(3000, "start wait, puts");
      foreach (puts[i])
        drop_acks(puts[i]);
      for (int k = 0; k < 63; k++)
        foreach (puts[i])
          ack_inject.push_back(ack_word(transfer_of(puts[i]), 64, transfer_of(puts[i]).generation));
      count = acks_accepted;
      wait_accepted(count + 4, 200, "start wait, stream");
      for (int i = 0; i < 9; i++) begin
        gets.push_back(post(2, 2'd1, 64, next_local(64, 0, 32), next_remote(64, 0)));
        withheld[gets[i]] = 1;
      end

      run = 0;
      longest = 0;
      while (ack_inject.size() > 0 || ack_valid) begin
        @(posedge core_clk);
        run = seen_ack_ready ? 0 : run + 1;
        if (run > longest)
          longest = run;
      end
      pause = ack_accept_cycle;
      if (longest != 0)
        fail($sformatf("start wait: ack_ready low for %0d cycles in a row with no count withheld", longest));
      for (int i = 0; i < 8; i++) begin
        t = transfer_of(gets[i]);
        if (t.packets_seen == 0 || t.first_packet_cycle > pause)
          fail($sformatf("start wait: get %0d of nine did not start while the stream lasted", i + 1));
      end

      // the ninth starts once the write port is free, with its own count
      ninth = transfer_of(gets[8]);
      wait_sent(500, "start wait, ninth get");
      $display("bench: stream of write-backs ended in cycle %0d, ninth get's request left in cycle %0d", pause,
               ninth.first_packet_cycle);
      if (ninth.first_packet_cycle <= pause)
        fail($sformatf("start wait: the ninth get's request left in cycle %0d, before the stream paused after cycle %0d",
                       ninth.first_packet_cycle, pause));
      release_all(gets);
      wait_completed(ninth, 1000, "start wait, ninth get");
      if (ninth.acked != 64 || ninth.overcount || ninth.read_error || ninth.fault || ninth.invalid)
        fail("start wait: the ninth get did not complete with its 64 bytes and a zero status");
      foreach (puts[i])
        ack_inject.push_back(ack_word(transfer_of(puts[i]), 64, transfer_of(puts[i]).generation));
      release_all(puts);
      wait_idle(2000, "start wait");
      check_counters();
    endtask

    // acknowledgments that reach a reused ID, and IDs reused while nearly
    // every cycle writes a count back
    task id_reuse_cases();
      bte_transfer first;
      bte_transfer second;
      int          node;
      int          old_node;
      int          count;
      int          hold_cycles;
      int          low;
      int          uses[int];
      int          reused;
      int          puts[$];

      // a late acknowledgment of the same generation counts against the
      // ID's next transfer
      ack_delay_min = 4;
      ack_delay_max = 30;
      node = post(5, 2'd1, 64, next_local(64, 0, 32), next_remote(64, 0));
      wait_idle(2000, "late acknowledgment, first get");
      expect_id(node, 0, "late acknowledgment, first get");
      first = transfer_of(node);
      node = post(5, 2'd1, 128, next_local(128, 0, 32), next_remote(128, 0));
      withheld[node] = 1;
      wait_sent(2000, "late acknowledgment, second get");
      expect_id(node, 0, "late acknowledgment, reused ID");
      second = transfer_of(node);
      ack_inject.push_back(ack_word(first, 128, first.generation));
      wait_completed(second, 1000, "late acknowledgment");
      count = model.stray_exact;
      withheld.delete(node);
      wait_idle(2000, "late acknowledgment");
      if (model.stray_exact != count + 2)
        fail("late acknowledgment: the reused ID's own acknowledgments were not stray");
      check_counters();

      // an acknowledgment of the old generation for an ID that is live again
      node = post(6, 2'd1, 64, next_local(64, 0, 32), next_remote(64, 0));
      withheld[node] = 1;
      wait_sent(2000, "old generation, first get");
      expect_id(node, 0, "old generation, first get");
      old_node = node;
      reset_pulse(1, 0, RESET_CYCLES);
      check_status(model.generation);
      node = post(6, 2'd1, 64, next_local(64, 0, 32), next_remote(64, 0));
      withheld[node] = 1;
      wait_sent(2000, "old generation, second get");
      expect_id(node, 0, "old generation, reused ID");
      withheld.delete(old_node);
      cycles(100);
      if (model.stale_exact != 1 || transfer_of(node).retired)
        fail("old generation: the acknowledgment was not dropped as stale while its ID was live");
      withheld.delete(node);
      wait_idle(2000, "old generation");
      check_counters();

      // An old-generation acknowledgment right behind a current one of the
      // same ID must not take over its write-back.
      node = post(6, 2'd1, 192, next_local(192, 0, 32), next_remote(192, 0));
      withheld[node] = 1;
      wait_sent(2000, "write-back behind an old generation");
      second = transfer_of(node);
      drop_acks(node);
      withheld.delete(node);
      ack_inject.push_back(ack_word(second, 64, second.generation));
      ack_inject.push_back(ack_word(second, 64, second.generation + 3'd1));
      ack_inject.push_back(ack_word(second, 64, second.generation));
      ack_inject.push_back(ack_word(second, 64, second.generation));
      wait_idle(2000, "write-back behind an old generation");
      if (second.overcount || model.stale_exact != 2)
        fail("write-back behind an old generation: the count was lost or the acknowledgment was not stale");
      check_counters();

      // Acknowledgments of eight puts interleave, so nearly every cycle
      // writes a count back, while one-line gets and empty descriptors
      // start, complete and hand their low IDs on. The eight empty
      // descriptors are the only withheld counts, so ack_ready is low in
      // exactly eight cycles.
      ack_delay_min = 0;
      ack_delay_max = 0;
      ack_hold = 1;
      released.delete();
      puts.delete();
      for (int i = 0; i < 8; i++)
        puts.push_back(post(i, 2'd0, 1024, next_local(1024, 0, 32), next_remote(1024, 0)));
      wait_sent(4000, "interleaved write-backs, puts");
      node = next_node;
      ack_hold = 0;
      for (int i = 0; i < 40; i++)
        void'(post(8 + i % 8, 2'd1, (i % 5 == 4) ? 0 : 64, next_local(64, 0, 32), next_remote(64, 0)));
      hold_cycles = 0;
      low = 0;
      count = 0;
      while (!quiet()) begin
        @(posedge core_clk);
        if (ack_valid && !seen_ack_ready)
          hold_cycles = hold_cycles + 1;
        if (!seen_ack_ready)
          low = low + 1;
        count = count + 1;
        if (count > 5000)
          fail("interleaved write-backs: traffic did not drain");
      end
      for (int n = node; n < next_node; n++)
        if (transfer_of(n) != null && transfer_of(n).id_bound)
          uses[int'(transfer_of(n).id)] = uses.exists(int'(transfer_of(n).id)) ? uses[int'(transfer_of(n).id)] + 1 : 1;
      reused = 0;
      foreach (uses[id])
        if (uses[id] > 1)
          reused = reused + 1;
      $display("bench: interleaved write-backs: ack_ready low in %0d cycles, %0d with an acknowledgment waiting, %0d IDs reused",
               low, hold_cycles, reused);
      if (hold_cycles == 0 || reused == 0)
        fail("interleaved write-backs: no withheld count held an acknowledgment back, or no ID was reused");
      if (low != 8)
        fail($sformatf("interleaved write-backs: ack_ready low in %0d cycles for eight withheld counts", low));
      check_counters();
    endtask

    // event counters past bit 17
    task stale_acks();
      logic [2:0] old_generation;
      while (stale_sending) begin
        if (ack_inject.size() < 2) begin
          old_generation = model.generation + 3'(random_range(1, 7));
          ack_inject.push_back({32'h0, 16'(random_range(1, 64)), 6'h0, old_generation, 7'(random32())});
        end
        @(posedge core_clk);
      end
    endtask

    // Transfers whose first page is unmapped complete with no read or packet,
    // one every two or three cycles, so 2^17 of them fit in a short run. Each
    // stays within one local line, because one that spans lines loads more
    // slowly. Acknowledgments of an old generation take the free cycles of the
    // ack port.
    task test_counters();
      int total;
      int posted;
      int queue;
      int offset;
      int length;
      max_cycles = 400000;
      total = 132000;
      set_queues(16'hFFFF);
      set_enable(1);
      table_write(8, make_entry(8, 0));

      stale_sending = 1;
      fork
        stale_acks();
      join_none
      posted = 0;
      queue = 0;
      while (posted < total) begin
        if (desc_fifo.size() < 4 && model.outstanding() + desc_fifo.size() < 64) begin
          offset = random_range(0, 4095);
          length = random_range(1, 64 - offset % 64);
          void'(post(queue, chance(70) ? 2'd0 : 2'd1, length, page_addr(8, offset), next_remote(length, 0)));
          queue = (queue + 1) % 16;
          posted = posted + 1;
        end
        @(posedge core_clk);
      end
      wait_posted(1000);
      while (model.stale_exact + model.stale_or_stray <= 32'h2_0000)
        @(posedge core_clk);
      stale_sending = 0;
      wait_idle(2000, "counter flood");

      if (model.completions <= 32'h2_0000 || model.xlate_faults <= 32'h2_0000)
        fail("counter flood ended short of 2^17 transfers");
      $display("bench: %0d completions, %0d translation faults and %0d stale acknowledgments by cycle %0d",
               model.completions, model.xlate_faults, model.stale_exact + model.stale_or_stray, cycle);
      check_counters();
    endtask

  endclass

  bench_tests tests;

  // top-level flow
  initial begin
    core_rst_n = 0;
    ctrl_rst_n = 0;
    core_assert_times.push_back($realtime);
    scan_en = 0;
    scan_in = 16'h0;
    m_axi_arready = 0;
    m_axi_rvalid = 0;
    m_axi_rdata = '0;
    m_axi_rid = 0;
    m_axi_rresp = 0;
    m_axi_rlast = 0;
    tx_ready = 0;
    ack_valid = 0;
    ack_data = 0;
    desc_valid = 0;
    desc_queue = 0;
    desc_data = '0;
    cmpl_ready = 0;
    s_axil_awvalid = 0;
    s_axil_awaddr = 0;
    s_axil_wvalid = 0;
    s_axil_wdata = 0;
    s_axil_wstrb = 0;
    s_axil_bready = 0;
    s_axil_arvalid = 0;
    s_axil_araddr = 0;
    s_axil_rready = 0;
    cycle = 0;
    failed = 0;
    armed = 0;
    running = 0;
    core_age = 0;
    core_up = 0;
    ctrl_age = 0;
    ctrl_up = 0;
    last_phase = 0;
    desc_accepted = 0;
    last_desc_cycle = 0;
    enable_open = 0;
    for (int q = 0; q < 16; q++)
      queue_open[q] = 0;
    next_node = 1;
    local_cursor = 0;
    remote_cursor = 0;
    read_presented = 0;
    for (int i = 0; i < 64; i++)
      read_busy[i] = 0;
    error_beats = 0;
    ar_count = 0;
    acks_accepted = 0;
    ack_accept_cycle = 0;
    put_packets = 0;
    get_packets = 0;
    window_active = 0;
    window_packets = 0;
    window_cycles = 0;
    window_length = 0;
    window_start_node = -1;
    window_gets = 0;
    order_check = 0;
    network_flush = 0;
    axil_done_cycle = -1;
    table_accesses = 0;
    feeding = 0;
    probe_latency = 0;
    probe_max = 0;
    ack_ready_low = 0;
    ack_ready_low_max = 0;
    stale_sending = 0;
    completions_seen = 0;
    axil_write_active = 0;
    axil_read_active = 0;
    tx_waiting = 0;
    ar_waiting = 0;
    cmpl_waiting = 0;
    b_waiting = 0;
    r_waiting = 0;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941177;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0DCD);
    if (random_state == 0)
      random_state = 1;
    max_cycles = 60000;
    model = new();
    tests = new();
    tests.default_settings();
    tests.self_test();

    // both resets low from time 0, so the core ports are low before the first edge
    #(period_ns / 4.0);
    if (core_ports() != 6'b0)
      fail($sformatf("core ports at power-up, before the first edge of core_clk: %s", core_ports_text(core_ports())));

    // both resets from the start, at the minimum length
    repeat (4) @(posedge core_clk);
    armed = 1;
    repeat (RESET_CYCLES - 4) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    ctrl_rst_n = 1;
    core_release_times.push_back($realtime);
    running = 1;
    tests.cycles(8);

    case (test_name)
      "workload":    tests.test_workload();
      "misaligned":  tests.test_misaligned();
      "random":      tests.test_random();
      "queues":      tests.test_queues();
      "registers":   tests.test_registers();
      "errors":      tests.test_errors();
      "resets":      tests.test_resets();
      "handshake_reset": tests.test_handshake_reset();
      "model_cases": tests.test_model_cases();
      "counters":    tests.test_counters();
      "page_mixes":  tests.test_page_mixes();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    if (!failed) begin
      $display("bench: %0d descriptors, %0d put packets, %0d get requests, %0d reads, %0d acks, %0d completions, longest ack_ready low %0d",
               desc_accepted, put_packets, get_packets, ar_count, acks_accepted, completions_seen, ack_ready_low_max);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
