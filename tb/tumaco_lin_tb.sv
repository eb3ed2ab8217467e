// tumaco-lin top testbench

`timescale 1ns/1ps

module tumaco_lin_tb;
  import tumaco_tb_pkg::*;

  localparam int TRACE_SIZE = 1 << 18;
  localparam int STIMULUS_SIZE = 8192;
  localparam int EXPECTED_SIZE = 16384;

  // clocks
  real adc_period = 0.941176;
  real hclk_period = 4.0;
  real pt_period = 0.941176;
  logic ck_adc = 1'b0;
  logic hclk = 1'b0;
  logic ck_pt = 1'b0;

  initial begin
    real half;
    void'($value$plusargs("period_ns=%f", adc_period));
    half = $rtoi(adc_period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(half) ck_adc = 1'b1;
      #(adc_period - half) ck_adc = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  initial begin
    real half;
    half = $rtoi(pt_period * 500.0 + 0.5) / 1000.0;
    #0.2;
    forever begin
      #(half) ck_pt = 1'b1;
      #(pt_period - half) ck_pt = 1'b0;
    end
  end

  // design under test
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic [47:0]  adc_data = '0;
  logic         adc_valid = 1'b0;
  logic [63:0]  out_data;
  logic         out_valid;
  logic [255:0] pt_in = '0;
  logic [255:0] pt_out;
  logic [55:0]  scan_out;

  // AHB-Lite master
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  ahb_port ahb (
    .hclk   (hclk),
    .hsel   (ahb_hsel),
    .haddr  (ahb_haddr),
    .htrans (ahb_htrans),
    .hwrite (ahb_hwrite),
    .hsize  (ahb_hsize),
    .hburst (ahb_hburst),
    .hprot  (ahb_hprot),
    .hwdata (ahb_hwdata),
    .hready (ahb_hready),
    .hrdata (ahb_hrdata),
    .hresp  (ahb_hresp)
  );

  tumaco_lin dut (
    .ck_adc        (ck_adc),
    .rst_n         (rst_n),
    .adc_data      (adc_data),
    .adc_valid     (adc_valid),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ck_pt         (ck_pt),
    .pt_in         (pt_in),
    .pt_out        (pt_out),
    .scan_mode     (1'b0),
    .scan_enable   (1'b0),
    .scan_in       (56'd0),
    .scan_out      (scan_out)
  );

  // other slave and the ready mux
  int other_waits_left = 0;
  logic other_data_phase = 1'b0;

  assign ahb_hready = other_data_phase ? (other_waits_left == 0) : ahb_hreadyout;

  always @(posedge hclk) begin
    if (other_data_phase && other_waits_left > 0)
      other_waits_left <= other_waits_left - 1;
    else if (ahb_hready) begin
      other_data_phase <= !ahb_hsel && ahb_htrans[1];
      other_waits_left <= 1 + ($urandom % 3);
    end
  end

  // AHB response rules
  logic previous_error_first = 1'b0;
  logic data_phase_active = 1'b0;
  int unsigned slave_wait_states = 0;
  int unsigned error_responses_seen = 0;

  int hresetn_low_edges = 0;

  // Judge the outputs in reset only from the fourth edge on, because hresetn
  // reaches the port registers through a synchronizer.
  always @(posedge hclk) begin
    if (!hresetn) begin
      previous_error_first <= 1'b0;
      data_phase_active <= 1'b0;
      hresetn_low_edges <= hresetn_low_edges + 1;
      if (hresetn_low_edges >= 3 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        bench_error("hreadyout must be high and hresp OKAY while hresetn is low");
    end else begin
      hresetn_low_edges <= 0;
      if (!data_phase_active && !other_data_phase && (!ahb_hreadyout || ahb_hresp))
        bench_error("slave stalled or answered ERROR with no transfer in its data phase");
      if (ahb_hresp && !ahb_hreadyout && previous_error_first)
        bench_error("ERROR first cycle lasted more than one cycle");
      if (previous_error_first && !(ahb_hresp && ahb_hreadyout))
        bench_error("ERROR response without its second cycle");
      if (data_phase_active && !ahb_hreadyout && !ahb_hresp)
        slave_wait_states <= slave_wait_states + 1;
      if (data_phase_active && ahb_hresp && !ahb_hreadyout)
        error_responses_seen <= error_responses_seen + 1;
      previous_error_first <= data_phase_active && ahb_hresp && !ahb_hreadyout;
      if (ahb_hready)
        data_phase_active <= ahb_hsel && ahb_htrans[1];
    end
  end

  // pass-through, two ck_pt stages
  logic [255:0] pt_history [0:1];
  int unsigned pt_cycles = 0;
  int unsigned pt_checked = 0;

  always @(posedge ck_pt) begin
    if (pt_cycles >= 3) begin
      if (pt_out !== pt_history[1])
        bench_error($sformatf("pass-through out 0x%064h, expected 0x%064h", pt_out, pt_history[1]));
      pt_checked <= pt_checked + 1;
    end
    pt_history[0] <= pt_in;
    pt_history[1] <= pt_history[0];
    pt_cycles <= pt_cycles + 1;
    for (int w = 0; w < 8; w++)
      pt_in[32*w +: 32] <= $urandom;
  end

  // ck_adc edge count: an always block at a posedge reads that edge's index
  longint edge_count = 0;

  always @(posedge ck_adc)
    edge_count <= edge_count + 1;

  // sample source, placed on absolute input edges
  logic [47:0] stimulus [0:STIMULUS_SIZE-1];
  longint stream_edge = 0;
  int stream_offset = 0;
  int stream_count = 0;
  int stream_period = 0;
  bit stream_on = 1'b0;
  bit valid_on = 1'b1;

  // adc_valid low for gap_length frames in every gap_period from stimulus frame gap_first
  int gap_first = 0;
  int gap_period = 1;
  int gap_length = 0;

  always @(posedge ck_adc) begin
    longint index;
    index = edge_count + 1 - stream_edge;
    if (stream_on && gap_length > 0 && index >= gap_first && (index - gap_first) % gap_period < gap_length)
      adc_valid <= 1'b0;
    else
      adc_valid <= valid_on;
    if (stream_on && index >= 0 && (stream_period != 0 || index < stream_count)) begin
      if (stream_period != 0)
        adc_data <= stimulus[stream_offset + int'(index % stream_period)];
      else
        adc_data <= stimulus[stream_offset + int'(index)];
    end else
      adc_data <= '0;
  end

  // output trace: trace[e] holds the port values after edge e - 1
  logic [64:0] trace [0:TRACE_SIZE-1];
  bit previous_valid = 1'b0;
  bit release_armed = 1'b0;
  bit release_seen = 1'b0;
  longint release_edge = 0;

  always @(posedge ck_adc) begin
    if (edge_count < TRACE_SIZE)
      trace[edge_count] <= {out_valid === 1'b1, out_data};
    if (out_valid === 1'b1 && !previous_valid && release_armed) begin
      release_edge <= edge_count - 21;
      release_seen <= 1'b1;
      release_armed <= 1'b0;
    end
    previous_valid <= (out_valid === 1'b1);
  end

  // case data
  logic [63:0]  period_a [0:1023];
  logic [63:0]  period_b [0:1023];
  logic [63:0]  transition [0:4095];
  logic [71:0]  estimates [0:255];
  logic [63:0]  reference [0:1023];
  logic [255:0] profile [0:19];
  logic [64:0]  expected_cycles [0:EXPECTED_SIZE-1];

  // bench master
  AhbMaster master;
  string test_name = "";
  string case_file = "";
  int shown_mismatches = 4;
  real watchdog_us = 100.0;
  bit finished = 1'b0;

  initial
    master = new(ahb.requests, ahb.replies);

  // watchdog
  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_us * 1000.0)
        fail_now($sformatf("watchdog: still running after %.1f us", watchdog_us));
    end
  end

  // Block after $finish, because the simulator ends the time step first and
  // another process could still print a verdict.
  task automatic finish_run();
    if (finished)
      wait (1'b0);
    finished = 1'b1;
    if (error_count == 0) begin
      progress($sformatf("%s done: %0d AHB beats, %0d slave wait states, %0d pass-through cycles checked",
                         test_name, ahb.beats_total, slave_wait_states, pt_checked));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d mismatches, first: %s", test_name, error_count, first_error);
    end
    $finish;
    wait (1'b0);
  endtask

  task automatic fail_now(string reason);
    bench_error(reason);
    finish_run();
  endtask

  // stop early once a run has clearly failed
  bit keep_going = 1'b0;

  // +wrong=NAME gives the named check a wrong expectation, to see it fail
  string wrong_check = "";

  function automatic int wrong(string name);
    return int'(wrong_check == name);
  endfunction

  task automatic stop_on_errors();
    if (error_count > 0 && !keep_going)
      finish_run();
  endtask

  // time helpers
  task automatic wait_edges(int count);
    repeat (count) @(posedge ck_adc);
  endtask

  task automatic wait_until_edge(longint target);
    while (edge_count < target)
      @(posedge ck_adc);
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(posedge hclk);
  endtask

  // register access
  task automatic reg_write(logic [15:0] address, logic [31:0] value);
    master.write_ok(address, value);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] value);
    bit [31:0] data;
    master.read_ok(address, data);
    value = data;
  endtask

  task automatic command(int bit_index);
    reg_write(REG_CMD, 32'(1) << bit_index);
  endtask

  // poll STATUS for a sticky bit, then clear it
  task automatic wait_status(int bit_index, real limit_us, output logic [31:0] status);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[bit_index])
        break;
      if ($realtime > deadline)
        fail_now($sformatf("STATUS bit %0d not set after %.1f us (STATUS 0x%08h)", bit_index, limit_us, status));
      wait_hclk(8);
    end
    reg_write(REG_STATUS, 32'(1) << bit_index);
  endtask

  // frame number from a 16-bit m register, taken nearest the frame now produced
  function automatic int frame_of(logic [15:0] value);
    longint now;
    longint difference;
    now = edge_count - release_edge - 9;
    difference = (longint'(value) - now) % 65536;
    if (difference < 0)
      difference += 65536;
    if (difference >= 32768)
      difference -= 65536;
    return int'(now + difference);
  endfunction

  // wait for the release edge, found from the first out_valid
  task automatic wait_release(longint rise_edge);
    real deadline;
    deadline = $realtime + 200.0;
    while (!release_seen) begin
      @(posedge ck_adc);
      if ($realtime > deadline)
        fail_now("out_valid never rose after the reset");
    end
    @(posedge ck_adc);
    progress($sformatf("release edge %0d, %0d edges after rst_n was first sampled high",
                       release_edge, release_edge - rise_edge));
    if (rise_edge >= 0 && (release_edge - rise_edge < 11 || release_edge - rise_edge > 15))
      bench_error($sformatf("release edge %0d edges after rst_n rose, expected 11 to 15",
                            release_edge - rise_edge));
  endtask

  // power-on reset with zero frames valid from the start
  task automatic power_on_reset();
    longint rise_edge;
    rst_n = 1'b0;
    hresetn = 1'b0;
    valid_on = 1'b1;
    repeat (40) @(posedge ck_adc);
    @(posedge hclk);
    #0.5 hresetn = 1'b1;
    release_armed = 1'b1;
    release_seen = 1'b0;
    @(posedge ck_adc);
    #0.2 rst_n = 1'b1;
    rise_edge = edge_count;
    wait_release(rise_edge);
  endtask

  // hold rst_n low for some edges and wait for the new release edge
  task automatic pulse_rst_n(int low_edges);
    longint rise_edge;
    @(posedge ck_adc);
    #0.2 rst_n = 1'b0;
    wait_edges(low_edges);
    release_armed = 1'b1;
    release_seen = 1'b0;
    #0.2 rst_n = 1'b1;
    rise_edge = edge_count;
    wait_release(rise_edge);
  endtask

  // case files; a path goes through a variable because the simulator
  // mishandles a function call as a constructor argument
  function automatic string case_path(string name);
    return {"tests/cases/", name};
  endfunction

  task automatic read_profile(string name, int first_word);
    logic [255:0] words [0:4];
    $readmemh(case_path(name), words);
    for (int w = 0; w < 5; w++)
      profile[first_word + w] = words[w];
  endtask

  // write a 256-bit profile word as one INCR8 burst
  task automatic write_profile_word(int word_index, logic [255:0] value);
    bit [31:0] beats[$];
    bit resp;
    for (int b = 0; b < 8; b++)
      beats.push_back(value[32*b +: 32]);
    master.burst_write(PROFILE_BASE + 16'(32 * word_index), HBURST_INCR8, beats, resp);
    if (resp != OKAY)
      bench_error($sformatf("profile word %0d write got ERROR", word_index));
  endtask

  task automatic read_profile_word(int word_index, output logic [255:0] value);
    bit [31:0] beats[$];
    bit resp;
    master.burst_read(PROFILE_BASE + 16'(32 * word_index), HBURST_INCR8, 8, beats, resp);
    if (resp != OKAY)
      bench_error($sformatf("profile word %0d read got ERROR", word_index));
    for (int b = 0; b < 8; b++)
      value[32*b +: 32] = beats[b];
  endtask

  task automatic store_profile(int slot, int first_word);
    for (int w = 0; w < 5; w++)
      write_profile_word(5 * slot + w, profile[first_word + w]);
  endtask

  task automatic check_profile_slot(int slot, int first_word);
    logic [255:0] value;
    for (int w = 0; w < 5; w++) begin
      read_profile_word(5 * slot + w, value);
      if (value !== profile[first_word + w])
        bench_error($sformatf("profile slot %0d word %0d reads 0x%064h, expected 0x%064h",
                              slot, w, value, profile[first_word + w]));
    end
  endtask

  // apply a stored profile, return APPLY_M and LOAD_M
  task automatic apply_profile(int slot, output int apply_m, output int load_m);
    logic [31:0] value;
    logic [31:0] status;
    reg_write(REG_PROFILE, slot);
    command(CMD_PROFILE_LOAD);
    wait_status(ST_PROFILE_DONE, 20.0, status);
    reg_read(REG_APPLY_M, value);
    apply_m = frame_of(value[15:0]);
    reg_read(REG_LOAD_M, value);
    load_m = frame_of(value[15:0]);
    progress($sformatf("profile %0d applied at frame %0d, LOAD_M reads %0d", slot, apply_m, value[15:0]));
  endtask

  // absolute delay load, return LOAD_M
  task automatic load_delay(longint value, longint drift, output int load_m);
    logic [31:0] data;
    logic [31:0] status;
    reg_write(REG_DRIFT, 32'(drift));
    reg_write(REG_DELAY_F_LO, value[31:0]);
    reg_write(REG_DELAY_F_HI, {30'd0, value[33:32]});
    command(CMD_DELAY_LOAD);
    wait_status(ST_DELAY_DONE, 10.0, status);
    reg_read(REG_LOAD_M, data);
    load_m = frame_of(data[15:0]);
  endtask

  // reference SRAMs from the case file, INCR16 bursts of 32-bit beats
  task automatic load_reference(string name = "reference.hex", int first_lane = 0);
    bit [31:0] beats[$];
    bit resp;
    $readmemh(case_path(name), reference);
    for (int l = first_lane; l < 4; l++)
      for (int w = 0; w < 256; w += 8) begin
        beats = {};
        for (int k = 0; k < 8; k++) begin
          beats.push_back(reference[256*l + w + k][31:0]);
          beats.push_back(reference[256*l + w + k][63:32]);
        end
        master.burst_write(REFERENCE_BASE + 16'(l) * REFERENCE_STEP + 16'(8 * w), HBURST_INCR16, beats, resp);
        if (resp != OKAY)
          bench_error($sformatf("reference lane %0d word %0d write got ERROR", l, w));
      end
    progress("reference SRAMs written");
  endtask

  // counters of every lane
  task automatic read_counters(output int skips [4], output int holds [4], output int sats [4]);
    logic [31:0] value;
    for (int l = 0; l < 4; l++) begin
      reg_read(REG_SKIPS + 16'(l) * LANE_REG_STEP, value);
      skips[l] = int'(value[15:0]);
      reg_read(REG_HOLDS + 16'(l) * LANE_REG_STEP, value);
      holds[l] = int'(value[15:0]);
      reg_read(REG_SATS + 16'(l) * LANE_REG_STEP, value);
      sats[l] = int'(value[15:0]);
    end
  endtask

  // stream helpers
  task automatic stream_periodic(string name, longint first_edge);
    $readmemh(case_path(name), stimulus, 0, 1023);
    stream_offset = 0;
    stream_period = 1024;
    stream_edge = first_edge;
    stream_on = 1'b1;
  endtask

  task automatic stream_once(int offset, int count, longint first_edge);
    if (first_edge <= edge_count + 1)
      bench_error($sformatf("stimulus placed at edge %0d, already past", first_edge));
    stream_offset = offset;
    stream_count = count;
    stream_period = 0;
    stream_edge = first_edge;
    stream_on = 1'b1;
  endtask

  // first input edge at or after a target that is a multiple of four frames from the release
  function automatic longint aligned_edge(longint target);
    longint k;
    k = target - release_edge;
    k = (k + 3) / 4 * 4;
    return release_edge + k;
  endfunction

  // compare traced cycles with expected_cycles[offset + j] for the output after edge first + j
  function automatic int check_cycles(string what, longint first_edge, int offset, int count);
    int mismatches = 0;
    int last = 0;
    for (int j = 0; j < count; j++) begin
      logic [64:0] seen;
      logic [64:0] want;
      seen = trace[first_edge + j + 1];
      want = expected_cycles[offset + j];
      if (seen[64] !== want[64] || (want[64] && seen[63:0] !== want[63:0])) begin
        mismatches++;
        last = j;
        if (mismatches <= shown_mismatches)
          bench_error($sformatf("%s cycle %0d: out_valid %0b data 0x%016h, expected %0b 0x%016h",
                                what, j, seen[64], seen[63:0], want[64], want[63:0]));
      end
    end
    if (mismatches > shown_mismatches)
      bench_error($sformatf("%s: %0d cycles differ in all, the last at %0d", what, mismatches, last));
    return count - mismatches;
  endfunction

  // compare frames first_m .. last_m - 1 of a periodic stream (drift 0, no slip since the release)
  function automatic int check_periodic(string what, int first_m, int last_m, longint base_m, bit use_b);
    int mismatches = 0;
    for (int m = first_m; m < last_m; m++) begin
      logic [64:0] seen;
      logic [63:0] want;
      int index;
      seen = trace[release_edge + m + 21];
      index = int'((longint'(m) - base_m) % 1024);
      if (index < 0)
        index += 1024;
      want = use_b ? period_b[index] : period_a[index];
      if (seen[64] !== 1'b1 || seen[63:0] !== want) begin
        mismatches++;
        if (mismatches <= shown_mismatches)
          bench_error($sformatf("%s frame %0d: out_valid %0b data 0x%016h, expected 0x%016h",
                                what, m, seen[64], seen[63:0], want));
      end
    end
    if (mismatches > shown_mismatches)
      bench_error($sformatf("%s: %0d frames differ in all", what, mismatches));
    return last_m - first_m - mismatches;
  endfunction

  function automatic longint signed_field(logic [63:0] value, int bits);
    longint result;
    result = longint'(value) & ((longint'(1) << bits) - 1);
    if (result >> (bits - 1))
      result -= longint'(1) << bits;
    return result;
  endfunction

  // read the estimator result registers
  task automatic read_estimate(output longint eps, output longint drift);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(REG_EST_EPS_LO, low);
    reg_read(REG_EST_EPS_HI, high);
    eps = signed_field({high[23:0], low}, 40);
    reg_read(REG_EST_DRIFT, low);
    drift = signed_field({32'd0, low}, 24);
    if (high[31:8] !== {24{high[7]}})
      bench_error($sformatf("EST_EPS_HI 0x%08h is not sign-extended", high));
    if (low[31:24] !== {8{low[23]}})
      bench_error($sformatf("EST_DRIFT 0x%08h is not sign-extended", low));
  endtask

  // single transfer with its wait states
  task automatic transfer(logic [15:0] address, bit write, logic [2:0] size, logic [31:0] value,
                          output logic [31:0] data, output bit resp, output int waits);
    AhbBeat beat;
    AhbBeat beats[$];
    beat = new(address, write, size);
    beat.wdata = lane_data(address, size, value);
    beats.push_back(beat);
    master.run(beats);
    data = lane_value(address, size, beat.rdata);
    resp = beat.resp;
    waits = beat.waits;
  endtask

  task automatic expect_error(logic [15:0] address, bit write, logic [2:0] size, string what);
    logic [31:0] data;
    bit resp;
    int waits;
    transfer(address, write, size, 32'h5A5A_A5A5, data, resp, waits);
    if (resp != ERROR)
      bench_error($sformatf("%s at 0x%04h got OKAY, expected ERROR", what, address));
  endtask

  // compare the ID register field by field
  function automatic void check_id(string what, logic [31:0] value);
    logic [15:0] block;
    logic [7:0] major;
    logic [7:0] revision;
    block = ID_BLOCK ^ 16'(wrong("id"));
    major = ID_MAJOR ^ 8'(wrong("id"));
    revision = ID_REVISION ^ 8'(wrong("id"));
    if (value[31:16] !== block)
      bench_error($sformatf("%s 0x%08h: block code 0x%04h, expected 0x%04h", what, value, value[31:16], block));
    if (value[15:8] !== major)
      bench_error($sformatf("%s 0x%08h: major version 0x%02h, expected 0x%02h", what, value, value[15:8], major));
    if (value[7:0] !== revision)
      bench_error($sformatf("%s 0x%08h: revision 0x%02h, expected 0x%02h", what, value, value[7:0], revision));
  endfunction

  task automatic read_id(string what);
    logic [31:0] data;
    reg_read(REG_ID, data);
    check_id(what, data);
  endtask

  // write words of a wide SRAM word as 32-bit beats
  task automatic write_words(logic [15:0] address, int count, logic [31:0] seed);
    bit [31:0] beats[$];
    bit resp;
    for (int b = 0; b < count; b++)
      beats.push_back(seed ^ (32'h0101_0101 * b));
    master.burst_write(address, count == 4 ? HBURST_INCR4 : count == 8 ? HBURST_INCR8 : HBURST_INCR,
                       beats, resp);
    if (resp != OKAY)
      bench_error($sformatf("write of %0d words at 0x%04h got ERROR", count, address));
  endtask

  task automatic expect_words(logic [15:0] address, int count, logic [31:0] seed, string what);
    for (int b = 0; b < count; b++)
      master.read_expect(address + 16'(4 * b), seed ^ (32'h0101_0101 * b), 32'hffff_ffff, what);
  endtask

  // ----------------------------------------------------------------- workload

  task automatic test_workload();
    CaseFile parameters;
    int apply_m;
    int load_m;
    longint first_edge;
    longint base_m;
    int frames;
    int window;
    int slot;
    int checked;
    int valid_frames;
    int figure;
    int skips [4];
    int holds [4];
    int sats [4];

    watchdog_us = 40.0;
    case_file = case_path("workload.txt");
    parameters = new(case_file);
    frames = int'(parameters.get("frames"));
    window = int'(parameters.get("kcycles_window"));
    slot = int'(parameters.get("profile_slot"));
    read_profile("workload_profile.hex", 0);
    $readmemh(case_path("workload_period.hex"), period_a);
    stop_on_errors();

    power_on_reset();
    store_profile(slot, 0);
    apply_profile(slot, apply_m, load_m);
    if (load_m !== apply_m)
      bench_error($sformatf("LOAD_M %0d differs from APPLY_M %0d for a profile with a delay", load_m, apply_m));
    if (apply_m % 4 != 3)
      bench_error($sformatf("APPLY_M %0d is not a frame of a capture edge (3 mod 4)", apply_m));

    // stream the periodic multitone and check every frame
    first_edge = aligned_edge(edge_count + 8);
    base_m = first_edge - release_edge;
    stream_periodic("workload_in.hex", first_edge);
    progress($sformatf("streaming %0d frames from frame %0d", frames, base_m));
    wait_until_edge(first_edge + frames + 24);
    checked = check_periodic("workload", int'(base_m) + 16, int'(base_m) + frames, base_m, 1'b0);
    progress($sformatf("%0d frames bit-exact", checked));

    // throughput over a steady window
    valid_frames = 0;
    for (longint e = release_edge + base_m + 16 + 21; e < release_edge + base_m + 16 + 21 + window; e++)
      valid_frames += int'(trace[e][64]);
    figure = 4 * valid_frames * 1000 / window;
    $display("FIGURE samples_per_kcycle %0d", figure);
    if (figure < 4000)
      bench_error($sformatf("throughput %0d samples per 1,000 cycles, expected 4,000", figure));

    read_counters(skips, holds, sats);
    for (int l = 0; l < 4; l++)
      if (skips[l] != 0 || holds[l] != 0 || sats[l] != 0)
        bench_error($sformatf("lane %0d counters %0d %0d %0d, expected none", l, skips[l], holds[l], sats[l]));
  endtask

  // --------------------------------------------------------------- linearizer

  task automatic test_linearizer();
    CaseFile parameters;
    logic [255:0] decoys [0:9];
    int apply_m;
    int load_m;
    longint first_edge;
    int slot;
    int cycles;
    int checked;
    int skips [4];
    int holds [4];
    int sats [4];

    watchdog_us = 60.0;
    case_file = case_path("linearizer.txt");
    parameters = new(case_file);
    slot = int'(parameters.get("profile_slot"));
    cycles = int'(parameters.get("cycles"));
    read_profile("linearizer_profile.hex", 0);
    $readmemh(case_path("linearizer_decoys.hex"), decoys);
    for (int w = 0; w < 10; w++)
      profile[5 + w] = decoys[w];
    $readmemh(case_path("linearizer_in.hex"), stimulus, 0, 2047);
    $readmemh(case_path("linearizer_out.hex"), expected_cycles, 0, cycles - 1);
    stop_on_errors();

    power_on_reset();

    // neighbours of the last slot hold other profiles
    store_profile(int'(parameters.get("decoy_slot_a")), 5);
    store_profile(int'(parameters.get("decoy_slot_b")), 10);
    store_profile(slot, 0);
    check_profile_slot(slot, 0);
    check_profile_slot(int'(parameters.get("decoy_slot_a")), 5);
    check_profile_slot(int'(parameters.get("decoy_slot_b")), 10);
    apply_profile(slot, apply_m, load_m);
    if (load_m !== apply_m)
      bench_error($sformatf("LOAD_M %0d differs from APPLY_M %0d", load_m, apply_m));

    // clear the counters before the stimulus, then run it once
    command(CMD_COUNTER_CLEAR);
    first_edge = aligned_edge(edge_count + 16);
    stream_once(0, 2048, first_edge);
    progress($sformatf("full-scale multitone from edge %0d", first_edge));
    wait_until_edge(first_edge + cycles + 8);
    checked = check_cycles("linearizer", first_edge, 0, cycles);
    progress($sformatf("%0d cycles bit-exact", checked));

    read_counters(skips, holds, sats);
    for (int l = 0; l < 4; l++) begin
      if (sats[l] != int'(parameters.get($sformatf("sats_%0d", l))))
        bench_error($sformatf("SATS_%0d is %0d, expected %0d", l, sats[l],
                              int'(parameters.get($sformatf("sats_%0d", l)))));
      if (skips[l] != 0 || holds[l] != 0)
        bench_error($sformatf("lane %0d counted %0d skips and %0d holds at drift 0", l, skips[l], holds[l]));
    end
    progress($sformatf("saturations per lane %0d %0d %0d %0d", sats[0], sats[1], sats[2], sats[3]));
    stop_on_errors();

    // repeat the stimulus with adc_valid low
    command(CMD_COUNTER_CLEAR);
    valid_on = 1'b0;
    first_edge = aligned_edge(edge_count + 16);
    stream_once(0, 2048, first_edge);
    wait_until_edge(first_edge + 2048 + 24);
    valid_on = 1'b1;
    for (longint e = first_edge + 8; e < first_edge + 2048 + 24; e++)
      if (trace[e][64] !== 1'b0) begin
        bench_error($sformatf("out_valid high at edge %0d with adc_valid low", e));
        break;
      end
    read_counters(skips, holds, sats);
    for (int l = 0; l < 4; l++)
      if (skips[l] != 0 || holds[l] != 0 || sats[l] != 0)
        bench_error($sformatf("lane %0d counted %0d skips, %0d holds and %0d saturations with adc_valid low",
                              l, skips[l], holds[l], sats[l]));
    progress("full-scale frames with adc_valid low: no output, nothing counted");
    stop_on_errors();

    // every coefficient bit inverted, same stimulus
    read_profile("linearizer_inverted.hex", 15);
    $readmemh(case_path("linearizer_inverted_out.hex"), expected_cycles, 0, cycles - 1);
    slot = int'(parameters.get("inverted_slot"));
    store_profile(slot, 15);
    apply_profile(slot, apply_m, load_m);
    command(CMD_COUNTER_CLEAR);
    first_edge = aligned_edge(edge_count + 16);
    stream_once(0, 2048, first_edge);
    progress($sformatf("inverted profile from slot %0d, multitone from edge %0d", slot, first_edge));
    wait_until_edge(first_edge + cycles + 8);
    checked = check_cycles("inverted profile", first_edge, 0, cycles);
    progress($sformatf("%0d cycles bit-exact", checked));
    read_counters(skips, holds, sats);
    for (int l = 0; l < 4; l++)
      if (sats[l] != int'(parameters.get($sformatf("inverted_sats_%0d", l))) || skips[l] != 0 || holds[l] != 0)
        bench_error($sformatf("inverted profile: lane %0d counted %0d skips, %0d holds and %0d saturations, expected 0, 0 and %0d",
                              l, skips[l], holds[l], sats[l], int'(parameters.get($sformatf("inverted_sats_%0d", l)))));
  endtask

  // -------------------------------------------------------------------- wraps

  // F_NOW_LO must equal the low 32 bits of load + 4 * drift * (m - load_m) for
  // a frame m between two reads of FRAME. Skips and holds change F by 4, which
  // the low 32 bits do not see.
  task automatic check_delay_now(string what, longint load, longint drift, int load_m);
    logic [31:0] value;
    logic [31:0] low;
    int first_m;
    int last_m;
    bit found;
    reg_read(REG_FRAME, value);
    first_m = frame_of(value[15:0]);
    reg_read(REG_F_NOW_LO, low);
    reg_read(REG_FRAME, value);
    last_m = frame_of(value[15:0]);
    found = 1'b0;
    for (int m = first_m - 1; m <= last_m + 1; m++)
      if (32'(load + 4 * drift * longint'(m - load_m)) == low)
        found = 1'b1;
    if (!found)
      bench_error($sformatf("%s: F_NOW_LO 0x%08h fits no frame from %0d to %0d after the load at %0d",
                            what, low, first_m, last_m, load_m));
  endtask

  task automatic test_wrap(string name);
    CaseFile parameters;
    int apply_m;
    int load_m;
    longint first_edge;
    longint drift;
    longint load;
    int segments;
    int lead;
    int net_slips;
    int length;
    int cycles;
    int checked;
    int total_checked;
    int skips [4];
    int holds [4];
    int sats [4];
    int skips_before [4];
    int holds_before [4];

    watchdog_us = $realtime / 1000.0 + 60.0;
    case_file = case_path({name, ".txt"});
    parameters = new(case_file);
    segments = int'(parameters.get("segments"));
    lead = int'(parameters.get("lead"));
    drift = signed_field(parameters.get("drift"), 64);
    read_profile({name, "_profile.hex"}, 0);
    $readmemh(case_path({name, "_in.hex"}), stimulus);
    $readmemh(case_path({name, "_out.hex"}), expected_cycles);
    stop_on_errors();

    power_on_reset();
    store_profile(0, 0);
    apply_profile(0, apply_m, load_m);
    net_slips = 0;
    total_checked = 0;
    read_counters(skips_before, holds_before, sats);

    for (int s = 0; s < segments; s++) begin
      load = signed_field(parameters.get($sformatf("load_%0d", s)), 64);
      length = int'(parameters.get($sformatf("length_%0d", s)));
      cycles = int'(parameters.get($sformatf("cycles_%0d", s)));

      // absolute load, then the segment LEAD frames after the load frame
      load_delay(load, drift, load_m);
      if ((load_m - net_slips) % 4 != 3)
        bench_error($sformatf("segment %0d: LOAD_M %0d is not a frame of a capture edge", s, load_m));
      first_edge = release_edge + load_m - net_slips + lead;
      if (edge_count + 2 >= first_edge)
        fail_now($sformatf("segment %0d: LOAD_M read too late to place the stimulus", s));
      stream_once(int'(parameters.get($sformatf("stimulus_%0d", s))), length, first_edge);
      wait_until_edge(first_edge + cycles + 4);
      checked = check_cycles($sformatf("%s segment %0d", name, s), first_edge,
                             int'(parameters.get($sformatf("expected_%0d", s))), cycles);
      total_checked += checked;

      // slips of this segment in every lane
      read_counters(skips, holds, sats);
      for (int l = 0; l < 4; l++) begin
        if (skips[l] - skips_before[l] != int'(parameters.get($sformatf("skips_%0d", s))) ||
            holds[l] - holds_before[l] != int'(parameters.get($sformatf("holds_%0d", s))))
          bench_error($sformatf("segment %0d lane %0d: %0d skips and %0d holds, expected %0d and %0d", s, l,
                                skips[l] - skips_before[l], holds[l] - holds_before[l],
                                int'(parameters.get($sformatf("skips_%0d", s))),
                                int'(parameters.get($sformatf("holds_%0d", s)))));
        skips_before[l] = skips[l];
        holds_before[l] = holds[l];
      end
      check_delay_now($sformatf("%s segment %0d", name, s), load, drift, load_m);
      net_slips += int'(parameters.get($sformatf("skips_%0d", s))) - int'(parameters.get($sformatf("holds_%0d", s)));
      progress($sformatf("segment %0d: load at frame %0d, %0d cycles bit-exact, skips %0d holds %0d",
                         s, load_m, checked, skips[0], holds[0]));
      stop_on_errors();
    end
    progress($sformatf("%0d wraps, %0d cycles bit-exact", segments, total_checked));
  endtask

  // ----------------------------------------------------------------- training

  // run TRAIN and wait for TRAIN_DONE; report whether WAITING was seen
  task automatic train(real limit_us, output logic [31:0] status, output bit waited);
    real deadline;
    command(CMD_TRAIN);
    waited = 1'b0;
    deadline = $realtime + limit_us * 1000.0;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[ST_WAITING])
        waited = 1'b1;
      if (status[ST_TRAIN_DONE])
        break;
      if ($realtime > deadline)
        fail_now($sformatf("TRAIN_DONE not set after %.1f us (STATUS 0x%08h)", limit_us, status));
      wait_hclk(16);
    end
    reg_write(REG_STATUS, 32'h000F_0F00);
  endtask

  // result of one training round
  task automatic read_round(output int train_m0, output int load_m, output int load_frames,
                            output longint eps, output longint drift, output longint drift_now);
    logic [31:0] value;
    reg_read(REG_TRAIN_M0, value);
    train_m0 = frame_of(value[15:0]);
    reg_read(REG_LOAD_M, value);
    load_m = frame_of(value[15:0]);
    reg_read(REG_LOAD_FRAMES, value);
    load_frames = int'(value[15:0]);
    read_estimate(eps, drift);
    reg_read(REG_DRIFT_NOW, value);
    drift_now = signed_field({32'd0, value}, 24);
    if (value[31:24] !== {8{value[23]}})
      bench_error($sformatf("DRIFT_NOW 0x%08h is not sign-extended", value));
  endtask

  // compare a round with the table row of its window start
  function automatic void check_estimate(string what, int row, longint eps, longint drift);
    logic [71:0] expected_row;
    expected_row = estimates[row];
    if (expected_row === 72'd0)
      bench_error($sformatf("%s: no legal window starts at table row %0d", what, row));
    else if (signed_field({24'd0, expected_row[39:0]}, 40) != eps ||
             signed_field({40'd0, expected_row[63:40]}, 24) != drift)
      bench_error($sformatf("%s: d_eps %0d d_drift %0d, expected %0d %0d", what, eps, drift,
                            signed_field({24'd0, expected_row[39:0]}, 40),
                            signed_field({40'd0, expected_row[63:40]}, 24)));
  endfunction

  function automatic longint saturate_drift(longint value);
    if (value > 64'sd8388607)
      return 64'sd8388607;
    if (value < -64'sd8388608)
      return -64'sd8388608;
    return value;
  endfunction

  function automatic longint clamp_value(longint value);
    if (value > VALUE_LIMIT)
      return VALUE_LIMIT;
    if (value < -VALUE_LIMIT)
      return -VALUE_LIMIT;
    return value;
  endfunction

  task automatic test_train_start();
    CaseFile parameters;
    int apply_m;
    int load_m;
    logic [31:0] status;
    longint first_edge;
    longint drift;
    longint eps_step;
    longint drift_step;
    longint drift_now;
    int lead;
    int m_s;
    int i0;
    int wrap_index;
    int train_m0;
    int correction_m;
    int load_frames;
    int cycles;
    int limit;
    int checked;
    bit waited;
    int skips [4];
    int holds [4];
    int sats [4];

    watchdog_us = 200.0;
    case_file = case_path("train_start.txt");
    parameters = new(case_file);
    lead = int'(parameters.get("lead"));
    drift = signed_field(parameters.get("drift"), 64);
    wrap_index = int'(parameters.get("wrap_index"));
    cycles = int'(parameters.get("cycles"));
    read_profile("train_start_profile.hex", 0);
    $readmemh(case_path("train_start_in.hex"), stimulus);
    $readmemh(case_path("train_start_out.hex"), expected_cycles);
    $readmemh(case_path("train_start_est.hex"), estimates);
    stop_on_errors();

    power_on_reset();
    load_reference();
    store_profile(5, 0);
    apply_profile(5, apply_m, load_m);

    // stimulus LEAD frames after the load frame, reference index 0 there
    m_s = load_m + lead;
    first_edge = release_edge + m_s;
    if (edge_count + 2 >= first_edge)
      fail_now("LOAD_M read too late to place the stimulus");
    stream_once(0, cycles, first_edge);
    reg_write(REG_REF_PHASE, 32'((-m_s) & 1023));

    // ask for training while a wrap lies inside the next 1,024 frames
    wait_until_edge(first_edge + int'(parameters.get("command_index")));
    progress($sformatf("TRAIN at frame %0d of the stimulus, wrap expected at %0d",
                       edge_count - first_edge, wrap_index));
    train(40.0, status, waited);
    read_round(train_m0, correction_m, load_frames, eps_step, drift_step, drift_now);
    i0 = (train_m0 - m_s);
    progress($sformatf("window starts at stimulus frame %0d, d_eps %0d, d_drift %0d, load at frame %0d",
                       i0, eps_step, drift_step, correction_m));

    if (!waited)
      bench_error("WAITING never seen while a wrap lay inside the window");
    if (i0 <= wrap_index || i0 > wrap_index + 8)
      bench_error($sformatf("window starts at %0d, expected just after the wrap at %0d", i0, wrap_index));
    if ((train_m0 - 1) % 4 != 3)
      bench_error($sformatf("TRAIN_M0 %0d is not a frame of a capture edge after one skip", train_m0));
    if (i0 - int'(parameters.get("table_first")) < 0 ||
        i0 - int'(parameters.get("table_first")) >= int'(parameters.get("table_rows")))
      bench_error($sformatf("window start %0d outside the table", i0));
    else
      check_estimate("train_start", i0 - int'(parameters.get("table_first")), eps_step, drift_step);
    if (load_frames != int'(16'(correction_m - train_m0)))
      bench_error($sformatf("LOAD_FRAMES %0d, expected LOAD_M - TRAIN_M0 = %0d", load_frames,
                            int'(16'(correction_m - train_m0))));
    if (drift_now != saturate_drift(drift + drift_step))
      bench_error($sformatf("DRIFT_NOW %0d, expected %0d", drift_now, saturate_drift(drift + drift_step)));
    if (!status[ST_CORRECTED] || status[ST_SINGULAR] || status[ST_DRIFT_REFUSED])
      bench_error($sformatf("STATUS 0x%08h after training, expected CORRECTED alone", status));

    read_counters(skips, holds, sats);
    for (int l = 0; l < 4; l++)
      if (skips[l] != 1 || holds[l] != 0)
        bench_error($sformatf("lane %0d: %0d skips and %0d holds, expected the one skip", l, skips[l], holds[l]));

    // outputs up to the correction's load frame (one skip before it)
    limit = correction_m - 1 - m_s + 18;
    checked = check_cycles("train_start", first_edge, 0, limit < cycles ? limit : cycles);
    progress($sformatf("%0d cycles bit-exact up to the correction", checked));
    stop_on_errors();

    check_pair_terms();
  endtask

  task automatic test_closed_loop();
    CaseFile parameters;
    int apply_m;
    int load_m;
    logic [31:0] status;
    longint first_edge;
    longint eps_step;
    longint drift_step;
    longint drift_now;
    longint drift_1;
    longint drift_2;
    int m_s;
    int i0;
    int train_m0;
    int load_1;
    int load_2;
    int load_frames;
    int cycles;
    int limit;
    int checked;
    bit waited;
    real true_offset;
    real true_drift;
    real tau_1;
    real tau_2;
    real error_0;
    real error_1;
    real error_2;
    real window_error;

    watchdog_us = 160.0;
    case_file = case_path("closed_loop.txt");
    parameters = new(case_file);
    cycles = int'(parameters.get("cycles"));
    true_offset = real'(signed_field(parameters.get("true_offset"), 64)) / real'(ONE);
    true_drift = real'(signed_field(parameters.get("true_drift"), 64)) / real'(ONE);
    read_profile("closed_loop_profile.hex", 0);
    $readmemh(case_path("closed_loop_in.hex"), stimulus);
    $readmemh(case_path("closed_loop_out.hex"), expected_cycles, 0, cycles - 1);
    $readmemh(case_path("closed_loop_est.hex"), estimates);
    stop_on_errors();

    power_on_reset();
    load_reference();
    store_profile(4, 0);
    apply_profile(4, apply_m, load_m);

    // the converter is 0.3 sample late with 300 ppm; the lanes start at drift 0
    first_edge = aligned_edge(edge_count + 24);
    m_s = int'(first_edge - release_edge);
    stream_once(0, 3800, first_edge);
    reg_write(REG_REF_PHASE, 32'((-m_s) & 1023));
    wait_until_edge(first_edge + int'(parameters.get("command_index")));

    // round 1, compared bit for bit with the model's Newton step
    train(40.0, status, waited);
    read_round(train_m0, load_1, load_frames, eps_step, drift_step, drift_now);
    i0 = (train_m0 - m_s);
    if (i0 - int'(parameters.get("table_first")) < 0 ||
        i0 - int'(parameters.get("table_first")) >= int'(parameters.get("table_rows")))
      bench_error($sformatf("round 1 window start %0d outside the table", i0));
    else
      check_estimate("round 1", i0 - int'(parameters.get("table_first")), eps_step, drift_step);
    if (load_frames != int'(16'(load_1 - train_m0)))
      bench_error($sformatf("round 1 LOAD_FRAMES %0d, expected %0d", load_frames, int'(16'(load_1 - train_m0))));
    drift_1 = saturate_drift(drift_step);
    if (drift_now != drift_1)
      bench_error($sformatf("round 1 DRIFT_NOW %0d, expected %0d", drift_now, drift_1));
    if (!status[ST_CORRECTED])
      bench_error($sformatf("round 1 STATUS 0x%08h without CORRECTED", status));

    // delay of lane 0 after the load frame, continuous over wraps
    tau_1 = real'(4 * drift_1 + clamp_value(eps_step + 4 * longint'(load_frames) * drift_step)) / real'(ONE);
    error_0 = true_offset + true_drift * 4.0 * real'(load_1 - m_s);
    error_1 = error_0 - tau_1;
    progress($sformatf("round 1: window at %0d, d_eps %.5f, d_drift %.2f ppm, timing error %.4f -> %.4f sample",
                       i0, real'(eps_step) / real'(ONE), real'(drift_step) / real'(ONE) * 1.0e6, error_0, error_1));
    stop_on_errors();

    // round 2 from the corrected delay
    train(40.0, status, waited);
    read_round(train_m0, load_2, load_frames, eps_step, drift_step, drift_now);
    drift_2 = saturate_drift(drift_1 + drift_step);
    if (load_frames != int'(16'(load_2 - train_m0)))
      bench_error($sformatf("round 2 LOAD_FRAMES %0d, expected %0d", load_frames, int'(16'(load_2 - train_m0))));
    if (drift_now != drift_2)
      bench_error($sformatf("round 2 DRIFT_NOW %0d, expected %0d", drift_now, drift_2));
    tau_2 = tau_1 + real'(4 * drift_1) / real'(ONE) * real'(load_2 - 1 - load_1)
            + real'(4 * drift_2 + clamp_value(eps_step + 4 * longint'(load_frames) * drift_step)) / real'(ONE);
    error_2 = true_offset + true_drift * 4.0 * real'(load_2 - m_s) - tau_2;
    window_error = error_2 + 4.0 * 1024.0 * (true_drift - real'(drift_2) / real'(ONE));
    progress($sformatf("round 2: window at %0d, timing error %.5f sample at the load, %.5f 1,024 frames later",
                       (train_m0 - m_s), error_2, window_error));
    progress($sformatf("the model gives %.4f and %.5f sample after the two loads",
                       real'(signed_field(parameters.get("model_error_1"), 64)) / real'(ONE),
                       real'(signed_field(parameters.get("model_error_2"), 64)) / real'(ONE)));

    if (!(error_1 < error_0 && error_1 > -error_0))
      bench_error($sformatf("timing error did not fall in round 1: %.4f -> %.4f", error_0, error_1));
    if (!(error_2 < 0.01 && error_2 > -0.01))
      bench_error($sformatf("timing error %.5f sample after the second load, limit 0.01", error_2));

    // outputs up to the first load frame
    limit = load_1 - m_s + 18;
    checked = check_cycles("closed_loop", first_edge, 0, limit < cycles ? limit : cycles);
    progress($sformatf("%0d cycles bit-exact up to the first load", checked));
  endtask

  // Round 1 has no gap and picks the table's pair of window start and load
  // frame. In the window of round 2, adc_valid is low for 24 frames in every
  // 300, and the step is compared with the row of its window start.
  task automatic test_train_gaps();
    CaseFile parameters;
    string pair_key;
    string row_key;
    int apply_m;
    int load_m;
    int m_s;
    int i0;
    int pair;
    int row;
    int train_m0;
    int load_1;
    int load_2;
    int load_frames;
    logic [31:0] status;
    longint first_edge;
    longint command_edge;
    longint eps_step;
    longint drift_step;
    longint drift_now;
    longint drift_1;
    longint drift_2;
    longint want_eps;
    longint want_drift;
    longint closed_eps;
    longint closed_drift;
    longint float_eps;
    longint float_drift;
    string closed_note;
    bit waited;
    real true_offset;
    real true_drift;
    real tau_1;
    real tau_2;
    real error_before;
    real error_2;
    real window_error;

    watchdog_us = $realtime / 1000.0 + 160.0;
    case_file = case_path("train_gaps.txt");
    parameters = new(case_file);
    true_offset = real'(signed_field(parameters.get("true_offset"), 64)) / real'(ONE);
    true_drift = real'(signed_field(parameters.get("true_drift"), 64)) / real'(ONE);
    read_profile("train_gaps_profile.hex", 0);
    $readmemh(case_path("train_gaps_in.hex"), stimulus);
    stop_on_errors();

    power_on_reset();
    load_reference();
    store_profile(int'(parameters.get("profile_slot")), 0);
    apply_profile(int'(parameters.get("profile_slot")), apply_m, load_m);

    // the converter is 0.2 sample late with 200 ppm; the lanes start at drift 0
    first_edge = aligned_edge(edge_count + 24);
    m_s = int'(first_edge - release_edge);
    gap_first = int'(parameters.get("gap_first"));
    gap_period = int'(parameters.get("gap_period"));
    gap_length = int'(parameters.get("gap_length"));
    stream_once(0, int'(parameters.get("length")), first_edge);
    reg_write(REG_REF_PHASE, 32'((-m_s) & 1023));
    wait_until_edge(first_edge + int'(parameters.get("command_1")));

    // round 1 against the pair of window start and load frame
    train(40.0, status, waited);
    read_round(train_m0, load_1, load_frames, eps_step, drift_step, drift_now);
    i0 = train_m0 - m_s;
    pair = -1;
    for (int k = 0; k < int'(parameters.get("pairs")); k++)
      if (int'(parameters.get($sformatf("p%0d_window", k))) == i0 &&
          int'(parameters.get($sformatf("p%0d_frames", k))) == load_frames)
        pair = k;
    if (pair < 0)
      fail_now($sformatf("train_gaps: the table has no window at %0d with a load %0d frames later", i0, load_frames));
    pair_key = $sformatf("p%0d_", pair);
    if (eps_step != signed_field(parameters.get({pair_key, "eps"}), 64) ||
        drift_step != signed_field(parameters.get({pair_key, "drift"}), 64))
      bench_error($sformatf("train_gaps round 1: d_eps %0d d_drift %0d, expected %0d %0d", eps_step, drift_step,
                            signed_field(parameters.get({pair_key, "eps"}), 64),
                            signed_field(parameters.get({pair_key, "drift"}), 64)));
    drift_1 = saturate_drift(drift_step);
    if (drift_now != drift_1 || drift_now != signed_field(parameters.get({pair_key, "load_drift"}), 64))
      bench_error($sformatf("train_gaps round 1: DRIFT_NOW %0d, expected %0d", drift_now,
                            signed_field(parameters.get({pair_key, "load_drift"}), 64)));
    if (!status[ST_CORRECTED])
      bench_error($sformatf("train_gaps round 1: STATUS 0x%08h without CORRECTED", status));
    tau_1 = real'(4 * drift_1 + clamp_value(eps_step + 4 * longint'(load_frames) * drift_step)) / real'(ONE);
    progress($sformatf("train_gaps round 1: window at %0d, load at %0d, d_eps %.5f, d_drift %.3f ppm", i0,
                       load_1 - m_s, real'(eps_step) / real'(ONE), real'(drift_step) / real'(ONE) * 1.0e6));
    stop_on_errors();

    // round 2 with the gaps
    command_edge = first_edge + longint'(parameters.get("command_2"));
    if (edge_count >= command_edge)
      fail_now($sformatf("train_gaps: round 1 ended at stimulus frame %0d, after the second TRAIN was due",
                         edge_count - first_edge));
    wait_until_edge(command_edge);
    train(40.0, status, waited);
    read_round(train_m0, load_2, load_frames, eps_step, drift_step, drift_now);
    i0 = train_m0 - m_s;
    row = (i0 - int'(parameters.get("row_first"))) / int'(parameters.get("row_step"));
    if (i0 < int'(parameters.get("row_first")) || row >= int'(parameters.get("rows")) ||
        (i0 - int'(parameters.get("row_first"))) % int'(parameters.get("row_step")) != 0)
      fail_now($sformatf("train_gaps: the table has no second window at %0d", i0));
    row_key = $sformatf("%sr%0d_", pair_key, row);
    want_eps = signed_field(parameters.get({row_key, "eps"}), 64);
    want_drift = signed_field(parameters.get({row_key, "drift"}), 64);
    closed_eps = signed_field(parameters.get({row_key, "closed_eps"}), 64);
    closed_drift = signed_field(parameters.get({row_key, "closed_drift"}), 64);
    float_eps = signed_field(parameters.get({row_key, "float_eps"}), 64);
    float_drift = signed_field(parameters.get({row_key, "float_drift"}), 64);
    progress($sformatf("train_gaps round 2: window at %0d, d_eps %.5f, d_drift %.3f ppm, floating point %.5f, %.3f ppm",
                       i0, real'(eps_step) / real'(ONE), real'(drift_step) / real'(ONE) * 1.0e6,
                       real'(float_eps) / real'(ONE), real'(float_drift) / real'(ONE) * 1.0e6));
    closed_note = "";
    if (eps_step == closed_eps && drift_step == closed_drift)
      closed_note = ", the step with the gaps closed up";
    if (eps_step != want_eps || drift_step != want_drift)
      bench_error($sformatf("train_gaps round 2: d_eps %0d d_drift %0d, expected %0d %0d%s", eps_step, drift_step,
                            want_eps, want_drift, closed_note));
    if (eps_step - float_eps > longint'(parameters.get("eps_bound")) ||
        float_eps - eps_step > longint'(parameters.get("eps_bound")) ||
        drift_step - float_drift > longint'(parameters.get("drift_bound")) ||
        float_drift - drift_step > longint'(parameters.get("drift_bound")))
      bench_error($sformatf("train_gaps round 2: d_eps %.6f d_drift %.3f ppm, floating-point step %.6f %.3f ppm",
                            real'(eps_step) / real'(ONE), real'(drift_step) / real'(ONE) * 1.0e6,
                            real'(float_eps) / real'(ONE), real'(float_drift) / real'(ONE) * 1.0e6));
    drift_2 = saturate_drift(drift_1 + drift_step);
    if (drift_now != drift_2)
      bench_error($sformatf("train_gaps round 2: DRIFT_NOW %0d, expected %0d", drift_now, drift_2));
    if (load_frames != int'(16'(load_2 - train_m0)))
      bench_error($sformatf("train_gaps round 2: LOAD_FRAMES %0d, expected %0d", load_frames,
                            int'(16'(load_2 - train_m0))));
    if (!status[ST_CORRECTED])
      bench_error($sformatf("train_gaps round 2: STATUS 0x%08h without CORRECTED", status));

    // timing error at the second load frame, without and with its correction
    error_before = true_offset + true_drift * 4.0 * real'(load_2 - m_s)
                   - tau_1 - real'(4 * drift_1) / real'(ONE) * real'(load_2 - load_1);
    tau_2 = tau_1 + real'(4 * drift_1) / real'(ONE) * real'(load_2 - 1 - load_1)
            + real'(4 * drift_2 + clamp_value(eps_step + 4 * longint'(load_frames) * drift_step)) / real'(ONE);
    error_2 = true_offset + true_drift * 4.0 * real'(load_2 - m_s) - tau_2;
    window_error = error_2 + 4.0 * 1024.0 * (true_drift - real'(drift_2) / real'(ONE));
    progress($sformatf("train_gaps round 2: timing error %.4f sample at the load frame %0d without the correction, %.4f with it, %.4f 1,024 frames later",
                       error_before, load_2 - m_s, error_2, window_error));
    if ((error_2 < 0.0 ? -error_2 : error_2) >= (error_before < 0.0 ? -error_before : error_before))
      bench_error($sformatf("train_gaps: timing error did not fall in round 2: %.4f -> %.4f", error_before, error_2));
    gap_length = 0;
  endtask

  // After a reset, lane 3's reference alone is rewritten so that the two
  // terms of each pair differ widely, and a window over a periodic stimulus
  // is compared with the table row of its start.
  task automatic check_pair_terms();
    CaseFile parameters;
    int apply_m;
    int load_m;
    logic [31:0] status;
    longint first_edge;
    longint eps_step;
    longint drift_step;
    longint drift_now;
    int slot;
    int m_s;
    int position;
    int row;
    int train_m0;
    int load_frames;
    bit waited;

    case_file = case_path("train_pairs.txt");
    parameters = new(case_file);
    slot = int'(parameters.get("profile_slot"));
    read_profile("train_pairs_profile.hex", 0);
    $readmemh(case_path("train_pairs_est.hex"), estimates);
    stop_on_errors();

    pulse_rst_n(8);
    wait_ready("before the pair check");
    load_reference("train_pairs_reference.hex", 3);
    store_profile(slot, 0);
    apply_profile(slot, apply_m, load_m);

    // periodic stimulus, reference address 0 at its first frame
    first_edge = aligned_edge(edge_count + 8);
    m_s = int'(first_edge - release_edge);
    stream_periodic("train_pairs_in.hex", first_edge);
    reg_write(REG_REF_PHASE, 32'((-m_s) & 1023));
    wait_until_edge(first_edge + int'(parameters.get("command_index")));

    train(20.0, status, waited);
    read_round(train_m0, load_m, load_frames, eps_step, drift_step, drift_now);
    position = train_m0 - m_s;
    progress($sformatf("pair check: window at stimulus frame %0d, d_eps %0d, d_drift %0d",
                       position, eps_step, drift_step));
    if (position % 4 != 3)
      bench_error($sformatf("pair check: TRAIN_M0 %0d is not a frame of a capture edge", train_m0));
    row = (position - int'(parameters.get("table_first"))) / 4;
    if (position < int'(parameters.get("table_first")) || row >= int'(parameters.get("table_rows")))
      bench_error($sformatf("pair check: window start %0d outside the table", position));
    else
      check_estimate("pair check", row, eps_step, drift_step);
    if (status[ST_SINGULAR] || status[ST_DRIFT_REFUSED])
      bench_error($sformatf("pair check: STATUS 0x%08h after training", status));
  endtask

  // ------------------------------------------------------------- live profile

  task automatic test_live_profile();
    CaseFile parameters;
    int apply_m;
    int load_m;
    longint first_edge;
    longint base_m;
    int position;
    int frames_before;
    int frames;
    int stream_frames;
    int checked;
    int mismatches;

    watchdog_us = 40.0;
    case_file = case_path("live.txt");
    parameters = new(case_file);
    frames_before = int'(parameters.get("transition_before"));
    frames = int'(parameters.get("transition_frames"));
    stream_frames = int'(parameters.get("frames"));
    read_profile("live_profile_a.hex", 0);
    read_profile("live_profile_b.hex", 5);
    $readmemh(case_path("live_period.hex"), period_a);
    $readmemh(case_path("live_b_period.hex"), period_b);
    $readmemh(case_path("live_transition.hex"), transition);
    stop_on_errors();

    power_on_reset();
    store_profile(int'(parameters.get("slot_a")), 0);
    store_profile(int'(parameters.get("slot_b")), 5);
    apply_profile(int'(parameters.get("slot_a")), apply_m, load_m);

    first_edge = aligned_edge(edge_count + 8);
    base_m = first_edge - release_edge;
    stream_periodic("live_in.hex", first_edge);
    wait_until_edge(first_edge + 1200);

    // second profile while the samples flow
    apply_profile(int'(parameters.get("slot_b")), apply_m, load_m);
    position = int'((apply_m - base_m) % 1024);
    if (position < 0)
      position += 1024;
    progress($sformatf("profile B applied at stimulus position %0d", position));
    if (position % 4 != 3)
      fail_now($sformatf("APPLY_M %0d is not a frame of a capture edge", apply_m));
    wait_until_edge(release_edge + apply_m + 21 + stream_frames - 1200);

    checked = check_periodic("profile A", int'(base_m) + 16, int'(apply_m) - frames_before, base_m, 1'b0);
    mismatches = 0;
    for (int k = 0; k < frames; k++) begin
      logic [64:0] seen;
      logic [63:0] want;
      seen = trace[release_edge + apply_m - frames_before + k + 21];
      want = transition[(position / 4) * frames + k];
      if (seen[64] !== 1'b1 || seen[63:0] !== want) begin
        mismatches++;
        bench_error($sformatf("transition frame %0d: %0b 0x%016h, expected 0x%016h", k - frames_before,
                              seen[64], seen[63:0], want));
      end
    end
    checked += frames - mismatches;
    checked += check_periodic("profile B", int'(apply_m) - frames_before + frames,
                              int'(apply_m) + stream_frames - 1200, base_m, 1'b1);
    progress($sformatf("%0d frames bit-exact across the apply", checked));
  endtask

  // ---------------------------------------------------------------------- AHB

  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] old_value;
    int load_m;
    bit resp;
    int waits;
    bit [31:0] values[$];
    bit [31:0] readback[$];
    AhbBeat beats[$];
    logic [15:0] regions [9];
    int words_in [9];
    int beats_in [9];

    watchdog_us = 80.0;
    power_on_reset();

    // hclk registers answer without wait states
    transfer(REG_ID, 1'b0, HSIZE_WORD, 0, data, resp, waits);
    if (resp != OKAY || waits != 0)
      bench_error($sformatf("ID read 0x%08h resp %0d with %0d wait states", data, resp, waits));
    check_id("ID", data);
    transfer(REG_HSTATUS, 1'b0, HSIZE_WORD, 0, data, resp, waits);
    if (resp != OKAY || data !== 32'h1 || waits != 0)
      bench_error($sformatf("HSTATUS read 0x%08h with %0d wait states, expected READY alone", data, waits));
    master.read_expect(REG_SOFT_RESET, 32'h0, 32'hffff_ffff, "SOFT_RESET");
    master.write_ok(REG_ID, 32'hffff_ffff);
    read_id("ID after a write");

    // ck_d4 registers: fields, sign extension and wait states
    transfer(REG_PROFILE, 1'b1, HSIZE_WORD, 32'hffff_ffff, data, resp, waits);
    if (resp != OKAY || waits < 1 || waits > 16)
      bench_error($sformatf("PROFILE write resp %0d with %0d wait states", resp, waits));
    progress($sformatf("ck_d4 register write took %0d wait states", waits));
    master.read_expect(REG_PROFILE, 32'h0000_000f, 32'hffff_ffff, "PROFILE");
    master.write_ok(REG_DRIFT, 32'h1280_0000);
    master.read_expect(REG_DRIFT, 32'hff80_0000, 32'hffff_ffff, "DRIFT");
    master.write_ok(REG_DRIFT, 32'h0012_3456);
    master.read_expect(REG_DRIFT, 32'h0012_3456, 32'hffff_ffff, "DRIFT");
    master.write_ok(REG_DELAY_F_LO, 32'hdead_beef);
    master.read_expect(REG_DELAY_F_LO, 32'hdead_beef, 32'hffff_ffff, "DELAY_F_LO");
    master.write_ok(REG_DELAY_F_HI, 32'hffff_ffff);
    master.read_expect(REG_DELAY_F_HI, 32'h0000_0003, 32'hffff_ffff, "DELAY_F_HI");
    master.write_ok(REG_REF_PHASE, 32'hffff_ffff);
    master.read_expect(REG_REF_PHASE, 32'h0000_03ff, 32'hffff_ffff, "REF_PHASE");
    master.write_ok(REG_TRAIN_M0, 32'hffff_ffff);
    master.read_expect(REG_TRAIN_M0, 32'h0, 32'hffff_ffff, "TRAIN_M0 after a write");
    master.read_expect(REG_CMD, 32'h0, 32'hffff_ffff, "CMD");
    master.write_ok(REG_PROFILE, 0);
    master.write_ok(REG_DRIFT, 0);
    master.write_ok(REG_DELAY_F_LO, 0);
    master.write_ok(REG_DELAY_F_HI, 0);
    master.write_ok(REG_REF_PHASE, 0);

    // transfers refused in the address phase
    expect_error(16'h6800, 1'b0, HSIZE_WORD, "read of an unmapped address");
    expect_error(16'h700C, 1'b1, HSIZE_WORD, "write of an unmapped register");
    expect_error(16'h714C, 1'b0, HSIZE_WORD, "read above the ck_d4 registers");
    expect_error(16'h71BC, 1'b0, HSIZE_WORD, "read above the counters");
    expect_error(16'hfffc, 1'b0, HSIZE_WORD, "read of the top address");
    expect_error(16'h4001, 1'b0, HSIZE_HALF, "halfword at an odd address");
    expect_error(16'h4002, 1'b1, HSIZE_WORD, "word at an unaligned address");
    expect_error(16'h4000, 1'b0, 3'd3, "doubleword");
    expect_error(REG_ID, 1'b0, HSIZE_BYTE, "byte read of a register");
    expect_error(REG_PROFILE, 1'b1, HSIZE_HALF, "halfword write of a register");
    master.read_expect(REG_PROFILE, 32'h0, 32'hffff_ffff, "PROFILE after a refused halfword write");
    progress("register fields and address-phase errors checked");
    stop_on_errors();

    // every memory window: first, second and last word
    for (int l = 0; l < 4; l++) begin
      regions[l] = CAPTURE_BASE + 16'(l) * CAPTURE_STEP;
      words_in[l] = 256;
      beats_in[l] = 4;
      regions[4 + l] = REFERENCE_BASE + 16'(l) * REFERENCE_STEP;
      words_in[4 + l] = 256;
      beats_in[4 + l] = 2;
    end
    regions[8] = PROFILE_BASE;
    words_in[8] = 64;
    beats_in[8] = 8;
    foreach (regions[r]) begin
      write_words(regions[r], beats_in[r], 32'h1000_0000 * r + 32'h11);
      write_words(regions[r] + 16'(4 * beats_in[r]), beats_in[r], 32'h1000_0000 * r + 32'h22);
      write_words(regions[r] + 16'(4 * beats_in[r] * (words_in[r] - 1)), beats_in[r], 32'h1000_0000 * r + 32'h33);
    end
    foreach (regions[r]) begin
      expect_words(regions[r], beats_in[r], 32'h1000_0000 * r + 32'h11, $sformatf("region %0d word 0", r));
      expect_words(regions[r] + 16'(4 * beats_in[r]), beats_in[r], 32'h1000_0000 * r + 32'h22,
                   $sformatf("region %0d word 1", r));
      expect_words(regions[r] + 16'(4 * beats_in[r] * (words_in[r] - 1)), beats_in[r],
                   32'h1000_0000 * r + 32'h33, $sformatf("region %0d last word", r));
    end
    progress("all nine memory windows written and read back");
    stop_on_errors();

    // partial writes: a middle byte and a halfword, read back with the neighbours
    foreach (regions[r]) begin
      logic [15:0] word;
      logic [15:0] byte_address;
      logic [15:0] half_address;
      if (r != 2 && r != 5 && r != 8)
        continue;
      word = regions[r] + 16'(4 * beats_in[r] * 7);
      write_words(word - 16'(4 * beats_in[r]), beats_in[r], 32'h0bad_0006);
      write_words(word, beats_in[r], 32'h0bad_0007);
      write_words(word + 16'(4 * beats_in[r]), beats_in[r], 32'h0bad_0008);
      byte_address = word + 16'(2 * beats_in[r] - 2) + 16'd1;
      half_address = word + 16'(2 * beats_in[r] + 2);
      master.write_ok(byte_address, 32'h0000_00a5, HSIZE_BYTE);
      master.write_ok(half_address, 32'h0000_beef, HSIZE_HALF);
      for (int b = 0; b < beats_in[r]; b++) begin
        logic [31:0] want;
        logic [15:0] address;
        address = word + 16'(4 * b);
        want = 32'h0bad_0007 ^ (32'h0101_0101 * b);
        if (address == (byte_address & 16'hfffc))
          want = (want & ~lane_mask(byte_address, HSIZE_BYTE)) | lane_data(byte_address, HSIZE_BYTE, 32'ha5);
        if (address == (half_address & 16'hfffc))
          want = (want & ~lane_mask(half_address, HSIZE_HALF)) | lane_data(half_address, HSIZE_HALF, 32'hbeef);
        master.read_expect(address, want, 32'hffff_ffff, $sformatf("partial write region %0d beat %0d", r, b));
      end
      master.read_ok(byte_address, data, HSIZE_BYTE);
      if (data !== 32'ha5)
        bench_error($sformatf("byte read at 0x%04h gives 0x%02h, expected 0xa5", byte_address, data));
      expect_words(word - 16'(4 * beats_in[r]), beats_in[r], 32'h0bad_0006, "word before the partial writes");
      expect_words(word + 16'(4 * beats_in[r]), beats_in[r], 32'h0bad_0008, "word after the partial writes");
    end
    progress("byte and halfword writes merged into capture, reference and profile words");

    // WRAP8 bursts that start in the middle of a word
    foreach (regions[r]) begin
      logic [15:0] start;
      logic [15:0] block;
      if (r != 0 && r != 7 && r != 8)
        continue;
      block = regions[r] + 16'h0040;
      write_words(block - 16'h0020, 8, 32'h7777_0000);
      write_words(block + 16'h0020, 8, 32'h8888_0000);
      start = block + 16'h0018;
      values = {};
      for (int b = 0; b < 8; b++)
        values.push_back(32'h9900_0000 + 32'(r << 8) + b);
      master.burst_write(start, HBURST_WRAP8, values, resp);
      if (resp != OKAY)
        bench_error($sformatf("WRAP8 write in region %0d got ERROR", r));
      master.burst_read(block + 16'h000c, HBURST_WRAP8, 8, readback, resp);
      for (int b = 0; b < 8; b++) begin
        int written;
        written = (int'(AhbMaster::burst_address(block + 16'h000c, HSIZE_WORD, HBURST_WRAP8, b)) - int'(start)) / 4;
        written = (written + 8) % 8;
        if (readback[b] !== values[written])
          bench_error($sformatf("WRAP8 region %0d beat %0d reads 0x%08h, expected 0x%08h", r, b,
                                readback[b], values[written]));
      end
      expect_words(block - 16'h0020, 8, 32'h7777_0000, "word before the WRAP8 block");
      expect_words(block + 16'h0020, 8, 32'h8888_0000, "word after the WRAP8 block");
    end
    progress("WRAP8 bursts from mid-word checked with their neighbours");

    // beats for another slave between ours are ignored
    beats = {};
    for (int b = 0; b < 8; b++) begin
      AhbBeat beat;
      beat = new(REFERENCE_BASE + 16'h0100 + 16'(4 * b), 1'b1, HSIZE_WORD);
      beat.wdata = 32'hc0de_0000 + b;
      beat.other = b[0];
      beat.sequence_id = 20 + b;
      beat.idle_before = b % 3;
      beats.push_back(beat);
    end
    master.run(beats);
    for (int b = 0; b < 8; b++)
      if (!b[0])
        master.read_expect(REFERENCE_BASE + 16'h0100 + 16'(4 * b), 32'hc0de_0000 + b, 32'hffff_ffff,
                           "beat between other slaves' beats");
    progress("transfers to another slave with its own wait states ignored");
    stop_on_errors();

    // a profile load owns the profile SRAM for 17 ck_d4 periods, so one
    // transfer right after the CMD write falls inside it
    write_words(PROFILE_BASE + 16'(32 * 30), 8, 32'h3030_0000);

    // Clear profile 2 before it is loaded. Its word 4 would otherwise keep
    // the SRAM's power-up bits, and a set bit 255 loads a drift that makes
    // the training below refused.
    for (int w = 10; w < 15; w++)
      write_profile_word(w, '0);
    master.write_ok(REG_PROFILE, 2);
    for (int pass = 0; pass < 2; pass++) begin
      AhbBeat beat;
      beats = {};
      beat = new(REG_CMD, 1'b1, HSIZE_WORD);
      beat.wdata = 32'(1) << CMD_PROFILE_LOAD;
      beat.sequence_id = 30;
      beats.push_back(beat);
      beat = new(PROFILE_BASE + 16'(32 * 30), pass == 0, HSIZE_WORD);
      beat.wdata = 32'hffff_ffff;
      beat.sequence_id = 31;
      beats.push_back(beat);
      master.run(beats);
      if (beats[0].resp != OKAY || beats[1].resp != ERROR)
        bench_error($sformatf("profile SRAM %s during its load: responses %0d %0d, expected OKAY ERROR",
                              pass == 0 ? "write" : "read", beats[0].resp, beats[1].resp));
      wait_status(ST_PROFILE_DONE, 10.0, status);
    end
    expect_words(PROFILE_BASE + 16'(32 * 30), 8, 32'h3030_0000, "profile word written during its load");

    // training owns the reference SRAMs, and ABORT ends it without a done bit
    write_words(REFERENCE_BASE + 16'h0020, 2, 32'h4040_0000);
    beats = {};
    begin
      AhbBeat beat;
      beat = new(REG_CMD, 1'b1, HSIZE_WORD);
      beat.wdata = 32'(1) << CMD_TRAIN;
      beat.sequence_id = 40;
      beats.push_back(beat);
      beat = new(REFERENCE_BASE + 16'h0020, 1'b1, HSIZE_WORD);
      beat.wdata = 32'hffff_ffff;
      beat.sequence_id = 41;
      beats.push_back(beat);
      beat = new(REFERENCE_BASE + 16'h0024, 1'b0, HSIZE_WORD);
      beat.sequence_id = 42;
      beats.push_back(beat);
      beat = new(CAPTURE_BASE, 1'b0, HSIZE_WORD);
      beat.sequence_id = 43;
      beats.push_back(beat);
      beat = new(REG_CMD, 1'b1, HSIZE_WORD);
      beat.wdata = 32'(1) << CMD_CAPTURE;
      beat.sequence_id = 44;
      beats.push_back(beat);
      beat = new(REG_CMD, 1'b1, HSIZE_WORD);
      beat.wdata = 32'(1) << CMD_COUNTER_CLEAR;
      beat.sequence_id = 45;
      beats.push_back(beat);
    end
    master.run(beats);
    if (beats[0].resp != OKAY || beats[1].resp != ERROR || beats[2].resp != ERROR || beats[3].resp != OKAY ||
        beats[4].resp != ERROR || beats[5].resp != OKAY)
      bench_error($sformatf("training ownership: responses %0d %0d %0d %0d %0d %0d, expected 0 1 1 0 1 0",
                            beats[0].resp, beats[1].resp, beats[2].resp, beats[3].resp, beats[4].resp,
                            beats[5].resp));
    master.read_ok(REG_STATUS, status);
    if (!status[ST_TRAIN_BUSY])
      bench_error($sformatf("STATUS 0x%08h without TRAIN_BUSY during training", status));
    command(CMD_ABORT);
    master.read_ok(REG_STATUS, status);
    if (status[ST_TRAIN_BUSY] || status[ST_TRAIN_DONE] || status[ST_CORRECTED])
      bench_error($sformatf("STATUS 0x%08h after ABORT", status));
    expect_words(REFERENCE_BASE + 16'h0020, 2, 32'h4040_0000, "reference word written during training");

    // a capture owns the capture SRAMs
    beats = {};
    begin
      AhbBeat beat;
      beat = new(REG_CMD, 1'b1, HSIZE_WORD);
      beat.wdata = 32'(1) << CMD_CAPTURE;
      beat.sequence_id = 50;
      beats.push_back(beat);
      beat = new(CAPTURE_BASE + CAPTURE_STEP, 1'b0, HSIZE_WORD);
      beat.sequence_id = 51;
      beats.push_back(beat);
      beat = new(PROFILE_BASE, 1'b0, HSIZE_WORD);
      beat.sequence_id = 52;
      beats.push_back(beat);
    end
    master.run(beats);
    if (beats[0].resp != OKAY || beats[1].resp != ERROR || beats[2].resp != OKAY)
      bench_error($sformatf("capture ownership: responses %0d %0d %0d, expected OKAY ERROR OKAY",
                            beats[0].resp, beats[1].resp, beats[2].resp));
    wait_status(ST_CAPTURE_DONE, 10.0, status);
    master.read_ok(CAPTURE_BASE + CAPTURE_STEP, data);
    progress("ownership errors during profile load, training and capture checked");

    // refused commands and the sticky bits
    expect_error(REG_CMD, 1'b1, HSIZE_WORD, "CMD with two commands");
    begin
      transfer(REG_CMD, 1'b1, HSIZE_WORD, (32'(1) << CMD_CAPTURE) | (32'(1) << CMD_TRAIN), data, resp, waits);
      if (resp != ERROR)
        bench_error("CMD with CAPTURE and TRAIN accepted");
    end
    master.write_ok(REG_PROFILE, 12);
    transfer(REG_CMD, 1'b1, HSIZE_WORD, 32'(1) << CMD_PROFILE_LOAD, data, resp, waits);
    if (resp != ERROR)
      bench_error("PROFILE_LOAD of profile 12 accepted");
    master.write_ok(REG_PROFILE, 0);
    load_delay(ONE, 0, load_m);
    master.read_ok(REG_STATUS, status);
    if (status[ST_DELAY_DONE])
      bench_error("DELAY_DONE not cleared by writing 1");
    master.write_ok(REG_STATUS, 32'h0);

    // drift of 2^-10 is refused for capture and training
    load_delay(ONE, 64'sd4194304, load_m);
    master.read_ok(REG_TRAIN_M0, old_value);
    command(CMD_TRAIN);
    wait_status(ST_DRIFT_REFUSED, 10.0, status);
    master.read_expect(REG_TRAIN_M0, old_value, 32'hffff_ffff, "TRAIN_M0 after a refused training");
    command(CMD_CAPTURE);
    wait_status(ST_DRIFT_REFUSED, 10.0, status);

    // and at -2^-10
    load_delay(ONE, -64'sd4194304, load_m);
    command(CMD_TRAIN);
    wait_status(ST_DRIFT_REFUSED, 10.0, status);
    master.read_expect(REG_TRAIN_M0, old_value, 32'hffff_ffff, "TRAIN_M0 after a refused training");
    command(CMD_CAPTURE);
    wait_status(ST_DRIFT_REFUSED, 10.0, status);
    load_delay(0, 0, load_m);
    reg_write(REG_STATUS, 32'hffff_ffff);
    progress("refused commands, DRIFT_REFUSED and W1C checked");
    stop_on_errors();

    // nothing behind the port answers while rst_n holds the datapath in reset
    @(posedge ck_adc);
    #0.2 rst_n = 1'b0;
    wait_edges(8);
    transfer(REFERENCE_BASE, 1'b0, HSIZE_WORD, 0, data, resp, waits);
    if (resp != ERROR || waits > 2)
      bench_error($sformatf("SRAM read in reset: resp %0d after %0d cycles, expected ERROR within two",
                            resp, waits));
    transfer(REG_FRAME, 1'b0, HSIZE_WORD, 0, data, resp, waits);
    if (resp != ERROR || waits > 2)
      bench_error("ck_d4 register read in reset not refused within two cycles");
    read_id("ID in reset");
    master.read_expect(REG_HSTATUS, 32'h0, 32'hffff_ffff, "HSTATUS in reset");
    release_armed = 1'b1;
    release_seen = 1'b0;
    #0.2 rst_n = 1'b1;
    wait_release(edge_count);
    wait_ready("after rst_n");
    master.read_expect(REFERENCE_BASE + 16'h0100, 32'hc0de_0000, 32'hffff_ffff, "reference word after the reset");
    progress("accesses during rst_n refused, memory kept");
  endtask

  // ------------------------------------------------------------------- resets

  // out_valid must stay low from some edge up to the output of the release edge's frame
  function automatic void check_quiet(string what, longint from_edge);
    for (longint e = from_edge; e < release_edge + 21; e++)
      if (trace[e][64] !== 1'b0) begin
        bench_error($sformatf("%s: out_valid high at edge %0d inside the reset", what, e));
        break;
      end
  endfunction

  // out_valid high without a gap from the first frame after the release, with cleared coefficients
  function automatic void check_first_frames(string what, int count);
    for (longint e = release_edge + 21; e < release_edge + 21 + count; e++)
      if (trace[e] !== {1'b1, 64'd0}) begin
        bench_error($sformatf("%s: frame %0d after the release reads %0b 0x%016h, expected valid zero",
                              what, e - release_edge - 21, trace[e][64], trace[e][63:0]));
        break;
      end
  endfunction

  task automatic wait_ready(string what);
    logic [31:0] data;
    real deadline;
    deadline = $realtime + 2000.0;
    forever begin
      master.read_ok(REG_HSTATUS, data);
      if (data[0])
        break;
      if ($realtime > deadline) begin
        bench_error($sformatf("%s: READY not set 2 us after the release", what));
        break;
      end
    end
  endtask

  task automatic wait_ready_then_access(string what);
    logic [31:0] data;
    bit resp;
    int waits;
    wait_ready(what);
    transfer(REG_PROFILE, 1'b0, HSIZE_WORD, 0, data, resp, waits);
    if (resp != OKAY || data !== 32'h0)
      bench_error($sformatf("%s: first access after READY gives resp %0d data 0x%08h", what, resp, data));
  endtask

  // periodic stream on absolute edges: its base frame after a new release
  function automatic longint stream_base();
    return stream_edge - release_edge;
  endfunction

  task automatic check_reset_registers(string what);
    int skips [4];
    int holds [4];
    int sats [4];
    master.read_expect(REG_STATUS, 32'h0, 32'hffff_ffff, {what, " STATUS"});
    master.read_expect(REG_F_NOW_LO, 32'h0, 32'hffff_ffff, {what, " F_NOW_LO"});
    master.read_expect(REG_F_NOW_HI, 32'h0, 32'hffff_ffff, {what, " F_NOW_HI"});
    master.read_expect(REG_DRIFT_NOW, 32'h0, 32'hffff_ffff, {what, " DRIFT_NOW"});
    master.read_expect(REG_APPLY_M, 32'h0, 32'hffff_ffff, {what, " APPLY_M"});
    master.read_expect(REG_LOAD_M, 32'h0, 32'hffff_ffff, {what, " LOAD_M"});
    read_counters(skips, holds, sats);
    for (int l = 0; l < 4; l++)
      if (skips[l] != 0 || holds[l] != 0 || sats[l] != 0)
        bench_error($sformatf("%s: lane %0d counters not cleared", what, l));
  endtask

  task automatic test_resets();
    int apply_m;
    int load_m;
    logic [31:0] data;
    logic [31:0] status;
    bit resp;
    int waits;
    longint first_edge;
    longint fall_edge;
    longint old_release;
    longint check_from;
    realtime fall_time;
    real delay_cycles;
    AhbBeat beats[$];
    AhbBeat beat;
    logic [31:0] old_low;

    watchdog_us = 80.0;
    read_profile("workload_profile.hex", 0);
    $readmemh(case_path("workload_period.hex"), period_a);
    stop_on_errors();

    power_on_reset();
    store_profile(3, 0);
    apply_profile(3, apply_m, load_m);
    first_edge = aligned_edge(edge_count + 8);
    stream_periodic("workload_in.hex", first_edge);
    wait_until_edge(first_edge + 200);

    // rst_n while a read waits for its acknowledge
    beats = {};
    beat = new(REG_FRAME, 1'b0, HSIZE_WORD);
    beats.push_back(beat);
    fork
      master.run(beats);
      begin
        wait_hclk(3);
        #0.7 rst_n = 1'b0;
        fall_time = $realtime;
        fall_edge = edge_count;
      end
    join
    delay_cycles = (beat.done_time - hclk_period - fall_time) / hclk_period;
    progress($sformatf("rst_n fell during a read: ERROR %.2f hclk cycles later", delay_cycles));
    if (beat.resp != ERROR)
      bench_error("read in flight when rst_n fell ended with OKAY");
    else if (delay_cycles > 6.0)
      bench_error($sformatf("ERROR came %.2f hclk cycles after rst_n fell, limit 6", delay_cycles));
    void'(check_periodic("before rst_n", int'(stream_base()) + 16, int'(fall_edge - release_edge) - 24,
                         stream_base(), 1'b0));

    // with rst_n held, a read ends at once with ERROR
    transfer(REFERENCE_BASE, 1'b0, HSIZE_WORD, 0, data, resp, waits);
    if (resp != ERROR || waits > 2)
      bench_error($sformatf("SRAM read with rst_n low: resp %0d after %0d cycles, expected ERROR within two",
                            resp, waits));
    master.read_expect(REG_HSTATUS, 32'h0, 32'hffff_ffff, "HSTATUS with rst_n low");
    read_id("ID with rst_n low");
    wait_edges(24);
    old_release = release_edge;
    release_armed = 1'b1;
    release_seen = 1'b0;
    #0.2 rst_n = 1'b1;
    wait_release(edge_count);
    wait_ready_then_access("after rst_n");
    wait_until_edge(release_edge + 21 + 64);
    check_quiet("rst_n", fall_edge + 6);
    check_first_frames("rst_n", 64);
    check_reset_registers("after rst_n");
    check_profile_slot(3, 0);
    progress("rst_n alone: read refused, outputs quiet, first frames kept, registers cleared, SRAM kept");
    stop_on_errors();

    // rst_n in the middle of a profile load
    reg_write(REG_PROFILE, 3);
    command(CMD_PROFILE_LOAD);
    wait_hclk(3);
    pulse_rst_n(16);
    wait_ready_then_access("after rst_n in a profile load");
    wait_until_edge(release_edge + 21 + 64);
    check_first_frames("rst_n in a profile load", 64);
    master.read_expect(REG_STATUS, 32'h0, 32'hffff_ffff, "STATUS after a reset in a profile load");
    apply_profile(3, apply_m, load_m);
    check_from = apply_m + 24;
    wait_until_edge(release_edge + check_from + 21 + 300);
    void'(check_periodic("after the interrupted load", int'(check_from), int'(check_from) + 300,
                         stream_base(), 1'b0));
    progress("reset in a profile load: no apply, a new load works");
    stop_on_errors();

    // hresetn between request and acknowledge, then an access in the first cycle
    write_words(REFERENCE_BASE + 2 * REFERENCE_STEP + 16'h0048, 2, 32'h0dd0_0000);
    old_low = 32'h0dd0_0000;
    beats = {};
    beat = new(REFERENCE_BASE + 2 * REFERENCE_STEP + 16'h0048, 1'b1, HSIZE_WORD);
    beat.wdata = 32'hfeed_f00d;
    beats.push_back(beat);
    fork
      master.run(beats);
      begin
        wait_hclk(4);
        #0.5 hresetn = 1'b0;
        ahb.abandon = 1'b1;
      end
    join
    wait_hclk(3);
    #0.5 hresetn = 1'b1;
    ahb.abandon = 1'b0;
    transfer(REFERENCE_BASE + 2 * REFERENCE_STEP + 16'h0048, 1'b0, HSIZE_WORD, 0, data, resp, waits);
    progress($sformatf("first access after hresetn: resp %0d after %0d wait states, data 0x%08h", resp, waits, data));
    if (resp != OKAY || waits < 1 || waits > 28)
      bench_error($sformatf("first access after hresetn: resp %0d after %0d wait states, expected OKAY after 1 to 28",
                            resp, waits));
    if (data !== old_low && data !== 32'hfeed_f00d)
      bench_error($sformatf("first access after hresetn read 0x%08h", data));
    master.read_ok(REFERENCE_BASE + 2 * REFERENCE_STEP + 16'h0048, data);
    if (data !== old_low && data !== 32'hfeed_f00d)
      bench_error($sformatf("write abandoned by hresetn left 0x%08h", data));
    master.read_expect(REFERENCE_BASE + 2 * REFERENCE_STEP + 16'h004c, 32'h0dd0_0000 ^ 32'h0101_0101,
                       32'hffff_ffff, "other half of the word written before hresetn");
    master.read_expect(REG_SOFT_RESET, 32'h0, 32'hffff_ffff, "SOFT_RESET after hresetn");
    master.read_expect(REG_HSTATUS, 32'h1, 32'hffff_ffff, "HSTATUS after hresetn");

    // a profile load in progress completes through hresetn
    reg_write(REG_PROFILE, 3);
    command(CMD_PROFILE_LOAD);
    wait_hclk(2);
    #0.5 hresetn = 1'b0;
    wait_hclk(3);
    #0.5 hresetn = 1'b1;
    wait_status(ST_PROFILE_DONE, 10.0, status);
    wait_edges(300);
    void'(check_periodic("through hresetn", int'(check_from), int'(edge_count - release_edge) - 24,
                         stream_base(), 1'b0));
    progress("hresetn alone: datapath ran on, the load completed, the first access was served");
    stop_on_errors();

    // soft reset, then a read in the next cycle
    old_release = release_edge;
    release_armed = 1'b1;
    release_seen = 1'b0;
    beats = {};
    beat = new(REG_SOFT_RESET, 1'b1, HSIZE_WORD);
    beat.wdata = 32'h1;
    beats.push_back(beat);
    beat = new(REG_FRAME, 1'b0, HSIZE_WORD);
    beats.push_back(beat);
    beat = new(REG_HSTATUS, 1'b0, HSIZE_WORD);
    beats.push_back(beat);
    fall_edge = edge_count;
    master.run(beats);
    if (beats[0].resp != OKAY || beats[1].resp != ERROR || beats[2].resp != OKAY || beats[2].rdata[0] !== 1'b0)
      bench_error($sformatf("soft reset write %0d, next read %0d, HSTATUS %0d 0x%08h; expected OKAY, ERROR, READY low",
                            beats[0].resp, beats[1].resp, beats[2].resp, beats[2].rdata));
    wait_release(-1);
    wait_ready_then_access("after the soft reset");
    if ((release_edge - old_release) % 4 != 0)
      bench_error($sformatf("release edges %0d and %0d are not a whole ck_d4 period apart after a soft reset",
                            old_release, release_edge));
    master.read_expect(REG_SOFT_RESET, 32'h0, 32'hffff_ffff, "SOFT_RESET after the reset");
    wait_until_edge(release_edge + 21 + 64);
    check_quiet("soft reset", fall_edge + 40);
    check_first_frames("soft reset", 64);
    check_reset_registers("after the soft reset");
    check_profile_slot(3, 0);
    apply_profile(3, apply_m, load_m);
    check_from = apply_m + 24;
    wait_until_edge(release_edge + check_from + 21 + 300);
    void'(check_periodic("after the soft reset", int'(check_from), int'(check_from) + 300,
                         stream_base(), 1'b0));
    progress("soft reset: next read refused, dividers in phase, registers cleared, SRAM kept");
  endtask

  // ----------------------------------------------------------------- dividers

  // capture and check a few words of every lane against the periodic stream
  task automatic check_capture(string what);
    logic [31:0] value;
    logic [31:0] status;
    int capture_m0;
    int words [4] = '{0, 1, 130, 255};
    longint base;
    command(CMD_CAPTURE);
    wait_status(ST_CAPTURE_DONE, 10.0, status);
    reg_read(REG_CAPTURE_M0, value);
    capture_m0 = frame_of(value[15:0]);
    if (capture_m0 % 4 != 3)
      bench_error($sformatf("%s: CAPTURE_M0 %0d is not a frame of a capture edge", what, capture_m0));
    base = stream_base();
    for (int l = 0; l < 4; l++)
      foreach (words[i])
        for (int j = 0; j < 4; j++) begin
          int m;
          int index;
          logic [15:0] raw;
          logic [15:0] corrected;
          reg_read(CAPTURE_BASE + 16'(l) * CAPTURE_STEP + 16'(16 * words[i] + 4 * j), value);
          m = capture_m0 + 4 * words[i] + j;
          index = int'((longint'(m) - base) % 1024);
          if (index < 0)
            index += 1024;
          corrected = period_a[index][16*l +: 16];
          index = (index + 20) % 1024;
          raw = {{4{stimulus[index][12*l + 11]}}, stimulus[index][12*l +: 12]};
          if (value !== {corrected, raw})
            bench_error($sformatf("%s: lane %0d word %0d entry %0d reads 0x%08h, expected 0x%04h%04h",
                                  what, l, words[i], j, value, corrected, raw));
        end
    progress($sformatf("%s: capture from frame %0d checked", what, capture_m0));
  endtask

  task automatic test_dividers();
    int apply_m;
    int load_m;
    longint first_edge;
    longint old_release;
    AhbBeat beats[$];
    AhbBeat beat;

    watchdog_us = 80.0;
    read_profile("workload_profile.hex", 0);
    $readmemh(case_path("workload_period.hex"), period_a);
    stop_on_errors();

    // after power-on
    power_on_reset();
    store_profile(3, 0);
    apply_profile(3, apply_m, load_m);
    if (apply_m % 4 != 3)
      bench_error($sformatf("APPLY_M %0d after power-on is not a frame of a capture edge", apply_m));
    first_edge = aligned_edge(edge_count + 8);
    stream_periodic("workload_in.hex", first_edge);
    wait_until_edge(first_edge + 64);
    check_capture("after power-on");
    void'(check_periodic("after power-on", int'(stream_base()) + 16, int'(edge_count - release_edge) - 24,
                         stream_base(), 1'b0));

    // after rst_n the count restarts and the release is again a capture edge
    pulse_rst_n(13);
    wait_ready_then_access("after rst_n");
    apply_profile(3, apply_m, load_m);
    if (apply_m % 4 != 3)
      bench_error($sformatf("APPLY_M %0d after rst_n is not a frame of a capture edge", apply_m));
    wait_edges(64);
    check_capture("after rst_n");
    void'(check_periodic("after rst_n", int'(apply_m) + 24, int'(edge_count - release_edge) - 24,
                         stream_base(), 1'b0));

    // after a soft reset the count is untouched
    old_release = release_edge;
    release_armed = 1'b1;
    release_seen = 1'b0;
    reg_write(REG_SOFT_RESET, 1);
    wait_release(-1);
    wait_ready_then_access("after the soft reset");
    if ((release_edge - old_release) % 4 != 0)
      bench_error("soft reset moved the divider phase");
    apply_profile(3, apply_m, load_m);
    if (apply_m % 4 != 3)
      bench_error($sformatf("APPLY_M %0d after a soft reset is not a frame of a capture edge", apply_m));
    wait_edges(64);
    check_capture("after a soft reset");
    void'(check_periodic("after a soft reset", int'(apply_m) + 24, int'(edge_count - release_edge) - 24,
                         stream_base(), 1'b0));
  endtask

  // -------------------------------------------------------------- corrections

  // TRAIN, and once the window is taken, optionally a new REF_PHASE that the
  // running window must not use
  task automatic train_with_phase(real limit_us, bit rewrite_phase, logic [9:0] late_phase,
                                  output logic [31:0] status, output bit rewritten);
    real deadline;
    command(CMD_TRAIN);
    rewritten = 1'b0;
    deadline = $realtime + limit_us * 1000.0;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[ST_TRAIN_DONE])
        break;
      if (rewrite_phase && !rewritten && status[ST_TRAIN_BUSY] && !status[ST_WAITING]) begin
        reg_write(REG_REF_PHASE, {22'd0, late_phase});
        rewritten = 1'b1;
      end
      if ($realtime > deadline)
        fail_now($sformatf("TRAIN_DONE not set after %.1f us (STATUS 0x%08h)", limit_us, status));
      wait_hclk(16);
    end
    reg_write(REG_STATUS, 32'h000F_0F00);
  endtask

  // One round: a profile with its delay, a stimulus LEAD frames after the
  // apply, TRAIN, and the correction's wrap, counters and outputs against
  // the pair of window start and load frame that the round's table holds.
  task automatic correction_round(CaseFile parameters, int r);
    string key;
    string pair_key;
    string what;
    int apply_m;
    int load_m;
    int lead;
    int m_s;
    int i0;
    int pair;
    int train_m0;
    int correction_m;
    int load_frames;
    int expected_m;
    int length;
    int prefix_rows;
    int tail_rows;
    int checked;
    int skips [4];
    int holds [4];
    int sats [4];
    longint first_edge;
    longint eps_step;
    longint drift_step;
    longint drift_now;
    logic [31:0] status;
    logic [31:0] value;
    logic [9:0] phase;
    bit late_phase;
    bit rewritten;

    key = $sformatf("r%0d_", r);
    what = $sformatf("corrections round %0d", r);
    lead = int'(parameters.get("lead"));
    length = int'(parameters.get({key, "length"}));
    prefix_rows = int'(parameters.get({key, "prefix_rows"}));
    tail_rows = int'(parameters.get({key, "tail_rows"}));

    apply_profile(int'(parameters.get({key, "slot"})), apply_m, load_m);
    command(CMD_COUNTER_CLEAR);

    // stimulus LEAD frames after the apply frame, reference address 0 there
    m_s = apply_m + lead;
    first_edge = release_edge + m_s;
    if (edge_count + 2 >= first_edge)
      fail_now($sformatf("%s: APPLY_M read too late to place the stimulus", what));
    stream_once(int'(parameters.get({key, "stimulus"})), length, first_edge);
    phase = 10'((-m_s) & 1023);
    reg_write(REG_REF_PHASE, {22'd0, phase});
    wait_until_edge(first_edge + int'(parameters.get("command_index")));

    // a REF_PHASE written after the window is taken must not count
    late_phase = parameters.get({key, "late_phase"}) != 0;
    train_with_phase(40.0, late_phase, phase ^ 10'h155, status, rewritten);
    if (late_phase && !rewritten)
      bench_error($sformatf("%s: no STATUS read fell between the window's start and TRAIN_DONE", what));
    read_round(train_m0, correction_m, load_frames, eps_step, drift_step, drift_now);
    i0 = train_m0 - m_s;
    progress($sformatf("%s: window at stimulus frame %0d, LOAD_FRAMES %0d, LOAD_M %0d, d_eps %0d, d_drift %0d",
                       what, i0, load_frames, correction_m - m_s, eps_step, drift_step));

    // the pair of window start and load frame that the table holds
    pair = -1;
    for (int k = 0; k < int'(parameters.get({key, "pairs"})); k++)
      if (int'(parameters.get($sformatf("%sp%0d_window", key, k))) == i0 &&
          int'(parameters.get($sformatf("%sp%0d_frames", key, k))) == load_frames + 2 * wrong("pair"))
        pair = k;
    if (pair < 0)
      fail_now($sformatf("%s: the table has no window at %0d with a load %0d frames later", what, i0, load_frames));
    pair_key = $sformatf("%sp%0d_", key, pair);

    // estimate, drift and status
    if (eps_step != signed_field(parameters.get({pair_key, "eps"}), 64) + wrong("estimate") ||
        drift_step != signed_field(parameters.get({pair_key, "drift"}), 64))
      bench_error($sformatf("%s: d_eps %0d d_drift %0d, expected %0d %0d", what, eps_step, drift_step,
                            signed_field(parameters.get({pair_key, "eps"}), 64),
                            signed_field(parameters.get({pair_key, "drift"}), 64)));
    if (drift_now != signed_field(parameters.get({pair_key, "load_drift"}), 64) + wrong("drift_now"))
      bench_error($sformatf("%s: DRIFT_NOW %0d, expected %0d", what, drift_now,
                            signed_field(parameters.get({pair_key, "load_drift"}), 64)));
    if (!status[ST_CORRECTED] || status[ST_CLAMPED] == !wrong("status") || status[ST_SINGULAR] ||
        status[ST_DRIFT_REFUSED])
      bench_error($sformatf("%s: STATUS 0x%08h after training, expected CORRECTED alone", what, status));

    // LOAD_M is the frame produced at the load edge, one more when the correction skips
    expected_m = train_m0 + load_frames + int'(parameters.get({key, "load_step"})) + wrong("load_m");
    if (correction_m != expected_m)
      bench_error($sformatf("%s: LOAD_M %0d, expected %0d (TRAIN_M0 %0d, LOAD_FRAMES %0d)", what,
                            correction_m, expected_m, train_m0, load_frames));

    // every output of the stimulus, before and after the load
    wait_until_edge(first_edge + prefix_rows + tail_rows + 4);
    checked = check_cycles({what, " before the load"}, first_edge,
                           int'(parameters.get({key, "prefix"})), prefix_rows);
    if (wrong("outputs"))
      pair_key = $sformatf("%sp%0d_", key, (pair + 1) % int'(parameters.get({key, "pairs"})));
    checked += check_cycles({what, " from the load"}, first_edge + prefix_rows,
                            int'(parameters.get({pair_key, "tail"})), tail_rows);
    pair_key = $sformatf("%sp%0d_", key, pair);
    progress($sformatf("%s: %0d cycles bit-exact", what, checked));

    // the correction's wrap in the counters of every lane
    read_counters(skips, holds, sats);
    for (int l = 0; l < 4; l++)
      if (skips[l] != int'(parameters.get({pair_key, "skips"})) ||
          holds[l] != int'(parameters.get({pair_key, "holds"})) + wrong("counters") ||
          sats[l] != int'(parameters.get($sformatf("%ssats_%0d", pair_key, l))))
        bench_error($sformatf("%s: lane %0d counted %0d skips, %0d holds, %0d saturations, expected %0d %0d %0d",
                              what, l, skips[l], holds[l], sats[l],
                              int'(parameters.get({pair_key, "skips"})), int'(parameters.get({pair_key, "holds"})),
                              int'(parameters.get($sformatf("%ssats_%0d", pair_key, l)))));
    progress($sformatf("%s: counters read %0d skips and %0d holds in every lane", what, skips[0], holds[0]));
    check_delay_now(what, signed_field(parameters.get({pair_key, "produced"}), 64) + 16 * wrong("delay_now"),
                    signed_field(parameters.get({pair_key, "load_drift"}), 64), correction_m);
    stop_on_errors();
  endtask

  task automatic test_corrections();
    CaseFile parameters;
    logic [255:0] words [0:14];
    int rounds;

    watchdog_us = 160.0;
    case_file = case_path("corrections.txt");
    parameters = new(case_file);
    rounds = int'(parameters.get("rounds"));
    $readmemh(case_path("corrections_profile.hex"), words);
    for (int w = 0; w < 5 * rounds; w++)
      profile[w] = words[w];
    $readmemh(case_path("corrections_in.hex"), stimulus);
    $readmemh(case_path("corrections_out.hex"), expected_cycles);
    stop_on_errors();

    power_on_reset();
    load_reference();
    for (int r = 0; r < rounds; r++)
      store_profile(int'(parameters.get($sformatf("r%0d_slot", r))), 5 * r);

    // crossing 0, crossing 4, and 100 ppm with a skip before the load
    for (int r = 0; r < rounds; r++) begin
      if (r > 0) begin
        pulse_rst_n(8);
        wait_ready($sformatf("before corrections round %0d", r));
      end
      correction_round(parameters, r);
    end
  endtask

  // ----------------------------------------------------------------- ordering

  // hclk edges, and the time of the last capture edge
  longint hclk_count = 0;
  realtime capture_time = 0.0;

  always @(posedge hclk)
    hclk_count <= hclk_count + 1;

  always @(posedge ck_adc)
    if ((edge_count - release_edge) % 4 == 0)
      capture_time <= $realtime;

  // constant input on every lane from an edge on
  task automatic stream_constant(logic [47:0] frame, longint first_edge);
    stimulus[STIMULUS_SIZE - 1] = frame;
    stream_offset = STIMULUS_SIZE - 1;
    stream_period = 1;
    stream_edge = first_edge;
    stream_on = 1'b1;
  endtask

  // Words 0 to 3 of a profile whose corrected samples saturate on a
  // full-scale constant input: a0 = 1, c(0,0) = c(0,1) = 1.5.
  function automatic void saturating_profile(int first_word, logic [255:0] word4);
    profile[first_word] = 256'd16384;
    profile[first_word + 1] = '0;
    profile[first_word + 2] = {224'd0, 16'd24576, 16'd24576};
    profile[first_word + 3] = '0;
    profile[first_word + 4] = word4;
  endfunction

  function automatic logic [255:0] delay_word(longint value, longint drift);
    return {1'b1, 167'd0, 24'(drift), 30'd0, 34'(value)};
  endfunction

  task automatic wait_ready_quietly();
    logic [31:0] data;
    do
      master.read_ok(REG_HSTATUS, data);
    while (!data[0]);
  endtask

  task automatic read_register(logic [15:0] address, output int value);
    logic [31:0] data;
    reg_read(address, data);
    value = int'(data);
  endtask

  // R15: a profile write in flight when rst_n falls, swept over every ck_adc
  // cycle of the access with the shortest and a longer pulse. The word is
  // either written in full or left as it was, an OKAY means written, and no
  // other byte of the profile changes.
  task automatic write_meets_reset();
    localparam int WORD = 5 * 11 + 2;
    localparam int TRIALS = 48;
    logic [255:0] contents;
    logic [255:0] value;
    int kept [2];
    int written_error [2];
    int written_okay [2];
    int last_kept [2];
    int first_written [2];

    for (int b = 0; b < 8; b++)
      contents[32*b +: 32] = 32'h5eed_0000 + 32'(b);
    write_profile_word(WORD - 1, ~contents);
    write_profile_word(WORD, contents);
    write_profile_word(WORD + 1, contents ^ {8{32'h0f0f_0f0f}});

    for (int pulse = 0; pulse < 2; pulse++) begin
      kept[pulse] = 0;
      written_error[pulse] = 0;
      written_okay[pulse] = 0;
      last_kept[pulse] = -1;
      first_written[pulse] = -1;
      for (int t = 0; t < TRIALS; t++) begin
        AhbBeat beat;
        AhbBeat beats[$];
        logic [31:0] data;
        logic [31:0] old_value;
        longint rise_edge;
        int slot;
        bit written;

        // the write's address phase is at the third hclk edge after the fork
        slot = t % 8;
        old_value = contents[32*slot +: 32];
        beat = new(PROFILE_BASE + 16'(32 * WORD + 4 * slot), 1'b1, HSIZE_WORD);
        beat.wdata = 32'ha000_0000 + 32'(pulse << 8) + 32'(t);
        beats.push_back(beat);
        @(posedge hclk);
        #0.3;
        fork
          master.run(beats);
          begin
            #(8.0 + 0.941176 * t);
            rst_n = 1'b0;
            wait_edges(pulse == 0 ? 2 : 9);
            #0.2;
            release_armed = 1'b1;
            release_seen = 1'b0;
            rst_n = 1'b1;
            rise_edge = edge_count;
          end
        join
        wait_release(rise_edge);
        wait_ready_quietly();

        // the written slot, and the next one or the whole word
        master.read_ok(PROFILE_BASE + 16'(32 * WORD + 4 * slot), data);
        written = data === (beat.wdata ^ 32'(wrong("r15")));
        if (!written && data !== old_value)
          bench_error($sformatf("R15 trial %0d/%0d: slot %0d reads 0x%08h, neither 0x%08h nor 0x%08h",
                                pulse, t, slot, data, old_value, beat.wdata));
        if (beat.resp == OKAY && !written)
          bench_error($sformatf("R15 trial %0d/%0d: write ended OKAY but the slot kept 0x%08h", pulse, t, data));
        if (written)
          contents[32*slot +: 32] = beat.wdata;
        if (t % 8 == 7) begin
          read_profile_word(WORD, value);
          if (value !== contents)
            bench_error($sformatf("R15 trial %0d/%0d: word reads 0x%064h, expected 0x%064h", pulse, t, value, contents));
        end else begin
          master.read_ok(PROFILE_BASE + 16'(32 * WORD + 4 * ((slot + 1) % 8)), data);
          if (data !== contents[32*((slot + 1) % 8) +: 32])
            bench_error($sformatf("R15 trial %0d/%0d: slot %0d changed to 0x%08h", pulse, t, (slot + 1) % 8, data));
        end

        if (!written) begin
          kept[pulse]++;
          last_kept[pulse] = t;
        end else begin
          if (first_written[pulse] < 0)
            first_written[pulse] = t;
          if (beat.resp == OKAY)
            written_okay[pulse]++;
          else
            written_error[pulse]++;
        end
        stop_on_errors();
      end
      progress($sformatf("R15, rst_n low for %0d edges: %0d writes kept the word with ERROR, %0d written with ERROR, %0d written with OKAY; first written at step %0d, last kept at step %0d",
                         pulse == 0 ? 2 : 9, kept[pulse], written_error[pulse], written_okay[pulse],
                         first_written[pulse], last_kept[pulse]));
      if (kept[pulse] == 0 || written_error[pulse] + written_okay[pulse] == 0)
        bench_error("R15: the sweep did not cross the write's ck_d4 cycle");
    end

    // the whole profile around the word
    for (int w = -1; w <= 1; w++) begin
      logic [255:0] want;
      read_profile_word(WORD + w, value);
      want = 256'd0;
      if (w == 0)
        want = contents;
      else begin
        for (int b = 0; b < 8; b++)
          want[32*b +: 32] = 32'h5eed_0000 + 32'(b);
        want = (w < 0) ? ~want : want ^ {8{32'h0f0f_0f0f}};
      end
      if (value !== want)
        bench_error($sformatf("R15: profile word %0d reads 0x%064h, expected 0x%064h", WORD + w, value, want));
    end
  endtask

  // a soft reset, then an SRAM write in the next address phase
  task automatic write_after_soft_reset();
    AhbBeat beat;
    AhbBeat beats[$];
    logic [15:0] address;
    address = PROFILE_BASE + 16'(32 * 58 + 12);
    master.write_ok(address, 32'h1234_5678);
    beat = new(REG_SOFT_RESET, 1'b1, HSIZE_WORD);
    beat.wdata = 32'h1;
    beats.push_back(beat);
    beat = new(address, 1'b1, HSIZE_WORD);
    beat.wdata = 32'hdead_beef;
    beats.push_back(beat);
    release_armed = 1'b1;
    release_seen = 1'b0;
    master.run(beats);
    if (beats[0].resp != OKAY || beats[1].resp != !wrong("soft_reset_write"))
      bench_error($sformatf("soft reset then SRAM write: responses %0d %0d, expected OKAY ERROR",
                            beats[0].resp, beats[1].resp));
    wait_release(-1);
    wait_ready("after the soft reset");
    master.read_expect(address, 32'h1234_5678, 32'hffff_ffff, "SRAM word written after the soft reset write");
    progress("SRAM write in the transfer after a soft reset: ERROR, word kept");
  endtask

  // out_valid must stay high from the release's first frame on
  function automatic void check_one_release(string what, int frames);
    for (longint e = release_edge + 21 - wrong("one_release"); e < release_edge + 21 + frames; e++)
      if (trace[e][64] !== 1'b1) begin
        bench_error($sformatf("%s: out_valid low at edge %0d, %0d edges after the release", what, e, e - release_edge));
        break;
      end
  endfunction

  // soft resets that meet rst_n or another soft reset, and both resets at once
  task automatic resets_meet();
    AhbBeat beat;
    AhbBeat beats[$];
    logic [31:0] data;
    longint rise_edge;

    // SOFT_RESET written while rst_n holds the family in reset
    @(posedge ck_adc);
    #0.2 rst_n = 1'b0;
    wait_edges(8);
    master.write_ok(REG_SOFT_RESET, 32'h1);
    master.read_expect(REG_SOFT_RESET, 32'h0, 32'hffff_ffff, "SOFT_RESET written in rst_n");
    master.read_expect(REG_HSTATUS, 32'h0, 32'hffff_ffff, "HSTATUS in rst_n");
    release_armed = 1'b1;
    release_seen = 1'b0;
    #0.2 rst_n = 1'b1;
    rise_edge = edge_count;
    wait_release(rise_edge);
    wait_ready("after a soft reset written in rst_n");
    wait_until_edge(release_edge + 21 + 200);
    check_one_release("soft reset written in rst_n", 200);

    // two SOFT_RESET writes back to back
    beats = {};
    for (int k = 0; k < 2; k++) begin
      beat = new(REG_SOFT_RESET, 1'b1, HSIZE_WORD);
      beat.wdata = 32'h1;
      beats.push_back(beat);
    end
    release_armed = 1'b1;
    release_seen = 1'b0;
    master.run(beats);
    if (beats[0].resp != OKAY || beats[1].resp != OKAY)
      bench_error("two soft reset writes: not both OKAY");
    wait_release(-1);
    wait_ready("after two soft resets");
    wait_until_edge(release_edge + 21 + 200);
    check_one_release("two soft resets", 200);

    // rst_n and hresetn together
    @(posedge ck_adc);
    #0.2 rst_n = 1'b0;
    hresetn = 1'b0;
    wait_edges(12);
    release_armed = 1'b1;
    release_seen = 1'b0;
    #0.2 rst_n = 1'b1;
    rise_edge = edge_count;
    hresetn = 1'b1;
    wait_release(rise_edge);
    wait_ready("after rst_n and hresetn together");
    master.read_expect(REG_SOFT_RESET, 32'h0, 32'hffff_ffff, "SOFT_RESET after both resets");
    master.read_expect(PROFILE_BASE + 16'(32 * 58 + 12), 32'h1234_5678, 32'hffff_ffff, "SRAM word after both resets");
    progress("SOFT_RESET in rst_n, two soft resets and both resets at once: one release each, SRAM kept");
  endtask

  // Saturated samples of a lane in the port trace from an edge up to another.
  // A pulse counted by the status counters at edge k shows at the port one
  // edge later, in trace[k + 1].
  function automatic int saturated_frames(int lane_index, longint from_edge, longint to_edge);
    int count = 0;
    for (longint e = from_edge; e < to_edge; e++)
      if (trace[e][64] === 1'b1 && trace[e][16*lane_index +: 16] === 16'h7fff)
        count++;
    return count;
  endfunction

  // COUNTER_CLEAR while every cycle carries a stat_sat pulse in every lane.
  // The clear takes effect at a capture edge E and wins over the pulse of the
  // cycle that ends at E, so each counter then holds the pulses from edge E+1
  // on. The capture edges fall every four edges from the release edge, and
  // one pulse more would put every count on another value modulo 4.
  task automatic clear_meets_pulse();
    longint clear_from;
    longint clear_to;
    longint stop_edge;
    int skips [4];
    int holds [4];
    int sats [4];
    bit found;

    stream_constant({4{12'h7ff}}, edge_count + 4);
    wait_edges(64);
    clear_from = edge_count;
    command(CMD_COUNTER_CLEAR);
    clear_to = edge_count;
    wait_edges(48);
    valid_on = 1'b0;
    stop_edge = edge_count;
    wait_edges(48);
    read_counters(skips, holds, sats);
    for (int l = 0; l < 4; l++) begin
      found = 1'b0;
      for (longint e = clear_from; e <= clear_to + 8; e++)
        if ((e - release_edge) % 4 == 0 &&
            sats[l] == saturated_frames(l, e + 2 - wrong("clear_pulse"), stop_edge + 48))
          found = 1'b1;
      if (!found || sats[l] < 40)
        bench_error($sformatf("COUNTER_CLEAR with a pulse in every cycle: SATS_%0d is %0d, which no capture edge from %0d to %0d gives",
                              l, sats[l], clear_from, clear_to + 8));
    end
    valid_on = 1'b1;
    progress($sformatf("COUNTER_CLEAR against a pulse in the same cycle: the clear wins, SATS_0 %0d", sats[0]));
  endtask

  // COUNTER_CLEAR written with a refused command, with one that ends with
  // DRIFT_REFUSED, and with DELAY_LOAD
  task automatic clear_with_commands();
    logic [31:0] data;
    bit resp;
    int waits;
    int skips [4];
    int holds [4];
    int sats [4];
    int load_m;
    logic [31:0] status;

    // some saturations to clear
    wait_edges(40);
    valid_on = 1'b0;
    wait_edges(40);
    read_counters(skips, holds, sats);
    if (sats[0] == 0)
      bench_error("no saturations counted before the COUNTER_CLEAR checks");

    transfer(REG_CMD, 1'b1, HSIZE_WORD,
             (32'(1) << CMD_CAPTURE) | (32'(1) << CMD_TRAIN) | (32'(1) << CMD_COUNTER_CLEAR), data, resp, waits);
    if (resp != ERROR)
      bench_error("CMD with CAPTURE, TRAIN and COUNTER_CLEAR accepted");
    wait_hclk(8);
    master.read_expect(REG_SATS, 32'(sats[0]) + 32'(wrong("refused_clear")), 32'hffff_ffff,
                       "SATS_0 after a refused COUNTER_CLEAR");

    load_delay(0, 64'sd4194304, load_m);
    reg_write(REG_CMD, (32'(1) << CMD_CAPTURE) | (32'(1) << CMD_COUNTER_CLEAR));
    wait_status(ST_DRIFT_REFUSED, 10.0, status);
    master.read_expect(REG_SATS, 32'h0, 32'hffff_ffff, "SATS_0 after COUNTER_CLEAR with a refused CAPTURE");
    load_delay(0, 0, load_m);

    valid_on = 1'b1;
    wait_edges(64);
    valid_on = 1'b0;
    wait_edges(40);
    reg_write(REG_CMD, (32'(1) << CMD_DELAY_LOAD) | (32'(1) << CMD_COUNTER_CLEAR));
    wait_status(ST_DELAY_DONE, 10.0, status);
    master.read_expect(REG_SATS + 2 * LANE_REG_STEP, 32'h0, 32'hffff_ffff, "SATS_2 after COUNTER_CLEAR with DELAY_LOAD");
    valid_on = 1'b1;
    progress("COUNTER_CLEAR: kept by a refused write, done with DRIFT_REFUSED and with DELAY_LOAD");
  endtask

  // ABORT of a capture: words written stay, the rest keep their contents,
  // no done bit, and the SRAMs are open at once
  task automatic abort_capture();
    logic [31:0] status;
    logic [31:0] data;
    bit resp;
    int waits;
    write_words(CAPTURE_BASE + 16'(16 * 255), 4, 32'hcafe_0000);
    write_words(CAPTURE_BASE + 2 * CAPTURE_STEP + 16'(16 * 200), 4, 32'hcafe_1000);
    reg_write(REG_STATUS, 32'hffff_ffff);
    command(CMD_CAPTURE);
    transfer(CAPTURE_BASE + 16'(16 * 255), 1'b1, HSIZE_WORD, 32'h0bad_0bad, data, resp, waits);
    if (resp != ERROR)
      bench_error("capture SRAM write during CAPTURE got OKAY");
    wait_hclk(40);
    command(CMD_ABORT);
    transfer(CAPTURE_BASE + 16'(16 * 1), 1'b0, HSIZE_WORD, 0, data, resp, waits);
    if (resp != OKAY)
      bench_error("capture SRAM read right after ABORT got ERROR");
    master.read_ok(REG_STATUS, status);
    if (status[ST_CAPTURE_BUSY] || status[ST_WAITING])
      bench_error($sformatf("STATUS 0x%08h right after ABORT of a capture", status));
    wait_hclk(300);
    master.read_ok(REG_STATUS, status);
    if (status[ST_CAPTURE_DONE] == !wrong("abort_capture") || status[ST_CAPTURE_BUSY])
      bench_error($sformatf("STATUS 0x%08h after an aborted capture", status));
    for (int l = 0; l < 4; l++)
      master.read_expect(CAPTURE_BASE + 16'(l) * CAPTURE_STEP, 32'h7fff_07ff, 32'hffff_ffff,
                         $sformatf("first capture word of lane %0d before the ABORT", l));
    expect_words(CAPTURE_BASE + 16'(16 * 255), 4, 32'hcafe_0000, "capture word 255 after the ABORT");
    expect_words(CAPTURE_BASE + 2 * CAPTURE_STEP + 16'(16 * 200), 4, 32'hcafe_1000, "capture word 200 after the ABORT");
    progress("ABORT of a capture: written words kept, later words untouched, no CAPTURE_DONE");
  endtask

  // commands written while another runs
  task automatic commands_meet();
    logic [31:0] status;
    logic [31:0] data;
    bit resp;
    int waits;
    int load_m;
    int apply_m;

    reg_write(REG_STATUS, 32'hffff_ffff);
    load_delay(ONE, 0, load_m);
    reg_write(REG_STATUS, 32'hffff_ffff);
    read_register(REG_LOAD_M, load_m);

    // DELAY_LOAD, TRAIN or CAPTURE in the transfer after a PROFILE_LOAD write
    reg_write(REG_PROFILE, 0);
    for (int c = 0; c < 3; c++) begin
      command(CMD_PROFILE_LOAD);
      transfer(REG_CMD, 1'b1, HSIZE_WORD, 32'(1) << (c == 0 ? CMD_DELAY_LOAD : c == 1 ? CMD_TRAIN : CMD_CAPTURE),
               data, resp, waits);
      if (resp != !wrong("refused_command"))
        bench_error($sformatf("command %0d during PROFILE_LOAD accepted", c == 0 ? CMD_DELAY_LOAD : c == 1 ? CMD_TRAIN : CMD_CAPTURE));
      wait_status(ST_PROFILE_DONE, 10.0, status);
      if (status[ST_DELAY_DONE] || status[ST_TRAIN_BUSY] || status[ST_CAPTURE_BUSY])
        bench_error($sformatf("STATUS 0x%08h: a command refused during PROFILE_LOAD ran", status));
    end
    master.read_expect(REG_LOAD_M, 32'(load_m), 32'hffff_ffff, "LOAD_M after a refused DELAY_LOAD");

    // a capture or reference SRAM write in the transfer after a PROFILE_LOAD write
    for (int c = 0; c < 2; c++) begin
      command(CMD_PROFILE_LOAD);
      transfer(c == 0 ? CAPTURE_BASE + 16'h0024 : REFERENCE_BASE + 16'h0018, 1'b1, HSIZE_WORD, 32'h7e7e_0002 + c,
               data, resp, waits);
      if (resp != (c == 0 && wrong("open_srams") ? ERROR : OKAY))
        bench_error($sformatf("SRAM write %0d during PROFILE_LOAD got ERROR", c));
      wait_status(ST_PROFILE_DONE, 10.0, status);
    end
    master.read_expect(CAPTURE_BASE + 16'h0024, 32'h7e7e_0002, 32'hffff_ffff, "capture word written during PROFILE_LOAD");
    master.read_expect(REFERENCE_BASE + 16'h0018, 32'h7e7e_0003, 32'hffff_ffff, "reference word written during PROFILE_LOAD");

    // PROFILE_LOAD and DELAY_LOAD during a capture, which runs for 264 ck_d4 periods
    command(CMD_CAPTURE);
    transfer(REG_CMD, 1'b1, HSIZE_WORD, 32'(1) << CMD_PROFILE_LOAD, data, resp, waits);
    if (resp != ERROR)
      bench_error("PROFILE_LOAD during CAPTURE accepted");
    transfer(REG_CMD, 1'b1, HSIZE_WORD, 32'(1) << CMD_DELAY_LOAD, data, resp, waits);
    if (resp != ERROR)
      bench_error("DELAY_LOAD during CAPTURE accepted");
    wait_status(ST_CAPTURE_DONE, 10.0, status);
    if (status[ST_PROFILE_DONE] || status[ST_DELAY_DONE] || status[ST_PROFILE_BUSY])
      bench_error($sformatf("STATUS 0x%08h: a command refused during CAPTURE ran", status));

    // the profile SRAM during a capture and the capture SRAMs during a profile load
    command(CMD_CAPTURE);
    transfer(PROFILE_BASE + 16'(32 * 58 + 12), 1'b0, HSIZE_WORD, 0, data, resp, waits);
    if (resp != OKAY)
      bench_error("profile SRAM read during CAPTURE got ERROR");
    transfer(REFERENCE_BASE + 16'h0010, 1'b1, HSIZE_WORD, 32'h7e7e_0001, data, resp, waits);
    if (resp != OKAY)
      bench_error("reference SRAM write during CAPTURE got ERROR");
    wait_status(ST_CAPTURE_DONE, 10.0, status);
    master.read_expect(REFERENCE_BASE + 16'h0010, 32'h7e7e_0001, 32'hffff_ffff, "reference word written during CAPTURE");
    progress("commands during PROFILE_LOAD and CAPTURE refused, the other SRAMs open");
  endtask

  // PROFILE written during a profile load, and ABORT of a profile load
  task automatic profile_meets();
    logic [31:0] status;
    logic [31:0] value;
    AhbBeat beat;
    AhbBeat beats[$];
    int apply_before;
    int drift_before;

    reg_write(REG_PROFILE, 1);
    command(CMD_PROFILE_LOAD);
    reg_write(REG_PROFILE, 2);
    wait_status(ST_PROFILE_DONE, 10.0, status);
    master.read_expect(REG_DRIFT_NOW, 32'd1000 + 32'(wrong("latched_profile")), 32'hffff_ffff,
                       "DRIFT_NOW after PROFILE changed during the load");
    master.read_expect(REG_PROFILE, 32'd2, 32'hffff_ffff, "PROFILE written during the load");
    command(CMD_PROFILE_LOAD);
    wait_status(ST_PROFILE_DONE, 10.0, status);
    master.read_expect(REG_DRIFT_NOW, 32'd2000, 32'hffff_ffff, "DRIFT_NOW after the next load");

    // ABORT right after the PROFILE_LOAD write
    read_register(REG_APPLY_M, apply_before);
    read_register(REG_DRIFT_NOW, drift_before);
    reg_write(REG_PROFILE, 1);
    beat = new(REG_CMD, 1'b1, HSIZE_WORD);
    beat.wdata = 32'(1) << CMD_PROFILE_LOAD;
    beats.push_back(beat);
    beat = new(REG_CMD, 1'b1, HSIZE_WORD);
    beat.wdata = 32'(1) << CMD_ABORT;
    beats.push_back(beat);
    beat = new(PROFILE_BASE + 16'(32 * 58 + 12), 1'b0, HSIZE_WORD);
    beats.push_back(beat);
    master.run(beats);
    if (beats[0].resp != OKAY || beats[1].resp != OKAY || beats[2].resp != OKAY)
      bench_error($sformatf("PROFILE_LOAD, ABORT, profile read: responses %0d %0d %0d, expected OKAY",
                            beats[0].resp, beats[1].resp, beats[2].resp));
    wait_hclk(100);
    master.read_ok(REG_STATUS, status);
    if (status[ST_PROFILE_DONE] || status[ST_PROFILE_BUSY])
      bench_error($sformatf("STATUS 0x%08h after an aborted profile load", status));
    master.read_expect(REG_APPLY_M, 32'(apply_before), 32'hffff_ffff, "APPLY_M after an aborted profile load");
    master.read_expect(REG_DRIFT_NOW, 32'(drift_before), 32'hffff_ffff, "DRIFT_NOW after an aborted profile load");
    progress("PROFILE during a load: the load keeps its profile; ABORT: no apply, no load, SRAM open");
  endtask

  // DRIFT and DELAY_F written right after a DELAY_LOAD
  task automatic delay_settings_meet();
    logic [31:0] status;
    int load_m;
    reg_write(REG_DRIFT, 32'd3000);
    reg_write(REG_DELAY_F_LO, 32'h4000_0000);
    reg_write(REG_DELAY_F_HI, 32'h0);
    reg_write(REG_STATUS, 32'hffff_ffff);
    command(CMD_DELAY_LOAD);
    reg_write(REG_DRIFT, 32'd4000);
    reg_write(REG_DELAY_F_LO, 32'h8000_0000);
    wait_status(ST_DELAY_DONE, 10.0, status);
    master.read_expect(REG_DRIFT_NOW, wrong("latched_delay") ? 32'd4000 : 32'd3000, 32'hffff_ffff,
                       "DRIFT_NOW after DRIFT written behind DELAY_LOAD");
    read_register(REG_LOAD_M, load_m);
    check_delay_now("DELAY_LOAD with DELAY_F written behind it", 64'h4000_0000, 3000, frame_of(16'(load_m)));
    command(CMD_DELAY_LOAD);
    wait_status(ST_DELAY_DONE, 10.0, status);
    master.read_expect(REG_DRIFT_NOW, 32'd4000, 32'hffff_ffff, "DRIFT_NOW after the next DELAY_LOAD");
    read_register(REG_LOAD_M, load_m);
    check_delay_now("the next DELAY_LOAD", 64'h8000_0000, 4000, frame_of(16'(load_m)));
    progress("DRIFT and DELAY_F written behind a DELAY_LOAD: the load keeps its values, the next takes the new");
  endtask

  // Wait for an hclk edge 0.3 ns wide at a given time after a capture edge, so
  // that writes issued a fixed number of hclk cycles after it are served a
  // fixed number of ck_d4 periods after it.
  task automatic wait_hclk_phase(real after = 1.0);
    forever begin
      @(posedge hclk);
      if ($realtime - capture_time >= after && $realtime - capture_time < after + 0.3)
        break;
    end
  endtask

  task automatic set_delay(longint value, longint drift);
    reg_write(REG_DRIFT, 32'(drift));
    reg_write(REG_DELAY_F_LO, value[31:0]);
    reg_write(REG_DELAY_F_HI, {30'd0, value[33:32]});
  endtask

  // An absolute load placed on the frame of a skip (kind 0), of a hold
  // (kind 1), or on the held frame in the cycle after a hold (kind 2). A
  // first load sets F so that the wrap falls exactly where a second load,
  // written a fixed time later, lands; a first pair measures that distance.
  task automatic load_meets_wrap(int kind);
    localparam int SPACING = 100;
    string what;
    longint drift;
    longint step;
    longint first_value;
    longint second_value;
    longint second_drift;
    longint issue;
    int distance;
    int span;
    int first_m;
    int second_m;
    int cycles;
    int skips [4];
    int holds [4];
    int sats [4];
    int skips_after [4];
    int holds_after [4];
    logic [31:0] status;
    logic [31:0] value;
    bit placed;

    what = kind == 0 ? "load on a skip" : kind == 1 ? "load on a hold" : "load on the frame held by a hold";
    drift = (kind == 0) ? 64'sd2097152 : -64'sd2097152;
    step = 4 * 2097152;

    // The second load keeps the drift, which the step at the load frame uses,
    // and starts 1,792 frames from the next wrap.
    second_value = (kind == 0) ? ONE / 2 : 7 * ONE / 2;
    distance = 0;
    placed = 1'b0;
    for (int attempt = 0; attempt < 6 && !placed; attempt++) begin
      // F of the first load: far from a wrap while measuring, else the wrap SPAN frames on
      span = (kind == 2) ? distance - 1 : distance;
      if (distance == 0)
        first_value = 2 * ONE;
      else if (kind == 0)
        first_value = 4 * ONE - step * span + step / 2;
      else
        first_value = step * span - step / 2;
      set_delay(first_value, drift);
      reg_write(REG_STATUS, 32'hffff_ffff);
      read_counters(skips, holds, sats);
      wait_hclk_phase();
      issue = hclk_count;
      command(CMD_DELAY_LOAD);
      second_drift = (distance == 0) ? 0 : drift;
      set_delay(second_value, second_drift);
      reg_write(REG_STATUS, 32'hffff_ffff);
      reg_read(REG_LOAD_M, value);
      first_m = frame_of(value[15:0]);
      while (hclk_count < issue + SPACING)
        @(posedge hclk);
      command(CMD_DELAY_LOAD);
      wait_status(ST_DELAY_DONE, 10.0, status);
      reg_read(REG_LOAD_M, value);
      second_m = frame_of(value[15:0]);
      read_counters(skips_after, holds_after, sats);

      // ck_adc cycles between the two load frames
      cycles = second_m - first_m - (skips_after[0] - skips[0]) + (holds_after[0] - holds[0]);
      if (distance == 0 || cycles != distance) begin
        if (distance != 0)
          progress($sformatf("%s: the second load came %0d cycles after the first, not %0d; again",
                             what, cycles, distance));
        distance = cycles;
        continue;
      end
      placed = 1'b1;
      progress($sformatf("%s: loads at frames %0d and %0d, %0d skips and %0d holds between", what,
                         first_m, second_m, skips_after[0] - skips[0], holds_after[0] - holds[0]));
      if (second_m != first_m + span)
        bench_error($sformatf("%s: LOAD_M %0d, expected %0d", what, second_m, first_m + span));
      for (int l = 0; l < 4; l++)
        if (skips_after[l] - skips[l] != 0 ||
            holds_after[l] - holds[l] != ((kind == 2) ? 1 : 0) + wrong("load_wrap"))
          bench_error($sformatf("%s: lane %0d counted %0d skips and %0d holds", what, l,
                                skips_after[l] - skips[l], holds_after[l] - holds[l]));
      check_delay_now(what, second_value, second_drift, second_m);
    end
    if (!placed)
      bench_error($sformatf("%s: the second load never fell on the wrap", what));
  endtask

  // A write of 1 to PROFILE_DONE served in the ck_d4 cycle in which the bit
  // sets. The load stops refusing commands in that cycle, so the first
  // DELAY_LOAD that is accepted when written a fixed time after a PROFILE_LOAD
  // is served there, and a STATUS write issued at the same time meets the set.
  // One issued a cycle later clears the bit. A broken copy in which the clear
  // wins fails here, which shows that the two meet.
  task automatic status_write_meets_done();
    logic [31:0] status;
    logic [31:0] data;
    bit resp;
    int waits;
    int offset;
    longint issue;

    reg_write(REG_PROFILE, 0);
    set_delay(0, 0);
    reg_write(REG_STATUS, 32'hffff_ffff);
    offset = -1;
    for (int q = 14; q < 40 && offset < 0; q++) begin
      wait_hclk_phase();
      issue = hclk_count;
      command(CMD_PROFILE_LOAD);
      if (hclk_count > issue + q)
        continue;
      while (hclk_count < issue + q)
        @(posedge hclk);
      transfer(REG_CMD, 1'b1, HSIZE_WORD, 32'(1) << CMD_DELAY_LOAD, data, resp, waits);
      wait_status(ST_PROFILE_DONE, 10.0, status);
      if (resp == OKAY) begin
        wait_status(ST_DELAY_DONE, 10.0, status);
        offset = q;
      end
    end
    if (offset < 0) begin
      bench_error("STATUS write against PROFILE_DONE: no DELAY_LOAD accepted behind a PROFILE_LOAD");
      return;
    end

    for (int k = 0; k < 2; k++) begin
      wait_hclk_phase();
      issue = hclk_count;
      command(CMD_PROFILE_LOAD);
      while (hclk_count < issue + offset + k)
        @(posedge hclk);
      reg_write(REG_STATUS, 32'(1) << ST_PROFILE_DONE);
      wait_hclk(40);
      reg_read(REG_STATUS, status);
      if (status[ST_PROFILE_DONE] != (k == 0 && !wrong("status_write")))
        bench_error($sformatf("STATUS write of PROFILE_DONE %0d cycles after the cycle of the set: the bit reads %0d",
                              k, status[ST_PROFILE_DONE]));
      reg_write(REG_STATUS, 32'hffff_ffff);
    end
    progress($sformatf("STATUS write against PROFILE_DONE: the set wins in its own cycle (%0d hclk after PROFILE_LOAD)",
                       offset));

    // a STATUS read served in that cycle still sees PROFILE_BUSY, and PROFILE_DONE not yet set
    wait_hclk_phase();
    issue = hclk_count;
    command(CMD_PROFILE_LOAD);
    while (hclk_count < issue + offset)
      @(posedge hclk);
    reg_read(REG_STATUS, status);
    if (!status[ST_PROFILE_BUSY] || status[ST_PROFILE_DONE] != wrong("status_read"))
      bench_error($sformatf("STATUS read in the cycle of the PROFILE_DONE set: PROFILE_BUSY %0d PROFILE_DONE %0d",
                            status[ST_PROFILE_BUSY], status[ST_PROFILE_DONE]));
    wait_status(ST_PROFILE_DONE, 10.0, status);
  endtask

  // hresetn while a DELAY_LOAD write waits for its acknowledge: the command
  // either runs once in full or not at all
  task automatic cmd_meets_hresetn();
    int ran = 0;
    int dropped = 0;
    for (int k = 0; k < 8; k++) begin
      AhbBeat beat;
      AhbBeat beats[$];
      logic [31:0] status;
      int drift_before;
      int load_before;
      int drift_after;
      int load_after;

      set_delay(ONE, 5000 + k);
      reg_write(REG_STATUS, 32'hffff_ffff);
      read_register(REG_DRIFT_NOW, drift_before);
      read_register(REG_LOAD_M, load_before);
      beat = new(REG_CMD, 1'b1, HSIZE_WORD);
      beat.wdata = 32'(1) << CMD_DELAY_LOAD;
      beats.push_back(beat);
      fork
        master.run(beats);
        begin
          wait_hclk(2 + k);
          #0.5 hresetn = 1'b0;
          ahb.abandon = 1'b1;
        end
      join
      wait_hclk(3);
      #0.5 hresetn = 1'b1;
      ahb.abandon = 1'b0;
      wait_hclk(40);
      reg_read(REG_STATUS, status);
      read_register(REG_DRIFT_NOW, drift_after);
      read_register(REG_LOAD_M, load_after);
      if (status[ST_DELAY_DONE]) begin
        ran++;
        if (drift_after != 5000 + k + wrong("hresetn_command") || load_after == load_before)
          bench_error($sformatf("hresetn in a DELAY_LOAD write, step %0d: DELAY_DONE, but DRIFT_NOW %0d LOAD_M %0d",
                                k, drift_after, load_after));
      end else begin
        dropped++;
        if (drift_after != drift_before || load_after != load_before)
          bench_error($sformatf("hresetn in a DELAY_LOAD write, step %0d: no DELAY_DONE, but DRIFT_NOW %0d LOAD_M %0d",
                                k, drift_after, load_after));
      end
    end
    progress($sformatf("hresetn in a DELAY_LOAD write: %0d ran in full, %0d had no effect", ran, dropped));
  endtask

  // resets that meet running commands
  task automatic resets_meet_commands();
    logic [31:0] status;
    logic [31:0] data;
    bit resp;
    int waits;
    AhbBeat beat;
    AhbBeat beats[$];

    // soft reset in a capture
    command(CMD_CAPTURE);
    release_armed = 1'b1;
    release_seen = 1'b0;
    reg_write(REG_SOFT_RESET, 1);
    wait_release(-1);
    wait_ready("after a soft reset in a capture");
    master.read_expect(REG_STATUS, 32'(wrong("reset_commands")), 32'hffff_ffff, "STATUS after a soft reset in a capture");
    master.read_expect(REG_CAPTURE_M0, 32'h0, 32'hffff_ffff, "CAPTURE_M0 after a soft reset in a capture");
    master.write_ok(CAPTURE_BASE + 16'h0040, 32'h5a5a_0001);
    master.read_expect(CAPTURE_BASE + 16'h0040, 32'h5a5a_0001, 32'hffff_ffff, "capture SRAM after a soft reset in a capture");

    // rst_n in a training window
    command(CMD_TRAIN);
    wait_hclk(20);
    pulse_rst_n(6);
    wait_ready("after rst_n in a training");
    master.read_expect(REG_STATUS, 32'h0, 32'hffff_ffff, "STATUS after rst_n in a training");
    master.read_expect(REG_TRAIN_M0, 32'h0, 32'hffff_ffff, "TRAIN_M0 after rst_n in a training");
    master.write_ok(REFERENCE_BASE + 16'h0008, 32'h5a5a_0002);
    master.read_expect(REFERENCE_BASE + 16'h0008, 32'h5a5a_0002, 32'hffff_ffff, "reference SRAM after rst_n in a training");

    // soft reset right behind a DELAY_LOAD
    set_delay(ONE, 6000);
    beat = new(REG_CMD, 1'b1, HSIZE_WORD);
    beat.wdata = 32'(1) << CMD_DELAY_LOAD;
    beats.push_back(beat);
    beat = new(REG_SOFT_RESET, 1'b1, HSIZE_WORD);
    beat.wdata = 32'h1;
    beats.push_back(beat);
    release_armed = 1'b1;
    release_seen = 1'b0;
    master.run(beats);
    wait_release(-1);
    wait_ready("after a soft reset behind a DELAY_LOAD");
    check_reset_registers("soft reset behind a DELAY_LOAD");

    // hresetn in a capture
    command(CMD_CAPTURE);
    wait_hclk(10);
    #0.5 hresetn = 1'b0;
    wait_hclk(3);
    #0.5 hresetn = 1'b1;
    wait_status(ST_CAPTURE_DONE, 10.0, status);
    progress("soft reset in a capture, rst_n in a training, soft reset behind a DELAY_LOAD: all stopped and cleared; hresetn in a capture: it completed");
  endtask

  // poll STATUS until all bits of a mask are as wanted
  task automatic wait_status_bits(logic [31:0] mask, logic [31:0] want, real limit_us, string what,
                                  output logic [31:0] status);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    forever begin
      reg_read(REG_STATUS, status);
      if ((status & mask) == want)
        break;
      if ($realtime > deadline)
        fail_now($sformatf("%s: STATUS 0x%08h after %.1f us", what, status, limit_us));
    end
  endtask

  // Training against other commands, the SRAMs and ABORT. Once the window is
  // taken, ABORT during the Newton step lets the step complete without a
  // load, and a TRAIN written then waits for the estimator without setting
  // WAITING.
  task automatic training_meets();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] eps_low;
    logic [31:0] eps_high;
    logic [31:0] drift_step;
    bit resp;
    int waits;
    int apply_m;
    int load_m;
    int m_s;
    int old_m0;
    int new_m0;
    int drift_before;
    int load_before;
    bit waiting_seen;
    bit solving_seen;
    int reads_in_step;
    real read_start;
    real solving_clear;
    real solving_set;
    real step_running_until;
    real step_ended_by;
    real last_clear_start;
    real last_clear_end;
    real window_time;
    real status_deadline;
    longint first_edge;
    AhbBeat beat;
    AhbBeat beats[$];

    read_profile("train_pairs_profile.hex", 15);
    store_profile(3, 15);
    apply_profile(3, apply_m, load_m);
    load_reference();
    first_edge = aligned_edge(edge_count + 8);
    m_s = int'(first_edge - release_edge);
    stream_periodic("train_pairs_in.hex", first_edge);
    reg_write(REG_REF_PHASE, 32'((-m_s) & 1023));
    wait_until_edge(first_edge + 200);
    reg_write(REG_STATUS, 32'hffff_ffff);

    // during the window
    command(CMD_TRAIN);
    wait_status_bits((32'(1) << ST_TRAIN_BUSY) | (32'(1) << ST_WAITING), 32'(1) << ST_TRAIN_BUSY, 2.0,
                     "training window", status);
    beats = {};
    beat = new(REFERENCE_BASE + 16'h0020, 1'b1, HSIZE_WORD);
    beat.wdata = 32'hbad0_0001;
    beats.push_back(beat);
    for (int c = 0; c < 4; c++) begin
      beat = new(REG_CMD, 1'b1, HSIZE_WORD);
      beat.wdata = 32'(1) << (c == 0 ? CMD_PROFILE_LOAD : c == 1 ? CMD_DELAY_LOAD : c == 2 ? CMD_CAPTURE : CMD_TRAIN);
      beat.sequence_id = 1 + c;
      beats.push_back(beat);
    end
    beat = new(CAPTURE_BASE + CAPTURE_STEP, 1'b0, HSIZE_WORD);
    beat.sequence_id = 5;
    beats.push_back(beat);
    beat = new(PROFILE_BASE + 16'(32 * 58 + 12), 1'b0, HSIZE_WORD);
    beat.sequence_id = 6;
    beats.push_back(beat);
    master.run(beats);
    if (beats[0].resp != !wrong("training_refusals") || beats[1].resp != ERROR || beats[2].resp != ERROR ||
        beats[3].resp != ERROR || beats[4].resp != ERROR || beats[5].resp != OKAY || beats[6].resp != OKAY)
      bench_error($sformatf("during a training window: responses %0d %0d %0d %0d %0d %0d %0d, expected 1 1 1 1 1 0 0",
                            beats[0].resp, beats[1].resp, beats[2].resp, beats[3].resp, beats[4].resp,
                            beats[5].resp, beats[6].resp));
    reg_read(REG_TRAIN_M0, value);
    old_m0 = frame_of(value[15:0]);
    read_register(REG_DRIFT_NOW, drift_before);
    read_register(REG_LOAD_M, load_before);

    // during the Newton step: the reference SRAMs stay owned, then ABORT and TRAIN
    // Poll back to back and keep the start of the last read that saw SOLVING
    // clear, because the step cannot have begun before it.
    solving_clear = -1.0;
    status_deadline = $realtime + 3000.0;
    forever begin
      read_start = $realtime;
      reg_read(REG_STATUS, status);
      if (status[ST_SOLVING])
        break;
      solving_clear = read_start;
      if ($realtime > status_deadline)
        fail_now($sformatf("Newton step: STATUS 0x%08h after 3.0 us", status));
    end
    solving_set = $realtime;
    transfer(REFERENCE_BASE + 16'h0020, 1'b0, HSIZE_WORD, 0, value, resp, waits);
    if (resp != ERROR)
      bench_error("reference SRAM read during the Newton step got OKAY");
    beats = {};
    beat = new(REG_CMD, 1'b1, HSIZE_WORD);
    beat.wdata = 32'(1) << CMD_ABORT;
    beats.push_back(beat);
    beat = new(REG_CMD, 1'b1, HSIZE_WORD);
    beat.wdata = 32'(1) << CMD_TRAIN;
    beat.sequence_id = 1;
    beats.push_back(beat);
    master.run(beats);
    if (beats[0].resp != OKAY || beats[1].resp != OKAY)
      bench_error($sformatf("ABORT and TRAIN in the Newton step: responses %0d %0d", beats[0].resp, beats[1].resp));

    // the estimator finishes the aborted step; the new training waits for it
    // A step with a positive Hessian ends 95 ck_d4 periods after SOLVING sets,
    // and an aborted step that ended singular fails the estimate check below.
    // A read that ends by step_running_until was served while the step ran, and
    // one that starts after step_ended_by is served after its end, each with one
    // period of margin.
    if (solving_clear < 0.0)
      bench_error("SOLVING set at the first read, so the start of the Newton step is unknown");
    step_running_until = solving_clear + 94.0 * 4.0 * adc_period;
    step_ended_by = solving_set + 96.0 * 4.0 * adc_period;
    reads_in_step = 0;
    waiting_seen = 1'b0;
    status_deadline = $realtime + 2000.0;
    forever begin
      read_start = $realtime;
      reg_read(REG_STATUS, status);
      if (!status[ST_TRAIN_BUSY] || status[ST_TRAIN_DONE] || status[ST_CORRECTED] || status[ST_SOLVING])
        bench_error($sformatf("STATUS 0x%08h while TRAIN waits for the estimator", status));
      if ($realtime <= step_running_until) begin
        reads_in_step++;
        if (status[ST_WAITING])
          bench_error($sformatf("STATUS 0x%08h: WAITING set while TRAIN waits for the estimator, %.1f ns after SOLVING was seen",
                                status, $realtime - solving_set));
        else if (reads_in_step == 1)
          progress($sformatf("TRAIN behind an aborted Newton step: WAITING clear %.1f ns after SOLVING was seen, step running for at least %.1f ns more",
                             $realtime - solving_set, step_running_until - $realtime));
      end else if (status[ST_WAITING]) begin
        waiting_seen = 1'b1;
      end else if (waiting_seen || read_start > step_ended_by) begin
        last_clear_start = read_start;
        last_clear_end = $realtime;
        break;
      end
      if ($realtime > status_deadline)
        break;
    end
    if (reads_in_step == 0)
      bench_error($sformatf("no STATUS read ended within %.1f ns of SOLVING, so WAITING went unchecked during the aborted step",
                            step_running_until - solving_set));
    // WAITING lasts from the step's end to the window, which can be shorter
    // than one STATUS read. A read that began after the step ended and saw
    // WAITING clear must then have ended after the window began (checked below).
    if (!waiting_seen)
      progress($sformatf("WAITING not seen after the aborted step: the read from %.1f to %.1f ns saw it clear",
                         last_clear_start, last_clear_end));
    else if (status[ST_WAITING])
      progress($sformatf("WAITING set after the aborted step, still set %.1f ns after SOLVING was seen",
                         $realtime - solving_set));
    else
      progress($sformatf("WAITING set after the aborted step, clear again %.1f ns after SOLVING was seen",
                         $realtime - solving_set));
    wait_hclk(60);
    master.read_expect(REG_DRIFT_NOW, 32'(drift_before + wrong("aborted_step")), 32'hffff_ffff,
                       "DRIFT_NOW after the aborted Newton step");
    master.read_expect(REG_LOAD_M, 32'(load_before), 32'hffff_ffff, "LOAD_M after the aborted Newton step");
    reg_read(REG_EST_EPS_LO, eps_low);
    reg_read(REG_EST_DRIFT, drift_step);
    if (eps_low == 32'h0 && drift_step == 32'h0)
      bench_error("EST_EPS and EST_DRIFT still zero: the aborted Newton step did not complete");
    // hresetn does not stop the training
    #0.5 hresetn = 1'b0;
    wait_hclk(3);
    #0.5 hresetn = 1'b1;
    wait_status(ST_TRAIN_DONE, 20.0, status);
    reg_write(REG_STATUS, 32'hffff_ffff);
    if (!status[ST_CORRECTED] || status[ST_SINGULAR])
      bench_error($sformatf("STATUS 0x%08h after the training that waited for the estimator", status));
    reg_read(REG_TRAIN_M0, value);
    new_m0 = frame_of(value[15:0]);
    progress($sformatf("ABORT in the Newton step of the window at %0d; the next window starts at %0d", old_m0, new_m0));
    if (new_m0 < old_m0 + 1020 + 64 + 4 * 95 + 29 - 4 + 64 * wrong("estimator_wait"))
      bench_error($sformatf("the window after an aborted step starts at %0d, before the step could end", new_m0));
    window_time = $realtime - real'(edge_count - release_edge - 9 - longint'(new_m0)) * adc_period;
    if (!waiting_seen && last_clear_end < window_time - 4.0 * adc_period)
      bench_error($sformatf("WAITING clear in a read from %.1f to %.1f ns, after the aborted step ended and before its window at %.1f ns",
                            last_clear_start, last_clear_end, window_time));

    // ABORT in a window: no step and no load
    command(CMD_TRAIN);
    wait_status_bits((32'(1) << ST_TRAIN_BUSY) | (32'(1) << ST_WAITING), 32'(1) << ST_TRAIN_BUSY, 2.0,
                     "second training window", status);
    read_register(REG_DRIFT_NOW, drift_before);
    read_register(REG_LOAD_M, load_before);
    reg_read(REG_EST_EPS_LO, eps_low);
    reg_read(REG_EST_EPS_HI, eps_high);
    reg_read(REG_EST_DRIFT, drift_step);
    command(CMD_ABORT);
    transfer(REFERENCE_BASE + 16'h0020, 1'b1, HSIZE_WORD, 32'h600d_0001, value, resp, waits);
    if (resp != OKAY)
      bench_error("reference SRAM write right after ABORT of a window got ERROR");
    solving_seen = 1'b0;
    repeat (40) begin
      reg_read(REG_STATUS, status);
      solving_seen |= status[ST_SOLVING];
      wait_hclk(8);
    end
    if (solving_seen || status[ST_TRAIN_DONE] || status[ST_TRAIN_BUSY])
      bench_error($sformatf("after ABORT in a window: STATUS 0x%08h, SOLVING seen %0d", status, solving_seen));
    master.read_expect(REG_EST_EPS_LO, eps_low ^ 32'(wrong("aborted_window")), 32'hffff_ffff,
                       "EST_EPS_LO after ABORT in a window");
    master.read_expect(REG_EST_EPS_HI, eps_high, 32'hffff_ffff, "EST_EPS_HI after ABORT in a window");
    master.read_expect(REG_EST_DRIFT, drift_step, 32'hffff_ffff, "EST_DRIFT after ABORT in a window");
    master.read_expect(REG_DRIFT_NOW, 32'(drift_before), 32'hffff_ffff, "DRIFT_NOW after ABORT in a window");
    master.read_expect(REG_LOAD_M, 32'(load_before), 32'hffff_ffff, "LOAD_M after ABORT in a window");
    // rst_n in a Newton step abandons it and clears its results
    command(CMD_TRAIN);
    wait_status_bits(32'(1) << ST_SOLVING, 32'(1) << ST_SOLVING, 3.0, "third Newton step", status);
    pulse_rst_n(4);
    wait_ready("after rst_n in a Newton step");
    check_reset_registers("rst_n in a Newton step");
    for (int r = 0; r < 3; r++)
      master.read_expect(r == 0 ? REG_EST_EPS_LO : r == 1 ? REG_EST_EPS_HI : REG_EST_DRIFT, 32'h0, 32'hffff_ffff,
                         "estimate after rst_n in a Newton step");
    progress("training: commands and its SRAMs refused in the window and the step; ABORT in the step and in the window; hresetn in a training; rst_n in a step");
  endtask

  // SATS counters past 8,192, so that bit 13 reads 1. On a full-scale
  // constant input every valid cycle saturates in every lane, and with
  // adc_valid low none does, so each count equals the saturated outputs of
  // the port trace.
  task automatic counters_past_8192();
    localparam int CYCLES = 8400;
    longint from_edge;
    longint to_edge;
    int apply_m;
    int load_m;
    int skips [4];
    int holds [4];
    int sats [4];
    int want;

    // clear the counters with no valid input
    apply_profile(0, apply_m, load_m);
    valid_on = 1'b0;
    stream_constant({4{12'h7ff}}, edge_count + 4);
    wait_edges(48);
    command(CMD_COUNTER_CLEAR);
    wait_edges(16);

    // saturate every lane
    from_edge = edge_count;
    valid_on = 1'b1;
    wait_edges(CYCLES);
    valid_on = 1'b0;
    wait_edges(48);
    to_edge = edge_count;
    if (to_edge >= TRACE_SIZE)
      bench_error($sformatf("SATS past 8,192: edge %0d lies beyond the port trace", to_edge));
    read_counters(skips, holds, sats);
    for (int l = 0; l < 4; l++) begin
      want = saturated_frames(l, from_edge, to_edge + 1);
      if (sats[l] != want + wrong("long_count") || want < 8192)
        bench_error($sformatf("SATS_%0d reads %0d after %0d saturated outputs, expected as many and at least 8192",
                              l, sats[l], want));
      if (skips[l] != 0 || holds[l] != 0)
        bench_error($sformatf("lane %0d counted %0d skips and %0d holds at drift 0", l, skips[l], holds[l]));
    end
    valid_on = 1'b1;
    progress($sformatf("SATS after %0d cycles of saturation: %0d %0d %0d %0d", CYCLES, sats[0], sats[1], sats[2],
                       sats[3]));
  endtask

  // Cancel the reads still to come once one shows the done bit. The port has
  // taken the next address by then, so two more reads follow it.
  task automatic cancel_after_done(AhbBeat beats[$], int done_bit);
    int next = 0;
    while (next < beats.size()) begin
      @(posedge hclk);
      while (next < beats.size() && (beats[next].done || beats[next].cancelled)) begin
        if (beats[next].done && beats[next].resp == OKAY && beats[next].rdata[done_bit]) begin
          for (int k = next + 1; k < beats.size(); k++)
            beats[k].cancelled = 1'b1;
          return;
        end
        next++;
      end
    end
  endtask

  // Write CMD at an hclk edge a given time after a capture edge and read
  // STATUS on every transfer behind it until the done bit shows. Once the busy
  // bit has been seen, every read must show the busy bit or the done bit.
  task automatic poll_command(string what, int command_bit, int busy_bit, int done_bit, real phase,
                              int max_reads, output int reads, output logic [31:0] last_status);
    AhbBeat beat;
    AhbBeat beats[$];
    logic [31:0] status;
    bit busy_seen;
    bit done_seen;

    // clear the done bits
    reg_write(REG_STATUS, 32'hffff_ffff);

    // send the CMD write and the reads in one burst
    beat = new(REG_CMD, 1'b1, HSIZE_WORD);
    beat.wdata = 32'(1) << command_bit;
    beats.push_back(beat);
    for (int r = 0; r < max_reads; r++) begin
      beat = new(REG_STATUS, 1'b0, HSIZE_WORD);
      beats.push_back(beat);
    end
    wait_hclk_phase(phase);
    fork
      master.run(beats);
      cancel_after_done(beats, done_bit);
    join
    if (beats[0].resp != OKAY)
      bench_error($sformatf("%s: the CMD write got ERROR", what));

    // judge the reads up to the done bit
    reads = 0;
    busy_seen = 1'b0;
    done_seen = 1'b0;
    for (int r = 1; r < beats.size(); r++) begin
      if (done_seen || !beats[r].done)
        continue;
      reads++;
      status = beats[r].rdata;
      last_status = status;
      if (beats[r].resp != OKAY) begin
        bench_error($sformatf("%s: STATUS read %0d got ERROR", what, reads));
      end else if (status[done_bit]) begin
        done_seen = 1'b1;
        if (busy_bit >= 0 && status[busy_bit])
          bench_error($sformatf("%s: STATUS read %0d shows 0x%08h, busy and done together", what, reads, status));
      end else if (busy_bit >= 0 && status[busy_bit] != wrong("busy_until_done")) begin
        busy_seen = 1'b1;
      end else if (busy_seen) begin
        bench_error($sformatf("%s: STATUS read %0d shows 0x%08h, neither busy nor done", what, reads, status));
      end
    end
    if (!done_seen)
      bench_error($sformatf("%s: no done bit in %0d STATUS reads (STATUS 0x%08h)", what, reads, last_status));
    if (busy_bit >= 0 && !busy_seen)
      bench_error($sformatf("%s: the busy bit was never seen, so the poll checked nothing", what));
  endtask

  // The busy bit of CAPTURE, TRAIN and PROFILE_LOAD reads 1 up to the read
  // that shows its done bit. Without that a read can land in the one ck_d4
  // period between the two and see neither. Reads come about ten periods
  // apart, so each command is polled many times with its end moved against
  // the reads. PROFILE_LOAD runs for a fixed time, and its CMD write is
  // placed at 16 phases across a ck_d4 period.
  task automatic status_polls();
    localparam int PHASES = 16;
    localparam int STEPS = 24;
    localparam longint SLOW_DRIFT = 64'sd1048576;
    localparam int SKIP_FRAMES = 256;
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] load_value;
    int reads;
    int total;
    int apply_m;
    int load_m;
    int window_frames [STEPS];

    // poll PROFILE_LOAD at every phase
    reg_write(REG_PROFILE, 0);
    total = 0;
    for (int k = 0; k < PHASES; k++) begin
      poll_command($sformatf("PROFILE_LOAD at phase %0d", k), CMD_PROFILE_LOAD, ST_PROFILE_BUSY, ST_PROFILE_DONE,
                   3.75 * k / PHASES, 8, reads, status);
      total += reads;
    end
    progress($sformatf("STATUS polls of PROFILE_LOAD: %0d phases, %0d reads", PHASES, total));

    // DELAY_LOAD has no busy bit to check, so the poll only waits for DELAY_DONE
    set_delay(ONE, 0);
    total = 0;
    for (int k = 0; k < 4; k++) begin
      poll_command($sformatf("DELAY_LOAD at phase %0d", k), CMD_DELAY_LOAD, -1, ST_DELAY_DONE, 0.9 * k, 8,
                   reads, status);
      total += reads;
    end
    progress($sformatf("STATUS polls of DELAY_LOAD: 4 phases, %0d reads", total));

    // CAPTURE and TRAIN wait for a window past a skip. Each step loads a delay
    // that puts the skip 4 frames later, which moves the window start and the
    // end of the command by one ck_d4 period against the same reads.
    for (int c = 0; c < 2; c++) begin
      string name;
      name = (c == 0) ? "CAPTURE" : "TRAIN";
      total = 0;

      // Train on a profile and stimulus that converge, so that each TRAIN
      // ends with CORRECTED.
      if (c == 1) begin
        apply_profile(3, apply_m, load_m);
        stream_periodic("train_pairs_in.hex", aligned_edge(edge_count + 8));
      end

      for (int step = 0; step < STEPS; step++) begin
        // load the delay, then poll the command
        set_delay(4 * ONE - 4 * SLOW_DRIFT * (SKIP_FRAMES + 4 * step), SLOW_DRIFT);
        wait_hclk_phase();
        command(CMD_DELAY_LOAD);
        reg_read(REG_LOAD_M, load_value);
        if (c == 0) begin
          poll_command($sformatf("CAPTURE at step %0d", step), CMD_CAPTURE, ST_CAPTURE_BUSY, ST_CAPTURE_DONE, 1.0, 60,
                       reads, status);
          reg_read(REG_CAPTURE_M0, value);
        end else begin
          poll_command($sformatf("TRAIN at step %0d", step), CMD_TRAIN, ST_TRAIN_BUSY, ST_TRAIN_DONE, 1.0, 100,
                       reads, status);
          if (!status[ST_CORRECTED] || status[ST_SINGULAR] || status[ST_DRIFT_REFUSED])
            bench_error($sformatf("TRAIN at step %0d: STATUS 0x%08h at TRAIN_DONE, expected CORRECTED", step, status));
          reg_read(REG_TRAIN_M0, value);
        end
        window_frames[step] = int'(value[15:0] - load_value[15:0]);
        total += reads;
      end
      progress($sformatf("STATUS polls of %s: %0d steps, %0d reads, windows from %0d to %0d frames after the delay load",
                         name, STEPS, total, window_frames[0], window_frames[STEPS - 1]));
    end
    load_delay(ONE, 0, load_m);
    reg_write(REG_STATUS, 32'hffff_ffff);
  endtask

  // One absolute load at a falling drift whose first hold comes a given
  // number of frames after the load frame, and a HOLDS read issued a fixed
  // time after the CMD write. Return whether that read counts the hold.
  task automatic hold_trial(int lane_index, int frames, output int seen);
    localparam longint DRIFT_DOWN = -64'sd2097152;
    localparam int READ_AFTER = 16;
    logic [15:0] address;
    longint issue;
    int count_before;
    int count_read;
    int count_after;

    // place the first hold at the given frame
    address = REG_HOLDS + 16'(lane_index) * LANE_REG_STEP;
    set_delay(-4 * DRIFT_DOWN * (frames - 1) - 2 * DRIFT_DOWN, DRIFT_DOWN);
    read_register(address, count_before);
    wait_hclk_phase();
    issue = hclk_count;
    command(CMD_DELAY_LOAD);
    while (hclk_count < issue + READ_AFTER)
      @(posedge hclk);
    read_register(address, count_read);

    // check for exactly one hold
    wait_hclk(24);
    read_register(address, count_after);
    seen = count_read - count_before;
    if (count_after != count_before + 1)
      bench_error($sformatf("hold %0d frames after a load: HOLDS_%0d went from %0d to %0d", frames, lane_index,
                            count_before, count_after));
  endtask

  // Every lane holds in the same cycles, so HOLDS reads served at the same
  // capture edge agree in every lane. The counters hand their copies to ck_d4
  // at the edge before each capture edge, and a copy taken at another edge
  // moves the last hold that a read counts by one frame. The first hold
  // frame that a read at a fixed time misses is found in lane 0, and every
  // lane must count a hold one frame earlier and miss one at that frame.
  task automatic hold_meets_read();
    int low;
    int high;
    int middle;
    int seen;
    int seen_early;
    int seen_late;
    int load_m;

    // bracket the first missed hold frame in lane 0
    low = 4;
    high = 76;
    hold_trial(0, low, seen_early);
    hold_trial(0, high, seen_late);
    if (seen_early != 1 || seen_late != 0) begin
      bench_error($sformatf("HOLDS_0 read after holds %0d and %0d frames after a load: %0d and %0d holds seen, expected 1 and 0",
                            low, high, seen_early, seen_late));
      load_delay(ONE, 0, load_m);
      return;
    end

    // halve the bracket down to one frame
    while (high - low > 1) begin
      middle = (low + high) / 2;
      hold_trial(0, middle, seen);
      if (seen != 0)
        low = middle;
      else
        high = middle;
    end

    // check both frames in every lane
    for (int l = 0; l < 4; l++) begin
      hold_trial(l, low, seen_early);
      hold_trial(l, high, seen_late);
      if (seen_early != 1 || seen_late != wrong("hold_read"))
        bench_error($sformatf("HOLDS_%0d read at a fixed time after the load: holds %0d and %0d frames after it seen %0d and %0d times, lane 0 saw 1 and 0",
                              l, low, high, seen_early, seen_late));
    end
    load_delay(ONE, 0, load_m);
    progress($sformatf("HOLDS read at a fixed time after a load: lane 0 first misses a hold %0d frames after it, every lane checked at %0d and %0d",
                       high, low, high));
  endtask

  task automatic test_ordering();
    int apply_m;
    int load_m;

    watchdog_us = 400.0;
    keep_going = 1'b1;
    saturating_profile(0, '0);
    saturating_profile(5, delay_word(ONE, 1000));
    saturating_profile(10, delay_word(2 * ONE, 2000));

    power_on_reset();
    write_meets_reset();
    write_after_soft_reset();
    resets_meet();
    for (int slot = 0; slot < 3; slot++)
      store_profile(slot, 5 * slot);

    // saturating outputs in every lane
    apply_profile(0, apply_m, load_m);
    clear_meets_pulse();
    clear_with_commands();
    abort_capture();
    commands_meet();
    profile_meets();
    delay_settings_meet();
    for (int kind = 0; kind < 3; kind++)
      load_meets_wrap(kind);
    load_delay(0, 0, load_m);
    status_write_meets_done();
    cmd_meets_hresetn();
    resets_meet_commands();
    training_meets();
    counters_past_8192();
    hold_meets_read();
  endtask

  // ------------------------------------------------------------- status polls

  // The polls as ordering ran them in release 1.1: slot 0 holds a saturating
  // profile on a full-scale input, slot 3 a training profile, and the
  // reference SRAMs the training reference.
  task automatic test_status_polls();
    int apply_m;
    int load_m;

    watchdog_us = 300.0;
    saturating_profile(0, '0);
    read_profile("train_pairs_profile.hex", 15);

    power_on_reset();
    store_profile(0, 0);
    store_profile(3, 15);
    load_reference();
    apply_profile(0, apply_m, load_m);
    stream_constant({4{12'h7ff}}, edge_count + 4);
    status_polls();
  endtask

  // ------------------------------------------------------------- port resets

  localparam int DRIFT_WRITE = 0;
  localparam int DELAY_COMMAND = 1;
  localparam int BYTE_WRITE = 2;

  localparam int ANCHOR_FALL = 0;
  localparam int ANCHOR_FAMILY = 1;
  localparam int ANCHOR_SECOND = 2;

  localparam logic [31:0] DRIFT_VALUE = 32'h0021_84B9;
  localparam logic [15:0] MERGE_WORD = REFERENCE_BASE + REFERENCE_STEP + 16'h0028;

  // last edges, so that a test can place an event against both clocks
  realtime hclk_rise = 0.0;
  realtime adc_rise = 0.0;
  realtime adc_step = 0.941;

  always @(posedge hclk)
    hclk_rise = $realtime;

  always @(posedge ck_adc) begin
    adc_step = $realtime - adc_rise;
    adc_rise = $realtime;
  end

  // change the hclk period; the new one starts at the next half period
  task automatic set_hclk(real period);
    hclk_period = period;
    wait_hclk(4);
    progress($sformatf("hclk period now %.1f ns", period));
  endtask

  function automatic string access_name(int kind);
    case (kind)
      DRIFT_WRITE:   return "DRIFT write";
      DELAY_COMMAND: return "CMD write of DELAY_LOAD";
      default:       return "byte write";
    endcase
  endfunction

  function automatic AhbBeat access_beat(int kind);
    AhbBeat beat;
    if (kind == DRIFT_WRITE) begin
      beat = new(REG_DRIFT, 1'b1, HSIZE_WORD);
      beat.wdata = DRIFT_VALUE;
    end else if (kind == DELAY_COMMAND) begin
      beat = new(REG_CMD, 1'b1, HSIZE_WORD);
      beat.wdata = 32'(1) << CMD_DELAY_LOAD;
    end else begin
      beat = new(MERGE_WORD + 16'd1, 1'b1, HSIZE_BYTE);
      beat.wdata = 32'h5A5A_5A5A;
    end
    return beat;
  endfunction

  // Longest answer to an access that meets rst_n, in hclk cycles: the usual
  // 12 wait states, the 11 that the description allows after the ck_d4 end
  // of the handshake is cleared, the time from the fall of rst_n to the
  // release edge (3 + 15 ck_adc cycles for the two-cycle pulse), 3 edges
  // for READY and the two cycles of ERROR.
  function automatic int answer_bound();
    return 12 + 11 + int'($ceil(18.0 * adc_step / hclk_period)) + 3 + 2;
  endfunction

  // Run beats and fail the last one if it is not answered within a bound. A
  // port that hangs is freed with hresetn, so that the run goes on.
  task automatic run_bounded(AhbBeat beats[$], int limit, string what, output bit hung);
    AhbBeat last;
    bit returned;
    last = beats[beats.size() - 1];
    hung = 1'b0;
    returned = 1'b0;
    fork
      begin
        master.run(beats);
        returned = 1'b1;
      end
    join_none
    while (!returned) begin
      @(posedge hclk);
      #0.2;
      if (!returned && !hung && last.address_time != 0.0 &&
          $realtime - last.address_time > limit * hclk_period) begin
        hung = 1'b1;
        bench_error($sformatf("%s: ahb_hreadyout still low %0d hclk cycles after the address phase",
                              what, limit));
        hresetn = 1'b0;
        ahb.abandon = 1'b1;
        wait_hclk(3);
        #0.5 hresetn = 1'b1;
      end
    end
    ahb.abandon = 1'b0;
  endtask

  // STATUS read that finds the wait states of a ck_d4 transfer at this hclk
  task automatic status_read_waits(output int waits);
    logic [31:0] data;
    bit resp;
    transfer(REG_STATUS, 1'b0, HSIZE_WORD, 0, data, resp, waits);
  endtask

  // check the effect of an access that met a reset, once READY is set again
  task automatic check_effect(string what, int kind, AhbBeat access, bit hung, bit served_late,
                              inout int errors, inout int okays);
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] load;
    bit done;
    bit loaded;

    if (hung)
      return;
    if (access.resp == ERROR)
      errors++;
    else
      okays++;
    if (kind == DRIFT_WRITE) begin
      reg_read(REG_DRIFT, value);
      if (access.resp == ERROR && (value !== 32'h0) != wrong("reset_effect"))
        bench_error($sformatf("%s: ERROR, but DRIFT reads 0x%08h once READY is set again", what, value));
      if (access.resp == OKAY && value !== DRIFT_VALUE && (served_late || value !== 32'h0))
        bench_error($sformatf("%s: OKAY, but DRIFT reads 0x%08h once READY is set again", what, value));
    end else begin
      reg_read(REG_STATUS, status);
      reg_read(REG_LOAD_M, load);
      done = status[ST_DELAY_DONE];
      loaded = load[15:0] != 16'h0;
      if (access.resp == ERROR && (done || loaded) != wrong("reset_effect"))
        bench_error($sformatf("%s: ERROR, but STATUS 0x%08h and LOAD_M %0d once READY is set again",
                              what, status, load[15:0]));
      if (access.resp == OKAY && (done != loaded || (served_late && !done)))
        bench_error($sformatf("%s: OKAY, but STATUS 0x%08h and LOAD_M %0d once READY is set again",
                              what, status, load[15:0]));
    end
  endtask

  // One access against a two-cycle rst_n. Its address phase is taken at the
  // first hclk edge at or after a time from the fall of rst_n or from the
  // start of the family reset, or at the second hclk edge that samples the
  // family reset. With behind set, a STATUS read ends in that edge, so that
  // the access starts with the port's quiet count running.
  task automatic rst_n_trial(string what, int kind, int anchor, real address_at, bit behind, real phase,
                             inout int errors, inout int okays);
    AhbBeat beats[$];
    AhbBeat access;
    AhbBeat read;
    realtime start;
    realtime fall;
    realtime family;
    realtime address;
    realtime post;
    real offset;
    real lead;
    int read_waits;
    int first_index;
    int address_index;
    longint rise_edge;
    bit hung;
    string name;

    read_waits = 0;
    if (behind)
      status_read_waits(read_waits);
    wait_hclk(6);
    @(posedge hclk);
    start = $realtime;

    // place the fall of rst_n clear of a ck_adc edge
    lead = (address_at < 0.0 ? -address_at : 0.0) + (read_waits + 4) * hclk_period;
    fall = start + lead + phase;
    offset = fall - adc_rise;
    offset = offset - adc_step * $floor(offset / adc_step);
    if (offset < 0.1)
      fall += 0.1 - offset;
    else if (offset > adc_step - 0.1)
      fall += adc_step - offset + 0.1;
    family = adc_rise + ($floor((fall - adc_rise) / adc_step) + 3.0) * adc_step;

    // Address-phase edge, counted in hclk periods from start. From the fall
    // of rst_n, the fall moves instead, so that the distance is exact.
    case (anchor)
      ANCHOR_FALL:   address_index = int'($ceil((fall + address_at - start) / hclk_period - 1.0e-6));
      ANCHOR_FAMILY: address_index = int'($ceil((family + address_at - start) / hclk_period - 1.0e-6));
      default:       address_index = int'($floor((family - start) / hclk_period)) + 2;
    endcase
    address = start + address_index * hclk_period;
    if (anchor == ANCHOR_FALL) begin
      fall = address - address_at - phase;
      offset = fall - adc_rise;
      offset = offset - adc_step * $floor(offset / adc_step);
      if (offset < 0.1)
        fall += 0.1 - offset;
      else if (offset > adc_step - 0.1)
        fall -= offset - adc_step + 0.1;
      family = adc_rise + ($floor((fall - adc_rise) / adc_step) + 3.0) * adc_step;
    end
    first_index = behind ? address_index - read_waits - 1 : address_index;
    post = start + (first_index - 2) * hclk_period + 0.3;
    if (post <= $realtime)
      fail_now($sformatf("%s: access placed in the past", what));

    if (behind) begin
      read = new(REG_STATUS, 1'b0, HSIZE_WORD);
      beats.push_back(read);
    end
    access = access_beat(kind);
    beats.push_back(access);

    fork
      begin
        #(fall - $realtime);
        release_armed = 1'b1;
        release_seen = 1'b0;
        rst_n = 1'b0;
        repeat (2) @(posedge ck_adc);
        #0.2 rst_n = 1'b1;
        rise_edge = edge_count;
      end
      begin
        #(post - $realtime);
        run_bounded(beats, answer_bound(), $sformatf("%s, %s, hclk %.1f ns, rst_n falling %.1f ns after the planned address phase",
                                                     what, access_name(kind), hclk_period, fall - address), hung);
      end
    join
    if (access.address_time != 0.0)
      address = access.address_time;
    name = $sformatf("%s, %s, hclk %.1f ns, address phase %.1f ns after rst_n falls and %.1f ns after the family reset begins",
                     what, access_name(kind), hclk_period, address - fall, address - family);
    if (behind)
      name = {name, ", right behind a STATUS read"};
    wait_release(rise_edge);
    wait_ready(name);
    wait_edges(32);
    check_effect(name, kind, access, hung, 1'b0, errors, okays);
  endtask

  // SOFT_RESET write, then the access after an idle gap
  task automatic soft_reset_trial(string what, int kind, int gap, inout int errors, inout int okays);
    AhbBeat beats[$];
    AhbBeat soft_write;
    AhbBeat access;
    bit hung;
    string name;

    wait_hclk(6);
    soft_write = new(REG_SOFT_RESET, 1'b1, HSIZE_WORD);
    soft_write.wdata = 32'h1;
    beats.push_back(soft_write);
    access = access_beat(kind);
    access.idle_before = gap;
    beats.push_back(access);
    name = $sformatf("%s, %s %0d hclk cycles after the SOFT_RESET write, hclk %.1f ns", what,
                     access_name(kind), gap, hclk_period);
    release_armed = 1'b1;
    release_seen = 1'b0;
    run_bounded(beats, answer_bound(), name, hung);
    if (soft_write.resp != OKAY)
      bench_error($sformatf("%s: SOFT_RESET write got ERROR", name));
    wait_release(-1);
    wait_ready(name);
    wait_edges(32);
    check_effect(name, kind, access, hung, 1'b1, errors, okays);
  endtask

  // A write whose data phase meets hresetn, right behind an SRAM read. The
  // master drives its own value on HWDATA while hresetn is low.
  task automatic hresetn_trial(string what, int kind, int gap, int fall_after, inout int counts [2]);
    AhbBeat beats[$];
    AhbBeat access;
    AhbBeat read;
    logic [31:0] reset_data;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] load;
    logic [31:0] load_before;
    bit returned;
    string name;

    if (kind == BYTE_WRITE) begin
      master.write_ok(MERGE_WORD, 32'h1122_3344);
      master.write_ok(MERGE_WORD + 16'd4, 32'h5566_7788);
      reset_data = 32'hA5A5_A5A5;
    end else begin
      reg_write(REG_STATUS, 32'hffff_ffff);
      reg_read(REG_LOAD_M, load_before);
      reset_data = 32'(1) << CMD_TRAIN;
    end
    read = new(MERGE_WORD + 16'h0100, 1'b0, HSIZE_WORD);
    beats.push_back(read);
    access = access_beat(kind);
    access.idle_before = gap;
    beats.push_back(access);
    name = $sformatf("%s, %s %0d hclk cycles after an SRAM read, hresetn falling after data-phase edge %0d, hclk %.1f ns",
                     what, access_name(kind), gap, fall_after, hclk_period);

    returned = 1'b0;
    fork
      begin
        master.run(beats);
        returned = 1'b1;
      end
      begin
        do begin
          @(posedge hclk);
          #0.2;
        end while (access.address_time == 0.0);
        repeat (fall_after) @(posedge hclk);
        #0.3 hresetn = 1'b0;
        ahb.enter_reset(reset_data);
        repeat (3) @(posedge hclk);
        #0.5 hresetn = 1'b1;
      end
    join
    ahb.abandon = 1'b0;
    if (access.done)
      counts[0]++;
    else
      counts[1]++;
    wait_ready(name);

    if (kind == BYTE_WRITE) begin
      master.read_ok(MERGE_WORD, value);
      if ((value !== 32'h1122_5A44 && value !== 32'h1122_3344) != wrong("hresetn_data"))
        bench_error($sformatf("%s: the word reads 0x%08h, expected 0x11225a44 or 0x11223344", name, value));
      master.read_expect(MERGE_WORD + 16'd4, 32'h5566_7788, 32'hffff_ffff, {name, ", other half of the word"});
    end else begin
      wait_hclk(40);
      reg_read(REG_STATUS, status);
      reg_read(REG_LOAD_M, load);
      if ((status & 32'h000F_021A) != 0 || wrong("hresetn_data"))
        bench_error($sformatf("%s: STATUS 0x%08h shows a TRAIN that software never wrote", name, status));
      if (status[ST_DELAY_DONE] != (load !== load_before))
        bench_error($sformatf("%s: STATUS 0x%08h, LOAD_M %0d before and %0d after", name, status,
                              load_before[15:0], load[15:0]));
      if (status[ST_TRAIN_BUSY])
        command(CMD_ABORT);
      reg_write(REG_STATUS, 32'hffff_ffff);
    end
  endtask

  // out_valid rises and falls, for the trials that count releases
  int valid_rises = 0;
  int valid_falls = 0;
  longint last_rise_edge = 0;

  always @(posedge ck_adc) begin
    if (out_valid === 1'b1 && !previous_valid) begin
      valid_rises <= valid_rises + 1;
      last_rise_edge <= edge_count;
    end
    if (out_valid !== 1'b1 && previous_valid)
      valid_falls <= valid_falls + 1;
  end

  // index of the first ck_adc edge at or after a time
  function automatic longint edge_at(realtime at);
    return edge_count - 1 + longint'($ceil((at - adc_rise) / adc_step - 1.0e-3));
  endfunction

  // Latest release edge after a SOFT_RESET write, in ck_adc edges from the
  // end of its data phase. The soft reset can wait for the port to see the
  // release and report it, and then to see it withdrawn. With the two edges
  // before it is sent and the synchronizers that is 9 hclk and 9 ck_adc
  // cycles, then 12 for the eight cycles and the capture edge, and one more
  // hclk and three ck_adc cycles cover the phases.
  function automatic int soft_release_bound();
    return int'($ceil(10.0 * hclk_period / adc_step)) + 24;
  endfunction

  // A SOFT_RESET write that meets the fall of hresetn, 0.5 ns after the edge
  // of its address phase and 0 to 4 edges later, or 0.5 ns before the edge
  // that ends its data phase. The family must be reset exactly when the bench
  // saw the data phase end before hresetn fell.
  task automatic soft_reset_hresetn_trial(int fall_after, bit late, inout int counts [2], inout int latest);
    AhbBeat beats[$];
    AhbBeat soft_write;
    logic [31:0] reset_data;
    logic [31:0] data;
    realtime data_end;
    longint end_edge;
    int falls_before;
    bit expect_reset;
    string name;

    wait_hclk(6);
    soft_write = new(REG_SOFT_RESET, 1'b1, HSIZE_WORD);
    soft_write.wdata = 32'h1;
    beats.push_back(soft_write);
    name = $sformatf("SOFT_RESET write, hresetn falling %s, hclk %.1f ns",
                     late ? "0.5 ns before the data-phase edge" :
                            $sformatf("0.5 ns after address-phase edge + %0d", fall_after), hclk_period);

    // Drive the value that turns the outcome over if the port takes it: ones
    // where the write must not count, zero where it must.
    reset_data = (fall_after == 0) ? 32'hffff_ffff : 32'h0;

    release_armed = 1'b1;
    release_seen = 1'b0;
    falls_before = valid_falls;
    fork
      master.run(beats);
      begin
        do begin
          @(posedge hclk);
          #0.2;
        end while (soft_write.address_time == 0.0);
        repeat (fall_after) @(posedge hclk);
        #(late ? hclk_period - 0.7 : 0.3);
        hresetn = 1'b0;
        ahb.enter_reset(reset_data);
        repeat (3) @(posedge hclk);
        #0.5 hresetn = 1'b1;
      end
    join
    ahb.abandon = 1'b0;
    if (soft_write.done && soft_write.resp != OKAY)
      bench_error($sformatf("%s: the write got ERROR", name));

    // expect a reset if the bench saw the data phase end before hresetn fell
    expect_reset = soft_write.done;
    data_end = soft_write.done ? soft_write.done_time : soft_write.address_time + hclk_period;
    end_edge = edge_at(data_end);
    wait_until_edge(end_edge + soft_release_bound() + 29);

    if (release_seen != (expect_reset != wrong("soft_reset_hresetn"))) begin
      if (release_seen)
        bench_error($sformatf("%s: the family was reset (release edge %0d edges after the data phase), but hresetn fell before the data phase ended",
                              name, release_edge - end_edge));
      else
        bench_error($sformatf("%s: the family was not reset (%0d out_valid falls), but the data phase ended before hresetn fell",
                              name, valid_falls - falls_before));
    end
    if (release_seen && release_edge - end_edge > latest)
      latest = int'(release_edge - end_edge);
    if (release_seen && release_edge - end_edge > soft_release_bound())
      bench_error($sformatf("%s: release edge %0d edges after the data phase, limit %0d", name,
                            release_edge - end_edge, soft_release_bound()));
    if (valid_falls - falls_before != int'(release_seen))
      bench_error($sformatf("%s: %0d out_valid falls, %0d releases", name, valid_falls - falls_before,
                            int'(release_seen)));
    release_armed = 1'b0;
    counts[release_seen]++;

    // check READY, which hresetn leaves alone
    if (expect_reset)
      wait_ready(name);
    else begin
      master.read_ok(REG_HSTATUS, data);
      if (!data[0])
        bench_error($sformatf("%s: no soft reset, but HSTATUS reads 0x%08h after hresetn", name, data));
    end
    master.read_expect(REG_SOFT_RESET, 32'h0, 32'hffff_ffff, {name, ", SOFT_RESET at the end"});
  endtask

  // A SOFT_RESET write while rst_n holds the family in reset, its data phase
  // ending about k ck_adc cycles before rst_n rises. The family must leave
  // reset once, or be released, reset once more and released again, by a
  // bound. A release followed by the soft reset within 20 cycles shows no
  // out_valid, so the bench counts it as one.
  task automatic soft_reset_rst_n_trial(int k, inout int counts [2], inout int twice_first, inout int twice_last,
                                       inout int latest);
    AhbBeat beats[$];
    AhbBeat soft_write;
    AhbBeat soft_read;
    logic [31:0] data;
    realtime start;
    realtime data_end;
    realtime rise;
    real offset;
    longint rise_edge;
    longint end_edge;
    longint limit;
    longint last_release;
    int rises_before;
    int falls_before;
    int rises;
    int falls;
    string name;

    // hold the family in reset until READY reads clear
    wait_hclk(6);
    rises_before = valid_rises;
    falls_before = valid_falls;
    @(posedge ck_adc);
    #0.2 rst_n = 1'b0;
    do
      master.read_ok(REG_HSTATUS, data);
    while (data[0]);

    // The write's address phase is two hclk edges after start, so plan the
    // rise of rst_n 0.2 ns after the ck_adc edge nearest k cycles after the
    // data phase.
    @(posedge hclk);
    start = $realtime;
    #0.3;
    data_end = start + 3.0 * hclk_period;
    offset = data_end + k * adc_step - adc_rise;
    rise = adc_rise + adc_step * $floor(offset / adc_step + 0.5) + 0.2;
    soft_write = new(REG_SOFT_RESET, 1'b1, HSIZE_WORD);
    soft_write.wdata = 32'h1;
    beats.push_back(soft_write);
    soft_read = new(REG_SOFT_RESET, 1'b0, HSIZE_WORD);
    beats.push_back(soft_read);
    fork
      master.run(beats);
      begin
        #(rise - $realtime);
        rst_n = 1'b1;
        rise_edge = edge_count;
      end
    join
    data_end = soft_write.done_time;
    end_edge = edge_at(data_end);
    name = $sformatf("SOFT_RESET write in rst_n, data phase ending %.1f ck_adc cycles before rst_n rises, hclk %.1f ns",
                     (rise - data_end) / adc_step, hclk_period);
    if (soft_write.resp != OKAY)
      bench_error($sformatf("%s: the write got ERROR", name));
    if (soft_read.done_time < rise + 11.0 * adc_step &&
        (soft_read.resp != OKAY || soft_read.rdata !== 32'h0))
      bench_error($sformatf("%s: the next transfer reads SOFT_RESET 0x%08h with the family in reset",
                            name, soft_read.rdata));

    // count the releases up to the bound, and a reset after the last
    limit = rise_edge + 15;
    if (end_edge + soft_release_bound() > limit)
      limit = end_edge + soft_release_bound();
    wait_until_edge(limit + 29);
    rises = valid_rises - rises_before;
    falls = valid_falls - falls_before;
    last_release = last_rise_edge - 21;
    if ((rises < 1 || rises > 2) != wrong("soft_reset_releases"))
      bench_error($sformatf("%s: released %0d times", name, rises));
    else if (falls != rises)
      bench_error($sformatf("%s: %0d releases but %0d resets, left in reset", name, rises, falls));
    else if (last_release > limit)
      bench_error($sformatf("%s: last release edge %0d edges after the data phase, limit %0d", name,
                            last_release - end_edge, limit - end_edge));
    else if (out_valid !== 1'b1)
      bench_error($sformatf("%s: out_valid low after the last release", name));
    if (rises >= 1 && last_release - end_edge > latest)
      latest = int'(last_release - end_edge);
    if (rises == 2) begin
      if (twice_first > k)
        twice_first = k;
      if (twice_last < k)
        twice_last = k;
    end
    if (rises >= 1 && rises <= 2)
      counts[rises - 1]++;

    wait_ready(name);
    master.read_expect(REG_SOFT_RESET, 32'h0, 32'hffff_ffff, {name, ", SOFT_RESET at the end"});
  endtask

  task automatic test_port_resets();
    int errors;
    int okays;
    int counts [2];
    real early_times [13] = '{-2.0, 2.0, 4.0, 6.0, 8.0, 10.0, 12.0, 14.0, 16.0, 18.0, 20.0, 30.0, 40.0};
    real hclk_periods [3] = '{16.0, 5.0, 4.0};
    real soft_periods [3] = '{16.0, 6.0, 4.0};

    watchdog_us = $realtime / 1000.0 + 400.0;
    power_on_reset();

    // traced case at 250 MHz
    set_hclk(4.0);
    errors = 0;
    okays = 0;
    for (int p = 0; p < 8; p++)
      for (int kind = DRIFT_WRITE; kind <= DELAY_COMMAND; kind++)
        rst_n_trial("second hclk edge in the family reset", kind, ANCHOR_SECOND, 0.0, 1'b0, 0.5 * p,
                    errors, okays);
    progress($sformatf("rst_n, access at the second hclk edge in the family reset: %0d ERROR, %0d OKAY",
                       errors, okays));

    // start 4 to 10 ck_adc cycles after the fall
    errors = 0;
    okays = 0;
    for (int cycles = 4; cycles <= 10; cycles++)
      for (int p = 0; p < 2; p++)
        for (int kind = DRIFT_WRITE; kind <= DELAY_COMMAND; kind++)
          rst_n_trial("start sweep", kind, ANCHOR_FALL, cycles * adc_step, 1'b0, 0.47 * p, errors, okays);
    progress($sformatf("rst_n, access 4 to 10 ck_adc cycles after the fall: %0d ERROR, %0d OKAY",
                       errors, okays));

    // 200 MHz, right behind a transfer and without
    set_hclk(5.0);
    errors = 0;
    okays = 0;
    for (int step = -16; step <= 4; step++)
      for (int behind = 1; behind >= 0; behind--)
        for (int kind = DRIFT_WRITE; kind <= DELAY_COMMAND; kind++)
          rst_n_trial("200 MHz sweep", kind, ANCHOR_FAMILY, 1.25 * step - 1.4, behind[0], 0.3 * (step & 3),
                      errors, okays);
    progress($sformatf("rst_n at 200 MHz, address phase -21.4 to +3.6 ns from the family reset: %0d ERROR, %0d OKAY",
                       errors, okays));

    // 62.5 MHz, address phase well before the fall
    set_hclk(16.0);
    errors = 0;
    okays = 0;
    for (int i = 0; i < 13; i++)
      for (int p = -2; p <= 2; p++)
        for (int kind = DRIFT_WRITE; kind <= DELAY_COMMAND; kind++)
          rst_n_trial("62.5 MHz", kind, ANCHOR_FALL, -early_times[i], 1'b0, 0.6 * p, errors, okays);
    progress($sformatf("rst_n at 62.5 MHz, address phase 3 ns after to 41 ns before the fall: %0d ERROR, %0d OKAY",
                       errors, okays));

    // soft reset at each hclk
    for (int i = 0; i < 3; i++) begin
      set_hclk(hclk_periods[i]);
      errors = 0;
      okays = 0;
      for (int gap = 0; gap <= 12; gap++)
        for (int kind = DRIFT_WRITE; kind <= DELAY_COMMAND; kind++)
          soft_reset_trial("soft reset", kind, gap, errors, okays);
      progress($sformatf("soft reset at hclk %.1f ns, access 0 to 12 cycles later: %0d ERROR, %0d OKAY",
                         hclk_periods[i], errors, okays));
    end

    // hresetn in a write's data phase
    for (int i = 0; i < 3; i++) begin
      set_hclk(hclk_periods[i]);
      counts = '{0, 0};
      for (int gap = 0; gap < 4; gap++)
        for (int fall_after = 0; fall_after < 5; fall_after++)
          for (int kind = DELAY_COMMAND; kind <= BYTE_WRITE; kind++)
            hresetn_trial("hresetn", kind, gap, fall_after, counts);
      progress($sformatf("hresetn in a write at hclk %.1f ns: %0d answered before it, %0d abandoned",
                         hclk_periods[i], counts[0], counts[1]));
    end

    // hresetn in a SOFT_RESET write
    for (int i = 0; i < 3; i++) begin
      int latest;
      set_hclk(hclk_periods[i]);
      counts = '{0, 0};
      latest = 0;
      for (int fall_after = 0; fall_after < 5; fall_after++)
        soft_reset_hresetn_trial(fall_after, 1'b0, counts, latest);
      soft_reset_hresetn_trial(0, 1'b1, counts, latest);
      progress($sformatf("SOFT_RESET write meeting hresetn at hclk %.1f ns: %0d reset the family, %0d left it running, release at most %0d edges after the data phase (bound %0d)",
                         hclk_periods[i], counts[1], counts[0], latest, soft_release_bound()));
    end

    // SOFT_RESET write at the end of rst_n
    for (int i = 0; i < 3; i++) begin
      int twice_first;
      int twice_last;
      int latest;
      set_hclk(soft_periods[i]);
      counts = '{0, 0};
      twice_first = 99;
      twice_last = -99;
      latest = 0;
      for (int k = -2; k <= 25; k++)
        soft_reset_rst_n_trial(k, counts, twice_first, twice_last, latest);
      progress($sformatf("SOFT_RESET write at the end of rst_n at hclk %.1f ns: %0d released once, %0d twice%s, last release at most %0d edges after the data phase (bound %0d)",
                         soft_periods[i], counts[0], counts[1],
                         counts[1] > 0 ? $sformatf(" (k %0d to %0d)", twice_first, twice_last) : "",
                         latest, soft_release_bound()));
    end
    set_hclk(4.0);
  endtask

  // --------------------------------------------------------- correction flags

  // reference address 0 at the first frame of the periodic stimulus
  task automatic align_reference();
    reg_write(REG_REF_PHASE, 32'((release_edge - stream_edge) & 1023));
  endtask

  // capture edge of the last load, from LOAD_M and the wraps since the release
  task automatic load_edge_now(output longint load_edge, output int load_m);
    logic [31:0] value;
    int skips;
    int holds;
    reg_read(REG_LOAD_M, value);
    load_m = frame_of(value[15:0]);
    read_register(REG_SKIPS, skips);
    read_register(REG_HOLDS, holds);
    load_edge = release_edge + load_m + 9 - skips + holds;
  endtask

  // wait for the end of a TRAIN, without clearing its bits
  task automatic wait_train(string what, real limit_us, output logic [31:0] status);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[ST_TRAIN_DONE] || !status[ST_TRAIN_BUSY])
        break;
      if ($realtime > deadline)
        fail_now($sformatf("%s: TRAIN_DONE not set after %.1f us (STATUS 0x%08h)", what, limit_us, status));
      wait_hclk(16);
    end
  endtask

  // Start the converter stimulus of the flags case at drift 0 and F as the
  // profile set it, and write TRAIN at the case's command frame.
  // Frames are numbered from the release edge, one more for every skip and
  // one less for every hold, so the counters place the stimulus on the grid.
  task automatic start_flags_round(CaseFile parameters, longint delay, output int m_s, output longint train_edge);
    int load_m;
    int skips;
    int holds;
    longint first_edge;
    load_delay(delay, 0, load_m);
    read_register(REG_SKIPS, skips);
    read_register(REG_HOLDS, holds);
    first_edge = aligned_edge(edge_count + 28) - ((skips - holds) & 3);
    m_s = int'(first_edge - release_edge) + skips - holds;
    stream_once(0, int'(parameters.get("cycles")), first_edge);
    reg_write(REG_REF_PHASE, 32'((-m_s) & 1023));
    reg_write(REG_STATUS, 32'hffff_ffff);
    wait_until_edge(first_edge + int'(parameters.get("command_index")));
    command(CMD_TRAIN);
    train_edge = edge_count;
  endtask

  // One trained round whose CLAMPED bit must match the correction formed from
  // the registers: EST_EPS + 4 * (LOAD_FRAMES - 1) * EST_DRIFT limited to less
  // than 3.5 samples, and DRIFT_NOW + EST_DRIFT limited to 24 bits.
  task automatic clamp_round(string what, longint drift_before, bit case_limited, output int train_m0);
    logic [31:0] status;
    longint eps;
    longint drift;
    longint drift_now;
    longint value;
    int load_m;
    int load_frames;
    bit limited;
    string kind;

    wait_train(what, 40.0, status);
    read_round(train_m0, load_m, load_frames, eps, drift, drift_now);
    value = eps + 4 * longint'(load_frames - 1) * drift;
    limited = value > VALUE_LIMIT || value < -VALUE_LIMIT ||
              drift_before + drift != saturate_drift(drift_before + drift);
    progress($sformatf("%s: EST_EPS %.4f, EST_DRIFT %.1f ppm, LOAD_FRAMES %0d, correction %.4f sample, STATUS 0x%08h",
                       what, real'(eps) / real'(ONE), real'(drift) / real'(ONE) * 1.0e6, load_frames,
                       real'(value) / real'(ONE), status));
    if (limited)
      kind = "limited";
    else
      kind = "not limited";
    if (limited != case_limited)
      bench_error($sformatf("%s: the case gave a correction of %.4f sample, which is %s",
                            what, real'(value) / real'(ONE), kind));
    if (!status[ST_TRAIN_DONE] || !status[ST_CORRECTED])
      bench_error($sformatf("%s: STATUS 0x%08h, expected TRAIN_DONE and CORRECTED", what, status));
    if (status[ST_CLAMPED] != (limited ^ wrong("clamped")))
      bench_error($sformatf("%s: CLAMPED %0d, but the loaded correction of %.4f sample was %s (STATUS 0x%08h)",
                            what, status[ST_CLAMPED], real'(value) / real'(ONE), kind, status));
    if (drift_now != saturate_drift(drift_before + drift))
      bench_error($sformatf("%s: DRIFT_NOW %0d, expected %0d", what, drift_now, saturate_drift(drift_before + drift)));
    reg_write(REG_STATUS, 32'hffff_ffff);
  endtask

  // compare a round of the flags case with the table row of its window start
  task automatic check_flags_row(string what, CaseFile parameters, int train_m0, int m_s);
    longint eps;
    longint drift;
    int row;
    row = train_m0 - m_s - int'(parameters.get("table_first"));
    read_estimate(eps, drift);
    if (row < 0 || row >= int'(parameters.get("table_rows")))
      bench_error($sformatf("%s: window start %0d outside the table", what, train_m0 - m_s));
    else
      check_estimate(what, row, eps, drift);
  endtask

  // A TRAIN with an ABORT written to end at a set edge. Nothing loaded must
  // leave LOAD_FRAMES as it was, TRAIN_DONE, CORRECTED and CLAMPED clear, and
  // a load must give LOAD_FRAMES = LOAD_M - TRAIN_M0 (one less when the
  // correction itself skips).
  task automatic abort_trial(string what, longint train_edge, longint abort_done_edge, int abort_length,
                             longint settle_edge, inout int counts [3]);
    logic [31:0] value;
    logic [31:0] status;
    int load_m_before;
    int load_frames_before;
    int skips_before;
    int load_m;
    int load_frames;
    int train_m0;
    int skips;
    longint abort_edge;
    string name;

    reg_read(REG_LOAD_M, value);
    load_m_before = frame_of(value[15:0]);
    read_register(REG_LOAD_FRAMES, load_frames_before);
    read_register(REG_SKIPS, skips_before);

    if (edge_count >= abort_done_edge - abort_length)
      fail_now($sformatf("%s: ABORT placed %0d edges in the past", what, edge_count - abort_done_edge + abort_length));
    wait_until_edge(abort_done_edge - abort_length);
    command(CMD_ABORT);
    abort_edge = edge_count;
    wait_until_edge(settle_edge);

    reg_read(REG_STATUS, status);
    reg_read(REG_LOAD_M, value);
    load_m = frame_of(value[15:0]);
    read_register(REG_LOAD_FRAMES, load_frames);
    reg_read(REG_TRAIN_M0, value);
    train_m0 = frame_of(value[15:0]);
    read_register(REG_SKIPS, skips);
    name = $sformatf("%s, ABORT ended %0d edges after the TRAIN write", what, abort_edge - train_edge);
    progress($sformatf("%s: LOAD_M %0d (was %0d), LOAD_FRAMES %0d (was %0d), STATUS 0x%08h", name, load_m,
                       load_m_before, load_frames, load_frames_before, status));

    if (status[ST_TRAIN_BUSY])
      bench_error($sformatf("%s: TRAIN still busy after the ABORT (STATUS 0x%08h)", name, status));
    if (load_m == load_m_before) begin
      counts[0]++;
      if (status[ST_TRAIN_DONE] || status[ST_CORRECTED])
        bench_error($sformatf("%s: nothing loaded, but STATUS 0x%08h", name, status));
      if (status[ST_CLAMPED])
        bench_error($sformatf("%s: nothing loaded, but CLAMPED is set (STATUS 0x%08h)", name, status));
      if (load_frames != load_frames_before + wrong("load_frames"))
        bench_error($sformatf("%s: nothing loaded, but LOAD_FRAMES reads %0d, was %0d", name, load_frames,
                              load_frames_before));
    end else begin
      longint eps;
      longint drift;
      longint correction;
      if (status[ST_TRAIN_DONE])
        counts[2]++;
      else
        counts[1]++;
      read_estimate(eps, drift);
      correction = eps + 4 * longint'(load_frames - 1) * drift;
      if (status[ST_CLAMPED] != (correction > VALUE_LIMIT || correction < -VALUE_LIMIT))
        bench_error($sformatf("%s: loaded a correction of %.4f sample, but CLAMPED is %0d (STATUS 0x%08h)",
                              name, real'(correction) / real'(ONE), status[ST_CLAMPED], status));
      if (load_frames != int'(16'(load_m - train_m0)) &&
          !(skips != skips_before && load_frames == int'(16'(load_m - 1 - train_m0))))
        bench_error($sformatf("%s: LOAD_M %0d, TRAIN_M0 %0d, but LOAD_FRAMES %0d", name, load_m, train_m0, load_frames));
    end
    reg_write(REG_STATUS, 32'hffff_ffff);
  endtask

  // length of a CMD write of ABORT in ck_adc edges, with nothing running
  task automatic abort_length(output int length);
    longint start;
    wait_hclk(8);
    start = edge_count;
    command(CMD_ABORT);
    length = int'(edge_count - start);
  endtask

  task automatic test_correction_flags();
    CaseFile parameters;
    int apply_m;
    int load_m;
    int length;
    int m_s;
    int train_m0;
    int counts [3];
    logic [31:0] status;
    logic [31:0] value;
    longint train_edge;
    longint load_edge;
    longint span;
    longint delay;
    longint drift_now;

    watchdog_us = $realtime / 1000.0 + 400.0;
    case_file = case_path("flags.txt");
    parameters = new(case_file);
    read_profile("closed_loop_profile.hex", 0);
    read_profile("train_pairs_profile.hex", 5);
    $readmemh(case_path("flags_in.hex"), stimulus);
    $readmemh(case_path("flags_est.hex"), estimates);
    stop_on_errors();

    power_on_reset();
    load_reference();
    store_profile(4, 0);
    store_profile(3, 5);
    apply_profile(4, apply_m, load_m);
    reg_read(REG_F_NOW_LO, value);
    delay = longint'(value);
    reg_read(REG_F_NOW_HI, value);
    delay += longint'(value[1:0]) << 32;
    abort_length(length);
    progress($sformatf("a CMD write of ABORT takes %0d ck_adc edges", length));

    // a limited correction, then one within the limit
    start_flags_round(parameters, delay, m_s, train_edge);
    clamp_round("round 1 of the flags case", 0, 1'b1, train_m0);
    check_flags_row("round 1 of the flags case", parameters, train_m0, m_s);
    reg_read(REG_DRIFT_NOW, value);
    drift_now = signed_field({32'd0, value}, 24);
    command(CMD_TRAIN);
    clamp_round("round 2 of the flags case", drift_now, 1'b0, train_m0);

    // ABORT before the load of a limited correction
    start_flags_round(parameters, delay, m_s, train_edge);
    clamp_round("reference round of the flags case", 0, 1'b1, train_m0);
    check_flags_row("reference round of the flags case", parameters, train_m0, m_s);
    load_edge_now(load_edge, load_m);
    span = load_edge - train_edge;
    progress($sformatf("limited correction loaded %0d edges after the TRAIN write", span));
    counts = '{0, 0, 0};
    for (int k = 0; k <= 22; k++) begin
      start_flags_round(parameters, delay, m_s, train_edge);
      abort_trial("ABORT before a limited correction", train_edge, train_edge + span - 80 + 4 * k + 12, length,
                  train_edge + span + 200, counts);
    end
    progress($sformatf("ABORT before a limited correction: %0d nothing loaded, %0d loaded without TRAIN_DONE, %0d completed",
                       counts[0], counts[1], counts[2]));

    // ABORT before the load after a soft reset, on a periodic stimulus
    stream_periodic("train_pairs_in.hex", aligned_edge(edge_count + 8));
    counts = '{0, 0, 0};
    span = 0;
    for (int k = -1; k <= 22; k++) begin
      release_armed = 1'b1;
      release_seen = 1'b0;
      reg_write(REG_SOFT_RESET, 32'h1);
      wait_release(-1);
      wait_ready("soft reset before a training");
      master.read_expect(REG_LOAD_FRAMES, 32'h0, 32'hffff_ffff, "LOAD_FRAMES after the soft reset");
      align_reference();
      apply_profile(3, apply_m, load_m);
      command(CMD_TRAIN);
      train_edge = edge_count;
      if (k < 0) begin
        wait_train("reference round after a soft reset", 40.0, status);
        load_edge_now(load_edge, load_m);
        span = load_edge - train_edge;
        progress($sformatf("correction loaded %0d edges after the TRAIN write", span));
      end else
        abort_trial("ABORT after a soft reset", train_edge, train_edge + span - 80 + 4 * k + 12, length,
                    train_edge + span + 200, counts);
    end
    progress($sformatf("ABORT after a soft reset: %0d nothing loaded, %0d loaded without TRAIN_DONE, %0d completed",
                       counts[0], counts[1], counts[2]));
  endtask

  // ------------------------------------------------------------ abort windows

  localparam int SECOND_NONE = 0;
  localparam int SECOND_ABORT = 1;
  localparam int SECOND_DELAY = 2;

  localparam int WINDOW_FIRST = -12;
  localparam int WINDOW_LAST = 4;
  localparam int PROBE_FIRST = -3;
  localparam int PROBE_LAST = 3;

  // outcome classes, in the order in which a later ABORT must find them
  localparam int OUTCOME_NONE = -1;
  localparam int TRAIN_STOPPED = 0;
  localparam int TRAIN_SENT = 1;
  localparam int TRAIN_COMPLETE = 2;
  localparam int PROFILE_STOPPED = 0;
  localparam int PROFILE_DELAY = 1;
  localparam int PROFILE_APPLIED = 2;
  localparam int PROFILE_COMPLETE = 3;

  // index of the last capture edge
  longint capture_edge = 0;

  always @(posedge ck_adc)
    if ((edge_count - release_edge) % 4 == 0)
      capture_edge <= edge_count;

  // Edges from the last capture edge before the hclk edge that issues a CMD
  // write to the capture edge that starts the ck_d4 period serving it, for
  // each ck_adc phase of that hclk edge. -1 until measured.
  longint serve_delay [4] = '{-1, -1, -1, -1};

  // idle hclk cycles after a ck_d4 register write from which a CMD write is
  // served as from an idle port
  int idle_gap = -1;

  // the same for a CMD write whose address phase lies in the data phase of
  // a CMD write before it
  longint pipeline_delay [4] = '{-1, -1, -1, -1};

  // One trial: a TRAIN or PROFILE_LOAD after a soft reset, and a second CMD
  // write (ABORT or DELAY_LOAD) issued k hclk cycles after it. Edges count
  // from the trial's release edge.
  typedef struct {
    int kind;
    int k;
    int command_cycles;
    longint command_edge;
    int command_phase;
    longint second_edge;
    longint second_served;
    bit second_resp;
    logic [31:0] status;
    int load_m_before;
    int load_m;
    int apply_m_before;
    int apply_m;
    int load_frames_before;
    int load_frames;
    int drift_before;
    int drift_now;
    int train_m0;
    longint load_edge;
    longint apply_edge;
    longint reference_edge;
    logic [64:0] out_before;
    logic [64:0] out_after;
    int outcome;
  } window_trial_t;

  window_trial_t train_trials[$];
  window_trial_t profile_trials[$];

  function automatic int hclk_phase();
    return int'(edge_count - 1 - capture_edge);
  endfunction

  // Write CMD from an idle port at this hclk edge. Call right after the edge.
  task automatic issue_now(int bit_index, output longint issue_edge, output longint served, output bit resp);
    logic [31:0] data;
    int phase;
    int waits;
    phase = hclk_phase();
    issue_edge = edge_count - 1;
    served = (serve_delay[phase] < 0) ? -1 : capture_edge + serve_delay[phase];
    transfer(REG_CMD, 1'b1, HSIZE_WORD, 32'(1) << bit_index, data, resp, waits);
  endtask

  // Write CMD twice from this hclk edge, the second write's address phase in
  // the first one's data phase. Call right after the edge.
  task automatic issue_pair(int first_bit, int second_bit, output longint issue_edge, output longint served,
                            output bit first_resp, output bit resp);
    AhbBeat beats[$];
    AhbBeat beat;
    int phase;
    phase = hclk_phase();
    issue_edge = edge_count - 1;
    served = (pipeline_delay[phase] < 0) ? -1 : capture_edge + pipeline_delay[phase];
    beat = new(REG_CMD, 1'b1, HSIZE_WORD);
    beat.wdata = 32'(1) << first_bit;
    beats.push_back(beat);
    beat = new(REG_CMD, 1'b1, HSIZE_WORD);
    beat.wdata = 32'(1) << second_bit;
    beat.sequence_id = 1;
    beats.push_back(beat);
    master.run(beats);
    first_resp = beats[0].resp;
    resp = beats[1].resp;
  endtask

  // Run hclk at six ck_adc periods, its edges clear of the ck_adc edges, so
  // that they fall at two fixed phases of the ck_d4 grid and every CMD write
  // from an idle port is served a fixed number of periods after its edge.
  task automatic window_clock();
    real period;
    real offset;
    period = $rtoi(6000.0 * adc_step + 0.5) / 1000.0;
    set_hclk(period);
    forever begin
      @(posedge hclk);
      offset = $realtime - adc_rise;
      if (offset > 0.15 && offset < adc_step - 0.15)
        break;
      hclk_period = period + 0.3;
      wait_hclk(2);
      hclk_period = period;
      wait_hclk(2);
    end
    progress($sformatf("hclk at %.3f ns, six ck_adc periods, its edges %.3f ns after a ck_adc edge", period, offset));
  endtask

  // Measure the serve delay of both hclk phases with DELAY_LOAD. Its load is
  // sent in the period after the one that serves it and taken at the capture
  // edge that ends it, so that edge is the serving period's start plus 8.
  task automatic measure_serving(int phases [2]);
    logic [31:0] status;
    longint issue_edge;
    longint served;
    longint load_edge;
    longint measured;
    int load_m;
    int phase;
    bit resp;

    set_delay(ONE, 0);
    for (int n = 0; n < 4; n++) begin
      wait_hclk(16);
      do
        @(posedge hclk);
      while (hclk_phase() != phases[n % 2]);
      phase = hclk_phase();
      issue_now(CMD_DELAY_LOAD, issue_edge, served, resp);
      wait_status(ST_DELAY_DONE, 10.0, status);
      load_edge_now(load_edge, load_m);
      measured = load_edge - 8 - (issue_edge - phase);
      if (resp != OKAY || measured <= 0 || measured % 4 != 0)
        bench_error($sformatf("DELAY_LOAD at hclk phase %0d: resp %0d, load edge %0d edges after the write's capture edge",
                              phase, resp, load_edge - (issue_edge - phase)));
      else if (serve_delay[phase] >= 0 && serve_delay[phase] != measured)
        bench_error($sformatf("DELAY_LOAD at hclk phase %0d served %0d edges after its capture edge, before %0d",
                              phase, measured, serve_delay[phase]));
      serve_delay[phase] = measured;
    end
    progress($sformatf("CMD writes served %0d, %0d, %0d, %0d edges after the capture edge before hclk phases 0 to 3 (-1: phase not used)",
                       serve_delay[0], serve_delay[1], serve_delay[2], serve_delay[3]));

    // shortest gap behind a PROFILE write that keeps the serve delay
    for (int gap = 0; gap <= 12 && idle_gap < 0; gap++) begin
      bit same;
      same = 1'b1;
      for (int n = 0; n < 2; n++) begin
        realtime first_time;
        realtime at;
        int cycles;
        wait_hclk(16);
        do
          @(posedge hclk);
        while (hclk_phase() != phases[n]);
        first_time = $realtime;
        reg_write(REG_PROFILE, 0);
        cycles = int'(($realtime - first_time) / hclk_period + 0.5);
        at = first_time + (cycles + gap) * hclk_period;
        do
          @(posedge hclk);
        while ($realtime < at - 0.01);
        issue_now(CMD_DELAY_LOAD, issue_edge, served, resp);
        wait_status(ST_DELAY_DONE, 10.0, status);
        load_edge_now(load_edge, load_m);
        if (resp != OKAY || load_edge - 8 != served)
          same = 1'b0;
      end
      if (same)
        idle_gap = gap;
    end
    if (idle_gap < 0)
      bench_error("no gap of up to 12 hclk cycles behind a PROFILE write keeps the serve delay of a CMD write");
    progress($sformatf("a CMD write %0d hclk cycles after the end of a PROFILE write is served as from an idle port",
                       idle_gap));

    // DELAY_LOAD right behind COUNTER_CLEAR, which starts nothing that runs
    for (int n = 0; n < 4; n++) begin
      bit first_resp;
      wait_hclk(16);
      do
        @(posedge hclk);
      while (hclk_phase() != phases[n % 2]);
      phase = hclk_phase();
      issue_pair(CMD_COUNTER_CLEAR, CMD_DELAY_LOAD, issue_edge, served, first_resp, resp);
      wait_status(ST_DELAY_DONE, 10.0, status);
      load_edge_now(load_edge, load_m);
      measured = load_edge - 8 - (issue_edge - phase);
      if (first_resp != OKAY || resp != OKAY || measured <= 0 || measured % 4 != 0)
        bench_error($sformatf("COUNTER_CLEAR and DELAY_LOAD at hclk phase %0d: resp %0d %0d, load edge %0d edges after the capture edge",
                              phase, first_resp, resp, load_edge - (issue_edge - phase)));
      else if (pipeline_delay[phase] >= 0 && pipeline_delay[phase] != measured)
        bench_error($sformatf("DELAY_LOAD behind COUNTER_CLEAR at hclk phase %0d served %0d edges after the capture edge, before %0d",
                              phase, measured, pipeline_delay[phase]));
      pipeline_delay[phase] = measured;
    end
    progress($sformatf("CMD writes right behind another served %0d, %0d, %0d, %0d edges after the capture edge before hclk phases 0 to 3",
                       pipeline_delay[0], pipeline_delay[1], pipeline_delay[2], pipeline_delay[3]));
  endtask

  // soft reset issued at a fixed hclk phase, then READY
  task automatic window_reset(int phase);
    real deadline;
    do
      @(posedge hclk);
    while (hclk_phase() != phase);
    release_armed = 1'b1;
    release_seen = 1'b0;
    reg_write(REG_SOFT_RESET, 32'h1);
    deadline = $realtime + 200.0;
    while (!release_seen) begin
      @(posedge ck_adc);
      if ($realtime > deadline)
        fail_now("out_valid never rose after the soft reset of a trial");
    end
    @(posedge ck_adc);
    wait_ready_quietly();
  endtask

  task automatic apply_quietly(int slot);
    logic [31:0] status;
    reg_write(REG_PROFILE, slot);
    command(CMD_PROFILE_LOAD);
    wait_status(ST_PROFILE_DONE, 20.0, status);
  endtask

  // issue the second write k hclk cycles after the command's edge
  task automatic second_write(inout window_trial_t trial, realtime command_time);
    longint issue_edge;
    longint served;
    realtime at;
    if (trial.kind == SECOND_NONE || trial.k == 0)
      return;
    at = command_time + trial.k * hclk_period;
    if ($realtime > at - 0.01)
      fail_now($sformatf("second write %0d hclk cycles after the command is already past", trial.k));
    do
      @(posedge hclk);
    while ($realtime < at - 0.01);
    issue_now(trial.kind == SECOND_ABORT ? CMD_ABORT : CMD_DELAY_LOAD, issue_edge, served, trial.second_resp);
    trial.second_edge = issue_edge - release_edge;
    trial.second_served = served - release_edge;
    if (trial.second_edge != trial.command_edge + 6 * trial.k)
      bench_error($sformatf("second write at edge %0d, expected %0d", trial.second_edge,
                            trial.command_edge + 6 * trial.k));
  endtask

  // The flags case, whose correction is limited, after a soft reset. Every
  // trial repeats the reference round exactly up to its second write.
  task automatic train_trial(CaseFile parameters, int train_phase, longint end_edge, inout window_trial_t trial);
    logic [31:0] value;
    logic [31:0] status;
    longint first_edge;
    longint issue_edge;
    longint served;
    realtime command_time;
    int m_s;
    bit resp;

    window_reset(train_phase);
    apply_quietly(4);
    set_delay(ONE / 2, 0);
    first_edge = aligned_edge(edge_count + 28);
    m_s = int'(first_edge - release_edge);
    stream_once(0, int'(parameters.get("cycles")), first_edge);
    reg_write(REG_REF_PHASE, 32'((-m_s) & 1023));
    reg_write(REG_STATUS, 32'hffff_ffff);
    reg_read(REG_LOAD_M, value);
    trial.load_m_before = frame_of(value[15:0]);
    read_register(REG_LOAD_FRAMES, trial.load_frames_before);
    read_register(REG_DRIFT_NOW, trial.drift_before);

    // TRAIN at the case's command frame, on an hclk edge of the set's phase
    wait_until_edge(first_edge + int'(parameters.get("command_index")));
    do
      @(posedge hclk);
    while (hclk_phase() != train_phase);
    command_time = $realtime;
    trial.command_phase = train_phase;
    issue_now(CMD_TRAIN, issue_edge, served, resp);
    trial.command_cycles = int'(($realtime - command_time) / hclk_period + 0.5);
    trial.command_edge = issue_edge - release_edge;
    if (resp != OKAY)
      bench_error("TRAIN write of a trial got ERROR");
    second_write(trial, command_time);
    if (trial.kind == SECOND_NONE)
      wait_train("reference TRAIN", 40.0, status);
    wait_until_edge(release_edge + end_edge);

    reg_read(REG_STATUS, trial.status);
    reg_read(REG_LOAD_M, value);
    trial.load_m = frame_of(value[15:0]);
    read_register(REG_LOAD_FRAMES, trial.load_frames);
    read_register(REG_DRIFT_NOW, trial.drift_now);
    reg_read(REG_TRAIN_M0, value);
    trial.train_m0 = frame_of(value[15:0]);
    trial.load_edge = trial.train_m0 + 9 + trial.load_frames;
    if (trial.kind == SECOND_DELAY && trial.second_resp == OKAY) begin
      longint delay_edge;
      int load_m;
      load_edge_now(delay_edge, load_m);
      if (delay_edge - 8 - release_edge != trial.second_served)
        bench_error($sformatf("DELAY_LOAD %0d hclk cycles after the TRAIN served at edge %0d, expected %0d",
                              trial.k, delay_edge - 8 - release_edge, trial.second_served));
    end
    reg_write(REG_STATUS, 32'hffff_ffff);
  endtask

  function automatic string train_outcome_name(int outcome);
    case (outcome)
      TRAIN_STOPPED:  return "stopped before the correction";
      TRAIN_SENT:     return "correction sent, no done bit";
      TRAIN_COMPLETE: return "complete";
      default:        return "none of the described outcomes";
    endcase
  endfunction

  function automatic string profile_outcome_name(int outcome);
    case (outcome)
      PROFILE_STOPPED:  return "nothing loaded";
      PROFILE_DELAY:    return "delay without the apply";
      PROFILE_APPLIED:  return "delay and apply, no done bit";
      PROFILE_COMPLETE: return "complete";
      default:          return "none of the described outcomes";
    endcase
  endfunction

  // class of an aborted TRAIN against the reference round
  function automatic int train_outcome(window_trial_t trial, window_trial_t unaborted);
    bit done;
    bit corrected;
    bit clamped;
    bit sent;
    done = trial.status[ST_TRAIN_DONE];
    corrected = trial.status[ST_CORRECTED];
    clamped = trial.status[ST_CLAMPED];
    if (trial.status[ST_TRAIN_BUSY] || trial.status[ST_SINGULAR] || trial.status[ST_DRIFT_REFUSED])
      return OUTCOME_NONE;
    sent = trial.load_m == unaborted.load_m && trial.load_frames == unaborted.load_frames &&
           trial.drift_now == unaborted.drift_now && trial.train_m0 == unaborted.train_m0 &&
           clamped == unaborted.status[ST_CLAMPED];
    if (trial.load_m == trial.load_m_before && trial.load_frames == trial.load_frames_before &&
        trial.drift_now == trial.drift_before && !clamped && !done && !corrected)
      return TRAIN_STOPPED;
    if (sent && !done && !corrected)
      return TRAIN_SENT;
    if (sent && done && corrected)
      return TRAIN_COMPLETE;
    return OUTCOME_NONE;
  endfunction

  // Check that the outcomes are described ones, come in order as the ABORT
  // moves later, each present, and fall in the periods that the description
  // gives them against the last step, which the DELAY_LOAD probes find.
  task automatic judge_windows(string what, window_trial_t trials[$], int last_outcome);
    longint last_refused;
    longint first_accepted;
    longint last_step;
    longint first_served [4];
    longint last_served [4];
    int seen [4];
    int previous;
    int expected;
    window_trial_t aborts[$];

    // last step from the probes: a CMD write served in it is refused, one
    // served in the done bit's period is taken
    last_refused = -1000000;
    first_accepted = 1000000;
    foreach (trials[i])
      if (trials[i].kind == SECOND_DELAY) begin
        longint served;
        served = trials[i].second_served - trials[i].reference_edge;
        if (trials[i].second_resp == OKAY && served < first_accepted)
          first_accepted = served;
        if (trials[i].second_resp != OKAY && served > last_refused)
          last_refused = served;
      end
    last_step = last_refused;
    if (first_accepted != last_refused + 4)
      bench_error($sformatf("%s: CMD writes refused up to the period at %0d edges from the load or apply edge and taken from %0d, expected adjacent periods",
                            what, last_refused, first_accepted));
    else
      progress($sformatf("%s: the last step is the period that starts %0d edges from the load or apply edge (DELAY_LOAD refused there, taken in the next)",
                         what, last_step));

    // ABORTs in the order of the period that serves them
    foreach (trials[i])
      if (trials[i].kind == SECOND_ABORT) begin
        window_trial_t trial;
        int place;
        trial = trials[i];
        trial.second_served -= trial.reference_edge;
        place = aborts.size();
        while (place > 0 && aborts[place - 1].second_served > trial.second_served)
          place--;
        aborts.insert(place, trial);
      end
    seen = '{0, 0, 0, 0};
    previous = 0;
    foreach (aborts[i]) begin
      string name;
      longint period;
      period = (aborts[i].second_served - last_step) / 4;
      if (last_outcome == TRAIN_COMPLETE) begin
        name = train_outcome_name(aborts[i].outcome);
        expected = period >= 0 ? TRAIN_COMPLETE : period >= -3 ? TRAIN_SENT : TRAIN_STOPPED;
      end else begin
        name = profile_outcome_name(aborts[i].outcome);
        expected = period >= 0 ? PROFILE_COMPLETE : period >= -2 ? PROFILE_APPLIED :
                   period == -3 ? PROFILE_DELAY : PROFILE_STOPPED;
      end
      progress($sformatf("%s: ABORT %0d hclk cycles after the command, served %0d periods from the last step: %s",
                         what, aborts[i].k, period, name));
      if (aborts[i].outcome == OUTCOME_NONE)
        continue;
      if (aborts[i].outcome < previous)
        bench_error($sformatf("%s: ABORT %0d hclk cycles after the command gives '%s' after a later outcome",
                              what, aborts[i].k, name));
      previous = aborts[i].outcome;
      if (seen[aborts[i].outcome] == 0)
        first_served[aborts[i].outcome] = period;
      last_served[aborts[i].outcome] = period;
      seen[aborts[i].outcome]++;
      if (first_accepted == last_refused + 4 && (aborts[i].outcome != expected) != bit'(wrong("abort_period")))
        bench_error($sformatf("%s: ABORT %0d hclk cycles after the command, served %0d periods from the last step, gives '%s', expected '%s'",
                              what, aborts[i].k, period, name,
                              last_outcome == TRAIN_COMPLETE ? train_outcome_name(expected) : profile_outcome_name(expected)));
    end
    for (int c = 0; c <= last_outcome; c++) begin
      string name;
      name = last_outcome == TRAIN_COMPLETE ? train_outcome_name(c) : profile_outcome_name(c);
      if (seen[c] == 0)
        bench_error($sformatf("%s: no ABORT gave '%s'", what, name));
      else
        progress($sformatf("%s: '%s' for %0d ABORTs served %0d to %0d periods from the last step",
                           what, name, seen[c], first_served[c], last_served[c]));
    end
  endtask

  // sweep of one TRAIN phase: reference round, DELAY_LOAD probes, ABORTs
  task automatic train_windows(CaseFile parameters, int train_phase, output longint load_edge);
    window_trial_t unaborted;
    window_trial_t trial;
    longint end_edge;
    bit limited;
    longint eps;
    longint drift;
    longint correction;

    unaborted.kind = SECOND_NONE;
    unaborted.k = 0;
    train_trial(parameters, train_phase, 0, unaborted);
    read_estimate(eps, drift);
    correction = eps + 4 * longint'(unaborted.load_frames - 1) * drift;
    limited = correction > VALUE_LIMIT || correction < -VALUE_LIMIT;
    load_edge = unaborted.load_edge;
    progress($sformatf("reference TRAIN at hclk phase %0d: written at edge %0d, load edge %0d, LOAD_FRAMES %0d, correction %.4f sample, STATUS 0x%08h",
                       train_phase, unaborted.command_edge, load_edge, unaborted.load_frames,
                       real'(correction) / real'(ONE), unaborted.status));
    if (!unaborted.status[ST_TRAIN_DONE] || !unaborted.status[ST_CORRECTED] || !limited ||
        !unaborted.status[ST_CLAMPED] || unaborted.status[ST_TRAIN_BUSY])
      bench_error($sformatf("reference TRAIN: STATUS 0x%08h, correction %.4f sample, expected a limited correction with TRAIN_DONE, CORRECTED and CLAMPED",
                            unaborted.status, real'(correction) / real'(ONE)));
    if (unaborted.load_frames_before != 0 || unaborted.load_edge % 4 != 0)
      bench_error($sformatf("reference TRAIN: LOAD_FRAMES %0d before it, load edge %0d not a capture edge",
                            unaborted.load_frames_before, unaborted.load_edge));
    end_edge = load_edge + 80;

    // second writes whose serving period lies in the window
    for (int k = 1; k < 1000; k++) begin
      longint issue_edge;
      longint served;
      longint period;
      int phase;
      issue_edge = unaborted.command_edge + 6 * k;
      phase = int'(issue_edge % 4);
      served = issue_edge - phase + serve_delay[phase];
      period = (served - load_edge) / 4;
      if (served < load_edge + 4 * WINDOW_FIRST || k <= unaborted.command_cycles + idle_gap)
        continue;
      if (served > load_edge + 4 * WINDOW_LAST)
        break;
      for (int kind = SECOND_ABORT; kind <= SECOND_DELAY; kind++) begin
        if (kind == SECOND_DELAY && (period < PROBE_FIRST || period > PROBE_LAST))
          continue;
        trial = '{default: 0};
        trial.kind = kind;
        trial.k = k;
        trial.reference_edge = load_edge;
        train_trial(parameters, train_phase, end_edge, trial);
        if (trial.command_edge != unaborted.command_edge)
          bench_error($sformatf("TRAIN of a trial written at edge %0d, the reference at %0d", trial.command_edge,
                                unaborted.command_edge));
        if (kind == SECOND_ABORT) begin
          trial.outcome = train_outcome(trial, unaborted);
          progress($sformatf("TRAIN at phase %0d, ABORT %0d hclk cycles later, served %0d edges from the load edge: %s (STATUS 0x%08h, LOAD_FRAMES %0d)",
                             train_phase, k, trial.second_served - load_edge, train_outcome_name(trial.outcome),
                             trial.status, trial.load_frames));
          if (trial.outcome == OUTCOME_NONE)
            bench_error($sformatf("TRAIN at phase %0d, ABORT %0d hclk cycles later: STATUS 0x%08h, LOAD_M %0d (before %0d, reference %0d), LOAD_FRAMES %0d (before %0d, reference %0d), DRIFT_NOW %0d (before %0d, reference %0d), which is none of the described outcomes",
                                  train_phase, k, trial.status, trial.load_m, trial.load_m_before, unaborted.load_m,
                                  trial.load_frames, trial.load_frames_before, unaborted.load_frames,
                                  trial.drift_now, trial.drift_before, unaborted.drift_now));
        end else begin
          bit complete;
          complete = trial.status[ST_TRAIN_DONE] && trial.status[ST_CORRECTED] && !trial.status[ST_TRAIN_BUSY] &&
                     trial.load_frames == unaborted.load_frames;
          progress($sformatf("TRAIN at phase %0d, DELAY_LOAD %0d hclk cycles later, served %0d edges from the load edge: %s (STATUS 0x%08h)",
                             train_phase, k, trial.second_served - load_edge,
                             trial.second_resp == OKAY ? "taken" : "refused", trial.status));
          if (!complete || trial.status[ST_DELAY_DONE] != (trial.second_resp == OKAY))
            bench_error($sformatf("TRAIN at phase %0d, DELAY_LOAD %0d hclk cycles later (resp %0d): STATUS 0x%08h, LOAD_FRAMES %0d, expected the TRAIN complete and DELAY_DONE only if taken",
                                  train_phase, k, trial.second_resp, trial.status, trial.load_frames));
        end
        train_trials.push_back(trial);
      end
    end
  endtask

  // PROFILE_LOAD of a profile with a delay after a soft reset and the zero
  // profile, on a full-scale constant input
  task automatic profile_trial(int profile_phase, longint end_edge, inout window_trial_t trial);
    logic [31:0] value;
    logic [31:0] status;
    longint issue_edge;
    longint served;
    realtime command_time;
    int skips;
    int holds;
    bit resp;

    window_reset(profile_phase);
    apply_quietly(0);
    set_delay(ONE / 2, 0);
    reg_write(REG_PROFILE, 1);
    reg_write(REG_STATUS, 32'hffff_ffff);
    reg_read(REG_LOAD_M, value);
    trial.load_m_before = frame_of(value[15:0]);
    reg_read(REG_APPLY_M, value);
    trial.apply_m_before = frame_of(value[15:0]);
    read_register(REG_DRIFT_NOW, trial.drift_before);
    wait_hclk(16);
    do
      @(posedge hclk);
    while (hclk_phase() != profile_phase);
    // sample the output port itself, because the trace ends at TRACE_SIZE edges
    trial.out_before = {out_valid === 1'b1, out_data};
    command_time = $realtime;
    trial.command_phase = profile_phase;
    if (trial.kind == SECOND_ABORT && trial.k == 0) begin
      issue_pair(CMD_PROFILE_LOAD, CMD_ABORT, issue_edge, served, resp, trial.second_resp);
      trial.second_edge = issue_edge - release_edge;
      trial.second_served = served - release_edge;
    end else
      issue_now(CMD_PROFILE_LOAD, issue_edge, served, resp);
    trial.command_cycles = int'(($realtime - command_time) / hclk_period + 0.5);
    trial.command_edge = issue_edge - release_edge;
    if (resp != OKAY)
      bench_error("PROFILE_LOAD write of a trial got ERROR");
    second_write(trial, command_time);
    if (trial.kind == SECOND_NONE)
      wait_status_bits(32'(1) << ST_PROFILE_DONE, 32'(1) << ST_PROFILE_DONE, 10.0, "reference PROFILE_LOAD", status);
    wait_until_edge(release_edge + end_edge);

    trial.out_after = {out_valid === 1'b1, out_data};
    reg_read(REG_STATUS, trial.status);
    reg_read(REG_LOAD_M, value);
    trial.load_m = frame_of(value[15:0]);
    reg_read(REG_APPLY_M, value);
    trial.apply_m = frame_of(value[15:0]);
    read_register(REG_DRIFT_NOW, trial.drift_now);
    read_register(REG_SKIPS, skips);
    read_register(REG_HOLDS, holds);
    trial.apply_edge = trial.apply_m + 9 - skips + holds;
    if (trial.kind == SECOND_DELAY && trial.second_resp == OKAY) begin
      longint delay_edge;
      delay_edge = trial.load_m + 9 - skips + holds;
      if (delay_edge - 8 != trial.second_served)
        bench_error($sformatf("DELAY_LOAD %0d hclk cycles after the PROFILE_LOAD served at edge %0d, expected %0d",
                              trial.k, delay_edge - 8, trial.second_served));
    end
    reg_write(REG_STATUS, 32'hffff_ffff);
  endtask

  function automatic int profile_outcome(window_trial_t trial, window_trial_t unaborted);
    bit done;
    bit loaded;
    bit applied;
    if (trial.status[ST_PROFILE_BUSY] || trial.out_after[64] !== 1'b1)
      return OUTCOME_NONE;
    done = trial.status[ST_PROFILE_DONE];
    loaded = trial.load_m != trial.load_m_before && trial.drift_now == unaborted.drift_now;
    applied = trial.apply_m != trial.apply_m_before && trial.out_after === unaborted.out_after &&
              trial.load_m == trial.apply_m;
    if (trial.load_m == trial.load_m_before && trial.drift_now == trial.drift_before &&
        trial.apply_m == trial.apply_m_before && trial.out_after === unaborted.out_before && !done)
      return PROFILE_STOPPED;
    if (loaded && trial.apply_m == trial.apply_m_before && trial.out_after === unaborted.out_before && !done)
      return PROFILE_DELAY;
    if (loaded && applied && !done)
      return PROFILE_APPLIED;
    if (loaded && applied && done && trial.apply_m == unaborted.apply_m)
      return PROFILE_COMPLETE;
    return OUTCOME_NONE;
  endfunction

  task automatic profile_windows(int profile_phase, output longint apply_edge);
    window_trial_t unaborted;
    window_trial_t trial;
    longint end_edge;

    unaborted.kind = SECOND_NONE;
    unaborted.k = 0;
    profile_trial(profile_phase, 0, unaborted);
    apply_edge = unaborted.apply_edge;
    progress($sformatf("reference PROFILE_LOAD at hclk phase %0d: written at edge %0d in %0d hclk cycles, apply edge %0d, output 0x%016h before and 0x%016h after, STATUS 0x%08h",
                       profile_phase, unaborted.command_edge, unaborted.command_cycles, apply_edge, unaborted.out_before[63:0],
                       unaborted.out_after[63:0], unaborted.status));
    if (!unaborted.status[ST_PROFILE_DONE] || unaborted.status[ST_PROFILE_BUSY] ||
        unaborted.load_m != unaborted.apply_m || unaborted.drift_now == unaborted.drift_before ||
        unaborted.out_before[64] !== 1'b1 || unaborted.out_after[64] !== 1'b1 ||
        unaborted.out_before === unaborted.out_after || apply_edge % 4 != 0)
      bench_error($sformatf("reference PROFILE_LOAD: STATUS 0x%08h, LOAD_M %0d, APPLY_M %0d, DRIFT_NOW %0d, output 0x%017h then 0x%017h, expected PROFILE_DONE, the delay and the apply at one capture edge and a new output",
                            unaborted.status, unaborted.load_m, unaborted.apply_m, unaborted.drift_now,
                            unaborted.out_before, unaborted.out_after));
    end_edge = apply_edge + 80;

    // k = 0 puts the ABORT right behind the PROFILE_LOAD write, the only way
    // to serve it before the delay is sent
    for (int k = 0; k < 1000; k++) begin
      longint issue_edge;
      longint served;
      longint period;
      int phase;
      issue_edge = unaborted.command_edge + 6 * k;
      phase = int'(issue_edge % 4);
      served = issue_edge - phase + serve_delay[phase];
      period = (served - apply_edge) / 4;
      if (k > 0 && (served < apply_edge + 4 * WINDOW_FIRST || k <= unaborted.command_cycles + idle_gap))
        continue;
      if (k > 0 && served > apply_edge + 4 * WINDOW_LAST)
        break;
      for (int kind = SECOND_ABORT; kind <= SECOND_DELAY; kind++) begin
        if (kind == SECOND_DELAY && (k == 0 || period < PROBE_FIRST || period > PROBE_LAST))
          continue;
        trial = '{default: 0};
        trial.kind = kind;
        trial.k = k;
        trial.reference_edge = apply_edge;
        profile_trial(profile_phase, end_edge, trial);
        if (trial.command_edge != unaborted.command_edge)
          bench_error($sformatf("PROFILE_LOAD of a trial written at edge %0d, the reference at %0d",
                                trial.command_edge, unaborted.command_edge));
        if (kind == SECOND_ABORT) begin
          trial.outcome = profile_outcome(trial, unaborted);
          progress($sformatf("PROFILE_LOAD at phase %0d, ABORT %0d hclk cycles later, served %0d edges from the apply edge: %s (STATUS 0x%08h)",
                             profile_phase, k, trial.second_served - apply_edge,
                             profile_outcome_name(trial.outcome), trial.status));
          if (trial.outcome == OUTCOME_NONE)
            bench_error($sformatf("PROFILE_LOAD at phase %0d, ABORT %0d hclk cycles later: STATUS 0x%08h, LOAD_M %0d (before %0d), APPLY_M %0d (before %0d, reference %0d), DRIFT_NOW %0d (before %0d), output 0x%017h, which is none of the described outcomes",
                                  profile_phase, k, trial.status, trial.load_m, trial.load_m_before, trial.apply_m,
                                  trial.apply_m_before, unaborted.apply_m, trial.drift_now, trial.drift_before,
                                  trial.out_after));
        end else begin
          bit complete;
          complete = trial.status[ST_PROFILE_DONE] && !trial.status[ST_PROFILE_BUSY] &&
                     trial.apply_m == unaborted.apply_m && trial.out_after === unaborted.out_after;
          progress($sformatf("PROFILE_LOAD at phase %0d, DELAY_LOAD %0d hclk cycles later, served %0d edges from the apply edge: %s (STATUS 0x%08h)",
                             profile_phase, k, trial.second_served - apply_edge,
                             trial.second_resp == OKAY ? "taken" : "refused", trial.status));
          if (!complete || trial.status[ST_DELAY_DONE] != (trial.second_resp == OKAY))
            bench_error($sformatf("PROFILE_LOAD at phase %0d, DELAY_LOAD %0d hclk cycles later (resp %0d): STATUS 0x%08h, APPLY_M %0d, expected the load complete and DELAY_DONE only if taken",
                                  profile_phase, k, trial.second_resp, trial.status, trial.apply_m));
        end
        profile_trials.push_back(trial);
      end
    end
  endtask

  task automatic test_abort_windows();
    CaseFile parameters;
    longint reference_edges [2];
    int phases [2];

    watchdog_us = $realtime / 1000.0 + 800.0;
    case_file = case_path("flags.txt");
    parameters = new(case_file);
    for (int w = 0; w < 5; w++)
      profile[w] = '0;
    saturating_profile(5, delay_word(ONE, 1000));
    read_profile("closed_loop_profile.hex", 10);
    $readmemh(case_path("flags_in.hex"), stimulus);
    stop_on_errors();

    power_on_reset();
    load_reference();
    store_profile(0, 0);
    store_profile(1, 5);
    store_profile(4, 10);
    window_clock();
    @(posedge hclk);
    phases[0] = hclk_phase();
    phases[1] = (phases[0] + 2) % 4;
    measure_serving(phases);
    if (serve_delay[phases[0]] < 0 || serve_delay[phases[1]] < 0)
      fail_now("the serve delay of an hclk phase was not measured");

    // TRAIN of the flags case, written at both hclk phases
    train_trials = {};
    for (int s = 0; s < 2; s++)
      train_windows(parameters, phases[s], reference_edges[s]);
    judge_windows("TRAIN", train_trials, TRAIN_COMPLETE);

    // PROFILE_LOAD of a profile with a delay, at both hclk phases
    stream_constant({4{12'h7ff}}, edge_count + 4);
    profile_trials = {};
    for (int s = 0; s < 2; s++)
      profile_windows(phases[s], reference_edges[s]);
    judge_windows("PROFILE_LOAD", profile_trials, PROFILE_COMPLETE);
    set_hclk(4.0);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload":     test_workload();
      "linearizer":   test_linearizer();
      "wrap_up":      test_wrap("wrap_up");
      "wrap_down":    test_wrap("wrap_down");
      // Sign-off takes at most twelve runs, so the two wrap tests also run as one.
      "wraps": begin
        test_wrap("wrap_up");
        test_wrap("wrap_down");
      end
      "train_start":  test_train_start();
      "closed_loop":  test_closed_loop();
      "train_gaps":   test_train_gaps();
      // The two closed-loop tests also run as one, for the same reason.
      "closed_loops": begin
        test_closed_loop();
        test_train_gaps();
      end
      "live_profile": test_live_profile();
      "ahb":          test_ahb();
      "resets":       test_resets();
      "dividers":     test_dividers();
      "corrections":  test_corrections();
      "ordering":     test_ordering();
      "status_polls": test_status_polls();
      "port_resets":  test_port_resets();
      "correction_flags": test_correction_flags();
      "abort_windows": test_abort_windows();
      default: fail_now($sformatf("unknown test %s", name));
    endcase
  endtask

  // test selection
  initial begin
    string name;
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("shown_mismatches=%d", shown_mismatches));
    void'($value$plusargs("wrong=%s", wrong_check));
    keep_going = $test$plusargs("keep_going");
    if (!$value$plusargs("test=%s", test_name))
      fail_now("no +test given");
    progress($sformatf("test %s, ck_adc %.6f ns, hclk %.3f ns, ck_pt %.6f ns",
                       test_name, adc_period, hclk_period, pt_period));
    // A comma-separated list runs its tests one after another, each from
    // its own power-up reset, because sign-off takes at most twelve runs.
    name = "";
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        run_test(name);
        name = "";
      end else
        name = {name, test_name.substr(i, i)};
    finish_run();
  end
endmodule
