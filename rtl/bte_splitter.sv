// Splitter: SPLIT_CONTEXTS contexts prepare transfers in parallel and issue them
// in transfer order. Contexts are used in a fixed rotation, and five turn
// pointers (load, start, per-transfer entry, read, packet) move around it, so
// every stream keeps transfer order and a turn passes to the next context in the
// cycle after the last item of a transfer. Lookups and bytes withheld leave
// through small output registers, and the local offset of get requests runs on
// here because only the context holding the packet turn uses it.
module bte_splitter #(
    parameter int SPLIT_CONTEXTS = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         enable,
    input  logic [2:0]   generation,

    // descriptor queues
    input  logic         load_valid,
    output logic         load_ready,
    input  logic [3:0]   load_queue,
    input  logic [3:0]   load_slot,
    input  logic [255:0] load_desc,

    // translation
    output logic         lookup_valid,
    input  logic         lookup_ready,
    output logic [8:0]   lookup_index,
    output logic [2:0]   lookup_context,
    input  logic         entry_valid,
    input  logic [2:0]   entry_context,
    input  logic [63:0]  entry_data,

    // tracker
    input  logic         id_valid,
    input  logic [6:0]   next_id,
    output logic         start_valid,
    input  logic         start_ready,
    output logic [3:0]   start_queue,
    output logic [3:0]   start_slot,
    output logic [15:0]  start_tag,
    output logic [23:0]  start_length,
    output logic         withhold_valid,
    input  logic         withhold_ready,
    output logic [6:0]   withhold_id,
    output logic [23:0]  withhold_bytes,
    output logic [1:0]   withhold_fault,

    // host reads
    output logic         rd_valid,
    input  logic         rd_ready,
    output logic [57:0]  rd_addr,
    output logic [1:0]   rd_yield,
    output logic [5:0]   rd_shift,
    output logic         rd_first,

    // header queues and get requests
    output logic         xfer_valid,
    input  logic         xfer_ready,
    output logic [6:0]   xfer_id,
    output logic [2:0]   xfer_generation,
    output logic [15:0]  xfer_node,
    output logic [60:0]  xfer_remote_addr,
    output logic         pkt_valid,
    input  logic         pkt_ready,
    output logic [5:0]   pkt_bytes_m1,
    output logic         pkt_last,
    output logic         get_valid,
    input  logic         get_ready,
    output logic [95:0]  get_header,
    output logic [63:0]  get_local_addr,
    output logic         get_follows,

    output logic [31:0]  count_xlate_faults
);

    localparam int N = SPLIT_CONTEXTS;
    localparam int TURN_BITS = $clog2(N);

    // turn pointers
    logic [TURN_BITS-1:0] load_turn;
    logic [TURN_BITS-1:0] start_turn;
    logic [TURN_BITS-1:0] xfer_turn;
    logic [TURN_BITS-1:0] read_turn;
    logic [TURN_BITS-1:0] packet_turn;

    // per-context signals
    logic [N-1:0] context_idle;
    logic [N-1:0] context_load_take;
    logic [N-1:0] context_start_request;
    logic [N-1:0] context_start_take;
    logic [3:0]   context_start_queue [N];
    logic [3:0]   context_start_slot [N];
    logic [15:0]  context_start_tag [N];
    logic [23:0]  context_start_length [N];
    logic [N-1:0] context_lookup_request;
    logic [8:0]   context_lookup_index [N];
    logic [N-1:0] context_lookup_take;
    logic [N-1:0] context_xfer_valid;
    logic [N-1:0] context_xfer_pass;
    logic [N-1:0] context_read_valid;
    logic [57:0]  context_read_addr [N];
    logic [1:0]   context_read_yield [N];
    logic [N-1:0] context_read_first;
    logic [N-1:0] context_read_pass;
    logic [N-1:0] context_packet_valid;
    logic [N-1:0] context_packet_get;
    logic [5:0]   context_packet_bytes_m1 [N];
    logic [N-1:0] context_packet_last;
    logic [N-1:0] context_packet_segment_first;
    logic [11:0]  context_packet_segment_offset [N];
    logic [N-1:0] context_packet_pass;
    logic [6:0]   context_id [N];
    logic [15:0]  context_node [N];
    logic [60:0]  context_remote_addr [N];
    logic [5:0]   context_shift [N];
    logic [39:0]  context_frame [N];
    logic [N-1:0] context_withhold_request;
    logic [N-1:0] context_withhold_take;
    logic [23:0]  context_withhold_bytes [N];
    logic [N-1:0] context_withhold_invalid;

    // selected by the turns
    logic         packet_valid;
    logic         packet_get;
    logic [5:0]   packet_bytes_m1;
    logic         packet_last;
    logic         packet_segment_first;
    logic [11:0]  packet_segment_offset;
    logic [6:0]   packet_id;
    logic [15:0]  packet_node;
    logic [60:0]  packet_remote_addr;
    logic [39:0]  packet_frame;

    // lookup and withhold output registers
    logic                 lookup_load;
    logic                 lookup_found;
    logic [TURN_BITS-1:0] lookup_pick;
    logic                 withhold_load;
    logic                 withhold_found;
    logic [TURN_BITS-1:0] withhold_pick;

    // running offset of get requests
    logic         get_take;
    logic [11:0]  get_offset_this;
    logic [11:0]  get_offset_run;

    // Only the descriptor fields that the engine uses are taken.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [255:0] descriptor;
    /* verilator lint_on UNUSEDSIGNAL */
    assign descriptor = load_desc;

    // Entry bit 62 is carried to the contexts for the huge-page revision.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0]  entry;
    /* verilator lint_on UNUSEDSIGNAL */
    assign entry = entry_data;

    function automatic logic [TURN_BITS-1:0] following(input logic [TURN_BITS-1:0] turn);
        following = (turn == TURN_BITS'(N - 1)) ? '0 : turn + 1'b1;
    endfunction

    // contexts
    for (genvar c = 0; c < N; c++) begin : g_context
        bte_split_context #(
            .INDEX (c)
        ) u_context (
            .clk                   (clk),
            .rst_n                 (rst_n),
            .scan_en               (scan_en),
            .idle                  (context_idle[c]),
            .load_take             (context_load_take[c]),
            .load_queue            (load_queue),
            .load_slot             (load_slot),
            .load_opcode           (descriptor[1:0]),
            .load_tag              (descriptor[31:16]),
            .load_length           (descriptor[55:32]),
            .load_local_addr       (descriptor[88:64]),
            .load_node             (descriptor[143:128]),
            .load_remote_addr      (descriptor[252:192]),
            .start_request         (context_start_request[c]),
            .start_take            (context_start_take[c]),
            .next_id               (next_id),
            .start_queue           (context_start_queue[c]),
            .start_slot            (context_start_slot[c]),
            .start_tag             (context_start_tag[c]),
            .start_length          (context_start_length[c]),
            .lookup_request        (context_lookup_request[c]),
            .lookup_index          (context_lookup_index[c]),
            .lookup_take           (context_lookup_take[c]),
            .entry_valid           (entry_valid),
            .entry_context         (entry_context),
            .entry_page_valid      (entry[0]),
            .entry_frame           (entry[51:12]),
            .entry_huge            (entry[62]),
            .xfer_turn             (xfer_turn == TURN_BITS'(c)),
            .xfer_ready            (xfer_ready),
            .xfer_valid            (context_xfer_valid[c]),
            .xfer_pass             (context_xfer_pass[c]),
            .read_turn             (read_turn == TURN_BITS'(c)),
            .rd_ready              (rd_ready),
            .read_valid            (context_read_valid[c]),
            .read_addr             (context_read_addr[c]),
            .read_yield            (context_read_yield[c]),
            .read_first            (context_read_first[c]),
            .read_pass             (context_read_pass[c]),
            .packet_turn           (packet_turn == TURN_BITS'(c)),
            .pkt_ready             (pkt_ready),
            .get_ready             (get_ready),
            .packet_valid          (context_packet_valid[c]),
            .packet_get            (context_packet_get[c]),
            .packet_bytes_m1       (context_packet_bytes_m1[c]),
            .packet_last           (context_packet_last[c]),
            .packet_segment_first  (context_packet_segment_first[c]),
            .packet_segment_offset (context_packet_segment_offset[c]),
            .packet_pass           (context_packet_pass[c]),
            .id                    (context_id[c]),
            .node                  (context_node[c]),
            .remote_addr           (context_remote_addr[c]),
            .shift                 (context_shift[c]),
            .frame                 (context_frame[c]),
            .withhold_request      (context_withhold_request[c]),
            .withhold_take         (context_withhold_take[c]),
            .withhold_bytes        (context_withhold_bytes[c]),
            .withhold_invalid      (context_withhold_invalid[c])
        );

        assign context_load_take[c] = load_valid && load_ready && load_turn == TURN_BITS'(c);
        assign context_start_take[c] = start_valid && start_ready && id_valid && start_turn == TURN_BITS'(c);
        assign context_lookup_take[c] = lookup_load && lookup_found && lookup_pick == TURN_BITS'(c);
        assign context_withhold_take[c] = withhold_load && withhold_found && withhold_pick == TURN_BITS'(c);
    end

    // load and start, in rotation
    assign load_ready = enable && context_idle[load_turn];
    assign start_valid = context_start_request[start_turn];
    assign start_queue = context_start_queue[start_turn];
    assign start_slot = context_start_slot[start_turn];
    assign start_tag = context_start_tag[start_turn];
    assign start_length = context_start_length[start_turn];

    // per-transfer header entries
    assign xfer_valid = context_xfer_valid[xfer_turn];
    assign xfer_id = context_id[xfer_turn];
    assign xfer_generation = generation;
    assign xfer_node = context_node[xfer_turn];
    assign xfer_remote_addr = context_remote_addr[xfer_turn];

    // host reads
    assign rd_valid = context_read_valid[read_turn];
    assign rd_addr = context_read_addr[read_turn];
    assign rd_yield = context_read_yield[read_turn];
    assign rd_shift = context_shift[read_turn];
    assign rd_first = context_read_first[read_turn];

    // packets
    assign packet_valid = context_packet_valid[packet_turn];
    assign packet_get = context_packet_get[packet_turn];
    assign packet_bytes_m1 = context_packet_bytes_m1[packet_turn];
    assign packet_last = context_packet_last[packet_turn];
    assign packet_segment_first = context_packet_segment_first[packet_turn];
    assign packet_segment_offset = context_packet_segment_offset[packet_turn];
    assign packet_id = context_id[packet_turn];
    assign packet_node = context_node[packet_turn];
    assign packet_remote_addr = context_remote_addr[packet_turn];
    assign packet_frame = context_frame[packet_turn];

    assign pkt_valid = packet_valid && !packet_get;
    assign pkt_bytes_m1 = packet_bytes_m1;
    assign pkt_last = packet_last;

    // turns
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            load_turn <= '0;
            start_turn <= '0;
            xfer_turn <= '0;
            read_turn <= '0;
            packet_turn <= '0;
        end else begin
            if (load_valid && load_ready) begin
                load_turn <= following(load_turn);
            end
            if (|context_start_take) begin
                start_turn <= following(start_turn);
            end
            if (|context_xfer_pass) begin
                xfer_turn <= following(xfer_turn);
            end
            if (|context_read_pass) begin
                read_turn <= following(read_turn);
            end
            if (|context_packet_pass) begin
                packet_turn <= following(packet_turn);
            end
        end
    end

    // Lookup requests go oldest first, counted from the packet turn, through an
    // output register that holds its request until translation takes it.
    always_comb begin
        lookup_found = 1'b0;
        lookup_pick = '0;
        for (int i = N - 1; i >= 0; i--) begin
            if (context_lookup_request[(int'(packet_turn) + i) % N]) begin
                lookup_found = 1'b1;
                lookup_pick = TURN_BITS'((int'(packet_turn) + i) % N);
            end
        end
    end

    assign lookup_load = !lookup_valid || lookup_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lookup_valid <= 1'b0;
        end else if (lookup_load) begin
            lookup_valid <= lookup_found;
        end
        if (lookup_load) begin
            lookup_index <= context_lookup_index[lookup_pick];
            lookup_context <= 3'(lookup_pick);
        end
    end

    // bytes withheld, any order
    always_comb begin
        withhold_found = 1'b0;
        withhold_pick = '0;
        for (int i = N - 1; i >= 0; i--) begin
            if (context_withhold_request[i]) begin
                withhold_found = 1'b1;
                withhold_pick = TURN_BITS'(i);
            end
        end
    end

    assign withhold_load = !withhold_valid || withhold_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            withhold_valid <= 1'b0;
            count_xlate_faults <= '0;
        end else begin
            if (withhold_load) begin
                withhold_valid <= withhold_found;
            end
            if (withhold_valid && withhold_ready && withhold_fault[0]) begin
                count_xlate_faults <= count_xlate_faults + 32'd1;
            end
        end
        if (withhold_load) begin
            withhold_id <= context_id[withhold_pick];
            withhold_bytes <= context_withhold_bytes[withhold_pick];
            withhold_fault <= {context_withhold_invalid[withhold_pick], !context_withhold_invalid[withhold_pick]};
        end
    end

    // get requests
    assign get_valid = packet_valid && packet_get;
    assign get_take = get_valid && get_ready;
    assign get_offset_this = packet_segment_first ? packet_segment_offset : get_offset_run;

    assign get_header = {
        packet_remote_addr,
        packet_node,
        packet_bytes_m1,
        packet_last,
        1'b0,
        1'b1,
        generation,
        packet_id
    };
    assign get_local_addr = {12'b0, packet_frame, get_offset_this};
    assign get_follows = !packet_segment_first;

    // the next request of a segment starts where this one ends
    always_ff @(posedge clk) begin
        if (get_take) begin
            get_offset_run <= get_offset_this + 12'(packet_bytes_m1) + 12'd1;
        end
    end

endmodule
