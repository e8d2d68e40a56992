// ============================================================================
// prase_ltm_tb.sv
// Self-checking top-level testbench of prase_ltm
// ============================================================================

module prase_ltm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int BEAT_DEPTH    = 1 << 18;
  localparam int TABLE_DEPTH   = 256;
  localparam int WINDOW_DEPTH  = 21;
  localparam int QUEUE_DEPTH   = 4;
  localparam int LATENCY_LIMIT = 14;
  localparam int PIPE_LATENCY  = 11;
  localparam int ERROR_LIMIT   = 10;
  localparam int IDLE_SETTLE   = 16;
  localparam int RESET_ROUNDS  = 24;
  localparam int LONG_STALL    = 100;
  localparam int BURST_BEFORE  = 4;
  localparam int BURST_AFTER   = 6;

  localparam logic [1:0] CODE_PIXEL    = 2'b00;
  localparam logic [1:0] CODE_START    = 2'b01;
  localparam logic [1:0] CODE_CONFIG   = 2'b10;
  localparam logic [1:0] CODE_RESERVED = 2'b11;

  localparam logic [2:0] MARK_START    = 3'b001;
  localparam logic [2:0] MARK_CONFIG   = 3'b010;
  localparam logic [2:0] MARK_NO_GAP   = 3'b100;

  typedef enum int {
    IDLE,
    FRAME,
    FILL,
    FLUSH
  } sequencer_state_t;

  // Slot as it travels from the slot register to the window
  typedef struct packed {
    logic        valid;
    logic        sum;
    logic        first;
    logic        last;
    logic [15:0] column;
    logic [15:0] row;
    logic [31:0] issued;
  } slot_t;

  // Output pixel from E0 to the m_axis_ register
  typedef struct packed {
    logic [31:0] serial;
    logic [15:0] column;
    logic [15:0] row;
    logic [31:0] issued;
    logic [31:0] shifted;
    logic [31:0] e0;
  } pixel_t;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk           = 1'b0;
  logic        rst_n         = 1'b0;
  logic [35:0] s_axis_tdata  = '0;
  logic [1:0]  s_axis_tuser  = '0;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [35:0] m_axis_tdata;
  logic [1:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        scan_en       = 1'b0;
  logic [7:0]  scan_in       = '0;
  logic [7:0]  scan_out;
  logic [3:0]  status_error;
  logic        status_idle;

  prase_ltm dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .status_error  (status_error),
    .status_idle   (status_idle)
  );

  // ==========================================================================
  // Run settings and case files
  // ==========================================================================

  string       test_name = "workload";
  string       case_name = "";
  int          seed      = 1;
  real         period_ns = 1.0;

  logic [39:0] stim_beats   [BEAT_DEPTH];
  int          beat_column  [BEAT_DEPTH];
  logic [2:0]  beat_mark    [BEAT_DEPTH];
  logic [39:0] expect_beats [BEAT_DEPTH];
  logic [31:0] case_info    [TABLE_DEPTH];
  logic [31:0] error_steps  [TABLE_DEPTH];

  int          stim_count    = 0;
  int          expect_count  = 0;
  int          frame_count   = 0;
  int          step_count    = 0;
  int          frame_width   [TABLE_DEPTH];
  int          frame_height  [TABLE_DEPTH];
  int          frame_first   [TABLE_DEPTH];
  logic [3:0]  final_error   = '0;

  int          htaps         = 13;
  int          half          = 6;
  int          credit_total  = 30;
  int          round_trip    = 28;

  logic [31:0] random_state  = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  int error_total = 0;

  // The run stops at the end of the edge that reaches the limit
  task automatic fail(string message);
    error_total++;
    $display("BENCH FAIL cycle %0d: %s", edge_number - 1, message);
  endtask

  // ==========================================================================
  // Traffic controls
  // ==========================================================================

  // Source
  int          source_next         = 1;
  int          source_limit        = 0;
  bit          source_valid        = 1'b0;
  int          source_gap          = 0;
  int          source_ignore_until = -1;
  int          gap_percent         = 0;
  int          gap_max             = 0;
  int          long_gap_percent    = 0;
  int          script_from         = 0;
  bit          burst_truncation    = 1'b0;

  // Sink
  int          sink_percent        = 100;
  int          sink_stall          = 0;
  bit          sink_wander         = 1'b0;
  int          sink_wander_left    = 0;
  int          long_stall_permille = 0;
  bit          stall_on_events     = 1'b0;
  bit          sink_ready          = 1'b0;
  bit          long_stall_wanted   = 1'b0;

  // Reset
  int          reset_request       = 0;
  bit          reset_offer         = 1'b1;
  int          reset_left          = 6;

  // ==========================================================================
  // Port values
  // ==========================================================================

  // Cycle that just ended
  int          edge_number         = 0;
  int          seen_cycle          = -1;
  logic        seen_rst_n          = 1'b0;
  logic        seen_s_valid        = 1'b0;
  logic        seen_s_ready        = 1'b0;
  logic [38:0] seen_s_beat         = '0;
  logic        seen_m_valid        = 1'b0;
  logic        seen_m_ready        = 1'b0;
  logic [38:0] seen_m_beat         = '0;
  logic [3:0]  seen_error          = '0;
  logic        seen_idle           = 1'b0;

  // Cycle before that
  logic        last_m_valid        = 1'b0;
  logic        last_m_ready        = 1'b0;
  logic [38:0] last_m_beat         = '0;
  logic        last_first_n        = 1'b0;

  // Mid-cycle samples and drives
  logic        sample_s_ready      = 1'b0;
  logic        sample_m_valid      = 1'b0;
  logic [38:0] sample_m_beat       = '0;
  logic [3:0]  sample_error        = '0;
  logic        sample_idle         = 1'b0;
  logic        drive_rst_n         = 1'b0;
  logic        drive_s_valid       = 1'b0;
  logic [38:0] drive_s_beat        = '0;
  logic        drive_m_ready       = 1'b0;

  // ==========================================================================
  // Cycle model state, values of the current cycle
  // ==========================================================================

  // Reset stages
  logic        rst_first_n         = 1'b0;
  logic        rst_unit_n          = 1'b0;

  // Input register, queue and ready
  logic        model_ready         = 1'b0;
  int          ready_basis [5];
  logic        input_valid         = 1'b0;
  logic [38:0] input_beat          = '0;
  logic [38:0] queue [QUEUE_DEPTH];
  int          queue_count         = 0;

  // Sequencer
  sequencer_state_t sequencer      = IDLE;
  int          next_column         = 0;
  int          next_row            = 0;
  int          active_width        = 32;
  int          active_height       = 16;
  int          frames_started      = 0;
  bit          packet_open         = 1'b0;
  int          config_taken        = 0;

  // Output credits
  int          credits             = 30;
  logic        return_egress       = 1'b0;
  logic        return_ingress      = 1'b0;

  // Front end and horizontal window
  slot_t       frontend [5];
  slot_t       window [WINDOW_DEPTH];
  int          drain_count         = 0;
  bit          line_started        = 1'b0;

  // Back end and m_axis_ register
  pixel_t      pending [$];
  int          pixel_serial        = 0;
  logic        out_valid           = 1'b0;
  pixel_t      out_pixel           = '0;

  // Events for the stimulus
  bit          event_row0          = 1'b0;
  bit          event_flush         = 1'b0;
  bit          event_fill          = 1'b0;

  // Idle flag and the values it was loaded from
  logic        idle_expected       = 1'b0;
  bit          drained_history [1];
  bit          packet_history  [1];

  // ==========================================================================
  // Run statistics
  // ==========================================================================

  int          output_count        = 0;
  int          output_frame        = -1;
  int          output_in_frame     = 0;
  int          outputs_wanted      = 0;
  int          last_stall_cycle    = -1000000;
  int          latency_checked     = 0;
  int          latency_max         = 0;
  int          latency_max_all     = 0;
  int          pixels_loaded       = 0;
  int          reset_a             = -1;
  int          reset_b             = -1;
  bit          reset_open          = 1'b0;
  bit          await_first_beat    = 1'b0;
  int          resets_done         = 0;
  int          figure_first        = -1;
  int          figure_last         = -1;
  int          figure_frame        = -1;
  int          watchdog_limit      = 1000000;

  // Directed cases
  int          entry_codes [5];
  int          restart_gaps        = 0;
  int          drain_holes         = 0;
  int          long_stall_end      = -1;
  int          recovery_checked    = 0;
  int          recovery_max        = 0;
  int          recovery_source_idle = 0;
  bit          cut_open            = 1'b0;
  bit          cut_full_rate       = 1'b0;
  logic [2:0]  cut_kind            = '0;
  int          cut_cycle           = 0;
  int          cut_behind          = 0;
  int          last_transfer_cycle = -10;
  int          cut_starts          = 0;
  int          cut_configs         = 0;
  int          cut_behind_min      = 1000;
  int          cut_behind_max      = 0;

  // ==========================================================================
  // Clock
  // ==========================================================================

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Case loading
  // ==========================================================================

  task automatic load_case();
    string prefix;
    int    total;

    prefix = {"tests/cases/", case_name};
    stim_beats[0]   = '1;
    expect_beats[0] = '1;
    case_info[0]    = '1;
    for (int i = 0; i < TABLE_DEPTH; i++)
      error_steps[i] = '1;

    $readmemh({prefix, ".stim.hex"}, stim_beats);
    $readmemh({prefix, ".expect.hex"}, expect_beats);
    $readmemh({prefix, ".info.hex"}, case_info);
    if (stim_beats[0] === '1 || expect_beats[0] === '1 || case_info[0] === '1) begin
      $display("BENCH FAIL case %s cannot be read", case_name);
      $finish;
    end

    stim_count   = int'(stim_beats[0]);
    expect_count = int'(expect_beats[0]);
    htaps        = int'(case_info[0]);
    final_error  = case_info[1][3:0];
    frame_count  = int'(case_info[2]);
    if (stim_count >= BEAT_DEPTH || expect_count >= BEAT_DEPTH || frame_count > TABLE_DEPTH / 2 - 2) begin
      $display("BENCH FAIL case %s is larger than the bench holds", case_name);
      $finish;
    end
    if (htaps < 9 || htaps > WINDOW_DEPTH || htaps % 2 == 0) begin
      $display("BENCH FAIL case %s gives HTAPS %0d", case_name, htaps);
      $finish;
    end

    half         = (htaps - 1) / 2;
    credit_total = half + 24;
    round_trip   = half + 22;

    // Frame table and its agreement with the beat files
    total = 0;
    for (int f = 0; f < frame_count; f++) begin
      frame_width[f]  = int'(case_info[3 + 2 * f]);
      frame_height[f] = int'(case_info[4 + 2 * f]);
      frame_first[f]  = total;
      total += frame_width[f] * frame_height[f];
    end
    frame_first[frame_count] = total;
    if (total != expect_count) begin
      $display("BENCH FAIL case %s: frames hold %0d pixels, expected file %0d", case_name, total,
               expect_count);
      $finish;
    end
    total = 0;
    for (int i = 1; i <= stim_count; i++)
      if (stim_beats[i][38:37] == CODE_START)
        total++;
    if (total != frame_count) begin
      $display("BENCH FAIL case %s: %0d start of frame beats for %0d frames", case_name, total,
               frame_count);
      $finish;
    end

    mark_beats();

    if (case_name == "errors") begin
      $readmemh({prefix, ".steps.hex"}, error_steps);
      if (error_steps[0] === '1) begin
        $display("BENCH FAIL case errors has no steps file");
        $finish;
      end
      step_count = int'(error_steps[0]);
    end

    outputs_wanted = expect_count;
    watchdog_limit = 8 * (stim_count + expect_count) + 20000;
    if (test_name == "reset")
      watchdog_limit = watchdog_limit * (RESET_ROUNDS + 1);
  endtask

  // Column of every pixel beat, and the start of frame and configuration beats
  // that end a frame early, with the beats around them
  task automatic mark_beats();
    int         frame_index;
    int         received;
    int         size;
    logic [1:0] code;

    frame_index = -1;
    received    = 0;
    size        = 0;
    for (int i = 0; i < BEAT_DEPTH; i++) begin
      beat_column[i] = -1;
      beat_mark[i]   = '0;
    end

    for (int i = 1; i <= stim_count; i++) begin
      code = stim_beats[i][38:37];
      if (received > 0 && received < size) begin
        if (code == CODE_START)
          beat_mark[i] = MARK_START;
        else if (code == CODE_CONFIG)
          beat_mark[i] = MARK_CONFIG;
      end
      if (code == CODE_START) begin
        frame_index++;
        size           = frame_width[frame_index] * frame_height[frame_index];
        received       = 1;
        beat_column[i] = 0;
      end else if (code == CODE_PIXEL && received > 0 && received < size) begin
        beat_column[i] = received % frame_width[frame_index];
        received++;
      end else if (code == CODE_CONFIG) begin
        received = 0;
      end
    end

    for (int i = 1; i <= stim_count; i++)
      if (beat_mark[i] & (MARK_START | MARK_CONFIG))
        for (int j = (i > BURST_BEFORE ? i - BURST_BEFORE : 1); j <= i + BURST_AFTER; j++)
          beat_mark[j] |= MARK_NO_GAP;
  endtask

  // First beat of the last frame
  function automatic int last_frame_beat();
    for (int i = stim_count; i >= 1; i--)
      if (stim_beats[i][38:37] == CODE_START)
        return i;
    return 0;
  endfunction

  // ==========================================================================
  // Per-edge process
  // ==========================================================================

  always @(posedge clk) begin
    edge_number = edge_number + 1;
    observe_cycle();
    if (edge_number >= 4)
      check_ports();
    account_transfers();
    model_step();
    drive_inputs();
    if (error_total >= ERROR_LIMIT) begin
      $display("BENCH FAIL %0d errors, run stopped", error_total);
      $finish;
    end
    if (edge_number > watchdog_limit) begin
      $display("BENCH FAIL watchdog: %0d cycles, %0d of %0d beats sent, %0d of %0d received",
               edge_number, source_next - 1, stim_count, output_count, expect_count);
      $finish;
    end
  end

  task automatic observe_cycle();
    last_m_valid = seen_m_valid;
    last_m_ready = seen_m_ready;
    last_m_beat  = seen_m_beat;
    last_first_n = rst_first_n;

    seen_cycle   = edge_number - 1;
    seen_rst_n   = rst_n;
    seen_s_valid = s_axis_tvalid;
    seen_s_beat  = {s_axis_tuser, s_axis_tlast, s_axis_tdata};
    seen_m_ready = m_axis_tready;
    seen_s_ready = sample_s_ready;
    seen_m_valid = sample_m_valid;
    seen_m_beat  = sample_m_beat;
    seen_error   = sample_error;
    seen_idle    = sample_idle;
  endtask

  // ==========================================================================
  // Port checks against the model, cycle seen_cycle
  // ==========================================================================

  task automatic check_ports();
    // Known control outputs
    if ($isunknown({seen_s_ready, seen_m_valid, seen_error, seen_idle}))
      fail($sformatf("unknown control output: tready %b tvalid %b error %b idle %b",
                     seen_s_ready, seen_m_valid, seen_error, seen_idle));
    if (seen_m_valid === 1'b1 && $isunknown(seen_m_beat))
      fail("unknown m_axis_ beat while m_axis_tvalid is high");

    // Output protocol
    if (last_m_valid === 1'b1 && last_m_ready === 1'b0 && last_first_n) begin
      if (seen_m_valid !== 1'b1)
        fail("protocol: m_axis_tvalid fell while the sink stalled");
      else if (seen_m_beat !== last_m_beat)
        fail($sformatf("protocol: m_axis_ beat changed while stalled, %010h to %010h",
                       last_m_beat, seen_m_beat));
    end

    // Input ready rule
    if (seen_s_ready !== model_ready)
      fail($sformatf("s_axis_tready %b, expected %b from the cycle before (Q %0d, P %0d, T %0d, reset stages %0d%0d)",
                     seen_s_ready, model_ready, ready_basis[0], ready_basis[1], ready_basis[2], ready_basis[3],
                     ready_basis[4]));

    // Output valid and beat
    if (seen_m_valid !== out_valid) begin
      if (out_valid)
        fail($sformatf("m_axis_tvalid low, expected pixel %s in the m_axis_ register", describe_pixel(out_pixel)));
      else if (pending.size() > 0)
        fail($sformatf("m_axis_tvalid high, next pixel %s may load at edge %0d at the earliest",
                       describe_pixel(pending[0]), pending[0].e0 + PIPE_LATENCY));
      else
        fail("m_axis_tvalid high with no pixel in the model pipeline");
      describe_model();
    end else if (out_valid && seen_m_beat !== expect_beats[1 + out_pixel.serial][38:0]) begin
      fail($sformatf("pixel %s: beat %010h, expected %010h", describe_pixel(out_pixel), seen_m_beat,
                     expect_beats[1 + out_pixel.serial]));
    end

    // Idle flag, registered from the cycle before
    if (seen_idle !== idle_expected)
      fail($sformatf("status_idle %b, expected %b (drained %b, packet open %b in the cycle before)", seen_idle,
                     idle_expected, drained_history[0], packet_history[0]));
  endtask

  function automatic string describe_pixel(pixel_t pixel);
    return $sformatf("%0d (column %0d, row %0d, slot edge %0d, shift edge %0d, E0 edge %0d)", pixel.serial,
                     pixel.column, pixel.row, pixel.issued, pixel.shifted, pixel.e0);
  endfunction

  task automatic describe_model();
    $display("  model: state %s position (%0d, %0d) credits %0d queue %0d input %b ready %b drain %0d",
             sequencer.name(), next_column, next_row, credits, queue_count, input_valid, model_ready,
             drain_count);
    $display("  model: %0d pixels pending, out_valid %b, last stall cycle %0d", pending.size(), out_valid,
             last_stall_cycle);
  endtask

  // ==========================================================================
  // Transfers, cycle seen_cycle
  // ==========================================================================

  task automatic account_transfers();
    bit s_transfer;
    bit m_transfer;
    int frame_index;

    s_transfer = seen_s_valid && seen_s_ready;
    m_transfer = seen_m_valid && seen_m_ready;

    // Reset window from the sampled rst_n
    if (!seen_rst_n && !reset_open) begin
      reset_open = 1'b1;
      reset_a    = edge_number;
      reset_b    = -1;
    end else if (seen_rst_n && reset_open) begin
      reset_open       = 1'b0;
      reset_b          = edge_number;
      await_first_beat = 1'b1;
    end
    if (reset_a >= 0 && seen_cycle >= reset_a + 1 && (reset_open || seen_cycle <= reset_b + 1)) begin
      if (s_transfer)
        fail($sformatf("input handshake while in reset (a = %0d)", reset_a));
      if (m_transfer)
        fail($sformatf("output handshake while in reset (a = %0d)", reset_a));
    end
    if (await_first_beat && !reset_open && seen_s_ready === 1'b1) begin
      await_first_beat = 1'b0;
      if (edge_number > 4 && seen_cycle != reset_b + 2)
        fail($sformatf("s_axis_tready first rose in cycle %0d after reset, expected b + 2 = %0d",
                       seen_cycle, reset_b + 2));
    end

    // Sink stalls
    if (seen_m_valid && !seen_m_ready)
      last_stall_cycle = seen_cycle;

    // Output count and frames
    if (m_transfer && rst_first_n) begin
      if (output_count >= expect_count)
        fail($sformatf("output beat %010h after the last expected beat", seen_m_beat));
      if (seen_m_beat[38:37] == CODE_START) begin
        if (output_frame >= 0 && output_in_frame != frame_width[output_frame] * frame_height[output_frame])
          fail($sformatf("output frame %0d had %0d beats, expected %0d", output_frame, output_in_frame,
                         frame_width[output_frame] * frame_height[output_frame]));
        output_frame++;
        output_in_frame = 0;
      end
      output_in_frame++;
      output_count++;

      // Throughput window on the first 512-wide frame
      frame_index = frame_of(output_count - 1);
      if (figure_frame < 0 && frame_width[frame_index] == 512)
        figure_frame = frame_index;
      if (frame_index == figure_frame) begin
        if (output_count - 1 == frame_first[frame_index])
          figure_first = seen_cycle;
        if (output_count == frame_first[frame_index + 1])
          figure_last = seen_cycle;
      end
    end
  endtask

  function automatic int frame_of(int serial);
    for (int f = 0; f < frame_count; f++)
      if (serial < frame_first[f + 1])
        return f;
    return frame_count - 1;
  endfunction

  // ==========================================================================
  // Cycle model
  // ==========================================================================
  //
  // model_step moves every modelled register from the cycle that just ended to
  // the next one. It reads only the block inputs and its own state, so the
  // outputs that it predicts are compared with the DUT one edge later.

  function automatic slot_t frame_slot(int column, int row, int width, int issued);
    slot_t slot;
    slot        = '0;
    slot.valid  = 1'b1;
    slot.sum    = (row >= 6);
    slot.first  = (column == 0);
    slot.last   = (column == width - 1);
    slot.column = 16'(column);
    slot.row    = 16'(row - 6);
    slot.issued = issued;
    return slot;
  endfunction

  function automatic slot_t flush_slot(int column, int flush_row, int width, int height, int issued);
    slot_t slot;
    slot        = '0;
    slot.valid  = 1'b1;
    slot.sum    = 1'b1;
    slot.first  = (column == 0);
    slot.last   = (column == width - 1);
    slot.column = 16'(column);
    slot.row    = 16'(height - 6 + flush_row);
    slot.issued = issued;
    return slot;
  endfunction

  // Position after a pixel or fill slot, the last one starts the flush
  task automatic advance_frame(bit last_position);
    if (next_row == 0 && next_column == active_width / 4)
      event_row0 = 1'b1;
    if (last_position) begin
      sequencer  = FLUSH;
      next_column = 0;
      next_row    = 0;
    end else if (next_column == active_width - 1) begin
      next_column = 0;
      next_row++;
    end else
      next_column++;
  endtask

  task automatic model_step();
    int          edge_now;
    bit          drained;
    bit          head_valid;
    logic [38:0] head;
    slot_t       issue;
    bit          pop;
    bit          take;
    bit          last_position;
    slot_t       entering;
    bit          shift;
    bit          repeat_shift;
    bit          load;
    bit          free;
    bit          ready_next;
    int          latency;
    int          frame_index;
    pixel_t      centre;

    edge_now   = edge_number;
    drained    = (sequencer == IDLE) && (credits == credit_total) && !out_valid;
    head_valid = (queue_count > 0);
    head       = queue[0];
    issue      = '0;
    pop        = 1'b0;
    event_row0  = 1'b0;
    event_flush = 1'b0;
    event_fill  = 1'b0;

    idle_expected      = rst_unit_n && drained && !packet_open;
    drained_history[0] = drained;
    packet_history[0]  = packet_open;

    // ------------------------------------------------------------------------
    // Sequencer, decided in the cycle before the edge
    // ------------------------------------------------------------------------

    last_position = (next_column == active_width - 1) && (next_row == active_height - 1);
    case (sequencer)
      IDLE: begin
        if (head_valid) begin
          case (head[38:37])
            CODE_START: begin
              if (frames_started >= frame_count) begin
                fail("model: more frames started than the info file lists");
                frames_started = frame_count - 1;
              end
              active_width   = frame_width[frames_started];
              active_height  = frame_height[frames_started];
              frames_started++;
              issue       = frame_slot(0, 0, active_width, edge_now);
              pop         = 1'b1;
              packet_open = 1'b0;
              sequencer   = FRAME;
              next_column  = 1;
              next_row     = 0;
            end
            CODE_PIXEL, CODE_RESERVED: begin
              pop         = 1'b1;
              packet_open = 1'b0;
            end
            default: begin
              if (drained) begin
                pop         = 1'b1;
                packet_open = !head[36];
                config_taken++;
              end
            end
          endcase
        end
      end

      FRAME: begin
        if (head_valid) begin
          case (head[38:37])
            CODE_PIXEL: begin
              if (next_row < 6 || credits > 0) begin
                issue = frame_slot(next_column, next_row, active_width, edge_now);
                pop   = 1'b1;
                advance_frame(last_position);
              end
            end
            CODE_RESERVED:
              pop = 1'b1;
            default: begin
              sequencer  = FILL;
              event_fill = 1'b1;
            end
          endcase
        end
      end

      FILL: begin
        if (next_row < 6 || credits > 0) begin
          issue = frame_slot(next_column, next_row, active_width, edge_now);
          advance_frame(last_position);
        end
      end

      default: begin
        if (credits > 0) begin
          issue = flush_slot(next_column, next_row, active_width, active_height, edge_now);
          if (next_column == 0 && next_row == 0)
            event_flush = 1'b1;
          if (next_column == active_width - 1 && next_row == 5)
            sequencer = IDLE;
          else if (next_column == active_width - 1) begin
            next_column = 0;
            next_row++;
          end else
            next_column++;
        end
      end
    endcase

    // ------------------------------------------------------------------------
    // Output credits, returned through two registers
    // ------------------------------------------------------------------------

    take = issue.valid && issue.sum;
    if (take && credits == 0)
      fail("model: slot issued without a credit");
    credits        = credits - int'(take) + int'(return_ingress);
    return_ingress = return_egress;
    if (credits > credit_total)
      fail($sformatf("model: credit count %0d above %0d", credits, credit_total));

    // ------------------------------------------------------------------------
    // Horizontal window, entry at issue + 5
    // ------------------------------------------------------------------------

    entering     = frontend[4];
    shift        = 1'b0;
    repeat_shift = 1'b0;

    // Line ends with the next line's first two columns back to back, then a
    // cycle with no entry, which a window that drains on empty cycles fills
    // with a hole
    for (int i = 0; i < 4; i++)
      entry_codes[i] = entry_codes[i + 1];
    if (!(entering.valid && entering.sum))
      entry_codes[4] = 0;
    else if (entering.last)
      entry_codes[4] = 1;
    else if (entering.first)
      entry_codes[4] = 2;
    else
      entry_codes[4] = 3 + int'(entering.column);
    if (entry_codes[0] == 1 && entry_codes[1] == 2 && entry_codes[2] == 4 && entry_codes[3] == 0 &&
        entry_codes[4] == 5)
      restart_gaps++;
    if (entry_codes[4] == 0 && drain_count > 0 && line_started)
      drain_holes++;
    if (entering.valid && entering.sum)
      shift = 1'b1;
    else if (drain_count > 0 && !line_started) begin
      shift        = 1'b1;
      repeat_shift = 1'b1;
    end

    if (shift) begin
      for (int i = WINDOW_DEPTH - 1; i > 0; i--)
        window[i] = window[i - 1];
      if (repeat_shift) begin
        window[0] = '0;
        drain_count--;
      end else begin
        window[0] = entering;
        if (entering.last) begin
          drain_count  = half;
          line_started = 1'b0;
        end else begin
          if (entering.first)
            line_started = 1'b1;
          if (drain_count > 0)
            drain_count--;
        end
      end

      // A real column at the centre reaches E0 three edges later
      if (window[half].valid) begin
        centre.serial  = pixel_serial;
        centre.column  = window[half].column;
        centre.row     = window[half].row;
        centre.issued  = window[half].issued;
        centre.shifted = edge_now;
        centre.e0      = edge_now + 3;
        frame_index    = frame_of(pixel_serial);
        if (pixel_serial >= expect_count)
          fail("model: more pixels reach E0 than the expected file holds");
        else if (int'(centre.column) != (pixel_serial - frame_first[frame_index]) % frame_width[frame_index] ||
                 int'(centre.row) != (pixel_serial - frame_first[frame_index]) / frame_width[frame_index])
          fail($sformatf("model: window order, pixel %s out of raster order", describe_pixel(centre)));
        pending.push_back(centre);
        pixel_serial++;
      end
    end

    // ------------------------------------------------------------------------
    // m_axis_ register, first free edge at or after E0 + 11
    // ------------------------------------------------------------------------

    load = 1'b0;
    if (!rst_first_n) begin
      out_valid = 1'b0;
    end else begin
      free = !out_valid || seen_m_ready;
      if (free && pending.size() > 0 && int'(pending[0].e0) + PIPE_LATENCY <= edge_now) begin
        load      = 1'b1;
        out_pixel = pending.pop_front();
        out_valid = 1'b1;
      end else if (out_valid && seen_m_ready) begin
        out_valid = 1'b0;
      end
    end
    return_egress = load;

    if (load) begin
      latency = edge_now - int'(out_pixel.e0);
      pixels_loaded++;
      if (latency > latency_max_all)
        latency_max_all = latency;
      if (long_stall_end >= 0 && last_stall_cycle < long_stall_end &&
          int'(out_pixel.e0) + 10 >= long_stall_end + round_trip) begin
        recovery_checked++;
        if (latency > recovery_max)
          recovery_max = latency;
      end

      // Exempt after a stall that ended within one round trip of the FIFO write
      if (last_stall_cycle < int'(out_pixel.e0) + 10 - round_trip) begin
        latency_checked++;
        if (latency > latency_max)
          latency_max = latency;
        if (latency > LATENCY_LIMIT)
          fail($sformatf("E0 to port latency %0d for pixel %s, limit %0d", latency, describe_pixel(out_pixel),
                         LATENCY_LIMIT));
      end
    end

    // ------------------------------------------------------------------------
    // Front end, slot register to F4
    // ------------------------------------------------------------------------

    for (int i = 4; i > 0; i--)
      frontend[i] = frontend[i - 1];
    frontend[0] = issue;

    // ------------------------------------------------------------------------
    // Input register, queue and ready
    // ------------------------------------------------------------------------

    ready_next = rst_first_n && rst_unit_n && (queue_count + int'(input_valid) + int'(model_ready) + 1 <= QUEUE_DEPTH);
    ready_basis = '{queue_count, int'(input_valid), int'(model_ready), int'(rst_first_n), int'(rst_unit_n)};
    if (pop) begin
      for (int i = 0; i < QUEUE_DEPTH - 1; i++)
        queue[i] = queue[i + 1];
      queue_count--;
    end
    if (input_valid) begin
      if (queue_count >= QUEUE_DEPTH)
        fail("model: input queue overflow");
      else begin
        queue[queue_count] = input_beat;
        queue_count++;
      end
    end
    input_valid = seen_s_valid && seen_s_ready;
    input_beat  = seen_s_beat;
    model_ready = ready_next;

    // ------------------------------------------------------------------------
    // Reset, stage one clears the port valids and stage two the rest
    // ------------------------------------------------------------------------

    if (!rst_unit_n)
      clear_model();
    rst_unit_n  = rst_first_n;
    rst_first_n = seen_rst_n;
  endtask

  task automatic clear_model();
    input_valid    = 1'b0;
    queue_count    = 0;
    sequencer      = IDLE;
    next_column     = 0;
    next_row        = 0;
    frames_started = 0;
    packet_open    = 1'b0;
    config_taken   = 0;
    credits        = credit_total;
    return_egress  = 1'b0;
    return_ingress = 1'b0;
    for (int i = 0; i < 5; i++)
      frontend[i] = '0;
    for (int i = 0; i < WINDOW_DEPTH; i++)
      window[i] = '0;
    drain_count    = 0;
    line_started   = 1'b0;
    pending.delete();
    pixel_serial   = 0;
    out_valid      = 1'b0;
    output_count   = 0;
    output_frame   = -1;
    output_in_frame = 0;
  endtask

  // ==========================================================================
  // Stimulus for the next cycle
  // ==========================================================================

  task automatic drive_inputs();
    logic [39:0] beat;
    bit          transfer;

    // Source, a beat is held until it transfers and gaps come only between beats
    transfer = seen_s_valid && seen_s_ready && seen_cycle > source_ignore_until && source_valid;
    watch_cut(transfer, source_next);
    if (transfer) begin
      source_next++;
      source_valid = 1'b0;
      if (chance(long_gap_percent))
        source_gap = random_range(10, 60);
      else if (chance(gap_percent))
        source_gap = random_range(1, gap_max);
      else
        source_gap = 0;

      // Scripted frame: a one-cycle gap after column 1 and none elsewhere
      if (script_from > 0 && source_next - 1 >= script_from)
        source_gap = (beat_column[source_next - 1] == 1) ? 1 : 0;
      else if (burst_truncation && (beat_mark[source_next] & MARK_NO_GAP))
        source_gap = 0;
    end

    // The case starts again after a reset. Beats that transfer in the first
    // two cycles of rst_n low are lost, and none may transfer after them.
    if (reset_request > 0) begin
      reset_left          = reset_request;
      reset_request       = 0;
      source_next         = 1;
      source_gap          = 0;
      source_ignore_until = edge_number + reset_left + 2;
    end
    if (reset_left > 0) begin
      source_valid = reset_offer && (source_limit >= 1);
    end else if (!source_valid) begin
      if (source_gap > 0)
        source_gap--;
      else if (source_next <= source_limit)
        source_valid = 1'b1;
    end

    // Sink
    if (stall_on_events && (event_row0 || event_flush || event_fill))
      sink_stall = random_range(100, 200);
    if (sink_wander) begin
      if (sink_wander_left <= 0) begin
        sink_wander_left = random_range(100, 1500);
        case (random_range(0, 4))
          0:       sink_percent = 100;
          1:       sink_percent = 90;
          2:       sink_percent = 60;
          3:       sink_percent = 30;
          default: sink_percent = 75;
        endcase
      end
      sink_wander_left--;
    end
    if (sink_stall == 0 && long_stall_permille > 0 && int'(random_word() % 1000) < long_stall_permille)
      sink_stall = random_range(20, 200);

    // One long stall while row 1 of the first 512-wide frame leaves
    if (long_stall_wanted && long_stall_end < 0 && sequencer == FRAME && active_width == 512 &&
        next_row == 7 && next_column >= 256) begin
      sink_stall     = LONG_STALL;
      long_stall_end = edge_number + LONG_STALL;
    end
    if (long_stall_end >= 0 && edge_number >= long_stall_end && last_stall_cycle < long_stall_end &&
        source_next <= source_limit && !source_valid)
      recovery_source_idle++;
    if (sink_stall > 0) begin
      sink_ready = 1'b0;
      sink_stall--;
    end else
      sink_ready = chance(sink_percent);

    // Applied in mid-cycle
    if (source_valid)
      beat = stim_beats[source_next];
    else
      beat = {1'b0, random_word() % 4 == 0 ? 2'b11 : 2'b00, 1'(random_word()), 4'(random_word()), random_word()};
    drive_s_valid = source_valid;
    drive_s_beat  = beat[38:0];
    drive_m_ready = sink_ready;
    if (reset_left > 0) begin
      drive_rst_n = 1'b0;
      reset_left--;
    end else
      drive_rst_n = 1'b1;
  endtask

  // Beats taken behind a start of frame or configuration beat that ends a
  // frame, until s_axis_tready falls
  task automatic watch_cut(bit transfer, int beat);
    string kind;
    string rate;

    if (cut_open) begin
      if (transfer) begin
        cut_behind++;
        if (cut_behind == 1 && seen_cycle != cut_cycle + 1)
          cut_full_rate = 1'b0;
      end else if (!seen_s_ready) begin
        cut_open = 1'b0;
        kind = (cut_kind == MARK_START) ? "start of frame" : "configuration";
        rate = cut_full_rate ? "at full rate" : "not at full rate";
        $display("truncation: %s beat in cycle %0d, %s, %0d beats taken behind it", kind, cut_cycle, rate,
                 cut_behind);
        if (cut_full_rate && cut_behind > 0) begin
          if (cut_kind == MARK_START)
            cut_starts++;
          else
            cut_configs++;
          if (cut_behind < cut_behind_min)
            cut_behind_min = cut_behind;
          if (cut_behind > cut_behind_max)
            cut_behind_max = cut_behind;
        end
      end
    end
    if (transfer && (beat_mark[beat] & (MARK_START | MARK_CONFIG))) begin
      cut_open      = 1'b1;
      cut_kind      = beat_mark[beat] & (MARK_START | MARK_CONFIG);
      cut_cycle     = seen_cycle;
      cut_behind    = 0;
      cut_full_rate = (last_transfer_cycle == seen_cycle - 1);
    end
    if (transfer)
      last_transfer_cycle = seen_cycle;
  endtask

  // Outputs are sampled and inputs applied in mid-cycle, clear of every clock edge
  always @(negedge clk) begin
    sample_s_ready = s_axis_tready;
    sample_m_valid = m_axis_tvalid;
    sample_m_beat  = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    sample_error   = status_error;
    sample_idle    = status_idle;

    rst_n          = drive_rst_n;
    s_axis_tvalid  = drive_s_valid;
    s_axis_tuser   = drive_s_beat[38:37];
    s_axis_tlast   = drive_s_beat[36];
    s_axis_tdata   = drive_s_beat[35:0];
    m_axis_tready  = drive_m_ready;
  end

  // ==========================================================================
  // Test sequences
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit model_quiet();
    return sequencer == IDLE && credits == credit_total && !out_valid && queue_count == 0 && !input_valid &&
           !source_valid && source_next > source_limit && reset_left == 0 && pending.size() == 0;
  endfunction

  // Waits until every beat up to the limit has been taken and the block is idle
  task automatic wait_idle(string where);
    int steady;
    int waited;
    steady = 0;
    waited = 0;
    while (steady < IDLE_SETTLE) begin
      @(negedge clk);
      waited++;
      if (model_quiet() && status_idle === 1'b1)
        steady++;
      else
        steady = 0;
      if (waited > 4 * (stim_count + expect_count) + 20000) begin
        fail($sformatf("block not idle %s: status_idle %b, %0d of %0d beats sent", where, status_idle,
                       source_next - 1, source_limit));
        describe_model();
        $finish;
      end
    end
  endtask

  task automatic send_all();
    source_limit = stim_count;
    wait_idle("after the case");
  endtask

  // Frame position of the sequencer counted in slots
  function automatic int frame_slots();
    return next_row * active_width + next_column;
  endfunction

  task automatic wait_until_phase(int phase, int target);
    int waited;
    waited = 0;
    forever begin
      @(negedge clk);
      waited++;
      case (phase)
        0: if (packet_open && config_taken >= target) break;
        1: if (sequencer == FRAME && next_row < 6 && frame_slots() >= target) break;
        2: if (sequencer == FRAME && next_row >= 6 && frame_slots() >= target) break;
        3: if (sequencer == FLUSH && frame_slots() >= target) break;
        4: if (sequencer == IDLE && frames_started > 0 && credits < credit_total) break;
        5: if (model_quiet() && output_count == expect_count) break;
        6: if (sequencer == FRAME && next_row >= 8) break;
        default: if (waited >= target) break;
      endcase
      if (waited > 50000) begin
        fail($sformatf("reset phase %0d never reached", phase));
        $finish;
      end
    end
  endtask

  task automatic test_reset();
    string names [8];
    int    target;
    int    width;
    int    height;
    int    stalled;
    int    phase;

    names = '{"configuration packet", "rows 0 to 5", "later rows", "flush", "drain", "idle", "sink stalled",
              "random start"};
    width  = frame_width[0];
    height = frame_height[0];

    for (int round = 0; round < RESET_ROUNDS; round++) begin
      phase = round % 8;
      source_limit = stim_count;
      case (phase)
        0:       target = random_range(1, 60);
        1:       target = random_range(1, 6 * width - 1);
        2:       target = random_range(6 * width, width * height - 1);
        3:       target = random_range(0, 6 * width - 1);
        7:       target = random_range(1, 900);
        default: target = 0;
      endcase
      wait_until_phase(phase, target);
      if (phase == 4)
        wait_cycles(random_range(0, 4));
      if (phase == 5)
        wait_cycles(random_range(0, 20));
      if (phase == 6) begin
        sink_stall = 100000;
        stalled    = 0;
        while (stalled < 40) begin
          @(negedge clk);
          if (out_valid && !model_ready)
            stalled++;
        end
      end

      $display("reset %0d in %s at cycle %0d: state %s position (%0d, %0d), credits %0d, %0d beats sent",
               round, names[phase], edge_number, sequencer.name(), next_column, next_row, credits, source_next - 1);
      reset_offer   = round % 2 == 0;
      reset_request = phase == 7 ? random_range(2, 5) : 2;
      wait_cycles(reset_request + 4);
      sink_stall = 0;
      resets_done++;
    end

    send_all();
  endtask

  // Stops after each packet that follows a frame, so that the block must drain
  // the frame with no further pixels before it takes the packet
  task automatic test_config();
    bit after_pixels;
    int pauses;
    after_pixels = 1'b0;
    pauses       = 0;
    for (int i = 1; i <= stim_count; i++) begin
      if (stim_beats[i][38:37] != CODE_CONFIG)
        after_pixels = 1'b1;
      else if (after_pixels && (i == stim_count || stim_beats[i + 1][38:37] != CODE_CONFIG)) begin
        after_pixels = 1'b0;
        source_limit = i;
        wait_idle($sformatf("after the packet ending at beat %0d", i));
        pauses++;
      end
    end
    $display("config: idle after %0d packets that followed a frame", pauses);
    send_all();
  endtask

  task automatic test_errors();
    int last_beat;
    for (int step = 0; step < step_count; step++) begin
      last_beat    = int'(error_steps[1 + step][31:4]);
      source_limit = last_beat + 1;
      wait_idle($sformatf("after error segment %0d", step));
      wait_cycles(4);
      if (status_error !== error_steps[1 + step][3:0])
        fail($sformatf("status_error %b after segment %0d (beats to %0d), expected %b", status_error, step,
                       last_beat, error_steps[1 + step][3:0]));
      else
        $display("segment %0d: status_error %b", step, status_error);
    end
    send_all();

    // Reset clears the flags
    if (status_error !== final_error)
      fail($sformatf("status_error %b before the reset, expected %b", status_error, final_error));
    if (output_count != expect_count)
      fail($sformatf("%0d output beats, expected %0d", output_count, expect_count));
    source_limit  = 0;
    reset_request = 2;
    wait_cycles(6);
    if (status_error !== 4'b0000)
      fail($sformatf("status_error %b after reset, expected 0000", status_error));
    final_error    = 4'b0000;
    outputs_wanted = 0;
    wait_idle("after the reset");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    for (int i = 0; i < 5; i++)
      frontend[i] = '0;
    for (int i = 0; i < WINDOW_DEPTH; i++)
      window[i] = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++)
      queue[i] = '0;
    drained_history[0] = 1'b0;
    packet_history[0]  = 1'b0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    case_name = test_name;
    void'($value$plusargs("case=%s", case_name));
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1234_5678;
    if (random_state == 0)
      random_state = 32'h1;

    load_case();
    $display("run %s: case %s, seed %0d, HTAPS %0d, %0d beats in, %0d out, %0d frames, period %0.3f ns",
             test_name, case_name, seed, htaps, stim_count, expect_count, frame_count, period_ns);

    case (test_name)
      "workload": ;
      "backpressure": begin
        gap_percent         = 30;
        gap_max             = 3;
        long_gap_percent    = 1;
        sink_wander         = 1'b1;
        long_stall_permille = 2;
      end
      "gaps": begin
        gap_percent = 70;
        gap_max     = 3;
        script_from = last_frame_beat();
      end
      "stalls": begin
        stall_on_events   = 1'b1;
        long_stall_wanted = 1'b1;
      end
      "config", "fullscale", "geometry": begin
        gap_percent = 10;
        gap_max     = 3;
      end
      "truncate": begin
        gap_percent         = 20;
        gap_max             = 3;
        sink_wander         = 1'b1;
        long_stall_permille = 1;
        burst_truncation    = 1'b1;
      end
      "errors": begin
        gap_percent = 10;
        gap_max     = 2;
      end
      "reset": begin
        gap_percent  = 20;
        gap_max      = 3;
        sink_percent = 85;
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase

    // Power-up reset from the first edge
    wait (reset_left == 0);
    wait_cycles(2);

    case (test_name)
      "errors": test_errors();
      "reset":  test_reset();
      "config": test_config();
      default:  send_all();
    endcase

    finish_run();
  end

  task automatic finish_run();
    // Sink ready, nothing more may leave
    sink_wander     = 1'b0;
    stall_on_events = 1'b0;
    sink_stall      = 0;
    sink_percent    = 100;
    wait_cycles(2 * round_trip + 50);
    if (output_count != outputs_wanted)
      fail($sformatf("%0d output beats, expected %0d", output_count, outputs_wanted));
    if (output_frame >= 0 && output_in_frame != frame_width[output_frame] * frame_height[output_frame])
      fail($sformatf("last output frame had %0d beats, expected %0d", output_in_frame,
                     frame_width[output_frame] * frame_height[output_frame]));
    if (status_idle !== 1'b1)
      fail("status_idle low at the end");
    if (status_error !== final_error)
      fail($sformatf("status_error %b at the end, expected %b", status_error, final_error));

    if (test_name == "workload") begin
      if (figure_frame >= 0 && figure_first >= 0 && figure_last >= figure_first)
        $display("FIGURE pixels_per_kcycle %0.3f", 1000.0 * real'(frame_width[figure_frame] *
                 frame_height[figure_frame]) / real'(figure_last - figure_first + 1));
      else
        fail("no 512-wide output frame to measure");
    end
    $display("FIGURE cycles %0d", edge_number);
    $display("latency: %0d pixels loaded, %0d checked against %0d cycles, max %0d checked, max %0d overall",
             pixels_loaded, latency_checked, LATENCY_LIMIT, latency_max, latency_max_all);
    if (test_name == "reset")
      $display("resets: %0d", resets_done);
    $display("window: %0d line starts with a gap after column 1, %0d empty cycles with a drain pending",
             restart_gaps, drain_holes);
    if (long_stall_end >= 0)
      $display("recovery: %0d-cycle stall ended at cycle %0d, %0d pixels from %0d cycles later, %s",
               LONG_STALL, long_stall_end, recovery_checked, round_trip,
               $sformatf("max latency %0d, %0d source gaps", recovery_max, recovery_source_idle));
    $display("truncation at full rate: %0d start of frame, %0d configuration, %0d to %0d beats taken behind",
             cut_starts, cut_configs, cut_starts + cut_configs > 0 ? cut_behind_min : 0, cut_behind_max);

    // Directed cases that the run exists for
    if (test_name == "gaps" && restart_gaps < frame_height[frame_count - 1] - 7)
      fail($sformatf("%0d line starts with a gap after column 1, expected %0d", restart_gaps,
                     frame_height[frame_count - 1] - 7));
    if (test_name == "stalls" && long_stall_end < 0)
      fail("no long stall, the run has no 512-wide frame");
    else if (test_name == "stalls" && (recovery_checked == 0 || recovery_source_idle != 0))
      fail($sformatf("long stall: %0d pixels checked after it, %0d source gaps", recovery_checked,
                     recovery_source_idle));
    if (test_name == "truncate" && (cut_starts == 0 || cut_configs == 0))
      fail($sformatf("truncation at full rate: %0d start of frame, %0d configuration", cut_starts, cut_configs));
    if (error_total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_total);
    $finish;
  endtask

endmodule
