// Shared widths and field positions
package cdf_pkg;

  // symbol word
  localparam int SymbolBits = 24;
  localparam int IndexBits = 11;
  localparam int SymbolLsb = 11;
  localparam int AlphabetLsb = 15;
  localparam int TileStartBit = 20;
  localparam int TileEndBit = 21;
  localparam int UpdateTileBit = 22;
  localparam int LastTileBit = 23;

  // arrays
  localparam int SmallArrays = 512;
  localparam int LargeArrays = 128;
  localparam int ArrayCount = SmallArrays + LargeArrays;

  // context and cost
  localparam int ProbBits = 15;
  localparam int CountBits = 6;
  localparam int CountLimit = 32;
  localparam int CostBits = 12;
  localparam int MinGap = 4;

  // cost message
  localparam int MessageBits = 204;
  localparam int LastBit = 203;

  // lane context word and cost slots
  localparam int LargeProbs = 15;
  localparam int SmallProbs = 3;
  localparam int SmallCountLsb = SmallProbs * ProbBits;
  localparam int LargeCountLsb = LargeProbs * ProbBits;
  localparam int ContextBits = LargeCountLsb + CountBits;
  localparam int CostSlots = 16;
  localparam int CostLsb = IndexBits;

endpackage
