// ----------------------------------------------------------------------------
// cbt_skid.sv - two-entry buffer with registered ready
// ----------------------------------------------------------------------------

module cbt_skid #(
  parameter int WIDTH  = 64,
  parameter int FLAG_W = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int WORD_W = WIDTH - FLAG_W;

  logic [WORD_W-1:0] head_word;
  logic [WIDTH-1:0]  head_next;
  logic [WIDTH-1:0]  tail_data;
  logic [1:0]        count;
  logic              take;
  logic              give;
  logic              head_load;

  assign in_ready  = (count != 2'd2);
  assign out_valid = (count != 2'd0);
  assign take      = in_valid && in_ready;
  assign give      = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else if (take && !give) begin
      count <= count + 2'd1;
    end else if (give && !take) begin
      count <= count - 2'd1;
    end
  end

  // Data moves without reset
  assign head_load = give || (take && count == 2'd0);
  assign head_next = (give && count == 2'd2) ? tail_data : in_data;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_word <= head_next[WORD_W-1:0];
    end
    if (take && (count == 2'd2 || (count == 2'd1 && !give))) begin
      tail_data <= in_data;
    end
  end

  // Flag bits at the top of the word are cleared by reset, so that a last
  // marker is known at the port even while out_valid is low
  if (FLAG_W > 0) begin : g_flags
    logic [FLAG_W-1:0] head_flags;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_flags <= '0;
      end else if (head_load) begin
        head_flags <= head_next[WIDTH-1:WORD_W];
      end
    end

    assign out_data = {head_flags, head_word};
  end else begin : g_plain
    assign out_data = head_word;
  end

endmodule
