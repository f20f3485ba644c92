// Reorder buffer for put payload. R beats are written by slot into eight 64x64
// register files (64 bits of the line in each), and lines are read back in slot
// order into a read register that feeds the rotator together with the slot's tag.
// A line leaves its slot when it enters the read register, which frees the slot.
module bte_rob (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // writes from the read master
    input  logic         rob_wr_valid,
    input  logic [5:0]   rob_wr_slot,
    input  logic [511:0] rob_wr_data,
    input  logic         rob_wr_poison,

    // oldest slot and its tag
    output logic         slot_free,
    input  logic [1:0]   head_yield,
    input  logic [5:0]   head_shift,
    input  logic         head_first,

    // line to the rotator
    output logic         line_valid,
    input  logic         line_ready,
    output logic [511:0] line_data,
    output logic         line_poison,
    output logic [1:0]   line_yield,
    output logic [5:0]   line_shift,
    output logic         line_first
);

    logic [63:0]  written;
    logic [63:0]  poison;
    logic [5:0]   read_slot;
    logic [5:0]   next_slot;
    logic         read_pending;
    logic         accept;
    logic         load;
    logic         read;
    logic [5:0]   read_addr;
    logic [511:0] read_data;

    // read scheduling
    // A read is issued before we know whether the read register can take its data
    // next cycle. Data that finds the register stalled is dropped and the slot is
    // read again, since a slot is not freed until its line is in the read register.
    assign next_slot = read_slot + 6'd1;
    assign accept = !line_valid || line_ready;
    assign load = read_pending && accept;
    assign read_addr = load ? next_slot : read_slot;
    assign read = load ? written[next_slot] : written[read_slot];
    assign slot_free = load;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_slot <= '0;
            read_pending <= 1'b0;
            line_valid <= 1'b0;
        end else begin
            read_pending <= read;
            if (load) begin
                read_slot <= next_slot;
                line_valid <= 1'b1;
            end else if (line_ready) begin
                line_valid <= 1'b0;
            end
        end
    end

    // written bits, set by the write and cleared when the line is read out
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            written <= '0;
        end else begin
            for (int slot = 0; slot < 64; slot++) begin
                if (rob_wr_valid && rob_wr_slot == 6'(slot)) begin
                    written[slot] <= 1'b1;
                end else if (load && read_slot == 6'(slot)) begin
                    written[slot] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rob_wr_valid) begin
            poison[rob_wr_slot] <= rob_wr_poison;
        end
    end

    // line memory
    for (genvar slice = 0; slice < 8; slice++) begin : g_memory
        bte_sram_1r1w #(
            .DEPTH (64),
            .WIDTH (64)
        ) u_memory (
            .clk   (clk),
            .read  (read),
            .raddr (read_addr),
            .rdata (read_data[64 * slice +: 64]),
            .write (rob_wr_valid),
            .waddr (rob_wr_slot),
            .wdata (rob_wr_data[64 * slice +: 64])
        );
    end

    // read register
    for (genvar slice = 0; slice < 8; slice++) begin : g_line_slice
        logic slice_clk;

        bte_clock_gate u_gate (
            .clk       (clk),
            .enable    (load),
            .scan_en   (scan_en),
            .gated_clk (slice_clk)
        );

        logic [63:0] data;

        always_ff @(posedge slice_clk) begin
            data <= read_data[64 * slice +: 64];
        end

        assign line_data[64 * slice +: 64] = data;
    end

    always_ff @(posedge clk) begin
        if (load) begin
            line_poison <= poison[read_slot];
            line_yield <= head_yield;
            line_shift <= head_shift;
            line_first <= head_first;
        end
    end

endmodule
