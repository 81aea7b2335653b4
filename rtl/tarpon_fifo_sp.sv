// Candidate FIFO of the Tarpon-SF-SP part, on two single-port banks
//
// The module and its ports are those of the Tarpon-SF part's FIFO, and so are the cycles at every port: a
// candidate taken at edge e is counted readable at e + 2, read at e + 3 or later, captured at e + 4 and loaded
// into the feed register at e + 5. Entry n lives in bank n mod 2 at address n / 2. Each bank has a register of
// its own for the entry that waits to be written, loaded only with that bank's entries, so a bank's data-in
// pins change only when that bank is to be written. An entry is written at the first edge after it was taken
// at which its bank is not read: since reads take entries in order, one a cycle at most, two reads in a row
// never meet the same bank, so the write goes at e + 1 or e + 2 and the register is free again by the time
// the bank's next entry, taken at e + 2 at the earliest, arrives. Reads never wait.

module tarpon_fifo #(
  parameter int unsigned Depth = 512
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] cand_data,
  input  logic        cand_valid,
  output logic        cand_ready,

  input  logic        lane_configured,

  output logic [63:0] feed_data,
  output logic        feed_valid,
  input  logic        feed_ready
);

  // Size counters and addresses by the depth, a power of two
  localparam int unsigned AddrBits = $clog2(Depth);
  localparam int unsigned CountBits = AddrBits + 1;
  localparam int unsigned BankBits = AddrBits - 1;

  // Most entries held with two free
  localparam logic [CountBits-1:0] ReadyLimit = CountBits'(Depth - 2);

  // Places behind the read port, two in the output buffer and one in the feed register
  localparam logic [1:0] Credits = 2'd3;

  logic        ready_q;
  logic        accept;

  logic        input_valid_q;
  logic        take_bank_q;
  logic [1:0]  load;
  logic [1:0]  bank_clk;
  logic [63:0] bank_data_q [2];
  logic [1:0]  pending_q;
  logic [BankBits-1:0] bank_addr_q [2];
  logic [1:0]  bank_write;
  logic [1:0]  bank_read;
  logic [63:0] bank_rd_data [2];

  logic        written_q;

  logic [CountBits-1:0] readable_q;
  logic [AddrBits-1:0] read_addr_q;
  logic        read;
  logic [1:0]  credit_q;
  logic        take;

  logic [63:0] read_data;
  logic        sram_valid_q;
  logic        sram_bank_q;
  logic        capture_valid_q;
  logic [63:0] capture_data_q;

  logic [63:0] buffer0_data_q;
  logic [63:0] buffer1_data_q;
  logic        buffer0_clk;
  logic        buffer1_clk;
  logic [1:0]  buffer_count_q;
  logic        buffer_head_q;
  logic        buffer_tail_q;
  logic        buffer_push;
  logic        buffer_pop;
  logic        bypass;

  logic        feed_open;
  logic        feed_load;
  logic        feed_valid_q;
  logic [63:0] feed_data_q;
  logic        feed_clk;

  logic [CountBits-1:0] held_after_read;
  logic        ready_next;
  logic        in_reset;

  // Take a candidate into the register of its bank
  assign accept = cand_valid & ready_q;
  assign load[0] = accept & ~take_bank_q;
  assign load[1] = accept & take_bank_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
      take_bank_q <= 1'b0;
    end else begin
      input_valid_q <= accept;
      take_bank_q <= take_bank_q ^ accept;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    tarpon_clock_gate u_gate_input (
      .clk       (clk),
      .enable    (load[bank]),
      .scan_en   (scan_en),
      .gated_clk (bank_clk[bank])
    );

    always_ff @(posedge bank_clk[bank] or negedge rst_n) begin
      if (!rst_n) begin
        bank_data_q[bank] <= '0;
      end else begin
        bank_data_q[bank] <= cand_data;
      end
    end

    // Write the waiting entry unless the bank is read at this edge; the next edge never reads it
    assign bank_read[bank] = read & (read_addr_q[0] == 1'(bank));
    assign bank_write[bank] = pending_q[bank] & ~bank_read[bank];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_q[bank] <= 1'b0;
        bank_addr_q[bank] <= '0;
      end else begin
        pending_q[bank] <= load[bank] | (pending_q[bank] & ~bank_write[bank]);
        bank_addr_q[bank] <= bank_addr_q[bank] + BankBits'(bank_write[bank]);
      end
    end

    tarpon_sram_256x64 #(
      .Words (Depth / 2)
    ) u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .wr_en   (bank_write[bank]),
      .wr_addr (bank_addr_q[bank]),
      .wr_data (bank_data_q[bank]),
      .rd_en   (bank_read[bank]),
      .rd_addr (read_addr_q[AddrBits-1:1]),
      .rd_data (bank_rd_data[bank])
    );
  end

  // Count an entry one edge after it was taken, as in the Tarpon-SF part, whichever edge writes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_q <= 1'b0;
    end else begin
      written_q <= input_valid_q;
    end
  end

  // An entry becomes readable two edges after it was taken, by which edge it has been written, which sets
  // the FIFO latency to six edges with the output buffer off the path, as in the Tarpon-SF part.
  assign take = feed_valid_q & feed_ready;
  assign read = (readable_q != '0) & ((credit_q != '0) | take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readable_q <= '0;
      read_addr_q <= '0;
    end else begin
      readable_q <= readable_q + CountBits'(written_q) - CountBits'(read);
      read_addr_q <= read_addr_q + AddrBits'(read);
    end
  end

  // Count credits for reads in flight, the buffer and the feed register. A read needs a credit, so whatever
  // is behind the read port still fits in the buffer and the feed register when the tile stops taking.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q <= Credits;
    end else begin
      credit_q <= credit_q - 2'(read) + 2'(take);
    end
  end

  // Raise cand_ready while at least two entries will be free after this edge
  assign held_after_read = readable_q + CountBits'(written_q) + CountBits'(input_valid_q) - CountBits'(read);
  assign ready_next = lane_configured & ((held_after_read < ReadyLimit) | ((held_after_read == ReadyLimit) & ~accept));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign cand_ready = ready_q;

  // Capture read data behind the bank select. The data leaves a bank about 5.2 ns after the clock at the slow
  // corner, so one register behind a two-way select takes it, with no clock gate, which keeps it on the
  // banks' last clock buffers.
  assign read_data = sram_bank_q ? bank_rd_data[1] : bank_rd_data[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_valid_q <= 1'b0;
      sram_bank_q <= 1'b0;
      capture_valid_q <= 1'b0;
      capture_data_q <= '0;
    end else begin
      sram_valid_q <= read;
      sram_bank_q <= read_addr_q[0];
      capture_valid_q <= sram_valid_q;
      capture_data_q <= read_data;
    end
  end

  // Route captured data to the feed register, or to the buffer while older entries wait. The buffer stays
  // empty while the tile takes every candidate.
  assign feed_open = ~feed_valid_q | feed_ready;
  assign buffer_pop = feed_open & (buffer_count_q != '0);
  assign bypass = feed_open & (buffer_count_q == '0) & capture_valid_q;
  assign buffer_push = capture_valid_q & ~bypass;
  assign feed_load = buffer_pop | bypass;

  // Hold two entries in the output buffer
  tarpon_clock_gate u_gate_buffer0 (
    .clk       (clk),
    .enable    (buffer_push & ~buffer_tail_q),
    .scan_en   (scan_en),
    .gated_clk (buffer0_clk)
  );

  always_ff @(posedge buffer0_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer0_data_q <= '0;
    end else begin
      buffer0_data_q <= capture_data_q;
    end
  end

  tarpon_clock_gate u_gate_buffer1 (
    .clk       (clk),
    .enable    (buffer_push & buffer_tail_q),
    .scan_en   (scan_en),
    .gated_clk (buffer1_clk)
  );

  always_ff @(posedge buffer1_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer1_data_q <= '0;
    end else begin
      buffer1_data_q <= capture_data_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count_q <= '0;
      buffer_head_q <= 1'b0;
      buffer_tail_q <= 1'b0;
    end else begin
      buffer_count_q <= buffer_count_q + 2'(buffer_push) - 2'(buffer_pop);
      buffer_head_q <= buffer_head_q ^ buffer_pop;
      buffer_tail_q <= buffer_tail_q ^ buffer_push;
    end
  end

  // Load the feed register to the tile
  tarpon_clock_gate u_gate_feed (
    .clk       (clk),
    .enable    (feed_load),
    .scan_en   (scan_en),
    .gated_clk (feed_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_valid_q <= 1'b0;
    end else if (feed_open) begin
      feed_valid_q <= feed_load;
    end
  end

  always_ff @(posedge feed_clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_data_q <= '0;
    end else if (buffer_pop) begin
      feed_data_q <= buffer_head_q ? buffer1_data_q : buffer0_data_q;
    end else begin
      feed_data_q <= capture_data_q;
    end
  end

  assign feed_data = feed_data_q;
  assign feed_valid = feed_valid_q;

  // Check the credit count and the buffer bounds
  assign in_reset = ~rst_n;

  a_credit_count: assert property (@(posedge clk) disable iff (in_reset)
    32'(credit_q) + 32'(sram_valid_q) + 32'(capture_valid_q) + 32'(buffer_count_q) + 32'(feed_valid_q) == 32'(Credits));
  a_buffer_bound: assert property (@(posedge clk) disable iff (in_reset) buffer_count_q <= 2'd2);
  a_no_overwrite: assert property (@(posedge clk) disable iff (in_reset)
    (load & pending_q & ~bank_write) == 2'b00);
  a_one_access: assert property (@(posedge clk) disable iff (in_reset) (bank_write & bank_read) == 2'b00);
  a_memory_bound: assert property (@(posedge clk) disable iff (in_reset)
    32'(readable_q) + 32'(written_q) + 32'(input_valid_q) <= 32'(Depth - 1));

endmodule
