// Conjugated DFT beam element for a phase index
module pmi_cos_table (
  input  logic [4:0]         phase,
  output logic signed [11:0] conj_re,
  output logic signed [11:0] conj_im
);

  logic [4:0] quarter_on;

  function automatic logic signed [11:0] cosine(input logic [4:0] k);
    logic signed [11:0] value;
    case (k)
      5'd0:  value = 12'sd2047;
      5'd1:  value = 12'sd2008;
      5'd2:  value = 12'sd1891;
      5'd3:  value = 12'sd1702;
      5'd4:  value = 12'sd1447;
      5'd5:  value = 12'sd1137;
      5'd6:  value = 12'sd783;
      5'd7:  value = 12'sd399;
      5'd8:  value = 12'sd0;
      5'd9:  value = -12'sd399;
      5'd10: value = -12'sd783;
      5'd11: value = -12'sd1137;
      5'd12: value = -12'sd1447;
      5'd13: value = -12'sd1702;
      5'd14: value = -12'sd1891;
      5'd15: value = -12'sd2008;
      5'd16: value = -12'sd2047;
      5'd17: value = -12'sd2008;
      5'd18: value = -12'sd1891;
      5'd19: value = -12'sd1702;
      5'd20: value = -12'sd1447;
      5'd21: value = -12'sd1137;
      5'd22: value = -12'sd783;
      5'd23: value = -12'sd399;
      5'd24: value = 12'sd0;
      5'd25: value = 12'sd399;
      5'd26: value = 12'sd783;
      5'd27: value = 12'sd1137;
      5'd28: value = 12'sd1447;
      5'd29: value = 12'sd1702;
      5'd30: value = 12'sd1891;
      default: value = 12'sd2008;
    endcase
    return value;
  endfunction

  // The table is odd about k = 16, so -C[k - 8] is read as C[k + 8].
  assign quarter_on = phase + 5'd8;

  assign conj_re = cosine(phase);
  assign conj_im = cosine(quarter_on);

endmodule
