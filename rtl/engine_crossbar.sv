// ============================================================================
// engine_crossbar.sv  Physical to logical lane crossbar, 66-bit blocks
// ============================================================================

module engine_crossbar (
  input  logic [63:0]   lane_map,
  input  logic [1055:0] physical_data,
  output logic [1055:0] logical_data
);

  // Logical lane j takes the physical lane whose map entry is j. The map is a
  // permutation, so exactly one term of each AND-OR is active.
  for (genvar logical = 0; logical < 16; logical++) begin : g_logical
    logic [15:0] select;
    logic [65:0] lane_data;

    for (genvar physical = 0; physical < 16; physical++) begin : g_select
      assign select[physical] = lane_map[4*physical +: 4] == 4'(logical);
    end

    always_comb begin
      lane_data = '0;
      for (int physical = 0; physical < 16; physical++) begin
        lane_data = lane_data | ({66{select[physical]}} & physical_data[66*physical +: 66]);
      end
    end

    assign logical_data[66*logical +: 66] = lane_data;
  end

endmodule
