package srsf_pkg;

  // sizing
  localparam int LANES = 8;
  localparam int UE_MAX = 64;
  localparam int RU_COUNT = 4;

  // slice geometry
  localparam int RE_MAX = 816;
  localparam int WORDS_MAX = RE_MAX / 4;
  localparam int RE_BITS = 10;
  localparam int WORD_BITS = 8;
  localparam int SLICES = 4;

  // scan chains
  localparam int RU_CHAINS = 8;
  localparam int TOP_CHAINS = 16;

  // egress modes
  localparam logic [1:0] MODE_MERGED = 2'd0;
  localparam logic [1:0] MODE_SELECTIVE = 2'd1;
  localparam logic [1:0] MODE_UNMERGED = 2'd2;

  // egress header kinds
  localparam logic [3:0] KIND_COMBINED = 4'h0;
  localparam logic [3:0] KIND_ABORT = 4'hf;

  // serial comparison of 8-bit symbol numbers: a is at or after b
  function automatic logic sym_at_or_after(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] diff;
    diff = a - b;
    return diff[7] == 1'b0;
  endfunction

endpackage
