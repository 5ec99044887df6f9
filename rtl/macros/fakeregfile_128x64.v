// ==========================================================================
// fakeregfile_128x64.v : behavioural model of the 128x64 two-port SRAM
// ==========================================================================

module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        wclk,
    input  wire        ren_in,
    input  wire        wen_in,
    input  wire [6:0]  raddr_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    output reg  [63:0] rdata_out
);

    reg [63:0] mem [0:127];

    // Masked write
    always @(posedge wclk)
        if (wen_in)
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

    // Read, held until the next read
    always @(posedge rclk)
        if (ren_in)
            rdata_out <= mem[raddr_in];

endmodule
