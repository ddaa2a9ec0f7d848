// ----------------------------------------------------------------------------
// cbt_feedthrough_station.sv - neighbouring drain link through the slice
// ----------------------------------------------------------------------------

module cbt_feedthrough_station
  import cbt_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                fti_valid,
  output logic                fti_ready,
  input  logic                fti_last,
  input  logic [EXTENT_W-1:0] fti_data,

  output logic                fto_valid,
  input  logic                fto_ready,
  output logic                fto_last,
  output logic [EXTENT_W-1:0] fto_data
);

  cbt_skid #(
    .WIDTH  (EXTENT_W + 1),
    .FLAG_W (1)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (fti_valid),
    .in_ready  (fti_ready),
    .in_data   ({fti_last, fti_data}),
    .out_valid (fto_valid),
    .out_ready (fto_ready),
    .out_data  ({fto_last, fto_data})
  );

endmodule
