module sync_3ff (
  input  logic clk,
  input  logic reset_n,
  input  logic d,
  output logic q
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first <= 1'b0;
      second <= 1'b0;
      q <= 1'b0;
    end else begin
      first <= d;
      second <= first;
      q <= second;
    end
  end

endmodule
