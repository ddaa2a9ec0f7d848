// ----------------------------------------------------------------------------
// cbt_slice_regs.sv - session registers and control bus of the slice
// ----------------------------------------------------------------------------

module cbt_slice_regs
  import cbt_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_rst_n,

  // Control bus
  input  logic             ctl_valid,
  input  logic             ctl_write,
  input  logic [2:0]       ctl_addr,
  // Only bits 7:0 of a write are used by the slice
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]      ctl_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]      ctl_rdata,

  // Session
  output logic             enable,
  output logic             clearing,
  output logic [GEN_W-1:0] generation,

  // Drain
  output logic             drain_start,
  output logic [GEN_W-1:0] drain_tag,
  input  logic             drain_busy,

  // Counters
  input  logic             pop,
  input  logic             queue_empty,

  // Status
  input  logic [5:0]       free_leaves,
  input  logic [3:0]       level,
  input  logic             mark_set,
  input  logic [GEN_W-1:0] mark_generation
);

  // --------------------------------------------------------------------------
  // Bus register
  // --------------------------------------------------------------------------

  logic        access;
  logic        write;
  logic [2:0]  select;
  logic [7:0]  wdata;

  // The session setup takes writes during a clk reset, so only the setup
  // reset clears the access.
  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      access <= 1'b0;
    end else begin
      access <= ctl_valid;
    end
  end

  always_ff @(posedge clk) begin
    write  <= ctl_write;
    select <= ctl_addr;
    wdata  <= ctl_wdata[7:0];
  end

  logic ctrl_write;
  logic gen_write;
  logic drain_write;
  logic count_write;

  assign ctrl_write  = access && write && select == REG_CTRL;
  assign gen_write   = access && write && select == REG_GEN;
  assign drain_write = access && write && select == REG_DRAIN;
  assign count_write = access && write && (select == REG_UPDATES || select == REG_BUSY);

  // --------------------------------------------------------------------------
  // Session setup, reset by cfg_rst_n only
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      enable     <= 1'b0;
      generation <= '0;
    end else begin
      if (ctrl_write) begin
        enable <= wdata[0];
      end
      if (gen_write) begin
        generation <= wdata[GEN_W-1:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clearing
  // --------------------------------------------------------------------------

  // Clearing lasts at least two cycles, so that the directory's registered
  // status has followed its clear before the session matches again.
  logic enable_fall;
  logic clear_seen;

  assign enable_fall = enable && (!cfg_rst_n || (ctrl_write && !wdata[0]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing   <= 1'b0;
      clear_seen <= 1'b0;
    end else if (enable_fall) begin
      clearing   <= 1'b1;
      clear_seen <= 1'b0;
    end else if (clearing) begin
      clear_seen <= 1'b1;
      if (clear_seen && !drain_busy) begin
        clearing <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Drain request
  // --------------------------------------------------------------------------

  assign drain_start = drain_write && !drain_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_tag <= '0;
    end else if (drain_start) begin
      drain_tag <= wdata[GEN_W-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [31:0] updates;
  logic [31:0] busy;

  always_ff @(posedge clk) begin
    if (!rst_n || count_write) begin
      updates <= '0;
      busy    <= '0;
    end else begin
      updates <= updates + 32'(pop);
      busy    <= busy + 32'(!queue_empty);
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    case (select)
      REG_CTRL:    read_value = {8'd0, 8'(LEAF_SLOTS), 6'd0, clearing, enable && !clearing, 7'd0, enable};
      REG_GEN:     read_value = {24'd0, generation};
      REG_DRAIN:   read_value = {23'd0, drain_busy, drain_tag};
      REG_STAT:    read_value = {mark_generation, 7'd0, mark_set, 4'd0, level, 2'd0, free_leaves};
      REG_UPDATES: read_value = updates;
      REG_BUSY:    read_value = busy;
      default:     read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_rdata <= '0;
    end else if (access) begin
      ctl_rdata <= read_value;
    end
  end

endmodule
