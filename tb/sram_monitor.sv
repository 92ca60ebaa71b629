// SRAM access counts of the bench, bound to the design from outside it.

package cce_sram_count;

  localparam int BEAMLETS = 2;
  localparam int MACROS = 7;          // six row banks, then the map
  localparam int MAX_STREAMS = 13;
  localparam int MAX_REFERENCES = 7;  // test position, then each reference
  localparam int PIN_GROUPS = 5;

  // MACRO STATE AND PIN GROUPS
  // A state index is {A_MEN, A_WEN, A_REN} at the rising clock edge.
  localparam int PIN_MEN = 0;
  localparam int PIN_WEN = 1;
  localparam int PIN_REN = 2;
  localparam int PIN_ADDR = 3;
  localparam int PIN_DIN = 4;

  // STEP KINDS OF A STREAM READ
  localparam int STEP_FIRST = 0;      // first read of a lead job
  localparam int STEP_NEXT = 1;       // word w + 1 after word w
  localparam int STEP_REPEAT = 2;
  localparam int STEP_BACKWARD = 3;
  localparam int STEP_FORWARD = 4;    // a word or more skipped
  localparam int STEP_KINDS = 5;

  // ACCESS KINDS OF ONE BANK WITHIN A PAIR READ
  localparam int ACCESS_NEW = 0;
  localparam int ACCESS_HELD_WORD = 1;   // word is the first word of a pair the stream holds
  localparam int ACCESS_HELD_NEXT = 2;   // word is the second word of a pair the stream holds
  localparam int ACCESS_KINDS = 3;

  // LEAD STEP KINDS
  localparam int LEAD_FIRST = 0;
  localparam int LEAD_NEXT = 1;
  localparam int LEAD_MIRROR = 2;        // not w + 1, the reference changed sides
  localparam int LEAD_SEGMENT = 3;       // not w + 1, at pixel 0 of a segment
  localparam int LEAD_OTHER = 4;
  localparam int LEAD_KINDS = 5;

  bit     counting;
  longint cycles;
  longint edges;
  longint pixels [BEAMLETS];

  int     macro_probes [BEAMLETS][MACROS];
  bit     macro_enabled [BEAMLETS][MACROS];                  // A_MEN at the latest edge
  longint macro_edges [BEAMLETS][MACROS];
  longint macro_state [BEAMLETS][MACROS][8];
  longint macro_rise [BEAMLETS][MACROS][PIN_GROUPS][2];   // last index: A_MEN after the edge
  longint macro_fall [BEAMLETS][MACROS][PIN_GROUPS][2];

  int     stream_probes [BEAMLETS][MAX_STREAMS];
  bit     stream_pair [BEAMLETS][MAX_STREAMS];
  longint stream_reads [BEAMLETS][MAX_STREAMS][3];
  longint stream_dropped [BEAMLETS][MAX_STREAMS];
  longint stream_flushes [BEAMLETS][MAX_STREAMS];
  longint stream_steps [BEAMLETS][MAX_STREAMS][STEP_KINDS];
  longint stream_access [BEAMLETS][MAX_STREAMS][ACCESS_KINDS];
  longint stream_pops [BEAMLETS][MAX_STREAMS];
  longint stream_faults [BEAMLETS][MAX_STREAMS];
  string  stream_fault_text [BEAMLETS][MAX_STREAMS];

  int     lead_probes [BEAMLETS];
  longint lead_steps [BEAMLETS][MAX_REFERENCES][LEAD_KINDS];
  int     lead_low [BEAMLETS][MAX_REFERENCES][LEAD_KINDS];     // smallest word step of the kind
  int     lead_high [BEAMLETS][MAX_REFERENCES][LEAD_KINDS];

  // PROBE PLACES
  // Probes are bound by module, so each one finds its beamlet and unit in
  // its own instance path and stops the run if the path does not fit.
  function automatic int find(input string text, input string key);
    for (int i = 0; i + key.len() <= text.len(); i++) begin
      if (text.substr(i, i + key.len() - 1) == key) return i;
    end
    return -1;
  endfunction

  function automatic int number_after(input string text, input string key);
    int position;
    int value;
    position = find(text, key);
    if (position < 0) return -1;
    position = position + key.len();
    if (position >= text.len() || text[position] < "0" || text[position] > "9") return -1;
    value = 0;
    while (position < text.len() && text[position] >= "0" && text[position] <= "9") begin
      value = value * 10 + (text[position] - "0");
      position++;
    end
    return value;
  endfunction

  function automatic int beamlet_of(input string path);
    int beamlet;
    beamlet = number_after(path, "u_beamlet");
    if (beamlet < 0 || beamlet >= BEAMLETS) $fatal(1, "SRAM monitor: no beamlet in probe path %s", path);
    return beamlet;
  endfunction

  function automatic string macro_name(input int macro);
    string parity;
    if (macro == MACROS - 1) return "map";
    parity = "even";
    if (macro % 2) parity = "odd";
    return $sformatf("slot%0d_%s", macro / 2, parity);
  endfunction

  // TEXT
  // String literals of different lengths in a conditional operator are
  // padded with zero bytes, so a choice between strings goes through here.
  function automatic string choose(input bit condition, input string chosen, input string other);
    if (condition) return chosen;
    return other;
  endfunction

  // Names are padded here, because a left-justify flag in a format stays
  // set for the rest of that format in this simulator.
  function automatic string pad(input string text, input int width);
    string padded;
    padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

