// Successor of a header check at each position of a range, for the walk.
module gfe_delineate_links #(
  parameter int FIRST = 0,
  parameter int LAST = 27
) (
  input  logic [LAST:FIRST]      clean,
  input  logic [LAST:FIRST]      accept,
  input  logic [LAST:FIRST]      in_word,           // next header starts in this word
  input  logic [LAST:FIRST][4:0] target,            // where it starts
  input  logic [LAST:FIRST]      reject_node,       // hunt after a failure leads to a check here
  input  logic [LAST:FIRST][4:0] reject_position,
  output logic [LAST:FIRST][6:0] sync_next,         // {live, SYNC check, position}
  output logic [LAST:FIRST][6:0] presync_next
);

  logic [LAST:FIRST][6:0] on_accept;
  logic [LAST:FIRST][6:0] on_reject;

  always_comb begin
    for (int y = FIRST; y <= LAST; y++) begin
      on_accept[y] = {in_word[y], 1'b1, target[y]};
      on_reject[y] = {reject_node[y], 1'b0, reject_position[y]};
      sync_next[y] = accept[y] ? on_accept[y] : on_reject[y];
      presync_next[y] = clean[y] ? on_accept[y] : on_reject[y];
    end
  end

endmodule
