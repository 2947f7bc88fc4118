// Bank response buffer

module amu_response_buffer
  import amu_pkg::*;
(
  input  logic                    fab_clk,
  input  logic                    reset_active,
  input  logic                    scan_en,

  input  logic                    bank_rsp_valid,
  input  logic [PAYLOAD_BITS-1:0] bank_rsp_payload,
  output logic                    bank_rsp_credit,

  input  logic                    pop,
  output logic [3:0]              head_request,
  output logic [PAYLOAD_BITS-1:0] head_payload
);

  localparam int COUNT_BITS = $clog2(RSP_BUFFER_DEPTH + 1);

  logic [RSP_BUFFER_DEPTH-1:0][PAYLOAD_BITS-1:0] entries;
  logic [RSP_BUFFER_DEPTH-1:0]                   write_select;
  logic [RSP_BUFFER_DEPTH-1:0]                   read_select;
  logic [COUNT_BITS-1:0]                         count;
  logic                                          head_valid;

  // Store every response, since the bank sends only with a credit
  // These gates leave reset out of their enable. The entries have no reset, and the head shows an entry
  // even while the buffer is empty, so loading them in reset would change what it shows.
  for (genvar i = 0; i < RSP_BUFFER_DEPTH; i++) begin : g_entry
    logic                    entry_clock;
    logic [PAYLOAD_BITS-1:0] stored;

    amu_clock_gate u_entry_gate (
      .clk(fab_clk),
      .enable(bank_rsp_valid && write_select[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= bank_rsp_payload;
    end

    assign entries[i] = stored;
  end

  // Rotate the one-hot pointers
  always_ff @(posedge fab_clk) begin
    if (reset_active) begin
      write_select <= RSP_BUFFER_DEPTH'(1);
    end else if (bank_rsp_valid) begin
      write_select <= {write_select[RSP_BUFFER_DEPTH-2:0], write_select[RSP_BUFFER_DEPTH-1]};
    end
  end

  always_ff @(posedge fab_clk) begin
    if (reset_active) begin
      read_select <= RSP_BUFFER_DEPTH'(1);
    end else if (pop) begin
      read_select <= {read_select[RSP_BUFFER_DEPTH-2:0], read_select[RSP_BUFFER_DEPTH-1]};
    end
  end

  // Occupancy
  always_ff @(posedge fab_clk) begin
    if (reset_active) begin
      count <= '0;
    end else if (bank_rsp_valid && !pop) begin
      count <= count + 1'b1;
    end else if (!bank_rsp_valid && pop) begin
      count <= count - 1'b1;
    end
  end

  // Return a credit for every freed entry
  always_ff @(posedge fab_clk) begin
    if (reset_active) begin
      bank_rsp_credit <= 1'b0;
    end else begin
      bank_rsp_credit <= pop;
    end
  end

  // Head and its response port (host[3:2])
  assign head_valid = count != '0;

  always_comb begin
    head_payload = '0;
    for (int i = 0; i < RSP_BUFFER_DEPTH; i++) begin
      head_payload |= entries[i] & {PAYLOAD_BITS{read_select[i]}};
    end
  end

  assign head_request = (4'd1 << head_payload[77:76]) & {4{head_valid}};

endmodule
