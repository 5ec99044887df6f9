// ==========================================================================
// xprop_bad.v : top ports with an interrupt flop that is not reset
// ==========================================================================

module xprop_bad (
    input  wire         clk,
    input  wire         reg_clk,
    input  wire         rst_n,
    input  wire         reg_rst_n,
    input  wire         pt_valid,
    output reg          pt_ready,
    input  wire [127:0] pt_data,
    output wire [3:0]   m_axi_arid,
    output wire [39:0]  m_axi_araddr,
    output wire [7:0]   m_axi_arlen,
    output wire [2:0]   m_axi_arsize,
    output wire [1:0]   m_axi_arburst,
    output wire         m_axi_arvalid,
    input  wire         m_axi_arready,
    input  wire [3:0]   m_axi_rid,
    input  wire [255:0] m_axi_rdata,
    input  wire [1:0]   m_axi_rresp,
    input  wire         m_axi_rlast,
    input  wire         m_axi_rvalid,
    output wire         m_axi_rready,
    output wire [3:0]   m_axi_awid,
    output wire [39:0]  m_axi_awaddr,
    output wire [7:0]   m_axi_awlen,
    output wire [2:0]   m_axi_awsize,
    output wire [1:0]   m_axi_awburst,
    output wire         m_axi_awvalid,
    input  wire         m_axi_awready,
    output wire [255:0] m_axi_wdata,
    output wire [31:0]  m_axi_wstrb,
    output wire         m_axi_wlast,
    output wire         m_axi_wvalid,
    input  wire         m_axi_wready,
    input  wire [3:0]   m_axi_bid,
    input  wire [1:0]   m_axi_bresp,
    input  wire         m_axi_bvalid,
    output wire         m_axi_bready,
    input  wire [11:0]  s_axil_awaddr,
    input  wire         s_axil_awvalid,
    output wire         s_axil_awready,
    input  wire [31:0]  s_axil_wdata,
    input  wire [3:0]   s_axil_wstrb,
    input  wire         s_axil_wvalid,
    output wire         s_axil_wready,
    output wire [1:0]   s_axil_bresp,
    output wire         s_axil_bvalid,
    input  wire         s_axil_bready,
    input  wire [11:0]  s_axil_araddr,
    input  wire         s_axil_arvalid,
    output wire         s_axil_arready,
    output wire [31:0]  s_axil_rdata,
    output wire [1:0]   s_axil_rresp,
    output wire         s_axil_rvalid,
    input  wire         s_axil_rready,
    output reg          irq,
    input  wire         scan_en,
    input  wire [8:0]   scan_in,
    output wire [8:0]   scan_out
);

    // Reset control
    always @(posedge clk)
        if (!rst_n)
            pt_ready <= 1'b0;
        else
            pt_ready <= 1'b1;

    // Interrupt without reset: it holds its unknown start value while idle.
    always @(posedge reg_clk)
        if (s_axil_wvalid)
            irq <= 1'b1;

    // Idle AXI outputs
    assign m_axi_arid     = 4'd0;
    assign m_axi_araddr   = 40'd0;
    assign m_axi_arlen    = 8'd127;
    assign m_axi_arsize   = 3'd5;
    assign m_axi_arburst  = 2'd1;
    assign m_axi_arvalid  = 1'b0;
    assign m_axi_rready   = pt_ready;
    assign m_axi_awid     = 4'd0;
    assign m_axi_awaddr   = 40'd0;
    assign m_axi_awlen    = 8'd127;
    assign m_axi_awsize   = 3'd5;
    assign m_axi_awburst  = 2'd1;
    assign m_axi_awvalid  = 1'b0;
    assign m_axi_wdata    = 256'd0;
    assign m_axi_wstrb    = 32'hFFFF_FFFF;
    assign m_axi_wlast    = 1'b0;
    assign m_axi_wvalid   = 1'b0;
    assign m_axi_bready   = pt_ready;
    assign s_axil_awready = 1'b0;
    assign s_axil_wready  = 1'b0;
    assign s_axil_bresp   = 2'd0;
    assign s_axil_bvalid  = 1'b0;
    assign s_axil_arready = 1'b0;
    assign s_axil_rdata   = 32'd0;
    assign s_axil_rresp   = 2'd0;
    assign s_axil_rvalid  = 1'b0;
    assign scan_out       = 9'd0;

endmodule
