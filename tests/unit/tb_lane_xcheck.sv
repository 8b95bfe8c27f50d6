// Four-state lane pair testbench

module tb_lane_xcheck;

  localparam int LATENCY = 17;
  localparam int CASES = 2000;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             scan_en = 1'b0;
  logic [1:0]       dec_valid;
  logic [1:0][1:0]  dec_op;
  logic [1:0][3:0]  dec_mode;
  logic [1:0][7:0]  dec_opacity;
  logic [1:0]       dec_knockout;
  logic [1:0]       dec_isolated;
  logic [1:0][47:0] dec_pixel;
  logic [1:0][63:0] rd_prev;
  logic [1:0][63:0] rd_back;
  logic [1:0][63:0] rd_child;
  logic [1:0]       wr_valid;
  logic [1:0][63:0] wr_data;

  lane_pair_top u_top (.*);

  always #5 clk = ~clk;

  // Hold the vector fields
  logic [3:0]  op_v [CASES];
  logic [3:0]  mode_v [CASES];
  logic [7:0]  opacity_v [CASES];
  logic [3:0]  knockout_v [CASES];
  logic [3:0]  isolated_v [CASES];
  logic [47:0] pixel_v [CASES];
  logic [63:0] prev_v [CASES];
  logic [63:0] back_v [CASES];
  logic [63:0] child_v [CASES];
  logic [63:0] expected_v [CASES];

  int errors = 0;
  int checked = 0;
  int due_case [2][$];
  int due_cycle [2][$];
  int cycle = 0;
  int next = 0;
  int read_case [2] = '{-1, -1};
  bit hold_gap = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("tb_lane_xcheck: %s", message);
    end
  endtask

  // Check outputs and writes
  always @(posedge clk) begin
    #1;
    cycle++;
    if (!rst) begin
      if ($isunknown(wr_valid)) begin
        fail($sformatf("cycle %0d: wr_valid unknown", cycle));
      end
      for (int l = 0; l < 2; l++) begin
        if ($isunknown(wr_data[l])) begin
          fail($sformatf("cycle %0d: lane %0d wr_data unknown %h", cycle, l, wr_data[l]));
        end
        if ($isunknown(u_top.ns_valid[l]) || $isunknown(u_top.ns_mode[l])
            || $isunknown(u_top.ns_backdrop[l]) || $isunknown(u_top.ns_source[l])) begin
          fail($sformatf("cycle %0d: lane %0d ns outputs unknown", cycle, l));
        end
        if (wr_valid[l]) begin
          if (due_cycle[l].size() == 0 || due_cycle[l][0] != cycle) begin
            fail($sformatf("cycle %0d: lane %0d writes out of turn", cycle, l));
          end else begin
            int index;
            index = due_case[l].pop_front();
            void'(due_cycle[l].pop_front());
            checked++;
            if (wr_data[l] !== expected_v[index]) begin
              fail($sformatf("lane %0d case %0d: got %h, expected %h", l, index, wr_data[l], expected_v[index]));
            end
          end
        end
      end
      if ($isunknown(u_top.ns_result)) begin
        fail($sformatf("cycle %0d: ns_result unknown", cycle));
      end
    end
  end

  initial begin
    string path;
    int file;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "tb_lane_xcheck: no +vectors=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "tb_lane_xcheck: cannot open %s", path);
    end
    for (int i = 0; i < CASES; i++) begin
      if ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h", op_v[i], mode_v[i], opacity_v[i], knockout_v[i],
                  isolated_v[i], pixel_v[i], prev_v[i], back_v[i], child_v[i], expected_v[i]) != 10) begin
        $fatal(1, "tb_lane_xcheck: short vector file");
      end
    end
    $fclose(file);

    // Hold reset with every input unknown
    dec_valid = 2'b00;
    {dec_op, dec_mode, dec_opacity, dec_knockout, dec_isolated, dec_pixel} = 'x;
    {rd_prev, rd_back, rd_child} = 'x;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    $display("tb_lane_xcheck: reset released, %0d cases to send", CASES);

    // Send cases, unread inputs unknown
    while (next < CASES || read_case[0] >= 0 || read_case[1] >= 0) begin
      bit gap;
      @(negedge clk);

      // Present the earlier beat's reads
      for (int l = 0; l < 2; l++) begin
        int index;
        index = read_case[l];
        if (index < 0) begin
          {rd_prev[l], rd_back[l], rd_child[l]} = 'x;
        end else begin
          rd_prev[l] = op_v[index] == 1 ? 64'bx : prev_v[index];
          rd_back[l] = back_v[index];
          rd_child[l] = op_v[index] == 2 ? child_v[index] : 64'bx;
        end
        read_case[l] = -1;
      end

      // Issue a beat or a gap
      dec_valid = 2'b00;
      {dec_op, dec_mode, dec_opacity, dec_knockout, dec_isolated, dec_pixel} = 'x;
      if (hold_gap || next >= CASES) begin
        hold_gap = 1'b0;
        continue;
      end
      gap = 1'b0;
      for (int l = 0; l < 2 && next < CASES; l++) begin
        int index;
        index = next++;
        gap |= op_v[index] != 1 && mode_v[index] >= 12;
        dec_valid[l] = 1'b1;
        dec_op[l] = op_v[index][1:0];
        dec_mode[l] = op_v[index] == 1 ? 4'bx : mode_v[index];
        dec_opacity[l] = op_v[index] == 1 ? 8'bx : opacity_v[index];
        dec_knockout[l] = op_v[index] == 1 ? 1'bx : knockout_v[index][0];
        dec_isolated[l] = op_v[index] == 0 ? 1'bx : isolated_v[index][0];
        dec_pixel[l] = op_v[index] == 0 ? pixel_v[index] : 48'bx;
        due_case[l].push_back(index);
        due_cycle[l].push_back(cycle + LATENCY);
        read_case[l] = index;
      end
      hold_gap = gap;
    end
    @(negedge clk);
    {rd_prev, rd_back, rd_child} = 'x;
    repeat (LATENCY + 4) @(negedge clk);

    $display("tb_lane_xcheck: %0d cases checked, %0d errors", checked, errors);
    if (errors != 0 || checked != CASES) begin
      $error("tb_lane_xcheck: failed");
    end
    $finish;
  end

endmodule
