// ----------------------------------------------------------------------------
// cbt_update_queue.sv - 16-entry queue of tracked updates
// ----------------------------------------------------------------------------

module cbt_update_queue
  import cbt_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,

  input  logic              push,
  input  logic [UNIT_W-1:0] push_start,
  input  logic [UNIT_W-1:0] push_last,
  input  logic [GEN_W-1:0]  push_generation,

  input  logic              pop,
  output logic [UNIT_W-1:0] head_start,
  output logic [UNIT_W-1:0] head_last,
  output logic [GEN_W-1:0]  head_generation,

  output logic              empty,
  output logic              full,
  output logic [4:0]        write_pointer,
  output logic [4:0]        read_pointer
);

  localparam int ENTRY_W = 2 * UNIT_W + GEN_W;

  logic [QUEUE_DEPTH-1:0][ENTRY_W-1:0] entry;
  logic [ENTRY_W-1:0]                  incoming;
  logic [4:0]                          used;
  logic [4:0]                          used_next;
  logic                                write_take;
  logic                                read_take;

  assign incoming   = {push_generation, push_last, push_start};
  assign write_take = push && !full;
  assign read_take  = pop && !empty;
  assign used_next  = used + 5'(write_take) - 5'(read_take);

  // Fill count and flags, kept as registers so that no push or pop waits
  // on a pointer subtract
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      used  <= '0;
      empty <= 1'b1;
      full  <= 1'b0;
    end else begin
      used  <= used_next;
      empty <= (used_next == 5'd0);
      full  <= (used_next == 5'(QUEUE_DEPTH));
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else if (flush) begin
      read_pointer <= write_pointer;
    end else begin
      if (write_take) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (read_take) begin
        read_pointer <= read_pointer + 5'd1;
      end
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (write_take) begin
      entry[write_pointer[3:0]] <= incoming;
    end
  end

  // Head register
  // The head is taken only in the select cycle, and a pop happens only in
  // that cycle, so a copy of the head a cycle late is enough. A push into
  // the empty queue passes straight to the copy.
  always_ff @(posedge clk) begin
    if (push && empty) begin
      {head_generation, head_last, head_start} <= incoming;
    end else begin
      {head_generation, head_last, head_start} <= entry[read_pointer[3:0]];
    end
  end

endmodule
