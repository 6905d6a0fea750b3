// ----------------------------------------------------------------------------
// mxu_tb_pkg.sv : operand segments and stream order for the testbench
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
package mxu_tb_pkg;
  import mxu_model_pkg::*;

  typedef struct {
    logic [255:0] data;
    bit           dest;
    bit           last;
    int           layer;
    bit           layer_start;
  } beat_t;

  // Merge policies for one segment. The first four keep the stream order,
  // the two breaks violate it on purpose.
  typedef enum int {
    ORDER_NATURAL,
    ORDER_INPUTS_AHEAD,
    ORDER_WEIGHTS_AHEAD,
    ORDER_RANDOM,
    ORDER_BREAK_INPUTS,
    ORDER_BREAK_WEIGHTS
  } order_t;

  function automatic string order_name(order_t order);
    case (order)
      ORDER_NATURAL:       return "natural";
      ORDER_INPUTS_AHEAD:  return "inputs-ahead";
      ORDER_WEIGHTS_AHEAD: return "weights-ahead";
      ORDER_RANDOM:        return "random";
      ORDER_BREAK_INPUTS:  return "break-inputs";
      default:             return "break-weights";
    endcase
  endfunction

  // Segments are built in a class so that the simulator compiles them once
  // instead of inlining them at every call.
  class mxu_segments;

    // Inputs of chunk c may go once every weight beat of the tiles reading
    // chunk c - lead is sent (lead 2 is the limit of the stream order).
    static function bit input_allowed(mxu_layer layer, int chunk, int weight_beats, int lead);
      int older;
      older = chunk - lead;
      if (older < 0)
        return 1;
      return weight_beats >= 8 * (layer.chunks[older].last_tile + 1);
    endfunction

    // Weights of tile t may go once the inputs of the chunk read by tile
    // t - WEIGHT_SLOTS are sent (natural order: its own chunk).
    static function bit weight_allowed(mxu_layer layer, int tile, int chunks_sent, bit natural);
      int older;
      if (natural)
        return chunks_sent > layer.tiles[tile].chunk;
      older = tile - WEIGHT_SLOTS;
      if (older < 0)
        return 1;
      return chunks_sent > layer.tiles[older].chunk;
    endfunction

    static function void build_segment(mxu_layer layer, bit accepted, order_t order,
                                       mxu_random random, ref beat_t segment[$]);
      beat_t beats[$];
      int    weight_total;
      int    weight_beats;
      int    chunk;
      int    word;
      bit    take_input;
      int    burst;

      // Refused descriptor: filler beats
      if (!accepted) begin
        for (int i = 0; i < layer.junk_beats; i++)
          beats.push_back('{data: random.word(), dest: random.chance(50), last: 0,
                            layer: layer.id, layer_start: 0});
        finish_segment(layer, beats, segment);
        return;
      end

      weight_total = 8 * layer.tiles.size();
      weight_beats = 0;
      chunk        = 0;
      word         = 0;
      burst        = 0;
      take_input   = 1;
      while (weight_beats < weight_total || chunk < layer.chunks.size()) begin
        bit input_ok;
        bit weight_ok;
        input_ok  = chunk < layer.chunks.size();
        weight_ok = weight_beats < weight_total;
        case (order)
          ORDER_NATURAL: begin
            input_ok  = input_ok && input_allowed(layer, chunk, weight_beats, 1);
            weight_ok = weight_ok && weight_allowed(layer, weight_beats / 8, chunk, 1);
            take_input = input_ok;
          end
          ORDER_INPUTS_AHEAD: begin
            input_ok  = input_ok && input_allowed(layer, chunk, weight_beats, 2);
            weight_ok = weight_ok && weight_allowed(layer, weight_beats / 8, chunk, 0);
            take_input = input_ok;
          end
          ORDER_WEIGHTS_AHEAD: begin
            input_ok  = input_ok && input_allowed(layer, chunk, weight_beats, 2);
            weight_ok = weight_ok && weight_allowed(layer, weight_beats / 8, chunk, 0);
            take_input = !weight_ok;
          end
          ORDER_RANDOM: begin
            input_ok  = input_ok && input_allowed(layer, chunk, weight_beats, 2);
            weight_ok = weight_ok && weight_allowed(layer, weight_beats / 8, chunk, 0);
            if (burst == 0) begin
              take_input = random.chance(50);
              burst      = random.range(1, 40);
            end
            burst--;
            if (!input_ok)
              take_input = 0;
            if (!weight_ok)
              take_input = 1;
          end
          ORDER_BREAK_INPUTS:  take_input = input_ok;
          default:             take_input = !weight_ok;
        endcase
        if (!input_ok && !weight_ok)
          $fatal(1, "segment: no beat may follow for %s", layer.describe());

        if (take_input) begin
          beats.push_back('{data: layer.input_word(chunk, word), dest: 0, last: 0,
                            layer: layer.id, layer_start: 0});
          word++;
          if (word == layer.chunks[chunk].words) begin
            chunk++;
            word = 0;
          end
        end
        else begin
          beats.push_back('{data: layer.weight_beat(weight_beats / 8, weight_beats % 8), dest: 1,
                            last: 0, layer: layer.id, layer_start: 0});
          weight_beats++;
        end
      end
      finish_segment(layer, beats, segment);
    endfunction

    // op_tlast on the last beat, or where the layer asks for a mismatch
    static function void finish_segment(mxu_layer layer, ref beat_t beats[$],
                                        ref beat_t segment[$]);
      foreach (beats[i]) begin
        if (layer.tlast_missing)
          beats[i].last = 0;
        else if (layer.tlast_beat >= 0)
          beats[i].last = i == layer.tlast_beat;
        else
          beats[i].last = i == beats.size() - 1;
        beats[i].layer_start = i == 0;
        segment.push_back(beats[i]);
      end
    endfunction

    // Stream order check

    // Empty when the segment keeps the stream order, else the first offence
    static function string check_order(mxu_layer layer, ref beat_t segment[$]);
      int weight_beats;
      int chunk;
      int word;
      weight_beats = 0;
      chunk        = 0;
      word         = 0;
      foreach (segment[i]) begin
        if (segment[i].dest == 0) begin
          if (!input_allowed(layer, chunk, weight_beats, 2))
            return $sformatf("beat %0d: input of chunk %0d before the weights of chunk %0d", i, chunk, chunk - 2);
          word++;
          if (word == layer.chunks[chunk].words) begin
            chunk++;
            word = 0;
          end
        end
        else begin
          if (!weight_allowed(layer, weight_beats / 8, chunk, 0))
            return $sformatf("beat %0d: weights of tile %0d more than %0d tiles ahead of their inputs",
                             i, weight_beats / 8, WEIGHT_SLOTS);
          weight_beats++;
        end
      end
      return "";
    endfunction

    // Counted segment

    // Operands as the ingress counts them from a stream: the first input and
    // weight beats by destination, beats of a destination already complete
    // dropped, the descriptor ended on its count. The beats taken are removed
    // from the stream and unpacked into the layer, whose inputs and weights
    // must each be sent once (one m tile, resident inputs). Returns 1 where
    // op_tlast disagrees with the count.
    static function bit take_counted(mxu_layer layer, ref beat_t stream[$]);
      int inputs_total;
      int weights_total;
      int inputs;
      int weights;
      bit mismatch;
      layer.plan();
      if (layer.m_tiles() != 1 || !layer.resident(0))
        $fatal(1, "counted segment: %s sends an operand twice", layer.describe());
      layer.x = new[layer.m * layer.k_total()];
      layer.w = new[layer.n_total() * layer.k_total()];
      inputs_total  = layer.chunks[0].words;
      weights_total = 8 * layer.tiles.size();
      inputs        = 0;
      weights       = 0;
      mismatch      = 0;
      while (inputs < inputs_total || weights < weights_total) begin
        beat_t beat;
        if (stream.size() == 0)
          $fatal(1, "counted segment: %s runs past the stream", layer.describe());
        beat = stream.pop_front();
        if (!beat.dest && inputs < inputs_total) begin
          unpack_input(layer, 0, inputs, beat.data);
          inputs++;
        end
        else if (beat.dest && weights < weights_total) begin
          unpack_weight(layer, weights / 8, weights % 8, beat.data);
          weights++;
        end
        else
          mismatch = 1;
        if (beat.last != (inputs == inputs_total && weights == weights_total))
          mismatch = 1;
      end
      return mismatch;
    endfunction

    static function int element(logic [255:0] value, int bits, int position);
      logic [31:0] field;
      field = 32'((value >> position) & ((256'(1) << bits) - 1));
      if (field[bits - 1])
        return int'(field) - (1 << bits);
      return int'(field);
    endfunction

    static function void unpack_input(mxu_layer layer, int chunk, int word, logic [255:0] value);
      int wpt;
      int spw;
      int e;
      int b;
      int k;
      wpt = layer.words_per_tile(layer.chunks[chunk].m);
      spw = steps_per_word(layer.prec);
      e   = elements(layer.prec);
      b   = element_bits(layer.prec);
      k   = layer.chunks[chunk].k_first + word / wpt;
      for (int q = 0; q < spw; q++) begin
        int s;
        s = (word % wpt) * spw + q;
        if (s < layer.tile_steps(layer.chunks[chunk].m))
          for (int c = 0; c < COLUMNS; c++)
            for (int i = 0; i < e; i++)
              layer.x[s * layer.k_total() + k * k_per_tile(layer.prec) + c * e + i] =
                byte'(element(value, b, q * (256 / spw) + c * (32 / spw) + b * i));
      end
    endfunction

    static function void unpack_weight(mxu_layer layer, int tile, int r, logic [255:0] beat);
      int e;
      int b;
      int output_index;
      int k_base;
      e            = elements(layer.prec);
      b            = element_bits(layer.prec);
      output_index = layer.tiles[tile].n * ROWS + r;
      k_base       = layer.tiles[tile].k * k_per_tile(layer.prec);
      for (int c = 0; c < COLUMNS; c++)
        for (int i = 0; i < e; i++)
          layer.w[output_index * layer.k_total() + k_base + c * e + i] = byte'(element(beat, b, 32 * c + b * i));
    endfunction
  endclass

  // ==========================================================================
  // Sustained rate
  // ==========================================================================

  // Cycles from a layer's first result beat to its last when every tile
  // starts at the minimum spacing and nothing waits for operands or banks
  function automatic longint ideal_result_span(mxu_layer layer);
    longint span;
    int     steps;
    span = 0;
    for (int mt = 0; mt < layer.m_tiles(); mt++)
      for (int n = 0; n < layer.nt; n++) begin
        steps = layer.tile_steps(mt);
        if (mt > 0 || n > 0)
          span += longint'(layer.kt) * ((steps > 23) ? steps : 23);
      end
    return span + steps;
  endfunction

  // One-word cause for a layer below the peak rate at the ports: operand
  // beats beyond one a step, tiles waiting for a zero or drained bank,
  // tiles shorter than the spacing, a layer queued behind the one before,
  // or else the fill and drain latency of the layer itself.
  function automatic string rate_cause(mxu_layer layer, longint result_span, bit queued);
    longint unsigned beats;
    longint          ideal;
    bit              short_tile;
    beats      = 0;
    short_tile = 0;
    foreach (layer.chunks[i])
      beats += layer.chunks[i].words;
    beats += 8 * layer.tiles.size();
    foreach (layer.tiles[i])
      if (layer.tiles[i].steps < 23)
        short_tile = 1;
    ideal = ideal_result_span(layer);
    if (beats > layer.steps())
      return "ingress";
    if (result_span > ideal + ideal / 20 + 30)
      return "banks";
    if (short_tile)
      return "spacing";
    if (queued)
      return "queued";
    return "latency";
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  typedef struct {
    logic [127:0] data;
    int           layer;
  } descriptor_t;

  // Layers in acceptance order, with the descriptor and operand queues that
  // the port drivers empty
  class mxu_stimulus;
    mxu_model    model;
    mxu_random   random;
    mxu_layer    layers[int];
    descriptor_t desc_queue[$];
    beat_t       op_queue[$];
    int          errors;

    function new(int unsigned seed = 1);
      model  = new();
      random = new(seed);
      errors = 0;
    endfunction

    function void complain(string message);
      errors++;
      $display("[%0t] ERROR %s", $realtime, message);
    endfunction

    function mxu_layer make_layer(logic [1:0] prec, bit first, bit last, int m, int kt, int nt,
                                  int fill_mode = FILL_RANDOM);
      mxu_layer layer;
      layer = new(prec, first, last, m, kt, nt);
      if (prec != 2'd3)
        layer.fill(random, fill_mode);
      return layer;
    endfunction

    // Queues one descriptor and its segment; returns 1 when it will be accepted
    function bit send(mxu_layer layer, order_t order = ORDER_NATURAL, bit full_segment = 0);
      beat_t segment[$];
      bit    accepted;
      string offence;
      accepted = model.submit(layer);
      layers[layer.id] = layer;
      if (!accepted && full_segment) begin
        layer.plan();
        mxu_segments::build_segment(layer, 1, order, random, segment);
      end
      else
        mxu_segments::build_segment(layer, accepted, order, random, segment);
      if (accepted && order <= ORDER_RANDOM) begin
        offence = mxu_segments::check_order(layer, segment);
        if (offence != "")
          complain($sformatf("bench: %s segment of %s breaks the stream order: %s",
                             order_name(order), layer.describe(), offence));
      end
      desc_queue.push_back('{data: layer.desc(), layer: layer.id});
      foreach (segment[i])
        op_queue.push_back(segment[i]);
      return accepted;
    endfunction

    function void send_layer(logic [1:0] prec, bit first, bit last, int m, int kt, int nt,
                             order_t order = ORDER_NATURAL, int fill_mode = FILL_RANDOM);
      void'(send(make_layer(prec, first, last, m, kt, nt, fill_mode), order));
    endfunction

    // Queues a descriptor and its segment behind beats that the ingress will
    // count first. The model takes the operands as counted, and the beats
    // left over stay in the stream for the next descriptor.
    function void send_behind(mxu_layer layer, ref beat_t stream[$]);
      beat_t    segment[$];
      mxu_layer counted;
      layer.plan();
      mxu_segments::build_segment(layer, 1, ORDER_NATURAL, random, segment);
      foreach (segment[i])
        stream.push_back(segment[i]);
      counted = new(layer.prec, layer.first, layer.last, layer.m, layer.kt, layer.nt);
      if (mxu_segments::take_counted(counted, stream))
        model.error_tlast = 1;
      if (!model.submit(counted))
        complain($sformatf("bench: %s was meant to be accepted", counted.describe()));
      layer.id            = counted.id;
      layers[counted.id]  = counted;
      desc_queue.push_back('{data: layer.desc(), layer: counted.id});
      foreach (segment[i]) begin
        segment[i].layer = counted.id;
        op_queue.push_back(segment[i]);
      end
    endfunction

    function void send_refused(mxu_layer layer, int beats = 1);
      layer.junk_beats = beats;
      if (send(layer))
        complain($sformatf("bench: %s was meant to be refused", layer.describe()));
    endfunction

    function void discard();
      desc_queue.delete();
      op_queue.delete();
      model.core_reset();
    endfunction

    function bit drained();
      return desc_queue.size() == 0 && op_queue.size() == 0 && model.expected.size() == 0;
    endfunction
  endclass

endpackage
