// Descriptor store: 256 frame lengths in FIFO order, half in the 64 x 28 SRAM and half in registers.
module gfe_desc_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        push,
  input  logic [13:0] push_length,
  input  logic        pop,
  output logic        out_valid,
  output logic [13:0] out_length
);

  // Slots 0 to 127 are the SRAM, two to a row with the even slot in bits 27:14, and slots 128 to 255
  // the registers. Both pointers carry a wrap bit so that a full store differs from an empty one.
  logic [8:0] store_slot;  // next slot to write
  logic [8:0] fetch_slot;  // next slot to move to the output

  // REGISTER PART
  logic [13:0] entry [128];

  for (genvar i = 0; i < 128; i++) begin : g_entry
    logic        entry_clk;
    logic [13:0] length;

    gfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && store_slot[7] && store_slot[6:0] == 7'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      length <= push_length;
    end

    assign entry[i] = length;
  end

  // SRAM PART
  // A row is written as soon as its even slot arrives and again with both lengths when the odd one
  // does, so that a single waiting length is never stranded. The even length is kept for the rewrite.
  logic        sram_write;
  logic        sram_read;
  logic [27:0] sram_rdata;
  logic [13:0] even_length;
  logic        fetch;
  logic        fetch_from_sram;
  logic        returning;       // an SRAM read lands this cycle
  logic        return_odd;

  assign sram_write = push && !store_slot[7];
  assign fetch_from_sram = !fetch_slot[7];
  assign sram_read = fetch && fetch_from_sram;

  gfe_sram_64x28 u_sram (
    .clk   (clk),
    .ce    (sram_write || sram_read),
    .we    (sram_write),
    .addr  (sram_write ? store_slot[6:1] : fetch_slot[6:1]),
    .wdata ({store_slot[0] ? even_length : push_length, push_length}),
    .rdata (sram_rdata)
  );

  always_ff @(posedge clk) begin
    if (sram_write && !store_slot[0]) begin
      even_length <= push_length;
    end
  end

  // FETCH
  // Two output registers let a length be popped every second cycle from either part. A fetch is
  // started only if its length will find a free register, and never while an SRAM read is landing,
  // so at most one length arrives in a cycle.
  logic        next_valid;
  logic [13:0] next_length;
  logic [1:0]  held_after_pop;
  logic        arrive;
  logic [13:0] arrive_length;

  assign held_after_pop = 2'(out_valid) + 2'(next_valid) - 2'(pop && out_valid);
  assign fetch = fetch_slot != store_slot && !returning && held_after_pop != 2'd2
                 && !(fetch_from_sram && sram_write);
  assign arrive = returning || (fetch && !fetch_from_sram);
  assign arrive_length = returning ? (return_odd ? sram_rdata[13:0] : sram_rdata[27:14]) : entry[fetch_slot[6:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      store_slot <= '0;
      fetch_slot <= '0;
      returning <= 1'b0;
    end else begin
      store_slot <= store_slot + 9'(push);
      fetch_slot <= fetch_slot + 9'(fetch);
      returning <= sram_read;
    end
    return_odd <= fetch_slot[0];
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (pop && out_valid) begin
      out_valid <= next_valid || arrive;
      next_valid <= next_valid && arrive;
    end else if (!out_valid) begin
      out_valid <= arrive;
    end else if (!next_valid) begin
      next_valid <= arrive;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && out_valid) begin
      out_length <= next_valid ? next_length : arrive_length;
      next_length <= arrive_length;
    end else if (!out_valid) begin
      out_length <= arrive_length;
    end else if (!next_valid) begin
      next_length <= arrive_length;
    end
  end

  // CHECKS
  never_overwrites_a_waiting_length: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    push |-> !(store_slot[7:0] == fetch_slot[7:0] && store_slot[8] != fetch_slot[8]));

  output_never_overflows: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (arrive && out_valid && next_valid) |-> (pop && out_valid));

endmodule
