// Top-level testbench of bte_top, driven by the test cases of the reference model

`timescale 1ns/1ps

module bte_tb;

  // Design ports
  logic        core_clk, core_rst_n;
  logic        beam_valid, beam_first;
  logic [2:0]  beam_index;
  logic [23:0] beam_sigma, beam_delta_az, beam_delta_el;
  logic [47:0] demod_timestamp;
  logic        demod_handover_valid;
  logic [2:0]  demod_handover_beam;
  logic [4:0]  demod_handover_candidate;
  logic        steer_clk, steer_rst_n;
  logic        steer_valid;
  logic [2:0]  steer_beam;
  logic [15:0] steer_azimuth, steer_elevation;
  logic        hclk, ahb_hresetn;
  logic        ahb_hsel, ahb_hwrite;
  wire         ahb_hready;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout, ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        scan_clk, scan_mode, scan_enable;
  logic [15:0] scan_in, scan_out;

  // The engine is the only slave on the bus, so its own ready closes the loop.
  assign ahb_hready = ahb_hreadyout;

  bte_top dut (.*);

  // Timing
  localparam real HclkPeriod  = 4.0;
  localparam real SteerPeriod = 3.2;
  localparam real ExactCountPeriod = 7.9;
  localparam real LatencyOffsetNs = 13.0;
  localparam int  DrainCycles = 200;
  localparam int  LateWordCycles = 100;

  real core_period;
  real core_drive_delay;
  int  steer_phase_ps;
  int  steer_slow_edge [3];
  int  steer_slow_ps [3];
  real steer_period_now;

  // Edge c of core_clk is at (c + 0.5) core periods, edge 0 being the first.
  function automatic real core_edge_time(longint edge_index);
    return (edge_index + 0.5) * core_period;
  endfunction

  // Test case
  string        case_name, case_dir;
  logic [31:0]  counts [16];
  logic [127:0] staging [int];
  logic [127:0] core_lines [];
  logic [95:0]  ahb_ops [];
  logic [127:0] steer_words [];
  logic [31:0]  handovers [];
  logic [63:0]  reset_events [];
  int           n_core, n_ahb, n_steer, n_handover, n_resets;
  int           watchdog_cycles;
  bit           workload;
  int           window_first, window_last;
  int           last_required_word;
  bit           loaded;

  // Progress shared between the domains
  int  core_edge;
  int  ahb_op_done;
  int  steer_index;
  int  handover_index;
  int  lost_words;
  bit  finished;

  // Failure and pass
  task automatic fail(input string what);
    if (finished) return;
    finished = 1;
    $display("BENCH FAIL at core cycle %0d (%0.3f ns): %s", core_edge, $realtime, what);
    $finish;
  endtask

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic bit load_file(input string name, input int lines);
    string path;
    path = {case_dir, "/", name};
    staging.delete();
    if (!file_exists(path)) begin
      $display("BENCH FAIL %s is missing", path);
      return 0;
    end
    if (lines == 0) return 1;
    $readmemh(path, staging);
    if (staging.num() != lines) begin
      $display("BENCH FAIL %s has %0d values, counts.hex gives %0d", path, staging.num(), lines);
      return 0;
    end
    return 1;
  endfunction

  // Load the case
  function automatic bit read_case();
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("BENCH FAIL no +case=NAME given");
      return 0;
    end
    case_dir = {"tests/cases/", case_name};

    if (!file_exists({case_dir, "/counts.hex"})) begin
      $display("BENCH FAIL %s/counts.hex is missing", case_dir);
      return 0;
    end
    $readmemh({case_dir, "/counts.hex"}, staging);
    if (staging.num() != 16) begin
      $display("BENCH FAIL %s/counts.hex has %0d values, not 16", case_dir, staging.num());
      return 0;
    end
    foreach (counts[i]) counts[i] = staging[i][31:0];
    n_core          = counts[0];
    n_ahb           = counts[1];
    n_steer         = counts[2];
    n_handover      = counts[3];
    n_resets        = counts[4];
    watchdog_cycles = counts[6];
    workload        = counts[7][0];
    window_first    = counts[8];
    window_last     = counts[9];
    foreach (steer_slow_edge[i]) begin
      steer_slow_edge[i] = counts[10 + 2 * i];
      steer_slow_ps[i]   = counts[11 + 2 * i];
    end
    if (!$value$plusargs("steer_phase_ps=%d", steer_phase_ps)) steer_phase_ps = counts[5];
    if (watchdog_cycles <= 0) begin
      $display("BENCH FAIL %s/counts.hex gives no watchdog limit", case_dir);
      return 0;
    end

    if (!load_file("core.hex", n_core)) return 0;
    core_lines = new[n_core];
    foreach (core_lines[i]) core_lines[i] = staging[i];
    if (!load_file("ahb.hex", n_ahb)) return 0;
    ahb_ops = new[n_ahb];
    foreach (ahb_ops[i]) ahb_ops[i] = staging[i][95:0];
    if (!load_file("steer.hex", n_steer)) return 0;
    steer_words = new[n_steer];
    foreach (steer_words[i]) steer_words[i] = staging[i];
    if (!load_file("handover.hex", n_handover)) return 0;
    handovers = new[n_handover];
    foreach (handovers[i]) handovers[i] = staging[i][31:0];
    if (!load_file("resets.hex", n_resets)) return 0;
    reset_events = new[n_resets];
    foreach (reset_events[i]) reset_events[i] = staging[i][63:0];
    staging.delete();

    foreach (ahb_ops[i])
      if (!(ahb_ops[i][95:88] inside {[8'h01:8'h0a]})) begin
        $display("BENCH FAIL ahb.hex line %0d has unknown operation %02h", i, ahb_ops[i][95:88]);
        return 0;
      end
    return 1;
  endfunction

  initial begin : load_case
    loaded = 0;
    finished = 0;
    core_edge = -1;
    ahb_op_done = 0;
    steer_index = 0;
    handover_index = 0;
    lost_words = 0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    core_drive_delay = 0.2 * core_period;

    if (!read_case()) begin
      finished = 1;
      $finish;
    end else begin
      // Words after the last required one may all be lost
      last_required_word = 0;
      foreach (steer_words[i]) if (!steer_words[i][100]) last_required_word = i + 1;
      $display("case %s: %0d core cycles, %0d AHB operations, %0d steering words, %0d handovers, steer phase %0d ps",
               case_name, n_core, n_ahb, n_steer, n_handover, steer_phase_ps);
      loaded = 1;
    end
  end

  // Clocks
  initial begin : core_clock
    core_clk = 0;
    wait (loaded);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin : ahb_clock
    hclk = 0;
    forever #(HclkPeriod / 2.0) hclk = ~hclk;
  end

  // From its first rising edge at or after core edge steer_slow_edge[i],
  // steer_clk runs at steer_slow_ps[i], where counts.hex gives one.
  initial begin : steer_clock
    steer_clk = 0;
    steer_period_now = SteerPeriod;
    wait (loaded);
    #(core_period / 2.0 + steer_phase_ps / 1000.0);
    forever begin
      foreach (steer_slow_ps[i])
        if (steer_slow_ps[i] > 0 && $realtime >= core_edge_time(steer_slow_edge[i]))
          steer_period_now = steer_slow_ps[i] / 1000.0;
      steer_clk = 1;
      #(steer_period_now / 2.0);
      steer_clk = 0;
      #(steer_period_now / 2.0);
    end
  end

  // Scan held off
  initial begin
    scan_clk = 0;
    scan_mode = 0;
    scan_enable = 0;
    scan_in = '0;
  end

  // Resets from resets.hex
  // Event times count from core edge 0, as the steering phase does.
  task automatic wait_until_ps(input longint time_ps);
    real target;
    target = core_edge_time(0) + time_ps / 1000.0;
    if (target > $realtime) #(target - $realtime);
  endtask

  // Before its first event a pin holds the opposite level. A pin with no event
  // is released after 20 ns so that the case still starts from a reset.
  function automatic bit first_level(input int which);
    for (int i = 0; i < n_resets; i++)
      if (reset_events[i][63:60] == which) return reset_events[i][59];
    return 1;
  endfunction

  initial begin : steer_reset_driver
    bit seen;
    steer_rst_n = 0;
    wait (loaded);
    steer_rst_n = !first_level(1);
    seen = 0;
    for (int i = 0; i < n_resets; i++)
      if (reset_events[i][63:60] == 1) begin
        seen = 1;
        wait_until_ps(reset_events[i][47:0]);
        steer_rst_n = reset_events[i][59];
      end
    if (!seen) begin
      wait_until_ps(20000);
      steer_rst_n = 1;
    end
  end

  initial begin : ahb_reset_driver
    bit seen;
    ahb_hresetn = 0;
    wait (loaded);
    ahb_hresetn = !first_level(2);
    seen = 0;
    for (int i = 0; i < n_resets; i++)
      if (reset_events[i][63:60] == 2) begin
        seen = 1;
        wait_until_ps(reset_events[i][47:0]);
        if (reset_events[i][59]) begin
          @(posedge hclk);
          #0.1;
        end
        ahb_hresetn = reset_events[i][59];
      end
    if (!seen) begin
      wait_until_ps(20000);
      @(posedge hclk);
      #0.1;
      ahb_hresetn = 1;
    end
  end

  // Figures
  int  window_triples;
  int  beam_words [8];
  real beam_first_time [8];
  real beam_last_time [8];
  real worst_latency;
  int  latency_words;

  task automatic print_figures();
    real interval, worst_interval;
    worst_interval = 0.0;
    for (int b = 0; b < 8; b++)
      if (beam_words[b] > 1) begin
        interval = (beam_last_time[b] - beam_first_time[b]) / (beam_words[b] - 1) / core_period;
        if (interval > worst_interval) worst_interval = interval;
      end
    $display("FIGURE triples_per_cycle %0.4f", real'(window_triples) / (window_last - window_first + 1));
    $display("FIGURE update_interval_cycles %0.2f", worst_interval);
    $display("FIGURE pointing_latency_ns %0.3f", worst_latency);
  endtask

  initial begin
    wait (loaded);
    window_triples = 0;
    for (int c = window_first; c <= window_last && c < n_core; c++)
      if (core_lines[c][127] && core_lines[c][126]) window_triples++;
    foreach (beam_words[b]) begin
      beam_words[b] = 0;
      beam_first_time[b] = 0.0;
      beam_last_time[b] = 0.0;
    end
    worst_latency = -1.0e9;
    latency_words = 0;
  end

  // Core domain: beam and demodulator inputs, handover checks, completion
  logic [127:0] line;
  logic [47:0]  last_timestamp;
  int           core_reset_edges;
  bit           core_armed;
  bit           handover_before;
  logic [2:0]   handover_beam_before;
  logic [7:0]   handover_held;
  int           drain_end;

  function automatic bit ahb_idle();
    return ahb_op_done >= n_ahb;
  endfunction

  task automatic check_handover();
    logic [7:0] got, expected;
    if (!core_rst_n) begin
      if (core_reset_edges < 1000) core_reset_edges++;
    end else
      core_reset_edges = 0;

    got = {demod_handover_beam, demod_handover_candidate};
    if (core_reset_edges >= 4) begin
      core_armed = 1;
      if (demod_handover_valid !== 1'b0 || got !== 8'd0)
        fail($sformatf("handover outputs not 0 while core_rst_n is held low: valid %b beam %0d candidate %0d",
                       demod_handover_valid, got[7:5], got[4:0]));
      handover_held = '0;
      handover_before = 0;
      return;
    end
    if (!core_armed) return;

    // Between requests the beam and candidate hold the last request. In the
    // first edges of a core reset they may already read 0.
    if (demod_handover_valid !== 1'b1) begin
      handover_before = 0;
      if (demod_handover_valid !== 1'b0)
        fail("demod_handover_valid is unknown");
      else if (got !== handover_held && !(core_reset_edges > 0 && got === 8'd0))
        fail($sformatf("handover outputs changed between requests: expected beam %0d candidate %0d held, got beam %0d candidate %0d",
                       handover_held[7:5], handover_held[4:0], got[7:5], got[4:0]));
      return;
    end
    handover_held = got;

    if (handover_before && demod_handover_beam <= handover_beam_before)
      fail($sformatf("demod_handover_valid held for beam %0d after beam %0d, requests must be single pulses in beam order",
                     demod_handover_beam, handover_beam_before));
    handover_before = 1;
    handover_beam_before = demod_handover_beam;

    if (handover_index >= n_handover) begin
      fail($sformatf("unexpected handover request: expected none, got beam %0d candidate %0d",
                     got[7:5], got[4:0]));
      return;
    end
    expected = handovers[handover_index][7:0];
    if (got !== expected)
      fail($sformatf("handover request %0d: expected beam %0d candidate %0d, got beam %0d candidate %0d",
                     handover_index, expected[7:5], expected[4:0], got[7:5], got[4:0]));
    handover_index++;
  endtask

  task automatic drive_core_line();
    if (core_edge < n_core) begin
      line = core_lines[core_edge];
      last_timestamp = line[47:0];
    end else begin
      last_timestamp = last_timestamp + 1;
      line = '0;
      line[127] = 1'b1;
      line[47:0] = last_timestamp;
    end
    core_rst_n      = line[127];
    beam_valid      = line[126];
    beam_first      = line[125];
    beam_index      = line[124:122];
    beam_sigma      = line[121:98];
    beam_delta_az   = line[97:74];
    beam_delta_el   = line[73:50];
    demod_timestamp = line[47:0];
  endtask

  function automatic string pending_summary();
    logic [127:0] word;
    if (core_edge < n_core - 1) return "core.hex not finished";
    if (!ahb_idle())
      return $sformatf("AHB operation %0d of %0d (code %02h, address %03h) not finished",
                       ahb_op_done, n_ahb, ahb_ops[ahb_op_done][95:88], ahb_ops[ahb_op_done][87:76]);
    if (steer_index < last_required_word) begin
      word = steer_words[steer_index];
      return $sformatf("steering word %0d of %0d not received: expected beam %0d azimuth %04h elevation %04h (E %0d)",
                       steer_index, n_steer, word[34:32], word[31:16], word[15:0], word[95:64]);
    end
    if (handover_index < n_handover)
      return $sformatf("handover request %0d of %0d not received: expected beam %0d candidate %0d",
                       handover_index, n_handover, handovers[handover_index][7:5], handovers[handover_index][4:0]);
    return "nothing pending";
  endfunction

  task automatic finish_pass();
    if (finished) return;
    if (workload && latency_words == 0) begin
      fail("no steering word of the figure window carries its core edge E");
      return;
    end
    finished = 1;
    if (workload) print_figures();
    $display("%0d steering words, %0d handover requests and %0d AHB operations checked, %0d words lost as allowed",
             steer_index, handover_index, ahb_op_done, lost_words);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin : core_driver
    core_rst_n = 0;
    beam_valid = 0;
    beam_first = 0;
    beam_index = '0;
    beam_sigma = '0;
    beam_delta_az = '0;
    beam_delta_el = '0;
    demod_timestamp = '0;
    last_timestamp = '0;
    core_reset_edges = 0;
    core_armed = 0;
    handover_before = 0;
    handover_beam_before = '0;
    handover_held = '0;
    drain_end = -1;
    wait (loaded);
    forever begin
      @(posedge core_clk);
      core_edge++;
      #(core_drive_delay);
      check_handover();
      drive_core_line();

      if (drain_end < 0 && core_edge >= n_core - 1 && ahb_idle()
          && steer_index >= last_required_word && handover_index >= n_handover)
        drain_end = core_edge + DrainCycles;
      if (drain_end >= 0 && (core_edge >= drain_end || core_edge >= watchdog_cycles))
        finish_pass();
      else if (core_edge >= watchdog_cycles)
        fail({"watchdog: ", pending_summary()});
    end
  end

  // Steering port
  // Above ExactCountPeriod, a word delivered on the edge that registers a
  // steering reset may also be counted in STEER_WORDS_LOST.
  int          double_count_allowance;
  int          steer_reset_edges;
  bit          steer_armed;
  real         steer_edge_time;
  logic [34:0] steer_held;

  // Expected words that may be lost and are well overdue count as lost before
  // the next word arrives, so that a STEER_WORDS_LOST read can see them.
  function automatic int lost_so_far();
    int count;
    logic [31:0] word_edge;
    count = lost_words;
    for (int i = steer_index; i < n_steer && steer_words[i][100]; i++) begin
      word_edge = steer_words[i][95:64];
      if (word_edge == 0 || word_edge + LateWordCycles > core_edge) break;
      count++;
    end
    return count > 65535 ? 65535 : count;
  endfunction

  task automatic record_word(input logic [127:0] word);
    int  beam;
    real latency;
    longint word_edge;
    if (!workload) return;
    beam = word[34:32];
    if (steer_edge_time >= core_edge_time(window_first) && steer_edge_time <= core_edge_time(window_last)) begin
      if (beam_words[beam] == 0) beam_first_time[beam] = steer_edge_time;
      beam_last_time[beam] = steer_edge_time;
      beam_words[beam]++;
    end
    word_edge = word[95:64];
    if (word_edge != 0 && word_edge >= window_first && word_edge <= window_last) begin
      latency = steer_edge_time - core_edge_time(word_edge) - LatencyOffsetNs;
      if (latency > worst_latency) worst_latency = latency;
      latency_words++;
    end
  endtask

  // Words that may be lost often repeat one value (a reset beam steers by
  // zero), so an overdue one is skipped even when its value matches.
  function automatic bit overdue(input logic [127:0] word);
    return word[95:64] != 0 && steer_edge_time > core_edge_time(word[95:64]) + LateWordCycles * core_period;
  endfunction

  task automatic check_steer_word();
    logic [34:0]  got;
    logic [127:0] expected;
    got = {steer_beam, steer_azimuth, steer_elevation};
    while (steer_index < n_steer && steer_words[steer_index][100]
           && (steer_words[steer_index][34:0] != got || overdue(steer_words[steer_index]))) begin
      lost_words++;
      steer_index++;
    end
    if (steer_index >= n_steer) begin
      fail($sformatf("unexpected steering word: expected none, got beam %0d azimuth %04h elevation %04h",
                     got[34:32], got[31:16], got[15:0]));
      return;
    end
    expected = steer_words[steer_index];
    if (expected[34:0] != got)
      fail($sformatf("steering word %0d: expected beam %0d azimuth %04h elevation %04h, got beam %0d azimuth %04h elevation %04h",
                     steer_index, expected[34:32], expected[31:16], expected[15:0], got[34:32], got[31:16], got[15:0]));
    record_word(expected);
    steer_index++;
  endtask

  initial begin : steer_monitor
    logic [34:0] steer_got;
    steer_reset_edges = 0;
    double_count_allowance = 0;
    steer_armed = 0;
    steer_edge_time = 0.0;
    steer_held = '0;
    wait (loaded);
    forever begin
      @(posedge steer_clk);
      steer_edge_time = $realtime;

      // Outputs are read shortly after the edge that registered them, which
      // keeps zero-delay netlists with buffered clocks free of races.
      if (!steer_rst_n) begin
        if (steer_reset_edges < 1000) steer_reset_edges++;
      end else
        steer_reset_edges = 0;
      #0.1;

      steer_got = {steer_beam, steer_azimuth, steer_elevation};
      if (steer_reset_edges >= 3) begin
        steer_armed = 1;
        if ({steer_valid, steer_got} !== '0)
          fail($sformatf("steering outputs not low in steer_rst_n: valid %b beam %0d azimuth %04h elevation %04h",
                         steer_valid, steer_beam, steer_azimuth, steer_elevation));
        steer_held = '0;
      end else if (steer_armed) begin
        if ($isunknown(steer_valid)) fail("steer_valid is unknown");
        if (steer_valid) begin
          if (steer_reset_edges inside {1, 2} && steer_period_now > ExactCountPeriod)
            double_count_allowance++;
          check_steer_word();
          steer_held = steer_got;
        end else if (steer_got !== steer_held && !(steer_reset_edges > 0 && steer_got === '0))
          fail($sformatf("steering outputs changed between words: expected beam %0d azimuth %04h elevation %04h held, got beam %0d azimuth %04h elevation %04h",
                         steer_held[34:32], steer_held[31:16], steer_held[15:0], steer_beam, steer_azimuth, steer_elevation));
      end
    end
  end

  // AHB-Lite master
  localparam logic [1:0] TransIdle = 2'b00, TransBusy = 2'b01, TransNonseq = 2'b10;
  typedef enum logic [1:0] {AddressIdle, AddressTransfer, AddressBusy} address_kind_t;

  address_kind_t address_kind;
  int            address_op;
  logic          address_select;
  int            next_op;
  bit            idle_after_busy;
  bit            idle_counting;
  longint        idle_left;
  bit            data_valid;
  int            data_op;
  bit            error_first_seen;
  logic          seen_ready, seen_resp;
  logic [31:0]   seen_rdata;
  logic [2:0]    hresetn_history;
  bit            ahb_armed;
  logic [31:0]   last_write_data;

  function automatic logic [7:0] op_code(input int i);
    return ahb_ops[i][95:88];
  endfunction

  function automatic bit op_writes(input int i);
    logic [7:0] code;
    code = op_code(i);
    return code == 8'h01 || code == 8'h03 || (code == 8'h0a && ahb_ops[i][0]);
  endfunction

  function automatic bit op_reads(input int i);
    return !op_writes(i) && op_code(i) != 8'h08;
  endfunction

  // A transfer is a word unless argument bit 43 gives HSIZE in bits [42:40]
  function automatic logic [2:0] op_hsize(input int i);
    return ahb_ops[i][43] ? ahb_ops[i][42:40] : 3'd2;
  endfunction

  task automatic complete_transfer(input logic error, input logic [31:0] rdata);
    logic [7:0]  code;
    logic [31:0] expected_data;
    bit          expect_error, check_data;
    string       expected_text, got_text;
    code = op_code(data_op);
    expected_data = ahb_ops[data_op][75:44];
    expect_error = code == 8'h03 || code == 8'h04;
    check_data = code == 8'h02 || code == 8'h09;
    if (code == 8'h09) expected_data = lost_so_far();
    if (code != 8'h0a) begin
      if (error != expect_error) begin
        expected_text = expect_error ? "ERROR" : "OKAY";
        got_text = error ? "ERROR" : "OKAY";
        fail($sformatf("AHB operation %0d (code %02h, address %03h): expected %s, got %s",
                       data_op, code, ahb_ops[data_op][87:76], expected_text, got_text));
      end
      if (code == 8'h09 && rdata >= expected_data && rdata <= expected_data + double_count_allowance)
        check_data = 0;
      if (check_data && rdata !== expected_data)
        fail($sformatf("AHB operation %0d (code %02h, address %03h): expected data %08h, got %08h",
                       data_op, code, ahb_ops[data_op][87:76], expected_data, rdata));
    end
    ahb_op_done = data_op + 1;
  endtask

  task automatic choose_address();
    logic [7:0]  code;
    logic [43:0] argument;
    address_kind = AddressIdle;
    address_select = 0;
    if (idle_after_busy) begin
      idle_after_busy = 0;
      address_select = 1;
      return;
    end
    while (next_op < n_ahb) begin
      code = op_code(next_op);
      argument = ahb_ops[next_op][43:0];
      case (code)
        8'h05: begin
          if (data_valid) return;
          if (!idle_counting) begin
            idle_counting = 1;
            idle_left = argument[31:0];
          end
          if (idle_left != 0) begin
            idle_left--;
            address_select = argument[40];
            return;
          end
          idle_counting = 0;
          ahb_op_done = next_op + 1;
          next_op++;
        end
        8'h06: begin
          if (data_valid || core_edge < longint'(argument)) return;
          ahb_op_done = next_op + 1;
          next_op++;
        end
        8'h08: begin
          address_kind = AddressBusy;
          address_op = next_op;
          idle_after_busy = 1;
          next_op++;
          return;
        end
        default: begin
          address_kind = AddressTransfer;
          address_op = next_op;
          next_op++;
          return;
        end
      endcase
    end
  endtask

  task automatic drive_bus();
    case (address_kind)
      AddressTransfer: begin
        ahb_hsel   = 1;
        ahb_htrans = TransNonseq;
        ahb_haddr  = ahb_ops[address_op][87:76];
        ahb_hwrite = op_writes(address_op);
        ahb_hsize  = op_hsize(address_op);
      end
      AddressBusy: begin
        ahb_hsel   = 1;
        ahb_htrans = TransBusy;
        ahb_haddr  = ahb_ops[address_op][87:76];
        ahb_hwrite = 0;
        ahb_hsize  = 3'd2;
      end
      default: begin
        ahb_hsel   = address_select;
        ahb_htrans = TransIdle;
        ahb_hwrite = 0;
        ahb_hsize  = 3'd2;
      end
    endcase

    // Write data is held for the whole data phase and inverted outside it, so
    // that a slave taking it in the wrong cycle writes the wrong value.
    if (data_valid && op_writes(data_op)) begin
      last_write_data = ahb_ops[data_op][75:44];
      ahb_hwdata = last_write_data;
    end else
      ahb_hwdata = ~last_write_data;
  endtask

  // Protocol checks on the response registered at this edge
  task automatic check_response(input logic ready, input logic resp, input logic [31:0] rdata);
    logic [7:0] code;
    if (!data_valid) begin
      if (!ready || resp || rdata != 0)
        fail($sformatf("idle bus: expected zero-wait OKAY with zero hrdata, got hreadyout %b hresp %b hrdata %08h",
                       ready, resp, rdata));
      return;
    end

    code = op_code(data_op);
    if (error_first_seen) begin
      if (!ready || !resp)
        fail($sformatf("AHB operation %0d: second ERROR cycle expected (hreadyout 1 hresp 1), got hreadyout %b hresp %b",
                       data_op, ready, resp));
      if (!op_reads(data_op) && rdata != 0)
        fail($sformatf("AHB operation %0d: hrdata %08h during an ERROR response to a write", data_op, rdata));
      return;
    end

    case ({ready, resp})
      2'b00: begin
        if (code == 8'h03 || code == 8'h04)
          fail($sformatf("AHB operation %0d (code %02h, address %03h): ERROR must start in the first data-phase cycle, got a wait state",
                         data_op, code, ahb_ops[data_op][87:76]));
        if (rdata != 0)
          fail($sformatf("AHB operation %0d: hrdata %08h during a wait state", data_op, rdata));
      end
      2'b01: begin
        error_first_seen = 1;
        if (!op_reads(data_op) && rdata != 0)
          fail($sformatf("AHB operation %0d: hrdata %08h during an ERROR response to a write", data_op, rdata));
      end
      2'b10: begin
        if (!op_reads(data_op) && rdata != 0)
          fail($sformatf("AHB operation %0d: hrdata %08h in a write response", data_op, rdata));
      end
      default:
        fail($sformatf("AHB operation %0d: hresp high with hreadyout high without a first ERROR cycle", data_op));
    endcase
  endtask

  task automatic ahb_cycle();
    logic ready, resp;
    logic [31:0] rdata;

    // Transfer at this edge
    if (seen_ready) begin
      if (data_valid) complete_transfer(seen_resp, seen_rdata);
      data_valid = 0;
      if (address_kind == AddressBusy) ahb_op_done = address_op + 1;
      if (address_kind == AddressTransfer) begin
        data_valid = 1;
        data_op = address_op;
        error_first_seen = 0;
      end
      address_kind = AddressIdle;
    end

    // A reset sampled at this edge ends whatever is in flight. The address
    // phase that was not taken yet is issued again after the release.
    if (!hresetn_history[0]) begin
      if (data_valid) begin
        if (op_code(data_op) != 8'h0a)
          fail($sformatf("AHB operation %0d (code %02h) cut by ahb_hresetn", data_op, op_code(data_op)));
        ahb_op_done = data_op + 1;
      end
      data_valid = 0;
      if (address_kind != AddressIdle) next_op = address_op;
      address_kind = AddressIdle;
      address_select = 0;
      idle_after_busy = 0;
    end

    // The front end takes the address phase sampled on the first edge after
    // the release, so the master issues in the cycle in which the pin rises.
    if (ahb_hresetn && address_kind == AddressIdle) choose_address();
    drive_bus();

    // Response for the next edge
    ready = ahb_hreadyout;
    resp  = ahb_hresp;
    rdata = ahb_hrdata;
    if (hresetn_history == 3'b000) begin
      ahb_armed = 1;
      if (!ready || resp || rdata != 0)
        fail($sformatf("ahb_hresetn held low: expected hreadyout 1 hresp 0 hrdata 0, got hreadyout %b hresp %b hrdata %08h",
                       ready, resp, rdata));
    end else if (hresetn_history[0] && ahb_armed)
      check_response(ready, resp, rdata);
    seen_ready = ready;
    seen_resp  = resp;
    seen_rdata = rdata;
  endtask

  initial begin : ahb_master
    ahb_hsel = 0;
    ahb_hwrite = 0;
    ahb_haddr = '0;
    ahb_htrans = TransIdle;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    address_kind = AddressIdle;
    address_op = 0;
    address_select = 0;
    next_op = 0;
    idle_after_busy = 0;
    idle_counting = 0;
    idle_left = 0;
    data_valid = 0;
    data_op = 0;
    error_first_seen = 0;
    seen_ready = 0;
    seen_resp = 0;
    seen_rdata = '0;
    hresetn_history = 3'b111;
    ahb_armed = 0;
    last_write_data = '0;
    wait (loaded);
    forever begin
      @(posedge hclk);
      hresetn_history = {hresetn_history[1:0], ahb_hresetn};
      #0.2;
      if (ahb_armed || hresetn_history == 3'b000) ahb_cycle();
    end
  end

endmodule
