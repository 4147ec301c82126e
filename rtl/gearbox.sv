// ============================================================================
// gearbox.sv  Four-word gearbox and framer port registers
// ============================================================================

module gearbox (
  input  logic        clk_rx,
  input  logic        clk_div4,
  input  logic        rst_rx,
  input  logic        rst_div4,
  input  logic [1:0]  rx_cycle,
  input  logic [19:0] dec_hi,
  input  logic [19:0] dec_lo,
  input  logic        word_live,
  input  logic        word_first,
  input  logic        next_first,
  input  logic        los_fire,
  input  logic        start_strobe,
  output logic        start_rx,
  output logic [79:0] fr_data,
  output logic        fr_valid,
  output logic        fr_burst_start,
  output logic        fr_burst_end
);

  // ==========================================================================
  // Slots
  // ==========================================================================

  // A middle decision decodes to 1
  logic [19:0] decoded;

  assign decoded = ~(dec_hi | dec_lo);

  // Word k of a group arrives at the edge after rx_cycle == k + 3 (mod 4),
  // because W(0) reaches the slots at edge 4S + 8.
  logic        slot_first;
  logic        slot_second;
  logic        slot_third;
  logic        slot_last;

  assign slot_first  = (rx_cycle == 2'd3);
  assign slot_second = (rx_cycle == 2'd0);
  assign slot_third  = (rx_cycle == 2'd1);
  assign slot_last   = (rx_cycle == 2'd2);

  logic [19:0] slot0;
  logic [19:0] slot1;
  logic [19:0] slot2;
  logic        group_live;
  logic        group_first;
  logic        group_los;

  always_ff @(posedge clk_rx) begin
    if (rst_rx) begin
      group_live  <= 1'b0;
      group_first <= 1'b0;
      group_los   <= 1'b0;
    end else if (slot_first) begin
      group_live  <= word_live;
      group_first <= word_first;
      group_los   <= los_fire;
    end else if (los_fire) begin
      group_los   <= 1'b1;
    end
  end

  always_ff @(posedge clk_rx) begin
    if (slot_first) begin
      slot0 <= word_live ? decoded : 20'd0;
    end
    if (slot_second) begin
      slot1 <= group_live ? decoded : 20'd0;
    end
    if (slot_third) begin
      slot2 <= group_live ? decoded : 20'd0;
    end
  end

  // ==========================================================================
  // Group register
  // ==========================================================================

  // Loaded and cleared only at edges 4k + 3, so it holds still at every
  // clk_div4 edge, at reset entry too. The group ends on loss of signal in
  // any of its words, or when z already holds W(0) of the next burst.
  logic [79:0] group_data;
  logic        group_valid;
  logic        group_start;
  logic        group_end;

  always_ff @(posedge clk_rx) begin
    if (slot_last) begin
      if (rst_rx) begin
        group_data  <= '0;
        group_valid <= 1'b0;
        group_start <= 1'b0;
        group_end   <= 1'b0;
      end else begin
        group_data  <= {group_live ? decoded : 20'd0, slot2, slot1, slot0};
        group_valid <= group_live;
        group_start <= group_live & group_first;
        group_end   <= group_live & (group_los | los_fire | next_first);
      end
    end
  end

  // ==========================================================================
  // Framer port registers
  // ==========================================================================

  // The clk_rx reset request clears them directly, so fr_valid falls at the
  // first clk_div4 edge after the sequencer leaves RUN.
  always_ff @(posedge clk_div4) begin
    if (rst_div4 | rst_rx) begin
      fr_data        <= '0;
      fr_valid       <= 1'b0;
      fr_burst_start <= 1'b0;
      fr_burst_end   <= 1'b0;
    end else begin
      fr_data        <= group_data;
      fr_valid       <= group_valid;
      fr_burst_start <= group_start;
      fr_burst_end   <= group_end;
    end
  end

  // ==========================================================================
  // Capture start
  // ==========================================================================

  // The strobe rises at clk_div4 edge S - 1, so start_rx rises at edge
  // 4S + 1, while the alignment register holds W(0). It is held to edge
  // 4S + 3 so that it changes only at odd edges and is stable at the
  // clk_div2 edge 4S + 2 that takes it, in simulation as in silicon. The
  // reset is taken at odd edges for the same reason.
  logic start_seen;

  always_ff @(posedge clk_rx) begin
    if (rst_rx) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= start_strobe;
    end
  end

  always_ff @(posedge clk_rx) begin
    if (rst_rx & ~rx_cycle[0]) begin
      start_rx <= 1'b0;
    end else begin
      start_rx <= (start_seen & (rx_cycle == 2'd0)) | (start_rx & (rx_cycle == 2'd1));
    end
  end

endmodule
