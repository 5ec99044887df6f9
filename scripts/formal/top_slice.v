// ==========================================================================
// top_slice.v : partition 0 with its binner, slices and counters
// ==========================================================================

// Connected as in rast_top. Setup, the other seven partitions, the link and
// the AXI4 master are left out, and their signals enter as free inputs.
module rast_top_slice (
    input  wire         clk,
    input  wire         rst_n,

    // setup
    output wire         advance,
    input  wire         setup_in_valid,
    input  wire         setup_out_valid,
    input  wire         setup_out_drop,
    input  wire         setup_out_empty,
    input  wire [97:0]  setup_out_item,
    input  wire [12:0]  setup_px_min,
    input  wire [12:0]  setup_px_max,
    input  wire [12:0]  setup_py_min,
    input  wire [12:0]  setup_py_max,

    // other partitions
    input  wire [7:1]   other_pt_ready,
    output wire [7:0]   part_pt_valid,
    output wire [97:0]  part_pt_data,
    input  wire [7:1]   other_busy,
    input  wire [7:1]   other_flush_done,
    input  wire [7:1]   other_cfg_done,
    input  wire [7:1]   other_quads,
    input  wire [23:3]  other_samples,
    input  wire [7:1]   other_loads,
    input  wire [23:3]  other_reblend,

    // partition 0 tile traffic
    input  wire         ld_valid,
    input  wire [255:0] ld_data,
    input  wire         ld_last,
    output wire         wb_valid,
    input  wire         wb_ready,
    output wire [255:0] wb_data,
    output wire         wb_last,
    output wire         tr_valid,
    input  wire         tr_ready,
    output wire         tr_write,
    output wire [27:0]  tr_addr,
    input  wire         tr_done,

    // counters
    input  wire         perf_clear,
    input  wire         ev_word,
    input  wire         ev_point,
    input  wire         ev_marker,
    input  wire         ev_stall,
    input  wire         ev_flush,
    input  wire         ev_write_done,
    input  wire         ev_error,
    input  wire         link_open,
    input  wire         link_busy,
    input  wire         axi_busy,
    input  wire [5:0]   rd_index,
    output wire [31:0]  rd_data,
    output wire         flush_toggle,
    output wire         error_toggle
);

    // Reset pipeline
    wire rst_core_n;
    wire rst_part_n;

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

    // Binner and broadcast
    wire [7:0]  part_pt_ready;
    wire [7:0]  credit_return;
    wire [7:0]  bcast_valid;
    wire [97:0] bcast_item;
    wire [7:0]  slice0_valid;
    wire [97:0] slice0_item;
    wire        ev_dropped;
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

    rast_credit_slice u_credit_slice (
        .clk        (clk),
        .rst_n      (rst_core_n),
        .in_credit  (part_pt_ready),
        .out_credit (credit_return)
    );

    assign part_pt_ready[7:1] = other_pt_ready;

    // Partition 0
    wire       st_busy;
    wire       st_flush_done;
    wire       st_cfg_done;
    wire       cfg_go;
    wire       st_quads;
    wire [2:0] st_samples;
    wire       st_loads;
    wire [2:0] st_reblend;

    rast_part u_part0 (
        .clk           (clk),
        .rst_n         (rst_part_n),
        .part_id       (3'd0),
        .pt_valid      (part_pt_valid[0]),
        .pt_data       (part_pt_data),
        .pt_ready      (part_pt_ready[0]),
        .ld_valid      (ld_valid),
        .ld_data       (ld_data),
        .ld_last       (ld_last),
        .wb_valid      (wb_valid),
        .wb_ready      (wb_ready),
        .wb_data       (wb_data),
        .wb_last       (wb_last),
        .tr_valid      (tr_valid),
        .tr_ready      (tr_ready),
        .tr_write      (tr_write),
        .tr_addr       (tr_addr),
        .tr_done       (tr_done),
        .st_busy       (st_busy),
        .st_flush_done (st_flush_done),
        .st_cfg_done   (st_cfg_done),
        .cfg_go        (cfg_go),
        .st_quads      (st_quads),
        .st_samples    (st_samples),
        .st_loads      (st_loads),
        .st_reblend    (st_reblend),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      ()
    );

    // Release of configuration changes
    rast_cfg_barrier u_cfg_barrier (
        .clk       (clk),
        .rst_n     (rst_part_n),
        .part_done ({other_cfg_done, st_cfg_done}),
        .go        (cfg_go)
    );

    // Counters and status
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
        .st_busy       ({other_busy, st_busy}),
        .st_flush_done ({other_flush_done, st_flush_done}),
        .st_quads      ({other_quads, st_quads}),
        .st_samples    ({other_samples, st_samples}),
        .st_loads      ({other_loads, st_loads}),
        .st_reblend    ({other_reblend, st_reblend}),
        .rd_index      (rd_index),
        .rd_data       (rd_data),
        .flush_toggle  (flush_toggle),
        .error_toggle  (error_toggle)
    );

endmodule
