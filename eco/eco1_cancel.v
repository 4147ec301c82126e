// ============================================================================
// eco1_cancel.v  Write-back cancel logic patched into the routed design
// ============================================================================

// Every input is a net of the release 1.1 layout. A register is seen at its
// QN pin, so its input here is inverted (suffix _n). The APB write strobes
// are taken from the memory wrappers' inputs: a queued write-back holds APB
// off, so taps_we with no write-back pending is exactly an APB write, and
// the wrapper's address is then the APB entry.
module eco1_cancel (
  input  logic       taps_we,
  input  logic       th_we,
  input  logic [7:0] taps_addr,
  input  logic [7:0] th_addr,
  input  logic       wb_taps_pending_n,
  input  logic       wb_th_pending_n,
  input  logic       wb_taps_pending_next,
  input  logic       wb_th_pending_next,
  input  logic [7:0] pending_onu_n,
  input  logic [7:0] active_onu_n,
  input  logic [7:0] end_onu_n,
  input  logic       read_first_n,
  input  logic       at_start_n,
  input  logic       switch_load_n,
  input  logic       running_n,
  input  logic       los_seen_n,
  input  logic       los_before_n,
  input  logic       stage4_n,
  input  logic       normal_writeback_n,
  input  logic       los_delay1_n,
  input  logic       active_valid_n,
  input  logic       taps_cancel_pending_n,
  input  logic       taps_cancel_active_n,
  input  logic       taps_cancel_end_n,
  input  logic       th_cancel_pending_n,
  input  logic       th_cancel_active_n,
  input  logic       th_cancel_end_n,
  output logic       taps_cancel_pending_d,
  output logic       taps_cancel_active_d,
  output logic       taps_cancel_end_d,
  output logic       th_cancel_pending_d,
  output logic       th_cancel_active_d,
  output logic       th_cancel_end_d,
  output logic       wb_taps_pending_d,
  output logic       wb_th_pending_d,
  output logic       active_valid_skip_n
);

  logic       taps_apb_write;
  logic       th_apb_write;
  logic [7:0] address;
  logic       apb_pending_onu;
  logic       apb_active_onu;
  logic       apb_end_onu;
  logic       end_load;
  logic       writeback_load;

  // APB writes and their entry
  assign taps_apb_write  = taps_we & wb_taps_pending_n;
  assign th_apb_write    = th_we & wb_th_pending_n;
  assign address         = taps_apb_write ? taps_addr : th_addr;
  assign apb_pending_onu = (address == ~pending_onu_n);
  assign apb_active_onu  = (address == ~active_onu_n);
  assign apb_end_onu     = (address == ~end_onu_n);

  // Burst end and write-back load, as the controller forms them
  assign end_load       = ~running_n & (~at_start_n | (~los_seen_n & los_before_n));
  assign writeback_load = (~stage4_n & ~normal_writeback_n) | ~los_delay1_n;

  // Pending flags
  assign taps_cancel_pending_d = (taps_apb_write & apb_pending_onu) | (~taps_cancel_pending_n & read_first_n);
  assign th_cancel_pending_d   = (th_apb_write & apb_pending_onu) | (~th_cancel_pending_n & read_first_n);

  // Active flags
  assign taps_cancel_active_d = ~at_start_n
      ? ((~switch_load_n ? ~taps_cancel_pending_n : ~taps_cancel_active_n) | (taps_apb_write & apb_pending_onu))
      : (~taps_cancel_active_n | (taps_apb_write & apb_active_onu));
  assign th_cancel_active_d = ~at_start_n
      ? ((~switch_load_n ? ~th_cancel_pending_n : ~th_cancel_active_n) | (th_apb_write & apb_pending_onu))
      : (~th_cancel_active_n | (th_apb_write & apb_active_onu));

  // Ending flags
  assign taps_cancel_end_d = end_load
      ? (~taps_cancel_active_n | (taps_apb_write & apb_active_onu))
      : (~taps_cancel_end_n | (taps_apb_write & apb_end_onu));
  assign th_cancel_end_d = end_load
      ? (~th_cancel_active_n | (th_apb_write & apb_active_onu))
      : (~th_cancel_end_n | (th_apb_write & apb_end_onu));

  // The skip compare sees the active values as invalid while a cancel flag
  // is set, so the next announcement of their ONU reads presets.
  assign active_valid_skip_n = active_valid_n | ~taps_cancel_active_n | ~th_cancel_active_n;

  // Write-back queued only when not cancelled
  assign wb_taps_pending_d = wb_taps_pending_next & ~(writeback_load & (~taps_cancel_end_n | (taps_apb_write & apb_end_onu)));
  assign wb_th_pending_d   = wb_th_pending_next & ~(writeback_load & (~th_cancel_end_n | (th_apb_write & apb_end_onu)));

endmodule
