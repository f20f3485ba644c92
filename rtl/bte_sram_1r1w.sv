// One-read one-write SRAM wrapper over the ASAP7 register file macros
module bte_sram_1r1w #(
    parameter int DEPTH = 64,
    parameter int WIDTH = 64
) (
    input  logic                     clk,
    input  logic                     read,
    input  logic [$clog2(DEPTH)-1:0] raddr,
    output logic [WIDTH-1:0]         rdata,
    input  logic                     write,
    input  logic [$clog2(DEPTH)-1:0] waddr,
    input  logic [WIDTH-1:0]         wdata
);

    if (DEPTH == 64 && WIDTH == 64) begin : g_64x64
        fakeregfile_64x64 u_macro (
            .rclk      (clk),
            .ren_in    (read),
            .raddr_in  (raddr),
            .rdata_out (rdata),
            .wclk      (clk),
            .wen_in    (write),
            .waddr_in  (waddr),
            .wdata_in  (wdata),
            .wmask_in  ({WIDTH{1'b1}})
        );
    end else if (DEPTH == 128 && WIDTH == 64) begin : g_128x64
        fakeregfile_128x64 u_macro (
            .rclk      (clk),
            .ren_in    (read),
            .raddr_in  (raddr),
            .rdata_out (rdata),
            .wclk      (clk),
            .wen_in    (write),
            .waddr_in  (waddr),
            .wdata_in  (wdata),
            .wmask_in  ({WIDTH{1'b1}})
        );
    end else begin : g_unsupported
        $error("bte_sram_1r1w: no register file macro of %0d x %0d", DEPTH, WIDTH);
    end

endmodule
