// Candidate state, ranking and handover requests.
// Every eighth kept measurement starts a pass that reads the 32 rows in order,
// scores the eligible candidates and inserts each into a sorted list of eight.
// At the end the list becomes BEST, and the enabled beams are checked in
// ascending order, with their requests leaving on consecutive cycles.
module bte_ranker (
  input  logic         clk,
  input  logic         rst,
  input  logic         meas_valid,
  input  logic [4:0]   meas_candidate,
  input  logic [47:0]  meas_data,
  input  logic [2:0]   meas_generation,
  input  logic [2:0]   meas_lag,
  input  logic [2:0]   time_step,
  input  logic [15:0]  frame_time,
  input  logic [7:0]   handover_enable,
  input  logic [7:0]   probe,
  input  logic [39:0]  serving,
  input  logic [15:0]  hysteresis,
  input  logic [3:0]   dop_shift,
  input  logic [3:0]   delay_weight,
  input  logic [15:0]  max_age,
  input  logic [7:0]   beam_written,
  input  logic [31:0]  valid_clear,
  input  logic         mem_request,
  input  logic         mem_write,
  input  logic [4:0]   mem_row,
  // Only the configuration bits [63:48] are written over AHB
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  mem_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         mem_done,
  output logic [63:0]  mem_rdata,
  output logic         handover_valid,
  output logic [2:0]   handover_beam,
  output logic [4:0]   handover_candidate,
  output logic [39:0]  best_candidate,
  output logic [7:0]   best_valid,
  output logic [143:0] best_score,
  output logic [31:0]  measurement_valid,
  output logic [95:0]  generation,
  output logic         pass_done,
  output logic         active
);

  localparam int ENTRIES = 8;
  localparam int BEAMS = 8;

  // Macro ports
  logic        sram_read_enable;
  logic [4:0]  sram_read_row;
  logic [63:0] sram_rdata;
  logic        sram_write_enable;
  logic [4:0]  sram_write_row;
  logic [63:0] sram_write_data;
  logic        sram_mask_measurement;
  logic        sram_mask_configuration;

  // Measurement write and pass trigger
  logic        meas_commit;
  logic [2:0]  meas_generation_held;
  logic        meas_kept;
  logic        write_pending;
  logic        write_issue;
  logic        write_blocked;
  logic [1:0]  kept_recent;
  logic [4:0]  kept_recent_row [2];
  logic [2:0]  meas_count;
  logic        pass_start;
  logic [15:0] now;
  logic [2:0]  write_lag;
  logic [2:0]  lag [32];

  // Pass reads
  logic        pass_reading;
  logic [4:0]  pass_next_row;
  logic        pass_load;
  logic [4:0]  pass_load_row;
  logic        read_pass_issued;
  logic        read_pass_operated;
  logic        read_merge_operated;
  logic [4:0]  read_row_operated;

  // AHB access
  logic        ahb_busy;
  logic        ahb_write_grant;
  logic        ahb_read_grant;
  logic        ahb_issued;
  logic        ahb_issued_write;
  logic [4:0]  ahb_issued_row;
  logic        ahb_operated;
  logic        ahb_operated_read;

  // Score pipeline
  logic               row_valid;
  logic [63:0]        row_data;
  logic               row_flag;
  logic               row_expired;
  logic [4:0]         row_candidate;
  logic               row_last;
  logic               term_valid;
  logic signed [15:0] term_base;
  logic [16:0]        term_doppler;
  logic [7:0]         term_delay;
  logic [15:0]        term_age;
  logic               term_too_old;
  logic               term_flag;
  logic               term_expired;
  logic               term_usable;
  logic [4:0]         term_candidate;
  logic               term_last;
  logic               weight_valid;
  logic signed [15:0] weight_base;
  logic [16:0]        weight_doppler;
  logic [11:0]        weight_delay;
  logic               weight_eligible;
  logic [4:0]         weight_candidate;
  logic               weight_last;
  logic               score_valid;
  logic signed [17:0] score;
  logic               score_eligible;
  logic [4:0]         score_candidate;
  logic               score_last;

  // Sorted list
  logic               list_valid [ENTRIES];
  logic [4:0]         list_candidate [ENTRIES];
  logic signed [17:0] list_score [ENTRIES];
  logic [ENTRIES-1:0] list_lower;
  logic               list_done;

  // Handover decisions
  logic [39:0]        serving_snapshot;
  logic [7:0]         enable_snapshot;
  logic               match_load;
  logic [BEAMS-1:0]   match [ENTRIES];
  logic               decide_running;
  logic [2:0]         decide_beam;
  logic [ENTRIES-1:0] excluded;
  logic [ENTRIES-1:0] best_pick;
  logic [ENTRIES-1:0] own_pick;
  logic               pick_valid;
  logic [2:0]         pick_beam;
  logic [ENTRIES-1:0] pick_best;
  logic [ENTRIES-1:0] pick_own;
  logic               choice_valid;
  logic [2:0]         choice_beam;
  logic               choice_found;
  logic               choice_own_found;
  logic [4:0]         choice_candidate;
  logic signed [17:0] choice_score;
  logic signed [17:0] choice_own_score;
  logic               compare_valid;
  logic [2:0]         compare_beam;
  logic               compare_found;
  logic               compare_own_found;
  logic [4:0]         compare_candidate;
  logic signed [17:0] compare_score;
  logic signed [18:0] compare_threshold;
  logic               raise;
  logic               emit_enable;
  logic [BEAMS-1:0]   request_waiting;
  logic [4:0]         request_candidate [BEAMS];
  logic [BEAMS-1:0]   last_valid;
  logic [4:0]         last_candidate [BEAMS];
  logic [2:0]         emit_beam;

  // Measurement write
  // Edge W+39 loads the write registers and edge W+40 counts as the write. A
  // measurement whose generation has moved on, or whose flag is cleared on
  // that edge, is dropped there. A kept one goes to the macro on the next edge
  // that no read of the same row takes, because the macro gives undefined data
  // for a read and a write of one row on one edge.
  assign pass_load = pass_start || pass_reading;
  assign pass_load_row = pass_start ? 5'd0 : pass_next_row;
  assign meas_kept = meas_commit && generation[3 * sram_write_row +: 3] == meas_generation_held && !valid_clear[sram_write_row];
  assign write_issue = meas_kept || write_pending;
  assign write_blocked = pass_load && pass_load_row == sram_write_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      meas_commit <= 1'b0;
      write_pending <= 1'b0;
      sram_write_enable <= 1'b0;
    end else begin
      meas_commit <= meas_valid;
      write_pending <= write_issue && write_blocked;
      sram_write_enable <= (write_issue && !write_blocked) || ahb_write_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (meas_valid) begin
      sram_write_row <= meas_candidate;
      sram_write_data[47:0] <= meas_data;
      sram_mask_measurement <= 1'b1;
      sram_mask_configuration <= 1'b0;
      meas_generation_held <= meas_generation;
    end else if (ahb_write_grant) begin
      sram_write_row <= mem_row;
      sram_write_data[63:48] <= mem_wdata[63:48];
      sram_mask_measurement <= 1'b0;
      sram_mask_configuration <= 1'b1;
    end
  end

  // Frame-time steps since each measurement's segment 0
  // A measurement four steps old is expired whatever its 16-bit age, because
  // its age may have wrapped. The clock gate opens on every step.
  function automatic logic [2:0] lag_add(input logic [2:0] value, input logic [2:0] step);
    return 4'(value) + 4'(step) > 4'd4 ? 3'd4 : value + step;
  endfunction

  always_ff @(posedge clk) begin
    write_lag <= lag_add(meas_valid ? meas_lag : write_lag, time_step);
  end

  always_ff @(posedge clk) begin
    for (int candidate = 0; candidate < 32; candidate++) begin
      lag[candidate] <= lag_add(meas_kept && sram_write_row == 5'(candidate) ? write_lag : lag[candidate], time_step);
    end
  end

  // Kept writes of the last two edges, which an age clear must not undo
  always_ff @(posedge clk) begin
    if (rst)
      kept_recent <= '0;
    else
      kept_recent <= {kept_recent[0], meas_kept};
  end

  always_ff @(posedge clk) begin
    kept_recent_row[0] <= sram_write_row;
    kept_recent_row[1] <= kept_recent_row[0];
  end

  // Pass trigger, counted on the edge of each kept measurement
  assign pass_start = meas_kept && meas_count == 3'd7;

  always_ff @(posedge clk) begin
    if (rst)
      meas_count <= '0;
    else if (meas_kept)
      meas_count <= meas_count + 3'd1;
  end

  // The pass ages rows against the frame time at the port, not against the
  // eighth measurement, whose frame may have been held open for any time.
  always_ff @(posedge clk) begin
    if (pass_start)
      now <= frame_time;
  end

  // Pass reads, one row a cycle from the cycle after the eighth write
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_reading <= 1'b0;
      pass_next_row <= '0;
    end else if (pass_load) begin
      pass_reading <= pass_load_row != 5'd31;
      pass_next_row <= pass_load_row + 5'd1;
    end
  end

  // AHB access in free cycles
  // A read waits while its row has a measurement that the macro does not hold
  // yet, and a configuration write waits for the write registers and for any
  // pass read of its row on the same edge.
  assign ahb_busy = ahb_issued || ahb_operated || mem_done;
  assign ahb_read_grant = mem_request && !mem_write && !ahb_busy && !pass_load
                       && !(meas_valid && mem_row == meas_candidate)
                       && !((meas_commit || write_pending) && mem_row == sram_write_row);
  assign ahb_write_grant = mem_request && mem_write && !ahb_busy && !meas_valid && !meas_commit && !write_pending
                        && !(pass_load && pass_load_row == mem_row);

  always_ff @(posedge clk) begin
    if (rst)
      sram_read_enable <= 1'b0;
    else
      sram_read_enable <= pass_load || ahb_read_grant;
  end

  always_ff @(posedge clk) begin
    if (pass_load)
      sram_read_row <= pass_load_row;
    else if (ahb_read_grant)
      sram_read_row <= mem_row;
  end

  bte_sram_2p_64x64 u_sram (
    .clk           (clk),
    .read_enable   (sram_read_enable),
    .read_address  ({1'b0, sram_read_row}),
    .read_data     (sram_rdata),
    .write_enable  (sram_write_enable),
    .write_address ({1'b0, sram_write_row}),
    .write_data    (sram_write_data),
    .write_mask    ({{16{sram_mask_configuration}}, {48{sram_mask_measurement}}})
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ahb_issued <= 1'b0;
      ahb_operated <= 1'b0;
      mem_done <= 1'b0;
    end else begin
      ahb_issued <= ahb_read_grant || ahb_write_grant;
      ahb_operated <= ahb_issued;
      mem_done <= ahb_operated;
    end
  end

  always_ff @(posedge clk) begin
    ahb_issued_write <= mem_write;
    ahb_issued_row <= mem_row;
    ahb_operated_read <= !ahb_issued_write;
    if (ahb_operated && ahb_operated_read)
      mem_rdata <= sram_rdata;
  end

  // Measurement valid flags and clear generations
  // A kept measurement sets its flag. A MEAS_VALID clear or a configuration
  // write clears the flag and advances the generation, and a pass clears the
  // flag of a candidate it finds too old.
  always_ff @(posedge clk) begin
    if (rst) begin
      measurement_valid <= '0;
      generation <= '0;
    end else begin
      for (int candidate = 0; candidate < 32; candidate++) begin
        if (meas_kept && sram_write_row == 5'(candidate))
          measurement_valid[candidate] <= 1'b1;
        else if (valid_clear[candidate] || (ahb_issued && ahb_issued_write && ahb_issued_row == 5'(candidate)))
          measurement_valid[candidate] <= 1'b0;
        else if (term_valid && term_flag && term_too_old && term_candidate == 5'(candidate)
                 && !(kept_recent[0] && kept_recent_row[0] == 5'(candidate))
                 && !(kept_recent[1] && kept_recent_row[1] == 5'(candidate)))
          measurement_valid[candidate] <= 1'b0;
        if (valid_clear[candidate] || (ahb_issued && ahb_issued_write && ahb_issued_row == 5'(candidate)))
          generation[3 * candidate +: 3] <= generation[3 * candidate +: 3] + 3'd1;
      end
    end
  end

  // Read capture
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pass_issued <= 1'b0;
      read_pass_operated <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      read_pass_issued <= pass_load;
      read_pass_operated <= read_pass_issued;
      row_valid <= read_pass_operated;
    end
  end

  always_ff @(posedge clk) begin
    read_merge_operated <= read_pass_issued && sram_read_row == sram_write_row && write_issue;
    read_row_operated <= sram_read_row;
    row_candidate <= read_row_operated;
    row_last <= read_row_operated == 5'd31;
    row_flag <= measurement_valid[read_row_operated];
    row_expired <= lag[read_row_operated] == 3'd4;
    if (read_pass_operated) begin
      if (read_merge_operated)
        row_data <= {sram_rdata[63:48], sram_write_data[47:0]};
      else
        row_data <= sram_rdata;
    end
  end

  // Score terms
  always_ff @(posedge clk) begin
    if (rst)
      term_valid <= 1'b0;
    else
      term_valid <= row_valid;
  end

  always_ff @(posedge clk) begin
    term_base <= 16'({{4{row_data[7]}}, row_data[7:0], 4'd0}) + 16'($signed(row_data[62:48]));
    term_doppler <= row_data[31] ? 17'd0 - {1'b1, row_data[31:16]} : {1'b0, row_data[31:16]};
    term_delay <= row_data[15] ? 8'd0 - row_data[15:8] : row_data[15:8];
    term_age <= now - row_data[47:32];
    term_flag <= row_flag;
    term_expired <= row_expired;
    term_usable <= row_data[63] && row_flag;
    term_candidate <= row_candidate;
    term_last <= row_last;
  end

  // A negative age counts as 0
  assign term_too_old = term_expired || (!term_age[15] && term_age > max_age);

  always_ff @(posedge clk) begin
    if (rst)
      weight_valid <= 1'b0;
    else
      weight_valid <= term_valid;
  end

  always_ff @(posedge clk) begin
    weight_base <= term_base;
    weight_doppler <= term_doppler >> dop_shift;
    weight_delay <= delay_weight * term_delay;
    weight_eligible <= term_usable && !term_too_old;
    weight_candidate <= term_candidate;
    weight_last <= term_last;
  end

  always_ff @(posedge clk) begin
    if (rst)
      score_valid <= 1'b0;
    else
      score_valid <= weight_valid;
  end

  always_ff @(posedge clk) begin
    score <= 18'(weight_base) - 18'({1'b0, weight_doppler}) - 18'({1'b0, weight_delay});
    score_eligible <= weight_eligible;
    score_candidate <= weight_candidate;
    score_last <= weight_last;
  end

  // Insertion ahead of the first entry with a strictly lower score
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      list_lower[entry] = !list_valid[entry] || score > list_score[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        list_valid[entry] <= 1'b0;
        list_candidate[entry] <= '0;
        list_score[entry] <= '0;
      end
    end else if (score_valid && score_eligible) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (entry > 0 && list_lower[entry > 0 ? entry - 1 : 0]) begin
          list_valid[entry] <= list_valid[entry - 1];
          list_candidate[entry] <= list_candidate[entry - 1];
          list_score[entry] <= list_score[entry - 1];
        end else if (list_lower[entry]) begin
          list_valid[entry] <= 1'b1;
          list_candidate[entry] <= score_candidate;
          list_score[entry] <= score;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      list_done <= 1'b0;
    else
      list_done <= score_valid && score_last;
  end

  // BEST copy and snapshot of serving and enable
  always_ff @(posedge clk) begin
    if (rst) begin
      best_candidate <= '0;
      best_valid <= '0;
      best_score <= '0;
      pass_done <= 1'b0;
    end else begin
      pass_done <= list_done;
      if (list_done) begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
          best_candidate[5 * entry +: 5] <= list_candidate[entry];
          best_valid[entry] <= list_valid[entry];
          best_score[18 * entry +: 18] <= list_score[entry];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (list_done) begin
      serving_snapshot <= serving;
      enable_snapshot <= handover_enable & ~probe;
    end
  end

  // Decision stage 1: list entries named by each beam's serving register
  always_ff @(posedge clk) begin
    if (rst)
      match_load <= 1'b0;
    else
      match_load <= list_done;
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int beam = 0; beam < BEAMS; beam++) begin
        match[entry][beam] <= best_valid[entry] && best_candidate[5 * entry +: 5] == serving_snapshot[5 * beam +: 5];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decide_running <= 1'b0;
      decide_beam <= '0;
    end else if (match_load) begin
      decide_running <= 1'b1;
      decide_beam <= '0;
    end else if (decide_running) begin
      decide_running <= decide_beam != 3'd7;
      decide_beam <= decide_beam + 3'd1;
    end
  end

  // Decision stage 2: first entry no other beam serves, and the beam's own entry
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      excluded[entry] = (match[entry] & ~(8'(1) << decide_beam)) != 8'd0;
      own_pick[entry] = match[entry][decide_beam];
    end
    best_pick = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (best_valid[entry] && !excluded[entry])
        best_pick = 8'(1) << entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      pick_valid <= 1'b0;
    else
      pick_valid <= decide_running;
  end

  always_ff @(posedge clk) begin
    pick_beam <= decide_beam;
    pick_best <= best_pick;
    pick_own <= own_pick;
  end

  // Decision stage 3: candidate and scores of the picked entries
  always_ff @(posedge clk) begin
    if (rst)
      choice_valid <= 1'b0;
    else
      choice_valid <= pick_valid;
  end

  always_ff @(posedge clk) begin
    choice_beam <= pick_beam;
    choice_found <= pick_best != 8'd0;
    choice_own_found <= pick_own != 8'd0;
    choice_candidate <= '0;
    choice_score <= '0;
    choice_own_score <= '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (pick_best[entry]) begin
        choice_candidate <= best_candidate[5 * entry +: 5];
        choice_score <= best_score[18 * entry +: 18];
      end
      if (pick_own[entry])
        choice_own_score <= best_score[18 * entry +: 18];
    end
  end

  // Decision stage 4: hysteresis threshold
  always_ff @(posedge clk) begin
    if (rst)
      compare_valid <= 1'b0;
    else
      compare_valid <= choice_valid;
  end

  always_ff @(posedge clk) begin
    compare_beam <= choice_beam;
    compare_found <= choice_found;
    compare_own_found <= choice_own_found;
    compare_candidate <= choice_candidate;
    compare_score <= choice_score;
    compare_threshold <= 19'(choice_own_score) + 19'({1'b0, hysteresis});
  end

  // Decision stage 5: raise, unless it repeats the beam's last request
  assign raise = compare_valid
              && enable_snapshot[compare_beam]
              && compare_found
              && compare_candidate != serving_snapshot[5 * compare_beam +: 5]
              && (!compare_own_found || 19'(compare_score) > compare_threshold)
              && !(last_valid[compare_beam] && last_candidate[compare_beam] == compare_candidate);

  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid <= '0;
    end else begin
      for (int beam = 0; beam < BEAMS; beam++) begin
        if (beam_written[beam])
          last_valid[beam] <= 1'b0;
        else if (raise && compare_beam == 3'(beam))
          last_valid[beam] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (raise) begin
      last_candidate[compare_beam] <= compare_candidate;
      request_candidate[compare_beam] <= compare_candidate;
    end
  end

  // Requests leave on consecutive cycles once every beam is decided
  always_comb begin
    emit_beam = '0;
    for (int beam = BEAMS - 1; beam >= 0; beam--) begin
      if (request_waiting[beam])
        emit_beam = 3'(beam);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      emit_enable <= 1'b0;
    else if (compare_valid && compare_beam == 3'd7)
      emit_enable <= 1'b1;
    else if (request_waiting == 8'd0)
      emit_enable <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_waiting <= '0;
      handover_valid <= 1'b0;
      handover_beam <= '0;
      handover_candidate <= '0;
    end else begin
      if (raise)
        request_waiting[compare_beam] <= 1'b1;
      else if (emit_enable && request_waiting != 8'd0)
        request_waiting[emit_beam] <= 1'b0;
      handover_valid <= emit_enable && request_waiting != 8'd0;
      if (emit_enable && request_waiting != 8'd0) begin
        handover_beam <= emit_beam;
        handover_candidate <= request_candidate[emit_beam];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      active <= 1'b0;
    else
      active <= meas_valid || mem_request || valid_clear != 32'd0 || beam_written != 8'd0
             || meas_commit || write_pending || kept_recent != 2'd0 || pass_reading || read_pass_issued || read_pass_operated
             || row_valid || term_valid || weight_valid || score_valid || list_done || pass_done
             || match_load || decide_running || pick_valid || choice_valid || compare_valid
             || emit_enable || request_waiting != 8'd0 || handover_valid
             || ahb_issued || ahb_operated || mem_done;
  end

endmodule
