// Scan shift through every chain of a bte netlist
`timescale 1ns / 1ps

module bte_scan_tb;

    localparam int CHAINS = 16;
    localparam int MAX_LENGTH = 4096;
    // Each chain is compared over this many cycles after its first bit arrives, enough that a wrong length
    // or a swapped chain can't match a random pattern by chance.
    localparam int WINDOW = 256;

    logic         core_clk = 1'b0;
    logic         core_rst_n = 1'b1;
    logic         ctrl_rst_n = 1'b1;
    logic         scan_en = 1'b0;
    logic [15:0]  scan_in = '0;
    logic [15:0]  scan_out;

    bte dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .ctrl_rst_n     (ctrl_rst_n),
        .ctrl_phase     (),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .m_axi_arvalid  (),
        .m_axi_arready  (1'b0),
        .m_axi_araddr   (),
        .m_axi_arid     (),
        .m_axi_arlen    (),
        .m_axi_arsize   (),
        .m_axi_arburst  (),
        .m_axi_arcache  (),
        .m_axi_arprot   (),
        .m_axi_rvalid   (1'b0),
        .m_axi_rready   (),
        .m_axi_rdata    (512'b0),
        .m_axi_rid      (6'b0),
        .m_axi_rresp    (2'b0),
        .m_axi_rlast    (1'b0),
        .tx_valid       (),
        .tx_ready       (1'b0),
        .tx_header      (),
        .tx_payload     (),
        .ack_valid      (1'b0),
        .ack_ready      (),
        .ack_data       (64'b0),
        .desc_valid     (1'b0),
        .desc_ready     (),
        .desc_queue     (4'b0),
        .desc_data      (256'b0),
        .cmpl_valid     (),
        .cmpl_ready     (1'b0),
        .cmpl_data      (),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (),
        .s_axil_awaddr  (16'b0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (),
        .s_axil_wdata   (32'b0),
        .s_axil_wstrb   (4'b0),
        .s_axil_bvalid  (),
        .s_axil_bready  (1'b0),
        .s_axil_bresp   (),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (),
        .s_axil_araddr  (16'b0),
        .s_axil_rvalid  (),
        .s_axil_rready  (1'b0),
        .s_axil_rdata   (),
        .s_axil_rresp   ()
    );

    // shift clock, 200 MHz
    always #2.5 core_clk = !core_clk;

    int length [CHAINS];
    int inversions [CHAINS];
    bit sent [CHAINS][MAX_LENGTH + WINDOW];
    bit seen [CHAINS][MAX_LENGTH + WINDOW];

    // Mismatches of one chain's output against its input delayed by some cycles, optionally inverted
    function automatic int mismatches(int chain, int delay, bit invert, int cycles);
        int count = 0;
        for (int cycle = delay; cycle < cycles; cycle++) begin
            if (seen[chain][cycle] != (sent[chain][cycle - delay] ^ invert)) begin
                count++;
            end
        end
        return count;
    endfunction

    function automatic string polarity(bit invert);
        if (invert) begin
            return "inverted";
        end
        return "not inverted";
    endfunction

    // What a failed chain does instead: the delay that fits, or a stuck output
    function automatic void diagnose(int chain, int cycles);
        int ones = 0;
        for (int delay = 1; delay <= cycles - WINDOW; delay++) begin
            for (int invert = 0; invert < 2; invert++) begin
                if (mismatches(chain, delay, invert[0], cycles) == 0) begin
                    $display("scan-sim: chain %0d: scan_out[%0d] gives scan_in[%0d] %s after %0d cycles, expected %s after %0d",
                             chain, chain, chain, polarity(invert[0]), delay, polarity(inversions[chain] % 2 == 1),
                             length[chain]);
                    return;
                end
            end
        end
        for (int cycle = length[chain]; cycle < cycles; cycle++) begin
            ones += int'(seen[chain][cycle]);
        end
        if (ones == 0 || ones == cycles - length[chain]) begin
            $display("scan-sim: chain %0d: scan_out[%0d] stays at %0d, the chain is cut or held", chain, chain,
                     ones == 0 ? 0 : 1);
        end else begin
            $display("scan-sim: chain %0d: scan_out[%0d] follows scan_in[%0d] at no delay up to %0d cycles",
                     chain, chain, chain, cycles - WINDOW);
        end
    endfunction

    initial begin
        int cycles = 0;
        int failures = 0;

        // chain lengths and inversions from the chain report
        for (int chain = 0; chain < CHAINS; chain++) begin
            string name;
            name = $sformatf("length%0d=%%d", chain);
            if (!$value$plusargs(name, length[chain])) begin
                $fatal(1, "scan-sim: no +length%0d given", chain);
            end
            name = $sformatf("inversions%0d=%%d", chain);
            if (!$value$plusargs(name, inversions[chain])) begin
                $fatal(1, "scan-sim: no +inversions%0d given", chain);
            end
            if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
                $fatal(1, "scan-sim: chain %0d length %0d is outside 1 to %0d", chain, length[chain], MAX_LENGTH);
            end
            cycles = length[chain] > cycles ? length[chain] : cycles;
        end
        cycles += WINDOW;

        // reset both domains for 40 cycles, then release
        @(negedge core_clk);
        core_rst_n = 1'b0;
        ctrl_rst_n = 1'b0;
        repeat (40) @(negedge core_clk);
        core_rst_n = 1'b1;
        ctrl_rst_n = 1'b1;
        repeat (8) @(negedge core_clk);

        // shift: sample each output ahead of the edge that moves it, then present the next bit
        scan_en = 1'b1;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge core_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain][cycle] = scan_out[chain];
            end
            scan_in = 16'($urandom());
            for (int chain = 0; chain < CHAINS; chain++) begin
                sent[chain][cycle] = scan_in[chain];
            end
        end

        // A bit presented before edge k appears at scan_out ahead of edge k + length.
        for (int chain = 0; chain < CHAINS; chain++) begin
            int count;
            count = mismatches(chain, length[chain], inversions[chain] % 2 == 1, cycles);
            if (count == 0) begin
                $display("scan-sim: chain %0d: %0d flops, %0d inversions, %0d bits through", chain, length[chain],
                         inversions[chain], cycles - length[chain]);
            end else begin
                $display("scan-sim: chain %0d: %0d of %0d bits wrong at scan_out[%0d] for %0d flops and %0d inversions",
                         chain, count, cycles - length[chain], chain, length[chain], inversions[chain]);
                diagnose(chain, cycles);
                failures++;
            end
        end

        if (failures > 0) begin
            $display("SCAN SIM FAIL: %0d of %0d chains", failures, CHAINS);
            $fatal(1, "scan-sim failed");
        end
        $display("SCAN SIM PASS: %0d chains", CHAINS);
        $finish;
    end

endmodule
