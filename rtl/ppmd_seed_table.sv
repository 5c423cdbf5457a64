// Seed table

module ppmd_seed_table
  import ppmd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        sram_blocked,
  input  logic        contents_lost,

  // Host writes
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  output logic        seeds_invalid,

  // Loads and replacements
  input  logic        load,
  input  logic        replace,
  input  logic [HYPS-1:0] replace_mask,
  output logic        done,
  output logic [7:0]  next_seed,

  // Partition writes
  output logic        cfg_valid,
  output logic [HYP_W-1:0] cfg_hyp,
  output logic [2:0]  cfg_kind,
  output logic [31:0] cfg_data,

  // Memory test
  input  logic        bist_mode,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [31:0] bist_write_data,
  output logic [31:0] sram_read_data
);

  logic       walking;
  logic       load_all;
  logic       finishing;
  logic [HYP_W-1:0] hyp;
  logic       half;
  logic       selected;
  logic       read_go;
  logic       read_valid [2];
  logic [HYP_W-1:0] read_hyp [2];
  logic       read_half [2];
  logic       sram_enable;
  logic [7:0] sram_address;
  logic [2**HYP_W-1:0] replace_padded;

  // Walk the hypotheses, two reads for each one that takes a seed
  // The mask is padded to a power of two, so no index reads past its end.
  assign replace_padded = (2**HYP_W)'(replace_mask);
  assign selected = (load_all || replace_padded[hyp]) && next_seed != 8'(SEEDS);
  assign read_go = walking && selected && !write && !sram_blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
      load_all <= 1'b0;
      hyp <= '0;
      half <= 1'b0;
      next_seed <= '0;
    end else if (sram_blocked) begin
      walking <= 1'b0;
    end else if (load) begin
      walking <= 1'b1;
      load_all <= 1'b1;
      hyp <= '0;
      half <= 1'b0;
      next_seed <= '0;
    end else if (replace) begin
      walking <= 1'b1;
      load_all <= 1'b0;
      hyp <= '0;
      half <= 1'b0;
    end else if (walking && !write) begin
      if (read_go && !half) begin
        half <= 1'b1;
      end else begin
        half <= 1'b0;
        hyp <= hyp + 1'b1;
        if (read_go) begin
          next_seed <= next_seed + 8'd1;
        end
        if (hyp == HYP_W'(HYPS - 1)) begin
          walking <= 1'b0;
        end
      end
    end
  end

  // Tag each read until its data is registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid[0] <= 1'b0;
      read_valid[1] <= 1'b0;
    end else begin
      read_valid[0] <= read_go;
      read_valid[1] <= read_valid[0] && !sram_blocked;
    end
  end

  // Move the tags only during a walk, since they are used only with cfg_valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_hyp[0] <= '0;
      read_hyp[1] <= '0;
      read_half[0] <= 1'b0;
      read_half[1] <= 1'b0;
    end else begin
      if (walking) begin
        read_hyp[0] <= hyp;
        read_half[0] <= half;
      end
      if (read_valid[0]) begin
        read_hyp[1] <= read_hyp[0];
        read_half[1] <= read_half[0];
      end
    end
  end

  // Capture the macro output in the cycle after a read. The enable is a
  // register, so a clock gate takes it and no multiplexer follows the macro.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_data <= '0;
    end else if (read_valid[0]) begin
      cfg_data <= sram_read_data;
    end
  end

  assign cfg_valid = read_valid[1];
  assign cfg_hyp = read_hyp[1];
  assign cfg_kind = read_half[1] ? CFG_KIND_STEP : CFG_KIND_RATE;

  // Signal the end once the last read has left
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finishing <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= finishing && !walking && !read_valid[0] && !read_valid[1];
      if (load || replace) begin
        finishing <= 1'b1;
      end else if (!walking && !read_valid[0] && !read_valid[1]) begin
        finishing <= 1'b0;
      end
    end
  end

  // Contents are lost at reset and after every memory test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seeds_invalid <= 1'b1;
    end else if (contents_lost) begin
      seeds_invalid <= 1'b1;
    end else if (write) begin
      seeds_invalid <= 1'b0;
    end
  end

  assign sram_enable = (write || read_go) && !sram_blocked;
  assign sram_address = write ? write_address : {next_seed[6:0], half};

  ppmd_sram u_sram (
    .clk(clk),
    .test_mode(test_mode),
    .enable(sram_enable),
    .write(write),
    .address(sram_address),
    .write_data(write_data),
    .read_data(sram_read_data),
    .bist_mode(bist_mode),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data)
  );

endmodule
