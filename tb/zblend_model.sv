// Blender reference model

package zblend_model_pkg;

  localparam int COEF_PHASES   = 32;
  localparam int PHASE_SHIFT   = 6 - $clog2(COEF_PHASES);
  localparam int TILE_W        = 64;
  localparam int TILE_H        = 32;
  localparam int TILE_PIXELS   = 2048;
  localparam int FIELD_BEATS   = 32;
  localparam int WINDOW_BEATS  = 480;
  localparam int WINDOW_W      = 80;
  localparam int WINDOW_H      = 48;

  // register map
  localparam int ADDR_CTRL     = 'h000;
  localparam int ADDR_FRAME    = 'h004;
  localparam int ADDR_T        = 'h008;
  localparam int ADDR_A_WARP   = 'h010;
  localparam int ADDR_B_WARP   = 'h030;
  localparam int ADDR_A_GAIN   = 'h050;
  localparam int ADDR_B_GAIN   = 'h060;
  localparam int ADDR_WEIGHT   = 'h080;
  localparam int ADDR_COMMIT   = 'h100;
  localparam int ADDR_STATUS   = 'h104;
  localparam int ADDR_ERROR    = 'h108;
  localparam int ADDR_INFO     = 'h10C;
  localparam int ADDR_COEF     = 'h400;

  // warp term order within a set
  localparam int XX = 0;
  localparam int XY = 1;
  localparam int X0 = 2;
  localparam int YX = 3;
  localparam int YY = 4;
  localparam int Y0 = 5;

  // error bits
  localparam int ERR_TILE_LEN  = 0;
  localparam int ERR_WIN_LEN   = 1;
  localparam int ERR_MV_LEN    = 2;
  localparam int ERR_SOF       = 3;
  localparam int ERR_FSYNC     = 4;

  function automatic longint sext(longint value, int bits);
    longint field;
    field = value & ((longint'(1) << bits) - 1);
    if (field[bits-1])
      field = field - (longint'(1) << bits);
    return field;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic longint abs_value(longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic longint wrap28(longint value);
    return sext(value, 28);
  endfunction

  // Programmed set as the registers hold it
  class zb_regs;
    bit [31:0] image[int];

    function new();
      set_defaults();
    endfunction

    static function bit is_set_reg(int addr);
      if (addr == ADDR_CTRL || addr == ADDR_FRAME || addr == ADDR_T)
        return 1;
      if (addr >= ADDR_A_WARP && addr <= ADDR_A_WARP + 20 && addr % 4 == 0)
        return 1;
      if (addr >= ADDR_B_WARP && addr <= ADDR_B_WARP + 20 && addr % 4 == 0)
        return 1;
      if (addr >= ADDR_A_GAIN && addr <= ADDR_A_GAIN + 8 && addr % 4 == 0)
        return 1;
      if (addr >= ADDR_B_GAIN && addr <= ADDR_B_GAIN + 8 && addr % 4 == 0)
        return 1;
      if (addr >= ADDR_WEIGHT && addr <= ADDR_WEIGHT + 12 && addr % 4 == 0)
        return 1;
      if (addr >= ADDR_COEF && addr < ADDR_COEF + 4 * COEF_PHASES && addr % 4 == 0)
        return 1;
      return 0;
    endfunction

    static function bit [31:0] field_mask(int addr);
      if (addr == ADDR_CTRL)
        return 32'h0000_0001;
      if (addr == ADDR_FRAME)
        return 32'h00FF_007F;
      if (addr == ADDR_T)
        return 32'h0000_01FF;
      if (addr >= ADDR_A_WARP && addr < ADDR_A_GAIN)
        return 32'h0FFF_FFFF;
      if (addr >= ADDR_A_GAIN && addr < ADDR_WEIGHT)
        return 32'h0000_0FFF;
      return 32'hFFFF_FFFF;
    endfunction

    // every set register address, in write order
    static function void addresses(ref int list[$]);
      list.delete();
      list.push_back(ADDR_CTRL);
      list.push_back(ADDR_FRAME);
      list.push_back(ADDR_T);
      for (int i = 0; i < 6; i++)
        list.push_back(ADDR_A_WARP + 4 * i);
      for (int i = 0; i < 6; i++)
        list.push_back(ADDR_B_WARP + 4 * i);
      for (int i = 0; i < 3; i++)
        list.push_back(ADDR_A_GAIN + 4 * i);
      for (int i = 0; i < 3; i++)
        list.push_back(ADDR_B_GAIN + 4 * i);
      for (int i = 0; i < 4; i++)
        list.push_back(ADDR_WEIGHT + 4 * i);
      for (int p = 0; p < COEF_PHASES; p++)
        list.push_back(ADDR_COEF + 4 * p);
    endfunction

    function void set_defaults();
      image.delete();
      image[ADDR_CTRL] = 32'd1;
      image[ADDR_FRAME] = {8'd0, 8'd135, 9'd0, 7'd61};
      image[ADDR_T] = 0;
      for (int i = 0; i < 6; i++) begin
        image[ADDR_A_WARP + 4 * i] = (i == XX || i == YY) ? 32'd16384 : 32'd0;
        image[ADDR_B_WARP + 4 * i] = (i == XX || i == YY) ? 32'd16384 : 32'd0;
      end
      for (int i = 0; i < 3; i++) begin
        image[ADDR_A_GAIN + 4 * i] = 32'd1024;
        image[ADDR_B_GAIN + 4 * i] = 32'd1024;
      end
      for (int i = 0; i < 16; i++)
        image[ADDR_WEIGHT + 4 * (i / 4)][8 * (i % 4) +: 8] = 8'(255 - 17 * i);
      for (int p = 0; p < COEF_PHASES; p++) begin
        int f;
        f = 64 * p / COEF_PHASES;
        image[ADDR_COEF + 4 * p] = {8'd0, 8'(f), 8'(64 - f), 8'd0};
      end
    endfunction

    function void write(int addr, bit [31:0] data, bit [3:0] strb = 4'hF);
      bit [31:0] value;
      addr = addr & 'hFFC;
      if (!is_set_reg(addr))
        return;
      value = image[addr];
      for (int b = 0; b < 4; b++)
        if (strb[b])
          value[8 * b +: 8] = data[8 * b +: 8];
      image[addr] = value & field_mask(addr);
    endfunction

    function bit [31:0] read(int addr);
      addr = addr & 'hFFC;
      if (!is_set_reg(addr))
        return 0;
      return image[addr];
    endfunction

    function zb_regs copy();
      zb_regs other;
      other = new();
      other.image = image;
      return other;
    endfunction

    function void set_warp(bit b_set, int term, longint value);
      image[(b_set ? ADDR_B_WARP : ADDR_A_WARP) + 4 * term] = 32'(value) & 32'h0FFF_FFFF;
    endfunction

    function void set_gain(bit b_set, int channel, longint value);
      image[(b_set ? ADDR_B_GAIN : ADDR_A_GAIN) + 4 * channel] = 32'(value) & 32'hFFF;
    endfunction

    function void set_frame(int tiles_x, int tiles_y);
      image[ADDR_FRAME] = {8'd0, 8'(tiles_y), 9'd0, 7'(tiles_x)};
    endfunction

    function void set_coef(int phase, int tap0, int tap1, int tap2, int tap3);
      image[ADDR_COEF + 4 * phase] = {8'(tap3), 8'(tap2), 8'(tap1), 8'(tap0)};
    endfunction

    function void set_weight(int index, int value);
      image[ADDR_WEIGHT + 4 * (index / 4)][8 * (index % 4) +: 8] = 8'(value);
    endfunction

    function bit same(zb_regs other);
      int list[$];
      addresses(list);
      foreach (list[i])
        if (image[list[i]] != other.image[list[i]])
          return 0;
      return 1;
    endfunction
  endclass

  // Active set after the interpolator
  class zb_active;
    int     bypass;
    int     tiles_x;
    int     tiles_y;
    longint warp[6];
    longint gain[3];
    longint weight[16];
    longint coef[COEF_PHASES][4];
    string  label;

    static function longint interp(longint a, longint b, longint t);
      return a + (((b - a) * t + 128) >>> 8);
    endfunction

    static function zb_active load(zb_regs regs, string label = "");
      zb_active active;
      longint t;
      bit [31:0] frame;
      active = new();
      active.label = label;
      active.bypass = regs.read(ADDR_CTRL) & 1;
      frame = regs.read(ADDR_FRAME);
      active.tiles_x = (frame[6:0] == 0) ? 1 : int'(frame[6:0]);
      active.tiles_y = (frame[23:16] == 0) ? 1 : int'(frame[23:16]);
      t = regs.read(ADDR_T) & 'h1FF;
      if (t > 256)
        t = 256;
      for (int i = 0; i < 6; i++)
        active.warp[i] = interp(sext(regs.read(ADDR_A_WARP + 4 * i), 28),
                             sext(regs.read(ADDR_B_WARP + 4 * i), 28), t);
      for (int i = 0; i < 3; i++)
        active.gain[i] = interp(regs.read(ADDR_A_GAIN + 4 * i) & 'hFFF,
                             regs.read(ADDR_B_GAIN + 4 * i) & 'hFFF, t);
      for (int i = 0; i < 16; i++)
        active.weight[i] = (regs.read(ADDR_WEIGHT + 4 * (i / 4)) >> (8 * (i % 4))) & 'hFF;
      for (int p = 0; p < COEF_PHASES; p++)
        for (int j = 0; j < 4; j++)
          active.coef[p][j] = sext(regs.read(ADDR_COEF + 4 * p) >> (8 * j), 8);
      return active;
    endfunction

    function int width();
      return TILE_W * tiles_x;
    endfunction

    function int height();
      return TILE_H * tiles_y;
    endfunction

    // affine position of a frame pixel, signed Q14.14
    function longint pos_x(longint x, longint y);
      return wrap28(warp[XX] * x + warp[XY] * y + warp[X0]);
    endfunction

    function longint pos_y(longint x, longint y);
      return wrap28(warp[YX] * x + warp[YY] * y + warp[Y0]);
    endfunction

    // window corner of a tile, 14-bit two's complement
    function bit [13:0] window_x(int tx, int ty);
      longint cx;
      cx = pos_x(TILE_W * tx + 32, TILE_H * ty + 16) >>> 14;
      return 14'(((cx - 40) >>> 2) * 4);
    endfunction

    function bit [13:0] window_y(int tx, int ty);
      longint cy;
      cy = pos_y(TILE_W * tx + 32, TILE_H * ty + 16) >>> 14;
      return 14'(((cy - 24) >>> 2) * 4);
    endfunction

    function string describe();
      return $sformatf("%s bypass=%0d tiles=%0dx%0d warp=%0d,%0d,%0d,%0d,%0d,%0d gain=%0d,%0d,%0d",
                       label, bypass, tiles_x, tiles_y, warp[0], warp[1], warp[2], warp[3],
                       warp[4], warp[5], gain[0], gain[1], gain[2]);
    endfunction
  endclass

  // Frame store in DRAM: 20-bit pixels with chroma on even rows
  // Only the tiles that were written hold storage. A pixel never written reads a pseudo-random
  // value of its position and the store's seed, so a frame of any size costs nothing until the
  // block's output fills it.
  class zb_dram;
    localparam int GRID_X = 128;
    localparam int GRID_Y = 256;
    bit [31:0] seed;
    int        slot[GRID_X * GRID_Y];
    bit [19:0] store[$][TILE_PIXELS];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (slot[i])
        slot[i] = -1;
      store.delete();
    endfunction

    // Start from a new random picture
    function void randomize_all();
      seed = $urandom;
      clear();
    endfunction

    function bit [19:0] unwritten(int x, int y);
      bit [31:0] h;
      h = seed ^ (32'(x) * 32'h9E37_79B1) ^ (32'(y) * 32'h85EB_CA77);
      h = (h ^ (h >> 15)) * 32'h2C1B_3C6D;
      h = (h ^ (h >> 12)) * 32'h297A_2D39;
      h = h ^ (h >> 15);
      return h[19:0];
    endfunction

    static function bit inside_grid(int x, int y);
      return x >= 0 && x < TILE_W * GRID_X && y >= 0 && y < TILE_H * GRID_Y;
    endfunction

    function void put(int x, int y, bit [19:0] value);
      int tile;
      if (!inside_grid(x, y))
        return;
      tile = (y / TILE_H) * GRID_X + x / TILE_W;

      // Give the tile its storage at the first write
      if (slot[tile] < 0) begin
        bit [19:0] block[TILE_PIXELS];
        for (int k = 0; k < TILE_H; k++)
          for (int c = 0; c < TILE_W; c++)
            block[k * TILE_W + c] = unwritten(x - x % TILE_W + c, y - y % TILE_H + k);
        slot[tile] = store.size();
        store.push_back(block);
      end
      store[slot[tile]][(y % TILE_H) * TILE_W + x % TILE_W] = value;
    endfunction

    function bit [19:0] get(int x, int y);
      int tile;
      if (!inside_grid(x, y))
        return unwritten(x, y);
      tile = (y / TILE_H) * GRID_X + x / TILE_W;
      if (slot[tile] < 0)
        return unwritten(x, y);
      return store[slot[tile]][(y % TILE_H) * TILE_W + x % TILE_W];
    endfunction

    function zb_dram copy();
      zb_dram other;
      other = new();
      other.seed = seed;
      other.slot = slot;
      other.store = store;
      return other;
    endfunction
  endclass

  // Reference window of one tile as the DMA returns it
  class zb_window;
    longint luma[WINDOW_H][WINDOW_W];
    longint cb[WINDOW_H / 2][WINDOW_W / 2];
    longint cr[WINDOW_H / 2][WINDOW_W / 2];

    static function zb_window fetch(zb_dram dram, int frame_w, int frame_h,
                                    bit [13:0] win_x, bit [13:0] win_y);
      zb_window win;
      longint left;
      longint top;
      win = new();
      left = sext(win_x, 14);
      top = sext(win_y, 14);
      for (int v = 0; v < WINDOW_H; v++)
        for (int u = 0; u < WINDOW_W; u++)
          win.luma[v][u] = dram.get(int'(clamp(left + u, 0, frame_w - 1)),
                                    int'(clamp(top + v, 0, frame_h - 1))) & 'h3FF;
      for (int v = 0; v < WINDOW_H / 2; v++)
        for (int u = 0; u < WINDOW_W / 2; u++) begin
          int sx;
          int sy;
          sx = int'(clamp(left / 2 + u, 0, frame_w / 2 - 1));
          sy = int'(clamp(top / 2 + v, 0, frame_h / 2 - 1));
          win.cb[v][u] = dram.get(2 * sx, 2 * sy) >> 10;
          win.cr[v][u] = dram.get(2 * sx + 1, 2 * sy) >> 10;
        end
      return win;
    endfunction

    function bit [255:0] word(int block);
      bit [255:0] w;
      int bx;
      int by;
      bx = block % 20;
      by = block / 20;
      w = 0;
      for (int r = 0; r < 4; r++)
        for (int c = 0; c < 4; c++)
          w[10 * (4 * r + c) +: 10] = 10'(luma[4 * by + r][4 * bx + c]);
      for (int r = 0; r < 2; r++)
        for (int c = 0; c < 2; c++) begin
          w[160 + 10 * (2 * r + c) +: 10] = 10'(cb[2 * by + r][2 * bx + c]);
          w[200 + 10 * (2 * r + c) +: 10] = 10'(cr[2 * by + r][2 * bx + c]);
        end
      return w;
    endfunction

    function bit [127:0] beat(int n);
      bit [255:0] w;
      w = word(n / 2);
      return (n % 2 == 0) ? w[127:0] : w[255:128];
    endfunction

    // Replace one beat, as the block stores whatever data a beat carries
    function void put_beat(int n, bit [127:0] data);
      bit [255:0] w;
      int bx;
      int by;
      w = word(n / 2);
      if (n % 2 == 0)
        w[127:0] = data;
      else
        w[255:128] = data;
      bx = (n / 2) % 20;
      by = (n / 2) / 20;
      for (int r = 0; r < 4; r++)
        for (int c = 0; c < 4; c++)
          luma[4 * by + r][4 * bx + c] = w[10 * (4 * r + c) +: 10];
      for (int r = 0; r < 2; r++)
        for (int c = 0; c < 2; c++) begin
          cb[2 * by + r][2 * bx + c] = w[160 + 10 * (2 * r + c) +: 10];
          cr[2 * by + r][2 * bx + c] = w[200 + 10 * (2 * r + c) +: 10];
        end
    endfunction
  endclass

  // Expected results of one frame
  class zb_result;
    zb_active  active;
    bit [19:0] out[];
    bit [13:0] win_x[];
    bit [13:0] win_y[];

    function int tiles();
      return active.tiles_x * active.tiles_y;
    endfunction
  endclass

  class zb_model;

    static function longint luma_ref(zb_active active, zb_window win, longint rx, longint ry);
      longint xi;
      longint yi;
      longint px;
      longint py;
      longint vertical;
      longint horizontal;
      longint column[4];
      xi = rx >> 6;
      yi = ry >> 6;
      px = (rx & 63) >> PHASE_SHIFT;
      py = (ry & 63) >> PHASE_SHIFT;
      for (int j = 0; j < 4; j++) begin
        vertical = 0;
        for (int i = 0; i < 4; i++)
          vertical += active.coef[py][i] * win.luma[yi - 1 + i][xi - 1 + j];
        column[j] = (vertical + 32) >>> 6;
      end
      horizontal = 0;
      for (int j = 0; j < 4; j++)
        horizontal += active.coef[px][j] * column[j];
      return clamp((horizontal + 32) >>> 6, 0, 1023);
    endfunction

    static function longint chroma_ref(zb_window win, bit red, longint rx, longint ry);
      longint rcx;
      longint rcy;
      longint xc;
      longint yc;
      longint fcx;
      longint fcy;
      longint c00, c10, c01, c11;
      longint top;
      longint bot;
      rcx = rx >> 1;
      rcy = ry >> 1;
      xc = rcx >> 6;
      yc = rcy >> 6;
      fcx = rcx & 63;
      fcy = rcy & 63;
      if (red) begin
        c00 = win.cr[yc][xc];
        c10 = win.cr[yc][xc + 1];
        c01 = win.cr[yc + 1][xc];
        c11 = win.cr[yc + 1][xc + 1];
      end else begin
        c00 = win.cb[yc][xc];
        c10 = win.cb[yc][xc + 1];
        c01 = win.cb[yc + 1][xc];
        c11 = win.cb[yc + 1][xc + 1];
      end
      top = c00 * (64 - fcx) + c10 * fcx;
      bot = c01 * (64 - fcx) + c11 * fcx;
      return (top * (64 - fcy) + bot * fcy + 2048) >> 12;
    endfunction

    static function longint gain_luma(longint y, longint gain);
      return clamp((y * gain + 512) >> 10, 0, 1023);
    endfunction

    static function longint gain_chroma(longint c, longint gain);
      return clamp((((c - 512) * gain + 512) >>> 10) + 512, 0, 1023);
    endfunction

    static function longint blend(longint current, longint other, longint w);
      return clamp(current + (((other - current) * w + 128) >>> 8), 0, 1023);
    endfunction

    // Pixels come in stream order, and the fields hold 32 vectors a tile. A first window
    // beat that the block held from an ended frame replaces beat 0 of tile 0's window.
    static function zb_result run_frame(zb_active active, ref bit [19:0] current[],
                                        ref bit [31:0] fields[], input zb_dram previous,
                                        input bit first_beat_held = 0,
                                        input bit [127:0] first_beat = '0);
      zb_result result;
      zb_window win;
      int tiles;
      result = new();
      result.active = active;
      tiles = active.tiles_x * active.tiles_y;
      result.out = new[tiles * TILE_PIXELS];
      result.win_x = new[tiles];
      result.win_y = new[tiles];

      for (int ty = 0; ty < active.tiles_y; ty++)
        for (int tx = 0; tx < active.tiles_x; tx++) begin
          int tile;
          longint left;
          longint top;
          longint cb_held;
          longint cr_held;
          tile = ty * active.tiles_x + tx;
          result.win_x[tile] = active.window_x(tx, ty);
          result.win_y[tile] = active.window_y(tx, ty);
          left = sext(result.win_x[tile], 14);
          top = sext(result.win_y[tile], 14);
          if (!active.bypass) begin
            win = zb_window::fetch(previous, active.width(), active.height(),
                                   result.win_x[tile], result.win_y[tile]);
            if (tile == 0 && first_beat_held)
              win.put_beat(0, first_beat);
          end
          cb_held = 0;
          cr_held = 0;

          for (int k = 0; k < TILE_H; k++)
            for (int c = 0; c < TILE_W; c++) begin
              int index;
              bit [31:0] vector;
              bit [19:0] pixel;
              longint yref;
              longint yg;
              longint w;
              longint yout;
              longint cout;
              index = tile * TILE_PIXELS + k * TILE_W + c;
              vector = fields[tile * FIELD_BEATS + 8 * (k >> 3) + (c >> 3)];
              pixel = current[index];
              yg = gain_luma(pixel[9:0], active.gain[0]);

              // Resample the reference and form the weight
              if (active.bypass) begin
                yref = 0;
                w = 0;
              end else begin
                longint x;
                longint y;
                longint px;
                longint py;
                longint rx;
                longint ry;
                x = TILE_W * tx + c;
                y = TILE_H * ty + k;
                px = (active.pos_x(x, y) >>> 8) + 16 * sext(vector[9:0], 10);
                py = (active.pos_y(x, y) >>> 8) + 16 * sext(vector[19:10], 10);
                rx = clamp(px - 64 * left, 64, 4991);
                ry = clamp(py - 64 * top, 64, 2943);
                yref = luma_ref(active, win, rx, ry);
                if (k % 2 == 0 && c % 2 == 0) begin
                  cb_held = chroma_ref(win, 0, rx, ry);
                  cr_held = chroma_ref(win, 1, rx, ry);
                end
                w = (active.weight[abs_value(yg - yref) >> 6] * longint'(vector[27:20]) + 128) >> 8;
              end

              yout = blend(yg, yref, w);
              if (k % 2 == 1)
                cout = 0;
              else if (c % 2 == 0)
                cout = blend(gain_chroma(pixel[19:10], active.gain[1]), cb_held, w);
              else
                cout = blend(gain_chroma(pixel[19:10], active.gain[2]), cr_held, w);
              result.out[index] = {10'(cout), 10'(yout)};
            end
        end
      return result;
    endfunction

    // Map a stream index to frame coordinates
    static function void position(int tiles_x, int index, output int x, output int y);
      int tile;
      int offset;
      tile = index / TILE_PIXELS;
      offset = index % TILE_PIXELS;
      x = TILE_W * (tile % tiles_x) + offset % TILE_W;
      y = TILE_H * (tile / tiles_x) + offset / TILE_W;
    endfunction
  endclass

endpackage
