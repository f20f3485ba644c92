// Four-state reset check of bte: control outputs known after each reset, from an unknown start
`timescale 1ns / 1ps

module bte_reset_tb;

    localparam int RESET_CYCLES = 32;
    localparam int RUN_CYCLES = 48;
    localparam int REPORTS_PER_OUTPUT = 2;

    logic         core_clk = 1'b0;
    logic         core_rst_n = 1'b1;
    logic         ctrl_rst_n = 1'b1;
    logic         ctrl_phase;
    logic [15:0]  scan_out;
    logic         m_axi_arvalid;
    logic         m_axi_rready;
    logic         tx_valid;
    logic         ack_ready;
    logic         desc_ready;
    logic         cmpl_valid;
    logic         s_axil_awready;
    logic         s_axil_wready;
    logic         s_axil_bvalid;
    logic [1:0]   s_axil_bresp;
    logic         s_axil_arready;
    logic         s_axil_rvalid;
    logic [1:0]   s_axil_rresp;

    bte dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .ctrl_rst_n     (ctrl_rst_n),
        .ctrl_phase     (ctrl_phase),
        .scan_en        (1'b0),
        .scan_in        (16'b0),
        .scan_out       (scan_out),
        .m_axi_arvalid  (m_axi_arvalid),
        .m_axi_arready  (1'b0),
        .m_axi_araddr   (),
        .m_axi_arid     (),
        .m_axi_arlen    (),
        .m_axi_arsize   (),
        .m_axi_arburst  (),
        .m_axi_arcache  (),
        .m_axi_arprot   (),
        .m_axi_rvalid   (1'b0),
        .m_axi_rready   (m_axi_rready),
        .m_axi_rdata    (512'b0),
        .m_axi_rid      (6'b0),
        .m_axi_rresp    (2'b0),
        .m_axi_rlast    (1'b0),
        .tx_valid       (tx_valid),
        .tx_ready       (1'b0),
        .tx_header      (),
        .tx_payload     (),
        .ack_valid      (1'b0),
        .ack_ready      (ack_ready),
        .ack_data       (64'b0),
        .desc_valid     (1'b0),
        .desc_ready     (desc_ready),
        .desc_queue     (4'b0),
        .desc_data      (256'b0),
        .cmpl_valid     (cmpl_valid),
        .cmpl_ready     (1'b0),
        .cmpl_data      (),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (s_axil_awready),
        .s_axil_awaddr  (16'b0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (s_axil_wready),
        .s_axil_wdata   (32'b0),
        .s_axil_wstrb   (4'b0),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (1'b0),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (s_axil_arready),
        .s_axil_araddr  (16'b0),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (1'b0),
        .s_axil_rdata   (),
        .s_axil_rresp   (s_axil_rresp)
    );

    // core_clk at 1.0625 GHz
    always #0.4706 core_clk = !core_clk;

    int failures = 0;
    int reports [32];
    string names [32];

    // Each output's first few misses are printed, and the count of all at the end.
    function automatic void miss(string phase, int cycle, int index, string name, string text);
        failures++;
        names[index] = name;
        if (reports[index] < REPORTS_PER_OUTPUT) begin
            $display("reset-sim: %s, cycle %0d: %s %s", phase, cycle, name, text);
        end
        reports[index]++;
    endfunction

    function automatic void unknown(string phase, int cycle, int index, string name, string value);
        miss(phase, cycle, index, name, {"is ", value});
    endfunction

    function automatic void check_bit(string phase, int cycle, int index, string name, logic value);
        if ($isunknown(value)) begin
            unknown(phase, cycle, index, name, $sformatf("%b", value));
        end
    endfunction

    // A domain's handshake outputs must also be low while it is held in reset.
    function automatic void check_low(string phase, int cycle, int index, string name, logic value);
        if (value !== 1'b0) begin
            miss(phase, cycle, 16 + index, name, $sformatf("is %b during the reset, expected 0", value));
        end
    endfunction

    function automatic void check_outputs(string phase, int cycle);
        check_bit(phase, cycle, 0, "m_axi_arvalid", m_axi_arvalid);
        check_bit(phase, cycle, 1, "m_axi_rready", m_axi_rready);
        check_bit(phase, cycle, 2, "tx_valid", tx_valid);
        check_bit(phase, cycle, 3, "ack_ready", ack_ready);
        check_bit(phase, cycle, 4, "desc_ready", desc_ready);
        check_bit(phase, cycle, 5, "cmpl_valid", cmpl_valid);
        check_bit(phase, cycle, 6, "s_axil_awready", s_axil_awready);
        check_bit(phase, cycle, 7, "s_axil_wready", s_axil_wready);
        check_bit(phase, cycle, 8, "s_axil_bvalid", s_axil_bvalid);
        check_bit(phase, cycle, 9, "s_axil_arready", s_axil_arready);
        check_bit(phase, cycle, 10, "s_axil_rvalid", s_axil_rvalid);
        check_bit(phase, cycle, 11, "ctrl_phase", ctrl_phase);
        if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp)) begin
            unknown(phase, cycle, 12, "s_axil_bresp", $sformatf("%b", s_axil_bresp));
        end
        if (s_axil_rvalid === 1'b1 && $isunknown(s_axil_rresp)) begin
            unknown(phase, cycle, 13, "s_axil_rresp", $sformatf("%b", s_axil_rresp));
        end
        if ($isunknown(scan_out)) begin
            unknown(phase, cycle, 14, "scan_out", $sformatf("%b", scan_out));
        end
    endfunction

    function automatic void check_core_low(string phase, int cycle);
        check_low(phase, cycle, 0, "desc_ready", desc_ready);
        check_low(phase, cycle, 1, "ack_ready", ack_ready);
        check_low(phase, cycle, 2, "m_axi_rready", m_axi_rready);
        check_low(phase, cycle, 3, "m_axi_arvalid", m_axi_arvalid);
        check_low(phase, cycle, 4, "tx_valid", tx_valid);
        check_low(phase, cycle, 5, "cmpl_valid", cmpl_valid);
    endfunction

    function automatic void check_ctrl_low(string phase, int cycle);
        check_low(phase, cycle, 6, "s_axil_awready", s_axil_awready);
        check_low(phase, cycle, 7, "s_axil_wready", s_axil_wready);
        check_low(phase, cycle, 8, "s_axil_bvalid", s_axil_bvalid);
        check_low(phase, cycle, 9, "s_axil_arready", s_axil_arready);
        check_low(phase, cycle, 10, "s_axil_rvalid", s_axil_rvalid);
    endfunction

    // Hold the chosen resets low for the minimum length, release them, and check the outputs in every
    // cycle from the fourth one of the reset on, since assertion is asynchronous but the outputs may
    // follow at the next edges.
    task automatic pulse(string phase, bit core, bit ctrl);
        if (core) core_rst_n = 1'b0;
        if (ctrl) ctrl_rst_n = 1'b0;
        for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
            @(negedge core_clk);
            if (cycle >= 4) begin
                check_outputs({phase, ", held"}, cycle);
                if (core) check_core_low({phase, ", held"}, cycle);
                if (ctrl) check_ctrl_low({phase, ", held"}, cycle);
                if (core && ctrl) check_low({phase, ", held"}, cycle, 11, "ctrl_phase", ctrl_phase);
            end
        end
        core_rst_n = 1'b1;
        ctrl_rst_n = 1'b1;
        for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
            @(negedge core_clk);
            check_outputs({phase, ", released"}, cycle);
        end
    endtask

    initial begin
        // Every flop and memory starts unknown. The resets fall after time 0 so that the asynchronous
        // synchronizers see an edge.
        repeat (2) @(negedge core_clk);
        if (!$isunknown({m_axi_arvalid, tx_valid, ack_ready, desc_ready, cmpl_valid, s_axil_bvalid, s_axil_rvalid})) begin
            $fatal(1, "reset-sim: every output is known before reset, so the start is not four-state");
        end
        pulse("both resets", 1'b1, 1'b1);
        pulse("core_rst_n alone", 1'b1, 1'b0);
        pulse("ctrl_rst_n alone", 1'b0, 1'b1);

        for (int index = 0; index < 32; index++) begin
            if (reports[index] > 0 && index < 16) begin
                $display("reset-sim: %s unknown in %0d cycles", names[index], reports[index]);
            end else if (reports[index] > 0) begin
                $display("reset-sim: %s not low during a reset in %0d cycles", names[index], reports[index]);
            end
        end
        if (failures > 0) begin
            $display("RESET SIM FAIL: %0d unknown or wrong output values", failures);
            $fatal(1, "reset-sim failed");
        end
        $display("RESET SIM PASS: outputs known after both resets and after each alone");
        $finish;
    end

endmodule