endpackage

// MACRO PROBE
// Samples the macro's own pins at its clock, as the macro does.
module cce_sram_probe #(
  parameter int ADDRESS_BITS = 8
) (
  input logic                    clk,
  input logic                    men,
  input logic                    wen,
  input logic                    ren,
  input logic [ADDRESS_BITS-1:0] addr,
  input logic [63:0]             data
);

  import cce_sram_count::*;

  int                    beamlet;
  int                    macro;
  bit                    sampled;
  logic [2:0]            last_enables;
  logic [ADDRESS_BITS-1:0] last_addr;
  logic [63:0]           last_data;

  initial begin
    string path;
    int    slot;
    path = $sformatf("%m");
    beamlet = beamlet_of(path);
    slot = number_after(path, "u_bank_s");
    if (slot >= 0 && slot < 3 && find(path, "_even.") >= 0) begin
      macro = 2 * slot;
    end else if (slot >= 0 && slot < 3 && find(path, "_odd.") >= 0) begin
      macro = 2 * slot + 1;
    end else if (find(path, ".u_map.") >= 0) begin
      macro = MACROS - 1;
    end else begin
      $fatal(1, "SRAM monitor: no bank or map in probe path %s", path);
    end
    macro_probes[beamlet][macro]++;
    sampled = 1'b0;
  end

  function automatic void add_toggles(input int group, input logic [63:0] old_value, input logic [63:0] new_value,
                                      input logic enable);
    macro_rise[beamlet][macro][group][enable] += $countones(~old_value & new_value);
    macro_fall[beamlet][macro][group][enable] += $countones(old_value & ~new_value);
  endfunction

  always @(posedge clk) begin
    if (counting) begin
      macro_edges[beamlet][macro]++;
      macro_state[beamlet][macro][{men, wen, ren}]++;
      macro_enabled[beamlet][macro] = men;

      // Toggles are counted between edges, so a pin that returns before
      // the next edge is not seen. The Liberty state is A_MEN after the edge.
      if (sampled) begin
        add_toggles(PIN_MEN, 64'(last_enables[2]), 64'(men), men);
        add_toggles(PIN_WEN, 64'(last_enables[1]), 64'(wen), men);
        add_toggles(PIN_REN, 64'(last_enables[0]), 64'(ren), men);
        add_toggles(PIN_ADDR, 64'(last_addr), 64'(addr), men);
        add_toggles(PIN_DIN, last_data, data, men);
      end
      last_enables = {men, wen, ren};
      last_addr = addr;
      last_data = data;
      sampled = 1'b1;
    end
  end

endmodule

