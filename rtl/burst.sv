// ============================================================================
// burst.sv  Burst controller, per-ONU memories and write-back
// ============================================================================

module burst #(
  parameter int TAPS = 5
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_request,
  input  logic              rst_apb,
  input  logic              mac_ann_valid,
  input  logic [7:0]        mac_ann_onu,
  input  logic [15:0]       mac_ann_offset,
  output logic              mac_ann_ready,
  output logic              adapt_switch,
  output logic              capture_start,
  output logic              slicer_close,
  output logic              slicer_switch,
  output logic              switch_load,
  output logic [9*TAPS-1:0] preset_taps,
  output logic [7:0]        preset_th_hi,
  output logic [7:0]        preset_th_lo,
  output logic [3:0]        preset_gain,
  output logic [6:0]        preset_phase,
  input  logic [6:0]        code_phase,
  input  logic [3:0]        code_gain,
  output logic [6:0]        fe_phase,
  output logic [3:0]        fe_gain,
  input  logic              los_export,
  input  logic [7:0]        end_th_hi,
  input  logic [7:0]        end_th_lo,
  input  logic [9*TAPS-1:0] end_taps,
  input  logic [3:0]        end_gain,
  input  logic [6:0]        end_phase,
  output logic              late_set,
  output logic              los_set,
  output logic              running,
  output logic              pending,
  input  logic              mem_req,
  input  logic [1:0]        mem_select,
  input  logic              mem_write,
  input  logic [7:0]        mem_address,
  input  logic [63:0]       mem_write_data,
  output logic              mem_grant,
  output logic              mem_done,
  output logic [63:0]       mem_read_data
);

  localparam logic [1:0] SELECT_TAPS       = 2'd0;
  localparam logic [1:0] SELECT_THRESHOLDS = 2'd1;
  localparam logic [1:0] SELECT_STATISTICS = 2'd2;

  // ==========================================================================
  // Announcements
  // ==========================================================================

  logic        transfer;
  logic [15:0] wait_q;
  logic        active_valid;
  logic [7:0]  active_onu;
  logic        active_late;
  logic        skip;
  logic [16:0] effective;
  logic        late;
  logic [15:0] countdown_first;
  logic        taps_cancel_active;
  logic        th_cancel_active;

  // A set cancel flag of the active values makes the next announcement of
  // their ONU read presets, so that the APB values reach that burst.
  assign transfer        = mac_ann_valid & mac_ann_ready;
  assign skip            = active_valid & ~taps_cancel_active & ~th_cancel_active & (mac_ann_onu == active_onu);
  assign effective       = {1'b0, mac_ann_offset} - {1'b0, wait_q};
  assign late            = $signed(effective) < 17'sd5;
  assign countdown_first = late ? 16'd4 : effective[15:0] - 16'd1;

  // Wait count
  always_ff @(posedge clk) begin
    if (rst) begin
      wait_q <= '0;
    end else if (transfer) begin
      wait_q <= '0;
    end else if (mac_ann_valid & ~mac_ann_ready & (wait_q != '1)) begin
      wait_q <= wait_q + 16'd1;
    end
  end

  // Pending burst, countdown to S
  logic [7:0]  pending_onu;
  logic        pending_late;
  logic [15:0] countdown;
  logic        pending_next;
  logic [4:0]  stage;
  logic        at_switch;
  logic        at_start;

  assign at_switch    = pending & (countdown == 16'd2);
  assign at_start     = stage[1];
  assign pending_next = transfer | (pending & ~at_start);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending      <= 1'b0;
      pending_onu  <= '0;
      pending_late <= 1'b0;
      switch_load  <= 1'b0;
      countdown    <= '0;
    end else if (transfer) begin
      pending      <= 1'b1;
      pending_onu  <= mac_ann_onu;
      pending_late <= late;
      switch_load  <= ~skip;
      countdown    <= countdown_first;
    end else begin
      pending <= pending_next;
      if (pending && countdown != 16'd0) begin
        countdown <= countdown - 16'd1;
      end
    end
  end

  // Stages S - 2 to S + 2
  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= '0;
    end else begin
      stage <= {stage[3:0], at_switch};
    end
  end

  // Unit strobes
  assign adapt_switch  = stage[0];
  assign capture_start = stage[1];
  assign slicer_close  = stage[2];
  assign slicer_switch = stage[3];

  // Ready is low from the transfer to edge S + 3. Like every port register,
  // it takes the clk_rx reset request directly.
  always_ff @(posedge clk) begin
    if (rst | rst_request) begin
      mac_ann_ready <= 1'b0;
    end else begin
      mac_ann_ready <= ~(pending_next | stage[1] | stage[2] | stage[3]);
    end
  end

  // ==========================================================================
  // Active burst and its end
  // ==========================================================================

  logic        los_seen;
  logic        los_before;
  logic        los_rise;
  logic        los_taken;
  logic        los_ending;
  logic        normal_end;
  logic [16:0] group_count;
  logic [1:0]  los_delay;
  logic        normal_writeback;

  // Loss of signal, once per burst. One taken from S + 1 to S + 3 belongs to
  // the burst that ended at S, because the slicer counts that burst's words
  // up to its switch edge, and it turns that end into a loss of signal.
  assign los_rise   = los_seen & ~los_before;
  assign los_taken  = los_rise & running & ~normal_writeback;
  assign los_ending = los_rise & normal_writeback;
  assign normal_end = at_start & running & ~los_taken;

  // The slicer's copy holds the old burst's flag up to S + 2, so the edge
  // detect starts again at S + 3.
  always_ff @(posedge clk) begin
    if (rst) begin
      los_seen   <= 1'b0;
      los_before <= 1'b0;
    end else begin
      los_seen   <= los_export;
      los_before <= los_seen & ~stage[4];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active_valid <= 1'b0;
      active_onu   <= '0;
      active_late  <= 1'b0;
      running      <= 1'b0;
    end else if (at_start) begin
      active_valid <= 1'b1;
      active_onu   <= pending_onu;
      active_late  <= pending_late;
      running      <= 1'b1;
    end else if (los_taken) begin
      running      <= 1'b0;
    end
  end

  // Groups since S. The old burst's count runs on to S + 3 for a late loss
  // of signal, and the new burst's count takes over there.
  always_ff @(posedge clk) begin
    if (rst) begin
      group_count <= '0;
    end else if (stage[4]) begin
      group_count <= 17'd3;
    end else if (group_count != '1) begin
      group_count <= group_count + 17'd1;
    end
  end

  // Ending burst
  logic [7:0]  end_onu;
  logic        end_late;
  logic        end_los;
  logic [15:0] end_length;
  logic [16:0] length_next;
  logic [16:0] length_loss;

  assign length_next = group_count + 17'd1;
  assign length_loss = group_count - 17'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_onu    <= '0;
      end_late   <= 1'b0;
      end_los    <= 1'b0;
      end_length <= '0;
    end else if (normal_end | los_taken) begin
      end_onu  <= active_onu;
      end_late <= active_late;
      end_los  <= los_taken;
      if (los_taken) begin
        end_length <= (length_loss > 17'd65535) ? 16'hFFFF : length_loss[15:0];
      end else begin
        end_length <= (length_next > 17'd65535) ? 16'hFFFF : length_next[15:0];
      end
    end else if (los_ending) begin
      end_los    <= 1'b1;
      end_length <= (length_loss > 17'd65535) ? 16'hFFFF : length_loss[15:0];
    end
  end

  // Write-back timing
  always_ff @(posedge clk) begin
    if (rst) begin
      los_delay        <= '0;
      normal_writeback <= 1'b0;
    end else begin
      los_delay <= {los_delay[0], los_taken};
      if (normal_end) begin
        normal_writeback <= 1'b1;
      end else if (stage[4]) begin
        normal_writeback <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Write-back register
  // ==========================================================================

  logic              writeback_load;
  logic [7:0]        wb_onu;
  logic [9*TAPS-1:0] wb_taps;
  logic [7:0]        wb_th_hi;
  logic [7:0]        wb_th_lo;
  logic [3:0]        wb_gain;
  logic [6:0]        wb_phase;
  logic              wb_late;
  logic              wb_los;
  logic [15:0]       wb_length;
  logic              wb_taps_pending;
  logic              wb_th_pending;
  logic              wb_stats_pending;
  logic              taps_writeback;
  logic              th_writeback;
  logic              stats_read;
  logic              taps_apb_write;
  logic              th_apb_write;
  logic              apb_pending_onu;
  logic              apb_active_onu;
  logic              apb_end_onu;
  logic              end_load;
  logic              taps_cancel_pending;
  logic              taps_cancel_end;
  logic              th_cancel_pending;
  logic              th_cancel_end;
  logic              read_first;

  assign writeback_load = (stage[4] & normal_writeback) | los_delay[1];

  // End values of the units. A loss of signal of the old burst taken at the
  // load edge itself lies in its last group, so only the flag is passed on.
  always_ff @(posedge clk) begin
    if (writeback_load) begin
      wb_onu    <= end_onu;
      wb_taps   <= end_taps;
      wb_th_hi  <= end_th_hi;
      wb_th_lo  <= end_th_lo;
      wb_gain   <= end_gain;
      wb_phase  <= end_phase;
      wb_late   <= end_late;
      wb_los    <= end_los | los_ending;
      wb_length <= end_length;
    end
  end

  // A new load wins over the issue of the old one at the same edge. The
  // old values were used before that edge, by the issue, the statistics
  // write or the preset forward, which is why the register needs no copy.
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_taps_pending  <= 1'b0;
      wb_th_pending    <= 1'b0;
      wb_stats_pending <= 1'b0;
    end else if (writeback_load) begin
      wb_taps_pending  <= ~(taps_cancel_end | (taps_apb_write & apb_end_onu));
      wb_th_pending    <= ~(th_cancel_end | (th_apb_write & apb_end_onu));
      wb_stats_pending <= 1'b1;
    end else begin
      if (taps_writeback) begin
        wb_taps_pending <= 1'b0;
      end
      if (th_writeback) begin
        wb_th_pending <= 1'b0;
      end
      if (stats_read) begin
        wb_stats_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Memory arbitration
  // ==========================================================================

  localparam logic [1:0] RMW_IDLE  = 2'd0;
  localparam logic [1:0] RMW_HOLD  = 2'd1;
  localparam logic [1:0] RMW_WRITE = 2'd2;

  logic        preset_now;
  logic        taps_apb;
  logic        th_apb;
  logic        stats_apb;
  logic        stats_write;
  logic [1:0]  rmw_state;

  logic        taps_ce;
  logic        taps_we;
  logic [7:0]  taps_addr;
  logic [63:0] taps_wdata;
  logic [63:0] taps_rdata;
  logic        th_ce;
  logic        th_we;
  logic [7:0]  th_addr;
  logic [31:0] th_wdata;
  logic [31:0] th_rdata;
  logic        stats_ce;
  logic        stats_we;
  logic [7:0]  stats_addr;
  logic [63:0] stats_wdata;
  logic [63:0] stats_rdata;
  logic [63:0] stats_updated;

  assign preset_now     = transfer & ~skip;
  assign taps_writeback = wb_taps_pending & ~preset_now;
  assign th_writeback   = wb_th_pending & ~preset_now;
  assign taps_apb       = mem_req & (mem_select == SELECT_TAPS) & ~preset_now & ~wb_taps_pending;
  assign th_apb         = mem_req & (mem_select == SELECT_THRESHOLDS) & ~preset_now & ~wb_th_pending;
  assign stats_read     = wb_stats_pending & (rmw_state == RMW_IDLE);
  assign stats_write    = (rmw_state == RMW_WRITE);
  assign stats_apb      = mem_req & (mem_select == SELECT_STATISTICS) & (rmw_state == RMW_IDLE) & ~wb_stats_pending;
  assign mem_grant      = taps_apb | th_apb | stats_apb;

  // Taps
  assign taps_ce    = preset_now | taps_writeback | taps_apb;
  assign taps_we    = taps_writeback | (taps_apb & mem_write);
  assign taps_addr  = preset_now ? mac_ann_onu : (taps_writeback ? wb_onu : mem_address);
  assign taps_wdata = taps_writeback ? 64'(wb_taps) : mem_write_data;

  rxdsp_sram_256x64 u_taps_mem (
    .clk   (clk),
    .ce    (taps_ce),
    .we    (taps_we),
    .addr  (taps_addr),
    .wdata (taps_wdata),
    .rdata (taps_rdata)
  );

  // Thresholds
  assign th_ce    = preset_now | th_writeback | th_apb;
  assign th_we    = th_writeback | (th_apb & mem_write);
  assign th_addr  = preset_now ? mac_ann_onu : (th_writeback ? wb_onu : mem_address);
  assign th_wdata = th_writeback ? {5'b00000, wb_phase, wb_gain, wb_th_lo, wb_th_hi} : mem_write_data[31:0];

  rxdsp_sram_256x32 u_thresholds_mem (
    .clk   (clk),
    .ce    (th_ce),
    .we    (th_we),
    .addr  (th_addr),
    .wdata (th_wdata),
    .rdata (th_rdata)
  );

  // Statistics read-modify-write
  always_ff @(posedge clk) begin
    if (rst) begin
      rmw_state <= RMW_IDLE;
    end else begin
      case (rmw_state)
        RMW_IDLE: begin
          if (stats_read) begin
            rmw_state <= RMW_HOLD;
          end
        end
        RMW_HOLD: begin
          rmw_state <= RMW_WRITE;
        end
        default: begin
          rmw_state <= RMW_IDLE;
        end
      endcase
    end
  end

  function automatic logic [15:0] saturating_add(input logic [15:0] value, input logic increment);
    return (value == 16'hFFFF) ? value : value + 16'(increment);
  endfunction

  assign stats_updated = {wb_length,
                          saturating_add(stats_rdata[47:32], wb_los),
                          saturating_add(stats_rdata[31:16], wb_late),
                          saturating_add(stats_rdata[15:0], 1'b1)};

  assign stats_ce    = stats_read | stats_write | stats_apb;
  assign stats_we    = stats_write | (stats_apb & mem_write);
  assign stats_addr  = (stats_read | stats_write) ? wb_onu : mem_address;
  assign stats_wdata = stats_write ? stats_updated : mem_write_data;

  rxdsp_sram_256x64 u_stats_mem (
    .clk   (clk),
    .ce    (stats_ce),
    .we    (stats_we),
    .addr  (stats_addr),
    .wdata (stats_wdata),
    .rdata (stats_rdata)
  );

  // ==========================================================================
  // Write-back cancel
  // ==========================================================================

  // An APB write to the entry of a burst's ONU, taken after the preset read
  // that its values came from, cancels that memory's write-back.
  assign taps_apb_write  = taps_apb & mem_write;
  assign th_apb_write    = th_apb & mem_write;
  assign apb_pending_onu = (mem_address == pending_onu);
  assign apb_active_onu  = (mem_address == active_onu);
  assign apb_end_onu     = (mem_address == end_onu);
  assign end_load        = normal_end | los_taken;

  // Pending burst, from its preset read. The flags need no reset, because
  // each is loaded before a burst uses it.
  always_ff @(posedge clk) begin
    if (taps_apb_write & apb_pending_onu) begin
      taps_cancel_pending <= 1'b1;
    end else if (read_first) begin
      taps_cancel_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (th_apb_write & apb_pending_onu) begin
      th_cancel_pending <= 1'b1;
    end else if (read_first) begin
      th_cancel_pending <= 1'b0;
    end
  end

  // Active values. A skipped swap keeps the flags of the values it runs on.
  always_ff @(posedge clk) begin
    if (at_start) begin
      taps_cancel_active <= (switch_load ? taps_cancel_pending : taps_cancel_active) | (taps_apb_write & apb_pending_onu);
      th_cancel_active   <= (switch_load ? th_cancel_pending : th_cancel_active) | (th_apb_write & apb_pending_onu);
    end else begin
      if (taps_apb_write & apb_active_onu) begin
        taps_cancel_active <= 1'b1;
      end
      if (th_apb_write & apb_active_onu) begin
        th_cancel_active <= 1'b1;
      end
    end
  end

  // Ending burst, up to the write-back load
  always_ff @(posedge clk) begin
    if (end_load) begin
      taps_cancel_end <= taps_cancel_active | (taps_apb_write & apb_active_onu);
      th_cancel_end   <= th_cancel_active | (th_apb_write & apb_active_onu);
    end else begin
      if (taps_apb_write & apb_end_onu) begin
        taps_cancel_end <= 1'b1;
      end
      if (th_apb_write & apb_end_onu) begin
        th_cancel_end <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Preset read data and forwarding
  // ==========================================================================

  logic read_second;
  logic forward_taps;
  logic forward_th;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_first   <= 1'b0;
      read_second  <= 1'b0;
      forward_taps <= 1'b0;
      forward_th   <= 1'b0;
    end else begin
      read_first   <= preset_now;
      read_second  <= read_first;
      forward_taps <= read_first & wb_taps_pending & (wb_onu == pending_onu);
      forward_th   <= read_first & wb_th_pending & (wb_onu == pending_onu);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      preset_taps  <= '0;
      preset_th_hi <= '0;
      preset_th_lo <= '0;
      preset_gain  <= '0;
      preset_phase <= '0;
    end else if (read_second) begin
      if (forward_taps) begin
        preset_taps <= wb_taps;
      end else begin
        preset_taps <= taps_rdata[9*TAPS-1:0];
      end
      if (forward_th) begin
        preset_th_hi <= wb_th_hi;
        preset_th_lo <= wb_th_lo;
        preset_gain  <= wb_gain;
        preset_phase <= wb_phase;
      end else begin
        preset_th_hi <= th_rdata[7:0];
        preset_th_lo <= th_rdata[15:8];
        preset_gain  <= th_rdata[19:16];
        preset_phase <= th_rdata[26:20];
      end
    end
  end

  // ==========================================================================
  // APB read data
  // ==========================================================================

  // The register file takes mem_read_data, the memory output itself, at
  // t + 2 of an access issued at t, with mem_done high before that edge.
  logic       apb_first;
  logic [1:0] apb_select_first;
  logic [1:0] apb_select_second;

  // APB accesses are served during a core reset too, because the memories
  // keep their contents and an access that the core accepted must land.
  always_ff @(posedge clk) begin
    if (rst_apb) begin
      apb_first <= 1'b0;
      mem_done  <= 1'b0;
    end else begin
      apb_first <= mem_grant;
      mem_done  <= apb_first;
    end
  end

  always_ff @(posedge clk) begin
    apb_select_first  <= mem_select;
    apb_select_second <= apb_select_first;
  end

  always_comb begin
    case (apb_select_second)
      SELECT_TAPS:       mem_read_data = taps_rdata;
      SELECT_THRESHOLDS: mem_read_data = {32'd0, th_rdata};
      default:           mem_read_data = stats_rdata;
    endcase
  end

  // ==========================================================================
  // Front-end port registers
  // ==========================================================================

  // Presets, then adapt's codes
  logic following;

  always_ff @(posedge clk) begin
    if (rst) begin
      following <= 1'b0;
    end else if (at_switch & switch_load) begin
      following <= 1'b0;
    end else if (stage[2]) begin
      following <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | rst_request) begin
      fe_phase <= '0;
      fe_gain  <= '0;
    end else if (at_switch & switch_load) begin
      fe_phase <= preset_phase;
      fe_gain  <= preset_gain;
    end else if (following) begin
      fe_phase <= code_phase;
      fe_gain  <= code_gain;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      late_set <= 1'b0;
      los_set  <= 1'b0;
    end else begin
      late_set <= transfer & late;
      los_set  <= los_taken | los_ending;
    end
  end

endmodule
