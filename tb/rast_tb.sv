// ==========================================================================
// rast_tb.sv : self-checking top-level testbench of rast_top
// ==========================================================================
`timescale 1ns/1ps

module rast_tb;

  localparam int MAX_OPS    = 16384;
  localparam int MAX_ERRORS = 20;

  localparam logic [7:0] OP_END          = 8'h00;
  localparam logic [7:0] OP_POINT        = 8'h01;
  localparam logic [7:0] OP_WRITE        = 8'h02;
  localparam logic [7:0] OP_READ         = 8'h03;
  localparam logic [7:0] OP_WAIT_B       = 8'h04;
  localparam logic [7:0] OP_WAIT_R       = 8'h05;
  localparam logic [7:0] OP_WAIT_IRQ     = 8'h06;
  localparam logic [7:0] OP_POLL         = 8'h07;
  localparam logic [7:0] OP_IDLE         = 8'h08;
  localparam logic [7:0] OP_FILL         = 8'h09;
  localparam logic [7:0] OP_CRST_ASSERT  = 8'h0A;
  localparam logic [7:0] OP_CRST_RELEASE = 8'h0B;
  localparam logic [7:0] OP_RRST_ASSERT  = 8'h0C;
  localparam logic [7:0] OP_RRST_RELEASE = 8'h0D;
  localparam logic [7:0] OP_L2_CONFIG    = 8'h0E;
  localparam logic [7:0] OP_COMPARE      = 8'h0F;
  localparam logic [7:0] OP_QUIET        = 8'h10;
  localparam logic [7:0] OP_FIGURE       = 8'h11;
  localparam logic [7:0] OP_IRQ_LEVEL    = 8'h13;
  localparam logic [7:0] OP_IRQ_ALLOW    = 8'h14;
  localparam logic [7:0] OP_L2_COUNT     = 8'h15;
  localparam logic [7:0] OP_CHAIN        = 8'h16;
  localparam logic [7:0] OP_ALIGN        = 8'h17;
  localparam logic [7:0] OP_SPAN         = 8'h18;
  localparam logic [7:0] OP_IRQ_AT       = 8'h19;
  localparam logic [7:0] OP_FIRST        = 8'h1A;

  // Cases, read from the project's root
  localparam string CASE_ROOT = "tests/cases/";

  // Commands replayed after rst_n: one configuration item and eight table words at least
  localparam int REPLAY_MIN = 9;

  // ========================================================================
  // Clocks
  // ========================================================================

  real    period_ns = 1.0;
  real    half_ns   = 0.5;
  real    drive_ns  = 0.2;

  logic   clk       = 0;
  logic   reg_clk   = 0;
  logic   rst_n     = 0;
  logic   reg_rst_n = 0;

  // reg_clk toggles on every rising edge of clk, so its rising edges are aligned
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    half_ns  = period_ns / 2.0;
    drive_ns = period_ns / 5.0;
    forever begin
      #(half_ns);
      clk     = 1;
      reg_clk = ~reg_clk;
      #(half_ns);
      clk     = 0;
    end
  end

  // ========================================================================
  // Device under test
  // ========================================================================

  logic         pt_valid = 0;
  logic [127:0] pt_data  = '0;
  wire          pt_ready;

  wire  [3:0]   m_axi_arid;
  wire  [39:0]  m_axi_araddr;
  wire  [7:0]   m_axi_arlen;
  wire  [2:0]   m_axi_arsize;
  wire  [1:0]   m_axi_arburst;
  wire          m_axi_arvalid;
  wire          m_axi_arready;
  wire  [3:0]   m_axi_rid;
  wire  [255:0] m_axi_rdata;
  wire  [1:0]   m_axi_rresp;
  wire          m_axi_rlast;
  wire          m_axi_rvalid;
  wire          m_axi_rready;
  wire  [3:0]   m_axi_awid;
  wire  [39:0]  m_axi_awaddr;
  wire  [7:0]   m_axi_awlen;
  wire  [2:0]   m_axi_awsize;
  wire  [1:0]   m_axi_awburst;
  wire          m_axi_awvalid;
  wire          m_axi_awready;
  wire  [255:0] m_axi_wdata;
  wire  [31:0]  m_axi_wstrb;
  wire          m_axi_wlast;
  wire          m_axi_wvalid;
  wire          m_axi_wready;
  wire  [3:0]   m_axi_bid;
  wire  [1:0]   m_axi_bresp;
  wire          m_axi_bvalid;
  wire          m_axi_bready;

  logic [11:0]  s_axil_awaddr  = '0;
  logic         s_axil_awvalid = 0;
  wire          s_axil_awready;
  logic [31:0]  s_axil_wdata   = '0;
  logic [3:0]   s_axil_wstrb   = '0;
  logic         s_axil_wvalid  = 0;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic         s_axil_bready  = 0;
  logic [11:0]  s_axil_araddr  = '0;
  logic         s_axil_arvalid = 0;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready  = 0;
  wire          irq;

  logic         scan_en = 0;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;

  bit           checks_on = 0;

  rast_top dut (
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

  rast_tb_l2 l2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_on (checks_on),
    .arid      (m_axi_arid),
    .araddr    (m_axi_araddr),
    .arlen     (m_axi_arlen),
    .arsize    (m_axi_arsize),
    .arburst   (m_axi_arburst),
    .arvalid   (m_axi_arvalid),
    .arready   (m_axi_arready),
    .rid       (m_axi_rid),
    .rdata     (m_axi_rdata),
    .rresp     (m_axi_rresp),
    .rlast     (m_axi_rlast),
    .rvalid    (m_axi_rvalid),
    .rready    (m_axi_rready),
    .awid      (m_axi_awid),
    .awaddr    (m_axi_awaddr),
    .awlen     (m_axi_awlen),
    .awsize    (m_axi_awsize),
    .awburst   (m_axi_awburst),
    .awvalid   (m_axi_awvalid),
    .awready   (m_axi_awready),
    .wdata     (m_axi_wdata),
    .wstrb     (m_axi_wstrb),
    .wlast     (m_axi_wlast),
    .wvalid    (m_axi_wvalid),
    .wready    (m_axi_wready),
    .bid       (m_axi_bid),
    .bresp     (m_axi_bresp),
    .bvalid    (m_axi_bvalid),
    .bready    (m_axi_bready)
  );

  // ========================================================================
  // Run state
  // ========================================================================

  string        test      = "";
  string        folder    = "";
  logic [63:0]  cfg [16];
  logic [159:0] ops [MAX_OPS];

  int           errors    = 0;
  bit           ended     = 0;
  longint       cycle     = 0;
  longint       reg_cycle = 0;
  longint       watchdog  = 100000;
  logic [31:0]  lfsr      = 32'h2545F491;

  longint       accepted       = 0;
  longint       first_accept   = -1;
  longint       last_accept    = -1;
  real          first_accept_ns = 0.0;

  bit           irq_allowed    = 0;
  int           irq_grace      = 0;
  bit           irq_reported   = 0;

  longint       crst_cycle     = 0;
  bit           replay_armed   = 0;
  longint       rrst_cycle     = 0;
  longint       case_start     = 0;
  int           loads_before   = 0;
  int           stores_before  = 0;

  // Recorded edges of clk, numbered by cycle at the edge
  longint       accept_edge    = -1;
  longint       take_edge      = -1;
  longint       takes          = 0;
  longint       crst_edge      = -1;
  longint       rrst_edge      = -1;
  longint       reg_edge       = 0;

  function automatic string reg_name(input logic [11:0] addr);
    case (addr)
      12'h000: return "ID";
      12'h004: return "STATUS";
      12'h008: return "IRQ_STATUS";
      12'h00C: return "IRQ_ENABLE";
      12'h010: return "FB_BASE_LO";
      12'h014: return "FB_BASE_HI";
      12'h018: return "SCREEN";
      12'h01C: return "FLUSH";
      12'h080: return "POINTS_IN";
      12'h084: return "POINTS_DROPPED";
      12'h088: return "POINTS_CULLED";
      12'h08C: return "MARKERS";
      12'h090: return "QUADS";
      12'h094: return "SAMPLES";
      12'h098: return "TILE_LOADS";
      12'h09C: return "TILE_WRITES";
      12'h0A0: return "LINK_STALLS";
      12'h0A4: return "LAT_FIRST";
      12'h0A8: return "LAT_REBLEND";
      12'h0AC: return "PERF_CLEAR";
      12'h0B0: return "CYCLES";
      12'h0B4: return "FIRST_ACCEPT";
      12'h0B8: return "LAST_WRITE";
      default: begin
        if (addr >= 12'h040 && addr < 12'h060)
          return $sformatf("FALLOFF%0d", (addr - 12'h040) >> 2);
        return $sformatf("0x%03h", addr);
      end
    endcase
  endfunction

  function automatic logic [31:0] random_word();
    lfsr = lfsr ^ (lfsr << 13);
    lfsr = lfsr ^ (lfsr >> 17);
    lfsr = lfsr ^ (lfsr << 5);
    return lfsr;
  endfunction

  function automatic bit on_reg_edge(input longint at);
    return ((at - reg_edge) & 1) == 0;
  endfunction

  function automatic longint edge_of(input logic [1:0] source);
    case (source)
      2'd0:    return accept_edge;
      2'd1:    return take_edge;
      2'd2:    return crst_edge;
      default: return rrst_edge;
    endcase
  endfunction

  function automatic string edge_name(input logic [1:0] source);
    case (source)
      2'd0:    return "link word accepted";
      2'd1:    return "write taken";
      2'd2:    return "rst_n first sampled low";
      default: return "reg_rst_n first sampled high";
    endcase
  endfunction

  task automatic fail(input string message);
    if (ended)
      return;
    errors++;
    $display("ERROR [cycle %0d, %0.1f ns] %s", cycle, $realtime, message);
  endtask

  task automatic end_run();
    int total;
    if (ended)
      return;
    ended = 1;
    total = errors + l2.errors;
    $display("bench: %s, %0d clk cycles, %0d link words, %0d loads, %0d write-backs, %0d error responses, %0d errors",
             test, cycle, accepted, loads_before + l2.loads, stores_before + l2.stores,
             l2.error_beats + l2.error_bresps, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ========================================================================
  // Monitors
  // ========================================================================

  int core_low  = 0;
  int core_high = 0;
  int reg_low   = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_low  = rst_n ? 0 : core_low + 1;
    core_high = rst_n ? core_high + 1 : 0;

    if (pt_valid && pt_ready && rst_n) begin
      accept_edge = cycle;
      accepted <= accepted + 1;
      if (first_accept < 0) begin
        first_accept    <= cycle;
        first_accept_ns <= $realtime;
      end
      last_accept <= cycle;
    end

    if (checks_on && core_low >= 2 && pt_ready)
      fail("pt_ready high during rst_n");

    // pt_ready rises only after the replay that follows a core reset
    if (replay_armed && rst_n && pt_ready) begin
      if (core_high <= REPLAY_MIN)
        fail($sformatf("pt_ready rose %0d cycles after rst_n ended, before the replay", core_high - 1));
      else
        $display("bench: pt_ready rose %0d cycles after rst_n ended", core_high - 1);
      replay_armed <= 0;
    end

    if (!ended && errors + l2.errors >= MAX_ERRORS) begin
      $display("ERROR too many errors, run stopped");
      end_run();
    end
    if (!ended && cycle - case_start > watchdog) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", watchdog));
      end_run();
    end
  end

  // AXI4-Lite slave outputs and irq, on reg_clk
  logic        last_bvalid = 0;
  logic        last_bready = 0;
  logic [1:0]  last_bresp  = '0;
  logic        last_rvalid = 0;
  logic        last_rready = 0;
  logic [33:0] last_rbeat  = '0;
  bit          reg_live    = 0;

  always @(posedge reg_clk) begin
    reg_edge = cycle;
    reg_cycle <= reg_cycle + 1;
    reg_low = reg_rst_n ? 0 : reg_low + 1;

    if (checks_on && reg_low >= 2 && (s_axil_awready || s_axil_wready || s_axil_bvalid ||
                                      s_axil_arready || s_axil_rvalid))
      fail($sformatf("AXI4-Lite ready or valid during reg_rst_n (aw %b w %b b %b ar %b r %b)",
                     s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));

    if (checks_on && reg_rst_n && reg_live) begin
      if (s_axil_awready != s_axil_wready)
        fail($sformatf("s_axil_awready %b and s_axil_wready %b differ", s_axil_awready, s_axil_wready));
      if (last_bvalid && !last_bready && (!s_axil_bvalid || s_axil_bresp != last_bresp))
        fail("write response withdrawn or changed before bready");
      if (last_rvalid && !last_rready && (!s_axil_rvalid || {s_axil_rdata, s_axil_rresp} != last_rbeat))
        fail("read data withdrawn or changed before rready");
      if (s_axil_bvalid && w_state != 2)
        fail("write response with no write open");
      if (s_axil_rvalid && r_state != 2)
        fail("read data with no read open");
    end

    if (irq_grace > 0)
      irq_grace = irq_grace - 1;
    if (checks_on && reg_low != 1 && irq && !irq_allowed && irq_grace == 0) begin
      if (!irq_reported)
        fail("irq high with no interrupt expected");
      irq_reported = 1;
    end
    if (!irq)
      irq_reported = 0;

    reg_live    = reg_rst_n;
    last_bvalid = s_axil_bvalid;
    last_bready = s_axil_bready;
    last_bresp  = s_axil_bresp;
    last_rvalid = s_axil_rvalid;
    last_rready = s_axil_rready;
    last_rbeat  = {s_axil_rdata, s_axil_rresp};
  end

  // ========================================================================
  // AXI4-Lite master
  // ========================================================================

  int           w_state   = 0;
  bit           w_aborted = 0;
  logic [1:0]   w_resp    = '0;
  logic [11:0]  w_addr    = '0;
  logic [31:0]  w_data    = '0;
  logic [1:0]   w_expect  = '0;
  bit           w_check   = 0;

  int           r_state   = 0;
  bit           r_aborted = 0;
  logic [31:0]  r_value   = '0;
  logic [1:0]   r_resp    = '0;
  logic [11:0]  r_addr    = '0;
  logic [2:0]   r_mode    = '0;
  logic [31:0]  r_low     = '0;
  logic [31:0]  r_high    = '0;
  logic [1:0]   r_expect  = '0;
  logic [31:0]  saved     = '0;

  task automatic lite_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    if (w_state != 0)
      fail("bench posted a write with one open");
    s_axil_awaddr  = addr;
    s_axil_wdata   = data;
    s_axil_wstrb   = strb;
    s_axil_awvalid = 1;
    s_axil_wvalid  = 1;
    w_addr         = addr;
    w_data         = data;
    w_aborted      = 0;
    w_state        = 1;
  endtask

  task automatic lite_read(input logic [11:0] addr);
    if (r_state != 0)
      fail("bench posted a read with one open");
    s_axil_araddr  = addr;
    s_axil_arvalid = 1;
    r_addr         = addr;
    r_aborted      = 0;
    r_state        = 1;
  endtask

  initial begin : lite
    bit aw_taken;
    bit b_taken;
    bit ar_taken;
    bit r_taken;
    forever begin
      @(posedge reg_clk);
      aw_taken = w_state == 1 && reg_rst_n && s_axil_awready && s_axil_wready;
      b_taken  = w_state == 2 && reg_rst_n && s_axil_bvalid && s_axil_bready;
      ar_taken = r_state == 1 && reg_rst_n && s_axil_arready;
      r_taken  = r_state == 2 && reg_rst_n && s_axil_rvalid && s_axil_rready;
      if (b_taken)
        w_resp = s_axil_bresp;
      if (r_taken) begin
        r_value = s_axil_rdata;
        r_resp  = s_axil_rresp;
      end
      if (aw_taken) begin
        take_edge = cycle;
        takes++;
      end
      #(drive_ns);
      if (aw_taken) begin
        s_axil_awvalid = 0;
        s_axil_wvalid  = 0;
        w_state        = 2;
      end
      if (b_taken)
        w_state = 0;
      if (ar_taken) begin
        s_axil_arvalid = 0;
        r_state        = 2;
      end
      if (r_taken)
        r_state = 0;
      // Ready for responses three cycles in four, so held responses are seen
      s_axil_bready = w_state == 2 && random_word() % 4 != 0;
      s_axil_rready = r_state == 2 && random_word() % 4 != 0;
    end
  end

  task automatic lite_abort();
    s_axil_awvalid = 0;
    s_axil_wvalid  = 0;
    s_axil_arvalid = 0;
    s_axil_bready  = 0;
    s_axil_rready  = 0;
    if (w_state != 0)
      w_aborted = 1;
    if (r_state != 0)
      r_aborted = 1;
    w_state = 0;
    r_state = 0;
  endtask

  // ========================================================================
  // Operation engine: every step returns drive_ns after a rising edge of clk
  // ========================================================================

  task automatic tick();
    @(posedge clk);
    #(drive_ns);
  endtask

  task automatic wait_write();
    longint start;
    start = cycle;
    while (w_state != 0) begin
      tick();
      if (cycle - start > 20000) begin
        fail($sformatf("write to %s not answered", reg_name(w_addr)));
        end_run();
      end
    end
    if (w_aborted) begin
      if (w_check)
        fail($sformatf("write to %s ended by reg_rst_n", reg_name(w_addr)));
    end else if (w_check && w_resp != w_expect)
      fail($sformatf("write of %08h to %s answered %0d, expected %0d", w_data, reg_name(w_addr), w_resp, w_expect));
  endtask

  task automatic wait_read();
    longint start;
    start = cycle;
    while (r_state != 0) begin
      tick();
      if (cycle - start > 20000) begin
        fail($sformatf("read of %s not answered", reg_name(r_addr)));
        end_run();
      end
    end
  endtask

  task automatic check_read();
    logic [31:0] delta;
    if (r_aborted) begin
      fail($sformatf("read of %s ended by reg_rst_n", reg_name(r_addr)));
      return;
    end
    if (r_resp != r_expect) begin
      fail($sformatf("read of %s answered %0d, expected %0d", reg_name(r_addr), r_resp, r_expect));
      return;
    end
    case (r_mode)
      3'd0:
        if ((r_value & r_high) != r_low)
          fail($sformatf("%s read %08h, expected %08h under mask %08h", reg_name(r_addr), r_value, r_low, r_high));
      3'd1:
        saved = r_value;
      3'd2: begin
        delta = r_value - saved;
        if (delta < r_low || delta > r_high)
          fail($sformatf("%s advanced by %0d, expected %0d to %0d", reg_name(r_addr), delta, r_low, r_high));
      end
      3'd3:
        if (r_value < r_low || r_value > r_high)
          fail($sformatf("%s read %0d, expected %0d to %0d", reg_name(r_addr), r_value, r_low, r_high));
      default:
        $display("bench: %s = %0d", reg_name(r_addr), r_value);
    endcase
  endtask

  task automatic read_now(input logic [11:0] addr, output logic [31:0] value, output logic [1:0] resp);
    lite_read(addr);
    wait_read();
    value = r_value;
    resp  = r_resp;
    if (r_aborted)
      fail($sformatf("read of %s ended by reg_rst_n", reg_name(addr)));
  endtask

  task automatic do_figure(input int points);
    logic [31:0] first;
    logic [31:0] last;
    logic [1:0]  resp;
    longint      window;
    longint      span;
    read_now(12'h0B4, first, resp);
    read_now(12'h0B8, last, resp);
    window = longint'(last - first);
    span   = last_accept - first_accept;
    if (window <= 0 || first_accept < 0) begin
      fail($sformatf("FIRST_ACCEPT %0d and LAST_WRITE %0d give no window", first, last));
      return;
    end
    if (window < span || window > cycle - first_accept)
      fail($sformatf("window of %0d cycles, but the link was busy for %0d and %0d cycles have passed",
                     window, span, cycle - first_accept));
    $display("bench: %0d points, first word accepted at cycle %0d, window %0d cycles", points, first_accept, window);
    $display("FIGURE points_per_kcycle %0d", (longint'(points) * 1000) / window);
    $display("FIGURE cycles %0d", window);
    $display("FIGURE window_start_ns %0d", longint'(first_accept_ns));
    $display("FIGURE window_end_ns %0d", longint'(first_accept_ns + real'(window) * period_ns));
  endtask

  // A chain of blends into one sample, accepted from idle after a clear: the
  // spread of its writes cannot exceed one LAT_REBLEND per pair of blends
  task automatic check_chain(input int blends);
    logic [31:0] first;
    logic [31:0] last;
    logic [31:0] latency;
    logic [31:0] reblend;
    logic [1:0]  resp;
    longint      spread;
    read_now(12'h0B4, first, resp);
    read_now(12'h0B8, last, resp);
    read_now(12'h0A4, latency, resp);
    read_now(12'h0A8, reblend, resp);
    spread = longint'(last) - longint'(first) - longint'(latency);
    $display("bench: %0d blends of one sample written over %0d cycles, LAT_FIRST %0d, LAT_REBLEND %0d",
             blends, spread + 1, latency, reblend);
    if (reblend < 1 || reblend > 4)
      fail($sformatf("LAT_REBLEND %0d after a chain of %0d blends, expected 1 to 4", reblend, blends));
    else if (spread < longint'(blends - 1) - 2 || spread > longint'(reblend) * longint'(blends - 1) + 2)
      fail($sformatf("%0d blends of one sample spread over %0d cycles after the first write, but LAT_REBLEND is %0d",
                     blends, spread, reblend));
  endtask

  // A point of one sample, accepted from idle after a clear: its one sample
  // write is the first after the acceptance and the latest, and FIRST_ACCEPT,
  // LAST_WRITE and LAT_FIRST count the same cycles (interface, sections 6.4
  // and 6.5), so LAT_FIRST is LAST_WRITE minus FIRST_ACCEPT exactly
  task automatic check_first();
    logic [31:0] first;
    logic [31:0] last;
    logic [31:0] latency;
    logic [1:0]  resp;
    read_now(12'h0B4, first, resp);
    read_now(12'h0B8, last, resp);
    read_now(12'h0A4, latency, resp);
    $display("bench: one sample written %0d cycles after its acceptance, LAT_FIRST %0d",
             longint'(last) - longint'(first), latency);
    if (longint'(latency) != longint'(last) - longint'(first))
      fail($sformatf("LAT_FIRST %0d, but FIRST_ACCEPT %0d and LAST_WRITE %0d are %0d cycles apart",
                     latency, first, last, longint'(last) - longint'(first)));
  endtask

  task automatic run_op(input logic [159:0] op);
    logic [7:0]   code;
    logic [23:0]  arg;
    logic [127:0] data;
    logic [31:0]  value;
    logic [1:0]   resp;
    longint       start;
    int           mismatches;
    code = op[159:152];
    arg  = op[151:128];
    data = op[127:0];

    case (code)
      // arg[23] asks for the word to be taken at the first edge offered,
      // which must be a reg_clk edge if arg[22] is set and not one if clear
      OP_POINT: begin
        repeat (int'(arg[15:0])) tick();
        pt_data  = data;
        pt_valid = 1;
        start    = cycle;
        forever begin
          @(posedge clk);
          if (pt_ready && rst_n)
            break;
          #(drive_ns);
        end
        #(drive_ns);
        pt_valid = 0;
        if (arg[23] && accept_edge != start)
          fail($sformatf("link word taken at edge %0d, %0d edges after it was offered", accept_edge,
                         accept_edge - start));
        else if (arg[23] && on_reg_edge(accept_edge) != arg[22])
          fail($sformatf("link word taken at edge %0d, expected %s reg_clk edge", accept_edge,
                         arg[22] ? "a" : "no"));
      end

      OP_WRITE: begin
        w_expect = data[73:72];
        w_check  = !arg[1];
        lite_write(data[11:0], data[63:32], data[67:64]);
        if (!arg[0])
          wait_write();
        if (data[11:0] == 12'h0AC && data[32]) begin
          first_accept = -1;
          last_accept  = -1;
        end
      end

      OP_WAIT_B:
        wait_write();

      OP_READ: begin
        r_mode   = arg[2:0];
        r_low    = data[63:32];
        r_high   = data[95:64];
        r_expect = data[97:96];
        lite_read(data[11:0]);
        if (!arg[3]) begin
          wait_read();
          check_read();
        end
      end

      OP_WAIT_R: begin
        wait_read();
        check_read();
      end

      OP_WAIT_IRQ: begin
        start = cycle;
        while (!irq) begin
          tick();
          if (cycle - start > longint'(data[31:0])) begin
            fail($sformatf("irq did not rise within %0d cycles", data[31:0]));
            end_run();
          end
        end
        if (l2.writes_open() != 0)
          fail($sformatf("irq rose with %0d write-backs awaiting their response", l2.writes_open()));
      end

      OP_POLL: begin
        int polls;
        polls = 0;
        forever begin
          read_now(data[11:0], value, resp);
          if ((value & data[95:64]) == data[63:32])
            break;
          polls++;
          if (polls > int'(data[127:96])) begin
            fail($sformatf("%s stayed %08h, waiting for %08h under mask %08h", reg_name(data[11:0]),
                           value, data[63:32], data[95:64]));
            end_run();
          end
          repeat (4) tick();
        end
      end

      OP_IDLE:
        repeat (int'(arg)) tick();

      OP_FILL:
        l2.fill(data[39:0], int'(data[71:48]), data[127:96]);

      OP_CRST_ASSERT: begin
        if (arg[1:0] != 2'd0) begin
          l2.trig_hit   = 0;
          l2.trig_count = int'(data[15:0]);
          l2.trig_kind  = int'(arg[1:0]);
          start = cycle;
          while (!l2.trig_hit) begin
            tick();
            if (cycle - start > longint'(data[63:32])) begin
              fail($sformatf("no %s burst reached beat %0d for the core reset", arg[1:0] == 2'd1 ? "read" : "write",
                             data[15:0]));
              end_run();
            end
          end
          l2.trig_kind = 0;
        end
        $display("bench: rst_n asserted at cycle %0d", cycle);
        rst_n      = 0;
        crst_cycle = cycle;
        crst_edge  = cycle;
      end

      OP_CRST_RELEASE: begin
        while (cycle - crst_cycle < longint'(data[15:0]))
          tick();
        rst_n        = 1;
        replay_armed = 1;
      end

      OP_RRST_ASSERT: begin
        @(posedge reg_clk);
        #(drive_ns);
        $display("bench: reg_rst_n asserted at cycle %0d", cycle);
        reg_rst_n   = 0;
        lite_abort();
        irq_allowed = 0;
        irq_grace   = 4;
        rrst_cycle  = reg_cycle;
      end

      OP_RRST_RELEASE: begin
        do begin
          @(posedge reg_clk);
          #(drive_ns);
        end while (reg_cycle - rrst_cycle < longint'(data[15:0]));
        reg_rst_n = 1;
        rrst_edge = cycle + 1;
      end

      OP_L2_CONFIG: begin
        l2.rd_lat      = int'(data[11:0]);
        l2.rd_extra    = int'(data[23:12]);
        l2.ar_stall    = int'(data[31:24]);
        l2.r_gap       = int'(data[39:32]);
        l2.aw_stall    = int'(data[47:40]);
        l2.w_stall     = int'(data[55:48]);
        l2.b_lat       = int'(data[67:56]);
        l2.b_extra     = int'(data[79:68]);
        l2.reorder     = data[80];
        l2.interleave  = data[81];
        l2.b_reorder   = data[82];
        l2.err_beat    = int'(data[95:88]);
        l2.err_read    = int'(data[103:96]);
        l2.err_write   = int'(data[111:104]);
        l2.err_code    = data[113:112];
        l2.reads_seen  = 0;
        l2.writes_seen = 0;
      end

      OP_COMPARE: begin
        l2.compare($sformatf("%s/exp%0d.hex", folder, arg), mismatches);
        if (mismatches != 0)
          errors++;
        else
          $display("bench: image %0d matches at cycle %0d", arg, cycle);
      end

      OP_QUIET:
        repeat (int'(arg)) begin
          @(posedge clk);
          if (irq) begin
            fail("irq rose during a quiet interval");
            #(drive_ns);
            break;
          end
          #(drive_ns);
        end

      OP_FIGURE:
        do_figure(int'(data[31:0]));

      OP_L2_COUNT:
        if (l2.loads != int'(data[31:0]) || l2.stores != int'(data[63:32]))
          fail($sformatf("L2 saw %0d read bursts and %0d write responses, expected %0d and %0d",
                         l2.loads, l2.stores, data[31:0], data[63:32]));

      OP_CHAIN:
        check_chain(int'(data[31:0]));

      OP_FIRST:
        check_first();

      OP_IRQ_LEVEL: begin
        @(posedge clk);
        if (irq != arg[0])
          fail($sformatf("irq is %b, expected %b", irq, arg[0]));
        #(drive_ns);
      end

      OP_ALIGN:
        while (on_reg_edge(cycle - 1) != arg[0])
          tick();

      // Distance from one recorded edge (arg[1:0]) to another (arg[3:2])
      OP_SPAN: begin
        if (edge_of(arg[1:0]) < 0 || edge_of(arg[3:2]) < 0)
          fail($sformatf("span from %s to %s: an edge is not recorded", edge_name(arg[1:0]),
                         edge_name(arg[3:2])));
        else if (edge_of(arg[3:2]) - edge_of(arg[1:0]) != longint'(signed'(data[31:0])))
          fail($sformatf("%s %0d edges after %s, the case expects %0d", edge_name(arg[3:2]),
                         edge_of(arg[3:2]) - edge_of(arg[1:0]), edge_name(arg[1:0]), signed'(data[31:0])));
      end

      // irq after each edge: arg[3] until data[15:0] edges after the recorded
      // edge arg[1:0], arg[4] after that edge. With arg[2] the edge is the
      // take of a write posted before this operation.
      OP_IRQ_AT: begin
        longint target;
        longint seen;
        bit     known;
        seen  = takes;
        start = cycle;
        forever begin
          known  = !(arg[2] && takes == seen);
          target = edge_of(arg[1:0]) + longint'(data[15:0]);
          if (known && cycle - 1 >= target) begin
            fail($sformatf("irq check at %0d edges after %s comes too late", data[15:0], edge_name(arg[1:0])));
            break;
          end
          tick();
          known  = !(arg[2] && takes == seen);
          target = edge_of(arg[1:0]) + longint'(data[15:0]);
          if (!known || cycle - 1 < target) begin
            if (irq !== arg[3]) begin
              fail($sformatf("irq is %b at edge %0d, %0d edges after %s, expected %b until %0d edges after it",
                             irq, cycle - 1, cycle - 1 - edge_of(arg[1:0]), edge_name(arg[1:0]), arg[3],
                             data[15:0]));
              break;
            end
          end else begin
            if (irq !== arg[4])
              fail($sformatf("irq is %b at edge %0d, %0d edges after %s, expected %b", irq, cycle - 1,
                             data[15:0], edge_name(arg[1:0]), arg[4]));
            break;
          end
          if (cycle - start > 2000) begin
            fail("irq check: the write was not taken");
            break;
          end
        end
      end

      OP_IRQ_ALLOW:
        if (arg[0])
          irq_allowed = 1;
        else begin
          irq_allowed = 0;
          irq_grace   = 4;
        end

      default: begin
        fail($sformatf("unknown operation %02h", code));
        end_run();
      end
    endcase
  endtask

  // ========================================================================
  // Run
  // ========================================================================

  // L2 behaviour of a case that sets none
  task automatic l2_defaults();
    l2.rd_lat      = 24;
    l2.rd_extra    = 0;
    l2.ar_stall    = 0;
    l2.r_gap       = 0;
    l2.aw_stall    = 0;
    l2.w_stall     = 0;
    l2.b_lat       = 12;
    l2.b_extra     = 0;
    l2.reorder     = 0;
    l2.interleave  = 0;
    l2.b_reorder   = 0;
    l2.err_beat    = 0;
    l2.err_read    = 0;
    l2.err_write   = 0;
    l2.err_code    = 2'd2;
    l2.reads_seen  = 0;
    l2.writes_seen = 0;
    l2.trig_kind   = 0;
    l2.loads       = 0;
    l2.stores      = 0;
  endtask

  task automatic run_case(input string name, input bit first);
    int count;
    case_start = cycle;

    // A later case starts from both resets, with the bench's state cleared
    if (!first) begin
      rst_n         = 0;
      reg_rst_n     = 0;
      irq_allowed   = 0;
      irq_grace     = 4;
      replay_armed  = 0;
      first_accept  = -1;
      last_accept   = -1;
      loads_before  = loads_before + l2.loads;
      stores_before = stores_before + l2.stores;
      l2_defaults();
    end

    for (int i = 0; i < 16; i++)
      cfg[i] = '0;
    for (int i = 0; i < MAX_OPS; i++)
      ops[i] = '0;
    folder = {CASE_ROOT, name};
    $readmemh({folder, "/cfg.hex"}, cfg);
    count = int'(cfg[10]);
    if (cfg[1] == 0 || count == 0 || count > MAX_OPS) begin
      $display("ERROR %s/cfg.hex is missing or unreadable", folder);
      errors++;
      end_run();
    end
    $readmemh({folder, "/ops.hex"}, ops, 0, count - 1);

    watchdog       = longint'(cfg[3]);
    lfsr           = cfg[9][31:0] ^ 32'h2545F491;
    l2.mem_base    = cfg[0][39:0];
    l2.mem_pages   = int'(cfg[1]);
    l2.seed        = cfg[2][31:0];
    l2.frame_count = int'(cfg[4]);
    l2.lfsr        = cfg[9][31:0];
    for (int f = 0; f < 4; f++) begin
      l2.frame_page[f] = cfg[5 + f][27:0];
      l2.frame_wt[f]   = int'(cfg[5 + f][39:32]);
      l2.frame_ht[f]   = int'(cfg[5 + f][47:40]);
    end
    l2.init_memory();
    $display("bench: %s, %0d operations, L2 window 0x%010h of %0d pages, clk %0.3f ns",
             name, count, l2.mem_base, l2.mem_pages, period_ns);

    // Both resets from the start, released together on an edge of reg_clk.
    // Checks wait 12 cycles, because a netlist starts from random state and
    // rst_n passes registers before it reaches the ports.
    if (first) begin
      rst_n     = 0;
      reg_rst_n = 0;
      repeat (12) @(posedge clk);
      #(drive_ns);
      checks_on = 1;
      repeat (8) tick();
    end else
      repeat (20) tick();
    @(posedge reg_clk);
    #(drive_ns);
    rst_n     = 1;
    reg_rst_n = 1;

    for (int pc = 0; pc < count && !ended; pc++) begin
      if (ops[pc][159:152] == OP_END) begin
        if (w_state != 0 || r_state != 0)
          fail("AXI4-Lite access still open at the end");
        if (!l2.quiet())
          fail("AXI4 transactions still open at the end");
        return;
      end
      run_op(ops[pc]);
    end
    if (!ended) begin
      fail("operation list has no end");
      end_run();
    end
  endtask

  // +test= names one case, or several separated by commas
  initial begin : main
    string name;
    bit    first;
    if (!$value$plusargs("test=%s", test)) begin
      $display("ERROR no +test= given");
      errors++;
      end_run();
    end
    name  = "";
    first = 1;
    for (int i = 0; i <= test.len(); i++) begin
      if (i == test.len() || test[i] == ",") begin
        run_case(name, first);
        name  = "";
        first = 0;
      end else
        name = {name, string'(test[i])};
    end
    end_run();
  end

endmodule
