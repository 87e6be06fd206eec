// Four-state check that no control output of gfe is unknown once its resets have acted.
`timescale 1ps/10fs

module xcheck_tb;

  localparam realtime CORE_HALF = 444.45;
  localparam realtime OTN_HALF  = 500.0;
  localparam realtime REG_HALF  = 2000.0;
  localparam int      SETTLE    = 20;      // cycles of every clock after a reset rises
  localparam int      REPORTED  = 20;      // unknowns printed before the rest are only counted
  localparam int      ACK_LIMIT = 64;      // clk_reg cycles for each handshake phase

  // PORTS
  logic         clk_core;
  logic         clk_otn;
  logic         clk_reg;
  logic         rst_core_n;
  logic         rst_otn_n;
  logic         rst_reg_n;
  logic [255:0] odu_data;
  logic         odu_valid;
  logic         odu_frame;
  logic [2:0]   shim_request;
  logic [263:0] shim_block;
  logic [3:0]   shim_valid;
  logic         reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;

  // Every input is known from the start, and every reset is asserted.
  initial begin
    clk_core = 1'b0;
    clk_otn = 1'b0;
    clk_reg = 1'b0;
    rst_core_n = 1'b0;
    rst_otn_n = 1'b0;
    rst_reg_n = 1'b0;
    odu_data = '0;
    odu_valid = 1'b0;
    odu_frame = 1'b0;
    shim_request = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  gfe dut (
    .clk_core     (clk_core),
    .clk_otn      (clk_otn),
    .clk_reg      (clk_reg),
    .rst_core_n   (rst_core_n),
    .rst_otn_n    (rst_otn_n),
    .rst_reg_n    (rst_reg_n),
    .odu_data     (odu_data),
    .odu_valid    (odu_valid),
    .odu_frame    (odu_frame),
    .shim_request (shim_request),
    .shim_block   (shim_block),
    .shim_valid   (shim_valid),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CLOCKS
  always #(CORE_HALF) clk_core = ~clk_core;
  always #(OTN_HALF) clk_otn = ~clk_otn;
  always #(REG_HALF) clk_reg = ~clk_reg;

  // ODU TRAFFIC
  always @(posedge clk_otn) begin
    for (int i = 0; i < 8; i++) begin
      odu_data[32 * i +: 32] <= $urandom();
    end
    odu_valid <= $urandom_range(3) != 0;
    odu_frame <= $urandom_range(63) == 0;
  end

  // SCAN INPUTS
  always @(posedge clk_core) begin
    scan_in <= 10'($urandom());
  end

  // UNKNOWN CHECKS
  string stage = "power-up";
  bit    armed = 1'b0;
  int    samples = 0;
  int    unknowns = 0;
  int    failures = 0;

  function automatic void sample(string name, logic [263:0] value, int width);
    string bits;

    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= REPORTED) begin
        bits = $sformatf("%b", value);
        $display("xcheck: unknown %s = %0d'b%s at %0.3f ns (%s)", name, width, bits.substr(264 - width, 263), $realtime / 1000.0, stage);
      end
    end
  endfunction

  always @(negedge clk_core) begin
    if (armed) begin
      sample("shim_valid", 264'(shim_valid), 4);
      for (int lane = 0; lane < 4; lane++) begin
        if (shim_valid[lane] === 1'b1) begin
          sample($sformatf("shim_block lane %0d", lane), 264'(shim_block[66 * lane +: 66]), 66);
        end
      end
      sample("scan_out[7:0]", 264'(scan_out[7:0]), 8);
    end
  end

  always @(negedge clk_otn) begin
    if (armed) begin
      sample("scan_out[8]", 264'(scan_out[8]), 1);
    end
  end

  always @(negedge clk_reg) begin
    if (armed) begin
      sample("reg_ack", 264'(reg_ack), 1);
      if (reg_ack === 1'b1) begin
        sample("reg_rdata", 264'(reg_rdata), 32);
      end
      sample("scan_out[9]", 264'(scan_out[9]), 1);
    end
  end

  // ACCESSES
  // Port inputs change by nonblocking assignment after the edge, so the design never races the bench.
  /* verilator lint_off INITIALDLY */
  int reads = 0;
  int valid_lanes = 0;

  task automatic fail(string message);
    failures++;
    $display("xcheck: %s (%s)", message, stage);
  endtask

  task automatic read_register(logic [11:0] address);
    int cycles;

    @(posedge clk_reg);
    reg_addr <= address;
    reg_write <= 1'b0;
    reg_req <= 1'b1;

    cycles = 0;
    do begin
      @(posedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACK_LIMIT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for a read of 0x%03h within %0d clk_reg cycles", address, ACK_LIMIT));
    end else begin
      reads++;
    end

    reg_req <= 1'b0;
    cycles = 0;
    do begin
      @(posedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < ACK_LIMIT);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack still high %0d clk_reg cycles after the request fell", ACK_LIMIT));
    end
  endtask

  // Every register of the map and one address outside it
  task automatic read_all(string after);
    logic [11:0] addresses [$];

    for (int address = 'h000; address <= 'h002; address++) begin
      addresses.push_back(12'(address));
    end
    for (int address = 'h010; address <= 'h01e; address++) begin
      addresses.push_back(12'(address));
    end
    addresses.push_back(12'h7a5);
    foreach (addresses[i]) begin
      stage = $sformatf("read of 0x%03h after %s", addresses[i], after);
      read_register(addresses[i]);
    end
  endtask

  // Idle blocks must fill the requested lanes, so a request that never shows a valid lane is a fault.
  task automatic request_blocks(int cycles);
    int lanes_before;

    lanes_before = valid_lanes;
    repeat (cycles) begin
      @(posedge clk_core);
      shim_request <= 3'($urandom_range(7));
      if (shim_valid !== 4'b0000 && !$isunknown(shim_valid)) begin
        valid_lanes += $countones(shim_valid);
      end
    end
    @(posedge clk_core);
    shim_request <= '0;
    if (valid_lanes == lanes_before) begin
      fail($sformatf("shim_valid never rose in %0d cycles of requests", cycles));
    end
  endtask

  // Waits until SETTLE cycles of every clock have passed.
  task automatic settle();
    fork
      repeat (SETTLE) @(posedge clk_core);
      repeat (SETTLE) @(posedge clk_otn);
      repeat (SETTLE) @(posedge clk_reg);
    join
  endtask

  task automatic exercise(string after);
    read_all(after);
    stage = {"shim requests after ", after};
    request_blocks(200);
    stage = {"idle after ", after};
    repeat (40) @(posedge clk_core);
  endtask

  /* verilator lint_on INITIALDLY */

  // SEQUENCE
  initial begin
    // Assertions are held off until the power-up resets have acted, because a disable iff on a reset
    // that is still unknown does not disable them.
    $assertoff(0, dut);

    // Power-up resets, released one domain at a time
    repeat (8) @(posedge clk_reg);
    rst_reg_n = 1'b1;
    repeat (5) @(posedge clk_core);
    rst_core_n = 1'b1;
    repeat (3) @(posedge clk_otn);
    rst_otn_n = 1'b1;
    settle();
    armed = 1'b1;
    $asserton(0, dut);
    stage = "after power-up";
    repeat (100) @(posedge clk_core);
    exercise("power-up");

    // Each reset alone, with the other domains running
    stage = "core reset";
    @(posedge clk_core);
    rst_core_n = 1'b0;
    repeat (8) @(posedge clk_core);
    rst_core_n = 1'b1;
    settle();
    exercise("core reset");

    stage = "otn reset";
    @(posedge clk_otn);
    rst_otn_n = 1'b0;
    repeat (8) @(posedge clk_otn);
    rst_otn_n = 1'b1;
    settle();
    exercise("otn reset");

    stage = "register port reset";
    @(posedge clk_reg);
    rst_reg_n = 1'b0;
    repeat (4) @(posedge clk_reg);
    rst_reg_n = 1'b1;
    settle();
    exercise("register port reset");

    // RESULT
    $display("xcheck: %0d samples, %0d unknown, %0d reads acknowledged, %0d valid lanes", samples, unknowns, reads, valid_lanes);
    if (unknowns == 0 && failures == 0) begin
      $display("xcheck: PASS");
    end else begin
      $display("xcheck: FAIL");
    end
    $finish;
  end

endmodule
