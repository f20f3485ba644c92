// Descriptor queues: sixteen queues of sixteen descriptors in two 256x128 SRAMs,
// addressed by queue and slot. A posted descriptor waits in the intake register
// until its queue has room, then takes the single SRAM port ahead of a load. A
// load that loses the port to a post goes first in the next cycle, while the
// intake holds. Loads pick the enabled queues round robin, read both halves and
// offer the descriptor from an output register. A slot stays occupied until the
// tracker frees it, so head, load and tail pointers are kept for every queue.
module bte_desc_queue (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // descriptors from software
    input  logic         desc_valid,
    output logic         desc_ready,
    input  logic [3:0]   desc_queue,
    input  logic [255:0] desc_data,

    // loads into the splitter
    output logic         load_valid,
    input  logic         load_ready,
    output logic [3:0]   load_queue,
    output logic [3:0]   load_slot,
    output logic [255:0] load_desc,

    // slot release and control
    input  logic         free_valid,
    input  logic [3:0]   free_queue,
    input  logic [15:0]  queue_enable,
    output logic         queues_empty
);

    // Reserved fields and local address bits above 24 are stored as zero. The
    // splitter uses the local address only for the table index and page offsets,
    // and a transfer spans less than 32 MB.
    localparam logic [255:0] STORED_BITS = {
        3'b000, {61{1'b1}},
        48'b0, {16{1'b1}},
        39'b0, {25{1'b1}},
        8'b0, {24{1'b1}}, {16{1'b1}}, 14'b0, 2'b11
    };

    // intake
    logic         accept;
    logic         intake_valid;
    logic [3:0]   intake_queue;
    logic [255:0] intake_data;
    logic         intake_valid_next;
    logic         intake_ready;
    logic         load_blocked;
    logic         load_first;
    logic [3:0]   intake_queue_next;
    logic [3:0]   intake_clk;

    // queue pointers, one wrap bit above the slot
    logic [4:0]   tail [16];
    logic [4:0]   loaded [16];
    logic [4:0]   head [16];
    logic [4:0]   tail_next [16];
    logic [4:0]   head_next [16];
    logic [15:0]  full;
    logic [15:0]  full_next;
    logic [15:0]  empty;
    logic         post;

    // load pick
    logic [15:0]  eligible;
    logic [15:0]  rotated;
    logic [3:0]   pick_offset;
    logic         pick_found;
    logic [3:0]   round_robin;
    logic         candidate_valid;
    logic [3:0]   candidate_queue;
    logic [3:0]   candidate_slot;
    logic         load_go;

    // SRAM port
    logic         ram_enable;
    logic [7:0]   ram_addr;
    logic [127:0] ram_rdata [2];
    logic [255:0] ram_word;

    // output register
    logic         read_pending;
    logic [3:0]   read_queue;
    logic [3:0]   read_slot;
    logic         out_valid;
    logic [3:0]   out_queue;
    logic [3:0]   out_slot;
    logic [255:0] out_desc;
    logic [3:0]   out_clk;

    // intake register
    assign desc_ready = intake_ready;
    assign accept = desc_valid && desc_ready;
    assign post = intake_valid && !full[intake_queue] && !load_first;
    assign intake_valid_next = accept || (intake_valid && !post);
    assign intake_queue_next = accept ? desc_queue : intake_queue;

    for (genvar slice = 0; slice < 4; slice++) begin : g_intake_slice
        bte_clock_gate u_gate (
            .clk       (clk),
            .enable    (accept),
            .scan_en   (scan_en),
            .gated_clk (intake_clk[slice])
        );

        logic [63:0] data;

        always_ff @(posedge intake_clk[slice]) begin
            data <= desc_data[64*slice +: 64] & STORED_BITS[64*slice +: 64];
        end

        assign intake_data[64*slice +: 64] = data;
    end

    // A load that lost the port to a post holds the intake for one cycle, so that a
    // burst of posts cannot starve the loads.
    assign load_blocked = candidate_valid && post && !read_pending && (!out_valid || load_ready);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            intake_valid <= 1'b0;
            intake_ready <= 1'b0;
            load_first <= 1'b0;
        end else begin
            intake_valid <= intake_valid_next;
            intake_ready <= !intake_valid_next || (!full_next[intake_queue_next] && !load_blocked);
            load_first <= load_blocked;
        end
        intake_queue <= intake_queue_next;
    end

    // pointer updates
    always_comb begin
        for (int q = 0; q < 16; q++) begin
            tail_next[q] = tail[q] + 5'((post && intake_queue == 4'(q)) ? 1 : 0);
            head_next[q] = head[q] + 5'((free_valid && free_queue == 4'(q)) ? 1 : 0);
            full[q] = tail[q] == {!head[q][4], head[q][3:0]};
            full_next[q] = tail_next[q] == {!head_next[q][4], head_next[q][3:0]};
            empty[q] = tail[q] == head[q];
            eligible[q] = queue_enable[q] && loaded[q] != tail[q];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int q = 0; q < 16; q++) begin
                tail[q] <= '0;
                loaded[q] <= '0;
                head[q] <= '0;
            end
            queues_empty <= 1'b1;
        end else begin
            for (int q = 0; q < 16; q++) begin
                tail[q] <= tail_next[q];
                head[q] <= head_next[q];
            end
            if (load_go) begin
                loaded[candidate_queue] <= loaded[candidate_queue] + 5'd1;
            end
            queues_empty <= !intake_valid && &empty;
        end
    end

    // round-robin pick, registered a cycle ahead of the SRAM read
    always_comb begin
        for (int i = 0; i < 16; i++) begin
            rotated[i] = eligible[round_robin + 4'(i)];
        end
    end

    always_comb begin
        pick_found = 1'b0;
        pick_offset = '0;
        for (int i = 15; i >= 0; i--) begin
            if (rotated[i]) begin
                pick_found = 1'b1;
                pick_offset = 4'(i);
            end
        end
    end

    // The candidate is a cycle old. Only our own loads retire eligibility, and a
    // load blocks the next one for a cycle, so a candidate is never used stale.
    assign load_go = candidate_valid && !post && !read_pending && (!out_valid || load_ready);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
            round_robin <= '0;
        end else begin
            candidate_valid <= pick_found;
            if (load_go) begin
                round_robin <= candidate_queue + 4'd1;
            end
        end
        candidate_queue <= round_robin + pick_offset;
        candidate_slot <= loaded[round_robin + pick_offset][3:0];
    end

    // queue SRAMs, bits 127:0 and 255:128 of each descriptor
    assign ram_enable = post || load_go;
    assign ram_addr = post ? {intake_queue, tail[intake_queue][3:0]} : {candidate_queue, candidate_slot};

    for (genvar half = 0; half < 2; half++) begin : g_half
        bte_sram_1rw #(
            .DEPTH (256),
            .WIDTH (128)
        ) u_ram (
            .clk    (clk),
            .enable (ram_enable),
            .write  (post),
            .addr   (ram_addr),
            .wdata  (intake_data[128*half +: 128]),
            .rdata  (ram_rdata[half])
        );
    end

    // output register
    assign ram_word = {ram_rdata[1], ram_rdata[0]};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            read_pending <= load_go;
            if (read_pending) begin
                out_valid <= 1'b1;
            end else if (load_ready) begin
                out_valid <= 1'b0;
            end
        end
        if (load_go) begin
            read_queue <= candidate_queue;
            read_slot <= candidate_slot;
        end
        if (read_pending) begin
            out_queue <= read_queue;
            out_slot <= read_slot;
        end
    end

    for (genvar slice = 0; slice < 4; slice++) begin : g_out_slice
        bte_clock_gate u_gate (
            .clk       (clk),
            .enable    (read_pending),
            .scan_en   (scan_en),
            .gated_clk (out_clk[slice])
        );

        logic [63:0] data;

        always_ff @(posedge out_clk[slice]) begin
            data <= ram_word[64*slice +: 64];
        end

        assign out_desc[64*slice +: 64] = data;
    end

    assign load_valid = out_valid;
    assign load_queue = out_queue;
    assign load_slot = out_slot;
    assign load_desc = out_desc;

endmodule
