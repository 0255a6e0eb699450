// Register map with control, status, event counters and the indirect offset and coefficient accesses.
module reg_file
  import xtc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // ACCESS FROM THE REGISTER PORT
  input  logic                       acc_start,      // pulse, the other inputs held until acc_done
  input  logic                       acc_we,
  input  logic [15:0]                acc_addr,
  input  logic [31:0]                acc_wdata,
  output logic                       acc_done,
  output logic [31:0]                acc_rdata,

  // CONTROL
  output logic [GROUPS-1:0]          group_en,
  output logic                       lms_en,
  output logic                       load_open,
  output logic [STEP_W-1:0]          step_shift,

  // STATUS
  input  bank_state_t                state,
  input  logic                       active,
  input  logic [GROUPS-1:0]          included,
  input  logic [GROUPS-1:0]          pix_up,
  input  logic [8:0]                 copy_row,

  // EVENTS
  input  logic                       ev_frame_lost,
  input  logic                       ev_swap,
  input  logic [GROUPS-1:0]          ev_applied,
  input  logic [GROUPS-1:0]          ev_drop_full,
  input  logic                       ev_drop_state,
  input  logic [GROUPS-1:0]          ev_parity,

  // DARK OFFSETS
  output logic [GROUPS-1:0]          pcfg_start,
  output logic                       pcfg_we,
  output logic [3:0]                 pcfg_beam,
  output logic [SAMPLE_W-1:0]        pcfg_wdata,
  input  logic [GROUPS-1:0]          pcfg_done,
  input  logic [GROUPS*SAMPLE_W-1:0] pcfg_rdata,

  // COEFFICIENTS
  output logic [GROUPS-1:0]          coef_req,       // shadow access through the slice
  output logic [GROUPS-1:0]          act_req,        // read of the active bank
  output logic                       coef_we,
  output logic [BANK_ADDR_W-1:0]     coef_row,
  output logic [3:0]                 coef_tap,
  output logic [COEF_W-1:0]          coef_wdata,
  input  logic [GROUPS-1:0]          coef_done,
  input  logic [GROUPS*(COEF_W+1)-1:0] coef_rdata,
  input  logic [GROUPS-1:0]          act_done,
  input  logic [GROUPS*(COEF_W+1)-1:0] act_rdata,
  output logic                       coef_busy,      // the banks are in use for a coefficient access
  output logic                       coef_wait       // a shadow write waits for the state EQUAL
);

  localparam logic [31:0] ID_VALUE   = 32'h5854_0000 + 32'(TAPS);
  localparam int          CNT_W      = 16;
  localparam int          WORD_W     = COEF_W + 1;

  localparam logic [15:0] ADDR_ID      = 16'h0000;
  localparam logic [15:0] ADDR_CTRL    = 16'h0001;
  localparam logic [15:0] ADDR_STEP    = 16'h0002;
  localparam logic [15:0] ADDR_STATUS  = 16'h0003;
  localparam logic [15:0] ADDR_LOST    = 16'h0010;
  localparam logic [15:0] ADDR_APPLIED = 16'h0011;
  localparam logic [15:0] ADDR_DROPPED = 16'h0012;
  localparam logic [15:0] ADDR_PARITY  = 16'h0013;
  localparam logic [15:0] ADDR_SWAPS   = 16'h0014;

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_DARK,
    ST_DARK_BUSY,
    ST_COEF,
    ST_COEF_SLICE,
    ST_COEF_ACTIVE
  } access_state_t;

  access_state_t       access;
  logic [1:0]          group;
  logic                role_active;
  logic                is_coef;
  logic                is_dark;
  logic [31:0]         simple_rdata;
  logic                write_ok;

  logic [CNT_W-1:0]    frames_lost;
  logic [CNT_W-1:0]    lms_applied;
  logic [CNT_W-1:0]    lms_dropped;
  logic [CNT_W-1:0]    parity_errs;
  logic [CNT_W-1:0]    swaps;

  logic                start_clk;

  // DECODE
  assign is_coef = acc_addr[15];
  assign is_dark = (acc_addr[15:6] == 10'h004);

  always_comb begin
    case (acc_addr)
      ADDR_ID:      simple_rdata = ID_VALUE;
      ADDR_CTRL:    simple_rdata = {26'd0, load_open, lms_en, group_en};
      ADDR_STEP:    simple_rdata = {26'd0, step_shift};
      ADDR_STATUS:  simple_rdata = {7'd0, copy_row, 4'd0, pix_up, included, 1'b0, active, state};
      ADDR_LOST:    simple_rdata = {16'd0, frames_lost};
      ADDR_APPLIED: simple_rdata = {16'd0, lms_applied};
      ADDR_DROPPED: simple_rdata = {16'd0, lms_dropped};
      ADDR_PARITY:  simple_rdata = {16'd0, parity_errs};
      ADDR_SWAPS:   simple_rdata = {16'd0, swaps};
      default:      simple_rdata = 32'd0;
    endcase
  end

  // ACCESS START
  // Control and the fields of an indirect access load only when an access starts.
  clock_gate u_gate_start (
    .clk         (clk),
    .enable      ((acc_start && (access == ST_IDLE)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  // CONTROL REGISTERS
  always_ff @(posedge start_clk) begin
    if (!rst_n) begin
      group_en   <= '0;
      lms_en     <= 1'b0;
      load_open  <= 1'b0;
      step_shift <= STEP_W'(30);
    end else if (acc_start && acc_we && (access == ST_IDLE)) begin
      if (acc_addr == ADDR_CTRL) begin
        group_en  <= acc_wdata[GROUPS-1:0];
        lms_en    <= acc_wdata[4];
        load_open <= acc_wdata[5];
      end
      if (acc_addr == ADDR_STEP) begin
        step_shift <= (acc_wdata > 32'(STEP_MAX)) ? STEP_W'(STEP_MAX) : acc_wdata[STEP_W-1:0];
      end
    end
  end

  // EVENT COUNTERS
  // A write clears a counter and wins over an event of the same cycle.
  function automatic logic [CNT_W-1:0] count_up(input logic [CNT_W-1:0] value, input logic [2:0] events);
    logic [CNT_W:0] sum;
    sum = {1'b0, value} + (CNT_W+1)'(events);
    return sum[CNT_W] ? '1 : sum[CNT_W-1:0];
  endfunction

  function automatic logic [2:0] ones(input logic [GROUPS-1:0] bits);
    logic [2:0] total;
    total = '0;
    for (int index = 0; index < GROUPS; index++) begin
      total = total + 3'(bits[index]);
    end
    return total;
  endfunction

  logic clear_lost;
  logic clear_applied;
  logic clear_dropped;
  logic clear_parity;
  logic clear_swaps;

  assign clear_lost    = acc_start && acc_we && (access == ST_IDLE) && (acc_addr == ADDR_LOST);
  assign clear_applied = acc_start && acc_we && (access == ST_IDLE) && (acc_addr == ADDR_APPLIED);
  assign clear_dropped = acc_start && acc_we && (access == ST_IDLE) && (acc_addr == ADDR_DROPPED);
  assign clear_parity  = acc_start && acc_we && (access == ST_IDLE) && (acc_addr == ADDR_PARITY);
  assign clear_swaps   = acc_start && acc_we && (access == ST_IDLE) && (acc_addr == ADDR_SWAPS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_lost <= '0;
      lms_applied <= '0;
      lms_dropped <= '0;
      parity_errs <= '0;
      swaps       <= '0;
    end else begin
      frames_lost <= clear_lost    ? '0 : count_up(frames_lost, 3'(ev_frame_lost));
      lms_applied <= clear_applied ? '0 : count_up(lms_applied, ones(ev_applied));
      lms_dropped <= clear_dropped ? '0 : count_up(lms_dropped, ones(ev_drop_full) + 3'(ev_drop_state));
      parity_errs <= clear_parity  ? '0 : count_up(parity_errs, ones(ev_parity));
      swaps       <= clear_swaps   ? '0 : count_up(swaps, 3'(ev_swap));
    end
  end

  // INDIRECT ACCESSES
  // A shadow write waits in OLDER, and every coefficient access waits in RESTORE, without holding
  // coef_busy, so the copy that ends those states can run.
  assign write_ok  = (state == BANK_EQUAL) || (state == BANK_NEWER);
  assign coef_wait = ((access == ST_COEF) || (access == ST_COEF_SLICE)) && coef_we && !role_active
                     && (state == BANK_OLDER);
  assign coef_busy = ((access == ST_COEF_SLICE) && (coef_we ? write_ok : (state != BANK_RESTORE)))
                     || (access == ST_COEF_ACTIVE);

  always_ff @(posedge start_clk) begin
    if (!rst_n) begin
      group       <= '0;
      role_active <= 1'b0;
      coef_we     <= 1'b0;
      coef_row    <= '0;
      coef_tap    <= '0;
      coef_wdata  <= '0;
    end else if (acc_start && (access == ST_IDLE)) begin
      if (is_coef) begin
        group       <= acc_addr[13:12];
        role_active <= acc_addr[14];
        coef_we     <= acc_we;
        coef_row    <= acc_addr[11:4];
        coef_tap    <= acc_addr[3:0];
        coef_wdata  <= acc_wdata[COEF_W-1:0];
      end else if (is_dark) begin
        group <= acc_addr[5:4];
      end
    end
  end

  // DARK-OFFSET FIELDS
  // The partitions sample these in pix_clk until their handshake lets go, which can be after a
  // core reset, so the reset leaves them alone.
  always_ff @(posedge start_clk) begin
    if (acc_start && (access == ST_IDLE) && is_dark) begin
      pcfg_we    <= acc_we;
      pcfg_beam  <= acc_addr[3:0];
      pcfg_wdata <= acc_wdata[SAMPLE_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access     <= ST_IDLE;
      acc_done   <= 1'b0;
      acc_rdata  <= '0;
      pcfg_start <= '0;
      coef_req   <= '0;
      act_req    <= '0;
    end else begin
      acc_done   <= 1'b0;
      pcfg_start <= '0;

      case (access)
        ST_IDLE: begin
          if (acc_start) begin
            if (is_coef) begin
              access <= ST_COEF;
            end else if (is_dark) begin
              access <= ST_DARK;
            end else begin
              acc_done  <= 1'b1;
              acc_rdata <= acc_we ? 32'd0 : simple_rdata;
            end
          end else begin
            acc_rdata <= 32'd0;
          end
        end

        ST_DARK: begin
          if (pix_up[group]) begin
            pcfg_start[group] <= 1'b1;
            access            <= ST_DARK_BUSY;
          end
        end

        ST_DARK_BUSY: begin
          if (pcfg_done[group]) begin
            acc_done  <= 1'b1;
            acc_rdata <= pcfg_we ? 32'd0 : 32'(pcfg_rdata[SAMPLE_W*group +: SAMPLE_W]);
            access    <= ST_IDLE;
          end
        end

        ST_COEF: begin
          if (state != BANK_RESTORE) begin
            if ((coef_tap >= 4'(TAPS)) || (role_active && coef_we)) begin
              acc_done  <= 1'b1;
              acc_rdata <= 32'd0;
              access    <= ST_IDLE;
            end else if (role_active) begin
              act_req[group] <= 1'b1;
              access         <= ST_COEF_ACTIVE;
            end else if (!coef_we || write_ok) begin
              coef_req[group] <= 1'b1;
              access          <= ST_COEF_SLICE;
            end
          end
        end

        ST_COEF_SLICE: begin
          if (coef_done[group]) begin
            coef_req  <= '0;
            acc_done  <= 1'b1;
            acc_rdata <= coef_we ? 32'd0 : 32'(coef_rdata[WORD_W*group +: WORD_W]);
            access    <= ST_IDLE;
          end
        end

        ST_COEF_ACTIVE: begin
          if (act_done[group]) begin
            act_req   <= '0;
            acc_done  <= 1'b1;
            acc_rdata <= 32'(act_rdata[WORD_W*group +: WORD_W]);
            access    <= ST_IDLE;
          end
        end

        default: begin
          access <= ST_IDLE;
        end
      endcase
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) acc_start |-> (access == ST_IDLE));
  // A dark-offset access starts on a single-cycle pcfg_start, and a held one would start another.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(pcfg_start));
  for (genvar part = 0; part < GROUPS; part++) begin : g_start_checks
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pcfg_start[part] |=> !pcfg_start[part]);
  end
  // One pcfg_done for each pcfg_start, for the group that was asked
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   (|pcfg_done) |-> ((access == ST_DARK_BUSY) && (pcfg_done == (GROUPS'(1) << group))));

endmodule
