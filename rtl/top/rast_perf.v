// ==========================================================================
// rast_perf.v : performance counters, status and core events
// ==========================================================================

module rast_perf (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        perf_clear,

    // core events
    input  wire        ev_word,
    input  wire        ev_point,
    input  wire        ev_marker,
    input  wire        ev_stall,
    input  wire        ev_dropped,
    input  wire        ev_culled,
    input  wire        ev_flush,
    input  wire        ev_write_done,
    input  wire        ev_error,
    input  wire        link_open,
    input  wire        link_busy,
    input  wire        binner_busy,
    input  wire        axi_busy,

    // partition status
    input  wire [7:0]  st_busy,
    input  wire [7:0]  st_flush_done,
    input  wire [7:0]  st_quads,
    input  wire [23:0] st_samples,
    input  wire [7:0]  st_loads,
    input  wire [23:0] st_reblend,

    // register domain
    input  wire [5:0]  rd_index,
    output wire [31:0] rd_data,
    output wire        flush_toggle,
    output wire        error_toggle
);

    integer p;

    // ======================================================================
    // Partition status registers
    // ======================================================================

    reg [7:0]  st_busy_q;
    reg [7:0]  st_flush_done_q;
    reg [7:0]  st_quads_q;
    reg [23:0] st_samples_q;
    reg [7:0]  st_loads_q;
    reg [23:0] st_reblend_q;

    always @(posedge clk)
        if (!rst_n) begin
            st_busy_q       <= 8'd0;
            st_flush_done_q <= 8'd0;
            st_quads_q      <= 8'd0;
            st_samples_q    <= 24'd0;
            st_loads_q      <= 8'd0;
            st_reblend_q    <= 24'd0;
        end else begin
            st_busy_q       <= st_busy;
            st_flush_done_q <= st_flush_done;
            st_quads_q      <= st_quads;
            st_samples_q    <= st_samples;
            st_loads_q      <= st_loads;
            st_reblend_q    <= st_reblend;
        end

    // ======================================================================
    // Sums over the partitions
    // ======================================================================

    function automatic [3:0] count_ones;
        input [7:0] bits;
        reg   [1:0] pair0, pair1, pair2, pair3;
        begin
            pair0 = {1'b0, bits[0]} + {1'b0, bits[1]};
            pair1 = {1'b0, bits[2]} + {1'b0, bits[3]};
            pair2 = {1'b0, bits[4]} + {1'b0, bits[5]};
            pair3 = {1'b0, bits[6]} + {1'b0, bits[7]};
            count_ones = ({2'b00, pair0} + {2'b00, pair1}) + ({2'b00, pair2} + {2'b00, pair3});
        end
    endfunction

    wire [3:0] sample_pair0 = {1'b0, st_samples_q[2:0]}   + {1'b0, st_samples_q[5:3]};
    wire [3:0] sample_pair1 = {1'b0, st_samples_q[8:6]}   + {1'b0, st_samples_q[11:9]};
    wire [3:0] sample_pair2 = {1'b0, st_samples_q[14:12]} + {1'b0, st_samples_q[17:15]};
    wire [3:0] sample_pair3 = {1'b0, st_samples_q[20:18]} + {1'b0, st_samples_q[23:21]};
    wire [4:0] sample_half0 = {1'b0, sample_pair0} + {1'b0, sample_pair1};
    wire [4:0] sample_half1 = {1'b0, sample_pair2} + {1'b0, sample_pair3};

    // largest re-blend distance as the OR of thermometer codes
    reg [6:0] reblend_levels;
    always @(*) begin
        reblend_levels = 7'd0;
        for (p = 0; p < 8; p = p + 1)
            reblend_levels = reblend_levels | ~(7'h7F << st_reblend_q[3*p +: 3]);
    end

    wire [2:0] reblend_max = reblend_levels[6] ? 3'd7 :
                             reblend_levels[5] ? 3'd6 :
                             reblend_levels[4] ? 3'd5 :
                             reblend_levels[3] ? 3'd4 :
                             reblend_levels[2] ? 3'd3 :
                             reblend_levels[1] ? 3'd2 :
                             reblend_levels[0] ? 3'd1 : 3'd0;

    reg [3:0] quad_sum_q;
    reg [5:0] sample_sum_q;
    reg [3:0] load_sum_q;
    reg [2:0] reblend_max_q;

    always @(posedge clk)
        if (!rst_n) begin
            quad_sum_q     <= 4'd0;
            sample_sum_q   <= 6'd0;
            load_sum_q     <= 4'd0;
            reblend_max_q  <= 3'd0;
        end else begin
            quad_sum_q     <= count_ones(st_quads_q);
            sample_sum_q   <= {1'b0, sample_half0} + {1'b0, sample_half1};
            load_sum_q     <= count_ones(st_loads_q);
            reblend_max_q  <= reblend_max;
        end

    // ======================================================================
    // Counters
    // ======================================================================

    reg [31:0] points_in_q;
    reg [31:0] points_dropped_q;
    reg [31:0] points_culled_q;
    reg [31:0] markers_q;
    reg [31:0] quads_q;
    reg [31:0] samples_q;
    reg [31:0] tile_loads_q;
    reg [31:0] tile_writes_q;
    reg [31:0] link_stalls_q;
    reg [31:0] cycles_q;
    reg [31:0] first_accept_q;
    reg [31:0] last_write_q;
    reg        first_seen_q;
    reg [15:0] lat_first_q;
    reg [2:0]  lat_reblend_q;
    reg        lat_active_q;
    reg [15:0] lat_count_q;
    reg        busy_q;
    wire       sample_write = |st_samples_q;

    // Every event is seen one cycle after it happens at the point link or
    // the tile buffer, so the cycle stamps keep their differences.
    always @(posedge clk)
        if (!rst_n || perf_clear) begin
            points_in_q      <= 32'd0;
            points_dropped_q <= 32'd0;
            points_culled_q  <= 32'd0;
            markers_q        <= 32'd0;
            quads_q          <= 32'd0;
            samples_q        <= 32'd0;
            tile_loads_q     <= 32'd0;
            tile_writes_q    <= 32'd0;
            link_stalls_q    <= 32'd0;
            cycles_q         <= 32'd0;
            first_accept_q   <= 32'd0;
            last_write_q     <= 32'd0;
            first_seen_q     <= 1'b0;
            lat_reblend_q    <= 3'd0;
        end else begin
            points_in_q      <= points_in_q + {31'd0, ev_point};
            points_dropped_q <= points_dropped_q + {31'd0, ev_dropped};
            points_culled_q  <= points_culled_q + {31'd0, ev_culled};
            markers_q        <= markers_q + {31'd0, ev_marker};
            quads_q          <= quads_q + {28'd0, quad_sum_q};
            samples_q        <= samples_q + {26'd0, sample_sum_q};
            tile_loads_q     <= tile_loads_q + {28'd0, load_sum_q};
            tile_writes_q    <= tile_writes_q + {31'd0, ev_write_done};
            link_stalls_q    <= link_stalls_q + {31'd0, ev_stall};
            cycles_q         <= cycles_q + 32'd1;
            if (ev_word && !first_seen_q) begin
                first_accept_q <= cycles_q;
                first_seen_q   <= 1'b1;
            end
            if (sample_write)
                last_write_q <= cycles_q;
            if (reblend_max_q > lat_reblend_q)
                lat_reblend_q <= reblend_max_q;
        end

    // ======================================================================
    // First-sample latency
    // ======================================================================

    // A point accepted into an idle core starts the count. The measurement
    // is dropped if the core empties without a sample write, which happens
    // when that point was dropped or culled.
    wire lat_start = ev_point & ~busy_q;

    always @(posedge clk)
        if (!rst_n || perf_clear) begin
            lat_active_q <= 1'b0;
            lat_count_q  <= 16'd0;
            lat_first_q  <= 16'd0;
        end else if (lat_active_q) begin
            if (sample_write) begin
                lat_active_q <= 1'b0;
                if (lat_count_q > lat_first_q)
                    lat_first_q <= lat_count_q;
            end else if (!busy_q) begin
                lat_active_q <= 1'b0;
            end
            if (lat_count_q != 16'hFFFF)
                lat_count_q <= lat_count_q + 16'd1;
        end else if (lat_start) begin
            lat_active_q <= 1'b1;
            lat_count_q  <= 16'd1;
        end

    always @(posedge clk)
        if (!rst_n)
            busy_q <= 1'b0;
        else
            busy_q <= link_busy | binner_busy | axi_busy | (|st_busy_q);

    // ======================================================================
    // Flush completion and AXI error events
    // ======================================================================

    // A flush is done when every partition has reported it. Partitions may
    // run several flushes apart, so each keeps a count of reports.
    reg  [4:0] flush_open_q;
    reg  [7:0] flush_seen;
    wire       flush_all = &flush_seen;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : gen_flush
            reg [4:0] reports_q;

            always @(posedge clk)
                if (!rst_n)
                    reports_q <= 5'd0;
                else
                    reports_q <= reports_q + {4'd0, st_flush_done_q[g]} - {4'd0, flush_all};

            always @(*)
                flush_seen[g] = (reports_q != 5'd0);
        end
    endgenerate

    always @(posedge clk)
        if (!rst_n)
            flush_open_q <= 5'd0;
        else
            flush_open_q <= flush_open_q + {4'd0, ev_flush} - {4'd0, flush_all};

    // Toggles flip at most every second cycle, so the register clock sees
    // every flip.
    reg  flush_pending_q;
    reg  flush_flipped_q;
    reg  flush_toggle_q;
    reg  error_pending_q;
    reg  error_flipped_q;
    reg  error_toggle_q;
    wire flush_flip = flush_pending_q & ~flush_flipped_q;
    wire error_flip = error_pending_q & ~error_flipped_q;

    always @(posedge clk)
        if (!rst_n) begin
            flush_pending_q <= 1'b0;
            flush_flipped_q <= 1'b0;
            flush_toggle_q  <= 1'b0;
            error_pending_q <= 1'b0;
            error_flipped_q <= 1'b0;
            error_toggle_q  <= 1'b0;
        end else begin
            flush_pending_q <= (flush_pending_q & ~flush_flip) | flush_all;
            flush_flipped_q <= flush_flip;
            flush_toggle_q  <= flush_toggle_q ^ flush_flip;
            error_pending_q <= (error_pending_q & ~error_flip) | ev_error;
            error_flipped_q <= error_flip;
            error_toggle_q  <= error_toggle_q ^ error_flip;
        end

    // ======================================================================
    // Read port for the register domain
    // ======================================================================

    reg [31:0] rd_data_q;

    always @(posedge clk)
        case (rd_index)
            6'h01:   rd_data_q <= {29'd0, ~link_open, (flush_open_q != 5'd0), busy_q};
            6'h20:   rd_data_q <= points_in_q;
            6'h21:   rd_data_q <= points_dropped_q;
            6'h22:   rd_data_q <= points_culled_q;
            6'h23:   rd_data_q <= markers_q;
            6'h24:   rd_data_q <= quads_q;
            6'h25:   rd_data_q <= samples_q;
            6'h26:   rd_data_q <= tile_loads_q;
            6'h27:   rd_data_q <= tile_writes_q;
            6'h28:   rd_data_q <= link_stalls_q;
            6'h29:   rd_data_q <= {16'd0, lat_first_q};
            6'h2A:   rd_data_q <= {29'd0, lat_reblend_q};
            6'h2C:   rd_data_q <= cycles_q;
            6'h2D:   rd_data_q <= first_accept_q;
            6'h2E:   rd_data_q <= last_write_q;
            default: rd_data_q <= 32'd0;
        endcase

    assign rd_data      = rd_data_q;
    assign flush_toggle = flush_toggle_q;
    assign error_toggle = error_toggle_q;

endmodule
