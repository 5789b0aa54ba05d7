module tsp_delivery
  import tsp_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst,
  input  logic                         slice_rst,
  input  logic                         head_ready,
  input  logic                         head_abort,
  input  logic [SLOT_W-1:0]            head_slot,
  input  logic [TILE_W-1:0]            head_tile,
  input  logic [INDEX_W-1:0]           head_index,
  input  logic                         head_last,
  input  logic                         head_present,
  output logic                         advance,
  output logic                         head_bypass,
  output logic [BANKS-1:0]             read_en,
  output logic [BANK_ROW_W-1:0]        read_row,
  input  logic [BANKS-1:0][LINE_W-1:0] read_data,
  input  logic [BANKS-1:0][LINE_W-1:0] write_data,
  output logic                         eng_row_valid,
  input  logic                         eng_row_ready,
  output logic [ROW_W-1:0]             eng_row_data,
  output logic [TILE_W-1:0]            eng_row_tile,
  output logic [INDEX_W-1:0]           eng_row_index,
  output logic                         eng_row_last,
  output logic                         eng_row_err,
  output logic                         eng_row_corrected,
  output logic                         ev_row,
  output logic                         ev_row_corrected,
  output logic                         ev_row_uncorrectable,
  output logic                         ev_row_abort,
  output logic [SLOT_W-1:0]            ev_row_slot,
  output logic [TILE_W-1:0]            ev_row_tile,
  output logic [INDEX_W-1:0]           ev_row_index
);

  // the output register and three queue rows cover the read, the two ecc stages and the row popped in the current cycle
  localparam int QUEUE_DEPTH = 3;
  localparam int QUEUE_W = 2;
  localparam int COUNT_W = 3;
  localparam int CREDITS = QUEUE_DEPTH + 1;

  logic               credit;
  logic [COUNT_W-1:0] outstanding;
  logic [COUNT_W-1:0] outstanding_next;
  logic               read_advance;
  logic               fetch;
  logic               pop;

  logic               read_valid;
  logic               read_abort;
  logic               read_bypass;
  logic               read_bank;
  logic [SLOT_W-1:0]  read_slot;
  logic [TILE_W-1:0]  read_tile;
  logic [INDEX_W-1:0] read_index;
  logic               read_last;

  logic [LINE_W-1:0]                 line;
  logic [CODEWORDS-1:0][CHECK_W-1:0] syndrome;
  logic                              check_valid;
  logic                              check_abort;
  logic [SLOT_W-1:0]                 check_slot;
  logic [TILE_W-1:0]                 check_tile;
  logic [INDEX_W-1:0]                check_index;
  logic                              check_last;
  logic [ROW_W-1:0]                  check_data;
  logic [CODEWORDS-1:0][CHECK_W-1:0] check_syndrome;

  logic [ROW_W-1:0]     fixed_data;
  logic [CODEWORDS-1:0] word_corrected;
  logic [CODEWORDS-1:0] word_uncorrectable;
  logic                 fixed_err;
  logic                 fixed_corrected;

  logic [QUEUE_DEPTH-1:0][ROW_W-1:0]   queue_data;
  logic [QUEUE_DEPTH-1:0][TILE_W-1:0]  queue_tile;
  logic [QUEUE_DEPTH-1:0][INDEX_W-1:0] queue_index;
  logic [QUEUE_DEPTH-1:0][SLOT_W-1:0]  queue_slot;
  logic [QUEUE_DEPTH-1:0]              queue_last;
  logic [QUEUE_DEPTH-1:0]              queue_err;
  logic [QUEUE_DEPTH-1:0]              queue_corrected;
  logic [QUEUE_DEPTH-1:0]              queue_abort;
  logic [QUEUE_W-1:0]                  write_ptr;
  logic [QUEUE_W-1:0]                  head_ptr;
  logic [COUNT_W-1:0]                  queue_count;
  logic [COUNT_W-1:0]                  queue_count_next;
  logic                                queue_nonempty;
  logic                                queue_push;
  logic                                queue_pop;

  logic               out_free;
  logic               out_bypass;
  logic               out_load;
  logic               out_valid;
  logic [ROW_W-1:0]   out_data;
  logic [TILE_W-1:0]  out_tile;
  logic [INDEX_W-1:0] out_index;
  logic [SLOT_W-1:0]  out_slot;
  logic               out_last;
  logic               out_err;
  logic               out_corrected;
  logic               out_abort;

  // read decision from flops only, with no read for an aborted slot
  // a head whose line is in a gather buffer is taken from the bank write register instead of the macro
  assign read_advance = head_ready & credit & (head_abort | ~slice_rst);
  assign head_bypass = head_present & ~head_ready & credit & ~slice_rst;
  assign advance = read_advance | head_bypass;
  assign fetch = read_advance & ~head_abort;
  assign read_en[0] = fetch & ~head_slot[0];
  assign read_en[1] = fetch & head_slot[0];
  assign read_row = head_slot[SLOT_W-1:1];

  // read credits
  assign outstanding_next = outstanding + COUNT_W'(advance) - COUNT_W'(pop);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      outstanding <= '0;
      credit <= 1'b1;
    end else begin
      outstanding <= outstanding_next;
      credit <= outstanding_next < COUNT_W'(CREDITS);
    end
  end

  // read stage
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= advance;
    end
  end

  always_ff @(posedge core_clk) begin
    read_abort <= head_abort;
    read_bypass <= head_bypass;
    read_bank <= head_slot[0];
    read_slot <= head_slot;
    read_tile <= head_tile;
    read_index <= head_index;
    read_last <= head_last;
  end

  // ecc stage 1, bank select and syndromes straight off the macro outputs or the bank write register
  always_comb begin
    line = ({LINE_W{read_valid & ~read_abort & ~read_bypass & ~read_bank}} & read_data[0])
         | ({LINE_W{read_valid & ~read_abort & ~read_bypass & read_bank}} & read_data[1])
         | ({LINE_W{read_valid & read_bypass & ~read_bank}} & write_data[0])
         | ({LINE_W{read_valid & read_bypass & read_bank}} & write_data[1]);
  end

  for (genvar k = 0; k < CODEWORDS; k++) begin : g_syndrome
    tsp_ecc_syndrome u_syndrome (
      .data     (line[k*WORD_W +: WORD_W]),
      .check    (line[ROW_W + k*CHECK_W +: CHECK_W]),
      .syndrome (syndrome[k])
    );
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    check_abort <= read_abort;
    check_slot <= read_slot;
    check_tile <= read_tile;
    check_index <= read_index;
    check_last <= read_last;
    check_data <= line[ROW_W-1:0];
    check_syndrome <= syndrome;
  end

  // ecc stage 2, decode and correct
  for (genvar k = 0; k < CODEWORDS; k++) begin : g_correct
    tsp_ecc_correct u_correct (
      .data           (check_data[k*WORD_W +: WORD_W]),
      .syndrome       (check_syndrome[k]),
      .corrected_data (fixed_data[k*WORD_W +: WORD_W]),
      .corrected      (word_corrected[k]),
      .uncorrectable  (word_uncorrectable[k])
    );
  end

  assign fixed_err = check_abort | (|word_uncorrectable);
  assign fixed_corrected = |word_corrected;

  // output register, refilled from the queue, or from ecc stage 2 when the queue is empty
  assign out_free = ~out_valid | pop;
  assign queue_pop = out_free & queue_nonempty;
  assign out_bypass = out_free & ~queue_nonempty & check_valid;
  assign out_load = queue_pop | out_bypass;
  assign queue_push = check_valid & ~out_bypass;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      out_valid <= 1'b0;
      out_tile <= '0;
      out_index <= '0;
      out_slot <= '0;
      out_last <= 1'b0;
      out_err <= 1'b0;
      out_corrected <= 1'b0;
      out_abort <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= queue_nonempty | check_valid;
      end
      if (queue_pop) begin
        out_tile <= queue_tile[head_ptr];
        out_index <= queue_index[head_ptr];
        out_slot <= queue_slot[head_ptr];
        out_last <= queue_last[head_ptr];
        out_err <= queue_err[head_ptr];
        out_corrected <= queue_corrected[head_ptr];
        out_abort <= queue_abort[head_ptr];
      end else if (out_bypass) begin
        out_tile <= check_tile;
        out_index <= check_index;
        out_slot <= check_slot;
        out_last <= check_last;
        out_err <= fixed_err;
        out_corrected <= fixed_corrected;
        out_abort <= check_abort;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (out_load) begin
      out_data <= queue_nonempty ? queue_data[head_ptr] : fixed_data;
    end
  end

  // output queue, holding rows behind the output register while eng_row_ready is low
  assign queue_count_next = queue_count + COUNT_W'(queue_push) - COUNT_W'(queue_pop);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_ptr <= '0;
      head_ptr <= '0;
      queue_count <= '0;
      queue_nonempty <= 1'b0;
    end else begin
      if (queue_push) begin
        write_ptr <= (write_ptr == QUEUE_W'(QUEUE_DEPTH - 1)) ? '0 : write_ptr + QUEUE_W'(1);
      end
      if (queue_pop) begin
        head_ptr <= (head_ptr == QUEUE_W'(QUEUE_DEPTH - 1)) ? '0 : head_ptr + QUEUE_W'(1);
      end
      queue_count <= queue_count_next;
      queue_nonempty <= queue_count_next != '0;
    end
  end

  // every ecc row is written at the write pointer, which moves only for a row that did not go to the output register,
  // so eng_row_ready reaches the pointers and the output register but not the queue's write enables
  always_ff @(posedge core_clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (check_valid & (write_ptr == QUEUE_W'(e))) begin
        queue_data[e] <= fixed_data;
        queue_tile[e] <= check_tile;
        queue_index[e] <= check_index;
        queue_slot[e] <= check_slot;
        queue_last[e] <= check_last;
        queue_err[e] <= fixed_err;
        queue_corrected[e] <= fixed_corrected;
        queue_abort[e] <= check_abort;
      end
    end
  end

  // engine link, straight from the output register
  // core_rst is the delivery's own copy of the core reset, which rst_core_n clears asynchronously, so eng_row_valid drops
  // as soon as rst_core_n is asserted
  assign eng_row_valid = out_valid & ~core_rst;
  assign eng_row_data = out_data;
  assign eng_row_tile = out_tile;
  assign eng_row_index = out_index;
  assign eng_row_last = out_last;
  assign eng_row_err = out_err;
  assign eng_row_corrected = out_corrected;

  // events at the transfer edge
  assign pop = eng_row_valid & eng_row_ready;
  assign ev_row = pop;
  assign ev_row_corrected = pop & out_corrected;
  assign ev_row_uncorrectable = pop & out_err & ~out_abort;
  assign ev_row_abort = pop & out_abort;
  assign ev_row_slot = out_slot;
  assign ev_row_tile = out_tile;
  assign ev_row_index = out_index;

endmodule
