// =============================================================================
// tracker_bank_tb.sv : stimulus file player for the tracker bank
// =============================================================================

`timescale 1ns / 1ps

module tracker_bank_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        sample_valid = 1'b0;
  logic [31:0] sample_data = '0;
  logic        tracker_sample_ready;
  logic        arm_valid = 1'b0;
  logic [2:0]  arm_tracker = '0;
  logic [31:0] arm_frequency = '0;
  logic [31:0] arm_drift = '0;
  logic        release_all = 1'b0;
  logic [79:0] tracker_bin;
  logic [7:0]  busy;
  logic [15:0] track_gain = 16'h5A59;
  logic [15:0] track_acquire = 16'h000A;
  logic [15:0] track_loss = 16'h0803;
  logic [15:0] track_max_symbols = 16'h0400;
  logic        track_valid;
  logic [31:0] track_data;
  logic        track_last;
  logic        track_ready = 1'b0;

  tracker_bank dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .sample_valid         (sample_valid),
    .sample_data          (sample_data),
    .tracker_sample_ready (tracker_sample_ready),
    .arm_valid            (arm_valid),
    .arm_tracker          (arm_tracker),
    .arm_frequency        (arm_frequency),
    .arm_drift            (arm_drift),
    .release_all          (release_all),
    .flush                (1'b0),
    .tracker_bin          (tracker_bin),
    .busy                 (busy),
    .track_gain           (track_gain),
    .track_acquire        (track_acquire),
    .track_loss           (track_loss),
    .track_max_symbols    (track_max_symbols),
    .track_valid          (track_valid),
    .track_data           (track_data),
    .track_last           (track_last),
    .track_ready          (track_ready)
  );

  always #5 clk = ~clk;

  // ===========================================================================
  // Record sink
  // ===========================================================================

  int unsigned cycle = 0;
  int unsigned stall_cycles = 0;
  int unsigned hold_ready_low = 0;
  int unsigned ready_seed = 1;
  int unsigned records = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && !tracker_sample_ready && dut.token[8:0] == 9'd0) begin
      stall_cycles <= stall_cycles + 1;
    end
    if (rst_n && track_valid && track_ready) begin
      $display("RECORD %08x %0d", track_data, cycle);
      records <= records + 1;
      if (!track_last) begin
        $display("BENCH FAIL record without last");
      end
    end
  end

  always @(negedge clk) begin
    if (hold_ready_low != 0) begin
      track_ready    <= 1'b0;
      hold_ready_low <= hold_ready_low - 1;
    end else begin
      track_ready <= ($urandom(ready_seed) % 4) != 0;
      ready_seed  <= ready_seed * 1103515245 + 12345;
    end
  end

  // ===========================================================================
  // Symbol engine timing
  // ===========================================================================

  // cycles from an event flag to its release by the engine, and the samples
  // accepted meanwhile; the window applies results 113 samples after an event
  logic [7:0]  event_seen = '0;
  int unsigned event_start [8];
  int unsigned event_samples [8];
  int unsigned latency_worst = 0;
  int unsigned latency_samples_worst = 0;
  int unsigned service_worst = 0;
  int unsigned service_start = 0;

  always @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      if ((dut.event_mid[index] | dut.event_end[index]) && !event_seen[index]) begin
        event_seen[index]    <= 1'b1;
        event_start[index]   <= cycle;
        event_samples[index] <= 0;
      end else if (event_seen[index] && !(dut.event_mid[index] | dut.event_end[index])) begin
        event_seen[index] <= 1'b0;
        if (cycle - event_start[index] > latency_worst) begin
          latency_worst <= cycle - event_start[index];
        end
        if (event_samples[index] > latency_samples_worst) begin
          latency_samples_worst <= event_samples[index];
        end
      end else if (event_seen[index] && sample_valid) begin
        event_samples[index] <= event_samples[index] + 1;
      end
    end
    if (dut.u_symbol.state == dut.u_symbol.LOAD) begin
      service_start <= cycle;
    end
    if (dut.u_symbol.write_done && cycle - service_start + 1 > service_worst) begin
      service_worst <= cycle - service_start + 1;
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  string       path;
  int          file;
  int          count;
  string       command;
  int unsigned value_a;
  int unsigned value_b;
  int unsigned value_c;
  int unsigned value_d;
  int unsigned samples = 0;

  task automatic idle(input int unsigned cycles);
    repeat (cycles) @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("stimulus=%s", path)) begin
      $display("BENCH FAIL no +stimulus");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end

    idle(4);
    rst_n = 1'b1;
    idle(4);

    while (!$feof(file)) begin
      count = $fscanf(file, "%s", command);
      if (count != 1) begin
        break;
      end
      if (command == "S") begin
        count = $fscanf(file, "%d %h", value_a, value_b);
        idle(value_a);
        while (!tracker_sample_ready) begin
          @(negedge clk);
        end
        sample_valid = 1'b1;
        sample_data  = value_b;
        @(negedge clk);
        sample_valid = 1'b0;
        samples++;
      end else if (command == "A") begin
        count = $fscanf(file, "%d %h %h", value_a, value_b, value_c);
        arm_valid     = 1'b1;
        arm_tracker   = 3'(value_a);
        arm_frequency = value_b;
        arm_drift     = value_c;
        @(negedge clk);
        arm_valid = 1'b0;
      end else if (command == "R") begin
        release_all = 1'b1;
        @(negedge clk);
        release_all = 1'b0;
      end else if (command == "G") begin
        count = $fscanf(file, "%h %h %h %h", value_a, value_b, value_c, value_d);
        track_gain        = 16'(value_a);
        track_acquire     = 16'(value_b);
        track_loss        = 16'(value_c);
        track_max_symbols = 16'(value_d);
      end else if (command == "P") begin
        count = $fscanf(file, "%d", value_a);
        hold_ready_low = value_a;
      end else if (command == "H") begin
        count = $fscanf(file, "%d", value_a);
        hold_engine(value_a);
      end else if (command == "N") begin
        while (dut.token != '0) begin
          @(negedge clk);
        end
        show_frequencies();
      end else begin
        $display("BENCH FAIL unknown command %s", command);
        $finish;
      end
    end
    $fclose(file);

    // let the last records out
    idle(2000);
    while (busy != 8'd0 || track_valid) begin
      @(negedge clk);
    end
    idle(20);
    $display("SAMPLES %0d", samples);
    $display("STALL %0d", stall_cycles);
    $display("CYCLES %0d", cycle);
    $display("ENGINE_SERVICE_WORST %0d", service_worst);
    $display("ENGINE_LATENCY_WORST %0d cycles %0d samples", latency_worst, latency_samples_worst);
    $display("BENCH DONE");
    $finish;
  end

  // NCO frequency words once every slot of the samples sent has ended
  task automatic show_frequencies();
    logic [7:0][31:0] words;
    logic [7:0]       running;
    words   = {dut.g_tracker[7].u_tracker.frequency, dut.g_tracker[6].u_tracker.frequency,
               dut.g_tracker[5].u_tracker.frequency, dut.g_tracker[4].u_tracker.frequency,
               dut.g_tracker[3].u_tracker.frequency, dut.g_tracker[2].u_tracker.frequency,
               dut.g_tracker[1].u_tracker.frequency, dut.g_tracker[0].u_tracker.frequency};
    running = {dut.g_tracker[7].u_tracker.active, dut.g_tracker[6].u_tracker.active,
               dut.g_tracker[5].u_tracker.active, dut.g_tracker[4].u_tracker.active,
               dut.g_tracker[3].u_tracker.active, dut.g_tracker[2].u_tracker.active,
               dut.g_tracker[1].u_tracker.active, dut.g_tracker[0].u_tracker.active};
    for (int index = 0; index < 8; index++) begin
      $display("FREQUENCY %0d %0d %0d %08x", samples, index, running[index], words[index]);
    end
  endtask

  // Engine held off its multiplier, as a slower engine would be
  task automatic hold_engine(int cycles);
    fork
      begin
        force dut.engine_grant = 1'b0;
        $display("ENGINE_HOLD from cycle %0d for %0d cycles", cycle, cycles);
        repeat (cycles) @(negedge clk);
        release dut.engine_grant;
      end
    join_none
  endtask

  initial begin
    #50000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
