// One splitter context. It loads a descriptor, starts the transfer with the
// tracker and looks up the first pages while a few cycles of arithmetic work out
// the end line, the rotation and the byte counts of the odd packets. Two walkers
// then step through the local lines, one issuing host reads (puts only) and one
// issuing packets, each only while it holds its turn. Both stop at every local
// page end until the other is there too and the next page's entry is in, so two
// entries cover any transfer, and an invalid entry ends the transfer at that page.
module bte_split_context #(
    parameter int INDEX = 0
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // load
    output logic         idle,
    input  logic         load_take,
    input  logic [3:0]   load_queue,
    input  logic [3:0]   load_slot,
    input  logic [1:0]   load_opcode,
    input  logic [15:0]  load_tag,
    input  logic [23:0]  load_length,
    input  logic [24:0]  load_local_addr,
    input  logic [15:0]  load_node,
    input  logic [60:0]  load_remote_addr,

    // start
    output logic         start_request,
    input  logic         start_take,
    input  logic [6:0]   next_id,
    output logic [3:0]   start_queue,
    output logic [3:0]   start_slot,
    output logic [15:0]  start_tag,
    output logic [23:0]  start_length,

    // translation
    output logic         lookup_request,
    output logic [8:0]   lookup_index,
    input  logic         lookup_take,
    input  logic         entry_valid,
    input  logic [2:0]   entry_context,
    input  logic         entry_page_valid,
    input  logic [39:0]  entry_frame,
    input  logic         entry_huge,

    // per-transfer header entry
    input  logic         xfer_turn,
    input  logic         xfer_ready,
    output logic         xfer_valid,
    output logic         xfer_pass,

    // reads
    input  logic         read_turn,
    input  logic         rd_ready,
    output logic         read_valid,
    output logic [57:0]  read_addr,
    output logic [1:0]   read_yield,
    output logic         read_first,
    output logic         read_pass,

    // packets and get requests
    input  logic         packet_turn,
    input  logic         pkt_ready,
    input  logic         get_ready,
    output logic         packet_valid,
    output logic         packet_get,
    output logic [5:0]   packet_bytes_m1,
    output logic         packet_last,
    output logic         packet_segment_first,
    output logic [11:0]  packet_segment_offset,
    output logic         packet_pass,

    // transfer fields
    output logic [6:0]   id,
    output logic [15:0]  node,
    output logic [60:0]  remote_addr,
    output logic [5:0]   shift,
    output logic [39:0]  frame,

    // bytes never sent
    output logic         withhold_request,
    input  logic         withhold_take,
    output logic [23:0]  withhold_bytes,
    output logic         withhold_invalid
);

    // Line bits inside a page, as va[20:6]. Page-end tests are masked equalities
    // on these bits so that a 2 MB page only widens the mask.
    localparam logic [14:0] PAGE_LINES = 15'h003f;
    localparam logic [12:0] PAGE_NUMBER = 13'h1fff;

    // control
    logic        busy;
    logic        started;
    logic [3:0]  prepare_step;
    logic        prepared;
    logic        issuing;
    logic        stopped;
    logic [1:0]  withhold_step;
    logic        xfer_done;
    logic        xfer_passed;
    logic        read_done;
    logic        read_passed;
    logic        packet_passed;
    logic        read_segment_done;
    logic        packet_done;
    logic        packet_segment_done;
    logic        lookup_started;
    logic [1:0]  lookup_pending;
    logic        current_present;
    logic        next_present;

    // descriptor
    logic        op_get;
    logic        op_invalid;
    logic [3:0]  queue;
    logic [3:0]  slot;
    logic [15:0] tag;
    logic [23:0] length;
    logic [11:0] start_offset;

    // prepared offsets and byte counts
    logic [24:0] end_byte;
    logic        shift_nonzero;
    logic [5:0]  shift_m1;
    logic        first_line_packet;
    logic [5:0]  remote_end;
    logic        final_flush;
    logic [5:0]  single_first_final;
    logic [5:0]  single_first_page;
    logic [5:0]  single_later_final;

    // translation window
    logic [12:0] lookup_page;
    logic        current_valid;
    logic [39:0] current_frame;
    /* verilator lint_off UNUSEDSIGNAL */
    logic        current_huge;
    logic        next_valid;
    logic [39:0] next_frame;
    logic        next_huge;
    /* verilator lint_on UNUSEDSIGNAL */

    // read walker
    logic [18:0] read_line;
    logic        read_at_end;
    logic        read_page_end;
    logic        read_segment_first;
    logic        read_transfer_first;

    // packet walker
    logic [18:0] packet_line;
    logic        packet_at_end;
    logic        packet_page_end;
    logic        packet_flush_phase;
    logic        packet_segment0;

    logic        context_clk;

    // derived values
    logic [18:0] end_line;
    logic [5:0]  end_offset;
    logic [5:0]  local_start;
    logic [5:0]  remote_start;
    logic        end_known;
    logic        last_lookup;
    logic        lookup_room;
    logic        entry_mine;
    logic        ready_to_issue;
    logic        read_segment_end;
    logic        packet_segment_end;
    logic        segment_sync;
    logic        segment_switch;
    logic        truncate;
    logic        release_context;
    logic        xfer_go;
    logic [18:0] read_line_next;
    logic        read_flush;
    logic        read_packet;
    logic        read_go;
    logic [18:0] packet_line_next;
    logic        packet_flush_here;
    logic        packet_segment_last;
    logic        packet_needs_next;
    logic        packet_ready;
    logic        packet_go;
    logic        packet_step_line;
    logic        packet_skip;
    logic [6:0]  packet_bytes;
    logic [6:0]  packet_remote_low;
    logic [54:0] remote_line_next;

    assign end_line = end_byte[24:6];
    assign end_offset = end_byte[5:0];
    assign local_start = start_offset[5:0];
    assign remote_start = remote_addr[5:0];

    // clock gate, open while the context holds a transfer
    bte_clock_gate u_context_gate (
        .clk       (clk),
        .enable    (busy || load_take || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (context_clk)
    );

    // lookups
    assign end_known = prepare_step[2] || prepare_step[3] || prepared;
    assign last_lookup = ((lookup_page ^ end_byte[24:12]) & PAGE_NUMBER) == '0;
    assign lookup_room = 2'(current_present) + 2'(next_present) + lookup_pending < 2'd2;
    assign lookup_request = busy && !op_invalid && !stopped && lookup_room && (!lookup_started || (end_known && !last_lookup));
    assign lookup_index = lookup_started ? lookup_page[8:0] + 9'd1 : lookup_page[8:0];
    assign entry_mine = entry_valid && entry_context == 3'(INDEX);

    // issue phase
    assign ready_to_issue = busy && started && !issuing && (op_invalid || (prepared && current_present));
    // A walker that takes its last item of the page in this cycle counts as
    // there, so the switch lands on the same edge and the next page's first read
    // follows the page-end read without a gap.
    assign read_segment_end = read_segment_done || read_done || (read_go && read_page_end);
    assign packet_segment_end = packet_segment_done || (packet_go && packet_needs_next);
    assign segment_sync = packet_segment_end && read_segment_end;
    assign segment_switch = segment_sync && next_present && next_valid;
    assign truncate = issuing && !stopped && next_present && !next_valid;
    assign release_context = issuing && xfer_passed && read_passed && packet_passed && !withhold_request && withhold_step == '0 && lookup_pending == '0;

    // per-transfer header entry
    assign xfer_valid = issuing && !xfer_done;
    assign xfer_go = xfer_turn && xfer_valid && xfer_ready;
    assign xfer_pass = xfer_turn && !xfer_passed && (xfer_go || xfer_done);

    // read walker
    assign read_line_next = read_line + 19'd1;
    assign read_flush = read_at_end ? final_flush : (read_page_end && shift_nonzero);
    assign read_packet = !read_transfer_first || first_line_packet;
    assign read_valid = issuing && !read_done && !read_segment_done;
    assign read_go = read_turn && read_valid && rd_ready;
    assign read_pass = read_turn && !read_passed && ((read_go && read_at_end) || read_done);
    assign read_addr = {12'b0, current_frame, read_line[5:0]};
    assign read_first = read_segment_first;

    always_comb begin
        case ({read_packet, read_flush})
            2'b11:   read_yield = 2'd2;
            2'b10:   read_yield = 2'd1;
            2'b01:   read_yield = 2'd3;
            default: read_yield = 2'd0;
        endcase
    end

    // packet walker
    assign packet_line_next = packet_line + 19'd1;
    assign packet_flush_here = packet_at_end ? final_flush : (packet_page_end && shift_nonzero);
    assign packet_segment_last = (packet_at_end || packet_page_end) && (packet_flush_phase || !packet_flush_here);
    assign packet_needs_next = packet_segment_last && !packet_at_end;
    assign packet_last = packet_segment_last && (packet_at_end || !next_valid);
    assign packet_valid = issuing && !packet_done && !packet_segment_done && (op_get || xfer_done) && (!packet_needs_next || next_present);
    assign packet_ready = op_get ? get_ready : pkt_ready;
    assign packet_go = packet_turn && packet_valid && packet_ready;
    assign packet_pass = packet_turn && !packet_passed && ((packet_go && packet_last) || packet_done);
    assign packet_step_line = packet_flush_phase || !packet_flush_here;
    assign packet_get = op_get;
    assign packet_segment_offset = packet_segment0 ? start_offset : 12'h000;

    // Bytes of the packet: full remote lines in the middle, cut at the segment's
    // first and last remote offsets, all chosen from values prepared at load.
    always_comb begin
        case ({packet_segment_first, packet_segment_last})
            2'b11: begin
                if (!packet_segment0) begin
                    packet_bytes_m1 = single_later_final;
                end else if (packet_at_end) begin
                    packet_bytes_m1 = single_first_final;
                end else begin
                    packet_bytes_m1 = single_first_page;
                end
            end
            2'b10:   packet_bytes_m1 = packet_segment0 ? ~remote_start : ~shift;
            2'b01:   packet_bytes_m1 = packet_at_end ? remote_end : shift_m1;
            default: packet_bytes_m1 = 6'd63;
        endcase
    end

    // A get request's remote address runs on in the descriptor's field, which
    // is free once the transfer has started. The line increment is formed
    // ahead and only selected by the carry out of the byte offset.
    assign packet_bytes = {1'b0, packet_bytes_m1} + 7'd1;
    assign packet_remote_low = {1'b0, remote_start} + packet_bytes;
    assign remote_line_next = remote_addr[60:6] + 55'd1;

    // The first line makes no packet of its own when the local offset is above
    // the remote one, so the packet walker starts a line later unless that line
    // also ends the segment (then it gives a flush packet alone).
    assign packet_skip = !first_line_packet && !read_at_end && ((read_line[14:0] & PAGE_LINES) != PAGE_LINES);

    // control registers
    always_ff @(posedge context_clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            started <= 1'b0;
            prepare_step <= '0;
            prepared <= 1'b0;
            issuing <= 1'b0;
            stopped <= 1'b0;
            withhold_step <= '0;
            withhold_request <= 1'b0;
            xfer_done <= 1'b0;
            xfer_passed <= 1'b0;
            read_done <= 1'b0;
            read_passed <= 1'b0;
            read_segment_done <= 1'b0;
            packet_done <= 1'b0;
            packet_passed <= 1'b0;
            packet_segment_done <= 1'b0;
            lookup_started <= 1'b0;
            lookup_pending <= '0;
            current_present <= 1'b0;
            next_present <= 1'b0;
        end else if (load_take) begin
            busy <= 1'b1;
            prepare_step <= 4'b0001;
        end else if (release_context) begin
            busy <= 1'b0;
            started <= 1'b0;
            prepare_step <= '0;
            prepared <= 1'b0;
            issuing <= 1'b0;
            stopped <= 1'b0;
            xfer_done <= 1'b0;
            xfer_passed <= 1'b0;
            read_done <= 1'b0;
            read_passed <= 1'b0;
            read_segment_done <= 1'b0;
            packet_done <= 1'b0;
            packet_passed <= 1'b0;
            packet_segment_done <= 1'b0;
            lookup_started <= 1'b0;
            current_present <= 1'b0;
            next_present <= 1'b0;
        end else begin
            // preparation
            prepare_step <= {prepare_step[2:0], 1'b0};
            if (prepare_step[3]) begin
                prepared <= 1'b1;
            end
            if (start_take) begin
                started <= 1'b1;
            end

            // lookups and answers
            if (lookup_take) begin
                lookup_started <= 1'b1;
            end
            lookup_pending <= lookup_pending + 2'(lookup_take) - 2'(entry_mine);
            if (entry_mine && !current_present) begin
                current_present <= 1'b1;
            end else if (entry_mine) begin
                next_present <= 1'b1;
            end

            // An invalid descriptor or first page sends nothing and gives back
            // every byte at once.
            if (ready_to_issue) begin
                issuing <= 1'b1;
                stopped <= op_invalid || !current_valid;
                withhold_request <= op_invalid || !current_valid;
                xfer_done <= op_invalid || op_get || !current_valid;
                read_done <= op_invalid || op_get || !current_valid;
                packet_done <= op_invalid || !current_valid;
            end

            // per-transfer entry, and each turn passed on exactly once
            if (xfer_go) begin
                xfer_done <= 1'b1;
            end
            if (xfer_pass) begin
                xfer_passed <= 1'b1;
            end
            if (read_pass) begin
                read_passed <= 1'b1;
            end
            if (packet_pass) begin
                packet_passed <= 1'b1;
            end

            // read walker
            if (read_go && read_at_end) begin
                read_done <= 1'b1;
            end else if (read_go && read_page_end) begin
                read_segment_done <= 1'b1;
            end
            if (read_segment_done && stopped) begin
                read_done <= 1'b1;
            end

            // packet walker
            if (packet_go && packet_last) begin
                packet_done <= 1'b1;
            end else if (packet_go && packet_segment_last) begin
                packet_segment_done <= 1'b1;
            end

            // next page
            if (segment_switch) begin
                next_present <= 1'b0;
                read_segment_done <= 1'b0;
                packet_segment_done <= 1'b0;
            end

            // An invalid entry further on stops the transfer at that page, and the
            // bytes from there to the end are given back.
            if (truncate) begin
                stopped <= 1'b1;
                withhold_step <= 2'b01;
            end else begin
                withhold_step <= {withhold_step[0], 1'b0};
            end
            if (withhold_step[1]) begin
                withhold_request <= 1'b1;
            end
            if (withhold_take) begin
                withhold_request <= 1'b0;
            end
        end
    end

    // datapath registers
    always_ff @(posedge context_clk) begin
        // load
        if (load_take) begin
            op_get <= load_opcode == 2'd1;
            op_invalid <= load_opcode[1] || load_length == '0;
            queue <= load_queue;
            slot <= load_slot;
            tag <= load_tag;
            length <= load_length;
            node <= load_node;
            remote_addr <= load_remote_addr;
            start_offset <= load_local_addr[11:0];
            read_line <= load_local_addr[24:6];
            packet_line <= load_local_addr[24:6];
            lookup_page <= load_local_addr[24:12];
        end

        if (start_take) begin
            id <= next_id;
        end

        // preparation: end byte, rotation, then the odd packet sizes
        if (prepare_step[0]) begin
            end_byte <= {read_line, local_start} + {1'b0, length};
            shift <= remote_start - local_start;
        end
        if (prepare_step[1]) begin
            end_byte <= end_byte - 25'd1;
            first_line_packet <= local_start <= remote_start;
            shift_nonzero <= shift != '0;
            shift_m1 <= shift - 6'd1;
        end
        if (prepare_step[2]) begin
            remote_end <= end_offset + shift;
            read_at_end <= read_line == end_line;
            packet_at_end <= read_line_next == end_line;
        end
        if (prepare_step[3]) begin
            final_flush <= remote_end < end_offset;
            single_first_final <= remote_end - remote_start;
            single_first_page <= shift_m1 - remote_start;
            single_later_final <= remote_end - shift;
            read_page_end <= (read_line[14:0] & PAGE_LINES) == PAGE_LINES;
            read_segment_first <= 1'b1;
            read_transfer_first <= 1'b1;
            if (packet_skip) begin
                packet_line <= packet_line_next;
                packet_page_end <= (read_line[14:0] & PAGE_LINES) == (PAGE_LINES - 15'd1);
            end else begin
                packet_at_end <= read_at_end;
                packet_page_end <= (read_line[14:0] & PAGE_LINES) == PAGE_LINES;
            end
            packet_flush_phase <= !first_line_packet && !packet_skip;
            packet_segment_first <= 1'b1;
            packet_segment0 <= 1'b1;
        end

        // lookups and answers
        if (lookup_take && lookup_started) begin
            lookup_page <= lookup_page + 13'd1;
        end
        if (entry_mine && !current_present) begin
            current_valid <= entry_page_valid;
            current_frame <= entry_frame;
            current_huge <= entry_huge;
        end else if (entry_mine) begin
            next_valid <= entry_page_valid;
            next_frame <= entry_frame;
            next_huge <= entry_huge;
        end
        if (segment_switch) begin
            current_valid <= next_valid;
            current_frame <= next_frame;
            current_huge <= next_huge;
        end

        // read walker
        if (read_go) begin
            read_line <= read_line_next;
            read_at_end <= read_line_next == end_line;
            read_page_end <= ((read_line[14:0] ^ (PAGE_LINES - 15'd1)) & PAGE_LINES) == '0;
            read_segment_first <= 1'b0;
            read_transfer_first <= 1'b0;
        end
        if (segment_switch) begin
            read_segment_first <= 1'b1;
        end

        // packet walker
        if (packet_go && packet_step_line) begin
            packet_line <= packet_line_next;
            packet_at_end <= packet_line_next == end_line;
            packet_page_end <= ((packet_line[14:0] ^ (PAGE_LINES - 15'd1)) & PAGE_LINES) == '0;
        end
        if (packet_go && op_get) begin
            remote_addr <= {packet_remote_low[6] ? remote_line_next : remote_addr[60:6], packet_remote_low[5:0]};
        end
        if (packet_go) begin
            packet_flush_phase <= !packet_flush_phase && packet_flush_here;
            packet_segment_first <= 1'b0;
        end
        if (segment_switch) begin
            packet_segment_first <= 1'b1;
            packet_segment0 <= 1'b0;
        end

        // bytes from the faulting page to the end
        if (withhold_step[0]) begin
            length <= {end_byte[23:12] - lookup_page[11:0], end_byte[11:0]};
        end
        if (withhold_step[1]) begin
            length <= length + 24'd1;
        end
    end

    assign idle = !busy;
    assign start_request = busy && !started;
    assign start_queue = queue;
    assign start_slot = slot;
    assign start_tag = tag;
    assign start_length = length;
    assign frame = current_frame;
    assign withhold_bytes = length;
    assign withhold_invalid = op_invalid;

endmodule
