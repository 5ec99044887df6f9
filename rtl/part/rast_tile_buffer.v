// ==========================================================================
// rast_tile_buffer.v : two tile slots in eight 128x64 SRAMs
// ==========================================================================

module rast_tile_buffer (
    input  wire         clk,

    // Blend read of one quad pair word
    input  wire [3:0]   blend_read_enable,
    input  wire         blend_read_slot,
    input  wire [6:0]   blend_read_word,

    // Write-back read of one beat
    input  wire         back_read_enable,
    input  wire         back_slot,
    input  wire [6:0]   back_read_word,

    // Blend write of one quad
    input  wire [3:0]   blend_write_enable,
    input  wire         blend_write_slot,
    input  wire [6:0]   blend_write_word,
    input  wire         blend_write_half,
    input  wire [127:0] blend_write_data,

    // Load write of one beat
    input  wire         load_write_enable,
    input  wire         load_slot,
    input  wire [6:0]   load_write_word,
    input  wire [255:0] load_write_data,

    output wire [511:0] read_data
);

    wire [63:0] half_mask = blend_write_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

    // SRAM b + 4s holds quad position b of slot s
    wire [7:0]   ren;
    wire [7:0]   wen;
    wire [55:0]  raddr;
    wire [55:0]  waddr;
    wire [511:0] wdata;
    wire [511:0] wmask;

    genvar s;
    genvar b;
    generate
        for (s = 0; s < 2; s = s + 1) begin : g_slot
            wire load_here  = load_write_enable && (load_slot == s);
            wire back_here  = back_read_enable && (back_slot == s);
            wire blend_here = (blend_read_slot == s);
            wire write_here = (blend_write_slot == s);

            for (b = 0; b < 4; b = b + 1) begin : g_bank
                localparam N = 4 * s + b;
                wire [31:0] pixel = blend_write_data[32*b +: 32];

                assign ren[N]           = back_here || (blend_here && blend_read_enable[b]);
                assign wen[N]           = load_here || (write_here && blend_write_enable[b]);
                assign raddr[7*N +: 7]  = back_here ? back_read_word : blend_read_word;
                assign waddr[7*N +: 7]  = load_here ? load_write_word : blend_write_word;
                assign wdata[64*N +: 64] = load_here ? load_write_data[64*b +: 64] : {pixel, pixel};
                assign wmask[64*N +: 64] = load_here ? {64{1'b1}} : half_mask;
            end
        end
    endgenerate

    fakeregfile_128x64 u_sram0 (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (ren[0]),
        .wen_in    (wen[0]),
        .raddr_in  (raddr[6:0]),
        .waddr_in  (waddr[6:0]),
        .wdata_in  (wdata[63:0]),
        .wmask_in  (wmask[63:0]),
        .rdata_out (read_data[63:0])
    );

    fakeregfile_128x64 u_sram1 (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (ren[1]),
        .wen_in    (wen[1]),
        .raddr_in  (raddr[13:7]),
        .waddr_in  (waddr[13:7]),
        .wdata_in  (wdata[127:64]),
        .wmask_in  (wmask[127:64]),
        .rdata_out (read_data[127:64])
    );

    fakeregfile_128x64 u_sram2 (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (ren[2]),
        .wen_in    (wen[2]),
        .raddr_in  (raddr[20:14]),
        .waddr_in  (waddr[20:14]),
        .wdata_in  (wdata[191:128]),
        .wmask_in  (wmask[191:128]),
        .rdata_out (read_data[191:128])
    );

    fakeregfile_128x64 u_sram3 (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (ren[3]),
        .wen_in    (wen[3]),
        .raddr_in  (raddr[27:21]),
        .waddr_in  (waddr[27:21]),
        .wdata_in  (wdata[255:192]),
        .wmask_in  (wmask[255:192]),
        .rdata_out (read_data[255:192])
    );

    fakeregfile_128x64 u_sram4 (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (ren[4]),
        .wen_in    (wen[4]),
        .raddr_in  (raddr[34:28]),
        .waddr_in  (waddr[34:28]),
        .wdata_in  (wdata[319:256]),
        .wmask_in  (wmask[319:256]),
        .rdata_out (read_data[319:256])
    );

    fakeregfile_128x64 u_sram5 (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (ren[5]),
        .wen_in    (wen[5]),
        .raddr_in  (raddr[41:35]),
        .waddr_in  (waddr[41:35]),
        .wdata_in  (wdata[383:320]),
        .wmask_in  (wmask[383:320]),
        .rdata_out (read_data[383:320])
    );

    fakeregfile_128x64 u_sram6 (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (ren[6]),
        .wen_in    (wen[6]),
        .raddr_in  (raddr[48:42]),
        .waddr_in  (waddr[48:42]),
        .wdata_in  (wdata[447:384]),
        .wmask_in  (wmask[447:384]),
        .rdata_out (read_data[447:384])
    );

    fakeregfile_128x64 u_sram7 (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (ren[7]),
        .wen_in    (wen[7]),
        .raddr_in  (raddr[55:49]),
        .waddr_in  (waddr[55:49]),
        .wdata_in  (wdata[511:448]),
        .wmask_in  (wmask[511:448]),
        .rdata_out (read_data[511:448])
    );

endmodule
