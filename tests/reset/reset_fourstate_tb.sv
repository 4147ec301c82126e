// ============================================================================
// reset_fourstate_tb.sv  Known control outputs after minimum resets
// ============================================================================

module reset_fourstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_RX_PERIOD  = 0.804;
  localparam real PCLK_PERIOD    = 10.0;
  localparam real PCLK_PHASE     = 3.1416;
  localparam real DRIVE_DELAY    = 0.05;
  localparam real APB_DRIVE      = 1.0;
  localparam int  RST_N_EDGES    = 3;
  localparam int  PRESETN_CYCLES = 4;
  localparam int  APB_TIMEOUT    = 400;

  // A core reset completes 33 edges after rst_n is sampled high, up to 6
  // pclk cycles (75 edges) later while the APB slave has not yet seen it.
  localparam int  SETTLE_EDGES   = 160;
  localparam int  JUDGE_EDGES    = 1024;

  localparam logic [15:0] ADDR_ID       = 16'h0000;
  localparam logic [15:0] ADDR_PREAMBLE = 16'h0008;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk_rx      = 1'b0;
  logic         pclk        = 1'b0;
  logic         rst_n       = 1'b0;
  logic         presetn     = 1'b0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [15:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [3:0]   apb_pstrb   = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         fe_clk;
  logic         fr_clk;
  logic         fr_valid;
  logic         fr_burst_start;
  logic         fr_burst_end;
  logic         mac_ann_ready;
  logic [31:0]  scan_out;

  always #(CLK_RX_PERIOD / 2) clk_rx = ~clk_rx;

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  rxdsp dut (
    .clk_rx         (clk_rx),
    .scan_clk       (1'b0),
    .rst_n          (rst_n),
    .rx_sample      (120'd0),
    .fe_clk         (fe_clk),
    .fe_phase       (),
    .fe_gain        (),
    .fr_clk         (fr_clk),
    .fr_data        (),
    .fr_valid       (fr_valid),
    .fr_burst_start (fr_burst_start),
    .fr_burst_end   (fr_burst_end),
    .mac_ann_valid  (1'b0),
    .mac_ann_onu    (8'd0),
    .mac_ann_offset (16'd0),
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
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  localparam int OUTPUTS = 9;
  localparam int PHASES  = 4;

  string output_name [OUTPUTS] = '{"mac_ann_ready", "fr_valid", "fr_burst_start", "fr_burst_end",
                                   "apb_pready", "apb_pslverr", "fe_clk", "fr_clk", "scan_out"};
  string phase_name  [PHASES]  = '{"power-up", "rst_n alone", "presetn alone", "both together"};

  function automatic logic [OUTPUTS-1:0] unknown_now();
    unknown_now = {$isunknown(scan_out), $isunknown(fr_clk), $isunknown(fe_clk),
                   $isunknown(apb_pslverr), $isunknown(apb_pready), $isunknown(fr_burst_end),
                   $isunknown(fr_burst_start), $isunknown(fr_valid), $isunknown(mac_ann_ready)};
  endfunction

  // Edge n is the n-th rising edge of clk_rx after rst_n is first sampled
  // high. Outputs are read at the falling edge that follows it. Judging
  // starts once the power-up reset has completed and then runs through
  // every later reset, each of which opens a phase.
  int edge_count    = -1;
  int phase         = -1;
  bit judging       = 1'b0;
  int last_unknown  [OUTPUTS];
  int judged_bad    [PHASES][OUTPUTS];
  int judged_edges  [PHASES];
  int release_edge  [PHASES];
  int scan_out_high = 0;
  int apb_failures  = 0;

  always @(negedge clk_rx) begin : watch
    logic [OUTPUTS-1:0] unknown;
    if (edge_count >= 0) begin
      unknown = unknown_now();
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown[index]) begin
          last_unknown[index] = edge_count;
          if (judging) begin
            if (judged_bad[phase][index] == 0) begin
              $display("reset_fourstate: %s unknown at edge %0d (%s)", output_name[index], edge_count,
                       phase_name[phase]);
            end
            judged_bad[phase][index]++;
          end
        end
      end
      if (judging) begin
        judged_edges[phase]++;
        if (scan_out !== 32'd0) begin
          scan_out_high++;
        end
      end
    end
  end

  always @(posedge clk_rx) begin
    if (edge_count >= 0) begin
      edge_count++;
    end
  end

  // ==========================================================================
  // APB
  // ==========================================================================

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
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
    end while (apb_pready !== 1'b1 && waits < APB_TIMEOUT);
    read_data = apb_prdata;
    error     = apb_pslverr;
    if (waits >= APB_TIMEOUT) begin
      $display("reset_fourstate: APB access to %h never completed, FAIL", address);
      apb_failures++;
      error = 1'bx;
    end
    @(posedge pclk);
    #(APB_DRIVE);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // After every reset the core must answer normally again
  task automatic apb_round(input int value);
    logic [31:0] data;
    logic        error;
    apb_access(1'b0, ADDR_ID, 32'd0, data, error);
    $display("reset_fourstate: APB read  %h, pslverr %b, prdata %h", ADDR_ID, error, data);
    if (error !== 1'b0 || data[31:8] !== 24'h524401) begin
      $display("reset_fourstate: ID read after %s, FAIL", phase_name[phase]);
      apb_failures++;
    end
    apb_access(1'b1, ADDR_PREAMBLE, 32'(value), data, error);
    $display("reset_fourstate: APB write %h, pslverr %b", ADDR_PREAMBLE, error);
    apb_access(1'b0, ADDR_PREAMBLE, 32'd0, data, error);
    $display("reset_fourstate: APB read  %h, pslverr %b, prdata %h", ADDR_PREAMBLE, error, data);
    if (error !== 1'b0 || data !== 32'(value)) begin
      $display("reset_fourstate: PREAMBLE read back after %s, FAIL", phase_name[phase]);
      apb_failures++;
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // rst_n changes just after a falling edge, so the next rising edge is the
  // first to sample it.
  task automatic pulse_rst_n();
    @(negedge clk_rx);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    repeat (RST_N_EDGES) @(posedge clk_rx);
    @(negedge clk_rx);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
  endtask

  task automatic pulse_presetn();
    @(posedge pclk);
    #(APB_DRIVE);
    presetn = 1'b0;
    repeat (PRESETN_CYCLES) @(posedge pclk);
    #(APB_DRIVE);
    presetn = 1'b1;
  endtask

  task automatic finish_phase(input int number);
    wait (edge_count >= release_edge[number] + SETTLE_EDGES);
    judging = 1'b1;
    $display("reset_fourstate: %s, released at edge %0d, APB from edge %0d", phase_name[number],
             release_edge[number], edge_count);
    apb_round(16 + 8 * number);
    wait (edge_count >= release_edge[number] + SETTLE_EDGES + JUDGE_EDGES);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    int failures;
    int total;

    for (int index = 0; index < OUTPUTS; index++) begin
      last_unknown[index] = -1;
      for (int number = 0; number < PHASES; number++) begin
        judged_bad[number][index] = 0;
      end
    end
    for (int number = 0; number < PHASES; number++) begin
      judged_edges[number] = 0;
    end

    // Power-up: both resets asserted from time zero with both clocks
    // running, rst_n for 4 whole pclk cycles and presetn released with it
    @(posedge pclk);
    repeat (PRESETN_CYCLES) @(posedge pclk);
    #(APB_DRIVE);
    rst_n      = 1'b1;
    presetn    = 1'b1;
    edge_count = 0;
    phase      = 0;
    release_edge[0] = 0;
    finish_phase(0);

    // In operation, each reset at its minimum length
    phase = 1;
    pulse_rst_n();
    release_edge[1] = edge_count + 1;
    finish_phase(1);

    phase = 2;
    pulse_presetn();
    release_edge[2] = edge_count;
    finish_phase(2);

    phase = 3;
    fork
      pulse_rst_n();
      pulse_presetn();
    join
    release_edge[3] = edge_count;
    finish_phase(3);
    judging = 1'b0;

    failures = 0;
    $display("output          last unknown  %14s %14s %14s %14s  result", phase_name[0], phase_name[1],
             phase_name[2], phase_name[3]);
    for (int index = 0; index < OUTPUTS; index++) begin
      total = 0;
      for (int number = 0; number < PHASES; number++) begin
        total += judged_bad[number][index];
      end
      $display("%-15s %12d  %14d %14d %14d %14d  %s", output_name[index], last_unknown[index],
               judged_bad[0][index], judged_bad[1][index], judged_bad[2][index], judged_bad[3][index],
               total == 0 ? "pass" : "FAIL");
      failures += (total != 0) ? 1 : 0;
    end
    for (int number = 0; number < PHASES; number++) begin
      if (judged_edges[number] < JUDGE_EDGES) begin
        $display("reset_fourstate: %s judged on %0d edges only", phase_name[number], judged_edges[number]);
        failures++;
      end
    end
    if (scan_out_high != 0) begin
      $display("reset_fourstate: scan_out not 0 in func at %0d edges", scan_out_high);
      failures++;
    end
    failures += apb_failures;
    if (failures != 0) begin
      $display("reset_fourstate: FAIL, %0d outputs, phases and APB accesses", failures);
      $fatal(1);
    end
    $display("reset_fourstate: PASS, %0d outputs known in %0d phases of %0d edges each", OUTPUTS, PHASES,
             JUDGE_EDGES);
    $finish;
  end

endmodule
