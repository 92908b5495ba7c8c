// Shared RLS engine of the four lanes
//
// An update starts on phase 0 of a free-running six-cycle phase and passes
// through three six-cycle slots (ages 0 to 2), using the shared multipliers on
// a fixed schedule, so a new update of any lane can start every six cycles.
// Each lane keeps P, w and its last four sent sets in a flop bank of its own,
// written back in groups as the results come out. Captures wait in per-lane
// pending flags and are served oldest first among the lanes with no update in
// flight. A lane clear runs through the same slots with its results forced to
// the initial values, in a slot that no waiting capture can take.

module rls_engine
  import rce_pkg::*;
  import rls_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [LANES-1:0]                  cap_valid,
  input  logic [LANES-1:0][CAP_W-1:0]       cap_data,
  input  logic [LANES-1:0]                  lane_alive,
  input  logic [LANES-1:0]                  lane_in_reset,
  input  logic [LANES-1:0]                  lane_enable,
  input  logic [LANES-1:0]                  lane_clear,
  input  logic [LANES-1:0]                  lane_release,
  input  logic [3:0]                        k,
  input  logic [2:0]                        p_shift,
  output logic [LANES-1:0]                  coef_send,
  output logic [LANES-1:0]                  coef_unsent,
  input  logic [LANES-1:0]                  coef_flip,
  input  logic [LANES-1:0]                  coef_waiting,
  output logic [LANES-1:0][TAPS*COEF_W-1:0] coef_set,
  output logic [LANES-1:0][TAG_W-1:0]       coef_tag,
  output logic [LANES-1:0][15:0]            update_count,
  output logic [LANES-1:0][15:0]            drop_count
);

  // elaboration checks: four intervals must fit the capture period, 64 lane
  // cycles of 0.888 ns, or 28.4 aclk cycles
  if (PHASES * LANES > 28) begin : g_interval_check
    $error("rls_engine: %0d lanes at an interval of %0d cycles miss the capture period", LANES, PHASES);
  end

  if (INTERVAL > PHASES || MULTS != TAPS || TAPS < 3 || TAPS > 6) begin : g_schedule_check
    $error("rls_engine: the multiplier schedule does not fit TAPS = %0d", TAPS);
  end

  localparam int X_W = TAPS * REG_W;

  // phase and slot control
  logic [PHASES-1:0]       phase;
  logic [2:0]              age_valid;
  logic [LAST_WRITE-1:0]   offset_valid;
  logic                    start;
  logic                    start_clear;
  logic [LANES-1:0]        start_lanes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASES'(1);
    end else begin
      phase <= {phase[PHASES-2:0], phase[PHASES-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_valid <= '0;
      offset_valid <= '0;
    end else begin
      if (phase[5]) begin
        age_valid <= {age_valid[1:0], start};
      end
      offset_valid <= {offset_valid[LAST_WRITE-2:0], start};
    end
  end

  // capture fields
  logic [LANES-1:0]                 cap_ok;
  logic [LANES-1:0][TAG_W-1:0]      cap_tag;
  logic [LANES-1:0][TAPS-1:0]       cap_parked;
  logic [LANES-1:0][X_W-1:0]        cap_x;
  logic [LANES-1:0][ERR_W-1:0]      cap_e;

  for (genvar n = 0; n < LANES; n++) begin : g_cap
    assign {cap_ok[n], cap_tag[n], cap_parked[n], cap_x[n], cap_e[n]} = cap_data[n];
  end

  // slot registers, ages 0 to 2
  logic [LANES-1:0]     lane0;
  logic [LANES-1:0]     lane1;
  logic [LANES-1:0]     lane2;
  logic                 clear0;
  logic                 clear1;
  logic                 clear2;
  logic [3:0]           k0;
  logic [3:0]           k1;
  logic [3:0]           k2;
  logic [2:0]           p0;
  logic [2:0]           p1;
  logic [2:0]           p2;
  logic [TAPS-1:0]      parked0;
  logic [TAPS-1:0]      parked1;
  logic [TAPS-1:0]      parked2;
  logic [X_W-1:0]       regress0;
  logic [ERR_W-1:0]     error0;
  logic [TAG_W-1:0]     tag0;
  logic [EADJ_W-1:0]    error1;
  logic [SHIFT_W-1:0]   shift_w1;
  logic [SHIFT_W-1:0]   shift_w2;
  logic [SHIFT_W-1:0]   shift_p1;
  logic [SHIFT_W-1:0]   shift_p2;

  // arrivals, drops and the pending captures
  logic [LANES-1:0]            pending;
  logic [LANES-1:0]            clear_request;
  logic [LANES-1:0]            release_wait;
  logic [LANES-1:0]            clear_in_flight;
  logic [LANES-1:0]            clearing;
  logic [LANES-1:0]            tag_known;
  logic [LANES-1:0]            accepted;
  logic [LANES-1:0]            rejected;
  logic [LANES-1:0]            overwritten;
  logic [LANES-1:0]            pending_lost;
  logic [LANES-1:0]            arrived;
  logic [LANES-1:0][LANES-1:0] older;

  assign clear_in_flight = ({LANES{age_valid[0] & clear0}} & lane0)
                         | ({LANES{age_valid[1] & clear1}} & lane1)
                         | ({LANES{age_valid[2] & clear2}} & lane2);
  assign clearing = clear_request | lane_clear | clear_in_flight;
  assign accepted = cap_valid & cap_ok & tag_known & lane_alive & ~lane_in_reset & lane_enable & ~clearing;
  assign rejected = cap_valid & ~accepted;
  assign overwritten = accepted & pending;
  assign pending_lost = pending & lane_clear & ~start_lanes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      clear_request <= '1;
      release_wait <= '0;
    end else begin
      pending <= (pending & ~start_lanes & ~lane_clear) | accepted;
      clear_request <= (clear_request & ~(start_clear ? start_lanes : '0)) | lane_clear;
      release_wait <= (release_wait & ~(start_clear ? start_lanes : '0)) | lane_release;
    end
  end

  // Arrival order of the pending captures. The end of a lane's reset takes the
  // lane's place in it, because the lane has no capture waiting until its
  // re-initialization has started.
  assign arrived = accepted | lane_release;

  for (genvar a = 0; a < LANES; a++) begin : g_order_row
    for (genvar b = 0; b < LANES; b++) begin : g_order_col
      if (a != b) begin : g_pair
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            older[a][b] <= (a < b);
          end else if (arrived[a] & arrived[b]) begin
            older[a][b] <= (a < b);
          end else if (arrived[b]) begin
            older[a][b] <= 1'b1;
          end else if (arrived[a]) begin
            older[a][b] <= 1'b0;
          end
        end
      end else begin : g_self
        assign older[a][b] = 1'b0;
      end
    end
  end

  // choice of the next update, in phase 5
  logic [LANES-1:0] fresh;
  logic [LANES-1:0] busy;
  logic [LANES-1:0] clear_ready;
  logic [LANES-1:0] eligible;
  logic [LANES-1:0] candidate;
  logic [LANES-1:0] pick;
  logic [LANES-1:0] pick_capture;
  logic             reset_pick;

  // Waiting captures go ahead of re-initializations, so a clear never delays
  // the capture of a lane that it does not name. The re-initialization at the
  // end of a lane's own reset is served in arrival order instead, ahead of
  // every capture that arrived after the reset ended. Its zero set must be in
  // use before the lane's first capture with ok set, and it still takes no
  // slot that an older capture of another lane is waiting for.
  logic [LANES-1:0] reset_ready;

  assign busy = ({LANES{age_valid[0]}} & lane0) | ({LANES{age_valid[1]}} & lane1);
  assign reset_ready = {LANES{phase[5]}} & release_wait & ~lane_in_reset & ~busy;
  assign eligible = {LANES{phase[5]}} & pending & ~busy & ~cap_valid;
  assign candidate = eligible | reset_ready;

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      pick[n] = candidate[n];
      for (int m = 0; m < LANES; m++) begin
        pick[n] = pick[n] & ~(candidate[m] & older[m][n]);
      end
    end
  end

  assign pick_capture = pick & eligible;
  assign reset_pick = |(pick & reset_ready);
  assign clear_ready = {LANES{phase[5] & (reset_pick | ~(|eligible))}} & clear_request & ~busy;

  assign start_clear = |clear_ready;
  assign start_lanes = start_clear ? clear_ready : pick;
  assign start = |start_lanes;

  // picked capture, regressors of parked taps forced to 0
  logic [TAPS-1:0]  pick_parked;
  logic [X_W-1:0]   pick_x;
  logic [X_W-1:0]   pick_regress;
  logic [ERR_W-1:0] pick_e;
  logic [TAG_W-1:0] pick_tag;

  always_comb begin
    pick_parked = '0;
    pick_x = '0;
    pick_e = '0;
    pick_tag = '0;
    for (int n = 0; n < LANES; n++) begin
      pick_parked = pick_parked | ({TAPS{pick_capture[n]}} & cap_parked[n]);
      pick_x = pick_x | ({X_W{pick_capture[n]}} & cap_x[n]);
      pick_e = pick_e | ({ERR_W{pick_capture[n]}} & cap_e[n]);
      pick_tag = pick_tag | ({TAG_W{pick_capture[n]}} & cap_tag[n]);
    end
  end

  for (genvar j = 0; j < TAPS; j++) begin : g_regress
    assign pick_regress[REG_W*j +: REG_W] = pick_parked[j] ? '0 : pick_x[REG_W*j +: REG_W];
  end

  // k clamped to 4 to 14
  logic [3:0] k_clamped;

  assign k_clamped = (k < 4'd4) ? 4'd4 : (k > 4'd14) ? 4'd14 : k;

  // clock gates
  logic                         slot_enable;
  logic                         pipe_enable;
  logic [LANES-1:0][GROUPS-1:0] bank_enable;
  logic                         slot_clk;
  logic                         gain_input_clk;
  logic                         sum_clk;
  logic                         norm_clk;
  logic                         copy_clk;
  logic                         gain_clk;
  logic                         pipe_clk;
  logic [LANES-1:0][GROUPS-1:0] bank_clk;
  logic [LANES-1:0]             hold_enable;
  logic [LANES-1:0]             hold_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_enable <= 1'b0;
      pipe_enable <= 1'b0;
    end else begin
      slot_enable <= phase[4] & (|pending | |clear_request | |lane_clear | |cap_valid | age_valid[0] | age_valid[1]);
      pipe_enable <= start | (|offset_valid[LAST_WRITE-2:0]);
    end
  end

  rce_clock_gate u_cg_slot (
    .clk        (clk),
    .enable     (slot_enable),
    .test_enable(scan_en),
    .gclk       (slot_clk)
  );

  rce_clock_gate u_cg_gain_input (
    .clk        (clk),
    .enable     (offset_valid[0]),
    .test_enable(scan_en),
    .gclk       (gain_input_clk)
  );

  rce_clock_gate u_cg_sum (
    .clk        (clk),
    .enable     (offset_valid[1]),
    .test_enable(scan_en),
    .gclk       (sum_clk)
  );

  rce_clock_gate u_cg_norm (
    .clk        (clk),
    .enable     (offset_valid[2]),
    .test_enable(scan_en),
    .gclk       (norm_clk)
  );

  rce_clock_gate u_cg_copy (
    .clk        (clk),
    .enable     (offset_valid[8]),
    .test_enable(scan_en),
    .gclk       (copy_clk)
  );

  rce_clock_gate u_cg_gain (
    .clk        (clk),
    .enable     (offset_valid[9]),
    .test_enable(scan_en),
    .gclk       (gain_clk)
  );

  rce_clock_gate u_cg_pipe (
    .clk        (clk),
    .enable     (pipe_enable),
    .test_enable(scan_en),
    .gclk       (pipe_clk)
  );

  // Bank enables are set one cycle ahead of the write. The write at offset 12
  // takes its lane from the slot registers of age 1, all later ones from age 2.
  for (genvar n = 0; n < LANES; n++) begin : g_bank_gate
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      localparam int BEFORE = group_write(g) - 1;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          bank_enable[n][g] <= 1'b0;
        end else if (BEFORE < 12) begin
          bank_enable[n][g] <= offset_valid[BEFORE] & lane1[n];
        end else begin
          bank_enable[n][g] <= offset_valid[BEFORE] & lane2[n];
        end
      end

      rce_clock_gate u_cg_bank (
        .clk        (clk),
        .enable     (bank_enable[n][g]),
        .test_enable(scan_en),
        .gclk       (bank_clk[n][g])
      );
    end
  end

  // The held set of lane N is copied in the cycle its crossing's toggle flips,
  // which needs a send or a send held back, so its gate runs in the cycle of
  // each send and while a send is held back.
  for (genvar n = 0; n < LANES; n++) begin : g_hold_gate
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_enable[n] <= 1'b0;
      end else begin
        hold_enable[n] <= bank_enable[n][SEND_GROUP] | coef_send[n] | coef_waiting[n];
      end
    end

    rce_clock_gate u_cg_hold (
      .clk        (clk),
      .enable     (hold_enable[n]),
      .test_enable(scan_en),
      .gclk       (hold_clk[n])
    );
  end

  // slot registers
  logic [EADJ_W-1:0]  error_adjusted_q;
  logic [5:0]         exponent_q;
  logic [4:0]         shift_u_q;

  always_ff @(posedge slot_clk) begin
    lane0 <= start_lanes;
    clear0 <= start_clear;
    k0 <= k_clamped;
    p0 <= p_shift;
    parked0 <= pick_parked;
    regress0 <= pick_regress;
    error0 <= pick_e;
    tag0 <= pick_tag;

    lane1 <= lane0;
    clear1 <= clear0;
    k1 <= k0;
    p1 <= p0;
    parked1 <= parked0;
    error1 <= error_adjusted_q;
    shift_w1 <= SHIFT_W'(exponent_q - 6'(shift_u_q));
    shift_p1 <= SHIFT_W'(6'd14 + exponent_q - 6'({shift_u_q, 1'b0}));

    lane2 <= lane1;
    clear2 <= clear1;
    k2 <= k1;
    p2 <= p1;
    parked2 <= parked1;
    shift_w2 <= shift_w1;
    shift_p2 <= shift_p1;
  end

  // lane banks
  logic [LANES-1:0][P_ENTRIES-1:0][P_W-1:0] bank_p;
  logic [LANES-1:0][TAPS-1:0][W_W-1:0]      bank_w;
  logic [LANES-1:0][3:0][TAPS*COEF_W-1:0]   bank_sets;
  logic [LANES-1:0][TAG_W-1:0]              bank_tag;
  logic [LANES-1:0][3:0]                    bank_known;
  logic [LANES-1:0][TAPS*COEF_W-1:0]        held_set;
  logic [LANES-1:0][TAG_W-1:0]              held_tag;
  logic [TAPS-1:0][P_W-1:0]                 result;
  logic [TAPS-1:0][COEF_W-1:0]              coef;

  // A lane is fresh from its own reset until a set is written into its bank
  // or sent to it after the reset has ended, and a clear of a fresh lane
  // restarts the tags at 1. A set in flight at the reset can reach the lane
  // after it, so its tag must not be used again. An aclk reset alone leaves
  // the flag, and the tag count, as they were.
  for (genvar n = 0; n < LANES; n++) begin : g_fresh
    always_ff @(posedge clk) begin
      fresh[n] <= lane_in_reset[n] | (fresh[n] & ~bank_enable[n][W_GROUP] & ~coef_flip[n]);
    end

    // A capture is taken only if its set was sent since the lane's last clear.
    assign tag_known[n] = bank_known[n][2'(bank_tag[n] - cap_tag[n])];
  end

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    rls_lane_state u_state (
      .group_clk(bank_clk[n]),
      .result   (result),
      .coef     (coef),
      .clear    (clear2),
      .restart  (fresh[n]),
      .p        (bank_p[n]),
      .w        (bank_w[n]),
      .sets     (bank_sets[n]),
      .tag      (bank_tag[n]),
      .known    (bank_known[n]),
      .hold_clk (hold_clk[n]),
      .hold     (coef_flip[n]),
      .sets_held(held_set[n]),
      .tag_held (held_tag[n])
    );
  end

  // The P read port serves offset 0 in phase 0, offset 11 in phase 5 and
  // offsets 13, 14 and 16 in phases 1, 2 and 4, so its lane is set a cycle ahead.
  logic [LANES-1:0]                 p_read_lane;
  logic [P_ENTRIES-1:0][P_W-1:0]    p_read;
  logic [TAPS-1:0][W_W-1:0]         w_read;
  logic [3:0][TAPS*COEF_W-1:0]      sets_read;
  logic [TAG_W-1:0]                 tag_read;
  logic [3:0]                       known_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_read_lane <= '0;
    end else begin
      p_read_lane <= ({LANES{phase[5]}} & start_lanes)
                   | ({LANES{phase[4]}} & lane1)
                   | ({LANES{phase[0] | phase[1] | phase[3]}} & lane2);
    end
  end

  always_comb begin
    p_read = '0;
    w_read = '0;
    sets_read = '0;
    tag_read = '0;
    known_read = '0;
    for (int n = 0; n < LANES; n++) begin
      p_read = p_read | ({(P_ENTRIES * P_W){p_read_lane[n]}} & bank_p[n]);
      w_read = w_read | ({(TAPS * W_W){lane2[n]}} & bank_w[n]);
      sets_read = sets_read | ({(4 * TAPS * COEF_W){lane0[n]}} & bank_sets[n]);
      tag_read = tag_read | ({TAG_W{lane0[n]}} & bank_tag[n]);
      known_read = known_read | ({4{lane0[n]}} & bank_known[n]);
    end
  end

  // Regressor codes other than -3, -1, 0, 1 and 3 count as 0. The lane never
  // sends them, and the full product would cost a third term per entry.
  logic [TAPS-1:0] x_one;
  logic [TAPS-1:0] x_three;
  logic [TAPS-1:0] x_negative;
  logic [3:0]      x_negations;

  for (genvar j = 0; j < TAPS; j++) begin : g_decode
    logic [REG_W-1:0] x;

    assign x = regress0[REG_W*j +: REG_W];
    assign x_one[j] = x[0];
    assign x_three[j] = x[0] & (x[1] ^ x[2]);
    assign x_negative[j] = x[0] & x[2];
  end

  always_comb begin
    x_negations = '0;
    for (int j = 0; j < TAPS; j++) begin
      x_negations = x_negations + 4'(x_negative[j]) + 4'(x_negative[j] & x_three[j]);
    end
  end

  // offset 0: u = P x and the adjusted error
  logic [TAPS-1:0][U_W-1:0] u_next;
  logic [TAPS-1:0][U_W-1:0] u_q;

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      u_next[i] = U_W'(x_negations);
      for (int j = 0; j < TAPS; j++) begin
        logic signed [U_W-1:0] entry;
        entry = U_W'($signed(p_read[entry_of(i, j)]));
        u_next[i] = u_next[i] + ({U_W{x_one[j]}} & (entry ^ {U_W{x_negative[j]}}))
                              + ({U_W{x_three[j]}} & ((entry <<< 1) ^ {U_W{x_negative[j]}}));
      end
    end
  end

  // c_used is the set sent with the capture's tag, zero if not sent since the clear
  logic [1:0]                 used_index;
  logic [TAPS*COEF_W-1:0]     c_last;
  logic [TAPS*COEF_W-1:0]     c_used;
  logic signed [EADJ_W-1:0]   error_adjusted;

  assign used_index = tag_read - tag0;
  assign c_last = sets_read[0];
  assign c_used = known_read[used_index] ? sets_read[used_index] : '0;

  always_comb begin
    error_adjusted = EADJ_W'($signed({error0, 4'b0}));
    for (int i = 0; i < TAPS; i++) begin
      logic signed [EADJ_W-1:0] change;
      change = EADJ_W'($signed(c_last[COEF_W*i +: COEF_W])) - EADJ_W'($signed(c_used[COEF_W*i +: COEF_W]));
      error_adjusted = error_adjusted - ({EADJ_W{x_one[i]}} & (change ^ {EADJ_W{x_negative[i]}}))
                                      - ({EADJ_W{x_three[i]}} & ((change <<< 1) ^ {EADJ_W{x_negative[i]}}));
    end
    error_adjusted = error_adjusted - EADJ_W'(x_negations);
  end

  always_ff @(posedge gain_input_clk) begin
    u_q <= u_next;
    error_adjusted_q <= error_adjusted;
  end

  // offset 1: s = lambda + x'u, at least 2^29, and the shift of u
  logic signed [S_W-1:0] lambda;
  logic signed [S_W-1:0] s_sum;
  logic [S_W-2:0]        s_next;
  logic [S_W-2:0]        s_q;
  logic [U_W-1:0]        u_magnitude;
  logic [4:0]            shift_u;

  assign lambda = (S_W'(1) <<< 30) - (S_W'(1) <<< (5'd30 - 5'(k0)));

  always_comb begin
    s_sum = lambda + S_W'(x_negations);
    for (int i = 0; i < TAPS; i++) begin
      logic signed [S_W-1:0] value;
      value = S_W'($signed(u_q[i]));
      s_sum = s_sum + ({S_W{x_one[i]}} & (value ^ {S_W{x_negative[i]}}))
                    + ({S_W{x_three[i]}} & ((value <<< 1) ^ {S_W{x_negative[i]}}));
    end
  end

  assign s_next = (s_sum < (S_W'(1) <<< 29)) ? (S_W - 1)'(1 << 29) : s_sum[S_W-2:0];

  always_comb begin
    u_magnitude = '0;
    for (int i = 0; i < TAPS; i++) begin
      u_magnitude = u_magnitude | (u_q[i][U_W-1] ? U_W'(-u_q[i]) : U_W'(u_q[i]));
    end
  end

  always_comb begin
    shift_u = '0;
    for (int b = 17; b < U_W; b++) begin
      if (u_magnitude[b]) shift_u = 5'(b - 16);
    end
  end

  always_ff @(posedge sum_clk) begin
    s_q <= s_next;
    shift_u_q <= shift_u;
  end

  // offset 2: normalization, reciprocal seed and u mantissas
  logic [5:0]                         exponent;
  logic signed [MUL_W-1:0]            neg_mantissa;
  logic signed [MUL_W-1:0]            neg_mantissa_q;
  logic [15:0]                        seed;
  logic [15:0]                        seed_q;
  logic [TAPS-1:0][MUL_W-1:0]  u_mantissa;
  logic [TAPS-1:0][MUL_W-1:0]  u_mantissa_q;
  logic [TAPS-1:0][MUL_W-1:0]  u_mantissa_copy;

  rls_recip u_recip (
    .s           (s_q[42:0]),
    .exponent    (exponent),
    .neg_mantissa(neg_mantissa),
    .seed        (seed)
  );

  for (genvar i = 0; i < TAPS; i++) begin : g_mantissa
    assign u_mantissa[i] = MUL_W'($signed(u_q[i]) >>> shift_u_q);
  end

  always_ff @(posedge norm_clk) begin
    exponent_q <= exponent;
    neg_mantissa_q <= neg_mantissa;
    seed_q <= seed;
    u_mantissa_q <= u_mantissa;
  end

  // offset 8: u mantissas kept for the P products
  always_ff @(posedge copy_clk) begin
    u_mantissa_copy <= u_mantissa_q;
  end

  // multipliers
  logic [TAPS-1:0][MUL_W-1:0]  operand_a;
  logic [TAPS-1:0][MUL_W-1:0]  operand_b;
  logic [TAPS-1:0][PRODUCT_W-1:0] product;
  logic [TAPS-1:0][MUL_W-1:0]  gain_direct;
  logic [TAPS-1:0][MUL_W-1:0]  gain_q;
  logic signed [MUL_W-1:0]            high_first;
  logic signed [MUL_W-1:0]            seed_operand;

  // d = (2^33 - m r0) >> 16 and r1 = (r0 d) >> 16 are both bits 32 to 16 of
  // the first product, because the mantissa enters negated.
  assign high_first = $signed({1'b0, product[0][32:16]});
  assign seed_operand = $signed({2'b0, seed_q});

  for (genvar m = 0; m < TAPS; m++) begin : g_gain_direct
    assign gain_direct[m] = product[m][34:17];
  end

  // offset 9: gain mantissas gm = (r1 um) >>> 17
  always_ff @(posedge gain_clk) begin
    gain_q <= gain_direct;
  end

  for (genvar m = 0; m < TAPS; m++) begin : g_mult
    localparam int E9 = slot_entry(0, m);
    localparam int E11 = slot_entry(1, m);
    localparam int E12 = slot_entry(2, m);
    localparam int E14 = slot_entry(3, m);
    localparam int R9 = entry_row(E9);
    localparam int C9 = entry_col(E9);
    localparam int R11 = entry_row(E11);
    localparam int C11 = entry_col(E11);
    localparam int R12 = entry_row(E12);
    localparam int C12 = entry_col(E12);
    localparam int R14 = entry_row(E14);
    localparam int C14 = entry_col(E14);
    localparam bit HAS9 = (E9 >= 0);
    localparam bit HAS11 = (E11 >= 0);
    localparam bit HAS12 = (E12 >= 0);
    localparam bit HAS14 = (E14 >= 0);

    // operands by issue phase
    logic signed [MUL_W-1:0] a_first;
    logic signed [MUL_W-1:0] b_first;
    logic signed [MUL_W-1:0] a_third;
    logic signed [MUL_W-1:0] b_third;

    if (m == 0) begin : g_recip
      assign a_first = neg_mantissa_q;
      assign b_first = seed_operand;
      assign a_third = high_first;
      assign b_third = seed_operand;
    end else begin : g_product
      assign a_first = HAS9 ? gain_direct[R9] : '0;
      assign b_first = HAS9 ? u_mantissa_copy[C9] : '0;
      assign a_third = HAS11 ? gain_q[R11] : '0;
      assign b_third = HAS11 ? u_mantissa_copy[C11] : '0;
    end

    assign operand_a[m] = ({MUL_W{phase[1]}} & high_first)
                        | ({MUL_W{phase[4]}} & gain_q[m])
                        | ({MUL_W{phase[3]}} & a_first)
                        | ({MUL_W{phase[5]}} & a_third)
                        | ({MUL_W{phase[0] & HAS12}} & gain_q[R12])
                        | ({MUL_W{phase[2] & HAS14}} & gain_q[R14]);
    assign operand_b[m] = ({MUL_W{phase[1]}} & u_mantissa_q[m])
                        | ({MUL_W{phase[4]}} & MUL_W'($signed(error1)))
                        | ({MUL_W{phase[3]}} & b_first)
                        | ({MUL_W{phase[5]}} & b_third)
                        | ({MUL_W{phase[0] & HAS12}} & u_mantissa_copy[C12])
                        | ({MUL_W{phase[2] & HAS14}} & u_mantissa_copy[C14]);

    rls_mult u_mult (
      .clk    (pipe_clk),
      .a      (operand_a[m]),
      .b      (operand_b[m]),
      .product(product[m])
    );

    // apply unit inputs by phase
    logic signed [P_W-1:0] addend;
    logic [SHIFT_W-1:0]    shift_right;
    logic                  is_w;
    logic                  use_init;
    logic                  diagonal;

    assign is_w = phase[0];
    assign addend = ({P_W{phase[0]}} & P_W'($signed(w_read[m])))
                  | ({P_W{phase[5] & HAS9}} & p_read[E9 < 0 ? 0 : E9])
                  | ({P_W{phase[1] & HAS11}} & p_read[E11 < 0 ? 0 : E11])
                  | ({P_W{phase[2] & HAS12}} & p_read[E12 < 0 ? 0 : E12])
                  | ({P_W{phase[4] & HAS14}} & p_read[E14 < 0 ? 0 : E14]);
    assign shift_right = ({SHIFT_W{phase[0]}} & shift_w2)
                       | ({SHIFT_W{phase[5]}} & shift_p1)
                       | ({SHIFT_W{phase[1] | phase[2] | phase[4]}} & shift_p2);
    assign use_init = (phase[0] & (clear2 | parked2[m]))
                    | (phase[5] & (clear1 | parked1[R9] | parked1[C9]))
                    | (phase[1] & (clear2 | parked2[R11] | parked2[C11]))
                    | (phase[2] & (clear2 | parked2[R12] | parked2[C12]))
                    | (phase[4] & (clear2 | parked2[R14] | parked2[C14]));
    assign diagonal = (phase[5] & (R9 == C9))
                    | (phase[1] & (R11 == C11))
                    | (phase[2] & (R12 == C12))
                    | (phase[4] & (R14 == C14));

    rls_apply u_apply (
      .clk        (pipe_clk),
      .product    (product[m]),
      .shift_right(shift_right),
      .addend     (addend),
      .subtract   (~is_w),
      .is_w       (is_w),
      .use_init   (use_init),
      .diagonal   (diagonal),
      .k          (k2),
      .p_shift    (p2),
      .result     (result[m]),
      .coef       (coef[m])
    );
  end

  // outputs and counters
  logic [LANES-1:0] update_done;

  for (genvar n = 0; n < LANES; n++) begin : g_out
    assign update_done[n] = bank_enable[n][GROUPS-1] & ~clear2;
    assign coef_set[n] = held_set[n];
    assign coef_tag[n] = held_tag[n];

    // From the write of the set's group to the send, the bank holds a set that
    // is not sent yet.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        coef_send[n] <= 1'b0;
        coef_unsent[n] <= 1'b0;
        update_count[n] <= '0;
        drop_count[n] <= '0;
      end else begin
        coef_send[n] <= bank_enable[n][SEND_GROUP];
        coef_unsent[n] <= (coef_unsent[n] | bank_enable[n][W_GROUP]) & ~bank_enable[n][SEND_GROUP];
        update_count[n] <= update_count[n] + 16'(update_done[n]);
        drop_count[n] <= drop_count[n] + 16'(rejected[n]) + 16'(overwritten[n]) + 16'(pending_lost[n]);
      end
    end
  end

endmodule
