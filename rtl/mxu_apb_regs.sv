// ----------------------------------------------------------------------------
// mxu_apb_regs.sv : APB register map and core-domain handshake
// ----------------------------------------------------------------------------
module mxu_apb_regs
  import mxu_pkg::*;
(
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        stat_busy,
  input  logic        stat_desc_full,
  input  logic        stat_ingress_wait,
  input  logic        stat_egress_wait,
  input  logic        err_refused,
  input  logic        err_tlast,
  input  logic        desc_done,
  input  logic        step_valid,
  input  logic [1:0]  step_prec,
  input  logic        tile_cycle,
  input  logic [1:0]  tile_prec
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [3:0] REG_ID            = 4'h0;
  localparam logic [3:0] REG_SCRATCH       = 4'h1;
  localparam logic [3:0] REG_CTRL          = 4'h2;
  localparam logic [3:0] REG_STATUS        = 4'h3;
  localparam logic [3:0] REG_ERROR         = 4'h4;
  localparam logic [3:0] REG_REFUSED_COUNT = 4'h5;
  localparam logic [3:0] REG_DONE_COUNT    = 4'h6;
  localparam logic [3:0] REG_MACS_INT8     = 4'h8;
  localparam logic [3:0] REG_MACS_INT4     = 4'h9;
  localparam logic [3:0] REG_MACS_INT2     = 4'hA;
  localparam logic [3:0] REG_CYCLES_INT8   = 4'hC;
  localparam logic [3:0] REG_CYCLES_INT4   = 4'hD;
  localparam logic [3:0] REG_CYCLES_INT2   = 4'hE;

  localparam logic [31:0] ID_VALUE = 32'h4C4D_5801;

  // Core ready rises 32 cycles after reset release. Requests are accepted only
  // from cycle 40 on, so that a request the APB side raised before it saw
  // ready fall is already visible and is left alone until it is withdrawn.
  localparam logic [5:0] READY_CYCLES = 6'd32;
  localparam logic [5:0] ARM_CYCLES   = 6'd40;

  typedef enum logic [1:0] {
    LINK_IDLE,
    LINK_LAUNCH,
    LINK_WAIT_ACK,
    LINK_WAIT_DROP
  } link_state_t;

  // Crossing signals
  logic        request;
  logic        request_sync;
  logic [3:0]  command_index;
  logic        command_write;
  logic [1:0]  command_data;
  logic [3:0]  core_index;
  logic        core_write;
  logic [1:0]  core_data;
  logic        core_ack;
  logic        ack_sync;
  logic        core_ready;
  logic        ready_sync;
  logic [31:0] core_rdata;
  logic [31:0] rdata_sync;

  // ==========================================================================
  // APB domain
  // ==========================================================================

  logic [3:0]  apb_index;
  logic        apb_in_range;
  logic        apb_local;
  logic        apb_core;
  logic [31:0] local_rdata;
  logic        setup_phase;
  logic        access_phase;
  logic        transfer_done;
  logic        core_pending;
  logic [31:0] scratch;
  link_state_t link_state;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  // Address decode
  assign apb_index    = apb_paddr[5:2];
  assign apb_in_range = (apb_paddr[11:6] == 6'd0) && (apb_paddr[1:0] == 2'd0);

  always_comb begin
    apb_local = 1'b0;
    apb_core  = 1'b0;
    if (apb_in_range) begin
      case (apb_index)
        REG_ID,
        REG_SCRATCH: begin
          apb_local = 1'b1;
        end
        REG_CTRL,
        REG_STATUS,
        REG_ERROR,
        REG_REFUSED_COUNT,
        REG_DONE_COUNT,
        REG_MACS_INT8,
        REG_MACS_INT4,
        REG_MACS_INT2,
        REG_CYCLES_INT8,
        REG_CYCLES_INT4,
        REG_CYCLES_INT2: begin
          apb_core = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    local_rdata = '0;
    if (apb_in_range && apb_index == REG_ID) begin
      local_rdata = ID_VALUE;
    end
    if (apb_in_range && apb_index == REG_SCRATCH) begin
      local_rdata = scratch;
    end
  end

  // Bus phases
  assign setup_phase   = apb_psel & ~apb_penable;
  assign access_phase  = apb_psel & apb_penable;
  assign transfer_done = access_phase & pready_q;
  assign core_pending  = access_phase & apb_core & ~pready_q;

  // Scratch register
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      scratch <= '0;
    end else if (transfer_done && apb_pwrite && apb_local && apb_index == REG_SCRATCH) begin
      scratch <= apb_pwdata;
    end
  end

  // Held command
  // Loaded one cycle ahead of the request, so that it is settled in the core
  // domain before the request is seen there.
  always_ff @(posedge apb_clk) begin
    if (link_state == LINK_IDLE && core_pending && ready_sync) begin
      command_index <= apb_index;
      command_write <= apb_pwrite;
      command_data  <= apb_pwdata[1:0];
    end
  end

  // Response and request link
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      link_state <= LINK_IDLE;
      request    <= 1'b0;
      pready_q   <= 1'b0;
      pslverr_q  <= 1'b0;
      prdata_q   <= '0;
    end else begin
      if (transfer_done) begin
        pready_q  <= 1'b0;
        pslverr_q <= 1'b0;
        prdata_q  <= '0;
      end

      // APB-side registers and unmapped addresses answer without wait states.
      // An access phase whose setup fell into the reset is answered one cycle
      // late instead of waiting for ever.
      if ((setup_phase || (access_phase && !pready_q)) && !apb_core) begin
        pready_q  <= 1'b1;
        pslverr_q <= ~apb_local;
        prdata_q  <= local_rdata;
      end

      case (link_state)
        LINK_IDLE: begin
          if (core_pending && !ready_sync) begin
            pready_q  <= 1'b1;
            pslverr_q <= 1'b1;
          end else if (core_pending) begin
            link_state <= LINK_LAUNCH;
          end
        end

        // An acknowledge still high here comes from before an APB reset
        LINK_LAUNCH: begin
          if (!ready_sync) begin
            pready_q   <= 1'b1;
            pslverr_q  <= 1'b1;
            link_state <= LINK_IDLE;
          end else if (ack_sync) begin
            link_state <= LINK_WAIT_DROP;
          end else begin
            request    <= 1'b1;
            link_state <= LINK_WAIT_ACK;
          end
        end

        LINK_WAIT_ACK: begin
          if (!ready_sync) begin
            request    <= 1'b0;
            pready_q   <= 1'b1;
            pslverr_q  <= 1'b1;
            link_state <= LINK_WAIT_DROP;
          end else if (ack_sync) begin
            request    <= 1'b0;
            pready_q   <= 1'b1;
            prdata_q   <= rdata_sync;
            link_state <= LINK_WAIT_DROP;
          end
        end

        LINK_WAIT_DROP: begin
          if (core_pending && !ready_sync) begin
            pready_q  <= 1'b1;
            pslverr_q <= 1'b1;
          end
          if (!ack_sync) begin
            link_state <= LINK_IDLE;
          end
        end

        default: begin
          link_state <= LINK_IDLE;
        end
      endcase
    end
  end

  assign apb_pready  = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata  = prdata_q;

  // ==========================================================================
  // Clock-domain crossings
  // ==========================================================================

  mxu_sync #(.WIDTH(1)) u_request_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (request),
    .q   (request_sync)
  );

  mxu_sync #(.WIDTH(7)) u_command_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   ({command_index, command_write, command_data}),
    .q   ({core_index, core_write, core_data})
  );

  mxu_sync #(.WIDTH(1)) u_ack_sync (
    .clk (apb_clk),
    .rst (apb_rst),
    .d   (core_ack),
    .q   (ack_sync)
  );

  mxu_sync #(.WIDTH(1)) u_ready_sync (
    .clk (apb_clk),
    .rst (apb_rst),
    .d   (core_ready),
    .q   (ready_sync)
  );

  mxu_sync #(.WIDTH(32)) u_rdata_sync (
    .clk (apb_clk),
    .rst (1'b0),
    .d   (core_rdata),
    .q   (rdata_sync)
  );

  // ==========================================================================
  // Core domain
  // ==========================================================================

  logic [5:0]  ready_count;
  logic        ready_q;
  logic        armed;
  logic        busy;
  logic        serve;
  logic        write_strobe;
  logic        count_clear;
  logic [1:0]  error_clear;
  logic [31:0] read_value;

  logic [3:0]  status_q;
  logic        refused_event;
  logic        tlast_event;
  logic        done_event;
  logic        step_event;
  logic [1:0]  step_prec_q;
  logic        tile_event;
  logic [1:0]  tile_prec_q;

  logic [1:0]  error_q;
  logic [31:0] refused_count;
  logic [31:0] done_count;
  logic [25:0] macs_int8;
  logic [23:0] macs_int4;
  logic [21:0] macs_int2;
  logic [31:0] cycles_int8;
  logic [31:0] cycles_int4;
  logic [31:0] cycles_int2;

  // Ready level and request arming
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ready_count <= '0;
      ready_q     <= 1'b0;
      armed       <= 1'b0;
    end else begin
      if (ready_count != ARM_CYCLES) begin
        ready_count <= ready_count + 1'b1;
      end
      if (ready_count == READY_CYCLES - 1'b1) begin
        ready_q <= 1'b1;
      end
      if (ready_count == ARM_CYCLES && !request_sync) begin
        armed <= 1'b1;
      end
    end
  end

  // Ready falls with the core reset, on a core_clk edge for a core reset
  // alone and at once for the power-up reset. With core_clk stopped, a core
  // reset alone does not act, and ready stays as it was.
  assign core_ready = ready_q & ~core_rst;

  // Four-phase handshake
  // The access is made on the serve edge and the acknowledge follows one
  // cycle later, after the read data has settled.
  assign serve = armed & request_sync & ~busy;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      busy     <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      if (serve) begin
        busy <= 1'b1;
      end else if (!request_sync) begin
        busy <= 1'b0;
      end
      core_ack <= busy & request_sync;
    end
  end

  // Register writes
  assign write_strobe = serve & core_write;
  assign count_clear  = write_strobe & (core_index == REG_CTRL) & core_data[0];
  assign error_clear  = {2{write_strobe & (core_index == REG_ERROR)}} & core_data;

  // Event inputs
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      status_q      <= '0;
      refused_event <= 1'b0;
      tlast_event   <= 1'b0;
      done_event    <= 1'b0;
      step_event    <= 1'b0;
      tile_event    <= 1'b0;
    end else begin
      status_q      <= {stat_egress_wait, stat_ingress_wait, stat_desc_full, stat_busy};
      refused_event <= err_refused;
      tlast_event   <= err_tlast;
      done_event    <= desc_done;
      step_event    <= step_valid;
      tile_event    <= tile_cycle;
    end
  end

  always_ff @(posedge core_clk) begin
    step_prec_q <= step_prec;
    tile_prec_q <= tile_prec;
  end

  // Error flags
  // A new error in the cycle of its clear stays set.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      error_q <= '0;
    end else begin
      error_q <= (error_q & ~error_clear) | {tlast_event, refused_event};
    end
  end

  // Counters
  // The MACS counters step by 64, 256 and 1024, so their low bits are left out.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      refused_count <= '0;
      done_count    <= '0;
    end else begin
      if (refused_event) begin
        refused_count <= refused_count + 1'b1;
      end
      if (done_event) begin
        done_count <= done_count + 1'b1;
      end
    end
  end

  // COUNT_CLEAR clears the throughput counters only.
  always_ff @(posedge core_clk) begin
    if (core_rst || count_clear) begin
      macs_int8   <= '0;
      macs_int4   <= '0;
      macs_int2   <= '0;
      cycles_int8 <= '0;
      cycles_int4 <= '0;
      cycles_int2 <= '0;
    end else begin
      if (step_event && step_prec_q == PREC_INT8) begin
        macs_int8 <= macs_int8 + 1'b1;
      end
      if (step_event && step_prec_q == PREC_INT4) begin
        macs_int4 <= macs_int4 + 1'b1;
      end
      if (step_event && step_prec_q == PREC_INT2) begin
        macs_int2 <= macs_int2 + 1'b1;
      end
      if (tile_event && tile_prec_q == PREC_INT8) begin
        cycles_int8 <= cycles_int8 + 1'b1;
      end
      if (tile_event && tile_prec_q == PREC_INT4) begin
        cycles_int4 <= cycles_int4 + 1'b1;
      end
      if (tile_event && tile_prec_q == PREC_INT2) begin
        cycles_int2 <= cycles_int2 + 1'b1;
      end
    end
  end

  // Read data
  always_comb begin
    case (core_index)
      REG_STATUS:        read_value = {28'd0, status_q};
      REG_ERROR:         read_value = {30'd0, error_q};
      REG_REFUSED_COUNT: read_value = refused_count;
      REG_DONE_COUNT:    read_value = done_count;
      REG_MACS_INT8:     read_value = {macs_int8, 6'd0};
      REG_MACS_INT4:     read_value = {macs_int4, 8'd0};
      REG_MACS_INT2:     read_value = {macs_int2, 10'd0};
      REG_CYCLES_INT8:   read_value = cycles_int8;
      REG_CYCLES_INT4:   read_value = cycles_int4;
      REG_CYCLES_INT2:   read_value = cycles_int2;
      default:           read_value = '0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (serve) begin
      core_rdata <= read_value;
    end
  end

endmodule
