// =============================================================================
// tracker_symbol.sv : shared symbol-rate engine of the tracker bank
// =============================================================================

module tracker_symbol (
  input  logic               clk,
  input  logic               rst_n,

  // settings
  input  logic [15:0]        track_acquire,
  input  logic [15:0]        track_loss,
  input  logic [15:0]        track_max_symbols,

  // tracker state, eight of each
  input  logic [7:0]         event_mid,
  input  logic [7:0]         event_end,
  input  logic [7:0][25:0]   hold_real,
  input  logic [7:0][25:0]   hold_imag,
  input  logic [7:0][15:0]   half_real,
  input  logic [7:0][15:0]   half_imag,
  input  logic [7:0][3:0]    half_shift,
  input  logic [7:0][7:0]    symbol_real,
  input  logic [7:0][7:0]    symbol_imag,
  input  logic [7:0][1:0]    mode,
  input  logic [7:0]         coarse,
  input  logic [7:0]         direction,
  input  logic [7:0][6:0]    amount,
  input  logic [7:0][2:0]    updates,
  input  logic [7:0]         moved,
  input  logic [7:0]         moved_far,
  input  logic [7:0]         first,
  input  logic [7:0][15:0]   symbols,
  input  logic [7:0][7:0]    loss,

  // products on a free multiplier
  output logic               product_request,
  output logic signed [15:0] operand_a,
  output logic signed [15:0] operand_b,
  input  logic               product_grant,
  input  logic               product_valid,
  input  logic signed [31:0] product,

  // writes to the selected tracker
  output logic               busy,
  output logic [2:0]         tracker,
  output logic               write_done,
  output logic               write_half,
  output logic signed [15:0] write_half_real,
  output logic signed [15:0] write_half_imag,
  output logic [3:0]         write_half_shift,
  output logic               write_symbol,
  output logic signed [7:0]  write_symbol_real,
  output logic signed [7:0]  write_symbol_imag,
  output logic               write_timing,
  output logic               write_direction_value,
  output logic [6:0]         write_amount,
  output logic               write_book,
  output logic signed [15:0] write_correction_value,
  output logic               write_pull_in,
  output logic [1:0]         write_move,
  output logic [7:0]         write_move_size,
  output logic [1:0]         write_mode,
  output logic               write_coarse,
  output logic [2:0]         write_updates,
  output logic [15:0]        write_symbols,
  output logic [7:0]         write_loss,
  output logic               write_bit,
  output logic               write_bit_value,
  output logic               write_release,
  output logic [1:0]         write_reason
);

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam logic [1:0] PULL_IN = 2'd0;
  localparam logic [1:0] SEARCH  = 2'd1;
  localparam logic [1:0] TRACK   = 2'd2;

  localparam logic [1:0] MOVE_NONE    = 2'd0;
  localparam logic [1:0] MOVE_EARLIER = 2'd1;
  localparam logic [1:0] MOVE_LATER   = 2'd2;

  // timing search limits, in 128ths of a pair's power sum
  localparam logic [6:0] FINE_SMALLEST   = 7'd8;
  localparam logic [6:0] SETTLED_LARGEST = 7'd64;

  typedef enum logic [2:0] {
    GROUP_DECIDE,
    GROUP_DOT,
    GROUP_CROSS,
    GROUP_SUM,
    GROUP_DIFFERENCE,
    GROUP_AGREE
  } group_t;

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    NORMALIZE,
    PRODUCTS,
    RESULT,
    KEEP,
    ALIGN_LOAD,
    ALIGN,
    DIFFERENCE,
    DIVIDE,
    DIVIDED,
    STORE,
    BOOK,
    DONE
  } state_t;

  // ===========================================================================
  // Selected tracker
  // ===========================================================================

  state_t             state;
  group_t             group;
  logic               is_end;
  logic               after_difference;

  logic signed [25:0] selected_hold_real;
  logic signed [25:0] selected_hold_imag;
  logic signed [15:0] selected_half_real;
  logic signed [15:0] selected_half_imag;
  logic [3:0]         selected_half_shift;
  logic signed [7:0]  selected_symbol_real;
  logic signed [7:0]  selected_symbol_imag;
  logic [1:0]         selected_mode;
  logic               selected_coarse;
  logic               selected_direction;
  logic [6:0]         selected_amount;
  logic [2:0]         selected_updates;
  logic               selected_moved;
  logic               selected_moved_far;
  logic               selected_first;
  logic [15:0]        selected_symbols;
  logic [7:0]         selected_loss;

  assign selected_hold_real   = hold_real[tracker];
  assign selected_hold_imag   = hold_imag[tracker];
  assign selected_half_real   = half_real[tracker];
  assign selected_half_imag   = half_imag[tracker];
  assign selected_half_shift  = half_shift[tracker];
  assign selected_symbol_real = symbol_real[tracker];
  assign selected_symbol_imag = symbol_imag[tracker];
  assign selected_mode        = mode[tracker];
  assign selected_coarse      = coarse[tracker];
  assign selected_direction   = direction[tracker];
  assign selected_amount      = amount[tracker];
  assign selected_updates     = updates[tracker];
  assign selected_moved       = moved[tracker];
  assign selected_moved_far   = moved_far[tracker];
  assign selected_first       = first[tracker];
  assign selected_symbols     = symbols[tracker];
  assign selected_loss        = loss[tracker];

  logic pulling;
  logic decided;

  assign pulling = (selected_mode == PULL_IN);
  assign decided = ~selected_first;

  // lowest tracker with an event
  logic [7:0] events;
  logic [2:0] next_tracker;

  assign events = event_mid | event_end;

  always_comb begin
    next_tracker = '0;
    for (int index = 7; index >= 0; index--) begin
      if (events[index]) begin
        next_tracker = 3'(index);
      end
    end
  end

  // ===========================================================================
  // Working registers
  // ===========================================================================

  logic signed [25:0] work_real;
  logic signed [25:0] work_imag;
  logic signed [15:0] previous_real;
  logic signed [15:0] previous_imag;
  logic [3:0]         work_shift;
  logic [3:0]         previous_shift;
  logic [3:0]         symbol_shift;
  logic signed [33:0] accumulator;

  logic               fits;
  logic signed [15:0] work_real16;
  logic signed [15:0] work_imag16;

  assign fits = (work_real[25:15] == {11{work_real[15]}}) & (work_imag[25:15] == {11{work_imag[15]}});
  assign work_real16 = work_real[15:0];
  assign work_imag16 = work_imag[15:0];

  // results kept for the bookkeeping
  logic               change;
  logic               cancelled;
  logic               disagree;
  logic               dot_negative;
  logic               cross_negative;
  logic               power_negative;
  logic               power_positive;
  logic signed [7:0]  keep_real;
  logic signed [7:0]  keep_imag;
  logic signed [7:0]  turn_real;
  logic signed [7:0]  turn_imag;
  logic [14:0]        error;
  logic [6:0]         inner;

  // ===========================================================================
  // Products
  // ===========================================================================

  logic [2:0] issued;
  logic [2:0] returned;
  logic [2:0] group_length;
  logic       subtract;

  assign group_length    = (group == GROUP_SUM || group == GROUP_DIFFERENCE) ? 3'd4 : 3'd2;
  assign product_request = (state == PRODUCTS) & (issued != group_length);

  always_comb begin
    operand_a = work_real16;
    operand_b = work_real16;
    unique case (group)
      GROUP_DECIDE: begin
        operand_a = issued[0] ? work_imag16 : work_real16;
        operand_b = issued[0] ? 16'(selected_symbol_imag) : 16'(selected_symbol_real);
      end
      GROUP_AGREE: begin
        operand_a = issued[0] ? 16'(turn_imag) : 16'(turn_real);
        operand_b = issued[0] ? 16'(selected_symbol_imag) : 16'(selected_symbol_real);
      end
      GROUP_DOT: begin
        operand_a = issued[0] ? work_imag16 : work_real16;
        operand_b = issued[0] ? previous_imag : previous_real;
      end
      GROUP_CROSS: begin
        operand_a = issued[0] ? work_real16 : work_imag16;
        operand_b = issued[0] ? previous_imag : previous_real;
      end
      default: begin
        unique case (issued[1:0])
          2'd0:    operand_a = work_real16;
          2'd1:    operand_a = work_imag16;
          2'd2:    operand_a = previous_real;
          default: operand_a = previous_imag;
        endcase
        operand_b = operand_a;
      end
    endcase
  end

  // cross: +wi*br - wr*bi; difference: +wr*wr +wi*wi -br*br -bi*bi
  always_comb begin
    unique case (group)
      GROUP_CROSS:      subtract = returned[0];
      GROUP_DIFFERENCE: subtract = returned[1];
      default:          subtract = 1'b0;
    endcase
  end

  logic [33:0] magnitude;
  logic [17:0] magnitude_top;

  assign magnitude     = accumulator[33] ? 34'(-accumulator) : 34'(accumulator);
  assign magnitude_top = magnitude[33:16];

  // ===========================================================================
  // Divider
  // ===========================================================================

  // Restoring division, one quotient bit a cycle. A numerator at or above
  // the divisor gives all ones.
  logic [16:0] divisor_pair;
  logic [16:0] divisor_sum;
  logic        divide_error;
  logic [16:0] divisor;
  logic [17:0] doubled;
  logic        quotient_bit;
  logic [3:0]  steps;

  // the remainder sits in the low accumulator bits while dividing
  assign divisor      = divide_error ? divisor_pair : divisor_sum;
  assign doubled      = {accumulator[16:0], 1'b0};
  assign quotient_bit = (doubled >= {1'b0, divisor});

  // ===========================================================================
  // Bookkeeping at the end of a window
  // ===========================================================================

  logic               skip;
  logic               next_coarse;
  logic [1:0]         next_move;
  logic [7:0]         next_move_size;
  logic [2:0]         next_updates;
  logic [15:0]        next_symbols;
  logic [7:0]         next_loss;
  logic [1:0]         next_mode;
  logic               warm;
  logic               decision_bit;
  logic               lost;
  logic               longest;
  logic               below_floor;

  // Signal level: the larger of the window sum and the second half, each as
  // its own exponent, so that a sum cancelled by a phase change mid-window
  // still counts as signal.
  logic [3:0]        headroom;
  logic [14:0]       magnitude_bits;
  logic signed [5:0] second_level;
  logic [3:0]        level;

  assign magnitude_bits = (work_real16[14:0] ^ {15{work_real16[15]}})
                        | (work_imag16[14:0] ^ {15{work_imag16[15]}});

  always_comb begin
    headroom = 4'd15;
    for (int position = 0; position < 15; position++) begin
      if (magnitude_bits[position]) begin
        headroom = 4'(14 - position);
      end
    end
  end

  assign second_level = $signed({2'b00, work_shift}) - $signed({2'b00, headroom});
  assign level        = (second_level > $signed({2'b00, symbol_shift})) ? second_level[3:0] : symbol_shift;
  assign below_floor  = level < track_loss[3:0];
  assign warm         = (selected_updates >= 3'd2);

  always_comb begin
    skip           = selected_moved_far | (inner >= SETTLED_LARGEST);
    next_coarse    = selected_coarse;
    next_move      = MOVE_NONE;
    next_move_size = '0;
    if (selected_coarse) begin
      if (inner >= FINE_SMALLEST) begin
        next_move      = power_negative ? MOVE_EARLIER : MOVE_LATER;
        next_move_size = 8'd128;
        next_coarse    = 1'b0;
        skip           = 1'b1;
      end else if (cancelled && decided && warm) begin
        next_move   = MOVE_LATER;
        next_coarse = 1'b0;
        skip        = 1'b1;
      end else if (disagree || change) begin
        skip = 1'b1;
        if (warm) begin
          next_coarse = 1'b0;
          next_move   = dot_negative ? MOVE_LATER : MOVE_NONE;
        end
      end else if (pulling && !decided) begin
        skip = 1'b1;
      end
    end else if (decided && !selected_moved) begin
      if (selected_amount >= FINE_SMALLEST) begin
        next_move      = selected_direction ? MOVE_EARLIER : MOVE_LATER;
        next_move_size = {1'b0, selected_amount};
      end else if (change && selected_mode == TRACK) begin
        next_move      = selected_direction ? MOVE_EARLIER : MOVE_LATER;
        next_move_size = 8'd1;
      end
    end
  end

  assign next_updates = (skip || selected_updates == 3'd7) ? selected_updates : selected_updates + 3'd1;

  always_comb begin
    next_symbols = selected_symbols;
    next_loss    = selected_loss;
    next_mode    = selected_mode;
    decision_bit = 1'b0;
    lost         = 1'b0;
    longest      = 1'b0;
    if (decided) begin
      decision_bit = (selected_mode == TRACK);
      next_symbols = (selected_symbols == 16'hFFFF) ? selected_symbols : selected_symbols + 16'd1;
      if (selected_mode == PULL_IN && next_symbols >= {8'd0, track_acquire[7:0]}) begin
        next_mode = SEARCH;
      end
      if (next_mode == SEARCH && !next_coarse) begin
        next_mode = TRACK;
      end
      if (below_floor) begin
        next_loss = (selected_loss == 8'hFF) ? selected_loss : selected_loss + 8'd1;
      end else begin
        next_loss = '0;
      end
      lost    = (track_loss[15:8] != 8'd0) & (next_loss == track_loss[15:8]);
      longest = (next_symbols == track_max_symbols);
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  // End of a window: decision, then the pair of halves within it (dot,
  // power sum, cross and its division, power difference and its division,
  // and in pull-in the agreement with the pair across the window start).
  // Middle of a window: the pair across the window start (power sum, power
  // difference and its division, and in pull-in its dot and cross).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      group            <= GROUP_DECIDE;
      tracker          <= '0;
      is_end           <= 1'b0;
      after_difference <= 1'b0;
      issued           <= '0;
      returned         <= '0;
      accumulator      <= '0;
      work_real        <= '0;
      work_imag        <= '0;
      work_shift       <= '0;
      previous_real    <= '0;
      previous_imag    <= '0;
      previous_shift   <= '0;
      symbol_shift     <= '0;
      change           <= 1'b0;
      cancelled        <= 1'b0;
      disagree         <= 1'b0;
      dot_negative     <= 1'b0;
      cross_negative   <= 1'b0;
      power_negative   <= 1'b0;
      power_positive   <= 1'b0;
      keep_real        <= '0;
      keep_imag        <= '0;
      turn_real        <= '0;
      turn_imag        <= '0;
      error            <= '0;
      inner            <= '0;
      divisor_pair     <= '0;
      divisor_sum      <= '0;
      divide_error     <= 1'b0;
      steps            <= '0;
    end else begin
      unique case (state)
        IDLE: begin
          if (events != 8'd0) begin
            tracker <= next_tracker;
            is_end  <= event_end[next_tracker];
            state   <= LOAD;
          end
        end

        LOAD: begin
          work_real        <= selected_hold_real;
          work_imag        <= selected_hold_imag;
          work_shift       <= '0;
          after_difference <= 1'b0;
          change           <= 1'b0;
          disagree         <= 1'b0;
          inner            <= '0;
          state            <= NORMALIZE;
        end

        // after the difference the half before it shifts along
        NORMALIZE: begin
          if (!fits) begin
            work_real  <= work_real >>> 1;
            work_imag  <= work_imag >>> 1;
            work_shift <= work_shift + 4'd1;
            if (after_difference) begin
              previous_real <= previous_real >>> 1;
              previous_imag <= previous_imag >>> 1;
            end
          end else if (after_difference) begin
            group       <= GROUP_DOT;
            issued      <= '0;
            returned    <= '0;
            accumulator <= '0;
            state       <= PRODUCTS;
          end else if (is_end && decided && !pulling) begin
            group       <= GROUP_DECIDE;
            issued      <= '0;
            returned    <= '0;
            accumulator <= '0;
            state       <= PRODUCTS;
          end else if (is_end) begin
            state <= KEEP;
          end else if (selected_first) begin
            state <= STORE;
          end else begin
            state <= ALIGN_LOAD;
          end
        end

        PRODUCTS: begin
          if (product_request & product_grant) begin
            issued <= issued + 3'd1;
          end
          if (product_valid) begin
            accumulator <= accumulator + (34'(product) ^ {34{subtract}}) + 34'(subtract);
            returned    <= returned + 3'd1;
          end
          if (returned == group_length) begin
            state <= RESULT;
          end
        end

        RESULT: begin
          issued      <= '0;
          returned    <= '0;
          accumulator <= '0;
          unique case (group)
            GROUP_DECIDE: begin
              change <= accumulator[33];
              state  <= KEEP;
            end
            GROUP_DOT: begin
              turn_real    <= accumulator[32:25];
              dot_negative <= accumulator[33];
              divisor_pair <= magnitude[31:15];
              group        <= is_end ? GROUP_SUM : GROUP_CROSS;
              state        <= PRODUCTS;
            end
            GROUP_SUM: begin
              divisor_sum <= (accumulator[32:16] == 17'd0) ? 17'd1 : accumulator[32:16];
              if (divisor_pair < accumulator[33:17]) begin
                divisor_pair <= accumulator[33:17];
              end else if (divisor_pair == 17'd0) begin
                divisor_pair <= 17'd1;
              end
              group <= is_end ? GROUP_CROSS : GROUP_DIFFERENCE;
              state <= PRODUCTS;
            end
            GROUP_CROSS: begin
              turn_imag      <= accumulator[32:25];
              cross_negative <= accumulator[33];
              if (is_end) begin
                divide_error <= 1'b1;
                accumulator  <= 34'(magnitude_top);
                steps        <= 4'd15;
                if (magnitude_top >= {1'b0, divisor_pair}) begin
                  error <= '1;
                  state <= DIVIDED;
                end else begin
                  error <= '0;
                  state <= DIVIDE;
                end
              end else begin
                state <= STORE;
              end
            end
            GROUP_DIFFERENCE: begin
              power_negative <= accumulator[33];
              power_positive <= ~accumulator[33] & (accumulator != 34'd0);
              divide_error   <= 1'b0;
              accumulator    <= 34'(magnitude_top);
              steps          <= 4'd7;
              if (magnitude_top >= {1'b0, divisor_sum}) begin
                inner <= '1;
                state <= DIVIDED;
              end else begin
                inner <= '0;
                state <= DIVIDE;
              end
            end
            default: begin
              disagree <= accumulator[33];
              state    <= STORE;
            end
          endcase
        end

        DIVIDE: begin
          accumulator <= {16'd0, quotient_bit ? doubled - {1'b0, divisor} : doubled};
          if (divide_error) begin
            error <= {error[13:0], quotient_bit};
          end else begin
            inner <= {inner[5:0], quotient_bit};
          end
          steps <= steps - 4'd1;
          if (steps == 4'd1) begin
            state <= DIVIDED;
          end
        end

        DIVIDED: begin
          accumulator <= '0;
          if (divide_error) begin
            group <= GROUP_DIFFERENCE;
            state <= PRODUCTS;
          end else begin
            if (is_end) begin
              group <= GROUP_AGREE;
              state <= (pulling && decided) ? PRODUCTS : STORE;
            end else begin
              group <= GROUP_DOT;
              state <= pulling ? PRODUCTS : STORE;
            end
          end
        end

        KEEP: begin
          cancelled    <= (5'(work_shift) + 5'd2 <= 5'(selected_half_shift));
          symbol_shift <= work_shift;
          keep_real    <= work_real16[15:8];
          keep_imag    <= work_imag16[15:8];
          state        <= ALIGN_LOAD;
        end

        ALIGN_LOAD: begin
          previous_real  <= selected_half_real;
          previous_imag  <= selected_half_imag;
          previous_shift <= selected_half_shift;
          state          <= ALIGN;
        end

        ALIGN: begin
          if (work_shift < previous_shift) begin
            work_real  <= work_real >>> 1;
            work_imag  <= work_imag >>> 1;
            work_shift <= work_shift + 4'd1;
          end else if (previous_shift < work_shift) begin
            previous_real  <= previous_real >>> 1;
            previous_imag  <= previous_imag >>> 1;
            previous_shift <= previous_shift + 4'd1;
          end else begin
            issued      <= '0;
            returned    <= '0;
            accumulator <= '0;
            if (is_end) begin
              state <= DIFFERENCE;
            end else begin
              group <= GROUP_SUM;
              state <= PRODUCTS;
            end
          end
        end

        DIFFERENCE: begin
          work_real        <= 26'(work_real16) - 26'(previous_real);
          work_imag        <= 26'(work_imag16) - 26'(previous_imag);
          after_difference <= 1'b1;
          state            <= NORMALIZE;
        end

        STORE: begin
          state <= is_end ? BOOK : DONE;
        end

        BOOK: begin
          state <= DONE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state != IDLE);

  // ===========================================================================
  // Writes
  // ===========================================================================

  logic signed [15:0] signed_error;

  assign signed_error = cross_negative ? -$signed({1'b0, error}) : $signed({1'b0, error});

  assign write_done         = (state == DONE);
  assign write_half         = (state == STORE);
  assign write_half_real    = work_real16;
  assign write_half_imag    = work_imag16;
  assign write_half_shift   = work_shift;

  assign write_symbol       = ((state == STORE) & ~is_end & decided & pulling) | (state == BOOK);
  assign write_symbol_real  = is_end ? keep_real : turn_real;
  assign write_symbol_imag  = is_end ? keep_imag : turn_imag;

  assign write_timing          = (state == STORE) & ~is_end & decided;
  assign write_direction_value = power_positive;
  assign write_amount          = selected_moved ? 7'd0 : inner;

  assign write_book             = (state == BOOK);
  assign write_correction_value = skip ? 16'sd0 : signed_error;
  assign write_pull_in          = pulling;
  assign write_move             = next_move;
  assign write_move_size        = next_move_size;
  assign write_mode             = next_mode;
  assign write_coarse           = next_coarse;
  assign write_updates          = next_updates;
  assign write_symbols          = next_symbols;
  assign write_loss             = next_loss;

  assign write_bit       = (state == BOOK) & decision_bit;
  assign write_bit_value = change;
  assign write_release   = (state == BOOK) & (lost | longest);
  assign write_reason    = lost ? 2'd0 : 2'd1;

endmodule
