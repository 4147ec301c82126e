// ============================================================================
// clkrst.sv  Clock root, divider and reset sequencer
// ============================================================================

module clkrst (
  input  logic       clk_rx_in,
  input  logic       scan_clk,
  input  logic       pclk_in,
  input  logic       test_mode,
  input  logic       rst_n,
  input  logic       presetn,
  input  logic       apb_blocked,
  input  logic       apb_request,
  input  logic       apb_ack,
  output logic       clk_rx,
  output logic       clk_div2,
  output logic       clk_div4,
  output logic       pclk,
  output logic       fr_clk,
  output logic       fe_clk,
  output logic [1:0] rx_cycle,
  output logic       rst_rx,
  output logic       rst_div2,
  output logic       rst_div4,
  output logic       rst_pclk,
  output logic       rst_apb,
  output logic       core_reset_pclk
);

  localparam logic [1:0] RUN   = 2'd0;
  localparam logic [1:0] DRAIN = 2'd1;
  localparam logic [1:0] HOLD  = 2'd2;
  localparam logic [1:0] START = 2'd3;

  localparam logic [4:0] DRAIN_EDGES = 5'd15;
  localparam logic [4:0] START_EDGES = 5'd7;

  logic       div2_q;
  logic       div4_q;
  logic       div2_root;
  logic       div4_root;
  logic       rst_n_sync;
  logic       reset_asserted;
  logic       reset_q;
  logic       reset_q2;
  logic       reset_q3;
  logic       rephase;
  logic       blocked_rx;
  logic       request_seen_q;
  logic       ack_seen_q;
  logic [1:0] state_q;
  logic [1:0] state_next;
  logic [4:0] count_q;
  logic       hold;
  logic       request_q;
  logic       request_load;
  logic       presetn_sync;
  logic       presetn_div4;

  // ==========================================================================
  // Clock trees
  // ==========================================================================

  rxdsp_clkmux u_rx_mux (
    .clk_func (clk_rx_in),
    .clk_test (scan_clk),
    .sel      (test_mode),
    .clk_out  (clk_rx)
  );

  // Divider, held in state D
  assign hold = (state_q == HOLD);

  // The three edges after the synchronized reset ends step the divider into
  // state D without cutting a clock phase short (A to B, every other state
  // to D). The divider then has a known state and a fixed phase to the
  // release, whatever state it powered up in. Two edges would leave
  // clk_div4 low for one edge only after A, B, D.
  always_ff @(posedge clk_rx) begin
    reset_q  <= reset_asserted;
    reset_q2 <= reset_q;
    reset_q3 <= reset_q2;
  end

  assign rephase = ~reset_asserted & (reset_q | reset_q2 | reset_q3);

  always_ff @(posedge clk_rx) begin
    if (hold) begin
      div2_q <= 1'b0;
      div4_q <= 1'b0;
    end else if (rephase) begin
      div2_q <= 1'b0;
      div4_q <= div2_q & div4_q;
    end else begin
      div2_q <= ~div2_q;
      div4_q <= div2_q ? div4_q : ~div4_q;
    end
  end

  rxdsp_clkbuf u_div2_root (
    .clk_in  (div2_q),
    .clk_out (div2_root)
  );

  rxdsp_clkbuf u_div4_root (
    .clk_in  (div4_q),
    .clk_out (div4_root)
  );

  rxdsp_clkmux u_div2_mux (
    .clk_func (div2_root),
    .clk_test (scan_clk),
    .sel      (test_mode),
    .clk_out  (clk_div2)
  );

  rxdsp_clkmux u_div4_mux (
    .clk_func (div4_root),
    .clk_test (scan_clk),
    .sel      (test_mode),
    .clk_out  (clk_div4)
  );

  rxdsp_clkmux u_pclk_mux (
    .clk_func (pclk_in),
    .clk_test (scan_clk),
    .sel      (test_mode),
    .clk_out  (pclk)
  );

  // Forwarded clocks
  rxdsp_clkbuf u_fr_clk_out (
    .clk_in  (clk_div4),
    .clk_out (fr_clk)
  );

  rxdsp_clkbuf u_fe_clk_out (
    .clk_in  (clk_div4),
    .clk_out (fe_clk)
  );

  // Divider phase for clk_rx logic
  always_ff @(posedge clk_rx) begin
    if (hold) begin
      rx_cycle <= 2'd3;
    end else if (rephase) begin
      rx_cycle <= {~(div2_q & div4_q), 1'b1};
    end else begin
      rx_cycle <= rx_cycle + 2'd1;
    end
  end

  // ==========================================================================
  // Core reset sequencer
  // ==========================================================================

  rxdsp_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_rst_sync (
    .clk   (clk_rx),
    .clear (1'b0),
    .d     (rst_n),
    .q     (rst_n_sync)
  );

  assign reset_asserted = ~rst_n_sync;

  rxdsp_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_blocked_sync (
    .clk   (clk_rx),
    .clear (1'b0),
    .d     (apb_blocked),
    .q     (blocked_rx)
  );

  // APB handshake state, synchronous from clk_div4
  always_ff @(posedge clk_rx) begin
    request_seen_q <= apb_request;
    ack_seen_q     <= apb_ack;
  end

  // Next state. The synchronized reset holds the sequencer in DRAIN with the
  // count cleared, whatever its state, so that the reset alone sets it. DRAIN
  // ends only at an edge where the divider passes from C to D, so that
  // neither divided clock is cut short when it stops.
  always_comb begin
    if (reset_asserted) begin
      state_next = DRAIN;
    end else begin
      case (state_q)
        RUN: begin
          state_next = RUN;
        end
        DRAIN: begin
          if (count_q < DRAIN_EDGES || !blocked_rx || request_seen_q || ack_seen_q || rx_cycle != 2'd2) begin
            state_next = DRAIN;
          end else begin
            state_next = HOLD;
          end
        end
        HOLD: begin
          state_next = START;
        end
        default: begin
          state_next = (count_q == START_EDGES) ? RUN : START;
        end
      endcase
    end
  end

  // Edges spent in the state
  always_ff @(posedge clk_rx) begin
    state_q <= state_next;
    if (reset_asserted || state_next != state_q) begin
      count_q <= 5'd0;
    end else begin
      count_q <= (count_q == 5'd31) ? count_q : count_q + 5'd1;
    end
  end

  // The reset request changes only where clk_div2 does not rise (or the
  // divider is held), so the divided domains capture it one full clk_rx
  // cycle after it settles, in silicon and in zero-delay simulation alike.
  assign request_load = ~rx_cycle[0] | hold;

  always_ff @(posedge clk_rx) begin
    if (request_load) begin
      request_q <= (state_next != RUN);
    end
  end

  assign rst_rx = request_q;

  // Divided-domain resets
  always_ff @(posedge clk_div2) begin
    rst_div2 <= request_q;
  end

  always_ff @(posedge clk_div4) begin
    rst_div4 <= request_q;
  end

  // ==========================================================================
  // APB reset and core reset in pclk
  // ==========================================================================

  rxdsp_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_presetn_sync (
    .clk   (pclk),
    .clear (1'b0),
    .d     (presetn),
    .q     (presetn_sync)
  );

  assign rst_pclk = ~presetn_sync;

  rxdsp_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_presetn_div4_sync (
    .clk   (clk_div4),
    .clear (1'b0),
    .d     (presetn_sync),
    .q     (presetn_div4)
  );

  assign rst_apb = ~presetn_div4;

  rxdsp_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (pclk),
    .clear (1'b0),
    .d     (request_q),
    .q     (core_reset_pclk)
  );

endmodule
