// AHB-Lite register slave

module tarpon_ahb_slave (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,

  input  logic         ahb_hsel,
  input  logic [12:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  output logic [227:0] staging_config,
  input  logic [227:0] active_config,
  output logic [3:0]   apply_start,
  output logic         apply_load_t,
  input  logic [3:0]   config_idle,
  input  logic [3:0]   config_busy,
  input  logic [3:0]   config_pull,
  input  logic [3:0]   configured,

  output logic [3:0]   hist_start,
  output logic         hist_clear,
  output logic [7:0]   hist_bin,
  input  logic [3:0]   hist_idle,
  input  logic [3:0]   hist_done,
  input  logic [127:0] hist_count,

  input  logic         compute_in_reset,

  output logic [3:0]   lane_mask
);

  typedef enum logic [3:0] {
    IDLE,
    READ,
    CONTROL,
    APPLY,
    CLEAR,
    CLEAR_WAIT,
    HIST,
    HIST_WAIT,
    ERROR
  } state_t;

  // Registers and responses
  state_t      state_q;
  state_t      state_d;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic [31:0] hrdata_d;
  logic [1:0]  lane_q;
  logic [7:0]  word_q;
  logic        write_q;
  logic        apply_q;
  logic        load_t_q;
  logic        clear_q;
  logic [1:0]  settle_q;
  logic        settled;

  // Staging registers
  logic [3:0][9:0]  window;
  logic [3:0][15:0] score_limit;
  logic [3:0][7:0]  step;
  logic [3:0][2:0]  shift;
  logic [3:0][15:0] t_init;
  logic [3:0][3:0]  hist_shift;

  // Address phase decode
  logic       take;
  logic       word_access;
  logic       hist_space;
  logic       page_space;
  logic [3:0] offset;
  logic       mask_space;
  logic       readable;
  logic       writable;
  logic       access_error;
  logic [1:0] lane;

  // Data phase
  logic [3:0]  offset_q;
  logic [56:0] lane_active;
  logic [31:0] register_data;
  logic [31:0] status;
  logic        unused_bus_bits;

  // Lane mask
  logic [3:0]  mask_q;
  logic        mask_write;
  logic        mask_clk;

  // Decode the address phase
  assign take = ahb_hsel & ahb_htrans[1] & ahb_hready & (state_q == IDLE);
  assign word_access = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
  assign hist_space = ahb_haddr[12];
  assign page_space = ~ahb_haddr[12] & (ahb_haddr[11:8] == 4'd0);
  assign offset = ahb_haddr[5:2];
  // The lane mask is offset 14 of lane page 0; the other pages' offset 14 stays unmapped
  assign mask_space = (ahb_haddr[7:6] == 2'd0) & (offset == 4'd14);
  assign readable = hist_space | (page_space & ((offset <= 4'd13) | mask_space));
  assign writable = page_space & ((offset <= 4'd6) | mask_space);
  assign access_error = ~word_access | (ahb_hwrite ? ~writable : ~readable);
  assign lane = hist_space ? ahb_haddr[11:10] : ahb_haddr[7:6];

  // SEQ and NONSEQ are treated alike, and no register is wider than 16 bits
  assign unused_bus_bits = ^{ahb_htrans[0], ahb_hwdata[31:16]};

  // Wait for the synchronizers to refill after a fabric reset
  assign settled = settle_q[1];

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      settle_q <= 2'd0;
    end else if (!settled) begin
      settle_q <= settle_q + 2'd1;
    end
  end

  // Read the register file
  assign offset_q = word_q[3:0];
  assign lane_active = active_config[57 * lane_q +: 57];
  assign status = {29'd0, compute_in_reset, config_busy[lane_q], configured[lane_q]};

  always_comb begin
    case (offset_q)
      4'd0: register_data = {22'd0, window[lane_q]};
      4'd1: register_data = {16'd0, score_limit[lane_q]};
      4'd2: register_data = {24'd0, step[lane_q]};
      4'd3: register_data = {29'd0, shift[lane_q]};
      4'd4: register_data = {16'd0, t_init[lane_q]};
      4'd5: register_data = {28'd0, hist_shift[lane_q]};
      4'd7: register_data = status;
      4'd8: register_data = {22'd0, lane_active[9:0]};
      4'd9: register_data = {16'd0, lane_active[25:10]};
      4'd10: register_data = {24'd0, lane_active[33:26]};
      4'd11: register_data = {29'd0, lane_active[36:34]};
      4'd12: register_data = {16'd0, lane_active[52:37]};
      4'd13: register_data = {28'd0, lane_active[56:53]};
      4'd14: register_data = {28'd0, mask_q};
      default: register_data = 32'd0;
    endcase
  end

  // Step the transfer
  always_comb begin
    state_d = state_q;
    hrdata_d = 32'd0;
    apply_start = 4'd0;
    hist_start = 4'd0;
    case (state_q)
      IDLE: begin
        if (take) begin
          if (access_error) begin
            state_d = ERROR;
          end else if (ahb_hwrite && offset == 4'd6) begin
            state_d = CONTROL;
          end else if (ahb_hwrite) begin
            state_d = IDLE;
          end else if (hist_space) begin
            state_d = HIST;
          end else begin
            state_d = READ;
          end
        end
      end

      // Give every register read one wait state, so that hrdata leaves a
      // register and a write in the data phase just before is already seen.
      READ: begin
        if (settled) begin
          state_d = IDLE;
          hrdata_d = register_data;
        end
      end

      CONTROL: begin
        state_d = APPLY;
      end

      APPLY: begin
        if (!apply_q) begin
          state_d = CLEAR;
        end else if (settled && compute_in_reset) begin
          state_d = CLEAR;
        end else if (settled && config_idle[lane_q] && !config_pull[lane_q]) begin
          state_d = CLEAR;
          apply_start[lane_q] = 1'b1;
        end
      end

      CLEAR: begin
        if (!clear_q) begin
          state_d = IDLE;
        end else if (settled && compute_in_reset) begin
          state_d = IDLE;
        end else if (settled && hist_idle[lane_q]) begin
          state_d = CLEAR_WAIT;
          hist_start[lane_q] = 1'b1;
        end
      end

      CLEAR_WAIT: begin
        if (hist_done[lane_q] || compute_in_reset) begin
          state_d = IDLE;
        end
      end

      HIST: begin
        if (settled && compute_in_reset) begin
          state_d = ERROR;
        end else if (settled && hist_idle[lane_q]) begin
          state_d = HIST_WAIT;
          hist_start[lane_q] = 1'b1;
        end
      end

      HIST_WAIT: begin
        if (hist_done[lane_q]) begin
          state_d = IDLE;
          hrdata_d = hist_count[32 * lane_q +: 32];
        end else if (compute_in_reset) begin
          state_d = ERROR;
        end
      end

      ERROR: begin
        state_d = IDLE;
      end

      default: begin
        state_d = IDLE;
      end
    endcase
  end

  assign apply_load_t = load_t_q;
  assign hist_clear = (state_q == CLEAR);
  assign hist_bin = word_q[7:0];

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state_q <= IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= 32'd0;
      lane_q <= 2'd0;
      word_q <= 8'd0;
      write_q <= 1'b0;
      apply_q <= 1'b0;
      load_t_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      state_q <= state_d;
      hreadyout_q <= (state_d == IDLE);
      hresp_q <= (state_d == ERROR) | (state_q == ERROR);
      hrdata_q <= hrdata_d;

      // Keep the address phase
      if (take) begin
        lane_q <= lane;
        word_q <= ahb_haddr[9:2];
      end
      write_q <= take & ~access_error & ahb_hwrite & (offset != 4'd6);

      // Keep the CONTROL bits
      if (state_q == CONTROL) begin
        apply_q <= ahb_hwdata[0];
        load_t_q <= ahb_hwdata[1];
        clear_q <= ahb_hwdata[2];
      end
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;

  // Write the staging registers in the data phase
  // Each lane's registers are clocked only on a write to that lane, which is rare next to hclk.
  for (genvar index = 0; index < 4; index++) begin : g_staging
    logic [9:0]  window_q;
    logic [15:0] score_limit_q;
    logic [7:0]  step_q;
    logic [2:0]  shift_q;
    logic [15:0] t_init_q;
    logic [3:0]  hist_shift_q;
    logic        staging_clk;

    tarpon_clock_gate u_gate (
      .clk       (hclk),
      .enable    (write_q & (lane_q == 2'(index))),
      .scan_en   (scan_en),
      .gated_clk (staging_clk)
    );

    always_ff @(posedge staging_clk or negedge hresetn) begin
      if (!hresetn) begin
        window_q <= 10'd64;
        score_limit_q <= 16'd4096;
        step_q <= 8'd16;
        shift_q <= 3'd3;
        t_init_q <= 16'd0;
        hist_shift_q <= 4'd4;
      end else begin
        case (offset_q)
          4'd0: window_q <= ahb_hwdata[9:0];
          4'd1: score_limit_q <= ahb_hwdata[15:0];
          4'd2: step_q <= ahb_hwdata[7:0];
          4'd3: shift_q <= ahb_hwdata[2:0];
          4'd4: t_init_q <= ahb_hwdata[15:0];
          4'd5: hist_shift_q <= ahb_hwdata[3:0];
          default: ;
        endcase
      end
    end

    assign window[index] = window_q;
    assign score_limit[index] = score_limit_q;
    assign step[index] = step_q;
    assign shift[index] = shift_q;
    assign t_init[index] = t_init_q;
    assign hist_shift[index] = hist_shift_q;
  end

  // Write the lane mask in the data phase, at any time and without APPLY. Only lane page 0 decodes offset 14,
  // so a write with offset 14 in the data phase is a write to the mask.
  assign mask_write = write_q & (offset_q == 4'd14);

  tarpon_clock_gate u_mask_gate (
    .clk       (hclk),
    .enable    (mask_write),
    .scan_en   (scan_en),
    .gated_clk (mask_clk)
  );

  always_ff @(posedge mask_clk or negedge hresetn) begin
    if (!hresetn) begin
      mask_q <= 4'd0;
    end else begin
      mask_q <= ahb_hwdata[3:0];
    end
  end

  assign lane_mask = mask_q;

  // Pack the staging registers for the holding registers
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      staging_config[57 * index +: 57] = {
        hist_shift[index],
        t_init[index],
        shift[index],
        step[index],
        score_limit[index],
        window[index]
      };
    end
  end

endmodule
