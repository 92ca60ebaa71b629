// Row slots of one beamlet with their arbiters, read crossbar, fetch streams and lead control.
module cce_row_buffer #(
  parameter int REF_PERIODS = 2
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  // WRITE PORT
  input  logic                         wr_valid,
  input  logic [1:0]                   wr_slot,
  input  logic [8:0]                   wr_word,
  input  logic [63:0]                  wr_data,

  // FILLING ROW
  input  logic                         filling,
  input  logic [1:0]                   fill_slot,
  input  logic [9:0]                   fill_words,
  input  logic                         fill_next_open,
  input  logic [1:0]                   fill_next_slot,
  input  logic [8:0]                   fill_next_pairs,

  // LEAD JOB
  input  logic                         job_start,
  input  logic [1:0]                   job_lower_slot,
  input  logic [1:0]                   job_upper_slot,
  input  logic                         job_flush,
  input  logic                         job_flush_next,
  output logic                         job_busy,
  output logic                         job_waiting,

  // LEAD POSITIONS
  input  logic                         lead_valid,
  input  logic [11:0]                  lead_x,
  input  logic [REF_PERIODS:0]         lead_need,
  input  logic [REF_PERIODS-1:0][11:0] lead_xi,
  output logic                         lead_step,

  // LAG POSITIONS
  input  logic                         lag_valid,
  input  logic [11:0]                  lag_x,
  input  logic [REF_PERIODS-1:0][11:0] lag_xi,

  // WINDOW PIXELS
  output logic [7:0]                   test_pixel,
  output logic [REF_PERIODS-1:0][7:0]  lower_left,
  output logic [REF_PERIODS-1:0][7:0]  lower_right,
  output logic [REF_PERIODS-1:0][7:0]  upper_left,
  output logic [REF_PERIODS-1:0][7:0]  upper_right,
  output logic                         reads_idle
);

  // Stream 0 is the test stream, 1 + 2j the lower and 2 + 2j the upper stream of reference j.
  localparam int STREAMS = 2 * REF_PERIODS + 1;

  logic                             job_tag;      // toggles at each completed job
  logic [2:0]                       lower_slot;   // one-hot
  logic [2:0]                       upper_slot;   // one-hot
  logic                             job_end;
  logic                             job_pending;
  logic [2:0]                       pending_lower_slot;
  logic [2:0]                       pending_upper_slot;
  logic                             flush_current;
  logic                             busy_next;
  logic                             pending_next;
  logic                             take_start;
  logic                             take_pending;
  logic                             queue_start;
  logic                             flush_next;

  logic [STREAMS-1:0]               stream_ready;
  logic [STREAMS-1:0]               stream_idle;
  logic [STREAMS-1:0]               stream_granted;
  logic [STREAMS-1:0][2:0]          stream_request;
  logic [STREAMS-1:0][7:0]          stream_even_address;
  logic [STREAMS-1:0][7:0]          stream_odd_address;
  logic [STREAMS-1:0]               stream_parity;
  logic [STREAMS-1:0][7:0]          stream_left;
  logic [STREAMS-1:0][7:0]          stream_right;

  logic [2:0][STREAMS-1:0]          slot_request;
  logic [2:0][STREAMS-1:0]          slot_grant;
  logic [2:0]                       slot_write;
  logic [2:0]                       read_parity;
  logic [2:0]                       sram_parity;
  logic [2:0]                       bank_parity;
  logic [2:0][71:0]                 slot_pair;

  logic [2:0]                       even_men;
  logic [2:0]                       even_wen;
  logic [2:0]                       even_ren;
  logic [2:0][7:0]                  even_addr;
  logic [2:0][63:0]                 even_data;
  logic [2:0]                       odd_men;
  logic [2:0]                       odd_wen;
  logic [2:0]                       odd_ren;
  logic [2:0][7:0]                  odd_addr;
  logic [2:0][63:0]                 odd_data;

  // LEAD CONTROL
  // The lead generator moves on only when every stream that needs a new
  // pair at the presented pixel can take it.
  assign lead_step = job_busy && lead_valid && !flush_current && (&stream_ready);
  assign job_end = lead_step && (&lead_x);

  // JOB QUEUE
  // A job started while one runs waits and takes over in the cycle after
  // pixel 4095, so that back-to-back rows lose no cycle at the row change.
  // A flush ends the youngest job: the waiting one if there is one, which
  // has no words yet, else the running one.
  always_comb begin
    busy_next = job_busy;
    pending_next = job_pending;
    take_pending = 1'b0;
    take_start = 1'b0;
    queue_start = 1'b0;
    if (job_flush) begin
      if (job_pending) begin
        pending_next = 1'b0;
      end else begin
        busy_next = 1'b0;
      end
    end
    if (job_end) begin
      busy_next = pending_next;
      take_pending = pending_next;
      pending_next = 1'b0;
    end
    if (job_start) begin
      if (busy_next) begin
        pending_next = 1'b1;
        queue_start = 1'b1;
      end else begin
        busy_next = 1'b1;
        take_start = 1'b1;
      end
    end
  end

  assign job_waiting = job_pending;

  // The flush of the running job is registered here and in every stream
  // from next-state values, so it equals job_flush && !job_pending in
  // every cycle without a path from the writer's abandon.
  assign flush_next = job_flush_next && !pending_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_current <= 1'b0;
    end else begin
      flush_current <= flush_next;
    end
  end

  // A flushed job keeps its tag, so the next job reuses a tag that no word carries any more.
  always_ff @(posedge clk) begin
    if (rst) begin
      job_busy <= 1'b0;
      job_pending <= 1'b0;
      job_tag <= 1'b0;
    end else begin
      job_busy <= busy_next;
      job_pending <= pending_next;
      if (job_end) begin
        job_tag <= !job_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_start) begin
      lower_slot <= 3'b001 << job_lower_slot;
      upper_slot <= 3'b001 << job_upper_slot;
    end else if (take_pending) begin
      lower_slot <= pending_lower_slot;
      upper_slot <= pending_upper_slot;
    end
    if (queue_start) begin
      pending_lower_slot <= 3'b001 << job_lower_slot;
      pending_upper_slot <= 3'b001 << job_upper_slot;
    end
  end

  // FETCH STREAMS
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    localparam int J = (s == 0) ? 0 : (s - 1) / 2;
    localparam bit UPPER = (s != 0) && (s % 2 == 0);

    logic [11:0] lead_position;
    logic [11:0] lag_position;

    assign lead_position = (s == 0) ? lead_x : lead_xi[J];
    assign lag_position = (s == 0) ? lag_x : lag_xi[J];
    assign stream_granted[s] = slot_grant[0][s] || slot_grant[1][s] || slot_grant[2][s];

    cce_fetch_stream #(
      .PIXEL_PAIR (s != 0),
      .FIFO_DEPTH (cce_pkg::fetch_fifo_depth(REF_PERIODS))
    ) u_stream (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .lead_need    (lead_need[(s == 0) ? 0 : J + 1]),
      .lead_word    (lead_position[11:3]),
      .lead_step    (lead_step),
      .lead_ready   (stream_ready[s]),
      .job_slot     (UPPER ? upper_slot : lower_slot),
      .job_tag      (job_tag),
      .flush_next   (flush_next),
      .fill_open    (fill_next_open),
      .fill_slot    (fill_next_slot),
      .fill_pairs   (fill_next_pairs),
      .request      (stream_request[s]),
      .even_address (stream_even_address[s]),
      .odd_address  (stream_odd_address[s]),
      .word_parity  (stream_parity[s]),
      .granted      (stream_granted[s]),
      .slot_pair    (slot_pair),
      .lag_valid    (lag_valid),
      .lag_first    (lag_x == 12'd0),
      .lag_word     (lag_position[11:3]),
      .lag_offset   (lag_position[2:0]),
      .left_pixel   (stream_left[s]),
      .right_pixel  (stream_right[s]),
      .idle         (stream_idle[s])
    );
  end

  assign reads_idle = &stream_idle;

  // SLOT ARBITERS
  for (genvar k = 0; k < 3; k++) begin : g_slot
    for (genvar s = 0; s < STREAMS; s++) begin : g_request
      assign slot_request[k][s] = stream_request[s][k];
    end

    assign slot_write[k] = wr_valid && (wr_slot == k);

    cce_slot_arbiter #(
      .STREAMS (STREAMS)
    ) u_arbiter (
      .clk          (clk),
      .rst          (rst),
      .write_valid  (slot_write[k]),
      .write_word   (wr_word),
      .request      (slot_request[k]),
      .even_address (stream_even_address),
      .odd_address  (stream_odd_address),
      .word_parity  (stream_parity),
      .grant        (slot_grant[k]),
      .read_parity  (read_parity[k]),
      .even_men     (even_men[k]),
      .even_wen     (even_wen[k]),
      .even_ren     (even_ren[k]),
      .even_addr    (even_addr[k]),
      .odd_men      (odd_men[k]),
      .odd_wen      (odd_wen[k]),
      .odd_ren      (odd_ren[k]),
      .odd_addr     (odd_addr[k])
    );
  end

  // BANKS
  cce_sram_bank u_bank_s0_even (
    .clk        (clk),
    .men        (even_men[0]),
    .wen        (even_wen[0]),
    .ren        (even_ren[0]),
    .addr       (even_addr[0]),
    .write_data (wr_data),
    .read_data  (even_data[0])
  );

  cce_sram_bank u_bank_s0_odd (
    .clk        (clk),
    .men        (odd_men[0]),
    .wen        (odd_wen[0]),
    .ren        (odd_ren[0]),
    .addr       (odd_addr[0]),
    .write_data (wr_data),
    .read_data  (odd_data[0])
  );

  cce_sram_bank u_bank_s1_even (
    .clk        (clk),
    .men        (even_men[1]),
    .wen        (even_wen[1]),
    .ren        (even_ren[1]),
    .addr       (even_addr[1]),
    .write_data (wr_data),
    .read_data  (even_data[1])
  );

  cce_sram_bank u_bank_s1_odd (
    .clk        (clk),
    .men        (odd_men[1]),
    .wen        (odd_wen[1]),
    .ren        (odd_ren[1]),
    .addr       (odd_addr[1]),
    .write_data (wr_data),
    .read_data  (odd_data[1])
  );

  cce_sram_bank u_bank_s2_even (
    .clk        (clk),
    .men        (even_men[2]),
    .wen        (even_wen[2]),
    .ren        (even_ren[2]),
    .addr       (even_addr[2]),
    .write_data (wr_data),
    .read_data  (even_data[2])
  );

  cce_sram_bank u_bank_s2_odd (
    .clk        (clk),
    .men        (odd_men[2]),
    .wen        (odd_wen[2]),
    .ren        (odd_ren[2]),
    .addr       (odd_addr[2]),
    .write_data (wr_data),
    .read_data  (odd_data[2])
  );

  // READ CROSSBAR
  // The parity of each read travels with it to the bank register, where the
  // pair is put in window order: word w, then pixel 0 of word w + 1.
  always_ff @(posedge clk) begin
    sram_parity <= read_parity;
    bank_parity <= sram_parity;
  end

  for (genvar k = 0; k < 3; k++) begin : g_pair
    assign slot_pair[k] = bank_parity[k] ? {even_data[k][7:0], odd_data[k]} : {odd_data[k][7:0], even_data[k]};
  end

  // WINDOW PIXELS
  assign test_pixel = stream_left[0];

  for (genvar j = 0; j < REF_PERIODS; j++) begin : g_reference
    assign lower_left[j] = stream_left[1 + 2 * j];
    assign lower_right[j] = stream_right[1 + 2 * j];
    assign upper_left[j] = stream_left[2 + 2 * j];
    assign upper_right[j] = stream_right[2 + 2 * j];
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(job_start && job_pending && !job_end && !job_flush))
        else $error("lead job started while another one waits");
      assert (!(job_start && job_flush))
        else $error("lead job started in the cycle of a flush");
      assert (!(job_flush && !job_busy))
        else $error("job flush without a lead job");
      assert (flush_current == (job_flush && !job_pending))
        else $error("registered flush differs from the job flush");
      // A read granted in a flush cycle may belong to the flushed job, whose
      // row the writer is already replacing, and its data is dropped.
      for (int k = 0; k < 3; k++) begin
        if (!flush_current && filling && fill_slot == 2'(k) && even_ren[k]) begin
          assert ({1'b0, even_addr[k], 1'b0} < fill_words && {1'b0, odd_addr[k], 1'b1} < fill_words)
            else $error("read of an unwritten word of the filling slot %0d", k);
        end
      end
    end
  end

endmodule
