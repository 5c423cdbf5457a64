// Configuration registers

module ppmd_registers
  import ppmd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Writes from the configuration decoder
  input  logic        write,
  input  logic [15:0] address,
  input  logic [31:0] data,

  // Seed table writes
  output logic        seed_write,
  output logic [7:0]  seed_address,
  output logic [31:0] seed_data,

  // Control actions, one-cycle pulses
  output logic        command_start,
  output logic        command_stop,
  output logic        command_status,
  output logic        command_clear,

  // Settings
  output logic [15:0] dwell_events,
  output logic [3:0]  verify_dwells,
  output logic [4:0]  window,
  output logic [7:0]  k1,
  output logic [23:0] k0,
  output logic [23:0] accept,
  output logic [23:0] reject,
  output logic [4:0]  data_slots,
  output logic [4:0]  guard_slots,
  output logic [4:0]  phase_shift,
  output logic [4:0]  rate_shift,
  output logic [7:0]  sync_symbols,
  output logic [7:0]  loss_symbols,
  output logic [9:0]  frame_symbols,
  output logic        report_enable
);

  logic [4:0] window_clamped;
  logic [4:0] data_slots_clamped;
  logic [4:0] guard_slots_clamped;
  logic       settings_clk;

  // Seed writes go straight to the table
  assign seed_write = write && address <= REG_SEED_LAST;
  assign seed_address = address[7:0];
  assign seed_data = data;

  // Take 0 as 1 and anything above 16 as 16
  always_comb begin
    if (data[4:0] == 5'd0) begin
      window_clamped = 5'd1;
    end else if (data[4:0] > 5'd16) begin
      window_clamped = 5'd16;
    end else begin
      window_clamped = data[4:0];
    end
  end

  // Take M into 2 to 16 and G into 1 to 15, each on its own, so that M + G
  // is at most 31 (Interface specification, Settings outside their ranges)
  always_comb begin
    if (data[4:0] < 5'd2) begin
      data_slots_clamped = 5'd2;
    end else if (data[4:0] > 5'd16) begin
      data_slots_clamped = 5'd16;
    end else begin
      data_slots_clamped = data[4:0];
    end
    if (data[12:8] == 5'd0) begin
      guard_slots_clamped = 5'd1;
    end else if (data[12:8] > 5'd15) begin
      guard_slots_clamped = 5'd15;
    end else begin
      guard_slots_clamped = data[12:8];
    end
  end

  // Control actions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_start <= 1'b0;
      command_stop <= 1'b0;
      command_status <= 1'b0;
      command_clear <= 1'b0;
    end else begin
      command_start <= write && address == REG_CONTROL && data[0];
      command_stop <= write && address == REG_CONTROL && data[1];
      command_status <= write && address == REG_CONTROL && data[2];
      command_clear <= write && address == REG_CONTROL && data[3];
    end
  end

  // Dwell length
  // It stays on the core clock with an enable of its own, because the dwell
  // count's clock gate takes its enable from it, and synthesis gates no
  // register whose enable starts behind an instantiated gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_events <= 16'd1024;
    end else if (write && address == REG_DWELL_EVENTS) begin
      dwell_events <= (data[15:0] == 16'd0) ? 16'd1 : data[15:0];
    end
  end

  // Settings
  // One gate on the write strobe serves every other setting, since writes
  // are rare and a gate for each field would run on every cycle. The gate
  // also opens in reset, because the simulator clears a register only on an
  // edge, and the reset can start low without one.
  ppmd_clock_gate u_settings_gate (
    .clk(clk),
    .enable(write || !rst_n),
    .test_enable(scan_en),
    .gated_clk(settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      verify_dwells <= 4'd2;
      window <= 5'd8;
      k1 <= 8'd1;
      k0 <= 24'd0;
      accept <= 24'h7FFFFF;
      reject <= 24'h800000;
      data_slots <= 5'd16;
      guard_slots <= 5'd4;
      phase_shift <= 5'd4;
      rate_shift <= 5'd12;
      sync_symbols <= 8'h40;
      loss_symbols <= 8'h10;
      frame_symbols <= 10'd256;
      report_enable <= 1'b1;
    end else begin
      case (address)
        REG_VERIFY_DWELLS: verify_dwells <= (data[3:0] == 4'd0) ? 4'd1 : data[3:0];
        REG_WINDOW: window <= window_clamped;
        REG_K1: k1 <= data[7:0];
        REG_K0: k0 <= data[23:0];
        REG_ACCEPT: accept <= data[23:0];
        REG_REJECT: reject <= data[23:0];
        REG_SYMBOL: begin
          data_slots <= data_slots_clamped;
          guard_slots <= guard_slots_clamped;
        end
        REG_TRACK: begin
          phase_shift <= data[4:0];
          rate_shift <= data[12:8];
          sync_symbols <= data[23:16];
          loss_symbols <= data[31:24];
        end
        REG_FRAME: frame_symbols <= (data[9:2] == 8'd0) ? 10'd4 : {data[9:2], 2'b00};
        REG_REPORT: report_enable <= data[0];
        default: ;
      endcase
    end
  end

endmodule
