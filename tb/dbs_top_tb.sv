// Self-checking top-level testbench, one run per case folder in tests/cases
`timescale 1ns / 1ps

module dbs_top_tb;

  localparam int MAX_FRAMES = 16;
  localparam int META_WORDS = 16 + 2 * MAX_FRAMES;
  localparam int UPDATES_WORD = 16;
  localparam int LEAD_WORD = UPDATES_WORD + MAX_FRAMES;
  localparam int BEATS = 4096;
  localparam int CONFIG_DEPTH = 1 << 14;
  localparam int SENSOR_DEPTH = 1 << 18;
  localparam int CONFIG_STREAM = 4;
  localparam int SETTLE_EDGES = 3;
  localparam int CORE_RESET_LINK_EDGES = 4;
  localparam int END_CYCLES = 100;
  localparam int ERROR_LIMIT = 30;
  localparam int PRINTS_PER_FRAME = 8;
  localparam longint WATCHDOG_MARGIN = 50000;

  // Minimum update rates are given in thousandths. Four lanes at one bin a cycle cannot pass 4.
  localparam int RATE_SCALE = 1000;
  localparam int MOST_RATE = 4 * RATE_SCALE;

  // Live status bits may lag the state by up to two cycles.
  localparam int LIVE_LAG = 2;

  // case file line codes
  localparam int LAST_BIT = 32;
  localparam int MARKER_BIT = 33;
  localparam int END_BIT = 34;
  localparam int UNREAD_BIT = 35;

  // The link clocks run within 0.3% of 10 ns and start at different phases, so their edges
  // drift against each other and against clk over a run.
  localparam int LINK_PERIOD_PS [4] = '{10000, 10013, 9987, 10029};
  localparam int LINK_PHASE_PS [4] = '{1300, 3700, 6100, 8900};
  localparam int LINK_RELEASE_CYCLES [4] = '{10, 14, 20, 24};
  localparam int CORE_RELEASE_CYCLES = 16;

  // Every reset starts high and falls after a few cycles of its own clock. A two-state
  // simulator has no edge at time 0, so a flop behind a closed clock gate, or behind a
  // synchronized reset that powers up low, would otherwise keep its power-up state.
  localparam int ASSERT_CYCLES = 8;

  // event kinds
  localparam int CORE_RESET = 1;
  localparam int LINK_RESET = 2;
  localparam int CLOCK_STOP = 6;

  // ports
  logic        clk = 1'b0;
  logic        rst_n;
  logic [31:0] cfg_tdata = '0;
  logic        cfg_tvalid = 1'b0;
  logic        cfg_tready;
  logic        cfg_tlast = 1'b0;
  logic [63:0] rd_tdata;
  logic        rd_tvalid;
  logic        rd_tready = 1'b0;
  logic        rd_tlast;
  logic [15:0] safety_status;
  logic [23:0] scan_out;

  dbs_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .sen0_clk(link[0].clock),
    .sen0_rst_n(link[0].reset_n),
    .sen0_tdata(link[0].tdata),
    .sen0_tvalid(link[0].tvalid),
    .sen0_tready(link[0].tready),
    .sen0_tlast(link[0].tlast),
    .sen1_clk(link[1].clock),
    .sen1_rst_n(link[1].reset_n),
    .sen1_tdata(link[1].tdata),
    .sen1_tvalid(link[1].tvalid),
    .sen1_tready(link[1].tready),
    .sen1_tlast(link[1].tlast),
    .sen2_clk(link[2].clock),
    .sen2_rst_n(link[2].reset_n),
    .sen2_tdata(link[2].tdata),
    .sen2_tvalid(link[2].tvalid),
    .sen2_tready(link[2].tready),
    .sen2_tlast(link[2].tlast),
    .sen3_clk(link[3].clock),
    .sen3_rst_n(link[3].reset_n),
    .sen3_tdata(link[3].tdata),
    .sen3_tvalid(link[3].tvalid),
    .sen3_tready(link[3].tready),
    .sen3_tlast(link[3].tlast),
    .cfg_tdata(cfg_tdata),
    .cfg_tvalid(cfg_tvalid),
    .cfg_tready(cfg_tready),
    .cfg_tlast(cfg_tlast),
    .rd_tdata(rd_tdata),
    .rd_tvalid(rd_tvalid),
    .rd_tready(rd_tready),
    .rd_tlast(rd_tlast),
    .safety_status(safety_status),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(24'd0),
    .scan_out(scan_out)
  );

  // case data
  logic [31:0] meta [META_WORDS];
  logic [35:0] config_words [CONFIG_DEPTH];
  logic [35:0] sensor_words [4 * SENSOR_DEPTH];
  logic [64:0] expected_beats [MAX_FRAMES * BEATS];
  logic [16:0] expected_status [MAX_FRAMES];
  int section_start [5][MAX_FRAMES];
  int section_end [5][MAX_FRAMES];
  int start_packet [MAX_FRAMES] = '{default: 0};
  int frame_updates [MAX_FRAMES] = '{default: 0};
  int frame_lead [MAX_FRAMES] = '{default: 0};
  int check_slot [MAX_FRAMES] = '{default: 0};
  logic case_loaded = 1'b0;
  logic finished = 1'b0;
  int frame_count = 0;
  int checked_frames = 0;
  logic [31:0] check_mask = '0;
  logic [31:0] rate_mask = '0;
  int minimum_rate = 0;
  int stall_percent = 0;
  int gap_percent = 0;
  longint watchdog_limit = WATCHDOG_MARGIN;

  // events
  int event_kind [4] = '{default: 0};
  int event_frame [4] = '{default: 0};
  int event_words [4] = '{default: 0};
  int event_cycles [4] = '{default: 0};
  int event_source [4] = '{default: 0};
  int event_link [4] = '{default: 0};
  logic event_fired [4] = '{default: 1'b0};
  logic event_core_reset [4] = '{default: 1'b0};
  logic [3:0] event_link_reset [4] = '{default: 4'd0};
  logic [3:0] event_clock_stop [4] = '{default: 4'd0};

  // run state, core domain
  longint cycle = 0;
  longint last_progress = 0;
  longint end_cycle = 0;
  longint last_reset_cycle = 0;
  longint last_end_cycle = 0;
  longint last_beat_cycle = 0;
  int errors = 0;
  int frames_started = 0;
  int frames_closed = 0;
  logic frame_running = 1'b0;
  int running_frame = 0;
  int beat = 0;
  int frame_mismatches = 0;
  longint frame_start_cycle = 0;
  logic first_valid_seen = 1'b0;
  logic [MAX_FRAMES-1:0] rate_reported = '0;
  longint lowest_updates = 0;
  longint lowest_cycles = 0;
  int reset_low_samples = 0;
  realtime core_reset_time = 0.0;
  logic [15:0] status_previous = '0;
  logic status_previous_valid = 1'b0;
  logic rd_previous_hold = 1'b0;
  logic [63:0] rd_previous_data = '0;
  logic rd_previous_last = 1'b0;
  int config_section = 0;
  int config_offset = 0;
  int lead_elapsed = 0;
  logic config_next_valid = 1'b0;
  logic [32:0] config_next_word = '0;
  logic ready_next = 1'b0;
  logic core_power_on_reset = 1'b0;
  logic reset_acted = 1'b0;

  function automatic void report_error(string text);
    errors++;
    $display("ERROR at core cycle %0d: %s", cycle, text);
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;

    // The sign-off command reads one figure a run, so only the lowest rate frame's is printed.
    if (rate_reported != 0) $display("FIGURE updates_per_cycle %.3f", real'(lowest_updates) / real'(lowest_cycles));

    $display("%0d of %0d frames ended, %0d checked, %0d errors", frames_closed, frame_count, checked_frames, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic logic is_checked(int frame);
    return frame >= 0 && frame < MAX_FRAMES && check_mask[frame];
  endfunction

  function automatic logic [35:0] stream_word(int stream, int index);
    if (stream == CONFIG_STREAM) return config_words[index];
    return sensor_words[stream * SENSOR_DEPTH + index];
  endfunction

  // Split a stream into sections, or return 0 for a malformed file
  function automatic logic split_sections(int stream, int depth, string name);
    int sections = 0;
    for (int index = 0; index < depth; index++) begin
      logic [35:0] word = stream_word(stream, index);
      if (word[UNREAD_BIT]) begin
        $display("ERROR: %s has no end line within %0d lines", name, depth);
        return 1'b0;
      end
      if (word[END_BIT] || word[MARKER_BIT]) begin
        if (sections > 0 && sections <= MAX_FRAMES) section_end[stream][sections - 1] = index;
      end
      if (word[END_BIT]) begin
        if (sections < frame_count) begin
          $display("ERROR: %s has %0d sections, the case runs %0d frames", name, sections, frame_count);
          return 1'b0;
        end
        return 1'b1;
      end
      if (word[MARKER_BIT]) begin
        if (word[31:0] != sections) begin
          $display("ERROR: %s line %0d starts section %0d, expected %0d", name, index + 1, word[31:0], sections);
          return 1'b0;
        end
        if (sections < MAX_FRAMES) section_start[stream][sections] = index + 1;
        sections++;
      end else if (sections == 0) begin
        $display("ERROR: %s line %0d holds data before the first section", name, index + 1);
        return 1'b0;
      end
    end
    $display("ERROR: %s is longer than %0d lines", name, depth);
    return 1'b0;
  endfunction

  // load the case
  initial begin
    string test;
    string folder;
    longint longest_timeout = 0;
    longint longest_event = 0;
    logic ok = 1'b1;

    for (int k = 0; k < META_WORDS; k++) meta[k] = '1;
    for (int k = 0; k < CONFIG_DEPTH; k++) config_words[k] = 36'h8_0000_0000;
    for (int k = 0; k < 4 * SENSOR_DEPTH; k++) sensor_words[k] = 36'h8_0000_0000;
    for (int k = 0; k < MAX_FRAMES * BEATS; k++) expected_beats[k] = {1'b1, 64'd0};
    for (int k = 0; k < MAX_FRAMES; k++) expected_status[k] = 17'h1_0000;
    for (int s = 0; s < 5; s++) begin
      for (int k = 0; k < MAX_FRAMES; k++) begin
        section_start[s][k] = 0;
        section_end[s][k] = 0;
      end
    end

    if (!$value$plusargs("test=%s", test)) test = "";
    folder = {"tests/cases/", test};

    if (test == "") begin
      $display("ERROR: no +test=NAME given");
      ok = 1'b0;
    end else begin
      $readmemh({folder, "/meta.hex"}, meta);
      $readmemh({folder, "/cfg.hex"}, config_words);
      for (int i = 0; i < 4; i++) begin
        $readmemh($sformatf("%s/sen%0d.hex", folder, i), sensor_words, i * SENSOR_DEPTH);
      end
      $readmemh({folder, "/rd.hex"}, expected_beats);
      $readmemh({folder, "/status.hex"}, expected_status);
    end

    // meta words
    frame_count = meta[0];
    check_mask = meta[1];
    rate_mask = meta[2];
    minimum_rate = meta[3];
    stall_percent = meta[4];
    gap_percent = meta[5];
    for (int k = 0; k < MAX_FRAMES; k++) begin
      frame_updates[k] = meta[UPDATES_WORD + k];
      frame_lead[k] = meta[LEAD_WORD + k];
      if (meta[LEAD_WORD + k] >= 32'h1_0000) ok = 1'b0;
    end
    if (!ok || meta[15] != 0 || minimum_rate > MOST_RATE || frame_count < 1 || frame_count > MAX_FRAMES || stall_percent > 100 || gap_percent > 100) begin
      if (test != "") $display("ERROR: %s/meta.hex is missing or malformed", folder);
      frame_count = 0;
      ok = 1'b0;
    end
    if (ok && (rate_mask >> frame_count) != 0) begin
      $display("ERROR: rate frames %h are not all run", rate_mask);
      ok = 1'b0;
    end
    if (ok && minimum_rate != 0 && rate_mask == 0) begin
      $display("ERROR: %s/meta.hex gives a minimum update rate but no rate frame", folder);
      ok = 1'b0;
    end
    for (int k = 0; k < frame_count && ok; k++) begin
      check_slot[k] = checked_frames;
      if (check_mask[k]) checked_frames++;
    end
    for (int e = 0; e < 4 && ok; e++) begin
      event_kind[e] = meta[7 + e][31:24];
      event_frame[e] = meta[7 + e][23:16];
      event_words[e] = meta[7 + e][15:0];
      event_cycles[e] = meta[11 + e];
      event_link[e] = event_kind[e] >= CLOCK_STOP ? event_kind[e] - CLOCK_STOP : event_kind[e] - LINK_RESET;
      event_source[e] = event_kind[e] == CORE_RESET ? 1 : event_link[e];
      if (event_kind[e] > CLOCK_STOP + 3 || (event_kind[e] != 0 && event_frame[e] >= frame_count)) begin
        $display("ERROR: event %0d (%h) is malformed", e, meta[7 + e]);
        ok = 1'b0;
      end
      if (event_kind[e] != 0 && event_cycles[e] > longest_event) longest_event = event_cycles[e];
    end

    // streams
    if (ok) ok = split_sections(CONFIG_STREAM, CONFIG_DEPTH, {folder, "/cfg.hex"});
    for (int i = 0; i < 4 && ok; i++) begin
      ok = split_sections(i, SENSOR_DEPTH, $sformatf("%s/sen%0d.hex", folder, i));
    end
    for (int k = 0; k < frame_count && ok; k++) begin
      if (section_end[CONFIG_STREAM][k] == section_start[CONFIG_STREAM][k]) begin
        $display("ERROR: cfg.hex section %0d is empty", k);
        ok = 1'b0;
      end else if (config_words[section_end[CONFIG_STREAM][k] - 1][31:0] > longest_timeout) begin
        longest_timeout = config_words[section_end[CONFIG_STREAM][k] - 1][31:0];
      end
      for (int index = section_start[CONFIG_STREAM][k]; index < section_end[CONFIG_STREAM][k] - 1; index++) begin
        if (config_words[index][LAST_BIT]) start_packet[k] = index + 1 - section_start[CONFIG_STREAM][k];
      end
    end
    if (ok && checked_frames > 0 && expected_beats[checked_frames * BEATS - 1][64]) begin
      $display("ERROR: %s/rd.hex holds fewer than %0d beats", folder, checked_frames * BEATS);
      ok = 1'b0;
    end
    if (ok && checked_frames > 0 && expected_status[checked_frames - 1][16]) begin
      $display("ERROR: %s/status.hex holds fewer than %0d lines", folder, checked_frames);
      ok = 1'b0;
    end
    if (!ok) begin
      errors++;
      finish_run();
    end else begin
      // The frame timeout bounds the longest quiet stretch of a frame with a stopped link.
      if (longest_timeout > 2_000_000) longest_timeout = 2_000_000;
      watchdog_limit = WATCHDOG_MARGIN + longest_timeout + longest_event;

      // A seed of 0 would make Verilator pick one from the time of day.
      void'($urandom(meta[6] == 0 ? 32'h1 : meta[6]));
      $display("case %s: %0d frames, check mask %h, rate frames %h, stall %0d%%, gap %0d%%, seed %0d",
               test, frame_count, check_mask[15:0], rate_mask[15:0], stall_percent, gap_percent, meta[6]);
      if (minimum_rate != 0) $display("minimum %.3f updates per cycle in every rate frame", real'(minimum_rate) / RATE_SCALE);
      for (int k = 0; k < frame_count; k++) begin
        if (frame_lead[k] != 0) $display("frame %0d: sources lead the frame start by %0d core cycles", k, frame_lead[k]);
      end
      case_loaded = 1'b1;
    end
  end

  // core clock
  initial begin
    real period_ns;
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // core reset
  initial begin
    repeat (ASSERT_CYCLES) @(posedge clk);
    @(negedge clk);
    core_power_on_reset = 1'b1;
    repeat (CORE_RELEASE_CYCLES) @(posedge clk);
    @(negedge clk);
    core_power_on_reset = 1'b0;
  end

  assign rst_n = !(core_power_on_reset || event_core_reset[0] || event_core_reset[1] || event_core_reset[2] || event_core_reset[3]);

  // The design's assertions judge nothing before the first reset has acted,
  // because gate-level runs start every register at random.
  initial begin
    $assertoff(0, dut);
    @(negedge rst_n);
    @(posedge clk);
    $asserton(0, dut);
  end

  always @(rst_n) core_reset_time = $realtime;

  // sensor links
  for (genvar i = 0; i < 4; i++) begin : link
    logic clock = 1'b0;
    logic link_power_on_reset = 1'b0;
    logic acted = 1'b0;
    logic reset_n;
    logic stopped;
    logic [31:0] tdata = '0;
    logic tvalid = 1'b0;
    logic tready;
    logic tlast = 1'b0;
    realtime reset_time = 0.0;
    int reset_edges = 0;
    int core_reset_edges = 0;
    int section = 0;
    int offset = 0;
    int accepted [MAX_FRAMES] = '{default: 0};
    logic next_valid = 1'b0;
    logic [32:0] next_word = '0;

    assign stopped = event_clock_stop[0][i] | event_clock_stop[1][i] | event_clock_stop[2][i] | event_clock_stop[3][i];
    assign reset_n = ~(link_power_on_reset | event_link_reset[0][i] | event_link_reset[1][i] | event_link_reset[2][i] | event_link_reset[3][i]);

    // clock, held low while stopped
    initial begin
      #(LINK_PHASE_PS[i] / 1000.0);
      forever begin
        if (stopped) begin
          wait (!stopped);
          // restart away from the core clock edge that ended the stop
          #2.5;
        end
        clock = 1'b1;
        #((LINK_PERIOD_PS[i] / 2) / 1000.0);
        clock = 1'b0;
        #((LINK_PERIOD_PS[i] - LINK_PERIOD_PS[i] / 2) / 1000.0);
      end
    end

    // reset
    initial begin
      repeat (ASSERT_CYCLES) @(posedge clock);
      @(negedge clock);
      link_power_on_reset = 1'b1;
      repeat (LINK_RELEASE_CYCLES[i]) @(posedge clock);
      @(negedge clock);
      link_power_on_reset = 1'b0;
    end

    always @(reset_n, rst_n) reset_time = $realtime;

    // source and checks
    always @(posedge clock) begin
      logic in_reset;
      // The write side learns of a core reset through a synchronizer, so tready
      // may stay high for up to CORE_RESET_LINK_EDGES link edges after rst_n falls.
      core_reset_edges = !rst_n ? core_reset_edges + 1 : 0;
      in_reset = (!reset_n || core_reset_edges > CORE_RESET_LINK_EDGES) && $realtime != reset_time;
      reset_edges = !reset_n ? reset_edges + 1 : 0;
      if (reset_edges >= SETTLE_EDGES) acted = 1'b1;
      if (case_loaded && !finished && acted) begin
        // only the four-state run can see X here, as this simulator is two-state
        if ($isunknown(tready)) report_error($sformatf("sen%0d_tready is unknown", i));
        if (in_reset && tready) report_error($sformatf("sen%0d_tready is high while sen%0d_rst_n is low or rst_n has been low for %0d link edges", i, i, CORE_RESET_LINK_EDGES));
      end

      // accepted word
      if (case_loaded && tvalid && tready) begin
        last_progress = cycle;
        accepted[section]++;
        offset++;
      end

      // next section once this one is sent, or at once if it is empty
      while (case_loaded && section < frame_count && section_start[i][section] + offset == section_end[i][section]) begin
        section++;
        offset = 0;
      end

      // A word that was offered stays offered until it is taken, across resets and stops.
      if (!tvalid || tready) begin
        next_valid = case_loaded && section < frame_count && section_open(section, acted) && $urandom_range(99) >= gap_percent;
        next_word = next_valid ? sensor_words[i * SENSOR_DEPTH + section_start[i][section] + offset][32:0] : next_word;
      end
    end

    always @(negedge clock) begin
      tvalid <= next_valid;
      tdata <= next_word[31:0];
      tlast <= next_word[LAST_BIT];
    end
  end

  // Without a lead a source sends its section k once frame k has started. With one, it sends
  // section k as soon as frame k - 1 has ended and its own reset has acted, and the bench holds
  // frame k's start back by the lead, so the lanes start on full staging FIFOs.
  function automatic logic section_open(int section, logic link_acted);
    if (frame_lead[section] == 0) return frames_started > section;
    return link_acted && frames_closed >= section;
  endfunction

  // rate frame figure and minimum
  task automatic report_rate(int frame, longint cycles);
    longint updates = frame_updates[frame];
    $display("rate frame %0d: %0d updates, %0d core cycles from frame start to readout", frame, updates, cycles);
    if (updates * RATE_SCALE < longint'(minimum_rate) * cycles) begin
      report_error($sformatf("rate frame %0d: %.3f updates per cycle, below the minimum of %.3f", frame,
                             real'(updates) / real'(cycles), real'(minimum_rate) / RATE_SCALE));
    end
    if (rate_reported == 0 || updates * lowest_cycles < lowest_updates * cycles) begin
      lowest_updates = updates;
      lowest_cycles = cycles;
    end
    rate_reported[frame] = 1'b1;
  endtask

  function automatic int link_accepted(int source, int frame);
    case (source)
      0: return link[0].accepted[frame];
      1: return link[1].accepted[frame];
      2: return link[2].accepted[frame];
      default: return link[3].accepted[frame];
    endcase
  endfunction

  task automatic wait_link_negedge(int source);
    case (source)
      0: @(negedge link[0].clock);
      1: @(negedge link[1].clock);
      2: @(negedge link[2].clock);
      default: @(negedge link[3].clock);
    endcase
  endtask

  // events
  for (genvar e = 0; e < 4; e++) begin : disturbance
    initial begin
      int kind;
      int target;
      wait (case_loaded);
      kind = event_kind[e];
      target = event_link[e];
      if (kind != 0) begin
        do begin
          wait_link_negedge(event_source[e]);
        end while (!(frames_started > event_frame[e] && link_accepted(event_source[e], event_frame[e]) >= event_words[e]));
        event_fired[e] = 1'b1;

        if (kind == CORE_RESET) begin
          event_core_reset[e] = 1'b1;
          $display("event %0d: core reset in frame %0d after %0d words of sensor 1, core cycle %0d", e, event_frame[e], link_accepted(1, event_frame[e]), cycle);
        end else if (kind < CLOCK_STOP) begin
          event_link_reset[e][target] = 1'b1;
          $display("event %0d: link %0d reset in frame %0d after %0d words, core cycle %0d", e, target, event_frame[e], link_accepted(target, event_frame[e]), cycle);
        end else begin
          event_clock_stop[e][target] = 1'b1;
          $display("event %0d: link %0d clock stopped in frame %0d after %0d words, core cycle %0d", e, target, event_frame[e], link_accepted(target, event_frame[e]), cycle);
        end

        repeat (event_cycles[e]) @(posedge clk);

        // A link held in reset this long must show in link_down.
        if (!finished && kind != CORE_RESET && kind < CLOCK_STOP && event_cycles[e] >= 8 && !safety_status[11]) begin
          report_error($sformatf("link_down is low while sen%0d_rst_n is held low", target));
        end

        if (kind == CORE_RESET) begin
          @(negedge clk);
          event_core_reset[e] = 1'b0;
        end else if (kind < CLOCK_STOP) begin
          wait_link_negedge(target);
          event_link_reset[e] = 4'd0;
        end else begin
          event_clock_stop[e] = 4'd0;
        end
        $display("event %0d: over at core cycle %0d", e, cycle);
      end
    end
  end

  // frame bookkeeping
  task automatic start_frame();
    if (frame_running) report_error($sformatf("frame %0d started while frame %0d runs", frames_started, running_frame));
    if (cycle - last_end_cycle > LIVE_LAG && safety_status[13:12] != 2'b00) begin
      report_error($sformatf("frame_active or readout_active is high at the start of frame %0d", frames_started));
    end
    running_frame = frames_started;
    frames_started++;
    frame_running = 1'b1;
    beat = 0;
    frame_mismatches = 0;
    frame_start_cycle = cycle;
    first_valid_seen = 1'b0;
  endtask

  task automatic close_frame();
    if (!frame_running) begin
      report_error("frame_toggle changed with no frame running");
      return;
    end
    if (beat != BEATS) report_error($sformatf("frame %0d ended after %0d readout beats", running_frame, beat));
    if (is_checked(running_frame) && safety_status[10:0] != expected_status[check_slot[running_frame]][10:0]) begin
      report_error($sformatf("frame %0d status: expected %h, seen %h", running_frame,
                             expected_status[check_slot[running_frame]][10:0], safety_status[10:0]));
    end
    if (!safety_status[14]) report_error($sformatf("grid_ready is low at the end of frame %0d", running_frame));
    if (cycle - last_beat_cycle > LIVE_LAG && safety_status[13]) begin
      report_error($sformatf("readout_active is high at the end of frame %0d", running_frame));
    end
    // A flush ends within a few cycles of both clocks after its reset is released.
    if (safety_status[11] && cycle - last_reset_cycle > 256) begin
      report_error($sformatf("link_down is high at the end of frame %0d, with no link reset", running_frame));
    end
    if (is_checked(running_frame)) begin
      $display("frame %0d: checked, %0d beats, %0d mismatches, status %h", running_frame, beat, frame_mismatches, safety_status[10:0]);
    end else begin
      $display("frame %0d: not checked, %0d beats, status %h", running_frame, beat, safety_status[10:0]);
    end
    frames_closed++;
    frame_running = 1'b0;
    last_progress = cycle;
    last_end_cycle = cycle;
  endtask

  task automatic take_beat();
    last_progress = cycle;
    last_beat_cycle = cycle;
    if (!frame_running) begin
      report_error("readout beat with no frame running");
      return;
    end
    if (beat >= BEATS) begin
      report_error($sformatf("frame %0d: readout beat %0d is past the last", running_frame, beat));
      return;
    end
    if (rd_tlast != (beat == BEATS - 1)) report_error($sformatf("frame %0d beat %0d: rd_tlast is %0b", running_frame, beat, rd_tlast));
    if (is_checked(running_frame)) begin
      logic [63:0] expected = expected_beats[check_slot[running_frame] * BEATS + beat][63:0];
      if (rd_tdata != expected) begin
        if (frame_mismatches == 0) errors++;
        if (frame_mismatches < PRINTS_PER_FRAME) begin
          $display("ERROR at core cycle %0d: frame %0d beat %0d (x %0d to %0d, y %0d): expected %h, seen %h",
                   cycle, running_frame, beat, 4 * (beat % 32), 4 * (beat % 32) + 3, beat / 32, expected, rd_tdata);
        end
        frame_mismatches++;
      end
    end
    if (beat > LIVE_LAG && beat < BEATS - 1 - LIVE_LAG && safety_status[13:12] != 2'b11) begin
      report_error($sformatf("frame %0d beat %0d: frame_active or readout_active is low during readout", running_frame, beat));
    end
    beat++;
  endtask

  // core domain checks and drivers
  always @(posedge clk) begin
    logic in_reset;
    cycle++;
    in_reset = !rst_n && $realtime != core_reset_time;
    reset_low_samples = in_reset ? reset_low_samples + 1 : 0;
    if (!rst_n || link[0].reset_n !== 1'b1 || link[1].reset_n !== 1'b1 || link[2].reset_n !== 1'b1 || link[3].reset_n !== 1'b1) begin
      last_reset_cycle = cycle;
    end

    if (reset_low_samples >= SETTLE_EDGES) reset_acted = 1'b1;

    if (case_loaded && !finished && reset_acted) begin
      // only the four-state run can see X here, as this simulator is two-state
      if ($isunknown({cfg_tready, rd_tvalid, safety_status})) report_error("cfg_tready, rd_tvalid or safety_status is unknown");
      if (rd_tvalid && $isunknown({rd_tdata, rd_tlast})) report_error("rd_tdata or rd_tlast is unknown while rd_tvalid is high");

      // core in reset
      if (in_reset) begin
        if (cfg_tready) report_error("cfg_tready is high while rst_n is low");
        if (rd_tvalid) report_error("rd_tvalid is high while rst_n is low");
        if (reset_low_samples > 2 && safety_status != 16'd0) report_error($sformatf("safety_status is %h while rst_n is low", safety_status));
        if (frame_running) begin
          $display("frame %0d: cut by a core reset after %0d beats, not checked", running_frame, beat);
          if (is_checked(running_frame)) report_error($sformatf("frame %0d is to be checked but a core reset cut it", running_frame));
          frames_closed++;
          frame_running = 1'b0;
        end
      end

      // safety status
      if (!rst_n) begin
        status_previous_valid = 1'b0;
      end else begin
        if (status_previous_valid) begin
          if (safety_status[15] != status_previous[15]) begin
            close_frame();
          end else if (safety_status[10:0] != status_previous[10:0]) begin
            report_error($sformatf("frame flags changed from %h to %h between frame ends", status_previous[10:0], safety_status[10:0]));
          end
          if (status_previous[14] && !safety_status[14]) report_error("grid_ready fell without a core reset");
        end
        status_previous = safety_status;
        status_previous_valid = 1'b1;
      end

      // readout
      if (!rst_n) begin
        rd_previous_hold = 1'b0;
      end else begin
        if (rd_previous_hold && !rd_tvalid) report_error("rd_tvalid fell before its beat was taken");
        if (rd_previous_hold && rd_tvalid && (rd_tdata != rd_previous_data || rd_tlast != rd_previous_last)) begin
          report_error("rd_tdata or rd_tlast changed while rd_tready was low");
        end
        if (rd_tvalid && frame_running && !first_valid_seen) begin
          first_valid_seen = 1'b1;
          if (rate_mask[running_frame]) report_rate(running_frame, cycle - frame_start_cycle);
        end
        if (rd_tvalid && rd_tready) take_beat();
        rd_previous_hold = rd_tvalid && !rd_tready;
        rd_previous_data = rd_tdata;
        rd_previous_last = rd_tlast;
      end

      // configuration
      if (rst_n && cfg_tvalid && cfg_tready) begin
        last_progress = cycle;
        if (frame_running) report_error($sformatf("configuration word accepted while frame %0d runs", running_frame));
        config_offset++;
        if (section_start[CONFIG_STREAM][config_section] + config_offset == section_end[CONFIG_STREAM][config_section]) begin
          start_frame();
          config_section++;
          config_offset = 0;
          lead_elapsed = 0;
        end
      end

      // watchdog and end of run
      if (cycle - last_progress > watchdog_limit) begin
        report_error($sformatf("watchdog: nothing moved for %0d core cycles, %0d of %0d frames ended", watchdog_limit, frames_closed, frame_count));
        finish_run();
      end
      if (errors >= ERROR_LIMIT) begin
        $display("stopped after %0d errors", errors);
        finish_run();
      end
      if (frames_closed == frame_count && end_cycle == 0) end_cycle = cycle + END_CYCLES;
      if (end_cycle != 0 && cycle >= end_cycle) begin
        for (int k = 0; k < frame_count; k++) begin
          if (rate_mask[k] && !rate_reported[k]) report_error($sformatf("rate frame %0d gave no readout", k));
        end
        if (frames_started != frame_count) report_error($sformatf("%0d frames started, %0d expected", frames_started, frame_count));
        for (int e = 0; e < 4; e++) begin
          if (event_kind[e] != 0 && !event_fired[e]) report_error($sformatf("event %0d never fired", e));
        end
        finish_run();
      end
    end

    // After a core reset the bench resends the section of the next frame from its start.
    if (case_loaded && in_reset) begin
      config_section = frames_started;
      config_offset = 0;
    end

    // lead of the sources over the frame start
    if (!rst_n) begin
      lead_elapsed = 0;
    end else if (config_section < frame_count && frames_closed >= config_section && lead_elapsed < frame_lead[config_section]) begin
      lead_elapsed++;
    end

    // next configuration word and readout ready
    if (case_loaded && reset_acted && (!cfg_tvalid || cfg_tready || in_reset)) begin
      config_next_valid = config_section < frame_count
                          && (lead_elapsed >= frame_lead[config_section] || config_offset != start_packet[config_section]);
      if (config_next_valid) config_next_word = config_words[section_start[CONFIG_STREAM][config_section] + config_offset][32:0];
    end
    ready_next = $urandom_range(99) >= stall_percent;
  end

  always @(negedge clk) begin
    cfg_tvalid <= config_next_valid;
    cfg_tdata <= config_next_word[31:0];
    cfg_tlast <= config_next_word[LAST_BIT];
    rd_tready <= ready_next;
  end

endmodule
