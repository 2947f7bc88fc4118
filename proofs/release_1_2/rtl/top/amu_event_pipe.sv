// Counter event pipeline

module amu_event_pipe
  import amu_pkg::*;
(
  input  logic            fab_clk,

  input  logic [3:0]      request_accepted,
  input  logic [3:0]      response_taken,
  input  logic [3:0][2:0] response_status,

  output logic [3:0]      request_events,
  output logic [2:0]      handoff_count,
  output logic [2:0]      refused_count,
  output logic [2:0]      timeout_count,
  output logic [2:0]      error_count
);

  logic [3:0] south_request;
  logic [3:0] south_handoff;
  logic [3:0] south_refused;
  logic [3:0] south_timeout;
  logic [3:0] south_error;

  function automatic logic [2:0] event_count(input logic [3:0] events);
    event_count = 3'(events[0]) + 3'(events[1]) + 3'(events[2]) + 3'(events[3]);
  endfunction

  // Classify each handshake at the ports. No reset is needed, because the
  // handshakes are low in reset and the counters stay cleared until these
  // registers have emptied.
  always_ff @(posedge fab_clk) begin
    for (int p = 0; p < 4; p++) begin
      south_request[p] <= request_accepted[p];
      south_handoff[p] <= response_taken[p] && response_status[p] == STATUS_HANDOFF;
      south_refused[p] <= response_taken[p] && response_status[p] == STATUS_NOT_PARKED;
      south_timeout[p] <= response_taken[p] && response_status[p] == STATUS_TIMEOUT;
      south_error[p] <= response_taken[p] && (response_status[p] == STATUS_UNSUPPORTED || response_status[p] == STATUS_ABORT);
    end
  end

  // Add up the response events on their way along the spine
  always_ff @(posedge fab_clk) begin
    request_events <= south_request;
    handoff_count <= event_count(south_handoff);
    refused_count <= event_count(south_refused);
    timeout_count <= event_count(south_timeout);
    error_count <= event_count(south_error);
  end

endmodule
