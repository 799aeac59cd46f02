// =============================================================================
// record_path_tb.sv : output arbiter and FIFO with resets on either side
// =============================================================================

`timescale 1ns / 1ps

module record_path_tb;

  localparam real CORE_HALF   = 4.3475;
  localparam real FABRIC_HALF = 10.0;
  localparam int  SOURCES     = 3;

  logic core_clk   = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n   = 1'b1;
  logic fabric_rst_n = 1'b1;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(FABRIC_HALF) fabric_clk = ~fabric_clk;

  // The raw resets reach the units through their synchronizers, as in the
  // top level.
  logic core_reset_n;
  logic fabric_reset_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .rst_in_n  (fabric_rst_n),
    .test_mode (1'b0),
    .rst_out_n (fabric_reset_n)
  );

  // ===========================================================================
  // Design
  // ===========================================================================

  logic        valid [SOURCES];
  logic [31:0] data  [SOURCES];
  logic        last  [SOURCES];
  logic        ready [SOURCES];
  logic        fifo_write;
  logic [32:0] fifo_data;
  logic        fifo_full;
  logic        fifo_drop;
  logic [7:0]  dropped_count;
  logic        dropped_clear = 1'b0;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;

  output_arbiter u_output_arbiter (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (1'b0),
    .reply_valid   (valid[0]),
    .reply_data    (data[0]),
    .reply_last    (last[0]),
    .reply_ready   (ready[0]),
    .alloc_valid   (valid[1]),
    .alloc_data    (data[1]),
    .alloc_last    (last[1]),
    .alloc_ready   (ready[1]),
    .track_valid   (valid[2]),
    .track_data    (data[2]),
    .track_last    (last[2]),
    .track_ready   (ready[2]),
    .fifo_write    (fifo_write),
    .fifo_data     (fifo_data),
    .fifo_full     (fifo_full),
    .fifo_drop     (fifo_drop),
    .dropped_count (dropped_count),
    .dropped_clear (dropped_clear)
  );

  output_fifo u_output_fifo (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (1'b0),
    .fifo_write    (fifo_write),
    .fifo_data     (fifo_data),
    .fifo_full     (fifo_full),
    .fifo_drop     (fifo_drop),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_reset_n),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // ===========================================================================
  // Sources
  // ===========================================================================

  // Word layout: bits 31:28 source + 1, 27:26 word index, 25:0 record number.
  // Source 1 sends two-word records, the others one-word records.
  int          words_of [SOURCES] = '{1, 2, 1};
  int          busy_percent = 50;
  int unsigned next_number [SOURCES];
  int unsigned word_index  [SOURCES];
  // Record states by source and number: 0 not sent, 1 sent clean, 2 dropped,
  // 3 received, 4 excused by a reset.
  byte         record_state [SOURCES][65536];
  int          pending [SOURCES];
  int unsigned last_received [SOURCES];
  bit          received_any [SOURCES];
  int          records_dropped_seen;
  int          records_received;
  bit          strict = 1'b0;

  function automatic logic [31:0] word_of(int source, int unsigned number, int unsigned index);
    return {4'(source + 1), 2'(index), 26'(number)};
  endfunction

  // A core reset abandons the record in progress, as the real sources do.
  always @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      for (int source = 0; source < SOURCES; source++) begin
        if (valid[source] && word_index[source] != 0) begin
          next_number[source] <= next_number[source] + 1;
        end
        valid[source]      <= 1'b0;
        data[source]       <= '0;
        last[source]       <= 1'b0;
        word_index[source] <= 0;
      end
    end else begin
      for (int source = 0; source < SOURCES; source++) begin
        if (valid[source] & ready[source]) begin
          if (last[source]) begin
            if (fifo_drop) begin
              record_state[source][next_number[source][15:0]] = 2;
              records_dropped_seen++;
            end else begin
              record_state[source][next_number[source][15:0]] = 1;
              pending[source]++;
            end
            next_number[source] <= next_number[source] + 1;
            word_index[source]  <= 0;
            valid[source]       <= 1'b0;
          end else begin
            word_index[source] <= word_index[source] + 1;
            data[source]       <= word_of(source, next_number[source], word_index[source] + 1);
            last[source]       <= (word_index[source] + 2 == words_of[source]);
          end
        end else if (!valid[source] && ($urandom_range(99) >= busy_percent)) begin
          valid[source] <= 1'b1;
          data[source]  <= word_of(source, next_number[source], 0);
          last[source]  <= (words_of[source] == 1);
        end
      end
    end
  end

  // ===========================================================================
  // Sink
  // ===========================================================================

  logic [31:0] record_words [$];
  int          errors;

  task automatic fail(string message);
    $display("BENCH FAIL %0t: %s", $time, message);
    errors++;
  endtask

  always_ff @(posedge fabric_clk) begin
    m_axis_tready <= ($urandom_range(99) < 70);
    if (fabric_reset_n && m_axis_tvalid && m_axis_tready) begin
      record_words.push_back(m_axis_tdata);
      if (m_axis_tlast) begin
        check_record();
        record_words.delete();
      end
    end
    if (!fabric_reset_n) begin
      record_words.delete();
    end
  end

  task automatic check_record();
    int          source;
    int unsigned number;
    source = int'(record_words[0][31:28]) - 1;
    number = record_words[0][25:0];
    if (source < 0 || source >= SOURCES) begin
      fail($sformatf("word %08h has no source", record_words[0]));
      return;
    end
    if (record_words.size() != words_of[source]) begin
      fail($sformatf("record %0d of source %0d has %0d words", number, source, record_words.size()));
      return;
    end
    foreach (record_words[index]) begin
      if (record_words[index] != word_of(source, number, index)) begin
        fail($sformatf("record %0d of source %0d word %0d is %08h", number, source, index,
                       record_words[index]));
      end
    end
    if (received_any[source] && number <= last_received[source]) begin
      fail($sformatf("record %0d of source %0d after %0d", number, source, last_received[source]));
    end
    case (record_state[source][number[15:0]])
      1: begin
        record_state[source][number[15:0]] = 3;
        pending[source]--;
      end
      2:       fail($sformatf("dropped record %0d of source %0d was delivered", number, source));
      default: fail($sformatf("record %0d of source %0d was never sent clean", number, source));
    endcase
    // Outside reset windows every clean record must arrive in order.
    if (strict && received_any[source]) begin
      for (int unsigned skipped = last_received[source] + 1; skipped < number; skipped++) begin
        if (record_state[source][skipped[15:0]] == 1) begin
          fail($sformatf("record %0d of source %0d lost", skipped, source));
        end
      end
    end
    last_received[source] = number;
    received_any[source]  = 1'b1;
    records_received++;
  endtask

  // ===========================================================================
  // Port rules
  // ===========================================================================

  // m_axis_tvalid stays low through a fabric reset and the handshake after it.
  always @(posedge fabric_clk) begin
    if (!fabric_reset_n && m_axis_tvalid) begin
      fail("m_axis_tvalid high during fabric reset");
    end
  end

  // Records are dropped only while the fabric side is in reset or its
  // handshake is still open.
  int fabric_quiet_cycles;

  always @(posedge core_clk) begin
    if (!fabric_reset_n) begin
      fabric_quiet_cycles <= 0;
    end else begin
      fabric_quiet_cycles <= fabric_quiet_cycles + 1;
    end
    if (core_reset_n && fifo_drop && fabric_quiet_cycles > 200) begin
      fail($sformatf("records dropped with the fabric side out of reset (writer %0d, reader %0d)",
                     u_output_fifo.writer_state, u_output_fifo.reader_state));
    end
  end

  // The allocator reads and clears the count now and then.
  bit clears_on = 1'b1;

  always @(posedge core_clk) begin
    dropped_clear <= clears_on && ($urandom_range(199) == 0);
  end

  // Drop count reference
  int  expected_dropped;
  bit  record_dropped;

  // The count is compared in every cycle, because after the long fabric
  // reset it has saturated. After a difference the reference takes the
  // design's count, so that one wrong step is reported once.
  always @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      expected_dropped <= 0;
    end else begin
      record_dropped = 1'b0;
      for (int source = 0; source < SOURCES; source++) begin
        record_dropped |= valid[source] & ready[source] & last[source] & fifo_drop;
      end
      if (dropped_count != 8'(expected_dropped)) begin
        fail($sformatf("drop count %0d, reference %0d", dropped_count, expected_dropped));
        expected_dropped <= dropped_count;
      end else if (dropped_clear && !fifo_drop) begin
        expected_dropped <= 0;
      end else if (record_dropped && expected_dropped != 255) begin
        expected_dropped <= expected_dropped + 1;
      end
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic drain_and_check(string phase);
    busy_percent = 100;
    wait_core(4000);
    busy_percent = 50;
    for (int source = 0; source < SOURCES; source++) begin
      if (pending[source] > 2) begin
        fail($sformatf("%s: %0d records of source %0d not delivered", phase, pending[source],
                       source));
      end
    end
  endtask

  // Sources idle, everything delivered, then the strict check resumes.
  task automatic settle();
    busy_percent = 100;
    wait_core(3000);
    for (int source = 0; source < SOURCES; source++) begin
      for (int number = 0; number < 65536; number++) begin
        if (record_state[source][number] == 1) begin
          record_state[source][number] = 4;
        end
      end
      pending[source] = 0;
    end
    busy_percent = 50;
    strict = 1'b1;
  endtask

  int handshake_cycles;
  int dropped_before;
  int dropped_during;
  int dropped_left;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Both resets fall after time zero so that every flop sees the edge.
    #1;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    wait_core(5);
    core_rst_n = 1'b1;
    #33;
    fabric_rst_n = 1'b1;
    strict = 1'b1;

    // steady traffic with backpressure
    wait_core(20000);
    drain_and_check("steady");

    // fabric reset, long enough to drop records; clears that come while
    // records are dropped must leave the count alone
    strict = 1'b0;
    clears_on = 1'b0;
    wait_core(2);
    dropped_before = records_dropped_seen;
    dropped_left   = dropped_count;
    @(posedge fabric_clk);
    #3 fabric_rst_n = 1'b0;
    wait_core(200);
    clears_on = 1'b1;
    wait_core(2800);
    clears_on = 1'b0;
    #7 fabric_rst_n = 1'b1;
    @(posedge fabric_reset_n);
    handshake_cycles = 0;
    while (fifo_drop || u_output_fifo.writer_state != u_output_fifo.WRITER_RUN) begin
      @(posedge core_clk);
      handshake_cycles++;
    end
    $display("fabric reset handshake %0d core cycles", handshake_cycles);
    wait_core(300);
    dropped_during = records_dropped_seen - dropped_before;
    if (dropped_during == 0) begin
      fail("no record dropped during the fabric reset");
    end
    if (dropped_count != ((dropped_during + dropped_left > 255) ? 255 : dropped_during + dropped_left)) begin
      fail($sformatf("drop count %0d after %0d dropped records", dropped_count, dropped_during));
    end
    clears_on = 1'b1;
    settle();
    wait_core(10000);
    drain_and_check("after fabric reset");

    // core reset alone, with the handshake timed from the release of the
    // synchronized reset to the writer running again
    strict = 1'b0;
    #5 core_rst_n = 1'b0;
    wait_core(3);
    #2 core_rst_n = 1'b1;
    @(posedge core_reset_n);
    handshake_cycles = 0;
    while (u_output_fifo.writer_state != u_output_fifo.WRITER_RUN) begin
      @(posedge core_clk);
      handshake_cycles++;
    end
    $display("core reset handshake %0d core cycles", handshake_cycles);
    settle();
    wait_core(10000);
    drain_and_check("after core reset");

    // short resets on both sides at random offsets
    for (int round = 0; round < 40; round++) begin
      strict = 1'b0;
      wait_core($urandom_range(300));
      if ($urandom_range(2) != 0) begin
        #($urandom_range(9)) fabric_rst_n = 1'b0;
        #($urandom_range(90) + 1) fabric_rst_n = 1'b1;
      end
      wait_core($urandom_range(40));
      if ($urandom_range(2) != 0) begin
        #($urandom_range(9)) core_rst_n = 1'b0;
        #($urandom_range(30) + 1) core_rst_n = 1'b1;
      end
      wait_core($urandom_range(600));
    end
    settle();
    wait_core(10000);
    drain_and_check("after mixed resets");

    $display("records received %0d, dropped %0d, drop count %0d", records_received,
             records_dropped_seen, dropped_count);
    if (errors == 0 && records_received > 1000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
