module reset_x_check;

  localparam OUTPUTS = 14;
  localparam RESET_CYCLES = 16;
  localparam QUIET_EDGE = 5;
  localparam RUN_CYCLES = 300;

  reg clk;
  reg rst_n;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // one fence and one visibility burst, offered in the first cycle after reset
  reg cmd_valid;
  reg vis_awvalid;
  reg vis_wvalid;

  wire sc0_ready;
  wire sc1_ready;
  wire sc2_ready;
  wire sc3_ready;
  wire cmd_ready;
  wire rsp_valid;
  wire rsp_last;
  wire vis_awready;
  wire vis_wready;
  wire vis_bvalid;
  wire axi_awvalid;
  wire axi_wvalid;
  wire axi_wlast;
  wire axi_bready;

  // readies high, data and scan inputs unknown while not valid
  anafi_xfb dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in({16{1'bx}}),
    .scan_out(),
    .sc0_valid(1'b0),
    .sc0_ready(sc0_ready),
    .sc0_data({128{1'bx}}),
    .sc0_last(1'bx),
    .sc1_valid(1'b0),
    .sc1_ready(sc1_ready),
    .sc1_data({128{1'bx}}),
    .sc1_last(1'bx),
    .sc2_valid(1'b0),
    .sc2_ready(sc2_ready),
    .sc2_data({128{1'bx}}),
    .sc2_last(1'bx),
    .sc3_valid(1'b0),
    .sc3_ready(sc3_ready),
    .sc3_data({128{1'bx}}),
    .sc3_last(1'bx),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_valid ? 64'h0000_0000_0000_a505 : {64{1'bx}}),
    .cmd_last(cmd_valid ? 1'b1 : 1'bx),
    .rsp_valid(rsp_valid),
    .rsp_ready(1'b1),
    .rsp_data(),
    .rsp_last(rsp_last),
    .vis_awvalid(vis_awvalid),
    .vis_awready(vis_awready),
    .vis_awaddr(vis_awvalid ? 40'h00_0010_0000 : {40{1'bx}}),
    .vis_awlen(vis_awvalid ? 8'd0 : {8{1'bx}}),
    .vis_awsize(vis_awvalid ? 3'd5 : {3{1'bx}}),
    .vis_awburst(vis_awvalid ? 2'd1 : {2{1'bx}}),
    .vis_wvalid(vis_wvalid),
    .vis_wready(vis_wready),
    .vis_wdata(vis_wvalid ? {8{32'h5a5a_0f0f}} : {256{1'bx}}),
    .vis_wstrb(vis_wvalid ? {32{1'b1}} : {32{1'bx}}),
    .vis_wlast(vis_wvalid ? 1'b1 : 1'bx),
    .vis_bvalid(vis_bvalid),
    .vis_bready(1'b1),
    .vis_bresp(),
    .axi_awvalid(axi_awvalid),
    .axi_awready(1'b1),
    .axi_awid(),
    .axi_awaddr(),
    .axi_awlen(),
    .axi_awsize(),
    .axi_awburst(),
    .axi_wvalid(axi_wvalid),
    .axi_wready(1'b1),
    .axi_wdata(),
    .axi_wstrb(),
    .axi_wlast(axi_wlast),
    .axi_bvalid(1'b0),
    .axi_bready(axi_bready),
    .axi_bid({2{1'bx}}),
    .axi_bresp({2{1'bx}})
  );

  always @(posedge clk) begin
    if (cmd_valid && cmd_ready)
      cmd_valid <= 1'b0;
    if (vis_awvalid && vis_awready)
      vis_awvalid <= 1'b0;
    if (vis_wvalid && vis_wready)
      vis_wvalid <= 1'b0;
  end

  // per-output record
  reg [8*12-1:0] names [0:OUTPUTS-1];
  reg was_unknown [0:OUTPUTS-1];
  integer unknown_cycles [0:OUTPUTS-1];
  integer cycle;
  integer index;
  integer failures;
  integer failed_outputs;
  integer response_beats;
  integer write_beats;

  // a last output is checked only while its valid is high, as the handshake defines
  task check;
    input integer slot;
    input [8*12-1:0] name;
    input value;
    input qualifier;
    begin
      names[slot] = name;
      if (qualifier === 1'b1 && value !== 1'b0 && value !== 1'b1) begin
        if (!was_unknown[slot])
          $display("FAIL %0s is %b at cycle %0d", name, value, cycle);
        unknown_cycles[slot] = unknown_cycles[slot] + 1;
        failures = failures + 1;
        was_unknown[slot] = 1'b1;
      end else begin
        if (was_unknown[slot])
          $display("     %0s is defined again at cycle %0d", name, cycle);
        was_unknown[slot] = 1'b0;
      end
    end
  endtask

  task check_outputs;
    begin
      check(0, "sc0_ready", sc0_ready, 1'b1);
      check(1, "sc1_ready", sc1_ready, 1'b1);
      check(2, "sc2_ready", sc2_ready, 1'b1);
      check(3, "sc3_ready", sc3_ready, 1'b1);
      check(4, "cmd_ready", cmd_ready, 1'b1);
      check(5, "rsp_valid", rsp_valid, 1'b1);
      check(6, "rsp_last", rsp_last, rsp_valid);
      check(7, "vis_awready", vis_awready, 1'b1);
      check(8, "vis_wready", vis_wready, 1'b1);
      check(9, "vis_bvalid", vis_bvalid, 1'b1);
      check(10, "axi_awvalid", axi_awvalid, 1'b1);
      check(11, "axi_wvalid", axi_wvalid, 1'b1);
      check(12, "axi_wlast", axi_wlast, axi_wvalid);
      check(13, "axi_bready", axi_bready, 1'b1);
    end
  endtask

  // cycle N is the state after the Nth rising edge, and rst_n is sampled low at edges 1 to RESET_CYCLES
  initial begin
    failures = 0;
    response_beats = 0;
    write_beats = 0;
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      was_unknown[index] = 1'b0;
      unknown_cycles[index] = 0;
    end

    cmd_valid = 1'b0;
    vis_awvalid = 1'b0;
    vis_wvalid = 1'b0;
    rst_n = 1'b0;
    if ($test$plusargs("no_reset"))
      rst_n = 1'b1;

    for (cycle = 1; cycle <= RESET_CYCLES + RUN_CYCLES; cycle = cycle + 1) begin
      @(posedge clk);
      @(negedge clk);
      if (cycle >= QUIET_EDGE)
        check_outputs;
      if (rsp_valid === 1'b1 && rsp_last === 1'b1)
        response_beats = response_beats + 1;
      if (axi_wvalid === 1'b1 && axi_wlast === 1'b1)
        write_beats = write_beats + 1;
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
        cmd_valid = 1'b1;
        vis_awvalid = 1'b1;
        vis_wvalid = 1'b1;
      end
    end

    failed_outputs = 0;
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      if (unknown_cycles[index] != 0) begin
        $display("     %0s unknown in %0d cycles", names[index], unknown_cycles[index]);
        failed_outputs = failed_outputs + 1;
      end
    end

    // without these the checks of rsp_last and axi_wlast would be empty
    if (response_beats == 0) begin
      $display("FAIL no fence response seen on rsp_*");
      failures = failures + 1;
    end
    if (write_beats == 0) begin
      $display("FAIL no visibility write seen on axi_w*");
      failures = failures + 1;
    end

    if (failures == 0) begin
      $display("reset x-check PASS: %0d outputs defined at cycles %0d to %0d, %0d fence response and %0d last W beat seen", OUTPUTS, QUIET_EDGE, RESET_CYCLES + RUN_CYCLES, response_beats, write_beats);
      $finish;
    end
    $display("reset x-check FAIL: %0d of %0d outputs unknown, %0d failures at cycles %0d to %0d", failed_outputs, OUTPUTS, failures, QUIET_EDGE, RESET_CYCLES + RUN_CYCLES);
    $fatal(1);
  end

endmodule
