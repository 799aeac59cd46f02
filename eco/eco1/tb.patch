--- a/tb/cotopaxi_unbd_tb.sv
+++ b/tb/cotopaxi_unbd_tb.sv
@@ -21,6 +21,8 @@
   localparam logic [7:0] REG_MALFORMED_COUNT   = 8'h11;
   localparam logic [7:0] REG_HOP_COUNT         = 8'h12;
   localparam logic [7:0] REG_IDENTITY          = 8'h13;
+  localparam logic [7:0] REG_BAND_POWER_LOW    = 8'h14;
+  localparam logic [7:0] REG_BAND_POWER_HIGH   = 8'h15;
 
   localparam int RECORD_BITS     = 1;
   localparam int RECORD_REPORT   = 2;
@@ -45,7 +47,10 @@
   localparam int DECISIONS_MAX = 4096;
   localparam int TRACKER_RECORDS_MAX = 4096;
 
-  localparam int CASE_FORMAT = 2;
+  localparam int CASE_FORMAT = 3;
+
+  // The ECO's cases are generated into its own copy of the sources.
+  localparam string CASE_FOLDER = "build/eco1/src/tests/cases/";
   localparam int CASE_PARAMS = 19;
 
   // Decoded bits each tracked burst must give in the runs that check them.
@@ -174,6 +179,7 @@
   logic [31:0] case_registers [0:REGISTERS_MAX-1];
   logic [31:0] case_bursts    [0:BURST_WORDS_MAX-1];
   logic [63:0] case_trackers  [0:TRACKER_RECORDS_MAX-1];
+  logic [31:0] case_means     [0:HOPS_MAX-1];
 
   string       case_name = "";
   int          case_stimulus_words;
@@ -216,7 +222,7 @@
   // Reads a case folder and derives the reports of each hop from the peaks
   // and near counts of its status.
   task automatic load_case(string name);
-    string folder = {"tests/cases/", name, "/"};
+    string folder = {CASE_FOLDER, name, "/"};
     int    position;
     int    reports_seen;
     case_name = name;
@@ -255,22 +261,26 @@
     for (int i = 0; i < REGISTERS_MAX; i++) case_registers[i] = '1;
     for (int i = 0; i < BURST_WORDS_MAX; i++) case_bursts[i] = '1;
     for (int i = 0; i < TRACKER_RECORDS_MAX; i++) case_trackers[i] = '1;
+    for (int i = 0; i < HOPS_MAX; i++) case_means[i] = '1;
     $readmemh({folder, "stimulus.hex"}, case_stimulus);
     $readmemh({folder, "hops.hex"}, case_hops);
     $readmemh({folder, "reports.hex"}, case_reports);
     $readmemh({folder, "registers.hex"}, case_registers);
     $readmemh({folder, "bursts.hex"}, case_bursts);
     $readmemh({folder, "trackers.hex"}, case_trackers);
