// ----------------------------------------------------------------------------
// cbt_ack.sv - status return and in-order acknowledge
// ----------------------------------------------------------------------------

module cbt_ack
  import cbt_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_rst_n,

  input  logic                     alloc_valid,
  input  logic                     alloc_miss,
  input  logic [15:0]              alloc_tag,

  input  logic [SESSIONS-1:0]      st_valid,
  input  logic [SESSIONS-1:0][1:0] st_status,

  output logic                     ack_valid,
  output logic [15:0]              ack_tag,
  output logic [1:0]               ack_status
);

  localparam int DEPTH   = 16;
  localparam int INDEX_W = 4;

  // Queue index travels from edge 2 to the status write at edge 7
  localparam int INDEX_STAGES = 5;

  // Slices of columns 0 and 1 (0, 1, 4 and 5) return status one edge early
  localparam logic [SESSIONS-1:0] NEAR_SLICES = 8'b0011_0011;

  // --------------------------------------------------------------------------
  // Status return stations
  // --------------------------------------------------------------------------

  logic [SESSIONS-1:0]      near_valid_q;
  logic [SESSIONS-1:0][1:0] near_status_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_valid_q <= '0;
    end else begin
      near_valid_q <= st_valid & NEAR_SLICES;
    end
  end

  always_ff @(posedge clk) begin
    near_status_q <= st_status;
  end

  // One slice at most returns status in a cycle
  logic       return_valid;
  logic [1:0] return_status;

  always_comb begin
    return_valid  = 1'b0;
    return_status = 2'd0;
    for (int n = 0; n < SESSIONS; n++) begin
      if (NEAR_SLICES[n]) begin
        return_valid  = return_valid | near_valid_q[n];
        return_status = return_status | (near_valid_q[n] ? near_status_q[n] : 2'd0);
      end else begin
        return_valid  = return_valid | st_valid[n];
        return_status = return_status | (st_valid[n] ? st_status[n] : 2'd0);
      end
    end
  end

  logic       status_valid_q;
  logic [1:0] status_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_valid_q <= 1'b0;
    end else begin
      status_valid_q <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    status_q <= return_status;
  end

  // --------------------------------------------------------------------------
  // Allocation register
  // --------------------------------------------------------------------------

  // The session match ends in the west strip at edge 1, and a queue entry
  // is written one edge later, so that the match does not drive the queue's
  // write enables.
  logic        alloc_valid_q;
  logic        alloc_miss_q;
  logic [15:0] alloc_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid_q <= 1'b0;
    end else begin
      alloc_valid_q <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    alloc_miss_q <= alloc_miss;
    alloc_tag_q  <= alloc_tag;
  end

  // --------------------------------------------------------------------------
  // In-order queue
  // --------------------------------------------------------------------------

  // A command holds its entry from edge 2 until its acknowledge leaves, at
  // edge 8 at the latest, and one command is accepted per cycle. No more than
  // six entries are ever in use, so the queue cannot overflow.
  logic [DEPTH-1:0]                      done_q;
  logic [DEPTH-1:0][1:0]                 status_entry;
  logic [DEPTH-1:0][15:0]                tag_entry;
  logic [INDEX_W-1:0]                    write_index;
  logic [INDEX_W-1:0]                    read_index;
  logic [INDEX_STAGES-1:0][INDEX_W-1:0]  index_line;
  logic                                  head_done;

  assign head_done = done_q[read_index];

  always_ff @(posedge clk) begin
    index_line <= {index_line[INDEX_STAGES-2:0], write_index};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q      <= '0;
      write_index <= '0;
      read_index  <= '0;
    end else begin
      if (head_done) begin
        done_q[read_index] <= 1'b0;
        read_index         <= read_index + INDEX_W'(1);
      end
      if (status_valid_q) begin
        done_q[index_line[INDEX_STAGES-1]] <= 1'b1;
      end
      if (alloc_valid_q) begin
        done_q[write_index] <= alloc_miss_q;
        write_index         <= write_index + INDEX_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (status_valid_q) begin
      status_entry[index_line[INDEX_STAGES-1]] <= status_q;
    end
    if (alloc_valid_q) begin
      tag_entry[write_index] <= alloc_tag_q;
      if (alloc_miss_q) begin
        status_entry[write_index] <= ST_UNTRACKED;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  logic ack_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid_q <= 1'b0;
    end else begin
      ack_valid_q <= head_done;
    end
  end

  // ack_valid_q resets two edges after rst_n falls. Gating it with the
  // synchronizer output gives no acknowledge at those edges.
  assign ack_valid = ack_valid_q && port_rst_n;

  always_ff @(posedge clk) begin
    if (head_done) begin
      ack_tag    <= tag_entry[read_index];
      ack_status <= status_entry[read_index];
    end
  end

endmodule
