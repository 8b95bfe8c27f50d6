// Grebe registers and counters

module grebe_regs #(
  parameter int LEVELS = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_rst,
  input  logic        scan_en,

  // ring handshake
  input  logic [1:0]       request,
  input  logic [1:0]       access_write,
  input  logic [1:0][5:0]  access_address,
  input  logic [1:0][31:0] access_write_data,
  output logic [1:0]       acknowledge,
  output logic [1:0][31:0] access_read_data,
  output logic [1:0]       core_ready,

  // mode registers
  output logic        pause,
  output logic        keep_page,

  // status
  input  logic [2:0]  depth,
  input  logic        busy,
  input  logic        page_clear,

  // counter events
  input  logic        count_span,
  input  logic [1:0]  count_pixels,
  input  logic        count_level_op,
  input  logic        count_flatten,
  input  logic        count_error,
  input  logic        count_hazard_hold,
  input  logic        count_out_stall
);

  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_CONTROL = 6'h01;
  localparam logic [5:0] ADDRESS_STATUS = 6'h02;
  localparam logic [5:0] ADDRESS_SPANS = 6'h03;
  localparam logic [5:0] ADDRESS_PIXELS = 6'h04;
  localparam logic [5:0] ADDRESS_LEVEL_OPS = 6'h05;
  localparam logic [5:0] ADDRESS_FLATTENS = 6'h06;
  localparam logic [5:0] ADDRESS_ERRORS = 6'h07;
  localparam logic [5:0] ADDRESS_HAZARD_HOLDS = 6'h08;
  localparam logic [5:0] ADDRESS_OUT_STALLS = 6'h09;
  localparam logic [5:0] ADDRESS_STACK_LEVELS = 6'h0B;
  localparam logic [31:0] ID_VALUE = 32'h4752_4542;

  // The four-level block leaves STACK_LEVELS unlisted, so that it reads 0
  // there as every unlisted address does
  localparam logic [31:0] STACK_LEVELS_VALUE = LEVELS == 4 ? 32'd0 : 32'(LEVELS);

  localparam int COUNTERS = 7;

  // Four-phase handshake of each ring channel. After a core reset a
  // request that is still high is not served until it has been seen low,
  // because the reset may have cut it and the ring side then abandons it.
  logic [1:0] serve;
  logic write;
  logic [5:0] address;
  logic [31:0] write_value;
  logic [31:0] read_value;

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    logic request_synced;
    logic waiting;
    logic ready;
    logic acknowledged;
    logic [31:0] read_held;
    logic handshake_clock;

    grebe_sync u_request_sync (
      .clk (clk),
      .d   (request[channel]),
      .q   (request_synced)
    );

    // Requests are many core cycles apart, and channel 0 goes first if they ever meet
    assign waiting = ready & request_synced & ~acknowledged;

    if (channel == 0) begin : g_first
      assign serve[channel] = waiting;
    end
    else begin : g_second
      assign serve[channel] = waiting & ~serve[0];
    end

    grebe_clock_gate u_handshake_gate (
      .clk         (clk),
      .enable      ((request_synced ^ acknowledged) | ~ready | rst | ring_rst),
      .test_enable (scan_en),
      .gated_clk   (handshake_clock)
    );

    always_ff @(posedge handshake_clock) begin
      if (rst | ring_rst) begin
        ready <= 1'b0;
        acknowledged <= 1'b0;
      end
      else begin
        if (!request_synced)
          ready <= 1'b1;
        if (serve[channel])
          acknowledged <= 1'b1;
        else if (!request_synced)
          acknowledged <= 1'b0;
      end
    end

    assign core_ready[channel] = ready;
    assign acknowledge[channel] = acknowledged;

    // Read data, held while acknowledged
    logic read_clock;

    grebe_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (serve[channel] & ~access_write[channel]),
      .test_enable (scan_en),
      .gated_clk   (read_clock)
    );

    // No reset, because a core reset can follow the acknowledge before the
    // ring side has taken the data behind it
    always_ff @(posedge read_clock)
      read_held <= read_value;

    assign access_read_data[channel] = read_held;
  end

  assign write = serve[0] ? access_write[0] : serve[1] & access_write[1];
  assign address = serve[1] ? access_address[1] : access_address[0];
  assign write_value = serve[1] ? access_write_data[1] : access_write_data[0];

  // CONTROL, whose pause an error also sets while stop_on_error is 1, and
  // STATUS.error_stopped, which records such a stop until pause is cleared
  logic control_write;
  logic stop_on_error;
  logic error_stop;
  logic error_stopped;
  logic control_clock;

  assign control_write = write & address == ADDRESS_CONTROL;
  assign error_stop = stop_on_error & count_error;

  grebe_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_write | error_stop | rst),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (rst) begin
      pause <= 1'b0;
      keep_page <= 1'b0;
      stop_on_error <= 1'b0;
      error_stopped <= 1'b0;
    end
    else begin
      if (control_write) begin
        pause <= write_value[0];
        keep_page <= write_value[1];
        stop_on_error <= write_value[2];
        if (!write_value[0])
          error_stopped <= 1'b0;
      end
      if (error_stop) begin
        pause <= 1'b1;
        error_stopped <= 1'b1;
      end
    end
  end

  // Counters, where a clear beats an increment in the same cycle
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0][1:0] increment;

  assign increment[0] = {1'b0, count_span};
  assign increment[1] = count_pixels;
  assign increment[2] = {1'b0, count_level_op};
  assign increment[3] = {1'b0, count_flatten};
  assign increment[4] = {1'b0, count_error};
  assign increment[5] = {1'b0, count_hazard_hold};
  assign increment[6] = {1'b0, count_out_stall};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic counter_clock;
    logic counter_clear;
    logic [31:0] value;

    assign counter_clear = write & (address == ADDRESS_SPANS + 6'(index));

    grebe_clock_gate u_gate (
      .clk         (clk),
      .enable      ((|increment[index]) | counter_clear | rst),
      .test_enable (scan_en),
      .gated_clk   (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (rst || counter_clear)
        value <= '0;
      else
        value <= value + 32'(increment[index]);
    end

    assign counter[index] = value;
  end

  // Register read
  always_comb begin
    case (address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CONTROL: read_value = {29'd0, stop_on_error, keep_page, pause};
      ADDRESS_STATUS: read_value = {26'd0, error_stopped, page_clear, busy, depth};
      ADDRESS_SPANS: read_value = counter[0];
      ADDRESS_PIXELS: read_value = counter[1];
      ADDRESS_LEVEL_OPS: read_value = counter[2];
      ADDRESS_FLATTENS: read_value = counter[3];
      ADDRESS_ERRORS: read_value = counter[4];
      ADDRESS_HAZARD_HOLDS: read_value = counter[5];
      ADDRESS_OUT_STALLS: read_value = counter[6];
      ADDRESS_STACK_LEVELS: read_value = STACK_LEVELS_VALUE;
      default: read_value = '0;
    endcase
  end

endmodule
