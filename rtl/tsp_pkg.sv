package tsp_pkg;

  // sizes
  localparam int ADDR_W = 46;
  localparam int SLOT_W = 8;
  localparam int SLOTS = 256;
  localparam int ID_W = 7;
  localparam int ENTRIES = 128;
  localparam int BEAT_W = 288;
  localparam int LINE_W = 576;
  localparam int ROW_W = 512;
  localparam int CHANNELS = 4;

  // request queue depth per channel, accepted range 4 to 16
  localparam int SLICE_QUEUE_DEPTH = 4;

  // channel hash masks
  localparam logic [ADDR_W-1:0] HASH_MASK_0 = 46'h37BBD151511A;
  localparam logic [ADDR_W-1:0] HASH_MASK_1 = 46'h2BE57FB71662;

  // reorder buffer
  localparam int TILE_W = 8;
  localparam int INDEX_W = 4;
  localparam int BANKS = 2;
  localparam int BANK_ROW_W = 7;
  localparam int LINE_BUFFERS = 3;
  localparam int GATHER_LINES = CHANNELS * LINE_BUFFERS;
  localparam int CODEWORDS = 8;
  localparam int WORD_W = 64;
  localparam int CHECK_W = 8;

  // hsiao (72,64) columns, column i at [8i+7:8i], are the weight-3 values in ascending order and then the lowest eight of weight 5
  function automatic logic [WORD_W*CHECK_W-1:0] hsiao_columns();
    logic [WORD_W*CHECK_W-1:0] columns;
    int filled;
    int weight;
    columns = '0;
    filled = 0;
    for (int target = 3; target <= 5; target += 2) begin
      for (int value = 0; value < 256; value++) begin
        weight = 0;
        for (int j = 0; j < CHECK_W; j++) begin
          weight += (value >> j) & 1;
        end
        if (weight == target && filled < WORD_W) begin
          columns[filled*CHECK_W +: CHECK_W] = CHECK_W'(value);
          filled++;
        end
      end
    end
    return columns;
  endfunction

  localparam logic [WORD_W*CHECK_W-1:0] ECC_COLUMNS = hsiao_columns();

  // request side; both queue depths are powers of two
  localparam int PROBE_QUEUE_DEPTH = 8;
  localparam int ACK_QUEUE_DEPTH = 8;
  localparam int SNOOP_LINES = 4;
  localparam int REQUEST_W = 2 + ADDR_W + SLOT_W + BEAT_W;

endpackage
