// Simulation model of the ASAP7 fakeram7_256x34 SRAM (LEF pins)
module fakeram7_256x34 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [33:0] wd_in,
    output reg  [33:0] rd_out
);

    reg [33:0] memory [0:255];

    // a write replaces the word, and read data is only defined after a read
    always @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
        end
        if (ce_in && !we_in) begin
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= 34'bx;
        end
    end

endmodule
