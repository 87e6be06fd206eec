// Result of a hunt that starts at each byte position of a word.
module gfe_delineate_hunt (
  input  logic [31:0][16:0] successor,   // y + 4 + corrected PLI
  input  logic [31:0]       clean,
  output logic [27:0]       found,       // a clean header lies at p or later
  output logic [27:0]       node,        // and its successor starts in this word
  output logic [27:0][4:0]  position     // that successor, else the clean header
);

  // Lowest clean position at or after p, as a prefix scan over five levels
  for (genvar level = 0; level < 5; level++) begin : g_scan
    logic [31:0]      level_found;
    logic [31:0]      level_node;
    logic [31:0][4:0] level_position;

    if (level == 0) begin : g_leaf
      always_comb begin
        for (int p = 0; p < 32; p++) begin
          level_found[p] = clean[p];
          level_node[p] = p < 28 && clean[p] && successor[p][16:5] == 12'd0;
          level_position[p] = p < 28 && successor[p][16:5] == 12'd0 ? successor[p][4:0] : 5'(p);
        end
      end
    end else begin : g_join
      localparam int STEP = 1 << (level - 1);
      always_comb begin
        for (int p = 0; p < 32; p++) begin
          if (p + STEP < 32 && !g_scan[level - 1].level_found[p]) begin
            level_found[p] = g_scan[level - 1].level_found[p + STEP];
            level_node[p] = g_scan[level - 1].level_node[p + STEP];
            level_position[p] = g_scan[level - 1].level_position[p + STEP];
          end else begin
            level_found[p] = g_scan[level - 1].level_found[p];
            level_node[p] = g_scan[level - 1].level_node[p];
            level_position[p] = g_scan[level - 1].level_position[p];
          end
        end
      end
    end
  end

  // Hunts from 28 on never reach a check in the word and are not needed
  always_comb begin
    for (int p = 0; p < 28; p++) begin
      if (p + 16 < 32 && !g_scan[4].level_found[p]) begin
        found[p] = g_scan[4].level_found[p + 16];
        node[p] = g_scan[4].level_node[p + 16];
        position[p] = g_scan[4].level_position[p + 16];
      end else begin
        found[p] = g_scan[4].level_found[p];
        node[p] = g_scan[4].level_node[p];
        position[p] = g_scan[4].level_position[p];
      end
    end
  end

endmodule
