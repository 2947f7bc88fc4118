// AHB-Lite register slave

module amu_ahb_slave (
  input  logic        fab_clk,
  input  logic        reset_active,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic [3:0]  request_events,
  input  logic [2:0]  handoff_count,
  input  logic [2:0]  refused_count,
  input  logic [2:0]  timeout_count,
  input  logic [2:0]  error_count,

  output logic        window_enable,
  output logic [15:0] host_enable,
  output logic [7:0]  aging_threshold,
  output logic [15:0] park_timeout,
  output logic [6:0]  handoff_limit
);

  localparam logic [31:0] ID_VALUE = 32'h414D_5502;

  // Word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONTROL = 10'h001;
  localparam logic [9:0] ADDR_HOST_ENABLE = 10'h002;
  localparam logic [9:0] ADDR_AGING_THRESHOLD = 10'h003;
  localparam logic [9:0] ADDR_PARK_TIMEOUT = 10'h004;
  localparam logic [9:0] ADDR_HANDOFF_LIMIT = 10'h005;
  localparam logic [9:0] ADDR_REQUESTS_PORT0 = 10'h008;
  localparam logic [9:0] ADDR_REQUESTS_PORT1 = 10'h009;
  localparam logic [9:0] ADDR_REQUESTS_PORT2 = 10'h00A;
  localparam logic [9:0] ADDR_REQUESTS_PORT3 = 10'h00B;
  localparam logic [9:0] ADDR_HANDOFFS = 10'h00C;
  localparam logic [9:0] ADDR_PARKS_REFUSED = 10'h00D;
  localparam logic [9:0] ADDR_PARK_TIMEOUTS = 10'h00E;
  localparam logic [9:0] ADDR_ERRORS = 10'h00F;

  logic             data_phase;
  logic             error_tail;
  logic             write_phase;
  logic [9:0]       data_address;
  logic             error_head;

  logic             control_write;
  logic             counter_clear;
  logic [3:0][31:0] requests_port;
  logic [31:0]      handoffs;
  logic [31:0]      parks_refused;
  logic [31:0]      park_timeouts;
  logic [31:0]      errors;

  // Capture the address phase. These flops have no reset, so the ERROR
  // responder keeps working from the first cycle of reset.
  always_ff @(posedge fab_clk) begin
    data_phase <= ahb_hsel && ahb_htrans[1] && ahb_hready;
    write_phase <= ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hwrite;
    data_address <= ahb_haddr[11:2];
    error_tail <= error_head;
  end

  // Answer a data phase in reset with the two-cycle ERROR response
  assign error_head = data_phase && reset_active;
  assign ahb_hreadyout = !error_head;
  assign ahb_hresp = error_head || error_tail;

  // Decode writes in the data phase
  assign control_write = write_phase && data_address == ADDR_CONTROL;
  assign counter_clear = control_write && ahb_hwdata[1];

  // Configuration registers
  always_ff @(posedge fab_clk) begin
    if (reset_active) begin
      window_enable <= 1'b1;
    end else if (control_write) begin
      window_enable <= ahb_hwdata[0];
    end
  end

  always_ff @(posedge fab_clk) begin
    if (reset_active) begin
      host_enable <= 16'hFFFF;
    end else if (write_phase && data_address == ADDR_HOST_ENABLE) begin
      host_enable <= ahb_hwdata[15:0];
    end
  end

  always_ff @(posedge fab_clk) begin
    if (reset_active) begin
      aging_threshold <= 8'd8;
    end else if (write_phase && data_address == ADDR_AGING_THRESHOLD) begin
      aging_threshold <= ahb_hwdata[7:0];
    end
  end

  always_ff @(posedge fab_clk) begin
    if (reset_active) begin
      park_timeout <= 16'h0100;
    end else if (write_phase && data_address == ADDR_PARK_TIMEOUT) begin
      park_timeout <= ahb_hwdata[15:0];
    end
  end

  always_ff @(posedge fab_clk) begin
    if (reset_active) begin
      handoff_limit <= 7'd0;
    end else if (write_phase && data_address == ADDR_HANDOFF_LIMIT) begin
      handoff_limit <= ahb_hwdata[6:0];
    end
  end

  // Event counters, which wrap
  always_ff @(posedge fab_clk) begin
    if (reset_active || counter_clear) begin
      requests_port <= '0;
      handoffs <= '0;
      parks_refused <= '0;
      park_timeouts <= '0;
      errors <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        requests_port[p] <= requests_port[p] + 32'(request_events[p]);
      end
      handoffs <= handoffs + 32'(handoff_count);
      parks_refused <= parks_refused + 32'(refused_count);
      park_timeouts <= park_timeouts + 32'(timeout_count);
      errors <= errors + 32'(error_count);
    end
  end

  // Read from the registers as they stand in the data phase, so a read right
  // after a write returns the new value
  always_comb begin
    case (data_address)
      ADDR_ID: ahb_hrdata = ID_VALUE;
      ADDR_CONTROL: ahb_hrdata = {31'd0, window_enable};
      ADDR_HOST_ENABLE: ahb_hrdata = {16'd0, host_enable};
      ADDR_AGING_THRESHOLD: ahb_hrdata = {24'd0, aging_threshold};
      ADDR_PARK_TIMEOUT: ahb_hrdata = {16'd0, park_timeout};
      ADDR_HANDOFF_LIMIT: ahb_hrdata = {25'd0, handoff_limit};
      ADDR_REQUESTS_PORT0: ahb_hrdata = requests_port[0];
      ADDR_REQUESTS_PORT1: ahb_hrdata = requests_port[1];
      ADDR_REQUESTS_PORT2: ahb_hrdata = requests_port[2];
      ADDR_REQUESTS_PORT3: ahb_hrdata = requests_port[3];
      ADDR_HANDOFFS: ahb_hrdata = handoffs;
      ADDR_PARKS_REFUSED: ahb_hrdata = parks_refused;
      ADDR_PARK_TIMEOUTS: ahb_hrdata = park_timeouts;
      ADDR_ERRORS: ahb_hrdata = errors;
      default: ahb_hrdata = '0;
    endcase
  end

endmodule
