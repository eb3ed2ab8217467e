// Top scan shift testbench

`timescale 1ns / 1ps

module scan_shift_top_tb;

  localparam int CHAINS = 56;
  localparam int EXTRA_BITS = 64;
  localparam int CHAIN_LIMIT = 1000;
  localparam realtime HALF_PERIOD = 5.0;
  localparam int PROGRESS_STEP = 200;

  logic              ck_adc = 1'b0;
  logic              hclk = 1'b0;
  logic              ck_pt = 1'b0;
  logic              scan_mode = 1'b1;
  logic              scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // The functional inputs and both resets stay unknown, so the shift must not depend on them.
  logic              rst_n;
  logic              hresetn;
  logic [47:0]       adc_data;
  logic              adc_valid;
  logic              ahb_hsel;
  logic [15:0]       ahb_haddr;
  logic [1:0]        ahb_htrans;
  logic              ahb_hwrite;
  logic [2:0]        ahb_hsize;
  logic [2:0]        ahb_hburst;
  logic [3:0]        ahb_hprot;
  logic [31:0]       ahb_hwdata;
  logic              ahb_hready;
  logic [255:0]      pt_in;

  int                chain_length [CHAINS];
  int                longest = 0;
  int                pattern_bits;
  int                cycles;
  logic [CHAINS-1:0] stimulus [];
  logic [CHAINS-1:0] observed [];
  int                errors = 0;
  int                chains_passed = 0;

  tumaco_lin u_dut (
    .ck_adc        (ck_adc),
    .rst_n         (rst_n),
    .adc_data      (adc_data),
    .adc_valid     (adc_valid),
    .out_data      (),
    .out_valid     (),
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
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .ck_pt         (ck_pt),
    .pt_in         (pt_in),
    .pt_out        (),
    .scan_mode     (scan_mode),
    .scan_enable   (scan_enable),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Chip select and write enable of every SRAM, as the netlist names the macros
  wire [8:0] sram_select = {
    u_dut.\u_memory_bank.u_profile.u_macro .ce_in,
    u_dut.\u_memory_bank.g_lane[3].u_reference.u_macro .ce_in,
    u_dut.\u_memory_bank.g_lane[2].u_reference.u_macro .ce_in,
    u_dut.\u_memory_bank.g_lane[1].u_reference.u_macro .ce_in,
    u_dut.\u_memory_bank.g_lane[0].u_reference.u_macro .ce_in,
    u_dut.\u_memory_bank.g_lane[3].u_capture.u_macro .ce_in,
    u_dut.\u_memory_bank.g_lane[2].u_capture.u_macro .ce_in,
    u_dut.\u_memory_bank.g_lane[1].u_capture.u_macro .ce_in,
    u_dut.\u_memory_bank.g_lane[0].u_capture.u_macro .ce_in
  };
  wire [8:0] sram_write = {
    u_dut.\u_memory_bank.u_profile.u_macro .we_in,
    u_dut.\u_memory_bank.g_lane[3].u_reference.u_macro .we_in,
    u_dut.\u_memory_bank.g_lane[2].u_reference.u_macro .we_in,
    u_dut.\u_memory_bank.g_lane[1].u_reference.u_macro .we_in,
    u_dut.\u_memory_bank.g_lane[0].u_reference.u_macro .we_in,
    u_dut.\u_memory_bank.g_lane[3].u_capture.u_macro .we_in,
    u_dut.\u_memory_bank.g_lane[2].u_capture.u_macro .we_in,
    u_dut.\u_memory_bank.g_lane[1].u_capture.u_macro .we_in,
    u_dut.\u_memory_bank.g_lane[0].u_capture.u_macro .we_in
  };
  int        sram_cycles = 0;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  // Count pattern bits that differ on one chain at a given lag and polarity
  function automatic int mismatches(input int chain, input int lag, input bit inverted, input bit stop_at_first,
                                    output int first_cycle);
    int count = 0;
    first_cycle = -1;
    for (int bit_index = 0; bit_index < pattern_bits; bit_index++) begin
      if (observed[bit_index + lag][chain] !== (stimulus[bit_index][chain] ^ inverted)) begin
        if (count == 0) first_cycle = bit_index + lag;
        count++;
        if (stop_at_first) return count;
      end
    end
    return count;
  endfunction

  // Find the lag and polarity at which the whole pattern leaves a chain
  function automatic bit measure(input int chain, output int lag, output bit inverted);
    int first_cycle;
    for (lag = 1; lag + pattern_bits <= cycles; lag++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        inverted = polarity[0];
        if (mismatches(chain, lag, inverted, 1'b1, first_cycle) == 0) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    // Chain lengths from the top and lane chain lists
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain])) begin
        fail($sformatf("no length given for chain %0d", chain));
        chain_length[chain] = 0;
      end else if (chain_length[chain] < 1 || chain_length[chain] > CHAIN_LIMIT) begin
        fail($sformatf("chain %0d length %0d is outside 1 to %0d", chain, chain_length[chain], CHAIN_LIMIT));
      end
      if (chain_length[chain] > longest) longest = chain_length[chain];
    end
    if (errors != 0) begin
      $display("SCAN FAIL");
      $finish;
    end

    // Pattern, then fill until the last pattern bit leaves the longest chain
    pattern_bits = longest + EXTRA_BITS;
    cycles = pattern_bits + longest + EXTRA_BITS;
    stimulus = new[cycles];
    observed = new[cycles + 1];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      stimulus[cycle] = CHAINS'({$urandom, $urandom});
    end
    $display("%0d chains, longest %0d flops, %0d pattern bits, %0d shift cycles", CHAINS, longest, pattern_bits, cycles);

    // Shift with the input changed and the output sampled at the falling edge
    // The three shift clocks are unrelated in the constraints, but no chain runs from one to another, so
    // they are pulsed together.
    observed[0] = scan_out;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #HALF_PERIOD;

      // Check that no SRAM is selected or written at the coming shift edge
      if (sram_select !== '0 || sram_write !== '0) begin
        sram_cycles++;
        if (sram_cycles <= 3) begin
          fail($sformatf("SRAM access during shift at cycle %0d: select %b, write %b (profile, reference 3 to 0, capture 3 to 0)",
                         cycle, sram_select, sram_write));
        end
      end
      ck_adc = 1'b1;
      hclk = 1'b1;
      ck_pt = 1'b1;
      #HALF_PERIOD;
      ck_adc = 1'b0;
      hclk = 1'b0;
      ck_pt = 1'b0;
      observed[cycle + 1] = scan_out;
      if ((cycle + 1) % PROGRESS_STEP == 0 || cycle + 1 == cycles) begin
        $display("[%0d] shifted, scan_out %b", cycle + 1, scan_out);
      end
    end

    // Check each chain at its listed length
    // Every flop drives the next one from its QN, so a chain inverts when its length is odd.
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit expected_inverted;
      int first_cycle;
      int wrong_bits;
      int measured_length;
      bit measured_inverted;
      string measured;
      expected_inverted = chain_length[chain][0];
      wrong_bits = mismatches(chain, chain_length[chain], expected_inverted, 1'b0, first_cycle);
      if (measure(chain, measured_length, measured_inverted)) begin
        measured = $sformatf("%0d, %s", measured_length, measured_inverted ? "inverted" : "true");
      end else begin
        measured = "none";
      end
      if (wrong_bits == 0) begin
        chains_passed++;
        $display("chain %2d: %0d flops, %s, %0d bits matched", chain, chain_length[chain],
                 expected_inverted ? "inverted" : "true", pattern_bits);
      end else begin
        fail($sformatf("chain %0d: %0d of %0d bits wrong at length %0d %s, first after %0d cycles, pattern found at %s",
                       chain, wrong_bits, pattern_bits, chain_length[chain], expected_inverted ? "inverted" : "true",
                       first_cycle, measured));
      end
    end

    if (sram_cycles == 0) begin
      $display("SRAMs: none selected or written in %0d shift cycles", cycles);
    end else begin
      $display("SRAMs: accessed in %0d of %0d shift cycles", sram_cycles, cycles);
      errors += sram_cycles - (sram_cycles < 3 ? sram_cycles : 3);
    end
    $display("%0d of %0d chains passed, %0d errors", chains_passed, CHAINS, errors);
    if (errors == 0 && chains_passed == CHAINS) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
