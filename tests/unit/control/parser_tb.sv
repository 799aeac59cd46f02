// =============================================================================
// parser_tb.sv : stream parser and register file against a reference
// =============================================================================

`timescale 1ns / 1ps

module parser_tb;

  logic clk   = 1'b0;
  logic rst_n = 1'b1;

  always #4.3475 clk = ~clk;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic [31:0] s_axis_tdata  = '0;
  logic [1:0]  s_axis_tuser  = '0;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        enable;
  logic        sample_ready;
  logic        sample_stall  = 1'b0;
  logic        sample_valid;
  logic [31:0] sample_data;
  logic [31:0] sample_index = '0;
  logic        hop_accept   = 1'b1;
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [15:0] reg_write_data;
  logic [15:0] reg_read_data;
  logic        coef_write;
  logic [8:0]  coef_address;
  logic [31:0] coef_data;
  logic        coef_ready    = 1'b0;
  logic        coef_open;
  logic [1:0]  table_loaded;
  logic [15:0] malformed_count;
  logic        reply_valid;
  logic [31:0] reply_data;
  logic        reply_last;
  logic        reply_ready   = 1'b0;
  logic        shadow_load   = 1'b0;
  logic [8:0]  detect_threshold;
  logic [5:0]  recent_threshold;
  logic [15:0] track_gain;
  logic [15:0] track_acquire;
  logic [15:0] track_loss;
  logic [15:0] track_max_symbols;

  localparam logic [7:0]  BUSY      = 8'hA5;
  localparam logic [15:0] HOP_COUNT = 16'h1234;

  stream_parser u_stream_parser (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .enable          (enable),
    .sample_ready    (sample_ready),
    .sample_valid    (sample_valid),
    .sample_data     (sample_data),
    .sample_index    (sample_index),
    .hop_accept      (hop_accept),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_read_data   (reg_read_data),
    .coef_write      (coef_write),
    .coef_address    (coef_address),
    .coef_data       (coef_data),
    .coef_ready      (coef_ready),
    .coef_open       (coef_open),
    .table_loaded    (table_loaded),
    .malformed_count (malformed_count),
    .reply_valid     (reply_valid),
    .reply_data      (reply_data),
    .reply_last      (reply_last),
    .reply_ready     (reply_ready)
  );

  control_registers #(
    .TRACK_GAIN_RESET    (16'h1111),
    .TRACK_ACQUIRE_RESET (16'h2222),
    .TRACK_LOSS_RESET    (16'h3333)
  ) u_control_registers (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_read_data     (reg_read_data),
    .table_loaded      (table_loaded),
    .malformed_count   (malformed_count),
    .busy              (BUSY),
    .hop_count         (HOP_COUNT),
    .shadow_load       (shadow_load),
    .enable            (enable),
    .detect_threshold  (detect_threshold),
    .recent_threshold  (recent_threshold),
    .track_gain        (track_gain),
    .track_acquire     (track_acquire),
    .track_loss        (track_loss),
    .track_max_symbols (track_max_symbols)
  );

  int errors;

  task automatic fail(string message);
    $display("BENCH FAIL %0t: %s", $time, message);
    errors++;
  endtask

  // ===========================================================================
  // Reference
  // ===========================================================================

  // Follows the interface specification (sections 2 and 3) word by word, in
  // the order in which the parser takes words from its skid buffer.
  logic [15:0] registers [8'h07];
  logic [15:0] malformed;
  logic [1:0]  loaded;
  int          packet_opcode;
  int          packet_address;
  int          packet_count;
  int          packet_index;
  logic [1:0]  packet_written;

  logic [31:0] expected_samples [$];
  logic [40:0] expected_coefs [$];
  logic [23:0] expected_replies [$];

  function automatic logic [15:0] reference_read(int address);
    case (address)
      8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06: return registers[address];
      8'h10: return {BUSY, 4'h0, registers[0][0], 1'b0, loaded};
      8'h11: return malformed;
      8'h12: return HOP_COUNT;
      8'h13: return 16'hC07A;
      default: return 16'h0000;
    endcase
  endfunction

  task automatic reference_reset();
    registers = '{16'h0000, 16'h00F0, 16'h001E, 16'h1111, 16'h2222, 16'h3333, 16'h0400};
    malformed = '0;
    loaded = '0;
    packet_opcode = 0;
  endtask

  task automatic reference_malformed();
    if (malformed != 16'hFFFF) begin
      malformed++;
    end
    if (packet_opcode == 3) begin
      loaded &= ~packet_written;
    end
    packet_opcode = 0;
  endtask

  task automatic reference_word(logic [31:0] data, logic [1:0] user, logic last);
    int opcode;
    int address;
    int count;
    if (!user[0]) begin
      if (registers[0][0]) begin
        expected_samples.push_back(data);
      end
    end else if (user[1]) begin
      if (packet_opcode != 0) begin
        reference_malformed();
      end
      opcode  = data[31:28];
      address = data[24:16];
      count   = data[9:0];
      if (!(opcode inside {1, 2, 3}) || count == 0 || (opcode == 3 && address + count > 512)
          || (opcode == 2 && !last) || (opcode != 2 && last)) begin
        reference_malformed();
      end else if (opcode == 2) begin
        for (int index = 0; index < count; index++) begin
          expected_replies.push_back({8'(address + index), reference_read(8'(address + index))});
        end
      end else begin
        packet_opcode  = opcode;
        packet_address = (opcode == 1) ? (address & 8'hFF) : address;
        packet_count   = count;
        packet_index   = 0;
        packet_written = '0;
      end
    end else if (packet_opcode != 0) begin
      address = packet_address + packet_index;
      if (packet_opcode == 1) begin
        if (8'(address) <= 8'h06) begin
          registers[8'(address)] = data[15:0];
        end
      end else begin
        expected_coefs.push_back({9'(address), data});
        packet_written[address >= 256] = 1'b1;
      end
      packet_index++;
      if (last != (packet_index == packet_count)) begin
        reference_malformed();
      end else if (last) begin
        if (packet_opcode == 3) begin
          if (packet_address == 0 && packet_address + packet_count >= 256) begin
            loaded[0] = 1'b1;
          end
          if (packet_address <= 256 && packet_address + packet_count == 512) begin
            loaded[1] = 1'b1;
          end
        end
        packet_opcode = 0;
      end
    end
  endtask

  // ===========================================================================
  // Ring model
  // ===========================================================================

  // The ring counts samples from a high start so that hops fall due often,
  // and holds back a due sample while hop_accept is low. hop_accept rises and
  // falls slowly, as the pipeline does.
  localparam int INDEX_START = 1000;

  logic hop_next;
  logic ring_ready;
  int   due_samples;
  logic hop_accept_previous;

  assign hop_next     = (sample_index >= 1023) && (sample_index[8:0] == 9'h1FF);
  assign ring_ready   = !(hop_next && !hop_accept);
  assign sample_ready = ring_ready && !sample_stall;

  always @(posedge clk) begin
    hop_accept_previous <= hop_accept;
    if (!enable) begin
      sample_index <= INDEX_START;
    end else if (sample_valid) begin
      sample_index <= sample_index + 1;

    end
    if ($urandom_range(199) == 0) begin
      hop_accept <= ~hop_accept;
    end
  end

  // ===========================================================================
  // Monitors
  // ===========================================================================

  // Words accepted on s_axis must reach the parser's head in order. Each
  // carries whether hop_accept was high in the cycle before, when tready was
  // decided: a due sample may only be accepted after such a cycle.
  logic [35:0] accepted [$];
  logic        stalls_on = 1'b1;
  logic        closing   = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (s_axis_tvalid & s_axis_tready) begin
        accepted.push_back({hop_accept_previous, s_axis_tlast, s_axis_tuser, s_axis_tdata});
      end
      // Registered state is compared before this cycle's word reaches the
      // reference. A header that closes an open packet takes one cycle more
      // in the parser, so the cycle after that close is not compared.
      if (!closing) begin
        if (coef_open != (packet_opcode == 3)) begin
          fail("coef_open differs from the reference");
        end
        if (table_loaded != loaded) begin
          fail($sformatf("table_loaded %b, reference %b", table_loaded, loaded));
        end
        if (malformed_count != malformed) begin
          fail($sformatf("MALFORMED_COUNT %0d, reference %0d", malformed_count, malformed));
        end
        if (enable != registers[0][0]) begin
          fail("enable differs from CONTROL bit 0");
        end
      end
      closing <= u_stream_parser.malformed & ~u_stream_parser.pop;
      if (u_stream_parser.pop) begin
        if (accepted.size() == 0) begin
          fail("parser took a word that was never accepted");
        end else if (accepted[0][34:0] != {u_stream_parser.head_last, u_stream_parser.head_user,
                                           u_stream_parser.head_data}) begin
          fail($sformatf("parser took %09h, expected %09h",
                         {u_stream_parser.head_last, u_stream_parser.head_user,
                          u_stream_parser.head_data}, accepted[0][34:0]));
          void'(accepted.pop_front());
        end else begin
          if (sample_valid && hop_next) begin
            due_samples++;
            if (!accepted[0][35]) begin
              fail("due sample accepted on s_axis while the hop could not start");
            end
          end
          void'(accepted.pop_front());
        end
        reference_word(u_stream_parser.head_data, u_stream_parser.head_user,
                       u_stream_parser.head_last);
      end
      if (sample_valid) begin
        if (expected_samples.size() == 0 || expected_samples[0] != sample_data) begin
          fail($sformatf("sample %08h not expected", sample_data));
        end else begin
          void'(expected_samples.pop_front());
        end
      end
      if (coef_write) begin
        if (!coef_ready) begin
          fail("coefficient written without coef_ready");
        end
        if (expected_coefs.size() == 0 || expected_coefs[0] != {coef_address, coef_data}) begin
          fail($sformatf("coefficient %03h %08h not expected", coef_address, coef_data));
        end else begin
          void'(expected_coefs.pop_front());
        end
      end
      if (reply_valid & reply_ready) begin
        if (reply_data[31:24] != 8'h50 || !reply_last) begin
          fail($sformatf("reply word %08h is not a register data record", reply_data));
        end else if (expected_replies.size() == 0 || expected_replies[0] != reply_data[23:0]) begin
          fail($sformatf("reply %06h not expected (%06h)", reply_data[23:0],
                         expected_replies.size() ? expected_replies[0] : 24'h0));
        end else begin
          void'(expected_replies.pop_front());
        end
      end
      sample_stall <= stalls_on && ($urandom_range(3) != 0);
      coef_ready   <= stalls_on ? ($urandom_range(3) != 0) : 1'b1;
      reply_ready  <= stalls_on ? ($urandom_range(2) != 0) : 1'b1;
    end else if (s_axis_tready) begin
      fail("s_axis_tready high during reset");
    end
  end

  // Shadows take the registers at each load. Both sides are sampled on the
  // falling edge, away from the edge that loads them.
  logic [78:0] registers_before;
  logic        load_checked = 1'b0;

  always @(posedge clk) begin
    shadow_load <= ($urandom_range(49) == 0);
  end

  always @(negedge clk) begin
    if (rst_n && load_checked
        && {detect_threshold, recent_threshold, track_gain, track_acquire, track_loss,
            track_max_symbols} != registers_before) begin
      fail($sformatf("shadows %019h differ from the registers %019h after shadow_load",
                     {detect_threshold, recent_threshold, track_gain, track_acquire,
                      track_loss, track_max_symbols}, registers_before));
    end
    registers_before = {u_control_registers.detect_register[8:0],
                        u_control_registers.recent_register[5:0],
                        u_control_registers.gain_register, u_control_registers.acquire_register,
                        u_control_registers.loss_register,
                        u_control_registers.max_symbols_register};
    load_checked = shadow_load;
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  logic [34:0] stream [$];

  function automatic logic [34:0] header(int opcode, int address, int count, bit last);
    return {last, 2'b11, 4'(opcode), 3'b000, 9'(address), 6'b000000, 10'(count)};
  endfunction

  function automatic logic [34:0] data_word(logic [31:0] value, bit last);
    return {last, 2'b01, value};
  endfunction

  function automatic logic [34:0] sample_word();
    return {1'($urandom_range(1)), 1'($urandom_range(1)), 1'b0, 32'($urandom)};
  endfunction

  task automatic add_packet(int opcode, int address, int count, int early_last, bit missing_last);
    stream.push_back(header(opcode, address, count, opcode == 2));
    if (opcode == 2) begin
      return;
    end
    for (int index = 0; index < count; index++) begin
      if ($urandom_range(9) == 0) begin
        stream.push_back(sample_word());
      end
      stream.push_back(data_word(32'($urandom),
                                 (index == early_last) || (index == count - 1 && !missing_last)));
      if (index == early_last) begin
        break;
      end
    end
  endtask

  task automatic add_item();
    int choice;
    int address;
    choice = $urandom_range(99);
    if (choice < 30) begin
      stream.push_back(sample_word());
    end else if (choice < 42) begin
      // CONTROL and the other writable registers, sometimes with a wrap
      address = ($urandom_range(4) == 0) ? 8'hFE : $urandom_range(8'h14);
      stream.push_back(header(1, address, $urandom_range(1, 4), 0));
      for (int index = 0, count = stream[$][9:0]; index < count; index++) begin
        stream.push_back(data_word(32'($urandom), index == count - 1));
      end
    end else if (choice < 52) begin
      stream.push_back(header(1, 0, 1, 0));
      stream.push_back(data_word({16'($urandom), 15'($urandom), 1'($urandom_range(1))}, 1));
    end else if (choice < 64) begin
      address = ($urandom_range(4) == 0) ? 8'hFD : $urandom_range(8'h14);
      add_packet(2, address, $urandom_range(1, 5), -1, 0);
    end else if (choice < 68) begin
      add_packet(3, 0, 256, -1, 0);
    end else if (choice < 72) begin
      add_packet(3, 256, 256, -1, 0);
    end else if (choice < 74) begin
      add_packet(3, 0, 512, -1, 0);
    end else if (choice < 78) begin
      add_packet(3, $urandom_range(511), $urandom_range(1, 8), -1, 0);
    end else if (choice < 80) begin
      add_packet(3, $urandom_range(200, 300), 8, -1, 0);
    end else if (choice < 83) begin
      // tlast before the last data word
      add_packet($urandom_range(1) ? 1 : 3, $urandom_range(505), 6, $urandom_range(4), 0);
    end else if (choice < 86) begin
      // last data word without tlast
      add_packet($urandom_range(1) ? 1 : 3, $urandom_range(505), 3, -1, 1);
    end else if (choice < 89) begin
      // header inside an open packet
      stream.push_back(header($urandom_range(1) ? 1 : 3, $urandom_range(505), 5, 0));
      stream.push_back(data_word(32'($urandom), 0));
    end else if (choice < 91) begin
      stream.push_back(header($urandom_range(1) ? 0 : $urandom_range(4, 15), 0, 1, 1));
    end else if (choice < 93) begin
      stream.push_back(header($urandom_range(1, 3), 5, 0, $urandom_range(1)));
    end else if (choice < 95) begin
      add_packet(3, $urandom_range(300, 511), 300, -1, 0);
    end else if (choice < 97) begin
      stream.push_back({1'b0, 2'b11, 4'd2, 3'b000, 9'd1, 6'd0, 10'd2});
    end else if (choice < 98) begin
      stream.push_back({1'b1, 2'b11, 4'd1, 3'b000, 9'd1, 6'd0, 10'd2});
    end else begin
      stream.push_back(data_word(32'($urandom), $urandom_range(1)));
    end
  endtask

  // Words are offered with random gaps, now and then long ones, and held
  // until accepted.
  int words_left;
  int pause_left;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tvalid <= 1'b0;
    end else begin
      if (s_axis_tvalid && s_axis_tready) begin
        void'(stream.pop_front());
        words_left--;
      end
      if (pause_left != 0) begin
        pause_left--;
      end else if ($urandom_range(99) == 0) begin
        pause_left = $urandom_range(20, 300);
      end
      if (!s_axis_tvalid || s_axis_tready) begin
        if (words_left > 0 && stream.size() != 0 && pause_left == 0 && $urandom_range(3) != 0) begin
          {s_axis_tlast, s_axis_tuser, s_axis_tdata} <= stream[0];
          s_axis_tvalid <= 1'b1;
        end else begin
          s_axis_tvalid <= 1'b0;
        end
      end
    end
  end

  task automatic drive(int words);
    words_left = words;
    while (words_left > 0 && stream.size() != 0) begin
      @(posedge clk);
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    reference_reset();

    // The reset falls after time zero so that every flop sees its edge.
    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    for (int item = 0; item < 900; item++) begin
      add_item();
    end
    drive(3000);

    // core reset in the middle of the stream
    @(negedge clk);
    rst_n = 1'b0;
    accepted.delete();
    expected_replies.delete();
    reference_reset();
    words_left = 0;
    repeat (3) @(posedge clk);
    if (s_axis_tready) begin
      fail("s_axis_tready high during reset");
    end
    rst_n <= 1'b1;
    drive(stream.size());

    // every register read back at full speed
    stalls_on = 1'b0;
    stream.push_back(header(2, 8'h00, 8'h14, 1));
    drive(1);
    repeat (200) @(posedge clk);

    if (accepted.size() != 0 || expected_samples.size() != 0 || expected_coefs.size() != 0
        || expected_replies.size() != 0) begin
      fail($sformatf("left over: %0d words, %0d samples, %0d coefficients, %0d replies",
                     accepted.size(), expected_samples.size(), expected_coefs.size(),
                     expected_replies.size()));
    end
    $display("malformed %0d, loaded %b, due samples %0d", malformed_count, table_loaded,
             due_samples);
    if (due_samples < 3) begin
      fail("too few due samples to check the hold on s_axis");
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
    $display("BENCH FAIL watchdog: tready %b tvalid %b head %b state %0d index %0d accept %b words %0d",
             s_axis_tready, s_axis_tvalid, u_stream_parser.head_valid, u_stream_parser.state,
             sample_index, hop_accept, words_left);
    $finish;
  end

endmodule
