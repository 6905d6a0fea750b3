// ----------------------------------------------------------------------------
// mxu_ingress.sv : operand stream into input pairs and weight ring
// ----------------------------------------------------------------------------
module mxu_ingress
  import mxu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // Operand stream
  input  logic [WORD_BITS-1:0] op_tdata,
  input  logic                 op_tvalid,
  input  logic                 op_tlast,
  input  logic                 op_tdest,
  output logic                 op_tready,

  // Descriptor queue, ingress read port
  input  logic                 desc_available,
  input  logic                 desc_refused,
  input  logic [1:0]           desc_prec,
  input  logic [11:0]          desc_row_max,
  input  logic [7:0]           desc_k_max,
  input  logic [7:0]           desc_n_max,
  output logic                 desc_take,

  // Input pairs
  output logic [1:0]           pair_full,
  input  logic                 pair_release,
  input  logic                 pair_release_index,

  // Weight ring
  output logic [5:0]           slot_filled,
  input  logic [5:0]           slot_loaded,

  // Buffer writes
  output logic [1:0]           input_write,
  output logic                 weight_write,
  output logic [7:0]           write_addr,
  output logic [WORD_BITS-1:0] write_data,

  // Status
  output logic                 ingress_wait,
  output logic                 err_tlast,
  output logic                 busy
);

  // ==========================================================================
  // Port registers and skid buffer
  // ==========================================================================
  // The two entries are the port registers. The free entry at the write
  // pointer samples the pins every cycle, so op_tvalid loads only the valid
  // flags and pointers, and op_tready is decided a cycle ahead.
  logic [WORD_BITS-1:0] entry_data [2];
  logic                 entry_last [2];
  logic                 entry_dest [2];
  logic [1:0]           entry_valid;
  logic                 fill_pointer;
  logic                 head_pointer;
  logic                 ready_q;
  logic                 push;
  logic                 pop;
  logic                 ready_if_push;
  logic                 ready_if_idle;

  // ready_q is set in reset, so op_tready rises with the synchronizer's
  // release, when the skid buffer is empty.
  assign op_tready = ready_q & ~rst;
  assign push      = op_tvalid & ready_q;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if ((fill_pointer == e[0]) && !entry_valid[e]) begin
        entry_data[e] <= op_tdata;
        entry_last[e] <= op_tlast;
        entry_dest[e] <= op_tdest;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[e] <= 1'b0;
      end else if (push && (fill_pointer == e[0])) begin
        entry_valid[e] <= 1'b1;
      end else if (pop && (head_pointer == e[0])) begin
        entry_valid[e] <= 1'b0;
      end
    end
  end

  // Room for one more beat after this cycle's pop and push
  assign ready_if_push = (entry_valid == 2'b00) | ((entry_valid != 2'b11) & pop);
  assign ready_if_idle = (entry_valid != 2'b11) | pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_pointer <= 1'b0;
      head_pointer <= 1'b0;
      ready_q      <= 1'b1;
    end else begin
      if (push) begin
        fill_pointer <= ~fill_pointer;
      end
      if (pop) begin
        head_pointer <= ~head_pointer;
      end
      ready_q <= push ? ready_if_push : ready_if_idle;
    end
  end

  // The head's tags are kept in registers of their own, because the head
  // pointer's wide data select would otherwise lie on the pop decision.
  logic                 head_valid;
  logic                 head_last;
  logic                 head_dest;
  logic                 head_from_port;
  logic                 head_from_entry;
  logic [WORD_BITS-1:0] head_data;

  assign head_valid      = |entry_valid;
  assign head_from_entry = pop & (entry_valid == 2'b11);
  assign head_from_port  = push & ((entry_valid == 2'b00) | (pop & (entry_valid != 2'b11)));
  assign head_data       = entry_data[head_pointer];

  always_ff @(posedge clk) begin
    if (head_from_entry) begin
      head_last <= entry_last[~head_pointer];
      head_dest <= entry_dest[~head_pointer];
    end else if (head_from_port) begin
      head_last <= op_tlast;
      head_dest <= op_tdest;
    end
  end

  // ==========================================================================
  // Descriptor
  // ==========================================================================
  // A descriptor is taken in one cycle and sets up the counts in the next.
  logic        loading;
  logic        active;
  logic        refused;
  logic [1:0]  prec;
  logic [11:0] row_max;
  logic [7:0]  k_max;
  logic [7:0]  n_max;
  logic [6:0]  words_full;
  logic [6:0]  words_last;
  logic [6:0]  words_first;
  logic [4:0]  m_tiles;
  logic        descriptor_end;

  assign desc_take = ~active & ~loading & desc_available;
  assign m_tiles   = row_max[11:7];

  always_ff @(posedge clk) begin
    if (desc_take) begin
      refused <= desc_refused;
      prec    <= desc_prec;
      row_max <= desc_row_max;
      k_max   <= desc_k_max;
      n_max   <= desc_n_max;
    end
  end

  // Words per K tile, less one
  always_comb begin
    case (prec)
      PREC_INT8: begin
        words_full = 7'd31;
        words_last = {2'd0, row_max[6:2]};
      end
      PREC_INT4: begin
        words_full = 7'd63;
        words_last = {1'd0, row_max[6:1]};
      end
      default: begin
        words_full = 7'd127;
        words_last = row_max[6:0];
      end
    endcase
  end

  assign words_first = (m_tiles == '0) ? words_last : words_full;

  // ==========================================================================
  // Input beat count
  // ==========================================================================
  // A chunk takes K tiles while the next one still fits in the pair's 256
  // words. A chunk that holds every K tile of its m tile is kept for all
  // output tiles, so its inputs come once per m tile.
  logic [6:0] in_words;
  logic [6:0] in_word_left;
  logic [7:0] in_k_left;
  logic [7:0] in_n_left;
  logic [4:0] in_m_left;
  logic [7:0] in_addr;
  logic [8:0] in_next_base;
  logic       in_next_fits;
  logic       in_chunk_first;
  logic       in_done;
  logic       in_pair;

  logic [8:0] in_stride;
  logic [8:0] in_stride_last;
  logic [8:0] in_stride_full;
  logic [8:0] in_stride_next;
  logic [9:0] in_fits_sum;
  logic       in_tile_end;
  logic       in_chunk_end;
  logic       in_k_end;
  logic       in_mn_end;
  logic       in_final;
  logic       in_m_next_last;
  logic [6:0] in_words_next;

  assign in_stride_full = {2'd0, words_full} + 9'd1;
  assign in_stride_next = in_m_next_last ? in_stride_last : in_stride_full;
  assign in_fits_sum    = {1'b0, in_next_base} + {in_stride, 1'b0};
  assign in_tile_end    = (in_word_left == '0);
  assign in_k_end       = (in_k_left == '0);
  assign in_chunk_end   = in_tile_end & (in_k_end | ~in_next_fits);
  assign in_mn_end      = in_chunk_end & in_k_end & (in_chunk_first | (in_n_left == '0));
  assign in_final       = in_mn_end & (in_m_left == '0);
  assign in_m_next_last = (in_m_left == 5'd1);
  assign in_words_next  = in_m_next_last ? words_last : in_words;

  // ==========================================================================
  // Weight beat count
  // ==========================================================================
  logic [2:0] wt_row;
  logic [7:0] wt_k_left;
  logic [7:0] wt_n_left;
  logic [4:0] wt_m_left;
  logic       wt_done;
  logic       wt_final;
  logic       ring_full;

  assign wt_final  = (wt_row == 3'd7) & (wt_k_left == '0) & (wt_n_left == '0) & (wt_m_left == '0);
  assign ring_full = (slot_filled[5] != slot_loaded[5]) & (slot_filled[4:0] == slot_loaded[4:0]);

  // ==========================================================================
  // Head beat
  // ==========================================================================
  // A refused descriptor's beats are dropped through op_tlast. Beats beyond
  // the count of their destination are dropped and flagged.
  logic excess;
  logic blocked;
  logic take_input;
  logic take_weight;
  logic count_end;

  assign excess      = head_dest ? wt_done : in_done;
  assign blocked     = head_dest ? ring_full : pair_full[in_pair];
  assign pop         = head_valid & active & (refused | excess | ~blocked);
  assign take_input  = pop & ~refused & ~head_dest & ~in_done;
  assign take_weight = pop & ~refused & head_dest & ~wt_done;
  assign count_end   = (in_done | (take_input & in_final)) & (wt_done | (take_weight & wt_final));

  assign descriptor_end = refused ? (pop & head_last) : count_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      loading <= 1'b0;
      active  <= 1'b0;
    end else begin
      loading <= desc_take;
      if (loading) begin
        active <= 1'b1;
      end else if (descriptor_end) begin
        active <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Input sequence
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      in_done <= 1'b0;
      in_pair <= 1'b0;
    end else begin
      if (loading) begin
        in_done <= 1'b0;
      end else if (take_input && in_final) begin
        in_done <= 1'b1;
      end
      if (take_input && in_chunk_end) begin
        in_pair <= ~in_pair;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (loading) begin
      in_words       <= words_first;
      in_stride      <= {2'd0, words_first} + 9'd1;
      in_stride_last <= {2'd0, words_last} + 9'd1;
      in_word_left   <= words_first;
      in_k_left      <= k_max;
      in_n_left      <= n_max;
      in_m_left      <= m_tiles;
      in_addr        <= '0;
      in_next_base   <= {2'd0, words_first} + 9'd1;
      in_next_fits   <= 1'b1;
      in_chunk_first <= 1'b1;
    end else if (take_input) begin
      in_addr      <= in_addr + 1'b1;
      in_word_left <= in_word_left - 1'b1;
      if (in_tile_end) begin
        in_word_left <= in_words;
        in_k_left    <= in_k_left - 1'b1;
        in_next_base <= in_next_base + in_stride;
        in_next_fits <= (in_fits_sum <= 10'd256);
      end
      if (in_chunk_end) begin
        in_addr        <= '0;
        in_next_base   <= in_stride;
        in_next_fits   <= 1'b1;
        in_chunk_first <= in_k_end;
      end
      if (in_chunk_end && in_k_end) begin
        in_k_left <= k_max;
        if (in_mn_end) begin
          in_n_left    <= n_max;
          in_m_left    <= in_m_left - 1'b1;
          in_words     <= in_words_next;
          in_word_left <= in_words_next;
          in_stride    <= in_stride_next;
          in_next_base <= in_stride_next;
        end else begin
          in_n_left <= in_n_left - 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Weight sequence
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      wt_done     <= 1'b0;
      slot_filled <= '0;
    end else begin
      if (loading) begin
        wt_done <= 1'b0;
      end else if (take_weight && wt_final) begin
        wt_done <= 1'b1;
      end
      if (take_weight && (wt_row == 3'd7)) begin
        slot_filled <= slot_filled + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (loading) begin
      wt_row    <= '0;
      wt_k_left <= k_max;
      wt_n_left <= n_max;
      wt_m_left <= m_tiles;
    end else if (take_weight) begin
      wt_row <= wt_row + 1'b1;
      if (wt_row == 3'd7) begin
        wt_k_left <= wt_k_left - 1'b1;
        if (wt_k_left == '0) begin
          wt_k_left <= k_max;
          wt_n_left <= wt_n_left - 1'b1;
          if (wt_n_left == '0) begin
            wt_n_left <= n_max;
            wt_m_left <= wt_m_left - 1'b1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Pair state
  // ==========================================================================
  // A pair is full from its chunk's last word until the unpacker's last read
  // of the last tile that uses it.
  for (genvar p = 0; p < 2; p++) begin : g_pair
    always_ff @(posedge clk) begin
      if (rst) begin
        pair_full[p] <= 1'b0;
      end else if (take_input && in_chunk_end && (in_pair == p[0])) begin
        pair_full[p] <= 1'b1;
      end else if (pair_release && (pair_release_index == p[0])) begin
        pair_full[p] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Buffer write registers
  // ==========================================================================
  // Address and data follow the head every cycle and matter only with a
  // write enable, so the pop decision drives no wide enable.
  always_ff @(posedge clk) begin
    if (rst) begin
      input_write  <= 2'b00;
      weight_write <= 1'b0;
    end else begin
      input_write  <= {take_input & in_pair, take_input & ~in_pair};
      weight_write <= take_weight;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= head_dest ? {slot_filled[4:0], wt_row} : in_addr;
    write_data <= head_data;
  end

  // ==========================================================================
  // Status
  // ==========================================================================
  logic tlast_error;

  assign tlast_error = pop & ~refused & (excess | (head_last != count_end));

  always_ff @(posedge clk) begin
    if (rst) begin
      err_tlast    <= 1'b0;
      ingress_wait <= 1'b0;
    end else begin
      err_tlast    <= tlast_error;
      ingress_wait <= head_valid & ~pop;
    end
  end

  assign busy = loading | active | (|entry_valid);

endmodule
