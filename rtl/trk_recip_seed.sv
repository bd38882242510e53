module trk_recip_seed (
  input  logic signed [39:0] variance,
  output logic [23:0]        mantissa,
  output logic [5:0]         exponent,
  output logic [23:0]        seed
);

  logic [38:0] limited;
  logic [23:0] normalized;
  logic [5:0]  leading;
  logic [11:0] entry;

  // round(4096 / (1 + (2j + 1) / 128)), the midpoint seed of each of 64 mantissa intervals
  function automatic logic [11:0] seed_entry(input logic [5:0] j);
    logic [11:0] value;
    case (j)
      6'd0: value = 12'd4064;
      6'd1: value = 12'd4002;
      6'd2: value = 12'd3942;
      6'd3: value = 12'd3884;
      6'd4: value = 12'd3827;
      6'd5: value = 12'd3772;
      6'd6: value = 12'd3718;
      6'd7: value = 12'd3666;
      6'd8: value = 12'd3616;
      6'd9: value = 12'd3567;
      6'd10: value = 12'd3519;
      6'd11: value = 12'd3472;
      6'd12: value = 12'd3427;
      6'd13: value = 12'd3383;
      6'd14: value = 12'd3339;
      6'd15: value = 12'd3297;
      6'd16: value = 12'd3256;
      6'd17: value = 12'd3216;
      6'd18: value = 12'd3178;
      6'd19: value = 12'd3139;
      6'd20: value = 12'd3102;
      6'd21: value = 12'd3066;
      6'd22: value = 12'd3031;
      6'd23: value = 12'd2996;
      6'd24: value = 12'd2962;
      6'd25: value = 12'd2929;
      6'd26: value = 12'd2897;
      6'd27: value = 12'd2865;
      6'd28: value = 12'd2834;
      6'd29: value = 12'd2804;
      6'd30: value = 12'd2774;
      6'd31: value = 12'd2745;
      6'd32: value = 12'd2717;
      6'd33: value = 12'd2689;
      6'd34: value = 12'd2661;
      6'd35: value = 12'd2635;
      6'd36: value = 12'd2608;
      6'd37: value = 12'd2583;
      6'd38: value = 12'd2558;
      6'd39: value = 12'd2533;
      6'd40: value = 12'd2509;
      6'd41: value = 12'd2485;
      6'd42: value = 12'd2461;
      6'd43: value = 12'd2439;
      6'd44: value = 12'd2416;
      6'd45: value = 12'd2394;
      6'd46: value = 12'd2372;
      6'd47: value = 12'd2351;
      6'd48: value = 12'd2330;
      6'd49: value = 12'd2310;
      6'd50: value = 12'd2289;
      6'd51: value = 12'd2270;
      6'd52: value = 12'd2250;
      6'd53: value = 12'd2231;
      6'd54: value = 12'd2212;
      6'd55: value = 12'd2194;
      6'd56: value = 12'd2175;
      6'd57: value = 12'd2158;
      6'd58: value = 12'd2140;
      6'd59: value = 12'd2123;
      6'd60: value = 12'd2106;
      6'd61: value = 12'd2089;
      6'd62: value = 12'd2072;
      6'd63: value = 12'd2056;
      default: value = 12'd0;
    endcase
    return value;
  endfunction

  // small variances are raised to 256 so the gain shift stays a right shift
  assign limited = (variance < 40'sd256) ? 39'd256 : variance[38:0];

  always_comb begin
    leading = 6'd0;
    for (int bit_index = 0; bit_index < 39; bit_index++) begin
      if (limited[bit_index]) begin
        leading = 6'(bit_index);
      end
    end
  end

  always_comb begin
    if (leading >= 6'd22) begin
      normalized = 24'(limited >> (leading - 6'd22));
    end else begin
      normalized = 24'(limited << (6'd22 - leading));
    end
  end

  assign entry = seed_entry(normalized[21:16]);

  // a variance of zero or below gives a zero seed, so every gain of the update is zero
  always_comb begin
    if (variance <= 40'sd0) begin
      mantissa = 24'd0;
      exponent = 6'd8;
      seed = 24'd0;
    end else begin
      mantissa = normalized;
      exponent = leading;
      seed = {2'b00, entry, 10'd0};
    end
  end

endmodule
