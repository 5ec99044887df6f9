// ==========================================================================
// xprop_tb.v : control outputs known after both resets
// ==========================================================================
`timescale 1ns/1ps
`ifndef DUT
`define DUT rast_top
`endif

module xprop_tb;

    localparam RESET_CYCLES = 20;

    integer cycles;
    integer cycle;
    integer checked;
    integer unknown;
    integer ready_cycle;
    integer index;
    reg     reported [0:31];

    // ======================================================================
    // Clocks and resets
    // ======================================================================

    // reg_clk rises with every other rising edge of clk.
    reg clk     = 1'b0;
    reg reg_clk = 1'b0;
    always #0.5 clk     = ~clk;
    always #1.0 reg_clk = ~reg_clk;

    reg rst_n     = 1'b0;
    reg reg_rst_n = 1'b0;

    // ======================================================================
    // Idle inputs
    // ======================================================================

    // Handshake inputs are low. Payload inputs are unknown unless +data_zero
    // is given, so a control output that follows idle payload shows as X.
    reg          data_bit;
    reg          pt_valid       = 1'b0;
    reg  [127:0] pt_data;
    reg          m_axi_arready  = 1'b0;
    reg  [3:0]   m_axi_rid;
    reg  [255:0] m_axi_rdata;
    reg  [1:0]   m_axi_rresp;
    reg          m_axi_rlast;
    reg          m_axi_rvalid   = 1'b0;
    reg          m_axi_awready  = 1'b0;
    reg          m_axi_wready   = 1'b0;
    reg  [3:0]   m_axi_bid;
    reg  [1:0]   m_axi_bresp;
    reg          m_axi_bvalid   = 1'b0;
    reg  [11:0]  s_axil_awaddr;
    reg          s_axil_awvalid = 1'b0;
    reg  [31:0]  s_axil_wdata;
    reg  [3:0]   s_axil_wstrb;
    reg          s_axil_wvalid  = 1'b0;
    reg          s_axil_bready  = 1'b0;
    reg  [11:0]  s_axil_araddr;
    reg          s_axil_arvalid = 1'b0;
    reg          s_axil_rready  = 1'b0;
    reg          scan_en        = 1'b0;
    reg  [8:0]   scan_in        = 9'd0;

    initial begin
        data_bit = $test$plusargs("data_zero") ? 1'b0 : 1'bx;
        pt_data       = {128{data_bit}};
        m_axi_rid     = {4{data_bit}};
        m_axi_rdata   = {256{data_bit}};
        m_axi_rresp   = {2{data_bit}};
        m_axi_rlast   = data_bit;
        m_axi_bid     = {4{data_bit}};
        m_axi_bresp   = {2{data_bit}};
        s_axil_awaddr = {12{data_bit}};
        s_axil_wdata  = {32{data_bit}};
        s_axil_wstrb  = {4{data_bit}};
        s_axil_araddr = {12{data_bit}};
    end

    // ======================================================================
    // Design
    // ======================================================================

    wire         pt_ready;
    wire [3:0]   m_axi_arid;
    wire [39:0]  m_axi_araddr;
    wire [7:0]   m_axi_arlen;
    wire [2:0]   m_axi_arsize;
    wire [1:0]   m_axi_arburst;
    wire         m_axi_arvalid;
    wire         m_axi_rready;
    wire [3:0]   m_axi_awid;
    wire [39:0]  m_axi_awaddr;
    wire [7:0]   m_axi_awlen;
    wire [2:0]   m_axi_awsize;
    wire [1:0]   m_axi_awburst;
    wire         m_axi_awvalid;
    wire [255:0] m_axi_wdata;
    wire [31:0]  m_axi_wstrb;
    wire         m_axi_wlast;
    wire         m_axi_wvalid;
    wire         m_axi_bready;
    wire         s_axil_awready;
    wire         s_axil_wready;
    wire [1:0]   s_axil_bresp;
    wire         s_axil_bvalid;
    wire         s_axil_arready;
    wire [31:0]  s_axil_rdata;
    wire [1:0]   s_axil_rresp;
    wire         s_axil_rvalid;
    wire         irq;
    wire [8:0]   scan_out;

    `DUT dut (
        .clk            (clk),
        .reg_clk        (reg_clk),
        .rst_n          (rst_n),
        .reg_rst_n      (reg_rst_n),
        .pt_valid       (pt_valid),
        .pt_ready       (pt_ready),
        .pt_data        (pt_data),
        .m_axi_arid     (m_axi_arid),
        .m_axi_araddr   (m_axi_araddr),
        .m_axi_arlen    (m_axi_arlen),
        .m_axi_arsize   (m_axi_arsize),
        .m_axi_arburst  (m_axi_arburst),
        .m_axi_arvalid  (m_axi_arvalid),
        .m_axi_arready  (m_axi_arready),
        .m_axi_rid      (m_axi_rid),
        .m_axi_rdata    (m_axi_rdata),
        .m_axi_rresp    (m_axi_rresp),
        .m_axi_rlast    (m_axi_rlast),
        .m_axi_rvalid   (m_axi_rvalid),
        .m_axi_rready   (m_axi_rready),
        .m_axi_awid     (m_axi_awid),
        .m_axi_awaddr   (m_axi_awaddr),
        .m_axi_awlen    (m_axi_awlen),
        .m_axi_awsize   (m_axi_awsize),
        .m_axi_awburst  (m_axi_awburst),
        .m_axi_awvalid  (m_axi_awvalid),
        .m_axi_awready  (m_axi_awready),
        .m_axi_wdata    (m_axi_wdata),
        .m_axi_wstrb    (m_axi_wstrb),
        .m_axi_wlast    (m_axi_wlast),
        .m_axi_wvalid   (m_axi_wvalid),
        .m_axi_wready   (m_axi_wready),
        .m_axi_bid      (m_axi_bid),
        .m_axi_bresp    (m_axi_bresp),
        .m_axi_bvalid   (m_axi_bvalid),
        .m_axi_bready   (m_axi_bready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .irq            (irq),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ======================================================================
    // Checks
    // ======================================================================

    task check;
        input [8*16-1:0] name;
        input [63:0]     value;
        begin
            checked = checked + 1;
            if (^value === 1'bx) begin
                unknown = unknown + 1;
                if (!reported[index])
                    $display("xprop: unknown %0s from cycle %0d after release", name, cycle);
                reported[index] = 1'b1;
            end
            index = index + 1;
        end
    endtask

    task check_outputs;
        begin
            index = 0;
            check("pt_ready",       pt_ready);
            check("m_axi_arid",     m_axi_arid);
            check("m_axi_arlen",    m_axi_arlen);
            check("m_axi_arsize",   m_axi_arsize);
            check("m_axi_arburst",  m_axi_arburst);
            check("m_axi_arvalid",  m_axi_arvalid);
            check("m_axi_rready",   m_axi_rready);
            check("m_axi_awid",     m_axi_awid);
            check("m_axi_awlen",    m_axi_awlen);
            check("m_axi_awsize",   m_axi_awsize);
            check("m_axi_awburst",  m_axi_awburst);
            check("m_axi_awvalid",  m_axi_awvalid);
            check("m_axi_wstrb",    m_axi_wstrb);
            check("m_axi_wlast",    m_axi_wlast);
            check("m_axi_wvalid",   m_axi_wvalid);
            check("m_axi_bready",   m_axi_bready);
            check("s_axil_awready", s_axil_awready);
            check("s_axil_wready",  s_axil_wready);
            check("s_axil_bresp",   s_axil_bresp);
            check("s_axil_bvalid",  s_axil_bvalid);
            check("s_axil_arready", s_axil_arready);
            check("s_axil_rresp",   s_axil_rresp);
            check("s_axil_rvalid",  s_axil_rvalid);
            check("irq",            irq);
        end
    endtask

    // ======================================================================
    // Sequence
    // ======================================================================

    // Both resets are held for RESET_CYCLES cycles of reg_clk and released
    // together on a falling edge of clk. Outputs are sampled on every later
    // falling edge of clk.
    initial begin
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 200;
        checked     = 0;
        unknown     = 0;
        ready_cycle = -1;
        for (index = 0; index < 32; index = index + 1)
            reported[index] = 1'b0;

        repeat (RESET_CYCLES) @(posedge reg_clk);
        @(negedge clk);
        rst_n     = 1'b1;
        reg_rst_n = 1'b1;

        for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
            @(negedge clk);
            check_outputs;
            if (ready_cycle < 0 && pt_ready === 1'b1)
                ready_cycle = cycle;
        end

        $display("xprop: figures cycles=%0d checks=%0d unknown=%0d pt_ready_rise=%0d",
                 cycles, checked, unknown, ready_cycle);
        if (unknown == 0)
            $display("xprop: PASS");
        else
            $display("xprop: FAIL");
        $finish;
    end

endmodule
