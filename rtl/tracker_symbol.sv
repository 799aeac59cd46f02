// =============================================================================
// tracker_symbol.sv : shared symbol-rate engine of the tracker bank
// =============================================================================

module tracker_symbol (
  input  logic                  clk,
  input  logic                  rst_n,

  // settings
  input  logic [15:0]           track_acquire,
  input  logic [15:0]           track_loss,
  input  logic [15:0]           track_max_symbols,

  // tracker state, eight of each
  input  logic [7:0]            event_mid,
  input  logic [7:0]            event_end,
  input  logic [7:0][15:0]      hold_real,
  input  logic [7:0][15:0]      hold_imag,
  input  logic [7:0][3:0]       hold_shift,
  input  logic [7:0][15:0]      half_real,
  input  logic [7:0][15:0]      half_imag,
  input  logic [7:0][3:0]       half_shift,
  input  logic [7:0][7:0]       symbol_real,
  input  logic [7:0][7:0]       symbol_imag,
  input  logic [7:0][1:0]       mode,
  input  logic [7:0][3:0]       gathered,
  input  logic [7:0][3:0][12:0] search,
  input  logic [7:0]            first,
  input  logic [7:0][15:0]      symbols,
  input  logic [7:0][7:0]       loss,
  input  logic [7:0][50:0]      loop_state,
  input  logic [7:0][39:0]      drift_state,

  // products on a free multiplier
  output logic                  product_request,
  output logic signed [15:0]    operand_a,
  output logic signed [15:0]    operand_b,
  input  logic                  product_grant,
  input  logic                  product_valid,
  input  logic signed [31:0]    product,

  // writes to the selected tracker
  output logic                  busy,
  output logic [2:0]            tracker,
  output logic                  write_done,
  output logic                  write_half,
  output logic signed [15:0]    write_half_real,
  output logic signed [15:0]    write_half_imag,
  output logic [3:0]            write_half_shift,
  output logic                  write_search,
  output logic [1:0]            write_search_word,
  output logic [12:0]           write_search_value,
  output logic                  write_restart,
  output logic                  write_book,
  output logic                  write_symbol,
  output logic signed [7:0]     write_symbol_real,
  output logic signed [7:0]     write_symbol_imag,
  output logic                  write_pull_in,
  output logic [1:0]            write_mode,
  output logic [3:0]            write_gathered,
  output logic [15:0]           write_symbols,
  output logic [7:0]            write_loss,
  output logic                  write_bit,
  output logic                  write_bit_value,
  output logic                  write_release,
  output logic [1:0]            write_reason,
  output logic [2:0]            write_loop,
  output logic [50:0]           write_loop_value,
  output logic                  write_drift,
  output logic [39:0]           write_drift_value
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

  // search words, coarse sums until gathered reaches 8
  localparam logic [1:0] INNER_REAL = 2'd0;
  localparam logic [1:0] INNER_IMAG = 2'd1;
  localparam logic [1:0] EDGE_REAL  = 2'd2;
  localparam logic [1:0] EDGE_IMAG  = 2'd3;

  localparam logic [3:0]         COARSE_WINDOWS   = 4'd8;
  localparam logic [6:0]         SETTLED_LARGEST  = 7'd64;
  localparam logic [6:0]         VOTE_LARGEST     = 7'd96;
  localparam logic [2:0]         VOTES_PULL_IN    = 3'd2;
  localparam logic [2:0]         VOTES_TRACK      = 3'd4;
  localparam logic [3:0]         EARLY_WINDOWS    = 4'd3;
  localparam logic [3:0]         PRODUCTS_LARGEST = 4'd15;
  localparam logic [2:0]         RUN_LARGEST      = 3'd7;
  localparam logic signed [15:0] RUN_ERROR_LEAST  = 16'sd12288;
  localparam logic [14:0]        DRIFT_LEAST      = 15'd4096;
  localparam logic [3:0]         EVIDENT_PRODUCTS = 4'd5;
  localparam logic [3:0]         BAND_PRODUCTS    = 4'd4;
  localparam logic signed [15:0] UNWRAP_HALF_TURN = 16'sd16384;
  localparam logic signed [15:0] DECIDED_LARGEST  = 16'sd8191;

  // Loop state fields: turns and lean while the coarse search gathers, loop
  // registers after it. tracker.sv reads the loop registers at the same bits.
  localparam int LOOP_TURN_INNER   = 0;
  localparam int LOOP_TURN_EDGE    = 20;
  localparam int LOOP_LEAN         = 40;
  localparam int LOOP_CORRECTION   = 0;
  localparam int LOOP_STEP         = 16;
  localparam int LOOP_MOVE         = 32;
  localparam int LOOP_MOVE_SIZE    = 34;
  localparam int LOOP_UPDATES      = 42;
  localparam int LOOP_RUN          = 45;
  localparam int LOOP_RUN_NEGATIVE = 48;
  localparam int LOOP_LEANED       = 49;
  localparam int LOOP_GATHERED_ALL = 50;

  // Drift state fields while gathering. The flag marks a weak product until
  // the search ends and an unwrapped first correction after it. Band 3
  // stands for drift learned, after which the band is never read.
  localparam int DRIFT_RISING      = 0;
  localparam int DRIFT_PRODUCTS    = 4;
  localparam int DRIFT_CROSS       = 8;
  localparam int DRIFT_DOT         = 23;
  localparam int DRIFT_FLAG        = 37;
  localparam int DRIFT_BAND        = 38;

  localparam logic [1:0] BAND_LEARNED = 2'd3;

  typedef enum logic [3:0] {
    GROUP_DOT,
    GROUP_CROSS,
    GROUP_SUM,
    GROUP_DIFFERENCE,
    GROUP_TOTAL,
    GROUP_SIZES,
    GROUP_COARSE_DOT,
    GROUP_COARSE_CROSS,
    GROUP_DRIFT_DOT,
    GROUP_DRIFT_CROSS
  } group_t;

  typedef enum logic [4:0] {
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
    COARSE,
    LEAN,
    FOLD_SIGN,
    FOLD_TURN,
    ADD_DRIFT,
    MEASURE,
    DECIDE,
    CHOOSE,
    DRIFT_LOAD,
    DRIFT_CHECK,
    STORE,
    BOOK,
    DONE
  } state_t;

  // ===========================================================================
  // Selected tracker
  // ===========================================================================

  state_t             state;
  // binary, as a one-hot group takes more area
  (* fsm_encoding = "none" *)
  group_t             group;
  logic               is_end;
  logic               deciding;
  logic               after_difference;

  logic signed [15:0] selected_hold_real;
  logic signed [15:0] selected_hold_imag;
  logic [3:0]         selected_hold_shift;
  logic signed [15:0] selected_half_real;
  logic signed [15:0] selected_half_imag;
  logic [3:0]         selected_half_shift;
  logic signed [7:0]  selected_symbol_real;
  logic signed [7:0]  selected_symbol_imag;
  logic [1:0]         selected_mode;
  logic [3:0]         selected_gathered;
  logic [3:0][12:0]   selected_search;
  logic               selected_first;
  logic [15:0]        selected_symbols;
  logic [7:0]         selected_loss;
  logic [50:0]        selected_loop;
  logic [39:0]        selected_drift;

  // A one-hot AND-OR takes fewer gates than indexing by the tracker number.
  localparam int VIEW_BITS = 2 * 16 + 4 + 2 * 16 + 4 + 2 * 8 + 2 + 4 + 52 + 1 + 16 + 8 + 51 + 40;

  logic [7:0]                chosen;
  logic [7:0][VIEW_BITS-1:0] view;
  logic [VIEW_BITS-1:0]      selected_view;

  assign chosen = 8'd1 << tracker;

  for (genvar index = 0; index < 8; index++) begin : g_view
    assign view[index] = {hold_real[index], hold_imag[index], hold_shift[index], half_real[index], half_imag[index],
                          half_shift[index], symbol_real[index], symbol_imag[index], mode[index],
                          gathered[index], search[index], first[index], symbols[index], loss[index],
                          loop_state[index], drift_state[index]};
  end

  always_comb begin
    selected_view = '0;
    for (int index = 0; index < 8; index++) begin
      selected_view = selected_view | (view[index] & {VIEW_BITS{chosen[index]}});
    end
  end

  assign {selected_hold_real, selected_hold_imag, selected_hold_shift, selected_half_real, selected_half_imag,
          selected_half_shift, selected_symbol_real, selected_symbol_imag, selected_mode,
          selected_gathered, selected_search, selected_first, selected_symbols, selected_loss,
          selected_loop, selected_drift} = selected_view;

  logic pulling;
  logic tracking;
  logic decided;
  logic gathering;
  logic completing;
  logic testing;
  logic drift_add;

  assign pulling    = (selected_mode == PULL_IN);
  assign tracking   = (selected_mode == TRACK);
  assign decided    = ~selected_first;
  assign gathering  = (selected_gathered != COARSE_WINDOWS);
  assign completing = (selected_gathered == COARSE_WINDOWS - 4'd1);
  assign testing    = (selected_gathered >= EARLY_WINDOWS - 4'd1);

  // Until the coarse search ends the loop registers read as at arming, which
  // is all the engine would have written to them.
  logic [2:0]         selected_updates;
  logic               selected_moved;
  logic [2:0]         selected_run;
  logic               selected_run_negative;
  logic               selected_leaned;
  logic               selected_gathered_all;
  logic signed [10:0] selected_lean;
  logic [1:0][9:0]    selected_turn;
  logic [13:0]        selected_sum_dot;
  logic signed [14:0] selected_sum_cross;
  logic [3:0]         selected_products;
  logic [3:0]         selected_rising;
  logic               selected_weak;
  logic [1:0]         selected_band;

  assign drift_add  = (selected_gathered != 4'd0) & (selected_products != PRODUCTS_LARGEST);

  assign selected_updates      = gathering ? 3'd0 : selected_loop[LOOP_UPDATES +: 3];
  assign selected_moved        = ~gathering & (selected_loop[LOOP_MOVE +: 2] != 2'd0);
  assign selected_run          = gathering ? 3'd0 : selected_loop[LOOP_RUN +: 3];
  assign selected_run_negative = ~gathering & selected_loop[LOOP_RUN_NEGATIVE];
  assign selected_leaned       = ~gathering & selected_loop[LOOP_LEANED];
  assign selected_gathered_all = selected_loop[LOOP_GATHERED_ALL];
  assign selected_lean         = selected_loop[LOOP_LEAN +: 11];
  assign selected_turn         = is_end ? selected_loop[LOOP_TURN_INNER +: 20]
                                        : selected_loop[LOOP_TURN_EDGE +: 20];
  assign selected_sum_dot      = selected_drift[DRIFT_DOT +: 14];
  assign selected_sum_cross    = selected_drift[DRIFT_CROSS +: 15];
  assign selected_products     = selected_drift[DRIFT_PRODUCTS +: 4];
  assign selected_rising       = selected_drift[DRIFT_RISING +: 4];
  assign selected_weak         = selected_drift[DRIFT_FLAG];
  assign selected_band         = selected_drift[DRIFT_BAND +: 2];

  // Once gathered reaches 8 the coarse sums are spent. The edge words then
  // hold the fine search: EDGE_REAL is written by end events, EDGE_IMAG by
  // middle events.
  logic [1:0] selected_halfway;
  logic [3:0] selected_count;
  logic [2:0] selected_lag;
  logic       selected_direction;
  logic [6:0] selected_amount;
  logic       selected_edge_flip;

  assign selected_halfway   = selected_search[EDGE_REAL][8:7];
  assign selected_count     = selected_search[EDGE_REAL][6:3];
  assign selected_lag       = selected_search[EDGE_REAL][2:0];
  assign selected_direction = selected_search[EDGE_IMAG][8];
  assign selected_amount    = selected_search[EDGE_IMAG][7:1];
  assign selected_edge_flip = selected_search[EDGE_IMAG][0];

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

  logic signed [16:0] work_real;
  logic signed [16:0] work_imag;
  logic signed [15:0] previous_real;
  logic signed [15:0] previous_imag;
  logic [3:0]         work_shift;
  logic [3:0]         previous_shift;
  logic [3:0]         symbol_shift;
  logic signed [33:0] accumulator;
  logic [2:0]         issued;
  logic [2:0]         returned;

  logic               fits;
  logic signed [15:0] work_real16;
  logic signed [15:0] work_imag16;

  assign fits = (work_real[16] == work_real[15]) & (work_imag[16] == work_imag[15]);
  assign work_real16 = work_real[15:0];
  assign work_imag16 = work_imag[15:0];

  // results kept for the bookkeeping
  logic               change;
  logic               dot_negative;
  logic               error_negative;
  logic               power_positive;
  logic               cross_negative;
  logic               opposed;
  logic               decisive;
  logic               edge_larger;
  logic               apart;
  logic [4:0]         turn_shift;
  logic               turn_pending;
  logic               turn_imag;
  logic signed [12:0] turn_sum;
  logic [14:0]        error;
  logic [6:0]         inner;

  // coarse search and its drift estimate
  logic signed [9:0]  turn_dot;
  logic signed [9:0]  turn_cross;
  logic               divide_drift;
  logic               pair_unwrap;

  // The drift product and the coarse sums are kept in the previous half,
  // idle after the pair products. The sizes stay in the accumulator for the
  // cycle that compares them.
  logic signed [11:0] product_dot;
  logic signed [11:0] product_cross;
  logic signed [13:0] total_real;
  logic signed [13:0] total_imag;
  logic [13:0]        inner_size;
  logic [13:0]        edge_size;
  logic [14:0]        size_sum;
  logic [14:0]        total_size;

  assign product_dot   = previous_real[11:0];
  assign product_cross = previous_imag[11:0];
  assign total_real    = previous_real[13:0];
  assign total_imag    = previous_imag[13:0];
  assign inner_size    = accumulator[13:0];
  assign edge_size     = accumulator[27:14];
  assign size_sum      = {1'b0, inner_size} + {1'b0, edge_size};
  assign total_size    = (total_real < 0 ? -15'(total_real) : 15'(total_real))
                       + (total_imag < 0 ? -15'(total_imag) : 15'(total_imag));

  // A folded product has 0 <= |cross| <= dot. It is weak unless
  // dot >> 3 < |cross| < (dot >> 1) + (dot >> 2).
  logic [10:0] product_size;
  logic [10:0] product_upper;
  logic        product_weak;

  assign product_size  = product_cross[11] ? 11'(-product_cross) : product_cross[10:0];
  assign product_upper = {1'b0, product_dot[10:1]} + {2'b00, product_dot[10:2]};
  assign product_weak  = (product_size <= {3'b000, product_dot[10:3]}) | (product_size >= product_upper);

  // band 2 from (dot >> 2) + (dot >> 5) up to (dot >> 1) + (dot >> 4), band 1
  // from (dot >> 3) + (dot >> 5) up to dot >> 2
  logic [10:0] band_two_lower;
  logic [10:0] band_two_upper;
  logic [10:0] band_one_lower;
  logic [1:0]  product_band;
  logic [1:0]  next_band;

  assign band_two_lower = {2'b00, product_dot[10:2]} + {5'd0, product_dot[10:5]};
  assign band_two_upper = {1'b0, product_dot[10:1]} + {4'd0, product_dot[10:4]};
  assign band_one_lower = {3'b000, product_dot[10:3]} + {5'd0, product_dot[10:5]};

  always_comb begin
    if ((product_size >= band_two_lower) && (product_size < band_two_upper)) begin
      product_band = 2'd2;
    end else if ((product_size >= band_one_lower) && (product_size < {2'b00, product_dot[10:2]})) begin
      product_band = 2'd1;
    end else begin
      product_band = 2'd0;
    end
  end

  // the first product sets the band and any other band clears it
  always_comb begin
    if (selected_band == BAND_LEARNED) begin
      next_band = BAND_LEARNED;
    end else if (selected_products == 4'd0 || product_band == selected_band) begin
      next_band = product_band;
    end else begin
      next_band = 2'd0;
    end
  end

  function automatic logic signed [15:0] widen(input logic signed [11:0] value);
    return 16'(value);
  endfunction

  // ===========================================================================
  // Search words and turns
  // ===========================================================================

  logic [1:0]         word;
  logic signed [12:0] search_word;

  always_comb begin
    unique case (group)
      GROUP_TOTAL,
      GROUP_SIZES:        word = {~issued[0], issued[1]};
      GROUP_COARSE_DOT:   word = edge_larger ? EDGE_REAL : INNER_REAL;
      GROUP_COARSE_CROSS: word = edge_larger ? EDGE_IMAG : INNER_IMAG;
      GROUP_CROSS:        word = is_end ? INNER_IMAG : EDGE_IMAG;
      default:            word = is_end ? INNER_REAL : EDGE_REAL;
    endcase
  end

  assign search_word = selected_search[word];

  // Turn of a pair: dot or cross shifted right until the power sum fits
  // 10 bits. Both are at most half the power sum, so the turn fits 10 bits
  // and a sum of eight fits 13.
  logic [4:0]         power_shift;
  logic signed [9:0]  turn;

  always_comb begin
    power_shift = '0;
    for (int position = 10; position < 33; position++) begin
      if (accumulator[position]) begin
        power_shift = 5'(position - 9);
      end
    end
  end

  assign turn = 10'(accumulator >>> turn_shift);

  // The new sum is written one cycle after the result, which keeps the
  // tracker multiplexer and the adder out of the path to the 32 word loads.
  logic turn_result;

  assign turn_result = (state == RESULT) & gathering & ~deciding & (group == GROUP_DOT || group == GROUP_CROSS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_dot   <= '0;
      turn_cross <= '0;
    end else if (turn_result && group == GROUP_DOT) begin
      turn_dot <= turn;
    end else if (turn_result) begin
      turn_cross <= turn;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_pending <= 1'b0;
    end else begin
      turn_pending <= turn_result;
    end
  end

  logic signed [10:0] lean_sum;

  assign lean_sum = selected_lean + (power_positive ? 11'(inner) : -11'(inner));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_imag <= 1'b0;
      turn_sum  <= '0;
    end else if (turn_result) begin
      turn_imag <= (group == GROUP_CROSS);
      turn_sum  <= search_word + 13'(turn);
    end else if (state == LEAN) begin
      turn_sum <= 13'(lean_sum);
    end
  end

  // The new lean waits for the bookkeeping in the turn sum, which no turn
  // uses after the pair of an end event.
  logic signed [10:0] lean_next;

  assign lean_next = turn_sum[10:0];

  // ===========================================================================
  // Products
  // ===========================================================================

  logic [2:0] group_length;
  logic       subtract;

  always_comb begin
    unique case (group)
      GROUP_TOTAL:                group_length = 3'd5;
      GROUP_SUM, GROUP_DIFFERENCE,
      GROUP_SIZES:                group_length = 3'd4;
      default:                      group_length = 3'd2;
    endcase
  end

  assign product_request = (state == PRODUCTS) & (issued != group_length);

  // Coarse sums, each part 13 bits:
  //   total  (re + 8192) + 2^14 im of the sum inner + edge
  //   sizes  |inner| + 2^14 |edge|, with |x| = |re| + |im|
  // Drift products take the turn of this pair against the previous one.
  always_comb begin
    operand_a = work_real16;
    operand_b = work_real16;
    unique case (group)
      GROUP_DOT: begin
        operand_a = issued[0] ? work_imag16 : work_real16;
        operand_b = issued[0] ? previous_imag : previous_real;
      end
      GROUP_CROSS: begin
        operand_a = issued[0] ? work_real16 : work_imag16;
        operand_b = issued[0] ? previous_imag : previous_real;
      end
      GROUP_TOTAL: begin
        operand_a = issued[2] ? 16'sd8192 : 16'(search_word);
        operand_b = (issued[1] && !issued[2]) ? 16'sd16384 : 16'sd1;
      end
      GROUP_SIZES: begin
        operand_a = 16'(search_word);
        unique case ({word[1], search_word[12]})
          2'b00:   operand_b = 16'sd1;
          2'b01:   operand_b = -16'sd1;
          2'b10:   operand_b = 16'sd16384;
          default: operand_b = -16'sd16384;
        endcase
      end
      GROUP_DRIFT_DOT: begin
        operand_a = issued[0] ? 16'(turn_cross) : 16'(turn_dot);
        operand_b = issued[0] ? 16'($signed(selected_turn[1])) : 16'($signed(selected_turn[0]));
      end
      GROUP_DRIFT_CROSS: begin
        operand_a = issued[0] ? 16'(turn_dot) : 16'(turn_cross);
        operand_b = issued[0] ? 16'($signed(selected_turn[1])) : 16'($signed(selected_turn[0]));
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
      GROUP_CROSS,
      GROUP_DRIFT_CROSS: subtract = returned[0];
      GROUP_DIFFERENCE:  subtract = returned[1];
      default:           subtract = 1'b0;
    endcase
  end

  logic [33:0] magnitude;
  logic [17:0] magnitude_top;
  logic [16:0] divisor_candidate;
  logic        positive;

  assign magnitude         = accumulator[33] ? 34'(-accumulator) : 34'(accumulator);
  assign magnitude_top     = magnitude[33:16];
  assign divisor_candidate = (group == GROUP_SUM) ? accumulator[33:17] : magnitude[31:15];
  assign positive          = ~accumulator[33] & (accumulator != 34'd0);

  // ===========================================================================
  // Divider
  // ===========================================================================

  // Restoring division, one quotient bit a cycle. A numerator at or above
  // the divisor gives all ones. The pair divisor is held at 1 or more.
  logic [16:0] divisor_pair;
  logic [16:0] divisor_sum;
  logic        divide_error;
  logic [16:0] divisor;
  logic [17:0] doubled;
  logic        quotient_bit;
  logic [3:0]  steps;
  logic [14:0] drift_size;

  // The drift quotient is gathered in the power sum divisor, which is free
  // once the inner imbalance is divided.
  assign drift_size = divisor_sum[14:0];

  // the remainder sits in the low accumulator bits while dividing
  assign divisor      = divide_error ? divisor_pair : divisor_sum;
  assign doubled      = {accumulator[16:0], 1'b0};
  assign quotient_bit = (doubled >= {1'b0, divisor});

  // ===========================================================================
  // Fine timing step, gain 1/count
  // ===========================================================================

  logic [3:0]        fine_count;
  logic [1:0]        fine_shift;
  logic signed [8:0] fine_half;
  logic signed [8:0] fine_measured;
  logic signed [8:0] fine_rounded;
  logic signed [8:0] fine_value;
  logic signed [2:0] fine_lag;

  assign fine_count = selected_count[3] ? selected_count : selected_count + 4'd1;

  always_comb begin
    if (fine_count[3]) begin
      fine_shift = 2'd3;
    end else if (fine_count[2]) begin
      fine_shift = 2'd2;
    end else if (fine_count[1]) begin
      fine_shift = 2'd1;
    end else begin
      fine_shift = 2'd0;
    end
  end

  // The lag left over is within -4 to 3 and the step within -127 to 127, so
  // the model's limit of 128 is never reached and is not built.
  assign fine_half      = (9'sd1 <<< fine_shift) >>> 1;
  assign fine_measured  = selected_direction ? $signed({2'b00, selected_amount})
                                             : -$signed({2'b00, selected_amount});
  assign fine_rounded   = 9'($signed(selected_lag)) + fine_measured + fine_half;
  assign fine_value     = fine_rounded >>> fine_shift;
  assign fine_lag       = (fine_rounded[2:0] & ~(3'b111 << fine_shift)) - fine_half[2:0];

  // ===========================================================================
  // Bookkeeping at the end of a window
  // ===========================================================================

  logic               skip;
  logic [1:0]         next_move;
  logic [7:0]         next_move_size;
  logic [1:0]         next_halfway;
  logic [3:0]         next_count;
  logic [2:0]         next_lag;
  logic [3:0]         next_gathered;
  logic [2:0]         next_updates;
  logic [15:0]        next_symbols;
  logic [7:0]         next_loss;
  logic [1:0]         next_mode;
  logic               edge_flip;
  logic               balanced;
  logic [2:0]         votes;
  logic               fine_step;
  logic               decision_bit;
  logic               lost;
  logic               longest;
  logic               below_floor;
  logic               ending;
  logic               restart;
  logic               coarse_end;
  logic               leaning;
  logic               lean_small;
  logic               blending;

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

  // half-turn votes: the inner pair flips and the junction does not, or back
  assign edge_flip = pulling ? selected_edge_flip : change;
  // Past a bin the inner pair flips on every symbol, as a half offset would,
  // so a run after a quarter move holds the votes.
  assign balanced  = (inner < VOTE_LARGEST) & (selected_amount < VOTE_LARGEST)
                   & ~(pulling & (selected_run != 3'd0) & selected_leaned);

  always_comb begin
    votes = {1'b0, selected_halfway};
    if (dot_negative && !edge_flip) begin
      votes = votes + 3'd1;
    end else if (edge_flip && !dot_negative && votes != 3'd0) begin
      votes = votes - 3'd1;
    end
  end

  // The drift is learned at the end event that brings the products to four,
  // and the search then starts again in place of any end.
  logic unanimous;
  logic learning;

  assign unanimous = (selected_rising == 4'd0) | (selected_rising == selected_products);
  assign learning  = is_end & gathering & decided & (selected_products == BAND_PRODUCTS) & unanimous
                   & (selected_band[0] ^ selected_band[1]);

  // coarse end, early once the sums are decisive
  assign ending     = (completing | decisive) & ~learning;
  assign restart    = completing & opposed;
  assign coarse_end = gathering & decided & ending & ~restart;
  assign leaning    = (lean_next >= 11'sd128) | (lean_next <= -11'sd128);
  assign lean_small = (lean_next <= 11'sd63) & (lean_next >= -11'sd63);
  assign blending   = leaning & ~decisive;

  // After a quarter move on a sum that is not decisive the coarse error
  // comes from the total of both sums.
  logic signed [13:0] coarse_part;

  assign coarse_part = !blending ? 14'(search_word)
                     : (group == GROUP_COARSE_DOT) ? total_real : total_imag;

  // drift estimate, divided only where the choice can take it
  logic               evident;
  logic               error_largest;
  logic               estimate_wanted;
  logic signed [15:0] drift_estimate;
  logic signed [15:0] drift_choice;
  logic [14:0]        cross_size;

  assign evident         = unanimous & ~selected_weak & (selected_products >= EVIDENT_PRODUCTS)
                         & (selected_band != BAND_LEARNED);
  assign error_largest   = (error == 15'h7FFF);
  assign estimate_wanted = (unanimous & (completing | (lean_small & error_largest)))
                         | (completing & error_largest) | evident;
  assign drift_estimate  = selected_sum_cross[14] ? -$signed({1'b0, drift_size}) : $signed({1'b0, drift_size});
  assign cross_size      = selected_sum_cross[14] ? 15'(-selected_sum_cross) : 15'(selected_sum_cross);

  always_comb begin
    drift_choice = '0;
    if (coarse_end) begin
      if (unanimous && (completing || (decisive && error_largest && lean_small))) begin
        drift_choice = drift_estimate;
      end else if (evident) begin
        drift_choice = drift_estimate;
      end else if (completing && drift_size >= DRIFT_LEAST && error_largest
                   && (selected_sum_cross[14] == error_negative)) begin
        drift_choice = drift_estimate >>> 1;
      end
    end else if (learning) begin
      drift_choice = drift_estimate;
    end
  end

  always_comb begin
    skip           = ~decided | selected_moved | (inner >= SETTLED_LARGEST);
    next_move      = MOVE_NONE;
    next_move_size = '0;
    next_halfway   = gathering ? 2'd0 : selected_halfway;
    next_count     = gathering ? 4'd0 : selected_count;
    next_lag       = gathering ? 3'd0 : selected_lag;
    next_gathered  = selected_gathered;
    fine_step      = 1'b0;
    if (gathering) begin
      skip = 1'b1;
      if (decided) begin
        next_gathered = selected_gathered + 4'd1;
        if (restart || learning) begin
          next_gathered = '0;
        end else if (ending) begin
          next_gathered = COARSE_WINDOWS;
          skip          = 1'b0;
          if (leaning) begin
            next_move      = lean_next[10] ? MOVE_EARLIER : MOVE_LATER;
            next_move_size = 8'd128;
          end else if (edge_larger) begin
            next_move = MOVE_LATER;
          end
        end
      end
    end else if (decided && !selected_moved) begin
      if (balanced && votes >= (tracking ? VOTES_TRACK : VOTES_PULL_IN)) begin
        next_halfway = '0;
        next_count   = '0;
        next_lag     = '0;
        next_move    = MOVE_LATER;
        skip         = 1'b1;
      end else begin
        if (balanced) begin
          next_halfway = votes[1:0];
        end
        if (edge_flip) begin
          fine_step  = 1'b1;
          next_count = fine_count;
          next_lag   = fine_lag;
          if (fine_value > 0) begin
            next_move      = MOVE_EARLIER;
            next_move_size = fine_value[7:0];
          end else if (fine_value < 0) begin
            next_move      = MOVE_LATER;
            next_move_size = 8'(-fine_value);
          end
        end
      end
    end
    if (tracking && decided) begin
      skip = 1'b0;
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
      decision_bit = tracking;
      next_symbols = (selected_symbols == 16'hFFFF) ? selected_symbols : selected_symbols + 16'd1;
      if (pulling && next_symbols >= {8'd0, track_acquire[7:0]}) begin
        next_mode = SEARCH;
      end
      if (next_mode == SEARCH && next_gathered == COARSE_WINDOWS) begin
        next_mode = TRACK;
      end
      if (below_floor) begin
        next_loss = (selected_loss == 8'hFF) ? selected_loss : selected_loss + 8'd1;
      end else begin
        next_loss = '0;
      end
      // at or above a count other than 0, which a write may lower below a
      // running count
      lost    = (track_loss[15:8] != 8'd0) && (next_loss >= track_loss[15:8]);
      longest = (track_max_symbols != 16'd0) && (next_symbols >= track_max_symbols);
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  // End of a window: outside pull-in the decision, and in track the cross
  // with the stored value and the decided error division. Then the pair of
  // halves within the window: power sum and dot, and in track the
  // imbalance. Otherwise the cross follows, and once the coarse search is
  // over the error and imbalance divisions. The coarse windows add their
  // turn, the imbalance to the lean and the drift product instead. From the
  // third the sums are measured; a decisive pair or the eighth ends the
  // search unless the eighth restarts it, and the chosen sum is divided,
  // then the drift sums where the choice needs them. A drift learned at the
  // third divides the drift sums alone and restarts the search.
  // Middle of a window: the pair across the window start, its power sum
  // and dot, then the cross and drift product while gathering or the
  // imbalance after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      group            <= GROUP_DOT;
      tracker          <= '0;
      is_end           <= 1'b0;
      deciding         <= 1'b0;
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
      dot_negative     <= 1'b0;
      error_negative   <= 1'b0;
      power_positive   <= 1'b0;
      cross_negative   <= 1'b0;
      opposed          <= 1'b0;
      decisive         <= 1'b0;
      edge_larger      <= 1'b0;
      apart            <= 1'b0;
      turn_shift       <= '0;
      error            <= '0;
      inner            <= '0;
      divisor_pair     <= '0;
      divisor_sum      <= '0;
      divide_error     <= 1'b0;
      divide_drift     <= 1'b0;
      pair_unwrap      <= 1'b0;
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

        // the stored symbol scaled by 256 gives the decided error the
        // scaling of the pair turn error
        LOAD: begin
          work_real        <= 17'(selected_hold_real);
          work_imag        <= 17'(selected_hold_imag);
          work_shift       <= '0;
          previous_real    <= {selected_symbol_real, 8'd0};
          previous_imag    <= {selected_symbol_imag, 8'd0};
          divisor_pair     <= 17'd1;
          after_difference <= 1'b0;
          pair_unwrap      <= 1'b0;
          change           <= 1'b0;
          inner            <= '0;
          opposed          <= 1'b0;
          decisive         <= 1'b0;
          state            <= NORMALIZE;
        end

        // The hold comes normalized, and its shift is counted out one a
        // cycle as if it were done here. After the difference the half
        // before it shifts along.
        NORMALIZE: begin
          issued      <= '0;
          returned    <= '0;
          accumulator <= '0;
          if (after_difference ? !fits : (work_shift != selected_hold_shift)) begin
            work_shift <= work_shift + 4'd1;
            if (after_difference) begin
              work_real     <= work_real >>> 1;
              work_imag     <= work_imag >>> 1;
              previous_real <= previous_real >>> 1;
              previous_imag <= previous_imag >>> 1;
            end
          end else if (after_difference) begin
            if (!decided) begin
              state <= STORE;
            end else begin
              group <= GROUP_SUM;
              state <= PRODUCTS;
            end
          end else if (is_end && decided && !pulling) begin
            deciding <= 1'b1;
            group    <= GROUP_DOT;
            state    <= PRODUCTS;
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
          if (group == GROUP_DOT || group == GROUP_SUM || group == GROUP_COARSE_DOT) begin
            if (divisor_pair < divisor_candidate) begin
              divisor_pair <= divisor_candidate;
            end
          end
          unique case (group)
            GROUP_DOT: begin
              dot_negative <= accumulator[33];
              if (deciding) begin
                change <= accumulator[33];
                state  <= tracking ? PRODUCTS : KEEP;
                group  <= GROUP_CROSS;
              end else if (!is_end && !gathering) begin
                state <= STORE;
              end else begin
                group <= (is_end && tracking && !error_largest) ? GROUP_DIFFERENCE : GROUP_CROSS;
                state <= PRODUCTS;
              end
            end
            GROUP_SUM: begin
              turn_shift  <= power_shift;
              divisor_sum <= (accumulator[32:16] == 17'd0) ? 17'd1 : accumulator[32:16];
              group       <= (is_end || gathering) ? GROUP_DOT : GROUP_DIFFERENCE;
              state       <= PRODUCTS;
            end
            GROUP_CROSS, GROUP_COARSE_CROSS: begin
              if (group == GROUP_CROSS && !deciding) begin
                cross_negative <= accumulator[33];
              end
              if (group == GROUP_CROSS && gathering && !deciding) begin
                if (is_end) begin
                  group <= GROUP_DIFFERENCE;
                  state <= PRODUCTS;
                end else if (drift_add) begin
                  group <= GROUP_DRIFT_DOT;
                  state <= PRODUCTS;
                end else begin
                  state <= STORE;
                end
              end else if (group == GROUP_CROSS && tracking && is_end && !deciding
                           && accumulator[33] == error_negative) begin
                group <= GROUP_DIFFERENCE;
                state <= PRODUCTS;
              end else begin
                pair_unwrap    <= (group == GROUP_CROSS) & tracking & is_end & ~deciding;
                error_negative <= accumulator[33] ^ (deciding & dot_negative);
                divide_error   <= 1'b1;
                accumulator    <= 34'(magnitude_top);
                steps          <= 4'd15;
                if (magnitude_top >= {1'b0, divisor_pair}) begin
                  error <= '1;
                  state <= DIVIDED;
                end else begin
                  error <= '0;
                  state <= DIVIDE;
                end
              end
            end
            GROUP_DIFFERENCE: begin
              power_positive <= positive;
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
            GROUP_TOTAL: begin
              previous_real <= 16'($signed({~accumulator[13], accumulator[12:0]}));
              previous_imag <= 16'($signed(accumulator[27:14]));
              group         <= GROUP_SIZES;
              state         <= PRODUCTS;
            end
            GROUP_SIZES: begin
              accumulator <= accumulator;
              state       <= MEASURE;
            end
            GROUP_DRIFT_DOT: begin
              previous_real <= widen(accumulator[19:8]);
              group         <= GROUP_DRIFT_CROSS;
              state         <= PRODUCTS;
            end
            GROUP_DRIFT_CROSS: begin
              previous_imag <= widen(accumulator[19:8]);
              state         <= FOLD_SIGN;
            end
            // The sign of the chosen dot replaces that of the pair, which
            // no later step of the last coarse event reads.
            default: begin
              dot_negative <= accumulator[33];
              group        <= GROUP_COARSE_CROSS;
              state        <= COARSE;
            end
          endcase
        end

        DIVIDE: begin
          accumulator <= {16'd0, quotient_bit ? doubled - {1'b0, divisor} : doubled};
          if (divide_drift) begin
            divisor_sum <= {2'b00, drift_size[13:0], quotient_bit};
          end else if (divide_error) begin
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
          if (divide_drift) begin
            divide_drift <= 1'b0;
            state        <= STORE;
          end else if (divide_error && deciding) begin
            state <= KEEP;
          end else if (divide_error && group == GROUP_COARSE_CROSS) begin
            state <= estimate_wanted ? DRIFT_LOAD : STORE;
          end else if (divide_error) begin
            group <= GROUP_DIFFERENCE;
            state <= PRODUCTS;
          end else if (is_end && gathering) begin
            state <= LEAN;
          end else if (is_end) begin
            state <= STORE;
          end else begin
            group <= GROUP_DOT;
            state <= PRODUCTS;
          end
        end

        // the chosen sum times 2^15, so the pair results see |dot| and
        // |cross| >> 1
        COARSE: begin
          accumulator <= 34'(coarse_part) <<< 15;
          state       <= RESULT;
        end

        LEAN: begin
          if (drift_add) begin
            group <= GROUP_DRIFT_DOT;
            state <= PRODUCTS;
          end else if (testing) begin
            group <= GROUP_TOTAL;
            state <= PRODUCTS;
          end else begin
            state <= STORE;
          end
        end

        // drift product folded to within an eighth of the positive axis
        FOLD_SIGN: begin
          if (product_dot < 0) begin
            previous_real <= widen(-product_dot);
            previous_imag <= widen(-product_cross);
          end
          state <= FOLD_TURN;
        end

        FOLD_TURN: begin
          if (product_cross > product_dot) begin
            previous_real <= widen(product_cross);
            previous_imag <= widen(-product_dot);
          end else if (-product_cross > product_dot) begin
            previous_real <= widen(-product_cross);
            previous_imag <= widen(product_dot);
          end
          state <= ADD_DRIFT;
        end

        ADD_DRIFT: begin
          if (is_end && testing) begin
            group <= GROUP_TOTAL;
            state <= PRODUCTS;
          end else begin
            state <= STORE;
          end
        end

        // |inner| + |edge| against |inner + edge|
        MEASURE: begin
          opposed     <= (size_sum >> 3) > total_size;
          decisive    <= ((size_sum >> 1) <= total_size)
                       & (({1'b0, edge_size} > {inner_size, 1'b0}) | ({1'b0, inner_size} > {edge_size, 1'b0}));
          edge_larger <= {1'b0, edge_size} > {1'b0, inner_size} + {3'd0, inner_size[13:2]};
          apart       <= ({1'b0, edge_size} > {1'b0, inner_size} + {3'd0, inner_size[13:2]})
                       | ({1'b0, inner_size} > {1'b0, edge_size} + {3'd0, edge_size[13:2]});
          state       <= DECIDE;
        end

        DECIDE: begin
          state <= CHOOSE;
        end

        CHOOSE: begin
          if (ending && !restart) begin
            divisor_pair <= 17'd1;
            group        <= GROUP_COARSE_DOT;
            state        <= COARSE;
          end else if (learning) begin
            state <= DRIFT_LOAD;
          end else begin
            state <= STORE;
          end
        end

        // drift quotient of the folded sums
        DRIFT_LOAD: begin
          accumulator  <= 34'(cross_size);
          divisor_pair <= (selected_sum_dot == 14'd0) ? 17'd1 : 17'(selected_sum_dot);
          divide_error <= 1'b1;
          divide_drift <= 1'b1;
          steps        <= 4'd15;
          state        <= DRIFT_CHECK;
        end

        DRIFT_CHECK: begin
          if (accumulator[16:0] >= divisor_pair) begin
            divisor_sum <= 17'h7FFF;
            state       <= DIVIDED;
          end else begin
            divisor_sum <= '0;
            state       <= DIVIDE;
          end
        end

        KEEP: begin
          deciding     <= 1'b0;
          symbol_shift <= work_shift;
          state        <= ALIGN_LOAD;
        end

        ALIGN_LOAD: begin
          previous_real  <= selected_half_real;
          previous_imag  <= selected_half_imag;
          previous_shift <= selected_half_shift;
          divisor_pair   <= 17'd1;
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
          work_real        <= 17'(work_real16) - 17'(previous_real);
          work_imag        <= 17'(work_imag16) - 17'(previous_imag);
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

  logic signed [15:0] measured_error;
  logic signed [15:0] signed_error;
  logic signed [15:0] correction;
  logic               edge_write;
  logic               fine_write;
  logic [2:0]         next_run;
  logic               next_run_negative;

  // Within a run, a pull-in pair past a quarter turn takes the largest error
  // of the run's sign, as its turn error falls again there. No run is
  // counted before the coarse search ends, so the run and the evident drift
  // never both act on one event.
  logic               unwrap;
  logic               both_past;
  logic               unwrapped;
  logic signed [15:0] half_turn;
  logic               final_negative;
  logic               final_large;

  assign unwrap         = pulling & ~skip & (selected_run != 3'd0) & dot_negative
                        & (cross_negative == selected_run_negative);
  assign measured_error = error_negative ? -$signed({1'b0, error}) : $signed({1'b0, error});

  // coarse error past a quarter turn, unwrapped to the side of evident drift
  assign both_past  = selected_search[INNER_REAL][12] & selected_search[EDGE_REAL][12];
  assign unwrapped  = coarse_end & pulling & dot_negative & (both_past | apart) & evident;
  assign half_turn  = (~selected_sum_cross[14] & (selected_sum_cross != 15'sd0)) ? UNWRAP_HALF_TURN
                                                                                  : -UNWRAP_HALF_TURN;

  always_comb begin
    if (unwrap) begin
      signed_error = cross_negative ? -16'sd32767 : 16'sd32767;
    end else if (unwrapped) begin
      signed_error = half_turn - (measured_error >>> 2);
    end else begin
      signed_error = measured_error;
    end
  end

  assign final_negative = signed_error[15];
  assign final_large    = (signed_error >= RUN_ERROR_LEAST) | (signed_error <= -RUN_ERROR_LEAST);

  // run of like-signed large pull-in errors
  always_comb begin
    next_run          = selected_run;
    next_run_negative = selected_run_negative;
    if (pulling && !skip) begin
      next_run_negative = final_negative;
      if (!final_large) begin
        next_run = '0;
      end else if (final_negative == selected_run_negative) begin
        next_run = (selected_run == RUN_LARGEST) ? selected_run : selected_run + 3'd1;
      end else begin
        next_run = 3'd1;
      end
    end
  end

  // A decided turn past about 63 degrees may have folded past half a bin.
  // When the pair within the window turns the other way, its error takes
  // the decided error's place at half scale.
  logic signed [15:0] tracked_error;
  logic               pair_limited;

  assign pair_limited  = error[14] | (error_negative & (&error[13:0]));
  assign tracked_error = !pair_unwrap  ? signed_error >>> 2
                       : !pair_limited ? signed_error >>> 1
                       : error_negative ? -DECIDED_LARGEST : DECIDED_LARGEST;

  assign correction = skip ? 16'sd0 : tracking ? tracked_error : signed_error;

  assign write_done       = (state == DONE);
  assign write_half       = (state == STORE);
  assign write_half_real  = work_real16;
  assign write_half_imag  = work_imag16;
  assign write_half_shift = work_shift;

  // a turn into a coarse sum, the junction of a middle event, the fine search
  assign edge_write = (state == STORE) & ~is_end & decided & ~gathering;
  assign fine_write = (state == BOOK) & (~gathering | (decided & ending));

  assign write_search  = turn_pending | edge_write | fine_write;
  assign write_restart = (state == BOOK) & decided & (restart | learning);

  always_comb begin
    if (edge_write) begin
      write_search_word  = EDGE_IMAG;
      write_search_value = {4'd0, power_positive, selected_moved ? 7'd0 : inner, dot_negative};
    end else if (fine_write) begin
      write_search_word  = EDGE_REAL;
      write_search_value = {4'd0, next_halfway, next_count, next_lag};
    end else begin
      write_search_word  = is_end ? (turn_imag ? INNER_IMAG : INNER_REAL) : (turn_imag ? EDGE_IMAG : EDGE_REAL);
      write_search_value = turn_sum;
    end
  end

  // The stored value is written as soon as the window sum is normalized,
  // because the engine reads it only at the next end event.
  assign write_book        = (state == BOOK);
  assign write_symbol      = (state == KEEP);
  assign write_symbol_real = work_real16[15:8];
  assign write_symbol_imag = work_imag16[15:8];
  assign write_pull_in     = pulling;
  assign write_mode        = next_mode;
  assign write_gathered    = next_gathered;
  assign write_symbols     = next_symbols;
  assign write_loss        = next_loss;

  assign write_bit       = (state == BOOK) & decision_bit;
  assign write_bit_value = change;
  assign write_release   = (state == BOOK) & (lost | longest);
  assign write_reason    = lost ? 2'd0 : 2'd1;

  // loop state writes: turns, lean, then loop registers
  logic               loop_book;
  logic               turn_write;
  logic               lean_write;
  logic               gathered_all;
  logic               leaned;
  logic [19:0]        turn_value;
  logic signed [10:0] lean_value;
  logic [50:0]        loop_registers;
  logic [50:0]        loop_search;

  assign loop_book    = (state == BOOK) & (~gathering | coarse_end | learning);
  assign turn_write   = (state == STORE) & gathering & decided;
  assign lean_write   = (state == BOOK) & gathering;
  assign gathered_all = gathering ? completing : selected_gathered_all;
  assign leaned       = coarse_end ? leaning : selected_leaned;
  assign turn_value   = {turn_cross, turn_dot};
  assign lean_value   = (restart | ~decided) ? 11'sd0 : lean_next;

  assign write_loop[0]    = (turn_write & is_end) | loop_book;
  assign write_loop[1]    = (turn_write & ~is_end) | loop_book;
  assign write_loop[2]    = lean_write | loop_book;
  always_comb begin
    loop_registers                        = '0;
    loop_registers[LOOP_CORRECTION +: 16] = correction;
    loop_registers[LOOP_STEP +: 16]       = drift_choice;
    loop_registers[LOOP_MOVE +: 2]        = next_move;
    loop_registers[LOOP_MOVE_SIZE +: 8]   = next_move_size;
    loop_registers[LOOP_UPDATES +: 3]     = next_updates;
    loop_registers[LOOP_RUN +: 3]         = next_run;
    loop_registers[LOOP_RUN_NEGATIVE]     = next_run_negative;
    loop_registers[LOOP_LEANED]           = leaned;
    loop_registers[LOOP_GATHERED_ALL]     = gathered_all;
    loop_search                           = '0;
    loop_search[LOOP_TURN_INNER +: 20]    = turn_value;
    loop_search[LOOP_TURN_EDGE +: 20]     = turn_value;
    loop_search[LOOP_LEAN +: 11]          = lean_value;
  end

  assign write_loop_value = loop_book ? loop_registers : loop_search;

  // drift state writes, cleared at the first end event, when the drift is
  // learned and for the decisions at the end of the search
  assign write_drift       = (state == ADD_DRIFT) | ((state == BOOK) & (coarse_end | learning | ~decided));
  assign write_drift_value = (state == BOOK) ? {learning ? BAND_LEARNED : 2'd0, unwrapped, 37'd0}
                           : {next_band, selected_weak | product_weak,
                              selected_sum_dot + 14'(product_dot), selected_sum_cross + 15'(product_cross),
                              selected_products + 4'd1, selected_rising + 4'(product_cross > 0)};

  // ===========================================================================
  // Assertions
  // ===========================================================================

  assert property (@(posedge clk) disable iff (!rst_n)
                   (state == BOOK) & fine_step |-> (fine_value >= -9'sd128) && (fine_value <= 9'sd128))
    else $error("fine timing step beyond 128 samples");

  // The loop state holds the coarse turns and lean instead of the loop
  // registers, which an end event leaves at their arming values until the
  // search ends.
  assert property (@(posedge clk) disable iff (!rst_n)
                   (state == BOOK) & gathering & ~coarse_end & ~learning
                   |-> skip && (next_move == MOVE_NONE) && (drift_choice == 16'sd0))
    else $error("loop registers changed during the coarse search");

  // The drift state holds the decisions once the search ends, so the coarse
  // arithmetic must not read or write either part after it.
  assert property (@(posedge clk) disable iff (!rst_n)
                   (state inside {LEAN, FOLD_SIGN, FOLD_TURN, ADD_DRIFT, MEASURE, DECIDE, CHOOSE,
                                  COARSE, DRIFT_LOAD, DRIFT_CHECK})
                   || ((state == PRODUCTS)
                       && (group inside {GROUP_TOTAL, GROUP_SIZES, GROUP_DRIFT_DOT, GROUP_DRIFT_CROSS}))
                   |-> gathering)
    else $error("coarse search state used after the search");

  // The drift quotient is formed only on the path through CHOOSE.
  assert property (@(posedge clk) disable iff (!rst_n) (state == BOOK) & learning |-> testing)
    else $error("drift learned without its quotient");

  // lean held in the turn sum, for the check only
  logic lean_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lean_held <= 1'b0;
    end else begin
      lean_held <= (state == LEAN) | (lean_held & (state != IDLE));
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) lean_held |-> !turn_result)
    else $error("turn sum written over the lean");

endmodule
