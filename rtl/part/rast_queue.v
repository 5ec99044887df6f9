// ==========================================================================
// rast_queue.v : partition input register and 16-entry point queue
// ==========================================================================

module rast_queue (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [2:0]   part_id,
    input  wire         pt_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [97:0]  pt_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg          pt_ready,
    input  wire         head_ready,
    output reg          head_valid,
    output wire [2:0]   head_type,
    output wire [31:0]  head_colour,
    output wire [16:0]  head_step,
    output wire [5:0]   head_tile_x,
    output wire [5:0]   head_tile_y,
    output wire [4:0]   head_x_low,
    output wire [4:0]   head_x_high,
    output wire [4:0]   head_y_low,
    output wire [4:0]   head_y_high,
    output wire [9:0]   head_dx,
    output wire [9:0]   head_dy,
    output wire         head_empty,
    output wire         busy
);

    localparam WIDTH = 105;

    // ======================================================================
    // Input register
    // ======================================================================
    reg        in_valid;
    reg [2:0]  in_type;
    reg [16:0] in_step;
    reg [8:0]  in_radius;
    reg [14:0] in_y;
    reg [14:0] in_x;
    reg [31:0] in_low;

    always @(posedge clk)
        if (!rst_n)
            in_valid <= 1'b0;
        else
            in_valid <= pt_valid;

    // Only the radius part of S and the tile bits of x and y are kept
    always @(posedge clk)
        if (pt_valid) begin
            in_type   <= pt_data[97:95];
            in_step   <= pt_data[94:78];
            in_radius <= pt_data[77:69];
            in_y      <= pt_data[62:48];
            in_x      <= pt_data[46:32];
            in_low    <= pt_data[31:0];
        end

    // ======================================================================
    // Point clip ahead of the queue
    // ======================================================================
    wire [5:0] tile_x;
    wire [5:0] tile_y;
    wire [4:0] x_low;
    wire [4:0] x_high;
    wire [4:0] y_low;
    wire [4:0] y_high;
    wire [9:0] dx_start;
    wire [9:0] dy_start;
    wire       empty;

    rast_bbox u_bbox (
        .part_id  (part_id),
        .x        (in_x),
        .y        (in_y),
        .radius   (in_radius),
        .tile_x   (tile_x),
        .tile_y   (tile_y),
        .x_low    (x_low),
        .x_high   (x_high),
        .y_low    (y_low),
        .y_high   (y_high),
        .dx_start (dx_start),
        .dy_start (dy_start),
        .empty    (empty)
    );

    // Points keep colour, step and the clipped box; tokens keep their fields
    wire             is_point = (in_type == 3'd0);
    wire [WIDTH-1:0] item;

    assign item[104:102] = in_type;
    assign item[101:0]   = is_point ?
        {empty, dy_start, dx_start, y_high, y_low, x_high, x_low,
         tile_y, tile_x, in_step, in_low} :
        {62'd0, in_x[7:0], in_low};

    // ======================================================================
    // Storage
    // ======================================================================
    reg [WIDTH-1:0] entry [0:15];
    reg [3:0]       write_ptr;
    reg [3:0]       read_ptr;
    reg [4:0]       count;
    reg [WIDTH-1:0] head;

    wire head_load = !head_valid || head_ready;
    wire stored    = (count != 5'd0);
    wire from_mem  = head_load && stored;
    wire bypass    = head_load && !stored && in_valid;
    wire push      = in_valid && !bypass;

    always @(posedge clk)
        if (push)
            entry[write_ptr] <= item;

    always @(posedge clk)
        if (!rst_n) begin
            write_ptr  <= 4'd0;
            read_ptr   <= 4'd0;
            count      <= 5'd0;
            head_valid <= 1'b0;
            pt_ready   <= 1'b0;
        end else begin
            if (push)
                write_ptr <= write_ptr + 4'd1;
            if (from_mem)
                read_ptr <= read_ptr + 4'd1;
            count <= count + {4'd0, push} - {4'd0, from_mem};
            if (head_load)
                head_valid <= stored || in_valid;
            pt_ready <= from_mem || bypass;
        end

    always @(posedge clk)
        if (from_mem)
            head <= entry[read_ptr];
        else if (bypass)
            head <= item;

    // ======================================================================
    // Head fields
    // ======================================================================
    assign head_type   = head[104:102];
    assign head_colour = head[31:0];
    assign head_step   = head[48:32];
    assign head_tile_x = head[54:49];
    assign head_tile_y = head[60:55];
    assign head_x_low  = head[65:61];
    assign head_x_high = head[70:66];
    assign head_y_low  = head[75:71];
    assign head_y_high = head[80:76];
    assign head_dx     = head[90:81];
    assign head_dy     = head[100:91];
    assign head_empty  = head[101];

    assign busy = in_valid || stored || head_valid;

endmodule
