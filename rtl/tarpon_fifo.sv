// Candidate FIFO

module tarpon_fifo (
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

  // Most entries held with two of 512 free
  localparam logic [9:0] ReadyLimit = 10'd510;

  // Places behind the read port, two in the output buffer and one in the feed register
  localparam logic [1:0] Credits = 2'd3;

  logic        ready_q;
  logic        accept;

  logic        input_valid_q;
  logic [63:0] input_data_q;
  logic        input_clk;

  logic [8:0]  write_addr_q;
  logic        written_q;

  logic [9:0]  readable_q;
  logic [8:0]  read_addr_q;
  logic        read;
  logic [1:0]  credit_q;
  logic        take;

  logic [63:0] read_data;
  logic        sram_valid_q;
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

  logic [9:0]  held_after_read;
  logic        ready_next;
  logic        in_reset;

  // Take a candidate into the input register
  assign accept = cand_valid & ready_q;

  tarpon_clock_gate u_gate_input (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= accept;
    end
  end

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_data_q <= '0;
    end else begin
      input_data_q <= cand_data;
    end
  end

  // Write every candidate one edge after the input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr_q <= '0;
      written_q <= 1'b0;
    end else begin
      write_addr_q <= write_addr_q + 9'(input_valid_q);
      written_q <= input_valid_q;
    end
  end

  // An entry becomes readable one edge after its write. The extra cycle sets the FIFO latency to six edges
  // with the output buffer off the path, and keeps the read port two edges clear of each write.
  assign take = feed_valid_q & feed_ready;
  assign read = (readable_q != '0) & ((credit_q != '0) | take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readable_q <= '0;
      read_addr_q <= '0;
    end else begin
      readable_q <= readable_q + 10'(written_q) - 10'(read);
      read_addr_q <= read_addr_q + 9'(read);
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
  assign held_after_read = readable_q + 10'(written_q) + 10'(input_valid_q) - 10'(read);
  assign ready_next = lane_configured & ((held_after_read < ReadyLimit) | ((held_after_read == ReadyLimit) & ~accept));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign cand_ready = ready_q;

  // Store the low and high words
  tarpon_sram_512x32 u_sram_low (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (input_valid_q),
    .wr_addr (write_addr_q),
    .wr_data (input_data_q[31:0]),
    .rd_en   (read),
    .rd_addr (read_addr_q),
    .rd_data (read_data[31:0])
  );

  tarpon_sram_512x32 u_sram_high (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (input_valid_q),
    .wr_addr (write_addr_q),
    .wr_data (input_data_q[63:32]),
    .rd_en   (read),
    .rd_addr (read_addr_q),
    .rd_data (read_data[63:32])
  );

  // Capture read data at the pins. The data leaves the SRAM about 7.2 ns after the clock at the slow corner,
  // so these flops take it with no logic in front and no clock gate, which keeps them on the SRAM's last
  // clock buffers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_valid_q <= 1'b0;
      capture_valid_q <= 1'b0;
      capture_data_q <= '0;
    end else begin
      sram_valid_q <= read;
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
  a_memory_bound: assert property (@(posedge clk) disable iff (in_reset)
    32'(readable_q) + 32'(written_q) + 32'(input_valid_q) <= 32'd511);

endmodule
