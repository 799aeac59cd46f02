// =============================================================================
// control_registers.sv : register file and search shadows
// =============================================================================

// The TRACK_* reset values are the tracker reference model's.
module control_registers #(
  parameter logic [15:0] TRACK_GAIN_RESET    = 16'h5A79,
  parameter logic [15:0] TRACK_ACQUIRE_RESET = 16'h0018,
  parameter logic [15:0] TRACK_LOSS_RESET    = 16'h0803
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [15:0] reg_write_data,
  output logic [15:0] reg_read_data,

  input  logic [1:0]  table_loaded,
  input  logic [15:0] malformed_count,
  input  logic [7:0]  busy,
  input  logic [15:0] hop_count,
  input  logic [31:0] band_power,
  input  logic        shadow_load,

  output logic        enable,
  output logic [8:0]  detect_threshold,
  output logic [5:0]  recent_threshold,
  output logic [15:0] track_gain,
  output logic [15:0] track_acquire,
  output logic [15:0] track_loss,
  output logic [15:0] track_max_symbols
);

  localparam logic [7:0] CONTROL           = 8'h00;
  localparam logic [7:0] DETECT_THRESHOLD  = 8'h01;
  localparam logic [7:0] RECENT_THRESHOLD  = 8'h02;
  localparam logic [7:0] TRACK_GAIN        = 8'h03;
  localparam logic [7:0] TRACK_ACQUIRE     = 8'h04;
  localparam logic [7:0] TRACK_LOSS        = 8'h05;
  localparam logic [7:0] TRACK_MAX_SYMBOLS = 8'h06;
  localparam logic [7:0] STATUS            = 8'h10;
  localparam logic [7:0] MALFORMED_COUNT   = 8'h11;
  localparam logic [7:0] HOP_COUNT         = 8'h12;
  localparam logic [7:0] IDENTITY          = 8'h13;
  localparam logic [7:0] BAND_POWER_LOW    = 8'h14;
  localparam logic [7:0] BAND_POWER_HIGH   = 8'h15;

  localparam logic [15:0] DETECT_RESET      = 16'h00F0;
  localparam logic [15:0] RECENT_RESET      = 16'h001E;
  localparam logic [15:0] MAX_SYMBOLS_RESET = 16'h0400;
  localparam logic [15:0] IDENTITY_VALUE    = 16'hC07A;

  // ===========================================================================
  // Clock gate
  // ===========================================================================

  logic gated_clk;

  // The gate is also open during reset: the synchronized reset can be low
  // from time zero, and a simulator applies it to a gated flop only on a
  // clock edge.
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (reg_write | shadow_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ===========================================================================
  // Writable registers
  // ===========================================================================

  // Every writable register keeps all 16 bits written and reads them back;
  // only the field bits reach the shadows.
  logic [15:0] control_register;
  logic [15:0] detect_register;
  logic [15:0] recent_register;
  logic [15:0] gain_register;
  logic [15:0] acquire_register;
  logic [15:0] loss_register;
  logic [15:0] max_symbols_register;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      control_register     <= '0;
      detect_register      <= DETECT_RESET;
      recent_register      <= RECENT_RESET;
      gain_register        <= TRACK_GAIN_RESET;
      acquire_register     <= TRACK_ACQUIRE_RESET;
      loss_register        <= TRACK_LOSS_RESET;
      max_symbols_register <= MAX_SYMBOLS_RESET;
    end else if (reg_write) begin
      case (reg_address)
        CONTROL:           control_register     <= reg_write_data;
        DETECT_THRESHOLD:  detect_register      <= reg_write_data;
        RECENT_THRESHOLD:  recent_register      <= reg_write_data;
        TRACK_GAIN:        gain_register        <= reg_write_data;
        TRACK_ACQUIRE:     acquire_register     <= reg_write_data;
        TRACK_LOSS:        loss_register        <= reg_write_data;
        TRACK_MAX_SYMBOLS: max_symbols_register <= reg_write_data;
        default:           ;
      endcase
    end
  end

  assign enable = control_register[0];

  // ===========================================================================
  // Shadows
  // ===========================================================================

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_threshold  <= DETECT_RESET[8:0];
      recent_threshold  <= RECENT_RESET[5:0];
      track_gain        <= TRACK_GAIN_RESET;
      track_acquire     <= TRACK_ACQUIRE_RESET;
      track_loss        <= TRACK_LOSS_RESET;
      track_max_symbols <= MAX_SYMBOLS_RESET;
    end else if (shadow_load) begin
      detect_threshold  <= detect_register[8:0];
      recent_threshold  <= recent_register[5:0];
      track_gain        <= gain_register;
      track_acquire     <= acquire_register;
      track_loss        <= loss_register;
      track_max_symbols <= max_symbols_register;
    end
  end

  // ===========================================================================
  // Read data
  // ===========================================================================

  always_comb begin
    case (reg_address)
      CONTROL:           reg_read_data = control_register;
      DETECT_THRESHOLD:  reg_read_data = detect_register;
      RECENT_THRESHOLD:  reg_read_data = recent_register;
      TRACK_GAIN:        reg_read_data = gain_register;
      TRACK_ACQUIRE:     reg_read_data = acquire_register;
      TRACK_LOSS:        reg_read_data = loss_register;
      TRACK_MAX_SYMBOLS: reg_read_data = max_symbols_register;
      STATUS:            reg_read_data = {busy, 4'h0, enable, 1'b0, table_loaded};
      MALFORMED_COUNT:   reg_read_data = malformed_count;
      HOP_COUNT:         reg_read_data = hop_count;
      IDENTITY:          reg_read_data = IDENTITY_VALUE;
      BAND_POWER_LOW:    reg_read_data = band_power[15:0];
      BAND_POWER_HIGH:   reg_read_data = band_power[31:16];
      default:           reg_read_data = 16'h0000;
    endcase
  end

endmodule
