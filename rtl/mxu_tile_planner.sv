// ----------------------------------------------------------------------------
// mxu_tile_planner.sv : descriptors to tiles and band commands
// ----------------------------------------------------------------------------
module mxu_tile_planner
  import mxu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // Descriptor port
  input  logic [127:0]         desc_data,
  input  logic                 desc_valid,
  output logic                 desc_ready,

  // Descriptor queue, ingress read port
  output logic                 ingress_desc_available,
  output logic                 ingress_desc_refused,
  output logic [1:0]           ingress_desc_prec,
  output logic [11:0]          ingress_desc_row_max,
  output logic [7:0]           ingress_desc_k_max,
  output logic [7:0]           ingress_desc_n_max,
  input  logic                 ingress_desc_take,

  // Input pairs and weight loader
  input  logic [1:0]           pair_full,
  input  logic                 weights_ready,
  output logic                 load_arm,
  output logic                 tile_issue,

  // Unpacker command
  output logic                 tile_go,
  output logic [STEP_BITS-1:0] tile_steps,
  output logic [7:0]           tile_base,
  output logic                 tile_pair,
  output logic [1:0]           tile_prec,
  output logic                 tile_release,
  output logic                 tile_final,
  input  logic                 final_step,

  // Drain
  input  logic                 drain_step,
  output logic                 drain_ok,
  input  logic                 tile_drained,
  input  logic                 tile_sent,

  // Band 0 commands
  output logic                 ctl_tile_start,
  output logic                 ctl_first,
  output logic                 ctl_last,
  output logic                 ctl_chained,
  output logic [STEP_BITS-1:0] ctl_steps,
  output logic                 ctl_drain,

  // Status
  output logic                 desc_full,
  output logic                 err_refused,
  output logic                 desc_done,
  output logic                 busy
);

  localparam int QUEUE_DEPTH = 4;

  // Cycles from a tile's issue to the arming of the next weight load, so that
  // the load's first word enters band 0 twelve cycles after the tile's first
  // step and the next tile can start 23 cycles after this one.
  localparam logic [4:0] ARM_DELAY = 5'd14;

  // Issue runs this many cycles ahead of the commands: the unpacker's
  // command register and its read pipeline.
  localparam int LEAD = 5;

  // ==========================================================================
  // Descriptor port and checks
  // ==========================================================================
  logic [127:0] port_data;
  logic         port_valid;
  logic         ready_q;
  logic         take;

  // ready_q is set in reset, so desc_ready rises with the synchronizer's
  // release, when the queue is empty.
  assign desc_ready = ready_q & ~rst;
  assign take       = desc_valid & ready_q;

  always_ff @(posedge clk) begin
    port_data <= desc_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= take;
    end
  end

  logic [1:0]  field_prec;
  logic        field_first;
  logic        field_last;
  logic [11:0] field_rows;
  logic [7:0]  field_ktiles;
  logic [7:0]  field_ntiles;
  logic        held;
  logic [1:0]  held_prec;
  logic [11:0] held_rows;
  logic        refuse;

  assign field_prec   = port_data[1:0];
  assign field_first  = port_data[2];
  assign field_last   = port_data[3];
  assign field_rows   = port_data[15:4];
  assign field_ktiles = port_data[23:16];
  assign field_ntiles = port_data[31:24];

  // Refusal rules
  // A continuing descriptor must also cover a single output tile, because
  // the held sums belong to one.
  always_comb begin
    refuse = 1'b0;
    if ((field_prec == 2'd3) || (field_rows == '0) || (field_ktiles == '0) || (field_ntiles == '0)) begin
      refuse = 1'b1;
    end
    if (port_data[127:32] != '0) begin
      refuse = 1'b1;
    end
    if (!field_last && ((field_rows > 12'd128) || (field_ntiles != 8'd1))) begin
      refuse = 1'b1;
    end
    if (!field_first && (!held || (held_prec != field_prec) || (held_rows != field_rows) || (field_ntiles != 8'd1))) begin
      refuse = 1'b1;
    end
    if (field_first && held) begin
      refuse = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held        <= 1'b0;
      err_refused <= 1'b0;
    end else begin
      if (port_valid && !refuse) begin
        held <= ~field_last;
      end
      err_refused <= port_valid & refuse;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid && !refuse) begin
      held_prec <= field_prec;
      held_rows <= field_rows;
    end
  end

  // ==========================================================================
  // Descriptor queue
  // ==========================================================================
  // The ingress and the tile sequencer read it in order through their own
  // pointers. An entry is free once both have passed it.
  logic        queue_refused [QUEUE_DEPTH];
  logic [1:0]  queue_prec    [QUEUE_DEPTH];
  logic        queue_first   [QUEUE_DEPTH];
  logic        queue_last    [QUEUE_DEPTH];
  logic [11:0] queue_row_max [QUEUE_DEPTH];
  logic [7:0]  queue_k_max   [QUEUE_DEPTH];
  logic [7:0]  queue_n_max   [QUEUE_DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  ingress_pointer;
  logic [2:0]  tile_pointer;
  logic [2:0]  ingress_used;
  logic [2:0]  tile_used;
  logic [2:0]  used;
  logic        tile_desc_available;
  logic        tile_desc_take;

  always_ff @(posedge clk) begin
    if (port_valid) begin
      queue_refused[write_pointer[1:0]] <= refuse;
      queue_prec[write_pointer[1:0]]    <= field_prec;
      queue_first[write_pointer[1:0]]   <= field_first;
      queue_last[write_pointer[1:0]]    <= field_last;
      queue_row_max[write_pointer[1:0]] <= field_rows - 1'b1;
      queue_k_max[write_pointer[1:0]]   <= field_ktiles - 1'b1;
      queue_n_max[write_pointer[1:0]]   <= field_ntiles - 1'b1;
    end
  end

  assign ingress_used = write_pointer - ingress_pointer;
  assign tile_used    = write_pointer - tile_pointer;
  assign used         = (ingress_used > tile_used) ? ingress_used : tile_used;

  // desc_ready leaves room for the descriptor in the port register and one
  // taken in this cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer   <= '0;
      ingress_pointer <= '0;
      tile_pointer    <= '0;
      ready_q         <= 1'b1;
    end else begin
      if (port_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (ingress_desc_take) begin
        ingress_pointer <= ingress_pointer + 1'b1;
      end
      if (tile_desc_take) begin
        tile_pointer <= tile_pointer + 1'b1;
      end
      ready_q <= ({1'b0, used} + 4'(port_valid) + 4'(take)) < 4'(QUEUE_DEPTH);
    end
  end

  assign desc_full = (used == 3'(QUEUE_DEPTH));

  assign ingress_desc_available = (ingress_pointer != write_pointer);
  assign ingress_desc_refused   = queue_refused[ingress_pointer[1:0]];
  assign ingress_desc_prec      = queue_prec[ingress_pointer[1:0]];
  assign ingress_desc_row_max   = queue_row_max[ingress_pointer[1:0]];
  assign ingress_desc_k_max     = queue_k_max[ingress_pointer[1:0]];
  assign ingress_desc_n_max     = queue_n_max[ingress_pointer[1:0]];

  // ==========================================================================
  // Tile sequence
  // ==========================================================================
  // Order: m tile, then output tile n, then K tile k. Chunks are formed as in
  // the ingress, so both agree on where a pair's fill ends.
  logic                 loading;
  logic                 active;
  logic [1:0]           prec;
  logic                 desc_first;
  logic                 desc_last;
  logic [11:0]          row_max;
  logic [7:0]           k_max;
  logic [7:0]           n_max;
  logic [7:0]           k_left;
  logic [7:0]           n_left;
  logic [4:0]           m_left;
  logic                 k_first;
  logic [STEP_BITS-1:0] steps;
  logic [8:0]           stride;
  logic [8:0]           stride_last;
  logic [8:0]           stride_full;
  logic [8:0]           stride_next;
  logic [7:0]           base;
  logic [8:0]           next_base;
  logic                 next_fits;
  logic                 chunk_first;
  logic                 pair;

  logic [4:0]           m_tiles;
  logic [6:0]           words_full;
  logic [6:0]           words_last;
  logic [6:0]           words_first;
  logic                 issue;

  // A descriptor is taken in one cycle and sets up the tile counts in the
  // next. Refused ones are passed over.
  assign tile_desc_available = (tile_pointer != write_pointer);
  assign tile_desc_take      = ~active & ~loading & tile_desc_available;

  always_ff @(posedge clk) begin
    if (tile_desc_take) begin
      prec       <= queue_prec[tile_pointer[1:0]];
      desc_first <= queue_first[tile_pointer[1:0]];
      desc_last  <= queue_last[tile_pointer[1:0]];
      row_max    <= queue_row_max[tile_pointer[1:0]];
      k_max      <= queue_k_max[tile_pointer[1:0]];
      n_max      <= queue_n_max[tile_pointer[1:0]];
    end
  end

  assign m_tiles = row_max[11:7];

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

  // Current tile
  logic       tile_first;
  logic       tile_last;
  logic       tile_chained;
  logic       tile_continues;
  logic       desc_final;
  logic [9:0] fits_sum;
  logic       m_next_last;

  assign tile_first     = desc_first & k_first;
  assign tile_continues = ~desc_first & k_first;
  assign tile_last      = desc_last & (k_left == '0);
  assign tile_chained   = (k_left != '0);
  assign desc_final     = (k_left == '0) & (n_left == '0) & (m_left == '0);
  assign stride_full    = {2'd0, words_full} + 9'd1;
  assign stride_next    = m_next_last ? stride_last : stride_full;
  assign fits_sum       = {1'b0, next_base} + {stride, 1'b0};
  assign m_next_last    = (m_left == 5'd1);

  // The pair is released by its chunk's last tile, or for a chunk kept for
  // every output tile, by that tile of the last output tile.
  logic tile_releases;

  assign tile_releases = tile_chained ? ~next_fits : (~chunk_first | (n_left == '0));

  assign tile_issue = issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      loading <= 1'b0;
      active  <= 1'b0;
      pair    <= 1'b0;
    end else begin
      loading <= tile_desc_take & ~queue_refused[tile_pointer[1:0]];
      if (loading) begin
        active <= 1'b1;
      end else if (issue && desc_final) begin
        active <= 1'b0;
      end
      if (issue && tile_releases) begin
        pair <= ~pair;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (loading) begin
      k_left      <= k_max;
      n_left      <= n_max;
      m_left      <= m_tiles;
      k_first     <= 1'b1;
      steps       <= (m_tiles == '0) ? row_max[6:0] : 7'd127;
      stride      <= {2'd0, words_first} + 9'd1;
      stride_last <= {2'd0, words_last} + 9'd1;
      base        <= '0;
      next_base   <= {2'd0, words_first} + 9'd1;
      next_fits   <= 1'b1;
      chunk_first <= 1'b1;
    end else if (issue) begin
      if (tile_chained) begin
        k_left  <= k_left - 1'b1;
        k_first <= 1'b0;
        if (next_fits) begin
          base      <= next_base[7:0];
          next_base <= next_base + stride;
          next_fits <= (fits_sum <= 10'd256);
        end else begin
          base        <= '0;
          next_base   <= stride;
          next_fits   <= 1'b1;
          chunk_first <= 1'b0;
        end
      end else begin
        k_left      <= k_max;
        k_first     <= 1'b1;
        base        <= '0;
        next_base   <= stride;
        next_fits   <= 1'b1;
        chunk_first <= 1'b1;
        if (n_left != '0) begin
          n_left <= n_left - 1'b1;
        end else begin
          n_left    <= n_max;
          m_left    <= m_left - 1'b1;
          steps     <= m_next_last ? row_max[6:0] : 7'd127;
          stride    <= stride_next;
          next_base <= stride_next;
        end
      end
    end
  end

  // ==========================================================================
  // Issue rules
  // ==========================================================================
  // A tile issued here reaches the bands LEAD cycles later. The role mirror
  // judges a first tile LEAD + 1 cycles ahead, one cycle for first_ok_q, and
  // no other tile start can reach the mirror in between.
  logic                 first_ok;
  logic                 first_ok_q;
  logic                 roles_idle;
  logic [STEP_BITS-1:0] spacing_left;
  logic [7:0]           continue_left;
  logic [4:0]           arm_left;
  logic                 spacing_ok;
  logic                 continue_ok;

  assign issue = active & pair_full[pair] & weights_ready & spacing_ok
               & (~tile_first | first_ok_q) & (~tile_continues | continue_ok);

  always_ff @(posedge clk) begin
    if (rst) begin
      first_ok_q    <= 1'b0;
      spacing_left  <= '0;
      continue_left <= '0;
      spacing_ok    <= 1'b1;
      continue_ok   <= 1'b1;
      arm_left      <= '0;
      load_arm      <= 1'b0;
    end else begin
      first_ok_q <= first_ok;
      if (issue) begin
        spacing_left  <= (steps > 7'(MIN_TILE_GAP - 1)) ? steps : 7'(MIN_TILE_GAP - 1);
        continue_left <= {1'b0, steps} + 8'(PSUM_LATENCY);
        arm_left      <= ARM_DELAY - 1'b1;
      end else begin
        if (spacing_left != '0) begin
          spacing_left <= spacing_left - 1'b1;
        end
        if (continue_left != '0) begin
          continue_left <= continue_left - 1'b1;
        end
        if (arm_left != '0) begin
          arm_left <= arm_left - 1'b1;
        end
      end
      load_arm    <= (arm_left == 5'd1);
      spacing_ok  <= ~issue & (spacing_left <= 7'd1);
      continue_ok <= ~issue & (continue_left <= 8'd1);
    end
  end

  // ==========================================================================
  // Unpacker and band 0 commands
  // ==========================================================================
  // The first command stage also holds the unpacker's tile, so the issue
  // decision only loads these registers' enables.
  logic                 command_start   [LEAD];
  logic                 command_first   [LEAD];
  logic                 command_last    [LEAD];
  logic                 command_chained [LEAD];
  logic [STEP_BITS-1:0] command_steps   [LEAD];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < LEAD; i++) begin
        command_start[i] <= 1'b0;
      end
    end else begin
      command_start[0] <= issue;
      for (int i = 1; i < LEAD; i++) begin
        command_start[i] <= command_start[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tile_base          <= base;
    tile_pair          <= pair;
    tile_prec          <= prec;
    tile_release       <= tile_releases;
    tile_final         <= ~desc_last & desc_final;
    command_first[0]   <= tile_first;
    command_last[0]    <= tile_last;
    command_chained[0] <= tile_chained;
    command_steps[0]   <= steps;
    for (int i = 1; i < LEAD; i++) begin
      command_first[i]   <= command_first[i-1];
      command_last[i]    <= command_last[i-1];
      command_chained[i] <= command_chained[i-1];
      command_steps[i]   <= command_steps[i-1];
    end
  end

  assign tile_go        = command_start[0];
  assign tile_steps     = command_steps[0];
  assign ctl_tile_start = command_start[LEAD-1];
  assign ctl_first      = command_first[LEAD-1];
  assign ctl_last       = command_last[LEAD-1];
  assign ctl_chained    = command_chained[LEAD-1];
  assign ctl_steps      = command_steps[LEAD-1];
  assign ctl_drain      = drain_step;

  // Bank role mirror, fed with exactly the commands of band 0
  mxu_bank_roles #(
    .FIRST_AHEAD  (LEAD + 1)
  ) u_roles (
    .clk          (clk),
    .rst          (rst),
    .check_rst    (rst),
    .tile_start   (ctl_tile_start),
    .first        (ctl_first),
    .last         (ctl_last),
    .chained      (ctl_chained),
    .steps        (ctl_steps),
    .drain        (ctl_drain),
    .first_ok     (first_ok),
    .drain_ok     (drain_ok),
    .drain_last   (),
    .idle         (roles_idle),
    .read_valid   (),
    .read_bank    (),
    .read_step    (),
    .read_bypass  (),
    .read_index   (),
    .read_zero    (),
    .write_valid  (),
    .write_bank   (),
    .write_step   (),
    .write_bypass (),
    .write_index  (),
    .drain_valid  (),
    .drain_bank   (),
    .drain_step   (),
    .drain_end    (),
    .fill         (),
    .fill_step    ()
  );

  // ==========================================================================
  // Descriptor completion
  // ==========================================================================
  // Each output tile takes a mark at the issue of its last K tile, and a
  // descriptor with LAST = 1 is done when the tile's last beat has left the
  // result port. Between the two lie at most four tiles up to the drain's
  // join register, 16 in the egress buffer, one in the port register and one
  // in the transfer register, so 32 marks never fill. A descriptor that
  // keeps its sums is done at its last streamed step.
  localparam int DONE_DEPTH = 32;
  localparam int DONE_BITS  = $clog2(DONE_DEPTH);

  logic                 done_mark [DONE_DEPTH];
  logic [DONE_BITS:0]   done_write;
  logic [DONE_BITS:0]   done_joined;
  logic [DONE_BITS:0]   done_read;
  logic                 sent_done;
  logic                 final_pending;

  always_ff @(posedge clk) begin
    if (issue && tile_last) begin
      done_mark[done_write[DONE_BITS-1:0]] <= desc_final;
    end
  end

  assign sent_done = tile_sent & done_mark[done_read[DONE_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      done_write    <= '0;
      done_joined   <= '0;
      done_read     <= '0;
      desc_done     <= 1'b0;
      final_pending <= 1'b0;
    end else begin
      if (issue && tile_last) begin
        done_write <= done_write + 1'b1;
      end
      if (tile_drained) begin
        done_joined <= done_joined + 1'b1;
      end
      if (tile_sent) begin
        done_read <= done_read + 1'b1;
      end
      desc_done     <= sent_done | final_step | final_pending;
      final_pending <= (final_step | final_pending) & sent_done;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (issue && tile_last) |-> (done_write - done_read) != (DONE_BITS+1)'(DONE_DEPTH));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) tile_sent |-> (done_read != done_joined));

  logic commands_pending;

  always_comb begin
    commands_pending = 1'b0;
    for (int i = 0; i < LEAD; i++) begin
      commands_pending = commands_pending | command_start[i];
    end
  end

  assign busy = loading | active | port_valid | (used != '0) | ~roles_idle | (done_write != done_joined)
              | commands_pending;

endmodule
