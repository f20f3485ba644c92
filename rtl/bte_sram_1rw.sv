// Single-port SRAM wrapper over the ASAP7 fakeram macros
module bte_sram_1rw #(
    parameter int DEPTH = 256,
    parameter int WIDTH = 64
) (
    input  logic                     clk,
    input  logic                     enable,
    input  logic                     write,
    input  logic [$clog2(DEPTH)-1:0] addr,
    input  logic [WIDTH-1:0]         wdata,
    output logic [WIDTH-1:0]         rdata
);

    if (DEPTH == 256 && WIDTH == 128) begin : g_256x128
        fakeram_256x128 u_macro (
            .clk     (clk),
            .ce_in   (enable),
            .we_in   (write),
            .addr_in (addr),
            .wd_in   (wdata),
            .rd_out  (rdata)
        );
    end else if (DEPTH == 256 && WIDTH == 64) begin : g_256x64
        fakeram_256x64 u_macro (
            .clk     (clk),
            .ce_in   (enable),
            .we_in   (write),
            .addr_in (addr),
            .wd_in   (wdata),
            .rd_out  (rdata)
        );
    end else if (DEPTH == 256 && WIDTH == 34) begin : g_256x34
        fakeram7_256x34 u_macro (
            .clk     (clk),
            .ce_in   (enable),
            .we_in   (write),
            .addr_in (addr),
            .wd_in   (wdata),
            .rd_out  (rdata)
        );
    end else begin : g_unsupported
        $error("bte_sram_1rw: no SRAM macro of %0d x %0d", DEPTH, WIDTH);
    end

endmodule
