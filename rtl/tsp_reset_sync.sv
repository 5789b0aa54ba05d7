module tsp_reset_sync (
  input  logic clock,
  input  logic clear_n,
  input  logic sample_n,
  output logic reset
);

  logic first_n;
  logic second_n;

  // rst_core_n clears both stages at once, and sample_n carries the domain's own reset on the clock
  always_ff @(posedge clock or negedge clear_n) begin
    if (!clear_n) begin
      first_n <= 1'b0;
      second_n <= 1'b0;
    end else begin
      first_n <= sample_n;
      second_n <= first_n;
    end
  end

  assign reset = ~second_n;

endmodule
