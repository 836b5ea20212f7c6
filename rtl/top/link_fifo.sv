module link_fifo (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        link_release,
  input  logic        write_enable,
  input  logic [64:0] write_data,
  output logic        link_up,
  output logic [4:0]  read_count_seen,

  input  logic        lnk_clk,
  input  logic        link_reset,
  input  logic        core_release,
  input  logic        read_enable,
  output logic        available,
  output logic [64:0] read_data,
  output logic        core_down
);

  function automatic logic [4:0] to_gray(input logic [4:0] count);
    return count ^ (count >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] gray);
    logic [4:0] count;
    count[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      count[i] = count[i+1] ^ gray[i];
    end
    return count;
  endfunction

  logic [4:0] write_count;
  logic [4:0] write_gray;
  logic [4:0] read_count;
  logic [4:0] read_gray;
  logic       write;

  // write side held by the core reset or the link reset seen here
  logic       link_seen;
  logic       write_hold;
  logic [3:0] write_hold_delay;

  sync_cell link_sync (
    .clk(clk),
    .clear_n(1'b1),
    .d(link_release),
    .q(link_seen)
  );

  assign write_hold = reset | !link_seen;

  // the write pointer is cleared four cycles late so that the link side sees the reset
  // before it can see the pointer move back
  always_ff @(posedge clk) begin
    write_hold_delay <= {write_hold_delay[2:0], write_hold};
  end

  assign link_up = !write_hold && write_hold_delay == 4'b0000;
  assign write = write_enable & link_up;

  always_ff @(posedge clk) begin
    if (write_hold_delay[3]) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_count <= write_count + 5'd1;
      write_gray <= to_gray(write_count + 5'd1);
    end
  end

  // storage, one clock gate per entry
  logic [1039:0] entry;

  for (genvar e = 0; e < 16; e++) begin : slot
    logic        gated_clk;
    logic [64:0] stored;

    clock_gate gate (
      .clk(clk),
      .enable(write && write_count[3:0] == 4'(e)),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= write_data;
    end

    assign entry[65*e +: 65] = stored;
  end

  // read pointer as the write side sees it
  logic [4:0] read_gray_seen;

  sync_cell #(
    .WIDTH(5)
  ) read_gray_sync (
    .clk(clk),
    .clear_n(1'b1),
    .d(read_gray),
    .q(read_gray_seen)
  );

  always_ff @(posedge clk) begin
    read_count_seen <= from_gray(read_gray_seen);
  end

  // the sweep reserves every beat, so a write never finds the buffer full
  always_ff @(posedge clk) begin
    if (write) begin
      assert (write_count - read_count_seen < 5'd16);
    end
  end

  // read side held by the link reset or the core reset seen here
  logic       core_seen;
  logic       read_hold;
  logic [1:0] read_hold_delay;
  logic       read_active;
  logic [4:0] write_gray_seen;

  sync_cell core_sync (
    .clk(lnk_clk),
    .clear_n(1'b1),
    .d(core_release),
    .q(core_seen)
  );

  assign core_down = !core_seen;
  assign read_hold = link_reset | !core_seen;

  // cleared two cycles late for the same reason as the write pointer
  always_ff @(posedge lnk_clk) begin
    read_hold_delay <= {read_hold_delay[0], read_hold};
  end

  assign read_active = !read_hold && read_hold_delay == 2'b00;

  sync_cell #(
    .WIDTH(5)
  ) write_gray_sync (
    .clk(lnk_clk),
    .clear_n(1'b1),
    .d(write_gray),
    .q(write_gray_seen)
  );

  assign available = read_active && read_gray != write_gray_seen;
  assign read_data = entry[65*read_count[3:0] +: 65];

  always_ff @(posedge lnk_clk) begin
    if (read_hold_delay[1]) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_count <= read_count + 5'd1;
      read_gray <= to_gray(read_count + 5'd1);
    end
  end

endmodule
