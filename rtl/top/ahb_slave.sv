// AHB-Lite slave

module ahb_slave (
  input  logic        hclk,
  input  logic        checks_on,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  input  logic        port_release,
  output logic        port_active,
  output logic        soft_reset_request,
  output logic        handshake_clear,
  output logic        request,
  output logic [15:0] request_address,
  output logic        request_write,
  output logic [1:0]  request_size,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  // The revision field comes from tie cells, one pair a bit, so that a
  // metal-only revision can change it.
  localparam logic [15:0] ID_BLOCK = 16'h7475;
  localparam logic [7:0] ID_MAJOR = 8'h01;
  localparam logic [7:0] ID_REVISION = 8'h04;

  // The request stays low this long after it falls, so that the ck_d4 end
  // sees every low phase. After hresetn the wait is longer, to cover the
  // ck_d4 end clearing its acknowledge through both synchronizers. A write
  // waits two edges after its data is taken, until the synchronized hresetn
  // shows that hresetn was still high at that edge.
  localparam logic [3:0] QUIET_AFTER_REQUEST = 4'd4;
  localparam logic [3:0] QUIET_AFTER_RESET = 4'd10;
  localparam logic [3:0] QUIET_AFTER_DATA = 4'd2;

  typedef enum logic [2:0] {
    IDLE,
    ERROR_FIRST,
    ERROR_SECOND,
    WAIT_START,
    WAIT_ACK
  } state_t;

  state_t      state;
  logic        reset_n;
  logic        release_seen;
  logic        ack_sync;
  logic        ready;
  logic [2:0]  clear_hold;
  logic [3:0]  quiet;

  logic        accept;
  logic [15:0] phase_address;
  logic [2:0]  phase_size;
  logic        take;
  logic        take_error;
  logic        take_hclk;
  logic        early_transfer;
  logic        data_edge;
  logic [31:0] write_data;
  logic [31:0] hclk_read_value;
  logic [7:0]  revision;

  logic [15:0] address_q;
  logic        write_q;
  logic        hclk_write_pending;
  logic        soft_reset_write;
  logic [1:0]  soft_reset_taken;
  logic        soft_reset_pending;

  reset_sync u_reset_sync (
    .clk        (hclk),
    .rst_async_n(hresetn),
    .rst_sync_n (reset_n)
  );

  sync_2ff u_release_sync (
    .clk(hclk),
    .d  (port_release),
    .q  (release_seen)
  );

  sync_2ff u_ack_sync (
    .clk(hclk),
    .d  (acknowledge),
    .q  (ack_sync)
  );

  // revision field
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : revision_bits
    revision_bit #(
      .VALUE(ID_REVISION[bit_index])
    ) u_revision_bit (
      .value(revision[bit_index])
    );
  end

  // decode the address phase
  function automatic logic hclk_register(logic [15:2] address);
    return address[15:4] == 12'h700 && address[3:2] != 2'b11;
  endfunction

  function automatic logic datapath_register(logic [15:2] address);
    logic lower;
    logic upper;
    logic counter;
    lower = address[7:6] == 2'b00;
    upper = address[7:4] == 4'h4 && address[3:2] != 2'b11;
    counter = address[7:6] == 2'b10 && address[3:2] != 2'b11;
    return address[15:8] == 8'h71 && (lower || upper || counter);
  endfunction

  function automatic logic address_fault(logic [15:0] address, logic [2:0] size);
    logic memory;
    logic register;
    logic bad_size;
    memory = address[15:14] == 2'b00 || address[15:13] == 3'b010 || address[15:11] == 5'b01100;
    register = hclk_register(address[15:2]) || datapath_register(address[15:2]);
    bad_size = size[2]
            || size[1:0] == 2'b11
            || (size[1:0] == 2'b01 && address[0])
            || (size[1:0] == 2'b10 && address[1:0] != 2'b00)
            || (register && size[1:0] != 2'b10);
    return !(memory || register) || bad_size;
  endfunction

  // Take a transfer in IDLE, in the last cycle of an ERROR, and in the reset
  // cycles that follow the rise of hresetn. A master drives IDLE while hresetn
  // is low, so a transfer seen during the port's reset is the first one after
  // it, and it is served rather than lost behind the reset synchronizer.
  //
  // The simulator evaluates logic whose only inputs are written through a
  // virtual interface just once, at time zero. The address and size are
  // therefore gated with ahb_hready, which the testbench drives directly, so
  // that every decode term keeps it after synthesis splits the decode into gates.
  assign phase_address = ahb_hready ? ahb_haddr : 16'd0;
  assign phase_size = ahb_hready ? ahb_hsize : 3'd0;

  assign accept = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign take = accept && (!reset_n || state == IDLE || state == ERROR_SECOND);
  assign take_error = take && address_fault(phase_address, phase_size);
  assign take_hclk = take && !address_fault(phase_address, phase_size) && hclk_register(phase_address[15:2]);

  // Read the hclk registers, with a soft reset written in this cycle seen at once
  // SOFT_RESET reads 0 while the port sees the release withdrawn, so that a
  // write made while the family is already in reset never reads 1.
  always_comb begin
    case (phase_address[3:2])
      2'b00: hclk_read_value = {ID_BLOCK, ID_MAJOR, revision};
      2'b01: hclk_read_value = {31'd0, (soft_reset_request || soft_reset_pending || soft_reset_write) && release_seen};
      default: hclk_read_value = {31'd0, ready && !soft_reset_write};
    endcase
  end

  assign soft_reset_write = hclk_write_pending && address_q[3:2] == 2'b01 && ahb_hwdata[0];

  // hold the ck_d4 end of the handshake clear past the reset
  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      clear_hold <= 3'd4;
      handshake_clear <= 1'b1;
    end else begin
      if (clear_hold != 3'd0) begin
        clear_hold <= clear_hold - 3'd1;
      end
      handshake_clear <= clear_hold != 3'd0;
    end
  end

  // Send the soft reset two edges after the write's data edge, and only if
  // the synchronized hresetn shows that it was still high at that edge. A
  // master in reset may drive any data, and the port's reset lags hresetn by
  // two edges. The held write is not cleared by the port's reset, because it
  // may come from a transfer taken in the last cycle of that reset.
  always_ff @(posedge hclk) begin
    soft_reset_taken <= {soft_reset_taken[0], soft_reset_write};
  end

  assign soft_reset_pending = |soft_reset_taken;

  // keep the soft reset until the release is seen withdrawn
  always_ff @(posedge hclk) begin
    if (soft_reset_taken[1] && reset_n) begin
      soft_reset_request <= 1'b1;
    end else if (!reset_n || !release_seen) begin
      soft_reset_request <= 1'b0;
    end
  end

  // Clear the datapath-ready flag with the soft reset write itself. The flag
  // has no hresetn reset, so that it is valid in the first cycle after hresetn.
  always_ff @(posedge hclk) begin
    ready <= release_seen && !soft_reset_request && !soft_reset_pending && !soft_reset_write;
  end

  // Report the port stopped once it sees the release withdrawn, with READY
  // clear and the request low. It then stays stopped until it sees the
  // release again. During hresetn it reports itself active, which gives the
  // handshake a known state from power-up and keeps the ck_d4 end closed
  // until the port is out of reset.
  always_ff @(posedge hclk) begin
    port_active <= !reset_n || release_seen || ready || request;
  end

  // Let a transfer taken in the reset's last cycles run on. Any other state
  // is abandoned when the reset begins.
  always_ff @(posedge hclk) begin
    early_transfer <= !reset_n && take;
  end

  // serve transfers
  always_ff @(posedge hclk) begin
    hclk_write_pending <= take_hclk && ahb_hwrite;

    if (!reset_n) begin
      quiet <= QUIET_AFTER_RESET;
    end else if (take && ahb_hwrite && quiet <= QUIET_AFTER_DATA) begin
      quiet <= QUIET_AFTER_DATA;
    end else if (quiet != 4'd0) begin
      quiet <= quiet - 4'd1;
    end

    if ((!reset_n && !early_transfer) || state == IDLE || state == ERROR_SECOND) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      request <= 1'b0;
      state <= IDLE;
      if (take_error) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b1;
        state <= ERROR_FIRST;
      end else if (take && !take_hclk) begin
        ahb_hreadyout <= 1'b0;
        state <= WAIT_START;
      end
    end else begin
      case (state)
        ERROR_FIRST: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b1;
          state <= ERROR_SECOND;
        end

        WAIT_START: begin
          if (!ready) begin
            ahb_hresp <= 1'b1;
            state <= ERROR_FIRST;
          end else if (quiet == 4'd0 && !ack_sync) begin
            request <= 1'b1;
            state <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (!ready || ack_sync) begin
            request <= 1'b0;
            quiet <= QUIET_AFTER_REQUEST;
          end
          if (!ready || (ack_sync && response_error)) begin
            ahb_hresp <= 1'b1;
            state <= ERROR_FIRST;
          end else if (ack_sync) begin
            ahb_hreadyout <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // hold the transfer for the handshake
  always_ff @(posedge hclk) begin
    if (take) begin
      address_q <= ahb_haddr;
      write_q <= ahb_hwrite;
      request_size <= ahb_hsize[1:0];
    end
  end

  // Take the write data at the first data-phase edge, and pass it on with
  // the request. The request data changes only when a request rises, because
  // after hresetn the ck_d4 end can still be serving the abandoned request.
  always_ff @(posedge hclk) begin
    data_edge <= take && ahb_hwrite && !take_hclk;
    if (data_edge) begin
      write_data <= ahb_hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (state == WAIT_START && ready && quiet == 4'd0 && !ack_sync) begin
      request_data <= write_data;
    end
  end

  assign request_address = address_q;
  assign request_write = write_q;

  // return read data
  always_ff @(posedge hclk) begin
    if (take_hclk) begin
      ahb_hrdata <= hclk_read_value;
    end else if (state == WAIT_ACK && ack_sync) begin
      ahb_hrdata <= response_data;
    end
  end

  request_only_while_waiting: assert property (@(posedge hclk) disable iff (checks_on !== 1'b1 || reset_n !== 1'b1)
    !request || state == WAIT_ACK);

  ready_unless_waiting_or_error: assert property (@(posedge hclk) disable iff (checks_on !== 1'b1 || reset_n !== 1'b1)
    ahb_hreadyout == (state == IDLE || state == ERROR_SECOND));

  stopped_port_is_quiet: assert property (@(posedge hclk) disable iff (checks_on !== 1'b1)
    !port_active |-> !ready && !request);

  write_data_covered_by_reset: assert property (@(posedge hclk) disable iff (checks_on !== 1'b1 || reset_n !== 1'b1)
    $rose(request) && request_write |-> !$past(data_edge) && !$past(data_edge, 2));

endmodule
