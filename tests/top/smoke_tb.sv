// Top-level smoke test

`timescale 1ps / 1ps

module smoke_tb;

  localparam int ADC_HALF = 470;
  localparam int HCLK_HALF = 2000;

  localparam logic [15:0] ID = 16'h7000;
  localparam logic [15:0] SOFT_RESET = 16'h7004;
  localparam logic [15:0] HSTATUS = 16'h7008;
  localparam logic [15:0] CMD = 16'h7100;
  localparam logic [15:0] STATUS = 16'h7104;
  localparam logic [15:0] DRIFT = 16'h710C;
  localparam logic [15:0] DELAY_F_LO = 16'h7110;
  localparam logic [15:0] REF_PHASE = 16'h7118;
  localparam logic [15:0] TRAIN_M0 = 16'h711C;
  localparam logic [15:0] CAPTURE_M0 = 16'h7130;
  localparam logic [15:0] F_NOW_LO = 16'h7138;
  localparam logic [15:0] PROFILE = 16'h7108;
  localparam logic [15:0] DRIFT_NOW = 16'h7140;
  localparam logic [15:0] LOAD_M = 16'h7144;
  localparam logic [15:0] APPLY_M = 16'h7148;

  logic         ck_adc = 1'b0;
  logic         hclk = 1'b0;
  logic         ck_pt = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic [47:0]  adc_data;
  logic         adc_valid = 1'b0;
  logic [63:0]  out_data;
  logic         out_valid;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [255:0] pt_in = '0;
  logic [255:0] pt_out;
  logic [55:0]  scan_out;

  int           failures = 0;
  int           checks = 0;
  longint       adc_cycle = 0;
  longint       release_cycle = -1;
  int           valid_count = 0;
  logic [15:0]  wrap_frames [$];
  logic [15:0]  held_frames [$];
  logic [15:0]  last_index;
  logic [15:0]  index_history [longint];
  longint       first_write_cycle;
  bit           unity_lane;

  always #(ADC_HALF) ck_adc = !ck_adc;
  always #(HCLK_HALF) hclk = !hclk;
  always #(ADC_HALF + 13) ck_pt = !ck_pt;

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
    .ahb_hsize    (ahb_hsize),
    .ahb_hburst   (3'b000),
    .ahb_hprot    (4'b0011),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hresp    (ahb_hresp),
    .ck_pt        (ck_pt),
    .pt_in        (pt_in),
    .pt_out       (pt_out),
    .scan_mode    (1'b0),
    .scan_enable  (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // a known raw value for every ck_adc cycle and lane
  function automatic logic [11:0] raw_sample(longint cycle, int lane);
    return 12'((cycle * 4 + lane) * 37);
  endfunction

  always @(posedge ck_adc) begin
    adc_cycle <= adc_cycle + 1;
  end

  always @(negedge ck_adc) begin
    for (int l = 0; l < 4; l++) begin
      adc_data[12*l +: 12] <= raw_sample(adc_cycle, l);
    end
  end

  // Find the release edge: the family reset is seen released between edges,
  // and the next edge is the first that the logic sees out of reset.
  always @(negedge ck_adc) begin
    if (release_cycle < 0 && u_dut.family_reset_n === 1'b1) begin
      release_cycle <= adc_cycle;
    end
  end

  always @(negedge ck_adc) begin
    if (out_valid === 1'b1) begin
      valid_count <= valid_count + 1;
    end
  end

  // note every frame that the top's accumulator skips or holds
  always @(negedge ck_adc) begin
    index_history[adc_cycle] = u_dut.u_delay_tracker.frame_index;
    if (u_dut.capture_write === 1'b1 && u_dut.capture_address == 8'd0 && first_write_cycle < 0) begin
      first_write_cycle = adc_cycle;
    end
    last_index <= u_dut.u_delay_tracker.frame_index;
    if (u_dut.family_reset_n === 1'b1) begin
      if (u_dut.u_delay_tracker.frame_index == last_index + 16'd2) begin
        wrap_frames.push_back(last_index + 16'd1);
      end
      if (u_dut.u_delay_tracker.frame_pending === 1'b1) begin
        held_frames.push_back(u_dut.u_delay_tracker.frame_index);
      end
    end
  end

  task automatic check(input string what, input logic ok);
    checks++;
    if (ok !== 1'b1) begin
      failures++;
      $display("FAIL %s", what);
    end else begin
      $display("ok   %s", what);
    end
  endtask

  // one AHB-Lite transfer, no pipelining
  task automatic transfer(input logic [15:0] address, input logic write, input logic [2:0] size,
                          input logic [31:0] data, output logic [31:0] read_data, output logic error);
    @(posedge hclk);
    #100;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    #100;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    read_data = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] unused;
    logic        error;
    transfer(address, 1'b1, 3'd2, data, unused, error);
    check($sformatf("write 0x%04h response %s", address, expect_error ? "ERROR" : "OKAY"), error === expect_error);
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] data, input logic expect_error);
    logic error;
    transfer(address, 1'b0, 3'd2, 32'd0, data, error);
    check($sformatf("read 0x%04h response %s", address, expect_error ? "ERROR" : "OKAY"), error === expect_error);
  endtask

  // capture at a drift that wraps every 1,030 to 1,111 frames
  task automatic capture_with_wraps(input logic [31:0] drift, input logic [31:0] delay, input string name);
    logic [31:0] value;
    logic [15:0] m0;
    int          wraps_inside;
    int          wraps_before;
    write_word(DRIFT, drift, 1'b0);
    write_word(DELAY_F_LO, delay, 1'b0);
    write_word(CMD, 32'h0000_0008, 1'b0);
    wait_status(11, 20);
    wrap_frames.delete();
    held_frames.delete();
    first_write_cycle = -1;
    write_word(STATUS, 32'h000F_0F00, 1'b0);
    write_word(CMD, 32'h0000_0001, 1'b0);
    wait_status(8, 1500);
    read_word(CAPTURE_M0, value, 1'b0);
    m0 = value[15:0];
    wraps_inside = 0;
    wraps_before = 0;
    // A skipped frame must lie outside the window. A held frame is produced a
    // cycle late, which is harmless only for the window's first frame.
    foreach (wrap_frames[i]) begin
      if (16'(wrap_frames[i] - m0) < 16'd1024) begin
        wraps_inside++;
      end
      if (16'(m0 - wrap_frames[i]) < 16'd2000) begin
        wraps_before++;
      end
    end
    foreach (held_frames[i]) begin
      if (16'(held_frames[i] - m0) < 16'd1024 && held_frames[i] != m0) begin
        wraps_inside++;
      end
      if (16'(m0 - held_frames[i]) < 16'd2000) begin
        wraps_before++;
      end
    end
    $display("     %s: %0d wraps before the window, first kept frame %0d", name, wraps_before, m0);
    // The first word is written four edges after the write enable is seen,
    // and its entry 0 left the accumulator 16 edges before that write.
    check($sformatf("%s: CAPTURE_M0 is the frame in entry 0", name),
          first_write_cycle > 0 && index_history[first_write_cycle - 12] === m0);
    check($sformatf("%s: a wrap came before the window", name), wraps_before > 0);
    check($sformatf("%s: no skip or hold inside the window", name), wraps_inside == 0);
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    logic        error;
    for (int i = 0; i < 200; i++) begin
      transfer(HSTATUS, 1'b0, 3'd2, 32'd0, status, error);
      if (status[0] === 1'b1) begin
        break;
      end
    end
    check("READY sets", status[0] === 1'b1);
  endtask

  task automatic wait_status(input int bit_index, input int limit);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      read_word(STATUS, status, 1'b0);
      if (status[bit_index] === 1'b1) begin
        break;
      end
    end
    check($sformatf("STATUS bit %0d sets", bit_index), status[bit_index] === 1'b1);
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] word_low;
    logic [31:0] word_high;
    logic        error;
    logic [15:0] m0;
    longint      frame_cycle;

    unity_lane = $test$plusargs("unity_lane");
    $display("reset");
    repeat (40) @(posedge ck_adc);
    rst_n = 1'b1;
    hresetn = 1'b1;
    adc_valid = 1'b1;

    $display("hclk registers");
    read_word(ID, value, 1'b0);
    check("ID value", value === 32'h7475_0104);
    wait_ready();
    read_word(16'h7FF0, value, 1'b1);

    $display("ck_d4 register through the handshake");
    write_word(REF_PHASE, 32'h0000_0155, 1'b0);
    read_word(REF_PHASE, value, 1'b0);
    check("REF_PHASE reads back", value === 32'h0000_0155);

    $display("reference SRAM: word, then a halfword merged into it");
    write_word(16'h4818, 32'h1122_3344, 1'b0);
    write_word(16'h481C, 32'h5566_7788, 1'b0);
    transfer(16'h481E, 1'b1, 3'd1, 32'hABCD_0000, value, error);
    check("halfword write OKAY", error === 1'b0);
    read_word(16'h4818, word_low, 1'b0);
    read_word(16'h481C, word_high, 1'b0);
    check("low half of the word kept", word_low === 32'h1122_3344);
    check("halfword merged", word_high === 32'hABCD_7788);

    $display("sample path");
    @(negedge ck_adc);
    #1;
    check("out_valid rose 20 cycles after the release edge",
          release_cycle > 0 && valid_count == int'(adc_cycle - release_cycle - 20));

    $display("absolute delay load");
    write_word(DRIFT, 32'd0, 1'b0);
    write_word(DELAY_F_LO, 32'h4000_0000, 1'b0);
    write_word(CMD, 32'h0000_0008, 1'b0);
    wait_status(11, 20);
    read_word(F_NOW_LO, value, 1'b0);
    check("F_NOW holds the loaded delay", value === 32'h4000_0000);
    read_word(LOAD_M, value, 1'b0);
    $display("     load frame m = %0d", value);

    $display("capture");
    write_word(DELAY_F_LO, 32'd0, 1'b0);
    write_word(CMD, 32'h0000_0008, 1'b0);
    wait_status(11, 20);
    write_word(STATUS, 32'h0000_0800, 1'b0);
    write_word(CMD, 32'h0000_0001, 1'b0);
    read_word(16'h0000, value, 1'b1);
    wait_status(8, 400);
    read_word(CAPTURE_M0, value, 1'b0);
    m0 = value[15:0];
    for (int w = 0; w < 256; w += 85) begin
      for (int j = 0; j < 4; j++) begin
        read_word(16'(16'h1000 + 16 * w + 4 * j), value, 1'b0);
        frame_cycle = release_cycle + longint'(16'(m0 + 16'(4 * w + j)));
        check($sformatf("lane 1 word %0d entry %0d corrected sample is frame m0+%0d", w, j, 4 * w + j),
              value[31:16] === (unity_lane ? 16'(signed'(raw_sample(frame_cycle, 1))) : 16'd0));
        check($sformatf("lane 1 word %0d entry %0d raw sample is 20 frames later", w, j),
              value[15:0] === 16'(signed'(raw_sample(frame_cycle + 20, 1))));
      end
    end

    $display("training (no estimator terms from the lanes, so the step is singular)");
    write_word(CMD, 32'h0000_0002, 1'b0);
    read_word(16'h4000, value, 1'b1);
    wait_status(9, 600);
    read_word(STATUS, value, 1'b0);
    check("SINGULAR set with TRAIN_DONE", value[17] === 1'b1);
    read_word(TRAIN_M0, value, 1'b0);
    $display("     training window m0 = %0d", value);

    $display("profile load with a delay in word 4");
    write_word(16'h6260, 32'h2345_6789, 1'b0);
    write_word(16'h6264, 32'h0000_0001, 1'b0);
    write_word(16'h6268, 32'h0000_0123, 1'b0);
    write_word(16'h627C, 32'h8000_0000, 1'b0);
    write_word(PROFILE, 32'd3, 1'b0);
    write_word(CMD, 32'h0000_0004, 1'b0);
    wait_status(10, 40);
    read_word(DRIFT_NOW, value, 1'b0);
    check("profile drift loaded", value === 32'h0000_0123);
    read_word(APPLY_M, word_low, 1'b0);
    read_word(LOAD_M, word_high, 1'b0);
    check("apply and delay load in the same frame", word_low === word_high);

    $display("drift of 2^-10 is refused");
    write_word(DRIFT, 32'h0040_0000, 1'b0);
    write_word(CMD, 32'h0000_0008, 1'b0);
    write_word(STATUS, 32'h000F_0F00, 1'b0);
    write_word(CMD, 32'h0000_0001, 1'b0);
    wait_status(8, 20);
    read_word(STATUS, value, 1'b0);
    check("DRIFT_REFUSED with CAPTURE_DONE", value[16] === 1'b1);
    write_word(DRIFT, 32'd0, 1'b0);
    write_word(CMD, 32'h0000_0008, 1'b0);

    $display("captures at high drift");
    capture_with_wraps(32'h003A_FB7F, 32'hFD70_A3D7, "+900 ppm");
    capture_with_wraps(32'hFFC5_0481, 32'h028F_5C29, "-900 ppm");
    capture_with_wraps(32'h003F_91E6, 32'h0000_0000, "+970 ppm");
    write_word(DRIFT, 32'd0, 1'b0);
    write_word(DELAY_F_LO, 32'd0, 1'b0);
    write_word(CMD, 32'h0000_0008, 1'b0);

    $display("hresetn in the middle of a ck_d4 read, then a read at once");
    write_word(REF_PHASE, 32'h0000_02AA, 1'b0);
    fork
      transfer(REF_PHASE, 1'b0, 3'd2, 32'd0, value, error);
      begin
        repeat (3) @(posedge hclk);
        #300;
        hresetn = 1'b0;
        repeat (2) @(posedge hclk);
        #300;
        hresetn = 1'b1;
      end
    join
    read_word(REF_PHASE, value, 1'b0);
    check("first read after hresetn returns the register", value === 32'h0000_02AA);

    $display("rst_n in the middle of a ck_d4 read");
    fork
      transfer(REF_PHASE, 1'b0, 3'd2, 32'd0, value, error);
      begin
        repeat (3) @(posedge hclk);
        rst_n = 1'b0;
        repeat (3) @(posedge ck_adc);
        rst_n = 1'b1;
      end
    join
    check("read caught by rst_n ends with ERROR", error === 1'b1);
    wait_ready();
    read_word(REF_PHASE, value, 1'b0);
    check("REF_PHASE reset by rst_n", value === 32'h0);

    $display("soft reset");
    write_word(SOFT_RESET, 32'h1, 1'b0);
    read_word(REF_PHASE, value, 1'b1);
    wait_ready();
    read_word(REF_PHASE, value, 1'b0);
    check("REF_PHASE back to reset value", value === 32'h0);

    $display("pass-through");
    pt_in = {8{32'hC0FF_EE00}};
    repeat (3) @(posedge ck_pt);
    #1;
    check("pt_out follows pt_in", pt_out === pt_in);

    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  initial begin
    #(200_000_000);
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", checks - failures, failures + 1);
    $finish;
  end

endmodule
