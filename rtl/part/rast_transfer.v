// ==========================================================================
// rast_transfer.v : tile load beats and write-back stream
// ==========================================================================

module rast_transfer (
    input  wire         clk,
    input  wire         rst_n,

    // Load beats
    input  wire         ld_valid,
    input  wire [255:0] ld_data,
    input  wire         ld_last,
    input  wire         start_load,
    input  wire         start_load_slot,
    output reg          load_busy,
    output wire         load_done,
    output reg          load_slot,
    output reg          st_loads,
    output wire         load_write_enable,
    output wire [6:0]   load_write_word,
    output wire [255:0] load_write_data,

    // Write-back stream
    input  wire         start_back,
    input  wire         start_back_slot,
    output wire         back_read_enable,
    output reg          back_slot,
    output wire [6:0]   back_read_word,
    input  wire [511:0] read_data,
    output reg          wb_valid,
    input  wire         wb_ready,
    output reg  [255:0] wb_data,
    output reg          wb_last,
    output wire         back_read_done,
    output wire         back_idle
);

    // ======================================================================
    // Load beats, registered at the pins
    // ======================================================================
    reg         beat_valid;
    reg         beat_last;
    reg [255:0] beat_data;
    reg [6:0]   load_count;

    always @(posedge clk)
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_last  <= 1'b0;
        end else begin
            beat_valid <= ld_valid;
            beat_last  <= ld_valid && ld_last;
        end

    always @(posedge clk)
        if (ld_valid)
            beat_data <= ld_data;

    assign load_write_enable = load_busy && beat_valid;
    assign load_write_word   = load_count;
    assign load_write_data   = beat_data;
    assign load_done         = load_write_enable && beat_last;

    always @(posedge clk)
        if (!rst_n) begin
            load_busy  <= 1'b0;
            load_slot  <= 1'b0;
            load_count <= 7'd0;
            st_loads   <= 1'b0;
        end else begin
            st_loads <= load_done;
            if (start_load) begin
                load_busy  <= 1'b1;
                load_slot  <= start_load_slot;
                load_count <= 7'd0;
            end else if (load_write_enable) begin
                load_count <= load_count + 7'd1;
                if (beat_last)
                    load_busy <= 1'b0;
            end
        end

    // ======================================================================
    // Write-back reads
    // ======================================================================
    // The SRAM output holds a word until the next read, so it serves as the
    // first buffer stage and no read is issued while that word is unclaimed
    reg       reading;
    reg [6:0] read_count;
    reg       held_valid;
    reg       held_last;
    reg       skid_valid;
    reg       skid_last;
    reg [255:0] skid_data;

    wire take  = held_valid && !skid_valid;
    wire issue = reading && (!held_valid || take);

    assign back_read_enable = issue;
    assign back_read_word   = read_count;
    assign back_read_done   = !reading && !held_valid;
    assign back_idle        = !reading && !held_valid && !wb_valid && !skid_valid;

    always @(posedge clk)
        if (!rst_n) begin
            reading    <= 1'b0;
            back_slot  <= 1'b0;
            read_count <= 7'd0;
            held_valid <= 1'b0;
            held_last  <= 1'b0;
        end else begin
            if (start_back) begin
                reading    <= 1'b1;
                back_slot  <= start_back_slot;
                read_count <= 7'd0;
            end else if (issue) begin
                read_count <= read_count + 7'd1;
                if (read_count == 7'd127)
                    reading <= 1'b0;
            end
            if (issue) begin
                held_valid <= 1'b1;
                held_last  <= (read_count == 7'd127);
            end else if (take) begin
                held_valid <= 1'b0;
            end
        end

    wire [255:0] held_data = back_slot ? read_data[511:256] : read_data[255:0];

    // ======================================================================
    // Output register and skid entry
    // ======================================================================
    wire pop       = wb_valid && wb_ready;
    wire out_free  = !wb_valid || pop;
    wire to_out    = out_free && (skid_valid || take);
    wire to_skid   = take && !out_free;

    always @(posedge clk)
        if (!rst_n) begin
            wb_valid   <= 1'b0;
            wb_last    <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (to_out)
                wb_last <= skid_valid ? skid_last : held_last;
            if (out_free)
                wb_valid <= skid_valid || take;
            if (to_skid)
                skid_valid <= 1'b1;
            else if (out_free)
                skid_valid <= 1'b0;
        end

    always @(posedge clk)
        if (to_out)
            wb_data <= skid_valid ? skid_data : held_data;

    always @(posedge clk)
        if (to_skid) begin
            skid_data <= held_data;
            skid_last <= held_last;
        end

endmodule
