// Grebe configuration ring node

module grebe_ring (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        scan_en,

  // ring bytes
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // handshake with the core clock domain
  output logic [1:0]       request,
  output logic [1:0]       access_write,
  output logic [1:0][5:0]  access_address,
  output logic [1:0][31:0] access_write_data,
  input  logic [1:0]       acknowledge,
  input  logic [1:0][31:0] access_read_data,
  input  logic [1:0]       core_ready
);

  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_DONE = 2'd0;
  localparam logic [1:0] OP_REFUSED = 2'd3;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] REQUEST = 2'd1;
  localparam logic [1:0] RELEASE = 2'd2;

  // Input register, stage 1 of the eight-cycle delay line
  logic in_valid;
  logic [7:0] in_data;

  // No reset here, which would put logic on the input path. Stage 2 and
  // the records are reset instead.
  always_ff @(posedge ring_clk) begin
    in_valid <= ring_in_valid;
    in_data <= ring_in_data;
  end

  // Stages 2 to 7 carry each byte's frame position, whether its frame is
  // complete and whether this node acts on its frame
  logic [7:2] stage_valid;
  logic [7:2][7:0] stage_data;
  logic [7:2][2:0] stage_position;
  logic [7:2] stage_complete;
  logic [7:2] stage_mine;
  logic [7:2] stage_channel;

  logic [2:0] in_position;
  logic frame_complete;
  logic take;
  logic claim;
  logic node_busy;
  logic next_channel;

  assign in_position = (stage_valid[2] && stage_position[2] != 3'd5) ? stage_position[2] + 3'd1 : 3'd0;
  assign frame_complete = in_valid & (in_position == 3'd5);

  // Act on a read or write whose hop count is 0, unless an earlier access is unfinished
  logic [1:0] in_op;

  assign in_op = in_data[7:6];
  assign take = in_valid & (in_position == 3'd1) & (stage_data[2] == 8'd0)
                & (in_op == OP_READ | in_op == OP_WRITE) & ~node_busy;

  for (genvar stage = 2; stage <= 7; stage++) begin : g_stage
    logic stage_clock;
    logic previous_valid;
    logic [7:0] previous_data;
    logic [2:0] previous_position;
    logic previous_complete;
    logic previous_mine;
    logic previous_channel;
    logic valid;
    logic [7:0] data;
    logic [2:0] position;
    logic complete;
    logic mine;
    logic channel;

    // Stage 2 takes the input register with its position and frame flags
    if (stage == 2) begin : g_first
      assign previous_valid = in_valid;
      assign previous_data = in_data;
      assign previous_position = in_position;
      assign previous_complete = 1'b0;
      assign previous_mine = in_valid & (in_position == 3'd1 ? take : in_position >= 3'd2 && mine);
      assign previous_channel = in_position == 3'd1 ? next_channel : channel;
    end
    else begin : g_next
      assign previous_valid = stage_valid[stage - 1];
      assign previous_data = stage_data[stage - 1];
      assign previous_position = stage_position[stage - 1];
      assign previous_complete = stage_complete[stage - 1];
      assign previous_mine = stage_mine[stage - 1];
      assign previous_channel = stage_channel[stage - 1];
    end

    grebe_clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (previous_valid | valid | ring_rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clock)
    );

    // A frame's sixth byte in the input register marks the five bytes ahead of it complete
    always_ff @(posedge stage_clock) begin
      if (ring_rst) begin
        valid <= 1'b0;
        complete <= 1'b0;
        mine <= 1'b0;
      end
      else begin
        valid <= previous_valid;
        complete <= previous_complete | frame_complete;
        mine <= previous_mine;
      end
      data <= previous_data;
      position <= previous_position;
      channel <= previous_channel;
    end

    assign stage_valid[stage] = valid;
    assign stage_data[stage] = data;
    assign stage_position[stage] = position;
    assign stage_complete[stage] = complete;
    assign stage_mine[stage] = mine;
    assign stage_channel[stage] = channel;
  end

  // Two access records, used in turn, so that frames to this node can
  // follow each other at once. Each has its own four-phase handshake, and a
  // record is free once its request is down and the last byte of its frame
  // has reached stage 7. A frame opens the next record at its op byte, but
  // the turn passes to the other record only when the frame claims it, so a
  // frame cut short before then leaves the node as it was.
  logic [1:0] channel_free;
  logic [1:0] refused;
  logic [1:0] done;
  logic [1:0] reply_ok;
  logic [1:0] claimed;
  logic [1:0][31:0] read_data;

  assign node_busy = ~channel_free[next_channel];
  assign claim = |claimed;

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      next_channel <= 1'b0;
    else if (claim)
      next_channel <= ~next_channel;
  end

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    logic acknowledge_synced;
    logic core_ready_synced;

    grebe_sync u_acknowledge_sync (
      .clk (ring_clk),
      .d   (acknowledge[channel]),
      .q   (acknowledge_synced)
    );

    grebe_sync u_ready_sync (
      .clk (ring_clk),
      .d   (core_ready[channel]),
      .q   (core_ready_synced)
    );

    logic take_here;
    logic claim_here;
    logic in_line;
    logic collecting;
    logic pending;
    logic start;
    logic launch;
    logic [1:0] state;
    logic [1:0] unready;
    logic requesting;
    logic refuse;
    logic finished;
    logic answer;
    logic writing;
    logic [5:0] register;
    logic control_clock;

    assign take_here = take & (next_channel == 1'(channel));
    assign channel_free[channel] = ~collecting & ~pending & (state != REQUEST) & ~in_line;

    // Hold the record for a complete frame only. A byte in stage 7 leaves at
    // the edge where the next frame's take first changes the record.
    assign in_line = |(stage_mine[6:2] & stage_complete[6:2] & ~(stage_channel[6:2] ^ {5{1'(channel)}}));

    // Claim the record and start a read with its first data byte, and a
    // write after its last data byte. A read cannot wait for the last byte,
    // because its reply leaves three ring cycles later, before a handshake
    // could finish.
    assign claim_here = in_valid & stage_mine[2] & (stage_channel[2] == 1'(channel))
                        & (in_position == (writing ? 3'd5 : 3'd2));
    assign claimed[channel] = claim_here;
    assign start = claim_here & ~refuse & core_ready_synced | pending;
    assign launch = start & (state == IDLE) & ~acknowledge_synced & core_ready_synced;

    grebe_clock_gate u_control_gate (
      .clk         (ring_clk),
      .enable      (take_here | claim_here | collecting | pending | (state != IDLE) | in_line | ring_rst),
      .test_enable (scan_en),
      .gated_clk   (control_clock)
    );

    always_ff @(posedge control_clock) begin
      if (ring_rst) begin
        state <= IDLE;
        unready <= 2'd0;
        requesting <= 1'b0;
        collecting <= 1'b0;
        pending <= 1'b0;
        refuse <= 1'b0;
        finished <= 1'b0;
        answer <= 1'b0;
      end
      else begin

        // Open the record, refused while the core is in reset
        if (take_here) begin
          refuse <= ~core_ready_synced;
          finished <= 1'b0;
          collecting <= core_ready_synced & (in_op == OP_WRITE);
        end
        else if (collecting && (!in_valid || frame_complete)) begin
          collecting <= 1'b0;
        end

        // Hold a start until the previous handshake is down, and drop it in a core reset
        pending <= start & ~launch & core_ready_synced;
        if ((start & ~core_ready_synced) | (collecting & frame_complete & ~core_ready_synced))
          refuse <= 1'b1;

        case (state)
          IDLE: begin
            unready <= 2'd0;
            if (launch) begin
              state <= REQUEST;
              requesting <= 1'b1;
            end
          end

          // Abandon the request once the core side has been seen in reset for
          // four cycles. A shorter sighting can be a reset that ended before
          // the request reached the core, which then serves it.
          REQUEST: begin
            unready <= core_ready_synced ? 2'd0 : unready + 2'd1;
            if (acknowledge_synced) begin
              state <= RELEASE;
              requesting <= 1'b0;
              finished <= 1'b1;
            end
            else if (!core_ready_synced && unready == 2'd3) begin
              state <= RELEASE;
              requesting <= 1'b0;
              refuse <= 1'b1;
            end
          end

          default: begin
            if (!acknowledge_synced)
              state <= IDLE;
          end
        endcase

        // Settle the reply as its op byte leaves
        if (stage_valid[7] && stage_mine[7] && stage_channel[7] == 1'(channel) && stage_position[7] == 3'd1)
          answer <= ~refuse & (writing | finished);
      end
    end

    assign request[channel] = requesting;
    assign refused[channel] = refuse;
    assign done[channel] = finished;
    assign reply_ok[channel] = answer;

    // Address and write data, held while requested. They have no reset and
    // keep their values through a ring reset, because the core can still
    // serve a request that the reset withdraws.
    logic address_clock;

    grebe_clock_gate u_address_gate (
      .clk         (ring_clk),
      .enable      (take_here),
      .test_enable (scan_en),
      .gated_clk   (address_clock)
    );

    always_ff @(posedge address_clock) begin
      writing <= in_op == OP_WRITE;
      register <= in_data[5:0];
    end

    assign access_write[channel] = writing;
    assign access_address[channel] = register;

    for (genvar index = 0; index < 4; index++) begin : g_write_byte
      logic byte_clock;
      logic [7:0] value;

      grebe_clock_gate u_gate (
        .clk         (ring_clk),
        .enable      (collecting & in_valid & in_position == 3'(index + 2)),
        .test_enable (scan_en),
        .gated_clk   (byte_clock)
      );

      always_ff @(posedge byte_clock)
        value <= in_data;

      assign access_write_data[channel][8*index +: 8] = value;
    end

    logic read_clock;
    logic [31:0] read_value;

    grebe_clock_gate u_read_gate (
      .clk         (ring_clk),
      .enable      ((state == REQUEST & acknowledge_synced) | ring_rst),
      .test_enable (scan_en),
      .gated_clk   (read_clock)
    );

    always_ff @(posedge read_clock)
      read_value <= access_read_data[channel];

    assign read_data[channel] = read_value;
  end

  // Output register, stage 8. It decrements the hop of every complete frame
  // and rewrites the op and data of a frame that this node acts on.
  logic [7:0] out_data;
  logic out_clock;
  logic out_channel;

  assign out_channel = stage_channel[7];

  always_comb begin
    out_data = stage_data[7];
    if (stage_complete[7]) begin
      case (stage_position[7])
        3'd0: out_data = stage_data[7] - 8'd1;
        3'd1: begin
          if (stage_mine[7])
            out_data = {(~refused[out_channel] & (access_write[out_channel] | done[out_channel])) ? OP_DONE : OP_REFUSED,
                        stage_data[7][5:0]};
        end
        default: begin
          if (stage_mine[7] && reply_ok[out_channel] && !access_write[out_channel])
            out_data = read_data[out_channel][8*2'(stage_position[7] - 3'd2) +: 8];
        end
      endcase
    end
  end

  grebe_clock_gate u_out_gate (
    .clk         (ring_clk),
    .enable      (stage_valid[7] | ring_out_valid | ring_rst),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (ring_rst)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= stage_valid[7];
    ring_out_data <= out_data;
  end

endmodule
