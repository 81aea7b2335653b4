// Tracker history

module tarpon_tile_history (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        take,
  input  logic        push,
  input  logic        load,
  input  logic [15:0] load_value,
  input  logic [15:0] timing,
  output logic [11:0] head,
  output logic [15:0] newest_q
);

  localparam int DEPTH = 12;

  logic [3:0]  pending_q;
  logic [11:0] older_q [1:DEPTH-1];
  logic        history_clk;
  logic        pending_clk;

  // Count candidates taken but not yet pushed
  // The count is clocked only when it moves, since at full rate a take and a push come together.
  tarpon_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (take ^ push),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else if (take) begin
      pending_q <= pending_q + 4'd1;
    end else begin
      pending_q <= pending_q - 4'd1;
    end
  end

  // Shift in T after every decision, fill every entry on a load
  // Entries past the newest keep only the integer part, the one thing the lanes use.
  tarpon_clock_gate u_gate (
    .clk       (clk),
    .enable    (push | load),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_q <= '0;
      for (int i = 1; i < DEPTH; i++) begin
        older_q[i] <= '0;
      end
    end else if (load) begin
      newest_q <= load_value;
      for (int i = 1; i < DEPTH; i++) begin
        older_q[i] <= load_value[15:4];
      end
    end else begin
      newest_q <= timing;
      older_q[1] <= newest_q[15:4];
      for (int i = 2; i < DEPTH; i++) begin
        older_q[i] <= older_q[i-1];
      end
    end
  end

  // Select T after the decision twelve places ahead
  // Every candidate still ahead in the pipeline has yet to push, so the entry sits that many places nearer
  // the newest.
  always_comb begin
    head = older_q[DEPTH-1];
    for (int i = 1; i < DEPTH - 1; i++) begin
      if (pending_q == 4'(i)) begin
        head = older_q[DEPTH-1-i];
      end
    end
  end

endmodule
