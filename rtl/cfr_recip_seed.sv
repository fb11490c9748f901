// Seed table of the reciprocal, RECIP_SEED[j] = round(2^24 / (129 + 2j)), u2.16
module cfr_recip_seed (
  input  logic [5:0]  index,
  output logic [16:0] seed
);

  always_comb begin
    case (index)
      6'd0: seed = 17'd130056;
      6'd1: seed = 17'd128070;
      6'd2: seed = 17'd126144;
      6'd3: seed = 17'd124276;
      6'd4: seed = 17'd122461;
      6'd5: seed = 17'd120699;
      6'd6: seed = 17'd118987;
      6'd7: seed = 17'd117323;
      6'd8: seed = 17'd115705;
      6'd9: seed = 17'd114131;
      6'd10: seed = 17'd112599;
      6'd11: seed = 17'd111107;
      6'd12: seed = 17'd109655;
      6'd13: seed = 17'd108240;
      6'd14: seed = 17'd106861;
      6'd15: seed = 17'd105517;
      6'd16: seed = 17'd104206;
      6'd17: seed = 17'd102928;
      6'd18: seed = 17'd101680;
      6'd19: seed = 17'd100462;
      6'd20: seed = 17'd99273;
      6'd21: seed = 17'd98112;
      6'd22: seed = 17'd96978;
      6'd23: seed = 17'd95870;
      6'd24: seed = 17'd94787;
      6'd25: seed = 17'd93727;
      6'd26: seed = 17'd92692;
      6'd27: seed = 17'd91679;
      6'd28: seed = 17'd90688;
      6'd29: seed = 17'd89718;
      6'd30: seed = 17'd88768;
      6'd31: seed = 17'd87839;
      6'd32: seed = 17'd86929;
      6'd33: seed = 17'd86037;
      6'd34: seed = 17'd85164;
      6'd35: seed = 17'd84308;
      6'd36: seed = 17'd83469;
      6'd37: seed = 17'd82646;
      6'd38: seed = 17'd81840;
      6'd39: seed = 17'd81049;
      6'd40: seed = 17'd80274;
      6'd41: seed = 17'd79513;
      6'd42: seed = 17'd78766;
      6'd43: seed = 17'd78034;
      6'd44: seed = 17'd77314;
      6'd45: seed = 17'd76608;
      6'd46: seed = 17'd75915;
      6'd47: seed = 17'd75234;
      6'd48: seed = 17'd74565;
      6'd49: seed = 17'd73908;
      6'd50: seed = 17'd73263;
      6'd51: seed = 17'd72629;
      6'd52: seed = 17'd72005;
      6'd53: seed = 17'd71392;
      6'd54: seed = 17'd70790;
      6'd55: seed = 17'd70198;
      6'd56: seed = 17'd69615;
      6'd57: seed = 17'd69042;
      6'd58: seed = 17'd68478;
      6'd59: seed = 17'd67924;
      6'd60: seed = 17'd67378;
      6'd61: seed = 17'd66841;
      6'd62: seed = 17'd66313;
      6'd63: seed = 17'd65793;
    endcase
  end

endmodule
