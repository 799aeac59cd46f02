// =============================================================================
// mult_iso.sv : 16x16 signed multiplier with isolated operands
// =============================================================================

module mult_iso (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               valid,
  input  logic signed [15:0] operand_a,
  input  logic signed [15:0] operand_b,
  output logic signed [31:0] product
);

  logic signed [15:0] held_a;
  logic signed [15:0] held_b;
  logic               held_valid;

  // operand registers load only with valid data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_a <= '0;
      held_b <= '0;
    end else if (valid) begin
      held_a <= operand_a;
      held_b <= operand_b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= valid;
    end
  end

  // radix-4 Booth rows
  //
  // Written out, the rows take about two thirds of the area of a plain
  // product. A negative row is inverted and adds its 1 at its lowest bit.
  // Row signs are extended by inverting the top bit and adding SIGN_OFFSET,
  // minus the sum of 2^17 over the rows.
  localparam logic [31:0] SIGN_OFFSET = 32'h5556_0000;

  logic [16:0]      booth_digits;
  logic [7:0][17:0] rows;
  logic [7:0]       negative;
  logic [31:0]      sum;

  assign booth_digits = {held_b, 1'b0};

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      logic [2:0]  digit;
      logic [17:0] multiple;
      digit = booth_digits[2 * row +: 3];
      unique case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: multiple = 18'($signed(held_a));
        3'b011, 3'b100:                 multiple = {held_a[15], held_a, 1'b0};
        default:                        multiple = '0;
      endcase
      negative[row] = digit[2] & ~(digit[1] & digit[0]);
      rows[row]     = multiple ^ {18{negative[row]}};
    end
  end

  always_comb begin
    sum = SIGN_OFFSET;
    for (int row = 0; row < 8; row++) begin
      sum = sum + (32'({~rows[row][17], rows[row][16:0]}) << (2 * row)) + (32'(negative[row]) << (2 * row));
    end
  end

  // product register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else if (held_valid) begin
      product <= sum;
    end
  end

  // isolation check
  assert property (@(posedge clk) disable iff (!rst_n) !valid |=> $stable(held_a) && $stable(held_b))
    else $error("mult_iso operands changed without valid data");

endmodule
