// Link FIFO between ev_clk and clk

module ppmd_link_fifo (
  input  logic        test_mode,
  input  logic        scan_en,

  // Write side
  input  logic        ev_clk,
  input  logic        ev_rst_n,
  input  logic        raw_ev_rst_n,
  output logic        write_blocked,
  output logic        write_full,
  input  logic        write_push,
  input  logic [32:0] write_word,
  input  logic [3:0]  write_errors_gray,

  // Read side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        raw_rst_n,
  output logic        link_reset,
  output logic        read_valid,
  output logic        read_filled,
  output logic [32:0] read_word,
  input  logic        read_pop,
  output logic [3:0]  read_errors
);

  localparam int DEPTH = 8;
  localparam int PTR_W = 4;

  logic [32:0]      entries [DEPTH];
  logic             read_side_released;
  logic             write_side_released;
  logic             write_side_ready;
  logic             write_side_blocked;
  logic             core_rst_ev_n;
  logic             write_cleared;
  logic             write_side_cleared;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] write_gray;
  logic [PTR_W-1:0] write_ptr_next;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] read_gray;
  logic [PTR_W-1:0] read_ptr_next;
  logic [PTR_W-1:0] read_gray_synced;
  logic [PTR_W-1:0] read_gray_delay [2];
  logic [PTR_W-1:0] write_gray_synced;
  logic [PTR_W-1:0] write_gray_delay [2];
  logic [3:0]       errors_gray_synced;
  logic [3:0]       errors_gray_delay [2];

  // Take each raw reset into the other domain as a level
  // The raw reset clears the first chain at once, so a pulse of any width is
  // kept. Logic reads the level as data, so the second chain moves it only
  // on an edge of the reading clock. It leads every pointer and count that
  // the reset clears, which reach their readers two stages later. These
  // chains have no test bypass, because the level drives no reset pin.
  // The second chain in ev_clk has no reset, so that it shows the core's
  // state in the first cycle after a link reset.
  ppmd_sync u_read_reset_in_ev (
    .clk(ev_clk),
    .rst_n(raw_rst_n),
    .async_in(1'b1),
    .sync_out(read_side_released)
  );

  ppmd_sync #(
    .RESET(1'b0)
  ) u_read_reset_level (
    .clk(ev_clk),
    .rst_n(1'b1),
    .async_in(!read_side_released),
    .sync_out(write_blocked)
  );

  ppmd_sync u_write_reset_in_clk (
    .clk(clk),
    .rst_n(raw_ev_rst_n),
    .async_in(1'b1),
    .sync_out(write_side_released)
  );

  ppmd_sync u_write_reset_level (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(write_side_released),
    .sync_out(write_side_ready)
  );

  // Hold the read side until the write side has blocked after a core reset
  // The write side clears its pointer only when it sees the core reset,
  // which can be after a short core reset has ended here. Its blocked level
  // can also end before a slow clk leaves reset, so ev_clk keeps a level
  // that the core reset clears at once and the blocked level sets, and clk
  // reads that level. The core reset leaves that register two ev_clk edges
  // after its release, while the blocked level lasts about four.
  ppmd_sync u_write_blocked_in_clk (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(write_blocked),
    .sync_out(write_side_blocked)
  );

  ppmd_reset_sync u_core_reset_in_ev (
    .clk(ev_clk),
    .raw_rst_n(raw_rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_ev_n)
  );

  always_ff @(posedge ev_clk or negedge core_rst_ev_n) begin
    if (!core_rst_ev_n) begin
      write_cleared <= 1'b0;
    end else if (write_blocked) begin
      write_cleared <= 1'b1;
    end
  end

  ppmd_sync u_write_cleared_in_clk (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(write_cleared),
    .sync_out(write_side_cleared)
  );

  assign link_reset = !write_side_ready || write_side_blocked || !write_side_cleared;

  // Read pointer into ev_clk, two stages behind the reset level
  ppmd_sync #(.WIDTH(PTR_W)) u_read_gray_sync (
    .clk(ev_clk),
    .rst_n(ev_rst_n),
    .async_in(read_gray),
    .sync_out(read_gray_synced)
  );

  always_ff @(posedge ev_clk or negedge ev_rst_n) begin
    if (!ev_rst_n) begin
      read_gray_delay[0] <= '0;
      read_gray_delay[1] <= '0;
    end else if (write_blocked) begin
      read_gray_delay[0] <= '0;
      read_gray_delay[1] <= '0;
    end else begin
      read_gray_delay[0] <= read_gray_synced;
      read_gray_delay[1] <= read_gray_delay[0];
    end
  end

  // Full when the pointers differ only in their two top Gray bits
  assign write_full = write_gray == {~read_gray_delay[1][PTR_W-1:PTR_W-2], read_gray_delay[1][PTR_W-3:0]};

  // Write the entry and advance
  assign write_ptr_next = write_ptr + 4'd1;

  always_ff @(posedge ev_clk or negedge ev_rst_n) begin
    if (!ev_rst_n) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else if (write_blocked) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else if (write_push) begin
      write_ptr <= write_ptr_next;
      write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

  // Clock each entry only when it is written
  // Synthesis infers no clock gate in this domain, so each entry has its own
  // gate. An entry has no reset, because the read side may be taking it when
  // a link reset begins. It is read only after a push has written it.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [32:0] entry;

    ppmd_clock_gate u_entry_gate (
      .clk(ev_clk),
      .enable(write_push && write_ptr[2:0] == 3'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_word;
    end

    assign entries[i] = entry;
  end

  // Write pointer into clk, two stages behind the reset level
  ppmd_sync #(.WIDTH(PTR_W)) u_write_gray_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(write_gray),
    .sync_out(write_gray_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_gray_delay[0] <= '0;
      write_gray_delay[1] <= '0;
    end else if (link_reset) begin
      write_gray_delay[0] <= '0;
      write_gray_delay[1] <= '0;
    end else begin
      write_gray_delay[0] <= write_gray_synced;
      write_gray_delay[1] <= write_gray_delay[0];
    end
  end

  // Read the head entry
  assign read_filled = read_gray != write_gray_delay[1];
  assign read_valid = !link_reset && read_filled;
  assign read_word = entries[read_ptr[2:0]];
  assign read_ptr_next = read_ptr + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
      read_gray <= '0;
    end else if (link_reset) begin
      read_ptr <= '0;
      read_gray <= '0;
    end else if (read_pop && read_valid) begin
      read_ptr <= read_ptr_next;
      read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
    end
  end

  // Link error count into clk, two stages behind the reset level
  ppmd_sync #(.WIDTH(4)) u_errors_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(write_errors_gray),
    .sync_out(errors_gray_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors_gray_delay[0] <= '0;
      errors_gray_delay[1] <= '0;
    end else if (link_reset) begin
      errors_gray_delay[0] <= '0;
      errors_gray_delay[1] <= '0;
    end else begin
      errors_gray_delay[0] <= errors_gray_synced;
      errors_gray_delay[1] <= errors_gray_delay[0];
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_errors_binary
    assign read_errors[i] = ^errors_gray_delay[1][3:i];
  end

endmodule
