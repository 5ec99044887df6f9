// ==========================================================================
// rast_stepper.v : quad stepper with coverage scan and dispatch
// ==========================================================================

module rast_stepper (
    input  wire        clk,
    input  wire        rst_n,

    // Queue head
    input  wire        head_valid,
    output wire        head_ready,
    input  wire [2:0]  head_type,
    input  wire [31:0] head_colour,
    input  wire [16:0] head_step,
    input  wire [5:0]  head_tile_x,
    input  wire [5:0]  head_tile_y,
    input  wire [4:0]  head_x_low,
    input  wire [4:0]  head_x_high,
    input  wire [4:0]  head_y_low,
    input  wire [4:0]  head_y_high,
    input  wire [9:0]  head_dx,
    input  wire [9:0]  head_dy,
    input  wire        head_empty,

    // Slot state
    input  wire [1:0]  slot_valid,
    input  wire [1:0]  slot_ready,
    input  wire [11:0] slot_tile_a,
    input  wire [11:0] slot_tile_b,
    input  wire        ctrl_idle,

    // Jobs for the slot controller
    output wire        job_valid,
    output wire [1:0]  job_type,
    output wire [39:0] job_data,
    output wire        dispatch_valid,
    output wire        dispatch_slot,

    // Rest of the pipeline
    input  wire        backend_busy,
    output wire        quad_valid,
    output wire [65:0] quad,
    input  wire        quad_pop,
    output wire        busy
);

    localparam PW = 27;

    localparam JOB_MARKER = 2'd0;
    localparam JOB_FLUSH  = 2'd1;
    localparam JOB_CONFIG = 2'd2;
    localparam JOB_DEMAND = 2'd3;

    // ======================================================================
    // Start products: offset * STEP as two partial products
    // ======================================================================
    reg                m_valid;
    reg [2:0]          m_type;
    reg [31:0]         m_colour;
    reg [16:0]         m_step;
    reg [11:0]         m_tile;
    reg [4:0]          m_x_low;
    reg [4:0]          m_x_high;
    reg [4:0]          m_y_low;
    reg [4:0]          m_y_high;
    reg                m_empty;
    reg [21:0]         m_x_part_low;
    reg signed [21:0]  m_x_part_high;
    reg [21:0]         m_y_part_low;
    reg signed [21:0]  m_y_part_high;
    reg [22:0]         m_k48;

    wire m_take;
    wire m_advance = !m_valid || m_take;
    wire m_load    = m_advance && head_valid;

    assign head_ready = m_advance;

    wire signed [17:0] step_s     = {1'b0, head_step};
    wire signed [5:0]  dx_high_s  = {head_dx[9], head_dx[9:5]};
    wire signed [5:0]  dy_high_s  = {head_dy[9], head_dy[9:5]};
    wire signed [21:0] x_high_mul = dx_high_s * step_s;
    wire signed [21:0] y_high_mul = dy_high_s * step_s;
    wire [21:0]        x_low_mul  = {17'd0, head_dx[4:0]} * {5'd0, head_step};
    wire [21:0]        y_low_mul  = {17'd0, head_dy[4:0]} * {5'd0, head_step};

    always @(posedge clk)
        if (!rst_n)
            m_valid <= 1'b0;
        else if (m_advance)
            m_valid <= head_valid;

    always @(posedge clk)
        if (m_load) begin
            m_type        <= head_type;
            m_colour      <= head_colour;
            m_step        <= head_step;
            m_tile        <= {head_tile_y, head_tile_x};
            m_x_low       <= head_x_low;
            m_x_high      <= head_x_high;
            m_y_low       <= head_y_low;
            m_y_high      <= head_y_high;
            m_empty       <= head_empty || (head_x_low > head_x_high) ||
                             (head_y_low > head_y_high);
            m_x_part_low  <= x_low_mul;
            m_x_part_high <= x_high_mul;
            m_y_part_low  <= y_low_mul;
            m_y_part_high <= y_high_mul;
            m_k48         <= {2'd0, head_step, 4'd0} + {1'b0, head_step, 5'd0};
        end

    // ======================================================================
    // Tile residency of the next point, one cycle ahead
    // ======================================================================
    reg  resident_hit;
    reg  resident_slot;
    reg  resident_miss;

    wire [11:0] head_tile    = {head_tile_y, head_tile_x};
    wire        head_match_a = slot_valid[0] && (slot_tile_a == head_tile);
    wire        head_match_b = slot_valid[1] && (slot_tile_b == head_tile);
    wire        m_match_a    = slot_valid[0] && (slot_tile_a == m_tile);
    wire        m_match_b    = slot_valid[1] && (slot_tile_b == m_tile);

    wire        match_a      = m_load ? head_match_a : m_match_a;
    wire        match_b      = m_load ? head_match_b : m_match_b;

    // A job changes the slot state at its own edge, so the check made beside it is dropped
    always @(posedge clk)
        if (!rst_n) begin
            resident_hit  <= 1'b0;
            resident_slot <= 1'b0;
            resident_miss <= 1'b0;
        end else begin
            resident_hit  <= ((match_a && slot_ready[0]) || (match_b && slot_ready[1])) && !job_valid;
            resident_slot <= match_b && slot_ready[1];
            resident_miss <= !match_a && !match_b && !job_valid;
        end

    // ======================================================================
    // Scanner state
    // ======================================================================
    reg          scan_active;
    reg [PW-1:0] column_sum;
    reg [PW-1:0] column_carry;
    reg [PW-1:0] row_start_sum;
    reg [PW-1:0] row_start_carry;
    reg [PW-1:0] row_sum;
    reg [PW-1:0] row_carry;
    reg [16:0]   scan_step;
    reg [22:0]   scan_k48;
    reg [3:0]    qx;
    reg [3:0]    qy;
    reg [3:0]    qx_low;
    reg [3:0]    qx_high;
    reg [3:0]    qy_low;
    reg [3:0]    qy_high;
    reg          left_odd;
    reg          right_even;
    reg          top_odd;
    reg          bottom_even;
    reg          scan_slot;
    reg [31:0]   scan_colour;

    wire [PW-1:0] k16 = {6'd0, scan_step, 4'd0};
    wire [PW-1:0] k32 = {5'd0, scan_step, 5'd0};
    wire [PW-1:0] k48 = {4'd0, scan_k48};
    wire [PW-1:0] k64 = {4'd0, scan_step, 6'd0};

    // The end of a row and of the point are known a cycle ahead, and the FIFO
    // entries plus two for every pair in flight are kept as one count, so the
    // dispatch decision starts from registers
    wire [3:0] fifo_count;
    reg        r1_valid;
    reg        r2_valid;
    reg  [4:0] committed;
    reg        row_end;
    reg        last;
    reg        row_single;

    wire       credit    = (committed <= 5'd6);
    wire       scan_go   = scan_active && credit;
    wire       scan_free = !scan_active || (scan_go && last);
    wire [4:0] qx_next1  = {1'b0, qx} + 5'd1;

    // ======================================================================
    // Dispatch
    // ======================================================================
    wire m_point   = (m_type == 3'd0);
    wire m_marker  = (m_type == 3'd1);
    wire m_table   = (m_type == 3'd2);
    wire m_flush   = (m_type == 3'd3);
    wire m_config  = (m_type == 3'd4);
    wire m_command = m_marker || m_flush || m_config;
    wire m_other   = (m_type > 3'd4);

    wire fifo_empty = (fifo_count == 4'd0);
    wire drained    = !scan_active && !r1_valid && !r2_valid && fifo_empty && !backend_busy;
    wire may_act    = drained && ctrl_idle;

    wire start_point  = m_valid && m_point && !m_empty && resident_hit && scan_free;
    wire inject_table = m_valid && m_table && !scan_active && credit;

    wire send_command = m_valid && m_command && may_act;
    wire send_demand  = m_valid && m_point && !m_empty && resident_miss && may_act;

    assign m_take = start_point || inject_table || send_command ||
                    (m_valid && m_point && m_empty) || (m_valid && m_other);

    assign job_valid = send_command || send_demand;
    assign job_type  = m_marker ? JOB_MARKER :
                       m_flush  ? JOB_FLUSH  :
                       m_config ? JOB_CONFIG : JOB_DEMAND;
    assign job_data  = m_point ? {28'd0, m_tile} : {m_step[7:0], m_colour};

    assign dispatch_valid = start_point;
    assign dispatch_slot  = resident_slot;

    // FIFO commitment for the next cycle
    wire next_r1 = scan_go || inject_table;
    wire fifo_write0;
    wire fifo_write1;
    wire fifo_taken = quad_pop && quad_valid;

    always @(posedge clk)
        if (!rst_n)
            committed <= 5'd0;
        else
            committed <= {1'b0, fifo_count} + {4'd0, fifo_write0} + {4'd0, fifo_write1} -
                         {4'd0, fifo_taken} + {3'd0, r1_valid, 1'b0} + {3'd0, next_r1, 1'b0};

    // ======================================================================
    // Scanner stepping: two quads of one row per cycle
    // ======================================================================
    wire [PW-1:0] m_x_start_sum   = {5'd0, m_x_part_low};
    wire [PW-1:0] m_x_start_carry = {m_x_part_high, 5'd0};
    wire [PW-1:0] m_y_start_sum   = {5'd0, m_y_part_low};
    wire [PW-1:0] m_y_start_carry = {m_y_part_high, 5'd0};

    wire [PW-1:0] column_step_sum   = column_sum ^ column_carry ^ k64;
    wire [PW-2:0] column_majority   = (column_sum[PW-2:0] & column_carry[PW-2:0]) |
                                      (column_sum[PW-2:0] & k64[PW-2:0]) |
                                      (column_carry[PW-2:0] & k64[PW-2:0]);
    wire [PW-1:0] column_step_carry = {column_majority, 1'b0};
    wire [PW-1:0] row_step_sum      = row_sum ^ row_carry ^ k32;
    wire [PW-2:0] row_majority      = (row_sum[PW-2:0] & row_carry[PW-2:0]) |
                                      (row_sum[PW-2:0] & k32[PW-2:0]) |
                                      (row_carry[PW-2:0] & k32[PW-2:0]);
    wire [PW-1:0] row_step_carry    = {row_majority, 1'b0};

    always @(posedge clk)
        if (!rst_n)
            scan_active <= 1'b0;
        else if (start_point)
            scan_active <= 1'b1;
        else if (scan_go && last)
            scan_active <= 1'b0;

    wire [4:0] qx_next3     = {1'b0, qx} + 5'd3;
    wire [3:0] qy_plus      = qy + 4'd1;
    wire       start_single = ({1'b0, m_x_low[4:1]} + 5'd1 >= {1'b0, m_x_high[4:1]});

    always @(posedge clk)
        if (start_point) begin
            column_sum      <= m_x_start_sum;
            column_carry    <= m_x_start_carry;
            row_start_sum   <= m_x_start_sum;
            row_start_carry <= m_x_start_carry;
            row_sum         <= m_y_start_sum;
            row_carry       <= m_y_start_carry;
            scan_step       <= m_step;
            scan_k48        <= m_k48;
            qx              <= m_x_low[4:1];
            qy              <= m_y_low[4:1];
            qx_low          <= m_x_low[4:1];
            qx_high         <= m_x_high[4:1];
            qy_low          <= m_y_low[4:1];
            qy_high         <= m_y_high[4:1];
            left_odd        <= m_x_low[0];
            right_even      <= !m_x_high[0];
            top_odd         <= m_y_low[0];
            bottom_even     <= !m_y_high[0];
            scan_slot       <= resident_slot;
            scan_colour     <= m_colour;
            row_single      <= start_single;
            row_end         <= start_single;
            last            <= start_single && (m_y_low[4:1] == m_y_high[4:1]);
        end else if (scan_go) begin
            if (row_end) begin
                row_end      <= row_single;
                last         <= row_single && (qy_plus == qy_high);
                qx           <= qx_low;
                qy           <= qy_plus;
                column_sum   <= row_start_sum;
                column_carry <= row_start_carry;
                row_sum      <= row_step_sum;
                row_carry    <= row_step_carry;
            end else begin
                row_end      <= (qx_next3 >= {1'b0, qx_high});
                last         <= (qx_next3 >= {1'b0, qx_high}) && (qy == qy_high);
                qx           <= qx + 4'd2;
                column_sum   <= column_step_sum;
                column_carry <= column_step_carry;
            end
        end

    // ======================================================================
    // Scan stage 1: column and row offsets scaled by STEP
    // ======================================================================
    wire [PW-1:0] column_p [0:3];
    wire [PW-1:0] row_p    [0:1];

    assign column_p[0] = column_sum + column_carry;
    assign column_p[1] = column_sum + column_carry + k16;
    assign column_p[2] = column_sum + column_carry + k32;
    assign column_p[3] = column_sum + column_carry + k48;
    assign row_p[0]    = row_sum + row_carry;
    assign row_p[1]    = row_sum + row_carry + k16;

    // Column and row inside the box
    wire [3:0] qx_plus = qx + 4'd1;
    wire [3:0] column_in;
    wire [1:0] row_in;

    assign column_in[0] = !(left_odd && (qx == qx_low));
    assign column_in[1] = !(right_even && (qx == qx_high));
    assign column_in[2] = 1'b1;
    assign column_in[3] = !(right_even && (qx_plus == qx_high));
    assign row_in[0]    = !(top_odd && (qy == qy_low));
    assign row_in[1]    = !(bottom_even && (qy == qy_high));

    reg          r1_table;
    reg [9:0]    r1_column_mag [0:3];
    reg [3:0]    r1_column_neg;
    reg [3:0]    r1_column_far;
    reg [9:0]    r1_row_mag [0:1];
    reg [1:0]    r1_row_neg;
    reg [1:0]    r1_row_far;
    reg [3:0]    r1_column_in;
    reg [1:0]    r1_row_in;
    reg          r1_second;
    reg [3:0]    r1_qx;
    reg [3:0]    r1_qy;
    reg          r1_slot;
    reg [31:0]   r1_colour;

    always @(posedge clk)
        if (!rst_n)
            r1_valid <= 1'b0;
        else
            r1_valid <= scan_go || inject_table;

    // NX = P >> 9 is kept as magnitude-or-complement and sign; |NX| >= 1024 is far
    integer c;
    always @(posedge clk)
        if (scan_go) begin
            for (c = 0; c < 4; c = c + 1) begin
                r1_column_mag[c] <= column_p[c][18:9] ^ {10{column_p[c][19]}};
                r1_column_neg[c] <= column_p[c][19];
                r1_column_far[c] <= !((&column_p[c][PW-1:19]) || !(|column_p[c][PW-1:19]));
            end
            for (c = 0; c < 2; c = c + 1) begin
                r1_row_mag[c] <= row_p[c][18:9] ^ {10{row_p[c][19]}};
                r1_row_neg[c] <= row_p[c][19];
                r1_row_far[c] <= !((&row_p[c][PW-1:19]) || !(|row_p[c][PW-1:19]));
            end
            r1_column_in <= column_in;
            r1_row_in    <= row_in;
            r1_second    <= (qx_next1 <= {1'b0, qx_high});
            r1_qx        <= qx;
            r1_qy        <= qy;
            r1_slot      <= scan_slot;
            r1_colour    <= scan_colour;
        end else if (inject_table) begin
            r1_qx     <= m_step[3:0];
            r1_qy     <= m_step[7:4];
            r1_colour <= m_colour;
        end

    always @(posedge clk)
        if (scan_go || inject_table)
            r1_table <= inject_table;

    // ======================================================================
    // Scan stage 2: squares
    // ======================================================================
    reg          r2_table;
    reg [20:0]   r2_column_sq [0:3];
    reg [3:0]    r2_column_far;
    reg [20:0]   r2_row_sq [0:1];
    reg [1:0]    r2_row_far;
    reg [3:0]    r2_column_in;
    reg [1:0]    r2_row_in;
    reg          r2_second;
    reg [3:0]    r2_qx;
    reg [3:0]    r2_qy;
    reg          r2_slot;
    reg [31:0]   r2_colour;

    // For NX < 0 the magnitude field holds |NX| - 1, so NX^2 = m^2 + 2m + 1
    function [20:0] square;
        input [9:0] mag;
        input       neg;
        begin
            square = {1'b0, {10'd0, mag} * {10'd0, mag}} + (neg ? {10'd0, mag, 1'b1} : 21'd0);
        end
    endfunction

    integer n;
    always @(posedge clk)
        if (!rst_n)
            r2_valid <= 1'b0;
        else
            r2_valid <= r1_valid;

    always @(posedge clk)
        if (r1_valid) begin
            for (n = 0; n < 4; n = n + 1)
                r2_column_sq[n] <= square(r1_column_mag[n], r1_column_neg[n]);
            for (n = 0; n < 2; n = n + 1)
                r2_row_sq[n] <= square(r1_row_mag[n], r1_row_neg[n]);
            r2_column_far <= r1_column_far;
            r2_row_far    <= r1_row_far;
            r2_column_in  <= r1_column_in;
            r2_row_in     <= r1_row_in;
            r2_second     <= r1_second;
            r2_table      <= r1_table;
            r2_qx         <= r1_qx;
            r2_qy         <= r1_qy;
            r2_slot       <= r1_slot;
            r2_colour     <= r1_colour;
        end

    // ======================================================================
    // Scan stage 3: DN2, coverage and falloff index
    // ======================================================================
    wire [3:0]  quad_mask  [0:1];
    wire [19:0] quad_index [0:1];

    genvar q;
    genvar b;
    generate
        for (q = 0; q < 2; q = q + 1) begin : g_quad
            for (b = 0; b < 4; b = b + 1) begin : g_sample
                localparam COL = 2 * q + (b % 2);
                localparam ROW = b / 2;
                /* verilator lint_off UNUSEDSIGNAL */
                wire [21:0] dn2 = {1'b0, r2_column_sq[COL]} + {1'b0, r2_row_sq[ROW]};
                /* verilator lint_on UNUSEDSIGNAL */
                // Column 2 is always inside. Its registers are never reset and
                // synthesis replaces them, so the constant is used directly.
                assign quad_mask[q][b] = (dn2[21:20] == 2'd0) &&
                                         !r2_column_far[COL] && !r2_row_far[ROW] &&
                                         ((COL == 2) || r2_column_in[COL]) && r2_row_in[ROW] &&
                                         ((q == 0) || r2_second);
                assign quad_index[q][5*b +: 5] = dn2[19:15];
            end
        end
    endgenerate

    wire [65:0] entry0 = {r2_table, r2_slot, r2_qy, r2_qx, quad_mask[0], quad_index[0], r2_colour};
    wire [65:0] entry1 = {1'b0, r2_slot, r2_qy, r2_qx + 4'd1, quad_mask[1], quad_index[1], r2_colour};
    assign fifo_write0 = r2_valid && (r2_table || (quad_mask[0] != 4'd0));
    assign fifo_write1 = r2_valid && !r2_table && (quad_mask[1] != 4'd0);

    rast_quad_fifo #(.WIDTH(66)) u_quad_fifo (
        .clk        (clk),
        .rst_n      (rst_n),
        .write0     (fifo_write0),
        .data0      (entry0),
        .write1     (fifo_write1),
        .data1      (entry1),
        .pop        (quad_pop),
        .head_valid (quad_valid),
        .head       (quad),
        .count      (fifo_count)
    );

    assign busy = m_valid || scan_active || r1_valid || r2_valid || !fifo_empty;

endmodule
