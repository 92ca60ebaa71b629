// Distortion map of one beamlet: 64 x 64 macro with registered pins and read data.
module cce_sram_map (
  input  logic        clk,
  input  logic        rst,
  input  logic        read,
  input  logic        write,
  input  logic [5:0]  entry,
  input  logic [29:0] write_data,
  output logic [29:0] read_data    // entry read three cycles after the request
);

  // PIN REGISTERS
  // Enables are cleared by the synchronous reset. Address and data have no
  // reset, so nothing can move them between clock edges.
  typedef struct packed {
    logic        enable;
    logic        write;
    logic        read;
    logic [5:0]  entry;
    logic [29:0] data;
  } pins_t;

  pins_t pins;
  pins_t pins_next;

  always_comb begin
    pins_next = pins;
    pins_next.enable = !rst && (read || write);
    pins_next.write = !rst && write;
    pins_next.read = !rst && read;
    if (read || write) begin
      pins_next.entry = entry;
      pins_next.data = write_data;
    end
  end

  always_ff @(posedge clk) begin
    pins <= pins_next;
  end

  // MACRO
  // BIST is tied off, every bit is written and the read delay is set to 1.
  // Entry bits 63 to 30 are written as zero.
  logic [63:0] sram_data;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (pins.enable),
    .A_WEN       (pins.write),
    .A_REN       (pins.read),
    .A_ADDR      (pins.entry),
    .A_DIN       ({34'd0, pins.data}),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (6'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // READ REGISTER
  // Loaded in every cycle with no logic in front, because the macro's
  // clock-to-output leaves little of the period for this path.
  always_ff @(posedge clk) begin
    read_data <= sram_data[29:0];
  end

  // PIN STABILITY
  // A copy of the pin registers is compared with them at both clock edges, so
  // a pin that moves in either phase (an asynchronous reset, for one) fails
  // here. The copy has no load and synthesis drops it.
  pins_t pins_expected;

  always_ff @(posedge clk) begin
    pins_expected <= pins_next;
  end

  // Checked from the first edge with reset, so that random start values
  // before it are not reported. Later resets stay in the check, since a pin
  // register with an asynchronous reset moves only while reset is asserted.
  logic checked;

  always_ff @(posedge clk) begin
    checked <= rst || checked;
  end

  always @(posedge clk) begin
    if (checked) begin
      assert (pins === pins_expected)
        else $error("map SRAM input changed in the low clock phase");
    end
  end

  always @(negedge clk) begin
    if (checked) begin
      assert (pins === pins_expected)
        else $error("map SRAM input changed in the high clock phase");
    end
  end

endmodule
