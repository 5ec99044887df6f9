// ==========================================================================
// rast_blend_lane.v : RGBA8 source-over of one sample
// ==========================================================================

module rast_blend_lane (
    input  wire        clk,
    input  wire        enable1,
    input  wire        enable2,
    input  wire        enable3,
    input  wire [7:0]  k,
    input  wire [23:0] source,
    input  wire [31:0] old,
    output wire [31:0] result
);

    // S * k + d * (255 - k) takes S where a bit of k is set and d where it is clear,
    // so each channel is one array of eight selected rows
    wire [31:0] source_a = {8'hFF, source};

    reg [11:0] sum_low  [0:3];
    reg [11:0] sum_high [0:3];
    reg [15:0] biased   [0:3];
    reg [7:0]  channel  [0:3];

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_channel
            wire [7:0] s = source_a[8*c +: 8];
            wire [7:0] d = old[8*c +: 8];
            wire [7:0] row0 = k[0] ? s : d;
            wire [7:0] row1 = k[1] ? s : d;
            wire [7:0] row2 = k[2] ? s : d;
            wire [7:0] row3 = k[3] ? s : d;
            wire [7:0] row4 = k[4] ? s : d;
            wire [7:0] row5 = k[5] ? s : d;
            wire [7:0] row6 = k[6] ? s : d;
            wire [7:0] row7 = k[7] ? s : d;

            // Stage 1: two half arrays
            always @(posedge clk)
                if (enable1) begin
                    sum_low[c]  <= {4'd0, row0} + {3'd0, row1, 1'b0} +
                                   {2'd0, row2, 2'd0} + {1'b0, row3, 3'd0};
                    sum_high[c] <= {4'd0, row4} + {3'd0, row5, 1'b0} +
                                   {2'd0, row6, 2'd0} + {1'b0, row7, 3'd0};
                end

            // Stage 2: v + 128
            always @(posedge clk)
                if (enable2)
                    biased[c] <= {4'd0, sum_low[c]} + {sum_high[c], 4'd0} + 16'd128;

            // Stage 3: div255
            wire carry = ({1'b0, biased[c][7:0]} + {1'b0, biased[c][15:8]}) > 9'd255;
            always @(posedge clk)
                if (enable3)
                    channel[c] <= biased[c][15:8] + {7'd0, carry};

            assign result[8*c +: 8] = channel[c];
        end
    endgenerate

endmodule
