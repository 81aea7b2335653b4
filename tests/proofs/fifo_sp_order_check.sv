// Single-port FIFO order check

module fifo_sp_order_check (
  input logic        clk,
  input logic        rst_n,
  input logic [63:0] cand_data,
  input logic        cand_valid,
  input logic        lane_configured,
  input logic        feed_ready,
  input logic        watch
);

  localparam int unsigned Depth = 8;
  localparam int unsigned CountBits = $clog2(Depth) + 2;

  // Most edges that the feed register stays empty while the FIFO holds an entry
  // An entry taken into an empty FIFO is loaded into the feed register at the fifth edge after it.
  localparam int unsigned FeedWait = 5;

  logic                 cand_ready;
  logic [63:0]          feed_data;
  logic                 feed_valid;
  logic                 accept;
  logic                 take;
  logic [CountBits-1:0] held_q;
  logic                 tracking_q;
  logic [CountBits-1:0] ahead_q;
  logic                 watched_q;
  logic [2:0]           wait_q;
  logic                 started_q = 1'b0;

  tarpon_fifo #(
    .Depth (Depth)
  ) u_fifo (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .cand_data       (cand_data),
    .cand_valid      (cand_valid),
    .cand_ready      (cand_ready),
    .lane_configured (lane_configured),
    .feed_data       (feed_data),
    .feed_valid      (feed_valid),
    .feed_ready      (feed_ready)
  );

  assign accept = cand_valid & cand_ready;
  assign take = feed_valid & feed_ready;

  // Count the entries held, and follow the entry chosen by watch to the feed
  // Every bit of an entry takes the same path through the banks, so bit 0 stands for all 64.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q <= '0;
      tracking_q <= 1'b0;
      ahead_q <= '0;
      watched_q <= 1'b0;
      wait_q <= '0;
    end else begin
      held_q <= held_q + CountBits'(accept) - CountBits'(take);
      if (tracking_q) begin
        if (take) begin
          tracking_q <= ahead_q != '0;
          ahead_q <= ahead_q - 1'b1;
        end
      end else if (accept && watch) begin
        tracking_q <= 1'b1;
        ahead_q <= held_q - CountBits'(take);
        watched_q <= cand_data[0];
      end
      wait_q <= (held_q != '0 && !feed_valid) ? wait_q + 1'b1 : '0;
    end
  end

  // Start in reset, and hold it to the first clock edge
  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  always_comb begin
    if (!started_q) begin
      assume (!rst_n);
    end

    if (rst_n) begin
      // Deliver only accepted entries, and hold no more than the banks and the output stages
      if (feed_valid) begin
        assert (held_q != '0);
      end
      assert (held_q <= CountBits'(Depth + 2));

      // Deliver the watched entry after exactly the entries accepted ahead of it
      if (tracking_q) begin
        assert (ahead_q < held_q);
        if (ahead_q == '0 && feed_valid) begin
          assert (feed_data[0] == watched_q);
        end
      end

      // Load the feed register soon after it runs empty
      assert (wait_q <= FeedWait);

      // Access each bank once a cycle, and write a waiting entry before its register is loaded again
      for (int bank = 0; bank < 2; bank++) begin
        assert (!(u_fifo.bank_write[bank] && u_fifo.bank_read[bank]));
        if (u_fifo.load[bank] && u_fifo.pending_q[bank]) begin
          assert (u_fifo.bank_write[bank]);
        end
      end

      // Reach a full FIFO, a deferred write, both banks waiting, a register loaded as its entry is written
      // and the watched entry behind a full FIFO
      cover (held_q == CountBits'(Depth + 2) && lane_configured && !cand_ready);
      cover (u_fifo.pending_q[0] && u_fifo.bank_read[0]);
      cover (u_fifo.pending_q == 2'b11);
      cover (u_fifo.load[0] && u_fifo.pending_q[0]);
      cover (tracking_q && ahead_q == CountBits'(Depth + 1));
    end
  end

endmodule
