// Shared constants and types of the compare slice.
package cce_pkg;

  // ROW GEOMETRY
  localparam int ROW_PIXELS = 4096;
  localparam int MAX_REFS = 6;

  // PIPELINE
  localparam int WINDOW_LATENCY = 2;      // positions to window pixels
  localparam int RESAMPLER_LATENCY = 3;

  // SETTINGS
  typedef struct packed {
    logic                         enable;
    logic [13:0]                  pitch;   // 1/16 pixel
    logic [7:0]                   mult;    // 1/16
    logic [15:0]                  floor;   // 1/16 grey level squared
    logic [MAX_REFS-1:0][7:0]     weight;  // 1/256, reference order +1 -1 +2 -2 +3 -3
  } set_t;

  // MAP ENTRY
  typedef struct packed {
    logic signed [7:0] y_slope;            // T, 1/1024 row per pixel
    logic [3:0]        y_offset;           // Y, 1/16 row
    logic signed [7:0] slope;              // S, 1/1024 pixel per pixel
    logic signed [9:0] correction;         // D, 1/16 pixel
  } map_entry_t;

  // Fetch FIFO pairs for each REF_PERIODS, from the worst case at a row start
  function automatic int fetch_fifo_depth(input int ref_periods);
    return (ref_periods > 4) ? 5 : (ref_periods > 2) ? 4 : 3;
  endfunction

  // Reference j lies at ref_multiple(j) pitches.
  function automatic int ref_multiple(input int j);
    return (j % 2 == 0) ? (j / 2 + 1) : -(j / 2 + 1);
  endfunction

endpackage
