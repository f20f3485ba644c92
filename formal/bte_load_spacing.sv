// The descriptor queues never offer a load in the cycle after a load
module bte_load_spacing (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         desc_valid,
    input  logic [3:0]   desc_queue,
    input  logic [255:0] desc_data,
    input  logic         load_ready,
    input  logic         free_valid,
    input  logic [3:0]   free_queue,
    input  logic [15:0]  queue_enable
);

    logic         desc_ready;
    logic         load_valid;
    logic [3:0]   load_queue;
    logic [3:0]   load_slot;
    logic [255:0] load_desc;
    logic         queues_empty;

    bte_desc_queue u_desc_queue (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .desc_valid   (desc_valid),
        .desc_ready   (desc_ready),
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

    // loads one and two cycles back, the second out of reset only
    logic load_taken;
    logic load_seen;
    logic load_seen_before;

    always_ff @(posedge clk) begin
        load_taken <= load_valid && load_ready;
        load_seen <= rst_n && load_valid && load_ready;
        load_seen_before <= load_seen;
    end

    always_comb begin
        if (running) begin
            if (load_taken) begin
                assert (!load_valid);
            end
            cover (rst_n && load_valid && load_ready && load_seen_before);
        end
    end

endmodule