// STREAM PROBE
// Follows the pairs that one fetch stream holds (reads in flight, FIFO
// entries and window) and classes each read against them.
module cce_stream_probe #(
  parameter bit PIXEL_PAIR = 1'b1
) (
  input logic       clk,
  input logic       rst,
  input logic       granted,
  input logic [2:0] request,
  input logic [7:0] odd_address,
  input logic       word_parity,
  input logic       request_job,
  input logic       job_flush,
  input logic       job_tag,
  input logic       pop,
  input logic [8:0] lag_word
);

  import cce_sram_count::*;

  typedef struct {
    int slot;
    int word;
    bit job;
  } pair_t;

  int    beamlet;
  int    stream;
  pair_t held [$];     // granted pairs not yet in the window, oldest first
  pair_t window;
  bit    window_valid;
  bit    have_last;
  int    last_word;
  bit    last_job;

  initial begin
    string path;
    path = $sformatf("%m");
    beamlet = beamlet_of(path);
    stream = number_after(path, "g_stream[");
    if (stream < 0 || stream >= MAX_STREAMS) $fatal(1, "SRAM monitor: no stream in probe path %s", path);
    stream_probes[beamlet][stream]++;
    stream_pair[beamlet][stream] = PIXEL_PAIR;
    window_valid = 1'b0;
    have_last = 1'b0;
  end

  function automatic void fault(input string text);
    if (stream_faults[beamlet][stream] == 0) stream_fault_text[beamlet][stream] = text;
    stream_faults[beamlet][stream]++;
  endfunction

  function automatic int access_kind(input int slot, input int word);
    int kind;
    kind = ACCESS_NEW;
    for (int i = 0; i <= held.size(); i++) begin
      pair_t pair;
      if (i == held.size()) begin
        if (!window_valid) break;
        pair = window;
      end else begin
        pair = held[i];
      end
      if (pair.slot == slot && pair.word == word) return ACCESS_HELD_WORD;
      if (pair.slot == slot && (pair.word + 1) % 512 == word) kind = ACCESS_HELD_NEXT;
    end
    return kind;
  endfunction

  // A read granted in a reset cycle still reaches the macro, so reads are
  // counted before the reset clears the pairs held.
  always @(posedge clk) begin
    if (counting) begin
      int    slot;
      int    word;
      int    first_kind;
      int    second_kind;
      bit    dropped;
      pair_t pair;

      // READ AT THIS EDGE
      slot = -1;
      word = {odd_address, word_parity};
      dropped = job_flush && request_job == job_tag;
      if (granted) begin
        case (request)
          3'b001: slot = 0;
          3'b010: slot = 1;
          3'b100: slot = 2;
          default: fault($sformatf("grant with request %b", request));
        endcase
      end
      if (slot >= 0) begin
        stream_reads[beamlet][stream][slot]++;
        if (dropped) stream_dropped[beamlet][stream]++;
        if (!have_last || request_job != last_job) begin
          stream_steps[beamlet][stream][STEP_FIRST]++;
        end else if (word == last_word + 1) begin
          stream_steps[beamlet][stream][STEP_NEXT]++;
        end else if (word == last_word) begin
          stream_steps[beamlet][stream][STEP_REPEAT]++;
        end else if (word < last_word) begin
          stream_steps[beamlet][stream][STEP_BACKWARD]++;
        end else begin
          stream_steps[beamlet][stream][STEP_FORWARD]++;
        end
        have_last = 1'b1;
        last_word = word;
        last_job = request_job;
        first_kind = access_kind(slot, word);
        second_kind = access_kind(slot, (word + 1) % 512);
        stream_access[beamlet][stream][first_kind]++;
        stream_access[beamlet][stream][second_kind]++;
      end

      // HELD PAIRS AFTER THIS EDGE
      // A flush drops the flushed job's reads in flight and FIFO entries.
      if (job_flush) begin
        stream_flushes[beamlet][stream]++;
        for (int i = held.size() - 1; i >= 0; i--) begin
          if (held[i].job == job_tag) held.delete(i);
        end
      end
      if (pop) begin
        stream_pops[beamlet][stream]++;
        if (held.size() == 0) begin
          fault("pop with no pair held");
        end else begin
          pair = held.pop_front();
          if (pair.word != int'(lag_word))
            fault($sformatf("window took word %0d where the lag needs word %0d", pair.word, lag_word));
          window = pair;
          window_valid = 1'b1;
        end
      end
      if (slot >= 0 && !dropped) begin
        pair.slot = slot;
        pair.word = word;
        pair.job = request_job;
        held.push_back(pair);
      end
      if (held.size() > 3) fault($sformatf("%0d pairs in flight and in the FIFO", held.size()));
    end
    if (rst) begin
      held.delete();
      window_valid = 1'b0;
      have_last = 1'b0;
    end
  end

endmodule

// LEAD PROBE
// Classes each word change of the lead positions, per reference, by where
// in the row it falls.
module cce_lead_probe #(
  parameter int REF_PERIODS = 2
) (
  input logic                         clk,
  input logic                         rst,
  input logic                         lead_step,
  input logic [11:0]                  lead_x,
  input logic [REF_PERIODS:0]         lead_need,
  input logic [REF_PERIODS-1:0][11:0] lead_xi
);

  import cce_sram_count::*;

  int beamlet;
  int last_word [REF_PERIODS + 1];
  bit last_mirrored [REF_PERIODS + 1];

  initial begin
    beamlet = beamlet_of($sformatf("%m"));
    lead_probes[beamlet]++;
    for (int p = 0; p <= REF_PERIODS; p++) begin
      for (int kind = 0; kind < LEAD_KINDS; kind++) begin
        lead_low[beamlet][p][kind] = 512;
        lead_high[beamlet][p][kind] = -512;
      end
    end
  end

  always @(posedge clk) begin
    if (counting && !rst && lead_step) begin
      for (int p = 0; p <= REF_PERIODS; p++) begin
        if (lead_need[p]) begin
          int word;
          int kind;
          bit mirrored;

          // Reference j lies ahead for even j and behind for odd j, unless
          // it is mirrored to the other side of the pixel.
          mirrored = 1'b0;
          if (p > 0 && (p - 1) % 2 == 0) mirrored = lead_xi[p - 1] < lead_x;
          if (p > 0 && (p - 1) % 2 == 1) mirrored = lead_xi[p - 1] > lead_x;
          word = (p == 0) ? int'(lead_x[11:3]) : int'(lead_xi[p - 1][11:3]);
          if (lead_x == 12'd0) kind = LEAD_FIRST;
          else if (word == last_word[p] + 1) kind = LEAD_NEXT;
          else if (mirrored != last_mirrored[p]) kind = LEAD_MIRROR;
          else if (lead_x[5:0] == 6'd0) kind = LEAD_SEGMENT;
          else kind = LEAD_OTHER;
          last_mirrored[p] = mirrored;
          lead_steps[beamlet][p][kind]++;
          if (kind != LEAD_FIRST) begin
            if (word - last_word[p] < lead_low[beamlet][p][kind]) lead_low[beamlet][p][kind] = word - last_word[p];
            if (word - last_word[p] > lead_high[beamlet][p][kind]) lead_high[beamlet][p][kind] = word - last_word[p];
          end
          last_word[p] = word;
        end
      end
    end
  end

endmodule

// REPORT
// Counts cycles from the first falling edge with rst_n released, checks that
// every probe is in place and that the counts agree, and writes the tables.
module cce_sram_report #(
  parameter int REF_PERIODS = 2
) (
  input logic clk,
  input logic rst_n,
  input logic dif0_tvalid,
  input logic dif1_tvalid
);

  import cce_sram_count::*;

  localparam int STREAMS = 2 * REF_PERIODS + 1;

  string output_base;
  string test_name;
  real   period_ns;

  initial begin
    if (!$value$plusargs("sram_report=%s", output_base))
      $fatal(1, "SRAM monitor: +sram_report=PATH is needed, the tables go to PATH.txt and PATH.json");
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.25;
    if (STREAMS > MAX_STREAMS) $fatal(1, "SRAM monitor: %0d streams, at most %0d", STREAMS, MAX_STREAMS);
    counting = 1'b0;
  end

  longint core_resets;

  always @(negedge clk) begin
    if (rst_n) counting = 1'b1;
  end

  always @(negedge rst_n) begin
    if (counting) core_resets++;
  end

  always @(posedge clk) begin
    edges++;
    if (counting) begin
      cycles++;
      pixels[0] += longint'(dif0_tvalid);
      pixels[1] += longint'(dif1_tvalid);
    end
  end

  // WHOLE-BEAMLET IDLE CYCLES
  // Every probe has sampled its edge by the falling edge that follows. The
  // run ends at a rising edge, so the final block takes the last one.
  longint idle_checked;
  longint beamlet_idle [BEAMLETS];
  longint slice_idle;

  task automatic count_idle();
    bit slice_enabled;
    slice_enabled = 1'b0;
    for (int b = 0; b < BEAMLETS; b++) begin
      bit enabled;
      enabled = 1'b0;
      for (int m = 0; m < MACROS; m++) enabled = enabled || macro_enabled[b][m];
      if (!enabled) beamlet_idle[b]++;
      slice_enabled = slice_enabled || enabled;
    end
    if (!slice_enabled) slice_idle++;
    idle_checked++;
  endtask

  always @(negedge clk) begin
    if (idle_checked < cycles) count_idle();
  end

  // CHECKS
  int failures;

  function automatic void failure(input string text);
    failures++;
    $display("SRAM MONITOR FAIL: %s", text);
  endfunction

  function automatic longint reads_of(input int b, input int m);
    return macro_state[b][m][3'b101];
  endfunction

  function automatic longint writes_of(input int b, input int m);
    return macro_state[b][m][3'b110];
  endfunction

  function automatic longint enabled_idle_of(input int b, input int m);
    return macro_state[b][m][3'b100];
  endfunction

  function automatic longint deselected_of(input int b, input int m);
    return macro_state[b][m][0] + macro_state[b][m][1] + macro_state[b][m][2] + macro_state[b][m][3];
  endfunction

  function automatic longint stream_total(input int b, input int s);
    return stream_reads[b][s][0] + stream_reads[b][s][1] + stream_reads[b][s][2];
  endfunction

  function automatic longint reference_loads(input int b, input int p);
    longint total;
    total = 0;
    for (int kind = 0; kind < LEAD_KINDS; kind++) total += lead_steps[b][p][kind];
    return total;
  endfunction

  function automatic void check();
    for (int b = 0; b < BEAMLETS; b++) begin
      if (lead_probes[b] != 1) failure($sformatf("beamlet %0d has %0d lead probes", b, lead_probes[b]));
      for (int m = 0; m < MACROS; m++) begin
        longint states;
        if (macro_probes[b][m] != 1)
          failure($sformatf("beamlet %0d %s has %0d probes", b, macro_name(m), macro_probes[b][m]));
        states = 0;
        for (int state = 0; state < 8; state++) states += macro_state[b][m][state];
        if (states != cycles || macro_edges[b][m] != cycles)
          failure($sformatf("beamlet %0d %s: %0d states at %0d clock edges in %0d cycles", b, macro_name(m),
                            states, macro_edges[b][m], cycles));
      end

      // Every read is a pair read on both banks of a slot, so each bank's
      // reads must equal the grants of all streams on that slot.
      for (int k = 0; k < 3; k++) begin
        longint granted;
        granted = 0;
        for (int s = 0; s < STREAMS; s++) granted += stream_reads[b][s][k];
        if (macro_state[b][2 * k][3'b101] != granted || macro_state[b][2 * k + 1][3'b101] != granted)
          failure($sformatf("beamlet %0d slot %0d: %0d and %0d bank reads for %0d stream grants", b, k,
                            macro_state[b][2 * k][3'b101], macro_state[b][2 * k + 1][3'b101], granted));
      end

      for (int s = 0; s < MAX_STREAMS; s++) begin
        longint steps;
        longint accesses;
        if (s < STREAMS && stream_probes[b][s] != 1)
          failure($sformatf("beamlet %0d stream %0d has %0d probes", b, s, stream_probes[b][s]));
        if (s >= STREAMS && stream_probes[b][s] != 0)
          failure($sformatf("beamlet %0d stream %0d is beyond REF_PERIODS = %0d", b, s, REF_PERIODS));
        if (stream_faults[b][s] != 0)
          failure($sformatf("beamlet %0d stream %0d: %0d faults, the first: %s", b, s, stream_faults[b][s],
                            stream_fault_text[b][s]));
        steps = 0;
        for (int kind = 0; kind < STEP_KINDS; kind++) steps += stream_steps[b][s][kind];
        accesses = 0;
        for (int kind = 0; kind < ACCESS_KINDS; kind++) accesses += stream_access[b][s][kind];
        if (steps != stream_total(b, s) || accesses != 2 * stream_total(b, s))
          failure($sformatf("beamlet %0d stream %0d: %0d steps and %0d accesses for %0d reads", b, s, steps,
                            accesses, stream_total(b, s)));
      end

      // Without a flush or a core reset every lead load becomes exactly one
      // read of each stream of that reference.
      for (int s = 0; s < STREAMS; s++) begin
        int p;
        p = (s == 0) ? 0 : (s - 1) / 2 + 1;
        if (core_resets == 0 && stream_flushes[b][s] == 0 && stream_total(b, s) != reference_loads(b, p))
          failure($sformatf("beamlet %0d stream %0d: %0d reads for %0d lead loads", b, s, stream_total(b, s),
                            reference_loads(b, p)));
      end
    end
    if (cycles == 0) failure("no cycle counted");
    if (idle_checked != cycles) failure($sformatf("idle cycles checked at %0d of %0d edges", idle_checked, cycles));
  endfunction

  // TABLES
  function automatic string stream_role(input int s);
    string row;
    if (s == 0) return "test";
    row = "upper";
    if (s % 2) row = "lower";
    return $sformatf("ref%0d_%s", (s - 1) / 2, row);
  endfunction

  function automatic string position_name(input int p);
    if (p == 0) return "test";
    return $sformatf("ref%0d", p - 1);
  endfunction

  function automatic string per_kcycle(input longint count);
    return $sformatf("%9.2f", 1000.0 * real'(count) / real'(cycles));
  endfunction

  function automatic string per_kpixel(input longint count, input int b);
    return $sformatf("%9.2f", 1000.0 * real'(count) / real'(pixels[b]));
  endfunction

  task automatic write_text(input int handle);
    $fdisplay(handle, "SRAM accesses, run %s at %0.2f ns, REF_PERIODS %0d, %0d cycles counted (%0d clock edges)",
              test_name, period_ns, REF_PERIODS, cycles, edges);
    $fdisplay(handle, "%0d cycles with all fourteen macros deselected, %0d core resets after the first", slice_idle,
              core_resets);
    for (int b = 0; b < BEAMLETS; b++) begin
      $fdisplay(handle, "");
      $fdisplay(handle, "beamlet %0d: %0d output pixels, %0d cycles with all its seven macros deselected", b, pixels[b],
                beamlet_idle[b]);
      $fdisplay(handle, "");
      $fdisplay(handle, "%s %9s %9s %9s %9s %9s | per 1000 cycles: %9s %9s %9s %9s | per 1000 pixels: %9s %9s",
                pad("macro", 11), "reads", "writes", "en. idle", "read+wr", "deselect", "reads", "writes", "en. idle",
                "deselect", "reads", "writes");
      for (int m = 0; m < MACROS; m++) begin
        $fdisplay(handle, "%s %9d %9d %9d %9d %9d |                  %s %s %s %s |                  %s %s",
                  pad(macro_name(m), 11), reads_of(b, m), writes_of(b, m), enabled_idle_of(b, m),
                  macro_state[b][m][3'b111], deselected_of(b, m), per_kcycle(reads_of(b, m)),
                  per_kcycle(writes_of(b, m)), per_kcycle(enabled_idle_of(b, m)), per_kcycle(deselected_of(b, m)),
                  per_kpixel(reads_of(b, m), b), per_kpixel(writes_of(b, m), b));
      end
      $fdisplay(handle, "");
      $fdisplay(handle, "%s %8s %9s %9s %7s %7s %7s %7s %7s %7s %7s %7s %8s %8s %8s %9s",
                pad("stream", 11), "reads", "per kcyc", "per kpix", "slot0", "slot1", "slot2", "first", "next", "repeat", "back",
                "skip", "new", "held w", "held w+1", "dropped");
      for (int s = 0; s < STREAMS; s++) begin
        $fdisplay(handle, "%s %8d %s %s %7d %7d %7d %7d %7d %7d %7d %7d %8d %8d %8d %9d", pad(stream_role(s), 11),
                  stream_total(b, s), per_kcycle(stream_total(b, s)), per_kpixel(stream_total(b, s), b),
                  stream_reads[b][s][0],
                  stream_reads[b][s][1], stream_reads[b][s][2], stream_steps[b][s][STEP_FIRST],
                  stream_steps[b][s][STEP_NEXT], stream_steps[b][s][STEP_REPEAT],
                  stream_steps[b][s][STEP_BACKWARD], stream_steps[b][s][STEP_FORWARD],
                  stream_access[b][s][ACCESS_NEW], stream_access[b][s][ACCESS_HELD_WORD],
                  stream_access[b][s][ACCESS_HELD_NEXT], stream_dropped[b][s]);
      end
      $fdisplay(handle, "");
      $fdisplay(handle, "%s %8s %8s %8s %8s %8s %8s   %s", pad("position", 11), "loads", "first", "next", "mirror",
                "segment", "other", "word steps: mirror, segment, other");
      for (int p = 0; p <= REF_PERIODS; p++) begin
        string range;
        range = "";
        for (int kind = LEAD_MIRROR; kind <= LEAD_OTHER; kind++) begin
          if (lead_steps[b][p][kind] > 0)
            range = {range, $sformatf("%0d to %0d", lead_low[b][p][kind], lead_high[b][p][kind])};
          else
            range = {range, "none"};
          if (kind != LEAD_OTHER) range = {range, ", "};
        end
        $fdisplay(handle, "%s %8d %8d %8d %8d %8d %8d   %s", pad(position_name(p), 11), reference_loads(b, p),
                  lead_steps[b][p][LEAD_FIRST], lead_steps[b][p][LEAD_NEXT], lead_steps[b][p][LEAD_MIRROR],
                  lead_steps[b][p][LEAD_SEGMENT], lead_steps[b][p][LEAD_OTHER], range);
      end
    end
  endtask

  function automatic string json_list(input longint values [], input int count);
    string text;
    text = "[";
    for (int i = 0; i < count; i++) text = {text, $sformatf("%s%0d", choose(i == 0, "", ", "), values[i])};
    return {text, "]"};
  endfunction

  task automatic write_json(input int handle);
    string pins [PIN_GROUPS];
    pins = '{"A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN"};
    $fdisplay(handle, "{");
    $fdisplay(handle, "  \"test\": \"%s\",", test_name);
    $fdisplay(handle, "  \"period_ns\": %0.4f,", period_ns);
    $fdisplay(handle, "  \"ref_periods\": %0d,", REF_PERIODS);
    $fdisplay(handle, "  \"cycles\": %0d,", cycles);
    $fdisplay(handle, "  \"clock_edges\": %0d,", edges);
    $fdisplay(handle, "  \"slice_idle_cycles\": %0d,", slice_idle);
    $fdisplay(handle, "  \"core_resets\": %0d,", core_resets);
    $fdisplay(handle, "  \"pass\": %s,", choose(failures == 0, "true", "false"));
    $fdisplay(handle, "  \"beamlets\": [");
    for (int b = 0; b < BEAMLETS; b++) begin
      $fdisplay(handle, "    {");
      $fdisplay(handle, "      \"beamlet\": %0d,", b);
      $fdisplay(handle, "      \"output_pixels\": %0d,", pixels[b]);
      $fdisplay(handle, "      \"idle_cycles\": %0d,", beamlet_idle[b]);
      $fdisplay(handle, "      \"macros\": [");
      for (int m = 0; m < MACROS; m++) begin
        $fdisplay(handle, "        {");
        $fdisplay(handle, "          \"name\": \"%s\",", macro_name(m));
        $fdisplay(handle, "          \"cell\": \"%s\",", choose(m == MACROS - 1,
                  "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"));
        $fdisplay(handle, "          \"reads\": %0d,", reads_of(b, m));
        $fdisplay(handle, "          \"writes\": %0d,", writes_of(b, m));
        $fdisplay(handle, "          \"enabled_idle\": %0d,", enabled_idle_of(b, m));
        $fdisplay(handle, "          \"deselected\": %0d,", deselected_of(b, m));
        $fdisplay(handle, "          \"states\": [");
        for (int state = 0; state < 8; state++) begin
          $fdisplay(handle, "            {\"A_MEN\": %0d, \"A_WEN\": %0d, \"A_REN\": %0d, \"cycles\": %0d}%s",
                    state[2], state[1], state[0], macro_state[b][m][state], choose(state == 7, "", ","));
        end
        $fdisplay(handle, "          ],");
        $fdisplay(handle, "          \"toggles\": [");
        for (int group = 0; group < PIN_GROUPS; group++) begin
          for (int enable = 0; enable < 2; enable++) begin
            $fdisplay(handle, "            {\"pin\": \"%s\", \"A_MEN\": %0d, \"rise\": %0d, \"fall\": %0d}%s",
                      pins[group], enable, macro_rise[b][m][group][enable], macro_fall[b][m][group][enable],
                      choose(group == PIN_GROUPS - 1 && enable == 1, "", ","));
          end
        end
        $fdisplay(handle, "          ]");
        $fdisplay(handle, "        }%s", choose(m == MACROS - 1, "", ","));
      end
      $fdisplay(handle, "      ],");
      $fdisplay(handle, "      \"streams\": [");
      for (int s = 0; s < STREAMS; s++) begin
        longint slots [] = new[3];
        longint steps [] = new[STEP_KINDS];
        longint accesses [] = new[ACCESS_KINDS];
        for (int i = 0; i < 3; i++) slots[i] = stream_reads[b][s][i];
        for (int i = 0; i < STEP_KINDS; i++) steps[i] = stream_steps[b][s][i];
        for (int i = 0; i < ACCESS_KINDS; i++) accesses[i] = stream_access[b][s][i];
        $fdisplay(handle, "        {");
        $fdisplay(handle, "          \"stream\": %0d,", s);
        $fdisplay(handle, "          \"role\": \"%s\",", stream_role(s));
        $fdisplay(handle, "          \"pixel_pair\": %s,", choose(stream_pair[b][s], "true", "false"));
        $fdisplay(handle, "          \"reads\": %0d,", stream_total(b, s));
        $fdisplay(handle, "          \"reads_by_slot\": %s,", json_list(slots, 3));
        $fdisplay(handle, "          \"dropped\": %0d,", stream_dropped[b][s]);
        $fdisplay(handle, "          \"flushes\": %0d,", stream_flushes[b][s]);
        $fdisplay(handle, "          \"pops\": %0d,", stream_pops[b][s]);
        $fdisplay(handle, "          \"steps\": {\"first\": %0d, \"next\": %0d, \"repeat\": %0d, \"backward\": %0d, \"forward\": %0d},",
                  steps[0], steps[1], steps[2], steps[3], steps[4]);
        $fdisplay(handle, "          \"accesses\": {\"new\": %0d, \"held_word\": %0d, \"held_next_word\": %0d}",
                  accesses[0], accesses[1], accesses[2]);
        $fdisplay(handle, "        }%s", choose(s == STREAMS - 1, "", ","));
      end
      $fdisplay(handle, "      ],");
      $fdisplay(handle, "      \"positions\": [");
      for (int p = 0; p <= REF_PERIODS; p++) begin
        $fdisplay(handle, "        {\"position\": \"%s\", \"loads\": %0d, \"first\": %0d, \"next\": %0d, \"mirror\": %0d, \"segment\": %0d, \"other\": %0d}%s",
                  position_name(p), reference_loads(b, p), lead_steps[b][p][LEAD_FIRST], lead_steps[b][p][LEAD_NEXT],
                  lead_steps[b][p][LEAD_MIRROR], lead_steps[b][p][LEAD_SEGMENT], lead_steps[b][p][LEAD_OTHER],
                  choose(p == REF_PERIODS, "", ","));
      end
      $fdisplay(handle, "      ]");
      $fdisplay(handle, "    }%s", choose(b == BEAMLETS - 1, "", ","));
    end
    $fdisplay(handle, "  ]");
    $fdisplay(handle, "}");
  endtask

  final begin
    int handle;
    failures = 0;
    if (idle_checked + 1 == cycles) count_idle();
    check();
    write_text(1);
    handle = $fopen({output_base, ".txt"}, "w");
    if (handle == 0) failure($sformatf("cannot write %s.txt", output_base));
    else begin
      write_text(handle);
      $fclose(handle);
    end
    handle = $fopen({output_base, ".json"}, "w");
    if (handle == 0) failure($sformatf("cannot write %s.json", output_base));
    else begin
      write_json(handle);
      $fclose(handle);
    end
    if (failures == 0) $display("SRAM MONITOR PASS");
    else $display("SRAM MONITOR FAIL: %0d checks failed", failures);
  end

endmodule

// BINDS
bind cce_sram_bank cce_sram_probe #(
  .ADDRESS_BITS (8)
) u_sram_probe (
  .clk  (u_sram.A_CLK),
  .men  (u_sram.A_MEN),
  .wen  (u_sram.A_WEN),
  .ren  (u_sram.A_REN),
  .addr (u_sram.A_ADDR),
  .data (u_sram.A_DIN)
);

bind cce_sram_map cce_sram_probe #(
  .ADDRESS_BITS (6)
) u_sram_probe (
  .clk  (u_sram.A_CLK),
  .men  (u_sram.A_MEN),
  .wen  (u_sram.A_WEN),
  .ren  (u_sram.A_REN),
  .addr (u_sram.A_ADDR),
  .data (u_sram.A_DIN)
);

bind cce_fetch_stream cce_stream_probe #(
  .PIXEL_PAIR (PIXEL_PAIR)
) u_stream_probe (
  .clk         (clk),
  .rst         (rst),
  .granted     (granted),
  .request     (request),
  .odd_address (odd_address),
  .word_parity (word_parity),
  .request_job (request_job),
  .job_flush   (job_flush),
  .job_tag     (job_tag),
  .pop         (pop),
  .lag_word    (lag_word)
);

bind cce_row_buffer cce_lead_probe #(
  .REF_PERIODS (REF_PERIODS)
) u_lead_probe (
  .clk       (clk),
  .rst       (rst),
  .lead_step (lead_step),
  .lead_x    (lead_x),
  .lead_need (lead_need),
  .lead_xi   (lead_xi)
);

bind forssa_cce cce_sram_report #(
  .REF_PERIODS (REF_PERIODS)
) u_sram_report (
  .clk         (clk),
  .rst_n       (rst_n),
  .dif0_tvalid (dif0_tvalid),
  .dif1_tvalid (dif1_tvalid)
);
