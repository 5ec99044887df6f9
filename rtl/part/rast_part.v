// ==========================================================================
// rast_part.v : raster partition with two resident tiles
// ==========================================================================

module rast_part #(
    parameter BLEND_LANES = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [2:0]   part_id,

    input  wire         pt_valid,
    input  wire [97:0]  pt_data,
    output wire         pt_ready,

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

    output reg          st_busy,
    output wire         st_flush_done,
    output wire         st_cfg_done,
    input  wire         cfg_go,
    output wire         st_quads,
    output wire [2:0]   st_samples,
    output wire         st_loads,
    output wire [2:0]   st_reblend,

    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]   scan_out
);

    // Chains are stitched by the flow
    assign scan_out = 8'd0;

    // ======================================================================
    // Reset and partition number registered at the pins
    // ======================================================================
    reg       reset_n;
    reg [2:0] part;

    always @(posedge clk)
        reset_n <= rst_n;

    // The tied partition number is registered so that no logic path starts at the pin
    always @(posedge clk)
        part <= part_id;

    // Release of a configuration change, registered at the pin
    reg cfg_go_q;

    always @(posedge clk)
        cfg_go_q <= cfg_go;

    // ======================================================================
    // Point queue
    // ======================================================================
    wire        head_valid;
    wire        head_ready;
    wire [2:0]  head_type;
    wire [31:0] head_colour;
    wire [16:0] head_step;
    wire [5:0]  head_tile_x;
    wire [5:0]  head_tile_y;
    wire [4:0]  head_x_low;
    wire [4:0]  head_x_high;
    wire [4:0]  head_y_low;
    wire [4:0]  head_y_high;
    wire [9:0]  head_dx;
    wire [9:0]  head_dy;
    wire        head_empty;
    wire        queue_busy;

    rast_queue u_queue (
        .clk         (clk),
        .rst_n       (reset_n),
        .part_id     (part),
        .pt_valid    (pt_valid),
        .pt_data     (pt_data),
        .pt_ready    (pt_ready),
        .head_ready  (head_ready),
        .head_valid  (head_valid),
        .head_type   (head_type),
        .head_colour (head_colour),
        .head_step   (head_step),
        .head_tile_x (head_tile_x),
        .head_tile_y (head_tile_y),
        .head_x_low  (head_x_low),
        .head_x_high (head_x_high),
        .head_y_low  (head_y_low),
        .head_y_high (head_y_high),
        .head_dx     (head_dx),
        .head_dy     (head_dy),
        .head_empty  (head_empty),
        .busy        (queue_busy)
    );

    // ======================================================================
    // Quad stepper
    // ======================================================================
    wire [1:0]  slot_valid;
    wire [1:0]  slot_ready;
    wire [11:0] slot_tile_a;
    wire [11:0] slot_tile_b;
    wire        ctrl_idle;
    wire        job_valid;
    wire [1:0]  job_type;
    wire [39:0] job_data;
    wire        dispatch_valid;
    wire        dispatch_slot;
    wire        falloff_busy;
    wire        blend_busy;
    wire        quad_valid;
    wire [65:0] quad;
    wire        quad_pop;
    wire        stepper_busy;

    rast_stepper u_stepper (
        .clk            (clk),
        .rst_n          (reset_n),
        .head_valid     (head_valid),
        .head_ready     (head_ready),
        .head_type      (head_type),
        .head_colour    (head_colour),
        .head_step      (head_step),
        .head_tile_x    (head_tile_x),
        .head_tile_y    (head_tile_y),
        .head_x_low     (head_x_low),
        .head_x_high    (head_x_high),
        .head_y_low     (head_y_low),
        .head_y_high    (head_y_high),
        .head_dx        (head_dx),
        .head_dy        (head_dy),
        .head_empty     (head_empty),
        .slot_valid     (slot_valid),
        .slot_ready     (slot_ready),
        .slot_tile_a    (slot_tile_a),
        .slot_tile_b    (slot_tile_b),
        .ctrl_idle      (ctrl_idle),
        .job_valid      (job_valid),
        .job_type       (job_type),
        .job_data       (job_data),
        .dispatch_valid (dispatch_valid),
        .dispatch_slot  (dispatch_slot),
        .backend_busy   (falloff_busy || blend_busy),
        .quad_valid     (quad_valid),
        .quad           (quad),
        .quad_pop       (quad_pop),
        .busy           (stepper_busy)
    );

    // ======================================================================
    // Falloff and coverage scaling
    // ======================================================================
    wire [3:0]               read_enable;
    wire                     read_slot;
    wire [6:0]               read_word;
    wire                     f1_valid;
    wire                     f1_slot;
    wire [3:0]               f1_qx;
    wire [3:0]               f1_qy;
    wire [3:0]               f1_mask;
    wire                     op_valid;
    wire                     op_slot;
    wire [3:0]               op_qx;
    wire [3:0]               op_qy;
    wire [3:0]               op_mask;
    wire [BLEND_LANES-1:0]   op_lane_valid;
    wire [2*BLEND_LANES-1:0] op_lane_pos;
    wire [8*BLEND_LANES-1:0] op_lane_k;
    wire [23:0]              op_rgb;
    wire                     op_quad_last;
    wire [2:0]               op_reblend;

    rast_falloff #(.LANES(BLEND_LANES)) u_falloff (
        .clk           (clk),
        .rst_n         (reset_n),
        .quad_valid    (quad_valid),
        .quad          (quad),
        .quad_pop      (quad_pop),
        .read_enable   (read_enable),
        .read_slot     (read_slot),
        .read_word     (read_word),
        .f1_valid      (f1_valid),
        .f1_slot       (f1_slot),
        .f1_qx         (f1_qx),
        .f1_qy         (f1_qy),
        .f1_mask       (f1_mask),
        .op_valid      (op_valid),
        .op_slot       (op_slot),
        .op_qx         (op_qx),
        .op_qy         (op_qy),
        .op_mask       (op_mask),
        .op_lane_valid (op_lane_valid),
        .op_lane_pos   (op_lane_pos),
        .op_lane_k     (op_lane_k),
        .op_rgb        (op_rgb),
        .op_quad_last  (op_quad_last),
        .op_reblend    (op_reblend),
        .busy          (falloff_busy)
    );

    assign st_reblend = op_valid ? op_reblend : 3'd0;

    // ======================================================================
    // Blend
    // ======================================================================
    wire [511:0] read_data;
    wire [3:0]   write_enable;
    wire         write_slot;
    wire [6:0]   write_word;
    wire         write_half;
    wire [127:0] write_data;

    rast_blend #(.LANES(BLEND_LANES)) u_blend (
        .clk           (clk),
        .rst_n         (reset_n),
        .f1_valid      (f1_valid),
        .f1_slot       (f1_slot),
        .f1_qx         (f1_qx),
        .f1_qy         (f1_qy),
        .f1_mask       (f1_mask),
        .read_data     (read_data),
        .op_valid      (op_valid),
        .op_slot       (op_slot),
        .op_qx         (op_qx),
        .op_qy         (op_qy),
        .op_mask       (op_mask),
        .op_lane_valid (op_lane_valid),
        .op_lane_pos   (op_lane_pos),
        .op_lane_k     (op_lane_k),
        .op_rgb        (op_rgb),
        .op_quad_last  (op_quad_last),
        .write_enable  (write_enable),
        .write_slot    (write_slot),
        .write_word    (write_word),
        .write_half    (write_half),
        .write_data    (write_data),
        .st_quads      (st_quads),
        .st_samples    (st_samples),
        .busy          (blend_busy)
    );

    // ======================================================================
    // Slot controller and transfers
    // ======================================================================
    wire         load_busy;
    wire         load_done;
    wire         load_slot;
    wire         load_write_enable;
    wire [6:0]   load_write_word;
    wire [255:0] load_write_data;
    wire         start_load;
    wire         start_back;
    wire         start_slot;
    wire         back_read_enable;
    wire         back_slot;
    wire [6:0]   back_read_word;
    wire         back_read_done;
    wire         back_idle;
    wire         ctrl_busy;

    rast_slot_ctrl u_slot_ctrl (
        .clk              (clk),
        .rst_n            (reset_n),
        .part_id          (part),
        .job_valid        (job_valid),
        .job_type         (job_type),
        .job_data         (job_data),
        .dispatch_valid   (dispatch_valid),
        .dispatch_slot    (dispatch_slot),
        .blend_write      (write_enable != 4'd0),
        .blend_write_slot (write_slot),
        .load_busy        (load_busy),
        .load_done        (load_done),
        .load_slot        (load_slot),
        .back_read_done   (back_read_done),
        .back_idle        (back_idle),
        .start_load       (start_load),
        .start_back       (start_back),
        .start_slot       (start_slot),
        .tr_valid         (tr_valid),
        .tr_ready         (tr_ready),
        .tr_write         (tr_write),
        .tr_addr          (tr_addr),
        .tr_done          (tr_done),
        .slot_valid       (slot_valid),
        .slot_ready       (slot_ready),
        .slot_tile_a      (slot_tile_a),
        .slot_tile_b      (slot_tile_b),
        .idle             (ctrl_idle),
        .st_flush_done    (st_flush_done),
        .busy             (ctrl_busy),
        .cfg_done         (st_cfg_done),
        .cfg_go           (cfg_go_q)
    );

    rast_transfer u_transfer (
        .clk               (clk),
        .rst_n             (reset_n),
        .ld_valid          (ld_valid),
        .ld_data           (ld_data),
        .ld_last           (ld_last),
        .start_load        (start_load),
        .start_load_slot   (start_slot),
        .load_busy         (load_busy),
        .load_done         (load_done),
        .load_slot         (load_slot),
        .st_loads          (st_loads),
        .load_write_enable (load_write_enable),
        .load_write_word   (load_write_word),
        .load_write_data   (load_write_data),
        .start_back        (start_back),
        .start_back_slot   (start_slot),
        .back_read_enable  (back_read_enable),
        .back_slot         (back_slot),
        .back_read_word    (back_read_word),
        .read_data         (read_data),
        .wb_valid          (wb_valid),
        .wb_ready          (wb_ready),
        .wb_data           (wb_data),
        .wb_last           (wb_last),
        .back_read_done    (back_read_done),
        .back_idle         (back_idle)
    );

    // ======================================================================
    // Tile buffer
    // ======================================================================
    rast_tile_buffer u_tile_buffer (
        .clk                (clk),
        .blend_read_enable  (read_enable),
        .blend_read_slot    (read_slot),
        .blend_read_word    (read_word),
        .back_read_enable   (back_read_enable),
        .back_slot          (back_slot),
        .back_read_word     (back_read_word),
        .blend_write_enable (write_enable),
        .blend_write_slot   (write_slot),
        .blend_write_word   (write_word),
        .blend_write_half   (write_half),
        .blend_write_data   (write_data),
        .load_write_enable  (load_write_enable),
        .load_slot          (load_slot),
        .load_write_word    (load_write_word),
        .load_write_data    (load_write_data),
        .read_data          (read_data)
    );

    // ======================================================================
    // Status
    // ======================================================================
    always @(posedge clk)
        if (!reset_n)
            st_busy <= 1'b0;
        else
            st_busy <= queue_busy || stepper_busy || falloff_busy || blend_busy ||
                       ctrl_busy || load_busy || !back_idle;

endmodule
