// Register map and memory dispatch for commands from the AHB slave.
// Register commands complete on the next edge. Memory commands raise the
// request of the pilot, ephemeris or candidate port and complete when the unit
// reports the access done. 64-bit rows go through a staging register for
// ephemeris writes and a read latch for high-word reads of both row memories.
module bte_regs #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         command_valid,
  input  logic         command_write,
  // Bits [1:0] are always zero, because the slave refuses unaligned transfers
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  command_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  command_wdata,
  output logic         command_done,
  output logic [31:0]  command_rdata,

  output logic         pilot_request,
  output logic         pilot_write,
  output logic [7:0]   pilot_row,
  output logic [63:0]  pilot_wdata,
  input  logic         pilot_done,
  // The pilot words are 32 bits wide
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  pilot_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         ephemeris_request,
  output logic         ephemeris_write,
  output logic [6:0]   ephemeris_row,
  output logic [63:0]  ephemeris_wdata,
  input  logic         ephemeris_done,
  input  logic [63:0]  ephemeris_rdata,

  output logic         candidate_request,
  output logic         candidate_write,
  output logic [4:0]   candidate_row,
  output logic [63:0]  candidate_wdata,
  input  logic         candidate_done,
  input  logic [63:0]  candidate_rdata,

  input  logic         short_burst,
  input  logic         stray_triple,
  input  logic         frame_dropped,
  input  logic         frame_read,
  input  logic [3:0]   lost_count,
  input  logic         pass_done,
  input  logic [31:0]  pending,
  input  logic [31:0]  measurement_valid,
  input  logic [39:0]  best_candidate,
  input  logic [7:0]   best_valid,
  input  logic [143:0] best_score,

  output logic [7:0]   handover_enable,
  output logic [7:0]   probe,
  output logic [31:0]  power_threshold,
  output logic [15:0]  hysteresis,
  output logic [3:0]   dop_shift,
  output logic [3:0]   delay_weight,
  output logic [15:0]  max_age,
  output logic [39:0]  serving,
  output logic [63:0]  kp,
  output logic [63:0]  ki,
  output logic [7:0]   beam_written,
  output logic [31:0]  valid_clear
);

  localparam logic [15:0] ID_CODE = 16'h4254;
  localparam logic [7:0]  VERSION = 8'h01;

  localparam logic [1:0] SPACE_REGISTERS = 2'b00;
  localparam logic [1:0] SPACE_EPHEMERIS = 2'b01;
  localparam logic [1:0] SPACE_PILOT     = 2'b10;
  localparam logic [1:0] SPACE_CANDIDATE = 2'b11;

  // Register word indices, address[6:2]
  localparam logic [4:0] INDEX_ID              = 5'h00;
  localparam logic [4:0] INDEX_CONTROL         = 5'h01;
  localparam logic [4:0] INDEX_POWER_THRESHOLD = 5'h02;
  localparam logic [4:0] INDEX_RANK_CONFIG     = 5'h03;
  localparam logic [4:0] INDEX_MAX_AGE         = 5'h04;
  localparam logic [4:0] INDEX_PENDING         = 5'h05;
  localparam logic [4:0] INDEX_MEAS_VALID      = 5'h06;
  localparam logic [4:0] INDEX_STATUS          = 5'h07;
  localparam logic [4:0] INDEX_SHORT_BURSTS    = 5'h10;
  localparam logic [4:0] INDEX_STRAY_TRIPLES   = 5'h11;
  localparam logic [4:0] INDEX_FRAMES_DROPPED  = 5'h12;
  localparam logic [4:0] INDEX_WORDS_LOST      = 5'h13;

  // Command decode
  logic [1:0] space;
  logic [4:0] index;
  logic [2:0] entry;
  logic       high_word;
  logic       memory_access;
  logic       register_write;

  assign space     = command_address[11:10];
  assign index     = command_address[6:2];
  assign entry     = command_address[4:2];
  assign high_word = command_address[2];

  // Ephemeris and candidate rows access the memory on low-word reads and
  // high-word writes. High-word reads return the latch, low-word ephemeris
  // writes load the staging register, and candidate low-word writes are
  // refused by the slave before they get here.
  assign memory_access  = space == SPACE_PILOT || (space != SPACE_REGISTERS && command_write == high_word);
  assign register_write = command_valid && command_write && space == SPACE_REGISTERS;

  // Control registers
  logic [15:0] control;
  logic [23:0] rank_config;

  always_ff @(posedge clk) begin
    if (rst) begin
      control         <= '0;
      power_threshold <= 32'h0000_0100;
      rank_config     <= '0;
      max_age         <= 16'h0010;
      for (int beam = 0; beam < 8; beam++) begin
        serving[5*beam +: 5] <= 5'(beam);
      end
      kp              <= '0;
      ki              <= '0;
    end else if (register_write) begin
      case (index)
        INDEX_CONTROL:         control         <= command_wdata[15:0];
        INDEX_POWER_THRESHOLD: power_threshold <= command_wdata;
        INDEX_RANK_CONFIG:     rank_config     <= command_wdata[23:0];
        INDEX_MAX_AGE:         max_age         <= command_wdata[15:0];
        default: begin
          for (int beam = 0; beam < 8; beam++) begin
            if (command_address[6:5] == 2'b01 && entry == 3'(beam)) begin
              serving[5*beam +: 5] <= command_wdata[4:0];
              kp[8*beam +: 8]      <= command_wdata[15:8];
              ki[8*beam +: 8]      <= command_wdata[23:16];
            end
          end
        end
      endcase
    end
  end

  assign handover_enable = control[7:0];
  assign probe           = control[15:8];
  assign hysteresis      = rank_config[15:0];
  assign dop_shift       = rank_config[19:16];
  assign delay_weight    = rank_config[23:20];

  // Write pulses to the ranker
  always_ff @(posedge clk) begin
    if (rst) begin
      beam_written <= '0;
      valid_clear  <= '0;
    end else begin
      beam_written <= '0;
      valid_clear  <= '0;
      for (int beam = 0; beam < 8; beam++) begin
        if (register_write && command_address[6:5] == 2'b01 && entry == 3'(beam)) begin
          beam_written[beam] <= 1'b1;
        end
      end
      if (register_write && index == INDEX_MEAS_VALID) begin
        valid_clear <= command_wdata;
      end
    end
  end

  // Error counters, saturating; a write clears and wins over a count
  logic [15:0] short_bursts;
  logic [15:0] stray_triples;
  logic [15:0] frames_dropped;
  logic [15:0] words_lost;
  logic [16:0] words_lost_sum;

  assign words_lost_sum = {1'b0, words_lost} + {13'd0, lost_count};

  always_ff @(posedge clk) begin
    if (rst || (register_write && index == INDEX_SHORT_BURSTS)) begin
      short_bursts <= '0;
    end else if (short_burst && short_bursts != 16'hFFFF) begin
      short_bursts <= short_bursts + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (register_write && index == INDEX_STRAY_TRIPLES)) begin
      stray_triples <= '0;
    end else if (stray_triple && stray_triples != 16'hFFFF) begin
      stray_triples <= stray_triples + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (register_write && index == INDEX_FRAMES_DROPPED)) begin
      frames_dropped <= '0;
    end else if (frame_dropped && frames_dropped != 16'hFFFF) begin
      frames_dropped <= frames_dropped + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (register_write && index == INDEX_WORDS_LOST)) begin
      words_lost <= '0;
    end else if (words_lost_sum[16]) begin
      words_lost <= 16'hFFFF;
    end else begin
      words_lost <= words_lost_sum[15:0];
    end
  end

  // Status counters, wrapping
  logic [15:0] frames_read;
  logic [15:0] passes;

  always_ff @(posedge clk) begin
    if (rst) begin
      frames_read <= '0;
      passes      <= '0;
    end else begin
      if (frame_read) begin
        frames_read <= frames_read + 16'd1;
      end
      if (pass_done) begin
        passes <= passes + 16'd1;
      end
    end
  end

  // Register read
  logic [31:0] register_value;
  logic [4:0]  best_entry_candidate;
  logic        best_entry_valid;
  logic [17:0] best_entry_score;

  assign best_entry_candidate = best_candidate[5*entry +: 5];
  assign best_entry_valid     = best_valid[entry];
  assign best_entry_score     = best_score[18*entry +: 18];

  always_comb begin
    register_value = '0;
    case (index)
      INDEX_ID:              register_value = {ID_CODE, 8'(LANES), VERSION};
      INDEX_CONTROL:         register_value = {16'd0, control};
      INDEX_POWER_THRESHOLD: register_value = power_threshold;
      INDEX_RANK_CONFIG:     register_value = {8'd0, rank_config};
      INDEX_MAX_AGE:         register_value = {16'd0, max_age};
      INDEX_PENDING:         register_value = pending;
      INDEX_MEAS_VALID:      register_value = measurement_valid;
      INDEX_STATUS:          register_value = {passes, frames_read};
      INDEX_SHORT_BURSTS:    register_value = {16'd0, short_bursts};
      INDEX_STRAY_TRIPLES:   register_value = {16'd0, stray_triples};
      INDEX_FRAMES_DROPPED:  register_value = {16'd0, frames_dropped};
      INDEX_WORDS_LOST:      register_value = {16'd0, words_lost};
      default: begin
        if (command_address[6:5] == 2'b01) begin
          register_value = {8'd0, ki[8*entry +: 8], kp[8*entry +: 8], 3'd0, serving[5*entry +: 5]};
        end else if (command_address[6:5] == 2'b11 && best_entry_valid) begin
          register_value = {6'd0, best_entry_score, 1'b1, 2'd0, best_entry_candidate};
        end
      end
    endcase
  end

  // Memory requests, held until the unit reports the access done
  logic        access_read;
  logic [31:0] staging;
  logic [31:0] read_latch;

  always_ff @(posedge clk) begin
    if (rst) begin
      pilot_request     <= 1'b0;
      ephemeris_request <= 1'b0;
      candidate_request <= 1'b0;
    end else begin
      if (command_valid && memory_access) begin
        pilot_request     <= space == SPACE_PILOT;
        ephemeris_request <= space == SPACE_EPHEMERIS;
        candidate_request <= space == SPACE_CANDIDATE;
      end
      if (pilot_done) begin
        pilot_request <= 1'b0;
      end
      if (ephemeris_done) begin
        ephemeris_request <= 1'b0;
      end
      if (candidate_done) begin
        candidate_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid && memory_access) begin
      access_read     <= !command_write;
      pilot_write     <= command_write;
      pilot_row       <= command_address[9:2];
      pilot_wdata     <= {32'd0, command_wdata};
      ephemeris_write <= command_write;
      ephemeris_row   <= command_address[9:3];
      ephemeris_wdata <= {command_wdata, staging};
      candidate_write <= command_write;
      candidate_row   <= command_address[7:3];
      candidate_wdata <= {command_wdata, 32'd0};
    end
  end

  // Staging register and read latch, never reset
  always_ff @(posedge clk) begin
    if (command_valid && command_write && space == SPACE_EPHEMERIS && !high_word) begin
      staging <= command_wdata;
    end
    if (ephemeris_done && access_read) begin
      read_latch <= ephemeris_rdata[63:32];
    end else if (candidate_done && access_read) begin
      read_latch <= candidate_rdata[63:32];
    end
  end

  // Completion
  always_ff @(posedge clk) begin
    if (rst) begin
      command_done <= 1'b0;
    end else begin
      command_done <= (command_valid && !memory_access) || pilot_done || ephemeris_done || candidate_done;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid && !memory_access) begin
      command_rdata <= space == SPACE_REGISTERS ? register_value : read_latch;
    end else if (pilot_done) begin
      command_rdata <= pilot_rdata[31:0];
    end else if (ephemeris_done) begin
      command_rdata <= ephemeris_rdata[31:0];
    end else if (candidate_done) begin
      command_rdata <= candidate_rdata[31:0];
    end
  end

endmodule
