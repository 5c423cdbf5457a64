// Hypothesis scorer

module hyp_scorer
  import ppmd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         flush,
  input  logic                         start,
  input  logic                         corrupt,

  // Configuration
  input  logic                         cfg_valid,
  input  logic [7:0]                   cfg_addr,
  input  logic [31:0]                  cfg_data,

  // Lane access
  output logic [LANES-1:0]             score_read,
  output logic [7:0]                   score_address,
  input  logic [LANES-1:0][31:0]       read_words,
  output logic [1:0]                   report_hypothesis,
  output logic                         report_rate,
  output logic [LANES-1:0]             rate_step,
  input  logic [LANES-1:0][31:0]       report_words,
  output logic                         done,

  // Score results
  output logic                         scr_valid,
  output logic [1:0]                   scr_beat,
  output logic [HYP_INDEX_W-1:0]       scr_hyp,
  output logic [1:0]                   scr_state,
  output logic [BIN_W-1:0]             scr_peak_bin,
  output logic [15:0]                  scr_peak_sum,
  output logic [23:0]                  scr_llr,
  output logic [31:0]                  scr_data
);

  localparam int LANE_W = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int PASSES = 2 * LANES;
  localparam int READ_DELAY = 3;

  typedef struct packed {
    logic valid;
    logic first;
    logic drop;
    logic open;
    logic first_open;
    logic last;
  } sample_tag_t;

  logic [4:0]         window;
  logic [7:0]         k1;
  logic [23:0]        k0;
  logic signed [23:0] accept_level;
  logic signed [23:0] reject_level;
  logic [4:0]         window_setting;

  logic               running;
  logic [LANE_W:0]    pass;
  logic [7:0]         count;
  logic [7:0]         last_count;
  logic               count_last;
  sample_tag_t        issue_tag;

  sample_tag_t [READ_DELAY-1:0] read_tag;
  logic [READ_DELAY-1:0][LANE_W-1:0] read_lane;
  sample_tag_t        sample_tag;
  sample_tag_t        sum_tag;
  sample_tag_t        peak_tag;
  logic [31:0]        sample;
  logic [BIN_W-1:0]   window_count;
  logic [BIN_W-1:0]   window_bin;
  logic [1:0][15:0]   peak_sum;
  logic [1:0][BIN_W-1:0] peak_bin;
  logic               pass_end;

  logic               result_active;
  logic [2:0]         result_step;
  logic               result_odd;
  logic [LANE_W:0]    result_pass;
  logic [LANE_W+1:0]  result_hypothesis;
  logic [LANE_W-1:0]  result_lane;
  logic [1:0][15:0]   hold_sum;
  logic [1:0][BIN_W-1:0] hold_bin;

  logic [HYPS_PER_PARTITION-1:0][23:0] llr;
  logic [2**(LANE_W+2)-1:0][23:0] llr_padded;
  logic [2**LANE_W-1:0][31:0] read_padded;
  logic [2**LANE_W-1:0][31:0] report_padded;
  logic [23:0]        llr_old;
  logic [23:0]        weighted_peak;
  logic signed [25:0] llr_sum;
  logic [23:0]        llr_new;
  logic [1:0]         state;

  // Scorer parameters
  always_comb begin
    if (cfg_data[4:0] == 5'd0) begin
      window_setting = 5'd1;
    end else if (cfg_data[4:0] > 5'd16) begin
      window_setting = 5'd16;
    end else begin
      window_setting = cfg_data[4:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 5'd8;
      k1 <= 8'd1;
      k0 <= '0;
      accept_level <= 24'h7FFFFF;
      reject_level <= 24'h800000;
    end else if (cfg_valid & (cfg_addr[7:5] == CFG_KIND_SCORER)) begin
      case (cfg_addr[4:0])
        CFG_WINDOW: window <= window_setting;
        CFG_K1: k1 <= cfg_data[7:0];
        CFG_K0: k0 <= cfg_data[23:0];
        CFG_ACCEPT: accept_level <= cfg_data[23:0];
        CFG_REJECT: reject_level <= cfg_data[23:0];
        default: ;
      endcase
    end
  end

  // Walk the passes
  // Each pass reads one pair of one lane: all 128 bins, then the first
  // W-1 bins again so that every window start sees a whole window.
  assign last_count = 8'd126 + 8'(window);
  assign count_last = (count == last_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      pass <= '0;
      count <= '0;
    end else if (flush) begin
      running <= 1'b0;
      pass <= '0;
      count <= '0;
    end else if (start) begin
      running <= 1'b1;
      pass <= '0;
      count <= '0;
    end else if (running) begin
      if (count_last) begin
        running <= (pass != (LANE_W + 1)'(PASSES - 1));
        pass <= pass + 1'b1;
        count <= '0;
      end else begin
        count <= count + 8'd1;
      end
    end
  end

  assign score_address = {pass[0], count[BIN_W-1:0]};

  for (genvar l = 0; l < LANES; l++) begin : g_read
    assign score_read[l] = running & (pass[LANE_W:1] == LANE_W'(l));
  end

  // Tag each read for the window engines
  assign issue_tag.valid = running;
  assign issue_tag.first = (count == 8'd0);
  assign issue_tag.drop = (count >= 8'(window));
  assign issue_tag.open = (count >= 8'(window - 5'd1));
  assign issue_tag.first_open = (count == 8'(window - 5'd1));
  assign issue_tag.last = count_last;

  // Follow the read through the lane bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tag <= '0;
      read_lane <= '0;
    end else if (flush) begin
      read_tag <= '0;
      read_lane <= '0;
    end else begin
      read_tag <= {read_tag[READ_DELAY-2:0], issue_tag};
      read_lane <= {read_lane[READ_DELAY-2:0], pass[LANE_W:1]};
    end
  end

  // Pad the lane and hypothesis arrays to a power of two
  // With LANES not a power of two, a lane or hypothesis index can name an
  // entry past the end, which simulation reads as x. The padding reads 0.
  assign read_padded = (32 * 2**LANE_W)'(read_words);
  assign report_padded = (32 * 2**LANE_W)'(report_words);
  assign llr_padded = (24 * 2**(LANE_W+2))'(llr);

  // Register the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
    end else if (read_tag[READ_DELAY-1].valid) begin
      sample <= read_padded[read_lane[READ_DELAY-1]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_tag <= '0;
      sum_tag <= '0;
      peak_tag <= '0;
    end else if (flush) begin
      sample_tag <= '0;
      sum_tag <= '0;
      peak_tag <= '0;
    end else begin
      sample_tag <= read_tag[READ_DELAY-1];
      sum_tag <= sample_tag;
      peak_tag <= sum_tag;
    end
  end

  // Count window starts
  assign window_bin = peak_tag.first_open ? '0 : window_count + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= '0;
    end else if (peak_tag.valid & peak_tag.open) begin
      window_count <= window_bin;
    end
  end

  // Run one engine for each half-word
  for (genvar half = 0; half < 2; half++) begin : g_engine
    hyp_window u_window (
      .clk(clk),
      .rst_n(rst_n),
      .window(window),
      .sample_valid(sample_tag.valid),
      .sample_drop(sample_tag.drop),
      .sample(sample[16*half +: 16]),
      .sum_valid(sum_tag.valid),
      .sum_first(sum_tag.first),
      .peak_valid(peak_tag.valid & peak_tag.open),
      .peak_first(peak_tag.first_open),
      .window_bin(window_bin),
      .peak_sum(peak_sum[half]),
      .peak_bin(peak_bin[half])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_end <= 1'b0;
    end else begin
      pass_end <= peak_tag.valid & peak_tag.last & ~flush;
    end
  end

  // Step through the two hypotheses of a finished pass
  // Steps 0 and 1 update the LLR, steps 2 to 4 send the three beats.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_active <= 1'b0;
      result_step <= '0;
      result_odd <= 1'b0;
    end else if (flush) begin
      result_active <= 1'b0;
      result_step <= '0;
      result_odd <= 1'b0;
    end else if (pass_end) begin
      result_active <= 1'b1;
      result_step <= '0;
      result_odd <= 1'b0;
    end else if (result_active) begin
      if (result_step == 3'd4) begin
        result_active <= ~result_odd;
        result_step <= '0;
        result_odd <= ~result_odd;
      end else begin
        result_step <= result_step + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_pass <= '0;
    end else if (flush | start) begin
      result_pass <= '0;
    end else if (result_active & (result_step == 3'd4) & result_odd) begin
      result_pass <= result_pass + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_sum <= '0;
      hold_bin <= '0;
    end else if (pass_end) begin
      hold_sum <= peak_sum;
      hold_bin <= peak_bin;
    end
  end

  assign result_hypothesis = {result_pass, result_odd};
  assign result_lane = result_pass[LANE_W:1];
  assign report_hypothesis = result_hypothesis[1:0];
  assign report_rate = (result_step == 3'd2) | (result_step == 3'd4);

  // Step the rate during the score beat, ahead of the rate beat
  for (genvar l = 0; l < LANES; l++) begin : g_step
    assign rate_step[l] = result_active & (result_step == 3'd2) & (result_lane == LANE_W'(l));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= result_active & (result_step == 3'd4) & result_odd & (result_pass == (LANE_W + 1)'(PASSES - 1)) & ~flush;
    end
  end

  // Weigh the peak and fetch the LLR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weighted_peak <= '0;
      llr_old <= '0;
    end else if (result_active & (result_step == 3'd0)) begin
      weighted_peak <= 24'(k1) * 24'(hold_sum[result_odd]);
      llr_old <= llr_padded[result_hypothesis];
    end
  end

  // Add and saturate
  assign llr_sum = 26'(signed'(llr_old)) + 26'(weighted_peak) - 26'(k0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_new <= '0;
    end else if (result_active & (result_step == 3'd1)) begin
      if (corrupt) begin
        llr_new <= llr_old;
      end else if (llr_sum > 26'sd8388607) begin
        llr_new <= 24'h7FFFFF;
      end else if (llr_sum < -26'sd8388608) begin
        llr_new <= 24'h800000;
      end else begin
        llr_new <= llr_sum[23:0];
      end
    end
  end

  // Keep the LLRs
  for (genvar hypothesis = 0; hypothesis < HYPS_PER_PARTITION; hypothesis++) begin : g_llr
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        llr[hypothesis] <= '0;
      end else if (flush | (cfg_valid & (cfg_addr[7:5] == CFG_KIND_RATE) & (cfg_addr[4:0] == 5'(hypothesis)))) begin
        llr[hypothesis] <= '0;
      end else if (result_active & (result_step == 3'd2) & (result_hypothesis == (LANE_W + 2)'(hypothesis))) begin
        llr[hypothesis] <= llr_new;
      end
    end
  end

  // Classify the LLR
  always_comb begin
    if (corrupt) begin
      state = SCORE_SKIPPED;
    end else if ($signed(llr_new) >= accept_level) begin
      state = SCORE_ACCEPT;
    end else if ($signed(llr_new) <= reject_level) begin
      state = SCORE_REJECT;
    end else begin
      state = SCORE_CONTINUE;
    end
  end

  // Send the beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scr_valid <= 1'b0;
    end else begin
      scr_valid <= result_active & (result_step >= 3'd2) & ~flush;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scr_beat <= '0;
    end else if (result_active & (result_step == 3'd2)) begin
      scr_beat <= BEAT_SCORE;
    end else if (result_active & (result_step == 3'd3)) begin
      scr_beat <= BEAT_PHASE;
    end else if (result_active & (result_step == 3'd4)) begin
      scr_beat <= BEAT_RATE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scr_hyp <= '0;
      scr_state <= '0;
      scr_peak_bin <= '0;
      scr_peak_sum <= '0;
      scr_llr <= '0;
    end else if (result_active & (result_step == 3'd2)) begin
      scr_hyp <= HYP_INDEX_W'(result_hypothesis);
      scr_state <= state;
      scr_peak_bin <= hold_bin[result_odd];
      scr_peak_sum <= hold_sum[result_odd];
      scr_llr <= llr_new;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scr_data <= '0;
    end else if (result_active & (result_step >= 3'd3)) begin
      scr_data <= report_padded[result_lane];
    end
  end

endmodule
