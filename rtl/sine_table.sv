module sine_table (
  input  logic        clock,
  input  logic        request,
  input  logic [15:0] phase,
  output logic [13:0] sine,
  output logic [13:0] cosine,
  output logic        valid
);

  // quarter wave {T[i], D[i]}, entries written by model/make_sine_table.py
  function automatic logic [19:0] entry(input logic [6:0] index);
    case (index)
      7'd0:    entry = {13'd0, 7'd101};
      7'd1:    entry = {13'd101, 7'd100};
      7'd2:    entry = {13'd201, 7'd100};
      7'd3:    entry = {13'd301, 7'd101};
      7'd4:    entry = {13'd402, 7'd100};
      7'd5:    entry = {13'd502, 7'd101};
      7'd6:    entry = {13'd603, 7'd100};
      7'd7:    entry = {13'd703, 7'd100};
      7'd8:    entry = {13'd803, 7'd100};
      7'd9:    entry = {13'd903, 7'd100};
      7'd10:   entry = {13'd1003, 7'd99};
      7'd11:   entry = {13'd1102, 7'd100};
      7'd12:   entry = {13'd1202, 7'd99};
      7'd13:   entry = {13'd1301, 7'd99};
      7'd14:   entry = {13'd1400, 7'd99};
      7'd15:   entry = {13'd1499, 7'd99};
      7'd16:   entry = {13'd1598, 7'd98};
      7'd17:   entry = {13'd1696, 7'd99};
      7'd18:   entry = {13'd1795, 7'd98};
      7'd19:   entry = {13'd1893, 7'd97};
      7'd20:   entry = {13'd1990, 7'd98};
      7'd21:   entry = {13'd2088, 7'd97};
      7'd22:   entry = {13'd2185, 7'd96};
      7'd23:   entry = {13'd2281, 7'd97};
      7'd24:   entry = {13'd2378, 7'd96};
      7'd25:   entry = {13'd2474, 7'd95};
      7'd26:   entry = {13'd2569, 7'd96};
      7'd27:   entry = {13'd2665, 7'd94};
      7'd28:   entry = {13'd2759, 7'd95};
      7'd29:   entry = {13'd2854, 7'd94};
      7'd30:   entry = {13'd2948, 7'd93};
      7'd31:   entry = {13'd3041, 7'd94};
      7'd32:   entry = {13'd3135, 7'd92};
      7'd33:   entry = {13'd3227, 7'd92};
      7'd34:   entry = {13'd3319, 7'd92};
      7'd35:   entry = {13'd3411, 7'd91};
      7'd36:   entry = {13'd3502, 7'd91};
      7'd37:   entry = {13'd3593, 7'd90};
      7'd38:   entry = {13'd3683, 7'd89};
      7'd39:   entry = {13'd3772, 7'd89};
      7'd40:   entry = {13'd3861, 7'd89};
      7'd41:   entry = {13'd3950, 7'd87};
      7'd42:   entry = {13'd4037, 7'd87};
      7'd43:   entry = {13'd4124, 7'd87};
      7'd44:   entry = {13'd4211, 7'd86};
      7'd45:   entry = {13'd4297, 7'd85};
      7'd46:   entry = {13'd4382, 7'd85};
      7'd47:   entry = {13'd4467, 7'd84};
      7'd48:   entry = {13'd4551, 7'd83};
      7'd49:   entry = {13'd4634, 7'd82};
      7'd50:   entry = {13'd4716, 7'd82};
      7'd51:   entry = {13'd4798, 7'd81};
      7'd52:   entry = {13'd4879, 7'd81};
      7'd53:   entry = {13'd4960, 7'd79};
      7'd54:   entry = {13'd5039, 7'd79};
      7'd55:   entry = {13'd5118, 7'd78};
      7'd56:   entry = {13'd5196, 7'd78};
      7'd57:   entry = {13'd5274, 7'd76};
      7'd58:   entry = {13'd5350, 7'd76};
      7'd59:   entry = {13'd5426, 7'd75};
      7'd60:   entry = {13'd5501, 7'd74};
      7'd61:   entry = {13'd5575, 7'd73};
      7'd62:   entry = {13'd5648, 7'd72};
      7'd63:   entry = {13'd5720, 7'd72};
      7'd64:   entry = {13'd5792, 7'd71};
      7'd65:   entry = {13'd5863, 7'd69};
      7'd66:   entry = {13'd5932, 7'd69};
      7'd67:   entry = {13'd6001, 7'd68};
      7'd68:   entry = {13'd6069, 7'd67};
      7'd69:   entry = {13'd6136, 7'd66};
      7'd70:   entry = {13'd6202, 7'd65};
      7'd71:   entry = {13'd6267, 7'd65};
      7'd72:   entry = {13'd6332, 7'd63};
      7'd73:   entry = {13'd6395, 7'd62};
      7'd74:   entry = {13'd6457, 7'd62};
      7'd75:   entry = {13'd6519, 7'd60};
      7'd76:   entry = {13'd6579, 7'd59};
      7'd77:   entry = {13'd6638, 7'd59};
      7'd78:   entry = {13'd6697, 7'd57};
      7'd79:   entry = {13'd6754, 7'd57};
      7'd80:   entry = {13'd6811, 7'd55};
      7'd81:   entry = {13'd6866, 7'd54};
      7'd82:   entry = {13'd6920, 7'd53};
      7'd83:   entry = {13'd6973, 7'd53};
      7'd84:   entry = {13'd7026, 7'd51};
      7'd85:   entry = {13'd7077, 7'd50};
      7'd86:   entry = {13'd7127, 7'd49};
      7'd87:   entry = {13'd7176, 7'd48};
      7'd88:   entry = {13'd7224, 7'd47};
      7'd89:   entry = {13'd7271, 7'd45};
      7'd90:   entry = {13'd7316, 7'd45};
      7'd91:   entry = {13'd7361, 7'd44};
      7'd92:   entry = {13'd7405, 7'd42};
      7'd93:   entry = {13'd7447, 7'd41};
      7'd94:   entry = {13'd7488, 7'd40};
      7'd95:   entry = {13'd7528, 7'd39};
      7'd96:   entry = {13'd7567, 7'd38};
      7'd97:   entry = {13'd7605, 7'd37};
      7'd98:   entry = {13'd7642, 7'd36};
      7'd99:   entry = {13'd7678, 7'd34};
      7'd100:  entry = {13'd7712, 7'd33};
      7'd101:  entry = {13'd7745, 7'd33};
      7'd102:  entry = {13'd7778, 7'd31};
      7'd103:  entry = {13'd7809, 7'd29};
      7'd104:  entry = {13'd7838, 7'd29};
      7'd105:  entry = {13'd7867, 7'd27};
      7'd106:  entry = {13'd7894, 7'd27};
      7'd107:  entry = {13'd7921, 7'd25};
      7'd108:  entry = {13'd7946, 7'd23};
      7'd109:  entry = {13'd7969, 7'd23};
      7'd110:  entry = {13'd7992, 7'd21};
      7'd111:  entry = {13'd8013, 7'd21};
      7'd112:  entry = {13'd8034, 7'd19};
      7'd113:  entry = {13'd8053, 7'd17};
      7'd114:  entry = {13'd8070, 7'd17};
      7'd115:  entry = {13'd8087, 7'd15};
      7'd116:  entry = {13'd8102, 7'd14};
      7'd117:  entry = {13'd8116, 7'd13};
      7'd118:  entry = {13'd8129, 7'd12};
      7'd119:  entry = {13'd8141, 7'd11};
      7'd120:  entry = {13'd8152, 7'd9};
      7'd121:  entry = {13'd8161, 7'd8};
      7'd122:  entry = {13'd8169, 7'd7};
      7'd123:  entry = {13'd8176, 7'd5};
      7'd124:  entry = {13'd8181, 7'd4};
      7'd125:  entry = {13'd8185, 7'd4};
      7'd126:  entry = {13'd8189, 7'd1};
      7'd127:  entry = {13'd8190, 7'd1};
      default: entry = 20'd0;
    endcase
  endfunction

  // quadrant value (base * 128 +/- product + 64) >> 7, where a negative one is
  // formed as ~((sum - 128) >> 7) to keep the negation out of the adder
  function automatic logic [13:0] interpolate(
    input logic [12:0] base,
    input logic [13:0] product,
    input logic        subtract,
    input logic        negate
  );
    logic signed [21:0] scaled_base;
    logic signed [21:0] slope;
    logic signed [21:0] rounding;
    logic signed [21:0] sum;
    scaled_base = $signed({2'b00, base, 7'b0000000});
    slope = $signed({8'b00000000, product});
    rounding = negate ? -22'sd64 : 22'sd64;
    sum = subtract ? scaled_base - slope + rounding : scaled_base + slope + rounding;
    interpolate = sum[20:7] ^ {14{negate}};
  endfunction

  logic [15:0] phase_held;
  logic        lookup_valid;

  always_ff @(posedge clock) begin
    if (request) begin
      phase_held <= phase;
    end
  end

  always_ff @(posedge clock) begin
    lookup_valid <= request;
    valid <= lookup_valid;
  end

  // direct and mirrored segment lookup
  logic [6:0]  segment;
  logic [6:0]  fraction;
  logic [19:0] direct_entry;
  logic [19:0] mirror_entry;

  assign segment = phase_held[13:7];
  assign fraction = phase_held[6:0];
  assign direct_entry = entry(segment);
  assign mirror_entry = entry(~segment);

  // the mirrored point 16384 - r lies in segment 127 - a at 128 - b, which equals
  // T[128 - a] - D[127 - a] * b / 128, so both products use the same fraction
  logic [12:0] direct_base;
  logic [13:0] direct_product;
  logic [12:0] mirror_base;
  logic [13:0] mirror_product;

  assign direct_base = direct_entry[19:7];
  assign direct_product = direct_entry[6:0] * fraction;
  assign mirror_base = mirror_entry[19:7] + {6'd0, mirror_entry[6:0]};
  assign mirror_product = mirror_entry[6:0] * fraction;

  // quadrant fold
  logic [12:0] sine_base;
  logic [13:0] sine_product;
  logic        sine_mirror;
  logic        sine_negate;
  logic [12:0] cosine_base;
  logic [13:0] cosine_product;
  logic        cosine_negate;

  always_ff @(posedge clock) begin
    if (lookup_valid) begin
      sine_base <= phase_held[14] ? mirror_base : direct_base;
      sine_product <= phase_held[14] ? mirror_product : direct_product;
      sine_mirror <= phase_held[14];
      sine_negate <= phase_held[15];
      cosine_base <= phase_held[14] ? direct_base : mirror_base;
      cosine_product <= phase_held[14] ? direct_product : mirror_product;
      cosine_negate <= phase_held[15] ^ phase_held[14];
    end
  end

  assign sine = interpolate(sine_base, sine_product, sine_mirror, sine_negate);
  assign cosine = interpolate(cosine_base, cosine_product, ~sine_mirror, cosine_negate);

endmodule
