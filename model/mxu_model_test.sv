// ----------------------------------------------------------------------------
// mxu_model_test.sv : hand-worked checks of the reference model
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module mxu_model_test;
  import mxu_model_pkg::*;
  import mxu_tb_pkg::*;

  int failures = 0;

  task automatic expect_equal(string what, logic [255:0] seen, logic [255:0] wanted);
    if (seen !== wanted) begin
      $display("MODEL FAIL %s: seen %h wanted %h", what, seen, wanted);
      failures++;
    end
  endtask

  function automatic logic [255:0] repeat_column(logic [31:0] field);
    logic [255:0] value;
    for (int c = 0; c < 8; c++)
      value[32*c +: 32] = field;
    return value;
  endfunction

  initial begin
    mxu_model     model;
    mxu_layer     layer;
    mxu_layer     second;
    mxu_random    random;
    result_t      result;
    beat_t        segment[$];
    logic [255:0] wanted;
    string        reason;

    model  = new();
    random = new(7);

    // ------------------------------------------------------------------------
    // INT8, M = 1, KT = 1, NT = 1
    // ------------------------------------------------------------------------
    // x = 1..8; rows 0..6 of W pick one element, row 7 is all -1
    layer = new(INT8, 1, 1, 1, 1, 1);
    layer.x = new[8];
    layer.w = new[64];
    foreach (layer.x[k])
      layer.x[k] = byte'(k + 1);
    foreach (layer.w[i])
      layer.w[i] = (i / 8 == 7) ? -8'sd1 : byte'(i / 8 == i % 8);
    expect_equal("INT8 descriptor", layer.desc(), 128'h0101_001C);
    void'(model.submit(layer));
    expect_equal("INT8 input word", layer.input_word(0, 0), 256'h0807_0605_0403_0201);
    expect_equal("INT8 weight row 3", layer.weight_beat(0, 3), 256'h1 << 96);
    expect_equal("INT8 weight row 7", layer.weight_beat(0, 7), repeat_column(32'h0000_00FF));
    result = model.expected.pop_front();
    expect_equal("INT8 result", result.data,
                 256'hFFFF_FFDC_0000_0007_0000_0006_0000_0005_0000_0004_0000_0003_0000_0002_0000_0001);
    expect_equal("INT8 result last", result.last, 1);
    expect_equal("INT8 beats", model.expected.size(), 0);

    // ------------------------------------------------------------------------
    // INT4, M = 3: two steps a word, x = 7, w = -8
    // ------------------------------------------------------------------------
    layer = new(INT4, 1, 1, 3, 1, 1);
    layer.x = new[3 * 32];
    layer.w = new[8 * 32];
    foreach (layer.x[i])
      layer.x[i] = 7;
    foreach (layer.w[i])
      layer.w[i] = -8;
    void'(model.submit(layer));
    expect_equal("INT4 words", layer.chunks[0].words, 2);
    expect_equal("INT4 word 0", layer.input_word(0, 0), {64{4'h7}});
    expect_equal("INT4 word 1", layer.input_word(0, 1), {32{4'h7}});
    expect_equal("INT4 weight", layer.weight_beat(0, 5), repeat_column(32'h0000_8888));
    for (int s = 0; s < 3; s++) begin
      result = model.expected.pop_front();
      expect_equal($sformatf("INT4 result %0d", s), result.data, repeat_column(32'hFFFF_F900));
      expect_equal($sformatf("INT4 last %0d", s), result.last, s == 2);
    end

    // ------------------------------------------------------------------------
    // INT2, M = 1: x = -1, w = 1 (row 2: w = -2)
    // ------------------------------------------------------------------------
    layer = new(INT2, 1, 1, 1, 1, 1);
    layer.x = new[128];
    layer.w = new[8 * 128];
    foreach (layer.x[i])
      layer.x[i] = -1;
    foreach (layer.w[i])
      layer.w[i] = (i / 128 == 2) ? -2 : 1;
    void'(model.submit(layer));
    expect_equal("INT2 word", layer.input_word(0, 0), '1);
    expect_equal("INT2 weight row 0", layer.weight_beat(0, 0), repeat_column(32'h5555_5555));
    expect_equal("INT2 weight row 2", layer.weight_beat(0, 2), repeat_column(32'hAAAA_AAAA));
    wanted = repeat_column(32'hFFFF_FF80);
    wanted[95:64] = 32'd256;
    result = model.expected.pop_front();
    expect_equal("INT2 result", result.data, wanted);

    // ------------------------------------------------------------------------
    // INT8 step slots: M = 6, step s in word s / 4, slot s % 4
    // ------------------------------------------------------------------------
    layer = new(INT8, 1, 1, 6, 1, 1);
    layer.x = new[6 * 8];
    layer.w = new[64];
    foreach (layer.x[i])
      layer.x[i] = byte'(16 * (i / 8) + i % 8);
    foreach (layer.w[i])
      layer.w[i] = 0;
    void'(model.submit(layer));
    expect_equal("INT8 slots word 0", layer.input_word(0, 0),
                 256'h3736_3534_3332_3130_2726_2524_2322_2120_1716_1514_1312_1110_0706_0504_0302_0100);
    expect_equal("INT8 slots word 1", layer.input_word(0, 1), 256'h5756_5554_5352_5150_4746_4544_4342_4140);
    model.expected.delete();

    // ------------------------------------------------------------------------
    // Second K tile lands in the next WPT words
    // ------------------------------------------------------------------------
    layer = new(INT8, 1, 1, 1, 2, 1);
    layer.x = new[16];
    layer.w = new[8 * 16];
    foreach (layer.x[i])
      layer.x[i] = byte'(i);
    foreach (layer.w[i])
      layer.w[i] = byte'((i % 16) >= 8 && (i / 16) == (i % 8));
    void'(model.submit(layer));
    expect_equal("INT8 K tile 1 word", layer.input_word(0, 1), 256'h0F0E_0D0C_0B0A_0908);
    expect_equal("INT8 K tile 1 weight", layer.weight_beat(1, 1), 256'h1 << 32);
    wanted = '0;
    for (int r = 0; r < 8; r++)
      wanted[32*r +: 32] = 32'(8 + r);
    result = model.expected.pop_front();
    expect_equal("INT8 two K tiles", result.data, wanted);

    // ------------------------------------------------------------------------
    // Tiling: INT2 M = 300, KT = 3, NT = 2
    // ------------------------------------------------------------------------
    // D = 128, 128, 44. Full tiles hold two K tiles a chunk, so they stream
    // two chunks per output tile; the short tile keeps all three resident.
    layer = new(INT2, 1, 1, 300, 3, 2);
    layer.fill(random);
    void'(model.submit(layer));
    expect_equal("tiling tiles", layer.tiles.size(), 18);
    expect_equal("tiling chunks", layer.chunks.size(), 9);
    expect_equal("tiling chunk 1 words", layer.chunks[1].words, 128);
    expect_equal("tiling last chunk words", layer.chunks[8].words, 132);
    expect_equal("tiling last chunk tiles", layer.chunks[8].last_tile - layer.chunks[8].first_tile, 5);
    expect_equal("tiling beats", model.expected.size(), 300 * 2);
    result = model.expected[128];
    expect_equal("tiling order", result.n, 1);
    result = model.expected[300 * 2 - 1];
    expect_equal("tiling end", result.layer_end, 1);
    begin
      result = model.expected[384 + 5];
      for (int r = 0; r < 8; r++)
        wanted[32*r +: 32] = layer.dot(128 + 5, 8 + r);
      expect_equal("tiling m 1 n 1 step 5", result.data, wanted);
    end
    model.expected.delete();

    // INT8, KT = 9: one chunk of eight K tiles and one of one, per output tile
    layer = new(INT8, 1, 1, 128, 9, 1);
    layer.fill(random);
    layer.plan();
    expect_equal("INT8 chunk tiles", layer.chunk_tiles(0), 8);
    expect_equal("INT8 chunks", layer.chunks.size(), 2);

    // ------------------------------------------------------------------------
    // Refusals and split K
    // ------------------------------------------------------------------------
    model.core_reset();
    layer = new(INT8, 0, 1, 4, 1, 1);
    check_refusal(model, layer, "FIRST clear with no previous descriptor");
    check_refusal(model, make(2'd3, 1, 1, 4, 1, 1), "PREC reserved");
    check_refusal(model, make(INT8, 1, 1, 0, 1, 1), "M zero");
    check_refusal(model, make(INT8, 1, 1, 4, 0, 1), "KT zero");
    check_refusal(model, make(INT8, 1, 1, 4, 1, 0), "NT zero");
    layer = new(INT8, 1, 1, 4, 1, 1);
    layer.reserved[95] = 1;
    check_refusal(model, layer, "reserved bits set");
    check_refusal(model, make(INT8, 1, 0, 129, 1, 1), "LAST clear with M over 128");
    check_refusal(model, make(INT8, 1, 0, 128, 1, 2), "LAST clear with NT over 1");

    layer = new(INT4, 1, 0, 5, 2, 1);
    layer.fill(random, FILL_EXTREME);
    check_refusal(model, layer, "");
    check_refusal(model, make(INT4, 1, 1, 5, 1, 1), "FIRST set while sums are open");
    check_refusal(model, make(INT8, 0, 1, 5, 1, 1), "FIRST clear with another PREC");
    check_refusal(model, make(INT4, 0, 1, 6, 1, 1), "FIRST clear with another M");
    second = new(INT4, 0, 0, 5, 1, 1);
    second.fill(random, FILL_EXTREME);
    check_refusal(model, second, "");
    begin
      mxu_layer third;
      third = new(INT4, 0, 1, 5, 3, 1);
      third.fill(random, FILL_CORNERS);
      check_refusal(model, third, "");
      for (int s = 0; s < 5; s++) begin
        result = model.expected.pop_front();
        for (int r = 0; r < 8; r++)
          wanted[32*r +: 32] = layer.dot(s, r) + second.dot(s, r) + third.dot(s, r);
        expect_equal($sformatf("split K step %0d", s), result.data, wanted);
      end
    end
    check_refusal(model, make(INT4, 0, 1, 5, 1, 1), "FIRST clear after LAST set");
    expect_equal("refused count", model.refused_count, 12);
    expect_equal("done count", model.done_count, 3);
    expect_equal("error", model.error_value(), 32'h1);
    model.write(REG_ERROR, 32'h1);
    expect_equal("error cleared", model.error_value(), 32'h0);
    expect_equal("MACS_INT4", model.read(REG_MACS_INT4), 256 * 5 * 6);
    expect_equal("CYCLES_INT4", model.read(REG_CYCLES_INT4), 5 * 6);

    // ------------------------------------------------------------------------
    // Stream order of built segments
    // ------------------------------------------------------------------------
    for (int order = ORDER_NATURAL; order <= ORDER_RANDOM; order++) begin
      layer = new(INT8, 1, 1, 8, 1, 40);
      layer.fill(random);
      layer.plan();
      segment.delete();
      mxu_segments::build_segment(layer, 1, order_t'(order), random, segment);
      reason = mxu_segments::check_order(layer, segment);
      if (reason != "") begin
        $display("MODEL FAIL %s order: %s", order_name(order_t'(order)), reason);
        failures++;
      end
      layer = new(INT2, 1, 1, 128, 6, 2);
      layer.fill(random);
      layer.plan();
      segment.delete();
      mxu_segments::build_segment(layer, 1, order_t'(order), random, segment);
      reason = mxu_segments::check_order(layer, segment);
      if (reason != "") begin
        $display("MODEL FAIL %s order: %s", order_name(order_t'(order)), reason);
        failures++;
      end
      expect_equal("segment beats", segment.size(), 6 * 2 * 128 + 8 * 12);
      expect_equal("segment last", segment[segment.size() - 1].last, 1);
    end

    // The check must see both breaks
    layer = new(INT8, 1, 1, 8, 1, 40);
    layer.fill(random);
    layer.plan();
    segment.delete();
    mxu_segments::build_segment(layer, 1, ORDER_BREAK_WEIGHTS, random, segment);
    if (mxu_segments::check_order(layer, segment) == "") begin
      $display("MODEL FAIL weight break not seen");
      failures++;
    end
    layer = new(INT2, 1, 1, 384, 1, 1);
    layer.fill(random);
    layer.plan();
    segment.delete();
    mxu_segments::build_segment(layer, 1, ORDER_BREAK_INPUTS, random, segment);
    if (mxu_segments::check_order(layer, segment) == "") begin
      $display("MODEL FAIL input break not seen");
      failures++;
    end

    if (failures == 0)
      $display("MODEL PASS");
    else
      $display("MODEL FAIL %0d checks", failures);
    $finish;
  end

  function automatic mxu_layer make(logic [1:0] prec, bit first, bit last, int m, int kt, int nt);
    mxu_layer layer;
    layer = new(prec, first, last, m, kt, nt);
    return layer;
  endfunction

  mxu_random filler = new(3);

  task automatic check_refusal(mxu_model model, mxu_layer layer, string wanted);
    string seen;
    seen = model.refusal(layer);
    if (seen != wanted) begin
      $display("MODEL FAIL refusal of %s: seen '%s' wanted '%s'", layer.describe(), seen, wanted);
      failures++;
    end
    if (layer.x.size() == 0)
      layer.fill(filler);
    void'(model.submit(layer));
  endtask

endmodule
