// =============================================================================
// quantizer.sv : bin power, running mean and four-bit history codes
// =============================================================================

module quantizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        quantize_start,
  output logic        quantize_done,
  input  logic        history_clear,
  output logic        hist_write,
  output logic [5:0]  hist_word,
  output logic [63:0] hist_data,
  output logic        quant_busy,
  output logic        quant_read,
  output logic [8:0]  quant_address,
  input  logic [63:0] frame_data,
  output logic        quant_valid,
  output logic [15:0] quant_real,
  output logic [15:0] quant_imag,
  input  logic [31:0] product0,
  input  logic [31:0] product1,
  output logic [31:0] mean
);

  // Bin n of the read order is read in step n and squared two steps later.
  // Its power is registered three steps after the squares, passes three
  // compare stages and lands in the code buffer, and a history word leaves
  // the step after its last code.
  localparam int MULTIPLY_FIRST = 2;
  localparam int POWER_FIRST    = 5;
  localparam int CODE_FIRST     = 8;
  localparam int WRITE_FIRST    = 9;
  localparam int LAST_STEP      = 1033;

  logic        gated_clk;
  logic [10:0] step;
  logic [10:0] multiply_step;
  logic [10:0] power_step;
  logic [10:0] code_step;
  logic [10:0] write_step;

  logic [31:0] power;
  logic        power_valid;
  logic [31:0] sum_low;
  logic        sum_carry;
  logic [9:0]  sum_high;
  logic        mean_zero;

  logic [33:0] trial_a;
  logic [32:0] trial_b;
  logic [33:0] trial_c;
  logic [34:0] trial_d;
  logic [31:0] remainder_a;
  logic [31:0] remainder_b;
  logic [32:0] remainder_c;
  logic [3:3]  quotient_a;
  logic [3:2]  quotient_b;
  logic [3:1]  quotient_c;
  logic [3:0]  code;
  logic [3:0]  lane;
  logic [63:0] buffer;

  // ===========================================================================
  // Clock gate
  // ===========================================================================

  // also open during reset, for a synchronized reset low from time zero
  clock_gate u_gate (
    .clk       (clk),
    .enable    (quantize_start | quant_busy | history_clear | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ===========================================================================
  // Step counter
  // ===========================================================================

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      quant_busy <= 1'b0;
      step       <= '0;
    end else if (quantize_start) begin
      quant_busy <= 1'b1;
      step       <= '0;
    end else if (quantize_done) begin
      quant_busy <= 1'b0;
    end else if (quant_busy) begin
      step <= step + 11'd1;
    end
  end

  assign quantize_done = quant_busy & (step == 11'(LAST_STEP));

  // Each stage runs for 1,024 steps from its first, so bit 10 of the step
  // counted from that first step is clear exactly while the stage runs.
  assign multiply_step = step - 11'(MULTIPLY_FIRST);
  assign power_step    = step - 11'(POWER_FIRST);
  assign code_step     = step - 11'(CODE_FIRST);
  assign write_step    = step - 11'(WRITE_FIRST);

  // ===========================================================================
  // Spectrum reads
  // ===========================================================================

  // Bin 16w + i sits at position bitrev10(16w + i) = 64 x bitrev4(i) +
  // bitrev6(w). History word w is read as frame words {j, bitrev5(w mod 32)}
  // for j = 0 to 15, taking bin 16w + bitrev4(j) from the low half for
  // w < 32 and from the high half otherwise. Every frame word is read twice,
  // so that one history word fills at a time.
  assign quant_read    = quant_busy & ~step[10];
  assign quant_address = {step[3:0], step[4], step[5], step[6], step[7], step[8]};

  assign quant_valid = quant_busy & ~multiply_step[10];
  assign quant_real  = multiply_step[9] ? frame_data[47:32] : frame_data[15:0];
  assign quant_imag  = multiply_step[9] ? frame_data[63:48] : frame_data[31:16];

  // ===========================================================================
  // Power and sum
  // ===========================================================================

  // The sum of 1,024 powers needs 42 bits. The carry out of the low 32 bits
  // is added into the high bits a cycle later to keep one adder per cycle.
  assign power_valid = quant_busy & ~power_step[10];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      power     <= '0;
      sum_low   <= '0;
      sum_carry <= 1'b0;
      sum_high  <= '0;
    end else if (quantize_start) begin
      sum_low   <= '0;
      sum_carry <= 1'b0;
      sum_high  <= '0;
    end else begin
      power                <= product0 + product1;
      {sum_carry, sum_low} <= {1'b0, sum_low} + {1'b0, power & {32{power_valid}}};
      sum_high             <= sum_high + {9'd0, sum_carry};
    end
  end

  // M = floor(sum / 1024) once the row is summed
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      mean <= '0;
    end else if (history_clear) begin
      mean <= '0;
    end else if (quantize_done) begin
      mean <= {sum_high, sum_low[31:10]};
    end
  end

  assign mean_zero = mean == 32'd0;

  // ===========================================================================
  // Codes
  // ===========================================================================

  // min(15, floor(4P / M)) by restoring division, one quotient bit a stage.
  // The trial subtractions of 8M, 4M, 2M and M from 4P are made on 4P / 4
  // and 4P / 2, which drop the zero low bits. No limit stage is needed,
  // because from 4P >= 15M on every trial succeeds and the code is 15. The
  // last remainder keeps 33 bits so that this holds up to the largest P.
  assign trial_a = {2'b00, power} - {1'b0, mean, 1'b0};
  assign trial_b = {1'b0, remainder_a} - {1'b0, mean};
  assign trial_c = {1'b0, remainder_b, 1'b0} - {2'b00, mean};
  assign trial_d = {1'b0, remainder_c, 1'b0} - {3'b000, mean};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder_a <= '0;
      remainder_b <= '0;
      remainder_c <= '0;
      quotient_a  <= '0;
      quotient_b  <= '0;
      quotient_c  <= '0;
    end else begin
      quotient_a  <= ~trial_a[33];
      remainder_a <= trial_a[33] ? power : trial_a[31:0];
      quotient_b  <= {quotient_a, ~trial_b[32]};
      remainder_b <= trial_b[32] ? remainder_a : trial_b[31:0];
      quotient_c  <= {quotient_b, ~trial_c[33]};
      remainder_c <= trial_c[33] ? {remainder_b, 1'b0} : trial_c[32:0];
    end
  end

  always_comb begin
    if (mean_zero) begin
      code = 4'd0;
    end else begin
      code = {quotient_c, ~trial_d[34]};
    end
  end

  // ===========================================================================
  // History words
  // ===========================================================================

  // The first code of the next word lands in the cycle its predecessor
  // leaves, so one buffer is enough.
  assign lane = {code_step[0], code_step[1], code_step[2], code_step[3]};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= '0;
    end else if (quant_busy & ~code_step[10]) begin
      // Written as a decoded loop: Yosys read the indexed part-select
      // buffer[4 * lane +: 4] as the wrong bits, and the netlist lost codes.
      for (int index = 0; index < 16; index++) begin
        if (lane == 4'(index)) begin
          buffer[4 * index +: 4] <= code;
        end
      end
    end
  end

  assign hist_write = quant_busy & ~write_step[10] & (write_step[3:0] == 4'hF);
  assign hist_word  = write_step[9:4];
  assign hist_data  = buffer;

  // ===========================================================================
  // Checks
  // ===========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) quantize_start |-> !quant_busy)
    else $error("quantizer started while quantizing");

endmodule
