module trk_trig_table (
  input  logic [15:0]        phase,
  output logic signed [15:0] residual,
  output logic signed [16:0] cosine,
  output logic signed [16:0] sine
);

  logic [7:0]  index;
  logic [5:0]  step;
  logic [15:0] low;
  logic [15:0] high;
  logic [15:0] table_phase;

  // quarter wave, round(32768 sin(2 pi k / 256)) for k = 0 to 64
  function automatic logic [15:0] quarter_sine(input logic [6:0] k);
    logic [15:0] value;
    case (k)
      7'd0: value = 16'd0;
      7'd1: value = 16'd804;
      7'd2: value = 16'd1608;
      7'd3: value = 16'd2411;
      7'd4: value = 16'd3212;
      7'd5: value = 16'd4011;
      7'd6: value = 16'd4808;
      7'd7: value = 16'd5602;
      7'd8: value = 16'd6393;
      7'd9: value = 16'd7180;
      7'd10: value = 16'd7962;
      7'd11: value = 16'd8740;
      7'd12: value = 16'd9512;
      7'd13: value = 16'd10279;
      7'd14: value = 16'd11039;
      7'd15: value = 16'd11793;
      7'd16: value = 16'd12540;
      7'd17: value = 16'd13279;
      7'd18: value = 16'd14010;
      7'd19: value = 16'd14733;
      7'd20: value = 16'd15447;
      7'd21: value = 16'd16151;
      7'd22: value = 16'd16846;
      7'd23: value = 16'd17531;
      7'd24: value = 16'd18205;
      7'd25: value = 16'd18868;
      7'd26: value = 16'd19520;
      7'd27: value = 16'd20160;
      7'd28: value = 16'd20788;
      7'd29: value = 16'd21403;
      7'd30: value = 16'd22006;
      7'd31: value = 16'd22595;
      7'd32: value = 16'd23170;
      7'd33: value = 16'd23732;
      7'd34: value = 16'd24279;
      7'd35: value = 16'd24812;
      7'd36: value = 16'd25330;
      7'd37: value = 16'd25833;
      7'd38: value = 16'd26320;
      7'd39: value = 16'd26791;
      7'd40: value = 16'd27246;
      7'd41: value = 16'd27684;
      7'd42: value = 16'd28106;
      7'd43: value = 16'd28511;
      7'd44: value = 16'd28899;
      7'd45: value = 16'd29269;
      7'd46: value = 16'd29622;
      7'd47: value = 16'd29957;
      7'd48: value = 16'd30274;
      7'd49: value = 16'd30572;
      7'd50: value = 16'd30853;
      7'd51: value = 16'd31114;
      7'd52: value = 16'd31357;
      7'd53: value = 16'd31581;
      7'd54: value = 16'd31786;
      7'd55: value = 16'd31972;
      7'd56: value = 16'd32138;
      7'd57: value = 16'd32286;
      7'd58: value = 16'd32413;
      7'd59: value = 16'd32522;
      7'd60: value = 16'd32610;
      7'd61: value = 16'd32679;
      7'd62: value = 16'd32729;
      7'd63: value = 16'd32758;
      7'd64: value = 16'd32768;
      default: value = 16'd0;
    endcase
    return value;
  endfunction

  // nearest table point, 1/256 cycle apart
  assign index = 8'((17'(phase) + 17'd128) >> 8);
  assign table_phase = {index, 8'd0};
  assign residual = $signed(phase - table_phase);
  assign step = index[5:0];
  assign low = quarter_sine({1'b0, step});
  assign high = quarter_sine(7'd64 - {1'b0, step});

  always_comb begin
    case (index[7:6])
      2'd0: begin
        sine = $signed({1'b0, low});
        cosine = $signed({1'b0, high});
      end
      2'd1: begin
        sine = $signed({1'b0, high});
        cosine = -$signed({1'b0, low});
      end
      2'd2: begin
        sine = -$signed({1'b0, low});
        cosine = -$signed({1'b0, high});
      end
      default: begin
        sine = -$signed({1'b0, high});
        cosine = $signed({1'b0, low});
      end
    endcase
  end

endmodule
