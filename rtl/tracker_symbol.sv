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
  input  logic [7:0][7:0]       chain_state,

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
  output logic                  write_pending,
  output logic                  write_first,
  output logic                  write_chain,
  output logic [3:0]            write_chain_value,
  output logic [1:0]            write_chain_end,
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
  localparam logic [2:0]         CHAIN_LARGEST    = 3'd7;
  localparam logic signed [15:0] CHAIN_STEP_NEAR  = 16'sd6518;
  localparam logic signed [15:0] CHAIN_STEP_FAR   = 16'sd13573;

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
  // stands for drift learned, after which the band is never read. Only
  // whether the products agree is kept of their signs, in two bits: some
  // rising, some not. The two bits above them hold part of the middle chain.
  localparam int DRIFT_RISING      = 0;
  localparam int DRIFT_CHAIN       = 2;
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
    GROUP_COARSE_DOT,
    GROUP_COARSE_CROSS,
    GROUP_DRIFT_DOT,
    GROUP_DRIFT_CROSS,
    GROUP_CHAIN,
    GROUP_BAND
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
    UNFOLD,
    SHRINK,
    MEASURE,
    DECIDE,
    LEAD_DOT,
    LEAD_CROSS,
    LEAD_TEST,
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
  logic [7:0]         selected_chain;

  // A one-hot AND-OR takes fewer gates than indexing by the tracker number.
  localparam int VIEW_BITS = 2 * 16 + 4 + 2 * 16 + 4 + 2 * 8 + 2 + 4 + 52 + 1 + 16 + 8 + 51 + 40 + 8;

  logic [7:0]                chosen;
  logic [7:0][VIEW_BITS-1:0] view;
  logic [VIEW_BITS-1:0]      selected_view;

  assign chosen = 8'd1 << tracker;

  for (genvar index = 0; index < 8; index++) begin : g_view
    assign view[index] = {hold_real[index], hold_imag[index], hold_shift[index], half_real[index], half_imag[index],
                          half_shift[index], symbol_real[index], symbol_imag[index], mode[index],
                          gathered[index], search[index], first[index], symbols[index], loss[index],
                          loop_state[index], drift_state[index], chain_state[index]};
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
          selected_loop, selected_drift, selected_chain} = selected_view;

  logic       pulling;
  logic       tracking;
  logic       decided;
  logic       gathering;
  logic       completing;
  logic       testing;
  logic       drift_add;
  logic [1:0] present_mode;

  // While the search gathers the mode is pull-in or search, and its high
  // bit holds part of the end chain. The first flag holds another part once
  // a symbol is counted, so a counted symbol also marks a decided window.
  assign gathering    = (selected_gathered != COARSE_WINDOWS);
  assign present_mode = gathering ? {1'b0, selected_mode[0]} : selected_mode;
  assign pulling      = (present_mode == PULL_IN);
  assign tracking     = (present_mode == TRACK);
  assign decided      = ~selected_first | (selected_symbols != 16'd0);
  assign completing   = (selected_gathered == COARSE_WINDOWS - 4'd1);
  assign testing      = (selected_gathered >= EARLY_WINDOWS - 4'd1);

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
  logic [1:0]         selected_rising;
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
  assign selected_rising       = selected_drift[DRIFT_RISING +: 2];
  assign selected_weak         = selected_drift[DRIFT_FLAG];
  assign selected_band         = selected_drift[DRIFT_BAND +: 2];

  // Chain runs of the coarse search, each {count, rising, far}: a count of
  // 0 to 7 products in one band on one side, the side, and band 2. They are
  // kept in flags that carry meaning only once the search ends or the drift
  // is learned. The end chain uses pending, the high mode bit and
  // pending_pull_in for its count, first for its side, and a flop of its
  // own. The middle chain uses the reason and two drift state bits, and a
  // flop of its own. Each chain has a flop that marks a run that passed one
  // product over. After a learned step the end chain's one holds the run-up
  // flag until the step is applied, as no chain is read again.
  localparam int CHAIN_PENDING       = 0;
  localparam int CHAIN_PULL_IN       = 1;
  localparam int CHAIN_REASON        = 2;
  localparam int CHAIN_END           = 4;
  localparam int CHAIN_MIDDLE        = 5;
  localparam int CHAIN_END_MISSED    = 6;
  localparam int CHAIN_MIDDLE_MISSED = 7;

  logic [4:0] end_run;
  logic [4:0] middle_run;
  logic       end_missed;
  logic       middle_missed;

  assign end_run    = {selected_chain[CHAIN_PENDING], selected_mode[1], selected_chain[CHAIN_PULL_IN],
                       selected_first, selected_chain[CHAIN_END]};
  assign middle_run = {selected_chain[CHAIN_REASON], selected_drift[DRIFT_CHAIN +: 2],
                       selected_chain[CHAIN_REASON + 1], selected_chain[CHAIN_MIDDLE]};
  assign end_missed    = selected_chain[CHAIN_END_MISSED];
  assign middle_missed = selected_chain[CHAIN_MIDDLE_MISSED];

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

  // chain product dot and the band operands taken from it
  logic [17:0]        chain_dot;
  logic [13:0]        chain_sixteenth;
  logic [2:0]         chain_low_middle;
  logic [3:0]         chain_low_upper;
  logic [4:0]         chain_low_outer;
  logic [5:0]         chain_low_wide;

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
  logic               chain_run_off;
  logic               band_wide;

  // coarse search and its drift estimate
  logic signed [9:0]  turn_dot;
  logic signed [9:0]  turn_cross;
  logic               divide_drift;
  logic               pair_unwrap;

  // The drift product and the coarse sums are kept in the previous half,
  // idle after the pair products. The sizes come from the search words.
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

  // turn product within 8 bits, as the stored value holds it
  logic shrunk;

  assign shrunk = (previous_real[15:7] == {9{previous_real[15]}}) & (previous_imag[15:7] == {9{previous_imag[15]}});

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
      GROUP_TOTAL:        word = {~issued[0], issued[1]};
      GROUP_COARSE_DOT:   word = edge_larger ? EDGE_REAL : INNER_REAL;
      GROUP_COARSE_CROSS: word = edge_larger ? EDGE_IMAG : INNER_IMAG;
      GROUP_CROSS:        word = is_end ? INNER_IMAG : EDGE_IMAG;
      default:            word = is_end ? INNER_REAL : EDGE_REAL;
    endcase
  end

  assign search_word = selected_search[word];

  // Sizes of the coarse sums, |re| + |im|, and the leading sum, the edge sum
  // once it is clearly the larger.
  logic [3:0][12:0]   word_size;
  logic               edge_leads;
  logic signed [12:0] lead_dot;
  logic signed [12:0] lead_cross;
  logic [12:0]        lead_dot_size;
  logic [12:0]        lead_cross_size;
  logic               lead_run_off;
  logic               run_past;
  logic               run_up;

  function automatic logic rising13(input logic signed [12:0] value);
    return ~value[12] & (value != 13'sd0);
  endfunction

  for (genvar index = 0; index < 4; index++) begin : g_word_size
    assign word_size[index] = selected_search[index][12] ? 13'(-selected_search[index]) : 13'(selected_search[index]);
  end

  // The sizes and then the lead choice are registered, so they lag the
  // search words by one and two cycles, which keeps the tracker multiplexer
  // and the adders out of the paths that read them. Every reader, MEASURE,
  // the band group and the run-up test at STORE, comes more than three
  // cycles after the last search write of its event. A size is at most 8192.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inner_size <= '0;
      edge_size  <= '0;
    end else begin
      inner_size <= 14'(word_size[INNER_REAL]) + 14'(word_size[INNER_IMAG]);
      edge_size  <= 14'(word_size[EDGE_REAL]) + 14'(word_size[EDGE_IMAG]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_leads <= 1'b0;
    end else begin
      edge_leads <= {1'b0, edge_size} > {1'b0, inner_size} + {3'b000, inner_size[13:2]};
    end
  end

  assign lead_dot        = edge_leads ? selected_search[EDGE_REAL] : selected_search[INNER_REAL];
  assign lead_cross      = edge_leads ? selected_search[EDGE_IMAG] : selected_search[INNER_IMAG];
  assign lead_dot_size   = edge_leads ? word_size[EDGE_REAL] : word_size[INNER_REAL];
  assign lead_cross_size = edge_leads ? word_size[EDGE_IMAG] : word_size[INNER_IMAG];

  // mean turn of 63 to 135 degrees
  assign lead_run_off = lead_dot[12] ? (lead_cross_size >= lead_dot_size)
                                     : ({1'b0, lead_cross_size[12:1]} >= lead_dot_size);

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
      turn_pending <= turn_result & decided;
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
      GROUP_BAND:                 group_length = 3'd6;
      GROUP_TOTAL:                group_length = 3'd5;
      GROUP_SUM, GROUP_DIFFERENCE,
      GROUP_CHAIN:                group_length = 3'd4;
      default:                      group_length = 3'd2;
    endcase
  end

  assign product_request = (state == PRODUCTS) & (issued != group_length);

  // Coarse total, each part 13 bits: (re + 8192) + 2^14 im of the sum
  // inner + edge.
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
      GROUP_DRIFT_DOT: begin
        operand_a = issued[0] ? 16'(turn_cross) : 16'(turn_dot);
        operand_b = issued[0] ? 16'($signed(selected_turn[1])) : 16'($signed(selected_turn[0]));
      end
      GROUP_DRIFT_CROSS: begin
        operand_a = issued[0] ? 16'(turn_dot) : 16'(turn_cross);
        operand_b = issued[0] ? 16'($signed(selected_turn[1])) : 16'($signed(selected_turn[0]));
      end
      // dot p0 l0 - p1 l1, then cross p0 l1 + p1 l0
      GROUP_CHAIN: begin
        operand_a = issued[0] ? previous_imag : previous_real;
        operand_b = (issued[0] ^ issued[1]) ? 16'(selected_symbol_imag) : 16'(selected_symbol_real);
      end
      // |cross| less the upper bound of band 1, then less its lower bound,
      // then less the upper bound of band 2, wide or not
      GROUP_BAND: begin
        operand_a = !issued[0] ? 16'(chain_sixteenth) : band_wide ? 16'(chain_low_wide) : 16'(chain_low_outer);
        unique case (issued)
          3'd0:    operand_b = -16'sd10;
          3'd1:    begin operand_a = 16'(chain_low_upper);  operand_b = -16'sd1; end
          3'd2:    operand_b = 16'sd7;
          3'd3:    begin operand_a = 16'(chain_low_middle); operand_b = 16'sd1;  end
          3'd4:    operand_b = band_wide ? -16'sd37 : -16'sd22;
          default: operand_b = -16'sd1;
        endcase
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
      GROUP_CHAIN:       subtract = (returned == 3'd1);
      GROUP_DIFFERENCE:  subtract = returned[1];
      default:           subtract = 1'b0;
    endcase
  end

  logic signed [33:0] accumulated;
  logic [33:0]        magnitude;
  logic [17:0]        magnitude_top;

  // The chain group sums its dot, then starts again for its cross.
  logic restarting;

  assign restarting  = (group == GROUP_CHAIN) & (returned == 3'd2);
  assign accumulated = (restarting ? 34'sd0 : accumulator) + (34'(product) ^ {34{subtract}}) + 34'(subtract);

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

  // The chain product of a turn product with the last one has a dot d of up
  // to 18 bits. Its size waits in the power sum divisor and the change flag,
  // both idle while the search gathers. With h = d >> 4 and the low bits of
  // d, the band bounds are (d >> 3) + (d >> 4) = 3h + d[3],
  // (d >> 1) + (d >> 3) = 10h + 5 d[3] + d[2:1] and
  // d + (d >> 1) + (d >> 4) = 25h + 12 d[3] + d[2:0] + d[2:1]. The wide
  // bound (d << 1) + (d >> 1) is 40h + 20 d[3] + 2 d[2:0] + d[2:1].
  assign chain_dot        = {divisor_sum[16:0], change};
  assign chain_sixteenth  = chain_dot[17:4];
  assign chain_low_middle = {chain_dot[3], chain_dot[2:1]};
  assign chain_low_upper  = {1'b0, chain_low_middle} + {3'd0, chain_dot[3]};
  assign chain_low_outer  = {1'b0, chain_dot[3], 1'b0, chain_dot[3], chain_dot[3]} + {2'b00, chain_dot[2:0]}
                          + {3'b000, chain_dot[2:1]};
  assign chain_low_wide   = {1'b0, chain_dot[3], 2'b00, chain_dot[3], chain_dot[3]} + {2'b00, chain_dot[2:0], 1'b0}
                          + {4'd0, chain_dot[2:1]};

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

  // Chain runs after this window's products, each with its miss flag above.
  // The band of the new chain product waits in power_positive (band 2) and
  // pair_unwrap (band 1), its side in cross_negative, all idle while the
  // search gathers. Once the carrier has run off, a band-2 run of two or
  // more passes over one product that leaves it.
  function automatic logic [5:0] extend_run(input logic [4:0] run, input logic missed, input logic far,
                                            input logic near, input logic rising, input logic turned);
    if ((far | near) && run[4:2] != 3'd0 && rising == run[1] && far == run[0]) begin
      return {missed, (run[4:2] == CHAIN_LARGEST) ? run[4:2] : run[4:2] + 3'd1, run[1:0]};
    end
    if (run[4:2] >= 3'd2 && run[0] && !missed && turned) begin
      return {1'b1, run};
    end
    return {3'b000, far | near, rising, far};
  endfunction

  logic [4:0] next_end_run;
  logic [4:0] next_middle_run;
  logic       next_end_missed;
  logic       next_middle_missed;

  assign {next_end_missed, next_end_run} = (!decided || selected_gathered == 4'd0) ? 6'd0
                         : extend_run(end_run, end_missed, power_positive, pair_unwrap, cross_negative, chain_run_off);
  assign {next_middle_missed, next_middle_run} = extend_run(middle_run, middle_missed, power_positive, pair_unwrap,
                                                            cross_negative, chain_run_off);

  // A chain is not taken against a lean past a quarter move: the end chain
  // for a lean of -128 or less, the middle chain for 128 or more. The longer
  // run of two or more leads, the end chain on a tie.
  logic [2:0]         end_count;
  logic [2:0]         middle_count;
  logic               end_allowed;
  logic               middle_allowed;
  logic               end_runs;
  logic               middle_runs;
  logic               chain_found;
  logic               chain_tied;
  logic [4:0]         leader;
  logic               leader_end;
  logic               leader_missed;
  logic               drift_rising;
  logic               sided_rising;
  logic               sided_zero;
  logic               chain_agrees;
  logic               chain_ready;
  logic signed [15:0] chain_step;

  assign end_count      = next_end_run[4:2];
  assign middle_count   = middle_run[4:2];
  assign end_allowed    = (lean_next > -11'sd128);
  assign middle_allowed = (lean_next < 11'sd128);
  assign end_runs       = end_allowed & (end_count >= 3'd2);
  assign middle_runs    = middle_allowed & (middle_count >= 3'd2);
  assign chain_found    = end_runs | middle_runs;
  assign leader_end     = end_runs & (~middle_runs | (end_count >= middle_count));
  assign leader         = leader_end ? next_end_run : middle_run;
  assign leader_missed  = leader_end ? next_end_missed : middle_missed;

  // Opposed runs of one length are settled by the lean, none when it is 0.
  assign chain_tied   = (end_count == middle_count) & (next_end_run[1] != middle_run[1])
                      & end_allowed & middle_allowed;
  assign sided_rising = !chain_tied ? leader[1] : (lean_next > 11'sd0) ? next_end_run[1] : middle_run[1];
  assign sided_zero   = chain_tied & (lean_next == 11'sd0);
  assign chain_agrees = ~chain_found | (~sided_zero & (sided_rising != selected_sum_cross[14]));

  // Four products in band 2, five in the wider band 1. A band-2 run from
  // noise often starts late, so it must have started within the first two
  // products, and a run that passed a product over must turn as the drift
  // sum does.
  assign drift_rising = ~selected_sum_cross[14] & (selected_sum_cross != 15'sd0);
  assign chain_ready  = (leader[4:2] >= (leader[0] ? 3'd4 : 3'd5))
                      & (~leader[0] | ({1'b0, leader[4:2]} + 4'd1 >= selected_gathered))
                      & (~leader_missed | (drift_rising == leader[1]));
  assign chain_step  = leader[1] ? (leader[0] ? CHAIN_STEP_FAR : CHAIN_STEP_NEAR)
                                 : (leader[0] ? -CHAIN_STEP_FAR : -CHAIN_STEP_NEAR);

  // The drift is learned from the half-turn products at the end event that
  // brings them to four, unless a chain disagrees, or from a chain run while
  // no search has restarted, and the search then starts again in place of
  // any end.
  logic unanimous;
  logic band_learning_now;
  logic chain_learning_now;
  logic band_learning;
  logic chain_learning;
  logic learning;

  assign unanimous      = ~(selected_rising[0] & selected_rising[1]);
  assign band_learning_now  = is_end & gathering & decided & (selected_products == BAND_PRODUCTS) & unanimous
                            & (selected_band[0] ^ selected_band[1]) & chain_agrees;
  // A search that restarted has counted eight symbols or more, and one that
  // has not counts one symbol for each window it gathered.
  assign chain_learning_now = is_end & gathering & decided & ~band_learning_now & chain_found & ~chain_tied
                            & chain_ready & (selected_symbols[15:3] == 13'd0) & (selected_band != BAND_LEARNED);

  // The choice is registered, a cycle late, to keep the chain logic out of
  // the bookkeeping paths. It is read only at CHOOSE and BOOK, and its
  // inputs hold still from the drift write at ADD_DRIFT until BOOK.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_learning <= 1'b0;
      learning      <= 1'b0;
    end else begin
      band_learning <= band_learning_now;
      learning      <= band_learning_now | chain_learning_now;
    end
  end

  assign chain_learning = learning & ~band_learning;

  // A run that may still teach the drift holds off an early end, unless it
  // passed a product over. Runs of two count only in band 2 or once the
  // leading pair sum has turned past 45 degrees, and past the fourth window
  // only runs of three.
  logic wide_turn;
  logic end_promising;
  logic middle_promising;
  logic long_run;
  logic promising;

  assign end_promising    = end_allowed & ~next_end_missed & ((end_count >= 3'd3)
                                         | ((end_count >= 3'd2) & (next_end_run[0] | wide_turn)));
  assign middle_promising = middle_allowed & ~middle_missed & ((middle_count >= 3'd3)
                                            | ((middle_count >= 3'd2) & (middle_run[0] | wide_turn)));
  assign long_run         = (end_allowed & (end_count >= 3'd3)) | (middle_allowed & (middle_count >= 3'd3));
  assign promising        = (end_promising | middle_promising) & (selected_band != BAND_LEARNED)
                          & ((selected_gathered <= 4'd3) | long_run);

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

  assign coarse_part = (!blending || state != COARSE) ? 14'(search_word)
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
      end else if (completing && drift_size >= DRIFT_LEAST && error_largest && !leaning
                   && (selected_sum_cross[14] == error_negative)) begin
        drift_choice = drift_estimate >>> 1;
      end
    end else if (band_learning) begin
      drift_choice = drift_estimate;
    end else if (chain_learning) begin
      drift_choice = chain_step;
    end
  end

  // The run-up of a learned step is left out when the mean turn lies past
  // about 27 degrees on the other side from the step and not past about
  // 117 degrees, and the sums agree in sign or clearly differ in size. The
  // sizes were compared at this event, so apart holds that last test. The
  // test is registered: BOOK reads the value taken at STORE, where its
  // inputs already hold their BOOK values.
  logic lead_rising;
  logic lead_turned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_rising <= 1'b0;
      lead_turned <= 1'b0;
    end else begin
      lead_rising <= rising13(lead_cross);
      lead_turned <= (lead_cross_size >= {1'b0, lead_dot_size[12:1]})
                   & ($signed({lead_dot[12], lead_dot}) + $signed({2'b00, lead_cross_size[12:1]}) > 14'sd0)
                   & ((rising13(selected_search[INNER_IMAG]) == rising13(selected_search[EDGE_IMAG])) | apart);
    end
  end

  assign run_past = (lead_rising != (~drift_choice[15] & (drift_choice != 16'sd0))) & lead_turned;
  assign run_up   = ~run_past;

  // The leading pair sum, inner or edge as for a half move, against the
  // lean and the chains. Its |dot| waits in the pair divisor, which is set
  // again before the coarse error is divided, and its sign in dot_negative.
  logic pair_saturated;
  logic saturated;
  logic early_held;

  assign pair_saturated = (magnitude_top >= {1'b0, divisor_pair});
  assign wide_turn      = dot_negative | (divisor_candidate >= divisor_pair);
  assign saturated      = leaning & pair_saturated & (magnitude_top != 18'd0);
  assign early_held     = ~completing & (promising | saturated);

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
    next_mode    = present_mode;
    decision_bit = 1'b0;
    lost         = 1'b0;
    longest      = 1'b0;
    if (decided) begin
      decision_bit = tracking;
      next_symbols = (selected_symbols == 16'hFFFF) ? selected_symbols : selected_symbols + 16'd1;
      if (pulling && next_symbols >= {8'd0, track_acquire[7:0]}) begin
        next_mode = SEARCH;
      end
      // Track waits one event after the search ends, so that the first
      // decision comes with the first correction applied.
      if (next_mode == SEARCH && !gathering) begin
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
  // turn, the imbalance to the lean and the turn product instead. The turn
  // product times the last one gives the chain product, whose band products
  // extend a chain run, and the turn product, folded into the drift sum and
  // unfolded, is shrunk into the stored value. From the third the sums are
  // measured, and a decisive pair before the eighth first has its leading
  // sum tested against the chains and the lean; a decisive pair or the
  // eighth ends the search unless the eighth restarts it, and the chosen sum
  // is divided, then the drift sums where the choice needs them. A drift
  // learned from the half-turn products divides the drift sums alone, one
  // learned from a chain takes its step, and either restarts the search.
  // The first end event takes only the turn of its pair.
  // Middle of a window: the pair across the window start, its power sum
  // and dot, then the cross, turn product and chain product while gathering
  // or the imbalance after it.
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
            group <= GROUP_SUM;
            state <= PRODUCTS;
          end else if (is_end && decided && !pulling) begin
            deciding <= 1'b1;
            group    <= GROUP_DOT;
            state    <= PRODUCTS;
          end else if (is_end) begin
            state <= KEEP;
          end else if (!decided) begin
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
            accumulator <= accumulated;
            returned    <= returned + 3'd1;
          end
          if (product_valid && restarting) begin
            dot_negative                <= accumulator[33];
            {divisor_sum[16:0], change} <= magnitude[17:0];
          end
          // |cross| against the upper bound of band 1, then the lower one
          if (product_valid && group == GROUP_BAND && returned == 3'd1) begin
            power_positive <= ~accumulated[33];
          end
          if (product_valid && group == GROUP_BAND && returned == 3'd3) begin
            pair_unwrap <= ~accumulated[33];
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
                if (is_end && !decided) begin
                  state <= STORE;
                end else if (is_end) begin
                  group <= GROUP_DIFFERENCE;
                  state <= PRODUCTS;
                end else if (selected_gathered != 4'd0) begin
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
                if (pair_saturated) begin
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
              state         <= MEASURE;
            end
            GROUP_DRIFT_DOT: begin
              previous_real <= widen(accumulator[19:8]);
              group         <= GROUP_DRIFT_CROSS;
              state         <= PRODUCTS;
            end
            GROUP_DRIFT_CROSS: begin
              previous_imag <= widen(accumulator[19:8]);
              if (!is_end || selected_gathered != 4'd0) begin
                group <= GROUP_CHAIN;
                state <= PRODUCTS;
              end else begin
                state <= drift_add ? FOLD_SIGN : SHRINK;
              end
            end
            // The side of the chain product once its dot is made positive.
            // The drift product is folded before the band, whose wide bound
            // reads the new drift sum.
            GROUP_CHAIN: begin
              cross_negative <= dot_negative ? accumulator[33] : positive;
              accumulator    <= magnitude;
              group          <= GROUP_BAND;
              state          <= drift_add ? FOLD_SIGN : PRODUCTS;
            end
            GROUP_BAND: begin
              power_positive <= power_positive & accumulator[33];
              pair_unwrap    <= pair_unwrap & ~power_positive;
              state          <= ADD_DRIFT;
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
          group <= GROUP_DRIFT_DOT;
          state <= PRODUCTS;
        end

        // Drift product folded to within an eighth of the positive axis. The
        // folds are kept in apart, edge_larger and error_negative, idle
        // until the sums are measured, and undone after the drift sum.
        FOLD_SIGN: begin
          apart <= (product_dot < 0);
          if (product_dot < 0) begin
            previous_real <= widen(-product_dot);
            previous_imag <= widen(-product_cross);
          end
          state <= FOLD_TURN;
        end

        FOLD_TURN: begin
          edge_larger    <= (product_cross > product_dot);
          error_negative <= !(product_cross > product_dot) && (-product_cross > product_dot);
          if (product_cross > product_dot) begin
            previous_real <= widen(product_cross);
            previous_imag <= widen(-product_dot);
          end else if (-product_cross > product_dot) begin
            previous_real <= widen(-product_cross);
            previous_imag <= widen(product_dot);
          end
          state <= PRODUCTS;
        end

        ADD_DRIFT: begin
          state <= drift_add ? UNFOLD : SHRINK;
        end

        UNFOLD: begin
          unique case ({edge_larger, error_negative, apart})
            3'b001: begin
              previous_real <= widen(-product_dot);
              previous_imag <= widen(-product_cross);
            end
            3'b100: begin
              previous_real <= widen(-product_cross);
              previous_imag <= widen(product_dot);
            end
            3'b101: begin
              previous_real <= widen(product_cross);
              previous_imag <= widen(-product_dot);
            end
            3'b010: begin
              previous_real <= widen(product_cross);
              previous_imag <= widen(-product_dot);
            end
            3'b011: begin
              previous_real <= widen(-product_cross);
              previous_imag <= widen(product_dot);
            end
            default: begin
            end
          endcase
          state <= SHRINK;
        end

        // turn product into the stored value
        SHRINK: begin
          if (!shrunk) begin
            previous_real <= previous_real >>> 1;
            previous_imag <= previous_imag >>> 1;
          end else if (is_end && testing) begin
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
          edge_larger <= edge_leads;
          apart       <= edge_leads | ({1'b0, inner_size} > {1'b0, edge_size} + {3'd0, edge_size[13:2]});
          state       <= DECIDE;
        end

        DECIDE: begin
          if (decisive && !completing) begin
            group <= GROUP_COARSE_DOT;
            state <= LEAD_DOT;
          end else begin
            state <= CHOOSE;
          end
        end

        LEAD_DOT: begin
          accumulator <= 34'(coarse_part) <<< 15;
          group       <= GROUP_COARSE_CROSS;
          state       <= LEAD_CROSS;
        end

        LEAD_CROSS: begin
          dot_negative <= accumulator[33];
          divisor_pair <= divisor_candidate;
          accumulator  <= 34'(coarse_part) <<< 15;
          state        <= LEAD_TEST;
        end

        // an early end held off by a chain run or a saturated lean
        LEAD_TEST: begin
          decisive    <= ~early_held;
          accumulator <= '0;
          state       <= CHOOSE;
        end

        CHOOSE: begin
          if (ending && !restart) begin
            divisor_pair <= 17'd1;
            group        <= GROUP_COARSE_DOT;
            state        <= COARSE;
          end else if (band_learning) begin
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

  // While the search gathers the stored value holds the last turn product.
  // The window sum goes there once the search has ended, taken from the
  // hold, which keeps it normalized until the next event.
  logic chain_kept;

  assign chain_kept = (next_gathered != COARSE_WINDOWS) & ~learning & (selected_band != BAND_LEARNED);

  assign write_book        = (state == BOOK);
  assign write_symbol      = ((state == SHRINK) & shrunk) | ((state == BOOK) & (next_gathered == COARSE_WINDOWS));
  assign write_symbol_real = (state == SHRINK) ? previous_real[7:0] : selected_hold_real[15:8];
  assign write_symbol_imag = (state == SHRINK) ? previous_imag[7:0] : selected_hold_imag[15:8];
  assign write_pull_in     = chain_kept ? next_end_run[2] : pulling;
  assign write_mode        = chain_kept ? {next_end_run[3], next_mode[0]} : next_mode;
  assign write_pending     = chain_kept ? next_end_run[4] : 1'b1;
  assign write_first       = chain_kept & next_end_run[1];
  assign write_chain_end   = {learning ? run_up : next_end_missed, next_end_run[0]};

  // middle chain, with the drift sums of each middle event of the search
  assign write_chain       = (state == ADD_DRIFT) & ~is_end;
  assign write_chain_value = {next_middle_missed, next_middle_run[0], next_middle_run[1], next_middle_run[4]};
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
  assign turn_write   = (state == STORE) & gathering & (decided | is_end);
  assign lean_write   = (state == BOOK) & gathering;
  assign gathered_all = gathering ? completing & ~learning : selected_gathered_all;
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

  // Drift state writes, cleared at the first end event, when the drift is
  // learned and for the decisions at the end of the search. A middle event
  // past the fifteenth product still writes them for its chain, with the
  // product left out.
  logic               product_rising;
  logic signed [11:0] added_dot;
  logic signed [11:0] added_cross;
  logic [1:0]         middle_bits;
  logic signed [14:0] drift_cross_next;

  assign product_rising    = (product_cross > 0);
  assign added_dot         = drift_add ? product_dot : 12'sd0;
  assign added_cross       = drift_add ? product_cross : 12'sd0;
  assign middle_bits       = is_end ? selected_drift[DRIFT_CHAIN +: 2] : next_middle_run[3:2];
  assign drift_cross_next  = selected_sum_cross + 15'(added_cross);

  // The leading-sum test and the wide band are taken during the band group,
  // whose inputs hold still, and kept for the chain writes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_run_off <= 1'b0;
      band_wide     <= 1'b0;
    end else if (state == PRODUCTS && group == GROUP_BAND) begin
      chain_run_off <= lead_run_off;
      band_wide     <= lead_run_off & ((~drift_cross_next[14] & (drift_cross_next != 15'sd0)) == cross_negative);
    end
  end

  assign write_drift       = (state == ADD_DRIFT) | ((state == BOOK) & (coarse_end | learning | ~decided));
  assign write_drift_value = (state == BOOK) ? {learning ? BAND_LEARNED : 2'd0, unwrapped, 37'd0}
                           : {drift_add ? next_band : selected_band, selected_weak | (drift_add & product_weak),
                              selected_sum_dot + 14'(added_dot), drift_cross_next,
                              selected_products + 4'(drift_add), middle_bits,
                              selected_rising | ({~product_rising, product_rising} & {2{drift_add}})};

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
                   (state inside {LEAN, FOLD_SIGN, FOLD_TURN, ADD_DRIFT, UNFOLD, SHRINK,
                                  MEASURE, DECIDE, LEAD_DOT, LEAD_CROSS, LEAD_TEST, CHOOSE, COARSE,
                                  DRIFT_LOAD, DRIFT_CHECK})
                   || ((state == PRODUCTS)
                       && (group inside {GROUP_TOTAL, GROUP_DRIFT_DOT, GROUP_DRIFT_CROSS,
                                         GROUP_CHAIN, GROUP_BAND}))
                   |-> gathering)
    else $error("coarse search state used after the search");

  assert property (@(posedge clk) disable iff (!rst_n)
                   (state == PRODUCTS) & product_valid & restarting |-> (magnitude[33:18] == 16'd0))
    else $error("chain product dot beyond 18 bits");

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
