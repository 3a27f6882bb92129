// ============================================================================
// lane_marker_code.sv  Match of a block's M0, M1 and M2 against the marker
//                      bytes of each logical lane
// ============================================================================

module lane_marker_code (
  input  logic [65:0] block,
  output logic [15:0] match
);

  // M0, M1 and M2 of each logical lane
  function automatic logic [23:0] marker_bytes(input logic [3:0] lane);
    case (lane)
      4'd0:  return 24'hC16821;
      4'd1:  return 24'h9D718E;
      4'd2:  return 24'h594BE8;
      4'd3:  return 24'h4D957B;
      4'd4:  return 24'hF50709;
      4'd5:  return 24'hDD14C2;
      4'd6:  return 24'h9A4A26;
      4'd7:  return 24'h7B4566;
      4'd8:  return 24'hA02476;
      4'd9:  return 24'h68C9FB;
      4'd10: return 24'hFD6C99;
      4'd11: return 24'hB99155;
      4'd12: return 24'h5CB9B2;
      4'd13: return 24'h1AF8BD;
      4'd14: return 24'h83C7CA;
      4'd15: return 24'h3536CD;
    endcase
  endfunction

  for (genvar j = 0; j < 16; j++) begin : g_lane
    assign match[j] = {block[9:2], block[17:10], block[25:18]} == marker_bytes(4'(j));
  end

endmodule
