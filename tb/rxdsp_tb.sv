// ============================================================================
// rxdsp_tb.sv  Self-checking top-level testbench of rxdsp
// ============================================================================

module rxdsp_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int MAX_WORDS   = 65536;
  localparam int MAX_CYCLES  = 16384;
  localparam int MAX_ANN     = 512;
  localparam int MAX_CONFIG  = 4096;
  localparam int MAX_READS   = 4096;
  localparam int HISTORY     = 65536;
  localparam int MAX_STEPS   = 32;

  localparam real PCLK_PERIOD  = 10.0;
  localparam real PCLK_PHASE   = 3.1416;
  localparam real LAUNCH_DELAY = 0.15;
  localparam real SAMPLE_DELAY = 0.2;
  localparam real APB_DRIVE    = 1.0;
  localparam int  APB_TIMEOUT  = 400;

  // Register map
  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_STATUS     = 16'h0004;
  localparam logic [15:0] ADDR_PREAMBLE   = 16'h0008;
  localparam logic [15:0] ADDR_LOOP       = 16'h000C;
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

  localparam logic [31:0] LOOP_RESET      = 32'h000F_2222;
  localparam logic [31:0] LOOP_MASK       = 32'h000F_7773;

  // Word sources
  localparam int SOURCE_ZERO     = 0;
  localparam int SOURCE_CASE     = 1;
  localparam int SOURCE_CONSTANT = 2;
  localparam int SOURCE_TAGGED   = 3;
  localparam int SOURCE_SCHEDULE = 4;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         clk_rx         = 1'b0;
  logic         scan_clk       = 1'b0;
  logic         rst_n          = 1'b0;
  logic [119:0] rx_sample      = '0;
  logic         fe_clk;
  logic [6:0]   fe_phase;
  logic [3:0]   fe_gain;
  logic         fr_clk;
  logic [79:0]  fr_data;
  logic         fr_valid;
  logic         fr_burst_start;
  logic         fr_burst_end;
  logic         mac_ann_valid  = 1'b0;
  logic [7:0]   mac_ann_onu    = '0;
  logic [15:0]  mac_ann_offset = '0;
  logic         mac_ann_ready;
  logic         pclk           = 1'b0;
  logic         presetn        = 1'b0;
  logic         apb_psel       = 1'b0;
  logic         apb_penable    = 1'b0;
  logic         apb_pwrite     = 1'b0;
  logic [15:0]  apb_paddr      = '0;
  logic [31:0]  apb_pwdata     = '0;
  logic [3:0]   apb_pstrb      = '0;
  logic [2:0]   apb_pprot      = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en        = 1'b0;
  logic         test_mode      = 1'b0;
  logic [31:0]  scan_in        = '0;
  logic [31:0]  scan_out;

  rxdsp dut (
    .clk_rx         (clk_rx),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .rx_sample      (rx_sample),
    .fe_clk         (fe_clk),
    .fe_phase       (fe_phase),
    .fe_gain        (fe_gain),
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
    .apb_pprot      (apb_pprot),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string test_name  = "workload";
  int    seed       = 1;
  real   rx_period  = 0.803755;
  int    errors     = 0;
  int    max_errors = 10;
  real   watchdog_us = 200.0;

  function automatic void fail(input string message);
    if (errors >= max_errors) return;
    $display("BENCH FAIL %s", message);
    errors++;
    if (errors >= max_errors) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // Random numbers of the bench's own, so that runs repeat under any
  // simulator seed
  logic [31:0] random_state = 32'h1234_5678;
  logic [31:0] noise_state  = 32'h8765_4321;

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_range(input int low, input int high);
    logic [31:0] value;
    value = next_random(random_state);
    return low + int'(value % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  int  rx_edge = 0;
  real rx_start_ns = 1.0;

  initial begin : clk_rx_generator
    longint count;
    void'($value$plusargs("period_ns=%f", rx_period));
    count = 0;
    forever begin
      #(rx_start_ns + count * rx_period - $realtime);
      clk_rx = 1'b1;
      rx_edge++;
      #(rx_period / 2.0);
      clk_rx = 1'b0;
      count++;
    end
  end

  initial begin : pclk_generator
    #(PCLK_PHASE);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Sample driver
  // ==========================================================================

  int           source_mode   = SOURCE_ZERO;
  int           case_base_edge = 0;
  int           case_word_count = 0;
  logic [119:0] constant_word = '0;
  logic [119:0] case_word [MAX_WORDS];
  int           schedule_count = 0;
  int           schedule_edge [MAX_STEPS];
  logic [119:0] schedule_word [MAX_STEPS];

  function automatic logic [119:0] tagged_word(input int edge_index);
    logic [119:0] word;
    logic [31:0]  hash;
    word[23:0] = edge_index[23:0];
    hash = edge_index * 32'h9E37_79B1 + 32'h7F4A_7C15;
    for (int s = 4; s < 20; s++) begin
      hash = hash * 32'h0019_660D + 32'h3C6E_F35F;
      word[6*s +: 6] = hash[29:24];
    end
    return word;
  endfunction

  function automatic logic [119:0] word_for_edge(input int edge_index);
    int n;
    case (source_mode)
      SOURCE_CASE: begin
        n = edge_index - case_base_edge;
        if (n >= 0 && n < case_word_count) begin
          return case_word[n];
        end
        return '0;
      end
      SOURCE_CONSTANT: return constant_word;
      SOURCE_TAGGED:   return tagged_word(edge_index);
      SOURCE_SCHEDULE: begin
        for (int i = schedule_count - 1; i >= 0; i--) begin
          if (edge_index >= schedule_edge[i]) begin
            return schedule_word[i];
          end
        end
        return '0;
      end
      default: return '0;
    endcase
  endfunction

  initial begin : sample_driver
    int launch_edge;
    forever begin
      @(posedge clk_rx);
      launch_edge = rx_edge;
      #(LAUNCH_DELAY);
      rx_sample = word_for_edge(launch_edge);
    end
  end

  task automatic schedule_clear();
    schedule_count = 0;
  endtask

  task automatic schedule_add(input int edge_index, input logic [119:0] word);
    schedule_edge[schedule_count] = edge_index;
    schedule_word[schedule_count] = word;
    schedule_count++;
  endtask

  function automatic logic [119:0] fill_word(input int sample);
    logic [119:0] word;
    for (int s = 0; s < 20; s++) begin
      word[6*s +: 6] = sample[5:0];
    end
    return word;
  endfunction

  // ==========================================================================
  // Framer and MAC monitor
  // ==========================================================================

  // Every fr_clk rise is sampled SAMPLE_DELAY after the edge, so entry f
  // holds the values driven in the cycle after rise f. The MAC side is
  // driven from here too, so that presenting and the transfer rule share
  // one view of the cycle.

  int          fr_index = -1;
  int          fr_done  = -1;
  logic [83:0] seen_fr    [HISTORY];
  logic [11:0] seen_fe    [HISTORY];
  logic        seen_ready [HISTORY];
  int          seen_edge  [HISTORY];
  event        fr_sampled;

  int ann_posted      = 0;
  int ann_presented   = 0;
  int ann_transferred = 0;
  bit presenting      = 1'b0;
  int queue_onu      [MAX_ANN];
  int queue_offset   [MAX_ANN];
  int queue_earliest [MAX_ANN];
  int queue_first    [MAX_ANN];
  int queue_transfer [MAX_ANN];

  initial begin : framer_monitor
    int index;
    int rise_edge;
    forever begin
      @(posedge fr_clk);
      rise_edge = rx_edge;
      fr_index++;
      index = fr_index;
      #(SAMPLE_DELAY);
      seen_fr[index % HISTORY]    = {1'b0, fr_burst_end, fr_burst_start, fr_valid, fr_data};
      seen_fe[index % HISTORY]    = {1'b0, fe_phase, fe_gain};
      seen_ready[index % HISTORY] = mac_ann_ready;
      seen_edge[index % HISTORY]  = rise_edge;

      // Transfer at this edge
      if (presenting && index > 0 && seen_ready[(index - 1) % HISTORY] === 1'b1) begin
        queue_transfer[ann_transferred] = index;
        ann_transferred++;
        presenting = 1'b0;
      end

      // Next announcement
      if (!presenting && ann_presented < ann_posted
          && queue_earliest[ann_presented] <= index + 1) begin
        mac_ann_valid  = 1'b1;
        mac_ann_onu    = 8'(queue_onu[ann_presented]);
        mac_ann_offset = 16'(queue_offset[ann_presented]);
        queue_first[ann_presented] = index + 1;
        ann_presented++;
        presenting = 1'b1;
      end else if (!presenting) begin
        mac_ann_valid = 1'b0;
        {mac_ann_onu, mac_ann_offset} = 24'(next_random(noise_state));
      end
      fr_done = index;
      -> fr_sampled;
    end
  end

  task automatic post_announcement(input int onu, input int offset, input int earliest);
    queue_onu[ann_posted]      = onu;
    queue_offset[ann_posted]   = offset;
    queue_earliest[ann_posted] = earliest;
    ann_posted++;
  endtask

  task automatic drop_announcements();
    presenting      = 1'b0;
    mac_ann_valid   = 1'b0;
    ann_posted      = ann_transferred;
    ann_presented   = ann_transferred;
  endtask

  task automatic wait_rises(input int count);
    repeat (count) @(fr_sampled);
  endtask

  task automatic wait_rise(input int index);
    while (fr_done < index) @(fr_sampled);
  endtask

  // Announce and return the transfer rise
  task automatic announce(input int onu, input int offset, output int transfer);
    int id;
    id = ann_posted;
    post_announcement(onu, offset, fr_done + 1);
    while (ann_transferred <= id) @(fr_sampled);
    transfer = queue_transfer[id];
  endtask

  function automatic int rise_edge_of(input int rise);
    return seen_edge[rise % HISTORY];
  endfunction

  // ==========================================================================
  // Clock and core reset monitor
  // ==========================================================================

  // Checks the divided clocks at every clk_rx edge: two edges high and two
  // low while running, a longer low only while the divider is held for a
  // core reset, the restart rules, and the outputs held low in reset. The
  // shape is not judged from rst_n sampled high to two edges after the
  // divider is stepped into state D, because the steps depend on the state
  // that the divider was in.

  // Edges from rst_n sampled high to the first rise of the divided clocks,
  // and to the last step of the divider into state D
  localparam int RELEASE_EDGES = 22;
  localparam int STEP_EDGES    = 4;

  bit  monitors_armed  = 1'b0;
  bit  core_reset_seen = 1'b0;
  bit  restart_seen    = 1'b0;
  bit  reset_window    = 1'b0;
  bit  restart_late    = 1'b0;
  int  rst_fall_edge   = 0;
  int  rst_rise_edge   = 0;
  real rst_rise_time   = 0.0;
  int  restart_edge    = 0;
  int  restart_count   = 0;
  int  release_count   = 0;
  int  last_rise_edge  = 0;
  int  held_edges      = 0;
  bit  release_waiting = 1'b0;
  real release_deadline = 0.0;
  string release_what  = "";
  event  release_seen;

  initial begin : core_reset_fall
    forever begin
      @(negedge rst_n);
      if (monitors_armed) begin
        rst_fall_edge   = rx_edge;
        core_reset_seen = 1'b1;
        restart_seen    = 1'b0;
        restart_late    = 1'b0;
      end
    end
  end

  initial begin : core_reset_rise
    forever begin
      @(posedge rst_n);
      rst_rise_edge = rx_edge;
      rst_rise_time = $realtime;
    end
  end

  function automatic real restart_bound_ns();
    return (RELEASE_EDGES + 5) * rx_period + 7.0 * PCLK_PERIOD;
  endfunction

  initial begin : clock_monitor
    int   e;
    logic level;
    logic previous;
    int   run;
    previous = 1'b0;
    run      = 0;
    forever begin
      @(posedge clk_rx);
      e = rx_edge;
      #(0.1);
      level = fr_clk;
      if (!monitors_armed) begin
        run      = (level === previous) ? run + 1 : 1;
        previous = level;
        continue;
      end

      if (scan_out !== '0) begin
        fail($sformatf("scan_out %h in func mode at clk_rx edge %0d", scan_out, e));
      end
      if (fe_clk !== fr_clk) begin
        fail($sformatf("fe_clk %b differs from fr_clk %b at clk_rx edge %0d", fe_clk, fr_clk, e));
      end

      // Divided clock shape
      if (level !== previous && core_reset_seen && rst_n === 1'b1 && e > rst_rise_edge
          && e <= rst_rise_edge + STEP_EDGES + 3) begin
        if (level === 1'b1) last_rise_edge = e;
        run = 1;
      end else if (level !== previous) begin
        if (level === 1'b1) begin
          if (run > 2) begin
            held_edges = run;
            if (!core_reset_seen) begin
              fail($sformatf("fr_clk held low for %0d edges without a core reset, edge %0d", run, e));
            end else begin
              if (rst_n !== 1'b1 || e < rst_rise_edge + 1 + RELEASE_EDGES) begin
                fail($sformatf("divider released at edge %0d, rst_n rose after edge %0d", e, rst_rise_edge));
              end
              if (last_rise_edge < rst_fall_edge + 15) begin
                fail($sformatf("divider held %0d edges after rst_n fell, before 16 edges of DRAIN",
                               last_rise_edge + 2 - rst_fall_edge));
              end
              restart_edge    = e;
              restart_count++;
              core_reset_seen = 1'b0;
              restart_seen    = 1'b1;
            end
          end else if (run < 2) begin
            fail($sformatf("fr_clk low for %0d edge at edge %0d", run, e));
          end
          last_rise_edge = e;
        end else if (run != 2) begin
          fail($sformatf("fr_clk high for %0d edges at edge %0d", run, e));
        end
        run = 1;
      end else begin
        run++;
      end
      previous = level;

      if (release_waiting && $realtime > release_deadline) begin
        fail($sformatf("%s: core not out of reset after 3 us", release_what));
        finish_run();
      end

      // Restart bound
      if (core_reset_seen && rst_n === 1'b1 && !restart_late
          && $realtime > rst_rise_time + restart_bound_ns()) begin
        fail($sformatf("no divider restart within %0.1f ns (DRAIN, 6 pclk, START) of rst_n rising at %0.1f ns",
                       restart_bound_ns(),
                       rst_rise_time));
        restart_late = 1'b1;
      end

      // Outputs in reset, from the first fr_clk rise after the sequencer
      // leaves RUN at edge fall + 3. The divider steps after a short pulse
      // can delay that rise.
      if (core_reset_seen && e >= rst_fall_edge + 4 && level === 1'b1 && e == last_rise_edge) begin
        reset_window = 1'b1;
      end
      if (reset_window) begin
        if (restart_seen && e >= restart_edge + 12) begin
          if (mac_ann_ready !== 1'b1) begin
            fail($sformatf("mac_ann_ready not high after edge 12 of the restart (clk_rx edge %0d)", e));
          end
          reset_window = 1'b0;
          release_count++;
          -> release_seen;
        end else begin
          if (mac_ann_ready !== 1'b0) begin
            fail($sformatf("mac_ann_ready high in core reset at clk_rx edge %0d", e));
          end
          if ({fr_valid, fr_burst_start, fr_burst_end} !== 3'b000 || fr_data !== '0) begin
            fail($sformatf("framer outputs active in core reset at clk_rx edge %0d", e));
          end
          if ({fe_phase, fe_gain} !== '0) begin
            fail($sformatf("fe_ codes %h not 0 in core reset at clk_rx edge %0d", {fe_phase, fe_gain}, e));
          end
        end
      end
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  real apb_free_time  = -1.0;
  int  presetn_low_edges = 0;

  initial begin : apb_abort
    forever begin
      @(negedge presetn);
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
    end
  end

  initial begin : apb_reset_monitor
    forever begin
      @(negedge pclk);
      if (presetn === 1'b0) begin
        presetn_low_edges++;
      end else begin
        presetn_low_edges = 0;
      end
      if (monitors_armed && presetn_low_edges >= 4) begin
        if (apb_pready !== 1'b0 || apb_prdata !== '0) begin
          fail($sformatf("APB outputs ready %b data %h in presetn", apb_pready, apb_prdata));
        end
      end
    end
  end

  // One master process performs every transfer, so that its body exists
  // once. Tasks post a request and wait for the reply. Handshakes between
  // processes wait on events, because Verilator evaluates every pending
  // wait() condition at each time step, which made the runs several times
  // slower.
  int          apb_requested = 0;
  int          apb_completed = 0;
  bit          request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic [31:0] reply_data;
  bit          reply_error;
  bit          reply_aborted;
  real         reply_start_ns;
  real         reply_end_ns;
  real         transfer_start_ns;
  real         transfer_end_ns;
  event        apb_posted;
  event        apb_replied;

  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data,
                              output bit error, output bit aborted);
    int id;
    while (apb_requested != apb_completed) @(apb_replied);
    request_write   = write;
    request_address = address;
    request_data    = data;
    request_strobe  = strobe;
    id = apb_requested;
    apb_requested++;
    -> apb_posted;
    while (apb_completed <= id) @(apb_replied);
    read_data = reply_data;
    error     = reply_error;
    aborted   = reply_aborted;
    transfer_start_ns = reply_start_ns;
    transfer_end_ns   = reply_end_ns;
  endtask

  // Aborted is set when presetn cuts a transfer, since presetn resets the
  // master as well
  initial begin : apb_master
    int waits;
    forever begin
      while (apb_requested <= apb_completed) @(apb_posted);
      reply_data    = '0;
      reply_error   = 1'b0;
      reply_aborted = 1'b0;
      if ($realtime != apb_free_time) begin
        @(posedge pclk);
        #(APB_DRIVE);
      end
      if (presetn !== 1'b1) begin
        reply_aborted = 1'b1;
        apb_completed++;
        -> apb_replied;
        continue;
      end

      // Setup phase
      reply_start_ns = $realtime;
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = request_write;
      apb_paddr   = request_address;
      apb_pwdata  = request_write ? request_data : next_random(noise_state);
      apb_pstrb   = request_write ? request_strobe : 4'b0000;
      apb_pprot   = 3'(next_random(noise_state));
      @(posedge pclk);
      #(APB_DRIVE);
      if (presetn !== 1'b1) begin
        reply_aborted = 1'b1;
        apb_completed++;
        -> apb_replied;
        continue;
      end

      // Access phase
      apb_penable = 1'b1;
      waits = 0;
      forever begin
        @(negedge pclk);
        if (presetn !== 1'b1) begin
          reply_aborted = 1'b1;
          break;
        end
        if (apb_pready === 1'b1) begin
          reply_data   = apb_prdata;
          reply_error  = apb_pslverr;
          reply_end_ns = $realtime;
          break;
        end
        waits++;
        if (waits > APB_TIMEOUT) begin
          fail($sformatf("APB %s of %h: no apb_pready in %0d cycles", request_write ? "write" : "read",
                         request_address, APB_TIMEOUT));
          finish_run();
        end
      end
      if (reply_aborted) begin
        apb_completed++;
        -> apb_replied;
        continue;
      end
      if (waits == 0) begin
        fail($sformatf("APB access to %h completed without a wait state", request_address));
      end
      if (apb_pslverr === 1'bx) begin
        fail($sformatf("apb_pslverr unknown at %h", request_address));
      end
      if (reply_error && !request_write && reply_data !== '0) begin
        fail($sformatf("failed read of %h returned %h, not 0", request_address, reply_data));
      end
      @(posedge pclk);
      #(APB_DRIVE);
      if (presetn === 1'b1) begin
        apb_psel      = 1'b0;
        apb_penable   = 1'b0;
        apb_free_time = $realtime;
      end
      apb_completed++;
      -> apb_replied;
    end
  end

  task automatic apb_idle(input int cycles);
    repeat (cycles) @(posedge pclk);
    #(APB_DRIVE);
    apb_free_time = $realtime;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    apb_transfer(1'b1, address, data, 4'b1111, unused, error, aborted);
    if (error || aborted) begin
      fail($sformatf("APB write %h to %h: %s", data, address, aborted ? "aborted" : "PSLVERR"));
    end
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    apb_transfer(1'b0, address, '0, 4'b0000, data, error, aborted);
    if (error || aborted) begin
      fail($sformatf("APB read of %h: %s", address, aborted ? "aborted" : "PSLVERR"));
    end
  endtask

  task automatic apb_expect(input logic [15:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: read %h from %h, expected %h (mask %h)", what, data, address, expected, mask));
    end
  endtask

  task automatic apb_expect_error(input bit write, input logic [15:0] address, input logic [31:0] data,
                                  input logic [3:0] strobe, input string what);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    apb_transfer(write, address, data, strobe, read_data, error, aborted);
    if (!error) begin
      fail($sformatf("%s: %s of %h completed without PSLVERR", what, write ? "write" : "read", address));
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

  // ==========================================================================
  // Resets
  // ==========================================================================

  int taps_count = 5;

  // Returns at the clk_rx sample that closes the reset window. The clock
  // monitor enforces the deadline.
  task automatic wait_release(input int count_before, input string what);
    release_what     = what;
    release_deadline = $realtime + 3000.0;
    release_waiting  = 1'b1;
    while (release_count <= count_before) @(release_seen);
    release_waiting = 1'b0;
  endtask

  task automatic core_reset(input real low_ns);
    int count;
    count = release_count;
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    wait_release(count, "core reset");
  endtask

  // Minimum lengths, a little over the specification's
  function automatic real core_reset_minimum();
    return 3.0 * rx_period + 0.05;
  endfunction

  function automatic real apb_reset_minimum();
    return 4.0 * PCLK_PERIOD + 0.05;
  endfunction

  // Power-up from whatever state the flops hold. Both resets start
  // together, and presetn is released apb_after_ns after rst_n, because
  // DRAIN must see the APB side in its reset state.
  task automatic start_up(input real core_low_ns, input real apb_after_ns);
    logic [31:0] id;
    real limit;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(core_low_ns);
    rst_n = 1'b1;
    fork
      #(apb_after_ns) presetn = 1'b1;
      #(restart_bound_ns() + 16.0 * rx_period);
    join

    // Outputs are judged only once the reset has acted
    limit = $realtime + 3000.0;
    while (mac_ann_ready !== 1'b1) begin
      @(posedge clk_rx);
      if ($realtime > limit) begin
        fail("mac_ann_ready not high within 3 us of the power-up reset");
        finish_run();
      end
    end
    repeat (20) @(posedge clk_rx);
    monitors_armed = 1'b1;
    apb_idle(2);

    apb_read(ADDR_ID, id);
    if (id[31:8] !== 24'h524401 || id[7:0] < 3 || id[7:0] > 6) begin
      fail($sformatf("ID reads %h, expected 524401nn with nn from 3 to 6", id));
    end else begin
      taps_count = int'(id[7:0]);
    end
  endtask

  // ==========================================================================
  // Equalizer and slicer of the specification
  // ==========================================================================

  int          onu_tap    [256][6];
  int          onu_hi     [256];
  int          onu_lo     [256];
  int          onu_gain   [256];
  int          onu_phase  [256];
  logic [63:0] onu_stats  [256];
  bit          onu_loaded [256];
  bit          onu_stats_known [256];
  logic [63:0] stats_snapshot  [256];

  function automatic int sample_of(input logic [119:0] word, input int s);
    return int'($signed(word[6*s +: 6]));
  endfunction

  function automatic int lane_output(input logic [119:0] word, input logic [119:0] previous,
                                     input int lane, input int onu);
    int acc;
    int x;
    acc = 0;
    for (int k = 0; k < taps_count; k++) begin
      x = (lane - k >= 0) ? sample_of(word, lane - k) : sample_of(previous, 20 + lane - k);
      acc += onu_tap[onu][k] * x;
    end
    acc = (acc + 32) >>> 6;
    if (acc > 127) acc = 127;
    if (acc < -128) acc = -128;
    return acc;
  endfunction

  function automatic logic [63:0] taps_entry(input int onu);
    logic [63:0] entry;
    entry = '0;
    for (int k = 0; k < taps_count; k++) begin
      entry[9*k +: 9] = 9'(onu_tap[onu][k]);
    end
    return entry;
  endfunction

  function automatic logic [31:0] thresholds_entry(input int onu);
    return {5'b0, 7'(onu_phase[onu]), 4'(onu_gain[onu]), 8'(onu_lo[onu]), 8'(onu_hi[onu])};
  endfunction

  function automatic logic [15:0] saturating_add(input logic [15:0] field, input int increment);
    int sum;
    sum = int'(field) + increment;
    return (sum > 65535) ? 16'hFFFF : 16'(sum);
  endfunction

  task automatic load_onu(input int onu);
    write64(TAPS_BASE + 16'(8 * onu), taps_entry(onu));
    apb_write(THRESHOLDS_BASE + 16'(4 * onu), thresholds_entry(onu));
    onu_loaded[onu] = 1'b1;
  endtask

  task automatic set_onu(input int onu, input int tap0, input int tap1, input int tap2,
                         input int high, input int low, input int gain, input int phase);
    for (int k = 0; k < 6; k++) begin
      onu_tap[onu][k] = 0;
    end
    onu_tap[onu][0] = tap0;
    onu_tap[onu][1] = tap1;
    onu_tap[onu][2] = tap2;
    onu_hi[onu]    = high;
    onu_lo[onu]    = low;
    onu_gain[onu]  = gain;
    onu_phase[onu] = phase;
  endtask

  // ==========================================================================
  // Case storage
  // ==========================================================================

  string       case_name = "";
  string       case_root = "tests/cases";
  int          case_cycles = 0;
  logic [83:0] case_fr [MAX_CYCLES];
  logic [11:0] case_fe [MAX_CYCLES];
  int          config_count = 0;
  logic [15:0] config_address [MAX_CONFIG];
  logic [31:0] config_data    [MAX_CONFIG];
  int          read_count = 0;
  logic [15:0] read_address [MAX_READS];
  logic [31:0] read_data    [MAX_READS];
  int          ann_count = 0;
  int          ann_cycle    [MAX_ANN];
  int          ann_onu      [MAX_ANN];
  int          ann_offset   [MAX_ANN];
  int          ann_transfer [MAX_ANN];
  int          ann_start    [MAX_ANN];
  int          ann_late     [MAX_ANN];
  int          case_t0 = 0;
  int          abort_cycle = -1;

  task automatic clear_case(input string name);
    case_name    = name;
    case_cycles  = 0;
    config_count = 0;
    read_count   = 0;
    ann_count    = 0;
    abort_cycle  = -1;
  endtask

  task automatic add_config(input logic [15:0] address, input logic [31:0] data);
    config_address[config_count] = address;
    config_data[config_count]    = data;
    config_count++;
  endtask

  task automatic add_read(input logic [15:0] address, input logic [31:0] data);
    read_address[read_count] = address;
    read_data[read_count]    = data;
    read_count++;
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  function automatic bit data_line(input string line);
    if (line.len() == 0) return 1'b0;
    if (line.len() >= 2 && line.substr(0, 1) == "//") return 1'b0;
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] != " " && line[i] != "\n" && line[i] != "\t" && line[i] != "\r") return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int count_lines(input string path);
    int    fd;
    int    count;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    count = 0;
    while ($fgets(line, fd) > 0) begin
      if (data_line(line)) count++;
    end
    $fclose(fd);
    return count;
  endfunction

  task automatic load_case(input string name, output bit ok);
    string directory;
    string path;
    string line;
    int    fd;
    int    fields;
    int    a;
    int    b;
    int    c;
    logic [31:0] address;
    logic [31:0] data;

    clear_case(name);
    ok = 1'b0;
    directory = {case_root, "/", name, "/"};

    // Script
    path = {directory, "script.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case %s: %s missing", name, path));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if (!data_line(line)) continue;
      fields = $sscanf(line, "ANN %d %d %d", a, b, c);
      if (fields == 3) begin
        ann_cycle[ann_count]  = a;
        ann_onu[ann_count]    = b;
        ann_offset[ann_count] = c;
        ann_count++;
      end else if ($sscanf(line, "END %d", a) == 1) begin
        case_cycles = a;
      end else begin
        fail($sformatf("case %s: unread script line %s", name, line));
      end
    end
    $fclose(fd);
    if (case_cycles <= 0 || case_cycles > MAX_CYCLES || 4 * case_cycles > MAX_WORDS) begin
      fail($sformatf("case %s: END %0d out of range", name, case_cycles));
      return;
    end

    // Configuration
    path = {directory, "config.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case %s: %s missing", name, path));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if (!data_line(line)) continue;
      if ($sscanf(line, "W %h %h", address, data) == 2) begin
        add_config(address[15:0], data);
      end else begin
        fail($sformatf("case %s: unread config line %s", name, line));
      end
    end
    $fclose(fd);

    // Announcements expected
    path = {directory, "expect_ann.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case %s: %s missing", name, path));
      return;
    end
    a = 0;
    while ($fgets(line, fd) > 0) begin
      if (!data_line(line)) continue;
      if (a < MAX_ANN && $sscanf(line, "%d %d %d", ann_transfer[a], ann_start[a], ann_late[a]) == 3) begin
        a++;
      end else begin
        fail($sformatf("case %s: unread expect_ann line %s", name, line));
      end
    end
    $fclose(fd);
    if (a != ann_count) begin
      fail($sformatf("case %s: %0d announcements but %0d expect_ann lines", name, ann_count, a));
      return;
    end

    // Reads expected
    path = {directory, "expect_reads.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case %s: %s missing", name, path));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if (!data_line(line)) continue;
      if ($sscanf(line, "R %h %h", address, data) == 2) begin
        add_read(address[15:0], data);
      end else begin
        fail($sformatf("case %s: unread expect_reads line %s", name, line));
      end
    end
    $fclose(fd);

    // Samples and per-cycle expectations
    path = {directory, "samples.hex"};
    a = count_lines(path);
    if (a != 4 * case_cycles) begin
      fail($sformatf("case %s: samples.hex has %0d lines, expected %0d", name, a, 4 * case_cycles));
      return;
    end
    $readmemh(path, case_word);
    case_word_count = 4 * case_cycles;
    path = {directory, "expect_fr.hex"};
    a = count_lines(path);
    if (a != case_cycles) begin
      fail($sformatf("case %s: expect_fr.hex has %0d lines, expected %0d", name, a, case_cycles));
      return;
    end
    $readmemh(path, case_fr);
    path = {directory, "expect_fe.hex"};
    a = count_lines(path);
    if (a != case_cycles) begin
      fail($sformatf("case %s: expect_fe.hex has %0d lines, expected %0d", name, a, case_cycles));
      return;
    end
    $readmemh(path, case_fe);
    ok = 1'b1;
  endtask

  // ==========================================================================
  // Case player
  // ==========================================================================

  function automatic string framer_text(input logic [83:0] value);
    return $sformatf("valid %b start %b end %b data %h", value[80], value[81], value[82], value[79:0]);
  endfunction

  function automatic bit ready_expected(input int k);
    for (int i = 0; i < ann_count; i++) begin
      if (k >= ann_transfer[i] && k < ann_start[i] + 3) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic perform_config();
    t0_chosen = 1'b0;
    for (int i = 0; i < config_count; i++) begin
      apb_write(config_address[i], config_data[i]);
    end
  endtask

  task automatic perform_reads();
    logic [31:0] data;
    bit error;
    bit aborted;
    for (int i = 0; i < read_count; i++) begin
      apb_transfer(1'b0, read_address[i], '0, 4'b0000, data, error, aborted);
      if (aborted) begin
        fail($sformatf("case %s: read %0d of %h aborted", case_name, i, read_address[i]));
      end else if (error) begin
        fail($sformatf("case %s: read %0d of %h failed with PSLVERR", case_name, i, read_address[i]));
      end else if (data !== read_data[i]) begin
        fail($sformatf("case %s: read %0d of %h gave %h, expected %h", case_name, i, read_address[i], data,
                       read_data[i]));
      end
    end
  endtask

  bit   t0_chosen = 1'b0;
  event t0_seen;

  // Plays the case in storage from a T0 of its own choice, then reads
  task automatic play_case();
    perform_config();
    play_traffic();
    if (abort_cycle < 0) perform_reads();
  endtask

  task automatic play_traffic();
    int          rise;
    int          first_transfer;
    int          limit;
    logic [83:0] actual_fr;
    logic [11:0] actual_fe;
    bit          ready;

    // T0 after at least 16 edges of zero input, no burst active or pending
    source_mode = SOURCE_ZERO;
    repeat (24) @(posedge clk_rx);
    @(fr_sampled);
    case_t0        = fr_done + 2;
    case_base_edge = rise_edge_of(fr_done) + 8;
    first_transfer = ann_transferred;
    for (int i = 0; i < ann_count; i++) begin
      post_announcement(ann_onu[i], ann_offset[i], case_t0 + ann_cycle[i]);
    end
    source_mode = SOURCE_CASE;
    t0_chosen   = 1'b1;
    -> t0_seen;

    limit = (abort_cycle >= 0) ? abort_cycle : case_cycles;
    for (int k = 0; k < limit; k++) begin
      wait_rise(case_t0 + k);
      rise = case_t0 + k;
      if (k == 0 && rise_edge_of(rise) != case_base_edge) begin
        fail($sformatf("case %s: T0 at clk_rx edge %0d, expected %0d", case_name, rise_edge_of(rise),
                       case_base_edge));
      end
      actual_fr = seen_fr[rise % HISTORY];
      actual_fe = seen_fe[rise % HISTORY];
      ready     = seen_ready[rise % HISTORY];
      if (actual_fr !== case_fr[k]) begin
        fail($sformatf("case %s cycle %0d: fr expected %s, actual %s", case_name, k,
                       framer_text(case_fr[k]), framer_text(actual_fr)));
      end
      if (actual_fe !== case_fe[k]) begin
        fail($sformatf("case %s cycle %0d: fe expected phase %0d gain %0d, actual phase %0d gain %0d",
                       case_name, k, case_fe[k][10:4], case_fe[k][3:0], actual_fe[10:4], actual_fe[3:0]));
      end
      if (ready !== ready_expected(k)) begin
        fail($sformatf("case %s cycle %0d: mac_ann_ready %b, expected %b", case_name, k, ready,
                       ready_expected(k)));
      end
    end
    if (abort_cycle >= 0) return;

    // Handshake
    for (int i = 0; i < ann_count; i++) begin
      if (first_transfer + i >= ann_transferred) begin
        fail($sformatf("case %s: announcement %0d never transferred", case_name, i));
        continue;
      end
      if (queue_transfer[first_transfer + i] - case_t0 != ann_transfer[i]) begin
        fail($sformatf("case %s: announcement %0d transferred at cycle %0d, expected %0d", case_name, i,
                       queue_transfer[first_transfer + i] - case_t0, ann_transfer[i]));
      end
      if (ann_start[i] + 3 < case_cycles && case_fr[ann_start[i] + 3][81] !== 1'b1) begin
        fail($sformatf("case %s: expect_fr has no burst start at cycle %0d for announcement %0d",
                       case_name, ann_start[i] + 3, i));
      end
      if (ann_start[i] + 3 < case_cycles
          && seen_fr[(case_t0 + ann_start[i] + 3) % HISTORY][81] !== 1'b1) begin
        fail($sformatf("case %s: announcement %0d: no fr_burst_start at cycle %0d (start %0d)", case_name, i,
                       ann_start[i] + 3, ann_start[i]));
      end
      if (ann_late[i] != 0 && ann_start[i] != ann_transfer[i] + 5) begin
        fail($sformatf("case %s: announcement %0d late but start %0d is not transfer + 5", case_name, i,
                       ann_start[i]));
      end
    end
    if (ann_transferred != first_transfer + ann_count) begin
      fail($sformatf("case %s: %0d transfers for %0d announcements", case_name,
                     ann_transferred - first_transfer, ann_count));
    end
    source_mode = SOURCE_ZERO;
  endtask

  // ==========================================================================
  // Traffic generator with frozen loops
  // ==========================================================================

  // With every loop enable at 0 the taps, thresholds and codes of each ONU
  // stay at their presets, so the framer and fe_ outputs follow from the
  // words alone. Words launched from edge 4S - 1 on use the new taps and
  // words from 4S on the new thresholds (the switch edges of the slicer and
  // the lane tap copies).

  int  plan_count = 0;
  int  plan_onu        [MAX_ANN];
  int  plan_first      [MAX_ANN];
  int  plan_transfer   [MAX_ANN];
  int  plan_start      [MAX_ANN];
  bit  plan_late       [MAX_ANN];
  bit  plan_by_los     [MAX_ANN];
  int  plan_los_word   [MAX_ANN];
  int  plan_last_group [MAX_ANN];
  int  generated_los_count = 16;
  int  fe_current = 0;
  int  onu_pool [16];
  int  onu_pool_size = 0;

  function automatic logic [119:0] signal_word();
    logic [119:0] word;
    int level;
    int x;
    for (int s = 0; s < 20; s++) begin
      level = random_range(0, 3);
      level = (level == 0) ? -1 : (level == 3) ? 1 : 0;
      x = level * 20 + random_range(-4, 4);
      word[6*s +: 6] = 6'(x);
    end
    word[6*random_range(0, 19) +: 6] = 6'd31;
    return word;
  endfunction

  function automatic logic [119:0] dark_word(input bit bottom);
    return bottom ? fill_word(-20) : '0;
  endfunction

  // Burst whose taps or thresholds a word meets
  function automatic int burst_of_word(input int n, input int lead);
    int burst;
    burst = -1;
    for (int i = 0; i < plan_count; i++) begin
      if (4 * plan_start[i] - lead <= n) burst = i;
    end
    return burst;
  endfunction

  task automatic decide_word(input int n, output logic [19:0] upper, output logic [19:0] lower);
    int tap_burst;
    int level_burst;
    int z;
    logic [119:0] previous;
    tap_burst   = burst_of_word(n, 1);
    level_burst = burst_of_word(n, 0);
    previous    = (n > 0) ? case_word[n - 1] : '0;
    upper = '0;
    lower = '0;
    for (int i = 0; i < 20; i++) begin
      z = lane_output(case_word[n], previous, i, plan_onu[tap_burst]);
      upper[i] = (z >= onu_hi[plan_onu[level_burst]]);
      lower[i] = (z < onu_lo[plan_onu[level_burst]]) && !upper[i];
    end
  endtask

  task automatic random_presets(input int onu);
    onu_tap[onu][0] = random_range(56, 100);
    for (int k = 1; k < 6; k++) begin
      onu_tap[onu][k] = random_range(-4, 4);
    end
    onu_hi[onu]    = random_range(3, 12);
    onu_lo[onu]    = random_range(-12, -3);
    onu_gain[onu]  = random_range(0, 15);
    onu_phase[onu] = random_range(0, 127);
  endtask

  function automatic logic [63:0] random_stats();
    logic [63:0] stats;
    for (int f = 0; f < 4; f++) begin
      stats[16*f +: 16] = chance(25) ? 16'hFFFF : 16'(random_range(0, 65535));
    end
    return stats;
  endfunction

  // Builds a case in storage in a process of its own, so that the body
  // exists once. Bursts draw their ONU from onu_pool.
  int    generate_requested = 0;
  int    generate_completed = 0;
  event  generate_posted;
  event  generate_done;
  string generate_name;
  int    generate_bursts;
  int    generate_los_percent;
  int    generate_late_percent;
  int    generate_max_signal;

  task automatic generate_case(input string name, input int bursts, input int los_percent,
                               input int late_percent, input int max_signal);
    int id;
    generate_name         = name;
    generate_bursts       = bursts;
    generate_los_percent  = los_percent;
    generate_late_percent = late_percent;
    generate_max_signal   = max_signal;
    id = generate_requested;
    generate_requested++;
    -> generate_posted;
    while (generate_completed <= id) @(generate_done);
  endtask

  initial begin : generator
    forever begin
      while (generate_requested <= generate_completed) @(generate_posted);
      build_case(generate_name, generate_bursts, generate_los_percent, generate_late_percent,
                 generate_max_signal);
      generate_completed++;
      -> generate_done;
    end
  end

  task automatic build_case(input string name, input int bursts, input int los_percent,
                            input int late_percent, input int max_signal);
    int          cycle;
    int          offset;
    int          wait_cycles;
    int          effective;
    int          last_word;
    int          n;
    int          run;
    int          group_count;
    int          used [256];
    logic [19:0] upper;
    logic [19:0] lower;
    logic [79:0] data;
    int          late_any;
    int          los_any;
    bit          bottom;
    logic [63:0] entry;

    clear_case(name);
    plan_count = 0;
    for (n = 0; n < MAX_WORDS; n++) case_word[n] = '0;

    // Settings
    generated_los_count = random_range(6, 24);
    add_config(ADDR_STATUS, 32'h3);
    add_config(ADDR_PREAMBLE, 32'(random_range(1, 300)));
    add_config(ADDR_LOOP, 32'(random_range(0, 3)) | (32'(random_range(0, 7)) << 4)
                          | (32'(random_range(0, 7)) << 8) | (32'(random_range(0, 7)) << 12));
    add_config(ADDR_LOS_COUNT, 32'(generated_los_count));

    // Presets for ONUs seen for the first time
    for (int i = 0; i < onu_pool_size; i++) begin
      n = onu_pool[i];
      if (!onu_loaded[n]) begin
        random_presets(n);
        entry = taps_entry(n);
        add_config(TAPS_BASE + 16'(8 * n), entry[31:0]);
        add_config(TAPS_BASE + 16'(8 * n) + 16'd4, entry[63:32]);
        add_config(THRESHOLDS_BASE + 16'(4 * n), thresholds_entry(n));
        onu_loaded[n] = 1'b1;
      end
      if (!onu_stats_known[n]) begin
        onu_stats[n] = random_stats();
        add_config(STATS_BASE + 16'(8 * n), onu_stats[n][31:0]);
        add_config(STATS_BASE + 16'(8 * n) + 16'd4, onu_stats[n][63:32]);
        onu_stats_known[n] = 1'b1;
      end
    end
    for (int i = 0; i < 256; i++) stats_snapshot[i] = onu_stats[i];

    // Timeline
    for (int i = 0; i < bursts; i++) begin
      plan_onu[i] = onu_pool[random_range(0, onu_pool_size - 1)];
      if (i > 0 && chance(25)) plan_onu[i] = plan_onu[i - 1];
      if (i == 0) begin
        cycle = random_range(2, 20);
      end else if (plan_by_los[i - 1]) begin
        cycle = plan_start[i - 1] + plan_last_group[i - 1] + random_range(6, 24);
      end else begin
        cycle = random_range(plan_transfer[i - 1] + 1, plan_start[i - 1] + 24);
      end
      if (chance(late_percent)) begin
        offset = random_range(0, 4);
      end else if (chance(15)) begin
        offset = 5;
      end else begin
        offset = random_range(5, 48);
      end
      plan_first[i]    = (i == 0) ? cycle : ((cycle > plan_transfer[i - 1]) ? cycle : plan_transfer[i - 1] + 1);
      plan_transfer[i] = plan_first[i];
      if (i > 0 && plan_transfer[i] < plan_start[i - 1] + 4) plan_transfer[i] = plan_start[i - 1] + 4;
      wait_cycles  = plan_transfer[i] - plan_first[i];
      effective    = offset - wait_cycles;
      plan_late[i] = (effective < 5);
      plan_start[i] = plan_late[i] ? plan_transfer[i] + 5 : plan_transfer[i] + effective;
      ann_cycle[i]    = cycle;
      ann_onu[i]      = plan_onu[i];
      ann_offset[i]   = offset;
      ann_transfer[i] = plan_transfer[i];
      ann_start[i]    = plan_start[i];
      ann_late[i]     = plan_late[i];
      plan_count      = i + 1;
      ann_count       = i + 1;

      // Words of the previous burst, which ends at this start
      if (i > 0 && !plan_by_los[i - 1]) begin
        for (n = 4 * plan_start[i - 1]; n < 4 * plan_start[i]; n++) case_word[n] = signal_word();
        plan_last_group[i - 1] = plan_start[i] - plan_start[i - 1] - 1;
      end

      // This burst's own end
      plan_by_los[i] = (i == bursts - 1) || chance(los_percent);
      if (plan_by_los[i]) begin
        last_word = 4 * plan_start[i] + random_range(1, max_signal);
        bottom    = chance(50);
        for (n = 4 * plan_start[i]; n < last_word; n++) case_word[n] = signal_word();
        for (n = last_word; n < last_word + 4 * generated_los_count + 64; n++) case_word[n] = dark_word(bottom);
        plan_los_word[i] = -1;
        run = 0;
        for (n = 4 * plan_start[i]; n < last_word + 4 * generated_los_count + 64; n++) begin
          decide_word(n, upper, lower);
          run = (upper == '0) ? run + 1 : 0;
          if (run == generated_los_count) begin
            plan_los_word[i] = n - 4 * plan_start[i];
            break;
          end
        end
        if (plan_los_word[i] < 0) begin
          fail($sformatf("%s: generated burst %0d has no loss of signal", name, i));
        end
        plan_last_group[i] = plan_los_word[i] / 4;
      end
    end

    // Signal bursts must not lose signal
    for (int i = 0; i < plan_count; i++) begin
      if (plan_by_los[i]) continue;
      run = 0;
      for (n = 4 * plan_start[i]; n < 4 * (plan_start[i] + plan_last_group[i] + 1); n++) begin
        decide_word(n, upper, lower);
        run = (upper == '0) ? run + 1 : 0;
        if (run == generated_los_count) begin
          fail($sformatf("%s: generated burst %0d loses signal", name, i));
        end
      end
    end

    case_cycles = plan_start[plan_count - 1] + plan_last_group[plan_count - 1] + 48;
    if (case_cycles > MAX_CYCLES || 4 * case_cycles > MAX_WORDS) begin
      fail($sformatf("%s: generated case of %0d cycles too long", name, case_cycles));
      case_cycles = MAX_CYCLES / 2;
    end
    case_word_count = 4 * case_cycles;

    // Framer and fe_ per cycle
    for (int k = 0; k < case_cycles; k++) begin
      case_fr[k] = '0;
      case_fe[k] = 12'(fe_current);
    end
    for (int i = 0; i < plan_count; i++) begin
      for (int q = 0; q <= plan_last_group[i]; q++) begin
        for (int m = 0; m < 4; m++) begin
          decide_word(4 * (plan_start[i] + q) + m, upper, lower);
          data[20*m +: 20] = ~(upper | lower);
        end
        case_fr[plan_start[i] + q + 3] = {1'b0, q == plan_last_group[i], q == 0, 1'b1, data};
      end
      for (int k = plan_start[i] - 2; k < case_cycles; k++) begin
        case_fe[k] = {1'b0, 7'(onu_phase[plan_onu[i]]), 4'(onu_gain[plan_onu[i]])};
      end
    end
    fe_current = int'(case_fe[case_cycles - 1]);

    // Statistics and final reads
    late_any = 0;
    los_any  = 0;
    for (int i = 0; i < 256; i++) used[i] = 0;
    for (int i = 0; i < plan_count; i++) begin
      n = plan_onu[i];
      used[n] = 1;
      group_count = plan_last_group[i] + 1;
      onu_stats[n][15:0]  = saturating_add(onu_stats[n][15:0], 1);
      onu_stats[n][31:16] = saturating_add(onu_stats[n][31:16], plan_late[i]);
      onu_stats[n][47:32] = saturating_add(onu_stats[n][47:32], plan_by_los[i]);
      onu_stats[n][63:48] = (group_count > 65535) ? 16'hFFFF : 16'(group_count);
      late_any |= plan_late[i];
      los_any  |= plan_by_los[i];
    end
    add_read(ADDR_STATUS, 32'(los_any << 1 | late_any));
    for (int onu = 0; onu < 256; onu++) begin
      if (!used[onu]) continue;
      entry = taps_entry(onu);
      add_read(TAPS_BASE + 16'(8 * onu), entry[31:0]);
      add_read(TAPS_BASE + 16'(8 * onu) + 16'd4, entry[63:32]);
      add_read(THRESHOLDS_BASE + 16'(4 * onu), thresholds_entry(onu));
      add_read(STATS_BASE + 16'(8 * onu), onu_stats[onu][31:0]);
      add_read(STATS_BASE + 16'(8 * onu) + 16'd4, onu_stats[onu][63:32]);
    end
  endtask

  // After a core reset cuts a generated case
  task automatic forget_case_state();
    for (int i = 0; i < plan_count; i++) begin
      onu_stats_known[plan_onu[i]] = 1'b0;
    end
    fe_current = 0;
  endtask

  task automatic set_pool(input int first, input int count);
    onu_pool_size = count;
    for (int i = 0; i < count; i++) begin
      onu_pool[i] = (first + 37 * i) % 200;
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Model cases
  // --------------------------------------------------------------------------

  task automatic report_throughput();
    int k;
    int first;
    int starts;
    int best_first;
    int best_length;
    int best_starts;
    int valid;
    real symbols;
    best_first  = -1;
    best_length = 0;
    best_starts = 0;
    k = 0;
    while (k < case_cycles) begin
      if (case_fr[k][80] !== 1'b1) begin
        k++;
        continue;
      end
      first  = k;
      starts = 0;
      while (k < case_cycles && case_fr[k][80] === 1'b1) begin
        if (case_fr[k][81] === 1'b1) starts++;
        k++;
      end
      if (starts >= 2 && k - first > best_length) begin
        best_first  = first;
        best_length = k - first;
        best_starts = starts;
      end
    end
    if (best_first < 0) begin
      fail($sformatf("case %s has no back-to-back bursts to measure", case_name));
      return;
    end
    valid = 0;
    for (k = best_first; k < best_first + best_length; k++) begin
      if (seen_fr[(case_t0 + k) % HISTORY][80] === 1'b1) valid++;
    end
    symbols = 80.0 * valid / (4.0 * best_length);
    $display("sustained interval: cycles %0d to %0d, %0d bursts, %0d valid fr_clk cycles",
             best_first, best_first + best_length - 1, best_starts, valid);
    $display("FIGURE sustained_start_ns %0.0f", (rx_start_ns + (case_base_edge - 1 + 4 * best_first) * rx_period));
    $display("FIGURE sustained_end_ns %0.0f",
             (rx_start_ns + (case_base_edge - 1 + 4 * (best_first + best_length)) * rx_period));
    $display("FIGURE symbols_per_cycle %0.2f", symbols);
    if (symbols < 20.0) begin
      fail($sformatf("symbols_per_cycle %0.2f below 20", symbols));
    end
  endtask

  task automatic report_preset_load();
    int          worst;
    int          rise;
    int          load;
    int          onu;
    bit          used [256];
    bit          configured [256];
    logic [10:0] codes [256];
    logic [10:0] previous_codes;
    worst = -1;
    for (int i = 0; i < 256; i++) begin
      used[i]       = 1'b0;
      configured[i] = 1'b0;
    end
    for (int i = 0; i < config_count; i++) begin
      if (config_address[i] >= THRESHOLDS_BASE && config_address[i] < THRESHOLDS_BASE + 16'h0400) begin
        onu = int'(config_address[i] - THRESHOLDS_BASE) / 4;
        codes[onu]      = {config_data[i][26:20], config_data[i][19:16]};
        configured[onu] = 1'b1;
      end
    end
    for (int i = 0; i < ann_count; i++) begin
      onu = ann_onu[i];
      if (!used[onu] && configured[onu] && ann_start[i] - ann_transfer[i] == 5) begin
        rise   = case_t0 + ann_transfer[i];
        previous_codes = seen_fe[(rise - 1) % HISTORY][10:0];
        if (previous_codes != codes[onu]) begin
          load = -1;
          for (int d = 0; d <= 8; d++) begin
            if (seen_fe[(rise + d) % HISTORY][10:0] == codes[onu]) begin
              load = d;
              break;
            end
          end
          if (load < 0) begin
            fail($sformatf("case %s: announcement %0d (ONU %0d): fe_ never shows its codes", case_name, i, onu));
          end else begin
            $display("announcement %0d ONU %0d: fe_ codes after transfer edge + %0d", i, onu, load);
            if (load > worst) worst = load;
          end
        end
      end
      used[onu] = 1'b1;
    end
    if (worst < 0) begin
      fail($sformatf("case %s: no minimum-offset burst with new fe_ codes", case_name));
      return;
    end
    $display("FIGURE preset_load_cycles %0d", worst);
    if (worst > 5) begin
      fail($sformatf("preset_load_cycles %0d above 5", worst));
    end
  endtask

  task automatic test_model_case(input string name);
    bit ok;
    start_up(200.0, 100.0);
    load_case(name, ok);
    if (!ok) return;
    play_case();
    if (name == "workload") report_throughput();
    if (name == "offsets") begin
      report_preset_load();
      largest_offset();
    end
  endtask

  // --------------------------------------------------------------------------
  // Largest start offset
  // --------------------------------------------------------------------------

  // The whole wait of 65535 fr_clk cycles is simulated with the input idle.
  // The ready, framer and fe_ histories are checked as the wait runs,
  // because it is longer than the history buffer.
  task automatic largest_offset();
    int          transfer;
    int          start;
    int          start_edge;
    int          signal_words;
    int          los_word;
    int          last_group;
    int          count_ready;
    logic [11:0] idle_codes;
    logic [11:0] codes;
    logic [83:0] value;
    logic [79:0] expected;
    logic [63:0] wide;
    logic [63:0] stats;
    logic [63:0] stats_before;

    signal_words = 40;
    los_word     = signal_words + 8 - 1;
    last_group   = los_word / 4;
    set_onu(90, 64, 0, 0, 10, -10, 13, 101);
    load_onu(90);
    stats_before = 64'h0123_0002_0005_0009;
    write64(STATS_BASE + 16'(8 * 90), stats_before);
    apb_write(ADDR_LOOP, 32'h0);
    apb_write(ADDR_LOS_COUNT, 32'd8);
    apb_write(ADDR_STATUS, 32'h3);
    source_mode = SOURCE_ZERO;
    wait_rise(fr_done + 2);
    idle_codes = seen_fe[fr_done % HISTORY];
    codes = {1'b0, 7'd101, 4'd13};
    if (idle_codes == codes) begin
      fail("largest offset: idle fe_ codes equal the presets of ONU 90, so the switch is not seen");
    end

    announce(90, 65535, transfer);
    if (queue_first[ann_transferred - 1] != transfer) begin
      fail($sformatf("largest offset: announcement waited %0d cycles for mac_ann_ready",
                     transfer - queue_first[ann_transferred - 1]));
    end
    start = transfer + 65535;
    start_edge = rise_edge_of(transfer) + 4 * 65535;
    schedule_clear();
    schedule_add(start_edge, fill_word(20));
    schedule_add(start_edge + signal_words, '0);
    source_mode = SOURCE_SCHEDULE;
    $display("largest offset: transfer at fr_clk rise %0d, burst start expected at rise %0d (clk_rx edge %0d)",
             transfer, start, start_edge);

    fork
      begin
        apb_idle(20);
        apb_expect(ADDR_STATUS, 32'h200, 32'h303, "largest offset: STATUS early in the wait");
      end
      begin
        wait_rise(start - 40);
        apb_expect(ADDR_STATUS, 32'h200, 32'h303, "largest offset: STATUS late in the wait");
      end
      begin
        count_ready = 0;
        for (int k = transfer; k < start + 3; k++) begin
          wait_rise(k);
          if (seen_ready[k % HISTORY] !== 1'b0) count_ready++;
          value = seen_fr[k % HISTORY];
          if (value[82:80] !== 3'b000 || value[79:0] !== '0) begin
            fail($sformatf("largest offset: framer active %0d cycles after the transfer: %s", k - transfer,
                           framer_text(value)));
          end
          if (k < start - 2 && seen_fe[k % HISTORY] !== idle_codes) begin
            fail($sformatf("largest offset: fe_ codes %h at start - %0d, expected the idle %h",
                           seen_fe[k % HISTORY], start - k, idle_codes));
          end
          if (k >= start - 2 && seen_fe[k % HISTORY] !== codes) begin
            fail($sformatf("largest offset: fe_ codes %h at start - %0d, expected the presets of ONU 90 %h",
                           seen_fe[k % HISTORY], start - k, codes));
          end
        end
        if (count_ready != 0) begin
          fail($sformatf("largest offset: mac_ann_ready high in %0d cycles between the transfer and start + 3",
                         count_ready));
        end
      end
    join

    // Burst from the stated start
    wait_rise(start + 3 + last_group + 4);
    if (seen_ready[(start + 3) % HISTORY] !== 1'b1) begin
      fail("largest offset: mac_ann_ready not high at start + 3");
    end
    for (int q = 0; q <= last_group + 1; q++) begin
      value = seen_fr[(start + 3 + q) % HISTORY];
      for (int m = 0; m < 4; m++) begin
        expected[20*m +: 20] = (4 * q + m < signal_words) ? 20'h0 : 20'hF_FFFF;
      end
      if (q > last_group) begin
        if (value !== '0) fail($sformatf("largest offset: framer active after the last group: %s", framer_text(value)));
      end else if (value !== {1'b0, q == last_group, q == 0, 1'b1, expected}) begin
        fail($sformatf("largest offset: group %0d is %s, expected %s", q, framer_text(value),
                       framer_text({1'b0, q == last_group, q == 0, 1'b1, expected})));
      end
    end
    for (int k = start - 2; k <= start + 3 + last_group + 4; k++) begin
      if (seen_fe[k % HISTORY] !== codes) begin
        fail($sformatf("largest offset: fe_ codes %h at start + %0d, expected %h", seen_fe[k % HISTORY], k - start,
                       codes));
      end
    end

    // Written back after the loss of signal
    apb_idle(8);
    apb_expect(ADDR_STATUS, 32'h2, 32'h303, "largest offset: STATUS after the burst");
    apb_expect(THRESHOLDS_BASE + 16'(4 * 90), thresholds_entry(90), '1, "largest offset: thresholds written back");
    read64(TAPS_BASE + 16'(8 * 90), wide);
    if (wide !== taps_entry(90)) fail($sformatf("largest offset: taps written back as %h", wide));
    read64(STATS_BASE + 16'(8 * 90), stats);
    if (stats !== {16'(last_group + 1), 16'h0003, 16'h0005, 16'h000A}) begin
      fail($sformatf("largest offset: statistics %h, expected %h", stats,
                     {16'(last_group + 1), 16'h0003, 16'h0005, 16'h000A}));
    end
    source_mode = SOURCE_ZERO;
  endtask

  // --------------------------------------------------------------------------
  // Loss of signal before the next start
  // --------------------------------------------------------------------------

  // ONU 1 starts at S and ONU 2 at S' = S + 10. ONU 1 goes dark from W(30 +
  // shift) to the next start, so with LOS_COUNT 3 its flag is set at edge
  // 4S' + shift. Up to 4S' + 5 the loss must end ONU 1 at the group that
  // holds its last word. From the slicer's switch edge 4S' + 6 on, ONU 1
  // ends at S' instead. ONU 2 runs on signal and goes dark after its own
  // 40 groups in every case.
  localparam int LOS_NEXT_GROUPS = 40;

  function automatic string signed_text(input int value);
    return (value < 0) ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  function automatic logic [19:0] decoded_bits(input logic [119:0] word, input int onu);
    logic [19:0] bits;
    int z;
    for (int i = 0; i < 20; i++) begin
      z = lane_output(word, word, i, onu);
      bits[i] = (z < onu_hi[onu]) && (z >= onu_lo[onu]);
    end
    return bits;
  endfunction

  task automatic loss_before_next_start(input int shift);
    logic [119:0] signal;
    logic [83:0]  value;
    logic [83:0]  expected;
    logic [79:0]  data;
    logic [63:0]  stats;
    logic [63:0]  first_stats;
    logic [63:0]  first_expected;
    logic [63:0]  next_stats;
    logic [31:0]  status;
    logic [31:0]  expected_status;
    string        problems;
    int           id;
    int           transfer;
    int           start;
    int           next_start;
    int           start_edge;
    int           last_group;
    int           seen_last;
    int           bursts_by_los;
    int           burst_start;
    int           burst_last;
    int           onu;
    int           group;

    signal = fill_word(0);
    signal[6*7 +: 6] = 6'd31;
    apb_write(ADDR_STATUS, 32'h3);
    write64(STATS_BASE + 16'(8 * 1), '0);
    write64(STATS_BASE + 16'(8 * 2), '0);
    schedule_clear();
    schedule_add(0, signal);
    source_mode = SOURCE_SCHEDULE;
    apb_idle(2);

    // ONU 2 presented from the edge after ONU 1's transfer
    id = ann_posted;
    post_announcement(1, 6, fr_done + 1);
    post_announcement(2, 15, fr_done + 1);
    while (ann_transferred <= id) @(fr_sampled);
    transfer   = queue_transfer[id];
    start      = transfer + 6;
    next_start = start + 10;
    start_edge = rise_edge_of(transfer) + 4 * 6;
    schedule_add(start_edge + 30 + shift, fill_word(0));
    schedule_add(start_edge + 40, signal);
    schedule_add(start_edge + 40 + 4 * LOS_NEXT_GROUPS, fill_word(0));
    while (ann_transferred <= id + 1) @(fr_sampled);
    if (queue_first[id + 1] != transfer + 1 || queue_transfer[id + 1] != start + 4) begin
      fail($sformatf("loss before the next start: ONU 2 presented at S%s and transferred at S%s, expected S-5 and S+4",
                     signed_text(queue_first[id + 1] - start), signed_text(queue_transfer[id + 1] - start)));
    end

    // STATUS while ONU 2 runs
    wait_rise(next_start + 3);
    apb_read(ADDR_STATUS, status);
    wait_rise(next_start + 3 + LOS_NEXT_GROUPS + 4);
    apb_idle(8);
    read64(STATS_BASE + 16'(8 * 1), first_stats);
    read64(STATS_BASE + 16'(8 * 2), next_stats);

    // Expected end of ONU 1
    if (shift <= 5) begin
      last_group    = (32 + shift) / 4;
      bursts_by_los = 1;
    end else begin
      last_group    = 9;
      bursts_by_los = 0;
    end
    first_expected  = {16'(last_group + 1), 16'(bursts_by_los), 16'h0, 16'h1};
    expected_status = (bursts_by_los != 0) ? 32'h102 : 32'h100;

    // Framer, then statistics and STATUS
    problems = "";
    for (int k = start + 2; k <= next_start + 3 + LOS_NEXT_GROUPS + 1; k++) begin
      onu = (k >= next_start + 3) ? 2 : 1;
      burst_start = (onu == 1) ? start : next_start;
      burst_last  = (onu == 1) ? last_group : LOS_NEXT_GROUPS;
      group = k - burst_start - 3;
      expected = '0;
      if (group >= 0 && group <= burst_last) begin
        for (int m = 0; m < 4; m++) begin
          data[20*m +: 20] = decoded_bits(word_for_edge(4 * (burst_start - start) + start_edge + 4 * group + m), onu);
        end
        expected = {1'b0, group == burst_last, group == 0, 1'b1, data};
      end
      value = seen_fr[k % HISTORY];
      if (value !== expected) begin
        problems = {problems, $sformatf(" rise S%s (ONU %0d group %0d) %s, expected %s;", signed_text(k - start),
                                        onu, group, framer_text(value), framer_text(expected))};
      end
    end
    if (first_stats !== first_expected) begin
      problems = {problems, $sformatf(" ONU 1 statistics %h, expected %h;", first_stats, first_expected)};
    end
    stats = {16'(LOS_NEXT_GROUPS + 1), 16'h1, 16'h0, 16'h1};
    if (next_stats !== stats) begin
      problems = {problems, $sformatf(" ONU 2 statistics %h, expected %h;", next_stats, stats)};
    end
    if (status !== expected_status) begin
      problems = {problems, $sformatf(" STATUS %h while ONU 2 runs, expected %h;", status, expected_status)};
    end
    seen_last = -1;
    for (int k = start + 3; k < next_start + 3; k++) begin
      if (seen_fr[k % HISTORY][82] === 1'b1) seen_last = k - start - 3;
    end
    $display("loss of signal flag at 4S'%s: ONU 1 last group %0d (expected %0d), statistics %h (expected %h), STATUS %h (expected %h)",
             signed_text(shift), seen_last, last_group, first_stats, first_expected, status, expected_status);
    if (problems != "") begin
      fail($sformatf("loss of signal flag at 4S'%s:%s", signed_text(shift), problems));
    end
  endtask

  task automatic losses_before_next_start();
    apb_write(ADDR_LOOP, 32'h0000_2222);
    apb_write(ADDR_PREAMBLE, 32'h0);
    apb_write(ADDR_LOS_COUNT, 32'd3);
    for (int onu = 1; onu <= 2; onu++) begin
      set_onu(onu, 64, 0, 0, 10, -10, 4 + onu, 20 * onu);
      load_onu(onu);
    end
    for (int shift = -5; shift <= 7; shift++) begin
      loss_before_next_start(shift);
    end
    source_mode = SOURCE_ZERO;
  endtask

  // --------------------------------------------------------------------------
  // Threshold loop
  // --------------------------------------------------------------------------

  int          walk_z [20];
  logic [19:0] walk_bits [256];
  int          walk_high;
  int          walk_low;

  function automatic int saturate12(input int value);
    if (value > 2047) return 2047;
    if (value < -2048) return -2048;
    return value;
  endfunction

  function automatic int sign_of(input int value);
    return (value > 0) ? 1 : (value < 0) ? -1 : 0;
  endfunction

  // Every word of the burst is the same, so lane i sees walk_z[i] in every
  // word. The decisions of W(j) use the thresholds updated from W(0) to
  // W(j-4), and its error signs the level estimates of the thresholds of
  // W(j-1), which for W(0) are those held before the switch.
  task automatic threshold_walk(input int high, input int low, input int before_high, input int before_low,
                                input int step, input int loop_words, input int count);
    int acc_high;
    int acc_low;
    int update_high [256];
    int update_low  [256];
    int level_high;
    int level_low;
    int estimate_high;
    int estimate_low;
    int upper_level;
    int middle_level;
    int lower_level;
    int decision;
    int vote;
    int votes_high;
    int votes_low;
    acc_high      = high * 16;
    acc_low       = low * 16;
    estimate_high = before_high;
    estimate_low  = before_low;
    for (int j = 0; j < count + 4; j++) begin
      if (j >= 4 && j - 4 < loop_words) begin
        acc_high = saturate12(acc_high + update_high[j - 4]);
        acc_low  = saturate12(acc_low + update_low[j - 4]);
      end
      if (j >= count) continue;
      level_high   = acc_high >>> 4;
      level_low    = acc_low >>> 4;
      upper_level  = estimate_high + ((estimate_high - estimate_low) >>> 1);
      middle_level = (estimate_high + estimate_low) >>> 1;
      lower_level  = estimate_low - ((estimate_high - estimate_low) >>> 1);
      votes_high = 0;
      votes_low  = 0;
      for (int i = 0; i < 20; i++) begin
        decision = (walk_z[i] >= level_high) ? 1 : (walk_z[i] < level_low) ? -1 : 0;
        case (decision)
          1:       vote = (walk_z[i] < upper_level) ? -1 : 1;
          0:       vote = (walk_z[i] < middle_level) ? -1 : 1;
          default: vote = (walk_z[i] < lower_level) ? -1 : 1;
        endcase
        if (decision >= 0) votes_high += vote;
        if (decision <= 0) votes_low += vote;
        walk_bits[j][i] = (decision == 0);
      end
      update_high[j] = sign_of(votes_high) * (1 << step);
      update_low[j]  = sign_of(votes_low) * (1 << step);
      estimate_high  = level_high;
      estimate_low   = level_low;
    end
    walk_high = acc_high >>> 4;
    walk_low  = acc_low >>> 4;
  endtask

  // Checks the groups of a burst against the walk and returns the first
  // word whose bits differ from those of W(0)
  task automatic check_walk(input string what, input int start, input int groups, output int first_change);
    logic [83:0] value;
    logic [19:0] bits;
    first_change = -1;
    for (int q = 0; q < groups; q++) begin
      value = seen_fr[(start + q + 3) % HISTORY];
      if (value[80] !== 1'b1 || value[81] !== (q == 0)) begin
        fail($sformatf("%s: group %0d not framed: %s", what, q, framer_text(value)));
      end
      for (int m = 0; m < 4; m++) begin
        bits = value[20*m +: 20];
        if (first_change < 0 && bits !== seen_fr[(start + 3) % HISTORY][19:0]) first_change = 4 * q + m;
        if (bits !== walk_bits[4*q + m]) begin
          fail($sformatf("%s: W(%0d) decoded %h, expected %h", what, 4 * q + m, bits, walk_bits[4*q + m]));
        end
      end
    end
  endtask

  // Thresholds after the preamble against the eye centres, and the words
  // after it against the bits sent
  task automatic check_decisions(input string name);
    string       path;
    string       line;
    int          fd;
    int          onu;
    int          centre_high;
    int          centre_low;
    int          tolerance;
    int          number;
    int          count;
    int          high;
    int          low;
    logic [19:0] bits;
    logic [31:0] data;
    logic [83:0] frame;

    path = {case_root, "/", name, "/expect_decisions.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case %s: %s missing", name, path));
      return;
    end
    count = 0;
    while ($fgets(line, fd) > 0) begin
      if (!data_line(line)) continue;
      if ($sscanf(line, "CENTRE %d %d %d %d", onu, centre_high, centre_low, tolerance) == 4) begin
        apb_read(THRESHOLDS_BASE + 16'(4 * onu), data);
        high = int'($signed(data[7:0]));
        low  = int'($signed(data[15:8]));
        $display("case %s: ONU %0d thresholds %0d and %0d after the preamble, eye centres %0d and %0d", name, onu,
                 high, low, centre_high, centre_low);
        if (high > centre_high + tolerance || high < centre_high - tolerance
            || low > centre_low + tolerance || low < centre_low - tolerance) begin
          fail($sformatf("case %s: thresholds %0d and %0d not within %0d of the eye centres %0d and %0d", name, high,
                         low, tolerance, centre_high, centre_low));
        end
      end else if ($sscanf(line, "BITS %d %h", number, bits) == 2) begin
        frame = seen_fr[(case_t0 + number / 4 + 3) % HISTORY];
        if (frame[80] !== 1'b1 || frame[20*(number % 4) +: 20] !== bits) begin
          fail($sformatf("case %s: word %0d decoded %h, sent %h", name, number, frame[20*(number % 4) +: 20], bits));
        end
        count++;
      end else begin
        fail($sformatf("case %s: unread expect_decisions line %s", name, line));
      end
    end
    $fclose(fd);
    if (count == 0) fail($sformatf("case %s: no decisions to check", name));
    $display("case %s: %0d words after the preamble checked against the bits sent", name, count);
  endtask

  task automatic test_threshold();
    bit           ok;
    int           transfer;
    int           start_first;
    int           start_walk;
    int           start_fixed;
    int           change_first;
    int           change_walk;
    int           change_fixed;
    int           offset;
    int           high_walk;
    int           low_walk;
    logic [119:0] word;

    start_up(200.0, 100.0);

    // Noisy preamble from the model
    load_case("threshold", ok);
    if (ok) begin
      play_case();
      check_decisions("threshold");
    end

    // One word in every cycle. A single step down of each threshold turns
    // lane 0 (z = 9) from middle to upper and lane 1 (z = -11) from lower
    // to middle, so the first update shows in the decisions.
    for (int i = 0; i < 20; i++) walk_z[i] = -5;
    walk_z[0] = 9;
    walk_z[1] = -11;
    for (int i = 0; i < 20; i++) word[6*i +: 6] = 6'(walk_z[i]);
    apb_write(ADDR_LOOP, 32'h0000_0003);
    apb_write(ADDR_PREAMBLE, 32'd8);
    apb_write(ADDR_LOS_COUNT, 32'd0);
    set_onu(20, 64, 0, 0, 10, -10, 3, 40);
    set_onu(21, 64, 0, 0, 10, -10, 7, 90);
    set_onu(23, 64, 0, 0, 10, -10, 11, 17);
    load_onu(20);
    load_onu(21);
    load_onu(23);
    constant_word = word;
    source_mode   = SOURCE_CONSTANT;

    // Loop off, which sets the thresholds that W(0) of the next burst sees
    announce(20, 12, transfer);
    start_first = transfer + 12;
    wait_rise(start_first + 12);
    apb_write(ADDR_LOOP, 32'h0001_0003);

    // Loop on, TH_STEP 3
    offset = start_first + 64 - (fr_done + 2);
    if (offset < 8) fail($sformatf("threshold: offset %0d leaves the second burst late", offset));
    announce(21, offset, transfer);
    start_walk = queue_first[ann_transferred - 1] + offset;
    if (start_walk != start_first + 64) begin
      fail($sformatf("threshold: second burst starts at %0d, expected %0d", start_walk, start_first + 64));
    end
    wait_rise(start_walk + 16);
    apb_write(ADDR_LOOP, 32'h0000_0003);

    // Loop off again
    offset = start_walk + 64 - (fr_done + 2);
    if (offset < 8) fail($sformatf("threshold: offset %0d leaves the third burst late", offset));
    announce(23, offset, transfer);
    start_fixed = queue_first[ann_transferred - 1] + offset;
    if (start_fixed != start_walk + 64) begin
      fail($sformatf("threshold: third burst starts at %0d, expected %0d", start_fixed, start_walk + 64));
    end
    wait_rise(start_fixed + 3 + 8);

    // Decisions against the specification's loop
    threshold_walk(10, -10, 10, -10, 3, 0, 32);
    check_walk("threshold loop off", start_first, 8, change_first);
    threshold_walk(10, -10, 10, -10, 3, 32, 64);
    high_walk = walk_high;
    low_walk  = walk_low;
    if (walk_bits[4] === walk_bits[0] || walk_bits[3] !== walk_bits[0]) begin
      fail("threshold: the walk does not change the decisions at W(4)");
    end
    check_walk("threshold loop on", start_walk, 16, change_walk);
    threshold_walk(10, -10, high_walk, low_walk, 3, 0, 32);
    check_walk("threshold loop off after the loop", start_fixed, 8, change_fixed);
    if (change_first >= 0 || change_fixed >= 0) begin
      fail($sformatf("threshold: decisions change at W(%0d) and W(%0d) with TH_EN = 0", change_first, change_fixed));
    end

    // Latency from the decisions
    if (change_walk < 0) begin
      fail("threshold: no threshold update seen");
    end else begin
      $display("threshold update first seen at W(%0d)", change_walk);
      $display("FIGURE threshold_loop_cycles %0d", change_walk + 1);
      if (change_walk + 1 > 6) begin
        fail($sformatf("threshold_loop_cycles %0d above 6", change_walk + 1));
      end
    end

    // Written-back thresholds
    wait_rise(start_fixed + 16);
    apb_expect(THRESHOLDS_BASE + 16'd80, thresholds_entry(20), '1, "threshold: ONU 20 written back");
    apb_expect(THRESHOLDS_BASE + 16'd84, {5'b0, 7'd90, 4'd7, 8'(low_walk), 8'(high_walk)}, '1,
               "threshold: ONU 21 written back");
    source_mode = SOURCE_ZERO;
  endtask

  // --------------------------------------------------------------------------
  // APB
  // --------------------------------------------------------------------------

  task automatic check_rw(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] reset_value,
                          input string name);
    logic [31:0] pattern;
    apb_expect(address, reset_value, '1, {name, " reset value"});
    apb_write(address, 32'hFFFF_FFFF);
    apb_expect(address, mask, '1, {name, " all ones"});
    apb_write(address, 32'h0);
    apb_expect(address, 32'h0, '1, {name, " all zeros"});
    pattern = next_random(random_state);
    apb_write(address, pattern);
    apb_expect(address, pattern & mask, '1, {name, " pattern"});
    apb_write(address, reset_value);
  endtask

  task automatic status_sequence();
    int          transfer;
    int          start_first;
    int          start_late;
    int          dark_word_index;
    int          los_word;
    logic [63:0] stats;

    set_onu(30, 64, 0, 0, 10, -10, 1, 2);
    set_onu(31, 64, 0, 0, 10, -10, 4, 8);
    load_onu(30);
    load_onu(31);
    write64(STATS_BASE + 16'd240, 64'h0);
    write64(STATS_BASE + 16'd248, 64'h0003_0002_0001_FFFF);
    apb_write(ADDR_LOOP, 32'h0);
    apb_write(ADDR_LOS_COUNT, 32'd4);
    schedule_clear();
    schedule_add(0, fill_word(20));
    source_mode = SOURCE_SCHEDULE;

    // Pending, then running
    announce(30, 300, transfer);
    start_first = transfer + 300;
    apb_expect(ADDR_STATUS, 32'h200, 32'h303, "STATUS announcement pending");
    wait_rise(start_first + 8);
    apb_expect(ADDR_STATUS, 32'h100, 32'h303, "STATUS burst running");

    // Late start, which also ends the first burst
    announce(31, 0, transfer);
    start_late = transfer + 5;
    wait_rise(start_late + 4);
    apb_expect(ADDR_STATUS, 32'h101, 32'h303, "STATUS late start");
    apb_write(ADDR_STATUS, 32'h0);
    apb_expect(ADDR_STATUS, 32'h1, 32'h3, "STATUS after writing 0");
    apb_write(ADDR_STATUS, 32'h2);
    apb_expect(ADDR_STATUS, 32'h1, 32'h3, "STATUS after clearing LOS only");
    apb_write(ADDR_STATUS, 32'h1);
    apb_expect(ADDR_STATUS, 32'h100, 32'h303, "STATUS after clearing LATE_START");

    // Loss of signal on a dark input
    wait_rise(fr_done + 2);
    dark_word_index = (rise_edge_of(fr_done) + 40) - rise_edge_of(start_late);
    schedule_add(rise_edge_of(fr_done) + 40, '0);
    los_word = dark_word_index + 3;
    wait_rise(start_late + los_word / 4 + 24);
    if (seen_fr[(start_late + los_word / 4 + 3) % HISTORY][82:80] !== 3'b101) begin
      fail($sformatf("loss of signal at W(%0d): group %0d is not the last: %s", los_word, los_word / 4,
                     framer_text(seen_fr[(start_late + los_word / 4 + 3) % HISTORY])));
    end
    if (seen_fr[(start_late + los_word / 4 + 4) % HISTORY][80] !== 1'b0) begin
      fail("loss of signal: fr_valid after the last group");
    end
    apb_expect(ADDR_STATUS, 32'h2, 32'h303, "STATUS loss of signal");
    apb_write(ADDR_STATUS, 32'h1);
    apb_expect(ADDR_STATUS, 32'h2, 32'h303, "STATUS after clearing LATE_START only");
    apb_write(ADDR_STATUS, 32'h2);
    apb_expect(ADDR_STATUS, 32'h0, 32'h303, "STATUS after clearing LOS");

    // Statistics of both bursts
    read64(STATS_BASE + 16'd240, stats);
    if (stats !== {16'(start_late - start_first), 16'd0, 16'd0, 16'd1}) begin
      fail($sformatf("statistics of ONU 30: %h, expected length %0d and one burst", stats, start_late - start_first));
    end
    read64(STATS_BASE + 16'd248, stats);
    if (stats !== {16'(los_word / 4 + 1), 16'd3, 16'd2, 16'hFFFF}) begin
      fail($sformatf("statistics of ONU 31: %h, expected %h", stats, {16'(los_word / 4 + 1), 16'd3, 16'd2, 16'hFFFF}));
    end
    source_mode = SOURCE_ZERO;
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] id;
    logic [63:0] wide;
    logic [63:0] entry [8];
    logic [31:0] levels [8];
    logic [63:0] counts [8];
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] burst_data [8];
    bit          error;
    bit          aborted;
    int          onus [8] = '{0, 1, 77, 128, 200, 254, 255, 13};
    logic [15:0] unmapped [14] = '{16'h0024, 16'h0028, 16'h0040, 16'h0800, 16'h0FFC, 16'h1C00, 16'h1FFC,
                                   16'h2800, 16'h2FFC, 16'h3800, 16'h3FFC, 16'h6000, 16'h8000, 16'hFFFC};
    logic [15:0] read_only [10] = '{16'h3000, 16'h3004, 16'h33F8, 16'h3400, 16'h37FC, 16'h4000, 16'h4804,
                                    16'h5000, 16'h5FFC, 16'h4FF8};
    logic [3:0]  strobes [7] = '{4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1110, 4'b1000, 4'b0101};

    start_up(200.0, 100.0);

    // Reset values
    apb_read(ADDR_ID, id);
    apb_expect(ADDR_STATUS, 32'h0, '1, "STATUS reset value");
    apb_expect(ADDR_EYE_CTRL, 32'h0, '1, "EYE_CTRL reset value");
    apb_expect(ADDR_CAP_CTRL, 32'h0, '1, "CAP_CTRL reset value");
    apb_expect(ADDR_CAP_STATUS, 32'h0, '1, "CAP_STATUS reset value");

    // Read-write registers
    check_rw(ADDR_PREAMBLE, 32'h0000_0FFF, 32'd64, "PREAMBLE");
    check_rw(ADDR_LOOP, LOOP_MASK, LOOP_RESET, "LOOP");
    check_rw(ADDR_LOS_COUNT, 32'h0000_FFFF, 32'd1024, "LOS_COUNT");
    check_rw(ADDR_EYE_DWELL, 32'h0000_FFFF, 32'd256, "EYE_DWELL");

    // Write-only and W1C bits
    apb_write(ADDR_CAP_CTRL, 32'h0);
    apb_expect(ADDR_CAP_CTRL, 32'h0, '1, "CAP_CTRL after writing 0");
    apb_write(ADDR_EYE_CTRL, 32'hFFFF_FFFE);
    apb_expect(ADDR_EYE_CTRL, 32'h0, '1, "EYE_CTRL after writing its read-only bits");
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_expect(ADDR_STATUS, 32'h0, '1, "STATUS after writing ones");

    // Read-only locations
    apb_expect_error(1'b1, ADDR_ID, 32'h0, 4'b1111, "ID");
    apb_expect(ADDR_ID, id, '1, "ID after a write");
    apb_expect_error(1'b1, ADDR_CAP_STATUS, 32'h7, 4'b1111, "CAP_STATUS");
    apb_expect(ADDR_CAP_STATUS, 32'h0, '1, "CAP_STATUS after a write");
    foreach (read_only[i]) begin
      apb_expect_error(1'b1, read_only[i], next_random(random_state), 4'b1111, "read-only window");
    end

    // Partial strobes
    apb_write(THRESHOLDS_BASE + 16'd36, 32'h0123_4567);
    foreach (strobes[i]) begin
      apb_expect_error(1'b1, ADDR_PREAMBLE, 32'h0000_0123, strobes[i], "PREAMBLE with partial strobe");
      apb_expect_error(1'b1, THRESHOLDS_BASE + 16'd36, 32'h0765_4321, strobes[i], "thresholds with partial strobe");
    end
    apb_expect(ADDR_PREAMBLE, 32'd64, '1, "PREAMBLE after partial strobes");
    apb_expect(THRESHOLDS_BASE + 16'd36, 32'h0123_4567, '1, "thresholds after partial strobes");

    // Unmapped addresses
    foreach (unmapped[i]) begin
      apb_expect_error(1'b0, unmapped[i], 32'h0, 4'b0000, "unmapped read");
      apb_expect_error(1'b1, unmapped[i], 32'hFFFF_FFFF, 4'b1111, "unmapped write");
    end
    apb_expect(ADDR_PREAMBLE, 32'd64, '1, "PREAMBLE after unmapped writes");
    apb_expect(ADDR_LOS_COUNT, 32'd1024, '1, "LOS_COUNT after unmapped writes");

    // Memory windows, both halves
    foreach (onus[i]) begin
      entry[i]  = {next_random(random_state), next_random(random_state)};
      entry[i] &= (64'h1 << (9 * taps_count)) - 1;
      levels[i] = next_random(random_state) & 32'h07FF_FFFF;
      counts[i] = {next_random(random_state), next_random(random_state)};
      write64(TAPS_BASE + 16'(8 * onus[i]), entry[i]);
      apb_write(THRESHOLDS_BASE + 16'(4 * onus[i]), levels[i]);
      write64(STATS_BASE + 16'(8 * onus[i]), counts[i]);
    end
    foreach (onus[i]) begin
      read64(TAPS_BASE + 16'(8 * onus[i]), wide);
      if (wide !== entry[i]) fail($sformatf("taps of ONU %0d read %h, wrote %h", onus[i], wide, entry[i]));
      apb_expect(THRESHOLDS_BASE + 16'(4 * onus[i]), levels[i], '1, "thresholds read back");
      read64(STATS_BASE + 16'(8 * onus[i]), wide);
      if (wide !== counts[i]) fail($sformatf("statistics of ONU %0d read %h, wrote %h", onus[i], wide, counts[i]));
    end

    // Shared write holding register
    apb_write(TAPS_BASE + 16'd8, 32'hA5A5_0F0F);
    apb_write(STATS_BASE + 16'd12, 32'h1357_9BDF);
    read64(STATS_BASE + 16'd8, wide);
    if (wide !== 64'h1357_9BDF_A5A5_0F0F) fail($sformatf("shared write holding register: statistics read %h", wide));
    read64(TAPS_BASE + 16'd8, wide);
    if (wide !== entry[1]) fail($sformatf("low-half write reached the taps memory: %h", wide));

    // A failed low-half write leaves the holding register
    low  = next_random(random_state);
    high = next_random(random_state) & 32'(((64'h1 << (9 * taps_count)) - 1) >> 32);
    apb_write(TAPS_BASE + 16'd104, low);
    apb_expect_error(1'b1, TAPS_BASE + 16'd104, ~low, 4'b0011, "taps low half with partial strobe");
    apb_write(TAPS_BASE + 16'd108, high);
    read64(TAPS_BASE + 16'd104, wide);
    if (wide !== {high, low}) fail($sformatf("taps after a failed low-half write: %h, expected %h", wide, {high, low}));

    // Shared read holding register
    apb_expect(STATS_BASE + 16'd8 * 16'd77, counts[2][31:0], '1, "statistics low half");
    apb_expect(TAPS_BASE + 16'd12, counts[2][63:32], '1, "high half from the read holding register");
    apb_expect(EYE_UPPER_BASE + 16'd4, counts[2][63:32], '1, "eye high half from the read holding register");

    // Back-to-back accesses
    for (int i = 0; i < 8; i++) begin
      burst_data[i] = next_random(random_state) & 32'h07FF_FFFF;
    end
    apb_idle(1);
    for (int i = 0; i < 8; i++) begin
      apb_transfer(1'b1, THRESHOLDS_BASE + 16'(4 * (100 + i)), burst_data[i], 4'b1111, data, error, aborted);
      if (error) fail("back-to-back write failed");
    end
    for (int i = 0; i < 8; i++) begin
      apb_transfer(1'b0, THRESHOLDS_BASE + 16'(4 * (100 + i)), '0, 4'b0000, data, error, aborted);
      if (error || data !== burst_data[i]) begin
        fail($sformatf("back-to-back read %0d gave %h, expected %h", i, data, burst_data[i]));
      end
    end
    apb_transfer(1'b1, ADDR_PREAMBLE, 32'd777, 4'b1111, data, error, aborted);
    apb_transfer(1'b0, ADDR_PREAMBLE, '0, 4'b0000, data, error, aborted);
    if (data !== 32'd777) fail($sformatf("read right after write gave %h", data));
    apb_transfer(1'b0, ADDR_ID, '0, 4'b0000, data, error, aborted);
    apb_transfer(1'b1, ADDR_PREAMBLE, 32'd64, 4'b1111, data, error, aborted);
    apb_expect(ADDR_PREAMBLE, 32'd64, '1, "PREAMBLE restored");

    // STATUS bits set by traffic
    status_sequence();

    // APB writes to presets in flight
    presets_in_flight();

    // Accesses that meet the burst controller's own
    memory_collisions();

    // Core in reset
    rst_n = 1'b0;
    #(100.0);
    apb_expect_error(1'b0, ADDR_ID, 32'h0, 4'b0000, "read in core reset");
    apb_expect_error(1'b1, THRESHOLDS_BASE + 16'd400, 32'h0000_0BAD, 4'b1111, "memory write in core reset");
    apb_expect_error(1'b1, ADDR_PREAMBLE, 32'd5, 4'b1111, "register write in core reset");
    begin
      int count;
      count = release_count;
      rst_n = 1'b1;
      wait_release(count, "apb");
    end
    apb_idle(8);
    apb_expect(THRESHOLDS_BASE + 16'd400, burst_data[0], '1, "memory after a write in core reset");
    apb_expect(ADDR_PREAMBLE, 32'd64, '1, "PREAMBLE after core reset");
    apb_expect(ADDR_LOS_COUNT, 32'd1024, '1, "LOS_COUNT after core reset");
    apb_expect(ADDR_LOOP, LOOP_RESET, '1, "LOOP after core reset");
  endtask

  // --------------------------------------------------------------------------
  // APB against the burst controller
  // --------------------------------------------------------------------------

  // Each step announces the next ONU of a chain of four and places one APB
  // access around that burst's preset read (fr_clk rise A + 1) or around the
  // write-back of the burst that it ends (queued at S + 3). The clk_div4 edge
  // at which the register file takes an access cannot be seen from the
  // ports, so an access whose transfer spans the event may show either
  // stated outcome. An access wholly before or after the event must show its
  // own, and over each sweep the outcome may change only once.
  //
  // A write to a taps or thresholds entry that meets the ending burst's
  // write-back leaves the APB value on either side, because a write taken
  // after the preset read cancels the write-back. A read across the
  // write-back needs a word that the write-back changes, so the burst's
  // presets then carry an unused bit, which the write-back clears.

  localparam int MEET_KINDS            = 12;
  localparam int MEET_SAMPLES          = 64;
  localparam int MEET_PRESET_THRESHOLDS = 0;
  localparam int MEET_PRESET_TAPS      = 1;
  localparam int MEET_PRESET_READ      = 2;
  localparam int MEET_PRESET_READ_TAPS = 3;
  localparam int MEET_BACK_THRESHOLDS  = 4;
  localparam int MEET_BACK_TAPS        = 5;
  localparam int MEET_BACK_READ        = 6;
  localparam int MEET_BACK_READ_TAPS   = 7;
  localparam int MEET_STATS_CLEAR      = 8;
  localparam int MEET_STATS_WRITE      = 9;
  localparam int MEET_STATS_READ       = 10;
  localparam int MEET_OTHER_ENTRY      = 11;
  localparam int MEET_OTHER_ONU        = 150;

  string meet_name [MEET_KINDS] = '{
    "preset read, APB write of the thresholds", "preset read, APB write of the taps",
    "preset read, APB read of the thresholds", "preset read, APB read of the taps",
    "write-back, APB write of the thresholds", "write-back, APB write of the taps",
    "write-back, APB read of the thresholds", "write-back, APB read of the taps",
    "statistics update, APB clear", "statistics update, APB write",
    "statistics update, APB read", "preset read, APB write of another ONU"};

  int          meet_chain [4] = '{140, 141, 142, 143};
  int          meet_active = -1;
  int          meet_start  = 0;
  logic [31:0] memory_thresholds [256];
  logic [63:0] memory_taps       [256];
  logic [31:0] loaded_thresholds [256];
  logic [63:0] loaded_taps       [256];
  logic [63:0] known_stats       [256];
  logic [31:0] writeback_thresholds [256];
  logic [63:0] writeback_taps       [256];
  int          meet_count    [MEET_KINDS];
  int          meet_spanning [MEET_KINDS];
  int          meet_seen     [MEET_KINDS][2];
  real         meet_relative [MEET_KINDS][MEET_SAMPLES];
  int          meet_outcome  [MEET_KINDS][MEET_SAMPLES];

  function automatic real rise_ns(input int rise);
    return rx_start_ns + (rise_edge_of(fr_done) + 4 * (rise - fr_done) - 1) * rx_period;
  endfunction

  function automatic bit meet_single(input int kind);
    return kind == MEET_PRESET_READ || kind == MEET_PRESET_READ_TAPS || kind == MEET_OTHER_ENTRY;
  endfunction

  // Outcome on both sides of the event, or -1
  function automatic int meet_fixed_outcome(input int kind);
    if (meet_single(kind)) return 0;
    if (kind == MEET_BACK_THRESHOLDS || kind == MEET_BACK_TAPS) return 1;
    return -1;
  endfunction

  function automatic logic [63:0] statistics_after(input logic [63:0] previous, input int groups);
    logic [63:0] updated;
    updated        = previous;
    updated[15:0]  = saturating_add(previous[15:0], 1);
    updated[63:48] = (groups > 65535) ? 16'hFFFF : 16'(groups);
    return updated;
  endfunction

  function automatic logic [31:0] other_thresholds(input int onu);
    return {5'b0, 7'(onu_phase[onu] + 17), 4'(onu_gain[onu] ^ 5), 8'(-25), 8'(25)};
  endfunction

  function automatic logic [63:0] other_taps();
    logic [63:0] entry;
    entry = '0;
    entry[9*2 +: 9] = 9'd3;
    return entry;
  endfunction

  function automatic logic [31:0] random_thresholds();
    return next_random(random_state) & 32'h07FF_FFFF;
  endfunction

  function automatic logic [63:0] random_taps();
    return {next_random(random_state), next_random(random_state)} & ((64'h1 << (9 * taps_count)) - 1);
  endfunction

  task automatic meet_access(input bit write, input logic [15:0] address, input logic [31:0] data, input real at_ns,
                             output logic [31:0] read_data);
    bit error;
    bit aborted;
    if (at_ns > $realtime) #(at_ns - $realtime);
    apb_transfer(write, address, data, 4'b1111, read_data, error, aborted);
    if (error || aborted) begin
      fail($sformatf("APB %s of %h meeting traffic: %s", write ? "write" : "read", address,
                     aborted ? "aborted" : "PSLVERR"));
    end
  endtask

  // Outcome 0 is the one stated for an access before the event, 1 the one
  // for an access that meets it or comes after, and -1 neither
  task automatic meet_record(input int kind, input real start_ns, input real end_ns, input real event_ns,
                             input real before_ns, input real after_ns, input int outcome, input string detail);
    int n;
    n = meet_count[kind];
    if (n < MEET_SAMPLES) begin
      meet_relative[kind][n] = start_ns - event_ns;
      meet_outcome[kind][n]  = outcome;
    end
    meet_count[kind]++;
    if (outcome < 0) begin
      fail($sformatf("%s: neither stated outcome (%s), access from %0.1f to %0.1f ns around the event at %0.1f ns",
                     meet_name[kind], detail, start_ns, end_ns, event_ns));
      return;
    end
    meet_seen[kind][outcome]++;
    if (end_ns >= before_ns && start_ns <= after_ns) meet_spanning[kind]++;
    if (meet_single(kind)) begin
      if (outcome != 0) fail($sformatf("%s: %s", meet_name[kind], detail));
      return;
    end
    if (meet_fixed_outcome(kind) >= 0) begin
      if (outcome != meet_fixed_outcome(kind)) begin
        fail($sformatf("%s: access from %0.1f to %0.1f ns about the event shows the %s outcome (%s)", meet_name[kind],
                       start_ns - event_ns, end_ns - event_ns, (outcome == 0) ? "earlier" : "later", detail));
      end
      return;
    end
    if (end_ns < before_ns && outcome != 0) begin
      fail($sformatf("%s: access done at %0.1f ns, before the event at %0.1f ns, shows the later outcome (%s)",
                     meet_name[kind], end_ns, event_ns, detail));
    end else if (start_ns > after_ns && outcome != 1) begin
      fail($sformatf("%s: access from %0.1f ns, after the event at %0.1f ns, shows the earlier outcome (%s)",
                     meet_name[kind], start_ns, event_ns, detail));
    end
  endtask

  task automatic meet_step(input int kind, input real delta, input int index, input int next_kind);
    int          onu;
    int          ending;
    int          transfer;
    int          start;
    int          id;
    int          groups;
    int          outcome;
    real         event_ns;
    real         before_ns;
    real         after_ns;
    real         start_ns;
    real         end_ns;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] high;
    logic [31:0] codes_thresholds;
    logic [63:0] wide;
    logic [63:0] wide_value;
    logic [63:0] expected;
    logic [31:0] marked_thresholds;
    logic [63:0] marked_taps;
    logic [83:0] frame;
    logic [79:0] bits;
    string       detail;

    onu    = meet_chain[index % 4];
    ending = meet_active;
    if (kind >= MEET_BACK_THRESHOLDS && kind <= MEET_STATS_READ && ending < 0) begin
      fail("collision step at the write-back without an active burst");
      return;
    end
    wait_rise(meet_start + 4);

    // New burst's presets in memory
    marked_thresholds = thresholds_entry(onu) | ((next_kind == MEET_BACK_READ) ? 32'h8000_0000 : 32'h0);
    marked_taps       = taps_entry(onu) | ((next_kind == MEET_BACK_READ_TAPS) ? 64'h8000_0000_0000_0000 : 64'h0);
    if (memory_thresholds[onu] !== marked_thresholds) begin
      apb_write(THRESHOLDS_BASE + 16'(4 * onu), marked_thresholds);
      memory_thresholds[onu] = marked_thresholds;
    end
    if (memory_taps[onu] !== marked_taps) begin
      write64(TAPS_BASE + 16'(8 * onu), marked_taps);
      memory_taps[onu] = marked_taps;
    end

    // Values that the access brings
    case (kind)
      MEET_PRESET_THRESHOLDS: begin
        address = THRESHOLDS_BASE + 16'(4 * onu);
        value   = other_thresholds(onu);
      end
      MEET_PRESET_TAPS: begin
        address    = TAPS_BASE + 16'(8 * onu) + 16'd4;
        wide_value = other_taps();
        value      = wide_value[63:32];
        apb_write(TAPS_BASE + 16'(8 * onu), wide_value[31:0]);
      end
      MEET_PRESET_READ: address = THRESHOLDS_BASE + 16'(4 * onu);
      MEET_PRESET_READ_TAPS: address = TAPS_BASE + 16'(8 * onu);
      MEET_BACK_THRESHOLDS: begin
        address = THRESHOLDS_BASE + 16'(4 * ending);
        do value = random_thresholds(); while (value == writeback_thresholds[ending]);
      end
      MEET_BACK_TAPS: begin
        address = TAPS_BASE + 16'(8 * ending) + 16'd4;
        do wide_value = random_taps(); while (wide_value == writeback_taps[ending]);
        value = wide_value[63:32];
        apb_write(TAPS_BASE + 16'(8 * ending), wide_value[31:0]);
      end
      MEET_BACK_READ: begin
        address = THRESHOLDS_BASE + 16'(4 * ending);
        value   = memory_thresholds[ending];
        if (value === writeback_thresholds[ending]) begin
          fail($sformatf("collision step %0d: thresholds of ONU %0d hold the word that the write-back brings", index,
                         ending));
        end
      end
      MEET_BACK_READ_TAPS: begin
        address    = TAPS_BASE + 16'(8 * ending);
        wide_value = memory_taps[ending];
        if (wide_value === writeback_taps[ending]) begin
          fail($sformatf("collision step %0d: taps of ONU %0d hold the word that the write-back brings", index,
                         ending));
        end
      end
      MEET_STATS_CLEAR, MEET_STATS_WRITE: begin
        address    = STATS_BASE + 16'(8 * ending) + 16'd4;
        wide_value = (kind == MEET_STATS_CLEAR) ? 64'h0
                     : {next_random(random_state), next_random(random_state)} & 64'h7FFF_7FFF_7FFF_7FFF;
        value      = wide_value[63:32];
        apb_write(STATS_BASE + 16'(8 * ending), wide_value[31:0]);
      end
      MEET_STATS_READ: address = STATS_BASE + 16'(8 * ending);
      default: begin
        address = THRESHOLDS_BASE + 16'(4 * MEET_OTHER_ONU);
        value   = random_thresholds();
      end
    endcase

    // Announcement with its events
    transfer = fr_done + 24;
    start    = transfer + 8;
    id       = ann_posted;
    post_announcement(onu, 8, transfer);
    if (kind <= MEET_PRESET_READ_TAPS || kind == MEET_OTHER_ENTRY) begin
      event_ns  = rise_ns(transfer + 1);
      before_ns = rise_ns(transfer);
      after_ns  = event_ns;
    end else begin
      event_ns  = rise_ns(start + 3);
      before_ns = event_ns;
      after_ns  = (kind >= MEET_STATS_CLEAR) ? event_ns + 24.0 * rx_period : event_ns;
    end

    // The access, with the high half of a wide read right after it
    meet_access(kind != MEET_PRESET_READ && kind != MEET_PRESET_READ_TAPS && kind != MEET_BACK_READ
                && kind != MEET_BACK_READ_TAPS && kind != MEET_STATS_READ, address, value, event_ns + delta, data);
    start_ns = transfer_start_ns;
    end_ns   = transfer_end_ns;
    high     = '0;
    if (kind == MEET_PRESET_READ_TAPS || kind == MEET_BACK_READ_TAPS || kind == MEET_STATS_READ) begin
      apb_read(address + 16'd4, high);
    end
    while (ann_transferred <= id) @(fr_sampled);
    if (queue_transfer[id] != transfer) begin
      fail($sformatf("collision step %0d: transfer at rise %0d, expected %0d", index, queue_transfer[id], transfer));
    end
    wait_rise(start + 8);

    // Presets that the new burst loaded, from fe_ and the decisions
    codes_thresholds = '0;
    codes_thresholds[26:16] = seen_fe[(start - 2) % HISTORY][10:0];
    for (int k = start - 2; k <= start + 2; k++) begin
      if (seen_fe[k % HISTORY][10:0] !== codes_thresholds[26:16]) begin
        fail($sformatf("collision step %0d: fe_ codes change from %h to %h at start + %0d", index,
                       codes_thresholds[26:16], seen_fe[k % HISTORY][10:0], k - start));
      end
    end
    if (codes_thresholds[26:16] == thresholds_entry(onu) >> 16) begin
      loaded_thresholds[onu] = thresholds_entry(onu);
    end else if (kind == MEET_PRESET_THRESHOLDS && codes_thresholds[26:16] == other_thresholds(onu) >> 16) begin
      loaded_thresholds[onu] = other_thresholds(onu);
    end else begin
      loaded_thresholds[onu] = 'x;
      fail($sformatf("collision step %0d: ONU %0d loaded fe_ codes %h", index, onu, codes_thresholds[26:16]));
    end
    bits = seen_fr[(start + 3) % HISTORY][79:0];
    loaded_taps[onu] = taps_entry(onu);
    if (kind == MEET_PRESET_TAPS && bits === '1) loaded_taps[onu] = other_taps();
    writeback_thresholds[onu] = loaded_thresholds[onu];
    writeback_taps[onu]       = loaded_taps[onu];
    for (int q = 0; q < 5; q++) begin
      frame = seen_fr[(start + 3 + q) % HISTORY];
      bits  = (loaded_thresholds[onu] === thresholds_entry(onu) && loaded_taps[onu] === taps_entry(onu)) ? '0 : '1;
      if (frame !== {1'b0, 1'b0, q == 0, 1'b1, bits}) begin
        fail($sformatf("collision step %0d: group %0d of ONU %0d is %s, expected %s", index, q, onu,
                       framer_text(frame), framer_text({1'b0, 1'b0, q == 0, 1'b1, bits})));
      end
    end
    if (ending >= 0 && seen_fr[(start + 2) % HISTORY][82:80] !== 3'b101) begin
      fail($sformatf("collision step %0d: last group of ONU %0d not framed as the end: %s", index, ending,
                     framer_text(seen_fr[(start + 2) % HISTORY])));
    end

    // Outcome of the access
    groups = start - meet_start;
    case (kind)
      MEET_PRESET_THRESHOLDS: begin
        outcome = (loaded_thresholds[onu] === value) ? 0 : (loaded_thresholds[onu] === thresholds_entry(onu)) ? 1 : -1;
        detail  = $sformatf("loaded thresholds %h", loaded_thresholds[onu]);
        memory_thresholds[onu]    = value;
        writeback_thresholds[onu] = value;
      end
      MEET_PRESET_TAPS: begin
        outcome = (loaded_taps[onu] === wide_value) ? 0 : 1;
        detail  = $sformatf("loaded taps %h", loaded_taps[onu]);
        memory_taps[onu]    = wide_value;
        writeback_taps[onu] = wide_value;
      end
      MEET_PRESET_READ: begin
        outcome = (data === thresholds_entry(onu)) ? 0 : 1;
        detail  = $sformatf("read %h, memory holds %h", data, thresholds_entry(onu));
      end
      MEET_PRESET_READ_TAPS: begin
        outcome = ({high, data} === taps_entry(onu)) ? 0 : 1;
        detail  = $sformatf("read %h, memory holds %h", {high, data}, taps_entry(onu));
      end
      MEET_BACK_THRESHOLDS: begin
        apb_read(address, data);
        outcome = (data === writeback_thresholds[ending]) ? 0 : (data === value) ? 1 : -1;
        detail  = $sformatf("memory %h, written back %h, APB %h", data, writeback_thresholds[ending], value);
        memory_thresholds[ending] = data;
      end
      MEET_BACK_TAPS: begin
        read64(TAPS_BASE + 16'(8 * ending), wide);
        outcome = (wide === writeback_taps[ending]) ? 0 : (wide === wide_value) ? 1 : -1;
        detail  = $sformatf("memory %h, written back %h, APB %h", wide, writeback_taps[ending], wide_value);
        memory_taps[ending] = wide;
      end
      MEET_BACK_READ: begin
        outcome = (data === value) ? 0 : (data === writeback_thresholds[ending]) ? 1 : -1;
        detail  = $sformatf("read %h, before %h, written back %h", data, value, writeback_thresholds[ending]);
      end
      MEET_BACK_READ_TAPS: begin
        outcome = ({high, data} === wide_value) ? 0 : ({high, data} === writeback_taps[ending]) ? 1 : -1;
        detail  = $sformatf("read %h, before %h, written back %h", {high, data}, wide_value, writeback_taps[ending]);
      end
      MEET_STATS_CLEAR, MEET_STATS_WRITE: begin
        read64(STATS_BASE + 16'(8 * ending), wide);
        expected = statistics_after(wide_value, groups);
        outcome  = (wide === expected) ? 0 : (wide === wide_value) ? 1 : -1;
        detail   = $sformatf("memory %h, APB %h, updated %h", wide, wide_value, expected);
        known_stats[ending] = wide;
      end
      MEET_STATS_READ: begin
        expected = statistics_after(known_stats[ending], groups);
        outcome  = ({high, data} === known_stats[ending]) ? 0 : ({high, data} === expected) ? 1 : -1;
        detail   = $sformatf("read %h, before %h, updated %h", {high, data}, known_stats[ending], expected);
      end
      default: begin
        apb_read(address, data);
        outcome = (data === value) ? 0 : 1;
        detail  = $sformatf("ONU %0d holds %h, written %h", MEET_OTHER_ONU, data, value);
      end
    endcase
    meet_record(kind, start_ns, end_ns, event_ns, before_ns, after_ns, outcome, detail);

    // Ending burst's write-back
    if (ending >= 0) begin
      if (kind != MEET_BACK_THRESHOLDS) begin
        apb_expect(THRESHOLDS_BASE + 16'(4 * ending), writeback_thresholds[ending], '1,
                   $sformatf("collision step %0d: thresholds of ONU %0d after its write-back", index, ending));
        memory_thresholds[ending] = writeback_thresholds[ending];
      end
      if (kind == MEET_BACK_READ_TAPS
          || (kind != MEET_BACK_TAPS && (writeback_taps[ending] !== memory_taps[ending]
                                         || writeback_taps[ending] !== loaded_taps[ending]))) begin
        read64(TAPS_BASE + 16'(8 * ending), wide);
        if (wide !== writeback_taps[ending]) begin
          fail($sformatf("collision step %0d: taps of ONU %0d hold %h after its write-back, expected %h", index,
                         ending, wide, writeback_taps[ending]));
        end
      end
      if (kind != MEET_BACK_TAPS) memory_taps[ending] = writeback_taps[ending];
      if (kind == MEET_STATS_READ) begin
        read64(STATS_BASE + 16'(8 * ending), wide);
        if (wide !== statistics_after(known_stats[ending], groups)) begin
          fail($sformatf("collision step %0d: statistics of ONU %0d %h, expected %h", index, ending, wide,
                         statistics_after(known_stats[ending], groups)));
        end
      end
      if (kind != MEET_STATS_CLEAR && kind != MEET_STATS_WRITE) begin
        known_stats[ending] = statistics_after(known_stats[ending], groups);
      end
    end
    meet_active = onu;
    meet_start  = start;
  endtask

  task automatic memory_collisions();
    int  kinds [12] = '{MEET_PRESET_THRESHOLDS, MEET_BACK_THRESHOLDS, MEET_STATS_CLEAR, MEET_PRESET_TAPS,
                        MEET_BACK_READ, MEET_STATS_WRITE, MEET_BACK_TAPS, MEET_STATS_READ, MEET_BACK_READ_TAPS,
                        MEET_PRESET_READ, MEET_PRESET_READ_TAPS, MEET_OTHER_ENTRY};
    real deltas [16] = '{-60.0, -45.0, -38.0, -36.0, -34.0, -32.0, -30.0, -28.0, -26.0, -24.0, -22.0, -20.0,
                         -18.0, -16.0, -14.0, 10.0};
    int  index;
    int  step_count;
    int  step_kind  [256];
    real step_delta [256];
    real low;
    real high;
    bit  changed;

    for (int i = 0; i < 4; i++) begin
      set_onu(meet_chain[i], 64, 0, 0, 10, -10, 2 + 3 * i, 20 + 25 * i);
      load_onu(meet_chain[i]);
      memory_thresholds[meet_chain[i]] = thresholds_entry(meet_chain[i]);
      memory_taps[meet_chain[i]]       = taps_entry(meet_chain[i]);
      known_stats[meet_chain[i]]       = 64'h0040_0003_0002_0001 << i;
      write64(STATS_BASE + 16'(8 * meet_chain[i]), known_stats[meet_chain[i]]);
    end
    for (int k = 0; k < MEET_KINDS; k++) begin
      meet_count[k]    = 0;
      meet_spanning[k] = 0;
      meet_seen[k][0]  = 0;
      meet_seen[k][1]  = 0;
    end
    apb_write(ADDR_LOOP, 32'h0);
    apb_write(ADDR_LOS_COUNT, 32'd0);
    constant_word = fill_word(20);
    source_mode   = SOURCE_CONSTANT;
    meet_active   = -1;
    meet_start    = fr_done;

    // Sweeps of the access against each event. The steps are listed first,
    // because a step marks its burst's presets when the next step reads
    // across that burst's write-back.
    step_count = 0;
    step_kind[step_count]  = MEET_PRESET_READ;
    step_delta[step_count] = -20.0;
    step_count++;
    foreach (deltas[d]) begin
      foreach (kinds[i]) begin
        if (meet_single(kinds[i]) && d % 4 != 1) continue;
        step_kind[step_count]  = kinds[i];
        step_delta[step_count] = deltas[d];
        step_count++;
      end
    end
    for (index = 0; index < step_count; index++) begin
      meet_step(step_kind[index], step_delta[index], index, (index + 1 < step_count) ? step_kind[index + 1] : -1);
    end

    // Dark input ends the last burst
    apb_write(ADDR_LOS_COUNT, 32'd4);
    source_mode = SOURCE_ZERO;
    apb_idle(20);
    apb_write(ADDR_STATUS, 32'h3);

    for (int k = 0; k < MEET_KINDS; k++) begin
      low  = 1.0e9;
      high = -1.0e9;
      changed = 1'b0;
      for (int n = 0; n < meet_count[k] && n < MEET_SAMPLES; n++) begin
        if (meet_relative[k][n] < low) low = meet_relative[k][n];
        if (meet_relative[k][n] > high) high = meet_relative[k][n];
        // Outcomes sorted by start time
        for (int m = 0; m < meet_count[k] && m < MEET_SAMPLES; m++) begin
          if (meet_relative[k][m] < meet_relative[k][n] && meet_outcome[k][m] == 1 && meet_outcome[k][n] == 0) begin
            changed = 1'b1;
          end
        end
      end
      $display("collision %s: %0d accesses from %0.1f to %0.1f ns about the event, %0d spanning it, outcomes %0d earlier %0d later",
               meet_name[k], meet_count[k], low, high, meet_spanning[k], meet_seen[k][0], meet_seen[k][1]);
      if (changed) fail($sformatf("%s: an earlier access shows the later outcome than a later access", meet_name[k]));
      if (meet_fixed_outcome(k) < 0 && (meet_seen[k][0] == 0 || meet_seen[k][1] == 0)) begin
        fail($sformatf("%s: the sweep never crossed the event", meet_name[k]));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // APB writes to presets in flight
  // --------------------------------------------------------------------------

  // The loops are off, so a burst's end values E are the presets that it
  // read. The start word M sets bit 31 of the thresholds word and bit 63 of
  // the taps word, and the APB value V sets bits 30 and 62 instead. The
  // write-back writes these unused bits as 0, so a read tells M, V, E(M) and
  // E(V) apart.
  //
  // The edge that takes a write cannot be seen from the ports. A case either
  // places the transfer wholly inside the span that it tests, or sweeps it
  // across an edge and accepts either outcome while the transfer spans it.

  // Filler ONU and thresholds bits in use
  localparam int          FLIGHT_FILLER          = 190;
  localparam logic [31:0] FLIGHT_THRESHOLDS_USED = 32'h07FF_FFFF;

  int    flight_onu        = 160;
  int    flight_last_start = 0;
  int    flight_burst_id   = 0;
  int    flight_filler_id  = 0;
  string flight_misses     = "";

  // Words M and V
  function automatic logic [31:0] flight_thresholds(input int onu, input bit apb);
    logic [31:0] word;
    word = {5'b0, 7'(apb ? 80 + onu % 40 : 20 + onu % 40), 4'(apb ? 12 : 3), 8'(-10), 8'(10)};
    word[apb ? 30 : 31] = 1'b1;
    return word;
  endfunction

  // The taps of M decide every symbol of the constant input as upper (z = 20)
  // and those of V as middle (z of 1 or 2), so the framer shows which taps a
  // burst ran on.
  function automatic logic [63:0] flight_taps(input int onu, input bit apb);
    logic [63:0] word;
    word = '0;
    if (apb) begin
      word[8:0]      = 9'(onu % 4);
      word[9*2 +: 9] = 9'd3;
      word[62]       = 1'b1;
    end else begin
      word[8:0]      = 9'd64;
      word[9 +: 9]   = 9'(onu % 3 - 1);
      word[63]       = 1'b1;
    end
    return word;
  endfunction

  // Words after a write-back
  function automatic logic [31:0] flight_thresholds_end(input logic [31:0] word);
    return word & FLIGHT_THRESHOLDS_USED;
  endfunction

  function automatic logic [63:0] flight_taps_end(input logic [63:0] word);
    return word & ((64'h1 << (9 * taps_count)) - 1);
  endfunction

  // Failure text
  function automatic string flight_word_name(input int onu, input bit taps, input logic [63:0] word);
    logic [63:0] start_word;
    logic [63:0] apb_word;
    start_word = taps ? flight_taps(onu, 1'b0) : 64'(flight_thresholds(onu, 1'b0));
    apb_word   = taps ? flight_taps(onu, 1'b1) : 64'(flight_thresholds(onu, 1'b1));
    if (word === start_word) return "M, the word before the APB write";
    if (word === apb_word) return "V, the APB value";
    if (word === (taps ? flight_taps_end(start_word) : 64'(flight_thresholds_end(start_word[31:0])))) begin
      return "E(M), written back from presets M";
    end
    if (word === (taps ? flight_taps_end(apb_word) : 64'(flight_thresholds_end(apb_word[31:0])))) begin
      return "E(V), written back from presets V";
    end
    return "none of M, V, E(M) and E(V)";
  endfunction

  function automatic string flight_memory_name(input bit taps);
    return taps ? "taps" : "thresholds";
  endfunction

  function automatic void flight_miss(input string text);
    flight_misses = (flight_misses == "") ? text : {flight_misses, "; ", text};
  endfunction

  task automatic flight_close(input string name);
    if (flight_misses != "") begin
      fail($sformatf("presets in flight, %s: %s", name, flight_misses));
    end else begin
      $display("presets in flight, %s: as stated", name);
    end
    flight_misses = "";
  endtask

  // Case setup
  function automatic int flight_next_onu();
    if (flight_onu == FLIGHT_FILLER) flight_onu++;
    return flight_onu++;
  endfunction

  task automatic flight_prepare(input int onu);
    write64(TAPS_BASE + 16'(8 * onu), flight_taps(onu, 1'b0));
    apb_write(THRESHOLDS_BASE + 16'(4 * onu), flight_thresholds(onu, 1'b0));
  endtask

  // Burst transferred lead rises from now or later, and with filler set a
  // filler burst that starts length cycles after it
  task automatic flight_burst(input int onu, input int lead, input int offset, input int length, input bit filler,
                              output int transfer, output int start);
    transfer = fr_done + lead;
    if (transfer < flight_last_start + 4) transfer = flight_last_start + 4;
    start = transfer + offset;
    flight_burst_id = ann_posted;
    post_announcement(onu, offset, transfer);
    flight_last_start = start;
    if (filler) begin
      flight_filler_id = ann_posted;
      post_announcement(FLIGHT_FILLER, length - 4, start + 4);
      flight_last_start = start + length;
    end
  endtask

  // Transfer rise, lead rises from now or later, that lets an APB transfer
  // start target ns after rise transfer + span. pclk is 10 ns and the rises
  // 3.2 ns apart, so ten rises give ten phases and the best is within half a
  // nanosecond. at_ns falls just before the pclk edge that starts the
  // transfer.
  task automatic flight_place(input int lead, input int span, input real target, output int transfer,
                              output real at_ns);
    int  first;
    real wanted;
    real edge_ns;
    real error;
    real best;
    first = fr_done + lead;
    if (first < flight_last_start + 4) first = flight_last_start + 4;
    best = 1.0e9;
    transfer = first;
    at_ns = 0.0;
    for (int k = first; k < first + 10; k++) begin
      wanted  = rise_ns(k + span) + target - APB_DRIVE;
      edge_ns = PCLK_PHASE + PCLK_PERIOD * $floor((wanted - PCLK_PHASE) / PCLK_PERIOD + 0.5);
      error   = edge_ns - wanted;
      if (error < 0.0) error = -error;
      if (error < best) begin
        best     = error;
        transfer = k;
        at_ns    = edge_ns - 2.0;
      end
    end
  endtask

  // Presets read by a burst
  task automatic flight_transferred(input int id, input int transfer, input string what);
    while (ann_transferred <= id) @(fr_sampled);
    if (queue_transfer[id] != transfer) begin
      flight_miss($sformatf("%s transferred at rise %0d, expected %0d", what, queue_transfer[id], transfer));
    end
  endtask

  // Gives 1 for V, 0 for M and -1 for neither, from the fe_ codes for the
  // thresholds and from the first framer group for the taps.
  task automatic flight_presets_used(input int onu, input int transfer, input int start, output int thresholds,
                                     output int taps);
    logic [10:0] codes;
    logic [31:0] start_word;
    logic [31:0] apb_word;
    logic [83:0] frame;
    flight_transferred(flight_burst_id, transfer, $sformatf("burst of ONU %0d", onu));
    wait_rise(start + 3);

    codes = seen_fe[(start - 2) % HISTORY][10:0];
    for (int k = start - 1; k <= start + 2; k++) begin
      if (seen_fe[k % HISTORY][10:0] !== codes) begin
        flight_miss($sformatf("fe_ codes of ONU %0d change from %h to %h at start + %0d", onu, codes,
                              seen_fe[k % HISTORY][10:0], k - start));
      end
    end
    start_word = flight_thresholds(onu, 1'b0);
    apb_word   = flight_thresholds(onu, 1'b1);
    thresholds = (codes === apb_word[26:16]) ? 1 : (codes === start_word[26:16]) ? 0 : -1;

    frame = seen_fr[(start + 3) % HISTORY];
    taps = (frame === {4'b0011, {80{1'b1}}}) ? 1 : (frame === {4'b0011, 80'b0}) ? 0 : -1;

    if (thresholds < 0) flight_miss($sformatf("burst of ONU %0d shows fe_ codes %h, neither M nor V", onu, codes));
    if (taps < 0) begin
      flight_miss($sformatf("first group of ONU %0d is %s, from neither M nor V", onu, framer_text(frame)));
    end
  endtask

  task automatic flight_expect_presets(input int onu, input int transfer, input int start, input int thresholds,
                                       input int taps);
    int used_thresholds;
    int used_taps;
    flight_presets_used(onu, transfer, start, used_thresholds, used_taps);
    if (used_thresholds >= 0 && used_thresholds != thresholds) begin
      flight_miss($sformatf("burst of ONU %0d read the thresholds %s, expected %s", onu, used_thresholds ? "V" : "M",
                            thresholds ? "V" : "M"));
    end
    if (used_taps >= 0 && used_taps != taps) begin
      flight_miss($sformatf("burst of ONU %0d read the taps %s, expected %s", onu, used_taps ? "V" : "M",
                            taps ? "V" : "M"));
    end
  endtask

  // APB writes of V
  task automatic flight_low_half(input int onu);
    logic [63:0] value;
    value = flight_taps(onu, 1'b1);
    apb_write(TAPS_BASE + 16'(8 * onu), value[31:0]);
  endtask

  // A taps write is the high half, after flight_low_half, because that is
  // the access that is taken.
  task automatic flight_write(input int onu, input bit taps, input real at_ns, output real start_ns,
                              output real end_ns);
    logic [31:0] unused;
    logic [63:0] value;
    if (taps) begin
      value = flight_taps(onu, 1'b1);
      meet_access(1'b1, TAPS_BASE + 16'(8 * onu) + 16'd4, value[63:32], at_ns, unused);
    end else begin
      meet_access(1'b1, THRESHOLDS_BASE + 16'(4 * onu), flight_thresholds(onu, 1'b1), at_ns, unused);
    end
    start_ns = transfer_start_ns;
    end_ns   = transfer_end_ns;
  endtask

  // Transfer between rises first and last
  task automatic flight_inside(input real start_ns, input real end_ns, input int first, input int last,
                               input string what);
    if (start_ns <= rise_ns(first) || end_ns >= rise_ns(last)) begin
      flight_miss($sformatf("%s: transfer from %0.1f to %0.1f ns is not inside rises %0d to %0d (%0.1f to %0.1f ns)",
                            what, start_ns, end_ns, first, last, rise_ns(first), rise_ns(last)));
    end
  endtask

  // Memory words
  task automatic flight_expect_word(input int onu, input bit taps, input logic [63:0] expected, input string when);
    logic [63:0] word;
    logic [31:0] data;
    if (taps) begin
      read64(TAPS_BASE + 16'(8 * onu), word);
    end else begin
      apb_read(THRESHOLDS_BASE + 16'(4 * onu), data);
      word = 64'(data);
    end
    if (word !== expected) begin
      flight_miss($sformatf("%s%s of ONU %0d hold %h (%s), expected %h (%s)", when, flight_memory_name(taps), onu,
                            word, flight_word_name(onu, taps, word), expected,
                            flight_word_name(onu, taps, expected)));
    end
  endtask

  task automatic flight_expect_words(input int onu, input logic [31:0] thresholds, input logic [63:0] taps,
                                     input string when);
    flight_expect_word(onu, 1'b0, 64'(thresholds), when);
    flight_expect_word(onu, 1'b1, taps, when);
  endtask

  // Filler start and write-back
  task automatic flight_wait_write_back(input int start, input int length);
    flight_transferred(flight_filler_id, start + 4, "filler burst");
    wait_rise(start + length + 8);
  endtask

  // Write taken before the preset read
  task automatic flight_before_read();
    int  onu;
    int  transfer;
    int  start;
    real start_ns;
    real end_ns;
    onu = flight_next_onu();
    flight_prepare(onu);
    flight_write(onu, 1'b0, $realtime, start_ns, end_ns);
    flight_low_half(onu);
    flight_write(onu, 1'b1, $realtime, start_ns, end_ns);

    flight_burst(onu, 4, 8, 24, 1'b1, transfer, start);
    flight_expect_presets(onu, transfer, start, 1, 1);
    flight_wait_write_back(start, 24);
    flight_expect_words(onu, flight_thresholds_end(flight_thresholds(onu, 1'b1)),
                        flight_taps_end(flight_taps(onu, 1'b1)), "");
    flight_close("write taken before the preset read");
  endtask

  // Writes swept across the preset read
  task automatic flight_meeting_read();
    real targets [2][5] = '{'{-38.0, -35.5, -33.0, -30.5, -28.0}, '{-37.0, -34.0, -31.0, -28.0, 0.0}};
    int  counts [2] = '{5, 4};
    int  onu;
    int  transfer;
    int  start;
    real at_ns;
    string read_name;
    int  used [2];
    int  seen [2][2];
    real start_ns;
    real end_ns;
    real event_ns;
    logic [31:0] unused;
    logic [63:0] apb_value;
    for (int taps = 0; taps < 2; taps++) begin
      seen[taps][0] = 0;
      seen[taps][1] = 0;
      for (int d = 0; d < counts[taps]; d++) begin
        onu = flight_next_onu();
        flight_prepare(onu);
        apb_value = taps ? flight_taps(onu, 1'b1) : 64'(flight_thresholds(onu, 1'b1));
        if (taps) apb_write(TAPS_BASE + 16'(8 * onu), apb_value[31:0]);

        // Write about rise A + 1
        flight_place(24, 1, targets[taps][d], transfer, at_ns);
        flight_burst(onu, transfer - fr_done, 8, 16, 1'b1, transfer, start);
        event_ns = rise_ns(transfer + 1);
        if (taps) begin
          meet_access(1'b1, TAPS_BASE + 16'(8 * onu) + 16'd4, apb_value[63:32], at_ns, unused);
        end else begin
          meet_access(1'b1, THRESHOLDS_BASE + 16'(4 * onu), apb_value[31:0], at_ns, unused);
        end
        start_ns = transfer_start_ns;
        end_ns   = transfer_end_ns;

        // Presets read, against the side of A
        flight_presets_used(onu, transfer, start, used[0], used[1]);
        read_name = (used[taps] == 1) ? "V" : (used[taps] == 0) ? "M" : "neither";
        $display("presets in flight, %s write from %0.1f to %0.1f ns about the preset read (rise A + 1): burst read %s",
                 flight_memory_name(taps), start_ns - event_ns, end_ns - event_ns, read_name);
        if (used[taps] < 0) continue;
        seen[taps][used[taps]]++;
        if (end_ns < rise_ns(transfer) && used[taps] != 1) begin
          flight_miss($sformatf("%s write done %0.1f ns before the transfer edge A, but the burst read M",
                                flight_memory_name(taps), rise_ns(transfer) - end_ns));
        end
        if (start_ns > rise_ns(transfer) && used[taps] != 0) begin
          flight_miss($sformatf("%s write from %0.1f ns after the transfer edge A, but the burst read V",
                                flight_memory_name(taps), start_ns - rise_ns(transfer)));
        end
        if (used[taps ? 0 : 1] != 0) begin
          flight_miss($sformatf("burst of ONU %0d read the other memory's V", onu));
        end

        // E(V) after a read of V, else V
        flight_wait_write_back(start, 16);
        flight_expect_word(onu, taps,
                           (used[taps] == 1) ? (taps ? flight_taps_end(apb_value)
                                                     : 64'(flight_thresholds_end(apb_value[31:0])))
                                             : apb_value,
                           $sformatf("write from %0.1f to %0.1f ns about the preset read, burst read %s: ",
                                     start_ns - event_ns, end_ns - event_ns, (used[taps] == 1) ? "V" : "M"));
      end
      if (seen[taps][0] == 0 || seen[taps][1] == 0) begin
        flight_miss($sformatf("the %s sweep never crossed the preset read (%0d bursts read V, %0d read M)",
                              flight_memory_name(taps), seen[taps][1], seen[taps][0]));
      end
    end
    flight_close("write meeting the preset read");
  endtask

  // Writes while the burst is pending
  task automatic flight_pending();
    int          onu;
    int          transfer;
    int          start;
    real         start_ns [2];
    real         end_ns [2];
    logic [63:0] stats;
    logic [63:0] wide;
    onu = flight_next_onu();
    flight_prepare(onu);
    write64(STATS_BASE + 16'(8 * onu), 64'h0007_0003_0002_0005);
    flight_low_half(onu);

    flight_burst(onu, 4, 60, 40, 1'b1, transfer, start);
    flight_write(onu, 1'b1, rise_ns(transfer) + 1.0, start_ns[1], end_ns[1]);
    flight_write(onu, 1'b0, $realtime, start_ns[0], end_ns[0]);
    flight_inside(start_ns[1], end_ns[1], transfer, start, "taps write while pending");
    flight_inside(start_ns[0], end_ns[0], transfer, start, "thresholds write while pending");
    flight_expect_presets(onu, transfer, start, 0, 0);
    flight_wait_write_back(start, 40);
    flight_expect_words(onu, flight_thresholds(onu, 1'b1), flight_taps(onu, 1'b1), "");

    // Statistics still written back
    read64(STATS_BASE + 16'(8 * onu), wide);
    stats = statistics_after(64'h0007_0003_0002_0005, 40);
    if (wide !== stats) flight_miss($sformatf("statistics of ONU %0d %h, expected %h", onu, wide, stats));

    // Next burst of the ONU
    flight_burst(onu, 4, 8, 16, 1'b1, transfer, start);
    flight_expect_presets(onu, transfer, start, 1, 1);
    flight_wait_write_back(start, 16);
    flight_expect_words(onu, flight_thresholds_end(flight_thresholds(onu, 1'b1)),
                        flight_taps_end(flight_taps(onu, 1'b1)), "after the next burst: ");
    flight_close("writes taken while the burst is pending");
  endtask

  // Writes while the burst is active
  task automatic flight_active();
    real targets [6] = '{-36.0, -34.0, -32.0, -30.0, -28.0, -26.0};
    int  onu;
    int  transfer;
    int  start;
    real at_ns;
    real start_ns [2];
    real end_ns [2];
    onu = flight_next_onu();
    flight_prepare(onu);
    flight_low_half(onu);
    flight_burst(onu, 4, 8, 60, 1'b1, transfer, start);
    flight_write(onu, 1'b1, rise_ns(start) + 1.0, start_ns[1], end_ns[1]);
    flight_write(onu, 1'b0, $realtime, start_ns[0], end_ns[0]);
    flight_inside(start_ns[1], end_ns[1], start, start + 60, "taps write while active");
    flight_inside(start_ns[0], end_ns[0], start, start + 60, "thresholds write while active");
    flight_expect_presets(onu, transfer, start, 0, 0);
    flight_wait_write_back(start, 60);
    flight_expect_words(onu, flight_thresholds(onu, 1'b1), flight_taps(onu, 1'b1), "");

    // Thresholds writes swept across S
    foreach (targets[d]) begin
      onu = flight_next_onu();
      flight_prepare(onu);
      flight_place(4, 24, targets[d], transfer, at_ns);
      flight_burst(onu, transfer - fr_done, 24, 16, 1'b1, transfer, start);
      flight_write(onu, 1'b0, at_ns, start_ns[0], end_ns[0]);
      $display("presets in flight, thresholds write from %0.1f to %0.1f ns about the start S",
               start_ns[0] - rise_ns(start), end_ns[0] - rise_ns(start));
      flight_inside(start_ns[0], end_ns[0], transfer + 1, start + 16, "thresholds write about the start");
      flight_expect_presets(onu, transfer, start, 0, 0);
      flight_wait_write_back(start, 16);
      flight_expect_word(onu, 1'b0, 64'(flight_thresholds(onu, 1'b1)),
                         $sformatf("write from %0.1f to %0.1f ns about S: ", start_ns[0] - rise_ns(start),
                                   end_ns[0] - rise_ns(start)));
    end
    flight_close("writes taken while the burst is active");
  endtask

  // Writes swept across the write-back load (S' + 3)
  task automatic flight_about_write_back(input string name, input real targets [8], input int count);
    int  onu;
    int  transfer;
    int  start;
    int  taps;
    real at_ns;
    real start_ns;
    real end_ns;
    real event_ns;
    for (int d = 0; d < count; d++) begin
      taps = (d >= count - 2);
      onu  = flight_next_onu();
      flight_prepare(onu);
      if (taps) flight_low_half(onu);
      flight_place(4, 8 + 24 + 3, targets[d], transfer, at_ns);
      flight_burst(onu, transfer - fr_done, 8, 24, 1'b1, transfer, start);
      event_ns = rise_ns(start + 24 + 3);
      flight_write(onu, taps, at_ns, start_ns, end_ns);
      $display("presets in flight, %s write from %0.1f to %0.1f ns about the write-back load (S' + 3)",
               flight_memory_name(taps), start_ns - event_ns, end_ns - event_ns);
      flight_inside(start_ns, end_ns, start, start + 24 + 40,
                    $sformatf("%s write about the write-back", flight_memory_name(taps)));
      flight_expect_presets(onu, transfer, start, 0, 0);
      flight_wait_write_back(start, 24);
      flight_expect_word(onu, taps, taps ? flight_taps(onu, 1'b1) : 64'(flight_thresholds(onu, 1'b1)),
                         $sformatf("write from %0.1f to %0.1f ns about the write-back load: ", start_ns - event_ns,
                                   end_ns - event_ns));
    end
    flight_close(name);
  endtask

  // Writes after the write-back
  task automatic flight_after_write_back();
    int  onu;
    int  transfer;
    int  start;
    real start_ns;
    real end_ns;
    onu = flight_next_onu();
    flight_prepare(onu);
    flight_burst(onu, 4, 8, 16, 1'b1, transfer, start);
    flight_expect_presets(onu, transfer, start, 0, 0);
    flight_wait_write_back(start, 16);
    flight_expect_words(onu, flight_thresholds_end(flight_thresholds(onu, 1'b0)),
                        flight_taps_end(flight_taps(onu, 1'b0)), "before the write: ");

    flight_write(onu, 1'b0, $realtime, start_ns, end_ns);
    flight_low_half(onu);
    flight_write(onu, 1'b1, $realtime, start_ns, end_ns);
    wait_rise(fr_done + 24);
    flight_expect_words(onu, flight_thresholds(onu, 1'b1), flight_taps(onu, 1'b1), "");
    flight_close("writes taken after the write-back");
  endtask

  // Writes swept across the second announcement A2. The second burst's fe_
  // codes show whether it read V or skipped the swap.
  task automatic flight_second_bursts();
    real targets [4] = '{-40.0, -36.0, -32.0, -28.0};
    int  onu;
    int  transfer [4];
    int  start [4];
    int  id [4];
    int  seen [2];
    int  used [2];
    real at_ns;
    real start_ns;
    real end_ns;
    real event_ns;
    string when;
    string outcome;
    seen[0] = 0;
    seen[1] = 0;
    foreach (targets[d]) begin
      onu = flight_next_onu();
      flight_prepare(onu);

      // Three bursts of the ONU and the filler
      flight_place(4, 8 + 12, targets[d], transfer[0], at_ns);
      flight_burst(onu, transfer[0] - fr_done, 8, 0, 1'b0, transfer[0], start[0]);
      id[0] = flight_burst_id;
      transfer[1] = start[0] + 12;
      start[1]    = transfer[1] + 12;
      transfer[2] = start[1] + 4;
      start[2]    = transfer[2] + 46;
      id[1] = ann_posted;
      post_announcement(onu, 12, transfer[1]);
      id[2] = ann_posted;
      post_announcement(onu, 46, transfer[2]);
      flight_filler_id = ann_posted;
      post_announcement(FLIGHT_FILLER, 56, start[2] + 4);
      flight_last_start = start[2] + 60;

      // Write about A2
      event_ns = rise_ns(transfer[1]);
      flight_write(onu, 1'b0, at_ns, start_ns, end_ns);
      flight_expect_presets(onu, transfer[0], start[0], 0, 0);
      flight_burst_id = id[1];
      flight_presets_used(onu, transfer[1], start[1], used[0], used[1]);
      when = $sformatf("write from %0.1f to %0.1f ns about the second announcement, second burst %s: ",
                       start_ns - event_ns, end_ns - event_ns, (used[0] == 1) ? "read V" : "skipped the swap");
      outcome = (used[0] == 1) ? "second burst read V" : (used[0] == 0) ? "swap skipped" : "neither";
      $display("presets in flight, thresholds write from %0.1f to %0.1f ns about the second announcement (A2): %s",
               start_ns - event_ns, end_ns - event_ns, outcome);
      if (used[0] < 0) continue;
      seen[used[0]]++;
      if (used[1] != 0) flight_miss({when, "second burst read the taps V"});
      if (end_ns < event_ns && used[0] != 1) flight_miss({when, "the write was done before A2"});
      if (start_ns > event_ns && used[0] != 0) flight_miss({when, "the write started after A2"});

      // Memory after each write-back
      wait_rise(start[1] + 8);
      flight_expect_word(onu, 1'b0, 64'(flight_thresholds(onu, 1'b1)), {when, "after the first write-back: "});
      flight_burst_id = id[2];
      flight_expect_presets(onu, transfer[2], start[2], 1, 0);
      wait_rise(start[2] + 8);
      flight_expect_word(onu, 1'b0,
                         (used[0] == 1) ? 64'(flight_thresholds_end(flight_thresholds(onu, 1'b1)))
                                        : 64'(flight_thresholds(onu, 1'b1)),
                         {when, "after the second write-back: "});
      flight_wait_write_back(start[2], 60);
      flight_expect_words(onu, flight_thresholds_end(flight_thresholds(onu, 1'b1)),
                          flight_taps_end(flight_taps(onu, 1'b0)), {when, "after the third write-back: "});
    end
    if (seen[0] == 0 || seen[1] == 0) begin
      flight_miss($sformatf("the sweep never crossed the second announcement (%0d second bursts read V, %0d skipped)",
                            seen[1], seen[0]));
    end
    flight_close("second and third bursts of the ONU, writes about the second announcement");
  endtask

  // Second burst with its swap skipped. The thresholds write comes while it
  // is pending, and the taps write while it runs after the first write-back.
  task automatic flight_skipped_swap();
    int  onu;
    int  transfer;
    int  start [4];
    int  id [2];
    real start_ns;
    real end_ns;
    onu = flight_next_onu();
    flight_prepare(onu);

    // Three bursts of the ONU and the filler
    flight_burst(onu, 4, 8, 0, 1'b0, transfer, start[0]);
    start[1] = start[0] + 30;
    start[2] = start[1] + 200;
    start[3] = start[2] + 60;
    id[0] = ann_posted;
    post_announcement(onu, 26, start[0] + 4);
    id[1] = ann_posted;
    post_announcement(onu, 20, start[2] - 20);
    flight_filler_id = ann_posted;
    post_announcement(FLIGHT_FILLER, 56, start[2] + 4);
    flight_last_start = start[3];

    // Thresholds write
    flight_write(onu, 1'b0, rise_ns(start[0] + 5) + 1.0, start_ns, end_ns);
    flight_inside(start_ns, end_ns, start[0] + 4, start[1], "thresholds write while the skipped burst is pending");
    flight_expect_presets(onu, transfer, start[0], 0, 0);
    flight_burst_id = id[0];
    flight_expect_presets(onu, start[0] + 4, start[1], 0, 0);
    wait_rise(start[1] + 8);
    flight_expect_words(onu, flight_thresholds(onu, 1'b1), flight_taps_end(flight_taps(onu, 1'b0)),
                        "after the first write-back: ");

    // Taps write
    flight_low_half(onu);
    flight_write(onu, 1'b1, $realtime, start_ns, end_ns);
    flight_inside(start_ns, end_ns, start[1] + 3, start[2] - 20, "taps write in the second burst");

    // Third burst
    flight_burst_id = id[1];
    flight_expect_presets(onu, start[2] - 20, start[2], 1, 1);
    wait_rise(start[2] + 8);
    flight_expect_words(onu, flight_thresholds(onu, 1'b1), flight_taps(onu, 1'b1), "after the second write-back: ");
    flight_wait_write_back(start[2], 60);
    flight_expect_words(onu, flight_thresholds_end(flight_thresholds(onu, 1'b1)),
                        flight_taps_end(flight_taps(onu, 1'b1)), "after the third write-back: ");
    flight_close("second burst of the ONU with the swap skipped");
  endtask

  // Writes to another ONU's entry
  task automatic flight_other_onu();
    int  onu;
    int  other;
    int  transfer;
    int  start;
    real start_ns [2];
    real end_ns [2];
    onu   = flight_next_onu();
    other = flight_next_onu();
    flight_prepare(onu);
    flight_prepare(other);
    flight_low_half(other);
    flight_burst(onu, 4, 8, 60, 1'b1, transfer, start);
    flight_write(other, 1'b1, rise_ns(start) + 1.0, start_ns[1], end_ns[1]);
    flight_write(other, 1'b0, $realtime, start_ns[0], end_ns[0]);
    flight_inside(start_ns[1], end_ns[1], start, start + 60, "taps write to the other entry");
    flight_inside(start_ns[0], end_ns[0], start, start + 60, "thresholds write to the other entry");
    flight_expect_presets(onu, transfer, start, 0, 0);
    flight_wait_write_back(start, 60);
    flight_expect_words(onu, flight_thresholds_end(flight_thresholds(onu, 1'b0)),
                        flight_taps_end(flight_taps(onu, 1'b0)), "");
    flight_expect_words(other, flight_thresholds(other, 1'b1), flight_taps(other, 1'b1), "");
    flight_close("write to another ONU's entry");
  endtask

  // Bursts ended by loss of signal. The first has a thresholds write while
  // it runs, and the second a taps write after its write-back.
  task automatic flight_loss_of_signal();
    int  onu;
    int  transfer;
    int  start;
    int  dark;
    int  last_group;
    real start_ns;
    real end_ns;
    for (int after = 0; after < 2; after++) begin
      onu = flight_next_onu();
      flight_prepare(onu);
      apb_write(ADDR_LOS_COUNT, 32'd4);

      // Burst and dark input
      flight_burst(onu, 4, 8, 0, 1'b0, transfer, start);
      dark = rise_edge_of(fr_done) + 4 * (start - fr_done) + 160;
      schedule_add(dark, '0);
      schedule_add(dark + 96, fill_word(20));
      last_group = (160 + 3) / 4;
      if (!after) begin
        flight_write(onu, 1'b0, rise_ns(start) + 1.0, start_ns, end_ns);
        flight_inside(start_ns, end_ns, start, start + 40, "thresholds write before the loss of signal");
      end
      flight_expect_presets(onu, transfer, start, 0, 0);

      // Loss of signal
      wait_rise(start + last_group + 3 + 12);
      if (seen_fr[(start + last_group + 3) % HISTORY][82:80] !== 3'b101
          || seen_fr[(start + last_group + 4) % HISTORY][80] !== 1'b0) begin
        flight_miss($sformatf("loss of signal did not end the burst of ONU %0d with group %0d", onu, last_group));
      end
      apb_expect(ADDR_STATUS, 32'h2, 32'h2, "presets in flight: STATUS.LOS after loss of signal");
      apb_write(ADDR_STATUS, 32'h3);
      apb_write(ADDR_LOS_COUNT, 32'd0);
      if (!after) begin
        flight_expect_words(onu, flight_thresholds(onu, 1'b1), flight_taps_end(flight_taps(onu, 1'b0)),
                            "after the loss of signal: ");
      end else begin
        flight_expect_words(onu, flight_thresholds_end(flight_thresholds(onu, 1'b0)),
                            flight_taps_end(flight_taps(onu, 1'b0)), "after the loss of signal, before the write: ");
        flight_low_half(onu);
        flight_write(onu, 1'b1, $realtime, start_ns, end_ns);
      end

      // Next burst of the ONU
      flight_burst(onu, 4, 8, 20, 1'b1, transfer, start);
      flight_expect_presets(onu, transfer, start, !after, after);
      flight_wait_write_back(start, 20);
      flight_expect_words(onu,
                          after ? flight_thresholds_end(flight_thresholds(onu, 1'b0))
                                : flight_thresholds_end(flight_thresholds(onu, 1'b1)),
                          after ? flight_taps_end(flight_taps(onu, 1'b1)) : flight_taps_end(flight_taps(onu, 1'b0)),
                          after ? "taps write after the write-back, after the next burst: "
                                : "thresholds write in the burst, after the next burst: ");
    end
    flight_close("bursts ended by loss of signal, and the next burst of the ONU");
  endtask

  // Core reset between the writes and the write-back
  task automatic flight_core_reset();
    int  onu;
    int  transfer;
    int  start;
    real start_ns [2];
    real end_ns [2];
    onu = flight_next_onu();
    flight_prepare(onu);
    flight_low_half(onu);
    flight_burst(onu, 4, 8, 0, 1'b0, transfer, start);
    flight_write(onu, 1'b1, rise_ns(start) + 1.0, start_ns[1], end_ns[1]);
    flight_write(onu, 1'b0, $realtime, start_ns[0], end_ns[0]);
    flight_inside(start_ns[1], end_ns[1], start, start + 1000, "taps write while active");
    flight_inside(start_ns[0], end_ns[0], start, start + 1000, "thresholds write while active");
    flight_expect_presets(onu, transfer, start, 0, 0);

    apb_idle(2);
    core_reset(core_reset_minimum() + 20.0);
    drop_announcements();
    apb_idle(8);
    flight_expect_words(onu, flight_thresholds(onu, 1'b1), flight_taps(onu, 1'b1), "after the core reset: ");

    // Next burst of the ONU
    apb_write(ADDR_LOOP, 32'h0);
    apb_write(ADDR_LOS_COUNT, 32'd0);
    flight_burst(onu, 4, 8, 24, 1'b1, transfer, start);
    flight_expect_presets(onu, transfer, start, 1, 1);
    flight_wait_write_back(start, 24);
    flight_expect_words(onu, flight_thresholds_end(flight_thresholds(onu, 1'b1)),
                        flight_taps_end(flight_taps(onu, 1'b1)), "after the next burst's write-back: ");
    flight_close("core reset between the write and the write-back");
  endtask

  // presetn after the write is taken
  task automatic flight_presetn_after();
    int  onu;
    int  transfer;
    int  start;
    real start_ns;
    real end_ns;
    onu = flight_next_onu();
    flight_prepare(onu);
    flight_burst(onu, 4, 8, 100, 1'b1, transfer, start);
    flight_write(onu, 1'b0, rise_ns(start) + 1.0, start_ns, end_ns);
    flight_inside(start_ns, end_ns, start, start + 100, "thresholds write while active");
    apb_reset(apb_reset_minimum());
    apb_idle(4);
    if ($realtime >= rise_ns(start + 100)) flight_miss("presetn did not end before the burst did");
    flight_expect_presets(onu, transfer, start, 0, 0);
    flight_wait_write_back(start, 100);
    flight_expect_words(onu, flight_thresholds(onu, 1'b1), flight_taps_end(flight_taps(onu, 1'b0)), "");
    flight_close("presetn between the write and the write-back");
  endtask

  // presetn in the setup phase of the write
  task automatic flight_presetn_before();
    int          onu;
    int          transfer;
    int          start;
    logic [31:0] data;
    bit          error;
    bit          aborted;
    onu = flight_next_onu();
    flight_prepare(onu);
    flight_burst(onu, 4, 8, 60, 1'b1, transfer, start);
    wait_rise(start + 1);
    fork
      apb_transfer(1'b1, THRESHOLDS_BASE + 16'(4 * onu), flight_thresholds(onu, 1'b1), 4'b1111, data, error, aborted);
      begin
        @(posedge pclk);
        #(APB_DRIVE + 0.5);
        apb_reset(apb_reset_minimum());
      end
    join
    if (!aborted) flight_miss("presetn did not stop the write in its setup phase");
    apb_idle(4);
    flight_expect_presets(onu, transfer, start, 0, 0);
    flight_wait_write_back(start, 60);
    flight_expect_words(onu, flight_thresholds_end(flight_thresholds(onu, 1'b0)),
                        flight_taps_end(flight_taps(onu, 1'b0)), "");
    flight_close("presetn before the write is taken");
  endtask

  // Write to one memory alone
  task automatic flight_each_memory();
    int  onu;
    int  transfer;
    int  start;
    real start_ns;
    real end_ns;
    for (int taps = 0; taps < 2; taps++) begin
      onu = flight_next_onu();
      flight_prepare(onu);
      if (taps) flight_low_half(onu);
      flight_burst(onu, 4, 8, 40, 1'b1, transfer, start);
      flight_write(onu, taps, rise_ns(start) + 1.0, start_ns, end_ns);
      flight_inside(start_ns, end_ns, start, start + 40, $sformatf("%s write while active", flight_memory_name(taps)));
      flight_expect_presets(onu, transfer, start, 0, 0);
      flight_wait_write_back(start, 40);
      if (taps) begin
        flight_expect_words(onu, flight_thresholds_end(flight_thresholds(onu, 1'b0)), flight_taps(onu, 1'b1),
                            "after a taps write: ");
      end else begin
        flight_expect_words(onu, flight_thresholds(onu, 1'b1), flight_taps_end(flight_taps(onu, 1'b0)),
                            "after a thresholds write: ");
      end
    end
    flight_close("each memory judged on its own");
  endtask

  // Preset read meeting a partly cancelled write-back. The second burst is
  // transferred at S' + 4, so its preset read meets the queued write-back of
  // the first.
  task automatic flight_forwarding();
    int  onu;
    int  transfer [2];
    int  start [2];
    int  id;
    int  filler;
    real start_ns;
    real end_ns;
    onu = flight_next_onu();
    flight_prepare(onu);

    // Two bursts of the ONU and the filler
    flight_burst(onu, 4, 8, 24, 1'b1, transfer[0], start[0]);
    filler      = flight_filler_id;
    transfer[1] = start[0] + 24 + 4;
    start[1]    = transfer[1] + 8;
    id = ann_posted;
    post_announcement(onu, 8, transfer[1]);
    flight_filler_id = ann_posted;
    post_announcement(FLIGHT_FILLER, 12, start[1] + 4);
    flight_last_start = start[1] + 16;

    flight_write(onu, 1'b0, rise_ns(start[0]) + 1.0, start_ns, end_ns);
    flight_inside(start_ns, end_ns, start[0], start[0] + 24, "thresholds write while active");
    flight_expect_presets(onu, transfer[0], start[0], 0, 0);
    flight_transferred(filler, start[0] + 4, "filler burst");
    flight_burst_id = id;
    flight_expect_presets(onu, transfer[1], start[1], 1, 0);
    flight_wait_write_back(start[1], 16);
    flight_expect_words(onu, flight_thresholds_end(flight_thresholds(onu, 1'b1)),
                        flight_taps_end(flight_taps(onu, 1'b0)), "");
    flight_close("preset read meeting a write-back whose thresholds part is cancelled");
  endtask

  // Failed writes and a low-half write
  task automatic flight_cancel_nothing();
    int          onu;
    int          transfer;
    int          start;
    logic [63:0] apb_value;
    onu = flight_next_onu();
    flight_prepare(onu);
    apb_value = flight_taps(onu, 1'b1);
    flight_burst(onu, 4, 8, 100, 1'b1, transfer, start);
    wait_rise(start + 1);
    apb_expect_error(1'b1, THRESHOLDS_BASE + 16'(4 * onu), flight_thresholds(onu, 1'b1), 4'b0111,
                     "presets in flight: thresholds write with a partial strobe");
    apb_write(TAPS_BASE + 16'(8 * onu), apb_value[31:0]);
    apb_expect_error(1'b1, TAPS_BASE + 16'(8 * onu) + 16'd4, apb_value[63:32], 4'b0011,
                     "presets in flight: taps high half with a partial strobe");
    if ($realtime >= rise_ns(start + 100)) flight_miss("the writes did not end before the burst did");
    flight_expect_presets(onu, transfer, start, 0, 0);
    flight_wait_write_back(start, 100);
    flight_expect_words(onu, flight_thresholds_end(flight_thresholds(onu, 1'b0)),
                        flight_taps_end(flight_taps(onu, 1'b0)), "");
    flight_close("failed writes and a low-half write");
  endtask

  task automatic presets_in_flight();
    // Write starts about the load edge S' + 3. Those of to_load are taken
    // from S' - 1 to S' + 3 and those of queued from S' + 4 on, and the last
    // two of each are taps writes.
    real to_load [8] = '{-42.0, -39.0, -36.0, -33.0, -30.0, -38.0, -32.0, 0.0};
    real queued [8]  = '{-27.0, -24.0, -21.0, -18.0, -25.0, -20.0, 0.0, 0.0};
    logic [63:0] filler_taps;

    // Filler presets and open loops
    filler_taps = '0;
    filler_taps[8:0] = 9'd64;
    write64(TAPS_BASE + 16'(8 * FLIGHT_FILLER), filler_taps);
    apb_write(THRESHOLDS_BASE + 16'(4 * FLIGHT_FILLER), {5'b0, 7'd5, 4'd1, 8'(-10), 8'(10)});
    apb_write(ADDR_LOOP, 32'h0);
    apb_write(ADDR_LOS_COUNT, 32'd0);
    apb_write(ADDR_STATUS, 32'h3);
    schedule_clear();
    schedule_add(0, fill_word(20));
    source_mode       = SOURCE_SCHEDULE;
    flight_onu        = 160;
    flight_last_start = fr_done;
    flight_misses     = "";

    flight_before_read();
    flight_meeting_read();
    flight_pending();
    flight_active();
    flight_about_write_back("writes taken from the end up to the write-back load", to_load, 7);
    flight_about_write_back("writes meeting a queued write-back", queued, 6);
    flight_after_write_back();
    flight_second_bursts();
    flight_skipped_swap();
    flight_other_onu();
    flight_forwarding();
    flight_loss_of_signal();
    flight_presetn_after();
    flight_presetn_before();
    flight_each_memory();
    flight_cancel_nothing();
    flight_core_reset();

    // Dark input ends the filler's last burst
    while (ann_transferred < ann_posted) @(fr_sampled);
    wait_rise(flight_last_start + 4);
    apb_write(ADDR_LOS_COUNT, 32'd4);
    schedule_add(rise_edge_of(fr_done) + 8, '0);
    wait_rise(fr_done + 24);
    apb_write(ADDR_STATUS, 32'h3);
    $display("presets in flight: ONUs %0d to %0d used, done at %0.1f us", 160, flight_onu - 1, $realtime / 1000.0);
  endtask

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  logic [63:0] bank_word [4][256];

  function automatic logic [63:0] bank_content(input int first, input int bank, input int n);
    logic [119:0] word;
    word = tagged_word(first + 2 * n + ((bank >= 2) ? 1 : 0));
    return {4'h0, (bank % 2 == 1) ? word[119:60] : word[59:0]};
  endfunction

  // Reads of the banks while a capture writes them. Each read must return
  // the word of the previous capture or of the running one, both halves
  // from one memory read. The first read of each capture is placed just
  // behind or just ahead of the capture's write address.
  task automatic captures_during_reads(input int previous_first, input int captures);
    int          first;
    int          reads;
    int          bank    [64];
    int          entry   [64];
    real         started [64];
    real         ended   [64];
    logic [63:0] seen    [64];
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] old_word;
    logic [63:0] new_word;
    real         trigger_ns;
    real         write_ns;
    int          old_count;
    int          new_count;
    int          meeting;
    int          meeting_word;
    bit          error;
    bit          aborted;

    old_count = 0;
    new_count = 0;
    meeting   = 0;
    meeting_word = 0;
    for (int c = 0; c < captures; c++) begin
      apb_write(ADDR_CAP_CTRL, 32'h100);
      apb_write(ADDR_CAP_CTRL, 32'h1);
      trigger_ns = transfer_end_ns;
      reads = 0;

      // Reads while the capture runs
      for (int i = 0; i < 2; i++) begin
        bank[reads]  = (c + i) % 4;
        entry[reads] = int'(($realtime - trigger_ns) / (2.0 * rx_period)) + 6 * c + 8;
        if (entry[reads] < 0) entry[reads] = 0;
        if (entry[reads] > 255) entry[reads] = 255;
        apb_transfer(1'b0, CAPTURE_BASE + 16'(16'h800 * bank[reads]) + 16'(8 * entry[reads]), '0, 4'b0000, low,
                     error, aborted);
        started[reads] = transfer_start_ns;
        ended[reads]   = transfer_end_ns;
        if (error || aborted) fail($sformatf("capture read during a capture failed (bank %0d word %0d)", bank[reads], entry[reads]));
        apb_read(CAPTURE_BASE + 16'(16'h800 * bank[reads]) + 16'(8 * entry[reads]) + 16'd4, high);
        seen[reads] = {high, low};
        reads++;
        if (i == 0) begin
          apb_expect_error(1'b1, CAPTURE_BASE + 16'(8 * entry[0]), 32'hFFFF_FFFF, 4'b1111, "write to a capture bank during a capture");
        end
      end
      poll_capture(32'h4, "capture with reads");

      // Start of this capture from its first word
      read64(CAPTURE_BASE, old_word);
      first = int'(old_word[23:0]);
      if (old_word !== bank_content(first, 0, 0)) begin
        fail($sformatf("capture %0d: bank 0 word 0 %h is not a tagged word", c, old_word));
      end
      read64(CAPTURE_BASE + 16'(8 * entry[0]), new_word);
      if (new_word !== bank_content(first, 0, entry[0])) begin
        fail($sformatf("capture %0d: bank 0 word %0d %h after a write during the capture", c, entry[0], new_word));
      end

      for (int r = 0; r < reads; r++) begin
        old_word = bank_content(previous_first, bank[r], entry[r]);
        new_word = bank_content(first, bank[r], entry[r]);
        write_ns = rx_start_ns + (first + 2 * entry[r] + ((bank[r] >= 2) ? 1 : 0) - 1) * rx_period;
        if (seen[r] === new_word) begin
          new_count++;
        end else if (seen[r] === old_word) begin
          old_count++;
        end else begin
          fail($sformatf("capture %0d: bank %0d word %0d read %h during the capture, old %h, new %h", c, bank[r],
                         entry[r], seen[r], old_word, new_word));
        end
        if (started[r] > rx_start_ns + (first - 1) * rx_period && started[r] < rx_start_ns + (first + 510) * rx_period) begin
          meeting++;
          if (started[r] < write_ns && ended[r] > write_ns) meeting_word++;
        end
      end
      previous_first = first;
    end
    $display("capture reads during %0d captures: %0d old words, %0d new, %0d started while the capture ran, %0d of them spanning the sampling of their own word",
             captures, old_count, new_count, meeting, meeting_word);
    if (meeting == 0 || meeting_word == 0) begin
      fail("capture reads never met the capture's writes");
    end
  endtask

  task automatic poll_capture(input logic [31:0] expected, input string what);
    logic [31:0] data;
    real limit;
    limit = $realtime + 5000.0;
    forever begin
      apb_read(ADDR_CAP_STATUS, data);
      if (data == expected) break;
      if ($realtime > limit) begin
        fail($sformatf("%s: CAP_STATUS %h, waiting for %h", what, data, expected));
        break;
      end
    end
  endtask

  function automatic logic [119:0] capture_word(input int n, input bit later);
    logic [63:0] first_half;
    logic [63:0] second_half;
    first_half  = later ? bank_word[2][n] : bank_word[0][n];
    second_half = later ? bank_word[3][n] : bank_word[1][n];
    return {second_half[59:0], first_half[59:0]};
  endfunction

  task automatic read_capture_entry(input int bank, input int n);
    read64(CAPTURE_BASE + 16'(16'h800 * bank) + 16'(8 * n), bank_word[bank][n]);
    if (bank_word[bank][n][63:60] !== 4'h0) begin
      fail($sformatf("capture bank %0d word %0d has bits 63:60 set: %h", bank, n, bank_word[bank][n]));
    end
  endtask

  task automatic test_capture();
    int          edge_before;
    int          edge_after;
    int          first;
    int          transfer;
    int          word0;
    logic [31:0] data;
    logic [119:0] word;

    start_up(200.0, 100.0);
    apb_write(ADDR_LOOP, 32'h0);
    apb_write(ADDR_LOS_COUNT, 32'h0);
    source_mode = SOURCE_TAGGED;
    apb_idle(4);

    // Immediate trigger, REARM while running
    edge_before = rx_edge;
    apb_write(ADDR_CAP_CTRL, 32'h1);
    edge_after = rx_edge;
    apb_write(ADDR_CAP_CTRL, 32'h100);
    apb_read(ADDR_CAP_STATUS, data);
    if (data !== 32'h2) fail($sformatf("CAP_STATUS %h during an immediate capture, expected BUSY", data));
    poll_capture(32'h4, "immediate capture");

    // Read-back with a trigger part way
    for (int b = 0; b < 4; b++) begin
      for (int n = 0; n < 256; n++) begin
        read_capture_entry(b, n);
        if (b == 1 && n == 128) begin
          apb_write(ADDR_CAP_CTRL, 32'h1);
          apb_expect(ADDR_CAP_STATUS, 32'h4, '1, "CAP_STATUS after a trigger during read-back");
        end
      end
    end
    apb_expect(ADDR_CAP_STATUS, 32'h4, '1, "CAP_STATUS after read-back");
    word  = capture_word(0, 1'b0);
    first = int'(word[23:0]);
    if (first < edge_before || first > edge_after + 16) begin
      fail($sformatf("immediate capture starts at word of edge %0d, trigger written between edges %0d and %0d",
                     first, edge_before, edge_after));
    end
    for (int m = 0; m < 512; m++) begin
      word = capture_word(m / 2, 1'(m % 2));
      if (word !== tagged_word(first + m)) begin
        fail($sformatf("captured word %0d is %h, expected the word of edge %0d", m, word, first + m));
      end
    end

    // REARM
    apb_write(ADDR_CAP_CTRL, 32'h100);
    apb_expect(ADDR_CAP_STATUS, 32'h0, '1, "CAP_STATUS after REARM");

    // Trigger at a burst start
    set_onu(5, 64, 0, 0, 10, -10, 2, 3);
    load_onu(5);
    apb_write(ADDR_CAP_CTRL, 32'h3);
    apb_expect(ADDR_CAP_STATUS, 32'h1, '1, "CAP_STATUS armed");
    apb_write(ADDR_CAP_CTRL, 32'h1);
    apb_idle(20);
    apb_expect(ADDR_CAP_STATUS, 32'h1, '1, "CAP_STATUS armed after a further trigger");
    announce(5, 20, transfer);
    word0 = rise_edge_of(transfer) + 4 * 20;
    poll_capture(32'h4, "capture at burst start");
    for (int b = 0; b < 4; b++) begin
      for (int n = 0; n < 4; n++) read_capture_entry(b, n);
      read_capture_entry(b, 255);
    end
    for (int m = 0; m < 8; m++) begin
      word = capture_word(m / 2, 1'(m % 2));
      if (word !== tagged_word(word0 + m)) begin
        fail($sformatf("burst capture word %0d is from edge %0d, expected W(%0d) of edge %0d", m,
                       int'(word[23:0]), m, word0 + m));
      end
    end
    for (int m = 510; m < 512; m++) begin
      word = capture_word(m / 2, 1'(m % 2));
      if (word !== tagged_word(word0 + m)) begin
        fail($sformatf("burst capture word %0d is from edge %0d, expected edge %0d", m, int'(word[23:0]), word0 + m));
      end
    end
    if (seen_fr[(transfer + 20 + 3) % HISTORY][81] !== 1'b1) begin
      fail("capture: burst start not at transfer + offset");
    end

    // REARM and capture again
    apb_write(ADDR_CAP_CTRL, 32'h100);
    apb_expect(ADDR_CAP_STATUS, 32'h0, '1, "CAP_STATUS after second REARM");
    edge_before = rx_edge;
    apb_write(ADDR_CAP_CTRL, 32'h1);
    edge_after = rx_edge;
    poll_capture(32'h4, "capture after REARM");
    read_capture_entry(0, 0);
    read_capture_entry(1, 0);
    word = capture_word(0, 1'b0);
    if (int'(word[23:0]) < edge_before || int'(word[23:0]) > edge_after + 16 || word !== tagged_word(int'(word[23:0]))) begin
      fail($sformatf("capture after REARM starts at edge %0d, trigger between %0d and %0d", int'(word[23:0]),
                     edge_before, edge_after));
    end

    // Reads that meet the capture writes
    captures_during_reads(int'(word[23:0]), 6);

    // REARM alone starts nothing
    apb_write(ADDR_CAP_CTRL, 32'h100);
    apb_idle(40);
    apb_expect(ADDR_CAP_STATUS, 32'h0, '1, "CAP_STATUS after REARM with no trigger");
    source_mode = SOURCE_ZERO;

    // Reads across presetn
    capture_reads_across_presetn();
  endtask

  // --------------------------------------------------------------------------
  // Eye monitor
  // --------------------------------------------------------------------------

  int eye_z [20];

  task automatic eye_sweep(input int dwell, input int bin_count, input bit check_busy);
    logic [31:0] data;
    logic [63:0] upper_word;
    logic [63:0] lower_word;
    real         started;
    real         limit;
    int          words;
    int          offset;
    int          upper_count;
    int          lower_count;
    bit          upper;
    bit          lower;
    int          bin;

    words = (dwell == 0) ? 1 : dwell;
    apb_write(ADDR_EYE_DWELL, 32'(dwell));
    started = $realtime;
    apb_write(ADDR_EYE_CTRL, 32'h1);
    if (check_busy) begin
      apb_expect(ADDR_EYE_CTRL, 32'h100, '1, "EYE_CTRL during a sweep");
      #(64.0 * words * rx_period);
      apb_write(ADDR_EYE_CTRL, 32'h1);
    end
    limit = started + (128.0 * words + 400.0) * rx_period + 150.0;
    forever begin
      apb_read(ADDR_EYE_CTRL, data);
      if (data[9]) break;
      if ($realtime > started + 20000.0) begin
        fail($sformatf("eye sweep with dwell %0d not done", dwell));
        return;
      end
    end
    if (data !== 32'h200) fail($sformatf("EYE_CTRL %h after a sweep", data));
    if (check_busy && $realtime > limit) begin
      fail($sformatf("eye sweep done after %0.0f ns, a START during the sweep restarted it", $realtime - started));
    end

    // Bins against the specification
    for (int i = 0; i < bin_count; i++) begin
      bin = (bin_count == 128) ? i : (i * 37 + dwell) % 128;
      offset = 2 * bin - 128;
      upper_count = 0;
      lower_count = 0;
      for (int lane = 0; lane < 20; lane++) begin
        upper = (eye_z[lane] >= onu_hi[77]);
        lower = (eye_z[lane] < onu_lo[77]) && !upper;
        if ((eye_z[lane] >= offset) != upper) upper_count += words;
        if ((eye_z[lane] < offset) != lower) lower_count += words;
      end
      read64(EYE_UPPER_BASE + 16'(8 * bin), upper_word);
      read64(EYE_LOWER_BASE + 16'(8 * bin), lower_word);
      if (upper_word[19:0] !== 20'(upper_count) || upper_word[47:32] !== 16'(words)) begin
        fail($sformatf("eye upper bin %0d (offset %0d, dwell %0d): count %0d dwell %0d, expected %0d and %0d",
                       bin, offset, dwell, upper_word[19:0], upper_word[47:32], upper_count, words));
      end
      if (lower_word[19:0] !== 20'(lower_count) || lower_word[47:32] !== 16'(words)) begin
        fail($sformatf("eye lower bin %0d (offset %0d, dwell %0d): count %0d dwell %0d, expected %0d and %0d",
                       bin, offset, dwell, lower_word[19:0], lower_word[47:32], lower_count, words));
      end
    end
  endtask

  function automatic logic [63:0] eye_entry(input int bin, input int words, input bit upper_memory,
                                            input int z [20], input int onu);
    int  offset;
    int  count;
    bit  upper;
    bit  lower;
    offset = 2 * bin - 128;
    count  = 0;
    for (int lane = 0; lane < 20; lane++) begin
      upper = (z[lane] >= onu_hi[onu]);
      lower = (z[lane] < onu_lo[onu]) && !upper;
      if (upper_memory && (z[lane] >= offset) != upper) count += words;
      if (!upper_memory && (z[lane] < offset) != lower) count += words;
    end
    if (count > 20'hF_FFFF) count = 20'hF_FFFF;
    return {16'h0, 16'(words), 12'h0, 20'(count)};
  endfunction

  // Reads of the eye memories while a sweep writes them. Each bin is read
  // from the upper memory, the lower memory and the upper memory again,
  // just ahead of the sweep, and must show the previous sweep's word or the
  // new one, never the old after the new.
  task automatic eye_reads_during_sweep(input int old_words, input int old_z [20], input int dwell,
                                        input logic [119:0] pattern);
    int          new_z [20];
    int          bin;
    int          changes;
    int          old_count;
    int          new_count;
    real         start_ns;
    logic [63:0] word;
    logic [63:0] mask;
    logic [31:0] data;
    int          state [3];

    mask = 64'h0000_FFFF_000F_FFFF;
    for (int lane = 0; lane < 20; lane++) new_z[lane] = lane_output(pattern, pattern, lane, 77);
    constant_word = pattern;
    apb_idle(4);
    apb_write(ADDR_EYE_DWELL, 32'(dwell));
    apb_write(ADDR_EYE_CTRL, 32'h1);
    start_ns  = transfer_start_ns;
    changes   = 0;
    old_count = 0;
    new_count = 0;
    for (int i = 0; i < 40; i++) begin
      bin = int'(($realtime - start_ns) / (dwell * rx_period)) + 2 + i % 5;
      if (bin > 127) break;
      for (int r = 0; r < 3; r++) begin
        read64(((r == 1) ? EYE_LOWER_BASE : EYE_UPPER_BASE) + 16'(8 * bin), word);
        if ((word & mask) === eye_entry(bin, dwell, r != 1, new_z, 77)) begin
          state[r] = 1;
          new_count++;
        end else if ((word & mask) === eye_entry(bin, old_words, r != 1, old_z, 77)) begin
          state[r] = 0;
          old_count++;
        end else begin
          state[r] = -1;
          fail($sformatf("eye %s bin %0d read %h during a sweep, old %h, new %h", (r == 1) ? "lower" : "upper",
                         bin, word, eye_entry(bin, old_words, r != 1, old_z, 77),
                         eye_entry(bin, dwell, r != 1, new_z, 77)));
        end
        if (state[r] == 1 && transfer_end_ns < start_ns + (bin + 1) * dwell * rx_period) begin
          fail($sformatf("eye bin %0d shows the new word before its dwell can have ended", bin));
        end
      end
      if (state[0] == 1 && state[2] == 0) begin
        fail($sformatf("eye upper bin %0d read new, then old", bin));
      end
      if (state[0] == 0 && state[2] == 1) changes++;
    end
    forever begin
      apb_read(ADDR_EYE_CTRL, data);
      if (data[9]) break;
      if ($realtime > start_ns + 20000.0) begin
        fail("eye sweep with reads not done");
        break;
      end
    end
    for (int b = 0; b < 128; b += 9) begin
      read64(EYE_UPPER_BASE + 16'(8 * b), word);
      if ((word & mask) !== eye_entry(b, dwell, 1'b1, new_z, 77)) fail($sformatf("eye upper bin %0d %h after the sweep", b, word));
      read64(EYE_LOWER_BASE + 16'(8 * b), word);
      if ((word & mask) !== eye_entry(b, dwell, 1'b0, new_z, 77)) fail($sformatf("eye lower bin %0d %h after the sweep", b, word));
    end
    $display("eye reads during a sweep: %0d old words, %0d new, %0d bins seen changing between two reads",
             old_count, new_count, changes);
    if (changes == 0) fail("eye reads never met the write of their bin");
  endtask

  // The largest dwell, on an ONU whose first tap of 255 spreads the lanes
  // from -127 to 40. Bin 0 saturates both counts at 2^20 - 1. Bin 1 stays
  // below it with bit 19 set (1,048,560 upper and 983,025 lower), because
  // the two lanes at -127 leave the count there.
  task automatic eye_long_dwell();
    int           samples [20] = '{-12, 10, -32, -25, -6, -18, 0, -31, -9, -15,
                                   -32, -20, 10, -28, -7, -22, -11, -30, -14, -17};
    int           z [20];
    int           transfer;
    int           counts [2][2];
    real          start_ns;
    logic [119:0] pattern;
    logic [63:0]  mask;
    logic [63:0]  expected;
    logic [63:0]  word;

    set_onu(78, 255, 0, 0, 20, -20, 7, 40);
    load_onu(78);
    for (int s = 0; s < 20; s++) begin
      pattern[6*s +: 6] = 6'(samples[s]);
    end
    constant_word = pattern;
    announce(78, 8, transfer);
    wait_rise(transfer + 8 + 8);
    for (int lane = 0; lane < 20; lane++) begin
      z[lane] = lane_output(pattern, pattern, lane, 78);
    end

    // Bins that reach the top bits
    mask = 64'h0000_FFFF_000F_FFFF;
    if (eye_entry(0, 65535, 1'b1, z, 78) !== {16'h0, 16'hFFFF, 12'h0, 20'hF_FFFF} ||
        eye_entry(0, 65535, 1'b0, z, 78) !== {16'h0, 16'hFFFF, 12'h0, 20'hF_FFFF} ||
        eye_entry(1, 65535, 1'b1, z, 78) !== {16'h0, 16'hFFFF, 12'h0, 20'hF_FFF0} ||
        eye_entry(1, 65535, 1'b0, z, 78) !== {16'h0, 16'hFFFF, 12'h0, 20'hE_FFF1}) begin
      fail("eye long dwell: the pattern does not give the planned counts");
    end

    apb_write(ADDR_EYE_DWELL, 32'd65535);
    apb_write(ADDR_EYE_CTRL, 32'h1);
    start_ns = transfer_start_ns;

    // Bin 0 halfway through its dwell
    #(start_ns + 32768.0 * rx_period - $realtime);
    read64(EYE_UPPER_BASE, word);
    if (word[47:32] === 16'hFFFF) fail("eye long dwell: bin 0 written before its dwell ended");

    // Both bins after their dwells
    #(start_ns + (2.0 * 65535.0 + 400.0) * rx_period + 150.0 - $realtime);
    apb_expect(ADDR_EYE_CTRL, 32'h100, '1, "EYE_CTRL in the third bin of a long dwell");
    for (int bin = 0; bin < 2; bin++) begin
      for (int r = 0; r < 2; r++) begin
        expected = eye_entry(bin, 65535, r == 0, z, 78);
        read64(((r == 1) ? EYE_LOWER_BASE : EYE_UPPER_BASE) + 16'(8 * bin), word);
        counts[bin][r] = int'(word[19:0]);
        if ((word & mask) !== expected) begin
          fail($sformatf("eye long dwell: %s bin %0d reads count %0d dwell %0d, expected %0d and 65535",
                         (r == 1) ? "lower" : "upper", bin, word[19:0], word[47:32], expected[19:0]));
        end
      end
    end
    $display("eye long dwell: bins 0 and 1 at dwell 65535, upper counts %0d and %0d, lower counts %0d and %0d",
             counts[0][0], counts[1][0], counts[0][1], counts[1][1]);
  endtask

  task automatic test_eye();
    logic [119:0] pattern;
    int transfer;

    start_up(200.0, 100.0);
    apb_write(ADDR_LOOP, 32'h0);
    apb_write(ADDR_LOS_COUNT, 32'h0);
    set_onu(77, 100, -20, 10, 12, -12, 5, 33);
    load_onu(77);

    // Periodic input, one word long
    for (int s = 0; s < 20; s++) begin
      pattern[6*s +: 6] = 6'(((s * 13) % 40) - 20);
    end
    constant_word = pattern;
    source_mode   = SOURCE_CONSTANT;
    announce(77, 8, transfer);
    wait_rise(transfer + 8 + 8);
    for (int lane = 0; lane < 20; lane++) begin
      eye_z[lane] = lane_output(pattern, pattern, lane, 77);
    end

    eye_sweep(16, 128, 1'b1);
    eye_sweep(8, 24, 1'b1);
    eye_sweep(0, 16, 1'b0);

    // Reads that meet the eye writes
    for (int s = 0; s < 20; s++) begin
      pattern[6*s +: 6] = 6'(((s * 11) % 36) - 18);
    end
    eye_reads_during_sweep(1, eye_z, 24, pattern);

    // Reads across presetn
    eye_reads_across_presetn();

    // Counts at the top of their range
    eye_long_dwell();
    source_mode = SOURCE_ZERO;
  endtask

  // --------------------------------------------------------------------------
  // Eye and capture reads across presetn
  // --------------------------------------------------------------------------

  // A read that waits behind an eye sweep or a capture is cut by presetn
  // three pclk cycles after the slave sees it. A read of another word then
  // starts at the first pclk rise after presetn, lead pclk cycles before
  // the nominal end, counted from the end of the START or TRIGGER write.
  // The watchdog pulses presetn again to free a read that hangs, so that
  // the run goes on.
  localparam int PRESETN_READ_WAIT = 100;
  localparam int PRESETN_LEADS     = 14;
  localparam int RX_SHIFTS         = 32;

  // Waits until just before the pclk rise whose phase against fr_clk, in
  // fr_clk cycles, comes nearest phase, so that a sweep over phases meets
  // every alignment of the two clocks
  task automatic wait_pclk_phase(input real phase);
    real rise_ns;
    real edge_ns;
    real best_ns;
    real best;
    real offset;
    real distance;
    rise_ns = rx_start_ns + (rise_edge_of(fr_done) - 1) * rx_period;
    edge_ns = PCLK_PHASE + $ceil(($realtime + 2.0 - PCLK_PHASE) / PCLK_PERIOD) * PCLK_PERIOD;
    best    = 2.0;
    best_ns = edge_ns;
    for (int i = 0; i < 10; i++) begin
      offset   = (edge_ns + i * PCLK_PERIOD - rise_ns) / (4.0 * rx_period);
      offset   = offset - $floor(offset);
      distance = (offset > phase) ? offset - phase : phase - offset;
      if (distance > 0.5) distance = 1.0 - distance;
      if (distance < best) begin
        best    = distance;
        best_ns = edge_ns + i * PCLK_PERIOD;
      end
    end
    #(best_ns - 2.0 - $realtime);
  endtask

  task automatic read_across_presetn(input logic [15:0] cut_address, input logic [15:0] address, input real end_ns,
                                     input int lead, output logic [31:0] data, output bit error, output bit aborted,
                                     output bit hung);
    logic [31:0] unused;
    bit          unused_error;
    bit          cut;
    bit          done;
    real         setup_ns;

    // Read cut by presetn
    setup_ns = end_ns - (lead + 9) * PCLK_PERIOD;
    if (setup_ns - 5.0 > $realtime) #(setup_ns - 5.0 - $realtime);
    fork
      apb_transfer(1'b0, cut_address, '0, 4'b0000, unused, unused_error, cut);
      begin
        repeat (5) @(posedge pclk);
        #(0.5);
        apb_reset(apb_reset_minimum());
      end
    join
    if (!cut) fail($sformatf("read of %h completed before presetn cut it", cut_address));

    // Read after presetn, under the watchdog
    done = 1'b0;
    hung = 1'b0;
    fork
      begin
        apb_transfer(1'b0, address, '0, 4'b0000, data, error, aborted);
        done = 1'b1;
      end
      begin
        for (int c = 0; c < PRESETN_READ_WAIT && !done; c++) @(posedge pclk);
        if (!done) begin
          hung = 1'b1;
          apb_reset(apb_reset_minimum());
        end
      end
    join
    apb_idle(2);
  endtask

  // Old or new word of its own address
  task automatic judge_read_across_presetn(input string unit, input int lead, input logic [15:0] cut_address,
                                           input logic [15:0] address, input logic [31:0] data, input bit error,
                                           input bit aborted, input bit hung, input logic [31:0] old_word,
                                           input logic [31:0] new_word, input logic [31:0] cut_word,
                                           inout int own);
    string text;
    text = $sformatf("%s read of %h after presetn cut a read of %h, started %0d pclk cycles before the nominal end",
                     unit, address, cut_address, lead);
    if (hung) begin
      fail($sformatf("%s: never completed (no apb_pready in %0d pclk cycles), presetn pulsed to free it", text,
                     PRESETN_READ_WAIT));
    end else if (aborted) begin
      fail($sformatf("%s: aborted", text));
    end else if (error) begin
      fail($sformatf("%s: PSLVERR", text));
    end else if (data !== old_word && data !== new_word) begin
      fail($sformatf("%s: returned %h, expected the old %h or the new %h (new word of %h: %h)", text, data,
                     old_word, new_word, cut_address, cut_word));
    end else begin
      own++;
    end
  endtask

  task automatic eye_reads_across_presetn();
    logic [15:0] cut_addresses [3] = '{EYE_UPPER_BASE + 16'(8 * 114), EYE_LOWER_BASE + 16'(8 * 114),
                                        EYE_UPPER_BASE + 16'(8 * 114)};
    logic [15:0] addresses     [3] = '{EYE_LOWER_BASE + 16'(8 * 50), EYE_UPPER_BASE + 16'(8 * 50),
                                        EYE_UPPER_BASE + 16'(8 * 50)};
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] cut_word;
    logic [31:0] data;
    logic [31:0] status;
    bit          error;
    bit          aborted;
    bit          hung;
    int          own;
    int          pick;
    int          lead;
    real         end_ns;

    own = 0;
    apb_write(ADDR_EYE_DWELL, 32'd1);
    for (int trial = 0; trial < 4 * PRESETN_LEADS; trial++) begin
      lead = trial % PRESETN_LEADS;
      pick = trial % 3;
      apb_read(addresses[pick], old_word);
      wait_pclk_phase(0.25 * (trial / PRESETN_LEADS));
      apb_write(ADDR_EYE_CTRL, 32'h1);
      end_ns = transfer_end_ns + 128.0 * 4.0 * rx_period;
      read_across_presetn(cut_addresses[pick], addresses[pick], end_ns, lead, data, error, aborted, hung);
      do begin
        apb_read(ADDR_EYE_CTRL, status);
      end while (!status[9] && $realtime < end_ns + 2000.0);
      if (!status[9]) fail($sformatf("eye sweep with a read across presetn not done, EYE_CTRL %h", status));
      apb_read(addresses[pick], new_word);
      apb_read(cut_addresses[pick], cut_word);
      judge_read_across_presetn("eye", lead, cut_addresses[pick], addresses[pick], data, error, aborted, hung,
                                old_word, new_word, cut_word, own);
    end
    $display("eye reads after presetn: %0d of %0d returned their own word (dwell 1, leads 0 to %0d, four phases)", own,
             4 * PRESETN_LEADS, PRESETN_LEADS - 1);
  endtask

  task automatic capture_reads_across_presetn();
    logic [15:0] cut_addresses [2] = '{CAPTURE_BASE + 16'(8 * 99), CAPTURE_BASE + 16'h800 + 16'(8 * 96)};
    logic [15:0] addresses     [2] = '{CAPTURE_BASE + 16'h1800 + 16'(8 * 103), CAPTURE_BASE + 16'h1000 + 16'(8 * 102)};
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] cut_word;
    logic [31:0] data;
    bit          error;
    bit          aborted;
    bit          hung;
    int          own;
    int          pick;
    int          lead;
    real         end_ns;
    real         shift;

    own = 0;
    source_mode = SOURCE_TAGGED;

    // Moved clk_rx
    // A read that reaches clk_div2 at the edge where the cut read is served
    // lies between pclk edges, so clk_rx is held back by up to one clk_div4
    // cycle in eighths of a clk_rx cycle once the capture has started. pclk
    // keeps its period.
    for (int trial = 0; trial < 3 * RX_SHIFTS; trial++) begin
      lead  = 5 + trial % 3;
      shift = rx_period * (RX_SHIFTS - 1 - trial / 3) / 8.0;
      pick  = trial % 2;
      apb_read(addresses[pick], old_word);
      apb_write(ADDR_CAP_CTRL, 32'h100);
      wait_pclk_phase(0.0);
      apb_write(ADDR_CAP_CTRL, 32'h1);
      end_ns = transfer_end_ns + 256.0 * 2.0 * rx_period + shift;
      #(20.0);
      rx_start_ns += shift;
      read_across_presetn(cut_addresses[pick], addresses[pick], end_ns, lead, data, error, aborted, hung);
      poll_capture(32'h4, "capture with a read across presetn");
      apb_read(addresses[pick], new_word);
      apb_read(cut_addresses[pick], cut_word);
      judge_read_across_presetn("capture", lead, cut_addresses[pick], addresses[pick], data, error, aborted, hung,
                                old_word, new_word, cut_word, own);
    end
    $display("capture reads after presetn: %0d of %0d returned their own word (leads 5 to 7, clk_rx held back 0 to %0.3f cycles)",
             own, 3 * RX_SHIFTS, (RX_SHIFTS - 1) / 8.0);

    // Four phases
    own = 0;
    for (int trial = 0; trial < 4 * PRESETN_LEADS; trial++) begin
      lead = trial % PRESETN_LEADS;
      pick = trial % 2;
      apb_read(addresses[pick], old_word);
      apb_write(ADDR_CAP_CTRL, 32'h100);
      wait_pclk_phase(0.25 * (trial / PRESETN_LEADS));
      apb_write(ADDR_CAP_CTRL, 32'h1);
      end_ns = transfer_end_ns + 256.0 * 2.0 * rx_period;
      read_across_presetn(cut_addresses[pick], addresses[pick], end_ns, lead, data, error, aborted, hung);
      poll_capture(32'h4, "capture with a read across presetn");
      apb_read(addresses[pick], new_word);
      apb_read(cut_addresses[pick], cut_word);
      judge_read_across_presetn("capture", lead, cut_addresses[pick], addresses[pick], data, error, aborted, hung,
                                old_word, new_word, cut_word, own);
    end
    $display("capture reads after presetn: %0d of %0d returned their own word (leads 0 to %0d, four phases)", own,
             4 * PRESETN_LEADS, PRESETN_LEADS - 1);
    source_mode = SOURCE_ZERO;
  endtask

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  int scratch [256];

  // A core reset that meets one APB access. The access must complete once,
  // with its effect or with PSLVERR and none. Offsets below zero put the
  // reset ahead of the setup phase.
  task automatic reset_meets_access(input real offset_ns, input real low_ns, input bit write, input int entry);
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          count;
    real         risen;
    real         done;
    address = THRESHOLDS_BASE + 16'(4 * entry);
    value   = next_random(random_state) & 32'h07FF_FFFF;
    count   = release_count;
    apb_idle(4);
    fork
      begin
        #(3.0 * PCLK_PERIOD + offset_ns);
        rst_n = 1'b0;
        #(low_ns);
        rst_n = 1'b1;
        risen = $realtime;
      end
      begin
        apb_idle(3);
        apb_transfer(write, address, value, 4'b1111, data, error, aborted);
        done = $realtime;
      end
    join
    wait_release(count, $sformatf("reset %0.1f ns into an access", offset_ns));

    // DRAIN waits for the crossing, so a long reset never stalls an access
    if (low_ns > 500.0 && done > risen) begin
      fail($sformatf("access at reset offset %0.1f ns completed only after rst_n rose", offset_ns));
    end
    apb_idle(6);
    if (write) begin
      apb_read(address, data);
      if (!error && data !== value) begin
        fail($sformatf("write at reset offset %0.1f ns completed without PSLVERR but memory holds %h, not %h",
                       offset_ns, data, value));
      end
      if (error && data !== 32'(scratch[entry])) begin
        fail($sformatf("write at reset offset %0.1f ns failed but memory holds %h, not %h", offset_ns, data,
                       scratch[entry]));
      end
      if (!error) scratch[entry] = int'(value);
    end else if (!error && data !== 32'(scratch[entry])) begin
      fail($sformatf("read at reset offset %0.1f ns returned %h, expected %h", offset_ns, data, scratch[entry]));
    end

    // A repeat would land on this write
    value = next_random(random_state) & 32'h07FF_FFFF;
    apb_write(address, value);
    apb_idle(20);
    apb_expect(address, value, '1, $sformatf("access repeated after reset offset %0.1f ns", offset_ns));
    scratch[entry] = int'(value);
  endtask

  // Back-to-back writes from the rising edge of a reset: each completes,
  // a failed one has no effect, and once one succeeds all do.
  task automatic accesses_after_reset(input bit core, input string what);
    logic [31:0] values [12];
    logic [31:0] data;
    bit          error [12];
    bit          aborted;
    bit          succeeded;
    real         released;
    real         first_ok;
    released  = $realtime;
    succeeded = 1'b0;
    first_ok  = -1.0;
    apb_free_time = $realtime;
    for (int i = 0; i < 12; i++) begin
      values[i] = next_random(random_state) & 32'h07FF_FFFF;
      apb_transfer(1'b1, THRESHOLDS_BASE + 16'(4 * (210 + i)), values[i], 4'b1111, data, error[i], aborted);
      if (aborted) fail($sformatf("%s: access %0d aborted", what, i));
      if (!error[i] && !succeeded) begin
        succeeded = 1'b1;
        first_ok  = $realtime;
      end
      if (error[i] && succeeded) fail($sformatf("%s: access %0d failed after an earlier one succeeded", what, i));
      if (error[i] && !core) fail($sformatf("%s: access %0d failed after presetn", what, i));
    end
    if (!succeeded) begin
      fail($sformatf("%s: no access succeeded", what));
    end else begin
      $display("%s: first good access completed %0.1f ns after the reset ended", what, first_ok - released);
    end
    apb_idle(4);
    for (int i = 0; i < 12; i++) begin
      apb_read(THRESHOLDS_BASE + 16'(4 * (210 + i)), data);
      if (!error[i] && data !== values[i]) fail($sformatf("%s: access %0d has no effect", what, i));
      if (error[i] && data !== 32'(scratch[210 + i])) fail($sformatf("%s: failed access %0d had an effect", what, i));
      if (!error[i]) scratch[210 + i] = int'(values[i]);
    end
  endtask

  task automatic init_scratch();
    for (int i = 200; i < 256; i++) begin
      scratch[i] = int'(next_random(random_state) & 32'h07FF_FFFF);
      apb_write(THRESHOLDS_BASE + 16'(4 * i), 32'(scratch[i]));
    end
  endtask

  // Long reset released at a chosen phase of clk_rx
  task automatic long_core_reset(input real fall_phase, input real rise_phase, input real low_ns);
    int count;
    count = release_count;
    @(posedge clk_rx);
    #(fall_phase * rx_period);
    rst_n = 1'b0;
    #(low_ns);
    @(posedge clk_rx);
    #(rise_phase * rx_period);
    rst_n = 1'b1;
    wait_release(count, "long core reset");
    if (restart_edge != rst_rise_edge + 1 + RELEASE_EDGES) begin
      fail($sformatf("divided clocks first rise at edge %0d, %0d edges after rst_n was sampled high (expected %0d)",
                     restart_edge, restart_edge - rst_rise_edge - 1, RELEASE_EDGES));
    end
    if (held_edges != 3) begin
      fail($sformatf("fr_clk low for %0d edges before the restart, expected 3 with one edge in HOLD", held_edges));
    end
  endtask

  // Minimum pulse from a clk_rx or pclk edge. The APB slave can see the core
  // reset state no earlier than the second pclk rise after rst_n falls. Its
  // report then passes two clk_rx flops, and HOLD, START and the first rise
  // take one edge each, so the divided clocks first rise at least 4 edges
  // after the first clk_rx edge that follows that pclk rise.
  localparam int REPORT_EDGES = 4;

  task automatic minimum_core_reset(input bit after_pclk, input real delay_ns);
    int count;
    int report_edge;
    count = release_count;
    if (after_pclk) begin
      @(posedge pclk);
    end else begin
      @(posedge clk_rx);
    end
    #(delay_ns);
    fork
      begin
        rst_n = 1'b0;
        #(core_reset_minimum());
        rst_n = 1'b1;
      end
      begin
        repeat (2) @(posedge pclk);
        @(posedge clk_rx);
        report_edge = rx_edge;
      end
    join
    wait_release(count, "minimum core reset");
    if (restart_edge < report_edge + REPORT_EDGES) begin
      fail($sformatf("divided clocks first rise at edge %0d, before edge %0d, the earliest after the APB slave reports",
                     restart_edge, report_edge + REPORT_EDGES));
    end
    if (after_pclk) begin
      $display("minimum core reset %0.2f ns after pclk: first rise %0d edges after the earliest allowed",
               delay_ns, restart_edge - report_edge - REPORT_EDGES);
    end
  endtask

  task automatic play_generated(input string name, input int bursts, input int los_percent, input int late_percent,
                                input int max_signal);
    generate_case(name, bursts, los_percent, late_percent, max_signal);
    play_case();
  endtask

  // Core reset in the middle of a burst while an APB read is in flight
  task automatic abort_with_core_reset(input string name);
    int          abort_at;
    int          count;
    int          onu;
    int          group_count;
    logic [63:0] expected;
    logic [63:0] stats;
    logic [31:0] data;
    bit          error;
    bit          aborted;

    generate_case(name, 2, 0, 0, 400);
    abort_at = plan_start[1] + 3 + 12;
    if (plan_last_group[1] < 20) begin
      abort_at = plan_start[1] + 3 + plan_last_group[1] / 2;
    end
    abort_cycle = abort_at;
    $display("%s: rst_n at cycle %0d, group %0d of the second burst", name, abort_at, abort_at - plan_start[1] - 3);
    perform_config();
    count = release_count;
    fork
      play_traffic();
      begin
        while (!t0_chosen) @(t0_seen);
        wait_rise(case_t0 + abort_at - 2);
        apb_transfer(1'b0, ADDR_PREAMBLE, '0, 4'b0000, data, error, aborted);
        if (!error && data !== config_data[1]) begin
          fail($sformatf("%s: read across the core reset gave %h", name, data));
        end
      end
      begin
        while (!t0_chosen) @(t0_seen);
        wait_rise(case_t0 + abort_at - 1);
        #(1.3);
        rst_n = 1'b0;
        #(12.0);
        rst_n = 1'b1;
      end
    join
    drop_announcements();
    source_mode = SOURCE_ZERO;
    wait_release(count, name);
    fe_current = 0;

    // Registers reset, memories kept, the cut burst never written back
    apb_expect(ADDR_STATUS, 32'h0, '1, {name, ": STATUS after core reset"});
    apb_expect(ADDR_PREAMBLE, 32'd64, '1, {name, ": PREAMBLE after core reset"});
    apb_expect(ADDR_LOOP, LOOP_RESET, '1, {name, ": LOOP after core reset"});
    for (int i = 0; i < 2; i++) begin
      onu = plan_onu[i];
      expected = stats_snapshot[onu];
      if (plan_onu[0] == onu) begin
        group_count = plan_last_group[0] + 1;
        expected[15:0]  = saturating_add(expected[15:0], 1);
        expected[63:48] = 16'(group_count);
      end
      read64(STATS_BASE + 16'(8 * onu), stats);
      if (stats !== expected) begin
        fail($sformatf("%s: statistics of ONU %0d %h, expected %h", name, onu, stats, expected));
      end
      onu_stats[onu] = expected;
      apb_expect(THRESHOLDS_BASE + 16'(4 * onu), thresholds_entry(onu), '1, {name, ": thresholds kept"});
    end
  endtask

  // Core reset just before a write-back. ONU 3 runs with every loop on and
  // ends at the start of ONU 4 (S' = S + 30) or by loss of signal. rst_n is
  // then first sampled low 8 to 3 edges ahead of the clk_div4 edge L that
  // loads the write-back register. Each entry must afterwards hold its
  // presets or the whole end value, which a trial without the reset gives.
  localparam int WRITE_BACK_LEAD  = 16;
  localparam int WRITE_BACK_WORDS = 192;
  localparam int WRITE_BACK_DARK  = 48;
  localparam int WRITE_BACK_LOS   = 4;

  // Precoded duobinary at amplitude 18 with up to 3 of noise, the same in
  // every trial
  task automatic duobinary_words(input int count);
    logic [31:0] state;
    bit          previous;
    bit          current;
    int          level;
    state    = 32'h5EED_0003;
    previous = 1'b0;
    for (int n = 0; n < count; n++) begin
      for (int s = 0; s < 20; s++) begin
        void'(next_random(state));
        current = state[7] ^ previous;
        level   = int'(current) + int'(previous) - 1;
        case_word[n][6*s +: 6] = 6'(18 * level + int'(state[17:16]) - int'(state[19:18]));
        previous = current;
      end
    end
    case_word_count = count;
  endtask

  task automatic write_back_trial(input bit by_loss, input bit with_reset, input int lead,
                                  output logic [63:0] taps, output logic [31:0] thresholds);
    int count;
    int id;
    int transfer;
    int start;
    int start_edge;
    int load;
    int load_edge;

    // Same state ahead of every trial
    core_reset(100.0);
    source_mode = SOURCE_ZERO;
    fe_current  = 0;
    apb_idle(6);
    apb_write(ADDR_LOOP, 32'h000F_2232);
    apb_write(ADDR_PREAMBLE, 32'd2);
    apb_write(ADDR_LOS_COUNT, by_loss ? 32'(WRITE_BACK_LOS) : 32'd0);
    load_onu(3);
    duobinary_words(WRITE_BACK_LEAD + (by_loss ? WRITE_BACK_DARK : WRITE_BACK_WORDS));

    // ONU 4 presented from the edge after ONU 3's transfer
    id = ann_posted;
    post_announcement(3, 6, fr_done + 1);
    if (!by_loss) post_announcement(4, 35, fr_done + 1);
    while (ann_transferred <= id) @(fr_sampled);
    transfer       = queue_transfer[id];
    start          = transfer + 6;
    start_edge     = rise_edge_of(transfer) + 4 * 6;
    case_base_edge = start_edge - WRITE_BACK_LEAD;
    source_mode    = SOURCE_CASE;
    if (by_loss) begin
      load = start + 3 + (WRITE_BACK_DARK + WRITE_BACK_LOS - 1) / 4 + 3;
    end else begin
      load = start + 33;
      while (ann_transferred <= id + 1) @(fr_sampled);
      if (queue_transfer[id + 1] != start + 4) begin
        fail($sformatf("write-back trial: ONU 4 transferred at S%s, expected S+4",
                       signed_text(queue_transfer[id + 1] - start)));
      end
    end
    load_edge = start_edge + 4 * (load - start);

    // rst_n first sampled at edge 4L + lead, or no reset
    if (with_reset) begin
      count = release_count;
      while (rx_edge < load_edge + lead - 1) @(posedge clk_rx);
      if (rx_edge != load_edge + lead - 1) begin
        fail($sformatf("write-back trial: clk_rx edge %0d passed before the reset", load_edge + lead - 1));
      end
      #(0.3 * rx_period);
      rst_n = 1'b0;
      #(6.0 * rx_period);
      rst_n = 1'b1;
      wait_release(count, "core reset before a write-back");
      source_mode = SOURCE_ZERO;
      fe_current  = 0;
      apb_idle(6);
    end else begin
      wait_rise(load + 8);
      if (by_loss && seen_fr[(load - 3) % HISTORY][82] !== 1'b1) begin
        fail($sformatf("write-back trial: ONU 3 not ended by loss of signal at group %0d", load - 3 - start - 3));
      end
      if (!by_loss && seen_fr[(start + 33) % HISTORY][81] !== 1'b1) begin
        fail("write-back trial: ONU 4 not started at S + 30");
      end
    end
    read64(TAPS_BASE + 16'(8 * 3), taps);
    apb_read(THRESHOLDS_BASE + 16'(4 * 3), thresholds);
  endtask

  function automatic string entry_source(input logic [63:0] value, input logic [63:0] presets,
                                         input logic [63:0] end_value);
    if (value === presets) return "presets";
    if (value === end_value) return "end value";
    return "neither";
  endfunction

  task automatic reset_before_write_back(input bit by_loss);
    logic [63:0] preset_taps;
    logic [63:0] end_taps;
    logic [63:0] taps;
    logic [31:0] preset_thresholds;
    logic [31:0] end_thresholds;
    logic [31:0] thresholds;
    string       what;

    what = by_loss ? "loss of signal" : "the next start";
    preset_taps       = taps_entry(3);
    preset_thresholds = thresholds_entry(3);
    // End values
    write_back_trial(by_loss, 1'b0, 0, end_taps, end_thresholds);
    $display("write-back after %s with no core reset: taps %h to %h, thresholds %h to %h", what, preset_taps,
             end_taps, preset_thresholds, end_thresholds);
    if (end_taps === preset_taps || end_thresholds === preset_thresholds) begin
      fail($sformatf("write-back after %s: an end value equals its presets, so the trials cannot tell them apart",
                     what));
    end

    // Resets from 4L - 8 to 4L - 3
    for (int lead = -8; lead <= -3; lead++) begin
      write_back_trial(by_loss, 1'b1, lead, taps, thresholds);
      $display("core reset first sampled at 4L%0d, write-back after %s: taps %s, thresholds %h (%s)", lead, what,
               entry_source(taps, preset_taps, end_taps), thresholds,
               entry_source(64'(thresholds), 64'(preset_thresholds), 64'(end_thresholds)));
      if (taps !== preset_taps && taps !== end_taps) begin
        fail($sformatf("core reset first sampled at 4L%0d, write-back after %s: ONU 3 taps %h, expected the presets %h or the end value %h",
                       lead, what, taps, preset_taps, end_taps));
      end
      if (thresholds !== preset_thresholds && thresholds !== end_thresholds) begin
        fail($sformatf("core reset first sampled at 4L%0d, write-back after %s: ONU 3 thresholds %h, expected the presets %h or the end value %h",
                       lead, what, thresholds, preset_thresholds, end_thresholds));
      end
    end
  endtask

  task automatic test_reset_core();
    int transfer;
    int restart;
    int first_rise;
    real phases [6] = '{0.07, 0.21, 0.38, 0.55, 0.71, 0.93};

    start_up(200.0, 100.0);
    init_scratch();
    set_onu(0, 64, 0, 0, 8, -8, 9, 100);
    load_onu(0);

    // Release timing after long resets
    for (int i = 0; i < 3; i++) begin
      long_core_reset(phases[i], phases[5 - i], 300.0);
    end

    // Announcement in the first cycle after the reset
    long_core_reset(0.5, 0.5, 200.0);
    restart    = restart_edge;
    first_rise = fr_done;
    while (first_rise > 0 && rise_edge_of(first_rise) > restart) first_rise--;
    if (rise_edge_of(first_rise) != restart || fr_done != first_rise + 2) begin
      fail($sformatf("restart at edge %0d not the fr_clk rise two before the last sampled", restart));
    end
    post_announcement(0, 9, first_rise + 4);
    wait_rise(first_rise + 3);
    if (seen_ready[(first_rise + 2) % HISTORY] !== 1'b0 || seen_ready[(first_rise + 3) % HISTORY] !== 1'b1) begin
      fail("mac_ann_ready not low after edge 8 and high after edge 12 of the restart");
    end
    while (ann_transferred < ann_posted) @(fr_sampled);
    transfer = queue_transfer[ann_transferred - 1];
    if (transfer != first_rise + 4) begin
      fail($sformatf("announcement first valid at edge 16 transferred %0d cycles later", transfer - first_rise - 4));
    end
    wait_rise(transfer + 9 + 6);
    for (int k = transfer + 1; k < transfer + 9 - 2; k++) begin
      if (seen_fe[k % HISTORY] !== 12'h0) fail($sformatf("fe_ codes before the first switch: %h", seen_fe[k % HISTORY]));
    end
    for (int k = transfer + 9 - 2; k <= transfer + 9 + 2; k++) begin
      if (seen_fe[k % HISTORY] !== {1'b0, 7'd100, 4'd9}) begin
        fail($sformatf("fe_ codes %h at start plus %0d, expected the presets of ONU 0", seen_fe[k % HISTORY],
                       k - transfer - 9));
      end
    end
    if (seen_fr[(transfer + 9 + 2) % HISTORY][80] !== 1'b0 || seen_fr[(transfer + 9 + 3) % HISTORY][81:80] !== 2'b11) begin
      fail("first burst after the reset not framed at start + 3");
    end

    // Accesses from the end of a reset
    @(posedge pclk);
    #(2.0);
    rst_n = 1'b0;
    #(150.0);
    begin
      int count;
      count = release_count;
      rst_n = 1'b1;
      accesses_after_reset(1'b1, "accesses from the end of a core reset");
      wait_release(count, "accesses after reset");
    end

    // Minimum-length pulses at clk_rx phases, then just after pclk rises
    for (int i = 0; i < 9; i++) begin
      apb_write(ADDR_PREAMBLE, 32'd99);
      if (i < 6) begin
        minimum_core_reset(1'b0, phases[i] * rx_period);
      end else begin
        minimum_core_reset(1'b1, 0.05 + 0.35 * (i - 6));
      end
      apb_idle(6);
      apb_expect(ADDR_PREAMBLE, 32'd64, '1, "PREAMBLE after a minimum-length core reset");
    end

    // Mid-traffic, then traffic again
    set_pool(3, 4);
    onu_pool[0] = 0;
    abort_with_core_reset("core reset in a burst");
    play_generated("traffic after core reset", 4, 40, 25, 120);

    // Each cycle of an access, several clk_rx phases
    for (int p = -3; p < 11; p++) begin
      for (int f = 0; f < 3; f++) begin
        reset_meets_access(p * PCLK_PERIOD + 10.0 * phases[2 * f + (p & 1)] , (f == 1) ? 600.0 : core_reset_minimum(),
                           (f != 2), 200 + ((p + 3) * 3 + f) % 10);
      end
    end

    // Write-back at the next start, then after loss of signal
    set_onu(3, 64, 0, 0, 9, -9, 8, 64);
    set_onu(4, 64, 0, 0, 9, -9, 6, 30);
    load_onu(4);
    reset_before_write_back(1'b0);
    reset_before_write_back(1'b1);
  endtask

  // --------------------------------------------------------------------------
  // APB reset
  // --------------------------------------------------------------------------

  task automatic apb_reset(input real low_ns);
    presetn = 1'b0;
    #(low_ns);
    presetn = 1'b1;
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    logic [31:0] value;
    bit          error;
    bit          aborted;
    int          count;
    real         phases [4] = '{0.5, 3.3, 6.1, 8.8};

    start_up(200.0, 100.0);
    init_scratch();

    // Traffic goes on through presetn, which also cuts an access
    set_pool(40, 4);
    generate_case("presetn in traffic", 5, 30, 20, 150);
    perform_config();
    fork
      play_traffic();
      begin
        while (!t0_chosen) @(t0_seen);
        wait_rise(case_t0 + plan_start[0] + 6);
        apb_reset(apb_reset_minimum());
        wait_rise(case_t0 + plan_transfer[1] - 12);
        fork
          apb_transfer(1'b0, ADDR_LOOP, '0, 4'b0000, data, error, aborted);
          begin
            #(25.0);
            apb_reset(200.0);
          end
        join
        if (!aborted) fail("presetn did not cut the access in flight");
        apb_expect(ADDR_LOOP, config_data[2], '1, "LOOP kept through presetn");
        apb_expect(ADDR_PREAMBLE, config_data[1], '1, "PREAMBLE kept through presetn");
      end
    join
    perform_reads();

    // Minimum length, access in the first cycle after
    for (int i = 0; i < 4; i++) begin
      @(posedge pclk);
      #(phases[i]);
      apb_reset(apb_reset_minimum());
      accesses_after_reset(1'b0, $sformatf("access right after a minimum presetn, phase %0.1f ns", phases[i]));
    end

    // presetn in each pclk cycle of an access
    for (int p = 0; p < 12; p++) begin
      for (int f = 0; f < 2; f++) begin
        value = next_random(random_state) & 32'h07FF_FFFF;
        apb_idle(2);
        fork
          apb_transfer(1'b1, THRESHOLDS_BASE + 16'(4 * (200 + p)), value, 4'b1111, data, error, aborted);
          begin
            #(p * PCLK_PERIOD + phases[2 * f + (p & 1)]);
            apb_reset((f == 0) ? apb_reset_minimum() : 55.0);
          end
        join
        if (!aborted && error) fail($sformatf("write %0d cycles before presetn failed", p));
        apb_idle(3);
        apb_read(THRESHOLDS_BASE + 16'(4 * (200 + p)), data);
        if (!aborted && data !== value) fail($sformatf("write completed before presetn, memory holds %h", data));
        if (aborted && data !== value && data !== 32'(scratch[200 + p])) begin
          fail($sformatf("write cut by presetn left %h, neither old %h nor new %h", data, scratch[200 + p], value));
        end
        scratch[200 + p] = int'(data);
        value = next_random(random_state) & 32'h07FF_FFFF;
        apb_write(THRESHOLDS_BASE + 16'(4 * (200 + p)), value);
        apb_expect(THRESHOLDS_BASE + 16'(4 * (200 + p)), value, '1, "write after presetn in an access");
        scratch[200 + p] = int'(value);
      end
    end

    // Minimum rst_n while presetn holds the slave, so DRAIN lasts its 16 edges
    for (int i = 0; i < 3; i++) begin
      apb_write(ADDR_PREAMBLE, 32'd321);
      count = release_count;
      presetn = 1'b0;
      #(60.0);
      @(posedge clk_rx);
      #(phases[i] * 0.1 * rx_period);
      rst_n = 1'b0;
      #(core_reset_minimum());
      rst_n = 1'b1;
      wait_release(count, "rst_n in presetn");
      presetn = 1'b1;
      apb_idle(4);
      apb_expect(ADDR_PREAMBLE, 32'd64, '1, "PREAMBLE after rst_n in presetn");
    end

    // presetn and rst_n together
    for (int i = 0; i < 3; i++) begin
      apb_write(ADDR_PREAMBLE, 32'd321);
      count = release_count;
      @(posedge clk_rx);
      #(0.3);
      rst_n   = 1'b0;
      presetn = 1'b0;
      case (i)
        0: begin
          fork
            begin #(core_reset_minimum()); rst_n = 1'b1; end
            begin #(apb_reset_minimum()); presetn = 1'b1; end
          join
        end
        1: begin
          #(300.0);
          presetn = 1'b1;
          #(80.0);
          @(posedge clk_rx);
          #(0.4);
          rst_n = 1'b1;
        end
        default: begin
          #(300.0);
          @(posedge clk_rx);
          #(0.2);
          rst_n = 1'b1;
          #(120.0);
          presetn = 1'b1;
        end
      endcase
      wait_release(count, "presetn and rst_n together");
      if (i != 0 && restart_edge != rst_rise_edge + 1 + RELEASE_EDGES) begin
        fail($sformatf("divided clocks first rise %0d edges after rst_n was sampled high (expected %0d)",
                       restart_edge - rst_rise_edge - 1, RELEASE_EDGES));
      end
      if (presetn !== 1'b1) @(posedge presetn);
      apb_idle(4);
      apb_expect(ADDR_PREAMBLE, 32'd64, '1, "PREAMBLE after presetn and rst_n together");
    end
    fe_current = 0;

    set_pool(41, 3);
    play_generated("traffic after both resets", 4, 40, 20, 100);
  endtask

  // --------------------------------------------------------------------------
  // Random traffic
  // --------------------------------------------------------------------------

  bit traffic_done = 1'b0;

  // APB accesses beside the traffic that cannot change it
  task automatic background_accesses();
    logic [31:0] data;
    logic [31:0] value;
    bit          error;
    bit          aborted;
    int          pick;
    int          onu;
    int          entry;
    while (!traffic_done) begin
      apb_idle(random_range(0, 6));
      if (traffic_done) break;
      pick = random_range(0, 5);
      case (pick)
        0: begin
          apb_transfer(1'b0, ADDR_ID, '0, 4'b0000, data, error, aborted);
          if (!aborted && (error || data[31:8] !== 24'h524401)) fail($sformatf("background ID read %h", data));
        end
        1: begin
          apb_transfer(1'b0, ADDR_LOS_COUNT, '0, 4'b0000, data, error, aborted);
          if (!aborted && (error || data !== 32'(generated_los_count))) fail($sformatf("background LOS_COUNT read %h", data));
        end
        2: begin
          onu = plan_onu[random_range(0, plan_count - 1)];
          apb_transfer(1'b0, THRESHOLDS_BASE + 16'(4 * onu), '0, 4'b0000, data, error, aborted);
          if (!aborted && (error || data !== thresholds_entry(onu))) begin
            fail($sformatf("background thresholds read of ONU %0d gave %h", onu, data));
          end
        end
        3: begin
          entry = random_range(240, 255);
          value = next_random(random_state) & 32'h07FF_FFFF;
          apb_transfer(1'b1, THRESHOLDS_BASE + 16'(4 * entry), value, 4'b1111, data, error, aborted);
          if (!aborted) begin
            apb_transfer(1'b0, THRESHOLDS_BASE + 16'(4 * entry), '0, 4'b0000, data, error, aborted);
            if (!aborted && (error || data !== value)) fail($sformatf("background scratch entry %0d read %h", entry, data));
          end
        end
        4: begin
          value = next_random(random_state) & 32'hFFFF;
          apb_transfer(1'b1, ADDR_EYE_DWELL, value, 4'b1111, data, error, aborted);
          if (!aborted) begin
            apb_transfer(1'b0, ADDR_EYE_DWELL, '0, 4'b0000, data, error, aborted);
            if (!aborted && (error || data !== value)) fail($sformatf("background EYE_DWELL read %h", data));
          end
        end
        default: begin
          onu = plan_onu[random_range(0, plan_count - 1)];
          apb_transfer(1'b0, TAPS_BASE + 16'(8 * onu), '0, 4'b0000, data, error, aborted);
          if (!aborted) apb_transfer(1'b0, TAPS_BASE + 16'(8 * onu) + 16'd4, '0, 4'b0000, value, error, aborted);
          if (!aborted && {value, data} !== taps_entry(onu)) begin
            fail($sformatf("background taps read of ONU %0d gave %h", onu, {value, data}));
          end
        end
      endcase
    end
  endtask

  task automatic random_segment(input int index);
    int  bursts;
    int  pulse_at;
    bit  pulse;
    int  late;
    int  lost;
    set_pool(random_range(0, 199), random_range(2, 6));
    if (chance(30)) onu_pool[0] = 0;
    bursts = random_range(3, 8);
    generate_case($sformatf("random segment %0d", index), bursts, random_range(20, 60), random_range(0, 40),
                  random_range(8, 300));
    perform_config();
    traffic_done = 1'b0;
    pulse    = chance(60);
    pulse_at = random_range(0, case_cycles - 1);
    late     = 0;
    lost     = 0;
    for (int i = 0; i < plan_count; i++) begin
      late += plan_late[i];
      lost += plan_by_los[i];
    end
    $display("random segment %0d: %0d cycles, %0d bursts, %0d late, %0d ended by loss of signal, LOS_COUNT %0d%s",
             index, case_cycles, plan_count, late, lost, generated_los_count,
             pulse ? $sformatf(", presetn at cycle %0d", pulse_at) : "");
    fork
      begin
        play_traffic();
        traffic_done = 1'b1;
      end
      background_accesses();
      if (pulse) begin
        while (!t0_chosen) @(t0_seen);
        wait_rise(case_t0 + pulse_at);
        #(random_range(0, 9999) / 1000.0);
        apb_reset(apb_reset_minimum() + random_range(0, 100));
      end
    join
    perform_reads();
  endtask

  task automatic random_reset_between();
    int count;
    case (random_range(0, 3))
      0: ;
      1: begin
        apb_reset(apb_reset_minimum() + random_range(0, 200));
        apb_idle(4);
      end
      2: begin
        #(random_range(0, 9999) / 1000.0);
        core_reset(core_reset_minimum() + random_range(0, 300));
        fe_current = 0;
      end
      default: begin
        count = release_count;
        #(random_range(0, 9999) / 1000.0);
        rst_n   = 1'b0;
        presetn = 1'b0;
        #(random_range(45, 300));
        presetn = 1'b1;
        #(random_range(0, 200));
        rst_n = 1'b1;
        wait_release(count, "random resets together");
        fe_current = 0;
      end
    endcase
  endtask

  task automatic test_random();
    int segments;
    start_up(random_range(41, 300) + random_range(0, 999) / 1000.0,
             random_range(0, 300) + random_range(0, 999) / 1000.0);
    init_scratch();
    segments = random_range(2, 3);
    for (int i = 0; i < segments; i++) begin
      random_segment(i);
      random_reset_between();
    end
    if (chance(50)) begin
      set_pool(random_range(0, 199), 3);
      abort_with_core_reset("random core reset in a burst");
      random_segment(segments);
    end
  endtask

  // --------------------------------------------------------------------------
  // Dispatch
  // --------------------------------------------------------------------------

  function automatic real test_watchdog_us(input string name);
    case (name)
      "workload":   return 200.0;
      "same_onu":   return 100.0;
      "offsets":    return 300.0;
      "loss":       return 100.0;
      "threshold":  return 40.0;
      "apb":        return 200.0;
      "capture":    return 400.0;
      "eye":        return 400.0;
      "reset_core": return 200.0;
      "reset_apb":  return 150.0;
      "random":     return 200.0;
      default:      return 10.0;
    endcase
  endfunction

  task automatic run_test(input string name);
    case (name)
      "workload", "same_onu", "offsets": test_model_case(name);
      "loss": begin
        test_model_case(name);
        losses_before_next_start();
      end
      "threshold":  test_threshold();
      "apb":        test_apb();
      "capture":    test_capture();
      "eye":        test_eye();
      "reset_core": test_reset_core();
      "reset_apb":  test_reset_apb();
      "random":     test_random();
      default:      fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("cases=%s", case_root));
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h2545_F491;
    if (random_state == 0) random_state = 32'h1;
    for (int i = 0; i < 256; i++) begin
      onu_loaded[i]      = 1'b0;
      onu_stats_known[i] = 1'b0;
    end
    watchdog_us = test_watchdog_us(test_name);
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
        finish_run();
      end
    join_none
    run_test(test_name);
    finish_run();
  end

endmodule
