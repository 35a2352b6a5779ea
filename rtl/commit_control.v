// Commit state machine that loads the partitions' shadow registers and issues each commit at a strobe.
module commit_control (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        sf_strobe,
  input  wire        commit_request,     // CTRL.COMMIT written with 1
  input  wire [7:0]  cfg_ready,          // seen awake with wake held, per partition
  input  wire        load_done,
  input  wire        acm_entered,
  input  wire        in_flight,
  input  wire        dirty_any,
  output wire        commit_issue,
  output wire        commit_pending,
  output wire        load_in_progress,
  output reg         acm_waiting,
  output reg  [15:0] software_commits,
  output reg  [15:0] capacity_commits,
  output wire        load_start,
  output wire        load_enable,
  output wire        acm_enable,
  output reg         wake_all,
  output wire        copy_active,
  output wire        commit_at_pairs,
  output reg         software_committed  // a software commit is active since the core reset
);

  localparam [1:0] STATE_IDLE    = 2'd0;
  localparam [1:0] STATE_WAKING  = 2'd1;
  localparam [1:0] STATE_LOADING = 2'd2;
  localparam [1:0] STATE_LOADED  = 2'd3;

  // A ready flag arrives from the pairs two cycles after it was formed. Four
  // cycles of wake_all make sure that this request already held wake then.
  localparam [2:0] WAKE_AGE_TRUSTED = 3'd4;

  reg  [1:0] state;
  reg        strobe_seen;
  reg  [2:0] wake_age;
  reg        all_ready;
  reg  [2:0] commit_delay;               // token at the root, the pairs and the partitions
  reg  [2:0] software_delay;

  wire commit_busy = commit_delay != 3'd0;
  wire wake_next   = (state != STATE_IDLE) | acm_waiting | dirty_any | in_flight;

  // ELIGIBILITY
  // A capacity-only commit is allowed only before the load starts, because a
  // commit copies every shadow register of the partitions.
  wire eligible_software = (state == STATE_LOADED) & all_ready & ~commit_busy;
  wire eligible_capacity = acm_waiting & ((state == STATE_IDLE) | (state == STATE_WAKING)) & all_ready & ~commit_busy;
  wire commit_software   = strobe_seen & eligible_software;

  assign commit_issue     = strobe_seen & (eligible_software | eligible_capacity);
  assign commit_pending   = state != STATE_IDLE;
  assign load_in_progress = (state == STATE_WAKING) | (state == STATE_LOADING);
  assign load_start       = (state == STATE_WAKING) & all_ready;
  assign load_enable      = state == STATE_LOADING;
  assign acm_enable       = ((state == STATE_IDLE) | (state == STATE_WAKING)) & all_ready;
  assign copy_active      = software_delay[2];
  assign commit_at_pairs  = commit_delay[1];

  // WAKE AND READINESS
  always @(posedge clk) begin
    if (!reset_n) begin
      strobe_seen <= 1'b0;
      wake_all    <= 1'b0;
      wake_age    <= 3'd0;
      all_ready   <= 1'b0;
    end else begin
      strobe_seen <= sf_strobe;
      wake_all    <= wake_next;
      if (!wake_next) begin
        wake_age <= 3'd0;
      end else if (wake_age != WAKE_AGE_TRUSTED) begin
        wake_age <= wake_age + 3'd1;
      end
      all_ready <= (cfg_ready == 8'hff) & (wake_age == WAKE_AGE_TRUSTED);
    end
  end

  // STATE MACHINE
  always @(posedge clk) begin
    if (!reset_n) begin
      state          <= STATE_IDLE;
      acm_waiting    <= 1'b0;
      commit_delay   <= 3'd0;
      software_delay <= 3'd0;
    end else begin
      commit_delay   <= {commit_delay[1:0], commit_issue};
      software_delay <= {software_delay[1:0], commit_software};
      if (commit_issue) begin
        acm_waiting <= 1'b0;
      end else if (acm_entered) begin
        acm_waiting <= 1'b1;
      end
      case (state)
        STATE_IDLE: begin
          if (commit_request) begin
            state <= STATE_WAKING;
          end
        end
        STATE_WAKING: begin
          if (all_ready) begin
            state <= STATE_LOADING;
          end
        end
        STATE_LOADING: begin
          if (load_done) begin
            state <= STATE_LOADED;
          end
        end
        default: begin
          if (software_delay[2]) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // FIRST SOFTWARE COMMIT
  always @(posedge clk) begin
    if (!reset_n) begin
      software_committed <= 1'b0;
    end else if (software_delay[2]) begin
      software_committed <= 1'b1;
    end
  end

  // COMMIT COUNTERS
  always @(posedge clk) begin
    if (!reset_n) begin
      software_commits <= 16'd0;
      capacity_commits <= 16'd0;
    end else if (commit_delay[2]) begin
      if (software_delay[2]) begin
        software_commits <= software_commits + 16'd1;
      end else begin
        capacity_commits <= capacity_commits + 16'd1;
      end
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!commit_issue || strobe_seen);
      assert (!(commit_request && commit_pending));
    end
  end

endmodule
