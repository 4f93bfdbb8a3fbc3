package tex_tb_pkg;

  typedef struct packed {
    logic [11:0] last_layer;
    logic [6:0]  border;
    logic [4:0]  slice_log2;
    logic [3:0]  last_mip;
    logic [1:0]  kind;
    logic [1:0]  wrap_v;
    logic [1:0]  wrap_u;
    logic [1:0]  size;
    logic [3:0]  height_log2;
    logic [3:0]  width_log2;
    logic [19:0] base;
  } descriptor_t;

  typedef struct packed {
    logic [24:0] u;
    logic [24:0] v;
    logic [11:0] layer;
    logic [2:0]  face;
    logic [3:0]  mip;
    logic [6:0]  desc;
    logic [3:0]  mask;
    logic [17:0] tag;
  } request_t;

  // slot results and the blocks behind them
  typedef struct packed {
    logic [3:0][63:0] texel;
    logic [3:0]       border;
    logic [3:0]       access;
    logic [3:0][35:0] address;
    logic [3:0][35:0] block;
    logic [2:0]       blocks;
    logic [2:0]       passes;
    logic [2:0]       seams;
    logic [2:0]       corners;
    logic [23:0]      seam_edges;
  } footprint_t;

  localparam int KIND_2D = 0;
  localparam int KIND_ARRAY = 1;
  localparam int KIND_CUBE = 2;
  localparam int KIND_CUBE_ARRAY = 3;

  // outputs may lag an asynchronous rst_n assertion by this many edges
  localparam int RESET_SETTLE_EDGES = 4;
  localparam int HIT_LATENCY = 15;
  localparam int READY_EARLIEST_EDGE = 8;
  localparam int READY_AFTER_RESET_EDGES = 8;
  localparam int MISS_ENTRIES = 13;

  localparam int WRAP_REPEAT = 0;
  localparam int WRAP_MIRROR = 1;
  localparam int WRAP_EDGE = 2;
  localparam int WRAP_BORDER = 3;

  // generator state, xorshift64*
  function automatic logic [63:0] random_next(inout logic [63:0] state);
    logic [63:0] s;
    s = state;
    if (s == 64'd0) s = 64'h9e3779b97f4a7c15;
    s = s ^ (s >> 12);
    s = s ^ (s << 25);
    s = s ^ (s >> 27);
    state = s;
    return s * 64'h2545f4914f6cdd1d;
  endfunction

  function automatic int random_below(inout logic [63:0] state, input int limit);
    logic [63:0] r;
    r = random_next(state);
    if (limit <= 1) return 0;
    return int'(r[62:32] % limit);
  endfunction

  function automatic int random_range(inout logic [63:0] state, input int low, input int high);
    return low + random_below(state, high - low + 1);
  endfunction

  function automatic bit random_percent(inout logic [63:0] state, input int percent);
    return random_below(state, 100) < percent;
  endfunction

  // memory content
  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value;
    z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;
    z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] block_word(input logic [35:0] address, input int word);
    logic [2:0] w;
    w = word[2:0];
    return mix64({address, w, 25'd0});
  endfunction

  function automatic logic [255:0] block_beat(input logic [35:0] address, input bit beat);
    logic [255:0] data;
    for (int i = 0; i < 4; i++) begin
      data[64*i +: 64] = block_word(address, 4 * int'(beat) + i);
    end
    return data;
  endfunction

  // bank and set
  function automatic logic [7:0] address_fold(input logic [35:0] address);
    return address[15:8] ^ address[23:16] ^ address[31:24] ^ {4'd0, address[35:32]};
  endfunction

  function automatic logic [7:0] cache_index(input logic [35:0] address);
    return address[7:0] ^ address_fold(address);
  endfunction

  function automatic int bank_of(input logic [35:0] address);
    logic [7:0] index;
    index = cache_index(address);
    return int'(index[1:0]);
  endfunction

  // tile shape
  function automatic int tile_width_log2(input logic [1:0] size);
    return (size <= 2'd1) ? 3 : 2;
  endfunction

  function automatic int tile_height_log2(input logic [1:0] size);
    case (size)
      2'd0: return 3;
      2'd1: return 2;
      2'd2: return 2;
      default: return 1;
    endcase
  endfunction

  function automatic logic [63:0] size_mask(input logic [1:0] size);
    case (size)
      2'd0: return 64'hff;
      2'd1: return 64'hffff;
      2'd2: return 64'hffff_ffff;
      default: return '1;
    endcase
  endfunction

  function automatic int max0(input int value);
    return value > 0 ? value : 0;
  endfunction

  function automatic int imin(input int a, input int b);
    return a < b ? a : b;
  endfunction

  function automatic int first_texel(input logic [24:0] coordinate);
    logic signed [25:0] shifted;
    logic signed [17:0] texel;
    shifted = $signed({coordinate[24], coordinate}) - 26'sd128;
    texel = shifted[25:8];
    return int'(texel);
  endfunction

  function automatic int mip_level(input request_t r, input descriptor_t d);
    return imin(int'(r.mip), int'(d.last_mip));
  endfunction

  function automatic int level_width_log2(input descriptor_t d, input int m);
    return max0(int'(d.width_log2) - m);
  endfunction

  function automatic int level_height_log2(input descriptor_t d, input int m);
    if (d.kind[1]) return max0(int'(d.width_log2) - m);
    return max0(int'(d.height_log2) - m);
  endfunction

  // Larger functions stay out of line. Verilator otherwise inlines every call into the test process,
  // which then takes longer to compile than the design.

  // 2D and array wrap
  function automatic void wrap_axis(input int c, input int n, input logic [1:0] mode,
                                    output int result, output bit outside);
    /* verilator no_inline_task */
    int size;
    int low;
    size = 1 << n;
    low = c & (size - 1);
    outside = 1'b0;
    case (mode)
      2'd0: result = low;
      2'd1: result = ((c >> n) & 1) != 0 ? size - 1 - low : low;
      2'd2: result = c < 0 ? 0 : (c >= size ? size - 1 : c);
      default: begin
        result = low;
        outside = (c < 0) || (c >= size);
      end
    endcase
  endfunction

  // seam table, coordinate codes 0 = 0, 1 = N-1, 2 = j, 3 = N-1-j
  function automatic logic [6:0] seam_entry(input int face, input int edge_side);
    /* verilator no_inline_task */
    case (face * 4 + edge_side)
      0:  return {3'd4, 2'd1, 2'd2};
      1:  return {3'd5, 2'd0, 2'd2};
      2:  return {3'd2, 2'd1, 2'd3};
      3:  return {3'd3, 2'd1, 2'd2};
      4:  return {3'd5, 2'd1, 2'd2};
      5:  return {3'd4, 2'd0, 2'd2};
      6:  return {3'd2, 2'd0, 2'd2};
      7:  return {3'd3, 2'd0, 2'd3};
      8:  return {3'd1, 2'd2, 2'd0};
      9:  return {3'd0, 2'd3, 2'd0};
      10: return {3'd5, 2'd3, 2'd0};
      11: return {3'd4, 2'd2, 2'd0};
      12: return {3'd1, 2'd3, 2'd1};
      13: return {3'd0, 2'd2, 2'd1};
      14: return {3'd4, 2'd2, 2'd1};
      15: return {3'd5, 2'd3, 2'd1};
      16: return {3'd1, 2'd1, 2'd2};
      17: return {3'd0, 2'd0, 2'd2};
      18: return {3'd2, 2'd2, 2'd1};
      19: return {3'd3, 2'd2, 2'd0};
      20: return {3'd0, 2'd1, 2'd2};
      21: return {3'd1, 2'd0, 2'd2};
      22: return {3'd2, 2'd3, 2'd0};
      default: return {3'd3, 2'd3, 2'd1};
    endcase
  endfunction

  function automatic int seam_coordinate(input logic [1:0] code, input int n, input int j);
    case (code)
      2'd0: return 0;
      2'd1: return n - 1;
      2'd2: return j;
      default: return n - 1 - j;
    endcase
  endfunction

  function automatic void cube_remap(input int face_in, input int x_in, input int y_in, input int n,
                                     output int face, output int x, output int y,
                                     output bit seam, output bit corner, output int seam_index);
    /* verilator no_inline_task */
    bit out_x;
    bit out_y;
    int edge_side;
    int j;
    logic [6:0] entry;
    x = x_in < -1 ? -1 : (x_in > n ? n : x_in);
    y = y_in < -1 ? -1 : (y_in > n ? n : y_in);
    face = face_in > 5 ? 5 : face_in;
    out_x = (x < 0) || (x >= n);
    out_y = (y < 0) || (y >= n);
    seam = 1'b0;
    corner = 1'b0;
    seam_index = 0;
    if (out_x && out_y) begin
      corner = 1'b1;
      x = x < 0 ? 0 : n - 1;
      y = y < 0 ? 0 : n - 1;
    end else if (out_x || out_y) begin
      seam = 1'b1;
      if (out_x) begin
        edge_side = x < 0 ? 0 : 1;
        j = y;
      end else begin
        edge_side = y < 0 ? 2 : 3;
        j = x;
      end
      seam_index = face * 4 + edge_side;
      entry = seam_entry(face, edge_side);
      face = int'(entry[6:4]);
      x = seam_coordinate(entry[3:2], n, j);
      y = seam_coordinate(entry[1:0], n, j);
    end
  endfunction

  // block address
  function automatic logic [63:0] morton_index(input int bx, input int by, input int lw, input int lh);
    /* verilator no_inline_task */
    logic [63:0] index;
    int k;
    k = imin(lw, lh);
    index = 64'd0;
    for (int i = 0; i < k; i++) begin
      index[2 * i] = bx[i];
      index[2 * i + 1] = by[i];
    end
    if (lw > lh) begin
      index = index | (64'(bx >> k) << (2 * k));
    end else begin
      index = index | (64'(by >> k) << (2 * k));
    end
    return index;
  endfunction

  function automatic logic [63:0] level_offset(input descriptor_t d, input int m);
    /* verilator no_inline_task */
    int bw;
    int bh;
    int l0;
    int a;
    bw = tile_width_log2(d.size);
    bh = tile_height_log2(d.size);
    if (d.kind[1]) begin
      l0 = max0(int'(d.width_log2) - bw) + max0(int'(d.width_log2) - bh);
    end else begin
      l0 = max0(int'(d.width_log2) - bw) + max0(int'(d.height_log2) - bh);
    end
    a = l0 + 1 - m;
    if (a >= 0) return (64'd1 << (l0 + 1)) - (64'd1 << a);
    return (64'd1 << (l0 + 1)) - 64'd1 - 64'(signed'(a));
  endfunction

  function automatic logic [35:0] block_address(input descriptor_t d, input int m, input int slice,
                                                input int x, input int y);
    /* verilator no_inline_task */
    int bw;
    int bh;
    int lw;
    int lh;
    logic [63:0] address;
    bw = tile_width_log2(d.size);
    bh = tile_height_log2(d.size);
    lw = max0(level_width_log2(d, m) - bw);
    lh = max0(level_height_log2(d, m) - bh);
    address = 64'(d.base) << 16;
    address = address | (64'(slice) << d.slice_log2);
    address = address | level_offset(d, m);
    address = address | morton_index(x >> bw, y >> bh, lw, lh);
    return address[35:0];
  endfunction

  function automatic logic [63:0] texel_value(input descriptor_t d, input logic [35:0] address,
                                              input int x, input int y);
    /* verilator no_inline_task */
    int bw;
    int bh;
    int index;
    int bit_offset;
    logic [63:0] word;
    bw = tile_width_log2(d.size);
    bh = tile_height_log2(d.size);
    index = ((y & ((1 << bh) - 1)) << bw) + (x & ((1 << bw) - 1));
    bit_offset = index * (8 << d.size);
    word = block_word(address, bit_offset / 64);
    return (word >> (bit_offset % 64)) & size_mask(d.size);
  endfunction

  // whole footprint
  function automatic footprint_t footprint(input request_t r, input descriptor_t d,
                                           input logic [63:0] border_color);
    /* verilator no_inline_task */
    footprint_t f;
    int m;
    int w;
    int h;
    int x0;
    int y0;
    int layer;
    int bank;
    int count [4];
    f = '0;
    m = mip_level(r, d);
    w = level_width_log2(d, m);
    h = level_height_log2(d, m);
    x0 = first_texel(r.u);
    y0 = first_texel(r.v);
    layer = imin(int'(r.layer), int'(d.last_layer));
    for (int s = 0; s < 4; s++) begin
      int cx;
      int cy;
      int x;
      int y;
      int face;
      int slice;
      bit outside_x;
      bit outside_y;
      bit seam;
      bit corner;
      int seam_index;
      cx = x0 + (s & 1);
      cy = y0 + (s >> 1);
      if (!r.mask[s]) continue;
      face = 0;
      if (d.kind[1]) begin
        cube_remap(int'(r.face), cx, cy, 1 << w, face, x, y, seam, corner, seam_index);
        if (seam) begin
          f.seams = f.seams + 3'd1;
          f.seam_edges[seam_index] = 1'b1;
        end
        if (corner) f.corners = f.corners + 3'd1;
        outside_x = 1'b0;
        outside_y = 1'b0;
      end else begin
        wrap_axis(cx, w, d.wrap_u, x, outside_x);
        wrap_axis(cy, h, d.wrap_v, y, outside_y);
      end
      if (outside_x || outside_y) begin
        f.border[s] = 1'b1;
        f.texel[s] = border_color & size_mask(d.size);
        continue;
      end
      case (int'(d.kind))
        KIND_2D: slice = 0;
        KIND_ARRAY: slice = layer;
        KIND_CUBE: slice = face;
        default: slice = 8 * layer + face;
      endcase
      f.access[s] = 1'b1;
      f.address[s] = block_address(d, m, slice, x, y);
      f.texel[s] = texel_value(d, f.address[s], x, y);
    end

    // merge and passes
    for (int b = 0; b < 4; b++) count[b] = 0;
    for (int s = 0; s < 4; s++) begin
      bit seen;
      if (!f.access[s]) continue;
      seen = 1'b0;
      for (int t = 0; t < s; t++) begin
        if (f.access[t] && f.address[t] == f.address[s]) seen = 1'b1;
      end
      if (seen) continue;
      f.block[f.blocks] = f.address[s];
      f.blocks = f.blocks + 3'd1;
      bank = bank_of(f.address[s]);
      count[bank] = count[bank] + 1;
    end
    f.passes = 3'd1;
    for (int b = 0; b < 4; b++) begin
      if (count[b] > int'(f.passes)) f.passes = 3'(count[b]);
    end
    return f;
  endfunction

  function automatic logic [255:0] footprint_texels(input footprint_t f);
    return {f.texel[3], f.texel[2], f.texel[1], f.texel[0]};
  endfunction

  // descriptor builder
  function automatic descriptor_t make_descriptor(input int kind, input int size, input int width_log2,
                                                  input int height_log2, input int wrap_u, input int wrap_v,
                                                  input int last_mip, input int last_layer,
                                                  input int border, input logic [19:0] base);
    /* verilator no_inline_task */
    descriptor_t d;
    int bw;
    int bh;
    int l0;
    d = '0;
    d.kind = 2'(kind);
    d.size = 2'(size);
    d.width_log2 = 4'(width_log2);
    d.height_log2 = 4'(height_log2);
    d.wrap_u = 2'(wrap_u);
    d.wrap_v = 2'(wrap_v);
    d.last_mip = 4'(last_mip);
    d.last_layer = 12'(last_layer);
    d.border = 7'(border);
    d.base = base;
    bw = tile_width_log2(d.size);
    bh = tile_height_log2(d.size);
    if (d.kind[1]) begin
      l0 = max0(width_log2 - bw) + max0(width_log2 - bh);
    end else begin
      l0 = max0(width_log2 - bw) + max0(height_log2 - bh);
    end
    d.slice_log2 = 5'(l0 + 2);
    return d;
  endfunction

  // request aimed at texel (x, y) as slot 0
  function automatic request_t make_request(input int x, input int y, input int desc, input int mip,
                                            input int layer, input int face, input int mask, input int tag);
    /* verilator no_inline_task */
    request_t r;
    int u;
    int v;
    u = x * 256 + 128;
    v = y * 256 + 128;
    r.u = u[24:0];
    r.v = v[24:0];
    r.layer = 12'(layer);
    r.face = 3'(face);
    r.mip = 4'(mip);
    r.desc = 7'(desc);
    r.mask = 4'(mask);
    r.tag = 18'(tag);
    return r;
  endfunction

  // request builders
  function automatic request_t texel_request_of(inout logic [63:0] state, input int desc, input int x, input int y,
                                                input int mip, input int layer, input int face, input int mask);
    /* verilator no_inline_task */
    request_t r;
    logic [63:0] f;
    r = make_request(x, y, desc, mip, layer, face, mask, 0);
    f = random_next(state);
    r.u = r.u + 25'(f[7:0]);
    r.v = r.v + 25'(f[15:8]);
    r.tag = f[35:18];
    return r;
  endfunction

  // same texels, new fraction and tag
  function automatic request_t refresh_request(inout logic [63:0] state, input request_t r);
    /* verilator no_inline_task */
    int x;
    int y;
    logic [63:0] f;
    x = first_texel(r.u);
    y = first_texel(r.v);
    f = random_next(state);
    r.u = 25'(x * 256 + 128 + int'(f[7:0]));
    r.v = 25'(y * 256 + 128 + int'(f[15:8]));
    r.tag = f[35:18];
    return r;
  endfunction

  // footprint on the corner of four blocks, one in each bank
  function automatic request_t corner_request_of(inout logic [63:0] state, input descriptor_t d, input int desc,
                                                 input int mip, input int layer);
    /* verilator no_inline_task */
    int m;
    int bw;
    int bh;
    int lw;
    int lh;
    int i;
    int j;
    m = imin(mip, int'(d.last_mip));
    bw = tile_width_log2(d.size);
    bh = tile_height_log2(d.size);
    lw = max0(level_width_log2(d, m) - bw);
    lh = max0(level_height_log2(d, m) - bh);
    i = random_below(state, imin(1 << max0(lw - 1), 1 << 12));
    j = random_below(state, imin(1 << max0(lh - 1), 1 << 12));
    return texel_request_of(state, desc, ((2 * i + 1) << bw) - 1, ((2 * j + 1) << bh) - 1, mip, layer, 0, 15);
  endfunction

  function automatic request_t random_request_of(inout logic [63:0] state, input descriptor_t d, input int desc,
                                                 input int spread);
    /* verilator no_inline_task */
    int mip;
    int m;
    int w;
    int h;
    int x;
    int y;
    int mask;
    int sel;
    mip = random_range(state, 0, int'(d.last_mip) + 1);
    m = imin(mip, int'(d.last_mip));
    w = 1 << level_width_log2(d, m);
    h = 1 << level_height_log2(d, m);
    x = random_range(state, -spread * w / 4 - 2, w + spread * w / 4 + 1);
    y = random_range(state, -spread * h / 4 - 2, h + spread * h / 4 + 1);
    sel = random_below(state, 10);
    mask = sel < 7 ? 15 : (sel < 9 ? random_below(state, 16) : 0);
    return texel_request_of(state, desc, x, y, mip, random_range(state, 0, int'(d.last_layer) + 2),
                            random_below(state, 8), mask);
  endfunction

  function automatic descriptor_t random_descriptor_of(inout logic [63:0] state, input int base_index,
                                                       input int borders);
    /* verilator no_inline_task */
    int kind;
    int size;
    int wl;
    int hl;
    kind = random_below(state, 4);
    size = random_below(state, 4);
    wl = random_range(state, 0, 7);
    hl = kind >= 2 ? wl : random_range(state, 0, 7);
    return make_descriptor(kind, size, wl, hl, random_below(state, 4), random_below(state, 4),
                           random_range(state, 0, 4), random_range(state, 0, 5), random_below(state, borders),
                           20'h40000 + 20'(base_index << 6));
  endfunction

  function automatic string hex256(input logic [255:0] value);
    return $sformatf("%016h_%016h_%016h_%016h", value[255:192], value[191:128], value[127:64], value[63:0]);
  endfunction

endpackage
