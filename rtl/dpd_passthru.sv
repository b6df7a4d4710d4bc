module dpd_passthru (
  input  logic         clk,
  input  logic [255:0] thru_in,
  output logic [255:0] thru_out
);

  logic [255:0] thru_stage;

  always_ff @(posedge clk) begin
    thru_stage <= thru_in;
    thru_out <= thru_stage;
  end

endmodule
