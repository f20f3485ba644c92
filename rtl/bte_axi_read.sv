// Put payload read master. Each read request takes the next of 64 reorder-buffer
// slots in order, keeps the slot's rotator tag, and issues one single-beat AXI4
// read with the slot as its ID. R beats are registered and written into the ROB
// by ID, and the ROB hands slots back in the same order through slot_free.
module bte_axi_read (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // read requests from the splitter
    input  logic         rd_valid,
    output logic         rd_ready,
    input  logic [57:0]  rd_addr,
    input  logic [1:0]   rd_yield,
    input  logic [5:0]   rd_shift,
    input  logic         rd_first,

    // AXI4 read address channel
    output logic         m_axi_arvalid,
    input  logic         m_axi_arready,
    output logic [63:0]  m_axi_araddr,
    output logic [5:0]   m_axi_arid,
    output logic [7:0]   m_axi_arlen,
    output logic [2:0]   m_axi_arsize,
    output logic [1:0]   m_axi_arburst,
    output logic [3:0]   m_axi_arcache,
    output logic [2:0]   m_axi_arprot,

    // AXI4 read data channel
    input  logic         m_axi_rvalid,
    output logic         m_axi_rready,
    input  logic [511:0] m_axi_rdata,
    input  logic [5:0]   m_axi_rid,
    input  logic [1:0]   m_axi_rresp,

    // reorder buffer
    output logic         rob_wr_valid,
    output logic [5:0]   rob_wr_slot,
    output logic [511:0] rob_wr_data,
    output logic         rob_wr_poison,
    input  logic         slot_free,
    output logic [1:0]   head_yield,
    output logic [5:0]   head_shift,
    output logic         head_first,

    output logic [31:0]  count_read_errors
);

    localparam int SLOTS = 64;
    localparam int TAG_GROUP = 8;

    logic        active;
    logic [6:0]  alloc_ptr;
    logic [6:0]  release_ptr;
    logic        slots_full;
    logic        rd_take;

    logic        ar_skid_valid;
    logic [57:0] ar_addr;
    logic [5:0]  ar_id;
    logic [57:0] ar_skid_addr;
    logic [5:0]  ar_skid_id;
    logic        ar_valid;
    logic        ar_free;
    logic        ar_load;
    logic        ar_skid_load;

    // out of reset
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else begin
            active <= 1'b1;
        end
    end

    assign m_axi_rready = active;

    // slot allocation
    assign slots_full = (alloc_ptr[5:0] == release_ptr[5:0]) && (alloc_ptr[6] != release_ptr[6]);
    assign rd_ready = active && !slots_full && !ar_skid_valid;
    assign rd_take = rd_valid && rd_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            alloc_ptr <= '0;
            release_ptr <= '0;
        end else begin
            if (rd_take) begin
                alloc_ptr <= alloc_ptr + 7'd1;
            end
            if (slot_free) begin
                release_ptr <= release_ptr + 7'd1;
            end
        end
    end

    // slot tags, one clock gate per group of eight slots
    logic [8:0] tags [SLOTS];

    for (genvar group = 0; group < SLOTS / TAG_GROUP; group++) begin : g_tag_group
        logic group_clk;

        bte_clock_gate u_gate (
            .clk       (clk),
            .enable    (rd_take && (alloc_ptr[5:3] == 3'(group))),
            .scan_en   (scan_en),
            .gated_clk (group_clk)
        );

        for (genvar entry = 0; entry < TAG_GROUP; entry++) begin : g_entry
            logic [8:0] tag;

            always_ff @(posedge group_clk) begin
                if (alloc_ptr[2:0] == 3'(entry)) begin
                    tag <= {rd_first, rd_shift, rd_yield};
                end
            end

            assign tags[group * TAG_GROUP + entry] = tag;
        end
    end

    assign {head_first, head_shift, head_yield} = tags[release_ptr[5:0]];

    // address channel skid buffer
    assign m_axi_arvalid = ar_valid;
    assign ar_free = !m_axi_arvalid || m_axi_arready;
    assign ar_load = (ar_skid_valid && m_axi_arready) || (rd_take && ar_free);
    assign ar_skid_load = rd_take && !ar_free;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ar_valid <= 1'b0;
            ar_skid_valid <= 1'b0;
        end else begin
            if (ar_load) begin
                ar_valid <= 1'b1;
            end else if (m_axi_arready) begin
                ar_valid <= 1'b0;
            end
            if (ar_skid_load) begin
                ar_skid_valid <= 1'b1;
            end else if (m_axi_arready) begin
                ar_skid_valid <= 1'b0;
            end
        end
    end

    logic ar_clk;
    logic ar_skid_clk;

    bte_clock_gate u_ar_gate (
        .clk       (clk),
        .enable    (ar_load),
        .scan_en   (scan_en),
        .gated_clk (ar_clk)
    );

    bte_clock_gate u_ar_skid_gate (
        .clk       (clk),
        .enable    (ar_skid_load),
        .scan_en   (scan_en),
        .gated_clk (ar_skid_clk)
    );

    always_ff @(posedge ar_clk) begin
        if (ar_skid_valid) begin
            ar_addr <= ar_skid_addr;
            ar_id <= ar_skid_id;
        end else begin
            ar_addr <= rd_addr;
            ar_id <= alloc_ptr[5:0];
        end
    end

    always_ff @(posedge ar_skid_clk) begin
        ar_skid_addr <= rd_addr;
        ar_skid_id <= alloc_ptr[5:0];
    end

    assign m_axi_araddr = {ar_addr, 6'd0};
    assign m_axi_arid = ar_id;

    // single 64-byte beat, INCR, normal non-cacheable bufferable
    assign m_axi_arlen = 8'd0;
    assign m_axi_arsize = 3'd6;
    assign m_axi_arburst = 2'd1;
    assign m_axi_arcache = 4'b0011;
    assign m_axi_arprot = 3'b000;

    // read data capture
    logic r_capture;

    assign r_capture = m_axi_rvalid && active;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rob_wr_valid <= 1'b0;
        end else begin
            rob_wr_valid <= r_capture;
        end
    end

    always_ff @(posedge clk) begin
        if (r_capture) begin
            rob_wr_slot <= m_axi_rid;
            rob_wr_poison <= (m_axi_rresp != 2'b00);
        end
    end

    for (genvar slice = 0; slice < 8; slice++) begin : g_data_slice
        logic slice_clk;

        bte_clock_gate u_gate (
            .clk       (clk),
            .enable    (r_capture),
            .scan_en   (scan_en),
            .gated_clk (slice_clk)
        );

        logic [63:0] data;

        always_ff @(posedge slice_clk) begin
            data <= m_axi_rdata[64 * slice +: 64];
        end

        assign rob_wr_data[64 * slice +: 64] = data;
    end

    // read error counter
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count_read_errors <= '0;
        end else if (rob_wr_valid && rob_wr_poison) begin
            count_read_errors <= count_read_errors + 32'd1;
        end
    end

endmodule
