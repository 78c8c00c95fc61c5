// Symbol costs from the updated probabilities, in two stages
// The first stage forms each symbol's probability gap, clamps it to the coder's minimum and normalises
// it so that its leading one sits at bit 14. The second stage looks up log2 of the six bits below the
// leading one and forms the 4.8 cost. With COST_WIDTH below 16 a sixteen-symbol array takes two passes:
// the intake leaves a bubble behind it, the update register holds its context for the second pass, and
// the message leaves one cycle later with the first pass's costs held in the message register.
module cost_generator
  import cdf_pkg::*;
#(
  parameter int COST_WIDTH = 16
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_enable,

  input  logic                           update_valid,
  input  logic [IndexBits-1:0]           update_index,
  input  logic                           update_last,
  input  logic                           update_large,
  input  logic [CostSlots-1:0]           update_live,
  input  logic [CostSlots-1:0]           update_end,
  input  logic [LargeProbs*ProbBits-1:0] update_probs,

  output logic                           message_valid,
  output logic [MessageBits-1:0]         message_data
);

  localparam bit TwoPass = COST_WIDTH < CostSlots;

  // log2 table: round(256 * log2(1 + m / 64))
  function automatic logic [7:0] log2_fraction(input logic [5:0] m);
    case (m)
      6'd0: log2_fraction = 8'd0;
      6'd1: log2_fraction = 8'd6;
      6'd2: log2_fraction = 8'd11;
      6'd3: log2_fraction = 8'd17;
      6'd4: log2_fraction = 8'd22;
      6'd5: log2_fraction = 8'd28;
      6'd6: log2_fraction = 8'd33;
      6'd7: log2_fraction = 8'd38;
      6'd8: log2_fraction = 8'd44;
      6'd9: log2_fraction = 8'd49;
      6'd10: log2_fraction = 8'd54;
      6'd11: log2_fraction = 8'd59;
      6'd12: log2_fraction = 8'd63;
      6'd13: log2_fraction = 8'd68;
      6'd14: log2_fraction = 8'd73;
      6'd15: log2_fraction = 8'd78;
      6'd16: log2_fraction = 8'd82;
      6'd17: log2_fraction = 8'd87;
      6'd18: log2_fraction = 8'd92;
      6'd19: log2_fraction = 8'd96;
      6'd20: log2_fraction = 8'd100;
      6'd21: log2_fraction = 8'd105;
      6'd22: log2_fraction = 8'd109;
      6'd23: log2_fraction = 8'd113;
      6'd24: log2_fraction = 8'd118;
      6'd25: log2_fraction = 8'd122;
      6'd26: log2_fraction = 8'd126;
      6'd27: log2_fraction = 8'd130;
      6'd28: log2_fraction = 8'd134;
      6'd29: log2_fraction = 8'd138;
      6'd30: log2_fraction = 8'd142;
      6'd31: log2_fraction = 8'd146;
      6'd32: log2_fraction = 8'd150;
      6'd33: log2_fraction = 8'd154;
      6'd34: log2_fraction = 8'd157;
      6'd35: log2_fraction = 8'd161;
      6'd36: log2_fraction = 8'd165;
      6'd37: log2_fraction = 8'd169;
      6'd38: log2_fraction = 8'd172;
      6'd39: log2_fraction = 8'd176;
      6'd40: log2_fraction = 8'd179;
      6'd41: log2_fraction = 8'd183;
      6'd42: log2_fraction = 8'd186;
      6'd43: log2_fraction = 8'd190;
      6'd44: log2_fraction = 8'd193;
      6'd45: log2_fraction = 8'd197;
      6'd46: log2_fraction = 8'd200;
      6'd47: log2_fraction = 8'd203;
      6'd48: log2_fraction = 8'd207;
      6'd49: log2_fraction = 8'd210;
      6'd50: log2_fraction = 8'd213;
      6'd51: log2_fraction = 8'd216;
      6'd52: log2_fraction = 8'd220;
      6'd53: log2_fraction = 8'd223;
      6'd54: log2_fraction = 8'd226;
      6'd55: log2_fraction = 8'd229;
      6'd56: log2_fraction = 8'd232;
      6'd57: log2_fraction = 8'd235;
      6'd58: log2_fraction = 8'd238;
      6'd59: log2_fraction = 8'd241;
      6'd60: log2_fraction = 8'd244;
      6'd61: log2_fraction = 8'd247;
      6'd62: log2_fraction = 8'd250;
      default: log2_fraction = 8'd253;
    endcase
  endfunction

  // gap bounds of every symbol: icdf[-1] is 32768, icdf[N-1] is 0
  logic [15:0] upper [CostSlots];
  logic [14:0] lower [CostSlots];

  for (genvar k = 0; k < CostSlots; k++) begin : g_bound
    if (k == 0) begin : g_first
      assign upper[k] = 16'h8000;
    end else begin : g_rest
      assign upper[k] = {1'b0, update_probs[(k-1)*ProbBits +: ProbBits]};
    end

    if (k < LargeProbs) begin : g_stored
      assign lower[k] = update_end[k] ? 15'd0 : update_probs[k*ProbBits +: ProbBits];
    end else begin : g_implied
      assign lower[k] = 15'd0;
    end
  end

  // pass control
  logic second_pass;
  logic stage_valid;
  logic stage_first;
  logic stage_second;

  if (TwoPass) begin : g_pass
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        second_pass <= 1'b0;
        stage_second <= 1'b0;
      end else begin
        second_pass <= update_valid && update_large;
        stage_second <= second_pass;
      end
    end

    assign stage_first = second_pass;
  end else begin : g_single
    assign second_pass = 1'b0;
    assign stage_first = 1'b0;
    assign stage_second = 1'b0;
  end

  // stage 1: gap, clamp, normalisation
  logic                  stage_clk;
  logic [IndexBits-1:0]  stage_index;
  logic                  stage_last;
  logic [COST_WIDTH-1:0] stage_live;
  logic [3:0]            stage_zeros [COST_WIDTH];
  logic [5:0]            stage_mantissa [COST_WIDTH];

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (update_valid || second_pass),
    .test_enable (scan_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= update_valid || second_pass;
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_index <= update_index;
    stage_last <= update_last;
  end

  for (genvar s = 0; s < COST_WIDTH; s++) begin : g_slot
    logic [15:0] slot_upper;
    logic [14:0] slot_lower;
    logic        slot_live;
    logic [16:0] difference;
    logic        below_minimum;
    logic        above_maximum;
    logic [14:0] gap;
    logic [14:0] leading;
    logic [3:0]  zeros;
    logic [5:0]  mantissa;

    if (TwoPass && s + COST_WIDTH < CostSlots) begin : g_shared
      assign slot_upper = second_pass ? upper[s + COST_WIDTH] : upper[s];
      assign slot_lower = second_pass ? lower[s + COST_WIDTH] : lower[s];
      assign slot_live = second_pass ? update_live[s + COST_WIDTH] : update_live[s];
    end else begin : g_own
      assign slot_upper = upper[s];
      assign slot_lower = lower[s];
      assign slot_live = update_live[s];
    end

    // A gap below the minimum probability (or negative, from a bad table) is costed at the minimum.
    // The clamp acts after the normaliser, on its outputs, to keep it off the subtraction's path.
    assign difference = {1'b0, slot_upper} - {2'b00, slot_lower};
    assign below_minimum = difference[16] || difference[15:2] == 14'd0;
    assign above_maximum = !difference[16] && difference[15];
    assign gap = difference[14:0];

    // leading one and the six bits below it, found side by side rather than by a shift chain
    always_comb begin
      for (int j = 0; j < 15; j++) begin
        leading[j] = gap[j] && (gap >> (j + 1)) == '0;
      end
      zeros = '0;
      mantissa = '0;
      for (int j = 0; j < 15; j++) begin
        zeros |= {4{leading[j]}} & 4'(14 - j);
        for (int t = 0; t < 6; t++) begin
          if (j - 1 - t >= 0) begin
            mantissa[5 - t] |= leading[j] && gap[j - 1 - t];
          end
        end
      end
    end

    // clamped gaps: 4 normalises to (12, 0) and 32767 to (0, 63)
    always_ff @(posedge stage_clk) begin
      stage_live[s] <= slot_live;
      if (below_minimum) begin
        stage_zeros[s] <= 4'd12;
        stage_mantissa[s] <= 6'd0;
      end else if (above_maximum) begin
        stage_zeros[s] <= 4'd0;
        stage_mantissa[s] <= 6'h3f;
      end else begin
        stage_zeros[s] <= zeros;
        stage_mantissa[s] <= mantissa;
      end
    end
  end
  // stage 2: cost = (zeros + 1) * 256 - table, zero outside the alphabet
  logic [CostBits-1:0] pass_cost [COST_WIDTH];

  for (genvar s = 0; s < COST_WIDTH; s++) begin : g_cost
    logic [7:0] fraction;
    logic [3:0] whole;

    assign fraction = log2_fraction(stage_mantissa[s]);
    assign whole = fraction == 8'd0 ? stage_zeros[s] + 4'd1 : stage_zeros[s];
    assign pass_cost[s] = stage_live[s] ? {whole, 8'(-fraction)} : '0;
  end

  // message register
  logic                           lower_clk;
  logic [IndexBits-1:0]           message_index;
  logic                           message_last;
  logic [COST_WIDTH*CostBits-1:0] lower_costs;

  clock_gate u_lower_gate (
    .clk         (clk),
    .enable      (stage_valid && !stage_second),
    .test_enable (scan_enable),
    .gated_clk   (lower_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_valid <= 1'b0;
    end else begin
      message_valid <= stage_valid && !stage_first;
    end
  end

  always_ff @(posedge lower_clk) begin
    message_index <= stage_index;
    message_last <= stage_last;
    for (int s = 0; s < COST_WIDTH; s++) begin
      lower_costs[CostBits*s +: CostBits] <= pass_cost[s];
    end
  end

  if (TwoPass) begin : g_upper
    logic                                       upper_clk;
    logic [(CostSlots-COST_WIDTH)*CostBits-1:0] upper_costs;

    clock_gate u_upper_gate (
      .clk         (clk),
      .enable      (stage_valid && !stage_first),
      .test_enable (scan_enable),
      .gated_clk   (upper_clk)
    );

    always_ff @(posedge upper_clk) begin
      for (int s = 0; s < CostSlots - COST_WIDTH; s++) begin
        upper_costs[CostBits*s +: CostBits] <= stage_second ? pass_cost[s] : '0;
      end
    end

    assign message_data = {message_last, upper_costs, lower_costs, message_index};
  end else begin : g_whole
    assign message_data = {message_last, lower_costs, message_index};
  end

endmodule
