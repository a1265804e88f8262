// Beam port, burst framing, frame context and readout control.
// Triples are clamped to a symmetric range and framed into bursts, each of
// which becomes the current segment of its beam, and segment 0 latches the
// frame context and requests a new prediction. The triples then pass a delay
// line that matches the pilot fetch. A frame closed by segment 7 on framing
// edge F is dropped or read back, with W = F + 12 and every readout signal at
// a fixed offset from F.
module bte_beam_in (
  input  logic         clk,
  input  logic         rst,

  input  logic         beam_valid,
  input  logic         beam_first,
  input  logic [2:0]   beam_index,
  input  logic [23:0]  beam_sigma,
  input  logic [23:0]  beam_delta_az,
  input  logic [23:0]  beam_delta_el,
  input  logic [47:0]  demod_timestamp,

  input  logic [7:0]   pred_ready,
  input  logic [39:0]  pred_candidate,
  input  logic [191:0] pred_doppler,
  input  logic [191:0] pred_delay,
  input  logic [7:0]   pred_probe,
  input  logic [95:0]  generation,

  output logic         request,
  output logic [2:0]   request_beam,
  output logic [47:0]  request_timestamp,

  output logic         pilot_start,
  output logic [4:0]   pilot_candidate,
  output logic [2:0]   pilot_word,
  output logic [3:0]   pilot_shift,
  output logic         window_load,
  output logic         window_advance,

  output logic         triple_valid,
  output logic         triple_first,
  output logic         triple_last,
  output logic         triple_cut,
  output logic [5:0]   triple_address,
  output logic [23:0]  triple_sigma,
  output logic [23:0]  triple_delta_az,
  output logic [23:0]  triple_delta_el,

  output logic         read_valid,
  output logic [5:0]   read_address,
  output logic         nco_start,
  output logic [2:0]   nco_beam,
  output logic [23:0]  nco_step,

  output logic         sums_valid,
  output logic [2:0]   sums_beam,
  output logic         sums_invalid,
  output logic         sums_probe,
  output logic [4:0]   sums_candidate,
  output logic [15:0]  sums_time,
  output logic [2:0]   sums_lag,
  output logic [2:0]   measure_generation,
  output logic [2:0]   time_step,
  output logic [15:0]  frame_time,

  output logic         frame_read,
  output logic         frame_dropped,
  output logic         short_burst,
  output logic         stray_triple
);

  localparam int DELAY = 8;

  // Port registers
  logic        port_valid;
  logic        port_first;
  logic [2:0]  port_index;
  logic [23:0] port_sigma;
  logic [23:0] port_delta_az;
  logic [23:0] port_delta_el;
  logic [47:0] port_timestamp;

  always_ff @(posedge clk) begin
    port_valid     <= beam_valid;
    port_first     <= beam_first;
    port_index     <= beam_index;
    port_sigma     <= beam_sigma;
    port_delta_az  <= beam_delta_az;
    port_delta_el  <= beam_delta_el;
    port_timestamp <= demod_timestamp;
  end

  // Steps of timestamp[47:23], up to four an edge
  // Measurements age by these steps between passes, so that a pause of the
  // stream longer than the 16-bit frame time can still expire them. A step
  // backwards counts as four. The contexts add the step as it is found, and
  // every later holder adds its registered copy one edge later, so a count
  // passes from a context to the readout registers without an add.
  logic [24:0] eighth_previous;
  logic [24:0] time_delta;
  logic [2:0]  step_found;

  always_ff @(posedge clk) begin
    eighth_previous <= port_timestamp[47:23];
  end

  assign time_delta = port_timestamp[47:23] - eighth_previous;
  assign step_found = time_delta > 25'd4 ? 3'd4 : time_delta[2:0];

  always_ff @(posedge clk) begin
    time_step <= step_found;
  end

  assign frame_time = port_timestamp[25:10];

  function automatic logic [2:0] lag_add(input logic [2:0] lag, input logic [2:0] step);
    return 4'(lag) + 4'(step) > 4'd4 ? 3'd4 : lag + step;
  endfunction

  // Symmetric clamp
  function automatic logic [11:0] symmetric(input logic [11:0] value);
    return (value == 12'h800) ? 12'h801 : value;
  endfunction

  function automatic logic [23:0] clamp_pair(input logic [23:0] pair);
    return {symmetric(pair[23:12]), symmetric(pair[11:0])};
  endfunction

  // Burst state
  logic       burst_open;
  logic [2:0] burst_beam;
  logic [2:0] burst_segment;
  logic [3:0] burst_count;
  logic [2:0] segment_count [8];

  logic       starts;
  logic       continues;
  logic       cuts;
  logic       completes;
  logic       strays;
  logic [2:0] start_segment;
  logic       frame_start;

  assign starts        = port_valid && port_first;
  assign continues     = port_valid && !port_first && burst_open;
  assign strays        = port_valid && !port_first && !burst_open;
  assign cuts          = starts && burst_open;
  assign completes     = continues && burst_count == 4'd15;
  assign start_segment = segment_count[port_index];
  assign frame_start   = starts && start_segment == 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_open <= 1'b0;
      for (int b = 0; b < 8; b++) begin
        segment_count[b] <= 3'd0;
      end
    end else if (starts) begin
      burst_open                <= 1'b1;
      segment_count[port_index] <= start_segment + 3'd1;
    end else if (completes) begin
      burst_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (starts) begin
      burst_beam    <= port_index;
      burst_segment <= start_segment;
      burst_count   <= 4'd1;
    end else if (continues) begin
      burst_count <= burst_count + 4'd1;
    end
  end

  // Frame context per beam
  logic [4:0]  context_candidate [8];
  logic [6:0]  context_offset [8];
  logic [23:0] context_step [8];
  logic [15:0] context_time [8];
  logic        context_probe [8];
  logic [2:0]  context_generation [8];
  logic [2:0]  context_lag [8];
  logic        context_invalid [8];

  logic [4:0]  predicted_candidate;
  logic [6:0]  predicted_offset;
  logic [23:0] predicted_step;

  assign predicted_candidate = pred_candidate[5*port_index +: 5];
  assign predicted_offset    = pred_delay[24*port_index + 8 +: 7];
  assign predicted_step      = pred_doppler[24*port_index +: 24];

  always_ff @(posedge clk) begin
    if (frame_start) begin
      context_candidate[port_index]  <= predicted_candidate;
      context_offset[port_index]     <= predicted_offset;
      context_step[port_index]       <= predicted_step;
      context_time[port_index]       <= port_timestamp[25:10];
      context_probe[port_index]      <= pred_probe[port_index];
      context_generation[port_index] <= generation[3*predicted_candidate +: 3];
    end
  end

  always_ff @(posedge clk) begin
    for (int beam = 0; beam < 8; beam++) begin
      if (frame_start && port_index == 3'(beam))
        context_lag[beam] <= '0;
      else
        context_lag[beam] <= lag_add(context_lag[beam], step_found);
    end
  end

  // A short burst marks the frame of its own beam. A new frame of the same
  // beam in the same cycle takes its fresh mark, because the closing frame
  // has already taken its context with the short flag.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 8; b++) begin
        context_invalid[b] <= 1'b0;
      end
    end else begin
      if (cuts) begin
        context_invalid[burst_beam] <= 1'b1;
      end
      if (frame_start) begin
        context_invalid[port_index] <= !pred_ready[port_index];
      end
    end
  end

  // Ephemeris request
  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
    end else begin
      request <= frame_start;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      request_beam      <= port_index;
      request_timestamp <= port_timestamp;
    end
  end

  // Pilot fetch
  logic [6:0] start_offset;

  assign start_offset = (start_segment == 3'd0) ? predicted_offset : context_offset[port_index];

  always_ff @(posedge clk) begin
    if (rst) begin
      pilot_start <= 1'b0;
    end else begin
      pilot_start <= starts;
    end
  end

  always_ff @(posedge clk) begin
    if (starts) begin
      pilot_candidate <= (start_segment == 3'd0) ? predicted_candidate : context_candidate[port_index];
      pilot_word      <= start_offset[6:4] + start_segment;
      pilot_shift     <= start_offset[3:0];
    end
  end

  // Framing register
  logic        framed_valid;
  logic        framed_first;
  logic        framed_last;
  logic        framed_cut;
  logic [5:0]  framed_address;
  logic [23:0] framed_sigma;
  logic [23:0] framed_delta_az;
  logic [23:0] framed_delta_el;

  always_ff @(posedge clk) begin
    if (rst) begin
      framed_valid  <= 1'b0;
      framed_first  <= 1'b0;
      framed_last   <= 1'b0;
      framed_cut    <= 1'b0;
      short_burst   <= 1'b0;
      stray_triple  <= 1'b0;
    end else begin
      framed_valid  <= starts || continues;
      framed_first  <= starts;
      framed_last   <= completes;
      framed_cut    <= cuts;
      short_burst   <= cuts;
      stray_triple  <= strays;
    end
  end

  // Samples outside a burst are zeroed, so the slice accumulators can add
  // every cycle without a hold
  always_ff @(posedge clk) begin
    framed_address <= {burst_beam, burst_segment};
    if (starts || continues) begin
      framed_sigma    <= clamp_pair(port_sigma);
      framed_delta_az <= clamp_pair(port_delta_az);
      framed_delta_el <= clamp_pair(port_delta_el);
    end else begin
      framed_sigma    <= 24'd0;
      framed_delta_az <= 24'd0;
      framed_delta_el <= 24'd0;
    end
  end

  // Sample delay line, stages 2 to 8
  logic        delay_valid [2:DELAY];
  logic        delay_first [2:DELAY];
  logic        delay_last [2:DELAY];
  logic        delay_cut [2:DELAY];
  logic [5:0]  delay_address [2:DELAY];
  logic [23:0] delay_sigma [2:DELAY];
  logic [23:0] delay_delta_az [2:DELAY];
  logic [23:0] delay_delta_el [2:DELAY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 2; i <= DELAY; i++) begin
        delay_valid[i] <= 1'b0;
        delay_first[i] <= 1'b0;
        delay_last[i]  <= 1'b0;
        delay_cut[i]   <= 1'b0;
      end
    end else begin
      delay_valid[2] <= framed_valid;
      delay_first[2] <= framed_first;
      delay_last[2]  <= framed_last;
      delay_cut[2]   <= framed_cut;
      for (int i = 3; i <= DELAY; i++) begin
        delay_valid[i] <= delay_valid[i - 1];
        delay_first[i] <= delay_first[i - 1];
        delay_last[i]  <= delay_last[i - 1];
        delay_cut[i]   <= delay_cut[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_address[2]  <= framed_address;
    delay_sigma[2]    <= framed_sigma;
    delay_delta_az[2] <= framed_delta_az;
    delay_delta_el[2] <= framed_delta_el;
    for (int i = 3; i <= DELAY; i++) begin
      delay_address[i]  <= delay_address[i - 1];
      delay_sigma[i]    <= delay_sigma[i - 1];
      delay_delta_az[i] <= delay_delta_az[i - 1];
      delay_delta_el[i] <= delay_delta_el[i - 1];
    end
  end

  assign window_load    = delay_first[DELAY - 1];
  assign window_advance = delay_valid[DELAY - 1] && !delay_first[DELAY - 1];

  assign triple_valid    = delay_valid[DELAY];
  assign triple_first    = delay_first[DELAY];
  assign triple_last     = delay_last[DELAY];
  assign triple_cut      = delay_cut[DELAY];
  assign triple_address  = delay_address[DELAY];
  assign triple_sigma    = delay_sigma[DELAY];
  assign triple_delta_az = delay_delta_az[DELAY];
  assign triple_delta_el = delay_delta_el[DELAY];

  // Frame close and the drop rule, decided on the edge F that frames the
  // closing triple
  logic       frame_closes;
  logic [4:0] since_read;
  logic       read_accept;

  assign frame_closes = (completes || cuts) && burst_segment == 3'd7;
  assign read_accept  = frame_closes && since_read[4];

  // Both frame counters step on W, like the segment write
  logic [12:0] dropped;

  always_ff @(posedge clk) begin
    if (rst) begin
      since_read <= 5'd16;
      dropped    <= '0;
    end else begin
      dropped <= {dropped[11:0], frame_closes && !since_read[4]};
      if (read_accept) begin
        since_read <= 5'd1;
      end else if (!since_read[4]) begin
        since_read <= since_read + 5'd1;
      end
    end
  end

  // Readout timing, bit k high in cycle F + k
  logic [39:0] readout;

  always_ff @(posedge clk) begin
    if (rst) begin
      readout <= '0;
    end else begin
      readout <= {readout[38:0], read_accept};
    end
  end

  // The frame takes its context on edge F, before a segment 0 of the same
  // beam on that edge replaces it
  logic [2:0]  read_beam;
  logic        read_invalid;
  logic [4:0]  read_candidate;
  logic [15:0] read_time;
  logic        read_probe;
  logic [2:0]  read_generation;
  logic [2:0]  read_lag;
  logic [23:0] read_step;
  logic        collision;

  assign collision = (|readout[8:1]) && (framed_last || framed_cut) && framed_address[5:3] == read_beam;

  always_ff @(posedge clk) begin
    if (read_accept) begin
      read_beam       <= burst_beam;
      read_candidate  <= context_candidate[burst_beam];
      read_time       <= context_time[burst_beam];
      read_probe      <= context_probe[burst_beam];
      read_generation <= context_generation[burst_beam];
      read_step       <= context_step[burst_beam];
      read_invalid    <= context_invalid[burst_beam] || cuts;
    end else if (collision) begin
      read_invalid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    read_lag <= read_accept ? context_lag[burst_beam] : lag_add(read_lag, time_step);
  end

  // NCO start at F + 8
  assign nco_start = readout[8];
  assign nco_beam  = read_beam;
  assign nco_step  = read_step;

  // Read addresses at F + 9 to F + 16. The beam is copied at the first read,
  // because the next frame may take read_beam on edge F + 16.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else if (readout[8]) begin
      read_valid <= 1'b1;
    end else if (read_address[2:0] == 3'd7) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (readout[8]) begin
      read_address <= {read_beam, 3'd0};
    end else begin
      read_address[2:0] <= read_address[2:0] + 3'd1;
    end
  end

  // Context held for the combine, copied at W and presented at W + 13
  logic [2:0]  held_beam;
  logic        held_invalid;
  logic        held_probe;
  logic [4:0]  held_candidate;
  logic [15:0] held_time;
  logic [2:0]  held_generation;
  logic [2:0]  held_lag;
  logic [2:0]  sums_generation;

  always_ff @(posedge clk) begin
    if (readout[11]) begin
      held_beam      <= read_beam;
      held_invalid   <= read_invalid;
      held_probe     <= read_probe;
      held_candidate <= read_candidate;
      held_time       <= read_time;
      held_generation <= read_generation;
    end
  end

  always_ff @(posedge clk) begin
    held_lag <= lag_add(readout[11] ? read_lag : held_lag, time_step);
    sums_lag <= lag_add(readout[24] ? held_lag : sums_lag, time_step);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= readout[24];
    end
  end

  always_ff @(posedge clk) begin
    if (readout[24]) begin
      sums_beam      <= held_beam;
      sums_invalid   <= held_invalid;
      sums_probe     <= held_probe;
      sums_candidate <= held_candidate;
      sums_time       <= held_time;
      sums_generation <= held_generation;
    end
  end

  // The clear generation waits for the measurement on W + 38. It is copied
  // on W + 28, and the next frame replaces sums_generation on W + 29 at the
  // earliest.
  always_ff @(posedge clk) begin
    if (readout[39]) begin
      measure_generation <= sums_generation;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_read <= 1'b0;
    end else begin
      frame_read <= readout[11];
    end
  end

  assign frame_dropped = dropped[12];

endmodule
