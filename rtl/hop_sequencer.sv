// =============================================================================
// hop_sequencer.sv : hop pipeline starts, skips and enable flush
// =============================================================================

module hop_sequencer #(
  parameter int FRAME_SIDE_CYCLES = 11281
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        enable,
  input  logic        hop_due,
  output logic        hop_accept,
  input  logic        coef_open,
  input  logic [1:0]  table_loaded,

  output logic        frame_start,
  input  logic        frame_busy,
  input  logic        frame_done,

  output logic        quantize_start,
  input  logic        quantize_done,
  output logic        row_skip,
  output logic        history_clear,

  output logic        search_start,
  input  logic [15:0] search_remaining,
  input  logic        search_done,
  input  logic        alloc_done,

  output logic [26:0] hop_number,
  output logic [15:0] hop_count,
  output logic        release_all,
  output logic        flush,
  output logic        shadow_load
);

  localparam logic [15:0] FRAME_SIDE_LIMIT = 16'(FRAME_SIDE_CYCLES);

  logic       enable_previous;
  logic       flushing;
  logic       frame_active;
  logic       spectrum_waiting;
  logic       quantize_running;
  logic       row_ready;
  logic       search_running;
  logic       alloc_busy;
  logic [4:0] skip_count;

  // ===========================================================================
  // Stage conditions
  // ===========================================================================

  logic skip_condition;
  logic skips_waiting;
  logic frame_side_idle;
  logic history_idle;
  logic search_ending;
  logic can_start;
  logic quantize_go;
  logic search_go;
  logic skip_go;
  logic flush_end;
  logic enable_fall;
  logic enable_rise;

  assign skip_condition  = coef_open | ~&table_loaded;
  assign skips_waiting   = (skip_count != '0);
  assign frame_side_idle = ~frame_active & ~frame_busy;
  assign history_idle    = ~spectrum_waiting & ~quantize_running & ~row_ready & ~alloc_busy
                         & ~skips_waiting;
  assign search_ending   = search_running & ~search_start & (search_remaining <= FRAME_SIDE_LIMIT);

  // A frame needs the frame memory free and must end no earlier than the
  // search in progress, so that its quantize can follow at once. The search
  // loads its cycle count in the search_start cycle, which therefore counts
  // as a full search.
  assign can_start = frame_side_idle & ~spectrum_waiting & ~quantize_running & ~skips_waiting
                   & (history_idle | search_ending);

  assign hop_accept = enable & ~flushing & (skip_condition ? ~&skip_count : can_start);

  // History side order: the frame in flight is older than any waiting skip,
  // and a quantize or skip overwrites the oldest row, so it waits for the
  // search before it.
  assign quantize_go = spectrum_waiting & ~quantize_running & ~search_running;
  assign search_go   = row_ready & ~alloc_busy;
  assign skip_go     = skips_waiting & ~frame_active & ~spectrum_waiting & ~quantize_running
                     & ~row_ready & ~alloc_busy;

  assign enable_fall = enable_previous & ~enable;
  assign enable_rise = ~enable_previous & enable;
  assign flush_end   = flushing & frame_side_idle & history_idle;

  // ===========================================================================
  // Clock gate
  // ===========================================================================

  logic gated_clk;
  logic gate_enable;

  // The gate is also open during reset: the synchronized reset can be low
  // from time zero, and a simulator applies it to a gated flop only on a
  // clock edge.
  assign gate_enable = hop_due | frame_done | quantize_done | search_done | alloc_done
                     | enable_fall | enable_rise | quantize_go | search_go | skip_go | flush_end
                     | quantize_start | search_start | row_skip | history_clear | release_all
                     | ~rst_n;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ===========================================================================
  // Frame side
  // ===========================================================================

  // hop_due comes the cycle after the due sample was taken, so frame_start
  // follows it at once. The loader is then busy before a coefficient word
  // behind that sample can reach the twiddle memory.
  assign frame_start = hop_due & ~skip_condition;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
    end else if (frame_start) begin
      frame_active <= 1'b1;
    end else if (frame_done) begin
      frame_active <= 1'b0;
    end
  end

  // ===========================================================================
  // History side
  // ===========================================================================

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      quantize_start   <= 1'b0;
      search_start     <= 1'b0;
      row_skip         <= 1'b0;
      spectrum_waiting <= 1'b0;
      quantize_running <= 1'b0;
      row_ready        <= 1'b0;
      search_running   <= 1'b0;
      alloc_busy       <= 1'b0;
    end else begin
      quantize_start <= quantize_go;
      search_start   <= search_go;
      row_skip       <= skip_go;

      if (frame_done) begin
        spectrum_waiting <= 1'b1;
      end else if (quantize_go) begin
        spectrum_waiting <= 1'b0;
      end

      if (quantize_go) begin
        quantize_running <= 1'b1;
      end else if (quantize_done) begin
        quantize_running <= 1'b0;
      end

      if (quantize_done) begin
        row_ready <= 1'b1;
      end else if (search_go) begin
        row_ready <= 1'b0;
      end

      if (search_go) begin
        search_running <= 1'b1;
      end else if (search_done) begin
        search_running <= 1'b0;
      end

      if (search_go | skip_go) begin
        alloc_busy <= 1'b1;
      end else if (alloc_done) begin
        alloc_busy <= 1'b0;
      end
    end
  end

  assign shadow_load = search_start;

  // ===========================================================================
  // Skips
  // ===========================================================================

  logic skip_due;

  assign skip_due = hop_due & skip_condition;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_count <= '0;
    end else if (skip_due & ~skip_go) begin
      skip_count <= skip_count + 5'd1;
    end else if (skip_go & ~skip_due) begin
      skip_count <= skip_count - 5'd1;
    end
  end

  // ===========================================================================
  // Enable flush
  // ===========================================================================

  // Clearing enable lets every hop already due run to its hop status; the
  // rows, M and the trackers are cleared only once the pipeline is empty.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_previous <= 1'b0;
      flushing        <= 1'b0;
      history_clear   <= 1'b0;
      release_all     <= 1'b0;
    end else begin
      enable_previous <= enable;
      history_clear   <= flush_end;
      release_all     <= flush_end;
      if (enable_fall) begin
        flushing <= 1'b1;
      end else if (flush_end) begin
        flushing <= 1'b0;
      end
    end
  end

  // from the clearing write to the end of the flush
  assign flush = enable_fall | flushing;

  // ===========================================================================
  // Hop numbers
  // ===========================================================================

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_number <= '0;
    end else if (history_clear) begin
      hop_number <= '0;
    end else if (search_start | row_skip) begin
      hop_number <= hop_number + 27'd1;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_count <= '0;
    end else if (enable_rise) begin
      hop_count <= '0;
    end else if (hop_due) begin
      hop_count <= hop_count + 16'd1;
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) hop_due |-> $past(hop_accept))
    else $error("hop fell due while it could be neither started nor skipped");

  assert property (@(posedge clk) disable iff (!rst_n) frame_done |-> frame_active)
    else $error("frame_done without a frame in flight");

  assert property (@(posedge clk) disable iff (!rst_n) quantize_done |-> quantize_running)
    else $error("quantize_done without a quantize in progress");

  assert property (@(posedge clk) disable iff (!rst_n) search_done |-> search_running)
    else $error("search_done without a search in progress");

endmodule
