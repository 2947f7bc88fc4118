// Lock decision

module amu_bank_lock
  import amu_pkg::*;
(
  input  logic                    exec,
  input  logic                    acquire,
  input  logic                    wide,
  input  logic [1:0]              word,
  input  logic                    half,
  input  logic [7:0]              line,
  input  logic [3:0]              host,

  input  logic [63:0]             read_row,
  input  logic [63:0]             near_row,
  input  logic [63:0]             far_row,
  input  logic                    from_near,
  input  logic                    from_far,

  input  logic                    equal,
  input  logic [63:0]             result,
  input  logic                    zero_low,
  input  logic                    zero_high,

  input  logic [WAIT_ENTRIES-1:0] waiters,
  input  logic [WAIT_ENTRIES-1:0] parked,
  input  logic [3:0]              oldest_host,
  input  logic [63:0]             oldest_swap,
  input  logic [15:0]             waiter_hosts,
  input  logic [WAIT_ENTRIES-1:0] expiring,
  input  logic [WAIT_ENTRIES-1:0] vacant,
  input  logic [15:0]             park_timeout,
  input  logic [6:0]              handoff_limit,

  output logic                    park,
  output logic                    refuse,
  output logic                    handoff,
  output logic                    timeout,
  output logic                    lock_write,
  output logic [31:0]             entry_next,
  output logic [63:0]             row_next,
  output logic [63:0]             final_word,
  output logic                    track,
  output logic [63:0]             lock_value
);

  localparam logic [6:0] COUNT_MAX = 7'd127;

  logic [63:0] row;
  logic [31:0] entry;
  logic        held;
  logic [3:0]  owner;
  logic [6:0]  count;
  logic [2:0]  lock_position;
  logic        lock_wide;
  logic        lock_low;
  logic        lock_high;
  logic        exact;
  logic        word_match;
  logic        lock_zero;
  logic        release_line;
  logic        take;
  logic        attempt;
  logic        below_limit;
  logic        allowed;
  logic [15:0] waiters_next;
  logic [63:0] handoff_word;

  // Select lock row
  always_comb begin
    if (from_near) begin
      row = near_row;
    end else if (from_far) begin
      row = far_row;
    end else begin
      row = read_row;
    end
  end

  // Unpack entry
  assign entry         = line[0] ? row[63:32] : row[31:0];
  assign held          = entry[31];
  assign owner         = entry[30:27];
  assign count         = entry[10:4];
  assign lock_position = entry[3:1];
  assign lock_wide     = entry[0];
  assign lock_low      = lock_wide | ~lock_position[0];
  assign lock_high     = lock_wide | lock_position[0];

  // Match the lock word
  assign exact      = held & (lock_position == {word, half}) & (lock_wide == wide);
  assign word_match = lock_position[2:1] == word;

  // Detect release
  // A held lock word is never 0, so a zero in its bits after any operation on its word is a release.
  assign lock_zero    = (zero_low | ~lock_low) & (zero_high | ~lock_high);
  assign release_line = exec & held & word_match & lock_zero;
  assign handoff      = release_line & (|waiters);

  // Decide acquire and park
  assign take        = exec & acquire & equal & ~held;
  assign attempt     = exec & acquire & exact;
  assign below_limit = (handoff_limit == '0) | (count < handoff_limit);
  assign allowed     = (host != owner) & ~|(parked & ~expiring) & (|vacant) & (park_timeout != '0) & below_limit;
  assign park        = attempt & allowed;
  // An owner's own acquire waits for nobody, so it fails as a plain CAS
  assign refuse      = attempt & ~allowed & (host != owner);

  // Time out when no hand-off
  assign timeout = (|expiring) & ~handoff;

  // Rebuild the entry
  assign waiters_next = (waiter_hosts & ~({15'd0, handoff} << oldest_host)) | ({15'd0, park} << host);
  assign lock_write   = take | park | release_line;

  always_comb begin
    entry_next        = entry;
    entry_next[26:11] = waiters_next;
    if (take) begin
      entry_next[31]    = 1'b1;
      entry_next[30:27] = host;
      entry_next[10:4]  = '0;
      entry_next[3:1]   = {word, half};
      entry_next[0]     = wide;
    end
    if (handoff) begin
      entry_next[30:27] = oldest_host;
      entry_next[10:4]  = (count == COUNT_MAX) ? count : count + 7'd1;
    end
    if (release_line & ~handoff) begin
      entry_next = '0;
    end
  end

  always_comb begin
    if (!lock_write) begin
      row_next = row;
    end else if (line[0]) begin
      row_next = {entry_next, row[31:0]};
    end else begin
      row_next = {row[63:32], entry_next};
    end
  end

  // Write the waiter's swap value in place of the 0
  assign handoff_word[31:0]  = lock_low ? oldest_swap[31:0] : result[31:0];
  assign handoff_word[63:32] = lock_high ? oldest_swap[63:32] : result[63:32];
  assign final_word          = handoff ? handoff_word : result;

  // Value seen by waiters
  assign track = exec & word_match;

  always_comb begin
    if (lock_wide) begin
      lock_value = final_word;
    end else if (lock_position[0]) begin
      lock_value = {32'd0, final_word[63:32]};
    end else begin
      lock_value = {32'd0, final_word[31:0]};
    end
  end

endmodule
