// Response stage

module amu_bank_response
  import amu_pkg::*;
(
  input  logic        fab_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        load,
  input  logic        op_valid,
  input  logic [80:0] op_payload,
  input  logic        wait_valid,
  input  logic        wait_first,
  input  logic [80:0] wait_payload,

  input  logic        credit_return,
  output logic        rsp_valid,
  output logic [80:0] rsp_payload
);

  localparam int DEPTH = RSP_QUEUE_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);
  localparam logic [2:0] CREDITS = 3'(RSP_BUFFER_DEPTH);

  logic                    stage_clock;
  logic                    stage_op_valid;
  logic [80:0]             stage_op_payload;
  logic                    stage_wait_valid;
  logic                    stage_wait_first;
  logic [80:0]             stage_wait_payload;
  logic                    first_valid;
  logic [80:0]             first_payload;
  logic                    second_valid;
  logic [80:0]             second_payload;

  logic [80:0]             queue [DEPTH];
  logic [DEPTH-1:0]        queue_clock;
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS-1:0] head_next;
  logic [POINTER_BITS-1:0] tail_next;
  logic [POINTER_BITS-1:0] tail_after;
  logic [POINTER_BITS-1:0] tail_after_two;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_next;
  logic                    empty;
  logic                    bypass;
  logic                    send;
  logic                    pop;
  logic                    push_first;
  logic                    push_second;
  logic [80:0]             push_first_payload;
  logic [2:0]              credits;
  logic                    output_clock;
  logic [80:0]             head_payload;

  // Stage responses
  amu_clock_gate u_stage_gate (
    .clk         (fab_clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge fab_clk) begin
    if (!rst_n) begin
      stage_op_valid   <= 1'b0;
      stage_wait_valid <= 1'b0;
    end else begin
      stage_op_valid   <= op_valid;
      stage_wait_valid <= wait_valid;
    end
  end

  always_ff @(posedge stage_clock) begin
    if (!rst_n) begin
      stage_op_payload   <= '0;
      stage_wait_first   <= 1'b0;
      stage_wait_payload <= '0;
    end else begin
      stage_op_payload   <= op_payload;
      stage_wait_first   <= wait_first;
      stage_wait_payload <= wait_payload;
    end
  end

  // Order the two responses of a cycle
  // A time-out goes before the pipeline response and a hand-off after it.
  assign first_valid    = stage_op_valid | stage_wait_valid;
  assign second_valid   = stage_op_valid & stage_wait_valid;
  assign first_payload  = stage_wait_first ? stage_wait_payload : stage_op_payload;
  assign second_payload = stage_wait_first ? stage_op_payload : stage_wait_payload;

  // Send or queue
  assign empty              = count == '0;
  assign bypass             = (credits != '0) & empty;
  assign send               = (credits != '0) & (first_valid | ~empty);
  assign pop                = send & ~empty;
  assign push_first         = bypass ? second_valid : first_valid;
  assign push_second        = ~bypass & second_valid;
  assign push_first_payload = bypass ? second_payload : first_payload;

  // Advance pointers
  assign tail_after     = (tail == LAST) ? '0 : tail + 1'b1;
  assign tail_after_two = (tail_after == LAST) ? '0 : tail_after + 1'b1;
  assign tail_next      = push_second ? tail_after_two : (push_first ? tail_after : tail);
  assign head_next      = pop ? ((head == LAST) ? '0 : head + 1'b1) : head;
  assign count_next     = count + COUNT_BITS'(push_first) + COUNT_BITS'(push_second) - COUNT_BITS'(pop);

  always_ff @(posedge fab_clk) begin
    if (!rst_n) begin
      head    <= '0;
      tail    <= '0;
      count   <= '0;
      credits <= CREDITS;
    end else begin
      head    <= head_next;
      tail    <= tail_next;
      count   <= count_next;
      credits <= credits - 3'(send) + 3'(credit_return);
    end
  end

  // Queue entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_queue
    logic write_first;
    logic write_second;

    assign write_first  = push_first & (tail == POINTER_BITS'(entry));
    assign write_second = push_second & (tail_after == POINTER_BITS'(entry));

    amu_clock_gate u_queue_gate (
      .clk         (fab_clk),
      .enable      (write_first | write_second | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (queue_clock[entry])
    );

    logic [80:0] stored;

    always_ff @(posedge queue_clock[entry]) begin
      if (!rst_n) begin
        stored <= '0;
      end else if (write_first) begin
        stored <= push_first_payload;
      end else begin
        stored <= second_payload;
      end
    end

    assign queue[entry] = stored;
  end

  // Output register
  amu_clock_gate u_output_gate (
    .clk         (fab_clk),
    .enable      (send | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge fab_clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= send;
    end
  end

  // Read the head entry
  always_comb begin
    head_payload = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_payload = head_payload | (queue[entry] & {81{head == POINTER_BITS'(entry)}});
    end
  end

  always_ff @(posedge output_clock) begin
    if (!rst_n) begin
      rsp_payload <= '0;
    end else if (empty) begin
      rsp_payload <= first_payload;
    end else begin
      rsp_payload <= head_payload;
    end
  end

endmodule
