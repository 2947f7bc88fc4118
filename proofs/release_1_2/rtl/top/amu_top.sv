// Linaria-AMU top level

module amu_top
  import amu_pkg::*;
(
  input  logic                    fab_clk,
  input  logic                    fab_rst_n,

  input  logic                    req0_valid,
  output logic                    req0_ready,
  input  logic [HEADER_BITS-1:0]  req0_header,
  input  logic [OPERAND_BITS-1:0] req0_operand,
  input  logic                    req1_valid,
  output logic                    req1_ready,
  input  logic [HEADER_BITS-1:0]  req1_header,
  input  logic [OPERAND_BITS-1:0] req1_operand,
  input  logic                    req2_valid,
  output logic                    req2_ready,
  input  logic [HEADER_BITS-1:0]  req2_header,
  input  logic [OPERAND_BITS-1:0] req2_operand,
  input  logic                    req3_valid,
  output logic                    req3_ready,
  input  logic [HEADER_BITS-1:0]  req3_header,
  input  logic [OPERAND_BITS-1:0] req3_operand,

  output logic                    rsp0_valid,
  input  logic                    rsp0_ready,
  output logic [PAYLOAD_BITS-1:0] rsp0_payload,
  output logic                    rsp1_valid,
  input  logic                    rsp1_ready,
  output logic [PAYLOAD_BITS-1:0] rsp1_payload,
  output logic                    rsp2_valid,
  input  logic                    rsp2_ready,
  output logic [PAYLOAD_BITS-1:0] rsp2_payload,
  output logic                    rsp3_valid,
  input  logic                    rsp3_ready,
  output logic [PAYLOAD_BITS-1:0] rsp3_payload,

  input  logic                    ahb_hsel,
  input  logic [11:0]             ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  input  logic [31:0]             ahb_hwdata,
  input  logic                    ahb_hready,
  output logic [31:0]             ahb_hrdata,
  output logic                    ahb_hreadyout,
  output logic                    ahb_hresp,

  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out
);

  // Reset
  logic       rst_n_sync;
  logic       reset_active;
  logic [7:0] bank_rst_n;

  // Request ports
  logic [3:0]                       req_valid;
  logic [3:0]                       req_ready;
  logic [3:0][HEADER_BITS-1:0]      req_header;
  logic [3:0][OPERAND_BITS-1:0]     req_operand;
  logic [3:0]                       request_accepted;
  logic [3:0]                       head_grant;
  logic [3:0][7:0]                  head_request;
  logic [3:0][7:0]                  head_wait;
  logic [3:0]                       head_aged;
  logic [3:0][3:0]                  outwaited;
  logic [3:0][LINK_HEADER_BITS-1:0] head_header;
  logic [3:0][OPERAND_BITS-1:0]     head_operand;

  // Bank links
  logic [7:0][3:0]                  bank_request;
  logic [7:0][3:0]                  bank_grant;
  logic [7:0]                       link_valid;
  logic [7:0][LINK_HEADER_BITS-1:0] link_header;
  logic [7:0][OPERAND_BITS-1:0]     link_operand;
  logic [7:0]                       bank_rsp_valid;
  logic [7:0][PAYLOAD_BITS-1:0]     bank_rsp_payload;
  logic [7:0]                       bank_rsp_credit;
  logic [7:0][3:0]                  scan_chain;

  // Response ports
  logic [7:0]                       buffer_pop;
  logic [7:0][3:0]                  buffer_request;
  logic [7:0][PAYLOAD_BITS-1:0]     buffer_payload;
  logic [3:0][7:0]                  port_request;
  logic [3:0][7:0]                  port_pop;
  logic [3:0]                       rsp_valid;
  logic [3:0]                       rsp_ready;
  logic [3:0][PAYLOAD_BITS-1:0]     rsp_payload;
  logic [3:0]                       response_taken;
  logic [3:0][2:0]                  response_status;

  // Registers and configuration
  logic                             window_enable;
  logic [15:0]                      host_enable;
  logic [7:0]                       aging_threshold;
  logic [15:0]                      park_timeout;
  logic [6:0]                       handoff_limit;
  logic                             port_window_enable;
  logic [15:0]                      port_host_enable;
  logic [7:0]                       port_aging_threshold;
  logic [7:0][15:0]                 bank_park_timeout;
  logic [7:0][6:0]                  bank_handoff_limit;
  logic [3:0]                       request_events;
  logic [2:0]                       handoff_count;
  logic [2:0]                       refused_count;
  logic [2:0]                       timeout_count;
  logic [2:0]                       error_count;

  // Synchronize the reset on both edges
  amu_reset_sync u_reset_sync (
    .fab_clk(fab_clk),
    .rst_n_async(fab_rst_n),
    .rst_n_sync(rst_n_sync)
  );

  assign reset_active = !rst_n_sync;

  // Release the banks one cycle after the top
  always_ff @(posedge fab_clk) begin
    bank_rst_n <= {8{rst_n_sync}};
  end

  // Gather the request ports
  assign req_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign req_header = {req3_header, req2_header, req1_header, req0_header};
  assign req_operand = {req3_operand, req2_operand, req1_operand, req0_operand};
  assign req0_ready = req_ready[0];
  assign req1_ready = req_ready[1];
  assign req2_ready = req_ready[2];
  assign req3_ready = req_ready[3];

  // Port buffers
  for (genvar p = 0; p < 4; p++) begin : g_port
    amu_port_buffer u_port_buffer (
      .fab_clk(fab_clk),
      .reset_active(reset_active),
      .scan_en(scan_en),
      .req_valid(req_valid[p]),
      .req_ready(req_ready[p]),
      .req_header(req_header[p]),
      .req_operand(req_operand[p]),
      .accepted(request_accepted[p]),
      .window_enable(port_window_enable),
      .host_enable(port_host_enable),
      .aging_threshold(port_aging_threshold),
      .head_grant(head_grant[p]),
      .head_request(head_request[p]),
      .head_wait(head_wait[p]),
      .head_aged(head_aged[p]),
      .head_header(head_header[p]),
      .head_operand(head_operand[p])
    );
  end

  // Compare head waiting times once for all bank arbiters
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        outwaited[p][q] = head_wait[q] > head_wait[p];
      end
    end
  end

  // Route each head to the arbiter of its bank
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int p = 0; p < 4; p++) begin
        bank_request[b][p] = head_request[p][b];
      end
    end
  end

  // Bank arbiters
  for (genvar b = 0; b < 8; b++) begin : g_bank
    amu_bank_arbiter u_bank_arbiter (
      .fab_clk(fab_clk),
      .reset_active(reset_active),
      .scan_en(scan_en),
      .request(bank_request[b]),
      .head_aged(head_aged),
      .outwaited(outwaited),
      .head_header(head_header),
      .head_operand(head_operand),
      .grant(bank_grant[b]),
      .bank_rsp_valid(bank_rsp_valid[b]),
      .link_valid(link_valid[b]),
      .link_header(link_header[b]),
      .link_operand(link_operand[b])
    );
  end

  // Pop every port granted by a bank
  always_comb begin
    head_grant = '0;
    for (int b = 0; b < 8; b++) begin
      head_grant |= bank_grant[b];
    end
  end

  // Banks, chained for scan in index order
  amu_bank u_bank0 (
    .fab_clk(fab_clk),
    .rst_n(bank_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_chain[0]),
    .req_valid(link_valid[0]),
    .req_header(link_header[0]),
    .req_operand(link_operand[0]),
    .rsp_valid(bank_rsp_valid[0]),
    .rsp_payload(bank_rsp_payload[0]),
    .rsp_credit(bank_rsp_credit[0]),
    .cfg_park_timeout(bank_park_timeout[0]),
    .cfg_handoff_limit(bank_handoff_limit[0])
  );

  amu_bank u_bank1 (
    .fab_clk(fab_clk),
    .rst_n(bank_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_chain[0]),
    .scan_out(scan_chain[1]),
    .req_valid(link_valid[1]),
    .req_header(link_header[1]),
    .req_operand(link_operand[1]),
    .rsp_valid(bank_rsp_valid[1]),
    .rsp_payload(bank_rsp_payload[1]),
    .rsp_credit(bank_rsp_credit[1]),
    .cfg_park_timeout(bank_park_timeout[1]),
    .cfg_handoff_limit(bank_handoff_limit[1])
  );

  amu_bank u_bank2 (
    .fab_clk(fab_clk),
    .rst_n(bank_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_chain[1]),
    .scan_out(scan_chain[2]),
    .req_valid(link_valid[2]),
    .req_header(link_header[2]),
    .req_operand(link_operand[2]),
    .rsp_valid(bank_rsp_valid[2]),
    .rsp_payload(bank_rsp_payload[2]),
    .rsp_credit(bank_rsp_credit[2]),
    .cfg_park_timeout(bank_park_timeout[2]),
    .cfg_handoff_limit(bank_handoff_limit[2])
  );

  amu_bank u_bank3 (
    .fab_clk(fab_clk),
    .rst_n(bank_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_chain[2]),
    .scan_out(scan_chain[3]),
    .req_valid(link_valid[3]),
    .req_header(link_header[3]),
    .req_operand(link_operand[3]),
    .rsp_valid(bank_rsp_valid[3]),
    .rsp_payload(bank_rsp_payload[3]),
    .rsp_credit(bank_rsp_credit[3]),
    .cfg_park_timeout(bank_park_timeout[3]),
    .cfg_handoff_limit(bank_handoff_limit[3])
  );

  amu_bank u_bank4 (
    .fab_clk(fab_clk),
    .rst_n(bank_rst_n[4]),
    .scan_en(scan_en),
    .scan_in(scan_chain[3]),
    .scan_out(scan_chain[4]),
    .req_valid(link_valid[4]),
    .req_header(link_header[4]),
    .req_operand(link_operand[4]),
    .rsp_valid(bank_rsp_valid[4]),
    .rsp_payload(bank_rsp_payload[4]),
    .rsp_credit(bank_rsp_credit[4]),
    .cfg_park_timeout(bank_park_timeout[4]),
    .cfg_handoff_limit(bank_handoff_limit[4])
  );

  amu_bank u_bank5 (
    .fab_clk(fab_clk),
    .rst_n(bank_rst_n[5]),
    .scan_en(scan_en),
    .scan_in(scan_chain[4]),
    .scan_out(scan_chain[5]),
    .req_valid(link_valid[5]),
    .req_header(link_header[5]),
    .req_operand(link_operand[5]),
    .rsp_valid(bank_rsp_valid[5]),
    .rsp_payload(bank_rsp_payload[5]),
    .rsp_credit(bank_rsp_credit[5]),
    .cfg_park_timeout(bank_park_timeout[5]),
    .cfg_handoff_limit(bank_handoff_limit[5])
  );

  amu_bank u_bank6 (
    .fab_clk(fab_clk),
    .rst_n(bank_rst_n[6]),
    .scan_en(scan_en),
    .scan_in(scan_chain[5]),
    .scan_out(scan_chain[6]),
    .req_valid(link_valid[6]),
    .req_header(link_header[6]),
    .req_operand(link_operand[6]),
    .rsp_valid(bank_rsp_valid[6]),
    .rsp_payload(bank_rsp_payload[6]),
    .rsp_credit(bank_rsp_credit[6]),
    .cfg_park_timeout(bank_park_timeout[6]),
    .cfg_handoff_limit(bank_handoff_limit[6])
  );

  amu_bank u_bank7 (
    .fab_clk(fab_clk),
    .rst_n(bank_rst_n[7]),
    .scan_en(scan_en),
    .scan_in(scan_chain[6]),
    .scan_out(scan_chain[7]),
    .req_valid(link_valid[7]),
    .req_header(link_header[7]),
    .req_operand(link_operand[7]),
    .rsp_valid(bank_rsp_valid[7]),
    .rsp_payload(bank_rsp_payload[7]),
    .rsp_credit(bank_rsp_credit[7]),
    .cfg_park_timeout(bank_park_timeout[7]),
    .cfg_handoff_limit(bank_handoff_limit[7])
  );

  assign scan_out = scan_chain[7];

  // Response buffers
  for (genvar b = 0; b < 8; b++) begin : g_response
    amu_response_buffer u_response_buffer (
      .fab_clk(fab_clk),
      .reset_active(reset_active),
      .scan_en(scan_en),
      .bank_rsp_valid(bank_rsp_valid[b]),
      .bank_rsp_payload(bank_rsp_payload[b]),
      .bank_rsp_credit(bank_rsp_credit[b]),
      .pop(buffer_pop[b]),
      .head_request(buffer_request[b]),
      .head_payload(buffer_payload[b])
    );
  end

  // Route each buffer head to the arbiter of its response port
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < 8; b++) begin
        port_request[p][b] = buffer_request[b][p];
      end
    end
  end

  // Output arbiters
  for (genvar p = 0; p < 4; p++) begin : g_output
    amu_output_arbiter u_output_arbiter (
      .fab_clk(fab_clk),
      .reset_active(reset_active),
      .head_request(port_request[p]),
      .head_payload(buffer_payload),
      .pop(port_pop[p]),
      .rsp_valid(rsp_valid[p]),
      .rsp_ready(rsp_ready[p]),
      .rsp_payload(rsp_payload[p]),
      .taken(response_taken[p])
    );
    assign response_status[p] = rsp_payload[p][80:78];
  end

  // Pop every head taken by a port
  always_comb begin
    buffer_pop = '0;
    for (int p = 0; p < 4; p++) begin
      buffer_pop |= port_pop[p];
    end
  end

  // Spread the response ports
  assign rsp_ready = {rsp3_ready, rsp2_ready, rsp1_ready, rsp0_ready};
  assign rsp0_valid = rsp_valid[0];
  assign rsp1_valid = rsp_valid[1];
  assign rsp2_valid = rsp_valid[2];
  assign rsp3_valid = rsp_valid[3];
  assign rsp0_payload = rsp_payload[0];
  assign rsp1_payload = rsp_payload[1];
  assign rsp2_payload = rsp_payload[2];
  assign rsp3_payload = rsp_payload[3];

  // Counter events from the ports to the registers
  amu_event_pipe u_event_pipe (
    .fab_clk(fab_clk),
    .request_accepted(request_accepted),
    .response_taken(response_taken),
    .response_status(response_status),
    .request_events(request_events),
    .handoff_count(handoff_count),
    .refused_count(refused_count),
    .timeout_count(timeout_count),
    .error_count(error_count)
  );

  // AHB registers at the north end
  amu_ahb_slave u_ahb_slave (
    .fab_clk(fab_clk),
    .reset_active(reset_active),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .request_events(request_events),
    .handoff_count(handoff_count),
    .refused_count(refused_count),
    .timeout_count(timeout_count),
    .error_count(error_count),
    .window_enable(window_enable),
    .host_enable(host_enable),
    .aging_threshold(aging_threshold),
    .park_timeout(park_timeout),
    .handoff_limit(handoff_limit)
  );

  // Configuration from the registers to the ports and banks
  amu_config_pipe u_config_pipe (
    .fab_clk(fab_clk),
    .window_enable(window_enable),
    .host_enable(host_enable),
    .aging_threshold(aging_threshold),
    .park_timeout(park_timeout),
    .handoff_limit(handoff_limit),
    .port_window_enable(port_window_enable),
    .port_host_enable(port_host_enable),
    .port_aging_threshold(port_aging_threshold),
    .bank_park_timeout(bank_park_timeout),
    .bank_handoff_limit(bank_handoff_limit)
  );

endmodule
