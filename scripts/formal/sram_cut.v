// ==========================================================================
// sram_cut.v : tile-buffer SRAM cut open for equivalence proofs
// ==========================================================================

// The proof script turns observe into an output port and data into an input
// port of the partition (expose -cut, because -input would also cut the read
// word off data). Both copies share that input, and only the pins that can
// change the array or the read word are compared: the enables always, and
// the addresses, mask and masked data only while enabled.
module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        wclk,
    input  wire        ren_in,
    input  wire        wen_in,
    input  wire [6:0]  raddr_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    output wire [63:0] rdata_out
);

    (* keep *) wire [143:0] observe;
    (* keep *) wire [63:0]  data;

    assign observe = {ren_in, wen_in,
                      ren_in ? raddr_in : 7'd0,
                      wen_in ? waddr_in : 7'd0,
                      wen_in ? wmask_in : 64'd0,
                      wen_in ? (wdata_in & wmask_in) : 64'd0};

    assign rdata_out = data;

endmodule
