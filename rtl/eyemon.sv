// ============================================================================
// eyemon.sv  Eye monitor, swept third slicer and counts
// ============================================================================

module eyemon (
  input  logic         clk_rx,
  input  logic         clk_div4,
  input  logic         rst_rx,
  input  logic         rst_div4,
  input  logic         rx_parity,
  input  logic         test_mode,
  input  logic [159:0] z,
  input  logic [19:0]  dec_hi,
  input  logic [19:0]  dec_lo,
  input  logic         start,
  input  logic [15:0]  dwell,
  output logic         busy,
  output logic         done,
  input  logic         rd_req,
  input  logic         rd_lower,
  input  logic [6:0]   rd_bin,
  output logic [63:0]  rd_data,
  output logic         rd_ack,
  output logic         rd_busy
);

  localparam int LANES  = 20;
  localparam int GROUPS = 4;
  localparam int GROUP  = LANES / GROUPS;

  typedef enum logic [1:0] {
    IDLE,
    COUNT,
    DRAIN
  } state_t;

  // ==========================================================================
  // Sweep start, clk_div4
  // ==========================================================================

  logic       sweep_toggle;
  logic       write_now;
  logic [6:0] write_bin;

  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      busy         <= 1'b0;
      done         <= 1'b0;
      sweep_toggle <= 1'b0;
      write_bin    <= '0;
    end else begin
      if (start && !busy) begin
        busy         <= 1'b1;
        done         <= 1'b0;
        sweep_toggle <= ~sweep_toggle;
        write_bin    <= '0;
      end else if (write_now) begin
        write_bin <= write_bin + 7'd1;
        if (write_bin == 7'd127) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Sweep control, clk_rx
  // ==========================================================================

  logic        sweep_toggle_rx;
  logic        sweep_seen;
  logic [15:0] dwell_rx;
  state_t      state;
  state_t      state_next;
  logic [6:0]  bin;
  logic [15:0] word_count;
  logic [15:0] sweep_dwell;
  logic        last_word;
  logic        eye_enable;
  logic        result_toggle;

  // Tags travel beside the counts
  logic        valid_compare;
  logic        first_compare;
  logic        last_compare;
  logic        valid_group;
  logic        first_group;
  logic        last_group;
  logic        valid_count;
  logic        first_count;
  logic        last_count;

  assign last_word = word_count == sweep_dwell - 16'd1;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (sweep_toggle_rx ^ sweep_seen) begin
          state_next = COUNT;
        end
      end
      COUNT: begin
        if (last_word) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (valid_count && last_count && bin == 7'd127) begin
          state_next = IDLE;
        end else if (valid_count && last_count) begin
          state_next = COUNT;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // The dwell is taken once per sweep, with 0 counted as 1
  always_ff @(posedge clk_rx) begin
    if (rst_rx) begin
      sweep_toggle_rx <= 1'b0;
      sweep_seen      <= 1'b0;
      dwell_rx        <= '0;
      state           <= IDLE;
      bin             <= '0;
      word_count      <= '0;
      eye_enable      <= 1'b0;
      result_toggle   <= 1'b0;
      valid_compare   <= 1'b0;
      first_compare   <= 1'b0;
      last_compare    <= 1'b0;
      valid_group     <= 1'b0;
      first_group     <= 1'b0;
      last_group      <= 1'b0;
      valid_count     <= 1'b0;
      first_count     <= 1'b0;
      last_count      <= 1'b0;
    end else begin
      sweep_toggle_rx <= sweep_toggle;
      sweep_seen      <= sweep_toggle_rx;
      dwell_rx        <= dwell;
      state           <= state_next;
      eye_enable      <= state_next != IDLE;

      if (state == IDLE) begin
        bin         <= '0;
        word_count  <= '0;
      end else if (state == COUNT && last_word) begin
        word_count <= '0;
      end else if (state == COUNT) begin
        word_count <= word_count + 16'd1;
      end else if (valid_count && last_count) begin
        bin <= bin + 7'd1;
      end

      if (state == DRAIN && valid_count && last_count) begin
        result_toggle <= ~result_toggle;
      end

      valid_compare <= state == COUNT;
      first_compare <= word_count == 16'd0;
      last_compare  <= last_word;
      valid_group   <= valid_compare;
      first_group   <= first_compare;
      last_group    <= last_compare;
      valid_count   <= valid_group;
      first_count   <= first_group;
      last_count    <= last_group;
    end
  end

  // ==========================================================================
  // Compare and count, gated clk_rx
  // ==========================================================================

  logic eye_clk;

  rxdsp_clkgate u_eye_gate (
    .clk         (clk_rx),
    .enable      (eye_enable),
    .test_enable (test_mode),
    .gclk        (eye_clk)
  );

  logic [7:0]              offset;
  logic [LANES-1:0]        above;
  logic [LANES-1:0]        upper_miss;
  logic [LANES-1:0]        lower_miss;
  logic [GROUPS-1:0][2:0]  upper_group;
  logic [GROUPS-1:0][2:0]  lower_group;
  logic [GROUPS-1:0][2:0]  upper_group_next;
  logic [GROUPS-1:0][2:0]  lower_group_next;
  logic [4:0]              upper_count;
  logic [4:0]              lower_count;
  logic [4:0]              upper_count_next;
  logic [4:0]              lower_count_next;
  logic [19:0]             upper_total;
  logic [19:0]             lower_total;
  logic [20:0]             upper_sum;
  logic [20:0]             lower_sum;

  // Offset 2b - 128
  assign offset = {~bin[6], bin[5:0], 1'b0};

  // Compare register, same edge as dec_hi and dec_lo
  always_ff @(posedge eye_clk) begin
    for (int i = 0; i < LANES; i++) begin
      above[i] <= $signed(z[8*i +: 8]) >= $signed(offset);
    end
  end

  // Disagreements
  assign upper_miss = above ^ dec_hi;
  assign lower_miss = ~above ^ dec_lo;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      upper_group_next[g] = '0;
      lower_group_next[g] = '0;
      for (int n = 0; n < GROUP; n++) begin
        upper_group_next[g] = upper_group_next[g] + 3'(upper_miss[GROUP*g + n]);
        lower_group_next[g] = lower_group_next[g] + 3'(lower_miss[GROUP*g + n]);
      end
    end
  end

  always_comb begin
    upper_count_next = '0;
    lower_count_next = '0;
    for (int g = 0; g < GROUPS; g++) begin
      upper_count_next = upper_count_next + 5'(upper_group[g]);
      lower_count_next = lower_count_next + 5'(lower_group[g]);
    end
  end

  // Twenty-way count in two stages
  always_ff @(posedge eye_clk) begin
    upper_group <= upper_group_next;
    lower_group <= lower_group_next;
    upper_count <= upper_count_next;
    lower_count <= lower_count_next;
  end

  // Dwell accumulators, saturating
  assign upper_sum = {1'b0, upper_total} + 21'(upper_count);
  assign lower_sum = {1'b0, lower_total} + 21'(lower_count);

  always_ff @(posedge eye_clk) begin
    if (valid_count && first_count) begin
      upper_total <= 20'(upper_count);
      lower_total <= 20'(lower_count);
    end else if (valid_count) begin
      upper_total <= upper_sum[20] ? '1 : upper_sum[19:0];
      lower_total <= lower_sum[20] ? '1 : lower_sum[19:0];
    end
  end

  // The dwell goes into every memory word on clk_div4. It is loaded only at
  // odd edges (rx_parity low before the edge), where clk_div4 never rises,
  // so it never changes at a clk_div4 rise, not even when dwell_rx leaves
  // its reset value. It has no reset, because clk_div4 takes a core reset up
  // to four edges after clk_rx, and a word written in between must carry
  // the dwell of its own sweep. A sweep starts at least two edges after
  // dwell_rx takes a new EYE_DWELL, so an odd edge loads it first.
  always_ff @(posedge clk_rx) begin
    if (~rx_parity & ~rst_rx & (state == IDLE)) begin
      sweep_dwell <= (dwell_rx == 16'd0) ? 16'd1 : dwell_rx;
    end
  end

  // ==========================================================================
  // Results, clk_div4
  // ==========================================================================

  // The toggle and totals are copied only at odd edges (rx_parity low before
  // the edge), where clk_div4 never rises, so clk_div4 takes them one edge
  // after they settle in silicon and in zero-delay simulation alike. A bin
  // lasts at least four clk_rx cycles, so the copies of a bin's totals and
  // its toggle stay together over at least one clk_div4 edge.
  logic        result_toggle_held;
  logic [19:0] upper_total_held;
  logic [19:0] lower_total_held;

  // The held toggle keeps its value through a core reset, since clearing it
  // before clk_div4 takes the reset would raise a write of no sweep's bin.
  // It copies the cleared toggle before the first clk_div4 update.
  always_ff @(posedge clk_rx) begin
    if (~rx_parity & ~rst_rx) begin
      result_toggle_held <= result_toggle;
    end
  end

  always_ff @(posedge clk_rx) begin
    if (~rx_parity) begin
      upper_total_held <= upper_total;
      lower_total_held <= lower_total;
    end
  end

  logic        result_toggle_div4;
  logic        result_seen;
  logic [19:0] upper_total_div4;
  logic [19:0] lower_total_div4;

  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      result_toggle_div4 <= 1'b0;
      result_seen        <= 1'b0;
    end else begin
      result_toggle_div4 <= result_toggle_held;
      result_seen        <= result_toggle_div4;
    end
  end

  always_ff @(posedge clk_div4) begin
    upper_total_div4 <= upper_total_held;
    lower_total_div4 <= lower_total_held;
  end

  assign write_now = result_toggle_div4 ^ result_seen;

  // ==========================================================================
  // Eye memories, clk_div4
  // ==========================================================================

  logic        read_pending;
  logic        read_lower;
  logic [6:0]  read_bin;
  logic        read_now;
  logic        read_sent;
  logic        read_returned;
  logic [6:0]  eye_addr;
  logic [63:0] upper_rdata;
  logic [63:0] lower_rdata;

  // Eye writes go first, so a read of the bin being written sees the new word
  assign read_now = read_pending && !write_now;
  assign eye_addr = write_now ? write_bin : read_bin;

  // The dwell field comes straight from clk_rx, as it holds for the whole sweep
  rxdsp_sram_128x64 u_upper_mem (
    .clk   (clk_div4),
    .ce    (write_now || (read_now && !read_lower)),
    .we    (write_now),
    .addr  (eye_addr),
    .wdata ({16'h0000, sweep_dwell, 12'h000, upper_total_div4}),
    .rdata (upper_rdata)
  );

  rxdsp_sram_128x64 u_lower_mem (
    .clk   (clk_div4),
    .ce    (write_now || (read_now && read_lower)),
    .we    (write_now),
    .addr  (eye_addr),
    .wdata ({16'h0000, sweep_dwell, 12'h000, lower_total_div4}),
    .rdata (lower_rdata)
  );

  // Read sequence
  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      read_pending  <= 1'b0;
      read_lower    <= 1'b0;
      read_bin      <= '0;
      read_sent     <= 1'b0;
      read_returned <= 1'b0;
      rd_ack        <= 1'b0;
    end else begin
      if (rd_req) begin
        read_pending <= 1'b1;
        read_lower   <= rd_lower;
        read_bin     <= rd_bin;
      end else if (read_now) begin
        read_pending <= 1'b0;
      end

      read_sent     <= read_now;
      read_returned <= read_sent;
      rd_ack        <= read_returned;
    end
  end

  // Read data, two edges after the wrapper took the address
  always_ff @(posedge clk_div4) begin
    if (read_returned) begin
      rd_data <= read_lower ? lower_rdata : upper_rdata;
    end
  end

  // Read in flight, up to its acknowledge
  assign rd_busy = read_pending | read_sent | read_returned | rd_ack;

endmodule
