// ============================================================================
// irc_weights_sinr.sv : SINR code of one subcarrier
// ============================================================================

module irc_weights_sinr (
  input  logic              clk,
  input  logic [5:0]        index,
  input  logic signed [5:0] gain_shift,
  input  logic [3:0]        weight_shift,
  input  logic signed [9:0] scale,
  output logic signed [7:0] sinr
);

  // ---------------------------------------------------------------------------
  // Octave and fraction of log2
  // ---------------------------------------------------------------------------

  // Entry i is round(log2(1 + (i + 0.5) / 64) x 256).
  logic [7:0] fraction;

  always_comb begin
    case (index)
      6'd0  : fraction = 8'd  3;
      6'd1  : fraction = 8'd  9;
      6'd2  : fraction = 8'd 14;
      6'd3  : fraction = 8'd 20;
      6'd4  : fraction = 8'd 25;
      6'd5  : fraction = 8'd 30;
      6'd6  : fraction = 8'd 36;
      6'd7  : fraction = 8'd 41;
      6'd8  : fraction = 8'd 46;
      6'd9  : fraction = 8'd 51;
      6'd10 : fraction = 8'd 56;
      6'd11 : fraction = 8'd 61;
      6'd12 : fraction = 8'd 66;
      6'd13 : fraction = 8'd 71;
      6'd14 : fraction = 8'd 75;
      6'd15 : fraction = 8'd 80;
      6'd16 : fraction = 8'd 85;
      6'd17 : fraction = 8'd 89;
      6'd18 : fraction = 8'd 94;
      6'd19 : fraction = 8'd 98;
      6'd20 : fraction = 8'd103;
      6'd21 : fraction = 8'd107;
      6'd22 : fraction = 8'd111;
      6'd23 : fraction = 8'd116;
      6'd24 : fraction = 8'd120;
      6'd25 : fraction = 8'd124;
      6'd26 : fraction = 8'd128;
      6'd27 : fraction = 8'd132;
      6'd28 : fraction = 8'd136;
      6'd29 : fraction = 8'd140;
      6'd30 : fraction = 8'd144;
      6'd31 : fraction = 8'd148;
      6'd32 : fraction = 8'd152;
      6'd33 : fraction = 8'd155;
      6'd34 : fraction = 8'd159;
      6'd35 : fraction = 8'd163;
      6'd36 : fraction = 8'd167;
      6'd37 : fraction = 8'd170;
      6'd38 : fraction = 8'd174;
      6'd39 : fraction = 8'd178;
      6'd40 : fraction = 8'd181;
      6'd41 : fraction = 8'd185;
      6'd42 : fraction = 8'd188;
      6'd43 : fraction = 8'd192;
      6'd44 : fraction = 8'd195;
      6'd45 : fraction = 8'd198;
      6'd46 : fraction = 8'd202;
      6'd47 : fraction = 8'd205;
      6'd48 : fraction = 8'd208;
      6'd49 : fraction = 8'd212;
      6'd50 : fraction = 8'd215;
      6'd51 : fraction = 8'd218;
      6'd52 : fraction = 8'd221;
      6'd53 : fraction = 8'd224;
      6'd54 : fraction = 8'd228;
      6'd55 : fraction = 8'd231;
      6'd56 : fraction = 8'd234;
      6'd57 : fraction = 8'd237;
      6'd58 : fraction = 8'd240;
      6'd59 : fraction = 8'd243;
      6'd60 : fraction = 8'd246;
      6'd61 : fraction = 8'd249;
      6'd62 : fraction = 8'd252;
      6'd63 : fraction = 8'd255;
      default : fraction = 8'd0;
    endcase
  end

  logic signed [9:0] octave;
  logic signed [9:0] octave_q;
  logic [7:0]        fraction_q;

  assign octave = 10'(gain_shift) + 10'($signed({1'b0, weight_shift})) + scale;

  always_ff @(posedge clk) begin
    octave_q   <= octave;
    fraction_q <= fraction;
  end

  // ---------------------------------------------------------------------------
  // log2 in Q8, plus log2(72)
  // ---------------------------------------------------------------------------

  logic signed [17:0] log2_q;

  always_ff @(posedge clk) begin
    log2_q <= $signed({octave_q, fraction_q}) + 18'sd1580;
  end

  // ---------------------------------------------------------------------------
  // Scale to quarter decibels
  // ---------------------------------------------------------------------------

  // 3083 / 2^16 is 40 log10(2) / 256 to the precision of the model.
  logic signed [29:0] scaled_q;

  always_ff @(posedge clk) begin
    scaled_q <= 30'(log2_q) * 30'sd3083;
  end

  logic signed [29:0] biased;
  logic signed [13:0] rounded;

  always_comb begin
    if (scaled_q[29]) begin
      biased = scaled_q + 30'sd32767;
    end else begin
      biased = scaled_q + 30'sd32768;
    end
  end

  assign rounded = biased[29:16];

  always_comb begin
    if (rounded > 14'sd127) begin
      sinr = 8'sd127;
    end else if (rounded < -14'sd128) begin
      sinr = -8'sd128;
    end else begin
      sinr = rounded[7:0];
    end
  end

endmodule
