// Put payload rotator. Each line from the ROB is merged with the previous line of
// its segment, and lane b of the packet takes byte 64 + b - shift of the pair.
// The first stage shifts by whole 8-byte words into a 71-byte window and the
// second by the remaining 0 to 7 bytes. A line tagged with a flush (yield 2, or 3
// for a flush alone) is followed by a packet made of that line alone, which takes
// the first stage for one cycle.
module bte_rotator (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // line from the ROB
    input  logic         line_valid,
    output logic         line_ready,
    input  logic [511:0] line_data,
    input  logic         line_poison,
    input  logic [1:0]   line_yield,
    input  logic [5:0]   line_shift,
    input  logic         line_first,

    // packet payload to transmit
    output logic         put_valid,
    input  logic         put_ready,
    output logic [511:0] put_data,
    output logic         put_poison
);

    localparam int WINDOW_BYTES = 71;

    logic                        flush_pending;
    logic [511:8]                merge_data;
    logic                        merge_poison;
    logic [5:0]                  merge_shift;

    logic                        window_valid;
    logic [8*WINDOW_BYTES-1:0]   window;
    logic [2:0]                  window_shift;
    logic                        window_poison;

    logic                        put_free;
    logic                        window_free;
    logic                        line_take;
    logic                        flush_take;
    logic                        window_load;
    logic                        put_load;

    // stage control
    assign put_free = !put_valid || put_ready;
    assign window_free = !window_valid || put_free;
    assign line_ready = window_free && !flush_pending;
    assign line_take = line_valid && line_ready;
    assign flush_take = flush_pending && window_free;
    assign window_load = flush_take || (line_take && (line_yield == 2'd1 || line_yield == 2'd2));
    assign put_load = window_valid && put_free;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flush_pending <= 1'b0;
            window_valid <= 1'b0;
            put_valid <= 1'b0;
        end else begin
            if (line_take && line_yield[1]) begin
                flush_pending <= 1'b1;
            end else if (flush_take) begin
                flush_pending <= 1'b0;
            end
            if (window_load) begin
                window_valid <= 1'b1;
            end else if (put_free) begin
                window_valid <= 1'b0;
            end
            if (put_load) begin
                put_valid <= 1'b1;
            end else if (put_ready) begin
                put_valid <= 1'b0;
            end
        end
    end

    // merge register
    // Byte 0 of the previous line never reaches a lane (shift is at most 63), so it
    // is not kept.
    for (genvar slice = 0; slice < 8; slice++) begin : g_merge_slice
        localparam int LOW = (slice == 0) ? 8 : 64 * slice;
        localparam int BITS = 64 * slice + 64 - LOW;

        logic            slice_clk;
        logic [BITS-1:0] data;

        bte_clock_gate u_gate (
            .clk       (clk),
            .enable    (line_take),
            .scan_en   (scan_en),
            .gated_clk (slice_clk)
        );

        always_ff @(posedge slice_clk) begin
            data <= line_data[LOW +: BITS];
        end

        assign merge_data[LOW +: BITS] = data;
    end

    always_ff @(posedge clk) begin
        if (line_take) begin
            merge_poison <= line_poison;
            merge_shift <= line_shift;
        end
    end

    // first stage, whole words
    // During a flush the current-line half of the source holds whatever the read
    // register has. Those bytes only reach lanes outside the flush packet.
    logic [1023:8]             source;
    logic [5:0]                shift;
    logic [8*WINDOW_BYTES-1:0] window_next;
    logic                      poison_next;

    assign source = {line_data, merge_data};
    assign shift = flush_pending ? merge_shift : line_shift;
    // The previous line gives bytes to a packet only when the segment continues and the shift is not zero.
    assign poison_next = flush_pending ? merge_poison : (line_poison || (merge_poison && !line_first && line_shift != 6'd0));

    // Source byte 57 + k - 8 * shift[5:3] goes to window byte k, built as three
    // 2:1 levels of 32, 16 and 8 bytes. Each level only keeps the bytes that the
    // next one can still reach.
    logic [1023:264] by_32;
    logic [1023:392] by_16;
    logic [1023:456] by_8;

    for (genvar index = 33; index < 128; index++) begin : g_by_32
        assign by_32[8 * index +: 8] = shift[5] ? source[8 * (index - 32) +: 8] : source[8 * index +: 8];
    end

    for (genvar index = 49; index < 128; index++) begin : g_by_16
        assign by_16[8 * index +: 8] = shift[4] ? by_32[8 * (index - 16) +: 8] : by_32[8 * index +: 8];
    end

    for (genvar index = 57; index < 128; index++) begin : g_by_8
        assign by_8[8 * index +: 8] = shift[3] ? by_16[8 * (index - 8) +: 8] : by_16[8 * index +: 8];
    end

    assign window_next = by_8;

    for (genvar slice = 0; slice < (WINDOW_BYTES + 7) / 8; slice++) begin : g_window_slice
        localparam int LOW = 64 * slice;
        localparam int BITS = (8 * WINDOW_BYTES - LOW < 64) ? 8 * WINDOW_BYTES - LOW : 64;

        logic            slice_clk;
        logic [BITS-1:0] data;

        bte_clock_gate u_gate (
            .clk       (clk),
            .enable    (window_load),
            .scan_en   (scan_en),
            .gated_clk (slice_clk)
        );

        always_ff @(posedge slice_clk) begin
            data <= window_next[LOW +: BITS];
        end

        assign window[LOW +: BITS] = data;
    end

    always_ff @(posedge clk) begin
        if (window_load) begin
            window_shift <= shift[2:0];
            window_poison <= poison_next;
        end
    end

    // second stage, bytes
    logic [511:0] put_next;

    // Window byte lane + 7 - window_shift goes to lane, again in three levels
    logic [8*WINDOW_BYTES-1:32] by_4;
    logic [8*WINDOW_BYTES-1:48] by_2;
    logic [8*WINDOW_BYTES-1:56] by_1;

    for (genvar index = 4; index < WINDOW_BYTES; index++) begin : g_by_4
        assign by_4[8 * index +: 8] = window_shift[2] ? window[8 * (index - 4) +: 8] : window[8 * index +: 8];
    end

    for (genvar index = 6; index < WINDOW_BYTES; index++) begin : g_by_2
        assign by_2[8 * index +: 8] = window_shift[1] ? by_4[8 * (index - 2) +: 8] : by_4[8 * index +: 8];
    end

    for (genvar index = 7; index < WINDOW_BYTES; index++) begin : g_by_1
        assign by_1[8 * index +: 8] = window_shift[0] ? by_2[8 * (index - 1) +: 8] : by_2[8 * index +: 8];
    end

    assign put_next = by_1;

    for (genvar slice = 0; slice < 8; slice++) begin : g_put_slice
        logic        slice_clk;
        logic [63:0] data;

        bte_clock_gate u_gate (
            .clk       (clk),
            .enable    (put_load),
            .scan_en   (scan_en),
            .gated_clk (slice_clk)
        );

        always_ff @(posedge slice_clk) begin
            data <= put_next[64 * slice +: 64];
        end

        assign put_data[64 * slice +: 64] = data;
    end

    always_ff @(posedge clk) begin
        if (put_load) begin
            put_poison <= window_poison;
        end
    end

endmodule
