// ==========================================================================
// rast_link.v : point link register and command injection
// ==========================================================================

module rast_link (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         port_rst_n,

    // point link
    input  wire         pt_valid,
    output wire         pt_ready,
    input  wire [127:0] pt_data,

    // command slot, register domain
    input  wire         reg_rst_n,
    input  wire         cmd_req,
    input  wire [2:0]   cmd_type,
    input  wire [39:0]  cmd_data,
    input  wire         cmd_open,
    output wire         cmd_ack,

    // setup input
    input  wire         advance,
    output wire         in_valid,
    output wire         in_bypass,
    output wire [127:0] in_word,
    output wire [97:0]  in_item,

    // events and state
    output wire         link_open,
    output wire         link_busy,
    output wire         ev_word,
    output wire         ev_point,
    output wire         ev_marker,
    output wire         ev_stall,
    output wire         ev_flush,
    output wire         perf_clear
);

    localparam [2:0] TYPE_POINT  = 3'd0;
    localparam [2:0] TYPE_MARKER = 3'd1;
    localparam [2:0] TYPE_FLUSH  = 3'd3;
    localparam [2:0] CMD_CLEAR   = 3'd5;

    reg         pt_ready_q;
    reg         inject_q;
    reg         ack_q;
    reg         open_q;

    reg         head_valid_q;
    reg         head_bypass_q;
    reg [2:0]   head_type_q;
    reg [127:0] head_word_q;
    reg         skid_valid_q;
    reg         skid_bypass_q;
    reg [2:0]   skid_type_q;
    reg [127:0] skid_word_q;

    reg         ev_word_q;
    reg         ev_point_q;
    reg         ev_marker_q;
    reg         ev_stall_q;
    reg         ev_flush_q;
    reg         perf_clear_q;

    // incoming word
    wire         pt_is_marker = (pt_data[95:80] == 16'h7FA5);
    wire         push_pt      = pt_valid & pt_ready_q;
    wire         push         = push_pt | inject_q;
    wire [127:0] new_word     = inject_q ? {88'd0, cmd_data} : pt_data;
    wire         new_bypass   = inject_q | pt_is_marker;
    wire [2:0]   new_type     = inject_q ? cmd_type : (pt_is_marker ? TYPE_MARKER : TYPE_POINT);
    wire         pop          = head_valid_q & advance;

    // two-entry queue in front of setup
    wire head_valid_next = skid_valid_q | (head_valid_q & ~pop) | push;
    wire skid_valid_next = (skid_valid_q & ~pop) | (push & head_valid_q & (skid_valid_q | ~pop));
    wire room_next       = ~(head_valid_next & skid_valid_next);

    always @(posedge clk)
        if (!rst_n) begin
            head_valid_q <= 1'b0;
            skid_valid_q <= 1'b0;
        end else begin
            head_valid_q <= head_valid_next;
            skid_valid_q <= skid_valid_next;
        end

    always @(posedge clk) begin
        if (pop && skid_valid_q) begin
            head_word_q   <= skid_word_q;
            head_bypass_q <= skid_bypass_q;
            head_type_q   <= skid_type_q;
        end else if (push && (pop || !head_valid_q)) begin
            head_word_q   <= new_word;
            head_bypass_q <= new_bypass;
            head_type_q   <= new_type;
        end
        if (push && head_valid_q && (skid_valid_q || !pop)) begin
            skid_word_q   <= new_word;
            skid_bypass_q <= new_bypass;
            skid_type_q   <= new_type;
        end
    end

    // command take
    // A dropped command is acknowledged by tracking the request while either
    // domain is in reset, so both toggles agree once the resets end.
    wire pending     = (cmd_req ^ ack_q) & reg_rst_n & ~inject_q;
    wire clear_take  = pending & (cmd_type == CMD_CLEAR);
    wire inject_next = pending & (cmd_type != CMD_CLEAR) & room_next;
    wire open_next   = open_q | (inject_q & cmd_open);

    always @(posedge clk)
        if (!rst_n || !reg_rst_n)
            ack_q <= cmd_req;
        else if (inject_q || clear_take)
            ack_q <= cmd_req;

    always @(posedge clk)
        if (!rst_n) begin
            inject_q <= 1'b0;
            open_q   <= 1'b0;
        end else begin
            inject_q <= inject_next;
            open_q   <= open_next;
        end

    // ready at the port
    always @(posedge clk)
        if (!port_rst_n)
            pt_ready_q <= 1'b0;
        else
            pt_ready_q <= room_next & ~inject_next & open_next;

    // events
    always @(posedge clk)
        if (!rst_n) begin
            ev_word_q    <= 1'b0;
            ev_point_q   <= 1'b0;
            ev_marker_q  <= 1'b0;
            ev_stall_q   <= 1'b0;
            ev_flush_q   <= 1'b0;
            perf_clear_q <= 1'b0;
        end else begin
            ev_word_q    <= push_pt;
            ev_point_q   <= push_pt & ~pt_is_marker;
            ev_marker_q  <= push_pt & pt_is_marker;
            ev_stall_q   <= pt_valid & ~pt_ready_q;
            ev_flush_q   <= inject_q & (cmd_type == TYPE_FLUSH);
            perf_clear_q <= clear_take;
        end

    // outputs
    wire [39:0] head_payload = {head_word_q[39:33] & {7{head_type_q != TYPE_MARKER}}, head_word_q[32:0]};

    assign pt_ready   = pt_ready_q;
    assign cmd_ack    = ack_q;
    assign in_valid   = head_valid_q;
    assign in_bypass  = head_bypass_q;
    assign in_word    = head_word_q;
    assign in_item    = {head_type_q, 55'd0, head_payload};
    assign link_open  = open_q;
    assign link_busy  = head_valid_q | skid_valid_q | inject_q;
    assign ev_word    = ev_word_q;
    assign ev_point   = ev_point_q;
    assign ev_marker  = ev_marker_q;
    assign ev_stall   = ev_stall_q;
    assign ev_flush   = ev_flush_q;
    assign perf_clear = perf_clear_q;

endmodule
