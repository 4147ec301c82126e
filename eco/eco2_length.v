// ============================================================================
// eco2_length.v  Statistics length saturation patched into the routed design
// ============================================================================

// Every input is a net of the release 1.4 layout. A register is seen at its
// QN pin, so its input here is inverted (suffix _n). length_old holds the
// nets that fed the length registers' D pins, and length_d replaces them.
// core_reset_n is the burst controller's reset, low while it is asserted.
module eco2_length (
  input  logic [16:0] group_count_n,
  input  logic        at_start_n,
  input  logic        running_n,
  input  logic        los_seen_n,
  input  logic        los_before_n,
  input  logic        normal_writeback_n,
  input  logic        core_reset_n,
  input  logic [15:0] length_old,
  output logic [15:0] length_d
);

  logic count_top;
  logic normal_end;
  logic saturate;

  // Normal end at the count's top value, as the controller forms it
  assign count_top  = ~|group_count_n;
  assign normal_end = ~at_start_n & ~running_n & ~(~los_seen_n & los_before_n & normal_writeback_n);
  assign saturate   = count_top & normal_end & core_reset_n;

  // Release 1.4 stored the wrapped length 0 here, so every bit is set.
  assign length_d = length_old | {16{saturate}};

endmodule
