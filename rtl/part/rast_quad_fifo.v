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
    output wire             head_valid,
    output wire [WIDTH-1:0] head,
    output reg  [3:0]       count
);

    reg [WIDTH-1:0] entry [0:7];
    reg [2:0]       write_ptr;
    reg [2:0]       read_ptr;

    // A lone second write goes to the first free entry
    wire [2:0] next_ptr = write_ptr + 3'd1;
    wire       both     = write0 && write1;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_entry
            wire first  = (write0 || write1) && (write_ptr == i);
            wire second = both && (next_ptr == i);
            always @(posedge clk)
                if (first)
                    entry[i] <= write0 ? data0 : data1;
                else if (second)
                    entry[i] <= data1;
        end
    endgenerate

    wire [1:0] writes = {1'b0, write0} + {1'b0, write1};
    wire       taken  = pop && head_valid;

    always @(posedge clk)
        if (!rst_n) begin
            write_ptr <= 3'd0;
            read_ptr  <= 3'd0;
            count     <= 4'd0;
        end else begin
            write_ptr <= write_ptr + {1'b0, writes};
            if (taken)
                read_ptr <= read_ptr + 3'd1;
            count <= count + {2'd0, writes} - {3'd0, taken};
        end

    assign head_valid = (count != 4'd0);
    assign head       = entry[read_ptr];

endmodule
