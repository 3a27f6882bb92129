// ============================================================================
// lane_shifter.sv  Seven-stage log shifter for the block window
// ============================================================================

module lane_shifter (
  input  logic [131:0] window,
  input  logic [6:0]   offset,
  output logic [65:0]  block
);

  // Each stage keeps only the bits that the remaining stages can still reach
  logic [128:0] shift64;
  logic [96:0]  shift32;
  logic [80:0]  shift16;
  logic [72:0]  shift8;
  logic [68:0]  shift4;
  logic [66:0]  shift2;

  assign shift64 = offset[6] ? {61'd0, window[131:64]} : window[128:0];
  assign shift32 = offset[5] ? shift64[128:32] : shift64[96:0];
  assign shift16 = offset[4] ? shift32[96:16]  : shift32[80:0];
  assign shift8  = offset[3] ? shift16[80:8]   : shift16[72:0];
  assign shift4  = offset[2] ? shift8[72:4]    : shift8[68:0];
  assign shift2  = offset[1] ? shift4[68:2]    : shift4[66:0];
  assign block   = offset[0] ? shift2[66:1]    : shift2[65:0];

endmodule
