// Faulty sequence seed table
// Seed 1 differs from seed 0 in CRC bits 0 and 1 only, so a two-bit error turns DATA 0 into DATA 1.
package irl_seed_pkg;

  function automatic logic [15:0] seed(input logic [5:0] seq);
    logic [15:0] value;
    case (seq)
      6'd0: value = 16'h5381;
      6'd1: value = 16'h5382;
      6'd2: value = 16'h14E4;
      6'd3: value = 16'hF854;
      6'd4: value = 16'h4F23;
      6'd5: value = 16'hA185;
      6'd6: value = 16'h4658;
      6'd7: value = 16'hF506;
      6'd8: value = 16'hA702;
      6'd9: value = 16'h1951;
      6'd10: value = 16'h6BB3;
      6'd11: value = 16'h7C2A;
      6'd12: value = 16'h232C;
      6'd13: value = 16'hB43A;
      6'd14: value = 16'hD2F9;
      6'd15: value = 16'hB788;
      6'd16: value = 16'h6517;
      6'd17: value = 16'h2F45;
      6'd18: value = 16'h0D38;
      6'd19: value = 16'h759D;
      6'd20: value = 16'h4887;
      6'd21: value = 16'hC053;
      6'd22: value = 16'h83E5;
      6'd23: value = 16'hDCE3;
      6'd24: value = 16'h33B2;
      6'd25: value = 16'h747E;
      6'd26: value = 16'hA194;
      6'd27: value = 16'hCA2E;
      6'd28: value = 16'hA4D3;
      6'd29: value = 16'h8DCF;
      6'd30: value = 16'h78EB;
      6'd31: value = 16'h6636;
      6'd32: value = 16'h3B5E;
      6'd33: value = 16'h35E1;
      6'd34: value = 16'h023E;
      6'd35: value = 16'hAC8E;
      6'd36: value = 16'h9B07;
      6'd37: value = 16'h76AD;
      6'd38: value = 16'h3810;
      6'd39: value = 16'h1196;
      6'd40: value = 16'h244B;
      6'd41: value = 16'h6DF1;
      6'd42: value = 16'h9E46;
      6'd43: value = 16'h40EA;
      6'd44: value = 16'h1722;
      6'd45: value = 16'hC91E;
      6'd46: value = 16'h748D;
      6'd47: value = 16'h1A61;
      6'd48: value = 16'h3183;
      6'd49: value = 16'h4209;
      6'd50: value = 16'hEC4A;
      6'd51: value = 16'h2799;
      6'd52: value = 16'h8962;
      6'd53: value = 16'hD9A4;
      6'd54: value = 16'h713F;
      6'd55: value = 16'h1086;
      6'd56: value = 16'hE26F;
      6'd57: value = 16'h5161;
      6'd58: value = 16'h28B8;
      6'd59: value = 16'hA3D2;
      6'd60: value = 16'h97B9;
      6'd61: value = 16'hCA6A;
      6'd62: value = 16'h6434;
      6'd63: value = 16'h30AF;
    endcase
    return value;
  endfunction

endpackage
