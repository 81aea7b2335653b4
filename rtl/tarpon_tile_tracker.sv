// Accept check and tracker loop

module tarpon_tile_tracker #(
  parameter int HYPOTHESES = 6,
  parameter int INDEX_WIDTH = 3
) (
  input  logic                   clk,
  input  logic                   check_clk,
  input  logic                   rst_n,
  input  logic                   valid,
  input  logic [15:0]            score,
  input  logic [INDEX_WIDTH-1:0] index,
  input  logic [11:0]            head,
  input  logic [3:0]             lat,
  input  logic [7:0]             step,
  input  logic [9:0]             window,
  input  logic [15:0]            score_limit,
  input  logic [2:0]             scale_shift,
  input  logic [2:0]             average_shift,
  input  logic                   load,
  input  logic [15:0]            load_value,
  output logic [15:0]            timing_q,
  output logic signed [13:0]     time_zero_q,
  output logic [15:0]            score_q,
  output logic [INDEX_WIDTH-1:0] index_q,
  output logic                   scored_q,
  output logic                   accept_q
);

  localparam int CENTER = HYPOTHESES / 2;

  logic [9:0]         offset_choice [HYPOTHESES];
  logic [9:0]         offset_size;
  logic               offset_below;
  logic signed [13:0] time_zero;
  logic signed [13:0] window_low;
  logic signed [13:0] window_high;
  logic               barred;
  logic               eligible;
  logic signed [13:0] window_low_q;
  logic signed [13:0] window_high_q;
  logic               eligible_q;

  logic [24:0]        anchor;
  logic [24:0]        scaled;
  logic [24:0]        negated;
  logic [24:0]        partial_sum;
  logic [23:0]        majority;
  logic [24:0]        total;
  logic [16:0]        average;
  logic               underflow;
  logic               overflow;
  logic [15:0]        update;
  logic               above_low;
  logic               below_high;
  logic               accept;
  logic [15:0]        timing_next;

  // Scale the step by the winner's offset
  for (genvar h = 0; h < HYPOTHESES; h++) begin : g_offset
    localparam int SIZE = (h < CENTER) ? CENTER - h : h - CENTER;

    case (SIZE)
      0: begin : g_none
        assign offset_choice[h] = '0;
      end
      1: begin : g_one
        assign offset_choice[h] = {2'b00, step};
      end
      2: begin : g_two
        assign offset_choice[h] = {1'b0, step, 1'b0};
      end
      3: begin : g_three
        assign offset_choice[h] = {1'b0, step, 1'b0} + {2'b00, step};
      end
      default: begin : g_four
        assign offset_choice[h] = {step, 2'b00};
      end
    endcase
  end

  always_comb begin
    offset_size = offset_choice[0];
    for (int h = 1; h < HYPOTHESES; h++) begin
      if (index == INDEX_WIDTH'(h)) begin
        offset_size = offset_choice[h];
      end
    end
  end

  assign offset_below = index < INDEX_WIDTH'(CENTER);

  // Find the winner's time and its window
  assign time_zero = offset_below
                   ? $signed({2'b00, head} - {4'b0000, offset_size})
                   : $signed({2'b00, head} + {4'b0000, offset_size});
  assign window_low = time_zero - $signed({4'b0000, window});
  assign window_high = time_zero + $signed({4'b0000, window});

  // Check the laterality and the score
  assign barred = (lat == 4'b0000) || (lat == 4'b1111);
  assign eligible = valid && !barred && (score <= score_limit);

  // Register the decision inputs
  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_zero_q <= '0;
      window_low_q <= '0;
      window_high_q <= '0;
      score_q <= '0;
      index_q <= '0;
    end else begin
      time_zero_q <= time_zero;
      window_low_q <= window_low;
      window_high_q <= window_high;
      score_q <= score;
      index_q <= index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible_q <= 1'b0;
      scored_q <= 1'b0;
    end else begin
      eligible_q <= eligible;
      scored_q <= valid && !barred;
    end
  end

  // Close the tracker loop
  // T feeds only this cycle and the history. The update is (16 T0 + (T << shift) - T) >>> shift, built from
  // one carry-save row and one carry-propagate adder, and the window bounds were registered a stage earlier,
  // so the accept is two comparisons of T and settles before the sum does.
  assign anchor = {{7{time_zero_q[13]}}, time_zero_q, 4'b0000};
  assign scaled = {9'b0, timing_q} << scale_shift;
  assign negated = ~{9'b0, timing_q};

  // Add the three terms in carry-save form
  assign partial_sum = anchor ^ scaled ^ negated;
  assign majority = (anchor[23:0] & scaled[23:0]) | (anchor[23:0] & negated[23:0]) | (scaled[23:0] & negated[23:0]);
  assign total = partial_sum + {majority, 1'b1};

  // Shift back and clamp to 16 bits
  assign average = 17'($unsigned($signed(total) >>> average_shift));
  assign underflow = total[24];
  assign overflow = !total[24] && average[16];
  assign update = underflow ? 16'h0000 : (overflow ? 16'hFFFF : average[15:0]);

  // Compare T with the window bounds
  assign above_low = $signed({2'b00, timing_q[15:4]}) >= window_low_q;
  assign below_high = $signed({3'b000, timing_q}) <= $signed({window_high_q[13], window_high_q, 4'b0000});
  assign accept = eligible_q && above_low && below_high;

  // Select the load, the update or the held value
  assign timing_next = load ? load_value : (accept ? update : timing_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_q <= '0;
      accept_q <= 1'b0;
    end else begin
      timing_q <= timing_next;
      accept_q <= accept;
    end
  end

endmodule
