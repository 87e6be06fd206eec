// Packs the payload bytes of each delineated word into one run from byte 0.
module gfe_extract_pack (
  input  logic         clk,
  input  logic         rst,
  input  logic         dl_valid,
  input  logic [255:0] dl_data,
  input  logic [31:0]  dl_payload,
  input  logic [31:0]  dl_start,
  input  logic [31:0]  dl_end,
  input  logic         dl_abort,
  input  logic         dl_sync_entry,
  input  logic [31:0]  dl_entry_ahead,
  output logic         pack_valid,
  output logic [255:0] pack_data,
  output logic [5:0]   pack_count,
  output logic [31:0]  pack_start,
  output logic [31:0]  pack_end,
  output logic         pack_abort,
  output logic         pack_sync_entry,
  output logic [31:0]  pack_ahead          // payload byte ahead of the SYNC entry point
);

  logic [31:0] keep;
  logic [5:0]  skipped [6][32];   // bytes dropped ahead of each byte, windows of 1 to 32
  logic        lane_valid [6][32];
  logic [7:0]  lane_byte [6][32];
  logic        lane_start [6][32];
  logic        lane_end [6][32];
  logic        lane_ahead [6][32];
  logic [4:0]  lane_shift [6][32];
  logic        move [5][32];
  logic [5:0]  dropped;
  logic [5:0]  count;

  assign keep = dl_payload & {32{dl_valid}};

  // PREFIX COUNT OF DROPPED BYTES
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      skipped[0][i] = (i > 0) ? {5'd0, ~keep[(i + 31) % 32]} : 6'd0;
    end
    for (int k = 1; k < 6; k++) begin
      for (int i = 0; i < 32; i++) begin
        if (i >= (1 << (k - 1))) begin
          skipped[k][i] = skipped[k - 1][i] + skipped[k - 1][i - (1 << (k - 1))];
        end else begin
          skipped[k][i] = skipped[k - 1][i];
        end
      end
    end
  end

  assign dropped = skipped[5][31] + {5'd0, ~keep[31]};
  assign count = 6'd32 - dropped;

  // COMPACTION
  // Each byte moves toward byte 0 by its dropped count, one binary digit per
  // level, lowest digit first. Kept bytes never collide in this order. Bytes
  // past the packed count are left as they fall, the later stages mask them.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      lane_valid[0][i] = keep[i];
      lane_byte[0][i] = dl_data[255 - 8 * i -: 8];
      lane_start[0][i] = dl_start[i] & keep[i];
      lane_end[0][i] = dl_end[i] & keep[i];
      lane_ahead[0][i] = dl_entry_ahead[i] & keep[i];
      lane_shift[0][i] = skipped[5][i][4:0];
    end
    for (int k = 0; k < 5; k++) begin
      for (int i = 0; i < 32; i++) begin
        move[k][i] = i + (1 << k) < 32 && lane_valid[k][(i + (1 << k)) % 32] && lane_shift[k][(i + (1 << k)) % 32][k];
        if (move[k][i]) begin
          lane_valid[k + 1][i] = 1'b1;
          lane_byte[k + 1][i] = lane_byte[k][(i + (1 << k)) % 32];
          lane_start[k + 1][i] = lane_start[k][(i + (1 << k)) % 32];
          lane_end[k + 1][i] = lane_end[k][(i + (1 << k)) % 32];
          lane_ahead[k + 1][i] = lane_ahead[k][(i + (1 << k)) % 32];
          lane_shift[k + 1][i] = lane_shift[k][(i + (1 << k)) % 32];
        end else begin
          lane_valid[k + 1][i] = lane_valid[k][i] && !lane_shift[k][i][k];
          lane_byte[k + 1][i] = lane_byte[k][i];
          lane_start[k + 1][i] = lane_start[k][i] && !lane_shift[k][i][k];
          lane_end[k + 1][i] = lane_end[k][i] && !lane_shift[k][i][k];
          lane_ahead[k + 1][i] = lane_ahead[k][i] && !lane_shift[k][i][k];
          lane_shift[k + 1][i] = lane_shift[k][i];
        end
      end
    end
  end

  // STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      pack_valid <= 1'b0;
      pack_abort <= 1'b0;
      pack_sync_entry <= 1'b0;
      pack_count <= 6'd0;
    end else begin
      pack_valid <= |keep;
      pack_abort <= dl_abort;
      pack_sync_entry <= dl_sync_entry;
      pack_count <= count;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      pack_data[255 - 8 * i -: 8] <= lane_byte[5][i];
      pack_start[i] <= lane_start[5][i];
      pack_end[i] <= lane_end[5][i];
      pack_ahead[i] <= lane_ahead[5][i];
    end
  end

endmodule
