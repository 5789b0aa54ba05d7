module tsp_ecc_correct
  import tsp_pkg::*;
(
  input  logic [WORD_W-1:0]  data,
  input  logic [CHECK_W-1:0] syndrome,
  output logic [WORD_W-1:0]  corrected_data,
  output logic               corrected,
  output logic               uncorrectable
);

  logic [WORD_W-1:0] flip;
  logic              check_bit;

  // data bit in error
  always_comb begin
    for (int i = 0; i < WORD_W; i++) begin
      flip[i] = syndrome == ECC_COLUMNS[i*CHECK_W +: CHECK_W];
    end
  end

  // check bit in error
  always_comb begin
    check_bit = 1'b0;
    for (int j = 0; j < CHECK_W; j++) begin
      check_bit = check_bit | (syndrome == CHECK_W'(1 << j));
    end
  end

  assign corrected_data = data ^ flip;
  assign corrected = (|flip) | check_bit;
  assign uncorrectable = (|syndrome) & ~corrected;

endmodule