+    $readmemh({folder, "means.hex"}, case_means);
 
     // files that were short or missing leave the fill pattern in place, and
     // a file with nothing to list still holds one line
     if (case_hops[0] === '1 || case_reports[0] === '1 || case_registers[0] === '1 || case_bursts[0] === '1
-        || case_trackers[0] === '1)
+        || case_trackers[0] === '1 || case_means[0] === '1)
       fail($sformatf("case %s: a file is missing or empty", name));
     if (case_stimulus_words == 0 || case_stimulus[case_stimulus_words - 1][35])
       fail($sformatf("case %s: stimulus.hex is shorter than %0d words", name, case_stimulus_words));
     if (case_hop_total > 0 && case_hops[case_hop_total - 1] === '1)
       fail($sformatf("case %s: hops.hex is shorter than %0d lines", name, case_hop_total));
+    if (case_hop_total > 0 && case_means[case_hop_total - 1] === '1)
+      fail($sformatf("case %s: means.hex is shorter than %0d lines", name, case_hop_total));
     if (case_report_total > 0 && case_reports[case_report_total - 1] === '1)
       fail($sformatf("case %s: reports.hex is shorter than %0d lines", name, case_report_total));
     if (case_register_total > 0 && case_registers[case_register_total - 1] === '1)
@@ -332,6 +342,8 @@
     logic        last;
     bit          paced;
     int          session;
+    int          probe;
+    int          hold;
   } stream_word_t;
 
   stream_word_t input_queue [$];
@@ -345,6 +357,8 @@
   longint       words_accepted = 0;
   longint       samples_accepted = 0;
   int           stimulus_session = 0;
+  int           holds_released = 0;
+  int           probe_accept = 0;
 
   always @(posedge core_clk) begin
     core_cycle++;
@@ -356,7 +370,7 @@
       last_accept_cycle = core_cycle;
     end
 
-    if (!word_offered && !input_pause && input_queue.size() != 0) begin
+    if (!word_offered && !input_pause && input_queue.size() != 0 && input_queue[0].hold <= holds_released) begin
       if (input_queue[0].user[0] || !input_queue[0].paced
           || core_cycle >= last_sample_offer + sample_period) begin
         offered_word = input_queue[0];
@@ -378,6 +392,8 @@
     word.last    = last;
     word.paced   = paced;
     word.session = stimulus_session;
+    word.probe   = 0;
+    word.hold    = 0;
     input_queue.push_back(word);
   endfunction
 
@@ -470,6 +486,9 @@
     bit     skipped;
     bit     may_lose;
     longint due_cycle;
+    int     band_event;
+    int     band_before;
+    int     band_generation;
   } hop_due_t;
 
   hop_due_t hop_queue [$];
@@ -486,6 +505,11 @@
     bit          learn;
     bit          may_lose;
     bit          optional;
+    bit          band;
+    int          band_generation;
+    longint      accept_cycle;
+    bit          capture;
+    bit          dropped;
   } reply_t;
 
   reply_t reply_queue [$];
@@ -515,6 +539,7 @@
     enabled          = 1'b0;
     sample_number    = 0;
     enabled_since_reset = 1'b0;
+    band_reset();
   endfunction
 
   function automatic logic [15:0] status_value();
@@ -559,8 +584,10 @@
           sample_number    = 0;
           hops_due         = 0;
           hop_status_seen  = 0;
+          last_nonzero_sample = -1;
         end else if (!data[0] && enabled) begin
           enable_fall();
+          band_clear();
         end
         enabled = data[0];
         reg_value[address] = data;
@@ -587,6 +614,12 @@
     reply.may_lose    = 1'b0;
     reply.optional    = optional;
     reply.case_index  = -1;
+    reply.band        = 1'b0;
+    reply.band_generation = band_generation;
+    reply.accept_cycle = core_cycle;
+    reply.capture     = probe_accept == PROBE_CAPTURE;
+    reply.dropped     = !fabric_rst_n && core_cycle > fabric_reset_start + FABRIC_RESET_SETTLE;
+    if (reply.dropped) reply.may_lose = 1'b1;
     case (address)
       REG_CONTROL, REG_DETECT_THRESHOLD, REG_RECENT_THRESHOLD, REG_TRACK_GAIN,
       REG_TRACK_ACQUIRE, REG_TRACK_LOSS, REG_TRACK_MAX_SYMBOLS: begin
@@ -609,10 +642,11 @@
         reply.hop_high = enabled ? hops_due : -1;
       end
       REG_IDENTITY: reply.value = 16'hC07A;
+      REG_BAND_POWER_LOW, REG_BAND_POWER_HIGH: reply.band = 1'b1;
       default: reply.value = '0;
     endcase
     reply.alternative = reg_alternative[address];
-    if (accept_session == active_session && case_running && !optional) begin
+    if (accept_session == active_session && case_running && !optional && probe_accept == PROBE_NONE) begin
       reply.case_index = case_register_next;
       case_register_next++;
     end
@@ -704,10 +738,11 @@
     return 0;
   endfunction
 
-  function automatic void sample_word();
+  function automatic void sample_word(logic [31:0] data);
     samples_accepted++;
     last_sample_accept_cycle = core_cycle;
     if (!enabled) return;
+    if (data != 0) last_nonzero_sample = sample_number;
     accept_history_cycle[accept_history_next]  = core_cycle;
     accept_history_number[accept_history_next] = sample_number + 1;
     accept_history_next = (accept_history_next + 1) & 63;
@@ -719,6 +754,9 @@
       entry.skipped    = coef_open || !tables_loaded[0] || !tables_loaded[1];
       entry.may_lose   = 1'b0;
       entry.due_cycle  = core_cycle;
+      entry.band_generation = band_generation;
+      entry.band_before     = band_events.size() - 1;
+      entry.band_event      = entry.skipped ? -1 : band_hop(hops_due, entry.case_index);
       hop_queue.push_back(entry);
       if (entry.case_index >= 0 && entry.case_index < HOPS_MAX) begin
         due_cycle_of[entry.case_index] = core_cycle;
@@ -735,9 +773,225 @@
       accept_session     = word.session;
       case_register_next = 0;
     end
-    if (!word.user[0]) sample_word();
+    probe_accept = word.probe;
+    if (!word.user[0]) sample_word(word.data);
     else if (word.user[1]) header_word(word.data, word.last);
     else data_word(word.data, word.last);
+    probe_accept = PROBE_NONE;
+  endfunction
+
+  // ===========================================================================
+  // Band power
+  // ===========================================================================
+
+  // probe reads, the bench's own words between a case's words
+  localparam int PROBE_NONE    = 0;
+  localparam int PROBE_READ    = 1;
+  localparam int PROBE_CAPTURE = 2;
+
+  // A hop's quantize ends no sooner than BAND_QUANTIZE_MIN cycles after the
+  // hop falls due (its frame side alone takes 11,278) and at least one
+  // search before its hop status is sent. The end of an enable flush, which
+  // clears the mean, follows the last hop status of the session within
+  // BAND_FLUSH_CYCLES.
+  localparam int BAND_QUANTIZE_MIN = 8192;
+  localparam int BAND_SEARCH_MIN   = 16384;
+  localparam int BAND_SEARCH       = 32768;
+  localparam int BAND_FLUSH_CYCLES = 2048;
+
+  // Replies to reads taken this long after the fabric reset fell are dropped.
+  localparam int FABRIC_RESET_SETTLE = 64;
+
+  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
+
+  // Changes of the mean in stream order, each a computed hop or the end of
+  // an enable flush, with the first cycle at which it can take effect and
+  // the cycle by which it has. The first entry is the reset value.
+  typedef struct {
+    logic [31:0] value;
+    logic [31:0] known;
+    longint      earliest;
+    longint      settled;
+    longint      old_seen;
+    bit          clear;
+    int          epoch;
+    int          hop;
+  } band_event_t;
+
+  typedef struct {
+    logic [15:0] value;
+    longint      accept_cycle;
+    longint      arrival_cycle;
+  } band_capture_t;
+
+  band_event_t   band_events [$];
+  band_capture_t band_captured [$];
+  int            band_generation = 0;
+  int            band_halves_read = 0;
+  longint        last_nonzero_sample = -1;
+
+  function automatic void band_push(logic [31:0] value, logic [31:0] known, longint earliest,
+                                    longint settled, bit clear, int hop);
+    band_event_t change;
+    change.value    = value;
+    change.known    = known;
+    change.earliest = earliest;
+    change.settled  = settled;
+    change.old_seen = -1;
+    change.clear    = clear;
+    change.epoch    = epoch;
+    change.hop      = hop;
+    band_events.push_back(change);
+  endfunction
+
+  function automatic void band_reset();
+    band_events.delete();
+    band_generation++;
+    band_push('0, '1, core_cycle, core_cycle, 1'b0, -1);
+  endfunction
+
+  function automatic void band_settle(int last, longint cycle);
+    for (int i = 0; i <= last && i < band_events.size(); i++)
+      if (band_events[i].settled > cycle) band_events[i].settled = cycle;
+  endfunction
+
+  // A computed hop falls due. Its frame side starts at once, which needs
+  // the spectrum before it quantized, so every earlier change has been made.
+  // An own frame of zero samples has a mean of 0. Other own frames have a
+  // mean the bench learns from the first read that can only return it.
+  function automatic int band_hop(int hop, int case_index);
+    logic [31:0] value = '0;
+    logic [31:0] known = '0;
+    if (case_index >= 0 && case_index < case_hop_total) begin
+      value = case_means[case_index];
+      known = '1;
+    end else if (last_nonzero_sample < sample_number - (FRAME_SAMPLES - 1)) begin
+      known = '1;
+    end
+    band_settle(band_events.size() - 1, core_cycle);
+    band_push(value, known, core_cycle + BAND_QUANTIZE_MIN, NEVER, 1'b0, hop);
+    return band_events.size() - 1;
+  endfunction
+
+  function automatic void band_clear();
+    band_push('0, '1, core_cycle, NEVER, 1'b1, -1);
+    band_flush_check(epoch);
+  endfunction
+
+  function automatic void band_flush_check(int session);
+    foreach (hop_queue[i])
+      if (hop_queue[i].epoch == session && hop_queue[i].band_generation == band_generation) return;
+    foreach (band_events[i])
+      if (band_events[i].clear && band_events[i].epoch == session && band_events[i].settled == NEVER)
+        band_events[i].settled = core_cycle + BAND_FLUSH_CYCLES;
+  endfunction
+
+  // A hop status: the hop's quantize ended one search before it at least,
+  // and a skipped hop follows the hop before it.
+  function automatic void band_hop_seen(hop_due_t entry);
+    longint quantized = core_cycle - BAND_SEARCH_MIN;
+    if (entry.band_generation != band_generation) return;
+    if (entry.band_event < 0) begin
+      band_settle(entry.band_before, core_cycle);
+    end else begin
+      for (int i = 1; i <= entry.band_event; i++)
+        if (band_events[i].old_seen >= quantized)
+          fail($sformatf("band power read at cycle %0d gave the mean from before %s, which was in place by cycle %0d",
+                         band_events[i].old_seen,
+                         band_events[i].clear ? "an enable flush" : $sformatf("hop %0d", band_events[i].hop),
+                         quantized));
+      band_settle(entry.band_event, quantized);
+    end
+    band_flush_check(entry.epoch);
+  endfunction
+
+  // Changes that can stand at some cycle from first to last: from the latest
+  // one settled by first to the latest one that can have been made by last.
+  function automatic void band_range(longint first, longint last, output int low, output int high);
+    longint settled = NEVER;
+    longint earliest = -1;
+    low = 0;
+    for (int i = band_events.size() - 1; i >= 0; i--) begin
+      if (band_events[i].settled < settled) settled = band_events[i].settled;
+      if (settled <= first) begin
+        low = i;
+        break;
+      end
+    end
+    high = low;
+    for (int i = 0; i < band_events.size(); i++) begin
+      if (band_events[i].earliest > earliest) earliest = band_events[i].earliest;
+      if (earliest > last) break;
+      if (i > high) high = i;
+    end
+  endfunction
+
+  function automatic string band_choices(int low, int high, int shift, int width);
+    string text = "";
+    for (int i = low; i <= high; i++) begin
+      logic [31:0] known = band_events[i].known >> shift;
+      logic [31:0] value = band_events[i].value >> shift;
+      if (width == 16) text = {text, known[15:0] == 16'hFFFF ? $sformatf(" %04x", value[15:0]) : " (any)"};
+      else text = {text, known == '1 ? $sformatf(" %08x", value) : " (any)"};
+    end
+    return text;
+  endfunction
+
+  // One half of the mean, taken by the parser between the read's acceptance
+  // and the reply's arrival.
+  function automatic void band_read(bit high_half, logic [15:0] value, longint accept, bit capture);
+    int low;
+    int high;
+    int first_found = -1;
+    int last_found = -1;
+    int shift = high_half ? 16 : 0;
+    string half = "LOW";
+    if (high_half) half = "HIGH";
+    band_range(accept, core_cycle, low, high);
+    for (int i = low; i <= high; i++) begin
+      logic [31:0] part  = band_events[i].value >> shift;
+      logic [31:0] known = band_events[i].known >> shift;
+      if (((part[15:0] ^ value) & known[15:0]) == 16'h0000) begin
+        if (first_found < 0) first_found = i;
+        last_found = i;
+      end
+    end
+    band_halves_read++;
+    if (capture) begin
+      band_capture_t taken;
+      taken.value         = value;
+      taken.accept_cycle  = accept;
+      taken.arrival_cycle = core_cycle;
+      band_captured.push_back(taken);
+    end
+    if (first_found < 0) begin
+      fail($sformatf("BAND_POWER_%s read %04x, read from cycle %0d, expected one of%s",
+                     half, value, accept, band_choices(low, high, shift, 16)));
+      return;
+    end
+    band_settle(first_found, core_cycle);
+    for (int i = last_found + 1; i <= high; i++)
+      if (band_events[i].old_seen < accept) band_events[i].old_seen = accept;
+    if (low == high && band_events[low].known[shift +: 16] != 16'hFFFF) begin
+      band_event_t change = band_events[low];
+      if (high_half) change.value[31:16] = value;
+      else change.value[15:0] = value;
+      if (high_half) change.known[31:16] = 16'hFFFF;
+      else change.known[15:0] = 16'hFFFF;
+      band_events[low] = change;
+      note($sformatf("band power of hop %0d learned, BAND_POWER_%s %04x", change.hop, half, value));
+    end
+  endfunction
+
+  // A 32-bit value put together from reads between first and last
+  function automatic void band_check_value(logic [31:0] value, longint first, longint last);
+    int low;
+    int high;
+    band_range(first, last, low, high);
+    for (int i = low; i <= high; i++)
+      if (((band_events[i].value ^ value) & band_events[i].known) == 0) return;
+    fail($sformatf("band power %08x read from cycle %0d to %0d, expected one of%s", value, first, last,
+                   band_choices(low, high, 0, 32)));
   endfunction
 
   // ===========================================================================
@@ -952,6 +1206,11 @@
         return;
       end
       reply = reply_queue.pop_front();
+      if (reply.dropped) begin
+        // a read made well inside a fabric reset never answers
+        lost_late++;
+        continue;
+      end
       if (reply.address == word[23:16]) break;
       if (!reply.may_lose && !reply.optional) begin
         fail($sformatf("register data %08x, expected address %02x", word, reply.address));
@@ -964,7 +1223,10 @@
     end
     matched = ((value & reply.mask) == (reply.value & reply.mask))
               || ((value & reply.mask) == (reply.alternative & reply.mask));
-    if (reply.learn) begin
+    if (reply.band) begin
+      if (reply.band_generation == band_generation)
+        band_read(reply.address == REG_BAND_POWER_HIGH, value, reply.accept_cycle, reply.capture);
+    end else if (reply.learn) begin
       reg_reset[reply.address]       = value;
       reg_reset_known[reply.address] = 1'b1;
       if (!reg_known[reply.address]) begin
@@ -1023,6 +1285,7 @@
         if (report_next < report_first[entry.case_index + 1]) report_next = report_first[entry.case_index + 1];
       end
     end
+    band_hop_seen(entry);
     if (word0[27]) skipped_seen++;
     if (entry.skipped != word0[27])
       fail($sformatf("hop %0d skipped flag %0d, expected %0d", entry.hop, word0[27], entry.skipped));
@@ -1044,7 +1307,13 @@
     // reset: every lost record that was finished after the reset began must
     // be counted, and those finished before may have been in the FIFO
     if (fabric_reset_pending) begin
+      reply_t kept [$];
       mask1[17:10] = 8'h00;
+      foreach (reply_queue[i]) begin
+        if (reply_queue[i].dropped) lost_late++;
+        else kept.push_back(reply_queue[i]);
+      end
+      reply_queue = kept;
       note($sformatf("hop %0d: %0d records lost that were finished in the reset, %0d that may have been in the FIFO, %0d counted as dropped",
                      entry.hop, lost_late, lost_early, dropped));
       if (dropped < lost_late)
@@ -1483,7 +1752,7 @@
     purge_after_core_reset();
   endtask
 
-  task automatic fabric_reset(int cycles);
+  task automatic fabric_reset(int cycles, bit band_reads = 1'b0);
     note($sformatf("fabric reset, ready %0d", m_axis_tready));
     fabric_reset_trackers = busy_trackers() != 0;
     @(negedge fabric_clk);
@@ -1493,6 +1762,13 @@
       if (tracker_view[t].state == TRACKER_BUSY) tracker_view[t].state = TRACKER_UNKNOWN;
       tracker_view[t].exact = 1'b0;
     end
+    if (band_reads) begin
+      // reads taken inside the reset, whose replies are dropped and counted
+      wait_core(FABRIC_RESET_SETTLE + 16);
+      push_register_read(REG_BAND_POWER_HIGH);
+      push_register_read(REG_BAND_POWER_LOW, 2);
+      while (input_queue.size() != 0 || word_offered) @(posedge core_clk);
+    end
     wait_fabric(cycles);
     @(negedge fabric_clk);
     fabric_rst_n = 1'b1;
--- a/tb/cotopaxi_unbd_tests.svh
+++ b/tb/cotopaxi_unbd_tests.svh
@@ -158,6 +158,76 @@
   endfunction
 
   // ===========================================================================
+  // Band power reads
+  // ===========================================================================
+
+  function automatic stream_word_t probe_word(int address, int count, int kind);
+    stream_word_t word;
+    word.data    = header(OPCODE_READ, address, count);
+    word.user    = 2'b11;
+    word.last    = 1'b1;
+    word.paced   = 1'b0;
+    word.session = stimulus_session;
+    word.probe   = kind;
+    word.hold    = 0;
+    return word;
+  endfunction
+
+  // Puts read packets at the head of the input queue, behind the word on
+  // the port if that is a sample, and never inside a packet.
+  task automatic insert_reads(stream_word_t words [$]);
+    int at;
+    forever begin
+      @(negedge core_clk);
+      if (parse_state == PARSE_PACKET || (word_offered && offered_word.user[0])) continue;
+      at = word_offered ? 1 : 0;
+      foreach (words[i]) begin
+        if (input_queue.size() > at) words[i].session = input_queue[at].session;
+        input_queue.insert(at + i, words[i]);
+      end
+      return;
+    end
+  endtask
+
+  task automatic insert_band_read(int kind = PROBE_READ);
+    stream_word_t words [$];
+    words.push_back(probe_word(REG_BAND_POWER_LOW, 2, kind));
+    insert_reads(words);
+  endtask
+
+  // HIGH, then LOW and HIGH in one packet, again while the two HIGH values
+  // differ or the reads took longer than one search. With front set the
+  // reads go ahead of the words already queued.
+  task automatic read_band_power(output logic [31:0] value, input bit front = 1'b0);
+    for (int attempt = 1; attempt <= 4; attempt++) begin
+      stream_word_t words [$];
+      longint limit = core_cycle + 4 * FINISH_CYCLES;
+      longint taken;
+      band_captured.delete();
+      words.push_back(probe_word(REG_BAND_POWER_HIGH, 1, PROBE_CAPTURE));
+      words.push_back(probe_word(REG_BAND_POWER_LOW, 2, PROBE_CAPTURE));
+      if (front) insert_reads(words);
+      else foreach (words[i]) input_queue.push_back(words[i]);
+      while (band_captured.size() < 3 && core_cycle < limit) tick();
+      if (band_captured.size() < 3) begin
+        fail($sformatf("%0d of 3 band power reads answered", band_captured.size()));
+        value = '0;
+        return;
+      end
+      taken = band_captured[2].arrival_cycle - band_captured[0].accept_cycle;
+      value = {band_captured[2].value, band_captured[1].value};
+      if (band_captured[0].value == band_captured[2].value && taken <= BAND_SEARCH) begin
+        band_check_value(value, band_captured[0].accept_cycle, band_captured[2].arrival_cycle);
+        note($sformatf("band power %08x, read in %0d cycles", value, taken));
+        return;
+      end
+      note($sformatf("band power reads gave HIGH %04x, then %04x and %04x in %0d cycles, read again",
+                     band_captured[0].value, band_captured[1].value, band_captured[2].value, taken));
+    end
+    fail("no consistent band power in 4 attempts");
+  endtask
+
+  // ===========================================================================
   // Case runs
   // ===========================================================================
 
@@ -294,7 +364,8 @@
     push_register_read(REG_STATUS, 4);
     push_register_read(8'h07);
     push_register_read(8'h0F);
-    push_register_read(8'h14);
+    push_register_read(REG_BAND_POWER_LOW, 2);
+    push_register_read(8'h16);
     push_register_read(8'h80);
     push_register_read(8'hFF);
   endfunction
@@ -343,6 +414,11 @@
     push_register_write(REG_MALFORMED_COUNT, 16'h1234);
     push_register_write(REG_HOP_COUNT, 16'h5678);
     push_register_write(REG_IDENTITY, 16'h0000);
+    push_register_write(REG_BAND_POWER_LOW, 16'hFFFF);
+    push_register_write(REG_BAND_POWER_HIGH, 16'hFFFF);
+    push_word(header(OPCODE_WRITE, REG_BAND_POWER_LOW, 2), 2'b11, 1'b0);
+    push_word(32'h0000_5AA5, 2'b01, 1'b0);
+    push_word(32'h0000_A55A, 2'b01, 1'b1);
     push_register_write(8'h07, 16'hFFFF);
     push_register_write(8'h20, 16'hFFFF);
     status_busy_expect = -1;
@@ -462,7 +538,7 @@
     push_sample('0, '0);
     push_word(32'h0000_001E, 2'b01, 1'b1);
     push_coefficients(0, 256, 100, HOP_SAMPLES);
-    push_register_read(REG_HOP_COUNT);
+    push_register_read(REG_HOP_COUNT, 4);
     push_register_read(REG_STATUS);
     push_register_read(REG_MALFORMED_COUNT);
     push_register_write(REG_CONTROL, 16'h0000);
@@ -478,6 +554,9 @@
   // Holds m_axis_tready low from the first burst report for four hops, so
   // that the FIFO fills and the stall reaches the input, then drops it for
   // one hop in every three until the case ends, with 70% ready in between.
+  bit          stalled_read_done;
+  logic [31:0] stalled_band_power;
+
   task automatic test_backpressure();
     longint interval;
     longint stretch;
@@ -500,6 +579,16 @@
     stretch_end    = core_cycle + stretch;
     samples_before = samples_accepted;
     note($sformatf("m_axis_tready held low for %0d core cycles", stretch));
+
+    // Band power read under the stall. The replies wait for the output, so
+    // the first reads take longer than a search and are made again.
+    stalled_read_done = 1'b0;
+    fork
+      begin
+        read_band_power(stalled_band_power, 1'b1);
+        stalled_read_done = 1'b1;
+      end
+    join_none
     while (core_cycle < stretch_end) tick();
     if (input_queue.size() == 0) fail("no samples left to offer during the stretch");
     note($sformatf("%0d samples taken during the stretch, the last %0d cycles before its end",
@@ -517,6 +606,8 @@
       ready_hold_low = 1'b0;
     end
     finish_case();
+    while (!stalled_read_done && core_cycle < stretch_end + FINISH_CYCLES) tick();
+    if (!stalled_read_done) fail("band power read under the stall not finished");
 
     // every tracker is busy at the end, and clearing enable releases them
     // together
@@ -558,6 +649,7 @@
     status_busy_expect = 0;
     push_register_read(REG_STATUS);
     push_register_read(REG_CONTROL);
+    push_register_read(REG_BAND_POWER_LOW, 2);
     wait_replies();
     status_busy_expect = -1;
     if (hop_queue.size() != 0) fail("hop fell due while enable was clear");
@@ -566,6 +658,93 @@
     // mean cleared, gives the case's records once more
     queue_case();
     finish_case();
+
+    test_band_power();
+  endtask
+
+  // ===========================================================================
+  // band power, in the enable run
+  // ===========================================================================
+
+  // Index of a case word: the sample with the given number counted from the
+  // write that sets enable for the given time, or that write's header when
+  // sample is negative.
+  function automatic int band_case_word(int session, longint sample);
+    int     sets = 0;
+    longint samples = -1;
+    for (int i = 1; i < case_stimulus_words; i++) begin
+      logic [35:0] word = case_stimulus[i];
+      logic [35:0] previous = case_stimulus[i - 1];
+      if (word[33:32] == 2'b01 && previous[33:32] == 2'b11 && previous[31:28] == OPCODE_WRITE
+          && previous[23:16] == REG_CONTROL && previous[9:0] == 1) begin
+        if (word[0]) begin
+          sets++;
+          if (sets == session && sample < 0) return i - 1;
+          samples = sets == session ? 0 : -1;
+        end else begin
+          samples = -1;
+        end
+      end else if (word[32] == 1'b0 && samples >= 0) begin
+        if (samples == sample) return i;
+        samples++;
+      end
+    end
+    fail($sformatf("case %s has no word for sample %0d of enable session %0d", case_name, sample, session));
+    return 0;
+  endfunction
+
+  task automatic band_probes(longint end_cycle, int spacing);
+    while (core_cycle < end_cycle) begin
+      insert_band_read();
+      wait_core(spacing);
+    end
+  endtask
+
+  // The case reads both halves after every due sample, which the model
+  // predicts. The bench holds the stream at three places for reads of its
+  // own: 100 samples after the due sample of hop 1, across its quantize; at
+  // the write that sets enable again, while the flush of the first session
+  // runs with enable clear; and at the first sample after it, until the
+  // flush has ended. Once the ring is full s_axis_tready stays low until
+  // the next hop starts, so the first hold comes before that.
+  localparam int BAND_HOLD_SAMPLES = 100;
+
+  task automatic test_band_power();
+    longint      due;
+    longint      flush_end;
+    logic [31:0] value;
+    load_case("band_power");
+    reset_both();
+    set_deadline(2 * case_max_cycles);
+    queue_case();
+    input_queue[band_case_word(1, FRAME_SAMPLES - 1 + HOP_SAMPLES + BAND_HOLD_SAMPLES)].hold = 1;
+    input_queue[band_case_word(2, -1)].hold = 2;
+    input_queue[band_case_word(2, 0)].hold = 3;
+    holds_released = 0;
+
+    while (case_hops_due < 2) @(posedge core_clk);
+    due = due_cycle_of[1];
+    wait_core(6000);
+    band_probes(due + 20000, 128);
+    holds_released = 1;
+
+    while (enabled) @(posedge core_clk);
+    note("enable cleared during a search");
+    band_probes(core_cycle + 4000, 256);
+    holds_released = 2;
+    while (!enabled) @(posedge core_clk);
+    note("enable set while the flush runs");
+    flush_end = core_cycle + 200000;
+    while (core_cycle < flush_end) begin
+      band_probes(core_cycle + 1024, 256);
+      if (band_events[band_events.size() - 1].settled < core_cycle - 4096) break;
+    end
+    if (band_events[band_events.size() - 1].settled >= core_cycle)
+      fail("the enable flush did not end");
+    holds_released = 3;
+    finish_case();
+    read_band_power(value);
+    note($sformatf("band power: %0d halves read", band_halves_read));
   endtask
 
   // ===========================================================================
@@ -578,12 +757,18 @@
     status_busy_expect = 0;
     push_register_read(REG_CONTROL);
     push_register_read(REG_DETECT_THRESHOLD);
-    push_register_read(REG_STATUS, 4);
+    push_register_read(REG_STATUS, 6);
   endfunction
 
+  // The FIFO drops records for about 53 core cycles after a fabric reset.
+  localparam int FABRIC_HANDSHAKE_CYCLES = 400;
+
   task automatic test_resets();
-    longint limit;
-    longint count_before;
+    longint      limit;
+    longint      count_before;
+    logic [31:0] band_before;
+    logic [31:0] band_after;
+    longint      last_due = 0;
 
     load_case(RESETS_CASE);
     collect_coefficients();
@@ -691,14 +876,25 @@
     own_session();
     push_zero_samples(HOP_SAMPLES);
     wait_case_hops(case_hops_seen + 1, 4 * RESETS_HOP_CYCLES);
+
+    // the mean of the bench's own hop, once its quantize has ended
+    foreach (hop_queue[i]) if (hop_queue[i].due_cycle > last_due) last_due = hop_queue[i].due_cycle;
+    while (core_cycle < last_due + BAND_SEARCH_MIN) tick();
+    read_band_power(band_before);
     ready_hold_low = 1'b1;
     limit = core_cycle + 2 * RESETS_HOP_CYCLES;
     while (!m_axis_tvalid && core_cycle < limit) @(posedge fabric_clk);
     if (!m_axis_tvalid) fail("no record held on m_axis for the second fabric reset");
     wait_fabric(30);
-    fabric_reset(int'(fabric_cycles_of(RESETS_HOP_CYCLES)));
+    fabric_reset(int'(fabric_cycles_of(RESETS_HOP_CYCLES)), 1'b1);
     ready_hold_low = 1'b0;
 
+    // records are dropped until the FIFO's handshake after the reset ends
+    wait_core(FABRIC_HANDSHAKE_CYCLES);
+    read_band_power(band_after);
+    if (band_after != band_before)
+      fail($sformatf("band power %08x before the fabric reset, %08x after", band_before, band_after));
+
     // one more hop reports what was dropped when the case's last hop was
     wait_input_done();
     own_session();
