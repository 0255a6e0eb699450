// Four-phase register port in reg_clk and its crossing to the register file in core_clk.
module reg_port
  import xtc_pkg::*;
(
  // REG_CLK SIDE
  input  logic        reg_clk,
  input  logic        reg_rst_n,         // synchronized in reg_clk
  input  logic        core_rst_pin_n,    // core reset pin, synchronized here into reg_clk
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // CORE_CLK SIDE
  input  logic        core_clk,
  input  logic        core_rst_n,        // core reset tree
  input  logic        reg_rst_pin_n,     // reg reset pin, synchronized here into core_clk
  input  logic        scan_en,
  output logic        acc_start,
  output logic        acc_we,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata
);

  typedef enum logic [1:0] {
    R_IDLE,
    R_WAIT,
    R_ACK
  } reg_state_t;

  typedef enum logic [1:0] {
    C_IDLE,
    C_BUSY,
    C_ACK
  } core_state_t;

  // REG_CLK SIDE
  logic        core_up;          // core reset seen in reg_clk
  logic        ack_seen;
  logic        req_in;
  logic        we_in;
  logic [15:0] addr_in;
  logic [31:0] wdata_in;
  reg_state_t  reg_state;
  logic        req_level;
  logic        hold_we;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;

  // CORE_CLK SIDE
  logic        reg_up;           // reg reset seen in core_clk
  logic        req_seen;
  core_state_t core_state;
  logic        drain;
  logic        ack_level;
  logic [31:0] rdata_hold;
  logic        take_request;     // the access is handed to the register file
  logic        take_rdata;
  logic        request_clk;
  logic        rdata_clk;

  // RESETS SEEN ACROSS
  reset_sync u_core_rst_reg (
    .clk        (reg_clk),
    .rst_pin_n  (core_rst_pin_n),
    .rst_sync_n (core_up)
  );

  reset_sync u_reg_rst_core (
    .clk        (core_clk),
    .rst_pin_n  (reg_rst_pin_n),
    .rst_sync_n (reg_up)
  );

  // LEVELS ACROSS
  sync_cell u_req_sync (
    .clk (core_clk),
    .d   (req_level),
    .q   (req_seen)
  );

  sync_cell u_ack_sync (
    .clk (reg_clk),
    .d   (ack_level),
    .q   (ack_seen)
  );

  // HOST INPUTS
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      req_in   <= 1'b0;
      we_in    <= 1'b0;
      addr_in  <= '0;
      wdata_in <= '0;
    end else begin
      req_in   <= cfg_req;
      we_in    <= cfg_we;
      addr_in  <= cfg_addr;
      wdata_in <= cfg_wdata;
    end
  end

  // HOST HANDSHAKE
  // A request left waiting by a core reset is withdrawn and raised again once the core is back.
  // An acknowledge given before the reset was seen stays high until the host lowers cfg_req.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_state <= R_IDLE;
      req_level <= 1'b0;
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      case (reg_state)
        R_IDLE: begin
          if (req_in && core_up && !ack_seen) begin
            req_level <= 1'b1;
            reg_state <= R_WAIT;
          end
        end

        R_WAIT: begin
          if (!core_up) begin
            req_level <= 1'b0;
            reg_state <= R_IDLE;
          end else if (ack_seen) begin
            cfg_ack   <= 1'b1;
            cfg_rdata <= hold_we ? 32'd0 : rdata_hold;
            reg_state <= R_ACK;
          end
        end

        R_ACK: begin
          if (!req_in) begin
            cfg_ack   <= 1'b0;
            cfg_rdata <= 32'd0;
            req_level <= 1'b0;
            reg_state <= R_IDLE;
          end else if (!core_up) begin
            req_level <= 1'b0;
          end
        end

        default: begin
          reg_state <= R_IDLE;
        end
      endcase
    end
  end

  // HELD REQUEST
  // The core side takes these under its synchronized request, which can outlast a reg reset, so
  // the reset leaves them alone.
  always_ff @(posedge reg_clk) begin
    if ((reg_state == R_IDLE) && req_in && core_up && !ack_seen) begin
      hold_we    <= we_in;
      hold_addr  <= addr_in;
      hold_wdata <= wdata_in;
    end
  end

  // CORE SIDE
  // A reg reset drops the acknowledge at once. An access already handed to the register file
  // still runs to its end, but its acknowledge is not given.
  assign take_request = (core_state == C_IDLE) && req_seen && reg_up && !ack_level;
  assign take_rdata   = (core_state == C_BUSY) && acc_done;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state <= C_IDLE;
      drain      <= 1'b0;
      ack_level  <= 1'b0;
      acc_start  <= 1'b0;
    end else begin
      acc_start <= 1'b0;

      case (core_state)
        C_IDLE: begin
          if (req_seen && reg_up && !ack_level) begin
            acc_start  <= 1'b1;
            core_state <= C_BUSY;
          end
        end

        C_BUSY: begin
          if (acc_done) begin
            drain <= 1'b0;
            if (reg_up && !drain) begin
              ack_level  <= 1'b1;
              core_state <= C_ACK;
            end else begin
              core_state <= C_IDLE;
            end
          end else if (!reg_up) begin
            drain <= 1'b1;
          end
        end

        C_ACK: begin
          if (!req_seen || !reg_up) begin
            ack_level  <= 1'b0;
            core_state <= C_IDLE;
          end
        end

        default: begin
          core_state <= C_IDLE;
        end
      endcase
    end
  end

  // The held request and the returned data load once an access, so each has its own gate.
  clock_gate u_gate_request (
    .clk         (core_clk),
    .enable      (take_request || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  clock_gate u_gate_rdata (
    .clk         (core_clk),
    .enable      (take_rdata),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!core_rst_n) begin
      acc_we    <= 1'b0;
      acc_addr  <= '0;
      acc_wdata <= '0;
    end else if (take_request) begin
      acc_we    <= hold_we;
      acc_addr  <= hold_addr;
      acc_wdata <= hold_wdata;
    end
  end

  // The reg_clk side can still take the read data for an acknowledge that was crossing when a core
  // reset came, so the reset leaves them alone.
  always_ff @(posedge rdata_clk) begin
    if (take_rdata) begin
      rdata_hold <= acc_rdata;
    end
  end

  // CHECKS
  assert property (@(posedge reg_clk) disable iff (reg_rst_n !== 1'b1) !cfg_ack |-> (cfg_rdata == 32'd0));

endmodule
