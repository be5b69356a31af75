// ----------------------------------------------------------------------------
// ckr_apb_slave.sv  APB slave and request side of the handshake
// ----------------------------------------------------------------------------

module ckr_apb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_in_reset,
  output logic        req,
  input  logic        ack_sync,
  output logic [9:0]  held_addr,
  output logic        held_write,
  output logic [31:0] held_wdata,
  input  logic [31:0] core_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h434B_5202;

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] REQUEST = 2'd1;
  localparam logic [1:0] RELEASE = 2'd2;
  localparam logic [1:0] SETTLE  = 2'd3;

  logic [1:0]  state;
  logic [1:0]  state_next;
  logic [1:0]  settle_count;
  logic        pending;
  logic [9:0]  word;
  logic        is_id;
  logic        is_status;
  logic        is_config;
  logic        is_counter;
  logic        is_table;
  logic        is_core;
  logic        is_mapped;
  logic        setup;
  logic        transfer;
  logic        handshake_free;
  logic        respond_local;
  logic        start_core;
  logic        core_done;
  logic        core_abort;
  logic        respond;
  logic        respond_error;
  logic [31:0] respond_data;
  logic        held_clk;
  logic        prdata_clk;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  assign word       = apb_paddr[11:2];
  assign is_id      = word == 10'd0;
  assign is_status  = word == 10'd1;
  assign is_config  = (word >= 10'd4) & (word <= 10'd10);
  assign is_counter = (word[9:6] == 4'b0001) & (word[5:2] <= 4'd6);
  assign is_table   = word[9:8] == 2'b01;
  assign is_core    = is_config | is_counter | is_table;
  assign is_mapped  = is_core | is_id | is_status;

  // ==========================================================================
  // Transfer control
  // ==========================================================================

  // A transfer is taken in its setup cycle, or later while the handshake is busy.
  assign setup          = apb_psel & ~apb_penable;
  assign transfer       = setup | pending;
  assign handshake_free = (state == IDLE) | ((state == RELEASE) & ~ack_sync);

  // Core registers answer at once with an error while the core is in reset.
  assign respond_local = transfer & (~is_core | core_in_reset);
  assign start_core    = transfer & is_core & ~core_in_reset & handshake_free;
  assign core_done     = (state == REQUEST) & ack_sync;
  assign core_abort    = (state == REQUEST) & ~ack_sync & core_in_reset;

  assign respond       = respond_local | core_done | core_abort;
  assign respond_error = core_abort | (respond_local & (~is_mapped | is_core));

  // Response data
  always_comb begin
    respond_data = 32'd0;
    if (core_done & ~held_write) begin
      respond_data = core_rdata;
    end else if (respond_local & ~apb_pwrite & is_id) begin
      respond_data = ID_VALUE;
    end else if (respond_local & ~apb_pwrite & is_status) begin
      respond_data = {31'd0, core_in_reset};
    end
  end

  // Handshake state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start_core) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (core_done) begin
          state_next = RELEASE;
        end else if (core_abort) begin
          state_next = SETTLE;
        end
      end
      RELEASE: begin
        if (start_core) begin
          state_next = REQUEST;
        end else if (~ack_sync) begin
          state_next = IDLE;
        end
      end
      default: begin
        if ((settle_count == 2'd2) & ~ack_sync) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // After a reset or an abort the core may still raise one late acknowledge,
  // so SETTLE waits for three clean samples before a new request. A transfer
  // left open by the reset is taken as pending and served after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= SETTLE;
      settle_count <= 2'd0;
      req          <= 1'b0;
      pending      <= apb_psel;
      apb_pready   <= 1'b0;
      apb_pslverr  <= 1'b0;
    end else begin
      state        <= state_next;
      settle_count <= ((state == SETTLE) & ~ack_sync) ? settle_count + 2'd1 : 2'd0;
      req          <= start_core | (req & ~core_done & ~core_abort);
      pending      <= transfer & ~respond_local & ~start_core;
      apb_pready   <= respond;
      apb_pslverr  <= respond & respond_error;
    end
  end

  // ==========================================================================
  // Held request and read data
  // ==========================================================================

  ckr_clock_gate u_held_gate (
    .clk     (clk),
    .en      (start_core),
    .test_en (test_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_addr  <= word;
    held_write <= apb_pwrite;
    held_wdata <= apb_pwdata;
  end

  ckr_clock_gate u_prdata_gate (
    .clk     (clk),
    .en      (respond | ~rst_n),
    .test_en (test_en),
    .gclk    (prdata_clk)
  );

  always_ff @(posedge prdata_clk) begin
    if (!rst_n) begin
      apb_prdata <= 32'd0;
    end else begin
      apb_prdata <= respond_data;
    end
  end

endmodule
