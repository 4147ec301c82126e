// ============================================================================
// regs.sv  Register file and clk_div4 side of the APB crossing
// ============================================================================

module regs #(
  parameter int TAPS = 5
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_apb,
  input  logic        apb_request,
  input  logic [15:0] apb_address,
  input  logic [31:0] apb_write_data,
  input  logic        apb_write,
  input  logic        apb_full_strobe,
  output logic        apb_request_seen,
  output logic        apb_ack,
  output logic [31:0] apb_read_data,
  output logic        apb_error,
  output logic [11:0] preamble,
  output logic [1:0]  th_step,
  output logic [2:0]  lms_step,
  output logic [2:0]  ph_step,
  output logic [2:0]  gain_step,
  output logic        th_enable,
  output logic        lms_enable,
  output logic        ph_enable,
  output logic        gain_enable,
  output logic [15:0] los_count,
  output logic [15:0] eye_dwell,
  input  logic        late_set,
  input  logic        los_set,
  input  logic        running,
  input  logic        pending,
  output logic        eye_start,
  input  logic        eye_busy,
  input  logic        eye_done,
  output logic        eye_rd_req,
  output logic        eye_rd_lower,
  output logic [6:0]  eye_rd_bin,
  input  logic [63:0] eye_rd_data,
  input  logic        eye_rd_ack,
  input  logic        eye_rd_busy,
  output logic        cap_trigger,
  output logic        cap_at_burst,
  output logic        cap_rearm,
  input  logic        cap_armed,
  input  logic        cap_busy,
  input  logic        cap_done,
  output logic        cap_rd_req,
  output logic [1:0]  cap_rd_bank,
  output logic [7:0]  cap_rd_addr,
  input  logic [63:0] cap_rd_data,
  input  logic        cap_rd_ack,
  input  logic        cap_rd_busy,
  output logic        mem_req,
  output logic [1:0]  mem_select,
  output logic        mem_write,
  output logic [7:0]  mem_address,
  output logic [63:0] mem_write_data,
  input  logic        mem_grant,
  input  logic        mem_done,
  input  logic [63:0] mem_read_data
);

  localparam logic [3:0] OFFSET_ID         = 4'd0;
  localparam logic [3:0] OFFSET_STATUS     = 4'd1;
  localparam logic [3:0] OFFSET_PREAMBLE   = 4'd2;
  localparam logic [3:0] OFFSET_LOOP       = 4'd3;
  localparam logic [3:0] OFFSET_LOS_COUNT  = 4'd4;
  localparam logic [3:0] OFFSET_EYE_CTRL   = 4'd5;
  localparam logic [3:0] OFFSET_EYE_DWELL  = 4'd6;
  localparam logic [3:0] OFFSET_CAP_CTRL   = 4'd7;
  localparam logic [3:0] OFFSET_CAP_STATUS = 4'd8;

  localparam logic [2:0] IDLE         = 3'd0;
  localparam logic [2:0] DECODE       = 3'd1;
  localparam logic [2:0] MEMORY       = 3'd2;
  localparam logic [2:0] MEMORY_WAIT  = 3'd3;
  localparam logic [2:0] EYE_WAIT     = 3'd4;
  localparam logic [2:0] CAPTURE_WAIT = 3'd5;

  // ==========================================================================
  // Request synchronizer and access capture
  // ==========================================================================

  rxdsp_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .clear (rst_apb),
    .d     (apb_request),
    .q     (apb_request_seen)
  );

  logic [2:0]  state;
  logic [15:0] address;
  logic [31:0] write_data;
  logic        write;
  logic        full_strobe;

  // Access capture
  always_ff @(posedge clk) begin
    if (state == IDLE && apb_request_seen && !apb_ack) begin
      address     <= apb_address;
      write_data  <= apb_write_data;
      write       <= apb_write;
      full_strobe <= apb_full_strobe;
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic       aligned;
  logic       hit_register;
  logic       hit_taps;
  logic       hit_thresholds;
  logic       hit_statistics;
  logic       hit_eye;
  logic       hit_capture;
  logic       high_half;
  logic       read_only;
  logic       mapped;
  logic       refused;
  logic [3:0] offset;

  assign aligned        = (address[1:0] == 2'b00);
  assign offset         = address[5:2];
  assign hit_register   = (address[15:6] == 10'd0) & (offset <= OFFSET_CAP_STATUS);
  assign hit_taps       = (address[15:11] == 5'b00010);
  assign hit_thresholds = (address[15:10] == 6'b000110);
  assign hit_statistics = (address[15:11] == 5'b00100);
  assign hit_eye        = (address[15:11] == 5'b00110);
  assign hit_capture    = (address[15:13] == 3'b010);
  assign high_half      = address[2];

  assign mapped    = aligned & (hit_register | hit_taps | hit_thresholds | hit_statistics | hit_eye | hit_capture);
  assign read_only = hit_eye | hit_capture | (hit_register & (offset == OFFSET_ID || offset == OFFSET_CAP_STATUS));
  assign refused   = ~mapped | (write & (read_only | ~full_strobe));

  // ==========================================================================
  // Access engine (cleared by presetn only)
  // ==========================================================================

  // An access taken while the core is in reset fails with no effect. One
  // taken before it completes, because the memories keep their contents,
  // but an eye or capture read cut by the reset fails, as those units are
  // held in reset.
  logic        register_write;
  logic [31:0] register_value;
  logic [31:0] write_hold;
  logic [31:0] read_hold;
  logic        wide_window;
  logic        finish;
  logic [31:0] finish_data;
  logic        finish_error;

  assign wide_window    = hit_taps | hit_statistics | hit_eye | hit_capture;
  assign register_write = (state == DECODE) & ~rst & ~refused & write & hit_register;

  always_comb begin
    finish       = 1'b0;
    finish_data  = '0;
    finish_error = 1'b0;
    case (state)
      DECODE: begin
        if (refused | rst) begin
          finish       = 1'b1;
          finish_error = 1'b1;
        end else if (hit_register) begin
          finish      = 1'b1;
          finish_data = write ? 32'd0 : register_value;
        end else if (wide_window & ~high_half & write) begin
          finish = 1'b1;
        end else if (wide_window & high_half & ~write) begin
          finish      = 1'b1;
          finish_data = read_hold;
        end
      end
      MEMORY_WAIT: begin
        finish      = mem_done;
        finish_data = write ? 32'd0 : mem_read_data[31:0];
      end
      EYE_WAIT: begin
        finish       = rst | eye_rd_ack;
        finish_data  = rst ? 32'd0 : eye_rd_data[31:0];
        finish_error = rst;
      end
      CAPTURE_WAIT: begin
        finish       = rst | cap_rd_ack;
        finish_data  = rst ? 32'd0 : cap_rd_data[31:0];
        finish_error = rst;
      end
      default: begin
        finish = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst_apb) begin
      state         <= IDLE;
      apb_ack       <= 1'b0;
      apb_read_data <= '0;
      apb_error     <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (apb_request_seen && !apb_ack) begin
            state <= DECODE;
          end else if (!apb_request_seen) begin
            apb_ack <= 1'b0;
          end
        end
        DECODE: begin
          if (finish) begin
            state <= IDLE;
          end else if (hit_eye) begin
            if (!eye_rd_busy) begin
              state <= EYE_WAIT;
            end
          end else if (hit_capture) begin
            if (!cap_rd_busy) begin
              state <= CAPTURE_WAIT;
            end
          end else if (mem_grant) begin
            state <= MEMORY_WAIT;
          end else begin
            state <= MEMORY;
          end
        end
        MEMORY: begin
          if (finish) begin
            state <= IDLE;
          end else if (mem_grant) begin
            state <= MEMORY_WAIT;
          end
        end
        MEMORY_WAIT, EYE_WAIT, CAPTURE_WAIT: begin
          if (finish) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (finish) begin
        apb_ack       <= 1'b1;
        apb_read_data <= finish_data;
        apb_error     <= finish_error;
      end
    end
  end

  // Memory request
  logic memory_access;

  assign memory_access  = ~refused & (hit_thresholds | ((hit_taps | hit_statistics) & (write == high_half)));
  assign mem_req        = ((state == DECODE) & ~rst & memory_access) | (state == MEMORY);
  assign mem_select     = hit_taps ? 2'd0 : (hit_thresholds ? 2'd1 : 2'd2);
  assign mem_write      = write;
  assign mem_address    = hit_thresholds ? address[9:2] : address[10:3];
  assign mem_write_data = hit_thresholds ? {32'd0, write_data} : {write_data, write_hold};

  // Eye and capture reads. A read cut by presetn still runs to its
  // acknowledge in the unit, so the next read waits in DECODE until the unit
  // is idle, to avoid completing on the old acknowledge.
  assign eye_rd_lower = address[10];
  assign eye_rd_bin   = address[9:3];
  assign cap_rd_bank  = address[12:11];
  assign cap_rd_addr  = address[10:3];

  always_ff @(posedge clk) begin
    if (rst_apb | rst) begin
      eye_rd_req <= 1'b0;
      cap_rd_req <= 1'b0;
    end else begin
      eye_rd_req <= (state == DECODE) & ~finish & hit_eye & ~eye_rd_busy;
      cap_rd_req <= (state == DECODE) & ~finish & hit_capture & ~cap_rd_busy;
    end
  end

  // Holding registers, cleared by presetn only
  always_ff @(posedge clk) begin
    if (rst_apb) begin
      write_hold <= '0;
      read_hold  <= '0;
    end else begin
      if (state == DECODE && !refused && !rst && write && wide_window && !high_half) begin
        write_hold <= write_data;
      end
      if (state == MEMORY_WAIT && mem_done && !write && !hit_thresholds) begin
        read_hold <= mem_read_data[63:32];
      end
      if (state == EYE_WAIT && eye_rd_ack) begin
        read_hold <= eye_rd_data[63:32];
      end
      if (state == CAPTURE_WAIT && cap_rd_ack) begin
        read_hold <= cap_rd_data[63:32];
      end
    end
  end

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic status_late;
  logic status_los;

  always_comb begin
    case (offset)
      OFFSET_ID:         register_value = {24'h524401, 8'(TAPS)};
      OFFSET_STATUS:     register_value = {22'd0, pending, running, 6'd0, status_los, status_late};
      OFFSET_PREAMBLE:   register_value = {20'd0, preamble};
      OFFSET_LOOP:       register_value = {12'd0, gain_enable, ph_enable, lms_enable, th_enable,
                                           1'b0, gain_step, 1'b0, ph_step, 1'b0, lms_step, 2'b00, th_step};
      OFFSET_LOS_COUNT:  register_value = {16'd0, los_count};
      OFFSET_EYE_CTRL:   register_value = {22'd0, eye_done, eye_busy, 8'd0};
      OFFSET_EYE_DWELL:  register_value = {16'd0, eye_dwell};
      OFFSET_CAP_STATUS: register_value = {29'd0, cap_done, cap_busy, cap_armed};
      default:           register_value = '0;
    endcase
  end

  // Settings
  always_ff @(posedge clk) begin
    if (rst) begin
      preamble    <= 12'd64;
      th_step     <= 2'd2;
      lms_step    <= 3'd2;
      ph_step     <= 3'd2;
      gain_step   <= 3'd2;
      th_enable   <= 1'b1;
      lms_enable  <= 1'b1;
      ph_enable   <= 1'b1;
      gain_enable <= 1'b1;
      los_count   <= 16'd1024;
      eye_dwell   <= 16'd256;
    end else if (register_write) begin
      case (offset)
        OFFSET_PREAMBLE: begin
          preamble <= write_data[11:0];
        end
        OFFSET_LOOP: begin
          th_step     <= write_data[1:0];
          lms_step    <= write_data[6:4];
          ph_step     <= write_data[10:8];
          gain_step   <= write_data[14:12];
          th_enable   <= write_data[16];
          lms_enable  <= write_data[17];
          ph_enable   <= write_data[18];
          gain_enable <= write_data[19];
        end
        OFFSET_LOS_COUNT: begin
          los_count <= write_data[15:0];
        end
        OFFSET_EYE_DWELL: begin
          eye_dwell <= write_data[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Sticky status, set wins
  logic status_clear;

  assign status_clear = register_write & (offset == OFFSET_STATUS);

  always_ff @(posedge clk) begin
    if (rst) begin
      status_late <= 1'b0;
      status_los  <= 1'b0;
    end else begin
      status_late <= late_set | (status_late & ~(status_clear & write_data[0]));
      status_los  <= los_set | (status_los & ~(status_clear & write_data[1]));
    end
  end

  // Command pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      eye_start    <= 1'b0;
      cap_trigger  <= 1'b0;
      cap_at_burst <= 1'b0;
      cap_rearm    <= 1'b0;
    end else begin
      eye_start    <= register_write & (offset == OFFSET_EYE_CTRL) & write_data[0];
      cap_trigger  <= register_write & (offset == OFFSET_CAP_CTRL) & write_data[0];
      cap_at_burst <= register_write & (offset == OFFSET_CAP_CTRL) & write_data[1];
      cap_rearm    <= register_write & (offset == OFFSET_CAP_CTRL) & write_data[8];
    end
  end

endmodule
