// Segment and histogram outputs

module tarpon_tile_output #(
  parameter int INDEX_WIDTH = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   decision_clk,
  input  logic                   bin_clk,
  input  logic signed [13:0]     time_zero,
  input  logic [15:0]            score,
  input  logic [INDEX_WIDTH-1:0] index,
  input  logic [11:0]            base_cell,
  input  logic [3:0]             lat,
  input  logic                   scored,
  input  logic                   accept,
  input  logic [15:0]            newest,
  input  logic [3:0]             hist_shift,
  input  logic                   load,
  output logic [55:0]            seg_data,
  output logic                   seg_valid,
  output logic [7:0]             hist_bin,
  output logic                   hist_valid
);

  localparam int FIELD_WIDTH = INDEX_WIDTH + 46;

  logic [FIELD_WIDTH-1:0] fields;
  logic [FIELD_WIDTH-1:0] decision_fields_q;
  logic [FIELD_WIDTH-1:0] bin_fields_q;
  logic signed [13:0]     decision_time_zero;
  logic signed [17:0]     offset_q;
  logic                   decision_scored_q;
  logic                   bin_scored_q;
  logic                   bin_accept_q;
  logic [6:0]             count_q;
  logic [2:0]             hypothesis;
  logic signed [17:0]     scaled_offset;
  logic                   in_range;
  logic [7:0]             bin;
  logic                   segment_clk;
  logic                   hist_clk;
  logic                   count_clk;

  // Carry the segment fields through the decision
  assign fields = {index, lat, base_cell, score, time_zero};
  assign decision_time_zero = decision_fields_q[13:0];

  always_ff @(posedge decision_clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_fields_q <= '0;
    end else begin
      decision_fields_q <= fields;
    end
  end

  // Measure the winner's offset from the live T
  // The newest history entry holds T after the previous decision while this candidate's own push is pending.
  always_ff @(posedge bin_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_fields_q <= '0;
      offset_q <= '0;
    end else begin
      bin_fields_q <= decision_fields_q;
      offset_q <= $signed({decision_time_zero, 4'b0000}) - $signed({2'b00, newest});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_scored_q <= 1'b0;
      bin_scored_q <= 1'b0;
      bin_accept_q <= 1'b0;
      seg_valid <= 1'b0;
      hist_valid <= 1'b0;
    end else begin
      decision_scored_q <= scored;
      bin_scored_q <= decision_scored_q;
      bin_accept_q <= accept;
      seg_valid <= bin_accept_q;
      hist_valid <= bin_scored_q;
    end
  end

  // Count segments since the last load
  tarpon_clock_gate u_gate_count (
    .clk       (clk),
    .enable    (load | bin_accept_q),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (load) begin
      count_q <= '0;
    end else if (bin_accept_q) begin
      count_q <= count_q + 7'd1;
    end
  end

  // Pack the segment
  assign hypothesis = 3'(bin_fields_q[FIELD_WIDTH-1:46]);

  tarpon_clock_gate u_gate_segment (
    .clk       (clk),
    .enable    (bin_accept_q),
    .scan_en   (scan_en),
    .gated_clk (segment_clk)
  );

  always_ff @(posedge segment_clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_data <= '0;
    end else begin
      seg_data <= {count_q, hypothesis, bin_fields_q[45:0]};
    end
  end

  // Scale and clamp the histogram bin
  assign scaled_offset = offset_q >>> hist_shift;
  assign in_range = (&scaled_offset[17:7]) || (~|scaled_offset[17:7]);
  assign bin = in_range ? {~scaled_offset[7], scaled_offset[6:0]} : (scaled_offset[17] ? 8'h00 : 8'hFF);

  tarpon_clock_gate u_gate_hist (
    .clk       (clk),
    .enable    (bin_scored_q),
    .scan_en   (scan_en),
    .gated_clk (hist_clk)
  );

  always_ff @(posedge hist_clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_bin <= '0;
    end else begin
      hist_bin <= bin;
    end
  end

endmodule
