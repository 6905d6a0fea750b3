// ----------------------------------------------------------------------------
// mxu_bank_roles.sv : psum bank role rotation and stream counters
// ----------------------------------------------------------------------------
module mxu_bank_roles
  import mxu_pkg::*;
#(
  parameter int FIRST_AHEAD = 1
)
(
  input  logic             clk,
  input  logic             rst,
  input  logic             check_rst,

  // Commands, as on the band's ctl pins
  input  logic             tile_start,
  input  logic             first,
  input  logic             last,
  input  logic             chained,
  input  logic [6:0]       steps,
  input  logic             drain,

  // Status for the next cycle, given this cycle's commands, except first_ok,
  // which covers a first tile FIRST_AHEAD cycles ahead
  output logic             first_ok,
  output logic             drain_ok,
  output logic             drain_last,
  output logic             idle,

  // Read stream
  output logic             read_valid,
  output logic [1:0]       read_bank,
  output logic [6:0]       read_step,
  output logic             read_bypass,
  output logic [3:0]       read_index,
  output logic             read_zero,

  // Write stream
  output logic             write_valid,
  output logic [1:0]       write_bank,
  output logic [6:0]       write_step,
  output logic             write_bypass,
  output logic [3:0]       write_index,

  // Drain and zero-fill
  output logic             drain_valid,
  output logic [1:0]       drain_bank,
  output logic [6:0]       drain_step,
  output logic             drain_end,
  output logic [3:0]       fill,
  output logic [3:0][6:0]  fill_step
);

  typedef enum logic [2:0] {
    ZERO,
    FILL,
    FREE,
    READ,
    WRITE,
    HELD,
    WAIT,
    DRAIN
  } role_t;

  // A first tile needs two banks that hold no undrained sums, so at most
  // three banks are ever queued for draining.
  localparam int QUEUE_DEPTH = 3;

  role_t       role_q      [4];
  role_t       role_next   [4];
  logic [3:0]  zero_read_q;
  logic [3:0]  zero_read_next;
  logic [3:0]  is_zero;
  logic [3:0]  is_free;

  // ==========================================================================
  // Bank choice for a new tile
  // ==========================================================================
  logic [1:0]  zero_pick;
  logic [1:0]  write_pick;
  logic [1:0]  new_read;
  logic [1:0]  new_write;
  logic [1:0]  tile_read_q;
  logic [1:0]  tile_write_q;
  logic [6:0]  tile_steps_q;
  logic        tile_last_q;
  logic        tile_chained_q;

  for (genvar k = 0; k < 4; k++) begin : g_kind
    assign is_zero[k] = (role_q[k] == ZERO);
    assign is_free[k] = (role_q[k] == FREE);
  end

  always_comb begin
    zero_pick = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (is_zero[k]) begin
        zero_pick = 2'(k);
      end
    end
  end

  // Lowest free bank, else the second-lowest zero bank
  always_comb begin
    write_pick = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (is_zero[k] && (2'(k) != zero_pick)) begin
        write_pick = 2'(k);
      end
    end
    for (int k = 3; k >= 0; k--) begin
      if (is_free[k]) begin
        write_pick = 2'(k);
      end
    end
  end

  assign new_read  = first ? zero_pick : tile_write_q;
  assign new_write = first ? write_pick : tile_read_q;

  always_ff @(posedge clk) begin
    if (tile_start) begin
      tile_read_q    <= new_read;
      tile_write_q   <= new_write;
      tile_steps_q   <= steps;
      tile_last_q    <= last;
      tile_chained_q <= chained;
    end
  end

  // ==========================================================================
  // Read stream
  // ==========================================================================
  logic        read_active_q;
  logic [6:0]  read_step_q;
  logic [6:0]  read_left_q;
  logic        read_chain_q;
  logic [6:0]  read_left;
  logic        read_chain;
  logic        read_end;
  logic        tile_last;
  logic        read_active_next;

  assign read_valid = tile_start || read_active_q;
  assign read_bank  = tile_start ? new_read : tile_read_q;
  assign read_step  = tile_start ? 7'd0 : read_step_q;
  assign read_left  = tile_start ? steps : read_left_q;
  assign read_chain = tile_start ? (!first && tile_chained_q) : read_chain_q;
  assign tile_last  = tile_start ? last : tile_last_q;

  // Chained continuation takes the last twelve steps from the bypass buffer
  assign read_bypass = read_chain && (read_left < 7'(BYPASS_WORDS));
  assign read_index  = read_left[3:0];
  assign read_zero   = tile_start ? first : zero_read_q[tile_read_q];
  assign read_end    = read_valid && (read_left == 7'd0);

  assign read_active_next = read_valid && (read_left != 7'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active_q <= 1'b0;
    end else begin
      read_active_q <= read_active_next;
    end
  end

  always_ff @(posedge clk) begin
    read_step_q <= read_step + 7'd1;
    read_left_q <= read_left - 7'd1;
    if (tile_start) begin
      read_chain_q <= read_chain;
    end
  end

  // ==========================================================================
  // Write stream, PSUM_LATENCY cycles behind the read stream
  // ==========================================================================
  // Tiles start at least MIN_TILE_GAP cycles apart, so the tile registers
  // still hold this tile when its write stream is loaded.
  logic        write_pending_q;
  logic [3:0]  write_wait_q;
  logic        write_load;
  logic        write_active_q;
  logic [6:0]  write_step_q;
  logic [6:0]  write_left_q;
  logic [1:0]  write_bank_q;
  logic [1:0]  write_read_q;
  logic        write_last_q;
  logic        write_chained_q;
  logic        write_end;
  logic        write_pending_next;
  logic        write_active_next;

  assign write_load         = write_pending_q && (write_wait_q == 4'd0);
  assign write_pending_next = tile_start || (write_pending_q && !write_load);
  assign write_active_next  = write_load || (write_active_q && !write_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending_q <= 1'b0;
      write_active_q  <= 1'b0;
    end else begin
      write_pending_q <= write_pending_next;
      write_active_q  <= write_active_next;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_start) begin
      write_wait_q <= 4'(PSUM_LATENCY - 2);
    end else begin
      write_wait_q <= write_wait_q - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_load) begin
      write_step_q    <= 7'd0;
      write_left_q    <= tile_steps_q;
      write_bank_q    <= tile_write_q;
      write_read_q    <= tile_read_q;
      write_last_q    <= tile_last_q;
      write_chained_q <= tile_chained_q;
    end else begin
      write_step_q    <= write_step_q + 7'd1;
      write_left_q    <= write_left_q - 7'd1;
    end
  end

  assign write_valid  = write_active_q;
  assign write_bank   = write_bank_q;
  assign write_step   = write_step_q;
  assign write_bypass = write_chained_q && (write_left_q < 7'(BYPASS_WORDS));
  assign write_index  = write_left_q[3:0];
  assign write_end    = write_active_q && (write_left_q == 7'd0);

  // ==========================================================================
  // Drain queue, oldest finished bank at entry 0
  // ==========================================================================
  logic [1:0]  queue_bank_q  [QUEUE_DEPTH];
  logic [6:0]  queue_steps_q [QUEUE_DEPTH];
  logic [1:0]  queue_count_q;
  logic [1:0]  queue_bank_next  [QUEUE_DEPTH];
  logic [6:0]  queue_steps_next [QUEUE_DEPTH];
  logic [1:0]  queue_count_next;
  logic [6:0]  drain_step_q;
  logic [6:0]  drain_step_next;
  logic        push;

  assign drain_valid = drain && (queue_count_q != 2'd0);
  assign drain_bank  = queue_bank_q[0];
  assign drain_step  = drain_step_q;
  assign drain_end   = drain_valid && (drain_step_q == queue_steps_q[0]);
  assign push        = write_end && write_last_q;

  always_comb begin
    logic [1:0] kept;
    kept = queue_count_q - 2'(drain_end);
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (drain_end && (i < QUEUE_DEPTH - 1)) begin
        queue_bank_next[i]  = queue_bank_q[i + 1];
        queue_steps_next[i] = queue_steps_q[i + 1];
      end else begin
        queue_bank_next[i]  = queue_bank_q[i];
        queue_steps_next[i] = queue_steps_q[i];
      end
      if (push && (2'(i) == kept)) begin
        queue_bank_next[i]  = write_bank_q;
        queue_steps_next[i] = write_step_q;
      end
    end
    queue_count_next = kept + 2'(push);
  end

  assign drain_step_next = drain_end ? 7'd0 : (drain_step_q + 7'(drain_valid));

  always_ff @(posedge clk) begin
    queue_bank_q  <= queue_bank_next;
    queue_steps_q <= queue_steps_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count_q <= 2'd0;
      drain_step_q  <= 7'd0;
    end else begin
      queue_count_q <= queue_count_next;
      drain_step_q  <= drain_step_next;
    end
  end

  // ==========================================================================
  // Bank roles
  // ==========================================================================
  logic [3:0]  fill_done;
  logic [3:0]  refill;
  logic [6:0]  fill_step_q [4];

  // The lowest free bank is filled while a higher one stays free, so the
  // next first tile still finds a write bank. No fill starts with a first
  // tile, which may take a free bank in the same cycle.
  for (genvar k = 0; k < 4; k++) begin : g_refill
    assign refill[k] = is_free[k] && !(tile_start && first) &&
                       ((is_free & 4'((1 << k) - 1)) == 4'd0) &&
                       ((is_free >> (k + 1)) != 4'd0);
  end

  // A last tile gives its read bank back at its last read, because nothing
  // reads or writes that bank again: a bank that was only read as a zero bank
  // is zero again at once, and any other one starts its fill. The write bank
  // waits for its last write.
  logic [1:0]  tile_write;

  assign tile_write = tile_start ? new_write : tile_write_q;

  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic read_released;
    logic write_waiting;
    logic still_zero;
    logic write_done;
    logic pair_done;
    logic fill_wrapped;

    assign read_released = read_end && tile_last && (read_bank == 2'(k));
    assign write_waiting = read_end && tile_last && (tile_write == 2'(k));
    assign still_zero    = tile_start ? first : zero_read_q[k];
    assign write_done    = write_end && (write_bank_q == 2'(k));
    assign pair_done     = write_done || (write_end && (write_read_q == 2'(k)));
    assign fill_wrapped  = (fill_step_q[k] == 7'(PSUM_WORDS - 1));

    assign fill[k]      = (role_q[k] == FILL);
    assign fill_step[k] = fill_step_q[k];
    assign fill_done[k] = fill[k] && fill_wrapped;

    always_comb begin
      role_next[k] = role_q[k];
      if (read_released) begin
        role_next[k] = still_zero ? ZERO : FILL;
      end else if (write_waiting) begin
        role_next[k] = WAIT;
      end else if (tile_start && (new_read == 2'(k))) begin
        role_next[k] = READ;
      end else if (tile_start && (new_write == 2'(k))) begin
        role_next[k] = WRITE;
      end else if (write_done && write_last_q) begin
        role_next[k] = DRAIN;
      end else if (pair_done && !write_last_q && !write_chained_q) begin
        role_next[k] = HELD;
      end else if (fill_done[k]) begin
        role_next[k] = ZERO;
      end else if (drain_end && (queue_bank_q[0] == 2'(k))) begin
        role_next[k] = FREE;
      end else if (refill[k]) begin
        role_next[k] = FILL;
      end
    end

    always_comb begin
      zero_read_next[k] = zero_read_q[k];
      if (tile_start && (new_read == 2'(k)) && first) begin
        zero_read_next[k] = 1'b1;
      end else if (tile_start && (new_write == 2'(k))) begin
        zero_read_next[k] = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        role_q[k]      <= FILL;
        zero_read_q[k] <= 1'b0;
        fill_step_q[k] <= 7'd0;
      end else begin
        role_q[k]      <= role_next[k];
        zero_read_q[k] <= zero_read_next[k];
        fill_step_q[k] <= fill_step_q[k] + 7'(fill[k]);
      end
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================
  // first_ok is formed from the registered roles and counts the zero banks
  // that a last read or a fill gives back within FIRST_AHEAD cycles. A bank
  // counts as free once its drain ends in this cycle, because later drain
  // steps depend on egress room. The verdict holds while no tile starts in
  // between, since fills always leave one free bank.
  logic       release_soon;
  logic [3:0] zero_soon;
  logic [3:0] clean_soon;
  logic [3:0] busy_next;

  assign release_soon = read_active_q && tile_last_q && (read_left_q < 7'(FIRST_AHEAD));

  for (genvar k = 0; k < 4; k++) begin : g_status
    assign zero_soon[k]  = is_zero[k] ||
                           (fill[k] && (fill_step_q[k] >= 7'(PSUM_WORDS - FIRST_AHEAD))) ||
                           (release_soon && zero_read_q[k] && (tile_read_q == 2'(k)));
    assign clean_soon[k] = zero_soon[k] || is_free[k] ||
                           (drain_end && (queue_bank_q[0] == 2'(k)));
    assign busy_next[k]  = (role_next[k] == FILL) || (role_next[k] == WAIT);
  end

  // One zero bank and a second bank that is zero or free
  always_comb begin
    logic [2:0] clean_count;
    clean_count = 3'd0;
    for (int k = 0; k < 4; k++) begin
      clean_count = clean_count + 3'(clean_soon[k]);
    end
    first_ok = !rst && (zero_soon != 4'd0) && (clean_count >= 3'd2);
  end

  assign drain_ok   = !rst && (queue_count_next != 2'd0);
  assign drain_last = drain_ok && (drain_step_next == queue_steps_next[0]);
  assign idle       = !rst && !read_active_next && !write_pending_next && !write_active_next &&
                      (busy_next == 4'd0) && (queue_count_next == 2'd0);

  // ==========================================================================
  // Checks
  // ==========================================================================
  // The checks also stay off while check_rst is high. In the band it is the
  // reset pin, because the reset register behind the pin starts from any
  // value in a gate-level simulation.
  a_queue_room : assert property (
    @(posedge clk) disable iff (rst || check_rst)
    push |-> (queue_count_q != 2'(QUEUE_DEPTH)) || drain_end
  );

  a_first_banks : assert property (
    @(posedge clk) disable iff (rst || check_rst)
    (tile_start && first) |-> is_zero[zero_pick] && (is_zero[write_pick] || is_free[write_pick]) &&
                              (write_pick != zero_pick)
  );

endmodule
