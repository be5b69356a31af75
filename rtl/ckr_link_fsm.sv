// ----------------------------------------------------------------------------
// ckr_link_fsm.sv  Power state machine of one network link
// ----------------------------------------------------------------------------

module ckr_link_fsm (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        phy_active,
  input  logic [15:0] idle_time,
  input  logic [11:0] wake_time,
  input  logic        override_down,
  input  logic        override_awake,
  input  logic        lost,
  input  logic        request,
  input  logic        vc_allocated,
  input  logic        credits_full,
  input  logic        leaving_empty,
  input  logic        heads_routed,
  output logic [2:0]  state,
  output logic [2:0]  route_state,
  output logic        sleep_req,
  output logic        wake_req,
  output logic        link_reset,
  output logic        link_up,
  output logic        link_fall,
  output logic        usable
);

  localparam logic [2:0] ACTIVE   = 3'd0;
  localparam logic [2:0] DRAINING = 3'd1;
  localparam logic [2:0] ASLEEP   = 3'd2;
  localparam logic [2:0] WAKING   = 3'd3;
  localparam logic [2:0] DOWN     = 3'd4;

  localparam logic [11:0] SHORTCUT_CYCLES = 12'd8;
  localparam logic [1:0]  DOWN_WINDOW     = 2'd3;

  logic        active_sample;
  logic        active_last;
  logic        phy_fell;
  logic        phy_rose;
  logic        reset_pending;
  logic        sleep_answer;
  logic        fell_seen;
  logic        reset_seen;
  logic        idle_allowed;
  logic        idle;
  logic        idle_last;
  logic        idle_expired;
  logic [15:0] idle_count;
  logic [15:0] idle_limit;
  logic        idle_clk;
  logic [11:0] wake_count;
  logic        wake_done;
  logic        quiet;
  logic        quiet_last;
  logic        wanted;
  logic        closing;
  logic [1:0]  down_age;
  logic        allocated_last;
  logic        going_down;
  logic        leaving_down;
  logic        leave_started;
  logic        leave_done;
  logic [2:0]  state_next;
  logic        sleep_next;
  logic        sleep_held;
  logic        sleep_drained;
  logic        wake_next;

  // ==========================================================================
  // PHY sideband sampling
  // ==========================================================================

  // The samples have no reset, so they follow the pin through a core reset
  // and a fall during the reset is not seen as one afterwards.
  always_ff @(posedge clk) begin
    active_sample <= phy_active;
    active_last   <= active_sample;
  end

  assign phy_fell = active_last & ~active_sample;
  assign phy_rose = ~active_last & active_sample;
  assign link_up  = active_sample;

  // Every fall ends the credit epoch. Only the first fall after a sleep
  // request and a fall while a reset is pending are not counted as resets.
  assign reset_seen = phy_fell & ~sleep_answer & ~reset_pending;

  // ==========================================================================
  // Idle timer
  // ==========================================================================

  assign idle_allowed = (state == ACTIVE) & ~wanted & (idle_time != 16'd0);
  assign idle         = idle_allowed & ~vc_allocated;
  assign idle_limit   = idle_time - 16'd1;
  assign idle_expired = idle & (idle_count >= idle_limit);

  // The gate opens on idle_allowed, which leaves out vc_allocated, because
  // that signal settles too late for the gate's enable at SS. The count is
  // unchanged: with idle low, an open gate loads the zero that the counter
  // already holds.
  ckr_clock_gate u_idle_gate (
    .clk     (clk),
    .en      (idle_allowed | idle_last | ~rst_n),
    .test_en (test_en),
    .gclk    (idle_clk)
  );

  always_ff @(posedge idle_clk) begin
    if (!rst_n) begin
      idle_count <= 16'd0;
    end else if (idle) begin
      idle_count <= idle_count + 16'd1;
    end else begin
      idle_count <= 16'd0;
    end
  end

  // ==========================================================================
  // Drain and wake conditions
  // ==========================================================================

  // Keep-awake counts as a request. A lost link is never woken.
  assign wanted = (request | override_awake) & ~lost;

  // Sleep condition
  assign quiet = ~vc_allocated & credits_full & leaving_empty & ~wanted;

  // The wake timer counts from 1 in the first waking cycle. No link leaves
  // before the eighth cycle, whatever WAKE_TIME, because an agreed sleep can
  // still fall up to six edges after the request ends and would drop a flit
  // sent on it. A link whose PHY never fell returns from the eighth cycle.
  assign wake_done = active_sample & (wake_count >= SHORTCUT_CYCLES) &
                     ((wake_count >= wake_time) | ~fell_seen);

  // ==========================================================================
  // Down and lost overrides
  // ==========================================================================

  // Route units see the link as down from the second cycle of the override.
  // Heads routed before that reach the head count by the fourth cycle, so
  // the state waits that long and then until no routed head is left. A
  // sleeping link with an allocated VC wakes first, so that its packet can
  // leave before the link is held down. A lost link goes down after the same
  // window without waiting, because the VC allocator grants it nothing and
  // the queues drop every head routed to it.
  assign closing = override_down | lost;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      down_age       <= 2'd0;
      allocated_last <= 1'b0;
    end else begin
      allocated_last <= vc_allocated;
      if (!closing) begin
        down_age <= 2'd0;
      end else if (down_age != DOWN_WINDOW) begin
        down_age <= down_age + 2'd1;
      end
    end
  end

  // A head can still be routed to the link when lost is cleared under down.
  // The link then leaves DOWN for WAKING, so that the head's packet waits out
  // a sleep agreed in DOWN, and down takes it back once the head has its VC.
  assign going_down = (override_down & ~leave_started &
                       (((state == DOWN) & ~(heads_routed & ~lost)) |
                        ((down_age == DOWN_WINDOW) & ~heads_routed & ~(state[1] & allocated_last)))) |
                      (lost & ((state == DOWN) | (down_age == DOWN_WINDOW)));

  assign route_state = (down_age != 2'd0) ? DOWN : state;

  // ==========================================================================
  // Leaving DOWN
  // ==========================================================================

  // A DOWN link serves its allocated packets, so flits can still be between
  // the grant and the pins when it is released. The switch mask falls first,
  // and the link stays DOWN until the output unit is empty, so that no flit
  // leaves in WAKING. Once started, only lost stops the exit, because the
  // routed head that let the link out can get its VC meanwhile. The unused
  // state codes leave in the same way.
  assign leaving_down = state[2] & ~going_down;
  assign leave_done   = leaving_down & ~usable & leaving_empty;

  // ==========================================================================
  // Next state
  // ==========================================================================

  always_comb begin
    state_next = state;
    case (state)
      ACTIVE: begin
        if (reset_seen) begin
          state_next = WAKING;
        end else if (idle_expired) begin
          state_next = DRAINING;
        end
      end
      DRAINING: begin
        if (reset_seen) begin
          state_next = WAKING;
        end else if (wanted) begin
          state_next = ACTIVE;
        end else if (quiet & quiet_last) begin
          state_next = ASLEEP;
        end
      end
      ASLEEP: begin
        if (reset_seen) begin
          state_next = WAKING;
        end else if (phy_rose) begin
          state_next = ACTIVE;
        end else if (wanted) begin
          state_next = WAKING;
        end
      end
      WAKING: begin
        if (wake_done) begin
          state_next = ACTIVE;
        end
      end
      default: begin
        if (leave_done) begin
          state_next = WAKING;
        end
      end
    endcase

    if (going_down) begin
      state_next = DOWN;
    end
  end

  // ==========================================================================
  // Sideband next values
  // ==========================================================================

  // Both are written out from the state rather than decoded from state_next,
  // so that vc_allocated, which settles late, reaches only the last gate of
  // sleep_req and none of wake_req. They must follow the next-state logic.
  assign sleep_held    = going_down ? sleep_req & (~allocated_last | lost)
                                    : (state == ASLEEP) & ~reset_seen & ~phy_rose & ~wanted;
  assign sleep_drained = going_down ? leaving_empty & credits_full
                                    : (state == DRAINING) & ~reset_seen & ~wanted & quiet_last &
                                      credits_full & leaving_empty;
  assign sleep_next    = sleep_held | (sleep_drained & ~vc_allocated);

  always_comb begin
    case (state)
      ACTIVE, DRAINING: wake_next = reset_seen;
      ASLEEP:           wake_next = reset_seen | (wanted & ~phy_rose);
      WAKING:           wake_next = ~wake_done;
      default:          wake_next = wake_req | leave_done;
    endcase
    // A DOWN link whose PHY has fallen under an allocated packet must wake,
    // or the packet waits for ever when the far end takes the fall as sleep.
    if (going_down) begin
      wake_next = allocated_last & ~active_sample;
    end
    if (lost) begin
      wake_next = 1'b0;
    end
  end

  // ==========================================================================
  // State and sideband registers
  // ==========================================================================

  // usable is the switch allocator's link mask, equal to a state other than
  // ASLEEP or WAKING outside the cycle after a fall and the exit from DOWN.
  // It is registered here from the next values so that the allocator reads
  // one flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= WAKING;
      reset_pending <= 1'b1;
      fell_seen     <= 1'b1;
      sleep_answer  <= 1'b0;
      quiet_last    <= 1'b0;
      idle_last     <= 1'b0;
      wake_count    <= 12'd1;
      sleep_req     <= 1'b0;
      wake_req      <= 1'b0;
      link_reset    <= 1'b0;
      link_fall     <= 1'b0;
      usable        <= 1'b0;
      leave_started <= 1'b0;
    end else begin
      state         <= state_next;
      reset_pending <= (reset_pending | reset_seen) & (state_next != ACTIVE);
      fell_seen     <= (fell_seen | phy_fell) & (state_next != ACTIVE);
      sleep_answer  <= ((sleep_answer & ~phy_fell) | (sleep_next & ~sleep_req)) & (state_next != ACTIVE);
      quiet_last    <= quiet & (state == DRAINING);
      idle_last     <= idle;
      sleep_req     <= sleep_next;
      wake_req      <= wake_next;
      link_reset    <= reset_seen;
      link_fall     <= phy_fell;
      usable        <= ~state_next[1] & ~phy_fell & ~leaving_down;
      leave_started <= leaving_down & ~leave_done;
      if (state != WAKING) begin
        wake_count <= 12'd1;
      end else if (wake_count != 12'hFFF) begin
        wake_count <= wake_count + 12'd1;
      end
    end
  end

endmodule
