// ==========================================================================
// rast_top.v : Cloudberry-RAST top level
// ==========================================================================

module rast_top (
    // clocks and resets
    input  wire         clk,
    input  wire         reg_clk,
    input  wire         rst_n,
    input  wire         reg_rst_n,

    // point link
    input  wire         pt_valid,
    output wire         pt_ready,
    input  wire [127:0] pt_data,

    // AXI4 master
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

    // AXI4-Lite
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
    output wire         irq,

    // scan
    input  wire         scan_en,
    input  wire [8:0]   scan_in,
    output wire [8:0]   scan_out
);

    // ======================================================================
    // Reset pipeline
    // ======================================================================

    wire rst_core_n;
    wire rst_part_n;
    wire rst_north_n;
    wire reg_rst_core_n;

    rast_reset_stage u_rst_corner (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .rst_out_n (rst_core_n)
    );

    rast_reset_stage u_rst_centre (
        .clk       (clk),
        .rst_in_n  (rst_core_n),
        .rst_out_n (rst_part_n)
    );

    // The AXI4 master in the north strip is too far from the corner for one
    // cycle, so it takes a stage of its own.
    rast_reset_stage u_rst_north (
        .clk       (clk),
        .rst_in_n  (rst_core_n),
        .rst_out_n (rst_north_n)
    );

    rast_reset_stage u_rst_reg (
        .clk       (reg_clk),
        .rst_in_n  (reg_rst_n),
        .rst_out_n (reg_rst_core_n)
    );

    // Port handshake flops also take the raw pin, so the ports close on the
    // first edge of a reset.
    wire port_rst_n     = rst_n & rst_core_n;
    wire axi_port_rst_n = rst_n & rst_north_n;
    wire reg_port_rst_n = reg_rst_n & reg_rst_core_n;

    // ======================================================================
    // Register domain
    // ======================================================================

    wire        cmd_req;
    wire [2:0]  cmd_type;
    wire [39:0] cmd_data;
    wire        cmd_open;
    wire        cmd_ack;
    wire        flush_toggle;
    wire        error_toggle;
    wire        ev_dropped;
    wire [5:0]  rd_index;
    wire [31:0] core_rd_data;

    rast_regfile u_regs (
        .reg_clk        (reg_clk),
        .reg_rst_n      (reg_rst_core_n),
        .port_rst_n     (reg_port_rst_n),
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
        .clk            (clk),
        .core_rst_n     (rst_core_n),
        .cmd_req        (cmd_req),
        .cmd_type       (cmd_type),
        .cmd_data       (cmd_data),
        .cmd_open       (cmd_open),
        .cmd_ack        (cmd_ack),
        .flush_toggle   (flush_toggle),
        .error_toggle   (error_toggle),
        .ev_dropped     (ev_dropped),
        .rd_index       (rd_index),
        .core_rd_data   (core_rd_data)
    );

    // ======================================================================
    // Link register and setup
    // ======================================================================

    wire         advance;
    wire         setup_in_valid;
    wire         setup_in_bypass;
    wire [127:0] setup_in_word;
    wire [97:0]  setup_in_item;
    wire         link_open;
    wire         link_busy;
    wire         ev_word;
    wire         ev_point;
    wire         ev_marker;
    wire         ev_stall;
    wire         ev_flush;
    wire         perf_clear;

    rast_link u_link (
        .clk        (clk),
        .rst_n      (rst_core_n),
        .port_rst_n (port_rst_n),
        .pt_valid   (pt_valid),
        .pt_ready   (pt_ready),
        .pt_data    (pt_data),
        .reg_rst_n  (reg_rst_core_n),
        .cmd_req    (cmd_req),
        .cmd_type   (cmd_type),
        .cmd_data   (cmd_data),
        .cmd_open   (cmd_open),
        .cmd_ack    (cmd_ack),
        .advance    (advance),
        .in_valid   (setup_in_valid),
        .in_bypass  (setup_in_bypass),
        .in_word    (setup_in_word),
        .in_item    (setup_in_item),
        .link_open  (link_open),
        .link_busy  (link_busy),
        .ev_word    (ev_word),
        .ev_point   (ev_point),
        .ev_marker  (ev_marker),
        .ev_stall   (ev_stall),
        .ev_flush   (ev_flush),
        .perf_clear (perf_clear)
    );

    wire        setup_out_valid;
    wire        setup_out_drop;
    wire        setup_out_empty;
    wire [97:0] setup_out_item;
    wire [12:0] setup_px_min;
    wire [12:0] setup_px_max;
    wire [12:0] setup_py_min;
    wire [12:0] setup_py_max;

    rast_setup u_setup (
        .clk        (clk),
        .advance    (advance),
        .in_valid   (setup_in_valid),
        .in_bypass  (setup_in_bypass),
        .in_word    (setup_in_word),
        .in_item    (setup_in_item),
        .rst_n      (rst_core_n),
        .out_valid  (setup_out_valid),
        .out_drop   (setup_out_drop),
        .out_empty  (setup_out_empty),
        .out_item   (setup_out_item),
        .out_px_min (setup_px_min),
        .out_px_max (setup_px_max),
        .out_py_min (setup_py_min),
        .out_py_max (setup_py_max)
    );

    // ======================================================================
    // Binner and broadcast
    // ======================================================================

    wire [7:0]  part_pt_ready;
    wire [7:0]  credit_return;
    wire [7:0]  bcast_valid;
    wire [97:0] bcast_item;
    wire [7:0]  slice0_valid;
    wire [97:0] slice0_item;
    wire [7:0]  part_pt_valid;
    wire [97:0] part_pt_data;
    wire        ev_culled;
    wire        binner_busy;

    rast_binner u_binner (
        .clk            (clk),
        .rst_n          (rst_core_n),
        .advance        (advance),
        .setup_in_valid (setup_in_valid),
        .out_valid      (setup_out_valid),
        .out_drop       (setup_out_drop),
        .out_empty      (setup_out_empty),
        .out_item       (setup_out_item),
        .out_px_min     (setup_px_min),
        .out_px_max     (setup_px_max),
        .out_py_min     (setup_py_min),
        .out_py_max     (setup_py_max),
        .part_ready     (credit_return),
        .bcast_valid    (bcast_valid),
        .bcast_item     (bcast_item),
        .ev_dropped     (ev_dropped),
        .ev_culled      (ev_culled),
        .busy           (binner_busy)
    );

    rast_bcast_slice u_bcast_slice0 (
        .clk       (clk),
        .rst_n     (rst_core_n),
        .in_valid  (bcast_valid),
        .in_item   (bcast_item),
        .out_valid (slice0_valid),
        .out_item  (slice0_item)
    );

    rast_bcast_slice u_bcast_slice1 (
        .clk       (clk),
        .rst_n     (rst_core_n),
        .in_valid  (slice0_valid),
        .in_item   (slice0_item),
        .out_valid (part_pt_valid),
        .out_item  (part_pt_data)
    );

    // Credits from the far partitions cannot reach the binner in the west
    // strip within a cycle, so they are registered at the H-tree centre. A
    // credit then returns one cycle later, which never overfills a queue.
    rast_credit_slice u_credit_slice (
        .clk        (clk),
        .rst_n      (rst_core_n),
        .in_credit  (part_pt_ready),
        .out_credit (credit_return)
    );

    // ======================================================================
    // AXI4 master
    // ======================================================================

    wire [7:0]    tr_valid;
    wire [7:0]    tr_ready;
    wire [7:0]    tr_write;
    wire [223:0]  tr_addr;
    wire [7:0]    tr_done;
    wire [7:0]    ld_valid;
    wire [255:0]  ld_data;
    wire          ld_last;
    wire [7:0]    wb_valid;
    wire [7:0]    wb_ready_next;
    wire [7:0]    wb_ready;
    wire [2047:0] wb_data;
    wire [7:0]    wb_last;
    wire          ev_write_done;
    wire          ev_error;
    wire          axi_busy;
    wire [255:0]  gather_west;
    wire [255:0]  gather_east;

    rast_axi_master u_axi (
        .clk           (clk),
        .rst_n         (rst_north_n),
        .port_rst_n    (axi_port_rst_n),
        .m_axi_arid    (m_axi_arid),
        .m_axi_araddr  (m_axi_araddr),
        .m_axi_arlen   (m_axi_arlen),
        .m_axi_arsize  (m_axi_arsize),
        .m_axi_arburst (m_axi_arburst),
        .m_axi_arvalid (m_axi_arvalid),
        .m_axi_arready (m_axi_arready),
        .m_axi_rid     (m_axi_rid),
        .m_axi_rdata   (m_axi_rdata),
        .m_axi_rresp   (m_axi_rresp),
        .m_axi_rlast   (m_axi_rlast),
        .m_axi_rvalid  (m_axi_rvalid),
        .m_axi_rready  (m_axi_rready),
        .m_axi_awid    (m_axi_awid),
        .m_axi_awaddr  (m_axi_awaddr),
        .m_axi_awlen   (m_axi_awlen),
        .m_axi_awsize  (m_axi_awsize),
        .m_axi_awburst (m_axi_awburst),
        .m_axi_awvalid (m_axi_awvalid),
        .m_axi_awready (m_axi_awready),
        .m_axi_wdata   (m_axi_wdata),
        .m_axi_wstrb   (m_axi_wstrb),
        .m_axi_wlast   (m_axi_wlast),
        .m_axi_wvalid  (m_axi_wvalid),
        .m_axi_wready  (m_axi_wready),
        .m_axi_bid     (m_axi_bid),
        .m_axi_bresp   (m_axi_bresp),
        .m_axi_bvalid  (m_axi_bvalid),
        .m_axi_bready  (m_axi_bready),
        .tr_valid      (tr_valid),
        .tr_ready      (tr_ready),
        .tr_write      (tr_write),
        .tr_addr       (tr_addr),
        .tr_done       (tr_done),
        .ld_valid      (ld_valid),
        .ld_data       (ld_data),
        .ld_last       (ld_last),
        .wb_valid      (wb_valid),
        .wb_ready_next (wb_ready_next),
        .wb_west_data  (gather_west),
        .wb_east_data  (gather_east),
        .wb_last       (wb_last),
        .ev_write_done (ev_write_done),
        .ev_error      (ev_error),
        .busy          (axi_busy)
    );

    // Tile loads are registered again above each column, because one
    // register on the north edge cannot reach all eight partitions in a
    // cycle. Column c feeds partitions c and c + 4.
    wire [7:0]    column_ld_valid;
    wire [1023:0] column_ld_data;
    wire [3:0]    column_ld_last;

    rast_load_slice u_load_slice0 (
        .clk       (clk),
        .rst_n     (rst_north_n),
        .in_valid  ({ld_valid[4], ld_valid[0]}),
        .in_data   (ld_data),
        .in_last   (ld_last),
        .out_valid ({column_ld_valid[4], column_ld_valid[0]}),
        .out_data  (column_ld_data[255:0]),
        .out_last  (column_ld_last[0])
    );

    rast_load_slice u_load_slice1 (
        .clk       (clk),
        .rst_n     (rst_north_n),
        .in_valid  ({ld_valid[5], ld_valid[1]}),
        .in_data   (ld_data),
        .in_last   (ld_last),
        .out_valid ({column_ld_valid[5], column_ld_valid[1]}),
        .out_data  (column_ld_data[511:256]),
        .out_last  (column_ld_last[1])
    );

    rast_load_slice u_load_slice2 (
        .clk       (clk),
        .rst_n     (rst_north_n),
        .in_valid  ({ld_valid[6], ld_valid[2]}),
        .in_data   (ld_data),
        .in_last   (ld_last),
        .out_valid ({column_ld_valid[6], column_ld_valid[2]}),
        .out_data  (column_ld_data[767:512]),
        .out_last  (column_ld_last[2])
    );

    rast_load_slice u_load_slice3 (
        .clk       (clk),
        .rst_n     (rst_north_n),
        .in_valid  ({ld_valid[7], ld_valid[3]}),
        .in_data   (ld_data),
        .in_last   (ld_last),
        .out_valid ({column_ld_valid[7], column_ld_valid[3]}),
        .out_data  (column_ld_data[1023:768]),
        .out_last  (column_ld_last[3])
    );

    // Each column's two write-back buses meet in the middle channel, at the
    // partitions' pins, so that one bus a column runs up to the north strip.
    // There the columns are joined from the outer ones inward, and one bus
    // from each side enters the AXI4 master. Each column registers its own
    // copy of the master's wb_ready, one-hot or zero, which also drives its
    // partitions' wb_ready pins.
    wire [255:0] gather_column0;
    wire [255:0] gather_column1;
    wire [255:0] gather_column2;
    wire [255:0] gather_column3;

    rast_gather_column u_gather_column0 (
        .clk         (clk),
        .select_next ({wb_ready_next[4], wb_ready_next[0]}),
        .select      ({wb_ready[4], wb_ready[0]}),
        .valid       ({wb_valid[4], wb_valid[0]}),
        .last        ({wb_last[4], wb_last[0]}),
        .north_data  (wb_data[255:0]),
        .south_data  (wb_data[1279:1024]),
        .out_data    (gather_column0)
    );

    rast_gather_column u_gather_column1 (
        .clk         (clk),
        .select_next ({wb_ready_next[5], wb_ready_next[1]}),
        .select      ({wb_ready[5], wb_ready[1]}),
        .valid       ({wb_valid[5], wb_valid[1]}),
        .last        ({wb_last[5], wb_last[1]}),
        .north_data  (wb_data[511:256]),
        .south_data  (wb_data[1535:1280]),
        .out_data    (gather_column1)
    );

    rast_gather_column u_gather_column2 (
        .clk         (clk),
        .select_next ({wb_ready_next[6], wb_ready_next[2]}),
        .select      ({wb_ready[6], wb_ready[2]}),
        .valid       ({wb_valid[6], wb_valid[2]}),
        .last        ({wb_last[6], wb_last[2]}),
        .north_data  (wb_data[767:512]),
        .south_data  (wb_data[1791:1536]),
        .out_data    (gather_column2)
    );

    rast_gather_column u_gather_column3 (
        .clk         (clk),
        .select_next ({wb_ready_next[7], wb_ready_next[3]}),
        .select      ({wb_ready[7], wb_ready[3]}),
        .valid       ({wb_valid[7], wb_valid[3]}),
        .last        ({wb_last[7], wb_last[3]}),
        .north_data  (wb_data[1023:768]),
        .south_data  (wb_data[2047:1792]),
        .out_data    (gather_column3)
    );

    rast_gather_join u_gather_join_west (
        .outer_data (gather_column0),
        .inner_data (gather_column1),
        .out_data   (gather_west)
    );

    rast_gather_join u_gather_join_east (
        .outer_data (gather_column3),
        .inner_data (gather_column2),
        .out_data   (gather_east)
    );

    // ======================================================================
    // Counters and status
    // ======================================================================

    wire [7:0]  st_busy;
    wire [7:0]  st_flush_done;
    wire [7:0]  st_quads;
    wire [23:0] st_samples;
    wire [7:0]  st_loads;
    wire [23:0] st_reblend;

    // Release of configuration changes: no partition applies a new base and
    // screen before every partition's write-backs under the old ones have
    // their responses
    wire [7:0]  st_cfg_done;
    wire        cfg_go;

    rast_cfg_barrier u_cfg_barrier (
        .clk       (clk),
        .rst_n     (rst_part_n),
        .part_done (st_cfg_done),
        .go        (cfg_go)
    );

    rast_perf u_perf (
        .clk           (clk),
        .rst_n         (rst_part_n),
        .perf_clear    (perf_clear),
        .ev_word       (ev_word),
        .ev_point      (ev_point),
        .ev_marker     (ev_marker),
        .ev_stall      (ev_stall),
        .ev_dropped    (ev_dropped),
        .ev_culled     (ev_culled),
        .ev_flush      (ev_flush),
        .ev_write_done (ev_write_done),
        .ev_error      (ev_error),
        .link_open     (link_open),
        .link_busy     (link_busy),
        .binner_busy   (binner_busy),
        .axi_busy      (axi_busy),
        .st_busy       (st_busy),
        .st_flush_done (st_flush_done),
        .st_quads      (st_quads),
        .st_samples    (st_samples),
        .st_loads      (st_loads),
        .st_reblend    (st_reblend),
        .rd_index      (rd_index),
        .rd_data       (core_rd_data),
        .flush_toggle  (flush_toggle),
        .error_toggle  (error_toggle)
    );

    // ======================================================================
    // Partitions
    // ======================================================================

    // Chains 0 to 7 run through the north row from west to east, then
    // through the south row from east to west, so that each hop between
    // partitions stays short. The flow stitches the top's own registers
    // into the chains and connects scan_out, so the last partition's
    // (u_part4) outputs and scan_in[8] stay open in the RTL.
    wire [63:0] scan_chain;
    wire [7:0]  scan_last;

    assign scan_chain[7:0] = scan_in[7:0];

    rast_part u_part0 (
        .clk           (clk),
        .rst_n         (rst_part_n),
        .part_id       (3'd0),
        .pt_valid      (part_pt_valid[0]),
        .pt_data       (part_pt_data),
        .pt_ready      (part_pt_ready[0]),
        .ld_valid      (column_ld_valid[0]),
        .ld_data       (column_ld_data[255:0]),
        .ld_last       (column_ld_last[0]),
        .wb_valid      (wb_valid[0]),
        .wb_ready      (wb_ready[0]),
        .wb_data       (wb_data[255:0]),
        .wb_last       (wb_last[0]),
        .tr_valid      (tr_valid[0]),
        .tr_ready      (tr_ready[0]),
        .tr_write      (tr_write[0]),
        .tr_addr       (tr_addr[27:0]),
        .tr_done       (tr_done[0]),
        .st_busy       (st_busy[0]),
        .st_flush_done (st_flush_done[0]),
        .st_cfg_done   (st_cfg_done[0]),
        .cfg_go        (cfg_go),
        .st_quads      (st_quads[0]),
        .st_samples    (st_samples[2:0]),
        .st_loads      (st_loads[0]),
        .st_reblend    (st_reblend[2:0]),
        .scan_en       (scan_en),
        .scan_in       (scan_chain[7:0]),
        .scan_out      (scan_chain[15:8])
    );

    rast_part u_part1 (
        .clk           (clk),
        .rst_n         (rst_part_n),
        .part_id       (3'd1),
        .pt_valid      (part_pt_valid[1]),
        .pt_data       (part_pt_data),
        .pt_ready      (part_pt_ready[1]),
        .ld_valid      (column_ld_valid[1]),
        .ld_data       (column_ld_data[511:256]),
        .ld_last       (column_ld_last[1]),
        .wb_valid      (wb_valid[1]),
        .wb_ready      (wb_ready[1]),
        .wb_data       (wb_data[511:256]),
        .wb_last       (wb_last[1]),
        .tr_valid      (tr_valid[1]),
        .tr_ready      (tr_ready[1]),
        .tr_write      (tr_write[1]),
        .tr_addr       (tr_addr[55:28]),
        .tr_done       (tr_done[1]),
        .st_busy       (st_busy[1]),
        .st_flush_done (st_flush_done[1]),
        .st_cfg_done   (st_cfg_done[1]),
        .cfg_go        (cfg_go),
        .st_quads      (st_quads[1]),
        .st_samples    (st_samples[5:3]),
        .st_loads      (st_loads[1]),
        .st_reblend    (st_reblend[5:3]),
        .scan_en       (scan_en),
        .scan_in       (scan_chain[15:8]),
        .scan_out      (scan_chain[23:16])
    );

    rast_part u_part2 (
        .clk           (clk),
        .rst_n         (rst_part_n),
        .part_id       (3'd2),
        .pt_valid      (part_pt_valid[2]),
        .pt_data       (part_pt_data),
        .pt_ready      (part_pt_ready[2]),
        .ld_valid      (column_ld_valid[2]),
        .ld_data       (column_ld_data[767:512]),
        .ld_last       (column_ld_last[2]),
        .wb_valid      (wb_valid[2]),
        .wb_ready      (wb_ready[2]),
        .wb_data       (wb_data[767:512]),
        .wb_last       (wb_last[2]),
        .tr_valid      (tr_valid[2]),
        .tr_ready      (tr_ready[2]),
        .tr_write      (tr_write[2]),
        .tr_addr       (tr_addr[83:56]),
        .tr_done       (tr_done[2]),
        .st_busy       (st_busy[2]),
        .st_flush_done (st_flush_done[2]),
        .st_cfg_done   (st_cfg_done[2]),
        .cfg_go        (cfg_go),
        .st_quads      (st_quads[2]),
        .st_samples    (st_samples[8:6]),
        .st_loads      (st_loads[2]),
        .st_reblend    (st_reblend[8:6]),
        .scan_en       (scan_en),
        .scan_in       (scan_chain[23:16]),
        .scan_out      (scan_chain[31:24])
    );

    rast_part u_part3 (
        .clk           (clk),
        .rst_n         (rst_part_n),
        .part_id       (3'd3),
        .pt_valid      (part_pt_valid[3]),
        .pt_data       (part_pt_data),
        .pt_ready      (part_pt_ready[3]),
        .ld_valid      (column_ld_valid[3]),
        .ld_data       (column_ld_data[1023:768]),
        .ld_last       (column_ld_last[3]),
        .wb_valid      (wb_valid[3]),
        .wb_ready      (wb_ready[3]),
        .wb_data       (wb_data[1023:768]),
        .wb_last       (wb_last[3]),
        .tr_valid      (tr_valid[3]),
        .tr_ready      (tr_ready[3]),
        .tr_write      (tr_write[3]),
        .tr_addr       (tr_addr[111:84]),
        .tr_done       (tr_done[3]),
        .st_busy       (st_busy[3]),
        .st_flush_done (st_flush_done[3]),
        .st_cfg_done   (st_cfg_done[3]),
        .cfg_go        (cfg_go),
        .st_quads      (st_quads[3]),
        .st_samples    (st_samples[11:9]),
        .st_loads      (st_loads[3]),
        .st_reblend    (st_reblend[11:9]),
        .scan_en       (scan_en),
        .scan_in       (scan_chain[31:24]),
        .scan_out      (scan_chain[39:32])
    );

    rast_part u_part4 (
        .clk           (clk),
        .rst_n         (rst_part_n),
        .part_id       (3'd4),
        .pt_valid      (part_pt_valid[4]),
        .pt_data       (part_pt_data),
        .pt_ready      (part_pt_ready[4]),
        .ld_valid      (column_ld_valid[4]),
        .ld_data       (column_ld_data[255:0]),
        .ld_last       (column_ld_last[0]),
        .wb_valid      (wb_valid[4]),
        .wb_ready      (wb_ready[4]),
        .wb_data       (wb_data[1279:1024]),
        .wb_last       (wb_last[4]),
        .tr_valid      (tr_valid[4]),
        .tr_ready      (tr_ready[4]),
        .tr_write      (tr_write[4]),
        .tr_addr       (tr_addr[139:112]),
        .tr_done       (tr_done[4]),
        .st_busy       (st_busy[4]),
        .st_flush_done (st_flush_done[4]),
        .st_cfg_done   (st_cfg_done[4]),
        .cfg_go        (cfg_go),
        .st_quads      (st_quads[4]),
        .st_samples    (st_samples[14:12]),
        .st_loads      (st_loads[4]),
        .st_reblend    (st_reblend[14:12]),
        .scan_en       (scan_en),
        .scan_in       (scan_chain[63:56]),
        .scan_out      (scan_last)
    );

    rast_part u_part5 (
        .clk           (clk),
        .rst_n         (rst_part_n),
        .part_id       (3'd5),
        .pt_valid      (part_pt_valid[5]),
        .pt_data       (part_pt_data),
        .pt_ready      (part_pt_ready[5]),
        .ld_valid      (column_ld_valid[5]),
        .ld_data       (column_ld_data[511:256]),
        .ld_last       (column_ld_last[1]),
        .wb_valid      (wb_valid[5]),
        .wb_ready      (wb_ready[5]),
        .wb_data       (wb_data[1535:1280]),
        .wb_last       (wb_last[5]),
        .tr_valid      (tr_valid[5]),
        .tr_ready      (tr_ready[5]),
        .tr_write      (tr_write[5]),
        .tr_addr       (tr_addr[167:140]),
        .tr_done       (tr_done[5]),
        .st_busy       (st_busy[5]),
        .st_flush_done (st_flush_done[5]),
        .st_cfg_done   (st_cfg_done[5]),
        .cfg_go        (cfg_go),
        .st_quads      (st_quads[5]),
        .st_samples    (st_samples[17:15]),
        .st_loads      (st_loads[5]),
        .st_reblend    (st_reblend[17:15]),
        .scan_en       (scan_en),
        .scan_in       (scan_chain[55:48]),
        .scan_out      (scan_chain[63:56])
    );

    rast_part u_part6 (
        .clk           (clk),
        .rst_n         (rst_part_n),
        .part_id       (3'd6),
        .pt_valid      (part_pt_valid[6]),
        .pt_data       (part_pt_data),
        .pt_ready      (part_pt_ready[6]),
        .ld_valid      (column_ld_valid[6]),
        .ld_data       (column_ld_data[767:512]),
        .ld_last       (column_ld_last[2]),
        .wb_valid      (wb_valid[6]),
        .wb_ready      (wb_ready[6]),
        .wb_data       (wb_data[1791:1536]),
        .wb_last       (wb_last[6]),
        .tr_valid      (tr_valid[6]),
        .tr_ready      (tr_ready[6]),
        .tr_write      (tr_write[6]),
        .tr_addr       (tr_addr[195:168]),
        .tr_done       (tr_done[6]),
        .st_busy       (st_busy[6]),
        .st_flush_done (st_flush_done[6]),
        .st_cfg_done   (st_cfg_done[6]),
        .cfg_go        (cfg_go),
        .st_quads      (st_quads[6]),
        .st_samples    (st_samples[20:18]),
        .st_loads      (st_loads[6]),
        .st_reblend    (st_reblend[20:18]),
        .scan_en       (scan_en),
        .scan_in       (scan_chain[47:40]),
        .scan_out      (scan_chain[55:48])
    );

    rast_part u_part7 (
        .clk           (clk),
        .rst_n         (rst_part_n),
        .part_id       (3'd7),
        .pt_valid      (part_pt_valid[7]),
        .pt_data       (part_pt_data),
        .pt_ready      (part_pt_ready[7]),
        .ld_valid      (column_ld_valid[7]),
        .ld_data       (column_ld_data[1023:768]),
        .ld_last       (column_ld_last[3]),
        .wb_valid      (wb_valid[7]),
        .wb_ready      (wb_ready[7]),
        .wb_data       (wb_data[2047:1792]),
        .wb_last       (wb_last[7]),
        .tr_valid      (tr_valid[7]),
        .tr_ready      (tr_ready[7]),
        .tr_write      (tr_write[7]),
        .tr_addr       (tr_addr[223:196]),
        .tr_done       (tr_done[7]),
        .st_busy       (st_busy[7]),
        .st_flush_done (st_flush_done[7]),
        .st_cfg_done   (st_cfg_done[7]),
        .cfg_go        (cfg_go),
        .st_quads      (st_quads[7]),
        .st_samples    (st_samples[23:21]),
        .st_loads      (st_loads[7]),
        .st_reblend    (st_reblend[23:21]),
        .scan_en       (scan_en),
        .scan_in       (scan_chain[39:32]),
        .scan_out      (scan_chain[47:40])
    );

    assign scan_out = 9'd0;

endmodule
