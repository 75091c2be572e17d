// ==============================================================
// top_mode_ctrl.v   Per-pair mode switch, fence and restart control
// ==============================================================

module top_mode_ctrl (
  input  wire        fclk,
  input  wire        frst_sync_n,

  // Register writes
  input  wire        mode_write,
  input  wire        mode_lockstep,
  input  wire [1:0]  mode_lag,
  input  wire        restart_write,
  input  wire        resume_write,

  // Slice and mesh port status
  input  wire        sts_idle,
  input  wire        sts_req_idle,
  input  wire        sts_credits_home,
  input  wire        sts_fenced,
  input  wire        sts_fence_idle,
  input  wire        sts_snp_idle,

  // Slice and mesh port control
  output reg         ctl_lockstep,
  output reg  [1:0]  ctl_lag,
  output reg         ctl_drain,
  output reg         ctl_run,
  output reg         ctl_restart,
  output reg         ctl_snp_hold,
  output reg         ctl_fence,

  // Register view
  output wire [6:0]  pair_status_next,
  output wire        pair_busy
);

  localparam [2:0] RUN         = 3'd0;
  localparam [2:0] DRAIN       = 3'd1;
  localparam [2:0] HOLD        = 3'd2;
  localparam [2:0] SWITCH      = 3'd3;
  localparam [2:0] WAIT_RESUME = 3'd4;

  reg  [2:0] state;
  reg  [2:0] state_next;
  reg  [1:0] hold_count;
  reg        switching;
  reg        waiting;
  reg        restart_sent;

  wire       hold_settled;
  wire       drained;
  wire       switching_next;
  wire       waiting_next;
  wire       lockstep_next;
  wire [1:0] lag_next;

  // Status from the partitions is registered there and seen here a cycle
  // late, so HOLD lasts at least four cycles before sts_snp_idle is trusted.
  assign hold_settled = (hold_count == 2'd3);
  assign drained      = hold_settled & sts_idle & sts_snp_idle & sts_credits_home;

  // ============================================================
  // Next state
  // ============================================================

  always @(*) begin
    state_next = state;
    case (state)
      RUN: begin
        if (mode_write) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (sts_req_idle && !sts_fenced) begin
          state_next = HOLD;
        end
      end
      // A fence releases the held snoops so that the mesh port answers them
      // poisoned, and the drain starts again after RESTART
      HOLD: begin
        if (sts_fenced) begin
          state_next = DRAIN;
        end else if (drained) begin
          state_next = SWITCH;
        end
      end
      SWITCH: begin
        state_next = WAIT_RESUME;
      end
      WAIT_RESUME: begin
        if (resume_write) begin
          state_next = RUN;
        end
      end
      default: begin
        state_next = RUN;
      end
    endcase
  end

  assign switching_next = (state_next == DRAIN) | (state_next == HOLD) | (state_next == SWITCH);
  assign waiting_next   = (state_next == WAIT_RESUME);

  // ============================================================
  // State and control registers
  // ============================================================

  always @(posedge fclk) begin
    if (!frst_sync_n) begin
      state        <= RUN;
      hold_count   <= 2'd0;
      switching    <= 1'b0;
      waiting      <= 1'b0;
      ctl_drain    <= 1'b0;
      ctl_snp_hold <= 1'b0;
      ctl_run      <= 1'b1;
    end else begin
      state        <= state_next;
      switching    <= switching_next;
      waiting      <= waiting_next;
      ctl_drain    <= (state_next == DRAIN);
      ctl_snp_hold <= (state_next == HOLD) | (state_next == SWITCH) | (state_next == WAIT_RESUME);
      ctl_run      <= (state_next != SWITCH) & (state_next != WAIT_RESUME);
      if (state != HOLD) begin
        hold_count <= 2'd0;
      end else if (!hold_settled) begin
        hold_count <= hold_count + 2'd1;
      end
    end
  end

  // Mode in force, taken on the edge that leaves SWITCH so that it shows
  // together with WAIT_RESUME and never beside SWITCHING
  assign lockstep_next = (state == SWITCH) ? mode_lockstep : ctl_lockstep;
  assign lag_next      = (state == SWITCH) ? mode_lag : ctl_lag;

  always @(posedge fclk) begin
    if (!frst_sync_n) begin
      ctl_lockstep <= 1'b0;
      ctl_lag      <= 2'd0;
    end else begin
      ctl_lockstep <= lockstep_next;
      ctl_lag      <= lag_next;
    end
  end

  // ============================================================
  // Fence and restart
  // ============================================================

  // After a RESTART pulse, sts_fence_idle stays high for the slice's own
  // latency. restart_sent blocks a second pulse until it has fallen.
  always @(posedge fclk) begin
    if (!frst_sync_n) begin
      ctl_fence    <= 1'b0;
      ctl_restart  <= 1'b0;
      restart_sent <= 1'b0;
    end else begin
      ctl_fence    <= sts_fenced;
      ctl_restart  <= restart_write & sts_fence_idle & ~restart_sent;
      restart_sent <= sts_fence_idle & (restart_sent | restart_write);
    end
  end

  // ============================================================
  // Register view
  // ============================================================

  // PAIR_STATUS byte as it stands after this edge, for the registered read data
  assign pair_status_next = {sts_fence_idle, sts_fenced, waiting_next, switching_next, lag_next, lockstep_next};
  assign pair_busy        = switching | waiting;

endmodule
