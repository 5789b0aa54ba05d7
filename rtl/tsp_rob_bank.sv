module tsp_rob_bank
  import tsp_pkg::*;
(
  input  logic                  clk,
  input  logic                  read_en,
  input  logic [BANK_ROW_W-1:0] read_row,
  input  logic                  write_en,
  input  logic [BANK_ROW_W-1:0] write_row,
  input  logic [LINE_W-1:0]     write_data,
  output logic [LINE_W-1:0]     read_data
);

  localparam int MACROS = LINE_W / WORD_W;

  logic                  enable;
  logic [BANK_ROW_W-1:0] row;

  assign enable = read_en | write_en;
  assign row = read_en ? read_row : write_row;

  // words 0 to 7 hold data, word 8 the check bytes
  for (genvar w = 0; w < MACROS; w++) begin : g_word
    tsp_sram_sp128x64 u_sram (
      .clk   (clk),
      .ce    (enable),
      .we    (write_en),
      .addr  (row),
      .wdata (write_data[w*WORD_W +: WORD_W]),
      .rdata (read_data[w*WORD_W +: WORD_W])
    );
  end

endmodule
