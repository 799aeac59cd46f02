// =============================================================================
// sequencer_tb.sv : hop sequencer against stage models and order rules
// =============================================================================

`timescale 1ns / 1ps

module sequencer_tb;

  // Stage lengths are shortened; FRAME_SIDE_CYCLES counts from the cycle the
  // due sample is taken to frame_done, as in the design.
  localparam int FRAME_SIDE = 60;
  localparam int SEARCH     = 400;

  logic clk   = 1'b0;
  logic rst_n = 1'b1;

  always #4.3475 clk = ~clk;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic        enable        = 1'b0;
  logic        hop_due       = 1'b0;
  logic        hop_accept;
  logic        coef_open     = 1'b0;
  logic [1:0]  table_loaded  = 2'b11;
  logic        frame_start;
  logic        frame_busy    = 1'b0;
  logic        frame_done    = 1'b0;
  logic        quantize_start;
  logic        quantize_done = 1'b0;
  logic        row_skip;
  logic        history_clear;
  logic        search_start;
  logic [15:0] search_remaining = '0;
  logic        search_done   = 1'b0;
  logic        alloc_done    = 1'b0;
  logic [26:0] hop_number;
  logic [15:0] hop_count;
  logic        release_all;
  logic        shadow_load;

  hop_sequencer #(
    .FRAME_SIDE_CYCLES (FRAME_SIDE)
  ) u_hop_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .enable           (enable),
    .hop_due          (hop_due),
    .hop_accept       (hop_accept),
    .coef_open        (coef_open),
    .table_loaded     (table_loaded),
    .frame_start      (frame_start),
    .frame_busy       (frame_busy),
    .frame_done       (frame_done),
    .quantize_start   (quantize_start),
    .quantize_done    (quantize_done),
    .row_skip         (row_skip),
    .history_clear    (history_clear),
    .search_start     (search_start),
    .search_remaining (search_remaining),
    .search_done      (search_done),
    .alloc_done       (alloc_done),
    .hop_number       (hop_number),
    .hop_count        (hop_count),
    .release_all      (release_all),
    .shadow_load      (shadow_load)
  );

  int errors;

  task automatic fail(string message);
    $display("BENCH FAIL %0t: %s", $time, message);
    errors++;
  endtask

  // ===========================================================================
  // Ring model
  // ===========================================================================

  // The due sample is taken only with hop_accept, and hop_due follows one
  // cycle later, as in input_ring.
  int  hop_percent = 100;
  bit  due_skipped [$];
  int  hops_taken;
  int  hops_since_enable;
  bit  enable_seen;
  int  cycle;
  int  accept_cycle [$];

  always @(posedge clk) begin
    cycle++;
    hop_due <= 1'b0;
    if (enable && !enable_seen) begin
      hops_since_enable = 0;
    end
    enable_seen = enable;
    if (rst_n && enable && hop_accept && !hop_due && ($urandom_range(99) < hop_percent)) begin
      hop_due <= 1'b1;
      due_skipped.push_back(coef_open | ~&table_loaded);
      accept_cycle.push_back(cycle);
      hops_taken++;
      hops_since_enable++;
    end
  end

  // HOP_COUNT counts computed and skipped hops alike. It steps in the cycle
  // after the ring takes the due sample, while hop_due is high.
  int hop_count_errors;

  always @(negedge clk) begin
    if (rst_n && hop_count != 16'(hops_since_enable - int'(hop_due))) begin
      if (hop_count_errors < 5) begin
        fail($sformatf("HOP_COUNT %0d, %0d hops since enable", hop_count,
                       hops_since_enable - int'(hop_due)));
      end
      hop_count_errors++;
    end
  end

  // ===========================================================================
  // Stage models
  // ===========================================================================

  int  frame_left;
  bit  spectrum;
  int  quantize_left;
  bit  row_quantized;
  bit  search_running;
  int  alloc_left;
  bit  alloc_running;
  int  alloc_stall_max = 5;
  int  frame_shorten   = 0;
  int  coincident_ends;

  always @(posedge clk) begin
    frame_done    <= 1'b0;
    quantize_done <= 1'b0;
    search_done   <= 1'b0;
    alloc_done    <= 1'b0;

    if (frame_start) begin
      if (frame_busy || frame_left != 0 || spectrum) begin
        fail("frame_start with the frame side or the frame memory in use");
      end
      if (due_skipped.size() != 1) begin
        fail("frame_start while older hops still wait for the history side");
      end
      frame_left <= FRAME_SIDE - 2 - $urandom_range(frame_shorten);
      frame_busy <= 1'b1;
    end else if (frame_left == 1) begin
      frame_done <= 1'b1;
      frame_left <= 0;
    end else if (frame_left != 0) begin
      frame_left <= frame_left - 1;
    end
    if (frame_done) begin
      frame_busy <= 1'b0;
      spectrum   <= 1'b1;
    end

    if (quantize_start) begin
      if (!spectrum || search_running || quantize_left != 0) begin
        fail("quantize_start without a spectrum or during a search");
      end
      quantize_left <= $urandom_range(20, 40);
    end else if (quantize_left == 1) begin
      quantize_done <= 1'b1;
      quantize_left <= 0;
      spectrum      <= 1'b0;
      row_quantized <= 1'b1;
    end else if (quantize_left != 0) begin
      quantize_left <= quantize_left - 1;
    end

    if (search_start) begin
      if (!row_quantized || alloc_running || search_running) begin
        fail("search_start without a quantized row or before the last allocation ended");
      end
      row_quantized    <= 1'b0;
      search_running   <= 1'b1;
      alloc_running    <= 1'b1;
      search_remaining <= 16'(SEARCH);
    end else if (search_remaining != 0) begin
      search_remaining <= search_remaining - 16'd1;
      if (search_remaining == 1) begin
        search_done <= 1'b1;
        alloc_left  <= $urandom_range(1, alloc_stall_max);
      end
    end
    if (search_done) begin
      search_running <= 1'b0;
    end

    if (row_skip) begin
      if (alloc_running || search_running || quantize_left != 0 || row_quantized || spectrum
          || frame_left != 0) begin
        fail("row_skip while an older hop is still on the history side");
      end
      alloc_running <= 1'b1;
      alloc_left    <= $urandom_range(1, alloc_stall_max);
    end else if (alloc_running && !search_running && alloc_left == 1) begin
      alloc_done    <= 1'b1;
      alloc_running <= 1'b0;
      alloc_left    <= 0;
    end else if (alloc_left > 1 && !search_running) begin
      alloc_left <= alloc_left - 1;
    end

    if (frame_done && search_done) begin
      coincident_ends++;
    end
  end

  // ===========================================================================
  // Hop order
  // ===========================================================================

  int unsigned next_number;
  int          searches;
  int          skips;
  bit          flush_wanted;

  always @(posedge clk) begin
    if (rst_n) begin
      if (search_start || row_skip) begin
        if (due_skipped.size() == 0) begin
          fail("history side started a hop that never fell due");
        end else if (due_skipped[0] != row_skip) begin
          fail($sformatf("hop %0d taken as %s", next_number, row_skip ? "skipped" : "computed"));
        end
        if (due_skipped.size() != 0) begin
          void'(due_skipped.pop_front());
        end
        if (hop_number != 27'(next_number)) begin
          fail($sformatf("hop_number %0d, expected %0d", hop_number, next_number));
        end
        next_number++;
        if (row_skip) begin
          skips++;
        end else begin
          searches++;
        end
      end
      if (shadow_load != search_start) begin
        fail("shadow_load differs from search_start");
      end
      if (history_clear) begin
        if (!flush_wanted || due_skipped.size() != 0 || frame_busy || spectrum
            || quantize_left != 0 || row_quantized || search_running || alloc_running) begin
          fail("history_clear before every due hop was finished");
        end
        if (!release_all) begin
          fail("history_clear without release_all");
        end
        next_number  = 0;
        flush_wanted = 1'b0;
      end
      if (release_all && !history_clear) begin
        fail("release_all outside the flush");
      end
    end
  end

  always @(negedge enable) begin
    flush_wanted = 1'b1;
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  // Stimulus changes on the falling edge, away from the edge that samples it.
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // The parser changes coef_open and table_loaded only as it takes a packet
  // word, so never between the due sample and hop_due. The sequencer decides
  // between a frame and a skip again at hop_due, so a change in that cycle
  // would start a frame that was accepted as a skip.
  task automatic set_skip_inputs(logic open, logic [1:0] loaded);
    while (hop_due) begin
      @(negedge clk);
    end
    coef_open    = open;
    table_loaded = loaded;
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while ((due_skipped.size() != 0 || alloc_running || frame_busy || spectrum) && guard < 100000) begin
      @(negedge clk);
      guard++;
    end
    wait_cycles(5);
  endtask

  initial begin
    int seed;
    int hops_before;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    #1 rst_n = 1'b0;
    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(2);

    // hops back to back: each frame ends with the search before it
    enable = 1'b1;
    wait_cycles(40 * (SEARCH + 60));
    hop_percent = 0;
    wait_cycles(3);
    hop_percent = 100;
    if (coincident_ends < 30) begin
      fail($sformatf("only %0d frames ended with the previous search", coincident_ends));
    end
    if (hop_count != 16'(hops_taken)) begin
      fail($sformatf("HOP_COUNT %0d after %0d hops", hop_count, hops_taken));
    end

    // tables not loaded: every hop is skipped while searches are still due
    set_skip_inputs(1'b0, 2'b01);
    wait_cycles(3000);
    set_skip_inputs(1'b0, 2'b11);
    wait_cycles(3000);

    // random hop pacing, packet windows and allocation stalls
    // frames that end early wait for the search before their quantize
    hop_percent = 2;
    alloc_stall_max = 600;
    frame_shorten = 30;
    for (int round = 0; round < 60; round++) begin
      set_skip_inputs($urandom_range(3) == 0,
                      ($urandom_range(5) == 0) ? 2'($urandom_range(2)) : 2'b11);
      wait_cycles($urandom_range(50, 800));
    end
    set_skip_inputs(1'b0, 2'b11);

    // skips that fall due behind a frame in flight, with the history side
    // idle, must wait for that frame
    for (int round = 0; round < 8; round++) begin
      hop_percent = 0;
      wait_idle();
      hop_percent = 100;
      while (!frame_start) begin
        @(negedge clk);
      end
      set_skip_inputs(1'b1, 2'b11);
      wait_cycles($urandom_range(2, 8));
      hop_percent = 0;
      wait_cycles($urandom_range(1, 20));
      set_skip_inputs(1'b0, 2'b11);
    end
    hop_percent = 0;
    wait_idle();

    // enable cleared with hops in flight, then set again during the flush
    for (int round = 0; round < 6; round++) begin
      hop_percent = 100;
      wait_cycles($urandom_range(100, 2000));
      enable = 1'b0;
      wait_cycles($urandom_range(1, 300));
      hops_before = hops_taken;
      enable = 1'b1;
      // A hop taken at the rise of enable is counted one cycle later.
      wait_cycles(1);
      if (hop_count != 0) begin
        fail("HOP_COUNT not cleared when enable was set");
      end
    end
    enable = 1'b0;
    wait_idle();
    if (flush_wanted) begin
      fail("no history_clear after enable was cleared");
    end

    $display("hops %0d, searches %0d, skips %0d, frames ending with a search %0d", hops_taken,
             searches, skips, coincident_ends);
    if (due_skipped.size() != 0) begin
      fail($sformatf("%0d due hops never reached the history side", due_skipped.size()));
    end
    if (skips == 0 || searches == 0) begin
      fail("skips and searches were not both exercised");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
