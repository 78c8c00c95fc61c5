// Symbol intake: registered ready, credit counter and the intake register
// Ready for the next cycle is formed from the word being accepted and the credits left, so it falls at
// the very edge that takes a tile end or the last credit. The pipeline behind the intake register
// never stalls, so the register is the whole skid buffer and no second entry is needed.
module symbol_intake
  import cdf_pkg::*;
#(
  parameter int COST_WIDTH = 16,
  parameter int CREDITS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_enable,
  input  logic                  scan_enable,

  input  logic                  sym_valid,
  input  logic [SymbolBits-1:0] sym_data,
  output logic                  sym_ready,

  input  logic                  open_next,
  input  logic                  credit_return,

  output logic                  accept,
  output logic                  intake_valid,
  output logic [SymbolBits-1:0] intake_word
);

  function automatic int bits_for(input int values);
    bits_for = 1;
    while ((1 << bits_for) < values) begin
      bits_for++;
    end
  endfunction

  localparam int CreditBits = bits_for(CREDITS + 1);

  logic                  ready;
  logic [CreditBits-1:0] credits;
  logic [CreditBits-1:0] credits_next;
  logic                  bubble;

  assign sym_ready = ready && port_enable;
  assign accept = sym_valid && sym_ready;

  // a sixteen-symbol array needs a second cost pass when the generator is narrower
  if (COST_WIDTH < CostSlots) begin : g_bubble
    assign bubble = accept && sym_data[IndexBits-1:7] == 4'b0100;
  end else begin : g_no_bubble
    assign bubble = 1'b0;
  end

  // credits and ready
  always_comb begin
    credits_next = credits;
    if (accept && !credit_return) begin
      credits_next = credits - 1'b1;
    end else if (!accept && credit_return) begin
      credits_next = credits + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CreditBits'(CREDITS);
      ready <= 1'b0;
      intake_valid <= 1'b0;
    end else begin
      credits <= credits_next;
      ready <= open_next && credits_next != '0 && !bubble;
      intake_valid <= accept;
    end
  end

  // intake register
  logic intake_clk;

  clock_gate u_intake_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_enable),
    .gated_clk   (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    intake_word <= sym_data;
  end

endmodule
