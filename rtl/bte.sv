module bte #(
    parameter int SPLIT_CONTEXTS = 4
) (
    // clock, resets, phase and scan
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         ctrl_rst_n,
    output logic         ctrl_phase,
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out,

    // AXI4 read master, address channel
    output logic         m_axi_arvalid,
    input  logic         m_axi_arready,
    output logic [63:0]  m_axi_araddr,
    output logic [5:0]   m_axi_arid,
    output logic [7:0]   m_axi_arlen,
    output logic [2:0]   m_axi_arsize,
    output logic [1:0]   m_axi_arburst,
    output logic [3:0]   m_axi_arcache,
    output logic [2:0]   m_axi_arprot,

    // AXI4 read master, data channel
    input  logic         m_axi_rvalid,
    output logic         m_axi_rready,
    input  logic [511:0] m_axi_rdata,
    input  logic [5:0]   m_axi_rid,
    input  logic [1:0]   m_axi_rresp,
    input  logic         m_axi_rlast,

    // transmit
    output logic         tx_valid,
    input  logic         tx_ready,
    output logic [95:0]  tx_header,
    output logic [511:0] tx_payload,

    // acknowledgments
    input  logic         ack_valid,
    output logic         ack_ready,
    input  logic [63:0]  ack_data,

    // descriptors
    input  logic         desc_valid,
    output logic         desc_ready,
    input  logic [3:0]   desc_queue,
    input  logic [255:0] desc_data,

    // completions
    output logic         cmpl_valid,
    input  logic         cmpl_ready,
    output logic [127:0] cmpl_data,

    // AXI4-Lite register slave
    input  logic         s_axil_awvalid,
    output logic         s_axil_awready,
    input  logic [15:0]  s_axil_awaddr,
    input  logic         s_axil_wvalid,
    output logic         s_axil_wready,
    input  logic [31:0]  s_axil_wdata,
    input  logic [3:0]   s_axil_wstrb,
    output logic         s_axil_bvalid,
    input  logic         s_axil_bready,
    output logic [1:0]   s_axil_bresp,
    input  logic         s_axil_arvalid,
    output logic         s_axil_arready,
    input  logic [15:0]  s_axil_araddr,
    output logic         s_axil_rvalid,
    input  logic         s_axil_rready,
    output logic [31:0]  s_axil_rdata,
    output logic [1:0]   s_axil_rresp
);

    // Clocks and resets

    logic ctrl_clk;
    logic core_reset_n;
    logic ctrl_reset_n;
    logic core_reset_ctrl_n;
    logic ctrl_reset_core_n;
    logic core_port_reset;
    logic nic_reset;
    logic divider;

    bte_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .rst_out_n (core_reset_n)
    );

    bte_port_reset_sync u_core_port_reset_sync (
        .clk        (core_clk),
        .rst_in_n   (core_rst_n),
        .port_reset (core_port_reset)
    );

    bte_reset_sync u_ctrl_reset_core_sync (
        .clk       (core_clk),
        .rst_in_n  (ctrl_rst_n),
        .rst_out_n (ctrl_reset_core_n)
    );

    bte_reset_sync u_ctrl_reset_sync (
        .clk       (ctrl_clk),
        .rst_in_n  (ctrl_rst_n),
        .rst_out_n (ctrl_reset_n)
    );

    bte_reset_sync u_core_reset_ctrl_sync (
        .clk       (ctrl_clk),
        .rst_in_n  (core_rst_n),
        .rst_out_n (core_reset_ctrl_n)
    );

    // Core ports drop as soon as the core reset is asserted, not at the next edge, and at power-up.
    // They take a synchronizer of their own, because the output budgets leave no time for the reset tree.
    logic queue_desc_ready;
    logic read_arvalid;
    logic read_rready;
    logic tx_out_valid;

    assign desc_ready    = !core_port_reset && queue_desc_ready;
    assign m_axi_arvalid = !core_port_reset && read_arvalid;
    assign m_axi_rready  = !core_port_reset && read_rready;
    assign tx_valid      = !core_port_reset && tx_out_valid;

    // The divider clears only while both domains are in reset, because either domain alone in reset
    // still needs ctrl_clk for the control flops and for its half of every handshake.
    assign nic_reset = !core_reset_n && !ctrl_reset_core_n;

    always_ff @(posedge core_clk) begin
        if (nic_reset) begin
            divider <= 1'b0;
        end else begin
            divider <= !divider;
        end
    end

    // phase port, a copy of the divider
    always_ff @(posedge core_clk) begin
        if (nic_reset) begin
            ctrl_phase <= 1'b0;
        end else begin
            ctrl_phase <= !divider;
        end
    end

    bte_clock_gate u_ctrl_clock_gate (
        .clk       (core_clk),
        .enable    (divider),
        .scan_en   (scan_en),
        .gated_clk (ctrl_clk)
    );

    assign scan_out = '0;

    // Descriptor queues to splitter

    logic         load_valid;
    logic         load_ready;
    logic [3:0]   load_queue;
    logic [3:0]   load_slot;
    logic [255:0] load_desc;
    logic         free_valid;
    logic [3:0]   free_queue;
    logic [15:0]  queue_enable;
    logic         queues_empty;

    // Splitter and translation

    logic         lookup_valid;
    logic         lookup_ready;
    logic [8:0]   lookup_index;
    logic [2:0]   lookup_context;
    logic         entry_valid;
    logic [2:0]   entry_context;
    logic [63:0]  entry_data;
    logic         table_req;
    logic         table_write;
    logic [8:0]   table_index;
    logic [63:0]  table_wdata;
    logic         table_done;
    logic [63:0]  table_rdata;

    // Splitter and tracker

    logic         id_valid;
    logic [6:0]   next_id;
    logic         start_valid;
    logic         start_ready;
    logic [3:0]   start_queue;
    logic [3:0]   start_slot;
    logic [15:0]  start_tag;
    logic [23:0]  start_length;
    logic         withhold_valid;
    logic         withhold_ready;
    logic [6:0]   withhold_id;
    logic [23:0]  withhold_bytes;
    logic [1:0]   withhold_fault;
    logic [2:0]   generation;

    // Splitter and read master

    logic         rd_valid;
    logic         rd_ready;
    logic [57:0]  rd_addr;
    logic [1:0]   rd_yield;
    logic [5:0]   rd_shift;
    logic         rd_first;

    // Read master and reorder buffer

    logic         rob_wr_valid;
    logic [5:0]   rob_wr_slot;
    logic [511:0] rob_wr_data;
    logic         rob_wr_poison;
    logic         slot_free;
    logic [1:0]   head_yield;
    logic [5:0]   head_shift;
    logic         head_first;

    // Reorder buffer and rotator

    logic         line_valid;
    logic         line_ready;
    logic [511:0] line_data;
    logic         line_poison;
    logic [1:0]   line_yield;
    logic [5:0]   line_shift;
    logic         line_first;

    // Rotator and transmit

    logic         put_valid;
    logic         put_ready;
    logic [511:0] put_data;
    logic         put_poison;

    // Header queues and get requests

    logic         xfer_valid;
    logic         xfer_ready;
    logic [6:0]   xfer_id;
    logic [2:0]   xfer_generation;
    logic [15:0]  xfer_node;
    logic [60:0]  xfer_remote_addr;
    logic         pkt_valid;
    logic         pkt_ready;
    logic [5:0]   pkt_bytes_m1;
    logic         pkt_last;
    logic         get_valid;
    logic         get_ready;
    logic [95:0]  get_header;
    logic [63:0]  get_local_addr;
    logic         get_follows;
    logic         poison_valid;
    logic [6:0]   poison_id;

    // Registers and counters

    logic         enable;
    logic [31:0]  count_stale;
    logic [31:0]  count_stray;
    logic [31:0]  count_read_errors;
    logic [31:0]  count_xlate_faults;
    logic [31:0]  count_overcount;
    logic [31:0]  count_completions;
    logic [7:0]   in_flight_count;
    logic         idle;

    assign idle = queues_empty && in_flight_count == 8'd0;

    // Units

    bte_desc_queue u_desc_queue (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .scan_en      (scan_en),
        .desc_valid   (desc_valid),
        .desc_ready   (queue_desc_ready),
        .desc_queue   (desc_queue),
        .desc_data    (desc_data),
        .load_valid   (load_valid),
        .load_ready   (load_ready),
        .load_queue   (load_queue),
        .load_slot    (load_slot),
        .load_desc    (load_desc),
        .free_valid   (free_valid),
        .free_queue   (free_queue),
        .queue_enable (queue_enable),
        .queues_empty (queues_empty)
    );

    bte_xlate u_xlate (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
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
        .SPLIT_CONTEXTS (SPLIT_CONTEXTS)
    ) u_splitter (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .scan_en            (scan_en),
        .enable             (enable),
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
        .generation         (generation),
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
        .get_follows        (get_follows),
        .count_xlate_faults (count_xlate_faults)
    );

    bte_axi_read u_axi_read (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .scan_en           (scan_en),
        .rd_valid          (rd_valid),
        .rd_ready          (rd_ready),
        .rd_addr           (rd_addr),
        .rd_yield          (rd_yield),
        .rd_shift          (rd_shift),
        .rd_first          (rd_first),
        .m_axi_arvalid     (read_arvalid),
        .m_axi_arready     (m_axi_arready),
        .m_axi_araddr      (m_axi_araddr),
        .m_axi_arid        (m_axi_arid),
        .m_axi_arlen       (m_axi_arlen),
        .m_axi_arsize      (m_axi_arsize),
        .m_axi_arburst     (m_axi_arburst),
        .m_axi_arcache     (m_axi_arcache),
        .m_axi_arprot      (m_axi_arprot),
        .m_axi_rvalid      (m_axi_rvalid),
        .m_axi_rready      (read_rready),
        .m_axi_rdata       (m_axi_rdata),
        .m_axi_rid         (m_axi_rid),
        .m_axi_rresp       (m_axi_rresp),
        .rob_wr_valid      (rob_wr_valid),
        .rob_wr_slot       (rob_wr_slot),
        .rob_wr_data       (rob_wr_data),
        .rob_wr_poison     (rob_wr_poison),
        .slot_free         (slot_free),
        .head_yield        (head_yield),
        .head_shift        (head_shift),
        .head_first        (head_first),
        .count_read_errors (count_read_errors)
    );

    bte_rob u_rob (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .rob_wr_valid  (rob_wr_valid),
        .rob_wr_slot   (rob_wr_slot),
        .rob_wr_data   (rob_wr_data),
        .rob_wr_poison (rob_wr_poison),
        .slot_free     (slot_free),
        .head_yield    (head_yield),
        .head_shift    (head_shift),
        .head_first    (head_first),
        .line_valid    (line_valid),
        .line_ready    (line_ready),
        .line_data     (line_data),
        .line_poison   (line_poison),
        .line_yield    (line_yield),
        .line_shift    (line_shift),
        .line_first    (line_first)
    );

    bte_rotator u_rotator (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .line_valid  (line_valid),
        .line_ready  (line_ready),
        .line_data   (line_data),
        .line_poison (line_poison),
        .line_yield  (line_yield),
        .line_shift  (line_shift),
        .line_first  (line_first),
        .put_valid   (put_valid),
        .put_ready   (put_ready),
        .put_data    (put_data),
        .put_poison  (put_poison)
    );

    bte_tx #(
        .SPLIT_CONTEXTS (SPLIT_CONTEXTS)
    ) u_tx (
        .clk              (core_clk),
        .rst_n            (core_reset_n),
        .scan_en          (scan_en),
        .put_valid        (put_valid),
        .put_ready        (put_ready),
        .put_data         (put_data),
        .put_poison       (put_poison),
        .xfer_valid       (xfer_valid),
        .xfer_ready       (xfer_ready),
        .xfer_id          (xfer_id),
        .xfer_generation  (xfer_generation),
        .xfer_node        (xfer_node),
        .xfer_remote_addr (xfer_remote_addr),
        .pkt_valid        (pkt_valid),
        .pkt_ready        (pkt_ready),
        .pkt_bytes_m1     (pkt_bytes_m1),
        .pkt_last         (pkt_last),
        .get_valid        (get_valid),
        .get_ready        (get_ready),
        .get_header       (get_header),
        .get_local_addr   (get_local_addr),
        .get_follows      (get_follows),
        .poison_valid     (poison_valid),
        .poison_id        (poison_id),
        .tx_valid         (tx_out_valid),
        .tx_ready         (tx_ready),
        .tx_header        (tx_header),
        .tx_payload       (tx_payload)
    );

    bte_tracker u_tracker (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .scan_en           (scan_en),
        .ack_valid         (ack_valid),
        .ack_ready         (ack_ready),
        .ack_data          (ack_data),
        .cmpl_valid        (cmpl_valid),
        .cmpl_ready        (cmpl_ready),
        .cmpl_data         (cmpl_data),
        .id_valid          (id_valid),
        .next_id           (next_id),
        .start_valid       (start_valid),
        .start_ready       (start_ready),
        .start_queue       (start_queue),
        .start_slot        (start_slot),
        .start_tag         (start_tag),
        .start_length      (start_length),
        .withhold_valid    (withhold_valid),
        .withhold_ready    (withhold_ready),
        .withhold_id       (withhold_id),
        .withhold_bytes    (withhold_bytes),
        .withhold_fault    (withhold_fault),
        .generation        (generation),
        .poison_valid      (poison_valid),
        .poison_id         (poison_id),
        .free_valid        (free_valid),
        .free_queue        (free_queue),
        .count_stale       (count_stale),
        .count_stray       (count_stray),
        .count_overcount   (count_overcount),
        .count_completions (count_completions),
        .in_flight_count   (in_flight_count)
    );

    bte_regs u_regs (
        .clk                (ctrl_clk),
        .rst_n              (ctrl_reset_n),
        .core_rst_ctrl_n    (core_reset_ctrl_n),
        .core_clk           (core_clk),
        .core_rst_n         (core_reset_n),
        .ctrl_rst_core_n    (ctrl_reset_core_n),
        .ctrl_phase         (ctrl_phase),
        .s_axil_awvalid     (s_axil_awvalid),
        .s_axil_awready     (s_axil_awready),
        .s_axil_awaddr      (s_axil_awaddr),
        .s_axil_wvalid      (s_axil_wvalid),
        .s_axil_wready      (s_axil_wready),
        .s_axil_wdata       (s_axil_wdata),
        .s_axil_wstrb       (s_axil_wstrb),
        .s_axil_bvalid      (s_axil_bvalid),
        .s_axil_bready      (s_axil_bready),
        .s_axil_bresp       (s_axil_bresp),
        .s_axil_arvalid     (s_axil_arvalid),
        .s_axil_arready     (s_axil_arready),
        .s_axil_araddr      (s_axil_araddr),
        .s_axil_rvalid      (s_axil_rvalid),
        .s_axil_rready      (s_axil_rready),
        .s_axil_rdata       (s_axil_rdata),
        .s_axil_rresp       (s_axil_rresp),
        .enable             (enable),
        .queue_enable       (queue_enable),
        .generation         (generation),
        .table_req          (table_req),
        .table_write        (table_write),
        .table_index        (table_index),
        .table_wdata        (table_wdata),
        .table_done         (table_done),
        .table_rdata        (table_rdata),
        .count_stale        (count_stale),
        .count_stray        (count_stray),
        .count_read_errors  (count_read_errors),
        .count_xlate_faults (count_xlate_faults),
        .count_overcount    (count_overcount),
        .count_completions  (count_completions),
        .in_flight_count    (in_flight_count),
        .idle               (idle)
    );

endmodule
