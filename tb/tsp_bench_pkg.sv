package tsp_bench_pkg;

  localparam int ADDR_W = 46;
  localparam int BEAT_W = 288;
  localparam int LINE_W = 576;
  localparam int ROW_W = 512;
  localparam int ENTRIES = 128;
  localparam int SLOTS = 256;

  // channel hash masks, as the interface specification states them
  localparam logic [ADDR_W-1:0] HASH_MASK_0 = 46'h37BBD151511A;
  localparam logic [ADDR_W-1:0] HASH_MASK_1 = 46'h2BE57FB71662;

  // latency limit from the last beat at the pins to the row output
  localparam int OLDEST_LATENCY_LIMIT = 11;

  // sustained rows per 1000 core cycles
  localparam int THROUGHPUT_GOAL = 900;

  // latency conditions of the sustained throughput, means over the lines
  localparam real PROBE_ROUND_TRIP_LIMIT_NS = 110.0;
  localparam real PROBE_SLICE_LIMIT_NS = 220.0;

  // register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_PROBE_LIMIT = 12'h004;
  localparam logic [11:0] REG_SLOT_LIMIT = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_ERR_STATUS = 12'h010;
  localparam logic [11:0] REG_FIRST_ERR = 12'h014;
  localparam logic [11:0] REG_ROWS = 12'h040;
  localparam logic [11:0] REG_LINES = 12'h044;
  localparam logic [11:0] REG_DIRTY = 12'h048;
  localparam logic [11:0] REG_CORRECTED = 12'h04C;
  localparam logic [11:0] REG_UNCORRECTABLE = 12'h050;
  localparam logic [11:0] REG_ABORTED = 12'h054;
  localparam logic [11:0] REG_PROTOCOL = 12'h058;
  localparam logic [11:0] REG_DIRTY_LOST = 12'h05C;

  // error status bits
  localparam int ERR_CORRECTED = 0;
  localparam int ERR_UNCORRECTABLE = 1;
  localparam int ERR_ABORT = 2;
  localparam int ERR_STALE_ACK = 3;
  localparam int ERR_STALE_BEAT = 4;
  localparam int ERR_DIV_SYNC = 5;
  localparam int ERR_DESC = 6;
  localparam int ERR_DIRTY_LOST = 7;

  // counter indices, in register order from 0x040
  localparam int CNT_ROWS = 0;
  localparam int CNT_LINES = 1;
  localparam int CNT_DIRTY = 2;
  localparam int CNT_CORRECTED = 3;
  localparam int CNT_UNCORRECTABLE = 4;
  localparam int CNT_ABORTED = 5;
  localparam int CNT_PROTOCOL = 6;
  localparam int CNT_DIRTY_LOST = 7;
  localparam int COUNTERS = 8;

  function automatic logic [1:0] channel_of(logic [ADDR_W-1:0] address);
    /* verilator no_inline_task */
    return {^(address & HASH_MASK_1), ^(address & HASH_MASK_0)};
  endfunction

  // hsiao columns: weight-3 values ascending, then the first eight of weight 5
  function automatic logic [511:0] build_check_masks();
    logic [511:0] masks;
    logic [7:0] columns [64];
    int count;
    masks = '0;
    count = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(8'(value)) == 3 && count < 56) begin
        columns[count] = 8'(value);
        count++;
      end
    end
    for (int value = 0; value < 256; value++) begin
      if ($countones(8'(value)) == 5 && count < 64) begin
        columns[count] = 8'(value);
        count++;
      end
    end
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      for (int check = 0; check < 8; check++) begin
        if (columns[bit_index][check]) begin
          masks[64*check + bit_index] = 1'b1;
        end
      end
    end
    return masks;
  endfunction

  localparam logic [511:0] CHECK_MASKS = build_check_masks();

  function automatic logic [7:0] ecc_column(int bit_index);
    /* verilator no_inline_task */
    logic [7:0] column;
    for (int check = 0; check < 8; check++) begin
      column[check] = CHECK_MASKS[64*check + bit_index];
    end
    return column;
  endfunction

  function automatic logic [7:0] ecc_encode(logic [63:0] data);
    /* verilator no_inline_task */
    logic [7:0] check;
    for (int j = 0; j < 8; j++) begin
      check[j] = ^(data & CHECK_MASKS[64*j +: 64]);
    end
    return check;
  endfunction

  // codeword k of a line: beat k/4, word k%4
  function automatic int data_position(int k);
    /* verilator no_inline_task */
    return 288*(k/4) + 64*(k%4);
  endfunction

  function automatic int check_position(int k);
    /* verilator no_inline_task */
    return 288*(k/4) + 256 + 8*(k%4);
  endfunction

  function automatic logic [LINE_W-1:0] line_from_data(logic [ROW_W-1:0] data);
    /* verilator no_inline_task */
    logic [LINE_W-1:0] line;
    line = '0;
    for (int k = 0; k < 8; k++) begin
      line[data_position(k) +: 64] = data[64*k +: 64];
      line[check_position(k) +: 8] = ecc_encode(data[64*k +: 64]);
    end
    return line;
  endfunction

  function automatic logic [ROW_W-1:0] data_of_line(logic [LINE_W-1:0] line);
    /* verilator no_inline_task */
    logic [ROW_W-1:0] data;
    for (int k = 0; k < 8; k++) begin
      data[64*k +: 64] = line[data_position(k) +: 64];
    end
    return data;
  endfunction

  // outcome of one codeword: 0 clean, 1 corrected, 2 uncorrectable
  function automatic int ecc_decode(input logic [63:0] data, input logic [7:0] check, output logic [63:0] corrected);
    /* verilator no_inline_task */
    logic [7:0] syndrome;
    syndrome = check ^ ecc_encode(data);
    corrected = data;
    if (syndrome == 8'h00) begin
      return 0;
    end
    for (int i = 0; i < 64; i++) begin
      if (syndrome == ecc_column(i)) begin
        corrected[i] = ~data[i];
        return 1;
      end
    end
    if ($countones(syndrome) == 1) begin
      return 1;
    end
    return 2;
  endfunction

  function automatic void decode_line(input logic [LINE_W-1:0] line, output logic [ROW_W-1:0] data,
                                      output logic corrected, output logic uncorrectable);
    /* verilator no_inline_task */
    logic [63:0] word;
    int outcome;
    corrected = 1'b0;
    uncorrectable = 1'b0;
    for (int k = 0; k < 8; k++) begin
      outcome = ecc_decode(line[data_position(k) +: 64], line[check_position(k) +: 8], word);
      data[64*k +: 64] = word;
      if (outcome == 1) begin
        corrected = 1'b1;
      end
      if (outcome == 2) begin
        uncorrectable = 1'b1;
      end
    end
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    /* verilator no_inline_task */
    logic [63:0] z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  // content of a line that no write-back has touched
  function automatic logic [LINE_W-1:0] initial_line(logic [ADDR_W-1:0] address);
    /* verilator no_inline_task */
    logic [ROW_W-1:0] data;
    for (int k = 0; k < 8; k++) begin
      data[64*k +: 64] = mix64({15'd0, address, 3'(k)});
    end
    return line_from_data(data);
  endfunction

  function automatic logic [63:0] random64();
    /* verilator no_inline_task */
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [LINE_W-1:0] random_line();
    /* verilator no_inline_task */
    logic [ROW_W-1:0] data;
    for (int k = 0; k < 8; k++) begin
      data[64*k +: 64] = random64();
    end
    return line_from_data(data);
  endfunction

  function automatic int random_range(int low, int high);
    /* verilator no_inline_task */
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom_range(32'(high - low), 0));
  endfunction

  function automatic logic [ADDR_W-1:0] random_address();
    /* verilator no_inline_task */
    return ADDR_W'({$urandom(), $urandom()});
  endfunction

  // an address of the wanted channel near a random one
  function automatic logic [ADDR_W-1:0] address_on_channel(logic [1:0] channel);
    /* verilator no_inline_task */
    logic [ADDR_W-1:0] address;
    address = random_address();
    while (channel_of(address) != channel) begin
      address = address + 1;
    end
    return address;
  endfunction

endpackage
