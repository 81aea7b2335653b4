// Histogram bin lookup

module tarpon_hist_lookup (
  input  logic [7:0]   bin,
  input  logic [255:0] bin_valid,
  input  logic [255:0] bin_pending,
  input  logic         mem_valid,
  input  logic         mem_displaced,
  input  logic [7:0]   mem_bin,
  input  logic         add_valid,
  input  logic         add_displaced,
  input  logic [7:0]   add_bin,
  output logic         needs_sram,
  output logic         take_last_write,
  output logic         take_earlier_write,
  output logic         take_zero,
  output logic         pending,
  output logic         pending_set
);

  logic mem_same_bin;
  logic add_same_bin;
  logic after_mem_write;
  logic after_add_write;
  logic after_mem_displaced;
  logic after_add_displaced;
  logic counted;

  // Compare with the two updates ahead
  assign mem_same_bin = mem_valid & (mem_bin == bin);
  assign add_same_bin = add_valid & (add_bin == bin);
  assign after_mem_write = mem_same_bin & ~mem_displaced;
  assign after_add_write = add_same_bin & ~add_displaced;
  assign after_mem_displaced = mem_same_bin & mem_displaced;
  assign after_add_displaced = add_same_bin & add_displaced;

  // Look up the bin flags
  assign counted = bin_valid[bin];
  assign pending_set = bin_pending[bin] | after_mem_displaced | after_add_displaced;

  // Pick the source of the old count
  assign take_last_write = after_mem_write;
  assign take_earlier_write = after_add_write & ~after_mem_write;
  assign take_zero = ~counted & ~after_mem_write & ~after_add_write;
  assign needs_sram = counted & ~after_mem_write & ~after_add_write;

  // A write ahead of this access has already added the pending count
  assign pending = pending_set & ~after_mem_write & ~after_add_write;

endmodule
