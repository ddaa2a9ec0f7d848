// ----------------------------------------------------------------------------
// cbt_control.sv - register bridge, session table, slice control bus
// ----------------------------------------------------------------------------

module cbt_control
  import cbt_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      cfg_rst_n,
  input  logic                      pclk,
  input  logic                      apb_rst_n,
  input  logic                      clk_up,

  // APB3 port
  input  logic                      psel,
  input  logic                      penable,
  input  logic                      pwrite,
  input  logic [11:0]               paddr,
  input  logic [31:0]               pwdata,
  output logic [31:0]               prdata,
  output logic                      pready,
  output logic                      pslverr,

  // Session table and the updates of its copy in the intake
  output logic [SESSIONS-1:0]       session_active,
  output logic                      update_valid,
  output logic [2:0]                update_session,
  output logic [31:0]               update_nsid,
  output logic                      update_lba_4k,

  // Drain bookkeeping
  input  logic [SESSIONS-1:0]       drain_active,
  output logic [SESSIONS-1:0]       drain_set,

  // Slice control bus
  output logic [SESSIONS-1:0]       ctl_valid,
  output logic                      ctl_write,
  output logic [2:0]                ctl_addr,
  output logic [7:0]                ctl_wdata,
  input  logic [SESSIONS-1:0][31:0] ctl_rdata,
  input  logic [SESSIONS-1:0]       st_active
);

  // Read data is taken six edges after the control bus register, two more
  // than the slice and the return station need
  localparam int          SAMPLE_COUNT = 5;
  localparam logic [2:0]  REG_UNUSED   = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  // --------------------------------------------------------------------------
  // Status stations
  // --------------------------------------------------------------------------

  logic [SESSIONS-1:0] drain_q;

  always_ff @(posedge clk) begin
    session_active <= st_active;
    drain_q        <= drain_active;
  end

  // --------------------------------------------------------------------------
  // APB slave, pclk
  // --------------------------------------------------------------------------

  logic        request;
  logic [11:2] access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;

  cbt_apb_slave u_apb_slave (
    .pclk           (pclk),
    .rst_n          (apb_rst_n),
    .clk_up         (clk_up),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .drain_active   (drain_q),
    .request        (request),
    .access_addr    (access_addr),
    .access_write   (access_write),
    .access_wdata   (access_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  // The access lines are held by the pclk side while the request is high
  logic       session_block;
  logic [2:0] session;
  logic [2:0] register;
  logic       nsid_access;
  logic       ctrl_access;
  logic       slice_access;
  logic       drain_write;
  logic       drain_refused;

  assign session_block = (access_addr[11:8] == 4'h1);
  assign session       = access_addr[7:5];
  assign register      = access_addr[4:2];
  assign nsid_access   = session_block && register == REG_NSID;
  assign ctrl_access   = session_block && register == REG_CTRL;
  assign slice_access  = session_block && register != REG_NSID && register != REG_UNUSED;
  assign drain_write   = session_block && register == REG_DRAIN && access_write;
  assign drain_refused = drain_write && (!session_active[session] || drain_q[session]);

  // --------------------------------------------------------------------------
  // Handshake, clk side
  // --------------------------------------------------------------------------

  // The clk half is reset by presetn only and watches the clk domain reset
  // itself. An access takes effect at the edge that raises the acknowledge,
  // and only if the clk domain was out of reset from the start of the
  // access on this side, so pslverr is set exactly when it had no effect.
  logic       request_sync;
  logic       start;
  logic       finish;
  logic       commit;
  logic       fault;
  logic       refused;
  state_t     state;
  logic [2:0] count;

  cbt_sync u_request_sync (
    .clk      (clk),
    .rst_n    (cfg_rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign start  = (state == IDLE) && request_sync;
  assign finish = (state == WAIT) && (count == 3'(SAMPLE_COUNT));
  assign commit = finish && rst_n && !fault && !refused;

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      state          <= IDLE;
      acknowledge    <= 1'b0;
      response_error <= 1'b0;
      fault          <= 1'b0;
      refused        <= 1'b0;
      count          <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state   <= WAIT;
            count   <= '0;
            fault   <= !rst_n;
            refused <= drain_refused;
          end
        end
        WAIT: begin
          if (!rst_n) begin
            fault <= 1'b1;
          end
          if (count != 3'(SAMPLE_COUNT)) begin
            count <= count + 3'd1;
          end else begin
            state          <= DONE;
            acknowledge    <= 1'b1;
            response_error <= !commit;
          end
        end
        default: begin
          if (!request_sync) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Session table
  // --------------------------------------------------------------------------

  logic [SESSIONS-1:0][31:0] session_nsid;
  logic [SESSIONS-1:0]       session_lba_4k;
  logic                      table_write;

  assign table_write = commit && access_write && (nsid_access || ctrl_access);

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      session_nsid   <= '0;
      session_lba_4k <= '0;
    end else if (commit && access_write) begin
      if (nsid_access) begin
        session_nsid[session] <= access_wdata;
      end
      if (ctrl_access) begin
        session_lba_4k[session] <= access_wdata[1];
      end
    end
  end

  // The intake keeps its own copy of the table in the west strip. Each
  // write sends the whole entry, so that the copy changes at the same edge
  // as it did when the copy loaded the table every cycle, over 38 wires
  // instead of 264 along the spine.
  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= table_write;
    end
  end

  always_ff @(posedge clk) begin
    if (table_write) begin
      update_session <= session;
      update_nsid    <= nsid_access ? access_wdata : session_nsid[session];
      update_lba_4k  <= ctrl_access ? access_wdata[1] : session_lba_4k[session];
    end
  end

  // --------------------------------------------------------------------------
  // Control bus, hub station
  // --------------------------------------------------------------------------

  // Reads go to the slice at the start, writes when they take effect
  logic slice_read;
  logic slice_write;

  assign slice_read  = start && rst_n && slice_access && !access_write;
  assign slice_write = commit && slice_access && access_write;

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      ctl_valid <= '0;
      drain_set <= '0;
    end else begin
      ctl_valid <= '0;
      drain_set <= '0;
      if (slice_read || slice_write) begin
        ctl_valid[session] <= 1'b1;
      end
      if (commit && drain_write) begin
        drain_set[session] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slice_read || slice_write) begin
      ctl_write <= access_write;
      ctl_addr  <= register;
      ctl_wdata <= access_wdata[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Read data return
  // --------------------------------------------------------------------------

  logic [31:0] return_q;

  always_ff @(posedge clk) begin
    return_q <= ctl_rdata[session];
  end

  // CTRL bit 1 (lba_4k) is held here, the other fields in the slice
  always_ff @(posedge clk) begin
    if (finish) begin
      if (nsid_access) begin
        response_rdata <= session_nsid[session];
      end else if (ctrl_access) begin
        response_rdata <= (return_q & ~32'h2) | {30'd0, session_lba_4k[session], 1'b0};
      end else if (slice_access) begin
        response_rdata <= return_q;
      end else begin
        response_rdata <= 32'd0;
      end
    end
  end

endmodule
