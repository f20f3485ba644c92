// Two-flop reset synchronizer, asynchronous assertion and synchronous release
module bte_reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    output logic rst_out_n
);

    logic first_n;

    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            first_n   <= 1'b0;
            rst_out_n <= 1'b0;
        end else begin
            first_n   <= 1'b1;
            rst_out_n <= first_n;
        end
    end

endmodule
