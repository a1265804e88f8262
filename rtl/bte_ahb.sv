// AHB-Lite slave in hclk and the request handshake into core_clk.
// The front end decodes every address phase itself, so IDLE and BUSY get a
// zero-wait OKAY and refused transfers a two-cycle ERROR without involving the
// core. A permitted transfer holds the bus in wait states while its request
// crosses by a four-phase handshake (request_cross out, acknowledge_cross back)
// whose address, data and response registers stay still while the flags cross.
// Each side also sees the other's reset through a synchroniser and follows the
// crossing-reset protocol, so no flag changes under a side still sampling it.
module bte_ahb (
  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        core_clk,
  // The partner reset of the AHB side is the core reset synchroniser's
  // output, which asserts with the pin, so the pin itself is not needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        core_rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        core_rst_sync_n,
  output logic        command_valid,
  output logic        command_write,
  output logic [11:0] command_address,
  output logic [31:0] command_wdata,
  input  logic        command_done,
  input  logic [31:0] command_rdata
);

  localparam int CORE_CLEAR_DELAY = 12;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CAPTURE,
    STATE_ISSUE,
    STATE_WAIT,
    STATE_ERROR
  } state_t;

  state_t      state;
  logic        request_cross;
  logic        write_cross;
  logic [11:0] address_cross;
  logic [31:0] wdata_cross;
  logic        acknowledge_cross;
  logic [31:0] response_cross;

  // hclk side: partner reset and acknowledge
  logic core_running;
  logic core_down;
  logic acknowledge_seen;
  logic ahb_reset_held;

  bte_sync u_sync_core_reset (
    .clk (hclk),
    .d   (core_rst_sync_n),
    .q   (core_running)
  );

  bte_sync u_sync_acknowledge (
    .clk (hclk),
    .d   (acknowledge_cross),
    .q   (acknowledge_seen)
  );

  assign core_down = !core_running;

  // Address-phase decode
  logic address_phase;
  logic size_error;
  logic align_error;
  logic register_space;
  logic unmapped;
  logic read_only;
  logic refused;

  assign address_phase  = ahb_hsel && ahb_hready && ahb_hreadyout && (ahb_htrans == 2'b10 || ahb_htrans == 2'b11);
  assign size_error     = ahb_hsize != 3'd2;
  assign align_error    = ahb_haddr[1:0] != 2'b00;
  assign register_space = ahb_haddr[11:10] == 2'b00;

  // Unlisted register addresses are 0x050 to 0x05C and 0x080 to 0x3FC
  assign unmapped = (register_space && ahb_haddr[9:7] != 3'd0)
                 || (register_space && ahb_haddr[6:4] == 3'b101)
                 || (ahb_haddr[11:10] == 2'b11 && ahb_haddr[9:8] != 2'b00);

  // ID, PENDING, STATUS, BEST and candidate low words
  assign read_only = (register_space && ahb_haddr[6:2] == 5'h00)
                  || (register_space && ahb_haddr[6:2] == 5'h05)
                  || (register_space && ahb_haddr[6:2] == 5'h07)
                  || (register_space && ahb_haddr[6:5] == 2'b11)
                  || (ahb_haddr[11:8] == 4'hC && !ahb_haddr[2]);

  assign refused = size_error || align_error || unmapped || (ahb_hwrite && read_only) || core_down;

  // Bus side
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      state         <= STATE_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= '0;
    end else begin
      ahb_hrdata <= '0;
      case (state)
        STATE_CAPTURE, STATE_ISSUE: begin
          if (core_down) begin
            ahb_hresp <= 1'b1;
            state     <= STATE_ERROR;
          end else if (!acknowledge_seen) begin
            state <= STATE_WAIT;
          end else begin
            state <= STATE_ISSUE;
          end
        end

        STATE_WAIT: begin
          if (acknowledge_seen) begin
            ahb_hreadyout <= 1'b1;
            state         <= STATE_IDLE;
            if (!write_cross) begin
              ahb_hrdata <= response_cross;
            end
          end else if (core_down) begin
            ahb_hresp <= 1'b1;
            state     <= STATE_ERROR;
          end
        end

        // The second ERROR cycle is spent in idle with hresp still high
        STATE_ERROR: begin
          ahb_hreadyout <= 1'b1;
          state         <= STATE_IDLE;
        end

        default: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
          state         <= STATE_IDLE;
          if (address_phase) begin
            ahb_hreadyout <= 1'b0;
            if (refused) begin
              ahb_hresp <= 1'b1;
              state     <= STATE_ERROR;
            end else begin
              state <= STATE_CAPTURE;
            end
          end
        end
      endcase
    end
  end

  // Held request contents, never reset
  always_ff @(posedge hclk) begin
    if (ahb_hresetn && address_phase && !refused) begin
      address_cross <= ahb_haddr;
      write_cross   <= ahb_hwrite;
    end
    if (ahb_hresetn && state == STATE_CAPTURE && write_cross) begin
      wdata_cross <= ahb_hwdata;
    end
  end

  // Request flag. In reset it is held for one more cycle before it clears,
  // so the core side has stopped taking requests by the time it falls.
  always_ff @(posedge hclk) begin
    ahb_reset_held <= !ahb_hresetn;
    if (core_down || (!ahb_hresetn && ahb_reset_held)) begin
      request_cross <= 1'b0;
    end else if (ahb_hresetn) begin
      if ((state == STATE_CAPTURE || state == STATE_ISSUE) && !acknowledge_seen) begin
        request_cross <= 1'b1;
      end else if (state == STATE_WAIT && acknowledge_seen) begin
        request_cross <= 1'b0;
      end
    end
  end

  // core_clk side: resets and request
  logic       core_reset;
  logic       ahb_running;
  logic       ahb_down;
  logic       request_seen;
  logic [3:0] reset_cycles;
  logic       reset_elapsed;
  logic       busy;
  logic       abandoned;
  logic       take;

  // The pin carries the 2.0 ns input budget of an hclk input, so the core
  // side synchronises a register that follows it rather than the pin.
  logic ahb_running_cross;

  always_ff @(posedge hclk) begin
    ahb_running_cross <= ahb_hresetn;
  end

  bte_sync u_sync_ahb_reset (
    .clk (core_clk),
    .d   (ahb_running_cross),
    .q   (ahb_running)
  );

  bte_sync u_sync_request (
    .clk (core_clk),
    .d   (request_cross),
    .q   (request_seen)
  );

  assign ahb_down = !ahb_running;

  always_ff @(posedge core_clk) begin
    core_reset <= !core_rst_sync_n;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      reset_cycles <= '0;
    end else if (!reset_elapsed) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
  end

  assign reset_elapsed = reset_cycles == 4'(CORE_CLEAR_DELAY);
  assign take          = request_seen && !acknowledge_cross && !busy && !ahb_down && !core_reset;

  // Access in progress. It runs to completion even if the AHB side is reset
  // meanwhile, so a write is done whole, but then it is not acknowledged.
  always_ff @(posedge core_clk) begin
    command_valid <= 1'b0;
    if (core_reset) begin
      busy      <= 1'b0;
      abandoned <= 1'b0;
    end else if (take) begin
      command_valid <= 1'b1;
      busy          <= 1'b1;
      abandoned     <= 1'b0;
    end else begin
      if (busy && command_done) begin
        busy <= 1'b0;
      end
      if (busy && !command_done && ahb_down) begin
        abandoned <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      command_address <= address_cross;
      command_write   <= write_cross;
      command_wdata   <= wdata_cross;
    end
    if (busy && command_done) begin
      response_cross <= command_rdata;
    end
  end

  // Acknowledge flag, held for CORE_CLEAR_DELAY cycles of core reset
  always_ff @(posedge core_clk) begin
    if (ahb_down || (core_reset && reset_elapsed)) begin
      acknowledge_cross <= 1'b0;
    end else if (!core_reset) begin
      if (busy && command_done && !abandoned) begin
        acknowledge_cross <= 1'b1;
      end else if (acknowledge_cross && !request_seen) begin
        acknowledge_cross <= 1'b0;
      end
    end
  end

endmodule
