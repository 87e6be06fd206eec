// One step of the header walk through a range of positions.
module gfe_delineate_hop #(
  parameter int FIRST = 0,
  parameter int LAST = 27
) (
  input  logic [6:0]             node,           // {live, SYNC check, position}
  input  logic [LAST:FIRST][6:0] sync_next,
  input  logic [LAST:FIRST][6:0] presync_next,
  output logic [6:0]             next
);

  always_comb begin
    next = 7'd0;
    for (int y = FIRST; y <= LAST; y++) begin
      if (node[4:0] == 5'(y)) begin
        next = next | ({7{node[6] & node[5]}} & sync_next[y]);
        next = next | ({7{node[6] & ~node[5]}} & presync_next[y]);
      end
    end
  end

endmodule
