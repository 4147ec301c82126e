// ============================================================================
// rxdsp.sv  Duobinary burst receiver top level
// ============================================================================

module rxdsp #(
  parameter int TAPS = 5
) (
  input  logic         clk_rx,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic [119:0] rx_sample,
  output logic         fe_clk,
  output logic [6:0]   fe_phase,
  output logic [3:0]   fe_gain,
  output logic         fr_clk,
  output logic [79:0]  fr_data,
  output logic         fr_valid,
  output logic         fr_burst_start,
  output logic         fr_burst_end,
  input  logic         mac_ann_valid,
  input  logic [7:0]   mac_ann_onu,
  input  logic [15:0]  mac_ann_offset,
  output logic         mac_ann_ready,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic       rx_clock;
  logic       div2_clock;
  logic       div4_clock;
  logic       apb_clock;
  logic [1:0] rx_cycle;
  logic       rst_rx;
  logic       rst_div2;
  logic       rst_div4;
  logic       rst_pclk;
  logic       rst_apb;
  logic       core_reset_pclk;
  logic       apb_blocked;
  logic       apb_request_seen;
  logic       apb_ack;

  clkrst u_clkrst (
    .clk_rx_in       (clk_rx),
    .scan_clk        (scan_clk),
    .pclk_in         (pclk),
    .test_mode       (test_mode),
    .rst_n           (rst_n),
    .presetn         (presetn),
    .apb_blocked     (apb_blocked),
    .apb_request     (apb_request_seen),
    .apb_ack         (apb_ack),
    .clk_rx          (rx_clock),
    .clk_div2        (div2_clock),
    .clk_div4        (div4_clock),
    .pclk            (apb_clock),
    .fr_clk          (fr_clk),
    .fe_clk          (fe_clk),
    .rx_cycle        (rx_cycle),
    .rst_rx          (rst_rx),
    .rst_div2        (rst_div2),
    .rst_div4        (rst_div4),
    .rst_pclk        (rst_pclk),
    .rst_apb         (rst_apb),
    .core_reset_pclk (core_reset_pclk)
  );

  // Scan stitched by the flow
  assign scan_out = 32'd0;

  // ==========================================================================
  // Signal path
  // ==========================================================================

  logic [119:0]           word;
  logic [6*(19+TAPS)-1:0] window;
  logic [9*TAPS-1:0]      taps;
  logic [159:0]           y;
  logic [18+TAPS:0]       xsign;

  align #(
    .TAPS (TAPS)
  ) u_align (
    .clk       (rx_clock),
    .rx_sample (rx_sample),
    .word      (word),
    .window    (window)
  );

  ffe #(
    .TAPS (TAPS)
  ) u_ffe (
    .clk    (rx_clock),
    .window (window),
    .taps   (taps),
    .y      (y),
    .xsign  (xsign)
  );

  logic [159:0]     z;
  logic [19:0]      dec_hi;
  logic [19:0]      dec_lo;
  logic [19:0]      error_sign;
  logic [18+TAPS:0] xsign_compare;
  logic             word_live;
  logic             word_first;
  logic             next_first;
  logic             los_fire;
  logic             los_export;
  logic [7:0]       end_th_hi;
  logic [7:0]       end_th_lo;

  logic              adapt_switch;
  logic              capture_start;
  logic              slicer_close;
  logic              slicer_switch;
  logic              switch_load;
  logic [9*TAPS-1:0] preset_taps;
  logic [7:0]        preset_th_hi;
  logic [7:0]        preset_th_lo;
  logic [3:0]        preset_gain;
  logic [6:0]        preset_phase;

  logic [11:0] preamble;
  logic [1:0]  th_step;
  logic [2:0]  lms_step;
  logic [2:0]  ph_step;
  logic [2:0]  gain_step;
  logic        th_enable;
  logic        lms_enable;
  logic        ph_enable;
  logic        gain_enable;
  logic [15:0] los_count;
  logic [15:0] eye_dwell;

  slicer #(
    .TAPS (TAPS)
  ) u_slicer (
    .clk           (rx_clock),
    .rst           (rst_rx),
    .rx_cycle      (rx_cycle),
    .y             (y),
    .xsign         (xsign),
    .close_strobe  (slicer_close),
    .switch_strobe (slicer_switch),
    .switch_load   (switch_load),
    .preset_th_hi  (preset_th_hi),
    .preset_th_lo  (preset_th_lo),
    .th_step       (th_step),
    .th_enable     (th_enable),
    .los_count     (los_count),
    .preamble      (preamble),
    .z             (z),
    .dec_hi        (dec_hi),
    .dec_lo        (dec_lo),
    .error_sign    (error_sign),
    .xsign_compare (xsign_compare),
    .word_live     (word_live),
    .word_first    (word_first),
    .next_first    (next_first),
    .los_fire      (los_fire),
    .los_export    (los_export),
    .end_th_hi     (end_th_hi),
    .end_th_lo     (end_th_lo)
  );

  logic [6:0]        code_phase;
  logic [3:0]        code_gain;
  logic [9*TAPS-1:0] end_taps;
  logic [3:0]        end_gain;
  logic [6:0]        end_phase;

  adapt #(
    .TAPS (TAPS)
  ) u_adapt (
    .clk_rx        (rx_clock),
    .clk_div2      (div2_clock),
    .clk_div4      (div4_clock),
    .rst_div2      (rst_div2),
    .rst_div4      (rst_div4),
    .rx_parity     (rx_cycle[0]),
    .dec_hi        (dec_hi),
    .dec_lo        (dec_lo),
    .error_sign    (error_sign),
    .xsign         (xsign_compare),
    .los_export    (los_export),
    .switch_strobe (adapt_switch),
    .switch_load   (switch_load),
    .preset_taps   (preset_taps),
    .preset_gain   (preset_gain),
    .preset_phase  (preset_phase),
    .preamble      (preamble),
    .lms_step      (lms_step),
    .ph_step       (ph_step),
    .gain_step     (gain_step),
    .lms_enable    (lms_enable),
    .ph_enable     (ph_enable),
    .gain_enable   (gain_enable),
    .taps          (taps),
    .code_phase    (code_phase),
    .code_gain     (code_gain),
    .end_taps      (end_taps),
    .end_gain      (end_gain),
    .end_phase     (end_phase)
  );

  logic start_rx;

  gearbox u_gearbox (
    .clk_rx         (rx_clock),
    .clk_div4       (div4_clock),
    .rst_rx         (rst_rx),
    .rst_div4       (rst_div4),
    .rx_cycle       (rx_cycle),
    .dec_hi         (dec_hi),
    .dec_lo         (dec_lo),
    .word_live      (word_live),
    .word_first     (word_first),
    .next_first     (next_first),
    .los_fire       (los_fire),
    .start_strobe   (capture_start),
    .start_rx       (start_rx),
    .fr_data        (fr_data),
    .fr_valid       (fr_valid),
    .fr_burst_start (fr_burst_start),
    .fr_burst_end   (fr_burst_end)
  );

  // ==========================================================================
  // Eye monitor and capture
  // ==========================================================================

  logic        eye_start;
  logic        eye_busy;
  logic        eye_done;
  logic        eye_rd_req;
  logic        eye_rd_lower;
  logic [6:0]  eye_rd_bin;
  logic [63:0] eye_rd_data;
  logic        eye_rd_ack;
  logic        eye_rd_busy;

  eyemon u_eyemon (
    .clk_rx    (rx_clock),
    .clk_div4  (div4_clock),
    .rst_rx    (rst_rx),
    .rst_div4  (rst_div4),
    .rx_parity (rx_cycle[0]),
    .test_mode (test_mode),
    .z         (z),
    .dec_hi    (dec_hi),
    .dec_lo    (dec_lo),
    .start     (eye_start),
    .dwell     (eye_dwell),
    .busy      (eye_busy),
    .done      (eye_done),
    .rd_req    (eye_rd_req),
    .rd_lower  (eye_rd_lower),
    .rd_bin    (eye_rd_bin),
    .rd_data   (eye_rd_data),
    .rd_ack    (eye_rd_ack),
    .rd_busy   (eye_rd_busy)
  );

  logic        cap_trigger;
  logic        cap_at_burst;
  logic        cap_rearm;
  logic        cap_armed;
  logic        cap_busy;
  logic        cap_done;
  logic        cap_rd_req;
  logic [1:0]  cap_rd_bank;
  logic [7:0]  cap_rd_addr;
  logic [63:0] cap_rd_data;
  logic        cap_rd_ack;
  logic        cap_rd_busy;

  capture u_capture (
    .clk_rx    (rx_clock),
    .clk_div2  (div2_clock),
    .clk_div4  (div4_clock),
    .rst_rx    (rst_rx),
    .rst_div2  (rst_div2),
    .rst_div4  (rst_div4),
    .test_mode (test_mode),
    .word      (word),
    .start_rx  (start_rx),
    .rx_parity (rx_cycle[0]),
    .trigger   (cap_trigger),
    .at_burst  (cap_at_burst),
    .rearm     (cap_rearm),
    .armed     (cap_armed),
    .busy      (cap_busy),
    .done      (cap_done),
    .rd_req    (cap_rd_req),
    .rd_bank   (cap_rd_bank),
    .rd_addr   (cap_rd_addr),
    .rd_data   (cap_rd_data),
    .rd_ack    (cap_rd_ack),
    .rd_busy   (cap_rd_busy)
  );

  // ==========================================================================
  // Burst controller
  // ==========================================================================

  logic        late_set;
  logic        los_set;
  logic        running;
  logic        pending;
  logic        mem_req;
  logic [1:0]  mem_select;
  logic        mem_write;
  logic [7:0]  mem_address;
  logic [63:0] mem_write_data;
  logic        mem_grant;
  logic        mem_done;
  logic [63:0] mem_read_data;

  burst #(
    .TAPS (TAPS)
  ) u_burst (
    .clk            (div4_clock),
    .rst            (rst_div4),
    .rst_request    (rst_rx),
    .rst_apb        (rst_apb),
    .mac_ann_valid  (mac_ann_valid),
    .mac_ann_onu    (mac_ann_onu),
    .mac_ann_offset (mac_ann_offset),
    .mac_ann_ready  (mac_ann_ready),
    .adapt_switch   (adapt_switch),
    .capture_start  (capture_start),
    .slicer_close   (slicer_close),
    .slicer_switch  (slicer_switch),
    .switch_load    (switch_load),
    .preset_taps    (preset_taps),
    .preset_th_hi   (preset_th_hi),
    .preset_th_lo   (preset_th_lo),
    .preset_gain    (preset_gain),
    .preset_phase   (preset_phase),
    .code_phase     (code_phase),
    .code_gain      (code_gain),
    .fe_phase       (fe_phase),
    .fe_gain        (fe_gain),
    .los_export     (los_export),
    .end_th_hi      (end_th_hi),
    .end_th_lo      (end_th_lo),
    .end_taps       (end_taps),
    .end_gain       (end_gain),
    .end_phase      (end_phase),
    .late_set       (late_set),
    .los_set        (los_set),
    .running        (running),
    .pending        (pending),
    .mem_req        (mem_req),
    .mem_select     (mem_select),
    .mem_write      (mem_write),
    .mem_address    (mem_address),
    .mem_write_data (mem_write_data),
    .mem_grant      (mem_grant),
    .mem_done       (mem_done),
    .mem_read_data  (mem_read_data)
  );

  // ==========================================================================
  // APB slave and register file
  // ==========================================================================

  logic        apb_request;
  logic [15:0] apb_address;
  logic [31:0] apb_write_data;
  logic        apb_write;
  logic        apb_full_strobe;
  logic [31:0] apb_read_data;
  logic        apb_error;

  apb u_apb (
    .clk         (apb_clock),
    .rst         (rst_pclk),
    .core_reset  (core_reset_pclk),
    .psel        (apb_psel),
    .penable     (apb_penable),
    .pwrite      (apb_pwrite),
    .paddr       (apb_paddr),
    .pwdata      (apb_pwdata),
    .pstrb       (apb_pstrb),
    .prdata      (apb_prdata),
    .pready      (apb_pready),
    .pslverr     (apb_pslverr),
    .request     (apb_request),
    .address     (apb_address),
    .write_data  (apb_write_data),
    .write       (apb_write),
    .full_strobe (apb_full_strobe),
    .ack         (apb_ack),
    .read_data   (apb_read_data),
    .error       (apb_error),
    .blocked     (apb_blocked)
  );

  regs #(
    .TAPS (TAPS)
  ) u_regs (
    .clk              (div4_clock),
    .rst              (rst_div4),
    .rst_apb          (rst_apb),
    .apb_request      (apb_request),
    .apb_address      (apb_address),
    .apb_write_data   (apb_write_data),
    .apb_write        (apb_write),
    .apb_full_strobe  (apb_full_strobe),
    .apb_request_seen (apb_request_seen),
    .apb_ack          (apb_ack),
    .apb_read_data    (apb_read_data),
    .apb_error        (apb_error),
    .preamble         (preamble),
    .th_step          (th_step),
    .lms_step         (lms_step),
    .ph_step          (ph_step),
    .gain_step        (gain_step),
    .th_enable        (th_enable),
    .lms_enable       (lms_enable),
    .ph_enable        (ph_enable),
    .gain_enable      (gain_enable),
    .los_count        (los_count),
    .eye_dwell        (eye_dwell),
    .late_set         (late_set),
    .los_set          (los_set),
    .running          (running),
    .pending          (pending),
    .eye_start        (eye_start),
    .eye_busy         (eye_busy),
    .eye_done         (eye_done),
    .eye_rd_req       (eye_rd_req),
    .eye_rd_lower     (eye_rd_lower),
    .eye_rd_bin       (eye_rd_bin),
    .eye_rd_data      (eye_rd_data),
    .eye_rd_ack       (eye_rd_ack),
    .eye_rd_busy      (eye_rd_busy),
    .cap_trigger      (cap_trigger),
    .cap_at_burst     (cap_at_burst),
    .cap_rearm        (cap_rearm),
    .cap_armed        (cap_armed),
    .cap_busy         (cap_busy),
    .cap_done         (cap_done),
    .cap_rd_req       (cap_rd_req),
    .cap_rd_bank      (cap_rd_bank),
    .cap_rd_addr      (cap_rd_addr),
    .cap_rd_data      (cap_rd_data),
    .cap_rd_ack       (cap_rd_ack),
    .cap_rd_busy      (cap_rd_busy),
    .mem_req          (mem_req),
    .mem_select       (mem_select),
    .mem_write        (mem_write),
    .mem_address      (mem_address),
    .mem_write_data   (mem_write_data),
    .mem_grant        (mem_grant),
    .mem_done         (mem_done),
    .mem_read_data    (mem_read_data)
  );

endmodule
