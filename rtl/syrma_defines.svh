`ifndef SYRMA_TAPS
`define SYRMA_TAPS 8
`endif
