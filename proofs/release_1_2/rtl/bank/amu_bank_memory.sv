// Bank memories

module amu_bank_memory (
  input  logic        fab_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        read_enable,
  input  logic [7:0]  read_line,
  input  logic [1:0]  read_word,
  input  logic [7:0]  capture_line,
  input  logic [1:0]  capture_word,
  output logic [63:0] read_data,
  output logic [63:0] lock_data,

  input  logic        write_enable,
  input  logic [7:0]  write_line,
  input  logic [1:0]  write_word,
  input  logic        write_low,
  input  logic        write_high,
  input  logic [63:0] write_data,
  input  logic        lock_write_enable,
  input  logic [31:0] lock_write_entry
);

  localparam logic [6:0] LAST_ROW = 7'd127;

  logic [6:0]  sweep_row;
  logic [2:0]  read_macro;
  logic [2:0]  capture_macro;
  logic [2:0]  write_macro;
  logic [6:0]  write_row;
  logic [63:0] data_write_value;
  logic [63:0] data_write_mask;
  logic [63:0] lock_write_value;
  logic [63:0] lock_write_mask;
  logic [63:0] macro_data [8];

  // Sweep rows in reset
  // The counter has no reset value because any 128 consecutive cycles cover every row. The clear sits
  // in the else branch so that a four-state simulation starting from X also settles to row 0.
  always_ff @(posedge fab_clk) begin
    if (!rst_n && sweep_row != LAST_ROW) begin
      sweep_row <= sweep_row + 7'd1;
    end else begin
      sweep_row <= '0;
    end
  end

  // Select macro and row
  assign read_macro    = {read_line[0], read_word};
  assign capture_macro = {capture_line[0], capture_word};
  assign write_macro   = {write_line[0], write_word};
  assign write_row     = rst_n ? write_line[7:1] : sweep_row;

  // Clear everything in reset
  assign data_write_value = write_data & {64{rst_n}};
  assign data_write_mask  = rst_n ? {{32{write_high}}, {32{write_low}}} : '1;
  assign lock_write_value = {lock_write_entry, lock_write_entry} & {64{rst_n}};
  assign lock_write_mask  = rst_n ? {{32{write_line[0]}}, {32{~write_line[0]}}} : '1;

  // Data macros
  for (genvar macro = 0; macro < 8; macro++) begin : g_data
    amu_sram_128x64 u_sram (
      .clk           (fab_clk),
      .test_enable   (scan_en),
      .read_enable   (read_enable && read_macro == 3'(macro)),
      .read_address  (read_line[7:1]),
      .read_data     (macro_data[macro]),
      .write_enable  (!rst_n || (write_enable && write_macro == 3'(macro))),
      .write_address (write_row),
      .write_data    (data_write_value),
      .write_mask    (data_write_mask)
    );
  end

  assign read_data = macro_data[capture_macro];

  // Lock table
  amu_sram_128x64 u_lock (
    .clk           (fab_clk),
    .test_enable   (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_line[7:1]),
    .read_data     (lock_data),
    .write_enable  (!rst_n || lock_write_enable),
    .write_address (write_row),
    .write_data    (lock_write_value),
    .write_mask    (lock_write_mask)
  );

endmodule
