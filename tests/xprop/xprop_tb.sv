// Four-state reset testbench

`timescale 1ps / 1fs

module xprop_tb;

  localparam realtime ADC_HALF = 470.588;
  localparam realtime HCLK_HALF = 2000.0;
  localparam realtime PT_HALF = 470.588;
  localparam realtime ADC_STROBE = 200.0;
  localparam realtime HCLK_STROBE = 1000.0;
  localparam int RESET_CYCLES = 32;
  localparam int RUN_CYCLES = 400;
  localparam int TIMEOUT_CYCLES = 1000;

  // The family reset reaches the ck_adc registers within a few edges and the
  // hclk registers within three hclk edges. The divided clocks stop while the
  // count is held at 0, so the ck_d2 and ck_d4 registers are reset only after
  // rst_n rises, and their outputs are checked from the release edge, 15 edges
  // after the first edge that samples rst_n high.
  localparam int ADC_CHECK_FROM = 12;
  localparam int HCLK_CHECK_FROM = 4;
  localparam int RELEASE_AFTER_PIN = 15;

  localparam logic [15:0] ID = 16'h7000;
  localparam logic [15:0] HSTATUS = 16'h7008;
  localparam logic [15:0] FRAME = 16'h7134;
  localparam logic [31:0] ID_VALUE = 32'h7475_0104;

  logic         ck_adc = 1'b0;
  logic         hclk = 1'b0;
  logic         ck_pt = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;

  logic [47:0]  adc_data = '0;
  logic         adc_valid = 1'b0;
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

  int           adc_edges = 0;
  int           hclk_edges = 0;
  int           errors = 0;
  int           adc_check_from = ADC_CHECK_FROM;
  int           divided_check_from = TIMEOUT_CYCLES;
  int           adc_checks = 0;
  int           hclk_checks = 0;
  bit           done = 1'b0;
  bit           check_read_data = 1'b0;
  int           first_known [string];
  string        clock_of [string];
  int           unknown_samples [string];

  tumaco_lin u_dut (
    .ck_adc       (ck_adc),
    .rst_n        (rst_n),
    .adc_data     (adc_data),
    .adc_valid    (adc_valid),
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

  // divided clocks, which a netlist names after the clock mux cells
`ifdef NETLIST
  wire top_ck_d2 = u_dut.\u_clock_reset.u_ck_d2.u_mux.u_gate .Y;
  wire top_ck_d4 = u_dut.\u_clock_reset.u_ck_d4.u_mux.u_gate .Y;
  wire [3:0] lane_ck_d2 = {u_dut.u_lane3.\u_ck_d2.u_mux.u_gate .Y, u_dut.u_lane2.\u_ck_d2.u_mux.u_gate .Y,
                           u_dut.u_lane1.\u_ck_d2.u_mux.u_gate .Y, u_dut.u_lane0.\u_ck_d2.u_mux.u_gate .Y};
