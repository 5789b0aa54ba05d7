module tsp_rob_write
  import tsp_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_rst,
  input  logic                                slice_rst,
  input  logic [GATHER_LINES-1:0]             line_valid,
  input  logic [GATHER_LINES-1:0][SLOT_W-1:0] line_slot,
  input  logic [GATHER_LINES-1:0]             line_target,
  input  logic [CHANNELS-1:0][SLOT_W-1:0]     first_slot,
  input  logic [GATHER_LINES-1:0][LINE_W-1:0] line_data,
  output logic [GATHER_LINES-1:0]             line_take,
  input  logic [SLOT_W-1:0]                   read_slot,
  input  logic [BANKS-1:0]                    read_busy,
  input  logic                                advance,
  input  logic                                head_bypass,
  output logic                                head_present,
  output logic [BANKS-1:0]                    write_en,
  output logic [BANKS-1:0][BANK_ROW_W-1:0]    write_row,
  output logic [BANKS-1:0][LINE_W-1:0]        write_data
);

  localparam int PAIRS = GATHER_LINES * (GATHER_LINES - 1) / 2;

  logic [GATHER_LINES-1:0][SLOT_W-1:0]                age;
  logic [PAIRS-1:0]                                   older_next;
  logic [PAIRS-1:0]                                   older_q;
  logic [GATHER_LINES-1:0][GATHER_LINES-1:0]          older;
  logic [CHANNELS-1:0][SLOT_W-1:0]                    first_age;
  logic [GATHER_LINES-1:0]                            eligible;
  logic [BANKS-1:0][GATHER_LINES-1:0]                 candidate;
  logic [BANKS-1:0][GATHER_LINES-1:0]                 choose;
  logic [BANKS-1:0]                                   write_full;
  logic [BANKS-1:0]                                   fire;
  logic [BANKS-1:0]                                   accept;
  logic [BANKS-1:0]                                   load;
  logic [BANKS-1:0][GATHER_LINES-1:0][LINE_W-1:0]     masked_data;
  logic [BANKS-1:0][GATHER_LINES-1:0][BANK_ROW_W-1:0] masked_row;
  logic [BANKS-1:0][LINE_W-1:0]                       next_data;
  logic [BANKS-1:0][BANK_ROW_W-1:0]                   next_row;
  logic [GATHER_LINES-1:0]                            head_next;
  logic [GATHER_LINES-1:0]                            head_line;
  logic [BANKS-1:0]                                   bypass_bank;

  // age order of the lines that the buffers hold after the coming edge, where a buffer that a line may complete
  // into takes the age of its channel's beat 0
  // every waiting slot lies within 256 of read_ptr at this edge and the next, so one read between them keeps the order
  for (genvar c = 0; c < CHANNELS; c++) begin : g_first_age
    assign first_age[c] = first_slot[c] - read_slot;
  end

  for (genvar i = 0; i < GATHER_LINES; i++) begin : g_age
    assign age[i] = line_target[i] ? first_age[i / LINE_BUFFERS] : line_slot[i] - read_slot;
    for (genvar j = 0; j < GATHER_LINES; j++) begin : g_pair
      if (i < j) begin : g_upper
        localparam int PAIR = i * (2 * GATHER_LINES - i - 1) / 2 + j - i - 1;
        assign older_next[PAIR] = age[i] < age[j];
        assign older[i][j] = older_q[PAIR];
      end else if (i > j) begin : g_lower
        localparam int PAIR = j * (2 * GATHER_LINES - j - 1) / 2 + i - j - 1;
        assign older[i][j] = ~older_q[PAIR];
      end else begin : g_self
        assign older[i][j] = 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    older_q <= older_next;
  end

  // the buffer that will hold the head's line after the coming edge
  for (genvar i = 0; i < GATHER_LINES; i++) begin : g_head
    assign head_next[i] = age[i] == SLOT_W'(advance);
  end

  always_ff @(posedge core_clk) begin
    head_line <= head_next;
  end

  assign head_present = |(line_valid & head_line);

  assign eligible = line_valid;

  // oldest line of each bank, and the delivery read first on its bank
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar i = 0; i < GATHER_LINES; i++) begin : g_line
      assign candidate[b][i] = eligible[i] & (line_slot[i][0] == 1'(b));
      assign choose[b][i] = candidate[b][i] & (&(~candidate[b] | older[i]));
      assign masked_data[b][i] = {LINE_W{choose[b][i]}} & line_data[i];
      assign masked_row[b][i] = {BANK_ROW_W{choose[b][i]}} & line_slot[i][SLOT_W-1:1];
    end

    assign fire[b] = write_full[b] & ~read_busy[b] & ~slice_rst;
    assign accept[b] = ~write_full[b] | fire[b];
    assign load[b] = (|choose[b]) & accept[b];

    always_comb begin
      next_data[b] = '0;
      next_row[b] = '0;
      for (int i = 0; i < GATHER_LINES; i++) begin
        next_data[b] = next_data[b] | masked_data[b][i];
        next_row[b] = next_row[b] | masked_row[b][i];
      end
    end
  end

  assign line_take = (choose[0] & {GATHER_LINES{accept[0]}}) | (choose[1] & {GATHER_LINES{accept[1]}});

  // bank write registers
  // the head's line is oldest, so it is loaded in the cycle of its bypass, and the delivery takes it from the register
  // at the next edge. It is never written, because its slot may already belong to the row 256 behind.
  assign bypass_bank[0] = head_bypass & ~read_slot[0];
  assign bypass_bank[1] = head_bypass & read_slot[0];

  always_ff @(posedge core_clk) begin
    if (core_rst | slice_rst) begin
      write_full <= '0;
    end else begin
      write_full <= (load & ~bypass_bank) | (write_full & ~fire);
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_register
    always_ff @(posedge core_clk) begin
      if (load[b]) begin
        write_data[b] <= next_data[b];
        write_row[b] <= next_row[b];
      end
    end
  end

  assign write_en = fire;

endmodule
