module tsp_ecc_syndrome
  import tsp_pkg::*;
(
  input  logic [WORD_W-1:0]  data,
  input  logic [CHECK_W-1:0] check,
  output logic [CHECK_W-1:0] syndrome
);

  always_comb begin
    syndrome = check;
    for (int i = 0; i < WORD_W; i++) begin
      syndrome = syndrome ^ ({CHECK_W{data[i]}} & ECC_COLUMNS[i*CHECK_W +: CHECK_W]);
    end
  end

endmodule
