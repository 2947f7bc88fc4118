// Configuration distribution

module amu_config_pipe (
  input  logic             fab_clk,

  input  logic             window_enable,
  input  logic [15:0]      host_enable,
  input  logic [7:0]       aging_threshold,
  input  logic [15:0]      park_timeout,
  input  logic [6:0]       handoff_limit,

  output logic             port_window_enable,
  output logic [15:0]      port_host_enable,
  output logic [7:0]       port_aging_threshold,
  output logic [7:0][15:0] bank_park_timeout,
  output logic [7:0][6:0]  bank_handoff_limit
);

  logic        spine_window_enable;
  logic [15:0] spine_host_enable;
  logic [7:0]  spine_aging_threshold;
  logic [15:0] spine_park_timeout;
  logic [6:0]  spine_handoff_limit;

  // Carry the register values along the spine. These registers need no reset,
  // because they follow the AHB registers within two cycles of any reset.
  always_ff @(posedge fab_clk) begin
    spine_window_enable <= window_enable;
    spine_host_enable <= host_enable;
    spine_aging_threshold <= aging_threshold;
    spine_park_timeout <= park_timeout;
    spine_handoff_limit <= handoff_limit;
  end

  // Register at the ports and arbiters
  always_ff @(posedge fab_clk) begin
    port_window_enable <= spine_window_enable;
    port_host_enable <= spine_host_enable;
    port_aging_threshold <= spine_aging_threshold;
  end

  // Register beside each bank
  always_ff @(posedge fab_clk) begin
    bank_park_timeout <= {8{spine_park_timeout}};
    bank_handoff_limit <= {8{spine_handoff_limit}};
  end

endmodule
