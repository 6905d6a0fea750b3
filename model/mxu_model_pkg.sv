// ----------------------------------------------------------------------------
// mxu_model_pkg.sv : transaction-level reference model of lahn_mxu
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
package mxu_model_pkg;

  // ==========================================================================
  // Codes and sizes
  // ==========================================================================

  localparam logic [1:0] INT8 = 2'd0;
  localparam logic [1:0] INT4 = 2'd1;
  localparam logic [1:0] INT2 = 2'd2;

  localparam int COLUMNS      = 8;
  localparam int ROWS         = 8;
  localparam int TILE_STEPS   = 128;
  localparam int PAIR_WORDS   = 256;
  localparam int WEIGHT_SLOTS = 32;

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_SCRATCH       = 12'h004;
  localparam logic [11:0] REG_CTRL          = 12'h008;
  localparam logic [11:0] REG_STATUS        = 12'h00C;
  localparam logic [11:0] REG_ERROR         = 12'h010;
  localparam logic [11:0] REG_REFUSED_COUNT = 12'h014;
  localparam logic [11:0] REG_DONE_COUNT    = 12'h018;
  localparam logic [11:0] REG_MACS_INT8     = 12'h020;
  localparam logic [11:0] REG_MACS_INT4     = 12'h024;
  localparam logic [11:0] REG_MACS_INT2     = 12'h028;
  localparam logic [11:0] REG_CYCLES_INT8   = 12'h030;
  localparam logic [11:0] REG_CYCLES_INT4   = 12'h034;
  localparam logic [11:0] REG_CYCLES_INT2   = 12'h038;

  localparam logic [31:0] ID_VALUE = 32'h4C4D_5801;

  localparam int STATUS_BUSY         = 0;
  localparam int STATUS_DESC_FULL    = 1;
  localparam int STATUS_INGRESS_WAIT = 2;
  localparam int STATUS_EGRESS_WAIT  = 3;

  localparam int ERROR_REFUSED = 0;
  localparam int ERROR_TLAST   = 1;

  // Per precision
  function automatic int elements(logic [1:0] prec);
    case (prec)
      INT8:    return 1;
      INT4:    return 4;
      default: return 16;
    endcase
  endfunction

  function automatic int element_bits(logic [1:0] prec);
    case (prec)
      INT8:    return 8;
      INT4:    return 4;
      default: return 2;
    endcase
  endfunction

  function automatic int steps_per_word(logic [1:0] prec);
    case (prec)
      INT8:    return 4;
      INT4:    return 2;
      default: return 1;
    endcase
  endfunction

  function automatic int k_per_tile(logic [1:0] prec);
    return COLUMNS * elements(prec);
  endfunction

  function automatic int macs_per_step(logic [1:0] prec);
    return COLUMNS * ROWS * elements(prec);
  endfunction

  function automatic string prec_name(logic [1:0] prec);
    case (prec)
      INT8:    return "INT8";
      INT4:    return "INT4";
      INT2:    return "INT2";
      default: return "PREC3";
    endcase
  endfunction

  function automatic int ceil_div(int a, int b);
    return (a + b - 1) / b;
  endfunction

  // ==========================================================================
  // Pseudo-random source
  // ==========================================================================

  // Own generator, so that a seed gives the same stimulus in every simulator.
  class mxu_random;
    logic [63:0] state;

    function new(longint unsigned seed = 1);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      repeat (4)
        void'(next());
    endfunction

    function logic [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int range(int low, int high);
      logic [63:0] span;
      span = 64'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [255:0] word();
      logic [255:0] value;
      for (int i = 0; i < 4; i++)
        value[64*i +: 64] = next();
      return value;
    endfunction
  endclass

  // ==========================================================================
  // Layer: one descriptor with its operands
  // ==========================================================================

  typedef struct {
    int m;
    int n;
    int k;
    int steps;
    int chunk;
  } tile_t;

  typedef struct {
    int m;
    int n;
    int k_first;
    int k_count;
    int words;
    int first_tile;
    int last_tile;
  } chunk_t;

  localparam int FILL_RANDOM  = 0;
  localparam int FILL_CORNERS = 1;
  localparam int FILL_EXTREME = 2;

  class mxu_layer;
    int          id;
    logic [1:0]  prec;
    bit          first;
    bit          last;
    int          m;
    int          kt;
    int          nt;
    logic [95:0] reserved;

    // Operands, two's complement elements: x[row*K + k], w[output*K + k]
    byte x[];
    byte w[];

    // Segment shape for a refused descriptor, and op_tlast injection
    int junk_beats;
    int tlast_beat;
    bit tlast_missing;

    tile_t  tiles[$];
    chunk_t chunks[$];

    function new(logic [1:0] prec, bit first, bit last, int m, int kt, int nt);
      this.prec          = prec;
      this.first         = first;
      this.last          = last;
      this.m             = m;
      this.kt            = kt;
      this.nt            = nt;
      this.reserved      = '0;
      this.junk_beats    = 3;
      this.tlast_beat    = -1;
      this.tlast_missing = 0;
    endfunction

    function logic [127:0] desc();
      logic [127:0] value;
      value          = '0;
      value[1:0]     = prec;
      value[2]       = first;
      value[3]       = last;
      value[15:4]    = 12'(m);
      value[23:16]   = 8'(kt);
      value[31:24]   = 8'(nt);
      value[127:32]  = reserved;
      return value;
    endfunction

    function string describe();
      return $sformatf("layer %0d %s M=%0d KT=%0d NT=%0d first=%0d last=%0d",
                       id, prec_name(prec), m, kt, nt, first, last);
    endfunction

    function int k_total();
      return kt * k_per_tile(prec);
    endfunction

    function int n_total();
      return nt * ROWS;
    endfunction

    function int m_tiles();
      return ceil_div(m, TILE_STEPS);
    endfunction

    function int tile_steps(int mt);
      if (mt < m_tiles() - 1)
        return TILE_STEPS;
      return m - TILE_STEPS * (m_tiles() - 1);
    endfunction

    function int words_per_tile(int mt);
      return ceil_div(tile_steps(mt), steps_per_word(prec));
    endfunction

    function int chunk_tiles(int mt);
      int fit;
      fit = PAIR_WORDS / words_per_tile(mt);
      return (kt < fit) ? kt : fit;
    endfunction

    function bit resident(int mt);
      return chunk_tiles(mt) == kt;
    endfunction

    function longint unsigned steps();
      return longint'(m) * nt * kt;
    endfunction

    function longint unsigned macs();
      return steps() * macs_per_step(prec);
    endfunction

    // Operands
    function void fill(mxu_random random, int mode = FILL_RANDOM);
      int high;
      int low;
      high = (1 << (element_bits(prec) - 1)) - 1;
      low  = -high - 1;
      x = new[m * k_total()];
      w = new[n_total() * k_total()];
      foreach (x[i])
        x[i] = byte'(pick(random, mode, low, high));
      foreach (w[i])
        w[i] = byte'(pick(random, mode, low, high));
    endfunction

    local function int pick(mxu_random random, int mode, int low, int high);
      case (mode)
        FILL_EXTREME: return random.chance(50) ? low : high;
        FILL_CORNERS: begin
          case (random.range(0, 5))
            0:       return low;
            1:       return high;
            2:       return -1;
            3:       return 0;
            4:       return 1;
            default: return random.range(low, high);
          endcase
        end
        default: return random.range(low, high);
      endcase
    endfunction

    // Tiles in issue order and the input chunks they read
    function void plan();
      tiles.delete();
      chunks.delete();
      for (int mt = 0; mt < m_tiles(); mt++) begin
        if (resident(mt)) begin
          chunk_t chunk;
          chunk.m          = mt;
          chunk.n          = -1;
          chunk.k_first    = 0;
          chunk.k_count    = kt;
          chunk.words      = kt * words_per_tile(mt);
          chunk.first_tile = tiles.size();
          for (int n = 0; n < nt; n++)
            for (int k = 0; k < kt; k++)
              tiles.push_back('{m: mt, n: n, k: k, steps: tile_steps(mt), chunk: chunks.size()});
          chunk.last_tile  = tiles.size() - 1;
          chunks.push_back(chunk);
        end
        else begin
          for (int n = 0; n < nt; n++) begin
            for (int group = 0; group < ceil_div(kt, chunk_tiles(mt)); group++) begin
              chunk_t chunk;
              chunk.m          = mt;
              chunk.n          = n;
              chunk.k_first    = group * chunk_tiles(mt);
              chunk.k_count    = (kt - chunk.k_first < chunk_tiles(mt)) ? kt - chunk.k_first : chunk_tiles(mt);
              chunk.words      = chunk.k_count * words_per_tile(mt);
              chunk.first_tile = tiles.size();
              for (int k = chunk.k_first; k < chunk.k_first + chunk.k_count; k++)
                tiles.push_back('{m: mt, n: n, k: k, steps: tile_steps(mt), chunk: chunks.size()});
              chunk.last_tile  = tiles.size() - 1;
              chunks.push_back(chunk);
            end
          end
        end
      end
    endfunction

    // Weight beat of row r for one tile
    function logic [255:0] weight_beat(int tile, int r);
      logic [255:0] beat;
      int           e;
      int           b;
      int           output_index;
      int           k_base;
      e            = elements(prec);
      b            = element_bits(prec);
      output_index = tiles[tile].n * ROWS + r;
      k_base       = tiles[tile].k * k_per_tile(prec);
      beat         = '0;
      for (int c = 0; c < COLUMNS; c++)
        for (int i = 0; i < e; i++)
          beat |= pack(w[output_index * k_total() + k_base + c * e + i], b, 32 * c + b * i);
      return beat;
    endfunction

    // Input word in chunk order
    function logic [255:0] input_word(int chunk, int word);
      logic [255:0] value;
      int           wpt;
      int           spw;
      int           slot_bits;
      int           field_bits;
      int           k;
      int           e;
      int           b;
      int           steps_here;
      wpt        = words_per_tile(chunks[chunk].m);
      spw        = steps_per_word(prec);
      slot_bits  = 256 / spw;
      field_bits = 32 / spw;
      e          = elements(prec);
      b          = element_bits(prec);
      k          = chunks[chunk].k_first + word / wpt;
      steps_here = tile_steps(chunks[chunk].m);
      value      = '0;
      for (int q = 0; q < spw; q++) begin
        int s;
        int row;
        s   = (word % wpt) * spw + q;
        row = chunks[chunk].m * TILE_STEPS + s;
        if (s < steps_here)
          for (int c = 0; c < COLUMNS; c++)
            for (int i = 0; i < e; i++)
              value |= pack(x[row * k_total() + k * k_per_tile(prec) + c * e + i], b,
                            q * slot_bits + c * field_bits + b * i);
      end
      return value;
    endfunction

    local function logic [255:0] pack(byte element, int bits, int position);
      logic [255:0] field;
      field = 256'(unsigned'(element) & ((1 << bits) - 1));
      return field << position;
    endfunction

    // Sum of one output over this layer's K
    function logic [31:0] dot(int row, int output_index);
      logic [31:0] sum;
      int          k_count;
      k_count = k_total();
      sum     = '0;
      for (int k = 0; k < k_count; k++)
        sum += 32'(int'(x[row * k_count + k]) * int'(w[output_index * k_count + k]));
      return sum;
    endfunction
  endclass

  // ==========================================================================
  // Device model
  // ==========================================================================

  typedef struct {
    logic [255:0] data;
    bit           last;
    int           layer;
    int           m;
    int           n;
    int           step;
    bit           layer_end;
  } result_t;

  class mxu_model;
    // Previous accepted descriptor
    bit          have_previous;
    bit          previous_last;
    logic [1:0]  previous_prec;
    int          previous_m;

    // Sums left open by a descriptor with LAST = 0
    logic [31:0] held[TILE_STEPS][ROWS];

    // Registers
    logic [31:0] scratch;
    bit          error_refused;
    bit          error_tlast;
    logic [31:0] refused_count;
    logic [31:0] done_count;
    logic [31:0] macs[3];
    logic [31:0] cycles[3];

    result_t     expected[$];
    int          next_id;

    function new();
      scratch = '0;
      next_id = 0;
      core_reset();
    endfunction

    function void core_reset();
      have_previous = 0;
      previous_last = 1;
      previous_prec = INT8;
      previous_m    = 0;
      error_refused = 0;
      error_tlast   = 0;
      refused_count = '0;
      done_count    = '0;
      foreach (macs[i]) begin
        macs[i]   = '0;
        cycles[i] = '0;
      end
      expected.delete();
    endfunction

    function void apb_reset();
      scratch = '0;
    endfunction

    function void count_clear();
      foreach (macs[i]) begin
        macs[i]   = '0;
        cycles[i] = '0;
      end
    endfunction

    // Empty string when the descriptor is accepted, else the rule it breaks
    function string refusal(mxu_layer layer);
      if (layer.prec == 2'd3)
        return "PREC reserved";
      if (layer.m == 0)
        return "M zero";
      if (layer.kt == 0)
        return "KT zero";
      if (layer.nt == 0)
        return "NT zero";
      if (layer.reserved != '0)
        return "reserved bits set";
      if (!layer.last && layer.m > TILE_STEPS)
        return "LAST clear with M over 128";
      if (!layer.last && layer.nt != 1)
        return "LAST clear with NT over 1";
      if (!layer.first && !have_previous)
        return "FIRST clear with no previous descriptor";
      if (!layer.first && previous_last)
        return "FIRST clear after LAST set";
      if (!layer.first && layer.prec != previous_prec)
        return "FIRST clear with another PREC";
      if (!layer.first && layer.m != previous_m)
        return "FIRST clear with another M";
      if (layer.first && have_previous && !previous_last)
        return "FIRST set while sums are open";
      return "";
    endfunction

    // Takes a descriptor in acceptance order; returns 1 when accepted
    function bit submit(mxu_layer layer);
      layer.id = next_id++;
      if (refusal(layer) != "") begin
        error_refused = 1;
        refused_count++;
        return 0;
      end

      // A continuation covers the one output tile that is left open.
      if (!layer.first && layer.nt != 1)
        $fatal(1, "model: continuation with NT = %0d is not defined", layer.nt);

      layer.plan();
      if (layer.tlast_beat >= 0 || layer.tlast_missing)
        error_tlast = 1;

      for (int mt = 0; mt < layer.m_tiles(); mt++) begin
        for (int n = 0; n < layer.nt; n++) begin
          for (int s = 0; s < layer.tile_steps(mt); s++) begin
            logic [255:0] beat;
            for (int r = 0; r < ROWS; r++) begin
              logic [31:0] sum;
              sum = layer.dot(mt * TILE_STEPS + s, n * ROWS + r);
              if (!layer.first)
                sum += held[s][r];
              if (!layer.last)
                held[s][r] = sum;
              beat[32*r +: 32] = sum;
            end
            if (layer.last)
              expected.push_back('{data: beat, last: s == layer.tile_steps(mt) - 1, layer: layer.id,
                                   m: mt, n: n, step: s,
                                   layer_end: mt == layer.m_tiles() - 1 && n == layer.nt - 1 &&
                                              s == layer.tile_steps(mt) - 1});
          end
        end
      end

      macs[layer.prec]   += 32'(layer.macs());
      cycles[layer.prec] += 32'(layer.steps());
      done_count++;
      have_previous = 1;
      previous_last = layer.last;
      previous_prec = layer.prec;
      previous_m    = layer.m;
      return 1;
    endfunction

    // APB effects
    function void write(logic [11:0] address, logic [31:0] data);
      case (address)
        REG_SCRATCH: scratch = data;
        REG_CTRL:    if (data[0]) count_clear();
        REG_ERROR: begin
          if (data[ERROR_REFUSED])
            error_refused = 0;
          if (data[ERROR_TLAST])
            error_tlast = 0;
        end
        default: ;
      endcase
    endfunction

    function logic [31:0] error_value();
      logic [31:0] value;
      value                = '0;
      value[ERROR_REFUSED] = error_refused;
      value[ERROR_TLAST]   = error_tlast;
      return value;
    endfunction

    // Registers with a predictable value once the block is idle
    function logic [31:0] read(logic [11:0] address);
      case (address)
        REG_ID:            return ID_VALUE;
        REG_SCRATCH:       return scratch;
        REG_CTRL:          return '0;
        REG_STATUS:        return '0;
        REG_ERROR:         return error_value();
        REG_REFUSED_COUNT: return refused_count;
        REG_DONE_COUNT:    return done_count;
        REG_MACS_INT8:     return macs[INT8];
        REG_MACS_INT4:     return macs[INT4];
        REG_MACS_INT2:     return macs[INT2];
        REG_CYCLES_INT8:   return cycles[INT8];
        REG_CYCLES_INT4:   return cycles[INT4];
        REG_CYCLES_INT2:   return cycles[INT2];
        default:           return '0;
      endcase
    endfunction

    static function bit mapped(logic [11:0] address);
      case (address)
        REG_ID, REG_SCRATCH, REG_CTRL, REG_STATUS, REG_ERROR, REG_REFUSED_COUNT, REG_DONE_COUNT,
        REG_MACS_INT8, REG_MACS_INT4, REG_MACS_INT2,
        REG_CYCLES_INT8, REG_CYCLES_INT4, REG_CYCLES_INT2: return 1;
        default: return 0;
      endcase
    endfunction

    static function bit apb_side(logic [11:0] address);
      return address == REG_ID || address == REG_SCRATCH;
    endfunction
  endclass

endpackage
