// Fetch stream of one row of one reference, or of the test pixel.
module cce_fetch_stream
  import cce_pkg::*;
#(
  parameter bit PIXEL_PAIR = 1'b1,  // 0 for the test stream, which takes one pixel
  parameter int FIFO_DEPTH = 3      // pairs, reads in flight included
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // LEAD SIDE
  input  logic             lead_need,    // new word at the presented pixel, or pixel 0
  input  logic [8:0]       lead_word,
  input  logic             lead_step,
  output logic             lead_ready,
  input  logic [2:0]       job_slot,     // one-hot
  input  logic             job_tag,
  input  logic             flush_next,   // job_flush one cycle ahead
  input  logic             fill_open,    // filling row one cycle ahead
  input  logic [1:0]       fill_slot,
  input  logic [8:0]       fill_pairs,

  // BANK REQUEST AND READ DATA
  output logic [2:0]       request,      // one-hot slot, zero when idle
  output logic [7:0]       even_address,
  output logic [7:0]       odd_address,
  output logic             word_parity,
  input  logic             granted,
  input  logic [2:0][71:0] slot_pair,

  // LAG SIDE
  input  logic             lag_valid,
  input  logic             lag_first,
  input  logic [8:0]       lag_word,
  input  logic [2:0]       lag_offset,
  output logic [7:0]       left_pixel,
  output logic [7:0]       right_pixel,
  output logic             idle
);

  localparam int WIDTH = PIXEL_PAIR ? 72 : 64;
  localparam int LIST_DEPTH = 3;
  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);
  localparam int LEVEL_BITS = $clog2(FIFO_DEPTH + 1);
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 4);

  logic                   job_flush;
  logic [2:0]             filling_slot;  // one-hot, zero when no row fills
  logic [8:0]             readable;      // pairs below this word address are written
  logic                   fill_gate;     // this stream reads the filling slot
  logic [8:0]             staged_word;
  logic                   written;
  logic                   load;
  logic [COUNT_BITS-1:0]  allocated;
  logic                   request_job;
  logic                   data_room;
  logic                   head_open;
  logic                   head_keep;

  logic                   staged;        // word stepped in the previous cycle
  logic [2:0]             staged_slot;
  logic                   staged_job;
  logic                   list_write;

  logic [LIST_DEPTH-1:0][8:0]  list_word;
  logic [LIST_DEPTH-1:0][2:0]  list_slot;
  logic [LIST_DEPTH-1:0]       list_job;
  logic [1:0]                  list_read;
  logic [1:0]                  list_write_pointer;
  logic [1:0]                  list_count;
  logic [1:0]                  list_read_next;
  logic [1:0]                  list_write_next;
  logic [1:0]                  list_count_next;
  logic                        list_empty;
  logic [1:0]                  kept;          // entries that a flush leaves
  logic                        flushed_after_kept;

  logic                   head_valid;
  logic                   take;
  logic [8:0]             head_word;
  logic [2:0]             head_slot;
  logic                   head_job;
  logic [2:0]             request_next;
  logic                   request_job_next;

  logic                   sram_valid;    // read at the macro
  logic                   sram_job;
  logic [2:0]             sram_slot;
  logic                   bank_valid;    // read data in the bank register
  logic                   bank_job;
  logic [2:0]             bank_slot;
  logic [WIDTH-1:0]       pair_data;
  logic                   push;

  logic [FIFO_DEPTH-1:0][WIDTH-1:0] entry_data;
  logic [FIFO_DEPTH-1:0]  entry_valid;
  logic [FIFO_DEPTH-1:0]  entry_job;
  logic [FIFO_DEPTH-1:0]  entry_load;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [LEVEL_BITS-1:0]  level;

  logic [8:0]             last_lag_word;
  logic                   pop;
  logic [WIDTH-1:0]       window;
  logic [2:0]             offset;

  // LOCAL COPIES
  // The flush and the filling row are loaded from next-state values, so
  // each stream holds exactly the current ones in flops of its own.
  always_ff @(posedge clk) begin
    if (rst) begin
      job_flush <= 1'b0;
      filling_slot <= 3'b000;
      readable <= 9'd0;
    end else begin
      job_flush <= flush_next;
      filling_slot <= fill_open ? (3'b001 << fill_slot) : 3'b000;
      readable <= fill_pairs;
    end
  end

  assign fill_gate = |(job_slot & filling_slot);

  // LEAD ACCEPTANCE
  // The lead waits only for a free place in the word list and for written
  // words, never for FIFO room or the arbiter: it cannot gain on the lag
  // within a row, so a cycle lost there is lost for the rest of the frame.
  // The staged word counts as a list entry.
  assign written = !fill_gate || (lead_word < readable);
  assign lead_ready = !lead_need || ((3'(list_count) + 3'(staged) < 3'(LIST_DEPTH)) && written);
  assign load = lead_step && lead_need;

  // STAGED WORD
  // A stepped word is written into the list one cycle later. The word is
  // sampled in every cycle and used only after a step, so that the lead
  // step reaches just the staged flag and never the list.
  always_ff @(posedge clk) begin
    if (rst) begin
      staged <= 1'b0;
    end else begin
      staged <= load;
    end
  end

  always_ff @(posedge clk) begin
    staged_word <= lead_word;
    staged_slot <= job_slot;
    staged_job <= job_tag;
  end

  assign list_write = staged && !(job_flush && staged_job == job_tag);

  // WORD LIST
  // A circular buffer, so that a grant moves only the read pointer and the
  // request register, never the list entries. An empty list passes the
  // staged word straight on, and it is written and read in the same cycle.
  assign list_empty = list_count == 2'd0;
  assign head_valid = !list_empty || list_write;
  assign head_word = list_empty ? staged_word : list_word[list_read];
  assign head_slot = list_empty ? staged_slot : list_slot[list_read];
  assign head_job = list_empty ? staged_job : list_job[list_read];

  always_ff @(posedge clk) begin
    if (list_write) begin
      list_word[list_write_pointer] <= staged_word;
      list_slot[list_write_pointer] <= staged_slot;
      list_job[list_write_pointer] <= staged_job;
    end
  end

  // POINTERS
  // A flush removes the entries of the youngest job, which are always the
  // newest ones, so the write pointer is moved back behind the entries kept.
  // The entries kept are counted before the head leaves, to keep the grant
  // out of the count.
  always_comb begin
    logic [1:0]            position;
    logic [2:0]            present;
    logic [LIST_DEPTH-1:0] job_after_write;
    logic                  flushed;

    job_after_write = list_job;
    if (list_write) begin
      job_after_write[list_write_pointer] = staged_job;
    end
    present = 3'(list_count) + 3'(list_write);
    kept = 2'd0;
    flushed = 1'b0;
    flushed_after_kept = 1'b0;
    for (int i = 0; i < LIST_DEPTH; i++) begin
      position = wrap(3'(list_read) + 3'(i));
      if (3'(i) < present) begin
        if (job_after_write[position] == job_tag) begin
          flushed = 1'b1;
        end else if (flushed) begin
          flushed_after_kept = 1'b1;
        end else begin
          kept = kept + 2'd1;
        end
      end
    end
  end

  always_comb begin
    list_read_next = take ? wrap(3'(list_read) + 3'd1) : list_read;
    if (!job_flush) begin
      list_write_next = list_write ? wrap(3'(list_write_pointer) + 3'd1) : list_write_pointer;
      list_count_next = list_count + 2'(list_write) - 2'(take);
    end else if (take && kept == 2'd0) begin
      list_write_next = list_read_next;
      list_count_next = 2'd0;
    end else begin
      list_write_next = wrap(3'(list_read) + 3'(kept));
      list_count_next = kept - 2'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      list_read <= 2'd0;
      list_write_pointer <= 2'd0;
      list_count <= 2'd0;
    end else begin
      list_read <= list_read_next;
      list_write_pointer <= list_write_next;
      list_count <= list_count_next;
    end
  end

  function automatic logic [1:0] wrap(input logic [2:0] index);
    return (index >= 3'(LIST_DEPTH)) ? 2'(index - 3'(LIST_DEPTH)) : index[1:0];
  endfunction

  // REQUEST REGISTER
  // A word leaves the list for the request register only while the FIFO,
  // the reads in flight and the request register together hold fewer than
  // FIFO_DEPTH pairs. The request register keeps both bank addresses ready
  // for the arbiters.
  assign allocated = COUNT_BITS'(|request) + COUNT_BITS'(sram_valid) + COUNT_BITS'(bank_valid) + COUNT_BITS'(level);
  assign data_room = (COUNT_BITS'(granted) + COUNT_BITS'(sram_valid) + COUNT_BITS'(bank_valid) + COUNT_BITS'(level))
                     < COUNT_BITS'(FIFO_DEPTH);
  assign head_open = (!(|request) || granted) && data_room;
  assign head_keep = (|request) && !granted;
  assign take = head_open && head_valid;

  always_comb begin
    if (take) begin
      request_next = head_slot;
      request_job_next = head_job;
    end else begin
      request_next = head_keep ? request : 3'b000;
      request_job_next = request_job;
    end
    if (job_flush && request_job_next == job_tag) begin
      request_next = 3'b000;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= '0;
    end else begin
      request <= request_next;
    end
  end

  always_ff @(posedge clk) begin
    request_job <= request_job_next;
    if (take) begin
      even_address <= head_word[8:1] + {7'd0, head_word[0]};
      odd_address <= head_word[8:1];
      word_parity <= head_word[0];
    end
  end

  // READS IN FLIGHT
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_valid <= 1'b0;
      bank_valid <= 1'b0;
    end else begin
      sram_valid <= granted && !(job_flush && request_job == job_tag);
      bank_valid <= sram_valid && !(job_flush && sram_job == job_tag);
    end
  end

  always_ff @(posedge clk) begin
    sram_job <= request_job;
    sram_slot <= request;
    bank_job <= sram_job;
    bank_slot <= sram_slot;
  end

  // CROSSBAR
  always_comb begin
    pair_data = '0;
    for (int k = 0; k < 3; k++) begin
      pair_data = pair_data | (slot_pair[k][WIDTH-1:0] & {WIDTH{bank_slot[k]}});
    end
  end

  assign push = bank_valid && !(job_flush && bank_job == job_tag);

  // WORD FIFO
  // The three-entry FIFO keeps its count and table, so that the netlists
  // laid out with it stay the same.
  if (FIFO_DEPTH == 3) begin : g_table
    assign level = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]} + {1'b0, entry_valid[2]};

    always_comb begin
      case ({read_pointer, level})
        4'b00_00: write_pointer = 2'd0;
        4'b00_01: write_pointer = 2'd1;
        4'b00_10: write_pointer = 2'd2;
        4'b01_00: write_pointer = 2'd1;
        4'b01_01: write_pointer = 2'd2;
        4'b01_10: write_pointer = 2'd0;
        4'b10_00: write_pointer = 2'd2;
        4'b10_01: write_pointer = 2'd0;
        4'b10_10: write_pointer = 2'd1;
        default: write_pointer = read_pointer;
      endcase
    end
  end else begin : g_sum
    logic [POINTER_BITS:0] position;

    always_comb begin
      level = '0;
      for (int e = 0; e < FIFO_DEPTH; e++) begin
        level = level + LEVEL_BITS'(entry_valid[e]);
      end
    end

    assign position = (POINTER_BITS+1)'(read_pointer) + (POINTER_BITS+1)'(level);
    assign write_pointer = (position >= (POINTER_BITS+1)'(FIFO_DEPTH)) ? POINTER_BITS'(position - FIFO_DEPTH)
                                                                     : POINTER_BITS'(position);
  end

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    assign entry_load[e] = push && (write_pointer == e);

    cce_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= pair_data;
    end

    assign entry_data[e] = data;

    always_ff @(posedge clk) begin
      if (entry_load[e]) begin
        entry_job[e] <= bank_job;
      end
    end

    // Only the job being flushed is dropped; the row under compare stays.
    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[e] <= 1'b0;
      end else if (entry_load[e]) begin
        entry_valid[e] <= 1'b1;
      end else if (pop && read_pointer == e) begin
        entry_valid[e] <= 1'b0;
      end else if (job_flush && entry_job[e] == job_tag) begin
        entry_valid[e] <= 1'b0;
      end
    end
  end

  // WINDOW
  assign pop = lag_valid && (lag_first || (lag_word != last_lag_word));

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= 2'd0;
    end else if (pop) begin
      read_pointer <= (read_pointer == POINTER_BITS'(FIFO_DEPTH - 1)) ? '0 : read_pointer + POINTER_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (lag_valid) begin
      last_lag_word <= lag_word;
    end
  end

  logic window_clk;

  cce_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window <= entry_data[read_pointer];
  end

  // PIXEL SELECT
  always_ff @(posedge clk) begin
    offset <= lag_offset;
    left_pixel <= window[8*offset +: 8];
  end

  if (PIXEL_PAIR) begin : g_right
    always_ff @(posedge clk) begin
      right_pixel <= window[8*offset + 8 +: 8];
    end
  end else begin : g_no_right
    assign right_pixel = 8'd0;
  end

  assign idle = !(|request) && list_empty && !staged && !sram_valid && !bank_valid && !(|entry_valid);

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(pop && level == '0))
        else $error("fetch FIFO underflow at a pop");
      assert (!(push && level == LEVEL_BITS'(FIFO_DEPTH)))
        else $error("fetch FIFO overflow");
      assert (allocated <= COUNT_BITS'(FIFO_DEPTH))
        else $error("fetch stream holds more than FIFO_DEPTH pairs");
      assert (!(list_write && list_count == 2'(LIST_DEPTH)))
        else $error("word list overflow");
      assert (!(job_flush && flushed_after_kept))
        else $error("flushed words are not the newest in the word list");
    end
  end

endmodule
