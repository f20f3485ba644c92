// Second synchronizer of the core reset, for gating the core ports. Its stages are set rather than
// cleared, so that synthesis keeps it apart from the bte_reset_sync on the same reset.
module bte_port_reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    output logic port_reset
);

    logic first;

    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            first      <= 1'b1;
            port_reset <= 1'b1;
        end else begin
            first      <= 1'b0;
            port_reset <= first;
        end
    end

endmodule
