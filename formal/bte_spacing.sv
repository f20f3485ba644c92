// Counts withheld at a page crossing must reach the tracker at least two cycles apart
module bte_spacing #(
    parameter int SPLIT_CONTEXTS = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         enable,
    input  logic [2:0]   generation,
    input  logic         load_valid,
    input  logic [3:0]   load_queue,
    input  logic [3:0]   load_slot,
    input  logic [255:0] load_desc,
    input  logic         table_req,
    input  logic         table_write,
    input  logic [8:0]   table_index,
    input  logic [63:0]  table_wdata,
    input  logic         id_valid,
    input  logic [6:0]   next_id,
    input  logic         start_ready,
    input  logic         rd_ready,
    input  logic         xfer_ready,
    input  logic         pkt_ready,
    input  logic         get_ready
);

    localparam int N = SPLIT_CONTEXTS;

    logic         load_ready;
    logic         lookup_valid;
    logic         lookup_ready;
    logic [8:0]   lookup_index;
    logic [2:0]   lookup_context;
    logic         entry_valid;
    logic [2:0]   entry_context;
    logic [63:0]  entry_data;
    logic         table_done;
    logic [63:0]  table_rdata;
    logic         start_valid;
    logic [3:0]   start_queue;
    logic [3:0]   start_slot;
    logic [15:0]  start_tag;
    logic [23:0]  start_length;
    logic         withhold_valid;
    logic         withhold_ready;
    logic [6:0]   withhold_id;
    logic [23:0]  withhold_bytes;
    logic [1:0]   withhold_fault;
    logic         rd_valid;
    logic [57:0]  rd_addr;
    logic [1:0]   rd_yield;
    logic [5:0]   rd_shift;
    logic         rd_first;
    logic         xfer_valid;
    logic [6:0]   xfer_id;
    logic [2:0]   xfer_generation;
    logic [15:0]  xfer_node;
    logic [60:0]  xfer_remote_addr;
    logic         pkt_valid;
    logic [5:0]   pkt_bytes_m1;
    logic         pkt_last;
    logic         get_valid;
    logic [95:0]  get_header;
    logic [63:0]  get_local_addr;
    logic [31:0]  count_xlate_faults;

    // The tracker takes a withheld count in any cycle outside reset.
    assign withhold_ready = rst_n;

    // func mode, scan_en low
    bte_xlate u_xlate (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .lookup_valid   (lookup_valid),
        .lookup_ready   (lookup_ready),
        .lookup_index   (lookup_index),
        .lookup_context (lookup_context),
        .entry_valid    (entry_valid),
        .entry_context  (entry_context),
        .entry_data     (entry_data),
        .table_req      (table_req),
        .table_write    (table_write),
        .table_index    (table_index),
        .table_wdata    (table_wdata),
        .table_done     (table_done),
        .table_rdata    (table_rdata)
    );

    bte_splitter #(
        .SPLIT_CONTEXTS (N)
    ) u_splitter (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
        .enable             (enable),
        .generation         (generation),
        .load_valid         (load_valid),
        .load_ready         (load_ready),
        .load_queue         (load_queue),
        .load_slot          (load_slot),
        .load_desc          (load_desc),
        .lookup_valid       (lookup_valid),
        .lookup_ready       (lookup_ready),
        .lookup_index       (lookup_index),
        .lookup_context     (lookup_context),
        .entry_valid        (entry_valid),
        .entry_context      (entry_context),
        .entry_data         (entry_data),
        .id_valid           (id_valid),
        .next_id            (next_id),
        .start_valid        (start_valid),
        .start_ready        (start_ready),
        .start_queue        (start_queue),
        .start_slot         (start_slot),
        .start_tag          (start_tag),
        .start_length       (start_length),
        .withhold_valid     (withhold_valid),
        .withhold_ready     (withhold_ready),
        .withhold_id        (withhold_id),
        .withhold_bytes     (withhold_bytes),
        .withhold_fault     (withhold_fault),
        .rd_valid           (rd_valid),
        .rd_ready           (rd_ready),
        .rd_addr            (rd_addr),
        .rd_yield           (rd_yield),
        .rd_shift           (rd_shift),
        .rd_first           (rd_first),
        .xfer_valid         (xfer_valid),
        .xfer_ready         (xfer_ready),
        .xfer_id            (xfer_id),
        .xfer_generation    (xfer_generation),
        .xfer_node          (xfer_node),
        .xfer_remote_addr   (xfer_remote_addr),
        .pkt_valid          (pkt_valid),
        .pkt_ready          (pkt_ready),
        .pkt_bytes_m1       (pkt_bytes_m1),
        .pkt_last           (pkt_last),
        .get_valid          (get_valid),
        .get_ready          (get_ready),
        .get_header         (get_header),
        .get_local_addr     (get_local_addr),
        .count_xlate_faults (count_xlate_faults)
    );

    // reset in the first cycle
    logic running;
    initial running = 1'b0;

    always_ff @(posedge clk) begin
        running <= 1'b1;
    end

    always_comb begin
        if (!running) begin
            assume (!rst_n);
        end
    end

    // The descriptor queues offer no load in the cycle after a load, because
    // their SRAM read takes that cycle (read_pending blocks load_go).
    logic load_taken;

    always_ff @(posedge clk) begin
        load_taken <= load_valid && load_ready;
    end

    always_comb begin
        if (load_taken) begin
            assume (!load_valid);
        end
    end

    // Restrictions that give readable traces. The proof sets none of them.
`ifdef STARTS_NEVER_WAIT
    always_comb begin
        if (rst_n) begin
            assume (start_ready && id_valid);
        end
    end
`endif

`ifdef QUIET_PORTS
    always_comb begin
        assume (!table_req);
        assume (enable && rd_ready && xfer_ready && pkt_ready && get_ready);
        if (running) begin
            assume (rst_n);
        end
    end
`endif

`ifdef LOADS_MAX
    logic [3:0] loads;

    always_ff @(posedge clk) begin
        if (!running) begin
            loads <= '0;
        end else if (load_valid && load_ready && loads != 4'd15) begin
            loads <= loads + 4'd1;
        end
    end

    always_comb begin
        if (loads >= 4'(`LOADS_MAX)) begin
            assume (!load_valid);
        end
    end
`endif

`ifdef LOADS_GETS_ONLY
    always_comb begin
        assume (load_desc[1:0] == 2'd1 && load_desc[55:32] != '0);
    end
`endif

    // contexts stopped at a later page, puts and gets alike
    logic [N-1:0] crossing;

    for (genvar c = 0; c < N; c++) begin : g_crossing
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                crossing[c] <= 1'b0;
            end else if (u_splitter.g_context[c].u_context.truncate) begin
                crossing[c] <= 1'b1;
            end else if (u_splitter.context_load_take[c]) begin
                crossing[c] <= 1'b0;
            end
        end
    end

    // withheld counts from a page crossing as the tracker takes them
    logic presented_crossing;
    logic taken_crossing;
    logic taken_before;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            presented_crossing <= 1'b0;
        end else if (u_splitter.withhold_load) begin
            presented_crossing <= u_splitter.withhold_found && crossing[u_splitter.withhold_pick];
        end
        taken_before <= taken_crossing;
    end

    assign taken_crossing = presented_crossing && withhold_valid && withhold_ready;

    always_comb begin
        if (running) begin
            assert (!presented_crossing || withhold_valid);
            assert (!(taken_crossing && taken_before));
        end
    end

endmodule
