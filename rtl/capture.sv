// ============================================================================
// capture.sv  Raw sample capture into four banks
// ============================================================================

module capture (
  input  logic         clk_rx,
  input  logic         clk_div2,
  input  logic         clk_div4,
  input  logic         rst_rx,
  input  logic         rst_div2,
  input  logic         rst_div4,
  input  logic         test_mode,
  input  logic [119:0] word,
  input  logic         start_rx,
  input  logic         rx_parity,
  input  logic         trigger,
  input  logic         at_burst,
  input  logic         rearm,
  output logic         armed,
  output logic         busy,
  output logic         done,
  input  logic         rd_req,
  input  logic [1:0]   rd_bank,
  input  logic [7:0]   rd_addr,
  output logic [63:0]  rd_data,
  output logic         rd_ack,
  output logic         rd_busy
);

  localparam int BANKS = 4;

  typedef enum logic [2:0] {
    IDLE,
    ARMING,
    ARMED,
    STARTING,
    RUNNING,
    DONE
  } state_t;

  // ==========================================================================
  // Requests, clk_div4
  // ==========================================================================

  // Each pulse becomes a toggle, so that clk_div2 sees exactly one change
  // whatever the phase of the two clocks.
  logic       trigger_toggle;
  logic       at_burst_held;
  logic       rearm_toggle;
  logic       read_toggle;
  logic [1:0] read_bank_held;
  logic [7:0] read_addr_held;

  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      trigger_toggle <= 1'b0;
      at_burst_held  <= 1'b0;
      rearm_toggle   <= 1'b0;
      read_toggle    <= 1'b0;
      read_bank_held <= '0;
      read_addr_held <= '0;
    end else begin
      if (trigger) begin
        trigger_toggle <= ~trigger_toggle;
        at_burst_held  <= at_burst;
      end

      if (rearm) begin
        rearm_toggle <= ~rearm_toggle;
      end

      if (rd_req) begin
        read_toggle    <= ~read_toggle;
        read_bank_held <= rd_bank;
        read_addr_held <= rd_addr;
      end
    end
  end

  // ==========================================================================
  // Crossing into clk_div2
  // ==========================================================================

  logic       trigger_toggle_div2;
  logic       at_burst_div2;
  logic       rearm_toggle_div2;
  logic       read_toggle_div2;
  logic [1:0] read_bank_div2;
  logic [7:0] read_addr_div2;
  logic       start_div2;

  // start_rx is high in the clk_rx cycle after the odd edge 4S+1, so the
  // even edge 4S+2 that follows is always a clk_div2 edge that samples it.
  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      trigger_toggle_div2 <= 1'b0;
      at_burst_div2       <= 1'b0;
      rearm_toggle_div2   <= 1'b0;
      read_toggle_div2    <= 1'b0;
      read_bank_div2      <= '0;
      read_addr_div2      <= '0;
      start_div2          <= 1'b0;
    end else begin
      trigger_toggle_div2 <= trigger_toggle;
      at_burst_div2       <= at_burst_held;
      rearm_toggle_div2   <= rearm_toggle;
      read_toggle_div2    <= read_toggle;
      read_bank_div2      <= read_bank_held;
      read_addr_div2      <= read_addr_held;
      start_div2          <= start_rx;
    end
  end

  // ==========================================================================
  // Capture control, clk_div2
  // ==========================================================================

  state_t     state;
  state_t     state_next;
  logic       trigger_seen;
  logic       rearm_seen;
  logic       trigger_event;
  logic       rearm_event;
  logic       write_now;
  logic [7:0] pair_addr;
  logic       staging_on;
  logic       armed_div2;
  logic       busy_div2;
  logic       done_div2;

  assign trigger_event = trigger_toggle_div2 ^ trigger_seen;
  assign rearm_event   = rearm_toggle_div2 ^ rearm_seen;

  // Every clk_div2 edge presents a fresh pair to the banks once the staging
  // clock has run for two edges, which ARMING and STARTING wait for.
  assign write_now = (state == RUNNING) || (state == ARMED && start_div2);

  // Next state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (trigger_event && at_burst_div2) begin
          state_next = ARMING;
        end else if (trigger_event) begin
          state_next = STARTING;
        end
      end
      ARMING: begin
        state_next = ARMED;
      end
      ARMED: begin
        if (start_div2) begin
          state_next = RUNNING;
        end
      end
      STARTING: begin
        state_next = RUNNING;
      end
      RUNNING: begin
        if (pair_addr == 8'd255) begin
          state_next = DONE;
        end
      end
      DONE: begin
        if (rearm_event) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      state        <= IDLE;
      trigger_seen <= 1'b0;
      rearm_seen   <= 1'b0;
      pair_addr    <= '0;
      staging_on   <= 1'b0;
      armed_div2   <= 1'b0;
      busy_div2    <= 1'b0;
      done_div2    <= 1'b0;
    end else begin
      state        <= state_next;
      trigger_seen <= trigger_toggle_div2;
      rearm_seen   <= rearm_toggle_div2;
      staging_on   <= (state_next != IDLE) && (state_next != DONE);
      armed_div2   <= (state_next == ARMING) || (state_next == ARMED);
      busy_div2    <= (state_next == STARTING) || (state_next == RUNNING);
      done_div2    <= state_next == DONE;

      if (write_now) begin
        pair_addr <= pair_addr + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Staging, clk_rx
  // ==========================================================================

  logic         staging_enable;
  logic         staging_clk;
  logic [119:0] last_word;
  logic [119:0] earlier_word;

  // The enable follows staging_on, which rst_div2 clears. A clear by the
  // core reset on clk_rx would stop the pair registers while clk_div2 still
  // writes, so the last bank write would repeat a stale pair.
  always_ff @(posedge clk_rx) begin
    staging_enable <= staging_on;
  end

  rxdsp_clkgate u_staging_gate (
    .clk         (clk_rx),
    .enable      (staging_enable),
    .test_enable (test_mode),
    .gclk        (staging_clk)
  );

  // The pair registers load only at odd edges (rx_parity low before the
  // edge), so they are stable at every clk_div2 edge and the crossing gives
  // the same pair in simulation as in silicon. A clk_div2 edge 2n takes the
  // words held after edges 2n-3 (odd) and 2n-2 (even). W(0) of a burst
  // follows edge 4S+1 and pairs with W(1) at the bank registers at 4S+4.
  logic [119:0] later_word;

  always_ff @(posedge staging_clk) begin
    last_word <= word;
  end

  always_ff @(posedge staging_clk) begin
    if (!rx_parity) begin
      earlier_word <= last_word;
      later_word   <= word;
    end
  end

  // ==========================================================================
  // Banks, clk_div2
  // ==========================================================================

  logic                   read_seen;
  logic                   read_pending;
  logic                   read_now;
  logic                   read_sent;
  logic                   read_returned;
  logic                   read_done_toggle;
  logic [63:0]            read_data_div2;
  logic [BANKS-1:0]       bank_ce;
  logic [7:0]             bank_addr;
  logic [BANKS-1:0][63:0] bank_wdata;
  logic [BANKS-1:0][63:0] bank_rdata;

  // Capture writes take every bank, so a read waits for a free cycle
  assign read_now  = read_pending && !write_now;
  assign bank_addr = write_now ? pair_addr : read_addr_div2;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    assign bank_ce[b] = write_now || (read_now && read_bank_div2 == 2'(b));
  end

  // Ten samples per bank word
  assign bank_wdata[0] = {4'b0000, earlier_word[59:0]};
  assign bank_wdata[1] = {4'b0000, earlier_word[119:60]};
  assign bank_wdata[2] = {4'b0000, later_word[59:0]};
  assign bank_wdata[3] = {4'b0000, later_word[119:60]};

  rxdsp_sram_256x64 u_bank0_mem (
    .clk   (clk_div2),
    .ce    (bank_ce[0]),
    .we    (write_now),
    .addr  (bank_addr),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  rxdsp_sram_256x64 u_bank1_mem (
    .clk   (clk_div2),
    .ce    (bank_ce[1]),
    .we    (write_now),
    .addr  (bank_addr),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  rxdsp_sram_256x64 u_bank2_mem (
    .clk   (clk_div2),
    .ce    (bank_ce[2]),
    .we    (write_now),
    .addr  (bank_addr),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  rxdsp_sram_256x64 u_bank3_mem (
    .clk   (clk_div2),
    .ce    (bank_ce[3]),
    .we    (write_now),
    .addr  (bank_addr),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  // Read sequence
  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      read_seen        <= 1'b0;
      read_pending     <= 1'b0;
      read_sent        <= 1'b0;
      read_returned    <= 1'b0;
      read_done_toggle <= 1'b0;
    end else begin
      read_seen     <= read_toggle_div2;
      read_sent     <= read_now;
      read_returned <= read_sent;

      if (read_toggle_div2 ^ read_seen) begin
        read_pending <= 1'b1;
      end else if (read_now) begin
        read_pending <= 1'b0;
      end

      if (read_returned) begin
        read_done_toggle <= ~read_done_toggle;
      end
    end
  end

  // Read data, two edges after the wrapper took the address
  always_ff @(posedge clk_div2) begin
    if (read_returned) begin
      read_data_div2 <= bank_rdata[read_bank_div2];
    end
  end

  // ==========================================================================
  // Status and read data, clk_div4
  // ==========================================================================

  logic read_done_div4;
  logic read_done_seen;

  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      armed          <= 1'b0;
      busy           <= 1'b0;
      done           <= 1'b0;
      read_done_div4 <= 1'b0;
      read_done_seen <= 1'b0;
      rd_ack         <= 1'b0;
    end else begin
      armed          <= armed_div2;
      busy           <= busy_div2;
      done           <= done_div2;
      read_done_div4 <= read_done_toggle;
      read_done_seen <= read_done_div4;
      rd_ack         <= read_done_div4 ^ read_done_seen;
    end
  end

  always_ff @(posedge clk_div4) begin
    rd_data <= read_data_div2;
  end

  // Read in flight, from the request toggle to the acknowledge. The toggles
  // are equal while idle, because the register file hands over one read at
  // a time and each read flips both once.
  assign rd_busy = (read_toggle ^ read_done_div4) | (read_done_div4 ^ read_done_seen) | rd_ack;

endmodule
