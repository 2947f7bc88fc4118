// Wait buffer

module amu_bank_wait
  import amu_pkg::*;
(
  input  logic                    fab_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [7:0]              search_line,
  input  logic [3:0]              search_host,
  output logic [WAIT_ENTRIES-1:0] search_match,
  output logic [WAIT_ENTRIES-1:0] search_parked,

  input  logic [WAIT_ENTRIES-1:0] waiters,
  output logic [WAIT_ENTRIES-1:0] oldest,
  output logic [3:0]              oldest_host,
  output logic [9:0]              oldest_tag,
  output logic [63:0]             oldest_swap,
  output logic [15:0]             waiter_hosts,
  output logic [WAIT_ENTRIES-1:0] expiring,
  output logic [3:0]              expiring_host,
  output logic [9:0]              expiring_tag,
  output logic [63:0]             expiring_value,
  output logic [WAIT_ENTRIES-1:0] vacant,

  input  logic [WAIT_ENTRIES-1:0] allocate,
  input  logic [3:0]              allocate_host,
  input  logic [9:0]              allocate_tag,
  input  logic [7:0]              allocate_line,
  input  logic [63:0]             allocate_swap,
  input  logic [63:0]             allocate_value,
  input  logic [15:0]             allocate_count,
  input  logic [WAIT_ENTRIES-1:0] remove,
  input  logic [WAIT_ENTRIES-1:0] track,
  input  logic [63:0]             track_value
);

  localparam int W = WAIT_ENTRIES;

  logic [W-1:0]  live;
  logic [W-1:0]  expired;
  logic [W-1:0]  older [W];
  logic [3:0]    host [W];
  logic [9:0]    tag [W];
  logic [7:0]    line [W];
  logic [63:0]   swap [W];
  logic [63:0]   value [W];
  logic [15:0]   count [W];
  logic [W-1:0]  entry_clock;
  logic [W-1:0]  value_clock;
  logic [W-1:0]  candidates;
  logic [W-1:0]  blockers [W];

  // Entry state
  for (genvar entry = 0; entry < W; entry++) begin : g_entry
    amu_clock_gate u_entry_gate (
      .clk         (fab_clk),
      .enable      (allocate[entry] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[entry])
    );

    amu_clock_gate u_value_gate (
      .clk         (fab_clk),
      .enable      (allocate[entry] | track[entry] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (value_clock[entry])
    );

    logic [3:0]  entry_host;
    logic [9:0]  entry_tag;
    logic [7:0]  entry_line;
    logic [63:0] entry_swap;
    logic [63:0] entry_value;

    always_ff @(posedge entry_clock[entry]) begin
      if (!rst_n) begin
        entry_host <= '0;
        entry_tag  <= '0;
        entry_line <= '0;
        entry_swap <= '0;
      end else begin
        entry_host <= allocate_host;
        entry_tag  <= allocate_tag;
        entry_line <= allocate_line;
        entry_swap <= allocate_swap;
      end
    end

    // Track the lock word
    always_ff @(posedge value_clock[entry]) begin
      if (!rst_n) begin
        entry_value <= '0;
      end else if (allocate[entry]) begin
        entry_value <= allocate_value;
      end else begin
        entry_value <= track_value;
      end
    end

    assign host[entry]  = entry_host;
    assign tag[entry]   = entry_tag;
    assign line[entry]  = entry_line;
    assign swap[entry]  = entry_swap;
    assign value[entry] = entry_value;

    // Count down to the deadline
    logic parked;

    always_ff @(posedge fab_clk) begin
      if (!rst_n) begin
        parked       <= 1'b0;
        count[entry] <= '0;
      end else if (allocate[entry]) begin
        parked       <= 1'b1;
        count[entry] <= allocate_count;
      end else begin
        parked       <= parked & ~remove[entry];
        count[entry] <= (count[entry] != '0) ? count[entry] - 16'd1 : count[entry];
      end
    end

    assign live[entry] = parked;

    // Age order
    // Bit b of older[a] is set when entry a parked before entry b, so a new entry clears its own row
    // and sets its column in every other row.
    always_ff @(posedge fab_clk) begin
      if (!rst_n) begin
        older[entry] <= '0;
      end else if (allocate[entry]) begin
        older[entry] <= '0;
      end else begin
        older[entry] <= older[entry] | (allocate & ~(W'(1) << entry));
      end
    end

    // Pick oldest waiter
    for (genvar other = 0; other < W; other++) begin : g_block
      assign blockers[entry][other] = waiters[other] & older[other][entry];
    end

    assign oldest[entry] = waiters[entry] & ~|blockers[entry];

    assign expired[entry]       = live[entry] & (count[entry] == '0);
    assign search_match[entry]  = live[entry] & (line[entry] == search_line);
    assign search_parked[entry] = search_match[entry] & (host[entry] == search_host);
  end

  // Pick first expired and first vacant entry
  assign candidates = ~live | expiring;
  assign expiring   = expired & (~expired + W'(1));
  assign vacant     = candidates & (~candidates + W'(1));

  // Read selected entries
  always_comb begin
    oldest_host    = '0;
    oldest_tag     = '0;
    oldest_swap    = '0;
    expiring_host  = '0;
    expiring_tag   = '0;
    expiring_value = '0;
    waiter_hosts   = '0;
    for (int entry = 0; entry < W; entry++) begin
      oldest_host    = oldest_host | (host[entry] & {4{oldest[entry]}});
      oldest_tag     = oldest_tag | (tag[entry] & {10{oldest[entry]}});
      oldest_swap    = oldest_swap | (swap[entry] & {64{oldest[entry]}});
      expiring_host  = expiring_host | (host[entry] & {4{expiring[entry]}});
      expiring_tag   = expiring_tag | (tag[entry] & {10{expiring[entry]}});
      expiring_value = expiring_value | (value[entry] & {64{expiring[entry]}});
      waiter_hosts   = waiter_hosts | ((16'd1 << host[entry]) & {16{waiters[entry]}});
    end
  end

endmodule
