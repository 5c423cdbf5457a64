// Demodulator constants and formats

package ppmd_pkg;

  // Sizing
  localparam int LANES = 4;
  localparam int HYPS_PER_LANE = 4;
  localparam int PARTITIONS = 4;
  localparam int HYPS_PER_PARTITION = LANES * HYPS_PER_LANE;
  localparam int HYPS = PARTITIONS * HYPS_PER_PARTITION;
  localparam int HYP_INDEX_W = 5;
  localparam int LOCAL_INDEX_W = $clog2(HYPS_PER_PARTITION);
  localparam int HYP_W = $clog2(HYPS);
  localparam int SEEDS = 128;
  localparam int BINS = 128;
  localparam int BIN_W = 7;

  // Split a hypothesis number into partition and local index
  function automatic logic [1:0] hypothesis_partition(input logic [HYP_W-1:0] hypothesis);
    hypothesis_partition = 2'd0;
    for (int p = 1; p < PARTITIONS; p++) begin
      if (hypothesis >= HYP_W'(p * HYPS_PER_PARTITION)) begin
        hypothesis_partition = 2'(p);
      end
    end
  endfunction

  function automatic logic [HYP_INDEX_W-1:0] hypothesis_local(input logic [HYP_W-1:0] hypothesis);
    return HYP_INDEX_W'(hypothesis - HYP_W'(hypothesis_partition(hypothesis) * HYPS_PER_PARTITION));
  endfunction

  // Event word fields
  localparam int DELTA_W = 24;
  localparam int FLAGS_W = 7;
  localparam int FLAG_VETO = 0;
  localparam int FLAG_GAP = 6;

  // Configuration header fields
  localparam logic [2:0] HEADER_WRITE = 3'd0;
  localparam logic [2:0] HEADER_BREAK = 3'd1;
  localparam int PACKET_MAX_WORDS = 16;

  // Event FIFO
  localparam int FIFO_DEPTH = 256;
  localparam int FIFO_CONFIG_RESERVE = 16;

  // Host register addresses
  localparam logic [15:0] REG_SEED_LAST = 16'h00FF;
  localparam logic [15:0] REG_CONTROL = 16'h0100;
  localparam logic [15:0] REG_DWELL_EVENTS = 16'h0101;
  localparam logic [15:0] REG_VERIFY_DWELLS = 16'h0102;
  localparam logic [15:0] REG_WINDOW = 16'h0103;
  localparam logic [15:0] REG_K1 = 16'h0104;
  localparam logic [15:0] REG_K0 = 16'h0105;
  localparam logic [15:0] REG_ACCEPT = 16'h0106;
  localparam logic [15:0] REG_REJECT = 16'h0107;
  localparam logic [15:0] REG_SYMBOL = 16'h0108;
  localparam logic [15:0] REG_TRACK = 16'h0109;
  localparam logic [15:0] REG_FRAME = 16'h010A;
  localparam logic [15:0] REG_REPORT = 16'h010B;

  // Partition configuration addresses (cfg_addr)
  localparam logic [2:0] CFG_KIND_RATE = 3'd0;
  localparam logic [2:0] CFG_KIND_STEP = 3'd1;
  localparam logic [2:0] CFG_KIND_SCORER = 3'd2;
  localparam logic [4:0] CFG_WINDOW = 5'd0;
  localparam logic [4:0] CFG_K1 = 5'd1;
  localparam logic [4:0] CFG_K0 = 5'd2;
  localparam logic [4:0] CFG_ACCEPT = 5'd3;
  localparam logic [4:0] CFG_REJECT = 5'd4;

  // Score result states
  localparam logic [1:0] SCORE_CONTINUE = 2'd0;
  localparam logic [1:0] SCORE_ACCEPT = 2'd1;
  localparam logic [1:0] SCORE_REJECT = 2'd2;
  localparam logic [1:0] SCORE_SKIPPED = 2'd3;

  // Score result beats
  localparam logic [1:0] BEAT_SCORE = 2'd0;
  localparam logic [1:0] BEAT_PHASE = 2'd1;
  localparam logic [1:0] BEAT_RATE = 2'd2;

  // Output frame types
  localparam logic [7:0] FRAME_SYMBOLS = 8'hA1;
  localparam logic [7:0] FRAME_STATUS = 8'hA2;
  localparam logic [7:0] FRAME_DWELL = 8'hA3;

  // JTAG instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CONTROL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h0A5D_0001;

endpackage
