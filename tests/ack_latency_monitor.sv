// ----------------------------------------------------------------------------
// ack_latency_monitor.sv - acknowledge latency per slice at top ports
// ----------------------------------------------------------------------------

module ack_latency_monitor (
  input logic         clk,
  input logic         rst_n,
  input logic         pclk,
  input logic         presetn,
  input logic         cmd_valid,
  input logic         cmd_ready,
  input logic [127:0] cmd_data,
  input logic         ack_valid,
  input logic [15:0]  ack_tag,
  input logic         psel,
  input logic         penable,
  input logic         pwrite,
  input logic [11:0]  paddr,
  input logic [31:0]  pwdata,
  input logic         pready,
  input logic         pslverr
);

  typedef struct {
    logic [15:0] tag;
    int          session;
    longint      accept_edge;
  } command_t;

  int          limit = 11;
  logic [31:0] session_nsid   [8];
  logic        session_enable [8];
  command_t    outstanding [$];
  longint      edge_count = 0;
  int          worst   [8];
  longint      matched [8];
  longint      unmatched = 0;
  int          errors = 0;

  initial begin
    void'($value$plusargs("ack_limit=%d", limit));
    for (int s = 0; s < 8; s++) begin
      session_nsid[s]   = '0;
      session_enable[s] = 1'b0;
      worst[s]          = -1;
      matched[s]        = 0;
    end
  end

  // Session setup, as written over APB
  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      for (int s = 0; s < 8; s++) begin
        session_nsid[s]   <= '0;
        session_enable[s] <= 1'b0;
      end
    end else if (psel && penable && pready && pwrite && !pslverr && paddr[11:8] == 4'h1) begin
      case (paddr[4:2])
        3'd0: session_enable[paddr[7:5]] <= pwdata[0];
        3'd1: session_nsid[paddr[7:5]]   <= pwdata;
        default: ;
      endcase
    end
  end

  function automatic int owner(logic [31:0] nsid);
    for (int s = 0; s < 8; s++) begin
      if (session_enable[s] && session_nsid[s] == nsid) return s;
    end
    return -1;
  endfunction

  always @(posedge clk) edge_count <= edge_count + 1;

  // Ports are sampled half a period after each edge. A transfer seen then
  // takes place at the next edge, and an acknowledge seen then was loaded
  // at the last one.
  always @(negedge clk) begin
    command_t command;
    int       latency;
    if (!rst_n) begin
      outstanding.delete();
    end else begin
      if (ack_valid) begin
        if (outstanding.size() == 0) begin
          errors++;
          if (errors <= 10) $display("ACK_MONITOR ERROR acknowledge %04h with no command outstanding", ack_tag);
        end else begin
          command = outstanding.pop_front();
          latency = int'(edge_count - command.accept_edge);
          if (ack_tag != command.tag) begin
            errors++;
            if (errors <= 10) $display("ACK_MONITOR ERROR acknowledge %04h, expected %04h", ack_tag, command.tag);
          end else if (command.session >= 0) begin
            matched[command.session]++;
            if (latency > worst[command.session]) worst[command.session] = latency;
          end else begin
            unmatched++;
          end
        end
      end
      if (cmd_valid && cmd_ready) begin
        command.tag         = cmd_data[127:112];
        command.session     = owner(cmd_data[31:0]);
        command.accept_edge = edge_count + 1;
        outstanding.push_back(command);
      end
    end
  end

  final begin
    for (int s = 0; s < 8; s++) begin
      $display("ACK_LATENCY slice %0d commands %0d max_cycles %0d limit %0d %s", s, matched[s], worst[s], limit,
               (matched[s] > 0 && worst[s] <= limit) ? "PASS" : "FAIL");
    end
    $display("ACK_MONITOR unmatched %0d outstanding %0d errors %0d", unmatched, outstanding.size(), errors);
  end

endmodule

bind biggar_cbt ack_latency_monitor u_ack_latency_monitor (
  .clk       (clk),
  .rst_n     (rst_n),
  .pclk      (pclk),
  .presetn   (presetn),
  .cmd_valid (cmd_valid),
  .cmd_ready (cmd_ready),
  .cmd_data  (cmd_data),
  .ack_valid (ack_valid),
  .ack_tag   (ack_tag),
  .psel      (psel),
  .penable   (penable),
  .pwrite    (pwrite),
  .paddr     (paddr),
  .pwdata    (pwdata),
  .pready    (pready),
  .pslverr   (pslverr)
);
