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

endmodule
