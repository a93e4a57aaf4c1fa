// Bilberry-MSR shared parameters
package msr_pkg;

  // lanes per slice, set from the trial synthesis counts
  localparam int LANES = 3;

  // scan chains
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CLK_CHAINS = 3;
  localparam int TOP_PCLK_CHAINS = 1;
  localparam int TOP_CHAINS = 4 * SLICE_CHAINS + TOP_CLK_CHAINS + TOP_PCLK_CHAINS;

endpackage
