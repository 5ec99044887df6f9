// ==========================================================================
// rast_tb_l2.sv : AXI4 L2 slave model with protocol checks
// ==========================================================================
`timescale 1ns/1ps

module rast_tb_l2 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         checks_on,

  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,

  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  localparam int PAGES = 256;
  localparam int BEATS = PAGES * 128;
  localparam int SLOTS = 16;
  localparam int SHOWN = 12;

  // ========================================================================
  // Memory, window and frame buffers
  // ========================================================================

  logic [255:0] mem      [BEATS];
  logic [263:0] expected [BEATS];

  logic [39:0]  mem_base    = '0;
  int           mem_pages   = 0;
  logic [31:0]  seed        = '0;
  int           frame_count = 0;
  logic [27:0]  frame_page  [4];
  int           frame_wt    [4];
  int           frame_ht    [4];

  // ========================================================================
  // Behaviour, set by the bench between operations
  // ========================================================================

  int           rd_lat      = 24;
  int           rd_extra    = 0;
  int           ar_stall    = 0;
  int           r_gap       = 0;
  int           aw_stall    = 0;
  int           w_stall     = 0;
  int           b_lat       = 12;
  int           b_extra     = 0;
  bit           reorder     = 0;
  bit           interleave  = 0;
  bit           b_reorder   = 0;
  int           err_beat    = 0;
  int           err_read    = 0;
  int           err_write   = 0;
  logic [1:0]   err_code    = 2'd2;
  int           reads_seen  = 0;
  int           writes_seen = 0;

  int           trig_kind   = 0;
  int           trig_count  = 0;
  bit           trig_hit    = 0;

  int           errors      = 0;
  longint       cycle       = 0;
  logic [31:0]  lfsr        = 32'h1;

  int           loads       = 0;
  int           stores      = 0;
  int           error_beats = 0;
  int           error_bresps = 0;

  // ========================================================================
  // Helpers
  // ========================================================================

  function automatic logic [31:0] pattern_word(input logic [39:0] addr);
    logic [31:0] x;
    x = addr[33:2] ^ seed;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [255:0] pattern_beat(input int index);
    logic [255:0] beat;
    logic [39:0]  addr;
    addr = mem_base + 40'(index) * 40'd32;
    for (int j = 0; j < 8; j++)
      beat[32 * j +: 32] = pattern_word(addr + 40'(4 * j));
    return beat;
  endfunction

  function automatic logic [31:0] random_word();
    lfsr = lfsr ^ (lfsr << 13);
    lfsr = lfsr ^ (lfsr >> 17);
    lfsr = lfsr ^ (lfsr << 5);
    return lfsr;
  endfunction

  function automatic bit chance(input int per256);
    logic [31:0] r;
    r = random_word();
    return int'(r[15:8]) < per256;
  endfunction

  function automatic int spread(input int range_);
    logic [31:0] r;
    if (range_ <= 0)
      return 0;
    r = random_word();
    return int'(r[23:8]) % (range_ + 1);
  endfunction

  // Beat index in the window, or -1 outside it
  function automatic int beat_of(input logic [39:0] addr);
    logic [39:0] offset;
    if (addr < mem_base)
      return -1;
    offset = addr - mem_base;
    if (offset >= 40'(mem_pages) * 40'd4096)
      return -1;
    return int'(offset >> 5);
  endfunction

  function automatic int frame_of(input logic [39:0] addr);
    logic [27:0] page;
    page = addr[39:12];
    for (int f = 0; f < frame_count; f++)
      if (page >= frame_page[f] && page < frame_page[f] + 28'(frame_wt[f] * frame_ht[f]))
        return f;
    return -1;
  endfunction

  function automatic int owner_of(input int f, input logic [39:0] addr);
    int tile;
    int tx;
    int ty;
    tile = int'(addr[39:12] - frame_page[f]);
    tx = tile % frame_wt[f];
    ty = tile / frame_wt[f];
    return (tx & 3) + 4 * (ty & 1);
  endfunction

  // Frame buffers may overlap with other widths or bases, so an address is a
  // tile of every partition that owns it under one of them
  function automatic bit owned_by(input logic [39:0] addr, input logic [3:0] id);
    logic [27:0] page;
    page = addr[39:12];
    for (int f = 0; f < frame_count; f++)
      if (page >= frame_page[f] && page < frame_page[f] + 28'(frame_wt[f] * frame_ht[f])
          && owner_of(f, addr) == int'(id))
        return 1;
    return 0;
  endfunction

  function automatic string where(input logic [39:0] addr, input int word);
    int f;
    int tile;
    int k;
    int pos;
    int quad;
    int px;
    int py;
    f = frame_of(addr);
    if (f < 0)
      return $sformatf("guard page word at 0x%010h", addr + 40'(4 * word));
    tile = int'(addr[39:12] - frame_page[f]);
    k = int'(addr[11:5]);
    pos = word >> 1;
    quad = 2 * k + (word & 1);
    px = 32 * (tile % frame_wt[f]) + 2 * (quad % 16) + (pos & 1);
    py = 32 * (tile / frame_wt[f]) + 2 * (quad / 16) + (pos >> 1);
    return $sformatf("pixel (%0d, %0d) of the frame at 0x%010h", px, py, {frame_page[f], 12'h000});
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR [cycle %0d] L2: %s", cycle, message);
  endtask

  // ========================================================================
  // Image tasks, called by the bench between cycles
  // ========================================================================

  task automatic init_memory();
    for (int i = 0; i < BEATS; i++)
      mem[i] = (i < mem_pages * 128) ? pattern_beat(i) : '0;
  endtask

  task automatic fill(input logic [39:0] addr, input int beats, input logic [31:0] value);
    int first;
    first = beat_of(addr);
    for (int i = 0; i < beats; i++)
      if (first >= 0 && first + i < mem_pages * 128)
        mem[first + i] = {8{value}};
  endtask

  task automatic compare(input string file, output int mismatches);
    logic [31:0] seen;
    logic [31:0] want;
    mismatches = 0;
    for (int i = 0; i < BEATS; i++)
      expected[i] = (i < mem_pages * 128) ? {8'hFF, pattern_beat(i)} : '0;
    $readmemh(file, expected);
    for (int i = 0; i < mem_pages * 128; i++)
      for (int j = 0; j < 8; j++) begin
        seen = mem[i][32 * j +: 32];
        want = expected[i][32 * j +: 32];
        if (expected[i][256 + j] && seen !== want) begin
          if (mismatches < SHOWN)
            $display("ERROR image %s: %s holds %08h, expected %08h", file,
                     where(mem_base + 40'(i) * 40'd32, j), seen, want);
          mismatches++;
        end
      end
    if (mismatches != 0)
      $display("ERROR image %s: %0d words differ", file, mismatches);
  endtask

  function automatic int writes_open();
    int count;
    count = 0;
    for (int s = 0; s < SLOTS; s++)
      if (wr_busy[s])
        count++;
    return count;
  endfunction

  function automatic bit quiet();
    for (int s = 0; s < SLOTS; s++)
      if (rd_busy[s] || wr_busy[s])
        return 0;
    return 1;
  endfunction

  // ========================================================================
  // Transaction slots
  // ========================================================================

  bit           rd_busy  [SLOTS];
  logic [3:0]   rd_id    [SLOTS];
  logic [39:0]  rd_addr  [SLOTS];
  int           rd_done  [SLOTS];
  longint       rd_time  [SLOTS];
  longint       rd_order [SLOTS];
  bit           rd_error [SLOTS];

  bit           wr_busy  [SLOTS];
  logic [3:0]   wr_id    [SLOTS];
  logic [39:0]  wr_addr  [SLOTS];
  int           wr_done  [SLOTS];
  longint       wr_time  [SLOTS];
  longint       wr_order [SLOTS];
  bit           wr_error [SLOTS];

  logic [15:0]  rd_open  = '0;
  logic [15:0]  wr_open  = '0;
  int           r_slot   = -1;
  int           r_burst  = -1;
  int           b_slot   = -1;
  longint       order    = 0;

  // Latest load of each tile, and of each tile by each ID
  logic [3:0]   tile_reader [logic [27:0]];
  longint       tile_read   [logic [27:0]];
  longint       id_read     [logic [31:0]];

  initial
    for (int s = 0; s < SLOTS; s++) begin
      rd_busy[s] = 0;
      wr_busy[s] = 0;
    end

  initial begin
    arready = 0;
    rvalid  = 0;
    rid     = '0;
    rdata   = '0;
    rresp   = '0;
    rlast   = 0;
    awready = 0;
    wready  = 0;
    bvalid  = 0;
    bid     = '0;
    bresp   = '0;
  end

  function automatic int free_slot(input bit write);
    for (int s = 0; s < SLOTS; s++)
      if (!(write ? wr_busy[s] : rd_busy[s]))
        return s;
    return -1;
  endfunction

  // Oldest write whose data is still arriving
  function automatic int w_target();
    int best;
    best = -1;
    for (int s = 0; s < SLOTS; s++)
      if (wr_busy[s] && wr_done[s] < 128 && (best < 0 || wr_order[s] < wr_order[best]))
        best = s;
    return best;
  endfunction

  function automatic int pick_read();
    int best;
    int count;
    int choice;
    if (!interleave && r_burst >= 0 && rd_busy[r_burst])
      return r_burst;
    best = -1;
    count = 0;
    for (int s = 0; s < SLOTS; s++)
      if (rd_busy[s] && (best < 0 || rd_order[s] < rd_order[best]))
        best = s;
    if (!reorder && !interleave)
      return (best >= 0 && rd_time[best] <= cycle) ? best : -1;
    for (int s = 0; s < SLOTS; s++)
      if (rd_busy[s] && rd_time[s] <= cycle)
        count++;
    if (count == 0)
      return -1;
    choice = spread(count - 1);
    for (int s = 0; s < SLOTS; s++)
      if (rd_busy[s] && rd_time[s] <= cycle) begin
        if (choice == 0)
          return s;
        choice--;
      end
    return -1;
  endfunction

  function automatic int pick_response();
    int best;
    int count;
    int choice;
    best = -1;
    count = 0;
    for (int s = 0; s < SLOTS; s++)
      if (wr_busy[s] && wr_done[s] == 128 && wr_time[s] <= cycle) begin
        count++;
        if (best < 0 || wr_order[s] < wr_order[best])
          best = s;
      end
    if (!b_reorder || count == 0)
      return best;
    choice = spread(count - 1);
    for (int s = 0; s < SLOTS; s++)
      if (wr_busy[s] && wr_done[s] == 128 && wr_time[s] <= cycle) begin
        if (choice == 0)
          return s;
        choice--;
      end
    return -1;
  endfunction

  // ========================================================================
  // Protocol checks on the master's outputs
  // ========================================================================

  int           low_edges  = 0;
  bit           last_live  = 0;
  logic         last_arvalid = 0;
  logic         last_arready = 0;
  logic [51:0]  last_ar      = '0;
  logic         last_awvalid = 0;
  logic         last_awready = 0;
  logic [51:0]  last_aw      = '0;
  logic         last_wvalid  = 0;
  logic         last_wready  = 0;
  logic [288:0] last_w       = '0;

  always @(posedge clk) begin
    low_edges = rst_n ? 0 : low_edges + 1;

    // Nothing offered or accepted while rst_n holds the master
    if (checks_on && low_edges >= 2) begin
      if (arvalid || awvalid || wvalid)
        fail($sformatf("VALID during rst_n (arvalid %b awvalid %b wvalid %b)", arvalid, awvalid, wvalid));
      if (rready || bready)
        fail($sformatf("ready during rst_n (rready %b bready %b)", rready, bready));
    end

    // VALID held with a stable payload until READY
    if (checks_on && rst_n && last_live) begin
      if (last_arvalid && !last_arready && (!arvalid || last_ar != {arid, araddr, arlen}))
        fail("AR withdrawn or changed before arready");
      if (last_awvalid && !last_awready && (!awvalid || last_aw != {awid, awaddr, awlen}))
        fail("AW withdrawn or changed before awready");
      if (last_wvalid && !last_wready && (!wvalid || last_w != {wdata, wstrb, wlast}))
        fail("W withdrawn or changed before wready");
    end
    if (checks_on && rst_n && rvalid && !rready)
      fail("m_axi_rready low with a read beat offered");
    if (checks_on && rst_n && bvalid && !bready)
      fail("m_axi_bready low with a write response offered");

    last_live    = rst_n;
    last_arvalid = arvalid;
    last_arready = arready;
    last_ar      = {arid, araddr, arlen};
    last_awvalid = awvalid;
    last_awready = awready;
    last_aw      = {awid, awaddr, awlen};
    last_wvalid  = wvalid;
    last_wready  = wready;
    last_w       = {wdata, wstrb, wlast};
  end

  // ========================================================================
  // Slave
  // ========================================================================

  always @(posedge clk) begin
    int s;
    int f;
    int index;
    cycle = cycle + 1;

    if (!rst_n) begin
      // The cluster's port ends every open transaction with ARESETn
      for (int k = 0; k < SLOTS; k++) begin
        rd_busy[k] = 0;
        wr_busy[k] = 0;
      end
      rd_open = '0;
      wr_open = '0;
      tile_reader.delete();
      tile_read.delete();
      id_read.delete();
      r_slot  = -1;
      r_burst = -1;
      b_slot  = -1;
      arready <= 0;
      rvalid  <= 0;
      rlast   <= 0;
      awready <= 0;
      wready  <= 0;
      bvalid  <= 0;
    end else begin

      // read address
      if (arvalid && arready) begin
        if (arlen != 8'd127 || arsize != 3'd5 || arburst != 2'd1 || araddr[11:0] != 12'h000)
          fail($sformatf("AR 0x%010h len %0d size %0d burst %0d: expected a 4 KB aligned 128-beat INCR burst of 32 bytes",
                         araddr, arlen, arsize, arburst));
        f = frame_of(araddr);
        if (f < 0)
          fail($sformatf("AR id %0d reads 0x%010h, outside every frame buffer", arid, araddr));
        else if (!owned_by(araddr, arid))
          fail($sformatf("AR id %0d reads 0x%010h, a tile of partition %0d", arid, araddr, owner_of(f, araddr)));
        if (rd_open[arid])
          fail($sformatf("AR id %0d with a read of that id still open", arid));
        for (int k = 0; k < SLOTS; k++)
          if (wr_busy[k] && wr_addr[k][39:12] == araddr[39:12])
            fail($sformatf("AR id %0d reads 0x%010h while its write-back awaits the response", arid, araddr));
        tile_reader[araddr[39:12]]     = arid;
        tile_read[araddr[39:12]]       = cycle;
        id_read[{arid, araddr[39:12]}] = cycle;
        s = free_slot(0);
        if (s < 0)
          fail("more than 16 reads open");
        else begin
          rd_busy[s]  = 1;
          rd_id[s]    = arid;
          rd_addr[s]  = {araddr[39:12], 12'h000};
          rd_done[s]  = 0;
          rd_time[s]  = cycle + longint'(rd_lat + spread(rd_extra));
          rd_order[s] = order;
          order       = order + 1;
          reads_seen++;
          rd_error[s] = (err_read != 0 && reads_seen == err_read);
          rd_open[arid] = 1;
        end
      end

      // read data taken
      if (rvalid && rready && r_slot >= 0) begin
        s = r_slot;
        rd_done[s]++;
        if (trig_kind == 1 && rd_done[s] == trig_count)
          trig_hit = 1;
        if (rd_done[s] == 128) begin
          rd_busy[s] = 0;
          rd_open[rd_id[s]] = 0;
          loads++;
          if (r_burst == s)
            r_burst = -1;
        end
        r_slot = -1;
      end

      // write address
      if (awvalid && awready) begin
        if (awlen != 8'd127 || awsize != 3'd5 || awburst != 2'd1 || awaddr[11:0] != 12'h000)
          fail($sformatf("AW 0x%010h len %0d size %0d burst %0d: expected a 4 KB aligned 128-beat INCR burst of 32 bytes",
                         awaddr, awlen, awsize, awburst));
        f = frame_of(awaddr);
        if (f < 0)
          fail($sformatf("AW id %0d writes 0x%010h, outside every frame buffer", awid, awaddr));
        else if (!owned_by(awaddr, awid))
          fail($sformatf("AW id %0d writes 0x%010h, a tile of partition %0d", awid, awaddr, owner_of(f, awaddr)));
        if (wr_open[awid])
          fail($sformatf("AW id %0d with a write of that id still open", awid));
        for (int k = 0; k < SLOTS; k++)
          if (rd_busy[k] && rd_addr[k][39:12] == awaddr[39:12])
            fail($sformatf("AW id %0d writes 0x%010h back while a load of it is open, so two slots hold it",
                           awid, awaddr));
        for (int k = 0; k < SLOTS; k++)
          if (wr_busy[k] && wr_addr[k][39:12] == awaddr[39:12])
            fail($sformatf("AW id %0d writes 0x%010h while the write of id %0d to it is open",
                           awid, awaddr, wr_id[k]));

        // A write-back carries the tile as loaded by its own ID, so a load of
        // that tile by another ID in between read it while a write-back of it
        // was still to come
        if (id_read.exists({awid, awaddr[39:12]}) && tile_reader[awaddr[39:12]] != awid)
          fail($sformatf("AW id %0d writes back 0x%010h, loaded by it at cycle %0d and read by id %0d at cycle %0d",
                         awid, awaddr, id_read[{awid, awaddr[39:12]}], tile_reader[awaddr[39:12]],
                         tile_read[awaddr[39:12]]));
        s = free_slot(1);
        if (s < 0)
          fail("more than 16 writes open");
        else begin
          wr_busy[s]  = 1;
          wr_id[s]    = awid;
          wr_addr[s]  = {awaddr[39:12], 12'h000};
          wr_done[s]  = 0;
          wr_order[s] = order;
          order       = order + 1;
          writes_seen++;
          wr_error[s] = (err_write != 0 && writes_seen == err_write);
          wr_open[awid] = 1;
        end
      end

      // write data, in the order of the write addresses
      if (wvalid && wready) begin
        s = w_target();
        if (s < 0)
          fail("W beat with no write address open");
        else begin
          if (wstrb != '1)
            fail($sformatf("WSTRB %08h on beat %0d of the write to 0x%010h", wstrb, wr_done[s], wr_addr[s]));
          if (wlast != (wr_done[s] == 127))
            fail($sformatf("WLAST %b on beat %0d of the write to 0x%010h", wlast, wr_done[s], wr_addr[s]));
          index = beat_of(wr_addr[s] + 40'(32 * wr_done[s]));
          if (index >= 0 && frame_of(wr_addr[s]) >= 0)
            mem[index] = wdata;
          wr_done[s]++;
          if (trig_kind == 2 && wr_done[s] == trig_count)
            trig_hit = 1;
          if (wr_done[s] == 128)
            wr_time[s] = cycle + longint'(b_lat + spread(b_extra));
        end
      end

      // write response taken
      if (bvalid && bready && b_slot >= 0) begin
        wr_busy[b_slot] = 0;
        wr_open[wr_id[b_slot]] = 0;
        stores++;
        b_slot = -1;
      end

      // next read beat
      if (!rvalid || rready) begin
        s = pick_read();
        if (s >= 0 && chance(r_gap))
          s = -1;
        if (s >= 0) begin
          index = beat_of(rd_addr[s] + 40'(32 * rd_done[s]));
          rvalid  <= 1;
          rid     <= rd_id[s];
          rdata   <= (index >= 0 && frame_of(rd_addr[s]) >= 0) ? mem[index] : '0;
          rlast   <= (rd_done[s] == 127);
          if (rd_error[s] && rd_done[s] == err_beat) begin
            rresp <= err_code;
            error_beats++;
          end else
            rresp <= 2'd0;
          r_slot  = s;
          r_burst = s;
        end else begin
          rvalid <= 0;
          rlast  <= 0;
        end
      end

      // next write response
      if (!bvalid || bready) begin
        s = pick_response();
        if (s >= 0) begin
          bvalid <= 1;
          bid    <= wr_id[s];
          if (wr_error[s]) begin
            bresp <= err_code;
            error_bresps++;
          end else
            bresp <= 2'd0;
          b_slot = s;
        end else
          bvalid <= 0;
      end

      arready <= free_slot(0) >= 0 && !chance(ar_stall);
      awready <= free_slot(1) >= 0 && !chance(aw_stall);
      wready  <= w_target() >= 0 && !chance(w_stall);
    end
  end

endmodule
