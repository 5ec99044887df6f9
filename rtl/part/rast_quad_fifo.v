// ==========================================================================
// rast_quad_fifo.v : 8-entry quad FIFO, two writes and one read
// ==========================================================================

module rast_quad_fifo #(
    parameter WIDTH = 66
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             write0,
    input  wire [WIDTH-1:0] data0,
    input  wire             write1,
    input  wire [WIDTH-1:0] data1,
    input  wire             pop,
    output reg              head_valid,
    output reg  [WIDTH-1:0] head,
    output reg  [3:0]       count
);

    // The oldest item sits in its own register, so the reader sees no read
    // multiplexer; the others wait in a ring behind it
    reg [WIDTH-1:0] entry [0:7];
    reg [2:0]       write_ptr;
    reg [2:0]       read_ptr;
    reg [3:0]       ring_count;

    wire             taken      = pop && head_valid;
    wire             head_free  = !head_valid || taken;
    wire             ring_empty = (ring_count == 4'd0);
    wire             incoming   = write0 || write1;
    wire             both       = write0 && write1;
    wire [WIDTH-1:0] first      = write0 ? data0 : data1;

    // An item arriving at a free head with an empty ring goes straight to the head
    wire             direct       = head_free && ring_empty && incoming;
    wire             ring_first   = incoming && !direct;
    wire             ring_second  = both;
    wire             from_ring    = head_free && !ring_empty;

    // ======================================================================
    // Ring
    // ======================================================================
    wire [2:0] next_ptr = write_ptr + 3'd1;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_entry
            wire lead  = (ring_first || ring_second) && (write_ptr == i);
            wire trail = ring_first && ring_second && (next_ptr == i);
            always @(posedge clk)
                if (lead)
                    entry[i] <= ring_first ? first : data1;
                else if (trail)
                    entry[i] <= data1;
        end
    endgenerate

    wire [1:0] ring_writes = {1'b0, ring_first} + {1'b0, ring_second};
    wire [1:0] writes      = {1'b0, write0} + {1'b0, write1};

    always @(posedge clk)
        if (!rst_n) begin
            write_ptr  <= 3'd0;
            read_ptr   <= 3'd0;
            ring_count <= 4'd0;
            count      <= 4'd0;
            head_valid <= 1'b0;
        end else begin
            write_ptr  <= write_ptr + {1'b0, ring_writes};
            if (from_ring)
                read_ptr <= read_ptr + 3'd1;
            ring_count <= ring_count + {2'd0, ring_writes} - {3'd0, from_ring};
            count      <= count + {2'd0, writes} - {3'd0, taken};
            if (head_free)
                head_valid <= !ring_empty || incoming;
        end

    // ======================================================================
    // Head
    // ======================================================================
    always @(posedge clk)
        if (from_ring)
            head <= entry[read_ptr];
        else if (direct)
            head <= first;

endmodule
