package ipr_tb_pkg;

  // CU KINDS AND SPLITS

  localparam int MIP = 0;
  localparam int ISP = 1;
  localparam int EXT = 2;

  localparam int LEAF = -1;
  localparam int QT = 0;
  localparam int BTH = 1;
  localparam int BTV = 2;
  localparam int TTH = 3;
  localparam int TTV = 4;

  typedef struct {
    int kind;
    int x;
    int y;
    int w;
    int h;
    int mode;                                   // ISP intra mode or MIP mode id
    bit transpose;
    bit vertical;                               // ISP split into columns
    int left_cap;                               // availability limits, -1 for none
    int above_cap;
    bit pinned;
  } cu_spec_t;

  typedef struct {
    cu_spec_t spec;
    int  avail_left;
    int  avail_above;
    bit  avail_corner;
    int  picture;
    bit  new_ctu;
    bit  reads_previous;                        // an available sample it reads lies in the CU ahead
    bit  after_packet;                          // a CONFIG or WEIGHTS packet stands between it and the CU ahead
    int  header;                                // index of its header beat
    int  first_beat;
    int  beats;
  } cu_record_t;

  typedef struct {
    int cu;
    int picture;
    int block;
    bit first_of_block;
    bit last_of_block;
    bit last_of_cu;
    bit isp;
    int block_width;
    int block_first;                            // index of the first beat of its block
    int x;
    int y;
    int shape;
  } beat_tag_t;

  typedef struct {
    bit residual;
    int index;
  } item_t;

  // beat shape and sample offsets
  function automatic int shape_of_width(int width);
    if (width >= 8) return 0;
    if (width == 4) return 1;
    if (width == 2) return 2;
    return 3;
  endfunction

  function automatic int offset_x(int shape, int i);
    case (shape)
      0: return i;
      1: return i % 4;
      2: return i % 2;
      default: return 0;
    endcase
  endfunction

  function automatic int offset_y(int shape, int i);
    case (shape)
      0: return 0;
      1: return i / 4;
      2: return i / 2;
      default: return i;
    endcase
  endfunction

  function automatic int log2_of(int value);
    int result = 0;
    while ((1 << result) < value) result++;
    return result;
  endfunction

  // MIP matrix set of a CU
  function automatic int mip_size_id(int w, int h);
    if (w == 4 && h == 4) return 0;
    if (w == 4 || h == 4 || (w == 8 && h == 8)) return 1;
    return 2;
  endfunction

  // PSEUDO-RANDOM SOURCE

  // Own generator, so that every simulator and every start state draws the same stream for a seed.
  class ipr_rng;
    local bit [63:0] state;

    function new(int unsigned seed);
      state = 64'h2545_F491_4F6C_DD1D ^ {32'd0, seed};
      void'(next());
    endfunction

    function bit [63:0] next();
      bit [63:0] z;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    function int range(int low, int high);
      bit [63:0] span = 64'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // PICTURE

  class ipr_picture;
    int width;
    int height;
    int ctu_log2;
    int beats;
    bit covered[];

    // filled by the testbench
    int rebuilt[];                              // from rec_out fields, -1 where nothing arrived
    int expected[];                             // the model's picture once every residual is in
    int fed;
    int received;
    bit snapped;
    bit compared;

    function new(int width, int height, int ctu_log2);
      this.width = width;
      this.height = height;
      this.ctu_log2 = ctu_log2;
      beats = 0;
      covered = new[width * height];
      rebuilt = new[width * height];
      expected = new[width * height];
      foreach (rebuilt[i]) rebuilt[i] = -1;
      fed = 0;
      received = 0;
      snapped = 0;
      compared = 0;
    endfunction
  endclass

  // STREAM

  class ipr_stream;
    ipr_rng rng;

    // traffic in command order and residual order
    bit [63:0]  commands[$];
    bit [127:0] residuals[$];
    beat_tag_t  tags[$];
    item_t      items[$];                       // both streams merged in decoding order
    cu_record_t cus[$];
    ipr_picture pictures[$];

    // tree and kind settings
    int share[3];                               // percent of samples by kind
    int min_log2w;
    int min_log2h;
    int max_log2;                               // largest side of a random leaf
    int leaf_pct[8];                            // chance to stop, by log2 of the larger side
    int split_weight[5];
    int force_kind;
    int tile_log2;
    int tile_width;                             // leaves of one shape, where not zero
    int tile_height;
    bit cover_shapes;
    int cover_kind;
    cu_spec_t pins[$];

    // header settings
    bit hide_previous;
    bit isolate;                                // no neighbour available
    int truncate_pct;
    bit truncate_sweep;
    int zero_residual_pct;
    int isp_modes[$];
    bit isp_mode_sweep;
    int thin_negative_pct;

    // coverage of the stimulus
    bit shape_seen[3][7][7];
    bit isp_split_seen[7][7][2];
    bit isp_mode_seen[67];
    bit thin_negative_seen[3];
    bit avail_left_seen[33];
    bit avail_above_seen[33];
    bit transpose_seen[2];
    bit mip_mode_seen[3][16];
    int samples_of_kind[3];

    // current picture
    local int pic_width;
    local int pic_height;
    local int ctu_log2;
    local bit decoded[];
    local int previous;
    local bit packet_pending;
    local int sweep[$];
    local int mip_turn[3];
    local int mip_start[3];

    function new(int unsigned seed);
      rng = new(seed);
      foreach (shape_seen[k, lw, lh]) shape_seen[k][lw][lh] = 0;
      foreach (isp_split_seen[lw, lh, v]) isp_split_seen[lw][lh][v] = 0;
      foreach (isp_mode_seen[m]) isp_mode_seen[m] = 0;
      foreach (thin_negative_seen[t]) thin_negative_seen[t] = 0;
      foreach (avail_left_seen[v]) avail_left_seen[v] = 0;
      foreach (avail_above_seen[v]) avail_above_seen[v] = 0;
      foreach (transpose_seen[t]) transpose_seen[t] = 0;
      foreach (mip_mode_seen[k, m]) mip_mode_seen[k][m] = 0;
      foreach (samples_of_kind[k]) samples_of_kind[k] = 0;
      foreach (mip_turn[k]) mip_turn[k] = 0;
      defaults();
      clear();
    endfunction

    function void defaults();
      share = '{40, 30, 30};
      min_log2w = 2;
      min_log2h = 2;
      max_log2 = 6;
      leaf_pct = '{100, 100, 100, 60, 45, 30, 15, 0};
      split_weight = '{3, 2, 2, 1, 1};
      force_kind = -1;
      tile_log2 = 0;
      tile_width = 0;
      tile_height = 0;
      cover_shapes = 0;
      cover_kind = MIP;
      pins.delete();
      hide_previous = 0;
      isolate = 0;
      truncate_pct = 0;
      truncate_sweep = 0;
      zero_residual_pct = 15;
      isp_modes.delete();
      isp_mode_sweep = 0;
      thin_negative_pct = 50;
    endfunction

    // Drops every beat, as a reset does.
    function void clear();
      commands.delete();
      residuals.delete();
      tags.delete();
      items.delete();
      cus.delete();
      pictures.delete();
      previous = -1;
      packet_pending = 1;
      pic_width = 0;
      pic_height = 0;
      ctu_log2 = 7;
    endfunction

    // PACKETS

    function void add_command(bit [63:0] beat, bit packet);
      item_t item;
      commands.push_back(beat);
      item.residual = 0;
      item.index = commands.size() - 1;
      items.push_back(item);
      if (packet) packet_pending = 1;
    endfunction

    function void configure(int width, int height, int ctu_log2);
      ipr_picture picture = new(width, height, ctu_log2);
      bit [63:0] beat = '0;
      beat[12:0] = 13'(width);
      beat[25:13] = 13'(height);
      beat[27:26] = 2'(ctu_log2 - 5);
      add_command(beat, 1);
      pictures.push_back(picture);
      pic_width = width;
      pic_height = height;
      this.ctu_log2 = ctu_log2;
      decoded = new[(width / 4) * (height / 4)];
      previous = -1;
    endfunction

    // A CONFIG packet that repeats the current values inside a picture
    function void repeat_config();
      bit [63:0] beat = '0;
      beat[12:0] = 13'(pic_width);
      beat[25:13] = 13'(pic_height);
      beat[27:26] = 2'(ctu_log2 - 5);
      add_command(beat, 1);
    endfunction

    // Field bit 7 of every row is random, since the block must ignore it.
    function void load_weights(int first, int count);
      bit [63:0] beat = '0;
      beat[63:60] = 4'd1;
      beat[9:0] = 10'(first);
      beat[20:10] = 11'(count);
      add_command(beat, 1);
      repeat (count) add_command(rng.next(), 1);
    endfunction

    function void load_all_weights(int packets);
      int first = 0;
      for (int p = packets; p > 0; p--) begin
        int count = (p == 1) ? 768 - first : rng.range(1, (768 - first) - (p - 1));
        load_weights(first, count);
        first += count;
      end
    endfunction

    // CODING TREE

    function void fill_picture();
      cu_spec_t leaves[$];
      plan_picture(leaves);
      foreach (leaves[i]) emit(leaves[i]);
    endfunction

    function void plan_picture(ref cu_spec_t leaves[$]);
      int size = 1 << ctu_log2;
      for (int cy = 0; cy < pic_height; cy += size)
        for (int cx = 0; cx < pic_width; cx += size)
          plan_node(cx, cy, size, size, leaves);
    endfunction

    local function bit contains(int x, int y, int w, int h, int px, int py, int pw, int ph);
      return px >= x && py >= y && px + pw <= x + w && py + ph <= y + h;
    endfunction

    function void plan_node(int x, int y, int w, int h, ref cu_spec_t leaves[$]);
      int choice = LEAF;
      if (x >= pic_width || y >= pic_height) return;

      // picture edge
      if (x + w > pic_width || y + h > pic_height) begin
        if (x + w > pic_width && y + h > pic_height && w == h) choice = QT;
        else if (x + w > pic_width) choice = BTV;
        else choice = BTH;
        split(x, y, w, h, choice, leaves);
        return;
      end

      // pinned leaves
      foreach (pins[i]) begin
        if (!contains(x, y, w, h, pins[i].x, pins[i].y, pins[i].w, pins[i].h)) continue;
        if (pins[i].w == w && pins[i].h == h) begin
          cu_spec_t spec = pins[i];
          spec.pinned = 1;
          pins.delete(i);
          leaves.push_back(finish_leaf(spec));
          return;
        end
        if (w > pins[i].w && h > pins[i].h && w == h) choice = QT;
        else if (w > pins[i].w) choice = BTV;
        else choice = BTH;
        split(x, y, w, h, choice, leaves);
        return;
      end

      // tiles of one size
      if (tile_log2 != 0 || tile_width != 0) begin
        int tile_w = tile_width != 0 ? tile_width : 1 << tile_log2;
        int tile_h = tile_height != 0 ? tile_height : 1 << tile_log2;
        if (w > tile_w && h > tile_h && w == h) choice = QT;
        else if (w > tile_w) choice = BTV;
        else if (h > tile_h) choice = BTH;
        if (choice == LEAF) leaves.push_back(make_leaf(x, y, w, h, -1));
        else split(x, y, w, h, choice, leaves);
        return;
      end

      // shapes not yet seen
      if (cover_shapes) begin
        bit narrower = 0;
        bit lower = 0;
        bit full_width = 0;
        bit full_height = 0;
        if (wanted(w, h)) begin
          leaves.push_back(make_leaf(x, y, w, h, cover_kind));
          return;
        end
        for (int lw = min_log2w; (1 << lw) <= w; lw++)
          for (int lh = min_log2h; (1 << lh) <= h; lh++)
            if (wanted(1 << lw, 1 << lh)) begin
              if ((1 << lw) < w) narrower = 1;
              if ((1 << lh) < h) lower = 1;
              if ((1 << lw) == w) full_width = 1;
              if ((1 << lh) == h) full_height = 1;
            end
        // a wanted shape as wide or as high as the node is lost to a split across that side
        if (narrower || lower) begin
          if (full_width) choice = BTH;
          else if (full_height) choice = BTV;
          else if (w == h) choice = QT;
          else choice = w > h ? BTV : BTH;
          split(x, y, w, h, choice, leaves);
          return;
        end
      end

      choice = pick_split(w, h);
      if (choice == LEAF) leaves.push_back(make_leaf(x, y, w, h, -1));
      else split(x, y, w, h, choice, leaves);
    endfunction

    function void split(int x, int y, int w, int h, int choice, ref cu_spec_t leaves[$]);
      case (choice)
        QT: begin
          plan_node(x, y, w / 2, h / 2, leaves);
          plan_node(x + w / 2, y, w / 2, h / 2, leaves);
          plan_node(x, y + h / 2, w / 2, h / 2, leaves);
          plan_node(x + w / 2, y + h / 2, w / 2, h / 2, leaves);
        end
        BTH: begin
          plan_node(x, y, w, h / 2, leaves);
          plan_node(x, y + h / 2, w, h / 2, leaves);
        end
        BTV: begin
          plan_node(x, y, w / 2, h, leaves);
          plan_node(x + w / 2, y, w / 2, h, leaves);
        end
        TTH: begin
          plan_node(x, y, w, h / 4, leaves);
          plan_node(x, y + h / 4, w, h / 2, leaves);
          plan_node(x, y + 3 * h / 4, w, h / 4, leaves);
        end
        default: begin
          plan_node(x, y, w / 4, h, leaves);
          plan_node(x + w / 4, y, w / 2, h, leaves);
          plan_node(x + 3 * w / 4, y, w / 4, h, leaves);
        end
      endcase
    endfunction

    function int pick_split(int w, int h);
      int min_width = 1 << min_log2w;
      int min_height = 1 << min_log2h;
      int largest = 1 << max_log2;
      bit legal_split[5];
      int total = 0;
      int draw;

      legal_split[QT] = w == h && w / 2 >= min_width && h / 2 >= min_height;
      legal_split[BTH] = h / 2 >= min_height;
      legal_split[BTV] = w / 2 >= min_width;
      legal_split[TTH] = h >= 16 && h / 4 >= min_height && w <= 64 && h <= 64;
      legal_split[TTV] = w >= 16 && w / 4 >= min_width && w <= 64 && h <= 64;
      for (int s = 0; s < 5; s++) if (legal_split[s]) total += split_weight[s];

      if (total == 0) return LEAF;
      if (w <= largest && h <= largest && rng.chance(leaf_pct[log2_of(w > h ? w : h)])) return LEAF;

      draw = rng.range(0, total - 1);
      for (int s = 0; s < 5; s++) begin
        if (!legal_split[s]) continue;
        if (draw < split_weight[s]) return s;
        draw -= split_weight[s];
      end
      return LEAF;
    endfunction

    function bit wanted(int w, int h);
      int lw = log2_of(w);
      int lh = log2_of(h);
      if (w > 64 || h > 64 || w < (1 << min_log2w) || h < (1 << min_log2h)) return 0;
      if (cover_kind == ISP) return !(w == 4 && h == 4) && !(isp_split_seen[lw][lh][0] && isp_split_seen[lw][lh][1]);
      return !shape_seen[cover_kind][lw][lh];
    endfunction

    // LEAVES

    function bit legal(int kind, int w, int h);
      if (w > 64 || h > 64) return kind == EXT;
      if (kind == ISP) return !(w == 4 && h == 4);
      return 1;
    endfunction

    function int pick_kind(int w, int h);
      int best = -1;
      int total = w * h;
      int weight = 0;
      int draw;
      if (force_kind >= 0 && legal(force_kind, w, h)) return force_kind;
      for (int k = 0; k < 3; k++) total += samples_of_kind[k];
      if (rng.chance(75)) begin
        int best_want = 0;
        for (int k = 0; k < 3; k++) begin
          int want = share[k] * total / 100 - samples_of_kind[k];
          if (share[k] == 0 || !legal(k, w, h)) continue;
          if (best < 0 || want > best_want) begin
            best = k;
            best_want = want;
          end
        end
        if (best >= 0) return best;
      end
      for (int k = 0; k < 3; k++) if (legal(k, w, h)) weight += share[k];
      if (weight == 0) return EXT;
      draw = rng.range(0, weight - 1);
      for (int k = 0; k < 3; k++) begin
        if (!legal(k, w, h)) continue;
        if (draw < share[k]) return k;
        draw -= share[k];
      end
      return EXT;
    endfunction

    function cu_spec_t make_leaf(int x, int y, int w, int h, int kind);
      cu_spec_t spec;
      spec.kind = (kind >= 0 && legal(kind, w, h)) ? kind : pick_kind(w, h);
      spec.x = x;
      spec.y = y;
      spec.w = w;
      spec.h = h;
      spec.mode = -1;
      spec.transpose = 0;
      spec.vertical = 0;
      spec.left_cap = -1;
      spec.above_cap = -1;
      spec.pinned = 0;
      if (spec.kind == ISP && cover_shapes && cover_kind == ISP) begin
        int lw = log2_of(w);
        int lh = log2_of(h);
        spec.vertical = isp_split_seen[lw][lh][0] ? 1 : isp_split_seen[lw][lh][1] ? 0 : rng.chance(50);
        spec.mode = -2;
      end
      return finish_leaf(spec);
    endfunction

    // Every mode id of a set before any repeats.
    function int next_mip_mode(int size_id, int modes);
      if (mip_turn[size_id] % modes == 0) mip_start[size_id] = rng.range(0, modes - 1);
      return (mip_start[size_id] + mip_turn[size_id]++) % modes;
    endfunction

    // Modes 19 to 49 have negative angles.
    function int next_isp_mode(bit negative);
      if (isp_modes.size() != 0) return isp_modes[rng.range(0, isp_modes.size() - 1)];
      if (!isp_mode_sweep) return negative ? rng.range(19, 49) : rng.range(0, 66);
      if (sweep.size() == 0) begin
        for (int m = 0; m < 67; m++) sweep.push_back(m);
        for (int m = 66; m > 0; m--) begin
          int other = rng.range(0, m);
          int keep = sweep[m];
          sweep[m] = sweep[other];
          sweep[other] = keep;
        end
      end
      if (negative)
        foreach (sweep[i])
          if (sweep[i] >= 19 && sweep[i] <= 49) begin
            int mode = sweep[i];
            sweep.delete(i);
            return mode;
          end
      return sweep.pop_front();
    endfunction

    // Mode, split and transpose of a leaf whose kind and size are set.
    function cu_spec_t finish_leaf(cu_spec_t spec);
      int lw = log2_of(spec.w);
      int lh = log2_of(spec.h);
      if (spec.kind == MIP) begin
        int size_id = mip_size_id(spec.w, spec.h);
        int modes = size_id == 0 ? 16 : size_id == 1 ? 8 : 6;
        if (spec.mode < 0) spec.mode = next_mip_mode(size_id, modes);
        if (!spec.pinned) spec.transpose = rng.chance(50);
        transpose_seen[spec.transpose] = 1;
        mip_mode_seen[size_id][spec.mode] = 1;
      end
      if (spec.kind == ISP) begin
        int parts = spec.w * spec.h == 32 ? 2 : 4;
        int thickness;
        if (spec.mode == -1 && !spec.pinned) spec.vertical = rng.chance(50);
        thickness = spec.vertical ? spec.w / parts : spec.h / parts;
        if (spec.mode < 0) spec.mode = next_isp_mode(thickness <= 2 && rng.chance(thin_negative_pct));
        if (thickness <= 2 && spec.mode >= 19 && spec.mode <= 49) thin_negative_seen[thickness] = 1;
        isp_split_seen[lw][lh][spec.vertical] = 1;
        isp_mode_seen[spec.mode] = 1;
      end
      if (spec.kind == EXT) spec.mode = 0;
      if (spec.w <= 64 && spec.h <= 64) shape_seen[spec.kind][lw][lh] = 1;
      samples_of_kind[spec.kind] += spec.w * spec.h;
      return spec;
    endfunction

    // Adds a leaf of given kind and size, as a directed case.
    function void pin(int kind, int x, int y, int w, int h, int mode = -1, int vertical = -1, int left_cap = -1, int above_cap = -1);
      cu_spec_t spec;
      spec.kind = kind;
      spec.x = x;
      spec.y = y;
      spec.w = w;
      spec.h = h;
      spec.mode = mode;
      spec.transpose = 0;
      spec.vertical = vertical < 0 ? rng.chance(50) : vertical[0];
      if (kind == MIP) spec.transpose = vertical < 0 ? rng.chance(50) : vertical[0];
      spec.left_cap = left_cap;
      spec.above_cap = above_cap;
      spec.pinned = 1;
      pins.push_back(spec);
    endfunction

    // HEADERS AND RESIDUALS

    local function bit in_cu(int ux, int uy, int index);
      cu_spec_t s;
      if (index < 0) return 0;
      s = cus[index].spec;
      return ux >= s.x / 4 && ux < (s.x + s.w) / 4 && uy >= s.y / 4 && uy < (s.y + s.h) / 4;
    endfunction

    // A 4x4 unit is available when it lies in the picture and is already decoded.
    function bit available(int ux, int uy);
      if (ux < 0 || uy < 0 || ux >= pic_width / 4 || uy >= pic_height / 4) return 0;
      if (!decoded[uy * (pic_width / 4) + ux]) return 0;
      if (isolate) return 0;
      if (hide_previous && in_cu(ux, uy, previous)) return 0;
      return 1;
    endfunction

    local function int cut(int count, int cap, bit pinned, ref bit seen[33]);
      if (cap >= 0) return count < cap ? count : cap;
      if (pinned || !rng.chance(truncate_pct)) return count;
      if (truncate_sweep)
        for (int v = 0; v <= count; v++)
          if (!seen[v]) return v;
      return rng.range(0, count);
    endfunction

    function void emit(cu_spec_t spec);
      if (spec.w <= 64 && spec.h <= 64) begin
        emit_one(spec);
        return;
      end
      for (int py = 0; py < spec.h; py += 64)
        for (int px = 0; px < spec.w; px += 64) begin
          cu_spec_t piece = spec;
          piece.x = spec.x + px;
          piece.y = spec.y + py;
          piece.w = spec.w < 64 ? spec.w : 64;
          piece.h = spec.h < 64 ? spec.h : 64;
          emit_one(piece);
        end
    endfunction

    function void emit_one(cu_spec_t spec);
      cu_record_t cu;
      bit [63:0] header = '0;
      int index = cus.size();
      int ux = spec.x / 4;
      int uy = spec.y / 4;
      int style = (spec.kind != EXT && rng.chance(zero_residual_pct)) ? 1 : 0;
      int reach_left;
      int reach_above;
      ipr_picture picture = pictures[pictures.size() - 1];

      // availability
      cu.spec = spec;
      cu.avail_left = 0;
      while (cu.avail_left < spec.h / 2 && available(ux - 1, uy + cu.avail_left)) cu.avail_left++;
      cu.avail_above = 0;
      while (cu.avail_above < spec.w / 2 && available(ux + cu.avail_above, uy - 1)) cu.avail_above++;
      cu.avail_corner = available(ux - 1, uy - 1);
      cu.avail_left = cut(cu.avail_left, spec.left_cap, spec.pinned, avail_left_seen);
      cu.avail_above = cut(cu.avail_above, spec.above_cap, spec.pinned, avail_above_seen);
      if (!spec.pinned && spec.left_cap < 0 && rng.chance(truncate_pct / 2)) cu.avail_corner = 0;
      avail_left_seen[cu.avail_left] = 1;
      avail_above_seen[cu.avail_above] = 1;

      // what the CU reads of the CU ahead
      reach_left = spec.kind == MIP ? spec.h / 4 : cu.avail_left;
      reach_above = spec.kind == MIP ? spec.w / 4 : cu.avail_above;
      cu.reads_previous = cu.avail_corner && in_cu(ux - 1, uy - 1, previous);
      for (int k = 0; k < cu.avail_left && k < reach_left; k++)
        if (in_cu(ux - 1, uy + k, previous)) cu.reads_previous = 1;
      for (int k = 0; k < cu.avail_above && k < reach_above; k++)
        if (in_cu(ux + k, uy - 1, previous)) cu.reads_previous = 1;
      cu.new_ctu = previous < 0
                   || (cus[previous].spec.x >> ctu_log2) != (spec.x >> ctu_log2)
                   || (cus[previous].spec.y >> ctu_log2) != (spec.y >> ctu_log2);
      cu.after_packet = packet_pending;
      packet_pending = 0;
      cu.picture = pictures.size() - 1;

      // header
      header[63:60] = 4'd2;
      header[59:58] = 2'(spec.kind);
      header[57:55] = 3'(log2_of(spec.w));
      header[54:52] = 3'(log2_of(spec.h));
      header[51:42] = 10'(ux);
      header[41:32] = 10'(uy);
      if (spec.kind == MIP) begin
        header[29:25] = 5'(spec.mode);
        header[30] = spec.transpose;
      end
      if (spec.kind == ISP) begin
        header[31:25] = 7'(spec.mode);
        header[24] = spec.vertical;
      end
      header[23:18] = 6'(cu.avail_left);
      header[17:12] = 6'(cu.avail_above);
      header[11] = cu.avail_corner;
      add_command(header, 0);
      cu.header = commands.size() - 1;
      cu.first_beat = residuals.size();
      cus.push_back(cu);

      // blocks
      if (spec.kind == ISP) begin
        int parts = spec.w * spec.h == 32 ? 2 : 4;
        for (int b = 0; b < parts; b++)
          if (spec.vertical)
            add_block(index, b, spec.x + b * spec.w / parts, spec.y, spec.w / parts, spec.h, 1, b == parts - 1, style);
          else
            add_block(index, b, spec.x, spec.y + b * spec.h / parts, spec.w, spec.h / parts, 1, b == parts - 1, style);
      end else begin
        add_block(index, 0, spec.x, spec.y, spec.w, spec.h, 0, 1, style);
      end
      cus[index].beats = residuals.size() - cu.first_beat;

      // decoded area
      for (int v = uy; v < uy + spec.h / 4; v++)
        for (int u = ux; u < ux + spec.w / 4; u++)
          decoded[v * (pic_width / 4) + u] = 1;
      for (int py = spec.y; py < spec.y + spec.h; py++)
        for (int px = spec.x; px < spec.x + spec.w; px++)
          picture.covered[py * pic_width + px] = 1;
      picture.beats += cus[index].beats;
      previous = index;
    endfunction

    function void add_block(int cu, int block, int x, int y, int w, int h, bit isp, bit last_block, int style);
      int shape = shape_of_width(w);
      int step_x = shape == 0 ? 8 : w;
      int step_y = 8 / step_x;
      int first = residuals.size();
      int kind = cus[cu].spec.kind;
      for (int ry = 0; ry < h; ry += step_y)
        for (int rx = 0; rx < w; rx += step_x) begin
          beat_tag_t tag;
          item_t item;
          bit [127:0] beat;
          for (int i = 0; i < 8; i++) beat[16 * i +: 16] = 16'(residual_value(kind, style));
          tag.cu = cu;
          tag.picture = cus[cu].picture;
          tag.block = block;
          tag.first_of_block = rx == 0 && ry == 0;
          tag.last_of_block = rx + step_x >= w && ry + step_y >= h;
          tag.last_of_cu = last_block && tag.last_of_block;
          tag.isp = isp;
          tag.block_width = w;
          tag.block_first = first;
          tag.x = x + rx;
          tag.y = y + ry;
          tag.shape = shape;
          residuals.push_back(beat);
          tags.push_back(tag);
          item.residual = 1;
          item.index = residuals.size() - 1;
          items.push_back(item);
        end
    endfunction

    // Mostly small residuals, with some large enough to clip at 0 and 1023.
    function int residual_value(int kind, int style);
      int draw;
      if (kind == EXT) begin
        draw = rng.range(0, 19);
        if (draw == 0) return 0;
        if (draw == 1) return 1023;
        return rng.range(0, 1023);
      end
      if (style == 1) return 0;
      draw = rng.range(0, 99);
      if (draw < 70) return rng.range(-24, 24);
      if (draw < 90) return rng.range(-300, 300);
      return rng.chance(50) ? rng.range(600, 1100) : -rng.range(600, 1100);
    endfunction

  endclass

endpackage
