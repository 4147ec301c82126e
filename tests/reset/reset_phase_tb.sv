// ============================================================================
// reset_phase_tb.sv  Divided clock phase after every reset
// ============================================================================

module reset_phase_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_RX_PERIOD = 0.804;
  localparam real PCLK_PERIOD   = 10.0;
  localparam real PCLK_PHASE    = 3.1416;
  localparam real SAMPLE_DELAY  = 0.2;
  localparam real DRIVE_DELAY   = 0.05;
  localparam real APB_DRIVE     = 1.0;
  localparam int  MAX_EDGES     = 65536;
  localparam int  MAX_RESETS    = 96;
  localparam int  SETTLE        = 320;
  localparam int  APB_TIMEOUT   = 400;

  // Minimum lengths and release timing of the specification. A release
  // may come up to 6 pclk cycles (74 edges) late while the APB slave has
  // not yet seen the reset.
  localparam int  RST_N_EDGES     = 3;
  localparam int  PRESETN_CYCLES  = 4;
  localparam int  POWER_UP_CYCLES = 4;
  localparam int  STEP_EDGES      = 3;
  localparam int  FIRST_HOLD      = 20;
  localparam int  HOLD_TO_RISE    = 2;
  localparam int  LATE_EDGES      = 74;

  localparam logic [15:0] ADDR_ID       = 16'h0000;
  localparam logic [15:0] ADDR_PREAMBLE = 16'h0008;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk_rx      = 1'b0;
  logic         pclk        = 1'b0;
  logic         rst_n       = 1'b0;
  logic         presetn     = 1'b0;
  logic [119:0] rx_sample   = '0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [15:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [3:0]   apb_pstrb   = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         div2_clock;
  logic         div4_clock;
  logic         slave_blocked;
  logic         request_seen;
  logic         ack_seen;

  always #(CLK_RX_PERIOD / 2) clk_rx = ~clk_rx;

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  rxdsp dut (
    .clk_rx         (clk_rx),
    .scan_clk       (1'b0),
    .rst_n          (rst_n),
    .rx_sample      (rx_sample),
    .fe_clk         (),
    .fe_phase       (),
    .fe_gain        (),
    .fr_clk         (),
    .fr_data        (),
    .fr_valid       (),
    .fr_burst_start (),
    .fr_burst_end   (),
    .mac_ann_valid  (1'b0),
    .mac_ann_onu    (8'd0),
    .mac_ann_offset (16'd0),
    .mac_ann_ready  (),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (3'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (32'd0),
    .scan_out       ()
  );

  // Divided clocks and the sequencer's APB inputs, RTL or netlist names,
  // and for RTL an optional random start of the clock and reset unit
  `include "probes.svh"

  // Random samples while traffic is on
  bit traffic = 1'b0;

  always @(posedge clk_rx) begin
    #(0.15);
    rx_sample <= traffic ? {$urandom, $urandom, $urandom, $urandom} : '0;
  end

  // ==========================================================================
  // Record of every clk_rx edge
  // ==========================================================================

  // Edge n is the n-th rising edge of clk_rx. divided[n] holds clk_div4 and
  // clk_div2 just after it, so a rise at edge n reads 0 at n - 1 and 1 at n.
  // ready[n] is 1 when the sequencer holds the slave blocked and the APB
  // request and acknowledge low after edge n, as DRAIN reads them at n + 1.
  logic [1:0] divided [MAX_EDGES];
  logic       ready   [MAX_EDGES];
  int         edge_count = 0;

  always @(posedge clk_rx) begin : sampler
    int index;
    edge_count++;
    index = edge_count;
    #(SAMPLE_DELAY);
    if (index < MAX_EDGES) begin
      divided[index] = {div4_clock, div2_clock};
      ready[index]   = (slave_blocked === 1'b1) && (request_seen === 1'b0) && (ack_seen === 1'b0);
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Each rst_n pulse: name, first edge that samples it low, first edge that
  // samples it high, and whether the pulse must find the slave blocked by
  // edge -2 (long pulses) or is cut short by the next one on purpose.
  string reset_name    [MAX_RESETS];
  int    reset_assert  [MAX_RESETS];
  int    reset_release [MAX_RESETS];
  int    reset_low     [MAX_RESETS];
  bit    reset_long    [MAX_RESETS];
  bit    reset_cut     [MAX_RESETS];
  int    reset_count = 0;
  string apb_name      [MAX_RESETS];
  int    apb_first     [MAX_RESETS];
  int    apb_last      [MAX_RESETS];
  bit    apb_alone     [MAX_RESETS];
  int    apb_count = 0;
  int    run_first     [MAX_RESETS];
  int    run_last      [MAX_RESETS];
  int    apb_failures = 0;

  // rst_n changes just after a falling edge, so the next rising edge is the
  // one that samples it.
  task automatic core_reset(input string name, input int low_edges, input bit long_pulse = 1'b0);
    @(negedge clk_rx);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    reset_name[reset_count]   = name;
    reset_assert[reset_count] = edge_count + 1;
    reset_low[reset_count]    = low_edges;
    reset_long[reset_count]   = long_pulse;
    reset_cut[reset_count]    = 1'b0;
    repeat (low_edges) @(posedge clk_rx);
    @(negedge clk_rx);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    reset_release[reset_count] = edge_count + 1;
    reset_count++;
  endtask

  task automatic apb_reset(input string name, input int low_cycles, input bit alone);
    @(posedge pclk);
    #(APB_DRIVE);
    presetn = 1'b0;
    apb_name[apb_count]  = name;
    apb_alone[apb_count] = alone;
    apb_first[apb_count] = edge_count + 1;
    repeat (low_cycles) @(posedge pclk);
    #(APB_DRIVE);
    presetn = 1'b1;
    apb_last[apb_count] = edge_count;
    apb_count++;
  endtask

  task automatic both_resets(input string name);
    fork
      core_reset(name, RST_N_EDGES);
      apb_reset(name, PRESETN_CYCLES, 1'b0);
    join
  endtask

  task automatic settle();
    repeat (SETTLE) @(posedge clk_rx);
  endtask

  // ==========================================================================
  // APB
  // ==========================================================================

  // A transfer that presetn cuts is dropped, since presetn resets the
  // master as well. Returns the pclk cycles from setup to completion.
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output int cycles, output logic error);
    int waits;
    @(posedge pclk);
    #(APB_DRIVE);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    apb_pstrb   = write ? 4'b1111 : 4'b0000;
    @(posedge pclk);
    #(APB_DRIVE);
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(negedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && presetn === 1'b1 && waits < APB_TIMEOUT);
    cycles = waits + 1;
    error  = apb_pslverr;
    if (waits >= APB_TIMEOUT) begin
      $display("reset_phase: APB access to %h never completed, FAIL", address);
      apb_failures++;
    end
    if (presetn !== 1'b1) begin
      error = 1'bx;
    end
    @(posedge pclk);
    #(APB_DRIVE);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Back-to-back writes and reads while traffic is on
  int traffic_done = 0;

  initial begin : background
    int   cycles;
    logic error;
    forever begin
      wait (traffic);
      apb_access(1'b1, ADDR_PREAMBLE, 32'(16 + traffic_done % 64), cycles, error);
      apb_access(1'b0, ADDR_ID, 32'd0, cycles, error);
      traffic_done += 2;
    end
  end

  // rst_n, or both resets, asserted in pclk cycle `cycle` of a write,
  // counted from its setup cycle
  task automatic reset_in_transfer(input string name, input int cycle, input bit with_presetn);
    int   cycles;
    logic error;
    fork
      apb_access(1'b1, ADDR_PREAMBLE, 32'd72, cycles, error);
      begin
        @(posedge pclk);
        #(APB_DRIVE);
        repeat (cycle) @(posedge pclk);
        if (with_presetn) begin
          both_resets(name);
        end else begin
          core_reset(name, RST_N_EDGES);
        end
      end
    join
    $display("reset_phase: APB write in \"%s\" completed after %0d cycles, pslverr %b", name, cycles, error);
  endtask

  string state_name [4] = '{"A", "B", "C", "D"};

  // rst_n sampled low first at an edge that leaves the divider in state
  // `state` (0 for A, where both clocks rise)
  task automatic reset_at_state(input string name, input int state);
    do begin
      @(posedge clk_rx);
      #(SAMPLE_DELAY + 0.01);
    end while (divided[edge_count] !== 2'b11);
    repeat ((state + 3) % 4) @(posedge clk_rx);
    core_reset(name, RST_N_EDGES);
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Divider state, counted from a common rise
  function automatic logic [1:0] expected_state(input int phase);
    case (phase % 4)
      0:       return 2'b11;
      1:       return 2'b10;
      2:       return 2'b01;
      default: return 2'b00;
    endcase
  endfunction

  // First edge at which DRAIN can end: at least FIRST_HOLD edges after rst_n
  // is sampled high, at a C to D edge (a multiple of four from there, as the
  // release steps the divider into D), with the slave blocked and the
  // handshake idle before it
  function automatic int expected_hold(input int high, input int limit);
    for (int n = high + FIRST_HOLD; n < limit; n += 4) begin
      if (ready[n - 1] === 1'b1) begin
        return n;
      end
    end
    return -1;
  endfunction

  // clk_div4 and clk_div2 at the first four edges that sample rst_n low
  function automatic string start_states(input int first);
    string text;
    text = "";
    for (int n = first; n < first + 4; n++) begin
      text = {text, (n > first) ? " " : "", $sformatf("%b", divided[n])};
    end
    return text;
  endfunction

  function automatic int judge(input int index, input int last_edge);
    int    first;
    int    high;
    int    limit;
    int    hold;
    int    held;
    int    rise2;
    int    rise4;
    int    expected;
    int    mismatches;
    int    first_bad;
    int    checked;
    string result;

    first = reset_assert[index];
    high  = reset_release[index];
    limit = (index + 1 < reset_count) ? reset_release[index + 1] + 2 : last_edge;
    if (limit > last_edge) begin
      limit = last_edge;
    end

    // The release steps the divider into D at the STEP_EDGES edges from
    // high + 2, which can also show both clocks low on two edges in a row.
    // HOLD shows the same later, so the held edge is the last such pair in
    // the run.
    held = -1;
    for (int n = high + STEP_EDGES + 3; n < limit; n++) begin
      if (divided[n - 1] === 2'b00 && divided[n] === 2'b00) begin
        held = n;
      end
    end
    rise2 = -1;
    rise4 = -1;
    if (held > 0) begin
      for (int n = held + 1; n < limit && (rise2 < 0 || rise4 < 0); n++) begin
        if (rise2 < 0 && divided[n][0] === 1'b1) rise2 = n;
        if (rise4 < 0 && divided[n][1] === 1'b1) rise4 = n;
      end
    end

    hold     = expected_hold(high, limit);
    expected = (hold > 0) ? hold + HOLD_TO_RISE : -1;

    // Pattern: state D at the last step edge, running from A after it up to
    // HOLD, held in D for one edge, and running from A at the rise to the
    // limit
    mismatches = 0;
    first_bad  = -1;
    checked    = 0;
    if (rise2 > 0) begin
      for (int n = high + STEP_EDGES + 1; n < limit; n++) begin
        logic [1:0] state;
        if (n == high + STEP_EDGES + 1 || n == held) begin
          state = 2'b00;
        end else if (n < held) begin
          state = expected_state(n - high - STEP_EDGES - 2);
        end else begin
          state = expected_state(n - rise2);
        end
        checked++;
        if (divided[n] !== state) begin
          mismatches++;
          first_bad = (first_bad < 0) ? n : first_bad;
        end
      end
    end

    if (reset_cut[index]) begin
      result = "cut short by the next reset";
    end else if (held < 0) begin
      result = "FAIL, divider never held";
    end else if (rise2 < 0 || rise4 < 0) begin
      result = "FAIL, no rise after the hold";
    end else if (rise2 != rise4) begin
      result = "FAIL, clocks rise at different edges";
    end else if (hold < 0) begin
      result = "FAIL, slave never ready";
    end else if (rise2 != expected) begin
      result = "FAIL, rise not at the expected edge";
    end else if (reset_long[index] && hold != high + FIRST_HOLD) begin
      result = "FAIL, long pulse released late";
    end else if (rise2 - high - FIRST_HOLD - HOLD_TO_RISE > LATE_EDGES) begin
      result = "FAIL, released more than 6 pclk cycles late";
    end else if (mismatches != 0) begin
      result = $sformatf("FAIL, %0d edges off the pattern from edge %0d", mismatches, first_bad);
    end else if (checked < 16) begin
      result = "FAIL, too few edges checked";
    end else begin
      result = "pass";
    end
    run_first[index] = reset_cut[index] ? -1 : rise2;
    run_last[index]  = limit - 1;
    $display("%-30s %5d %6d %6d %6d %6d %6d %6d %6d %6d %7d  %s", reset_name[index], reset_low[index], first,
             high, hold, held, rise2, rise4, (rise2 > 0) ? rise2 - high : -1, (rise2 > 0 && hold > 0) ?
             rise2 - hold : -1, checked, result);
    $display("record|rst_n|%s|%0d|%0d|%0d|%0d|%0d|%0d|%0d|%0d|%s|%s", reset_name[index], reset_low[index], first,
             high, hold, held, rise2, rise4, checked, result, start_states(first));
    return (result == "pass" || result == "cut short by the next reset") ? 0 : 1;
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic power_up();
    @(posedge pclk);
    repeat (POWER_UP_CYCLES) @(posedge pclk);
    @(negedge clk_rx);
    #(DRIVE_DELAY);
    reset_name[0]    = "power-on";
    reset_assert[0]  = 1;
    reset_low[0]     = edge_count;
    reset_long[0]    = 1'b0;
    reset_cut[0]     = 1'b0;
    reset_release[0] = edge_count + 1;
    reset_count      = 1;
    rst_n   = 1'b1;
    presetn = 1'b1;
  endtask

  initial begin : run
    int   failures;
    int   last_edge;
    int   covered;
    int   transfer;
    logic error;

    // Power-on per the specification: both resets from time zero with both
    // clocks running, rst_n for 4 pclk cycles, presetn released with it
    power_up();
    settle();

    if (!$test$plusargs("power_on_only")) begin
      // Each reset alone and together, at the minimum length, while idle
      core_reset("rst_n minimum", RST_N_EDGES);
      settle();
      core_reset("rst_n long", 400, 1'b1);
      settle();
      apb_reset("presetn minimum", PRESETN_CYCLES, 1'b1);
      settle();
      both_resets("both minimum");
      settle();

      // rst_n first sampled low at each edge of a clk_div4 cycle
      for (int state = 0; state < 4; state++) begin
        reset_at_state($sformatf("rst_n at divider state %s", state_name[state]), state);
        settle();
      end

      // rst_n alone and with presetn in each cycle of an APB write
      apb_access(1'b0, ADDR_ID, 32'd0, transfer, error);
      $display("reset_phase: an idle APB read takes %0d pclk cycles", transfer);
      for (int cycle = 0; cycle <= transfer; cycle++) begin
        reset_in_transfer($sformatf("rst_n in APB cycle %0d", cycle), cycle, 1'b0);
        settle();
      end
      for (int cycle = 0; cycle <= transfer; cycle++) begin
        reset_in_transfer($sformatf("both in APB cycle %0d", cycle), cycle, 1'b1);
        settle();
      end

      // Mid-traffic: APB transfers back to back while each reset lands
      traffic = 1'b1;
      repeat (37) @(posedge clk_rx);
      core_reset("rst_n minimum, traffic", RST_N_EDGES);
      settle();
      core_reset("rst_n long, traffic", 400, 1'b1);
      settle();
      apb_reset("presetn minimum, traffic", PRESETN_CYCLES, 1'b1);
      settle();
      both_resets("both minimum, traffic");
      settle();
      traffic = 1'b0;
      settle();

      // A second pulse in DRAIN after the release, and one in START
      core_reset("rst_n, again in drain", RST_N_EDGES);
      reset_cut[reset_count - 1] = 1'b1;
      repeat (8) @(posedge clk_rx);
      core_reset("rst_n after drain", RST_N_EDGES);
      settle();
      core_reset("rst_n long, then again in start", 400, 1'b1);
      repeat (FIRST_HOLD + 3) @(posedge clk_rx);
      core_reset("rst_n in start", RST_N_EDGES);
      settle();
    end
    last_edge = edge_count - 1;

    $display("reset_phase: first rise expected %0d edges after rst_n is sampled high with the slave blocked",
             FIRST_HOLD + HOLD_TO_RISE);
    $display("reset                            low assert  rst_n   hold   held   div2   div4  r - s  r - h checked  result");
    failures = 0;
    for (int index = 0; index < reset_count; index++) begin
      failures += judge(index, last_edge);
    end

    // A presetn pulse alone must lie inside a run whose every edge was checked
    for (int index = 0; index < apb_count; index++) begin
      covered = 0;
      for (int run = 0; run < reset_count; run++) begin
        if (run_first[run] > 0 && run_first[run] < apb_first[index] &&
            apb_last[index] + SETTLE / 2 <= run_last[run]) begin
          covered = 1;
        end
      end
      if (!apb_alone[index]) begin
        $display("%-30s presetn low from edge %0d to %0d, with rst_n", apb_name[index], apb_first[index],
                 apb_last[index]);
        $display("record|presetn|%s|%0d|%0d|with rst_n", apb_name[index], apb_first[index], apb_last[index]);
      end else if (covered) begin
        $display("%-30s presetn low from edge %0d to %0d, divider undisturbed", apb_name[index],
                 apb_first[index], apb_last[index]);
        $display("record|presetn|%s|%0d|%0d|pass", apb_name[index], apb_first[index], apb_last[index]);
      end else begin
        $display("%-30s presetn low from edge %0d to %0d, FAIL, not inside a checked run", apb_name[index],
                 apb_first[index], apb_last[index]);
        $display("record|presetn|%s|%0d|%0d|FAIL", apb_name[index], apb_first[index], apb_last[index]);
        failures++;
      end
    end

    if (last_edge >= MAX_EDGES) begin
      $display("reset_phase: FAIL, run of %0d edges exceeds the record", last_edge);
      $fatal(1);
    end
    failures += apb_failures;
    if (failures != 0) begin
      $display("reset_phase: FAIL, %0d of %0d resets and APB accesses", failures, reset_count + apb_count);
      $fatal(1);
    end
    $display("reset_phase: PASS, %0d rst_n and %0d presetn pulses, %0d clk_rx edges", reset_count, apb_count,
             last_edge);
    $finish;
  end

endmodule
