// Four-state testbench of bte_top: outputs must be known after minimum resets

`timescale 1ns/1ps

module bte_xprop_tb;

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

  assign ahb_hready = ahb_hreadyout;

  bte_top dut (.*);

  // Clocks and resets
  // Every reset pin is low from power-up and released once it has been held
  // for exactly its minimum length, so no flop is clocked with its reset
  // deasserted before the reset has acted. hclk starts high, so that its
  // third rising edge falls at 12 ns and ahb_hresetn rises just after it.
  // Outputs are checked from the first clock edge after their reset's release.
  localparam real CoreHalf     = 0.5;
  localparam real HclkHalf     = 2.0;
  localparam real SteerHalf    = 1.6;
  localparam real SteerPhase   = 0.3;
  localparam real CoreResetNs  = 16.0;
  localparam real AhbResetNs   = 12.1;
  localparam real SteerResetNs = 16.0;
  localparam real LimitNs      = 20000.0;
  localparam int  DrainCycles  = 300;

  initial begin
    core_clk = 0;
    forever #(CoreHalf) core_clk = ~core_clk;
  end

  initial begin
    hclk = 1;
    forever #(HclkHalf) hclk = ~hclk;
  end

  initial begin
    steer_clk = 0;
    #(SteerPhase);
    forever #(SteerHalf) steer_clk = ~steer_clk;
  end

  // Functional mode
  initial begin
    scan_clk = 0;
    scan_mode = 0;
    scan_enable = 0;
    scan_in = '0;
  end

  bit  core_released, ahb_released, steer_released;
  real core_release_time, ahb_release_time, steer_release_time;

  initial begin
    core_rst_n = 0;
    core_released = 0;
    #(CoreResetNs) core_rst_n = 1;
    core_release_time = $realtime;
    #0.001 core_released = 1;
  end

  initial begin
    ahb_hresetn = 0;
    ahb_released = 0;
    #(AhbResetNs) ahb_hresetn = 1;
    ahb_release_time = $realtime;
    #0.001 ahb_released = 1;
  end

  initial begin
    steer_rst_n = 0;
    steer_released = 0;
    #(SteerResetNs) steer_rst_n = 1;
    steer_release_time = $realtime;
    #0.001 steer_released = 1;
  end

  // Failure and pass
  bit finished;
  initial finished = 0;

  task automatic fail(input string what);
    if (finished) return;
    finished = 1;
    $display("XPROP FAIL at %0.3f ns: %s", $realtime, what);
    $finish;
  endtask

  initial begin
    #(LimitNs);
    fail("watchdog: the scenario did not finish");
  end

  // Output checks
  // An output may be unknown only where the specification allows it, which
  // the AHB master marks for the response of the read in flight.
  bit  hrdata_may_be_unknown;
  int  edges_checked;
  int  unknown_allowed;

  function automatic bit may_be_unknown(input string name);
    return name == "ahb_hrdata" && hrdata_may_be_unknown;
  endfunction

  task automatic report_unknown(input string name, input string kind, input string reset,
                                input real released_at, input string value, input string clock);
    if (may_be_unknown(name)) begin
      unknown_allowed++;
      return;
    end
    fail($sformatf("%s output %s is %s at a %s edge, %0.3f ns after %s was released",
                   kind, name, value, clock, $realtime - released_at, reset));
  endtask

  // check_outputs(clock), written by the runner from its lists of outputs
  `include "bte_xprop_outputs.svh"

  always @(posedge core_clk) if (!finished) check_outputs("core_clk");
  always @(posedge hclk) if (!finished) check_outputs("hclk");
  always @(posedge steer_clk) if (!finished) check_outputs("steer_clk");

  // Stimulus values
  logic [31:0] random_state;
  initial random_state = 32'h2545f491;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // AHB-Lite master, one transfer at a time
  int ahb_transfers, ahb_errors;

  initial begin
    ahb_hsel = 0;
    ahb_hwrite = 0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    hrdata_may_be_unknown = 0;
    ahb_transfers = 0;
    ahb_errors = 0;
  end

  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              input bit expect_error, input bit unknown_data);
    int waits;
    @(posedge hclk);
    #0.2;
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;

    @(posedge hclk);
    if (ahb_hreadyout !== 1'b1) fail($sformatf("AHB address phase at %03h not taken", address));
    #0.2;
    hrdata_may_be_unknown = !write && unknown_data;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hwdata = write ? data : ~data;

    waits = 0;
    do begin
      @(posedge hclk);
      if (++waits > 200) fail($sformatf("AHB transfer at %03h never completed", address));
    end while (ahb_hreadyout !== 1'b1);
    if (ahb_hresp !== expect_error)
      fail($sformatf("AHB %s at %03h: expected %s, got hresp %b", write ? "write" : "read", address,
                     expect_error ? "ERROR" : "OKAY", ahb_hresp));
    ahb_transfers++;
    if (ahb_hresp === 1'b1) ahb_errors++;
    #0.2;
    hrdata_may_be_unknown = 0;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    ahb_transfer(1, address, data, 0, 0);
  endtask

  task automatic ahb_read(input logic [11:0] address);
    ahb_transfer(0, address, '0, 0, 0);
  endtask

  // Ephemeris row r: low word at 0x400 + 8r is staged, the high word commits
  task automatic write_ephemeris_row(input int row, input logic [63:0] value);
    ahb_write(12'h400 + 12'(8 * row), value[31:0]);
    ahb_write(12'h404 + 12'(8 * row), value[63:32]);
  endtask

  // Configuration and memories of candidate 0, which beam 0 serves after reset
  task automatic set_up_candidate();
    for (int word = 0; word < 8; word++)
      ahb_write(12'h800 + 12'(4 * word), next_random());
    write_ephemeris_row(0, 64'd0);
    write_ephemeris_row(1, {40'd0, 24'h000800});
    write_ephemeris_row(2, {40'd0, 24'h000500});
    write_ephemeris_row(3, 64'd0);
    ahb_write(12'h020, {8'd0, 8'd12, 8'd40, 8'd0});
    ahb_write(12'h004, 32'h0000_0001);
    ahb_write(12'hC04, 32'h8000_0000);
  endtask

  // Reads and refusals while the beam runs. Memory contents and the pending
  // marks of candidates whose row 4c + 3 was never written are not reset, so
  // those reads may return unknown data.
  task automatic exercise_registers();
    ahb_read(12'h000);
    ahb_read(12'h01C);
    ahb_transfer(0, 12'h014, '0, 0, 1);
    ahb_read(12'h018);
    ahb_transfer(1, 12'h000, 32'h1234_5678, 1, 0);
    ahb_transfer(0, 12'h050, '0, 1, 0);
    ahb_transfer(0, 12'hC00, '0, 0, 1);
    ahb_transfer(0, 12'hC04, '0, 0, 1);
    ahb_read(12'h400);
    ahb_read(12'h404);
    ahb_read(12'h800);
    ahb_transfer(0, 12'hB20, '0, 0, 1);
    ahb_read(12'h044);
    ahb_write(12'h044, 32'd0);
    ahb_read(12'h060);
    ahb_read(12'h04C);
  endtask

  // Beam port, driven after each core_clk edge
  int  triples;
  bit  candidate_ready;
  bit  beam_done;
  logic [47:0] timestamp;

  initial begin
    beam_valid = 0;
    beam_first = 0;
    beam_index = '0;
    beam_sigma = '0;
    beam_delta_az = '0;
    beam_delta_el = '0;
    demod_timestamp = '0;
    timestamp = '0;
  end

  always @(posedge core_clk) begin
    timestamp <= timestamp + 48'd1;
    #0.2 demod_timestamp = timestamp;
  end

  task automatic drive_triple(input bit valid, input bit first);
    @(posedge core_clk);
    #0.2;
    beam_valid = valid;
    beam_first = first;
    beam_index = valid ? 3'd0 : 3'd5;
    beam_sigma = next_random();
    beam_delta_az = next_random();
    beam_delta_el = next_random();
    if (valid) triples++;
  endtask

  // A stray triple, then two frames of beam 0 (eight bursts each) with two
  // idle cycles after every burst. The first frame is invalid (no prediction
  // yet), the second is measured.
  task automatic run_beam();
    drive_triple(1, 0);
    drive_triple(0, 0);
    for (int burst = 0; burst < 16; burst++) begin
      for (int k = 0; k < 16; k++) drive_triple(1, k == 0);
      drive_triple(0, 0);
      drive_triple(0, 0);
    end
  endtask

  // Steering words
  int steer_words;
  initial steer_words = 0;
  always @(posedge steer_clk) if (steer_released && steer_valid === 1'b1) steer_words++;

  // Scenario
  initial begin
    triples = 0;
    candidate_ready = 0;
    beam_done = 0;
    edges_checked = 0;
    unknown_allowed = 0;
    wait (core_released && ahb_released && steer_released);
    repeat (20) @(posedge core_clk);

    fork
      begin
        set_up_candidate();
        candidate_ready = 1;
        exercise_registers();
        wait (beam_done);
        exercise_registers();
      end
      begin
        wait (candidate_ready);
        run_beam();
        beam_done = 1;
      end
    join

    repeat (DrainCycles) @(posedge core_clk);
    if (steer_words < 2) fail($sformatf("%0d steering words seen, expected one per frame (2)", steer_words));
    if (ahb_errors != 4) fail($sformatf("%0d AHB transfers ended in ERROR, expected 4", ahb_errors));
    if (finished) $finish;
    finished = 1;
    $display("%0d clock edges sampled to %0.1f ns, %0d AHB transfers (%0d ERROR), %0d triples, %0d steering words",
             edges_checked, $realtime, ahb_transfers, ahb_errors, triples, steer_words);
    $display("%0d unknown ahb_hrdata samples in responses where the specification allows them", unknown_allowed);
    $display("XPROP PASS");
    $finish;
  end

endmodule
