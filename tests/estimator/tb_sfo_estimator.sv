// SFO estimator unit testbench

`timescale 1ns / 1ps

module tb_sfo_estimator;

  logic         ck_d2;
  logic         ck_d4;
  logic         checks_on;
  logic         rst_d2_n;
  logic         rst_d4_n;
  logic         est_window;
  logic [3:0]   lane_est_valid;
  logic [115:0] lane_est_eg_sum;
  logic [111:0] lane_est_eg_last;
  logic [115:0] lane_est_q_sum;
  logic [111:0] lane_est_q_last;
  logic         acc_clear;
  logic         solve_start;
  logic [15:0]  load_frames;
  logic [23:0]  drift_now;
  logic         solve_busy;
  logic         solve_done;
  logic [39:0]  est_eps;
  logic [23:0]  est_drift;
  logic [35:0]  load_value;
  logic [23:0]  load_drift;
  logic         flag_singular;
  logic         flag_clamped;

  sfo_estimator dut (
    .ck_d2            (ck_d2),
    .ck_d4            (ck_d4),
    .checks_on        (checks_on),
    .rst_d2_n         (rst_d2_n),
    .rst_d4_n         (rst_d4_n),
    .est_window       (est_window),
    .lane_est_valid   (lane_est_valid),
    .lane_est_eg_sum  (lane_est_eg_sum),
    .lane_est_eg_last (lane_est_eg_last),
    .lane_est_q_sum   (lane_est_q_sum),
    .lane_est_q_last  (lane_est_q_last),
    .acc_clear        (acc_clear),
    .solve_start      (solve_start),
    .load_frames      (load_frames),
    .drift_now        (drift_now),
    .solve_busy       (solve_busy),
    .solve_done       (solve_done),
    .est_eps          (est_eps),
    .est_drift        (est_drift),
    .load_value       (load_value),
    .load_drift       (load_drift),
    .flag_singular    (flag_singular),
    .flag_clamped     (flag_clamped)
  );

  // ck_d4 rises with every second ck_d2 rising edge
  initial begin
    ck_d2 = 1'b0;
    ck_d4 = 1'b0;
    forever begin
      #1;
      ck_d2 = ~ck_d2;
      if (ck_d2) begin
        ck_d4 = ~ck_d4;
      end
    end
  end

  integer fd;
  integer status;
  integer errors;
  integer solves;
  integer tracks;
  integer cycles;
  integer abort_after;
  string  command;
  string  line;

  logic         v_window;
  logic [3:0]   v_valid;
  logic [115:0] v_eg_sum;
  logic [111:0] v_eg_last;
  logic [115:0] v_q_sum;
  logic [111:0] v_q_last;
  logic [15:0]  v_frames;
  logic [23:0]  v_drift_now;
  logic [39:0]  x_eps;
  logic [23:0]  x_drift;
  logic [35:0]  x_value;
  logic [23:0]  x_load_drift;
  integer       x_singular;
  integer       x_clamped;
  integer       x_cycles;
  logic [9:0]   x_count;
  logic [39:0]  x_p0;
  logic [50:0]  x_p1;
  logic [39:0]  x_q0;
  logic [50:0]  x_q1;
  logic [62:0]  x_q2;

  // step to the middle of the next ck_d4 period
  task automatic next_d4();
    @(posedge ck_d4);
    @(negedge ck_d2);
  endtask

  task automatic check_results(string what);
    if (est_eps !== x_eps || est_drift !== x_drift || load_value !== x_value
        || load_drift !== x_load_drift || flag_singular !== x_singular[0]
        || flag_clamped !== x_clamped[0]) begin
      errors = errors + 1;
      $display("FAIL %s: eps %h/%h drift %h/%h value %h/%h load_drift %h/%h singular %b/%0d clamped %b/%0d",
               what, est_eps, x_eps, est_drift, x_drift, load_value, x_value,
               load_drift, x_load_drift, flag_singular, x_singular, flag_clamped, x_clamped);
    end
  endtask

  task automatic check_reset_values();
    if (est_eps !== '0 || est_drift !== '0 || load_value !== '0 || load_drift !== drift_now
        || flag_singular !== 1'b0 || flag_clamped !== 1'b0 || solve_busy !== 1'b0
        || solve_done !== 1'b0) begin
      errors = errors + 1;
      $display("FAIL reset values: eps %h drift %h value %h load_drift %h flags %b%b busy %b done %b",
               est_eps, est_drift, load_value, load_drift, flag_singular, flag_clamped,
               solve_busy, solve_done);
    end
  endtask

  initial begin
    errors = 0;
    solves = 0;
    tracks = 0;
    checks_on = 1'b1;
    rst_d2_n = 1'b0;
    rst_d4_n = 1'b0;
    est_window = 1'b0;
    lane_est_valid = '0;
    lane_est_eg_sum = '0;
    lane_est_eg_last = '0;
    lane_est_q_sum = '0;
    lane_est_q_last = '0;
    acc_clear = 1'b0;
    solve_start = 1'b0;
    load_frames = '0;
    drift_now = '0;
    if (!$value$plusargs("vectors=%s", line)) begin
      line = "vectors.txt";
    end
    fd = $fopen(line, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s", line);
      $fatal(1);
    end
    next_d4();

    forever begin
      status = $fscanf(fd, "%s", command);
      if (status != 1) begin
        $display("FAIL vector file ends without Q");
        $fatal(1);
      end
      if (command == "#") begin
        status = $fgets(line, fd);
        $display("--%s", line.substr(0, line.len() - 2));
      end else if (command == "R") begin
        rst_d2_n = 1'b0;
        rst_d4_n = 1'b0;
        load_frames = '0;
        drift_now = '0;
        repeat (3) next_d4();
        rst_d2_n = 1'b1;
        rst_d4_n = 1'b1;
        next_d4();
      end else if (command == "Z") begin
        check_reset_values();
      end else if (command == "C") begin
        acc_clear = 1'b1;
        next_d4();
        acc_clear = 1'b0;
      end else if (command == "E") begin
        status = $fscanf(fd, "%h %h %h %h %h %h", v_window, v_valid, v_eg_sum, v_eg_last, v_q_sum,
                         v_q_last);
        est_window = v_window;
        lane_est_valid = v_valid;
        lane_est_eg_sum = v_eg_sum;
        lane_est_eg_last = v_eg_last;
        lane_est_q_sum = v_q_sum;
        lane_est_q_last = v_q_last;
        @(negedge ck_d2);
        est_window = 1'b0;
        lane_est_valid = '0;
      end else if (command == "W") begin
        status = $fscanf(fd, "%h %h %h %h %h %h", x_count, x_p0, x_p1, x_q0, x_q1, x_q2);
        if (dut.u_accumulator.sum_count !== x_count || dut.u_accumulator.sum_p0 !== x_p0
            || dut.u_accumulator.sum_p1 !== x_p1 || dut.u_accumulator.sum_q0 !== x_q0
            || dut.u_accumulator.sum_q1 !== x_q1 || dut.u_accumulator.sum_q2 !== x_q2) begin
          errors = errors + 1;
          $display("FAIL sums: count %h/%h p0 %h/%h p1 %h/%h q0 %h/%h q1 %h/%h q2 %h/%h",
                   dut.u_accumulator.sum_count, x_count, dut.u_accumulator.sum_p0, x_p0,
                   dut.u_accumulator.sum_p1, x_p1, dut.u_accumulator.sum_q0, x_q0,
                   dut.u_accumulator.sum_q1, x_q1, dut.u_accumulator.sum_q2, x_q2);
        end
      end else if (command == "S") begin
        status = $fscanf(fd, "%h %h %h %h %h %h %d %d %d", v_frames, v_drift_now, x_eps, x_drift,
                         x_value, x_load_drift, x_singular, x_clamped, x_cycles);
        if (!ck_d4) begin
          @(negedge ck_d2);
        end
        load_frames = v_frames;
        drift_now = v_drift_now;
        solve_start = 1'b1;
        next_d4();
        solve_start = 1'b0;
        cycles = 1;
        while (!solve_done && cycles < 200) begin
          if (!solve_busy) begin
            errors = errors + 1;
            $display("FAIL solve_busy low before solve_done, cycle %0d", cycles);
          end
          next_d4();
          cycles = cycles + 1;
        end
        solves = solves + 1;
        if (cycles != x_cycles) begin
          errors = errors + 1;
          $display("FAIL solve took %0d ck_d4 cycles, expected %0d", cycles, x_cycles);
        end
        check_results("solve");
        $display("solve %0d: %0d cycles, eps %h drift %h value %h singular %b clamped %b",
                 solves, cycles, est_eps, est_drift, load_value, flag_singular, flag_clamped);
        next_d4();
        if (solve_done || solve_busy) begin
          errors = errors + 1;
          $display("FAIL solve_done is not a single pulse");
        end
      end else if (command == "T") begin
        status = $fscanf(fd, "%h %h %h %h %d", v_frames, v_drift_now, x_value, x_load_drift, x_clamped);
        if (!ck_d4) begin
          @(negedge ck_d2);
        end
        load_frames = v_frames;
        drift_now = v_drift_now;
        next_d4();
        tracks = tracks + 1;
        if (load_value !== x_value || load_drift !== x_load_drift || flag_clamped !== x_clamped[0]) begin
          errors = errors + 1;
          $display("FAIL load N=%0d: value %h/%h drift %h/%h clamped %b/%0d", v_frames,
                   load_value, x_value, load_drift, x_load_drift, flag_clamped, x_clamped);
        end
      end else if (command == "P") begin
        if (!ck_d4) begin
          @(negedge ck_d2);
        end
        solve_start = 1'b1;
        next_d4();
        solve_start = 1'b0;
      end else if (command == "D") begin
        cycles = 0;
        while (!solve_done && cycles < 200) begin
          next_d4();
          cycles = cycles + 1;
        end
      end else if (command == "A") begin
        status = $fscanf(fd, "%d", abort_after);
        if (!ck_d4) begin
          @(negedge ck_d2);
        end
        solve_start = 1'b1;
        next_d4();
        solve_start = 1'b0;
        repeat (abort_after) next_d4();
        rst_d2_n = 1'b0;
        rst_d4_n = 1'b0;
        load_frames = '0;
        drift_now = '0;
        next_d4();
        rst_d2_n = 1'b1;
        rst_d4_n = 1'b1;
        next_d4();
      end else if (command == "Q") begin
        break;
      end else begin
        $display("FAIL unknown command %s", command);
        $fatal(1);
      end
    end

    $fclose(fd);
    if (errors != 0) begin
      $display("FAIL %0d mismatches over %0d solves and %0d load checks", errors, solves, tracks);
      $fatal(1);
    end
    $display("PASS %0d solves and %0d load checks bit-exact", solves, tracks);
    $finish;
  end

endmodule
