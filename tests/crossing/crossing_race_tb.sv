// ============================================================================
// crossing_race_tb.sv  clk_rx launch registers against divided-clock rises
// ============================================================================

module crossing_race_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_RX_PERIOD = 0.804;
  localparam real PCLK_PERIOD   = 10.0;
  localparam real PCLK_PHASE    = 3.1416;
  localparam real LAUNCH_DELAY  = 0.15;
  localparam real DRIVE_DELAY   = 0.05;
  localparam real APB_DRIVE     = 1.0;
  localparam real MAC_DRIVE     = 0.3;
  localparam real CHECK_DELAY   = 0.001;
  localparam int  APB_TIMEOUT   = 400;
  localparam int  WAIT_LIMIT    = 20000;
  localparam int  SHOWN_RACES   = 4;

  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_STATUS     = 16'h0004;
  localparam logic [15:0] ADDR_PREAMBLE   = 16'h0008;
  localparam logic [15:0] ADDR_LOS_COUNT  = 16'h0010;
  localparam logic [15:0] ADDR_EYE_CTRL   = 16'h0014;
  localparam logic [15:0] ADDR_EYE_DWELL  = 16'h0018;
  localparam logic [15:0] ADDR_CAP_CTRL   = 16'h001C;
  localparam logic [15:0] ADDR_CAP_STATUS = 16'h0020;
  localparam logic [15:0] TAPS_BASE       = 16'h1000;
  localparam logic [15:0] THRESHOLDS_BASE = 16'h1800;
  localparam logic [15:0] STATS_BASE      = 16'h2000;
  localparam logic [15:0] EYE_UPPER_BASE  = 16'h3000;
  localparam logic [15:0] EYE_LOWER_BASE  = 16'h3400;
  localparam logic [15:0] CAPTURE_BASE    = 16'h4000;

  // Short settings, so that every unit finishes its work several times
  localparam int PREAMBLE  = 8;
  localparam int LOS_COUNT = 40;
  localparam int EYE_DWELL = 2;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk_rx         = 1'b0;
  logic         pclk           = 1'b0;
  logic         rst_n          = 1'b0;
  logic         presetn        = 1'b0;
  logic [119:0] rx_sample      = '0;
  logic         mac_ann_valid  = 1'b0;
  logic [7:0]   mac_ann_onu    = '0;
  logic [15:0]  mac_ann_offset = '0;
  logic         mac_ann_ready;
  logic         apb_psel       = 1'b0;
  logic         apb_penable    = 1'b0;
  logic         apb_pwrite     = 1'b0;
  logic [15:0]  apb_paddr      = '0;
  logic [31:0]  apb_pwdata     = '0;
  logic [3:0]   apb_pstrb      = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         fr_clk;
  logic [79:0]  fr_data;
  logic         fr_valid;
  logic         fr_burst_start;
  logic         fr_burst_end;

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
    .fr_clk         (fr_clk),
    .fr_data        (fr_data),
    .fr_valid       (fr_valid),
    .fr_burst_start (fr_burst_start),
    .fr_burst_end   (fr_burst_end),
    .mac_ann_valid  (mac_ann_valid),
    .mac_ann_onu    (mac_ann_onu),
    .mac_ann_offset (mac_ann_offset),
    .mac_ann_ready  (mac_ann_ready),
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

  // ==========================================================================
  // Launch monitors
  // ==========================================================================

  // Array sizes, then the launch bits and crossings found in the design
  `include "crossing_sizes.svh"

  string   launch_name     [LAUNCH_BITS];
  int      launch_clock    [LAUNCH_BITS];
  realtime change_time     [LAUNCH_BITS];
  logic    last_value      [LAUNCH_BITS];
  int      change_count    [LAUNCH_BITS];
  int      race_count      [LAUNCH_BITS];
  int      reset_races     [LAUNCH_BITS];
  string   crossing_name   [CROSSINGS];
  int      member_crossing [MEMBERS];
  int      member_bit      [MEMBERS];

  string clock_name [3] = '{"", "clk_div2", "clk_div4"};
  string stage = "power-up";

  // Edge n is the n-th rising edge of clk_rx. Changes are judged from the
  // end of the power-up reset, and only between known values.
  int edge_count = 0;
  bit judging    = 1'b0;
  int race_total = 0;

  always @(posedge clk_rx) begin
    edge_count++;
  end

  function automatic void launch_changed(input int number, input logic value);
    if (!$isunknown(value) && !$isunknown(last_value[number]) && value !== last_value[number]) begin
      change_time[number] = $realtime;
      if (judging) begin
        change_count[number]++;
      end
    end
    last_value[number] = value;
  endfunction

  `include "crossing_monitors.svh"

  // Each rise of a divided clock looks back, once the time step has
  // settled, for launch bits of that clock that changed in the same step.
  // A race while the reset request is high is counted apart.
  string state_name [4] = '{"A", "B", "C", "D"};

  task automatic check_rise(input int clock);
    realtime now;
    int      edge_now;
    bit      in_reset;
    now      = $realtime;
    edge_now = edge_count;
    #(CHECK_DELAY);
    in_reset = (dut.rst_rx === 1'b1);
    if (judging) begin
      for (int number = 0; number < LAUNCH_BITS; number++) begin
        if (launch_clock[number] == clock && change_time[number] == now) begin
          race_count[number]++;
          reset_races[number] += in_reset ? 1 : 0;
          race_total++;
          if (race_count[number] <= SHOWN_RACES) begin
            $display("race: %s changed at %0.3f ns, edge %0d, divider state %s, reset request %b, in %s, as %s rose",
                     launch_name[number], now, edge_now, state_name[dut.rx_cycle], in_reset, stage,
                     clock_name[clock]);
          end
        end
      end
    end
  endtask

  always @(posedge dut.div2_clock) check_rise(1);
  always @(posedge dut.div4_clock) check_rise(2);

  // ==========================================================================
  // Traffic record
  // ==========================================================================

  int    burst_starts = 0;
  int    burst_ends   = 0;
  int    valid_groups = 0;

  always @(posedge fr_clk) begin
    if (judging) begin
      burst_starts += (fr_valid === 1'b1 && fr_burst_start === 1'b1) ? 1 : 0;
      burst_ends   += (fr_valid === 1'b1 && fr_burst_end === 1'b1) ? 1 : 0;
      valid_groups += (fr_valid === 1'b1) ? 1 : 0;
    end
  end

  // ==========================================================================
  // Samples
  // ==========================================================================

  // Precoded duobinary at the levels -24, 0 and 24 with a little noise, or
  // a dark input at the middle level, which ends a burst by loss of signal
  bit dark = 1'b1;
  int previous_symbol = 1;

  always @(posedge clk_rx) begin : samples
    logic [119:0] word;
    int symbol;
    int level;
    #(LAUNCH_DELAY);
    for (int s = 0; s < 20; s++) begin
      symbol = ($urandom % 2) ? 1 : -1;
      level  = 12 * (symbol + previous_symbol) + int'($urandom % 7) - 3;
      previous_symbol = symbol;
      word[6*s +: 6] = dark ? 6'd0 : 6'(level);
    end
    rx_sample <= word;
  end

  // ==========================================================================
  // APB
  // ==========================================================================

  int apb_errors = 0;

  // A transfer that presetn cuts is dropped, as presetn resets the master
  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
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
    read_data = apb_prdata;
    error     = (presetn === 1'b1) ? apb_pslverr : 1'b1;
    if (waits >= APB_TIMEOUT) begin
      $display("crossing_race: APB access to %h never completed, FAIL", address);
      apb_errors++;
    end
    @(posedge pclk);
    #(APB_DRIVE);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    apb_transfer(1'b1, address, data, unused, error);
    if (error !== 1'b0) begin
      $display("crossing_race: APB write of %h to %h failed in %s", data, address, stage);
      apb_errors++;
    end
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, 32'd0, data, error);
    if (error !== 1'b0) begin
      $display("crossing_race: APB read of %h failed in %s", address, stage);
      apb_errors++;
    end
  endtask

  task automatic write64(input logic [15:0] address, input logic [63:0] data);
    apb_write(address, data[31:0]);
    apb_write(address + 16'd4, data[63:32]);
  endtask

  task automatic read64(input logic [15:0] address, output logic [63:0] data);
    logic [31:0] low;
    logic [31:0] high;
    apb_read(address, low);
    apb_read(address + 16'd4, high);
    data = {high, low};
  endtask

  // Polls a register until the masked bits are set
  task automatic wait_for(input logic [15:0] address, input logic [31:0] mask, input string what);
    logic [31:0] data;
    int          start;
    start = edge_count;
    do begin
      apb_read(address, data);
    end while ((data & mask) != mask && edge_count - start < WAIT_LIMIT);
    if ((data & mask) != mask) begin
      $display("crossing_race: %s not seen within %0d edges, FAIL", what, WAIT_LIMIT);
      apb_errors++;
    end else begin
      $display("crossing_race: %s at edge %0d", what, edge_count);
    end
  endtask

  // ==========================================================================
  // Bursts and resets
  // ==========================================================================

  // The announcement is held until the fr_clk edge that transfers it
  task automatic announce(input int onu, input int offset);
    @(posedge fr_clk);
    #(MAC_DRIVE);
    mac_ann_valid  = 1'b1;
    mac_ann_onu    = 8'(onu);
    mac_ann_offset = 16'(offset);
    do begin
      @(negedge fr_clk);
    end while (mac_ann_ready !== 1'b1);
    @(posedge fr_clk);
    #(MAC_DRIVE);
    mac_ann_valid = 1'b0;
    $display("crossing_race: ONU %0d announced at edge %0d, offset %0d", onu, edge_count, offset);
  endtask

  task automatic wait_groups(input int groups);
    repeat (groups) @(posedge fr_clk);
  endtask

  // Settings that rst_n returns to their reset values
  task automatic configure();
    apb_write(ADDR_PREAMBLE, PREAMBLE);
    apb_write(ADDR_LOS_COUNT, LOS_COUNT);
    apb_write(ADDR_EYE_DWELL, EYE_DWELL);
  endtask

  // Unity main tap, thresholds at half the outer level
  task automatic load_onu(input int onu);
    write64(TAPS_BASE + 16'(8 * onu), {46'd0, 9'(onu), 9'd64});
    apb_write(THRESHOLDS_BASE + 16'(4 * onu), {5'd0, 7'(40 + onu), 4'd8, 8'(-12), 8'd12});
    write64(STATS_BASE + 16'(8 * onu), 64'd0);
  endtask

  int core_resets = 0;
  int apb_resets  = 0;

  task automatic pulse_rst_n(input int low_edges);
    @(negedge clk_rx);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    repeat (low_edges) @(posedge clk_rx);
    @(negedge clk_rx);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    core_resets++;
    $display("crossing_race: rst_n released at edge %0d in %s", edge_count, stage);
  endtask

  task automatic pulse_presetn(input int low_cycles);
    @(posedge pclk);
    #(APB_DRIVE);
    presetn = 1'b0;
    repeat (low_cycles) @(posedge pclk);
    #(APB_DRIVE);
    presetn = 1'b1;
    apb_resets++;
    $display("crossing_race: presetn released at edge %0d in %s", edge_count, stage);
  endtask

  // The core answers again once mac_ann_ready is back and the slave has
  // seen the release
  task automatic wait_core();
    int start;
    start = edge_count;
    while (mac_ann_ready !== 1'b1 && edge_count - start < WAIT_LIMIT) @(posedge clk_rx);
    repeat (120) @(posedge clk_rx);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  int          eye_sweeps = 0;
  int          captures   = 0;
  int          stats_seen = 0;
  logic [31:0] status_word;
  logic [63:0] word64;

  task automatic check_eye_word(input int bin);
    read64(EYE_UPPER_BASE + 16'(8 * bin), word64);
    if (word64[47:32] !== 16'(EYE_DWELL)) begin
      $display("crossing_race: eye upper bin %0d reads %h, dwell field not written, FAIL", bin, word64);
      apb_errors++;
    end
    read64(EYE_LOWER_BASE + 16'(8 * bin), word64);
    if (word64[47:32] !== 16'(EYE_DWELL)) begin
      $display("crossing_race: eye lower bin %0d reads %h, dwell field not written, FAIL", bin, word64);
      apb_errors++;
    end
  endtask

  task automatic check_stats(input int onu);
    read64(STATS_BASE + 16'(8 * onu), word64);
    $display("crossing_race: statistics of ONU %0d: %0d bursts ended, %0d by loss of signal, last %0d groups",
             onu, word64[15:0], word64[47:32], word64[63:48]);
    if ($isunknown(word64) || word64[15:0] == 0) begin
      $display("crossing_race: no write-back for ONU %0d, FAIL", onu);
      apb_errors++;
    end else begin
      stats_seen++;
    end
  endtask

  initial begin : run
    int failures;
    int exercised;
    int changes;
    int races;
    int in_reset;
    int bits;

    for (int number = 0; number < LAUNCH_BITS; number++) begin
      change_time[number]  = -1.0;
      change_count[number] = 0;
      race_count[number]   = 0;
      reset_races[number]  = 0;
    end

    // Power-up: both resets from time zero, rst_n for 4 pclk cycles,
    // presetn released with it
    @(posedge pclk);
    repeat (4) @(posedge pclk);
    #(APB_DRIVE);
    rst_n   = 1'b1;
    presetn = 1'b1;
    wait_core();
    judging = 1'b1;
    $display("crossing_race: judging from edge %0d", edge_count);

    // Bursts through the framer with a capture at the first start
    stage = "bursts";
    configure();
    for (int onu = 1; onu <= 3; onu++) begin
      load_onu(onu);
    end
    apb_write(ADDR_CAP_CTRL, 32'h0000_0003);
    apb_write(ADDR_EYE_CTRL, 32'h0000_0001);
    dark = 1'b0;
    announce(1, 20);
    wait_groups(40);
    announce(2, 30);
    wait_groups(90);

    // Loss of signal ends the second burst
    stage = "loss of signal";
    dark = 1'b1;
    wait_groups(40);
    wait_for(ADDR_STATUS, 32'h0000_0002, "STATUS.LOS");
    apb_write(ADDR_STATUS, 32'h0000_0003);
    check_stats(1);
    check_stats(2);

    // Eye sweep results and capture read-back
    stage = "eye and capture";
    dark = 1'b0;
    wait_for(ADDR_EYE_CTRL, 32'h0000_0200, "eye sweep done");
    eye_sweeps++;
    check_eye_word(0);
    check_eye_word(64);
    check_eye_word(127);
    wait_for(ADDR_CAP_STATUS, 32'h0000_0004, "capture done");
    captures++;
    read64(CAPTURE_BASE, word64);
    read64(CAPTURE_BASE + 16'h1800 + 16'h0008, word64);
    apb_write(ADDR_CAP_CTRL, 32'h0000_0100);
    apb_write(ADDR_CAP_CTRL, 32'h0000_0001);
    wait_for(ADDR_CAP_STATUS, 32'h0000_0004, "immediate capture done");
    captures++;
    apb_write(ADDR_CAP_CTRL, 32'h0000_0100);

    // rst_n at its minimum in mid-traffic: a burst, a sweep and a capture
    stage = "rst_n in traffic";
    apb_write(ADDR_EYE_CTRL, 32'h0000_0001);
    announce(3, 12);
    apb_write(ADDR_CAP_CTRL, 32'h0000_0001);
    wait_groups(17);
    pulse_rst_n(3);
    wait_core();
    configure();

    // presetn alone in mid-traffic, with an access in flight
    stage = "presetn in traffic";
    apb_write(ADDR_CAP_CTRL, 32'h0000_0003);
    apb_write(ADDR_EYE_CTRL, 32'h0000_0001);
    announce(1, 10);
    wait_groups(30);
    fork
      begin
        logic [31:0] unused;
        logic        error;
        apb_transfer(1'b0, ADDR_ID, 32'd0, unused, error);
      end
      begin
        repeat (3) @(posedge pclk);
        pulse_presetn(4);
      end
    join
    repeat (40) @(posedge clk_rx);
    announce(2, 25);
    wait_groups(40);

    // Both resets together in mid-traffic, then a last burst to its end
    stage = "both in traffic";
    fork
      pulse_rst_n(3);
      pulse_presetn(4);
    join
    wait_core();
    configure();

    // rst_n whose reset request clears the eye result toggle at an A edge
    // while the toggle is high. The pulse starts at the first A edge after
    // clk_div4 has taken the toggle, and the request clears it four edges
    // later, inside one bin of 16 words.
    stage = "rst_n with the eye toggle high";
    apb_write(ADDR_EYE_DWELL, 16);
    apb_write(ADDR_EYE_CTRL, 32'h0000_0001);
    wait (dut.u_eyemon.result_toggle_div4 === 1'b1);
    do begin
      @(posedge clk_rx);
      #(CHECK_DELAY);
    end while (dut.rx_cycle !== 2'd0);
    pulse_rst_n(3);
    wait_core();
    configure();

    stage = "after the resets";
    apb_write(ADDR_CAP_CTRL, 32'h0000_0003);
    apb_write(ADDR_EYE_CTRL, 32'h0000_0001);
    announce(3, 10);
    wait_groups(60);
    announce(1, 20);
    wait_groups(50);
    dark = 1'b1;
    wait_for(ADDR_STATUS, 32'h0000_0002, "STATUS.LOS after the resets");
    check_stats(1);
    check_stats(3);
    dark = 1'b0;
    wait_for(ADDR_EYE_CTRL, 32'h0000_0200, "eye sweep done after the resets");
    eye_sweeps++;
    check_eye_word(5);
    wait_for(ADDR_CAP_STATUS, 32'h0000_0004, "capture done after the resets");
    captures++;
    repeat (64) @(posedge clk_rx);
    judging = 1'b0;

    // ========================================================================
    // Results
    // ========================================================================

    // Races are counted per launch bit, in operation and with the reset
    // request high
    failures = 0;
    $display("crossing                                                              bits  changed  changes  races  in reset  result");
    for (int crossing = 0; crossing < CROSSINGS; crossing++) begin
      bits      = 0;
      exercised = 0;
      changes   = 0;
      races     = 0;
      in_reset  = 0;
      for (int member = 0; member < MEMBERS; member++) begin
        if (member_crossing[member] == crossing) begin
          bits++;
          exercised += (change_count[member_bit[member]] > 0) ? 1 : 0;
          changes   += change_count[member_bit[member]];
          races     += race_count[member_bit[member]] - reset_races[member_bit[member]];
          in_reset  += reset_races[member_bit[member]];
        end
      end
      $display("%-70s %4d %8d %8d %6d %9d  %s", crossing_name[crossing], bits, exercised, changes, races, in_reset,
               (races + in_reset) != 0 ? "FAIL" : (changes == 0 ? "FAIL, never changed" : "pass"));
      failures += (races + in_reset != 0 || changes == 0) ? 1 : 0;
    end

    $display("crossing_race: %0d bursts started, %0d ended, %0d valid groups, %0d write-backs read, %0d eye sweeps, %0d captures, %0d rst_n and %0d presetn pulses",
             burst_starts, burst_ends, valid_groups, stats_seen, eye_sweeps, captures, core_resets, apb_resets);
    if (burst_starts < 5 || burst_ends < 3 || stats_seen < 4 || eye_sweeps < 2 || captures < 3 ||
        core_resets < 3 || apb_resets < 2) begin
      $display("crossing_race: FAIL, traffic short of the plan");
      failures++;
    end
    failures += apb_errors;
    if (failures != 0) begin
      $display("crossing_race: FAIL, %0d races in %0d crossings, %0d failures in all", race_total, CROSSINGS,
               failures);
      $fatal(1);
    end
    $display("crossing_race: PASS, %0d crossings, %0d launch bits, no change at a rise of the capturing clock",
             CROSSINGS, LAUNCH_BITS);
    $finish;
  end

endmodule
