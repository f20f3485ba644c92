// Transmit side. Put packet headers are rebuilt from a per-transfer queue and a
// per-packet queue that the splitter fills ahead of the payload, with the remote
// address carried forward from packet to packet. Put packets and queued get
// requests meet at one select, and the winner goes to tx_* through a skid buffer
// whose outputs come straight from flops.
module bte_tx #(
    parameter int SPLIT_CONTEXTS = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // per-transfer header fields
    input  logic         xfer_valid,
    output logic         xfer_ready,
    input  logic [6:0]   xfer_id,
    input  logic [2:0]   xfer_generation,
    input  logic [15:0]  xfer_node,
    input  logic [60:0]  xfer_remote_addr,

    // per-packet header fields
    input  logic         pkt_valid,
    output logic         pkt_ready,
    input  logic [5:0]   pkt_bytes_m1,
    input  logic         pkt_last,

    // get requests
    input  logic         get_valid,
    output logic         get_ready,
    input  logic [95:0]  get_header,
    input  logic [63:0]  get_local_addr,
    input  logic         get_follows,

    // put payload from the rotator
    input  logic         put_valid,
    output logic         put_ready,
    input  logic [511:0] put_data,
    input  logic         put_poison,

    // transmit port
    output logic         tx_valid,
    input  logic         tx_ready,
    output logic [95:0]  tx_header,
    output logic [511:0] tx_payload,

    // poisoned packet sent, to the tracker
    output logic         poison_valid,
    output logic [6:0]   poison_id
);

    // The per-transfer queue covers 48 cycles of read latency plus 8 of pipeline
    // at the full-rate transfer size, rounded up to whole groups of four entries.
    localparam int FULL_RATE_LINES = (16 + SPLIT_CONTEXTS - 1) / SPLIT_CONTEXTS;
    localparam int XFER_NEEDED = (56 + 2 * FULL_RATE_LINES - 1) / FULL_RATE_LINES;
    localparam int XFER_DEPTH = (XFER_NEEDED + 3) / 4 * 4;
    localparam int XFER_PTR = $clog2(XFER_DEPTH);
    localparam int XFER_BITS = 61 + 16 + 3 + 7;

    localparam int PKT_DEPTH = 64;
    localparam int PKT_GROUP = 8;
    // Get requests go ahead of put packets once GET_FIRST entries wait, so the
    // queue only has to smooth the splitter's bursts of short segments. At two
    // contexts two gets in a row leave no context to read, and a page-crossing
    // get takes two entries, so the queue then holds twice as many.
    localparam int GET_DEPTH = (SPLIT_CONTEXTS == 2) ? 8 : 4;
    localparam int GET_PTR = $clog2(GET_DEPTH);
    localparam int GET_FIRST = 2;
    localparam int GET_FIELDS = 61 + 16 + 6 + 3 + 7 + 52;

    logic         put_take;
    logic         get_take;
    logic [95:0]  get_head_header;
    logic [63:0]  get_head_addr;

    // per-transfer queue
    logic [XFER_BITS-1:0]   xfer_entries [XFER_DEPTH];
    logic [XFER_PTR-1:0]    xfer_write_ptr;
    logic [XFER_PTR-1:0]    xfer_read_ptr;
    logic [XFER_PTR-1:0]    xfer_read_following;
    logic [XFER_PTR:0]      xfer_count;
    logic                   xfer_push;
    logic                   xfer_pop;
    logic [25:0]            xfer_head;
    logic [60:0]            xfer_head_addr;

    assign xfer_ready = (xfer_count != (XFER_PTR + 1)'(XFER_DEPTH));
    assign xfer_push = xfer_valid && xfer_ready;

    for (genvar entry = 0; entry < XFER_DEPTH; entry++) begin : g_xfer_entry
        logic                 entry_clk;
        logic [XFER_BITS-1:0] data;

        bte_clock_gate u_gate (
            .clk       (clk),
            .enable    (xfer_push && xfer_write_ptr == XFER_PTR'(entry)),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            data <= {xfer_remote_addr, xfer_node, xfer_generation, xfer_id};
        end

        assign xfer_entries[entry] = data;
    end

    assign xfer_head = xfer_entries[xfer_read_ptr][25:0];
    assign xfer_read_following = (xfer_read_ptr == XFER_PTR'(XFER_DEPTH - 1)) ? '0 : xfer_read_ptr + 1'b1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            xfer_write_ptr <= '0;
            xfer_read_ptr <= '0;
            xfer_count <= '0;
        end else begin
            if (xfer_push) begin
                xfer_write_ptr <= (xfer_write_ptr == XFER_PTR'(XFER_DEPTH - 1)) ? '0 : xfer_write_ptr + 1'b1;
            end
            if (xfer_pop) begin
                xfer_read_ptr <= xfer_read_following;
            end
            if (xfer_push && !xfer_pop) begin
                xfer_count <= xfer_count + 1'b1;
            end else if (xfer_pop && !xfer_push) begin
                xfer_count <= xfer_count - 1'b1;
            end
        end
    end

    // head remote address in flops
    // The running-address adder starts from this copy, because the queue's read mux
    // in front of it would not fit in the cycle. A push into the slot that becomes
    // the head is taken straight from the input.
    logic xfer_head_load;
    logic xfer_head_bypass;
    logic xfer_head_clk;

    assign xfer_head_bypass = xfer_push && (xfer_write_ptr == (xfer_pop ? xfer_read_following : xfer_read_ptr));
    assign xfer_head_load = xfer_head_bypass || xfer_pop;

    bte_clock_gate u_xfer_head_gate (
        .clk       (clk),
        .enable    (xfer_head_load),
        .scan_en   (scan_en),
        .gated_clk (xfer_head_clk)
    );

    always_ff @(posedge xfer_head_clk) begin
        if (xfer_head_bypass) begin
            xfer_head_addr <= xfer_remote_addr;
        end else begin
            xfer_head_addr <= xfer_entries[xfer_read_following][86:26];
        end
    end

    // per-packet queue, one clock gate per group of eight entries
    logic [6:0] pkt_entries [PKT_DEPTH];
    logic [5:0] pkt_write_ptr;
    logic [5:0] pkt_read_ptr;
    logic [5:0] pkt_read_following;
    logic [6:0] pkt_count;
    logic       pkt_push;
    logic       pkt_pop;
    logic [5:0] head_bytes_m1;
    logic       head_last;

    assign pkt_ready = (pkt_count != 7'(PKT_DEPTH));
    assign pkt_push = pkt_valid && pkt_ready;

    for (genvar group = 0; group < PKT_DEPTH / PKT_GROUP; group++) begin : g_pkt_group
        logic group_clk;

        bte_clock_gate u_gate (
            .clk       (clk),
            .enable    (pkt_push && pkt_write_ptr[5:3] == 3'(group)),
            .scan_en   (scan_en),
            .gated_clk (group_clk)
        );

        for (genvar entry = 0; entry < PKT_GROUP; entry++) begin : g_entry
            logic [6:0] data;

            always_ff @(posedge group_clk) begin
                if (pkt_write_ptr[2:0] == 3'(entry)) begin
                    data <= {pkt_last, pkt_bytes_m1};
                end
            end

            assign pkt_entries[group * PKT_GROUP + entry] = data;
        end
    end

    assign pkt_read_following = pkt_read_ptr + 6'd1;

    // head entry in flops, loaded like the head address above
    always_ff @(posedge clk) begin
        if (pkt_push && pkt_write_ptr == (pkt_pop ? pkt_read_following : pkt_read_ptr)) begin
            {head_last, head_bytes_m1} <= {pkt_last, pkt_bytes_m1};
        end else if (pkt_pop) begin
            {head_last, head_bytes_m1} <= pkt_entries[pkt_read_following];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pkt_write_ptr <= '0;
            pkt_read_ptr <= '0;
            pkt_count <= '0;
        end else begin
            if (pkt_push) begin
                pkt_write_ptr <= pkt_write_ptr + 6'd1;
            end
            if (pkt_pop) begin
                pkt_read_ptr <= pkt_read_following;
            end
            if (pkt_push && !pkt_pop) begin
                pkt_count <= pkt_count + 7'd1;
            end else if (pkt_pop && !pkt_push) begin
                pkt_count <= pkt_count - 7'd1;
            end
        end
    end

    assign pkt_pop = put_take;
    assign xfer_pop = put_take && head_last;

    // running remote address
    // The next packet starts where this one ends. Only the line part can carry, so
    // the 55-bit line address is incremented on its own and picked by the carry.
    logic        continuing;
    logic [60:0] running_addr;
    logic [60:0] packet_addr;
    logic [6:0]  end_offset;
    logic [54:0] next_line;

    assign packet_addr = continuing ? running_addr : xfer_head_addr;
    assign end_offset = {1'b0, packet_addr[5:0]} + {1'b0, head_bytes_m1} + 7'd1;
    assign next_line = packet_addr[60:6] + 55'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            continuing <= 1'b0;
        end else if (put_take) begin
            continuing <= !head_last;
        end
    end

    logic running_clk;

    bte_clock_gate u_running_gate (
        .clk       (clk),
        .enable    (put_take && !head_last),
        .scan_en   (scan_en),
        .gated_clk (running_clk)
    );

    always_ff @(posedge running_clk) begin
        running_addr <= {end_offset[6] ? next_line : packet_addr[60:6], end_offset[5:0]};
    end

    // put packet header
    logic [95:0] put_header;

    assign put_header = {
        packet_addr,
        xfer_head[25:10],
        head_bytes_m1,
        head_last,
        put_poison,
        1'b0,
        xfer_head[9:7],
        xfer_head[6:0]
    };

    // get request queue
    // A request that continues the segment of the request before it is counted into
    // that request's entry while the entry still waits, so that one entry holds a
    // whole segment and a get waiting behind put packets does not hold up its context.
    // The head request is rebuilt in flops, its addresses running on as for puts.
    logic [GET_FIELDS-1:0] get_fields [GET_DEPTH];
    logic [6:0]            get_more [GET_DEPTH];
    logic [5:0]            get_final_bytes_m1 [GET_DEPTH];
    logic                  get_final_last [GET_DEPTH];
    logic [GET_PTR-1:0]    get_write_ptr;
    logic [GET_PTR-1:0]    get_read_ptr;
    logic [GET_PTR-1:0]    get_tail_ptr;
    logic [GET_PTR:0]      get_count;
    logic                  get_push;
    logic                  get_open;
    logic                  get_append;
    logic                  get_bypass;
    logic                  get_store;
    logic                  get_pop;
    logic                  get_pending;
    logic [GET_FIELDS-1:0] get_input_fields;

    assign get_input_fields = {get_header[95:13], get_header[9:0], get_local_addr[51:0]};

    logic [GET_PTR:0]      get_count_next;

    assign get_ready = (get_count != (GET_PTR + 1)'(GET_DEPTH));
    assign get_push = get_valid && get_ready;
    assign get_tail_ptr = get_write_ptr - 1'b1;

    // The tail entry takes more requests only while another entry is ahead of it,
    // so that no entry write waits for the transmit select of the same cycle.
    assign get_open = (get_count > (GET_PTR + 1)'(1)) && (get_more[get_tail_ptr] != 7'h7f);
    assign get_append = get_push && get_follows && get_open;
    assign get_store = get_push && !get_append;

    for (genvar entry = 0; entry < GET_DEPTH; entry++) begin : g_get_entry
        logic                  fields_clk;
        logic                  count_clk;
        logic                  fields_load;
        logic                  count_load;
        logic [GET_FIELDS-1:0] fields;
        logic [6:0]            more;
        logic [5:0]            final_bytes_m1;
        logic                  final_last;

        assign fields_load = get_store && get_write_ptr == GET_PTR'(entry);
        assign count_load = fields_load || (get_append && get_tail_ptr == GET_PTR'(entry));

        bte_clock_gate u_fields_gate (
            .clk       (clk),
            .enable    (fields_load),
            .scan_en   (scan_en),
            .gated_clk (fields_clk)
        );

        bte_clock_gate u_count_gate (
            .clk       (clk),
            .enable    (count_load),
            .scan_en   (scan_en),
            .gated_clk (count_clk)
        );

        always_ff @(posedge fields_clk) begin
            fields <= get_input_fields;
        end

        always_ff @(posedge count_clk) begin
            more <= fields_load ? 7'd0 : more + 7'd1;
            final_bytes_m1 <= get_header[18:13];
            final_last <= get_header[12];
        end

        assign get_fields[entry] = fields;
        assign get_more[entry] = more;
        assign get_final_bytes_m1[entry] = final_bytes_m1;
        assign get_final_last[entry] = final_last;
    end

    always_comb begin
        get_count_next = get_count;
        if (get_store && !get_pop && !get_bypass) begin
            get_count_next = get_count + 1'b1;
        end else if (get_pop && !get_store) begin
            get_count_next = get_count - 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            get_write_ptr <= '0;
            get_read_ptr <= '0;
            get_count <= '0;
        end else begin
            if (get_store) begin
                get_write_ptr <= get_write_ptr + 1'b1;
            end
            if (get_pop || get_bypass) begin
                get_read_ptr <= get_read_ptr + 1'b1;
            end
            get_count <= get_count_next;
        end
    end

    // head request
    logic        head_get_valid;
    logic        head_get_free;
    logic        head_get_load;
    logic        head_get_step;
    logic        head_get_clk;
    logic [60:0] head_get_remote;
    logic [15:0] head_get_node;
    logic [5:0]  head_get_bytes_m1;
    logic [2:0]  head_get_generation;
    logic [6:0]  head_get_id;
    logic [51:0] head_get_local;
    logic [6:0]  head_get_left;
    logic [5:0]  head_get_final_bytes_m1;
    logic        head_get_final_last;
    logic [6:0]  head_get_end;
    logic [11:0] head_get_offset_next;

    assign head_get_free = !head_get_valid || (get_take && head_get_left == 7'd0);
    assign get_pop = head_get_free && (get_count != '0);
    assign get_bypass = head_get_free && (get_count == '0) && get_store;
    assign head_get_load = get_pop || get_bypass;
    assign head_get_step = get_take && head_get_left != 7'd0;
    assign get_pending = head_get_valid;

    assign head_get_end = {1'b0, head_get_remote[5:0]} + {1'b0, head_get_bytes_m1} + 7'd1;
    assign head_get_offset_next = head_get_local[11:0] + 12'(head_get_bytes_m1) + 12'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_get_valid <= 1'b0;
        end else if (head_get_free) begin
            head_get_valid <= head_get_load;
        end
    end

    bte_clock_gate u_head_get_gate (
        .clk       (clk),
        .enable    (head_get_load || head_get_step),
        .scan_en   (scan_en),
        .gated_clk (head_get_clk)
    );

    always_ff @(posedge head_get_clk) begin
        if (head_get_load) begin
            {head_get_remote, head_get_node, head_get_bytes_m1, head_get_generation, head_get_id, head_get_local} <=
                get_bypass ? get_input_fields : get_fields[get_read_ptr];
            head_get_left <= get_bypass ? 7'd0 : get_more[get_read_ptr];
            head_get_final_bytes_m1 <= get_bypass ? get_header[18:13] : get_final_bytes_m1[get_read_ptr];
            head_get_final_last <= get_bypass ? get_header[12] : get_final_last[get_read_ptr];
        end else begin
            head_get_remote <= {head_get_end[6] ? head_get_remote[60:6] + 55'd1 : head_get_remote[60:6], head_get_end[5:0]};
            head_get_local[11:0] <= head_get_offset_next;
            head_get_bytes_m1 <= (head_get_left == 7'd1) ? head_get_final_bytes_m1 : 6'd63;
            head_get_left <= head_get_left - 7'd1;
        end
    end

    assign get_head_header = {
        head_get_remote,
        head_get_node,
        head_get_bytes_m1,
        head_get_final_last && head_get_left == 7'd0,
        1'b0,
        1'b1,
        head_get_generation,
        head_get_id
    };
    assign get_head_addr = {12'd0, head_get_local};

    // transmit select
    // Put packets win unless the get queue is filling. Their lines then wait in
    // the ROB, which has room for them because the gets that filled the queue
    // took no slot.
    logic skid_valid;
    logic get_first;
    logic headers_ready;
    logic pkt_present_next;
    logic xfer_present_next;
    logic put_wins;
    logic get_wins;

    // Occupancy of both header queues comes from a flop, because the select fans out
    // to the whole payload.
    assign pkt_present_next = pkt_push || pkt_count > 7'd1 || (pkt_count == 7'd1 && !pkt_pop);
    assign xfer_present_next = xfer_push || xfer_count > (XFER_PTR + 1)'(1) || (xfer_count == (XFER_PTR + 1)'(1) && !xfer_pop);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            headers_ready <= 1'b0;
            get_first <= 1'b0;
        end else begin
            headers_ready <= pkt_present_next && xfer_present_next;
            get_first <= get_count_next >= (GET_PTR + 1)'(GET_FIRST);
        end
    end

    assign put_wins = put_valid && headers_ready && !(get_first && get_pending);
    assign get_wins = get_pending && !put_wins;

    assign put_ready = !skid_valid && headers_ready && !(get_first && get_pending);
    assign put_take = put_wins && !skid_valid;
    assign get_take = get_wins && !skid_valid;

    // skid buffer
    logic         in_valid;
    logic [95:0]  in_header;
    logic [511:0] in_payload;
    logic         out_free;
    logic         out_load;
    logic         skid_load;
    logic         out_valid;

    assign in_valid = put_take || get_take;
    assign in_header = put_take ? put_header : get_head_header;
    assign in_payload = put_take ? put_data : {448'd0, get_head_addr};

    assign tx_valid = out_valid;
    assign out_free = !tx_valid || tx_ready;
    assign out_load = skid_valid ? tx_ready : (in_valid && out_free);
    assign skid_load = in_valid && !out_free;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (out_load) begin
                out_valid <= 1'b1;
            end else if (tx_ready) begin
                out_valid <= 1'b0;
            end
            if (skid_load) begin
                skid_valid <= 1'b1;
            end else if (tx_ready) begin
                skid_valid <= 1'b0;
            end
        end
    end

    logic [607:0] in_word;
    logic [607:0] out_word;

    assign in_word = {in_payload, in_header};

    for (genvar slice = 0; slice < 10; slice++) begin : g_out_slice
        localparam int LOW = 64 * slice;
        localparam int BITS = (608 - LOW < 64) ? 608 - LOW : 64;

        logic            out_clk;
        logic            skid_clk;
        logic [BITS-1:0] out_data;
        logic [BITS-1:0] skid_data;

        bte_clock_gate u_out_gate (
            .clk       (clk),
            .enable    (out_load),
            .scan_en   (scan_en),
            .gated_clk (out_clk)
        );

        bte_clock_gate u_skid_gate (
            .clk       (clk),
            .enable    (skid_load),
            .scan_en   (scan_en),
            .gated_clk (skid_clk)
        );

        always_ff @(posedge out_clk) begin
            out_data <= skid_valid ? skid_data : in_word[LOW +: BITS];
        end

        always_ff @(posedge skid_clk) begin
            skid_data <= in_word[LOW +: BITS];
        end

        assign out_word[LOW +: BITS] = out_data;
    end

    assign {tx_payload, tx_header} = out_word;

    // poisoned put packet sent
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            poison_valid <= 1'b0;
        end else begin
            poison_valid <= tx_valid && tx_ready && !tx_header[10] && tx_header[11];
        end
    end

    always_ff @(posedge clk) begin
        if (tx_valid && tx_ready) begin
            poison_id <= tx_header[6:0];
        end
    end

endmodule
