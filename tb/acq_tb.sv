// ============================================================================
// acq_tb.sv : self-checking top-level testbench of acq_top
// ============================================================================

`timescale 1ns/1ps

module acq_tb;

  import acq_pkg::WINDOWS;

  // ---------------------------------------------------------------- constants
  localparam int SAMPLES_PER_MS    = 4092;
  localparam int FIRST_STROBE_EDGE = 100;
  localparam int STROBE_SPACING    = 29;
  localparam int FAST_SPACING      = 2;
  localparam int FABRIC_RELEASE    = 15;
  localparam int CORE_RELEASE      = 20;
  localparam int RESET_DELAY       = 5;
  localparam int TREADY_RISE_EDGE  = 6;
  localparam int CORE_SETTLE_EDGES = 100;
  localparam int WATCHDOG_CYCLES   = 20000;
  localparam int CORE_LOW_PS       = 4213;
  localparam int CORE_HIGH_PS      = 4214;
  localparam int FABRIC_LOW_PS     = 6666;
  localparam int FABRIC_HIGH_PS    = 6667;

  localparam int SAMPLE_CAPACITY   = 1 << 20;
  localparam int EVENT_CAPACITY    = 1 << 17;
  localparam int BEAT_CAPACITY     = 1 << 16;
  localparam int CONTROL_CAPACITY  = 1 << 12;
  localparam int MODIFIER_CAPACITY = 1 << 16;
  localparam int RESULT_CAPACITY   = 1 << 16;
  localparam int STATUS_CAPACITY   = 1 << 14;
  localparam int PACKET_CAPACITY   = 16;
  localparam int DESCRIPTOR_BEATS  = 7;

  localparam logic [31:0] ABORT_BEAT      = 32'hF000_0000;
  localparam logic [31:0] CORE_RESET_FLAG = 32'h0001_0000;

  localparam logic [7:0] KIND_BEAT         = 8'h01;
  localparam logic [7:0] KIND_LAST_BEAT    = 8'h02;
  localparam logic [7:0] KIND_CORE_RESET   = 8'h10;
  localparam logic [7:0] KIND_FABRIC_RESET = 8'h11;
  localparam logic [7:0] KIND_STALL        = 8'h20;
  localparam logic [7:0] KIND_REMOVE       = 8'h30;
  localparam logic [7:0] KIND_EARLY        = 8'h31;
  localparam logic [7:0] KIND_FAST         = 8'h32;
  localparam logic [7:0] KIND_END          = 8'hFF;

  // ---------------------------------------------------------------- design
  logic        clk_core      = 1'b0;
  logic        rst_core_n    = 1'b1;
  logic [1:0]  smp_i         = 2'b00;
  logic [1:0]  smp_q         = 2'b00;
  logic        smp_stb       = 1'b0;
  logic        clk_fabric    = 1'b0;
  logic        rst_fabric_n  = 1'b1;
  logic [31:0] s_axis_tdata  = 32'h0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  logic        scan_en       = 1'b0;
  logic [11:0] scan_in       = 12'h0;
  logic [11:0] scan_out;

  acq_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_stb       (smp_stb),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------- verdict
  bit    finished  = 1'b0;
  string test_name = "";

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("ERROR at %0.3f ns in run %s: %s", $realtime, test_name, reason);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // ---------------------------------------------------------------- clocks
  real     period_ns        = 8.427;
  realtime fabric_edge_time = -1.0;

  // The half periods are constants, because with a computed delay here the
  // simulator evaluates every clk_core flop in its active region.
  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.427;
    if (int'(period_ns * 1000.0) != CORE_LOW_PS + CORE_HIGH_PS)
      fail($sformatf("+period_ns=%0.3f, the bench drives clk_core at %0.3f ns only", period_ns,
                     (CORE_LOW_PS + CORE_HIGH_PS) / 1000.0));
    #(CORE_LOW_PS / 1000.0);
    forever begin
      clk_core = 1'b1;
      #(CORE_HIGH_PS / 1000.0);
      clk_core = 1'b0;
      #(CORE_LOW_PS / 1000.0);
    end
  end

  initial begin : fabric_clock
    #(FABRIC_LOW_PS / 1000.0);
    forever begin
      fabric_edge_time = $realtime;
      clk_fabric = 1'b1;
      #(FABRIC_HIGH_PS / 1000.0);
      clk_fabric = 1'b0;
      #(FABRIC_LOW_PS / 1000.0);
    end
  end

  // ---------------------------------------------------------------- vectors
  logic [7:0]  sample_data     [SAMPLE_CAPACITY];
  logic [67:0] event_data      [EVENT_CAPACITY];
  logic [39:0] expected_result [RESULT_CAPACITY];
  logic [39:0] expected_status [STATUS_CAPACITY];
  logic [35:0] status_mask     [STATUS_CAPACITY];
  logic [35:0] expected_count  [5];

  logic [32:0] beat_word       [BEAT_CAPACITY];
  int          beat_strobe     [BEAT_CAPACITY];
  logic [7:0]  control_kind    [CONTROL_CAPACITY];
  int          control_strobe  [CONTROL_CAPACITY];
  int          control_arg     [CONTROL_CAPACITY];
  logic [7:0]  modifier_kind   [MODIFIER_CAPACITY];
  int          modifier_strobe [MODIFIER_CAPACITY];
  int          modifier_arg    [MODIFIER_CAPACITY];

  int beat_count          = 0;
  int control_count       = 0;
  int modifier_count      = 0;
  int sample_count        = 0;
  int end_strobe          = 0;
  int end_edge            = 0;
  int result_beat_count   = 0;
  int status_beat_count   = 0;
  int result_packets_due  = 0;
  int status_packets_due  = 0;
  int aborted_due         = 0;
  int figure_due          = 0;

  // dwell of each (window, tag) pair sent, for the real-time figure
  logic [7:0] dwell_table     [16][256];
  bit         dwell_ambiguous [16][256];
  int         window_results_due [16] = '{default: 0};

  function automatic bit file_present(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // strobe schedule state, shared by the load walk and the sequencer
  int strobe_index   = 0;
  int strobe_edge    = FIRST_STROBE_EDGE;
  bit strobe_removed = 1'b0;
  bit strobe_moved   = 1'b0;
  int modifier_next  = 0;
  int fast_first     = 0;
  int fast_end       = 0;

  task automatic prepare_strobe();
    strobe_removed = 1'b0;
    strobe_moved   = 1'b0;
    while (modifier_next < modifier_count && modifier_strobe[modifier_next] == strobe_index) begin
      case (modifier_kind[modifier_next])
        KIND_REMOVE: strobe_removed = 1'b1;
        KIND_EARLY:  strobe_moved   = 1'b1;
        default: begin
          fast_first = strobe_index;
          fast_end   = strobe_index + modifier_arg[modifier_next];
        end
      endcase
      modifier_next++;
    end
    if (strobe_index > 0)
      strobe_edge += (strobe_index >= fast_first && strobe_index < fast_end) ? FAST_SPACING : STROBE_SPACING;
  endtask

  task automatic rewind_strobes();
    strobe_index  = 0;
    strobe_edge   = FIRST_STROBE_EDGE;
    modifier_next = 0;
    fast_first    = 0;
    fast_end      = 0;
    prepare_strobe();
  endtask

  task automatic load_vectors();
    string folder;
    string name;
    int    previous_strobe;
    int    previous_edge;
    int    packet_start;
    int    count;
    bit    ended;
    logic [7:0]  kind;
    logic [31:0] arg;
    logic [31:0] first;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=<run> plusarg");
      return;
    end
    folder = {"tests/cases/", test_name, "/"};

    // expected counts
    name = {folder, "expected_counts.hex"};
    if (!file_present(name)) begin
      fail({name, " is missing"});
      return;
    end
    for (int i = 0; i < 5; i++)
      expected_count[i] = {4'hF, 32'h0};
    $readmemh(name, expected_count);
    for (int i = 0; i < 4; i++)
      if (expected_count[i][35:32] != 4'h0) begin
        fail({name, " has fewer than 4 lines"});
        return;
      end
    if (expected_count[4][35:32] == 4'h0) begin
      fail({name, " has more than 4 lines"});
      return;
    end
    result_packets_due = int'(expected_count[0][31:0]);
    status_packets_due = int'(expected_count[1][31:0]);
    aborted_due        = int'(expected_count[2][31:0]);
    figure_due         = int'(expected_count[3][31:0]);

    // events
    name = {folder, "events.hex"};
    if (!file_present(name)) begin
      fail({name, " is missing"});
      return;
    end
    for (int i = 0; i < EVENT_CAPACITY; i++)
      event_data[i] = {4'hF, 64'h0};
    $readmemh(name, event_data);
    ended           = 1'b0;
    previous_strobe = 0;
    for (int i = 0; i < EVENT_CAPACITY && !ended; i++) begin
      if (event_data[i][67:64] != 4'h0) begin
        fail({name, " ends without an end-of-run line"});
        return;
      end
      kind = event_data[i][63:56];
      arg  = event_data[i][31:0];
      if (int'(event_data[i][55:32]) < previous_strobe) begin
        fail($sformatf("%s line %0d is out of strobe order", name, i + 1));
        return;
      end
      previous_strobe = int'(event_data[i][55:32]);
      case (kind)
        KIND_BEAT, KIND_LAST_BEAT: begin
          if (beat_count == BEAT_CAPACITY) begin
            fail({name, " holds more beats than the bench can store"});
            return;
          end
          beat_word[beat_count]   = {kind == KIND_LAST_BEAT, arg};
          beat_strobe[beat_count] = previous_strobe;
          beat_count++;
        end
        KIND_CORE_RESET, KIND_FABRIC_RESET, KIND_STALL, KIND_END: begin
          if (kind != KIND_END && arg == 0) begin
            fail($sformatf("%s line %0d has a zero length", name, i + 1));
            return;
          end
          if (control_count == CONTROL_CAPACITY) begin
            fail({name, " holds more control events than the bench can store"});
            return;
          end
          control_kind[control_count]   = kind;
          control_strobe[control_count] = previous_strobe;
          control_arg[control_count]    = int'(arg);
          control_count++;
          if (kind == KIND_END) begin
            ended      = 1'b1;
            end_strobe = previous_strobe;
            if (i + 1 < EVENT_CAPACITY && event_data[i + 1][67:64] == 4'h0) begin
              fail($sformatf("%s continues after the end-of-run line %0d", name, i + 1));
              return;
            end
          end
        end
        KIND_REMOVE, KIND_EARLY, KIND_FAST: begin
          if (kind == KIND_FAST && arg == 0) begin
            fail($sformatf("%s line %0d has a zero length", name, i + 1));
            return;
          end
          modifier_kind[modifier_count]   = kind;
          modifier_strobe[modifier_count] = previous_strobe;
          modifier_arg[modifier_count]    = int'(arg);
          modifier_count++;
        end
        default: begin
          fail($sformatf("%s line %0d has unknown kind %02h", name, i + 1, kind));
          return;
        end
      endcase
    end
    if (!ended) begin
      fail({name, " ends without an end-of-run line"});
      return;
    end

    // strobe schedule walk
    rewind_strobes();
    previous_edge = -STROBE_SPACING;
    while (strobe_index < end_strobe) begin
      if (!strobe_removed) begin
        if (strobe_moved && strobe_edge - 1 - previous_edge < FAST_SPACING) begin
          fail($sformatf("early strobe %0d comes within 2 cycles of the previous one", strobe_index));
          return;
        end
        previous_edge = strobe_moved ? strobe_edge - 1 : strobe_edge;
        sample_count++;
      end
      strobe_index++;
      prepare_strobe();
    end
    end_edge = strobe_edge;
    rewind_strobes();

    // samples
    name = {folder, "samples.hex"};
    if (!file_present(name)) begin
      fail({name, " is missing"});
      return;
    end
    if (sample_count >= SAMPLE_CAPACITY) begin
      fail({name, ": the run needs more samples than the bench can store"});
      return;
    end
    for (int i = 0; i < SAMPLE_CAPACITY; i++)
      sample_data[i] = 8'hFF;
    $readmemh(name, sample_data);
    for (int i = 0; i < sample_count; i++)
      if (sample_data[i][7:4] != 4'h0) begin
        fail($sformatf("%s holds %0d samples or a bad line, the run issues %0d strobes", name, i, sample_count));
        return;
      end

    // expected results
    name = {folder, "expected_results.hex"};
    if (!file_present(name)) begin
      fail({name, " is missing"});
      return;
    end
    for (int i = 0; i < RESULT_CAPACITY; i++)
      expected_result[i] = 40'hFF_0000_0000;
    $readmemh(name, expected_result);
    count        = 0;
    packet_start = 1;
    while (result_beat_count < RESULT_CAPACITY && expected_result[result_beat_count][39:33] == 7'h0) begin
      if (packet_start) begin
        first = expected_result[result_beat_count][31:0];
        window_results_due[first[27:24]]++;
      end
      packet_start = expected_result[result_beat_count][32];
      count += packet_start;
      result_beat_count++;
    end
    if (count != result_packets_due || !packet_start) begin
      fail($sformatf("%s holds %0d whole packets, the counts file declares %0d", name, count, result_packets_due));
      return;
    end

    // expected status
    name = {folder, "expected_status.hex"};
    if (!file_present(name)) begin
      fail({name, " is missing"});
      return;
    end
    for (int i = 0; i < STATUS_CAPACITY; i++)
      expected_status[i] = 40'hFF_0000_0000;
    $readmemh(name, expected_status);
    count        = 0;
    packet_start = 1;
    while (status_beat_count < STATUS_CAPACITY && expected_status[status_beat_count][39:33] == 7'h0) begin
      packet_start = expected_status[status_beat_count][32];
      count += packet_start;
      status_beat_count++;
    end
    if (count != status_packets_due || !packet_start) begin
      fail($sformatf("%s holds %0d whole packets, the counts file declares %0d", name, count, status_packets_due));
      return;
    end

    name = {folder, "expected_status_mask.hex"};
    if (!file_present(name)) begin
      fail({name, " is missing"});
      return;
    end
    for (int i = 0; i < STATUS_CAPACITY; i++)
      status_mask[i] = {4'hF, 32'h0};
    $readmemh(name, status_mask);
    count = 0;
    while (count < STATUS_CAPACITY && status_mask[count][35:32] == 4'h0)
      count++;
    if (count != status_beat_count) begin
      fail($sformatf("%s holds %0d lines, expected_status.hex %0d", name, count, status_beat_count));
      return;
    end

    // descriptor dwells
    for (int w = 0; w < 16; w++)
      for (int t = 0; t < 256; t++) begin
        dwell_table[w][t]     = 8'h0;
        dwell_ambiguous[w][t] = 1'b0;
      end
    packet_start = 0;
    for (int i = 0; i < beat_count; i++)
      if (beat_word[i][32]) begin
        first = beat_word[packet_start][31:0];
        if (i - packet_start + 1 == DESCRIPTOR_BEATS && first[31:28] == 4'h1) begin
          if (dwell_table[first[27:24]][first[23:16]] != 8'h0 && dwell_table[first[27:24]][first[23:16]] != first[15:8])
            dwell_ambiguous[first[27:24]][first[23:16]] = 1'b1;
          dwell_table[first[27:24]][first[23:16]] = first[15:8];
        end
        packet_start = i + 1;
      end

    $display("run %s: %0d strobes to core cycle %0d, %0d s_axis beats, %0d result and %0d status packets due",
             test_name, end_strobe, end_edge, beat_count, result_packets_due, status_packets_due);
  endtask

  initial
    load_vectors();

  // ---------------------------------------------------------------- core-side sequencer
  event    fabric_power_up;
  event    fabric_reset_request;
  bit      fabric_reset_busy     = 1'b1;
  realtime fabric_request_time   = 0.0;
  int      fabric_request_cycles = 0;

  int      core_cycle         = -1;
  int      sample_index       = 0;
  int      control_next       = 0;
  int      strobe_passed      = -1;
  realtime strobe_passed_time = 0.0;
  bit      tready_held        = 1'b0;
  int      tready_release     = 0;
  int      core_reset_edge    = -1;
  int      core_reset_cycles  = 0;
  int      core_release_edge  = -1;
  int      fabric_reset_edge  = -1;
  int      fabric_reset_cycles = 0;
  realtime core_fall_time     = 1.0;
  realtime core_rise_time     = -1.0;
  int      reset_marker       = 1;

  // core reset driver, so that the sequencer holds no delay
  event core_reset_drive;
  logic core_reset_level = 1'b0;
  bit   core_reset_late  = 1'b0;

  // Both resets start high and fall at 1 ns, before the first clock edge,
  // because an asynchronous clear acts only on an edge and a netlist starts
  // from random register values.
  initial begin : core_reset_driver
    #1 rst_core_n = 1'b0;
    forever begin
      @(core_reset_drive);
      if (core_reset_late)
        #2;
      else
        #1;
      rst_core_n = core_reset_level;
    end
  end

  // The design's own assertions are off until core edge FABRIC_RELEASE, while
  // both resets are still low. A netlist starts from random register values,
  // and the tiles take their reset from a registered broadcast, one stage a
  // tile, so for the first edges a tile's reset flag is itself random and its
  // assertions would judge unreset state. By core edge FABRIC_RELEASE the reset
  // has reached every register, and no release has happened yet. The bench's
  // own checks are plain if statements and run throughout.
  initial begin : design_assertions
    $assertoff;
  end

  // strobes counted by the engine since its last core reset
  int core_edges_up      = 0;
  int counted_strobes    = 0;
  int capture_generation = 0;
  bit core_was_low       = 1'b1;

  always @(posedge clk_core) begin : sequencer
    core_cycle++;
    smp_stb <= 1'b0;

    // watchdog on the bench's own clock
    if (core_cycle == end_edge + WATCHDOG_CYCLES)
      fail($sformatf("watchdog: no verdict by core cycle %0d", end_edge + WATCHDOG_CYCLES));

    // power-up releases; the design's assertions count from here (see
    // design_assertions below)
    if (core_cycle == FABRIC_RELEASE) begin
      $asserton;
      -> fabric_power_up;
    end
    if (core_cycle == CORE_RELEASE) begin
      core_reset_level = 1'b1;
      core_reset_late  = 1'b0;
      -> core_reset_drive;
      core_rise_time   = $realtime + 1.0;
    end

    // scheduled resets
    if (core_cycle == core_reset_edge) begin
      core_reset_level  = 1'b0;
      core_reset_late   = 1'b1;
      -> core_reset_drive;
      core_fall_time    = $realtime + 2.0;
      core_release_edge = core_cycle + core_reset_cycles;
      core_reset_edge   = -1;
      reset_marker++;
    end
    else if (core_cycle == core_release_edge) begin
      core_reset_level  = 1'b1;
      core_reset_late   = 1'b1;
      -> core_reset_drive;
      core_rise_time    = $realtime + 2.0;
      core_release_edge = -1;
    end
    if (core_cycle == fabric_reset_edge) begin
      if (fabric_reset_busy)
        fail("the vectors overlap two fabric resets");
      fabric_request_time   = $realtime;
      fabric_request_cycles = fabric_reset_cycles;
      fabric_reset_edge     = -1;
      -> fabric_reset_request;
    end

    // nominal edge of the next strobe
    if (core_cycle == strobe_edge) begin
      if (tready_held && strobe_index >= tready_release) begin
        m_axis_tready <= 1'b1;
        tready_held    = 1'b0;
      end
      while (control_next < control_count && control_strobe[control_next] == strobe_index) begin
        case (control_kind[control_next])
          KIND_CORE_RESET: begin
            if (core_reset_edge >= 0 || core_release_edge >= 0)
              fail("the vectors overlap two core resets");
            core_reset_edge   = core_cycle + RESET_DELAY;
            core_reset_cycles = control_arg[control_next];
          end
          KIND_FABRIC_RESET: begin
            if (fabric_reset_edge >= 0)
              fail("the vectors overlap two fabric resets");
            fabric_reset_edge   = core_cycle + RESET_DELAY;
            fabric_reset_cycles = control_arg[control_next];
          end
          KIND_STALL: begin
            m_axis_tready <= 1'b0;
            if (!tready_held || strobe_index + control_arg[control_next] > tready_release)
              tready_release = strobe_index + control_arg[control_next];
            tready_held = 1'b1;
          end
          default:
            finish_run();
        endcase
        control_next++;
      end
      strobe_passed      = strobe_index;
      strobe_passed_time = $realtime;
      strobe_index++;
      prepare_strobe();
    end

    // strobe for the next edge
    if (!strobe_removed && strobe_index < end_strobe
        && (strobe_moved ? strobe_edge - 1 : strobe_edge) == core_cycle + 1) begin
      smp_stb <= 1'b1;
      {smp_i, smp_q} <= sample_data[sample_index][3:0];
      sample_index++;
    end

    // engine strobe count, from the values sampled at this edge
    if (!rst_core_n) begin
      if (!core_was_low)
        capture_generation++;
      core_was_low    = 1'b1;
      core_edges_up   = 0;
      counted_strobes = 0;
    end
    else begin
      core_was_low = 1'b0;
      if (core_edges_up < 3)
        core_edges_up++;
      if (core_edges_up >= 3 && smp_stb)
        counted_strobes++;
    end
  end

  // ---------------------------------------------------------------- fabric reset driver
  initial begin : fabric_reset_driver
    #1 rst_fabric_n = 1'b0;
    @(fabric_power_up);
    #1 rst_fabric_n = 1'b1;
    fabric_reset_busy = 1'b0;
    forever begin
      @(fabric_reset_request);
      fabric_reset_busy = 1'b1;
      @(posedge clk_fabric);
      if ($realtime <= fabric_request_time)
        @(posedge clk_fabric);
      #2 rst_fabric_n = 1'b0;
      repeat (fabric_request_cycles) @(posedge clk_fabric);
      #2 rst_fabric_n = 1'b1;
      fabric_reset_busy = 1'b0;
    end
  end

  // ---------------------------------------------------------------- fabric side
  int  fabric_cycle      = -1;
  int  fabric_edges_up   = 0;
  bit  fabric_blocked    = 1'b1;
  bit  fabric_armed      = 1'b0;
  int  core_reset_edges  = 0;
  int  previous_core_reset_edges = 0;
  int  core_reset_moves  = 0;
  int  core_moves_seen   = 0;
  int  core_steady_edges = 0;
  int  fabric_resets     = 0;
  bit  tready_rise_due   = 1'b0;
  int  tready_rises      = 0;
  bit  tready_fell       = 1'b0;
  bit  hold_pending      = 1'b0;
  logic [31:0] held_data = 32'h0;
  logic        held_last = 1'b0;
  int  beat_next         = 0;

  logic [32:0] packet [PACKET_CAPACITY];
  int  packet_length       = 0;
  int  packet_reset_marker = 0;
  int  reset_marker_served = 0;
  int  result_packets      = 0;
  int  status_packets      = 0;
  int  aborted_packets     = 0;
  int  cut_packets         = 0;
  int  result_beat         = 0;
  int  status_beat         = 0;
  int  quiet_ms            = 0;
  int  quiet_generation    = 0;

  int          window_results [16] = '{default: 0};
  logic [15:0] window_last_ms [16] = '{default: 16'h0};
  bit          window_late    [16] = '{default: 1'b0};

  task automatic close_packet();
    logic [31:0] first;
    logic [32:0] want;
    logic [31:0] mask;
    int          lower;
    int          upper;
    int          capture;

    first = packet[0][31:0];

    // abort beat closes a packet cut by a core reset
    if (packet[packet_length - 1] == {1'b1, ABORT_BEAT}) begin
      aborted_packets++;
      packet_length = 0;
      return;
    end

    // first packet after a core reset
    if (packet_reset_marker != reset_marker_served) begin
      if (first[31:28] != 4'h3 || (first & CORE_RESET_FLAG) == 0)
        fail($sformatf("the first packet after a core reset starts %08h, not a status packet with CORE_RESET", first));
      if (packet_length > 1 && packet[1][31:0] != 32'h0)
        fail($sformatf("the status packet after a core reset has beat 1 %08h, not sequence 0 with all windows idle",
                       packet[1][31:0]));
      reset_marker_served = packet_reset_marker;
    end

    case (first[31:28])
      4'h2: begin
        for (int i = 0; i < packet_length; i++) begin
          if (result_beat >= result_beat_count)
            fail($sformatf("result packet %0d is one more than the %0d due (beat 0 %08h)",
                           result_packets, result_packets_due, first));
          want = expected_result[result_beat][32:0];
          if (packet[i] != want)
            fail($sformatf("result packet %0d beat %0d: expected tlast %0d data %08h, got tlast %0d data %08h",
                           result_packets, i, want[32], want[31:0], packet[i][32], packet[i][31:0]));
          result_beat++;
        end
        result_packets++;

        // real-time bookkeeping
        if (window_results[first[27:24]] > 0)
          if (dwell_ambiguous[first[27:24]][first[23:16]]
              || dwell_table[first[27:24]][first[23:16]] == 8'h0
              || first[15:0] - window_last_ms[first[27:24]] != {8'h0, dwell_table[first[27:24]][first[23:16]]})
            window_late[first[27:24]] = 1'b1;
        window_last_ms[first[27:24]] = first[15:0];
        window_results[first[27:24]]++;
      end
      4'h3: begin
        for (int i = 0; i < packet_length; i++) begin
          if (status_beat >= status_beat_count)
            fail($sformatf("status packet %0d is one more than the %0d due (beat 0 %08h)",
                           status_packets, status_packets_due, first));
          want = expected_status[status_beat][32:0];
          mask = status_mask[status_beat][31:0];
          if (packet[i][32] != want[32] || ((packet[i][31:0] ^ want[31:0]) & mask) != 0)
            fail($sformatf("status packet %0d beat %0d: expected tlast %0d data %08h under mask %08h, got tlast %0d data %08h",
                           status_packets, i, want[32], want[31:0], mask, packet[i][32], packet[i][31:0]));
          status_beat++;
        end

        // capture_ms within one millisecond of the strobes counted here
        lower   = (quiet_generation == capture_generation) ? quiet_ms : 0;
        upper   = counted_strobes / SAMPLES_PER_MS;
        capture = int'(first[15:0]);
        if (capture + 1 < lower || capture > upper + 1)
          fail($sformatf("status packet %0d reports capture_ms %0d, the strobes counted give %0d to %0d",
                         status_packets, capture, lower, upper));
        status_packets++;
      end
      default:
        fail($sformatf("packet of %0d beats with unknown type, beat 0 %08h", packet_length, first));
    endcase
    packet_length = 0;
  endtask

  function automatic bit beat_released(input int strobe);
    return strobe < strobe_passed || (strobe == strobe_passed && strobe_passed_time < $realtime);
  endfunction

  // A core reset can fall and rise between two clk_fabric edges, so its
  // edges are counted here rather than sampled at clk_fabric.
  always @(rst_core_n)
    core_reset_moves++;

  always @(posedge clk_fabric) begin : fabric_side
    bit      core_in_reset;
    realtime now;

    now = $realtime;
    fabric_cycle++;
    fabric_armed = fabric_cycle >= 1;

    // reset windows at this edge
    core_steady_edges = (rst_core_n && core_reset_moves == core_moves_seen) ? core_steady_edges + 1 : 0;
    core_moves_seen   = core_reset_moves;
    if (!rst_fabric_n) begin
      if (fabric_edges_up != 0) begin
        fabric_resets++;
        tready_rise_due = core_steady_edges > CORE_SETTLE_EDGES;
      end
      fabric_edges_up = 0;
    end
    else if (fabric_edges_up <= TREADY_RISE_EDGE)
      fabric_edges_up++;
    if (core_steady_edges == 0)
      tready_rise_due = 1'b0;
    fabric_blocked = !rst_fabric_n || fabric_edges_up <= 2;

    core_in_reset = now > core_fall_time && (core_rise_time <= core_fall_time || now <= core_rise_time);
    previous_core_reset_edges = core_reset_edges;
    core_reset_edges = core_in_reset ? core_reset_edges + 1 : 0;

    if (fabric_armed) begin
      // no unknown control outputs once the resets have acted
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast}))
        fail("unknown value on s_axis_tready, m_axis_tvalid or m_axis_tlast");

      // fabric reset and the two edges after it
      if (fabric_blocked) begin
        if (s_axis_tready !== 1'b0)
          fail("s_axis_tready is 1 during a fabric reset or at one of the two edges after it");
        if (m_axis_tvalid !== 1'b0)
          fail("m_axis_tvalid is 1 during a fabric reset or at one of the two edges after it");
        if ((!(s_axis_tvalid && s_axis_tready) && !(m_axis_tvalid && m_axis_tready)) !== 1'b1)
          fail("a beat transfers while the fabric side is in reset");
      end

      // tready rise after a fabric reset alone
      // The design raises s_axis_tready at fabric edge 6 after the release,
      // and this block reads its flops before an edge updates them, so it
      // sees 0 at edges 1 to 6 and 1 at edge 7. The check is kept to fabric
      // resets with rst_core_n high and still from CORE_SETTLE_EDGES edges
      // before the reset through edge 7, since a core reset or a recent core
      // release also holds tready down.
      if (tready_rise_due && rst_fabric_n) begin
        if (fabric_edges_up <= TREADY_RISE_EDGE && s_axis_tready !== 1'b0)
          fail($sformatf("s_axis_tready rose by fabric edge %0d after a fabric reset, before edge %0d",
                         fabric_edges_up - 1, TREADY_RISE_EDGE));
        if (fabric_edges_up > TREADY_RISE_EDGE) begin
          if (s_axis_tready !== 1'b1)
            fail($sformatf("s_axis_tready did not rise at fabric edge %0d after a fabric reset", TREADY_RISE_EDGE));
          tready_rises++;
          tready_rise_due = 1'b0;
        end
      end

      // core reset: tready down by the fourth edge and held down
      if (previous_core_reset_edges >= 1 && !s_axis_tready)
        tready_fell = 1'b1;
      if (previous_core_reset_edges == 0)
        tready_fell = 1'b0;
      if (previous_core_reset_edges >= 4 || (tready_fell && previous_core_reset_edges >= 1)) begin
        if (s_axis_tready !== 1'b0)
          fail($sformatf("s_axis_tready is 1 after fabric edge %0d of a core reset", previous_core_reset_edges));
        if ((s_axis_tvalid && s_axis_tready) !== 1'b0)
          fail("an s_axis beat transfers while the core is in reset");
      end

      // m_axis beat held until it transfers
      if (hold_pending && !fabric_blocked)
        if ((m_axis_tvalid && m_axis_tdata == held_data && m_axis_tlast == held_last) !== 1'b1)
          fail($sformatf("m_axis changed from tvalid 1 tlast %0d data %08h to tvalid %0d tlast %0d data %08h without a transfer",
                              held_last, held_data, m_axis_tvalid, m_axis_tlast, m_axis_tdata));
    end
    hold_pending = fabric_armed && !fabric_blocked && m_axis_tvalid && !m_axis_tready;
    held_data    = m_axis_tdata;
    held_last    = m_axis_tlast;

    // m_axis monitor
    if (fabric_armed && !fabric_blocked) begin
      if (!m_axis_tvalid) begin
        quiet_ms         = counted_strobes / SAMPLES_PER_MS;
        quiet_generation = capture_generation;
      end
      if (m_axis_tvalid && m_axis_tready) begin
        if (packet_length == 0)
          packet_reset_marker = reset_marker;
        packet[packet_length] = {m_axis_tlast, m_axis_tdata};
        packet_length++;
        if (m_axis_tlast)
          close_packet();
        else if (packet_length == PACKET_CAPACITY)
          fail($sformatf("m_axis packet of %0d beats without tlast, beat 0 %08h", PACKET_CAPACITY, packet[0][31:0]));
      end
    end
    if (!rst_fabric_n && packet_length != 0) begin
      cut_packets++;
      packet_length = 0;
    end

    // s_axis driver
    if (s_axis_tvalid && s_axis_tready)
      beat_next++;
    if (beat_next < beat_count && beat_released(beat_strobe[beat_next])) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tlast  <= beat_word[beat_next][32];
      s_axis_tdata  <= beat_word[beat_next][31:0];
    end
    else
      s_axis_tvalid <= 1'b0;
  end

  // ---------------------------------------------------------------- output edges
  // tready and tvalid come from flops, so they may only move at a clk_fabric edge or when a fabric reset clears them.
  always @(s_axis_tready)
    if (fabric_armed && rst_fabric_n && $realtime != fabric_edge_time)
      fail("s_axis_tready changed between clk_fabric edges");

  always @(m_axis_tvalid)
    if (fabric_armed && rst_fabric_n && $realtime != fabric_edge_time)
      fail("m_axis_tvalid changed between clk_fabric edges");

  // ---------------------------------------------------------------- end of run
  task automatic finish_run();
    int figure;

    if (finished)
      return;

    // windows that completed every dwell in real time
    if (figure_due != 0) begin
      figure = 0;
      for (int w = 0; w < WINDOWS; w++)
        if (window_results_due[w] >= 2 && window_results[w] == window_results_due[w] && !window_late[w])
          figure++;
      $display("FIGURE windows_realtime %0d", figure);
    end

    if (result_packets != result_packets_due) begin
      fail($sformatf("%0d result packets arrived, %0d are due", result_packets, result_packets_due));
      return;
    end
    if (status_packets != status_packets_due) begin
      fail($sformatf("%0d status packets arrived, %0d are due", status_packets, status_packets_due));
      return;
    end
    if (aborted_packets != aborted_due) begin
      fail($sformatf("%0d packets closed by an abort beat, %0d are due", aborted_packets, aborted_due));
      return;
    end
    if (packet_length != 0) begin
      fail($sformatf("a packet of %0d beats is still open at the end, beat 0 %08h", packet_length, packet[0][31:0]));
      return;
    end
    if (beat_next != beat_count) begin
      fail($sformatf("%0d of %0d s_axis beats were accepted", beat_next, beat_count));
      return;
    end
    if (figure_due != 0 && figure != figure_due) begin
      fail($sformatf("%0d windows completed every dwell in real time, %0d are due", figure, figure_due));
      return;
    end

    // A run that drives fabric resets must check the tready rise after one of
    // them, so that a change of vectors cannot leave the check unexercised.
    if (fabric_resets != 0 && tready_rises == 0) begin
      fail($sformatf("none of the %0d fabric resets was checked for the s_axis_tready rise", fabric_resets));
      return;
    end

    if (!finished) begin
      finished = 1'b1;
      $display("run %s: %0d result, %0d status, %0d aborted and %0d cut packets, %0d samples, core cycle %0d",
               test_name, result_packets, status_packets, aborted_packets, cut_packets, sample_index, core_cycle);
      $display("run %s: %0d of %0d fabric resets checked for the s_axis_tready rise",
               test_name, tready_rises, fabric_resets);
      $display("BENCH PASS");
      $finish;
    end
  endtask

endmodule
