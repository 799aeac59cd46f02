// =============================================================================
// cotopaxi_unbd.sv : burst detector and tracker top level
// =============================================================================

module cotopaxi_unbd #(
  parameter int LANES = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Cycles from hop_accept rising, with the due sample waiting on s_axis, to
  // its frame_done: two to take the sample into the ring, one to hop_due,
  // then 1,029 of load and 10,249 of transform, counted in simulation of the
  // top level.
  localparam int FRAME_SIDE_CYCLES = 11281;

  // The scan chains are stitched after synthesis, which rewires these ports.
  assign scan_out = '0;

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic core_reset_n;
  logic fabric_reset_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .rst_in_n  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_reset_n)
  );

  // ===========================================================================
  // Sample path
  // ===========================================================================

  logic        sample_valid;
  logic [31:0] sample_data;
  logic        sample_ready;
  logic        ring_sample_ready;
  logic        tracker_sample_ready;
  logic        arm_hold;
  logic [31:0] sample_index;
  logic        hop_accept;
  logic        hop_due;

  assign sample_ready = ring_sample_ready & tracker_sample_ready & ~arm_hold;

  // ===========================================================================
  // Configuration
  // ===========================================================================

  logic        reg_write;
  logic [7:0]  reg_address;
  logic [15:0] reg_write_data;
  logic [15:0] reg_read_data;
  logic        coef_write;
  logic [8:0]  coef_address;
  logic [31:0] coef_data;
  logic        coef_ready;
  logic        coef_open;
  logic [1:0]  table_loaded;
  logic [15:0] malformed_count;
  logic        shadow_load;
  logic        enable;
  logic [8:0]  detect_threshold;
  logic [5:0]  recent_threshold;
  logic [15:0] track_gain;
  logic [15:0] track_acquire;
  logic [15:0] track_loss;
  logic [15:0] track_max_symbols;
  logic [7:0]  busy;
  logic [15:0] hop_count;
  logic [31:0] band_power;

  // ===========================================================================
  // Hop control
  // ===========================================================================

  logic        frame_start;
  logic        frame_busy;
  logic        frame_done;
  logic        quantize_start;
  logic        quantize_done;
  logic        row_skip;
  logic        history_clear;
  logic        search_start;
  logic [15:0] search_remaining;
  logic        search_done;
  logic        alloc_done;
  logic [26:0] hop_number;
  logic        release_all;
  logic        flush;

  // ===========================================================================
  // Records
  // ===========================================================================

  logic        reply_valid;
  logic [31:0] reply_data;
  logic        reply_last;
  logic        reply_ready;
  logic        alloc_valid;
  logic [31:0] alloc_data;
  logic        alloc_last;
  logic        alloc_ready;
  logic        track_valid;
  logic [31:0] track_data;
  logic        track_last;
  logic        track_ready;
  logic        fifo_write;
  logic [32:0] fifo_data;
  logic        fifo_full;
  logic        fifo_drop;
  logic [7:0]  dropped_count;
  logic        dropped_clear;

  // ===========================================================================
  // Input and control
  // ===========================================================================

  stream_parser u_stream_parser (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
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

  control_registers u_control_registers (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_read_data     (reg_read_data),
    .table_loaded      (table_loaded),
    .malformed_count   (malformed_count),
    .busy              (busy),
    .hop_count         (hop_count),
    .band_power        (band_power),
    .shadow_load       (shadow_load),
    .enable            (enable),
    .detect_threshold  (detect_threshold),
    .recent_threshold  (recent_threshold),
    .track_gain        (track_gain),
    .track_acquire     (track_acquire),
    .track_loss        (track_loss),
    .track_max_symbols (track_max_symbols)
  );

  hop_sequencer #(
    .FRAME_SIDE_CYCLES (FRAME_SIDE_CYCLES)
  ) u_hop_sequencer (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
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
    .flush            (flush),
    .shadow_load      (shadow_load)
  );

  // ===========================================================================
  // Frame side
  // ===========================================================================

  logic        ring_hold;
  logic        ring_read;
  logic [8:0]  ring_word;
  logic [63:0] ring_data;
  logic        load_busy;
  logic        load_done;
  logic        window_read;
  logic [7:0]  window_word;
  logic [31:0] twiddle_data;
  logic        load_valid;
  logic [15:0] load_sample_i;
  logic [15:0] load_sample_q;
  logic [15:0] load_window;
  logic        load_write;
  logic [8:0]  load_address;
  logic [63:0] load_data;
  logic        quant_busy;
  logic        quant_read;
  logic [8:0]  quant_address;
  logic        quant_valid;
  logic [15:0] quant_real;
  logic [15:0] quant_imag;
  logic [63:0] frame_data;
  logic [31:0] product0;
  logic [31:0] product1;

  input_ring u_input_ring (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .enable            (enable),
    .sample_valid      (sample_valid),
    .sample_data       (sample_data),
    .ring_sample_ready (ring_sample_ready),
    .sample_index      (sample_index),
    .hop_accept        (hop_accept),
    .hop_due           (hop_due),
    .ring_hold         (ring_hold),
    .ring_read         (ring_read),
    .ring_word         (ring_word),
    .ring_data         (ring_data)
  );

  frame_loader u_frame_loader (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .frame_start   (frame_start),
    .ring_hold     (ring_hold),
    .ring_read     (ring_read),
    .ring_word     (ring_word),
    .ring_data     (ring_data),
    .load_busy     (load_busy),
    .load_done     (load_done),
    .window_read   (window_read),
    .window_word   (window_word),
    .twiddle_data  (twiddle_data),
    .load_valid    (load_valid),
    .load_sample_i (load_sample_i),
    .load_sample_q (load_sample_q),
    .load_window   (load_window),
    .product0      (product0),
    .product1      (product1),
    .load_write    (load_write),
    .load_address  (load_address),
    .load_data     (load_data)
  );

  fft_engine u_fft_engine (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .frame_busy    (frame_busy),
    .frame_done    (frame_done),
    .coef_write    (coef_write),
    .coef_address  (coef_address),
    .coef_data     (coef_data),
    .coef_ready    (coef_ready),
    .load_busy     (load_busy),
    .load_done     (load_done),
    .window_read   (window_read),
    .window_word   (window_word),
    .twiddle_data  (twiddle_data),
    .load_valid    (load_valid),
    .load_sample_i (load_sample_i),
    .load_sample_q (load_sample_q),
    .load_window   (load_window),
    .load_write    (load_write),
    .load_address  (load_address),
    .load_data     (load_data),
    .quant_busy    (quant_busy),
    .quant_read    (quant_read),
    .quant_address (quant_address),
    .quant_valid   (quant_valid),
    .quant_real    (quant_real),
    .quant_imag    (quant_imag),
    .frame_data    (frame_data),
    .product0      (product0),
    .product1      (product1)
  );

  // ===========================================================================
  // History side
  // ===========================================================================

  logic         hist_write;
  logic [5:0]   hist_word;
  logic [63:0]  hist_data;
  logic         history_window_read;
  logic [4:0]   history_window_row;
  logic [5:0]   history_window_word;
  logic [123:0] history_window_data;
  logic         group_valid;
  logic [143:0] group_best;
  logic [79:0]  group_line;
  logic [95:0]  group_recent_base;
  logic [71:0]  group_recent_edge;
  logic         arm_valid;
  logic [2:0]   arm_tracker;
  logic [31:0]  arm_frequency;
  logic [31:0]  arm_drift;
  logic [79:0]  tracker_bin;

  quantizer u_quantizer (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .quantize_start (quantize_start),
    .quantize_done  (quantize_done),
    .history_clear  (history_clear),
    .quant_busy     (quant_busy),
    .quant_read     (quant_read),
    .quant_address  (quant_address),
    .frame_data     (frame_data),
    .quant_valid    (quant_valid),
    .quant_real     (quant_real),
    .quant_imag     (quant_imag),
    .product0       (product0),
    .product1       (product1),
    .mean           (band_power),
    .hist_write     (hist_write),
    .hist_word      (hist_word),
    .hist_data      (hist_data)
  );

  history_store u_history_store (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .hist_write    (hist_write),
    .hist_word     (hist_word),
    .hist_data     (hist_data),
    .quantize_done (quantize_done),
    .row_skip      (row_skip),
    .history_clear (history_clear),
    .window_read   (history_window_read),
    .window_row    (history_window_row),
    .window_word   (history_window_word),
    .window_data   (history_window_data)
  );

  drift_search #(
    .LANES (LANES)
  ) u_drift_search (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .search_start      (search_start),
    .search_remaining  (search_remaining),
    .search_done       (search_done),
    .window_read       (history_window_read),
    .window_row        (history_window_row),
    .window_word       (history_window_word),
    .window_data       (history_window_data),
    .group_valid       (group_valid),
    .group_best        (group_best),
    .group_line        (group_line),
    .group_recent_base (group_recent_base),
    .group_recent_edge (group_recent_edge)
  );

  peak_allocator u_peak_allocator (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .search_start      (search_start),
    .search_done       (search_done),
    .row_skip          (row_skip),
    .hop_number        (hop_number),
    .detect_threshold  (detect_threshold),
    .recent_threshold  (recent_threshold),
    .group_valid       (group_valid),
    .group_best        (group_best),
    .group_line        (group_line),
    .group_recent_base (group_recent_base),
    .group_recent_edge (group_recent_edge),
    .busy              (busy),
    .tracker_bin       (tracker_bin),
    .sample_index      (sample_index),
    .flush             (flush),
    .release_all       (release_all),
    .arm_valid         (arm_valid),
    .arm_tracker       (arm_tracker),
    .arm_frequency     (arm_frequency),
    .arm_drift         (arm_drift),
    .arm_hold          (arm_hold),
    .alloc_valid       (alloc_valid),
    .alloc_data        (alloc_data),
    .alloc_last        (alloc_last),
    .alloc_ready       (alloc_ready),
    .dropped_count     (dropped_count),
    .dropped_clear     (dropped_clear),
    .alloc_done        (alloc_done)
  );

  // ===========================================================================
  // Trackers
  // ===========================================================================

  tracker_bank u_tracker_bank (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .sample_valid         (sample_valid),
    .sample_data          (sample_data),
    .tracker_sample_ready (tracker_sample_ready),
    .track_gain           (track_gain),
    .track_acquire        (track_acquire),
    .track_loss           (track_loss),
    .track_max_symbols    (track_max_symbols),
    .arm_valid            (arm_valid),
    .arm_tracker          (arm_tracker),
    .arm_frequency        (arm_frequency),
    .arm_drift            (arm_drift),
    .release_all          (release_all),
    .flush                (flush),
    .busy                 (busy),
    .tracker_bin          (tracker_bin),
    .track_valid          (track_valid),
    .track_data           (track_data),
    .track_last           (track_last),
    .track_ready          (track_ready)
  );

  // ===========================================================================
  // Output
  // ===========================================================================

  output_arbiter u_output_arbiter (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .reply_valid   (reply_valid),
    .reply_data    (reply_data),
    .reply_last    (reply_last),
    .reply_ready   (reply_ready),
    .alloc_valid   (alloc_valid),
    .alloc_data    (alloc_data),
    .alloc_last    (alloc_last),
    .alloc_ready   (alloc_ready),
    .track_valid   (track_valid),
    .track_data    (track_data),
    .track_last    (track_last),
    .track_ready   (track_ready),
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
    .scan_en       (scan_en),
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

endmodule
