`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD = 7.25;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_PHASE = 13.3;
  localparam real INPUT_DELAY = 0.4;
  localparam int  ROW_PIXELS = 4096;
  localparam int  CORE_RESET_CYCLES = 4;
  localparam int  RING_RESET_CYCLES = 2;

  // PORTS
  logic [7:0]  pix0_tdata;
  logic        pix0_tvalid;
  logic        pix0_tlast;
  logic        pix0_tuser;
  logic [15:0] dif0_tdata;
  logic [1:0]  dif0_tuser;
  logic        dif0_tvalid;
  logic        dif0_tlast;
  logic [7:0]  pix1_tdata;
  logic        pix1_tvalid;
  logic        pix1_tlast;
  logic        pix1_tuser;
  logic [15:0] dif1_tdata;
  logic [1:0]  dif1_tuser;
  logic        dif1_tvalid;
  logic        dif1_tlast;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  forssa_cce dut (.*);

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = !clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  // RESULT
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("%0.3f ns: %s", $realtime, text);
  endtask

  task automatic stop_run;
    if (errors == 0) begin
      $display("FOUR-STATE PASS");
      $finish;
    end else begin
      $display("FOUR-STATE FAIL: %0d errors", errors);
      $fatal(1);
    end
  endtask

  // RESET WINDOWS
  // Edges are counted from each reset's fall. The core output register is reset from the third
  // clk edge after rst_n falls, and the ring outputs as soon as ring_rst_n falls.
  int  clk_edges_since_fall = -1;
  int  clk_edges_since_release = -1;
  int  ring_edges_since_release = -1;
  bit  ring_reset_seen = 1'b0;

  always @(posedge clk) begin
    if (clk_edges_since_fall >= 0) clk_edges_since_fall++;
    if (clk_edges_since_release >= 0) clk_edges_since_release++;
  end

  always @(posedge ring_clk) begin
    if (ring_edges_since_release >= 0) ring_edges_since_release++;
  end

  // CONTROL OUTPUTS
  // Sampled half a period after each edge, so the values launched by that edge are judged.
  always @(negedge clk) begin
    if (clk_edges_since_fall >= 3) begin
      if ((^{dif0_tvalid, dif0_tlast, dif0_tuser}) === 1'bx)
        fail($sformatf("beamlet 0 control output unknown: tvalid %b tlast %b tuser %b",
                       dif0_tvalid, dif0_tlast, dif0_tuser));
      if ((^{dif1_tvalid, dif1_tlast, dif1_tuser}) === 1'bx)
        fail($sformatf("beamlet 1 control output unknown: tvalid %b tlast %b tuser %b",
                       dif1_tvalid, dif1_tlast, dif1_tuser));
      if ((^scan_out) === 1'bx)
        fail($sformatf("scan_out unknown: %b", scan_out));
      if (dif0_tvalid === 1'b0 && (^dif0_tdata) === 1'bx)
        fail($sformatf("dif0_tdata unknown while tvalid is low: %b", dif0_tdata));
      if (dif1_tvalid === 1'b0 && (^dif1_tdata) === 1'bx)
        fail($sformatf("dif1_tdata unknown while tvalid is low: %b", dif1_tdata));
    end
  end

  always @(negedge ring_clk or negedge ring_rst_n) begin
    if (ring_reset_seen) begin
      #0.1;
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1)
        fail($sformatf("ring_out_valid unknown: %b", ring_out_valid));
      if (ring_out_valid !== 1'b1 && (^ring_out_data) === 1'bx)
        fail($sformatf("ring_out_data unknown while ring_out_valid is low: %b", ring_out_data));
    end
  end

  // OUTPUT TRANSFERS
  int transfers [2];
  int unknown_transfers [2];

  initial begin
    transfers[0] = 0;
    transfers[1] = 0;
    unknown_transfers[0] = 0;
    unknown_transfers[1] = 0;
  end

  task automatic check_transfer(input int beamlet, input logic [15:0] data, input logic [1:0] user,
                                input logic last);
    if ((^{data, user, last}) === 1'bx) begin
      if (unknown_transfers[beamlet] < 4)
        fail($sformatf("beamlet %0d pixel %0d unknown: tdata %h tuser %b tlast %b", beamlet,
                       transfers[beamlet], data, user, last));
      unknown_transfers[beamlet] = unknown_transfers[beamlet] + 1;
    end
    if (transfers[beamlet] == 0 && user[0] !== 1'b1)
      fail($sformatf("beamlet %0d pixel 0 of the first row without tuser[0]", beamlet));
    if (last !== (transfers[beamlet] == ROW_PIXELS - 1))
      fail($sformatf("beamlet %0d tlast %b on pixel %0d", beamlet, last, transfers[beamlet]));
    transfers[beamlet] = transfers[beamlet] + 1;
  endtask

  always @(negedge clk) begin
    if (dif0_tvalid === 1'b1) check_transfer(0, dif0_tdata, dif0_tuser, dif0_tlast);
    if (dif1_tvalid === 1'b1) check_transfer(1, dif1_tdata, dif1_tuser, dif1_tlast);
  end

  // RING
  logic [7:0] reply;
  int         reply_count = 0;
  int         run_position = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (run_position == 2) begin
        reply = ring_out_data;
        reply_count++;
      end
      run_position++;
    end else begin
      run_position = 0;
    end
  end

  task automatic ring_packet(input logic [7:0] header, input logic [7:0] address,
                             input logic [7:0] data, output logic [7:0] returned);
    int count;
    logic [7:0] bytes [3];
    bytes = '{header, address, data};
    count = reply_count;
    @(posedge ring_clk);
    for (int i = 0; i < 3; i++) begin
      #(INPUT_DELAY);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
      @(posedge ring_clk);
    end
    #(INPUT_DELAY);
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    repeat (3) @(posedge ring_clk);
    if (reply_count != count + 1) begin
      fail($sformatf("ring packet %h %h %h did not come back", header, address, data));
      stop_run();
    end
    returned = reply;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
    logic [7:0] returned;
    ring_packet(8'h80, address, data, returned);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] data);
    ring_packet(8'h00, address, 8'h00, data);
  endtask

  task automatic wait_status(input logic [7:0] mask, input logic [7:0] value, input string what);
    logic [7:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      ring_read(8'h02, status);
      if ((^status) === 1'bx) begin
        fail($sformatf("STATUS unknown (%b) while waiting for %s", status, what));
        stop_run();
      end
      if ((status & mask) == value) return;
    end
    fail($sformatf("STATUS never showed %s", what));
    stop_run();
  endtask

  // Drop and refusal counts of both beamlets, which every core reset clears.
  task automatic check_counts(input string when);
    logic [7:0] count;
    for (int address = 4; address < 8; address++) begin
      ring_read(8'(address), count);
      if ((^count) === 1'bx)
        fail($sformatf("count register %02x unknown %s: %b", 8'(address), when, count));
      else if (count != 8'd0)
        fail($sformatf("count register %02x reads %0d %s, expected 0", 8'(address), count, when));
    end
  endtask

  // PIXELS
  function automatic logic [7:0] pixel(input int beamlet, input int x);
    return 8'((x * 37 + beamlet * 91) ^ (x >> 5));
  endfunction

  task automatic send_row;
    for (int x = 0; x < ROW_PIXELS; x++) begin
      @(posedge clk);
      #(INPUT_DELAY);
      pix0_tvalid = 1'b1;
      pix0_tdata = pixel(0, x);
      pix0_tuser = x == 0;
      pix0_tlast = x == ROW_PIXELS - 1;
      pix1_tvalid = 1'b1;
      pix1_tdata = pixel(1, x);
      pix1_tuser = x == 0;
      pix1_tlast = x == ROW_PIXELS - 1;
    end
    @(posedge clk);
    #(INPUT_DELAY);
    {pix0_tvalid, pix0_tdata, pix0_tuser, pix0_tlast} = '0;
    {pix1_tvalid, pix1_tdata, pix1_tuser, pix1_tlast} = '0;
  endtask

  // SEQUENCE
  initial begin
    {pix0_tvalid, pix0_tdata, pix0_tuser, pix0_tlast} = '0;
    {pix1_tvalid, pix1_tdata, pix1_tuser, pix1_tlast} = '0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Both resets at their minimum lengths
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clk_edges_since_fall = 0;
    ring_reset_seen = 1'b1;
    fork
      begin
        #(CORE_RESET_CYCLES * CLK_PERIOD);
        rst_n = 1'b1;
        clk_edges_since_release = 0;
      end
      begin
        #(RING_RESET_CYCLES * RING_PERIOD);
        ring_rst_n = 1'b1;
        ring_edges_since_release = 0;
      end
    join
    wait (clk_edges_since_release >= 3 && ring_edges_since_release >= 3);
    $display("%0.3f ns: both domains out of reset", $realtime);

    // Maps with a y offset in every segment, so that the row above carries weight
    ring_write(8'h0B, 8'h20);
    for (int beamlet = 0; beamlet < 2; beamlet++) begin
      for (int entry = 0; entry < 64; entry++) begin
        ring_write(8'h08, 8'((beamlet << 7) | entry));
        ring_write(8'h01, 8'h04);
        wait_status(8'h01, 8'h00, "the map write done");
      end
    end
    $display("%0.3f ns: both maps written", $realtime);
    check_counts("after reset");

    // Settings: pitch 100 pixels, equal weights
    for (int beamlet = 0; beamlet < 2; beamlet++) begin
      logic [7:0] base;
      base = 8'h10 + 8'(beamlet * 16);
      ring_write(base + 8'h0, 8'h01);
      ring_write(base + 8'h1, 8'h40);
      ring_write(base + 8'h2, 8'h06);
      ring_write(base + 8'h3, 8'h10);
      ring_write(base + 8'h4, 8'h10);
      ring_write(base + 8'h5, 8'h00);
      ring_write(base + 8'h8, 8'h80);
      ring_write(base + 8'h9, 8'h80);
    end
    ring_write(8'h01, 8'h03);
    wait_status(8'h67, 8'h60, "both sets pending in the core");
    $display("%0.3f ns: settings committed", $realtime);

    // First frame: one row on both beamlets
    send_row();
    wait (transfers[0] >= ROW_PIXELS && transfers[1] >= ROW_PIXELS || errors > 20);
    repeat (40) @(posedge clk);
    $display("%0.3f ns: rows out: beamlet 0 %0d transfers (%0d unknown), beamlet 1 %0d (%0d unknown)",
             $realtime, transfers[0], unknown_transfers[0], transfers[1], unknown_transfers[1]);
    if (transfers[0] != ROW_PIXELS || transfers[1] != ROW_PIXELS)
      fail("a beamlet did not give exactly one row");
    check_counts("after the frame");
    stop_run();
  end

  // WATCHDOG
  initial begin
    #(400_000);
    fail($sformatf("watchdog: %0d and %0d output transfers", transfers[0], transfers[1]));
    stop_run();
  end

endmodule
