// Self-checking top-level testbench of the compare slice, driven by the generated cases.
`timescale 1ns/1ps

module forssa_cce_tb;

  localparam int ROW_PIXELS = 4096;
  localparam int ROW_LATENCY = 16;
  localparam int IMAGES = 8;
  localparam int MAX_FAILS = 10;
  localparam real DRIVE_DELAY = 0.4;          // ns after clk, as from an input buffer
  localparam real RING_DELAY = 2.0;           // ns after ring_clk
  localparam real RING_PERIOD = 40.0;

  // CLOCKS AND RESETS
  real  period_ns = 7.25;
  real  ring_phase_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  int   cycle = 0;
  int   ring_cycle = 0;

  // DUT PORTS
  logic [7:0]  pix_tdata [2];
  logic        pix_tvalid [2];
  logic        pix_tlast [2];
  logic        pix_tuser [2];
  logic [15:0] dif_tdata [2];
  logic [1:0]  dif_tuser [2];
  logic        dif_tvalid [2];
  logic        dif_tlast [2];
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [8:0]  scan_out;

  // The gate-level netlists have no REF_PERIODS parameter, so the bench overrides it only in
  // builds that define BENCH_REF_PERIODS.
`ifdef BENCH_REF_PERIODS
  forssa_cce #(
    .REF_PERIODS (`BENCH_REF_PERIODS)
  ) dut (
`else
  forssa_cce dut (
`endif
    .pix0_tdata     (pix_tdata[0]),
    .pix0_tvalid    (pix_tvalid[0]),
    .pix0_tlast     (pix_tlast[0]),
    .pix0_tuser     (pix_tuser[0]),
    .dif0_tdata     (dif_tdata[0]),
    .dif0_tuser     (dif_tuser[0]),
    .dif0_tvalid    (dif_tvalid[0]),
    .dif0_tlast     (dif_tlast[0]),
    .pix1_tdata     (pix_tdata[1]),
    .pix1_tvalid    (pix_tvalid[1]),
    .pix1_tlast     (pix_tlast[1]),
    .pix1_tuser     (pix_tuser[1]),
    .dif1_tdata     (dif_tdata[1]),
    .dif1_tuser     (dif_tuser[1]),
    .dif1_tvalid    (dif_tvalid[1]),
    .dif1_tlast     (dif_tlast[1]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // RESULTS
  bit started = 1'b0;
  int reset_fall_cycle = -100;
  int reset_rise_cycle = -100;
  bit core_in_reset = 1'b1;
  int fails = 0;
  bit verbose = 1'b0;
  string test_name;

  function automatic void fail(input string text);
    if (fails >= MAX_FAILS) return;
    fails++;
    $display("BENCH FAIL: [cycle %0d] %s", cycle, text);
    if (fails >= MAX_FAILS) begin
      $display("BENCH FAIL: stopped after %0d failures", fails);
      $finish;
    end
  endfunction

  // CASE FILE
  int    ref_periods_expected;
  int    watchdog_cycles;
  string command_op [$];
  string command_text [$];
  int    command_arg [$];
  int    command_thread [$];

  // Expected rows are stored flat, in file order, with a list of row numbers per beamlet.
  int    expected_count [2];
  int    expected_rows0 [$];
  int    expected_rows1 [$];
  int    expected_tlast [$];
  int    expected_first [$];
  int    expected_cut [$];
  int    expected_group [$];
  int    expected_segment_wise [$];
  int    expected_options [$];
  int    expected_dif0 [$];
  logic [31:0] expected_hash [$];

  function automatic int row_id(input int b, input int number);
    return (b == 0) ? expected_rows0[number] : expected_rows1[number];
  endfunction

  logic [7:0]  image [IMAGES * ROW_PIXELS];

  function automatic string after_words(input string line, input int words);
    int position = 0;
    for (int w = 0; w < words; w++) begin
      while (position < line.len() && (line[position] == " ")) position++;
      while (position < line.len() && (line[position] != " ")) position++;
    end
    while (position < line.len() && line[position] == " ") position++;
    return line.substr(position, line.len() - 1);
  endfunction

  task automatic load_cases(input string path);
    int    handle;
    string line;
    string word;
    string op;
    string rest;
    int    thread;
    int    beamlet;
    int    values [16];
    int    count;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("BENCH FAIL: cannot open %s", path);
      $finish;
    end
    while ($fgets(line, handle) != 0) begin
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r"))
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line[0] == "/") continue;
      count = $sscanf(line, "%s", word);
      if (word == "V") begin
        count = $sscanf(line, "V %d %d %d %d %d", values[0], ref_periods_expected, values[2],
                        values[1], watchdog_cycles);
        ring_phase_ns = values[1] / 1000.0;
      end else if (word == "P") begin
        count = $sscanf(line, "P %d %s", thread, op);
        rest = after_words(line, 3);
        for (int i = 0; i < 10; i++) values[i] = 0;
        case (op)
          "WR", "RD":
            count = $sscanf(rest, "%h %h %h", values[0], values[1], values[2]);
          "WAITSTAT":
            count = $sscanf(rest, "%h %h %d", values[0], values[1], values[2]);
          "CMD":
            begin
              values[1] = -1;
              count = $sscanf(rest, "%h %d %d", values[0], values[1], values[2]);
            end
          "CUT":
            count = $sscanf(rest, "%h %d %d %d %d", values[0], values[1], values[2], values[3],
                            values[4]);
          "RAW":
            count = $sscanf(rest, "%d %h %h %h %h %h %h %h %h", values[0], values[1], values[2],
                            values[3], values[4], values[5], values[6], values[7], values[8]);
          "ROW":
            count = $sscanf(rest, "%d %d %h %d %d %d %d", values[0], values[1], values[2],
                            values[3], values[4], values[5], values[6]);
          "LABEL": ;
          default:
            count = $sscanf(rest, "%d %d %d %d %d", values[0], values[1], values[2], values[3],
                            values[4]);
        endcase
        command_thread.push_back(thread);
        command_op.push_back(op);
        command_text.push_back(rest);
        for (int i = 0; i < 10; i++) command_arg.push_back(values[i]);
      end else if (word == "E") begin
        count = $sscanf(line, "E %d %d %d %d %d %d %d %d %d %d %d", beamlet, values[0],
                        values[1], values[2], values[3], values[4], values[5], values[6],
                        values[7], values[8], values[9]);
        while (expected_hash.size() < expected_tlast.size() * 128)
          expected_hash.push_back(32'd0);
        if (beamlet == 0) expected_rows0.push_back(expected_tlast.size());
        else expected_rows1.push_back(expected_tlast.size());
        expected_tlast.push_back(values[0]);
        expected_first.push_back(values[1]);
        expected_cut.push_back(values[2]);
        expected_group.push_back(values[3]);
        expected_segment_wise.push_back(values[4]);
        expected_options.push_back(values[5]);
        for (int i = 0; i < 4; i++) expected_dif0.push_back(values[6 + i]);
        expected_count[beamlet]++;
      end else if (word == "H") begin
        logic [31:0] hashes [8];
        count = $sscanf(line, "H %h %h %h %h %h %h %h %h", hashes[0], hashes[1], hashes[2],
                        hashes[3], hashes[4], hashes[5], hashes[6], hashes[7]);
        for (int i = 0; i < 8; i++) expected_hash.push_back(hashes[i]);
      end
    end
    $fclose(handle);
  endtask

  function automatic int arg(input int index, input int position);
    return command_arg[index * 10 + position];
  endfunction

  // CLOCK GENERATION
  // The cycle count and the barrier release change in the same step as the edge, so every
  // process woken by the edge sees the new values.
  int arrivals = 0;
  int epoch = 0;
  int epoch_cycle = 0;
  int arrive_cycle [3];

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.25;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      cycle = cycle + 1;
      if (arrivals == 3) begin
        arrivals = 0;
        epoch = epoch + 1;
        epoch_cycle = cycle;
      end
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  bit clocks_ready = 1'b0;

  initial begin
    wait (clocks_ready);
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      ring_cycle = ring_cycle + 1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // INPUT MONITOR
  int transfers [2];
  int tlast_cycle0 [$];
  int tlast_cycle1 [$];

  function automatic int tlast_cycle(input int b, input int index);
    if (b == 0) return (index < tlast_cycle0.size()) ? tlast_cycle0[index] : -1;
    return (index < tlast_cycle1.size()) ? tlast_cycle1[index] : -1;
  endfunction

  always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (pix_tvalid[b] === 1'b1) begin
        transfers[b] = transfers[b] + 1;
        if (pix_tlast[b] === 1'b1) begin
          if (b == 0) tlast_cycle0.push_back(cycle);
          else tlast_cycle1.push_back(cycle);
        end
      end
    end
  end

  // PIXEL THREADS
  function automatic int unsigned xorshift(input int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  task automatic drive_idle(input int b);
    pix_tvalid[b] = 1'b0;
    pix_tdata[b] = 8'($urandom);
    pix_tlast[b] = 1'($urandom);
    pix_tuser[b] = 1'($urandom);
  endtask

  task automatic send_row(input int b, input int length, input int picture, input int seed,
                          input int noise, input int gap_mask, input int tuser_at,
                          input int tlast_at);
    int unsigned state = seed;
    int value;
    int gap;
    for (int i = 0; i < length; i++) begin
      state = xorshift(state);
      value = int'(image[picture * ROW_PIXELS + (i % ROW_PIXELS)]) + int'(state & noise)
              - (noise >> 1);
      if (value < 0) value = 0;
      if (value > 255) value = 255;
      #(DRIVE_DELAY);
      pix_tvalid[b] = 1'b1;
      pix_tdata[b] = 8'(value);
      pix_tuser[b] = (i == tuser_at);
      pix_tlast[b] = (i == tlast_at);
      @(posedge clk);
      gap = (gap_mask != 0 && ((state >> 16) & 15) == 0) ? int'((state >> 20) & gap_mask) : 0;
      if (gap > 0) begin
        #(DRIVE_DELAY);
        drive_idle(b);
        repeat (gap) @(posedge clk);
      end
    end
  endtask

  task automatic barrier(input int thread);
    int seen;
    #(DRIVE_DELAY);
    if (thread < 2) drive_idle(thread);
    seen = epoch;
    arrive_cycle[thread] = cycle;
    arrivals = arrivals + 1;
    wait (epoch != seen);
  endtask

  bit pixel_done [2];

  task automatic pixel_thread(input int b);
    int index;
    for (index = 0; index < command_op.size(); index++) begin
      if (command_thread[index] != b) continue;
      case (command_op[index])
        "ROW":
          send_row(b, arg(index, 0), arg(index, 1), arg(index, 2), arg(index, 3), arg(index, 4),
                   arg(index, 5), arg(index, 6));
        "IDLE":
          begin
            #(DRIVE_DELAY);
            drive_idle(b);
            repeat (arg(index, 0)) @(posedge clk);
          end
        "BARRIER":
          barrier(b);
        "LABEL":
          $display("[cycle %0d] beamlet %0d: %s", cycle, b, command_text[index]);
        "END":
          begin
            #(DRIVE_DELAY);
            drive_idle(b);
          end
        default:
          fail($sformatf("unknown command %s on beamlet %0d", command_op[index], b));
      endcase
    end
    pixel_done[b] = 1'b1;
  endtask

  // RING MONITOR
  int ring_rx_data [$];
  int ring_rx_cycle [$];

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0) begin
      ring_rx_data.delete();
      ring_rx_cycle.delete();
    end else if (ring_out_valid === 1'b1) begin
      ring_rx_data.push_back(int'(ring_out_data));
      ring_rx_cycle.push_back(ring_cycle);
    end
  end

  // RING RESET AT THE PORTS
  realtime ring_reset_fall = 0.0;

  function automatic void check_ring_out_low();
    if (started && (ring_out_valid !== 1'b0 || ring_out_data !== 8'd0))
      fail("ring_out not low during ring_rst_n");
  endfunction

  always @(negedge ring_rst_n) begin
    ring_reset_fall = $realtime;
    #0.1;
    if (ring_rst_n === 1'b0) check_ring_out_low();
  end

  always @(posedge ring_clk or posedge clk) begin
    if (ring_rst_n === 1'b0 && $realtime > ring_reset_fall + 0.05) check_ring_out_low();
  end

  // STATUS AFTER BOTH RESETS
  // Both resets clear the committed sets on both sides, and the first report after them leaves
  // the core after its own reset. Until the next commit no enable bit may read 1.
  bit sets_cleared = 1'b0;

  function automatic void check_cleared_status(input int value);
    if (sets_cleared && (value & 8'h18) != 0)
      fail($sformatf("STATUS reads %02x after both resets, with a beamlet enabled before any commit",
                     value));
  endfunction

  // RING DRIVER
  task automatic ring_send(input int bytes [4], input int count, output int first_cycle);
    if (count >= 3 && bytes[0] == 8'h80 && bytes[1] == 8'h01 && (bytes[2] & 3) != 0)
      sets_cleared = 1'b0;
    @(posedge ring_clk);
    for (int i = 0; i < count; i++) begin
      #(RING_DELAY);
      ring_in_valid = 1'b1;
      ring_in_data = 8'(bytes[i]);
      @(posedge ring_clk);
      if (i == 0) first_cycle = ring_cycle;
    end
    #(RING_DELAY);
    ring_in_valid = 1'b0;
    ring_in_data = 8'($urandom);
  endtask

  // Send a packet and check that it comes back exactly one ring cycle later, as expected.
  task automatic ring_packet(input int bytes [4], input int count, input int expected [4],
                             input int byte0_mask, output int data);
    int first_cycle;
    int timeout = 0;
    ring_rx_data.delete();
    ring_rx_cycle.delete();
    ring_send(bytes, count, first_cycle);
    while (ring_rx_data.size() < count && timeout < 20) begin
      @(posedge ring_clk);
      timeout++;
    end
    repeat (2) @(posedge ring_clk);
    data = 0;
    if (verbose) begin
      string text = "";
      for (int i = 0; i < ring_rx_data.size(); i++)
        text = {text, $sformatf(" %02x@%0d", ring_rx_data[i], ring_rx_cycle[i] - first_cycle)};
      $display("ring packet %02x %02x %02x %02x (%0d bytes):%s", bytes[0], bytes[1], bytes[2],
               bytes[3], count, text);
    end
    if (ring_rx_data.size() != count) begin
      fail($sformatf("ring packet %02x %02x: %0d bytes came back, %0d sent", bytes[0], bytes[1],
                     ring_rx_data.size(), count));
      return;
    end
    for (int i = 0; i < count; i++) begin
      int mask = (i == 0) ? byte0_mask : 8'hFF;
      if (ring_rx_cycle[i] != first_cycle + i + 1)
        fail($sformatf("ring byte %0d came back %0d ring cycles after it was sent, not 1", i,
                       ring_rx_cycle[i] - first_cycle - i));
      if (i != 2 && expected[i] >= 0 && ((ring_rx_data[i] ^ expected[i]) & mask) != 0)
        fail($sformatf("ring packet %02x %02x %02x: byte %0d came back %02x, expected %02x",
                       bytes[0], bytes[1], bytes[2], i, ring_rx_data[i], expected[i]));
      if (i == 2) data = ring_rx_data[i];
    end
  endtask

  task automatic ring_write(input int address, input int value);
    int data;
    ring_packet('{8'h80, address, value, 0}, 3, '{8'hC0, address, value, 0}, 8'hFF, data);
    if (data != value) fail($sformatf("write of %02x to %02x came back with data %02x", value,
                                      address, data));
  endtask

  task automatic ring_read(input int address, output int value);
    ring_packet('{8'h00, address, 8'h00, 0}, 3, '{8'h40, address, -1, 0}, 8'hFF, value);
    if (address == 8'h02) check_cleared_status(value);
  endtask

  task automatic wait_busy_clear(input string what);
    int status;
    for (int poll = 0; poll < 300; poll++) begin
      ring_read(8'h02, status);
      if ((status & 1) == 0) return;
    end
    fail($sformatf("command busy never cleared after %s", what));
  endtask

  // RESETS

  always @(negedge rst_n) begin
    reset_fall_cycle = cycle;
    core_in_reset = 1'b1;
  end

  always @(posedge rst_n) begin
    reset_rise_cycle = cycle;
    core_in_reset = 1'b0;
  end

  // Both resets fall together and each rises after its own length.
  task automatic pulse_resets(input int kind, input int cycles);
    real core_ns;
    real ring_ns;
    core_ns = period_ns * ((cycles > 0) ? cycles : 4);
    ring_ns = RING_PERIOD * 2;
    if (kind == 2 && cycles > 0) ring_ns = RING_PERIOD * cycles;
    if (kind == 3 && core_ns > ring_ns) ring_ns = core_ns;
    if (kind == 3) sets_cleared = 1'b1;
    if (kind & 1) rst_n = 1'b0;
    if (kind & 2) ring_rst_n = 1'b0;
    if (kind == 1) begin
      #(core_ns);
      rst_n = 1'b1;
    end else if (kind == 2) begin
      #(ring_ns);
      ring_rst_n = 1'b1;
    end else if (core_ns < ring_ns) begin
      #(core_ns);
      rst_n = 1'b1;
      #(ring_ns - core_ns);
      ring_rst_n = 1'b1;
    end else begin
      #(core_ns);
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end
  endtask

  // OUTPUT CHECKER
  int  position [2];
  bit  in_row [2];
  int  pixel [2];
  int  row_hash [2];
  int  observed [2][64];
  int  choice [int];
  int  latency_seen = -1;
  bit  measuring = 1'b0;
  int  measure_count [2];
  int  measure_first [2];
  int  measure_last [2];
  int  rows_checked [2];
  int  outcomes [2];

  function automatic int dif_value(input int symbol);
    return (symbol & 32'h200) ? (symbol & 32'h3FF) - 1024 : (symbol & 32'h3FF);
  endfunction

  function automatic int fnv(input int h, input int symbol);
    return int'((32'(h) ^ 32'(symbol)) * 32'h01000193);
  endfunction

  // Rows that the model marks with this reset's number may be complete, cut or missing.
  int core_resets = 0;

  function automatic void skip_cut_rows(input int b);
    while (position[b] < expected_count[b]
           && expected_cut[row_id(b, position[b])] == core_resets)
      position[b]++;
  endfunction

  always @(negedge rst_n) begin
    if (started) begin
      core_resets++;
      for (int b = 0; b < 2; b++) begin
        if (in_row[b]) begin
          if (expected_cut[row_id(b, position[b])] != core_resets)
            fail($sformatf("beamlet %0d: row %0d cut by rst_n at pixel %0d", b, position[b],
                           pixel[b]));
          position[b]++;
          in_row[b] = 1'b0;
        end
        skip_cut_rows(b);
      end
    end
  end

  function automatic string first_row_note(input int b, input int entry);
    string note;
    note = "";
    if (expected_first[row_id(b, entry)] != 0) note = ", first row";
    return note;
  endfunction

  function automatic void check_segment(input int b, input int segment);
    int entry = position[b];
    int options = expected_options[row_id(b, entry)];
    int group = expected_group[row_id(b, entry)];
    int key = group * 64 + (expected_segment_wise[row_id(b, entry)] ? segment : 0);
    bit match [2];
    for (int o = 0; o < 2; o++)
      match[o] = (o < options) &&
                 (expected_hash[(row_id(b, entry) * 2 + o) * 64 + segment] == 32'(row_hash[b]));
    if (group != 0 && choice.exists(key)) begin
      if (!match[choice[key]]) begin
        match[0] = 1'b0;
        match[1] = 1'b0;
      end
    end else if (group != 0 && match[0] != match[1]) begin
      choice[key] = match[1] ? 1 : 0;
      outcomes[choice[key]]++;
      if (verbose)
        $display("[cycle %0d] beamlet %0d row %0d: open outcome %0d%s took the %s value", cycle,
                 b, entry, group, expected_segment_wise[row_id(b, entry)]
                 ? $sformatf(" segment %0d", segment) : "", match[1] ? "new" : "old");
    end
    if (!match[0] && !match[1]) begin
      string pixels = "";
      for (int i = 0; i < 64; i++)
        pixels = {pixels, $sformatf(" %0d%s", dif_value(observed[b][i]),
                                    (observed[b][i] & 32'h400) ? "*" : "")};
      fail($sformatf("beamlet %0d row %0d (input tlast %0d%s): pixels %0d to %0d differ from the model%s; seen:%s",
                     b, entry, expected_tlast[row_id(b, entry)],
                     first_row_note(b, entry), segment * 64,
                     segment * 64 + 63,
                     segment == 0 ? $sformatf(" (model starts %0d %0d %0d %0d)",
                                              expected_dif0[row_id(b, entry) * 4],
                                              expected_dif0[row_id(b, entry) * 4 + 1],
                                              expected_dif0[row_id(b, entry) * 4 + 2],
                                              expected_dif0[row_id(b, entry) * 4 + 3]) : "",
                     pixels));
    end
  endfunction

  always @(posedge clk) begin
    if (started) begin
      for (int b = 0; b < 2; b++) begin
        bit quiet;
        bit ignore;
        ignore = (cycle <= reset_fall_cycle + 3);
        quiet = core_in_reset || (cycle <= reset_rise_cycle + 3);
        if (ignore) begin
        end else if (quiet) begin
          if (dif_tvalid[b] !== 1'b0 || dif_tdata[b] !== 16'd0 || dif_tuser[b] !== 2'd0
              || dif_tlast[b] !== 1'b0)
            fail($sformatf("beamlet %0d: output not low during rst_n", b));
        end else if (dif_tvalid[b] !== 1'b1) begin
          if (dif_tvalid[b] !== 1'b0)
            fail($sformatf("beamlet %0d: dif_tvalid is unknown", b));
          if (dif_tdata[b] !== 16'd0 || dif_tuser[b] !== 2'd0 || dif_tlast[b] !== 1'b0)
            fail($sformatf("beamlet %0d: output ports not zero while dif_tvalid is low", b));
          if (in_row[b])
            fail($sformatf("beamlet %0d row %0d: dif_tvalid low at pixel %0d", b, position[b],
                           pixel[b]));
          in_row[b] = 1'b0;
        end else begin
          if (!in_row[b]) begin
            int entry;
            int latency;
            int index;
            entry = position[b];
            if (entry >= expected_count[b]) begin
              fail($sformatf("beamlet %0d: a row that the model does not expect", b));
              position[b]++;
            end else begin
              index = expected_tlast[row_id(b, entry)];
              latency = (tlast_cycle(b, index) >= 0) ? cycle - tlast_cycle(b, index) : -1;
              if (latency != ROW_LATENCY)
                fail($sformatf("beamlet %0d row %0d: latency %0d cycles from input tlast %0d, expected %0d",
                               b, entry, latency, index, ROW_LATENCY));
              if (latency_seen < 0) latency_seen = latency;
              else if (latency != latency_seen)
                fail($sformatf("beamlet %0d row %0d: latency %0d differs from the earlier %0d",
                               b, entry, latency, latency_seen));
              if (verbose)
                $display("[cycle %0d] beamlet %0d: output row %0d, input tlast %0d at cycle %0d",
                         cycle, b, entry, index, tlast_cycle(b, index));
              in_row[b] = 1'b1;
              pixel[b] = 0;
              row_hash[b] = 32'h811C9DC5;
            end
          end
          if (in_row[b]) begin
            int entry;
            int x;
            bit first;
            entry = position[b];
            x = pixel[b];
            first = expected_first[row_id(b, entry)] != 0;
            if (dif_tdata[b][15:10] !== {6{dif_tdata[b][9]}})
              fail($sformatf("beamlet %0d row %0d pixel %0d: dif_tdata %04x not sign-extended",
                             b, entry, x, dif_tdata[b]));
            if (dif_tlast[b] !== (x == ROW_PIXELS - 1))
              fail($sformatf("beamlet %0d row %0d: dif_tlast is %0b at pixel %0d", b, entry,
                             dif_tlast[b], x));
            if (dif_tuser[b][0] !== (x == 0 && first))
              fail($sformatf("beamlet %0d row %0d: start of frame is %0b at pixel %0d", b, entry,
                             dif_tuser[b][0], x));
            observed[b][x % 64] = {dif_tuser[b][1], dif_tdata[b][9:0]};
            row_hash[b] = fnv(row_hash[b], {dif_tuser[b][1], dif_tdata[b][9:0]});
            if (x % 64 == 63) begin
              check_segment(b, x / 64);
              row_hash[b] = 32'h811C9DC5;
            end
            pixel[b] = x + 1;
            if (x == ROW_PIXELS - 1) begin
              in_row[b] = 1'b0;
              position[b]++;
              rows_checked[b]++;
            end
          end
          if (measuring) begin
            if (measure_count[b] == 0) measure_first[b] = cycle;
            measure_last[b] = cycle;
            measure_count[b]++;
          end
        end
      end
    end
  end

  // THREADS
  // Each thread has its own initial block, because a fork here trips Verilator when it
  // splits the generated functions.
  bit control_done = 1'b0;

  initial begin
    wait (started);
    pixel_thread(0);
  end

  initial begin
    wait (started);
    pixel_thread(1);
  end

  initial begin
    wait (started);
    control_thread();
    control_done = 1'b1;
  end

  // CONTROL THREAD
  task automatic control_thread();
    int index;
    int value;
    int data;
    for (index = 0; index < command_op.size(); index++) begin
      if (command_thread[index] != 2) continue;
      case (command_op[index])
        "LABEL":
          $display("[cycle %0d] %s", cycle, command_text[index]);
        "INFO":
          begin
            ring_read(8'h00, value);
            if (value != ref_periods_expected) begin
              $display("BENCH FAIL: the expected files were made for REF_PERIODS %0d, the design reports %0d in INFO",
                       ref_periods_expected, value);
              $finish;
            end
          end
        "WR":
          ring_write(arg(index, 0), arg(index, 1));
        "RD":
          begin
            ring_read(arg(index, 0), value);
            if ((value & arg(index, 2)) != arg(index, 1))
              fail($sformatf("register %02x reads %02x, expected %02x under mask %02x",
                             arg(index, 0), value, arg(index, 1), arg(index, 2)));
          end
        "RAW":
          begin
            int count;
            int sent [4];
            int back [4];
            count = arg(index, 0);
            for (int i = 0; i < 4; i++) begin
              sent[i] = arg(index, 1 + i);
              back[i] = arg(index, 5 + i);
            end
            ring_packet(sent, count, back, (count < 3) ? 8'hBF : 8'hFF, data);
            if (count >= 3 && data != arg(index, 7))
              fail($sformatf("packet %s: byte 2 came back %02x", command_text[index], data));
          end
        "CMD":
          begin
            ring_write(8'h01, arg(index, 0));
            wait_busy_clear($sformatf("command %02x", arg(index, 0)));
            if (arg(index, 1) >= 0) check_deadline(arg(index, 1), arg(index, 2));
          end
        "WAITPIX":
          begin
            int beamlet;
            int count;
            beamlet = arg(index, 0);
            count = arg(index, 1);
            if (transfers[beamlet] >= count)
              fail($sformatf("scenario timing: control reached transfer %0d of beamlet %0d late",
                             count, beamlet));
            // the input monitor counts at the clk edge, so look just after it
            while (transfers[beamlet] < count) begin
              @(posedge clk);
              #0.001;
            end
          end
        "WAITCYC":
          repeat (arg(index, 0)) @(posedge clk);
        "WAITRING":
          repeat (arg(index, 0)) @(posedge ring_clk);
        "CHECKPIX":
          check_deadline(arg(index, 0), arg(index, 1));
        "CHECKCYC":
          if (cycle - epoch_cycle >= arg(index, 0))
            fail($sformatf("scenario timing: control step took %0d cycles, allowed %0d",
                           cycle - epoch_cycle, arg(index, 0)));
        "WAITSTAT":
          begin
            bit done = 1'b0;
            repeat (30) @(posedge ring_clk);
            for (int poll = 0; poll < arg(index, 2) && !done; poll++) begin
              ring_read(8'h02, value);
              done = ((value & arg(index, 0)) == arg(index, 1));
            end
            if (!done)
              fail($sformatf("STATUS never reached %02x under mask %02x (last %02x)",
                             arg(index, 1), arg(index, 0), value));
          end
        "RST":
          do_reset(arg(index, 0), arg(index, 1), arg(index, 2), arg(index, 3));
        "CUT":
          do_cut(arg(index, 0), arg(index, 1), arg(index, 2), arg(index, 3), arg(index, 4));
        "BARRIER":
          begin
            barrier(2);
            if (arg(index, 0) != 0 && arrive_cycle[2] > arrive_cycle[0]
                && arrive_cycle[2] > arrive_cycle[1])
              fail("scenario timing: control thread came last to a barrier");
          end
        "MEASURE":
          begin
            measuring = 1'b1;
            measure_count = '{0, 0};
          end
        "FIGURES":
          print_figures();
        "END":
          ;
        default:
          fail($sformatf("unknown control command %s", command_op[index]));
      endcase
    end
  endtask

  task automatic check_deadline(input int b, input int count);
    if (transfers[b] >= count)
      fail($sformatf("scenario timing: beamlet %0d reached transfer %0d before the control step ended",
                     b, count));
  endtask

  task automatic do_reset(input int kind, input int phase_ps, input int cycles, input int follow);
    int value;
    #(phase_ps / 1000.0);
    $display("[cycle %0d] %s%s%s asserted", cycle, (kind & 1) ? "rst_n" : "",
             (kind == 3) ? " and " : "", (kind & 2) ? "ring_rst_n" : "");
    pulse_resets(kind, cycles);
    if ((kind & 2) && follow == 0)
      repeat (3) @(posedge ring_clk);
    // A status report cut by the core reset would reach the ring side about now.
    if (kind == 3 && follow == 0)
      ring_read(8'h02, value);
    if ((kind & 2) && follow != 0) begin
      // the synchronizer releases at the second ring edge, so this packet's first byte
      // is taken at the first edge after the reset has ended
      @(posedge ring_clk);
      #(RING_DELAY);
      ring_read(8'h00, value);
      if (value != ref_periods_expected)
        fail($sformatf("read in the first ring cycle after ring_rst_n returned %02x", value));
    end
  endtask

  task automatic do_cut(input int value, input int kind, input int delay_ps, input int align,
                        input int offset_ps);
    int first_cycle;
    ring_send('{8'h80, 8'h01, value, 0}, 3, first_cycle);
    #(delay_ps / 1000.0);
    if (align != 0) begin
      @(posedge clk);
      if (offset_ps < 0) #(period_ns + offset_ps / 1000.0);
      else #(offset_ps / 1000.0);
    end
    pulse_resets(kind, 0);
    repeat (4) @(posedge ring_clk);
    wait_busy_clear("a command cut by a reset");
  endtask

  task automatic print_figures();
    int slower = 0;
    int window;
    int pixels_per_kcycle;
    measuring = 1'b0;
    for (int b = 0; b < 2; b++) begin
      window = measure_last[b] - measure_first[b] + 1;
      if (measure_count[b] == 0) begin
        fail($sformatf("beamlet %0d: no output during the measured frame", b));
        return;
      end
      pixels_per_kcycle = (measure_count[b] * 1000) / window;
      $display("beamlet %0d: %0d output transfers in %0d cycles", b, measure_count[b], window);
      if (b == 0 || pixels_per_kcycle < slower) slower = pixels_per_kcycle;
    end
    $display("FIGURE beamlet_pixels_per_kcycle %0d", slower);
    $display("FIGURE row_latency_cycles %0d", latency_seen);
    if (slower != 1000) fail($sformatf("throughput %0d pixels per 1000 cycles", slower));
  endtask

  // RUN
  initial begin
    for (int b = 0; b < 2; b++) begin
      transfers[b] = 0;
      position[b] = 0;
      in_row[b] = 1'b0;
      pixel[b] = 0;
      row_hash[b] = 0;
      measure_count[b] = 0;
      measure_first[b] = 0;
      measure_last[b] = 0;
      rows_checked[b] = 0;
      outcomes[b] = 0;
      expected_count[b] = 0;
      pixel_done[b] = 1'b0;
    end
    for (int t = 0; t < 3; t++) arrive_cycle[t] = 0;
    ref_periods_expected = 0;
    watchdog_cycles = 0;
    ring_phase_ns = 0.0;
    pix_tvalid = '{1'b0, 1'b0};
    pix_tdata = '{8'd0, 8'd0};
    pix_tlast = '{1'b0, 1'b0};
    pix_tuser = '{1'b0, 1'b0};
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    verbose = $test$plusargs("verbose");
    load_cases({"tests/cases/", test_name, ".cases"});
    $readmemh("tests/cases/images.hex", image);
    clocks_ready = 1'b1;
    $display("[cycle 0] run %s: %0d and %0d expected rows, ring phase %0.3f ns, clk %0.3f ns",
             test_name, expected_count[0], expected_count[1], ring_phase_ns, period_ns);

    repeat (10) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (20) @(posedge ring_clk);
    @(posedge clk);
    started = 1'b1;
    wait (pixel_done[0] && pixel_done[1] && control_done);

    wait_for_rows();
    if (fails == 0) begin
      $display("rows checked: beamlet 0 %0d, beamlet 1 %0d", rows_checked[0], rows_checked[1]);
      if (outcomes[0] + outcomes[1] > 0)
        $display("cut transfers: %0d landed, %0d did not", outcomes[1], outcomes[0]);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", fails);
    end
    $finish;
  end

  task automatic wait_for_rows();
    for (int waited = 0; waited < 9000; waited++) begin
      if (position[0] >= expected_count[0] && position[1] >= expected_count[1]) break;
      @(posedge clk);
    end
    for (int b = 0; b < 2; b++) begin
      if (in_row[b] || position[b] < expected_count[b])
        fail($sformatf("beamlet %0d: %0d of %0d expected rows came out", b, position[b],
                       expected_count[b]));
    end
  endtask

  // WATCHDOG
  initial begin
    wait (started);
    wait (cycle >= watchdog_cycles);
    $display("BENCH FAIL: watchdog after %0d cycles", cycle);
    $finish;
  end

endmodule
