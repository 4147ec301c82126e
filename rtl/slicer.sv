// ============================================================================
// slicer.sv  Three-level slicer, threshold loop and loss of signal
// ============================================================================

module slicer #(
  parameter int TAPS = 5
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [1:0]          rx_cycle,
  input  logic [159:0]        y,
  input  logic [18+TAPS:0]    xsign,
  input  logic                close_strobe,
  input  logic                switch_strobe,
  input  logic                switch_load,
  input  logic [7:0]          preset_th_hi,
  input  logic [7:0]          preset_th_lo,
  input  logic [1:0]          th_step,
  input  logic                th_enable,
  input  logic [15:0]         los_count,
  input  logic [11:0]         preamble,
  output logic [159:0]        z,
  output logic [19:0]         dec_hi,
  output logic [19:0]         dec_lo,
  output logic [19:0]         error_sign,
  output logic [18+TAPS:0]    xsign_compare,
  output logic                word_live,
  output logic                word_first,
  output logic                next_first,
  output logic                los_fire,
  output logic                los_export,
  output logic [7:0]          end_th_hi,
  output logic [7:0]          end_th_lo
);

  localparam int LANES  = 20;
  localparam int GROUPS = LANES / 4;

  // ==========================================================================
  // Captured controls, presets and settings
  // ==========================================================================

  logic        close_rx;
  logic        switch_rx;
  logic        load_rx;
  logic [7:0]  shadow_hi;
  logic [7:0]  shadow_lo;
  logic [1:0]  step_rx;
  logic        enable_rx;
  logic [15:0] los_count_rx;
  logic [11:0] preamble_rx;

  // Capture registers
  always_ff @(posedge clk) begin
    if (rst) begin
      close_rx  <= 1'b0;
      switch_rx <= 1'b0;
    end else begin
      close_rx  <= close_strobe;
      switch_rx <= switch_strobe;
    end
  end

  always_ff @(posedge clk) begin
    load_rx      <= switch_load;
    shadow_hi    <= preset_th_hi;
    shadow_lo    <= preset_th_lo;
    step_rx      <= th_step;
    enable_rx    <= th_enable;
    los_count_rx <= los_count;
    preamble_rx  <= preamble;
  end

  // The switch strobe rises at clk_div4 edge S + 1, so the switch falls on
  // edge 4S + 6. The close strobe rises at S and ends loss-of-signal
  // detection for the old burst at edge 4S + 5, so that its flag is never
  // set at the switch edge.
  logic switch_now;
  logic load_now;
  logic close_now;

  assign switch_now = switch_rx & (rx_cycle == 2'd1);
  assign load_now   = switch_now & load_rx;
  assign close_now  = close_rx & (rx_cycle == 2'd0);

  // ==========================================================================
  // Replicated thresholds and level estimates
  // ==========================================================================

  logic [GROUPS-1:0][11:0] th_hi_q;
  logic [GROUPS-1:0][11:0] th_lo_q;
  logic [GROUPS-1:0][9:0]  level_hi_q;
  logic [GROUPS-1:0][9:0]  level_mid_q;
  logic [GROUPS-1:0][9:0]  level_lo_q;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_level
    logic signed [7:0] high;
    logic signed [7:0] low;
    logic signed [8:0] spread;
    logic signed [8:0] total;

    assign high   = th_hi_q[g][11:4];
    assign low    = th_lo_q[g][11:4];
    assign spread = 9'(high) - 9'(low);
    assign total  = 9'(high) + 9'(low);

    always_ff @(posedge clk) begin
      level_hi_q[g]  <= 10'(high) + 10'(spread >>> 1);
      level_mid_q[g] <= 10'(total >>> 1);
      level_lo_q[g]  <= 10'(low) - 10'(spread >>> 1);
    end
  end

  // ==========================================================================
  // Input and compare registers
  // ==========================================================================

  logic [18+TAPS:0] xsign_z;

  always_ff @(posedge clk) begin
    z       <= y;
    xsign_z <= xsign;
  end

  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    localparam int G = i / 4;

    logic signed [7:0] value;
    logic signed [9:0] value_wide;
    logic              upper;
    logic              lower;
    logic              below_hi;
    logic              below_mid;
    logic              below_lo;

    assign value      = z[8*i +: 8];
    assign value_wide = 10'(value);
    assign upper      = value >= $signed(th_hi_q[G][11:4]);
    assign lower      = (value < $signed(th_lo_q[G][11:4])) & ~upper;
    assign below_hi   = value_wide < $signed(level_hi_q[G]);
    assign below_mid  = value_wide < $signed(level_mid_q[G]);
    assign below_lo   = value_wide < $signed(level_lo_q[G]);

    always_ff @(posedge clk) begin
      dec_hi[i]     <= upper;
      dec_lo[i]     <= lower;
      error_sign[i] <= upper ? below_hi : (lower ? below_lo : below_mid);
    end
  end

  always_ff @(posedge clk) begin
    xsign_compare <= xsign_z;
  end

  // ==========================================================================
  // Word tags
  // ==========================================================================

  // Word index of z
  logic [13:0] word_z;
  logic        live_z;
  logic        current_compare;
  logic        loop_compare;
  logic        loop_first;
  logic        loop_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_z <= '1;
    end else if (switch_now) begin
      word_z <= '0;
    end else if (word_z != '1) begin
      word_z <= word_z + 14'd1;
    end
  end

  // Framer and loop tags
  always_ff @(posedge clk) begin
    if (rst) begin
      next_first      <= 1'b0;
      live_z          <= 1'b0;
      word_first      <= 1'b0;
      word_live       <= 1'b0;
      current_compare <= 1'b0;
      loop_compare    <= 1'b0;
      loop_first      <= 1'b0;
      loop_second     <= 1'b0;
    end else begin
      next_first      <= switch_now;
      live_z          <= switch_now | (live_z & ~los_fire);
      word_first      <= next_first;
      word_live       <= live_z & ~los_fire;
      current_compare <= ~switch_now;
      loop_compare    <= ~switch_now & enable_rx & (word_z < {preamble_rx, 2'b00});
      loop_first      <= ~switch_now & loop_compare;
      loop_second     <= ~switch_now & loop_first;
    end
  end

  // ==========================================================================
  // Threshold loop
  // ==========================================================================

  // An upper or middle lane votes on th_hi and a middle or lower lane on
  // th_lo, +1 when z is at or above its level estimate and -1 below it.
  // Only the sign of the word's vote moves a threshold, because with four
  // fraction bits the whole vote overshoots around the four-word loop delay.

  // Count stage 1, group votes
  logic [GROUPS-1:0][3:0] vote_hi_q;
  logic [GROUPS-1:0][3:0] vote_lo_q;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_count
    logic [3:0] above_hi;
    logic [3:0] below_hi;
    logic [3:0] above_lo;
    logic [3:0] below_lo;
    logic [2:0] ups_hi;
    logic [2:0] downs_hi;
    logic [2:0] ups_lo;
    logic [2:0] downs_lo;

    assign above_hi = ~dec_lo[4*g +: 4] & ~error_sign[4*g +: 4];
    assign below_hi = ~dec_lo[4*g +: 4] & error_sign[4*g +: 4];
    assign above_lo = ~dec_hi[4*g +: 4] & ~error_sign[4*g +: 4];
    assign below_lo = ~dec_hi[4*g +: 4] & error_sign[4*g +: 4];

    assign ups_hi   = 3'(above_hi[0]) + 3'(above_hi[1]) + 3'(above_hi[2]) + 3'(above_hi[3]);
    assign downs_hi = 3'(below_hi[0]) + 3'(below_hi[1]) + 3'(below_hi[2]) + 3'(below_hi[3]);
    assign ups_lo   = 3'(above_lo[0]) + 3'(above_lo[1]) + 3'(above_lo[2]) + 3'(above_lo[3]);
    assign downs_lo = 3'(below_lo[0]) + 3'(below_lo[1]) + 3'(below_lo[2]) + 3'(below_lo[3]);

    always_ff @(posedge clk) begin
      vote_hi_q[g] <= 4'(ups_hi) - 4'(downs_hi);
      vote_lo_q[g] <= 4'(ups_lo) - 4'(downs_lo);
    end
  end

  // Count stage 2, word vote to a signed step
  logic signed [4:0] delta_hi_q;
  logic signed [4:0] delta_lo_q;
  logic signed [5:0] total_hi;
  logic signed [5:0] total_lo;
  logic signed [4:0] step_up;

  assign total_hi = 6'($signed(vote_hi_q[0])) + 6'($signed(vote_hi_q[1]))
                  + 6'($signed(vote_hi_q[2])) + 6'($signed(vote_hi_q[3]))
                  + 6'($signed(vote_hi_q[4]));
  assign total_lo = 6'($signed(vote_lo_q[0])) + 6'($signed(vote_lo_q[1]))
                  + 6'($signed(vote_lo_q[2])) + 6'($signed(vote_lo_q[3]))
                  + 6'($signed(vote_lo_q[4]));
  assign step_up  = 5'sd1 <<< step_rx;

  always_ff @(posedge clk) begin
    if (total_hi > 6'sd0) begin
      delta_hi_q <= step_up;
    end else if (total_hi < 6'sd0) begin
      delta_hi_q <= -step_up;
    end else begin
      delta_hi_q <= '0;
    end
    if (total_lo > 6'sd0) begin
      delta_lo_q <= step_up;
    end else if (total_lo < 6'sd0) begin
      delta_lo_q <= -step_up;
    end else begin
      delta_lo_q <= '0;
    end
  end

  // Add into each group's replica
  logic los_flag;
  logic add_now;

  assign add_now = loop_second & ~los_flag & ~switch_now;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_add
    logic signed [12:0] sum_hi;
    logic signed [12:0] sum_lo;
    logic        [11:0] next_hi;
    logic        [11:0] next_lo;

    assign sum_hi = 13'($signed(th_hi_q[g])) + 13'(delta_hi_q);
    assign sum_lo = 13'($signed(th_lo_q[g])) + 13'(delta_lo_q);

    always_comb begin
      if (sum_hi > 13'sd2047) begin
        next_hi = 12'h7FF;
      end else if (sum_hi < -13'sd2048) begin
        next_hi = 12'h800;
      end else begin
        next_hi = sum_hi[11:0];
      end
      if (sum_lo > 13'sd2047) begin
        next_lo = 12'h7FF;
      end else if (sum_lo < -13'sd2048) begin
        next_lo = 12'h800;
      end else begin
        next_lo = sum_lo[11:0];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        th_hi_q[g] <= '0;
        th_lo_q[g] <= '0;
      end else if (load_now) begin
        th_hi_q[g] <= {shadow_hi, 4'b0000};
        th_lo_q[g] <= {shadow_lo, 4'b0000};
      end else if (add_now) begin
        th_hi_q[g] <= next_hi;
        th_lo_q[g] <= next_lo;
      end
    end
  end

  // ==========================================================================
  // Loss of signal
  // ==========================================================================

  logic        armed;
  logic [15:0] remaining;
  logic        any_upper;
  logic        counting;
  logic        los_flag_next;

  assign any_upper = |dec_hi;
  assign counting  = armed & current_compare;
  assign los_fire  = counting & (los_count_rx != 16'd0) & ~any_upper & (remaining == 16'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      armed     <= 1'b0;
      remaining <= '0;
    end else if (switch_now) begin
      armed     <= 1'b1;
      remaining <= los_count_rx;
    end else begin
      if (close_now | los_fire) begin
        armed <= 1'b0;
      end
      if (counting) begin
        if (any_upper) begin
          remaining <= los_count_rx;
        end else if (remaining != 16'd0) begin
          remaining <= remaining - 16'd1;
        end
      end
    end
  end

  always_comb begin
    los_flag_next = los_flag;
    if (switch_now) begin
      los_flag_next = 1'b0;
    end else if (los_fire) begin
      los_flag_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      los_flag <= 1'b0;
    end else begin
      los_flag <= los_flag_next;
    end
  end

  // Copy for clk_div2 and clk_div4, loaded and reset only at odd edges so
  // that it never changes at an edge where a divided clock captures it. It
  // holds while the switch strobe is seen, because the controller takes a
  // flag of the old burst set as late as edge 4S + 5 only at clk_div4 edge
  // S + 2.
  always_ff @(posedge clk) begin
    if (~rx_cycle[0] & ~switch_rx) begin
      if (rst) begin
        los_export <= 1'b0;
      end else begin
        los_export <= los_flag_next;
      end
    end
  end

  // ==========================================================================
  // End values
  // ==========================================================================

  // The frozen values after loss of signal are copied only from edge 4S + 13
  // on, because the previous burst's write-back captures them at 4S + 12.
  // That copy is taken only at odd edges, where no divided clock rises, so
  // the write-back on clk_div4 never sees it change at its own edge.
  // There is no reset, because the clk_div4 domain takes a core reset up to
  // four edges later and a write-back loaded in between must still get the
  // whole end value. The reset clears the switch and the flag together with
  // the thresholds, so no cleared value is copied.
  logic frozen_copy;

  assign frozen_copy = los_flag & (word_z >= 14'd6) & ~rx_cycle[0];

  always_ff @(posedge clk) begin
    if (switch_now | frozen_copy) begin
      end_th_hi <= th_hi_q[0][11:4];
      end_th_lo <= th_lo_q[0][11:4];
    end
  end

endmodule
