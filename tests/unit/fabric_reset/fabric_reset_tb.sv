// =============================================================================
// fabric_reset_tb.sv : register replies around reset releases
// =============================================================================

`timescale 1ns / 10fs

module fabric_reset_tb;

  localparam real CORE_PERIOD = 8.695;

  localparam logic [31:0] READ_IDENTITY  = 32'h2013_0001;
  localparam logic [31:0] WRITE_CONTROL  = 32'h1000_0001;
  localparam logic [31:0] LOAD_TABLES    = 32'h3000_0200;
  localparam logic [1:0]  USER_SAMPLE    = 2'b00;
  localparam logic [1:0]  USER_DATA      = 2'b01;
  localparam logic [1:0]  USER_HEADER    = 2'b11;
  localparam logic [1:0]  WRITER_RUN     = 2'd2;

  // ===========================================================================
  // Settings
  // ===========================================================================

  // mode: fabric, core or powerup (reset cases), input (stream timing)
  string   mode           = "fabric";
  real     fabric_period  = 20.0;
  real     fabric_offset  = 3.1;
  real     release_offset = 2.0;
  real     hold           = 2000.0;
  int      delay          = 1;
  int      settle         = 3000;
  longint  limit          = 400000;

  logic core_clk     = 1'b0;
  logic fabric_clk   = 1'b0;
  logic core_rst_n   = 1'b1;
  logic fabric_rst_n = 1'b1;

  initial begin
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("fabric_ns=%f", fabric_period));
    void'($value$plusargs("fabric_offset_ns=%f", fabric_offset));
    void'($value$plusargs("release_offset_ns=%f", release_offset));
    void'($value$plusargs("hold_ns=%f", hold));
    void'($value$plusargs("delay=%d", delay));
    void'($value$plusargs("limit=%d", limit));
    fork
      forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
      begin
        #(fabric_offset);
        forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
      end
    join_none
  end

  // ===========================================================================
  // Design
  // ===========================================================================

  logic [31:0] s_axis_tdata  = '0;
  logic [1:0]  s_axis_tuser  = '0;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic [7:0]  scan_out;

  cotopaxi_unbd dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Core side probes
  // ===========================================================================

  // Edge k after the release is the k-th rising core_clk edge after it. The
  // probes read the values that the edge samples.
  longint core_cycle    = 0;
  longint release_cycle = -1;
  longint accept_edge   = -1;
  longint finish_edge   = -1;
  longint drop_first    = -1;
  longint drop_last     = -1;
  longint run_edge      = -1;
  bit     trial_open    = 1'b0;
  bit     reply_dropped = 1'b0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (release_cycle >= 0) begin
      if (dut.u_output_fifo.fifo_drop) begin
        if (drop_first < 0) drop_first = core_cycle - release_cycle;
        drop_last = core_cycle - release_cycle;
      end
      if (dut.u_output_fifo.writer_state != WRITER_RUN) begin
        run_edge = core_cycle - release_cycle + 1;
      end
    end
    if (trial_open && s_axis_tvalid && s_axis_tready && s_axis_tuser == USER_HEADER
        && s_axis_tdata == READ_IDENTITY && accept_edge < 0) begin
      accept_edge = core_cycle - release_cycle;
    end
    if (trial_open && accept_edge >= 0 && finish_edge < 0 && dut.u_output_arbiter.reply_ready) begin
      finish_edge   = core_cycle - release_cycle;
      reply_dropped = dut.u_output_fifo.fifo_drop;
    end
  end

  // ===========================================================================
  // Handshake trace
  // ===========================================================================

  bit trace = 1'b0;

  initial trace = $test$plusargs("trace");

  always @(dut.u_output_fifo.writer_state or dut.u_output_fifo.reader_state
           or dut.u_output_fifo.drop_mode) begin
    if (trace && release_cycle >= 0 && core_cycle - release_cycle < 2000) begin
      $display("TRACE %0.3f ns edge %0d writer %0d reader %0d drop %0d", $realtime,
               core_cycle - release_cycle, dut.u_output_fifo.writer_state,
               dut.u_output_fifo.reader_state, dut.u_output_fifo.drop_mode);
    end
  end

  // ===========================================================================
  // Output records
  // ===========================================================================

  int          word_index    = 0;
  logic [31:0] record_head;
  int          replies       = 0;
  int          hop_records   = 0;
  int          hop_dropped   = -1;
  longint      reply_cycle   = -1;
  logic [23:0] register_reply;

  always @(posedge fabric_clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      if (word_index == 0) record_head = m_axis_tdata;
      if (m_axis_tdata[31:28] == 4'h5 && m_axis_tdata[23:0] == 24'h13_C07A) begin
        replies++;
        reply_cycle = core_cycle;
      end
      if (m_axis_tdata[31:28] == 4'h5) register_reply = m_axis_tdata[23:0];
      if (m_axis_tdata[31:28] == 4'h4 && word_index == 1) begin
        hop_records++;
        if (hop_dropped < 0) hop_dropped = m_axis_tdata[17:10];
      end
      word_index = m_axis_tlast ? 0 : word_index + 1;
    end
  end

  // ===========================================================================
  // Stream driver
  // ===========================================================================

  // A word is offered after a falling edge and taken at the first rising
  // edge with s_axis_tready high.
  task automatic send(logic [31:0] data, logic [1:0] user, logic last);
    s_axis_tdata  = data;
    s_axis_tuser  = user;
    s_axis_tlast  = last;
    s_axis_tvalid = 1'b1;
    do @(posedge core_clk); while (!s_axis_tready);
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic wait_core(longint cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // CONTROL written, edges counted from the cycle that takes its data word
  task automatic write_control_counted(logic [31:0] value);
    send(WRITE_CONTROL, USER_HEADER, 1'b0);
    s_axis_tdata  = value;
    s_axis_tuser  = USER_DATA;
    s_axis_tlast  = 1'b1;
    s_axis_tvalid = 1'b1;
    do @(posedge core_clk); while (!s_axis_tready);
    #0.01;
    origin        = core_cycle;
    count_samples = 1'b1;
    @(negedge core_clk);
  endtask

  task automatic release_at_offset(output longint mark);
    @(posedge core_clk);
    #(release_offset);
    mark = core_cycle;
  endtask

  task automatic finish_run(string verdict);
    string outcome;
    outcome = (replies > 0) ? "answered" : (reply_dropped ? "dropped" : "missing");
    $display("RESULT mode=%s fabric_ns=%0.3f fabric_offset_ns=%0.3f release_offset_ns=%0.3f hold_ns=%0.3f delay=%0d accept=%0d finish=%0d reply=%s hop_dropped=%0d drop_first=%0d drop_last=%0d run=%0d verdict=%s",
             mode, fabric_period, fabric_offset, release_offset, hold, delay, accept_edge,
             finish_edge, outcome,
             hop_dropped, drop_first, drop_last, run_edge, verdict);
    $finish;
  endtask

  // ===========================================================================
  // Reset cases
  // ===========================================================================

  task automatic sanity_read();
    longint start;
    start = core_cycle;
    send(READ_IDENTITY, USER_HEADER, 1'b1);
    while (replies == 0 && core_cycle - start < limit) @(posedge core_clk);
    if (replies == 0) finish_run("no reply before the reset under test");
    replies = 0;
  endtask

  task automatic reset_case();
    longint mark;
    longint start;

    // power-up, both resets from time zero
    #0.5;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    if (mode == "powerup") begin
      #(hold);
    end else begin
      #200.0;
      core_rst_n   = 1'b1;
      fabric_rst_n = 1'b1;
      wait_core(settle);
      sanity_read();
      @(posedge core_clk);
      #1.0;
      if (mode == "fabric") fabric_rst_n = 1'b0;
      else core_rst_n = 1'b0;
      #(hold);
    end

    // release and the read under test
    release_at_offset(mark);
    if (mode != "core") fabric_rst_n = 1'b1;
    if (mode != "fabric") core_rst_n = 1'b1;
    release_cycle = mark;
    trial_open    = 1'b1;
    if (delay > 1) begin
      repeat (delay - 1) @(posedge core_clk);
      #1.0;
    end
    send(READ_IDENTITY, USER_HEADER, 1'b1);

    // handshake end, then time for the reply to leave
    start = core_cycle;
    while ((run_edge < 0 || core_cycle - release_cycle <= run_edge
            || dut.u_output_fifo.writer_state != WRITER_RUN || dut.u_output_fifo.drop_mode)
           && core_cycle - start < limit) begin
      @(posedge core_clk);
    end
    if (core_cycle - start >= limit) finish_run("handshake not complete");
    wait_core(64 + longint'(4.0 * fabric_period / CORE_PERIOD));
    trial_open = 1'b0;

    // drop count from the first hop status (a skipped hop, no tables loaded)
    send(WRITE_CONTROL, USER_HEADER, 1'b0);
    send(32'h0000_0001, USER_DATA, 1'b1);
    for (int sample = 0; sample < 1024; sample++) begin
      send(32'h0, USER_SAMPLE, 1'b0);
    end
    start = core_cycle;
    while (hop_records == 0 && core_cycle - start < limit) @(posedge core_clk);
    if (hop_records == 0) finish_run("no hop status");

    if ((replies == 1 && hop_dropped == 0) || (replies == 0 && hop_dropped == 1 && reply_dropped)) begin
      finish_run("consistent");
    end else begin
      finish_run("INCONSISTENT");
    end
  endtask

  // ===========================================================================
  // Input stream timing
  // ===========================================================================

  // Accept edges on s_axis and ring edges (sample_valid) of each sample,
  // counted from the edge that took the enable write.
  longint sample_accept [$];
  longint sample_ring [$];
  longint hop_due_edges [$];
  longint hold_starts [$];
  longint hold_ends [$];
  bit     hold_previous = 1'b0;
  longint origin        = 0;
  bit     count_samples = 1'b0;

  always @(posedge core_clk) begin
    if (count_samples) begin
      if (s_axis_tvalid && s_axis_tready && s_axis_tuser == USER_SAMPLE) begin
        sample_accept.push_back(core_cycle - origin);
      end
      if (dut.sample_valid) sample_ring.push_back(core_cycle - origin);
      if (dut.hop_due) hop_due_edges.push_back(core_cycle - origin);
      if (dut.ring_hold && !hold_previous) hold_starts.push_back(core_cycle - origin);
      if (!dut.ring_hold && hold_previous) hold_ends.push_back(core_cycle - origin - 1);
      hold_previous = dut.ring_hold;
    end
  end

  function automatic string edges(longint list [$], int first, int count);
    string text = "";
    for (int index = first; index < first + count && index < list.size(); index++) begin
      text = {text, $sformatf(" %0d", list[index])};
    end
    return text;
  endfunction

  task automatic input_case();
    int     spacing;
    longint start;
    int     taken;

    #0.5;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    #200.0;
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    wait_core(200);

    // both tables, then enable with samples back to back
    send(LOAD_TABLES, USER_HEADER, 1'b0);
    for (int word = 0; word < 512; word++) send(32'h0, USER_DATA, word == 511);
    write_control_counted(32'h0000_0001);
    for (int sample = 0; sample < 1560; sample++) send(32'h0, USER_SAMPLE, 1'b0);
    wait_core(40);
    count_samples = 1'b0;

    spacing = 1 << 30;
    for (int index = 1; index < sample_ring.size(); index++) begin
      if (sample_ring[index] - sample_ring[index - 1] < spacing) begin
        spacing = int'(sample_ring[index] - sample_ring[index - 1]);
      end
    end
    $display("INPUT enable write taken at edge 0");
    $display("INPUT samples 0 to 4 accepted at%s, into the ring at%s",
             edges(sample_accept, 0, 5), edges(sample_ring, 0, 5));
    $display("INPUT samples 1021 to 1027 accepted at%s, into the ring at%s",
             edges(sample_accept, 1021, 7), edges(sample_ring, 1021, 7));
    $display("INPUT samples 1533 to 1539 accepted at%s, into the ring at%s",
             edges(sample_accept, 1533, 7), edges(sample_ring, 1533, 7));
    $display("INPUT hop_due at%s, ring_hold from%s to%s", edges(hop_due_edges, 0, 2),
             edges(hold_starts, 0, 2), edges(hold_ends, 0, 2));
    $display("INPUT ring takes %0d, closest two %0d edges apart", sample_ring.size(), spacing);

    // HOP_COUNT, and CONTROL written to 1 while enable is set
    send(32'h2012_0001, USER_HEADER, 1'b1);
    wait_core(200);
    $display("INPUT HOP_COUNT reads %0d after %0d hops fell due", register_reply[15:0],
             hop_due_edges.size());
    start = core_cycle;
    taken = int'(dut.sample_index);
    send(WRITE_CONTROL, USER_HEADER, 1'b0);
    send(32'h0000_0001, USER_DATA, 1'b1);
    for (int sample = 0; sample < 10; sample++) send(32'h0, USER_SAMPLE, 1'b0);
    wait_core(40);
    $display("INPUT CONTROL written to 1 while set, sample index %0d before, %0d after 10 samples",
             taken, dut.sample_index);

    // enable cleared: samples taken without spacing
    sample_accept.delete();
    sample_ring.delete();
    write_control_counted(32'h0000_0000);
    for (int sample = 0; sample < 8; sample++) send(32'h0, USER_SAMPLE, 1'b0);
    wait_core(20);
    count_samples = 1'b0;
    $display("INPUT enable clear, samples 0 to 7 accepted at%s, ring takes %0d",
             edges(sample_accept, 0, 8), sample_ring.size());

    // reads until a reply waits for FIFO room, then samples behind it
    m_axis_tready = 1'b0;
    for (int read = 0; read < 40; read++) begin
      send(READ_IDENTITY, USER_HEADER, 1'b1);
      wait_core(20);
      if (dut.u_stream_parser.reply_valid) begin
        $display("INPUT read %0d waits for FIFO room", read + 1);
        break;
      end
    end
    taken = 0;
    s_axis_tdata  = 32'h0;
    s_axis_tuser  = USER_SAMPLE;
    s_axis_tlast  = 1'b0;
    s_axis_tvalid = 1'b1;
    start = core_cycle;
    while (core_cycle - start < 200) begin
      @(posedge core_clk);
      if (s_axis_tready) taken++;
    end
    s_axis_tvalid = 1'b0;
    $display("INPUT reply waiting for FIFO room, words taken after its header %0d in 200 edges",
             taken);
    m_axis_tready = 1'b1;
    wait_core(2000);
    $display("INPUT replies after m_axis_tready rose %0d", replies);
    $finish;
  endtask

  initial begin
    #0.1;
    if (mode == "input") input_case();
    else reset_case();
  end

endmodule
