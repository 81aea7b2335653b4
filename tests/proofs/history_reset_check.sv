// History reset check

module history_reset_check (
  input logic        clk,
  input logic        rst_n,
  input logic        take,
  input logic        push,
  input logic        load,
  input logic [15:0] load_value,
  input logic [15:0] timing
);

  logic [11:0] head;
  logic [11:0] head_mutant;
  logic [15:0] newest;
  logic [15:0] newest_mutant;
  logic        loaded_q;
  logic        started_q = 1'b0;

  tarpon_tile_history u_original (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .take       (take),
    .push       (push),
    .load       (load),
    .load_value (load_value),
    .timing     (timing),
    .head       (head),
    .newest_q   (newest)
  );

  tarpon_tile_history_mutant u_mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .take       (take),
    .push       (push),
    .load       (load),
    .load_value (load_value),
    .timing     (timing),
    .head       (head_mutant),
    .newest_q   (newest_mutant)
  );

  // Note a load since the last reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded_q <= 1'b0;
    end else if (load) begin
      loaded_q <= 1'b1;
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

    // Take and push nothing before the first load, as tile_load_first proves of the tile
    if (!loaded_q) begin
      assume (!take && !push);
    end

    // Agree wherever the tile reads the history
    assert (newest == newest_mutant);
    if (take) begin
      assert (head == head_mutant);
    end
  end

endmodule
