// ----------------------------------------------------------------------------
// mxu_band_ctrl.sv : psum bank ports, bypass buffer and read select
// ----------------------------------------------------------------------------
module mxu_band_ctrl
  import mxu_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             check_rst,

  // Registered commands
  input  logic             tile_start,
  input  logic             first,
  input  logic             last,
  input  logic             chained,
  input  logic [6:0]       steps,
  input  logic             drain,

  // Psum banks
  output logic [3:0]       bank_ce,
  output logic [3:0]       bank_we,
  output logic [3:0][6:0]  bank_addr,
  output logic [3:0][63:0] bank_wdata,
  input  logic [3:0][63:0] bank_rdata,

  // Datapath
  input  logic [63:0]      write_data,
  output logic [63:0]      read_data,
  output logic [63:0]      drain_word,
  output logic             drain_word_valid,
  output logic             drain_word_last
);

  // ==========================================================================
  // Roles and streams
  // ==========================================================================
  logic             read_valid;
  logic [1:0]       read_bank;
  logic [6:0]       read_step;
  logic             read_bypass;
  logic [3:0]       read_index;
  logic             read_zero;
  logic             write_valid;
  logic [1:0]       write_bank;
  logic [6:0]       write_step;
  logic             write_bypass;
  logic [3:0]       write_index;
  logic             drain_valid;
  logic [1:0]       drain_bank;
  logic [6:0]       drain_step;
  logic             drain_end;
  logic [3:0]       fill;
  logic [3:0][6:0]  fill_step;

  mxu_bank_roles u_roles (
    .clk          (clk),
    .rst          (rst),
    .check_rst    (check_rst),
    .tile_start   (tile_start),
    .first        (first),
    .last         (last),
    .chained      (chained),
    .steps        (steps),
    .drain        (drain),
    .first_ok     (),
    .drain_ok     (),
    .drain_last   (),
    .idle         (),
    .read_valid   (read_valid),
    .read_bank    (read_bank),
    .read_step    (read_step),
    .read_bypass  (read_bypass),
    .read_index   (read_index),
    .read_zero    (read_zero),
    .write_valid  (write_valid),
    .write_bank   (write_bank),
    .write_step   (write_step),
    .write_bypass (write_bypass),
    .write_index  (write_index),
    .drain_valid  (drain_valid),
    .drain_bank   (drain_bank),
    .drain_step   (drain_step),
    .drain_end    (drain_end),
    .fill         (fill),
    .fill_step    (fill_step)
  );

  // ==========================================================================
  // Bank ports
  // ==========================================================================
  logic [3:0] read_hit;
  logic [3:0] write_hit;
  logic [3:0] drain_hit;

  for (genvar k = 0; k < 4; k++) begin : g_port
    assign read_hit[k]  = read_valid && !read_bypass && (read_bank == 2'(k));
    assign write_hit[k] = write_valid && !write_bypass && (write_bank == 2'(k));
    assign drain_hit[k] = drain_valid && (drain_bank == 2'(k));

    // At most one source is active, so the address is a plain AND-OR
    assign bank_ce[k]    = read_hit[k] || write_hit[k] || drain_hit[k] || fill[k];
    assign bank_we[k]    = write_hit[k] || fill[k];
    assign bank_addr[k]  = ({7{read_hit[k]}}  & read_step)  |
                           ({7{write_hit[k]}} & write_step) |
                           ({7{drain_hit[k]}} & drain_step) |
                           ({7{fill[k]}}      & fill_step[k]);
    assign bank_wdata[k] = {64{write_hit[k]}} & write_data;
  end

  // ==========================================================================
  // Bypass buffer
  // ==========================================================================
  logic [63:0] bypass_q [BYPASS_WORDS];

  for (genvar i = 0; i < BYPASS_WORDS; i++) begin : g_bypass
    always_ff @(posedge clk) begin
      if (write_valid && write_bypass && (write_index == 4'(i))) begin
        bypass_q[i] <= write_data;
      end
    end
  end

  // ==========================================================================
  // Read data select, one edge after the address
  // ==========================================================================
  logic       select_bypass_q;
  logic [1:0] select_bank_q;
  logic [3:0] select_index_q;

  always_ff @(posedge clk) begin
    select_bypass_q <= read_bypass;
    select_bank_q   <= read_bank;
    select_index_q  <= read_index;
  end

  // Indexes past the buffer never occur and read as zero
  always_comb begin
    logic [63:0] bypass_word;
    bypass_word = '0;
    for (int i = 0; i < BYPASS_WORDS; i++) begin
      if (select_index_q == 4'(i)) begin
        bypass_word = bypass_q[i];
      end
    end
    read_data = select_bypass_q ? bypass_word : bank_rdata[select_bank_q];
  end

  // ==========================================================================
  // Drain select
  // ==========================================================================
  logic [1:0] drain_bank_q;

  always_ff @(posedge clk) begin
    drain_bank_q <= drain_bank;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_word_valid <= 1'b0;
      drain_word_last  <= 1'b0;
    end else begin
      drain_word_valid <= drain_valid;
      drain_word_last  <= drain_end;
    end
  end

  assign drain_word = bank_rdata[drain_bank_q];

  // ==========================================================================
  // Checks
  // ==========================================================================
  for (genvar k = 0; k < 4; k++) begin : g_check
    a_one_access : assert property (
      @(posedge clk) disable iff (rst || check_rst)
      $onehot0({read_hit[k], write_hit[k], drain_hit[k], fill[k]})
    );

    a_zero_filled : assert property (
      @(posedge clk) disable iff (rst || check_rst)
      (read_hit[k] && read_zero) |-> !fill[k]
    );
  end

  a_write_has_read : assert property (
    @(posedge clk) disable iff (rst || check_rst)
    write_valid |-> $past(read_valid, PSUM_LATENCY) && (write_step == $past(read_step, PSUM_LATENCY))
  );

  // A reset between the read and its write cancels the write
  a_read_gets_write : assert property (
    @(posedge clk) disable iff (rst || check_rst)
    ($past(read_valid, PSUM_LATENCY) &&
     !$past(rst, 1) && !$past(rst, 2)  && !$past(rst, 3)  && !$past(rst, 4)  &&
     !$past(rst, 5) && !$past(rst, 6)  && !$past(rst, 7)  && !$past(rst, 8)  &&
     !$past(rst, 9) && !$past(rst, 10) && !$past(rst, 11) && !$past(rst, 12)) |-> write_valid
  );

endmodule
