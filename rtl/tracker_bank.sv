// =============================================================================
// tracker_bank.sv : eight trackers, sine table, multipliers, symbol engine
// =============================================================================

module tracker_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // samples
  input  logic        sample_valid,
  input  logic [31:0] sample_data,
  output logic        tracker_sample_ready,

  // arming
  input  logic        arm_valid,
  input  logic [2:0]  arm_tracker,
  input  logic [31:0] arm_frequency,
  input  logic [31:0] arm_drift,
  input  logic        release_all,
  input  logic        flush,
  output logic [79:0] tracker_bin,
  output logic [7:0]  busy,

  // settings
  input  logic [15:0] track_gain,
  input  logic [15:0] track_acquire,
  input  logic [15:0] track_loss,
  input  logic [15:0] track_max_symbols,

  // records
  output logic        track_valid,
  output logic [31:0] track_data,
  output logic        track_last,
  input  logic        track_ready
);

  // ===========================================================================
  // Clock gate
  // ===========================================================================

  logic        gated_clk;
  logic [16:0] token;
  logic        engine_busy;

  // also open during reset, for a synchronized reset low from time zero
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (sample_valid | (|token) | (|busy) | arm_valid | engine_busy | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ===========================================================================
  // Sample slot
  // ===========================================================================

  // token[r] is high r + 1 cycles after a sample was accepted. Slots are at
  // least ten cycles apart, so the tail of one slot (r = 10 to 16) may overlap
  // the head of the next, and a product issued at r >= 10 reads the older
  // sample once a newer one has arrived.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      token <= '0;
    end else begin
      token <= {token[15:0], sample_valid};
    end
  end

  logic signed [15:0] sample_new_i;
  logic signed [15:0] sample_new_q;
  logic signed [15:0] sample_old_i;
  logic signed [15:0] sample_old_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_new_i <= '0;
      sample_new_q <= '0;
      sample_old_i <= '0;
      sample_old_q <= '0;
    end else if (sample_valid) begin
      sample_new_i <= sample_data[15:0];
      sample_new_q <= sample_data[31:16];
      sample_old_i <= sample_new_i;
      sample_old_q <= sample_new_q;
    end
  end

  logic [7:0] record_full;
  logic [7:0] urgent;

  assign tracker_sample_ready = ~(|token[8:0]) & ~(|record_full) & ~(|urgent);

  // ===========================================================================
  // Tracker schedule
  // ===========================================================================

  // Tracker 2i looks up its phase at r = i, tracker 2i + 1 at r = i + 4; each
  // then issues four products, rotates its NCO for eight cycles and updates
  // its window at r = lookup + 9.
  logic [7:0]       slot_lookup;
  logic [7:0]       slot_rotate;
  logic [7:0][2:0]  slot_digit;
  logic [7:0]       slot_control;

  function automatic logic [2:0] encode8(input logic [7:0] one_hot);
    logic [2:0] index;
    index = '0;
    for (int position = 0; position < 8; position++) begin
      if (one_hot[position]) begin
        index = index | 3'(position);
      end
    end
    return index;
  endfunction

  for (genvar t = 0; t < 8; t++) begin : g_schedule
    localparam int LOOKUP = (t % 2 == 0) ? t / 2 : t / 2 + 4;
    assign slot_lookup[t]  = token[LOOKUP];
    assign slot_rotate[t]  = |token[LOOKUP + 1 +: 8];
    assign slot_digit[t]   = encode8(token[LOOKUP + 1 +: 8]);
    assign slot_control[t] = token[LOOKUP + 9];
  end

  // ===========================================================================
  // Sine table, one lookup a cycle
  // ===========================================================================

  logic [7:0][7:0] phase_index;
  logic [2:0]      lookup_cycle;
  logic [2:0]      lookup_tracker;
  logic [7:0]      lookup_phase;
  logic [4:0]      table_address;
  logic            swap;

  assign lookup_cycle   = encode8(token[7:0]);
  assign lookup_tracker = {lookup_cycle[1:0], lookup_cycle[2]};
  assign lookup_phase   = phase_index[lookup_tracker];
  assign table_address  = lookup_phase[5] ? ~lookup_phase[4:0] : lookup_phase[4:0];
  assign swap           = lookup_phase[6] ^ lookup_phase[5];

  // Each pair keeps the table word and signs of its current tracker and
  // reads its own copy of the table at every product, which takes less area
  // than holding both magnitudes.
  logic [3:0][4:0] pair_address;
  logic [3:0]      pair_swap;
  logic [3:0]      pair_cosine_negative;
  logic [3:0]      pair_sine_negative;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_address         <= '0;
      pair_swap            <= '0;
      pair_cosine_negative <= '0;
      pair_sine_negative   <= '0;
    end else if (|token[7:0]) begin
      pair_address[lookup_cycle[1:0]]         <= table_address;
      pair_swap[lookup_cycle[1:0]]            <= swap;
      pair_cosine_negative[lookup_cycle[1:0]] <= lookup_phase[7] ^ lookup_phase[6];
      pair_sine_negative[lookup_cycle[1:0]]   <= lookup_phase[7];
    end
  end

  // ===========================================================================
  // Trackers
  // ===========================================================================

  logic [7:0]              integrate;
  logic [7:0]              ring_step;
  logic [3:0][25:0]        ring_sum;
  logic [7:0][25:0]        ring_head;
  logic [7:0][25:0]        ring_second;
  logic [7:0]              ring_clear;

  logic [7:0][9:0]         position;
  logic [7:0]              gap;
  logic [7:0]              pending;
  logic [7:0]              searched;
  logic [7:0][1:0]         move;
  logic [7:0][7:0]         move_size;
  logic [7:0][2:0]         pass;
  logic [7:0]              drift_pass;
  logic [7:0]              stepping;
  logic [7:0][10:0]        frequency_top;
  logic [9:0]              arm_bin;
  logic [9:0]              next_position;
  logic                    next_gap;
  logic [2:0]              next_pass;
  logic [9:0]              next_bin;
  logic                    next_mid;
  logic                    next_end;
  logic                    next_apply;
  logic signed [15:0]      next_hold_real;
  logic signed [15:0]      next_hold_imag;
  logic [3:0]              next_hold_shift;

  logic [7:0]              event_mid;
  logic [7:0]              event_end;
  logic [7:0][15:0]        hold_real;
  logic [7:0][15:0]        hold_imag;
  logic [7:0][3:0]         hold_shift;
  logic [7:0][15:0]        half_real;
  logic [7:0][15:0]        half_imag;
  logic [7:0][3:0]         half_shift;
  logic [7:0][7:0]         symbol_real;
  logic [7:0][7:0]         symbol_imag;
  logic [7:0][1:0]         mode;
  logic [7:0][3:0]         gathered;
  logic [7:0][3:0][12:0]   search;
  logic [7:0]              first;
  logic [7:0][15:0]        symbols;
  logic [7:0][7:0]         loss;
  logic [7:0][50:0]        loop_state;
  logic [7:0][39:0]        drift_state;
  logic [7:0][7:0]         chain_state;

  logic [2:0]              engine_tracker;
  logic                    write_done;
  logic                    write_half;
  logic signed [15:0]      write_half_real;
  logic signed [15:0]      write_half_imag;
  logic [3:0]              write_half_shift;
  logic                    write_search;
  logic [1:0]              write_search_word;
  logic [12:0]             write_search_value;
  logic                    write_restart;
  logic                    write_book;
  logic                    write_pending;
  logic                    write_first;
  logic                    write_chain;
  logic [3:0]              write_chain_value;
  logic [1:0]              write_chain_end;
  logic                    write_symbol;
  logic signed [7:0]       write_symbol_real;
  logic signed [7:0]       write_symbol_imag;
  logic                    write_pull_in;
  logic [1:0]              write_mode;
  logic [3:0]              write_gathered;
  logic [15:0]             write_symbols;
  logic [7:0]              write_loss;
  logic                    write_bit;
  logic                    write_bit_value;
  logic                    write_release;
  logic [1:0]              write_reason;
  logic [2:0]              write_loop;
  logic [50:0]             write_loop_value;
  logic                    write_drift;
  logic [39:0]             write_drift_value;

  logic [7:0]              record_valid;
  logic [7:0]              record_end;
  logic [7:0][4:0]         record_count;
  logic [7:0][15:0]        record_bits;
  logic [7:0][1:0]         record_reason;
  logic [7:0]              record_accept;

  for (genvar t = 0; t < 8; t++) begin : g_tracker
    tracker #(
      .NUMBER (3'(t))
    ) u_tracker (
      .clk                    (clk),
      .rst_n                  (rst_n),
      .scan_en                (scan_en),
      .arm                    (arm_valid & (arm_tracker == 3'(t))),
      .arm_frequency          (arm_frequency),
      .arm_drift              (arm_drift[15:0]),
      .arm_bin                (arm_bin),
      .release_all            (release_all),
      .flush                  (flush),
      .busy                   (busy[t]),
      .present_bin            (tracker_bin[10*t +: 10]),
      .sample_valid           (sample_valid),
      .slot_lookup            (slot_lookup[t]),
      .slot_rotate            (slot_rotate[t]),
      .slot_digit             (slot_digit[t]),
      .slot_control           (slot_control[t]),
      .phase_index            (phase_index[t]),
      .integrate              (integrate[t]),
      .urgent                 (urgent[t]),
      .ring_step              (ring_step[t]),
      .ring_sum               (ring_sum[t / 2]),
      .ring_head              (ring_head[t]),
      .ring_second            (ring_second[t]),
      .ring_clear             (ring_clear[t]),
      .position               (position[t]),
      .gap                    (gap[t]),
      .pending                (pending[t]),
      .searched               (searched[t]),
      .move                   (move[t]),
      .move_size              (move_size[t]),
      .pass                   (pass[t]),
      .drift_pass             (drift_pass[t]),
      .stepping               (stepping[t]),
      .frequency_top          (frequency_top[t]),
      .next_position          (next_position),
      .next_gap               (next_gap),
      .next_pass              (next_pass),
      .next_bin               (next_bin),
      .next_mid               (next_mid),
      .next_end               (next_end),
      .next_apply             (next_apply),
      .next_hold_real         (next_hold_real),
      .next_hold_imag         (next_hold_imag),
      .next_hold_shift        (next_hold_shift),
      .track_gain             (track_gain),
      .event_mid              (event_mid[t]),
      .event_end              (event_end[t]),
      .hold_real              (hold_real[t]),
      .hold_imag              (hold_imag[t]),
      .hold_shift             (hold_shift[t]),
      .half_real              (half_real[t]),
      .half_imag              (half_imag[t]),
      .half_shift             (half_shift[t]),
      .symbol_real            (symbol_real[t]),
      .symbol_imag            (symbol_imag[t]),
      .mode                   (mode[t]),
      .gathered               (gathered[t]),
      .search                 (search[t]),
      .first                  (first[t]),
      .symbols                (symbols[t]),
      .loss                   (loss[t]),
      .loop_state             (loop_state[t]),
      .drift_state            (drift_state[t]),
      .chain_state            (chain_state[t]),
      .engine_select          (engine_tracker == 3'(t)),
      .write_done             (write_done),
      .write_half             (write_half),
      .write_half_real        (write_half_real),
      .write_half_imag        (write_half_imag),
      .write_half_shift       (write_half_shift),
      .write_search           (write_search),
      .write_search_word      (write_search_word),
      .write_search_value     (write_search_value),
      .write_restart          (write_restart),
      .write_book             (write_book),
      .write_pending          (write_pending),
      .write_first            (write_first),
      .write_chain            (write_chain),
      .write_chain_value      (write_chain_value),
      .write_chain_end        (write_chain_end),
      .write_symbol           (write_symbol),
      .write_symbol_real      (write_symbol_real),
      .write_symbol_imag      (write_symbol_imag),
      .write_pull_in          (write_pull_in),
      .write_mode             (write_mode),
      .write_gathered         (write_gathered),
      .write_symbols          (write_symbols),
      .write_loss             (write_loss),
      .write_bit              (write_bit),
      .write_bit_value        (write_bit_value),
      .write_release          (write_release),
      .write_reason           (write_reason),
      .write_loop             (write_loop),
      .write_loop_value       (write_loop_value),
      .write_drift            (write_drift),
      .write_drift_value      (write_drift_value),
      .record_valid           (record_valid[t]),
      .record_end             (record_end[t]),
      .record_count           (record_count[t]),
      .record_bits            (record_bits[t]),
      .record_reason          (record_reason[t]),
      .record_full            (record_full[t]),
      .record_accept          (record_accept[t])
    );
  end

  // ===========================================================================
  // Window control
  // ===========================================================================

  // Exactly one tracker has its control cycle at a time, so its next window
  // position, pass, present bin, events and normalized hold are worked out
  // here for all eight.
  localparam logic [9:0] MID_POSITION   = 10'd255;
  localparam logic [9:0] END_POSITION   = 10'd511;
  localparam logic [9:0] APPLY_POSITION = 10'd112;

  localparam logic [2:0] PASS_NONE       = 3'd0;
  localparam logic [2:0] PASS_FREQUENCY  = 3'd1;
  localparam logic [2:0] PASS_DRIFT      = 3'd2;
  localparam logic [2:0] PASS_STEP_HIGH  = 3'd3;
  localparam logic [2:0] PASS_STEP_LOW   = 3'd4;
  localparam logic [2:0] PASS_STEP_LAG   = 3'd5;
  localparam logic [2:0] PASS_RUN_UP     = 3'd6;
  localparam logic [2:0] PASS_RUN_UP_LOW = 3'd7;

  localparam logic [1:0] MOVE_EARLIER = 2'd1;
  localparam logic [1:0] MOVE_LATER   = 2'd2;

  localparam int WINDOW_BITS = 10 + 1 + 1 + 1 + 2 + 8 + 3 + 1 + 1 + 11 + 26 + 26;

  logic [7:0][WINDOW_BITS-1:0] window;
  logic [WINDOW_BITS-1:0]      selected_window;
  logic [9:0]                  control_position;
  logic                        control_gap;
  logic                        control_pending;
  logic                        control_searched;
  logic [1:0]                  control_move;
  logic [7:0]                  control_move_size;
  logic [2:0]                  control_pass;
  logic                        control_drift_pass;
  logic                        control_stepping;
  logic [10:0]                 control_frequency;
  logic signed [25:0]          control_real;
  logic signed [25:0]          control_imag;

  for (genvar t = 0; t < 8; t++) begin : g_window
    assign window[t] = {position[t], gap[t], pending[t], searched[t], move[t], move_size[t], pass[t],
                        drift_pass[t], stepping[t], frequency_top[t], ring_head[t], ring_second[t]};
  end

  always_comb begin
    selected_window = '0;
    for (int index = 0; index < 8; index++) begin
      selected_window = selected_window | (window[index] & {WINDOW_BITS{slot_control[index]}});
    end
  end

  assign {control_position, control_gap, control_pending, control_searched, control_move,
          control_move_size, control_pass, control_drift_pass, control_stepping, control_frequency,
          control_real, control_imag} = selected_window;

  assign arm_bin  = arm_frequency[31:22] + 10'(arm_frequency[21]);
  assign next_bin = control_frequency[10:1] + 10'(control_frequency[0]);

  // A later move of 256 is held as size 0, and the position then wraps
  // through the top of its range before the gap ends. Until the coarse
  // search ends every correction is 0 and no window moves, so the passes
  // are left out then, except for a drift step learned mid-search.
  assign next_mid   = ~control_gap & (control_position == MID_POSITION);
  assign next_end   = ~control_gap & (control_position == END_POSITION);
  assign next_apply = ~control_gap & (control_position == APPLY_POSITION) & control_pending
                    & (control_searched | control_stepping);

  always_comb begin
    next_gap = 1'b0;
    if (control_gap) begin
      next_position = control_position + 10'd1;
      next_gap      = (control_position != APPLY_POSITION);
    end else if (next_end) begin
      next_position = '0;
    end else if (next_apply && control_move == MOVE_EARLIER) begin
      next_position = APPLY_POSITION + 10'd1 + {2'b00, control_move_size};
    end else if (next_apply && control_move == MOVE_LATER) begin
      next_position = APPLY_POSITION + 10'd1 - {(control_move_size == 8'd0), control_move_size};
      next_gap      = 1'b1;
    end else begin
      next_position = control_position + 10'd1;
    end
  end

  // Pass sequence: frequency, then drift unless the schedule leaves it out,
  // then the drift step. A step learned mid-search starts at the drift step
  // and, with its run-up, goes on to the lag pass and up to three more
  // frequency passes, the last in the frequency slot, while the tracker's
  // drift pass flag asks for them.
  always_comb begin
    if (next_apply) begin
      next_pass = control_searched ? PASS_FREQUENCY : PASS_STEP_HIGH;
    end else begin
      unique case (control_pass)
        PASS_FREQUENCY:  next_pass = !control_searched ? PASS_NONE
                                   : control_drift_pass ? PASS_DRIFT : control_stepping ? PASS_STEP_HIGH : PASS_NONE;
        PASS_DRIFT:      next_pass = control_stepping ? PASS_STEP_HIGH : PASS_NONE;
        PASS_STEP_HIGH:  next_pass = PASS_STEP_LOW;
        PASS_STEP_LOW:   next_pass = (control_searched || control_drift_pass) ? PASS_STEP_LAG : PASS_NONE;
        PASS_STEP_LAG:   next_pass = (control_searched || !control_drift_pass) ? PASS_NONE : PASS_RUN_UP;
        PASS_RUN_UP:     next_pass = control_drift_pass ? PASS_RUN_UP_LOW : PASS_NONE;
        PASS_RUN_UP_LOW: next_pass = control_drift_pass ? PASS_FREQUENCY : PASS_NONE;
        default:         next_pass = PASS_NONE;
      endcase
    end
  end

  // hold normalized until both parts fit 16 bits
  logic [25:0] control_spread;

  assign control_spread = (control_real ^ {26{control_real[25]}}) | (control_imag ^ {26{control_imag[25]}});

  always_comb begin
    next_hold_shift = '0;
    for (int index = 15; index < 25; index++) begin
      if (control_spread[index]) begin
        next_hold_shift = 4'(index - 14);
      end
    end
  end

  assign next_hold_real = 16'(control_real >>> next_hold_shift);
  assign next_hold_imag = 16'(control_imag >>> next_hold_shift);

  // ===========================================================================
  // Pairs: mixer products, engine products, accumulation
  // ===========================================================================

  logic                     engine_request;
  logic signed [15:0]       engine_operand_a;
  logic signed [15:0]       engine_operand_b;
  logic                     engine_grant;
  logic [1:0]               engine_pair;
  logic [1:0]               engine_valid_pipe;
  logic [1:0][1:0]          engine_pair_pipe;
  logic signed [31:0]       engine_product;

  logic [3:0]               mix_issue;
  logic [3:0]               mult_valid;
  logic [3:0][15:0]         mult_operand_a;
  logic [3:0][15:0]         mult_operand_b;
  logic [3:0][31:0]         mult_product;
  logic [3:0][1:0]          negate_pipe;

  // a pair's multiplier is free for the engine when no mixer product is due
  always_comb begin
    engine_pair = '0;
    for (int pair = 3; pair >= 0; pair--) begin
      if (!mix_issue[pair]) begin
        engine_pair = 2'(pair);
      end
    end
  end

  assign engine_grant = ~(&mix_issue);

  for (genvar i = 0; i < 4; i++) begin : g_pair
    logic [7:0]         issue_window;
    logic [2:0]         issue_index;
    logic               issue_second;
    logic [1:0]         issue_product;
    logic               issue_old;
    logic signed [15:0] mix_sample;
    logic               mix_negate;

    logic [7:0]         accumulate_window;
    logic [2:0]         accumulate_index;
    logic               accumulate_second;
    logic               accumulate;
    logic               accumulate_clear;
    logic signed [25:0] accumulate_head;
    logic signed [25:0] rounded;
    logic               rounding;
    logic [14:0]        table_sine;
    logic [14:0]        table_cosine;
    logic [14:0]        magnitude;

    // issue at r = i + 1 .. i + 8: I*|cos|, Q*|cos|, Q*|sin|, I*|sin| for the
    // first tracker of the pair, then the same for the second
    assign issue_window  = token[i + 1 +: 8];
    assign mix_issue[i]  = |issue_window;
    assign issue_index   = encode8(issue_window);
    assign issue_second  = issue_index[2];
    assign issue_product = issue_index[1:0];

    always_comb begin
      issue_old = 1'b0;
      for (int index = 0; index < 8; index++) begin
        for (int newer = 0; newer < 2; newer++) begin
          if (i + 1 + index - 10 >= newer) begin
            issue_old = issue_old | (issue_window[index] & token[newer]);
          end
        end
      end
    end

    always_comb begin
      if (issue_product == 2'd1 || issue_product == 2'd2) begin
        mix_sample = issue_old ? sample_old_q : sample_new_q;
      end else begin
        mix_sample = issue_old ? sample_old_i : sample_new_i;
      end
    end

    always_comb begin
      unique case (issue_product)
        2'd0, 2'd1: mix_negate = pair_cosine_negative[i];
        2'd2:       mix_negate = pair_sine_negative[i];
        default:    mix_negate = ~pair_sine_negative[i];
      endcase
    end

    assign mult_valid[i]     = (mix_issue[i] & (issue_second ? integrate[2 * i + 1] : integrate[2 * i]))
                             | (~mix_issue[i] & engine_request & engine_grant & (engine_pair == 2'(i)));
    assign mult_operand_a[i] = mix_issue[i] ? mix_sample : engine_operand_a;
    // |cos| for the first two products and |sin| for the last two
    sine_table u_sine_table (
      .address (pair_address[i]),
      .sine    (table_sine),
      .cosine  (table_cosine)
    );

    assign magnitude = (issue_product[1] ^ pair_swap[i]) ? table_sine : table_cosine;

    assign mult_operand_b[i] = mix_issue[i] ? {1'b0, magnitude}
                                            : engine_operand_b;

    mult_iso u_mult (
      .clk       (gated_clk),
      .rst_n     (rst_n),
      .valid     (mult_valid[i]),
      .operand_a (mult_operand_a[i]),
      .operand_b (mult_operand_b[i]),
      .product   (mult_product[i])
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        negate_pipe[i] <= '0;
      end else begin
        negate_pipe[i] <= {negate_pipe[i][0], mix_negate};
      end
    end

    // accumulate two cycles after the issue, at r = i + 3 .. i + 10
    assign accumulate_window = token[i + 3 +: 8];
    assign accumulate_index  = encode8(accumulate_window);
    assign accumulate_second = accumulate_index[2];
    assign accumulate        = |accumulate_window;
    assign accumulate_clear  = (accumulate_second ? ring_clear[2 * i + 1] : ring_clear[2 * i])
                             & ~accumulate_index[1];
    assign accumulate_head   = accumulate_clear  ? 26'sd0
                             : accumulate_second ? ring_head[2 * i + 1]
                             :                     ring_head[2 * i];

    // round half up, (p + 2^14) >> 15; a subtraction takes both complements
    assign rounded  = 26'($signed(mult_product[i][31:15]));
    assign rounding = mult_product[i][14];
    assign ring_sum[i] = accumulate_head
                       + (negate_pipe[i][1] ? ~rounded : rounded)
                       + 26'(negate_pipe[i][1] ^ rounding);

    assign ring_step[2 * i]     = accumulate & ~accumulate_second & integrate[2 * i];
    assign ring_step[2 * i + 1] = accumulate & accumulate_second & integrate[2 * i + 1];
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_valid_pipe <= '0;
      engine_pair_pipe  <= '0;
    end else begin
      engine_valid_pipe <= {engine_valid_pipe[0], engine_request & engine_grant};
      engine_pair_pipe  <= {engine_pair_pipe[0], engine_pair};
    end
  end

  assign engine_product = mult_product[engine_pair_pipe[1]];

  // ===========================================================================
  // Symbol engine
  // ===========================================================================

  tracker_symbol u_symbol (
    .clk                    (gated_clk),
    .rst_n                  (rst_n),
    .track_acquire          (track_acquire),
    .track_loss             (track_loss),
    .track_max_symbols      (track_max_symbols),
    .event_mid              (event_mid),
    .event_end              (event_end),
    .hold_real              (hold_real),
    .hold_imag              (hold_imag),
    .hold_shift             (hold_shift),
    .half_real              (half_real),
    .half_imag              (half_imag),
    .half_shift             (half_shift),
    .symbol_real            (symbol_real),
    .symbol_imag            (symbol_imag),
    .mode                   (mode),
    .gathered               (gathered),
    .search                 (search),
    .first                  (first),
    .symbols                (symbols),
    .loss                   (loss),
    .loop_state             (loop_state),
    .drift_state            (drift_state),
    .chain_state            (chain_state),
    .product_request        (engine_request),
    .operand_a              (engine_operand_a),
    .operand_b              (engine_operand_b),
    .product_grant          (engine_grant),
    .product_valid          (engine_valid_pipe[1]),
    .product                (engine_product),
    .busy                   (engine_busy),
    .tracker                (engine_tracker),
    .write_done             (write_done),
    .write_half             (write_half),
    .write_half_real        (write_half_real),
    .write_half_imag        (write_half_imag),
    .write_half_shift       (write_half_shift),
    .write_search           (write_search),
    .write_search_word      (write_search_word),
    .write_search_value     (write_search_value),
    .write_restart          (write_restart),
    .write_book             (write_book),
    .write_pending          (write_pending),
    .write_first            (write_first),
    .write_chain            (write_chain),
    .write_chain_value      (write_chain_value),
    .write_chain_end        (write_chain_end),
    .write_symbol           (write_symbol),
    .write_symbol_real      (write_symbol_real),
    .write_symbol_imag      (write_symbol_imag),
    .write_pull_in          (write_pull_in),
    .write_mode             (write_mode),
    .write_gathered         (write_gathered),
    .write_symbols          (write_symbols),
    .write_loss             (write_loss),
    .write_bit              (write_bit),
    .write_bit_value        (write_bit_value),
    .write_release          (write_release),
    .write_reason           (write_reason),
    .write_loop             (write_loop),
    .write_loop_value       (write_loop_value),
    .write_drift            (write_drift),
    .write_drift_value      (write_drift_value)
  );

  // ===========================================================================
  // Records, trackers in number order
  // ===========================================================================

  logic        holding;
  logic [2:0]  holder;
  logic [2:0]  next_holder;
  logic [4:0]  held_count;
  logic [15:0] held_bits;

  always_comb begin
    next_holder = '0;
    for (int index = 7; index >= 0; index--) begin
      if (record_valid[index]) begin
        next_holder = 3'(index);
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      holding <= 1'b0;
      holder  <= '0;
    end else if (!holding) begin
      holding <= |record_valid;
      holder  <= next_holder;
    end else if (track_ready) begin
      holding <= 1'b0;
    end
  end

  assign record_accept = (holding & track_ready) ? (8'd1 << holder) : 8'd0;

  // a partial record carries its first decision at bit 16 - count
  assign held_count = record_count[holder];
  assign held_bits  = record_bits[holder] >> (5'd16 - held_count);

  assign track_valid = holding;
  assign track_last  = 1'b1;
  assign track_data  = record_end[holder]
                     ? {4'h3, holder, record_reason[holder], 7'd0, symbols[holder]}
                     : {4'h1, holder, held_count, 4'd0, held_bits};

  // ===========================================================================
  // Assertions
  // ===========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) sample_valid |-> tracker_sample_ready)
    else $error("sample accepted while the tracker bank was not ready");

  assert property (@(posedge clk) disable iff (!rst_n) holding |-> record_valid[holder])
    else $error("held record withdrawn");

endmodule
