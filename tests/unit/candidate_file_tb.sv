// Candidate file unit testbench against a reference queue model
module candidate_file_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CYCLES = 40000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        clear = 1'b0;
  logic        insert_valid = 1'b0;
  logic [9:0]  insert_lag = '0;
  logic [13:0] insert_power = '0;
  logic [15:0] insert_amplitude = '0;
  logic        update_valid = 1'b0;
  logic [3:0]  update_index = '0;
  logic [9:0]  update_lag = '0;
  logic [13:0] update_power = '0;
  logic [15:0] update_amplitude = '0;
  logic        index_load [4];
  logic [3:0]  index [4];
  logic [39:0] data [4];
  logic [15:0] live;

  always #4.069 clk = ~clk;

  pimd_candidate_file u_file (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (clear),
    .insert_valid     (insert_valid),
    .insert_lag       (insert_lag),
    .insert_power     (insert_power),
    .insert_amplitude (insert_amplitude),
    .update_valid     (update_valid),
    .update_index     (update_index),
    .update_lag       (update_lag),
    .update_power     (update_power),
    .update_amplitude (update_amplitude),
    .r0_index_load    (index_load[0]),
    .r0_index         (index[0]),
    .r0_data          (data[0]),
    .r1_index_load    (index_load[1]),
    .r1_index         (index[1]),
    .r1_data          (data[1]),
    .r2_index_load    (index_load[2]),
    .r2_index         (index[2]),
    .r2_data          (data[2]),
    .r3_index_load    (index_load[3]),
    .r3_index         (index[3]),
    .r3_data          (data[3]),
    .live             (live)
  );

  // Reference model
  logic [39:0] model [16];
  logic [3:0]  model_index [4];

  int errors = 0;
  int checks = 0;
  int inserts = 0;
  int ties = 0;
  int dropped = 0;
  int at_top = 0;
  int at_bottom = 0;
  int updates = 0;
  int retires = 0;
  int moved_lags = 0;
  int clears = 0;
  int clear_collisions = 0;

  function automatic logic [13:0] power_of(logic [39:0] entry);
    return entry[29:16];
  endfunction

  function automatic void model_insert(logic [9:0] lag, logic [13:0] power, logic [15:0] amplitude);
    int position;
    position = 0;
    for (int k = 0; k < 16; k++) begin
      if (power_of(model[k]) >= power) begin
        position++;
      end
      if (power_of(model[k]) == power && power != 0) begin
        ties++;
      end
    end
    inserts++;
    if (position == 16) begin
      dropped++;
      return;
    end
    if (position == 0) begin
      at_top++;
    end
    if (position == 15) begin
      at_bottom++;
    end
    for (int k = 15; k > position; k--) begin
      model[k] = model[k-1];
    end
    model[position] = {lag, power, amplitude};
  endfunction

  function automatic void model_clear();
    for (int k = 0; k < 16; k++) begin
      model[k] = '0;
    end
    clears++;
  endfunction

  // Checks after every rising edge
  task automatic check_outputs();
    logic [15:0] expected_live;
    for (int port = 0; port < 4; port++) begin
      checks++;
      if (data[port] !== model[model_index[port]]) begin
        errors++;
        $error("r%0d_data %h at index %0d, expected %h", port, data[port], model_index[port], model[model_index[port]]);
      end
    end
    for (int k = 0; k < 16; k++) begin
      expected_live[k] = power_of(model[k]) != 0;
    end
    checks++;
    if (live !== expected_live) begin
      errors++;
      $error("live %h, expected %h", live, expected_live);
    end
  endtask

  function automatic logic [13:0] random_power();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 5) begin
      return 14'd0;
    end
    if (pick < 45) begin
      return 14'(100 + $urandom_range(0, 3));
    end
    if (pick < 55) begin
      return 14'h3fff;
    end
    return 14'($urandom_range(1, 16383));
  endfunction

  // Stimulus
  logic coarse = 1'b1;

  task automatic drive_idle();
    clear = 1'b0;
    insert_valid = 1'b0;
    update_valid = 1'b0;
    for (int port = 0; port < 4; port++) begin
      index_load[port] = 1'b0;
    end
  endtask

  task automatic drive_reads();
    for (int port = 0; port < 4; port++) begin
      index_load[port] = $urandom_range(0, 1) == 1;
      index[port] = 4'($urandom_range(0, 15));
      if (index_load[port]) begin
        model_index[port] = index[port];
      end
    end
  endtask

  task automatic drive_insert(logic [9:0] lag, logic [13:0] power);
    insert_valid = 1'b1;
    insert_lag = lag;
    insert_power = power;
    insert_amplitude = 16'($urandom);
    if (!clear) begin
      model_insert(insert_lag, insert_power, insert_amplitude);
    end
  endtask

  // An update writes the whole entry. Its users write back the lag they read, but a new lag
  // is given now and then to show that the port takes all 40 bits.
  task automatic drive_update(logic [3:0] where, logic [13:0] power);
    update_valid = 1'b1;
    update_index = where;
    update_lag = model[where][39:30];
    if ($urandom_range(0, 3) == 0) begin
      update_lag = 10'($urandom);
    end
    update_power = power;
    update_amplitude = 16'($urandom);
    if (!clear) begin
      if (update_lag != model[where][39:30]) begin
        moved_lags++;
      end
      model[where] = {update_lag, update_power, update_amplitude};
      updates++;
      if (power == 0) begin
        retires++;
      end
    end
  endtask

  task automatic cycle();
    @(posedge clk);
    #1;
    check_outputs();
    drive_idle();
  endtask

  initial begin
    drive_idle();
    for (int port = 0; port < 4; port++) begin
      index[port] = '0;
      model_index[port] = '0;
    end
    for (int k = 0; k < 16; k++) begin
      model[k] = '0;
    end

    repeat (3) @(posedge clk);
    #1;
    check_outputs();
    rst_n = 1'b1;
    cycle();

    // Twenty equal powers keep insert order and the last four fall out
    clear = 1'b1;
    model_clear();
    cycle();
    for (int n = 0; n < 20; n++) begin
      drive_reads();
      drive_insert(10'(4 * n), 14'd500);
      cycle();
    end
    drive_insert(10'd999, 14'd501);
    cycle();
    drive_insert(10'd998, 14'd500);
    cycle();
    for (int n = 0; n < 16; n++) begin
      for (int port = 0; port < 4; port++) begin
        index_load[port] = 1'b1;
        index[port] = 4'(n);
        model_index[port] = index[port];
      end
      cycle();
    end

    // Random traffic in coarse and fine phases
    for (int n = 0; n < CYCLES; n++) begin
      int pick;
      drive_reads();
      pick = $urandom_range(0, 999);
      if (pick < 8) begin
        clear = 1'b1;
        model_clear();
        coarse = 1'b1;
        if (pick < 3) begin
          clear_collisions++;
          drive_insert(10'($urandom), random_power());
        end else if (pick < 6) begin
          clear_collisions++;
          drive_update(4'($urandom), random_power());
        end
      end else if (coarse && pick < 20) begin
        coarse = 1'b0;
      end else if (coarse && pick < 600) begin
        drive_insert(10'($urandom), random_power());
      end else if (!coarse && pick < 500) begin
        if ($urandom_range(0, 3) == 0) begin
          drive_update(4'($urandom), 14'd0);
        end else begin
          drive_update(4'($urandom), random_power());
        end
      end
      cycle();
    end

    $display("candidate_file_tb: inserts %0d (ties %0d, at top %0d, at bottom %0d, dropped %0d)", inserts, ties, at_top, at_bottom, dropped);
    $display("candidate_file_tb: updates %0d (retires %0d, new lag %0d), clears %0d (with a write %0d)", updates, retires, moved_lags, clears, clear_collisions);
    if (ties < 100 || at_top < 100 || at_bottom < 100 || dropped < 100 || retires < 100 || moved_lags < 100 || clear_collisions < 20) begin
      errors++;
      $error("stimulus missed a case");
    end
    if (errors != 0) begin
      $fatal(1, "candidate_file_tb: FAIL, %0d of %0d checks failed", errors, checks);
    end
    $display("candidate_file_tb: PASS, %0d checks", checks);
    $finish;
  end

endmodule
