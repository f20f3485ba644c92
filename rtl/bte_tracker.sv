// Tracker: hands out the lowest free transfer ID, keeps each live transfer's
// remaining byte count in a 128x64 register file and orders completions per
// queue. Acknowledgments and withheld counts pass a port register, then read
// their count and are registered into the update stage, which subtracts and
// writes the count back unless the next acknowledgment is for the same
// transfer, with a forward register that carries the newest count. New counts
// wait in an eight-entry queue for a cycle without a RAM write-back, and a
// start waits while that queue is full, so acknowledgments are never held for
// it. Completion records wait in a 256-entry ring, indexed by queue and slot,
// until every earlier transfer of their queue has left.
module bte_tracker (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // acknowledgments
    input  logic         ack_valid,
    output logic         ack_ready,
    input  logic [63:0]  ack_data,

    // completions
    output logic         cmpl_valid,
    input  logic         cmpl_ready,
    output logic [127:0] cmpl_data,

    // transfer starts and withheld bytes from the splitter
    output logic         id_valid,
    output logic [6:0]   next_id,
    input  logic         start_valid,
    output logic         start_ready,
    input  logic [3:0]   start_queue,
    input  logic [3:0]   start_slot,
    input  logic [15:0]  start_tag,
    input  logic [23:0]  start_length,
    input  logic         withhold_valid,
    output logic         withhold_ready,
    input  logic [6:0]   withhold_id,
    input  logic [23:0]  withhold_bytes,
    input  logic [1:0]   withhold_fault,
    input  logic [2:0]   generation,

    // poisoned packets from transmit
    input  logic         poison_valid,
    input  logic [6:0]   poison_id,

    // descriptor slot release
    output logic         free_valid,
    output logic [3:0]   free_queue,

    // counters and activity
    output logic [31:0]  count_stale,
    output logic [31:0]  count_stray,
    output logic [31:0]  count_overcount,
    output logic [31:0]  count_completions,
    output logic [7:0]   in_flight_count
);

    localparam int IDS = 128;
    localparam int ENTRIES = 8;
    localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;
    localparam int OUT_DEPTH = 3;

    // count RAM word, also the initial-count queue entry and the forward register
    typedef struct packed {
        logic [15:0] tag;
        logic [3:0]  slot;
        logic [3:0]  queue_index;
        logic [23:0] count;
    } word_t;

    // completion as it leaves, bits 41:16 and 11:0 of cmpl_data
    typedef struct packed {
        logic [2:0]  generation;
        logic [6:0]  id;
        logic [15:0] tag;
        logic [3:0]  status;
        logic [3:0]  slot;
        logic [3:0]  queue_index;
    } event_t;

    // bit of the age order between entries low < high, set when low is older
    function automatic int pair(input int low, input int high);
        return low * (2 * ENTRIES - low - 1) / 2 + high - low - 1;
    endfunction

    // transfer state per ID
    logic [IDS-1:0]     in_flight;
    logic [IDS-1:0]     read_error;
    logic [IDS-1:0]     xlate_fault;
    logic [IDS-1:0]     invalid;
    logic [IDS-1:0]     started_mask;
    logic [IDS-1:0]     completed_mask;
    logic [IDS-1:0]     poisoned_mask;
    logic [IDS-1:0]     faulted_mask;
    logic               start_take;
    logic               id_free;
    logic [IDS-1:0]     id_search;
    logic [6:0]         search_id;
    logic               search_found;
    logic [IDS-1:0]     id_below;
    logic               lower_free;
    logic [IDS-1:0]     search_level_found;
    logic [6:0]         search_level_id [IDS];

    // initial-count queue
    logic [ENTRIES-1:0] queue_valid;
    logic [6:0]         queue_id [ENTRIES];
    word_t              queue_word [ENTRIES];
    logic [PAIRS-1:0]   queue_order;
    logic [ENTRIES-1:0] push;
    logic [ENTRIES-1:0] free_entry;
    logic               queue_full;
    logic [ENTRIES-1:0] queue_taken;
    logic [ENTRIES-1:0] drain_candidates;
    logic [ENTRIES-1:0] drain_pick;
    logic               drain;
    logic [6:0]         drain_id;
    word_t              drain_word;
    word_t              start_word;

    // acknowledgment fields, only the ID, generation and byte count are used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0]        ack_word;
    /* verilator lint_on UNUSEDSIGNAL */

    // port register
    logic               withhold_take;
    logic               network_take;
    logic               port_take;
    logic               port_clk;

    // accept stage
    logic               accept_valid;
    logic [6:0]         accept_id;
    logic [23:0]        accept_bytes;
    logic [1:0]         accept_fault;
    logic               accept_stale;
    logic               accept_new;
    logic               accept_in_flight;
    logic               accept_retiring;
    logic               stale_event;
    logic               stray_event;
    logic               overcount_event;
    logic               accept_follows;
    logic [ENTRIES-1:0] accept_match;
    logic [ENTRIES-1:0] accept_entry;
    logic               accept_forward;
    word_t              accept_queued;
    logic               accept_clk;

    // update stage
    logic               update_valid;
    logic [6:0]         update_id;
    logic [23:0]        update_bytes;
    logic [1:0]         update_fault;
    logic               update_stale;
    logic               update_in_flight;
    logic               update_follows;
    logic               update_forward_hit;
    logic               update_queue_hit;
    logic [ENTRIES-1:0] update_entry;
    word_t              update_queued;
    logic               update_listed;
    logic               update_live;
    word_t              update_word;
    logic [24:0]        difference;
    logic [23:0]        update_count;
    logic [23:0]        above;
    logic [23:0]        level;
    logic               count_above;
    logic               write_back;
    logic               skip_write;
    logic               ram_write_back;
    word_t              update_result;
    logic               completes;
    word_t              written_word;

    // count RAM and forward register
    logic               count_read;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0]        count_rdata;
    logic [33:0]        ring_rdata;
    /* verilator lint_on UNUSEDSIGNAL */
    logic               count_write;
    logic [6:0]         count_waddr;
    word_t              ram_word;
    word_t              forward_word;
    logic               forward_clk;

    // completion record stage
    logic               complete_valid;
    logic [6:0]         complete_id;
    logic [3:0]         complete_queue;
    logic [3:0]         complete_slot;
    logic [15:0]        complete_tag;
    logic               complete_overcount;
    logic [3:0]         complete_status;
    logic               complete_clk;

    // completion order
    logic [255:0]       done;
    logic [255:0]       done_set;
    logic [255:0]       done_clear;
    logic [3:0]         head [16];
    logic [15:0]        head_done;
    logic [15:0]        above_last;
    logic [15:0]        pick_candidates;
    logic [15:0]        pick_onehot;
    logic               pick_found;
    logic [3:0]         pick_winner;
    logic [3:0]         pick_head;
    logic [3:0]         last_queue;
    logic               pick_load;
    logic               pick_valid;
    logic [3:0]         pick_queue;
    logic [3:0]         pick_slot;

    // ring port
    logic               room;
    logic               read_issue;
    logic               read_pending;
    logic [3:0]         read_queue;
    logic [3:0]         read_slot;
    logic               ring_enable;
    logic [7:0]         ring_addr;
    logic [33:0]        ring_wdata;

    // completion output buffer
    event_t             out_entry [OUT_DEPTH];
    event_t             out_head;
    logic [OUT_DEPTH-1:0] out_valid;
    logic [OUT_DEPTH-1:0] out_kept;
    logic [OUT_DEPTH-1:0] out_place;
    event_t             arriving;
    logic               pop;
    logic               out_clk;

    // ID allocation
    // The lowest free ID is found a cycle ahead, so start_ready sees only
    // registers. The search leaves out the offered ID, which may start in this
    // cycle, and keeps it when nothing lower is free and it is not taken.
    assign id_valid = rst_n && id_free;
    assign start_ready = id_valid && !queue_full;
    assign start_take = start_valid && start_ready;
    assign start_word = {start_tag, start_slot, start_queue, start_length};
    assign id_search = ~(in_flight | (id_free ? IDS'(1) << next_id : '0));
    assign id_below = (IDS'(1) << next_id) - IDS'(1);
    assign lower_free = |(id_search & id_below);

    // lowest free ID, a tree of seven levels
    always_comb begin
        search_level_found = id_search;
        for (int id = 0; id < IDS; id = id + 1) begin
            search_level_id[id] = '0;
        end
        for (int span = 1; span < IDS; span = span * 2) begin
            for (int low = 0; low < IDS; low = low + 2 * span) begin
                if (!search_level_found[low]) begin
                    search_level_id[low] = search_level_id[low + span] | 7'(span);
                end
                search_level_found[low] = search_level_found[low] || search_level_found[low + span];
            end
        end
        search_id = search_level_id[0];
        search_found = search_level_found[0];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            next_id <= '0;
            id_free <= 1'b1;
        end else if (start_take || !id_free || lower_free) begin
            next_id <= search_id;
            id_free <= search_found;
        end
    end

    // port register, withheld bytes ahead of the network
    // Holding ack_ready to drain the initial-count queue would lose acknowledgment
    // slots for good, because the network sends them as fast as packets leave.
    // The register keeps the ports off the count RAM's address and write data.
    assign ack_word = ack_data;
    assign ack_ready = rst_n && !withhold_valid;
    assign network_take = ack_valid && ack_ready;
    assign withhold_ready = rst_n;
    assign withhold_take = withhold_valid && withhold_ready;
    assign port_take = withhold_take || network_take;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            accept_valid <= 1'b0;
        end else begin
            accept_valid <= port_take;
        end
    end

    bte_clock_gate u_port_gate (
        .clk       (clk),
        .enable    (port_take),
        .scan_en   (scan_en),
        .gated_clk (port_clk)
    );

    always_ff @(posedge port_clk) begin
        if (withhold_valid) begin
            accept_id <= withhold_id;
            accept_bytes <= withhold_bytes;
            accept_fault <= withhold_fault;
            accept_stale <= 1'b0;
        end else begin
            accept_id <= ack_word[6:0];
            accept_bytes <= {8'd0, ack_word[31:16]};
            accept_fault <= 2'b00;
            accept_stale <= ack_word[9:7] != generation;
        end
    end

    // accept stage
    // The in-flight bit is looked up here, corrected for a start in this cycle
    // and for a completion in the record stage, whose bit clears only at the
    // end of this cycle, and in the update stage for a completion in this
    // cycle, so that the test sees the bits as they stand in the update stage.
    assign accept_new = start_take && next_id == accept_id;
    assign accept_retiring = complete_valid && complete_id == accept_id;
    assign accept_in_flight = (in_flight[accept_id] && !accept_retiring) || accept_new;
    assign accept_follows = update_valid && update_id == accept_id;

    // An entry that leaves the queue in this cycle no longer counts as a hit,
    // because the update stage finds its count in the forward register.
    always_comb begin
        accept_queued = accept_new ? start_word : '0;
        for (int e = 0; e < ENTRIES; e++) begin
            accept_match[e] = queue_valid[e] && queue_id[e] == accept_id;
            accept_entry[e] = (accept_match[e] && !queue_taken[e] && !(drain && drain_pick[e])) || (accept_new && push[e]);
            if (accept_match[e]) begin
                accept_queued = accept_queued | queue_word[e];
            end
        end
    end

    // The forward register will hold this ID next cycle if the update stage
    // writes it back now, or if the queue writes its waiting count now.
    assign accept_forward = write_back ? accept_follows : |(accept_match & drain_pick);

    assign count_read = accept_valid && !accept_stale;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
        end else begin
            update_valid <= accept_valid;
        end
    end

    bte_clock_gate u_accept_gate (
        .clk       (clk),
        .enable    (accept_valid),
        .scan_en   (scan_en),
        .gated_clk (accept_clk)
    );

    always_ff @(posedge accept_clk) begin
        update_id <= accept_id;
        update_bytes <= accept_bytes;
        update_fault <= accept_fault;
        update_stale <= accept_stale;
        update_in_flight <= accept_in_flight;
        update_follows <= accept_follows;
        update_forward_hit <= accept_forward;
        update_queue_hit <= |accept_entry;
        update_entry <= accept_entry;
        update_queued <= accept_queued;
    end

    // update stage
    assign update_listed = update_in_flight && !(update_follows && complete_valid);
    assign update_live = update_valid && !update_stale && update_listed;
    assign ram_word = count_rdata[47:0];

    always_comb begin
        if (update_forward_hit) begin
            update_word = forward_word;
        end else if (update_queue_hit) begin
            update_word = update_queued;
        end else begin
            update_word = ram_word;
        end
    end

    // single-cycle loop: subtract, zero test, write select
    assign difference = {1'b0, update_word.count} - {1'b0, update_bytes};

    // The write select waits only for count > bytes, so the compare is built
    // as a prefix tree of five levels rather than taken from the borrow of the
    // subtract, which synthesis leaves as a ripple.
    assign update_count = update_word.count;

    always_comb begin
        for (int bit_index = 0; bit_index < 24; bit_index++) begin
            above[bit_index] = update_count[bit_index] && !update_bytes[bit_index];
            level[bit_index] = update_count[bit_index] == update_bytes[bit_index];
        end
        for (int span = 1; span < 24; span = span * 2) begin
            for (int low = 0; low + span < 24; low = low + 2 * span) begin
                above[low] = above[low + span] || (level[low + span] && above[low]);
                level[low] = level[low + span] && level[low];
            end
        end
        count_above = above[0];
    end

    assign write_back = update_live && count_above;
    assign completes = update_live && !count_above;

    // initial-count queue: the oldest count not taken by this update gets any
    // cycle without a write-back
    assign queue_taken = (update_live && !update_forward_hit) ? update_entry : '0;
    assign drain_candidates = queue_valid & ~queue_taken;

    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            drain_pick[e] = drain_candidates[e];
            for (int j = 0; j < e; j++) begin
                if (drain_candidates[j] && queue_order[pair(j, e)]) begin
                    drain_pick[e] = 1'b0;
                end
            end
            for (int j = e + 1; j < ENTRIES; j++) begin
                if (drain_candidates[j] && !queue_order[pair(e, j)]) begin
                    drain_pick[e] = 1'b0;
                end
            end
        end
    end

    always_comb begin
        drain_id = '0;
        drain_word = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            if (drain_pick[e]) begin
                drain_id = drain_id | queue_id[e];
                drain_word = drain_word | queue_word[e];
            end
        end
    end

    assign drain = !ram_write_back && |drain_pick;

    always_comb begin
        free_entry = '0;
        for (int e = ENTRIES - 1; e >= 0; e--) begin
            if (!queue_valid[e]) begin
                free_entry = ENTRIES'(1) << e;
            end
        end
    end

    assign queue_full = &queue_valid;
    assign push = start_take ? free_entry : '0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_valid <= '0;
        end else begin
            queue_valid <= (queue_valid & ~queue_taken & ~(drain ? drain_pick : '0)) | push;
        end
    end

    // age order, set on push against every other entry
    always_ff @(posedge clk) begin
        for (int low = 0; low < ENTRIES; low++) begin
            for (int high = low + 1; high < ENTRIES; high++) begin
                if (push[high]) begin
                    queue_order[pair(low, high)] <= 1'b1;
                end else if (push[low]) begin
                    queue_order[pair(low, high)] <= 1'b0;
                end
            end
        end
    end

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
        logic       entry_clk;
        logic [6:0] id;
        word_t word;

        bte_clock_gate u_gate (
            .clk       (clk),
            .enable    (push[e]),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            id <= next_id;
            word <= start_word;
        end

        assign queue_id[e] = id;
        assign queue_word[e] = word;
    end

    // count RAM write port: the write-back, or else a waiting initial count
    // A write-back is skipped when the acknowledgment accepted in this cycle
    // is for the same transfer, because that one takes the count from the
    // forward register and writes it itself. The slot goes to the queue.
    assign skip_write = accept_valid && !accept_stale && accept_follows;
    assign ram_write_back = write_back && !skip_write;
    assign update_result = {update_word.tag, update_word.slot, update_word.queue_index, difference[23:0]};
    assign written_word = ram_write_back ? update_result : drain_word;
    assign count_write = ram_write_back || drain;
    assign count_waddr = ram_write_back ? update_id : drain_id;

    bte_sram_1r1w #(
        .DEPTH (IDS),
        .WIDTH (64)
    ) u_counts (
        .clk   (clk),
        .read  (count_read),
        .raddr (accept_id),
        .rdata (count_rdata),
        .write (count_write),
        .waddr (count_waddr),
        .wdata ({16'd0, written_word})
    );

    // The forward register takes the update stage's result whenever it writes
    // back, skipped or not, and otherwise the drained initial count, because a
    // read in the cycle of a write to its address returns the old word. A count
    // drained in a skip cycle goes to the RAM alone, which is safe because the
    // only read in that cycle is of the update stage's own ID.
    bte_clock_gate u_forward_gate (
        .clk       (clk),
        .enable    (update_valid || |queue_valid),
        .scan_en   (scan_en),
        .gated_clk (forward_clk)
    );

    always_ff @(posedge forward_clk) begin
        forward_word <= write_back ? update_result : drain_word;
    end

    // transfer state
    assign started_mask = start_take ? IDS'(1) << next_id : '0;
    // The bit clears from the record stage, a cycle after the zero test, to keep
    // the 128-way clear out of the single-cycle loop.
    assign completed_mask = complete_valid ? IDS'(1) << complete_id : '0;
    assign poisoned_mask = poison_valid ? IDS'(1) << poison_id : '0;
    assign faulted_mask = update_live ? IDS'(1) << update_id : '0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_flight <= '0;
            in_flight_count <= '0;
        end else begin
            in_flight <= (in_flight & ~completed_mask) | started_mask;
            if (start_take && !complete_valid) begin
                in_flight_count <= in_flight_count + 8'd1;
            end else if (complete_valid && !start_take) begin
                in_flight_count <= in_flight_count - 8'd1;
            end
        end
    end

    // status flags, cleared when the ID is taken
    always_ff @(posedge clk) begin
        read_error <= (read_error | poisoned_mask) & ~started_mask;
        xlate_fault <= (xlate_fault | (update_fault[0] ? faulted_mask : '0)) & ~started_mask;
        invalid <= (invalid | (update_fault[1] ? faulted_mask : '0)) & ~started_mask;
    end

    // completion record stage
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            complete_valid <= 1'b0;
        end else begin
            complete_valid <= completes;
        end
    end

    bte_clock_gate u_complete_gate (
        .clk       (clk),
        .enable    (update_valid),
        .scan_en   (scan_en),
        .gated_clk (complete_clk)
    );

    always_ff @(posedge complete_clk) begin
        complete_id <= update_id;
        complete_queue <= update_word.queue_index;
        complete_slot <= update_word.slot;
        complete_tag <= update_word.tag;
        complete_overcount <= difference[24];
    end

    // A poison mark in the record's own cycle is taken as well.
    assign complete_status = {
        invalid[complete_id],
        complete_overcount,
        xlate_fault[complete_id],
        read_error[complete_id] || (poison_valid && poison_id == complete_id)
    };

    assign ring_wdata = {4'd0, complete_status, complete_tag, complete_id, generation};

    // completion order: the head slot of each queue leaves once it is done
    always_comb begin
        for (int q = 0; q < 16; q++) begin
            head_done[q] = done[{4'(q), head[q]}];
            above_last[q] = 4'(q) > last_queue;
        end
    end

    assign pick_candidates = |(head_done & above_last) ? (head_done & above_last) : head_done;
    assign pick_found = |head_done;
    assign pick_load = !pick_valid || read_issue;

    always_comb begin
        pick_onehot = '0;
        for (int q = 15; q >= 0; q--) begin
            if (pick_candidates[q]) begin
                pick_onehot = 16'(1) << q;
            end
        end
    end

    always_comb begin
        pick_winner = '0;
        pick_head = '0;
        for (int q = 0; q < 16; q++) begin
            if (pick_onehot[q]) begin
                pick_winner = pick_winner | 4'(q);
                pick_head = pick_head | head[q];
            end
        end
    end

    always_comb begin
        for (int q = 0; q < 16; q++) begin
            for (int s = 0; s < 16; s++) begin
                done_clear[16 * q + s] = pick_load && pick_onehot[q] && head[q] == 4'(s);
            end
        end
    end

    assign done_set = complete_valid ? 256'(1) << {complete_queue, complete_slot} : '0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done <= '0;
            for (int q = 0; q < 16; q++) begin
                head[q] <= '0;
            end
            last_queue <= '0;
            pick_valid <= 1'b0;
        end else begin
            done <= (done & ~done_clear) | done_set;
            if (pick_load) begin
                for (int q = 0; q < 16; q++) begin
                    if (pick_onehot[q]) begin
                        head[q] <= head[q] + 4'd1;
                    end
                end
                if (pick_found) begin
                    last_queue <= pick_winner;
                end
                pick_valid <= pick_found;
            end
        end
        if (pick_load) begin
            pick_queue <= pick_winner;
            pick_slot <= pick_head;
        end
    end

    // ring port, record writes first
    // A read is issued only when the output buffer has room for it and for the
    // read before it, so cmpl_ready never reaches the ring.
    assign room = !out_valid[OUT_DEPTH-1] && !(out_valid[OUT_DEPTH-2] && read_pending);
    assign read_issue = pick_valid && !complete_valid && room;
    assign ring_enable = complete_valid || read_issue;
    assign ring_addr = complete_valid ? {complete_queue, complete_slot} : {pick_queue, pick_slot};

    bte_sram_1rw #(
        .DEPTH (256),
        .WIDTH (34)
    ) u_ring (
        .clk    (clk),
        .enable (ring_enable),
        .write  (complete_valid),
        .addr   (ring_addr),
        .wdata  (ring_wdata),
        .rdata  (ring_rdata)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= read_issue;
        end
        read_queue <= pick_queue;
        read_slot <= pick_slot;
    end

    // completion output buffer, the head entry drives the port
    assign arriving = {ring_rdata[2:0], ring_rdata[9:3], ring_rdata[25:10], ring_rdata[29:26], read_slot, read_queue};

    assign cmpl_valid = rst_n && out_valid[0];
    assign pop = cmpl_valid && cmpl_ready;

    always_comb begin
        for (int e = 0; e < OUT_DEPTH; e++) begin
            if (e == OUT_DEPTH - 1) begin
                out_kept[e] = out_valid[e] && !pop;
            end else begin
                out_kept[e] = pop ? out_valid[e+1] : out_valid[e];
            end
            if (e == 0) begin
                out_place[e] = read_pending && !out_kept[e];
            end else begin
                out_place[e] = read_pending && !out_kept[e] && out_kept[e-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= '0;
            free_valid <= 1'b0;
        end else begin
            out_valid <= out_kept | out_place;
            free_valid <= pop;
        end
        free_queue <= out_head.queue_index;
    end

    bte_clock_gate u_out_gate (
        .clk       (clk),
        .enable    (read_pending || pop),
        .scan_en   (scan_en),
        .gated_clk (out_clk)
    );

    always_ff @(posedge out_clk) begin
        for (int e = 0; e < OUT_DEPTH; e++) begin
            if (out_place[e]) begin
                out_entry[e] <= arriving;
            end else if (pop && e < OUT_DEPTH - 1) begin
                out_entry[e] <= out_entry[e+1];
            end
        end
    end

    assign out_head = out_entry[0];
    assign cmpl_data = {86'd0, out_head.generation, out_head.id, out_head.tag, 4'd0, out_head.status, out_head.slot, out_head.queue_index};

    // counters, a cycle after their events
    // The events are registered so that a late enable does not become the
    // carry input of a 32-bit increment.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stale_event <= 1'b0;
            stray_event <= 1'b0;
            overcount_event <= 1'b0;
        end else begin
            stale_event <= update_valid && update_stale;
            stray_event <= update_valid && !update_stale && !update_listed;
            overcount_event <= complete_valid && complete_overcount;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count_stale <= '0;
            count_stray <= '0;
            count_overcount <= '0;
            count_completions <= '0;
        end else begin
            if (stale_event) begin
                count_stale <= count_stale + 32'd1;
            end
            if (stray_event) begin
                count_stray <= count_stray + 32'd1;
            end
            if (overcount_event) begin
                count_overcount <= count_overcount + 32'd1;
            end
            if (free_valid) begin
                count_completions <= count_completions + 32'd1;
            end
        end
    end

endmodule
