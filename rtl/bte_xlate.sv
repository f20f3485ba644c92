// Translation table: 512 entries of 64 bits in two 256x64 SRAMs, entry bit 8 of
// the index choosing the SRAM. One access a cycle goes to the SRAMs, a register
// access winning over a lookup in the same cycle, and every answer leaves from
// one output register two cycles after its request was taken.
module bte_xlate (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // lookups from the splitter
    input  logic        lookup_valid,
    output logic        lookup_ready,
    input  logic [8:0]  lookup_index,
    input  logic [2:0]  lookup_context,
    output logic        entry_valid,
    output logic [2:0]  entry_context,
    output logic [63:0] entry_data,

    // register side
    input  logic        table_req,
    input  logic        table_write,
    input  logic [8:0]  table_index,
    input  logic [63:0] table_wdata,
    output logic        table_done,
    output logic [63:0] table_rdata
);

    logic        access;
    logic [8:0]  access_index;
    logic        access_write;
    logic [63:0] ram_rdata [2];

    logic        read_valid;
    logic        read_table;
    logic        read_data;
    logic        read_bank;
    logic [2:0]  read_context;

    logic        answer_valid;
    logic        answer_table;
    logic [2:0]  answer_context;
    logic [63:0] answer_data;
    logic        answer_clk;

    // access select
    assign lookup_ready = !table_req;
    assign access = table_req || lookup_valid;
    assign access_index = table_req ? table_index : lookup_index;
    assign access_write = table_req && table_write;

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        bte_sram_1rw #(
            .DEPTH (256),
            .WIDTH (64)
        ) u_ram (
            .clk    (clk),
            .enable (access && access_index[8] == 1'(bank)),
            .write  (access_write),
            .addr   (access_index[7:0]),
            .wdata  (table_wdata),
            .rdata  (ram_rdata[bank])
        );
    end

    // SRAM cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= access;
        end
        read_table <= table_req;
        read_data <= !access_write;
        read_bank <= access_index[8];
        read_context <= lookup_context;
    end

    // answer register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            answer_valid <= 1'b0;
        end else begin
            answer_valid <= read_valid;
        end
        answer_table <= read_table;
        answer_context <= read_context;
    end

    bte_clock_gate u_answer_gate (
        .clk       (clk),
        .enable    (read_valid && read_data),
        .scan_en   (scan_en),
        .gated_clk (answer_clk)
    );

    always_ff @(posedge answer_clk) begin
        answer_data <= ram_rdata[read_bank];
    end

    assign entry_valid = answer_valid && !answer_table;
    assign entry_context = answer_context;
    assign entry_data = answer_data;
    assign table_done = answer_valid && answer_table;
    assign table_rdata = answer_data;

endmodule