`else
  wire top_ck_d2 = u_dut.ck_d2;
  wire top_ck_d4 = u_dut.ck_d4;
  wire [3:0] lane_ck_d2 = {u_dut.u_lane3.ck_d2, u_dut.u_lane2.ck_d2, u_dut.u_lane1.ck_d2, u_dut.u_lane0.ck_d2};
`endif

  // Lane outputs and the top's lane controls. dly_abs is left out with the
  // data, because it has no reset and is read only with dly_load.
  wire [3:0] lane_cor_valid = {u_dut.u_lane3.cor_valid, u_dut.u_lane2.cor_valid, u_dut.u_lane1.cor_valid, u_dut.u_lane0.cor_valid};
  wire [3:0] lane_est_valid = {u_dut.u_lane3.est_valid, u_dut.u_lane2.est_valid, u_dut.u_lane1.est_valid, u_dut.u_lane0.est_valid};
  wire [3:0] lane_stat_skip = {u_dut.u_lane3.stat_skip, u_dut.u_lane2.stat_skip, u_dut.u_lane1.stat_skip, u_dut.u_lane0.stat_skip};
  wire [3:0] lane_stat_hold = {u_dut.u_lane3.stat_hold, u_dut.u_lane2.stat_hold, u_dut.u_lane1.stat_hold, u_dut.u_lane0.stat_hold};
  wire [3:0] lane_stat_sat = {u_dut.u_lane3.stat_sat, u_dut.u_lane2.stat_sat, u_dut.u_lane1.stat_sat, u_dut.u_lane0.stat_sat};
  wire [3:0] lane_rst_n = {u_dut.u_lane3.rst_n, u_dut.u_lane2.rst_n, u_dut.u_lane1.rst_n, u_dut.u_lane0.rst_n};

  // clocks
  always #ADC_HALF ck_adc = !ck_adc;
  always #HCLK_HALF hclk = !hclk;

  initial begin
    #123.0;
    forever #PT_HALF ck_pt = !ck_pt;
  end

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  // check one group of signals and note when each first became known
  task automatic check_known(input string clock, input string name, input logic [31:0] value, input int edge_number,
                             input bit enforce);
    if (!$isunknown(value) && !first_known.exists(name)) begin
      first_known[name] = edge_number;
      clock_of[name] = clock;
    end
    if (enforce && $isunknown(value)) begin
      unknown_samples[name]++;
      errors++;
      if (unknown_samples[name] <= 3) begin
        $error("%s is %b at %s edge %0d", name, value, clock, edge_number);
      end
    end
  endtask

  // ck_adc family controls, sampled between the edges
  always @(posedge ck_adc) begin
    bit enforce;
    bit enforce_divided;
    adc_edges++;
    #ADC_STROBE;
    enforce = adc_edges >= adc_check_from && !done;
    enforce_divided = adc_edges >= divided_check_from && !done;
    if (enforce) begin
      adc_checks++;
    end
    check_known("ck_adc", "out_valid", out_valid, adc_edges, enforce);
    check_known("ck_adc", "top ck_d2", top_ck_d2, adc_edges, enforce);
    check_known("ck_adc", "top ck_d4", top_ck_d4, adc_edges, enforce);
    check_known("ck_adc", "lane ck_d2", lane_ck_d2, adc_edges, enforce);
    check_known("ck_adc", "lane cor_valid", lane_cor_valid, adc_edges, enforce);
    check_known("ck_adc", "lane est_valid", lane_est_valid, adc_edges, enforce_divided);
    check_known("ck_adc", "lane stat_skip", lane_stat_skip, adc_edges, enforce);
    check_known("ck_adc", "lane stat_hold", lane_stat_hold, adc_edges, enforce);
    check_known("ck_adc", "lane stat_sat", lane_stat_sat, adc_edges, enforce);
    check_known("ck_adc", "lane rst_n", lane_rst_n, adc_edges, enforce);
    check_known("ck_adc", "lane div_phase", u_dut.u_lane0.div_phase, adc_edges, enforce);
    check_known("ck_adc", "lane frame_valid", u_dut.u_lane0.frame_valid, adc_edges, enforce);
    check_known("ck_adc", "lane ref_valid", u_dut.u_lane0.ref_valid, adc_edges, enforce_divided);
    check_known("ck_adc", "lane coef_wr", u_dut.u_lane0.coef_wr, adc_edges, enforce_divided);
    check_known("ck_adc", "lane coef_apply", u_dut.u_lane0.coef_apply, adc_edges, enforce_divided);
    check_known("ck_adc", "lane dly_load", u_dut.u_lane0.dly_load, adc_edges, enforce_divided);
  end

  // AHB outputs, sampled between the hclk edges
  always @(posedge hclk) begin
    bit enforce;
    hclk_edges++;
    #HCLK_STROBE;
    enforce = hclk_edges >= HCLK_CHECK_FROM && !done;
    if (enforce) begin
      hclk_checks++;
    end
    check_known("hclk", "ahb_hreadyout", ahb_hreadyout, hclk_edges, enforce);
    check_known("hclk", "ahb_hresp", ahb_hresp, hclk_edges, enforce);
    if (check_read_data) begin
      check_known("hclk", "ahb_hrdata", ahb_hrdata, hclk_edges, enforce);
    end
  end

  // catch an unknown divided clock between the samples too
  always @(top_ck_d2, top_ck_d4, lane_ck_d2) begin
    if (adc_edges >= adc_check_from && !done && $isunknown({top_ck_d2, top_ck_d4, lane_ck_d2})) begin
      unknown_samples["divided clock change"]++;
      errors++;
      if (unknown_samples["divided clock change"] <= 3) begin
        $error("divided clock unknown at %.3f ps", $realtime);
      end
    end
  end

  task automatic report();
    foreach (unknown_samples[name]) begin
      if (first_known.exists(name)) begin
        $display("  %s known from %s edge %0d, unknown in %0d checked samples", name, clock_of[name], first_known[name],
                 unknown_samples[name]);
      end else begin
        $display("  %s never known, unknown in %0d checked samples", name, unknown_samples[name]);
      end
    end
    foreach (first_known[name]) begin
      if (!unknown_samples.exists(name)) begin
        $display("  %s known from %s edge %0d", name, clock_of[name], first_known[name]);
      end
    end
    $display("%0d ck_adc and %0d hclk samples checked, %0d errors", adc_checks, hclk_checks, errors);
    if (errors == 0) begin
      $display("SIMX PASS");
    end else begin
      $display("SIMX FAIL");
    end
    $finish;
  endtask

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

  task automatic read_register(input string name, input logic [15:0] address, input bit must_be_known,
                               output logic [31:0] value);
    logic error;
    ahb_transfer(address, 1'b0, '0, value, error);
    $display("[%0d] read %s: %h, response %s", adc_edges, name, value, error === 1'b0 ? "OKAY" : "ERROR");
    if (error !== 1'b0) begin
      fail($sformatf("read of %s answered with hresp %b", name, error));
    end
    if (must_be_known && $isunknown(value)) begin
      fail($sformatf("read of %s returned %h", name, value));
    end
  endtask

  // feed a known frame on every edge
  always @(posedge ck_adc) begin
    #ADC_STROBE;
    adc_data <= {adc_data[46:0], adc_data[47] ^ adc_data[42] ^ 1'b1};
  end

  // Hold the design's own assertions off until the family reset is known.
  // lanes_in_step in the estimator is disabled by a reset that is still
  // unknown at the first ck_d2 edge, and fails there.
  initial begin
    $assertoff(0, u_dut);
    wait (u_dut.u_lane0.rst_n === 1'b0);
    @(posedge ck_adc);
    $asserton(0, u_dut);
    $display("[%0d] design assertions on", adc_edges);
  end

  initial begin
    logic [31:0] value;
    logic error;
    int pin_high_cycles;
    int polls;
    string line;

    if ($test$plusargs("check_read_data")) begin
      check_read_data = 1'b1;
      $display("checking ahb_hrdata as well, which has no reset and must fail");
    end

    // optionally start with rst_n high and let it fall
    if (!$value$plusargs("pin_high_cycles=%d", pin_high_cycles)) begin
      pin_high_cycles = 0;
    end
    if (pin_high_cycles > 0) begin
      $display("rst_n high for %0d cycles before the reset", pin_high_cycles);
      rst_n = 1'b1;
      adc_check_from = TIMEOUT_CYCLES;
      repeat (pin_high_cycles) @(posedge ck_adc);
      #ADC_STROBE;
      rst_n = 1'b0;
      adc_check_from = adc_edges + ADC_CHECK_FROM;
    end

    // hold both resets from an unknown start
    $display("[%0d] rst_n and hresetn low for %0d ck_adc cycles", adc_edges, RESET_CYCLES);
    line = "";
    repeat (RESET_CYCLES) begin
      @(posedge ck_adc);
      #ADC_STROBE;
`ifdef NETLIST
      line = {line, $sformatf(" %b%b", top_ck_d4, top_ck_d2)};
`else
      line = {line, $sformatf(" %0d", u_dut.u_clock_reset.divider_count)};
      if ($isunknown(u_dut.u_clock_reset.divider_count)) begin
        line = {line, "x"};
      end
`endif
    end
`ifdef NETLIST
    $display("ck_d4 and ck_d2 at each edge of the reset:%s", line);
`else
    $display("divider count at each edge of the reset:%s", line);
`endif
    rst_n = 1'b1;
    hresetn = 1'b1;
    adc_valid = 1'b1;
    divided_check_from = adc_edges + 1 + RELEASE_AFTER_PIN;
    $display("[%0d] resets released, ck_d2 and ck_d4 outputs checked from edge %0d", adc_edges, divided_check_from);

    // read the ID, wait for READY, read a ck_d4 register
    repeat (4) @(posedge hclk);
    read_register("ID", ID, 1'b1, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID reads %h, expected %h", value, ID_VALUE));
    end
    polls = 0;
    do begin
      ahb_transfer(HSTATUS, 1'b0, '0, value, error);
      polls++;
    end while (value[0] !== 1'b1 && polls < 40);
    $display("[%0d] HSTATUS reads %h after %0d reads", adc_edges, value, polls);
    if (value[0] !== 1'b1 || error !== 1'b0) begin
      fail($sformatf("READY never set, HSTATUS reads %h, response %b", value, error));
    end
    read_register("FRAME", FRAME, 1'b1, value);

    // run on with traffic
    while (adc_edges < RESET_CYCLES + RUN_CYCLES) @(posedge ck_adc);
    #ADC_STROBE;

    // report
    done = 1'b1;
    report();
  end

  // stop a run whose transfer never completes
  initial begin
    wait (adc_edges >= TIMEOUT_CYCLES);
    fail($sformatf("time-out after %0d ck_adc edges", adc_edges));
    done = 1'b1;
    report();
  end

endmodule
