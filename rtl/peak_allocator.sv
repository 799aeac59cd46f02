// =============================================================================
// peak_allocator.sv : local peaks, top 16 and tracker allocation
// =============================================================================

module peak_allocator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         search_start,
  input  logic         search_done,
  input  logic         row_skip,
  input  logic [26:0]  hop_number,
  input  logic [8:0]   detect_threshold,
  input  logic [5:0]   recent_threshold,

  input  logic         group_valid,
  input  logic [143:0] group_best,
  input  logic [79:0]  group_line,
  input  logic [95:0]  group_recent_base,
  input  logic [71:0]  group_recent_edge,

  input  logic [7:0]   busy,
  input  logic [79:0]  tracker_bin,
  input  logic [31:0]  sample_index,
  input  logic         flush,
  input  logic         release_all,
  output logic         arm_valid,
  output logic [2:0]   arm_tracker,
  output logic [31:0]  arm_frequency,
  output logic [31:0]  arm_drift,
  output logic         arm_hold,

  output logic         alloc_valid,
  output logic [31:0]  alloc_data,
  output logic         alloc_last,
  input  logic         alloc_ready,
  input  logic [7:0]   dropped_count,
  output logic         dropped_clear,
  output logic         alloc_done
);

  typedef struct packed {
    logic [8:0] best;
    logic [9:0] bin;
    logic [4:0] line;
    logic [5:0] recent;
  } peak_t;

  typedef enum logic [3:0] {
    IDLE,
    SEARCH,
    CHECK,
    HOLD,
    LOAD,
    MULTIPLY,
    REPORT_HEAD,
    REPORT_TAIL,
    NEXT,
    STATUS_HEAD,
    STATUS_TAIL,
    DONE
  } state_t;

  localparam logic [3:0] RECORD_REPORT = 4'h2;
  localparam logic [3:0] RECORD_HOP    = 4'h4;

  state_t state;
  logic   scan_run;
  logic   scan_finished;
  logic   insert_active;
  logic   queue_empty;
  logic   gated_clk;
  logic   gate_enable;

  // ===========================================================================
  // Clock gate
  // ===========================================================================

  // also open during reset, for a synchronized reset low from time zero
  assign gate_enable = search_start | row_skip | group_valid | search_done
                     | scan_run | ~queue_empty | insert_active
                     | ((state != IDLE) & (state != SEARCH))
                     | ((state == SEARCH) & scan_finished) | release_all | ~rst_n;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ===========================================================================
  // Bin scan
  // ===========================================================================

  // Groups arrive in order 0 to 63, so the scan meets bins 8 to 1023 and
  // then 0 to 7. Position k reads bin k + 8 and decides on bin k + 7, the
  // middle one. Bin 8 has no left neighbour until bin 7 arrives, so it is
  // kept and decided last: position 1024 feeds it back in to close bin 7,
  // and position 1025 decides it with its right-hand result from position 1.
  logic [10:0] scan_position;
  logic [3:0]  scan_index;
  logic [4:0]  scan_line;
  logic [4:0]  edge_index;
  logic [3:0]  edge_code;
  logic [8:0]  current_best;
  logic [4:0]  current_line;
  logic [5:0]  current_recent;
  logic [8:0]  middle_best;
  logic [4:0]  middle_line;
  logic [5:0]  middle_recent;
  logic [8:0]  left_best;
  logic [8:0]  first_best;
  logic [4:0]  first_line;
  logic [5:0]  first_recent;
  logic        first_right;
  logic        right_ok;
  logic        is_peak;
  logic        scan_stop;
  logic        found;
  peak_t       found_peak;

  assign scan_index = scan_position[3:0];
  assign scan_line  = group_line[5 * scan_index +: 5];

  // recent = (rows 29 to 31) + row 28 at the best line's offset there,
  // which is edge code i + 0, i + 1 or i + 2 for an offset of -1, 0 or +1
  always_comb begin
    if (scan_line <= 5'd5) begin
      edge_index = {1'b0, scan_index};
    end else if (scan_line >= 5'd27) begin
      edge_index = {1'b0, scan_index} + 5'd2;
    end else begin
      edge_index = {1'b0, scan_index} + 5'd1;
    end
  end

  assign edge_code = group_recent_edge[4 * edge_index +: 4];

  always_comb begin
    if (scan_position[10]) begin
      current_best   = first_best;
      current_line   = first_line;
      current_recent = first_recent;
    end else begin
      current_best   = group_best[9 * scan_index +: 9];
      current_line   = scan_line;
      current_recent = group_recent_base[6 * scan_index +: 6] + 6'(edge_code);
    end
  end

  assign right_ok  = (scan_position == 11'd1025) ? first_right : (middle_best >= current_best);
  assign is_peak   = (middle_best >= detect_threshold)
                   & (middle_recent >= recent_threshold)
                   & (middle_best > left_best)
                   & right_ok;
  assign found     = scan_run & (scan_position > 11'd1) & is_peak;
  assign scan_stop = ((scan_index == 4'd15) & (scan_position != 11'd1023))
                   | (scan_position == 11'd1025);

  assign found_peak.best   = middle_best;
  assign found_peak.bin    = scan_position[9:0] + 10'd7;
  assign found_peak.line   = middle_line;
  assign found_peak.recent = middle_recent;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_run      <= 1'b0;
      scan_finished <= 1'b0;
      scan_position <= '0;
    end else if (search_start) begin
      scan_run      <= 1'b0;
      scan_finished <= 1'b0;
      scan_position <= '0;
    end else if (group_valid) begin
      scan_run <= 1'b1;
    end else if (scan_run) begin
      scan_position <= scan_position + 11'd1;
      if (scan_stop) begin
        scan_run      <= 1'b0;
        scan_finished <= scan_position == 11'd1025;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_best   <= '0;
      middle_line   <= '0;
      middle_recent <= '0;
      left_best     <= '0;
    end else if (scan_run) begin
      middle_best   <= current_best;
      middle_line   <= current_line;
      middle_recent <= current_recent;
      left_best     <= middle_best;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_best   <= '0;
      first_line   <= '0;
      first_recent <= '0;
    end else if (scan_run & (scan_position == '0)) begin
      first_best   <= current_best;
      first_line   <= current_line;
      first_recent <= current_recent;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_right <= 1'b0;
    end else if (scan_run & (scan_position == 11'd1)) begin
      first_right <= middle_best >= current_best;
    end
  end

  // ===========================================================================
  // Candidate queue
  // ===========================================================================

  // A group gives at most nine peaks in a burst (no two are neighbours),
  // and one insertion takes 17 cycles, so the peaks wait here. Entries
  // enter at 7 and move up one place a cycle while the place ahead is free
  // or being emptied, so every entry loads from one source only.
  peak_t      queue [8];
  logic [7:0] queue_valid;
  logic [7:0] queue_free;
  logic [7:0] queue_move;
  logic       queue_take;

  assign queue_empty = queue_valid == '0;
  assign queue_take  = ~insert_active & queue_valid[0];

  assign queue_free[0]   = ~queue_valid[0] | queue_take;
  assign queue_free[7:1] = ~queue_valid[7:1] | queue_move[6:0];
  assign queue_move[6:0] = queue_free[6:0] & queue_valid[7:1];
  assign queue_move[7]   = queue_free[7] & found;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= queue_move | (queue_valid & ~queue_free);
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_queue
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        queue[slot] <= '0;
      end else if (queue_move[slot]) begin
        queue[slot] <= (slot == 7) ? found_peak : queue[(slot + 1) % 8];
      end
    end
  end

  // ===========================================================================
  // Sorted peak list
  // ===========================================================================

  // Entry 0 is the strongest. An insertion rotates the list once through
  // its head: the new peak rides in the carry until it outranks the head,
  // then each displaced entry rides one place behind. Peaks come in bin
  // order 9 to 1023, then 0 to 8, so on equal best a new peak outranks an
  // entry only when it is in 0 to 8 and the entry is not, which gives the
  // bin-ascending order without comparing bins.
  peak_t      list [16];
  logic [4:0] list_count;
  logic [3:0] insert_step;
  logic       placed;
  peak_t      carry;
  logic       head_valid;
  logic       outranks;
  logic       swap;
  logic       list_shift;
  peak_t      tail;

  assign head_valid = 5'(insert_step) < list_count;
  assign outranks   = ~head_valid
                    | ({carry.best, carry.bin <= 10'd8} > {list[0].best, list[0].bin <= 10'd8});
  assign swap       = insert_active & (placed | outranks);
  assign tail       = swap ? carry : list[0];
  assign list_shift = insert_active | (state == NEXT);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_active <= 1'b0;
      insert_step   <= '0;
      placed        <= 1'b0;
    end else if (queue_take) begin
      insert_active <= 1'b1;
      insert_step   <= '0;
      placed        <= 1'b0;
    end else if (insert_active) begin
      insert_step <= insert_step + 4'd1;
      placed      <= swap;
      if (insert_step == 4'd15) begin
        insert_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      carry <= '0;
    end else if (queue_take) begin
      carry <= queue[0];
    end else if (swap) begin
      carry <= list[0];
    end
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_list
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        list[entry] <= '0;
      end else if (list_shift) begin
        list[entry] <= (entry == 15) ? tail : list[(entry + 1) % 16];
      end
    end
  end

  // list count, cleared for every hop
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      list_count <= '0;
    end else if ((state == IDLE) & (search_start | row_skip)) begin
      list_count <= '0;
    end else if (insert_active & (insert_step == 4'd15) & (list_count != 5'd16)) begin
      list_count <= list_count + 5'd1;
    end
  end

  // ===========================================================================
  // Near check
  // ===========================================================================

  logic [2:0] tracker_index;
  logic [7:0] assigned;
  logic [7:0] occupied;
  logic [9:0] distance;
  logic       near_now;
  logic       any_free;
  logic [2:0] lowest_free;

  // Trackers armed earlier in this hop count as busy before busy shows them.
  assign occupied = busy | assigned;
  assign distance = list[0].bin - tracker_bin[10 * tracker_index +: 10];
  assign near_now = occupied[tracker_index]
                  & ((distance <= 10'd2) | (distance >= 10'd1022));
  assign any_free = occupied != 8'hFF;

  always_comb begin
    lowest_free = '0;
    for (int number = 7; number >= 0; number--) begin
      if (!occupied[number]) begin
        lowest_free = 3'(number);
      end
    end
  end

  // ===========================================================================
  // Seed
  // ===========================================================================

  // frequency = (b << 22) + ((16 - d) (n0 - 512 (h + 1))) << 7, of which
  // only the low 25 bits of the product reach the word. The product starts
  // at 16x and takes off d x by shift and subtract, one bit of d a cycle.
  logic [26:0] hop;
  logic [15:0] hop_next;
  logic [15:0] start;
  logic [24:0] multiplicand;
  logic [24:0] product;
  logic [2:0]  bit_index;
  logic [24:0] elapsed;
  logic [5:0]  drift_units;

  assign elapsed     = sample_index[24:0] - {hop_next, 9'd0};
  assign drift_units = 6'd16 - {1'b0, list[0].line};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      start        <= '0;
      multiplicand <= '0;
      product      <= '0;
      bit_index    <= '0;
    end else if (state == LOAD) begin
      start        <= sample_index[15:0];
      multiplicand <= elapsed;
      product      <= {elapsed[20:0], 4'd0};
      bit_index    <= '0;
    end else if (state == MULTIPLY) begin
      if (list[0].line[bit_index]) begin
        product <= product - multiplicand;
      end
      multiplicand <= {multiplicand[23:0], 1'b0};
      bit_index    <= bit_index + 3'd1;
    end
  end

  // ===========================================================================
  // State machine
  // ===========================================================================

  logic       skipped;
  logic       search_ended;
  logic [4:0] peak_index;
  logic       near_found;
  logic [4:0] near_count;
  logic       assign_tracker;
  logic [2:0] chosen;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      hop            <= '0;
      hop_next       <= '0;
      skipped        <= 1'b0;
      search_ended   <= 1'b0;
      peak_index     <= '0;
      tracker_index  <= '0;
      near_found     <= 1'b0;
      near_count     <= '0;
      assigned       <= '0;
      assign_tracker <= 1'b0;
      chosen         <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (search_start) begin
            state         <= SEARCH;
            hop           <= hop_number;
            hop_next      <= hop_number[15:0] + 16'd1;
            skipped       <= 1'b0;
            search_ended  <= 1'b0;
            peak_index    <= '0;
            tracker_index <= '0;
            near_found    <= 1'b0;
            near_count    <= '0;
            assigned      <= '0;
          end else if (row_skip) begin
            state      <= STATUS_HEAD;
            hop        <= hop_number;
            skipped    <= 1'b1;
            near_count <= '0;
          end
        end

        SEARCH: begin
          if (search_done) begin
            search_ended <= 1'b1;
          end
          if (search_ended & scan_finished & queue_empty & ~insert_active) begin
            state <= (list_count == '0) ? STATUS_HEAD : CHECK;
          end
        end

        CHECK: begin
          tracker_index <= tracker_index + 3'd1;
          near_found    <= near_found | near_now;
          if (tracker_index == 3'd7) begin
            if (near_found | near_now) begin
              state      <= NEXT;
              near_count <= near_count + 5'd1;
            end else if (any_free) begin
              state          <= HOLD;
              assign_tracker <= 1'b1;
              chosen         <= lowest_free;
            end else begin
              state          <= REPORT_HEAD;
              assign_tracker <= 1'b0;
              chosen         <= '0;
            end
          end
        end

        HOLD: begin
          state <= LOAD;
        end

        LOAD: begin
          state <= MULTIPLY;
        end

        MULTIPLY: begin
          if (bit_index == 3'd4) begin
            state <= REPORT_HEAD;
          end
        end

        REPORT_HEAD: begin
          if (alloc_ready) begin
            state <= REPORT_TAIL;
          end
        end

        REPORT_TAIL: begin
          if (alloc_ready) begin
            state <= NEXT;
            if (assign_tracker) begin
              assigned[chosen] <= 1'b1;
            end
          end
        end

        // The list moves up one entry here, which also gives the tracker
        // bank a cycle to show a tracker armed just before.
        NEXT: begin
          tracker_index <= '0;
          near_found    <= 1'b0;
          peak_index    <= peak_index + 5'd1;
          if (peak_index + 5'd1 == list_count) begin
            state <= STATUS_HEAD;
          end else begin
            state <= CHECK;
          end
        end

        STATUS_HEAD: begin
          if (alloc_ready) begin
            state <= STATUS_TAIL;
          end
        end

        STATUS_TAIL: begin
          if (alloc_ready) begin
            state <= DONE;
          end
        end

        DONE: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ===========================================================================
  // Records and arming
  // ===========================================================================

  // A tracker armed once enable is cleared takes no sample. It reports start
  // 0, is seeded at its peak bin and holds the input until release_all. The
  // start field may change while the second word waits for the FIFO, so that
  // it always agrees with the arming.
  logic [15:0] report_start;
  logic        flush_hold;

  assign report_start = (assign_tracker & ~flush) ? start : 16'd0;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_hold <= 1'b0;
    end else if (release_all) begin
      flush_hold <= 1'b0;
    end else if ((state == REPORT_TAIL) & assign_tracker & flush) begin
      flush_hold <= 1'b1;
    end
  end

  always_comb begin
    alloc_valid = 1'b0;
    alloc_last  = 1'b0;
    alloc_data  = '0;
    case (state)
      REPORT_HEAD: begin
        alloc_valid = 1'b1;
        alloc_data  = {RECORD_REPORT, ~assign_tracker, chosen, list[0].bin, list[0].line, list[0].best};
      end
      REPORT_TAIL: begin
        alloc_valid = 1'b1;
        alloc_last  = 1'b1;
        alloc_data  = {RECORD_REPORT, list[0].recent, hop[5:0], report_start};
      end
      STATUS_HEAD: begin
        alloc_valid = 1'b1;
        alloc_data  = {RECORD_HOP, skipped, hop};
      end
      STATUS_TAIL: begin
        alloc_valid = 1'b1;
        alloc_last  = 1'b1;
        alloc_data  = {RECORD_HOP, list_count, near_count, dropped_count, 10'd0};
      end
      default: begin
      end
    endcase
  end

  // The ring holds sample_index from the first hold cycle until the tracker
  // is armed, so the start field and the seed use the same first sample.
  assign arm_hold = flush_hold
                  | (assign_tracker
                   & ((state == HOLD) | (state == LOAD) | (state == MULTIPLY)
                    | (state == REPORT_HEAD) | (state == REPORT_TAIL)));

  assign arm_valid     = (state == REPORT_TAIL) & alloc_ready & assign_tracker;
  assign arm_tracker   = chosen;
  assign arm_frequency = flush ? {list[0].bin, 22'd0}
                               : {list[0].bin + product[24:15], product[14:0], 7'd0};
  assign arm_drift     = {{19{drift_units[5]}}, drift_units, 7'd0};
  assign dropped_clear = (state == STATUS_TAIL) & alloc_ready;
  assign alloc_done    = state == DONE;

  // ===========================================================================
  // Checks
  // ===========================================================================

  assert property (@(posedge clk) disable iff (!rst_n)
                   (search_start | row_skip) |-> (state == IDLE))
    else $error("hop started while the allocator is busy");

  assert property (@(posedge clk) disable iff (!rst_n)
                   group_valid |-> (~scan_run & (state == SEARCH)))
    else $error("group results arrived during a scan");

  assert property (@(posedge clk) disable iff (!rst_n)
                   found |-> queue_free[7])
    else $error("peak queue overflow");

  assert property (@(posedge clk) disable iff (!rst_n)
                   alloc_valid & ~alloc_ready |=> alloc_valid & $stable(alloc_last) & $stable(alloc_data[31:16])
                                                  & ($stable(alloc_data[15:0]) | (state == REPORT_TAIL) & $rose(flush)))
    else $error("allocator record word changed before it was taken");

  assert property (@(posedge clk) disable iff (!rst_n)
                   (state == REPORT_TAIL) & assign_tracker & ~flush |-> (sample_index[15:0] == start))
    else $error("sample_index moved while a tracker was being armed");

endmodule
