// ----------------------------------------------------------------------------
// ckr_reg_file.sv  Core-side registers, counters and table channel
// ----------------------------------------------------------------------------

module ckr_reg_file
  import ckr_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_en,
  input  logic            req_sync,
  input  logic            status_seen,
  output logic            ack,
  input  logic [9:0]      held_addr,
  input  logic            held_write,
  input  logic [31:0]     held_wdata,
  output logic [31:0]     access_data,
  output logic            core_status,
  output logic [3:0]      node_x,
  output logic [3:0]      node_y,
  output logic [3:0]      node_z,
  output logic            table_en,
  output logic            policy,
  output logic            configured,
  output logic [15:0]     z_mask,
  output logic [15:0]     idle_time,
  output logic [11:0]     wake_time,
  output logic [5:0]      override_down,
  output logic [5:0]      override_awake,
  output logic [5:0]      override_lost,
  input  logic [5:0][2:0] link_state,
  input  logic [6:0]      ev_flit_out,
  input  logic [6:0]      ev_route_discard,
  input  logic [6:0][FLUSH_BITS-1:0] ev_flushed,
  input  logic [6:0]      ev_link_reset,
  input  logic [6:0]      ev_gen_tail,
  output logic            table_req,
  output logic            table_write,
  output logic [7:0]      table_index,
  output logic [31:0]     table_wdata,
  input  logic            table_ack,
  input  logic [31:0]     table_rdata
);

  localparam logic [2:0] STALE  = 3'd0;
  localparam logic [2:0] IDLE   = 3'd1;
  localparam logic [2:0] DECODE = 3'd2;
  localparam logic [2:0] ACCESS = 3'd3;
  localparam logic [2:0] TABLE  = 3'd4;
  localparam logic [2:0] ACK    = 3'd5;

  // Word addresses of the configuration registers
  localparam logic [9:0] NODE_WORD       = 10'd4;
  localparam logic [9:0] CTRL_WORD       = 10'd5;
  localparam logic [9:0] Z_MASK_WORD     = 10'd6;
  localparam logic [9:0] IDLE_TIME_WORD  = 10'd7;
  localparam logic [9:0] WAKE_TIME_WORD  = 10'd8;
  localparam logic [9:0] OVERRIDE_WORD   = 10'd9;
  localparam logic [9:0] LINK_STATE_WORD = 10'd10;

  logic [2:0]  state;
  logic [2:0]  state_next;
  logic        capture;
  logic        access_done;
  logic [9:0]  core_addr;
  logic        core_write;
  logic [31:0] core_wdata;
  logic [15:0] wdata_low_plus_one;
  logic [15:0] wdata_high_plus_one;
  logic [31:0] wdata_plus_one;
  logic        is_table;
  logic        is_counter;
  logic [3:0]  counter_port;
  logic [2:0]  counter_slot;
  logic        counter_write;
  logic [6:0]  port_select;
  logic [3:0]  kind_select;
  logic [1:0]  counter_kind;
  logic        write_strobe;
  logic        config_write;
  logic        ctrl_write;
  logic [31:0] read_value;
  logic [31:0] counter_value;
  logic        capture_clk;
  logic        data_clk;
  logic        config_clk;

  logic [6:0]  flit_event;
  logic [6:0]  discard_event;
  logic [6:0][FLUSH_BITS-1:0] flushed_event;
  logic [6:0]  link_reset_event;
  logic [6:0]  gen_tail_event;

  logic [6:0][31:0] flits_out;
  logic [6:0][31:0] route_discards;
  logic [6:0][31:0] flushed;
  logic [6:0][15:0] link_resets;
  logic [6:0][15:0] gen_tails;

  // ==========================================================================
  // Reset status toward the APB side
  // ==========================================================================

  // Held after the release until the APB side's synchronised copy comes back
  // set, so that a reset far shorter than an APB period is still seen there
  // and ends any access left waiting for the core.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_status <= 1'b1;
    end else if (status_seen) begin
      core_status <= 1'b0;
    end
  end

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // A request still high from before a core reset is never served. STALE
  // waits for it to fall, and the APB side ends it with an error.
  assign capture     = (state == IDLE) & req_sync;
  assign is_table    = core_addr[9:8] == 2'b01;
  assign access_done = ((state == ACCESS) & ~is_table) | ((state == TABLE) & table_ack);

  always_comb begin
    state_next = state;
    case (state)
      STALE: begin
        if (~req_sync) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (req_sync) begin
          state_next = DECODE;
        end
      end
      DECODE: begin
        state_next = ACCESS;
      end
      ACCESS: begin
        if (is_table) begin
          state_next = TABLE;
        end else begin
          state_next = req_sync ? ACK : IDLE;
        end
      end
      TABLE: begin
        if (table_ack) begin
          state_next = req_sync ? ACK : IDLE;
        end
      end
      ACK: begin
        if (~req_sync) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = STALE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= STALE;
      ack       <= 1'b0;
      table_req <= 1'b0;
    end else begin
      state     <= state_next;
      ack       <= state_next == ACK;
      table_req <= state_next == TABLE;
    end
  end

  // The APB side holds these stable while req is high.
  ckr_clock_gate u_capture_gate (
    .clk     (clk),
    .en      (capture),
    .test_en (test_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    core_addr  <= held_addr;
    core_write <= held_write;
    core_wdata <= held_wdata;
  end

  assign table_write = core_write;
  assign table_index = core_addr[7:0];
  assign table_wdata = core_wdata;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  assign write_strobe = (state == ACCESS) & core_write;
  assign config_write = write_strobe & (core_addr >= NODE_WORD) & (core_addr <= OVERRIDE_WORD);

  ckr_clock_gate u_config_gate (
    .clk     (clk),
    .en      (config_write | ~rst_n),
    .test_en (test_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      node_x         <= 4'd0;
      node_y         <= 4'd0;
      node_z         <= 4'd0;
      table_en       <= 1'b0;
      policy         <= 1'b0;
      z_mask         <= 16'd0;
      idle_time      <= 16'd0;
      wake_time      <= 12'd16;
      override_down  <= 6'd0;
      override_awake <= 6'd0;
      override_lost  <= 6'd0;
    end else begin
      case (core_addr)
        NODE_WORD: begin
          node_x <= core_wdata[3:0];
          node_y <= core_wdata[7:4];
          node_z <= core_wdata[11:8];
        end
        CTRL_WORD: begin
          table_en <= core_wdata[0];
          policy   <= core_wdata[1];
        end
        Z_MASK_WORD: begin
          z_mask <= core_wdata[15:0];
        end
        IDLE_TIME_WORD: begin
          idle_time <= core_wdata[15:0];
        end
        WAKE_TIME_WORD: begin
          wake_time <= core_wdata[11:0];
        end
        OVERRIDE_WORD: begin
          override_down  <= core_wdata[5:0];
          override_awake <= core_wdata[13:8];
          override_lost  <= core_wdata[21:16];
        end
        default: begin
        end
      endcase
    end
  end

  // Ports stay closed after a core reset until firmware has written CTRL,
  // the last register of its bring-up order, so that no packet is routed
  // with the reset values of NODE and Z_MASK.
  assign ctrl_write = config_write & (core_addr == CTRL_WORD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      configured <= 1'b0;
    end else if (ctrl_write) begin
      configured <= 1'b1;
    end
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================

  // Events are registered here, and a count lags its event by one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_event       <= 7'd0;
      discard_event    <= 7'd0;
      flushed_event    <= '0;
      link_reset_event <= 7'd0;
      gen_tail_event   <= 7'd0;
    end else begin
      flit_event       <= ev_flit_out;
      discard_event    <= ev_route_discard;
      flushed_event    <= ev_flushed;
      link_reset_event <= ev_link_reset;
      gen_tail_event   <= ev_gen_tail;
    end
  end

  // Written value plus one, shared by every counter
  assign wdata_low_plus_one  = core_wdata[15:0] + 16'd1;
  assign wdata_high_plus_one = core_wdata[31:16] + 16'd1;
  assign wdata_plus_one      = {(&core_wdata[15:0]) ? wdata_high_plus_one : core_wdata[31:16], wdata_low_plus_one};

  // Counter select
  assign is_counter   = core_addr[9:6] == 4'b0001;
  assign counter_port = core_addr[5:2];
  assign counter_slot = core_addr[4:2];
  assign counter_kind = core_addr[1:0];

  // Counter write selects are decoded one cycle ahead, because each one
  // fans out to every bit of its counter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_write <= 1'b0;
      port_select   <= 7'd0;
      kind_select   <= 4'd0;
    end else if (state == DECODE) begin
      counter_write <= core_write & is_counter;
      for (int port = 0; port < 7; port++) begin
        port_select[port] <= counter_port == 4'(port);
      end
      for (int kind = 0; kind < 4; kind++) begin
        kind_select[kind] <= counter_kind == 2'(kind);
      end
    end
  end

  for (genvar port = 0; port < 7; port++) begin : g_port
    logic port_write;

    assign port_write = (state == ACCESS) & counter_write & port_select[port];

    ckr_event_counter #(.WIDTH(32)) u_flits_out (
      .clk                 (clk),
      .rst_n               (rst_n),
      .test_en             (test_en),
      .load                (port_write & kind_select[0]),
      .load_value          (core_wdata),
      .load_value_plus_one (wdata_plus_one),
      .increment           (flit_event[port]),
      .count               (flits_out[port])
    );

    ckr_event_counter #(.WIDTH(32)) u_route_discards (
      .clk                 (clk),
      .rst_n               (rst_n),
      .test_en             (test_en),
      .load                (port_write & kind_select[1]),
      .load_value          (core_wdata),
      .load_value_plus_one (wdata_plus_one),
      .increment           (discard_event[port]),
      .count               (route_discards[port])
    );

    ckr_flush_counter #(.WIDTH(32)) u_flushed (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_en    (test_en),
      .load       (port_write & kind_select[2]),
      .load_value (core_wdata),
      .amount     (flushed_event[port]),
      .count      (flushed[port])
    );

    ckr_event_counter #(.WIDTH(16)) u_link_resets (
      .clk                 (clk),
      .rst_n               (rst_n),
      .test_en             (test_en),
      .load                (port_write & kind_select[3]),
      .load_value          (core_wdata[15:0]),
      .load_value_plus_one (wdata_low_plus_one),
      .increment           (link_reset_event[port]),
      .count               (link_resets[port])
    );

    ckr_event_counter #(.WIDTH(16)) u_gen_tails (
      .clk                 (clk),
      .rst_n               (rst_n),
      .test_en             (test_en),
      .load                (port_write & kind_select[3]),
      .load_value          (core_wdata[31:16]),
      .load_value_plus_one (wdata_high_plus_one),
      .increment           (gen_tail_event[port]),
      .count               (gen_tails[port])
    );
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    counter_value = 32'd0;
    if (counter_port < 4'd7) begin
      case (counter_kind)
        2'd0: counter_value = flits_out[counter_slot];
        2'd1: counter_value = route_discards[counter_slot];
        2'd2: counter_value = flushed[counter_slot];
        default: counter_value = {gen_tails[counter_slot], link_resets[counter_slot]};
      endcase
    end
  end

  always_comb begin
    read_value = 32'd0;
    case (core_addr)
      NODE_WORD:       read_value = {20'd0, node_z, node_y, node_x};
      CTRL_WORD:       read_value = {30'd0, policy, table_en};
      Z_MASK_WORD:     read_value = {16'd0, z_mask};
      IDLE_TIME_WORD:  read_value = {16'd0, idle_time};
      WAKE_TIME_WORD:  read_value = {20'd0, wake_time};
      OVERRIDE_WORD:   read_value = {10'd0, override_lost, 2'd0, override_awake, 2'd0, override_down};
      LINK_STATE_WORD: begin
        for (int link = 0; link < 6; link++) begin
          read_value[4 * link +: 3] = link_state[link];
        end
      end
      default: begin
        if (is_counter) begin
          read_value = counter_value;
        end
      end
    endcase
  end

  // Access data register
  ckr_clock_gate u_data_gate (
    .clk     (clk),
    .en      (access_done),
    .test_en (test_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    access_data <= is_table ? table_rdata : read_value;
  end

endmodule
