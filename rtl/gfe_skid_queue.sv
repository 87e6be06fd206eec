// Skid queue of the encoder: DEPTH words of four data blocks, written by line and read at the head.
module gfe_skid_queue #(
  parameter int DEPTH = 6
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             write,
  input  logic             write_two,
  input  logic [DEPTH-1:0] tail,        // one-hot
  input  logic [511:0]     line,
  input  logic [DEPTH-1:0] head,        // one-hot
  output logic [255:0]     head_word,
  output logic [255:0]     second_word,
  output logic [63:0]      third_block
);

  logic [255:0] entry [DEPTH];

  // ENTRIES
  // The first word of a line goes to the tail and the second to the entry after it.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    localparam int PREVIOUS = (i + DEPTH - 1) % DEPTH;

    logic         entry_clk;
    logic [255:0] word;

    gfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && (tail[i] || (write_two && tail[PREVIOUS]))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= tail[i] ? line[511:256] : line[255:0];
    end

    assign entry[i] = word;
  end

  // READ PORTS
  always_comb begin
    head_word = '0;
    second_word = '0;
    third_block = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_word = head_word | ({256{head[i]}} & entry[i]);
      second_word = second_word | ({256{head[(i + DEPTH - 1) % DEPTH]}} & entry[i]);
      third_block = third_block | ({64{head[(i + DEPTH - 2) % DEPTH]}} & entry[i][255:192]);
    end
  end

endmodule
