// =============================================================================
// tracker.sv : NCO, window control and symbol state of one burst tracker
// =============================================================================

module tracker #(
  parameter logic [2:0] NUMBER = 3'd0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // arming and release
  input  logic               arm,
  input  logic [31:0]        arm_frequency,
  input  logic [15:0]        arm_drift,
  input  logic [9:0]         arm_bin,
  input  logic               release_all,
  input  logic               flush,
  output logic               busy,
  output logic [9:0]         present_bin,

  // sample slot
  input  logic               sample_valid,
  input  logic               slot_lookup,
  input  logic               slot_rotate,
  input  logic [2:0]         slot_digit,
  input  logic               slot_control,
  output logic [7:0]         phase_index,
  output logic               integrate,
  output logic               urgent,

  // accumulator ring, stepped by the pair adder
  input  logic               ring_step,
  input  logic signed [25:0] ring_sum,
  output logic signed [25:0] ring_head,
  output logic signed [25:0] ring_second,
  output logic               ring_clear,

  // window control, worked out by the bank in the control cycle
  output logic [9:0]         position,
  output logic               gap,
  output logic               pending,
  output logic               searched,
  output logic [1:0]         move,
  output logic [7:0]         move_size,
  output logic [2:0]         pass,
  output logic               drift_pass,
  output logic               stepping,
  output logic [10:0]        frequency_top,
  input  logic [9:0]         next_position,
  input  logic               next_gap,
  input  logic [2:0]         next_pass,
  input  logic [9:0]         next_bin,
  input  logic               next_mid,
  input  logic               next_end,
  input  logic               next_apply,
  input  logic signed [15:0] next_hold_real,
  input  logic signed [15:0] next_hold_imag,
  input  logic [3:0]         next_hold_shift,

  // settings
  input  logic [15:0]        track_gain,

  // symbol engine reads
  output logic               event_mid,
  output logic               event_end,
  output logic signed [15:0] hold_real,
  output logic signed [15:0] hold_imag,
  output logic [3:0]         hold_shift,
  output logic signed [15:0] half_real,
  output logic signed [15:0] half_imag,
  output logic [3:0]         half_shift,
  output logic signed [7:0]  symbol_real,
  output logic signed [7:0]  symbol_imag,
  output logic [1:0]         mode,
  output logic [3:0]         gathered,
  output logic [3:0][12:0]   search,
  output logic               first,
  output logic [15:0]        symbols,
  output logic [7:0]         loss,
  output logic [50:0]        loop_state,
  output logic [39:0]        drift_state,
  output logic [7:0]         chain_state,

  // symbol engine writes
  input  logic               engine_select,
  input  logic               write_done,
  input  logic               write_half,
  input  logic signed [15:0] write_half_real,
  input  logic signed [15:0] write_half_imag,
  input  logic [3:0]         write_half_shift,
  input  logic               write_search,
  input  logic [1:0]         write_search_word,
  input  logic [12:0]        write_search_value,
  input  logic               write_restart,
  input  logic               write_book,
  input  logic               write_pending,
  input  logic               write_first,
  input  logic               write_chain,
  input  logic [3:0]         write_chain_value,
  input  logic [1:0]         write_chain_end,
  input  logic               write_symbol,
  input  logic signed [7:0]  write_symbol_real,
  input  logic signed [7:0]  write_symbol_imag,
  input  logic               write_pull_in,
  input  logic [1:0]         write_mode,
  input  logic [3:0]         write_gathered,
  input  logic [15:0]        write_symbols,
  input  logic [7:0]         write_loss,
  input  logic               write_bit,
  input  logic               write_bit_value,
  input  logic               write_release,
  input  logic [1:0]         write_reason,
  input  logic [2:0]         write_loop,
  input  logic [50:0]        write_loop_value,
  input  logic               write_drift,
  input  logic [39:0]        write_drift_value,

  // record
  output logic               record_valid,
  output logic               record_end,
  output logic [4:0]         record_count,
  output logic [15:0]        record_bits,
  output logic [1:0]         record_reason,
  output logic               record_full,
  input  logic               record_accept
);

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam logic [9:0] MID_POSITION   = 10'd255;
  localparam logic [9:0] END_POSITION   = 10'd511;
  localparam logic [9:0] APPLY_POSITION = 10'd112;

  localparam logic [1:0] PULL_IN = 2'd0;

  localparam logic [1:0] TARGET_NONE      = 2'd0;
  localparam logic [1:0] TARGET_FREQUENCY = 2'd1;
  localparam logic [1:0] TARGET_DRIFT     = 2'd2;

  localparam logic [2:0] PASS_NONE       = 3'd0;
  localparam logic [2:0] PASS_FREQUENCY  = 3'd1;
  localparam logic [2:0] PASS_DRIFT      = 3'd2;
  localparam logic [2:0] PASS_STEP_HIGH  = 3'd3;
  localparam logic [2:0] PASS_STEP_LOW   = 3'd4;
  localparam logic [2:0] PASS_STEP_LAG   = 3'd5;
  localparam logic [2:0] PASS_RUN_UP     = 3'd6;
  localparam logic [2:0] PASS_RUN_UP_LOW = 3'd7;

  // Loop and drift state fields after the coarse search, placed as in
  // tracker_symbol.sv
  localparam int LOOP_CORRECTION   = 0;
  localparam int LOOP_STEP         = 16;
  localparam int LOOP_MOVE         = 32;
  localparam int LOOP_MOVE_SIZE    = 34;
  localparam int LOOP_UPDATES      = 42;
  localparam int LOOP_RUN          = 45;
  localparam int LOOP_GATHERED_ALL = 50;
  localparam int DRIFT_PRODUCTS    = 4;
  localparam int DRIFT_COUNT       = 16;
  localparam int DRIFT_BITS        = 21;
  localparam int DRIFT_FLAG        = 37;
  localparam int DRIFT_BAND        = 38;

  // ===========================================================================
  // Clock gate
  // ===========================================================================

  logic gated_clk;
  logic active;
  logic releasing;

  // The gate is also open during reset. A simulator applies a synchronized
  // reset that is low from time zero to a gated flop only on a clock edge,
  // and an idle tracker left with bit_count at 16 would hold record_full and
  // stop the sample slot.
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (active | releasing | arm | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  assign busy = active | releasing;

  // ===========================================================================
  // Slot participation
  // ===========================================================================

  // A tracker armed while an earlier sample is still in its slot must not
  // take part in that slot, so eligibility is sampled with each sample.
  // A sample taken during an enable flush belongs to a count begun after
  // every arming, so no tracker takes it.
  logic eligible;
  logic part;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible <= 1'b0;
    end else if (sample_valid | arm) begin
      eligible <= sample_valid & active & ~flush;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      part <= 1'b0;
    end else if (slot_lookup | arm) begin
      part <= slot_lookup & eligible & active;
    end
  end

  // ===========================================================================
  // Window position
  // ===========================================================================

  logic       clear;

  assign integrate   = part & ~gap;
  assign ring_clear  = clear;

  // ===========================================================================
  // Correction passes
  // ===========================================================================

  logic [1:0]         target;
  logic signed [15:0] correction;
  logic signed [15:0] drift_step;
  logic               gathered_all;
  logic               pending_pull_in;
  logic [2:0]         updates;

  assign correction   = loop_state[LOOP_CORRECTION +: 16];
  assign drift_step   = loop_state[LOOP_STEP +: 16];
  assign move         = loop_state[LOOP_MOVE +: 2];
  assign move_size    = loop_state[LOOP_MOVE_SIZE +: 8];
  assign updates      = loop_state[LOOP_UPDATES +: 3];
  assign gathered_all = loop_state[LOOP_GATHERED_ALL];

  logic [1:0]         slow;
  logic               running;
  logic [5:0]         pass_shift;
  logic signed [15:0] pass_value;
  logic [4:0]         nibble;
  logic [7:0]         pass_window;
  logic [3:0]         pass_digit;

  // Pull-in schedule: the first counted correction moves the frequency
  // alone, the second adds the drift with both shifts one larger, and from
  // the third both shifts are two larger.
  always_comb begin
    if (!pending_pull_in || updates < 3'd2) begin
      slow = 2'd0;
    end else if (updates == 3'd2) begin
      slow = 2'd1;
    end else begin
      slow = 2'd2;
    end
  end

  // A run of four like-signed large errors takes the frequency pass back to
  // the first shift and the drift pass four below its schedule. A coarse
  // drift step then follows in three passes of its own.
  //
  // A step learned mid-search returns the frequency run up since arming in
  // one to four passes chosen by the window it was learned at, which is
  // also the symbol count then, unless the run-up flag leaves them out.
  // Before the search ends the drift pass flag tells the bank whether
  // another of them follows.
  logic [3:0] step_window;
  logic       run_up;
  logic       run_up_long;
  logic       run_up_more;

  assign step_window = symbols[3:0];
  assign run_up      = chain_state[6];
  assign run_up_long = (step_window == 4'd4) | (step_window == 4'd7);

  always_comb begin
    unique case (pass)
      PASS_STEP_LOW:   run_up_more = run_up;
      PASS_STEP_LAG:   run_up_more = (step_window != 4'd5);
      PASS_RUN_UP:     run_up_more = ~step_window[3];
      PASS_RUN_UP_LOW: run_up_more = run_up_long;
      default:         run_up_more = 1'b0;
    endcase
  end

  assign running    = loop_state[LOOP_RUN + 2];
  assign drift_pass = searched ? ~pending_pull_in | (updates >= 3'd2) | running : run_up_more;

  // A drift learned mid-search restarts the search with band 3 and no
  // products, a state that lasts until the next end event and that no other
  // restart leaves. Its step alone is applied then, in two to six passes.
  logic learned_step;

  assign learned_step = (drift_state[DRIFT_BAND +: 2] == 2'd3) & (drift_state[DRIFT_PRODUCTS +: 4] == 4'd0)
                      & (gathered == 4'd0);
  assign stepping     = searched ? pending_pull_in & (drift_step != 16'sd0) : learned_step;

  // The drift flag, once the search has ended, marks a first correction
  // unwrapped by evident drift, which takes the frequency pass at Ga - 2,
  // or at 0 for a Ga below 2.
  // It comes only with the first counted correction, so slow is 0 and no
  // run is counted.
  logic unwrapped;

  assign unwrapped = drift_state[DRIFT_FLAG];

  always_comb begin
    unique case (pass)
      PASS_FREQUENCY: begin
        if (!searched) begin
          pass_shift = 6'd13;
        end else if (!pending_pull_in) begin
          pass_shift = {2'b00, track_gain[11:8]};
        end else if (running) begin
          pass_shift = {2'b00, track_gain[3:0]};
        end else if (unwrapped) begin
          pass_shift = (track_gain[3:1] == 3'd0) ? 6'd0 : {2'b00, track_gain[3:0]} - 6'd2;
        end else begin
          pass_shift = {2'b00, track_gain[3:0]} + {4'd0, slow};
        end
      end
      PASS_DRIFT: begin
        if (!pending_pull_in) begin
          pass_shift = {2'b01, track_gain[15:12]};
        end else if (running) begin
          pass_shift = {2'b00, track_gain[7:4]} + 6'd12 + {4'd0, slow};
        end else begin
          pass_shift = {2'b01, track_gain[7:4]} + {4'd0, slow};
        end
      end
      PASS_STEP_HIGH:  pass_shift = 6'd19;
      PASS_STEP_LOW:   pass_shift = 6'd21;
      PASS_STEP_LAG:   pass_shift = !searched ? ((step_window >= 4'd5) ? 6'd7 : 6'd8)
                                  : gathered_all ? 6'd8 : 6'd9;
      PASS_RUN_UP:     pass_shift = step_window[3] ? 6'd8 : run_up_long ? 6'd9 : 6'd10;
      PASS_RUN_UP_LOW: pass_shift = run_up_long ? 6'd11 : 6'd12;
      default:         pass_shift = 6'd0;
    endcase
  end

  assign target     = (pass == PASS_FREQUENCY || pass >= PASS_STEP_LAG) ? TARGET_FREQUENCY
                    : (pass == PASS_NONE) ? TARGET_NONE : TARGET_DRIFT;
  assign pass_value = (pass >= PASS_STEP_HIGH || !searched) ? drift_step : correction;

  // Digit k of ((value << 16) >>> shift) is bits 4k + shift upward of the
  // value placed at bit 16 of a sign-extended word. Nibble n of that word is
  // 0 below 4, value nibble n - 4 up to 7 and the sign above, so the digit
  // is taken from two nibbles and then shifted by the low shift bits.
  function automatic logic [3:0] spread_nibble(input logic [4:0] index, input logic [15:0] value);
    if (index < 5'd4) begin
      return 4'd0;
    end else if (index < 5'd8) begin
      return value[4 * index[1:0] +: 4];
    end
    return {4{value[15]}};
  endfunction

  assign nibble      = {2'b00, slot_digit} + {1'b0, pass_shift[5:2]};
  assign pass_window = {spread_nibble(nibble + 5'd1, pass_value), spread_nibble(nibble, pass_value)};
  assign pass_digit  = pass_window[{1'b0, pass_shift[1:0]} +: 4];

  // ===========================================================================
  // NCO, four bits a cycle
  // ===========================================================================

  // The drift is 16 bits, four digits that turn once in the first half of
  // the slot and then rest. Its sign, kept from the last old digit, extends
  // it into the upper four digits of the frequency sum, and the upper digits
  // of a drift correction are dropped.
  logic [31:0] phase;
  logic [31:0] frequency;
  logic [15:0] drift;
  logic        phase_carry;
  logic [1:0]  frequency_carry;
  logic        drift_carry;
  logic        drift_sign;

  logic [3:0]  frequency_addend;
  logic [3:0]  drift_addend;
  logic [3:0]  drift_digit;
  logic [4:0]  phase_sum;
  logic [5:0]  frequency_sum;
  logic [4:0]  drift_sum;
  logic        rotate;
  logic        drift_rotate;

  assign rotate           = slot_rotate & part;
  assign drift_rotate     = rotate & ~slot_digit[2];
  assign frequency_addend = (target == TARGET_FREQUENCY) ? pass_digit : 4'd0;
  assign drift_addend     = (target == TARGET_DRIFT) ? pass_digit : 4'd0;
  assign drift_digit      = slot_digit[2] ? {4{drift_sign}} : drift[3:0];

  assign phase_sum     = {1'b0, phase[3:0]} + {1'b0, frequency[3:0]}
                       + {4'd0, (slot_digit != 3'd0) & phase_carry};
  assign frequency_sum = {2'b00, frequency[3:0]} + {2'b00, drift_digit} + {2'b00, frequency_addend}
                       + {4'd0, (slot_digit == 3'd0) ? 2'd0 : frequency_carry};
  assign drift_sum     = {1'b0, drift[3:0]} + {1'b0, drift_addend}
                       + {4'd0, (slot_digit != 3'd0) & drift_carry};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= '0;
      frequency <= '0;
      drift     <= '0;
    end else if (arm) begin
      phase     <= '0;
      frequency <= arm_frequency;
    end else if (rotate) begin
      phase     <= {phase_sum[3:0], phase[31:4]};
      frequency <= {frequency_sum[3:0], frequency[31:4]};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      drift <= '0;
    end else if (arm) begin
      drift <= arm_drift;
    end else if (drift_rotate) begin
      drift <= {drift_sum[3:0], drift[15:4]};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_carry     <= 1'b0;
      frequency_carry <= '0;
      drift_carry     <= 1'b0;
      drift_sign      <= 1'b0;
    end else if (rotate) begin
      phase_carry     <= phase_sum[4];
      frequency_carry <= frequency_sum[5:4];
      drift_carry     <= drift_sum[4];
      if (slot_digit == 3'd3) begin
        drift_sign <= drift[3];
      end
    end
  end

  assign phase_index = phase[31:24];

  assign frequency_top = frequency[31:21];

  // present bin, taken once the frequency word is back in place
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      present_bin <= '0;
    end else if (arm) begin
      present_bin <= arm_bin;
    end else if (slot_control & part & active) begin
      present_bin <= next_bin;
    end
  end

  // ===========================================================================
  // Accumulator ring and hold
  // ===========================================================================

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_head   <= '0;
      ring_second <= '0;
    end else if (ring_step) begin
      ring_head   <= ring_second;
      ring_second <= ring_sum;
    end
  end

  logic control;
  logic at_mid;
  logic at_end;

  assign control = slot_control & part & active;
  assign at_mid  = control & next_mid;
  assign at_end  = control & next_end;

  // the hold is kept normalized, as the engine reads it
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_real  <= '0;
      hold_imag  <= '0;
      hold_shift <= '0;
    end else if (at_mid | at_end) begin
      hold_real  <= next_hold_real;
      hold_imag  <= next_hold_imag;
      hold_shift <= next_hold_shift;
    end
  end

  // ===========================================================================
  // Window control, once a sample after the NCO pass
  // ===========================================================================

  // The bank works out the next position, gap and pass of the tracker in
  // its control cycle, as only one tracker has that cycle at a time.
  logic apply;

  assign searched = gathered[3];
  assign apply    = control & next_apply;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      gap      <= 1'b0;
    end else if (arm) begin
      position <= '0;
      gap      <= 1'b0;
    end else if (control) begin
      position <= next_position;
      gap      <= next_gap;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear <= 1'b0;
    end else if (arm | at_end) begin
      clear <= 1'b1;
    end else if (control & ~gap) begin
      clear <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= PASS_NONE;
    end else if (arm) begin
      pass <= PASS_NONE;
    end else if (control) begin
      pass <= next_pass;
    end
  end

  // ===========================================================================
  // Events for the symbol engine
  // ===========================================================================

  // The input waits while a result that the engine has not written is due
  // within two samples, so that a slow engine delays samples instead of
  // missing its position. A sample may already be accepted when the
  // position register shows the one before it.
  assign urgent = active & ~gap
                & (event_end & (position >= APPLY_POSITION - 10'd2) & (position <= APPLY_POSITION)
                 | event_mid & (position >= END_POSITION - 10'd2));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_mid <= 1'b0;
      event_end <= 1'b0;
    end else if (arm | at_mid | at_end | (engine_select & write_done) | ~active) begin
      event_mid <= at_mid;
      event_end <= at_end;
    end
  end

  // ===========================================================================
  // Symbol state, written by the symbol engine
  // ===========================================================================

  logic write_enable;

  assign write_enable = engine_select & active;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_real  <= '0;
      half_imag  <= '0;
      half_shift <= '0;
    end else if (write_enable & write_half) begin
      half_real  <= write_half_real;
      half_imag  <= write_half_imag;
      half_shift <= write_half_shift;
    end
  end

  // The stored value is read only after an end event has written it.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_real <= '0;
      symbol_imag <= '0;
    end else if (write_enable & write_symbol) begin
      symbol_real <= write_symbol_real;
      symbol_imag <= write_symbol_imag;
    end
  end

  // Timing search words: the coarse sums of the inner and junction turns,
  // and once gathered reaches 8 the fine search in the junction words.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      search <= '0;
    end else if (arm | (write_enable & write_restart)) begin
      search <= '0;
    end else if (write_enable & write_search) begin
      search[write_search_word] <= write_search_value;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending         <= 1'b0;
      pending_pull_in <= 1'b0;
    end else if (arm) begin
      pending         <= 1'b0;
      pending_pull_in <= 1'b0;
    end else if (write_enable & write_book) begin
      pending         <= write_pending;
      pending_pull_in <= write_pull_in;
    end else if (apply) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode     <= PULL_IN;
      gathered <= '0;
      first    <= 1'b0;
      symbols  <= '0;
      loss     <= '0;
    end else if (arm) begin
      mode     <= PULL_IN;
      gathered <= '0;
      first    <= 1'b1;
      symbols  <= '0;
      loss     <= '0;
    end else if (write_enable & write_book) begin
      mode     <= write_mode;
      gathered <= write_gathered;
      first    <= write_first;
      symbols  <= write_symbols;
      loss     <= write_loss;
    end
  end

  // Loop state: the inner turn, the junction turn and the lean while the
  // coarse search gathers, then the correction, drift step, move and pull-in
  // registers. The engine writes each part whole. The first end event after
  // arming clears the lean, and the turns are written before they are read.
  logic [19:0] loop_low;
  logic [19:0] loop_middle;
  logic [10:0] loop_high;

  assign loop_state = {loop_high, loop_middle, loop_low};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_low <= '0;
    end else if (write_enable & write_loop[0]) begin
      loop_low <= write_loop_value[19:0];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_middle <= '0;
    end else if (write_enable & write_loop[1]) begin
      loop_middle <= write_loop_value[39:20];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_high <= '0;
    end else if (write_enable & write_loop[2]) begin
      loop_high <= write_loop_value[50:40];
    end
  end

  // ===========================================================================
  // Decoded bits and release
  // ===========================================================================

  // Drift state: the folded drift sums, the weak flag and the band while the
  // coarse search gathers, then the decisions, their count and the unwrapped
  // flag.
  // The engine clears it at the first end event after arming and again when
  // the search ends, and no decision is made before that. The unwrapped flag
  // is cleared by the next end event, after its frequency pass.
  //
  // The newest decision enters at bit 15, so the first of n decisions sits at
  // bit 16 - n; the bank aligns a partial record.
  logic [15:0] bits;
  logic [4:0]  bit_count;
  logic [1:0]  reason;

  assign bits      = drift_state[DRIFT_BITS +: 16];
  assign bit_count = searched ? drift_state[DRIFT_COUNT +: 5] : 5'd0;

  logic [36:0] drift_word;
  logic        drift_flag;
  logic [1:0]  drift_band;

  assign drift_state = {drift_band, drift_flag, drift_word};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      drift_band <= '0;
    end else if (write_enable & write_drift) begin
      drift_band <= write_drift_value[DRIFT_BAND +: 2];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      drift_word <= '0;
    end else if (write_enable & write_drift) begin
      drift_word <= write_drift_value[36:0];
    end else if (write_enable & write_bit) begin
      drift_word[DRIFT_BITS +: 16] <= {write_bit_value, bits[15:1]};
      drift_word[DRIFT_COUNT +: 5] <= bit_count + 5'd1;
    end else if (record_accept & ~record_end) begin
      drift_word[DRIFT_COUNT +: 5] <= '0;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      drift_flag <= 1'b0;
    end else if (write_enable & write_drift) begin
      drift_flag <= write_drift_value[DRIFT_FLAG];
    end else if (write_enable & write_book & searched) begin
      drift_flag <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      active    <= 1'b0;
      releasing <= 1'b0;
      reason    <= '0;
    end else if (arm) begin
      active    <= 1'b1;
      releasing <= 1'b0;
      reason    <= '0;
    end else if (write_enable & write_release) begin
      active    <= 1'b0;
      releasing <= 1'b1;
      reason    <= write_reason;
    end else if (release_all & active) begin
      active    <= 1'b0;
      releasing <= 1'b1;
      reason    <= 2'd2;
    end else if (record_accept & record_end) begin
      releasing <= 1'b0;
    end else if (write_enable & write_chain) begin
      reason <= write_chain_value[1:0];
    end
  end

  // Chain runs of the coarse search, in these four flops and in flags that
  // mean nothing until the search ends: pending, pending_pull_in, the high
  // mode bit and first for the end chain, the reason and two drift state
  // bits for the middle chain. Every release sets the reason again. The end
  // chain's miss flag holds the run-up flag of a learned step until the
  // step is applied.
  logic chain_end;
  logic chain_middle;
  logic end_missed;
  logic middle_missed;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_end  <= 1'b0;
      end_missed <= 1'b0;
    end else if (write_enable & write_book) begin
      {end_missed, chain_end} <= write_chain_end;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_middle  <= 1'b0;
      middle_missed <= 1'b0;
    end else if (write_enable & write_chain) begin
      {middle_missed, chain_middle} <= write_chain_value[3:2];
    end
  end

  assign chain_state = {middle_missed, end_missed, chain_middle, chain_end, reason, pending_pull_in, pending};

  assign record_full   = (bit_count == 5'd16);
  assign record_valid  = record_full | releasing;
  assign record_end    = releasing & (bit_count == 5'd0);
  assign record_count  = bit_count;
  assign record_bits   = bits;
  assign record_reason = reason;

  // ===========================================================================
  // Assertions
  // ===========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) arm |-> !busy)
    else $error("tracker %0d armed while busy", NUMBER);

  // events and passes from the bank agree with this tracker's own position
  assert property (@(posedge clk) disable iff (!rst_n)
                   control |-> (next_mid == (~gap & (position == MID_POSITION)))
                               && (next_end == (~gap & (position == END_POSITION)))
                               && (next_apply == (~gap & (position == APPLY_POSITION) & pending
                                                  & (searched | stepping))))
    else $error("tracker %0d window control for another tracker", NUMBER);

  assert property (@(posedge clk) disable iff (!rst_n)
                   control & ~gap & (position == APPLY_POSITION) |-> !event_end)
    else $error("tracker %0d symbol engine late for the end of a window", NUMBER);

  assert property (@(posedge clk) disable iff (!rst_n)
                   control & ~gap & (position == END_POSITION) |-> !event_mid)
    else $error("tracker %0d symbol engine late for the middle of a window", NUMBER);

  assert property (@(posedge clk) disable iff (!rst_n)
                   write_enable & write_bit |-> bit_count < 5'd16)
    else $error("tracker %0d decision with a full record buffer", NUMBER);

  // the loop and drift state change meaning when gathered reaches 8
  assert property (@(posedge clk) disable iff (!rst_n) gathered <= 4'd8)
    else $error("tracker %0d gathered beyond 8 windows", NUMBER);

  assert property (@(posedge clk) disable iff (!rst_n) write_enable & write_bit |-> searched)
    else $error("tracker %0d decision during the coarse search", NUMBER);

  assert property (@(posedge clk) disable iff (!rst_n)
                   write_enable & write_book & first & (symbols == 16'd0)
                   |-> write_drift && write_loop[2] && !searched)
    else $error("tracker %0d drift state or lean not cleared at the first end event", NUMBER);

endmodule
