// Direction and angle of an angular intra mode.
module timd_mode_decode (
  input  logic [6:0] mode,
  output logic [7:0] param         // {vertical, negative, |angle|}
);

  logic       vertical;
  logic       negative;
  logic [4:0] distance;
  logic [5:0] magnitude;

  // DISTANCE FROM THE PURE DIRECTION
  always_comb begin
    vertical = mode >= 7'd34;
    if (vertical) begin
      negative = mode < 7'd50;
      distance = negative ? 5'(7'd50 - mode) : 5'(mode - 7'd50);
    end else begin
      negative = mode > 7'd18;
      distance = negative ? 5'(mode - 7'd18) : 5'(7'd18 - mode);
    end
  end

  // ANGLE MAGNITUDE
  always_comb begin
    case (distance)
      5'd0:    magnitude = 6'd0;
      5'd1:    magnitude = 6'd1;
      5'd2:    magnitude = 6'd2;
      5'd3:    magnitude = 6'd3;
      5'd4:    magnitude = 6'd4;
      5'd5:    magnitude = 6'd6;
      5'd6:    magnitude = 6'd8;
      5'd7:    magnitude = 6'd10;
      5'd8:    magnitude = 6'd12;
      5'd9:    magnitude = 6'd14;
      5'd10:   magnitude = 6'd16;
      5'd11:   magnitude = 6'd18;
      5'd12:   magnitude = 6'd20;
      5'd13:   magnitude = 6'd23;
      5'd14:   magnitude = 6'd26;
      5'd15:   magnitude = 6'd29;
      default: magnitude = 6'd32;
    endcase
  end

  assign param = {vertical, negative && magnitude != 6'd0, magnitude};

endmodule
