// Divider phase testbench

`timescale 1ps / 1fs

module dividers_tb;

  localparam realtime ADC_HALF = 470.588;
  localparam realtime HCLK_HALF = 2000.0;
  localparam realtime PT_HALF = 470.588;
  localparam realtime SAMPLE_DELAY = 150.0;
  localparam realtime STROBE_DELAY = 200.0;
  localparam int TIMEOUT_EDGES = 20000;

  localparam logic [15:0] SOFT_RESET = 16'h7004;
  localparam logic [15:0] HSTATUS = 16'h7008;

  logic         ck_adc = 1'b0;
  logic         hclk = 1'b0;
  logic         ck_pt = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         strobe = 1'b0;

  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [63:0]  out_data;
  logic         out_valid;
  logic [255:0] pt_out;
  logic [55:0]  scan_out;

  // sampled clock and reset state, one entry per ck_adc edge
  int           edge_index = 0;
  logic [4:0]   d2_now;
  logic [4:0]   d2_last;
  logic [4:0]   d2_rise;
  logic         d4_now;
  logic         d4_last;
  logic         d4_rise;
  logic [1:0]   count_now;
  logic [1:0]   count_last;
  logic [1:0]   phase_now;
  logic         family_now;
  logic         family_last;
  logic [3:0]   lanes_now;
  logic         request_now;
  logic         request_last;
  logic         sync_now;
  logic [5:0]   sync_history;
  logic         release_seen;

  // checking state
  bit           checking = 1'b0;
  bit           model_locked = 1'b0;
  int           errors = 0;
  int           capture_count = 2;
  logic [1:0]   model_count;
  logic         pin_first;
  logic         pin_second;
  logic [4:0]   pin_history;
  int           since_rise [6] = '{default: 1000};
  bit           hold_since_rise [6];
  int           request_end_edge = -1;
  int           pin_high_edge = -1;
  int           family_low_edges = 0;
  int           releases = 0;
  int           expected_releases = 0;
  int           running_in_reset = 0;
  int           d4_rises_in_reset = 0;
  string        pulse_names [3] = '{"long", "minimum", "glitch"};
  int           pulse_lengths [3] = '{32, 2, 1};
  logic [3:0]   phases_seen [3] = '{default: '0};
  int           pulse_kind = 0;
  bit           family_release_pending = 1'b0;

  tumaco_lin u_dut (
    .ck_adc       (ck_adc),
    .rst_n        (rst_n),
    .adc_data     (48'h0),
    .adc_valid    (1'b0),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (3'd2),
    .ahb_hburst   (3'd0),
    .ahb_hprot    (4'b0011),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hresp    (ahb_hresp),
    .ck_pt        (ck_pt),
    .pt_in        ('0),
    .pt_out       (pt_out),
    .scan_mode    (1'b0),
    .scan_enable  (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // clocks
  always #ADC_HALF ck_adc = !ck_adc;
  always #HCLK_HALF hclk = !hclk;

  initial begin
    #123.0;
    forever #PT_HALF ck_pt = !ck_pt;
  end

  task automatic fail(input string message);
    errors++;
    $error("edge %0d: %s", edge_index, message);
  endtask

  // check that every divided clock rises exactly on a ck_adc rising edge
  function automatic bit on_adc_edge(input realtime now);
    real cycles;
    realtime nearest;
    cycles = (now - ADC_HALF) / (2.0 * ADC_HALF);
    nearest = ADC_HALF + $rtoi(cycles + 0.5) * 2.0 * ADC_HALF;
    return (now - nearest < 0.01) && (nearest - now < 0.01);
  endfunction

  task automatic check_on_edge(input string name);
    if (checking && !on_adc_edge($realtime)) begin
      fail($sformatf("%s rose at %.3f ps, off a ck_adc edge", name, $realtime));
    end
  endtask

  always @(posedge u_dut.ck_d2) check_on_edge("top ck_d2");
  always @(posedge u_dut.ck_d4) check_on_edge("top ck_d4");
  always @(posedge u_dut.u_lane0.ck_d2) check_on_edge("u_lane0 ck_d2");
  always @(posedge u_dut.u_lane1.ck_d2) check_on_edge("u_lane1 ck_d2");
  always @(posedge u_dut.u_lane2.ck_d2) check_on_edge("u_lane2 ck_d2");
  always @(posedge u_dut.u_lane3.ck_d2) check_on_edge("u_lane3 ck_d2");

  // sample every ck_adc edge between the edges, then raise the strobe for the assertions
  always @(posedge ck_adc) begin
    edge_index++;
    model_step();
    #SAMPLE_DELAY;
    sample_edge();
    if (checking) begin
      check_edge();
    end
    #(STROBE_DELAY - SAMPLE_DELAY);
    strobe = 1'b1;
    #100.0;
    strobe = 1'b0;
  end

  // Model the count from the rst_n pin alone. It advances on every edge, and
  // it is 0 after every edge that follows a cycle in which the synchronized
  // pin was low or had been low in one of the four cycles before.
  task automatic model_step();
    pin_history = {pin_history[3:0], pin_second};
    pin_second = pin_first;
    pin_first = rst_n;
    if (!model_locked) begin
      return;
    end
    if (pin_history[0] === 1'b0 && pin_history[1] === 1'b1) begin
      $display("[%0d] count cleared from %0d (%s pulse)", edge_index, model_count, pulse_names[pulse_kind]);
      phases_seen[pulse_kind][model_count] = 1'b1;
    end
    if (pin_history !== 5'b11111) begin
      model_count = 2'd0;
    end else begin
      model_count = model_count + 2'd1;
    end
  endtask

  task automatic sample_edge();
    d2_last = d2_now;
    d4_last = d4_now;
    count_last = count_now;
    family_last = family_now;
    request_last = request_now;

    d2_now = {u_dut.u_lane3.ck_d2, u_dut.u_lane2.ck_d2, u_dut.u_lane1.ck_d2, u_dut.u_lane0.ck_d2, u_dut.ck_d2};
    d4_now = u_dut.ck_d4;
    count_now = u_dut.u_clock_reset.divider_count;
    phase_now = u_dut.div_phase;
    family_now = u_dut.family_reset_n;
    lanes_now = u_dut.lane_reset_n;
    request_now = u_dut.u_clock_reset.reset_request;
    sync_now = u_dut.u_clock_reset.rst_sync_n;
    sync_history = {sync_history[4:0], sync_now};

    d2_rise = d2_now & ~d2_last;
    d4_rise = d4_now && !d4_last;
    release_seen = family_now && !family_last;
  endtask

  task automatic check_edge();
    logic [5:0] rises;
    int nominal;
    string names [6] = '{"top ck_d2", "u_lane0 ck_d2", "u_lane1 ck_d2", "u_lane2 ck_d2", "u_lane3 ck_d2", "top ck_d4"};

    if ($isunknown({d2_now, d4_now, count_now, phase_now, family_now, lanes_now, request_now})) begin
      fail($sformatf("unknown clock or reset state: ck_d2 %b ck_d4 %b count %b family %b", d2_now, d4_now, count_now, family_now));
      return;
    end

    // compare the count with the pin model
    if (model_locked && count_now !== model_count) begin
      fail($sformatf("count %0d, expected %0d", count_now, model_count));
    end

    // check the hold against the synchronized rst_n of the five cycles before
    if (sync_history[5:1] !== 5'b11111 && count_now != 2'd0) begin
      fail($sformatf("count %0d during the rst_n hold (synchronized rst_n %b)", count_now, sync_history[5:1]));
    end
    if (sync_history[5:1] === 5'b11111 && count_now != count_last + 2'd1) begin
      fail("the count stopped outside the rst_n hold");
    end

    // check the phase of every copy
    if (d2_rise != 5'b00000 && d2_rise != 5'b11111) begin
      fail($sformatf("ck_d2 copies rise apart: %b (top, u_lane0 to u_lane3 from bit 0)", d2_rise));
    end
    if (d4_rise && !d2_rise[0]) begin
      fail("ck_d4 rose without ck_d2");
    end
    if (d4_rise != (count_now == capture_count[1:0] && count_last == capture_count[1:0] - 2'd1)) begin
      fail($sformatf("ck_d4 rise %b with count %0d after %0d, expected a rise only on entering %0d",
                     d4_rise, count_now, count_last, capture_count));
    end
    if (phase_now != count_now) begin
      fail($sformatf("div_phase %0d differs from the count %0d", phase_now, count_now));
    end
    if (lanes_now != {4{family_now}}) begin
      fail($sformatf("lane resets %b differ from the family reset %b", lanes_now, family_now));
    end

    // check every period against the nominal one
    rises = {d4_rise, d2_rise};
    for (int i = 0; i < 6; i++) begin
      nominal = (i == 5) ? 4 : 2;
      if (since_rise[i] < 1000) begin
        since_rise[i]++;
      end
      if (count_now != count_last + 2'd1) begin
        hold_since_rise[i] = 1'b1;
      end
      if (rises[i] && since_rise[i] < 1000) begin
        if (since_rise[i] < nominal) begin
          fail($sformatf("%s period of %0d ck_adc cycles", names[i], since_rise[i]));
        end else if (since_rise[i] != nominal && !hold_since_rise[i]) begin
          fail($sformatf("%s period of %0d ck_adc cycles with the count running", names[i], since_rise[i]));
        end
      end
      if (rises[i]) begin
        since_rise[i] = 0;
        hold_since_rise[i] = 1'b0;
      end
    end

    // follow the reset sequence
    if (!request_now && request_last) begin
      request_end_edge = edge_index;
      if (pin_high_edge >= 0 && request_end_edge != pin_high_edge + 5) begin
        fail($sformatf("reset request ended at edge %0d, expected %0d", request_end_edge, pin_high_edge + 5));
      end
    end
    if (!family_now) begin
      family_low_edges++;
    end
    if (release_seen) begin
      releases++;
      $display("[%0d] family reset released after %0d edges in reset, count %0d", edge_index, family_low_edges, count_now);
      if (family_low_edges < 9) begin
        fail($sformatf("family reset held only %0d edges", family_low_edges));
      end
      if (running_in_reset < 8 || d4_rises_in_reset < 2) begin
        fail($sformatf("dividers ran %0d cycles with %0d ck_d4 edges under the family reset, expected 8 and 2",
                       running_in_reset, d4_rises_in_reset));
      end
      family_low_edges = 0;
    end

    // count the running cycles and ck_d4 edges under the family reset since the last hold
    if (family_now || count_now != count_last + 2'd1) begin
      running_in_reset = 0;
      d4_rises_in_reset = 0;
    end else begin
      running_in_reset++;
      if (d4_rise) begin
        d4_rises_in_reset++;
      end
    end

    // The first edge that sees the release must be the first capture edge at
    // least ten edges after the one that ended the reset request. After rst_n
    // the count restarts at a fixed edge, so the release edge is also fixed.
    if (family_now && family_last && releases > 0 && family_release_pending) begin
      family_release_pending = 1'b0;
      if (!d4_rise) begin
        fail("the release edge is not a capture edge");
      end else if (edge_index < request_end_edge + 10 || edge_index >= request_end_edge + 14) begin
        fail($sformatf("release edge %0d, expected the first capture edge from edge %0d", edge_index, request_end_edge + 10));
      end else if (pin_high_edge >= 0 && edge_index != pin_high_edge + 15) begin
        fail($sformatf("release edge %0d, expected edge %0d, 15 after rst_n was first sampled high",
                       edge_index, pin_high_edge + 15));
      end else begin
        $display("[%0d] release edge is a capture edge, %0d edges after the reset request ended", edge_index, edge_index - request_end_edge);
      end
    end
    if (release_seen) begin
      family_release_pending = 1'b1;
    end
  endtask

  // every ck_d2 copy rises together, and ck_d4 only with ck_d2
  ck_d2_in_phase: assert property (@(posedge strobe) disable iff (!checking)
    d2_rise == 5'b00000 || d2_rise == 5'b11111)
    else begin
      errors++;
      $error("ck_d2 copies rise apart");
    end

  ck_d4_with_ck_d2: assert property (@(posedge strobe) disable iff (!checking)
    d4_rise |-> d2_rise[0])
    else begin
      errors++;
      $error("ck_d4 rose without ck_d2");
    end

  ck_d4_on_count: assert property (@(posedge strobe) disable iff (!checking)
    d4_rise == (count_now == capture_count[1:0] && count_last == capture_count[1:0] - 2'd1))
    else begin
      errors++;
      $error("ck_d4 rose off the capture count");
    end

  release_before_capture: assert property (@(posedge strobe) disable iff (!checking)
    release_seen |=> d4_rise)
    else begin
      errors++;
      $error("the release edge is not a capture edge");
    end

  lanes_follow_count: assert property (@(posedge strobe) disable iff (!checking)
    d2_rise[1] == (count_now[0] == 1'b0 && count_last[0] == 1'b1))
    else begin
      errors++;
      $error("a lane ck_d2 does not follow the count");
    end

  // AHB transfers, driven and sampled at the falling edge of hclk
  task automatic ahb_transfer(input logic [15:0] address, input logic write, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);
    read_data = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic wait_ready();
    logic [31:0] value;
    logic error;
    for (int poll = 0; poll < 200; poll++) begin
      ahb_transfer(HSTATUS, 1'b0, '0, value, error);
      if (!error && value[0] === 1'b1) begin
        return;
      end
    end
    fail("READY never set");
  endtask

  task automatic wait_release();
    while (releases < expected_releases && edge_index < TIMEOUT_EDGES) @(posedge strobe);
    repeat (24) @(posedge strobe);
  endtask

  // drop rst_n between edges while the count shows the given value
  task automatic pin_reset(input int phase, input int length);
    do @(posedge strobe); while (count_now != phase[1:0]);
    pin_high_edge = -1;
    expected_releases++;
    rst_n = 1'b0;
    repeat (length) @(posedge strobe);
    rst_n = 1'b1;
    pin_high_edge = edge_index + 1;
    wait_release();
  endtask

  initial begin
    logic [31:0] value;
    logic error;
    int settle;

    if ($test$plusargs("wrong_phase")) begin
      capture_count = 3;
      $display("expecting ck_d4 to rise on entering count 3, which must fail");
    end

    // power up with both resets low
    $display("power-up reset");
    repeat (20) @(posedge strobe);
    checking = 1'b1;
    rst_n = 1'b1;
    pin_high_edge = edge_index + 1;
    expected_releases++;
    repeat (3) @(posedge hclk);
    #1000.0;
    hresetn = 1'b1;
    wait_release();
    model_count = count_now;
    model_locked = 1'b1;

    // soft resets over AHB, at drifting hclk phases
    for (int round = 0; round < 4; round++) begin
      wait_ready();
      settle = 3 + 5 * round;
      repeat (settle) @(posedge hclk);
      $display("[%0d] soft reset %0d written over AHB", edge_index, round);
      pin_high_edge = -1;
      expected_releases++;
      ahb_transfer(SOFT_RESET, 1'b1, 32'h1, value, error);
      if (error) begin
        fail("SOFT_RESET write got ERROR");
      end
      wait_release();
      wait_ready();
      $display("[%0d] READY set after soft reset %0d", edge_index, round);
    end

    // hresetn alone leaves the count running
    $display("[%0d] hresetn alone", edge_index);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    repeat (40) @(posedge strobe);
    if (family_now !== 1'b1) begin
      fail("hresetn reset the ck_adc family");
    end

    // drop rst_n in every count phase: long, at the two-cycle minimum, and a one-cycle glitch
    for (int phase = 0; phase < 4; phase++) begin
      foreach (pulse_names[kind]) begin
        pulse_kind = kind;
        $display("[%0d] rst_n low for %0d cycles from count %0d", edge_index, pulse_lengths[kind], phase);
        pin_reset(phase, pulse_lengths[kind]);
      end
    end

    // soft reset after the last pin reset
    wait_ready();
    $display("[%0d] final soft reset", edge_index);
    pin_high_edge = -1;
    expected_releases++;
    ahb_transfer(SOFT_RESET, 1'b1, 32'h1, value, error);
    wait_release();
    wait_ready();

    // report
    foreach (phases_seen[kind]) begin
      if (phases_seen[kind] != 4'b1111) begin
        fail($sformatf("count values cleared by a %s pulse: %b, expected all four", pulse_names[kind], phases_seen[kind]));
      end
    end
    if (releases != expected_releases) begin
      fail($sformatf("%0d releases, expected %0d", releases, expected_releases));
    end
    $display("%0d edges, %0d releases, %0d errors", edge_index, releases, errors);
    if (errors == 0) begin
      $display("DIVIDERS PASS");
    end else begin
      $display("DIVIDERS FAIL");
    end
    $finish;
  end

  // Hold the design's own assertions off until the family reset is known.
  // lanes_in_step in the estimator is disabled by a reset that is still
  // unknown at the first ck_d2 edge, and fails there.
  initial begin
    $assertoff(0, u_dut);
    wait (u_dut.family_reset_n === 1'b0);
    @(posedge ck_adc);
    $asserton(0, u_dut);
    $display("[%0d] design assertions on", edge_index);
  end

  // stop a run that hangs
  initial begin
    wait (edge_index >= TIMEOUT_EDGES);
    errors++;
    $error("time-out after %0d ck_adc edges", edge_index);
    $display("DIVIDERS FAIL");
    $finish;
  end

endmodule
