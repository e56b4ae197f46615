// ============================================================================
// hme_twiddle.sv : 128-entry twiddle table, 14 fractional bits
// ============================================================================

module hme_twiddle (
  input  logic        clk,
  input  logic [6:0]  index,
  output logic [15:0] twiddle_re,
  output logic [15:0] twiddle_im
);

  // Quarter wave, round(2^14 cos(2 pi i / 128)) for i = 0 to 32
  function automatic logic [14:0] quarter(input logic [5:0] step);
    case (step)
      6'd0:    quarter = 15'd16384;
      6'd1:    quarter = 15'd16364;
      6'd2:    quarter = 15'd16305;
      6'd3:    quarter = 15'd16207;
      6'd4:    quarter = 15'd16069;
      6'd5:    quarter = 15'd15893;
      6'd6:    quarter = 15'd15679;
      6'd7:    quarter = 15'd15426;
      6'd8:    quarter = 15'd15137;
      6'd9:    quarter = 15'd14811;
      6'd10:   quarter = 15'd14449;
      6'd11:   quarter = 15'd14053;
      6'd12:   quarter = 15'd13623;
      6'd13:   quarter = 15'd13160;
      6'd14:   quarter = 15'd12665;
      6'd15:   quarter = 15'd12140;
      6'd16:   quarter = 15'd11585;
      6'd17:   quarter = 15'd11003;
      6'd18:   quarter = 15'd10394;
      6'd19:   quarter = 15'd9760;
      6'd20:   quarter = 15'd9102;
      6'd21:   quarter = 15'd8423;
      6'd22:   quarter = 15'd7723;
      6'd23:   quarter = 15'd7005;
      6'd24:   quarter = 15'd6270;
      6'd25:   quarter = 15'd5520;
      6'd26:   quarter = 15'd4756;
      6'd27:   quarter = 15'd3981;
      6'd28:   quarter = 15'd3196;
      6'd29:   quarter = 15'd2404;
      6'd30:   quarter = 15'd1606;
      6'd31:   quarter = 15'd804;
      default: quarter = 15'd0;
    endcase
  endfunction

  logic [1:0]  quadrant;
  logic [5:0]  offset;
  logic [14:0] near_value;
  logic [14:0] far_value;
  logic [14:0] re_magnitude;
  logic [14:0] im_magnitude;
  logic        re_negative;
  logic        im_negative;

  // Quadrant folding
  assign quadrant     = index[6:5];
  assign offset       = {1'b0, index[4:0]};
  assign near_value   = quarter(offset);
  assign far_value    = quarter(6'd32 - offset);
  assign re_magnitude = quadrant[0] ? far_value : near_value;
  assign im_magnitude = quadrant[0] ? near_value : far_value;
  assign re_negative  = quadrant[0] ^ quadrant[1];
  assign im_negative  = ~quadrant[1];

  // Output registers
  always_ff @(posedge clk) begin
    twiddle_re <= re_negative ? -{1'b0, re_magnitude} : {1'b0, re_magnitude};
    twiddle_im <= im_negative ? -{1'b0, im_magnitude} : {1'b0, im_magnitude};
  end

endmodule
