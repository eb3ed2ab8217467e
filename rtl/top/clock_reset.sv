// Clocks and resets

module clock_reset (
  input  logic       ck_adc,
  input  logic       checks_on,
  input  logic       rst_n,
  input  logic       scan_mode,
  input  logic       soft_reset_request,
  input  logic       port_active,
  output logic       ck_d2,
  output logic       ck_d4,
  output logic [1:0] div_phase,
  output logic [1:0] divider_count,
  output logic       capture_phase,
  output logic       crossing_load,
  output logic       family_reset_n,
  output logic       divided_reset_n,
  output logic [3:0] lane_reset_n,
  output logic       port_release,
  output logic       handshake_hold
);

  logic       rst_sync_n;
  logic       soft_reset_sync;
  logic [3:0] reset_history;
  logic       count_hold;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       reset_request;
  logic [3:0] settle;
  logic       settled;
  logic       release_now;
  logic       divided_rise;
  logic       assert_pending;
  logic       port_active_sync;
  logic       withdraw_pending;
  logic       withdraw;

  reset_sync u_rst_sync (
    .clk        (ck_adc),
    .rst_async_n(rst_n),
    .rst_sync_n (rst_sync_n)
  );

  sync_2ff u_soft_sync (
    .clk(ck_adc),
    .d  (soft_reset_request),
    .q  (soft_reset_sync)
  );

  sync_2ff u_active_sync (
    .clk(ck_adc),
    .d  (port_active),
    .q  (port_active_sync)
  );

  // keep the last four samples of the synchronized rst_n
  always_ff @(posedge ck_adc) begin
    reset_history <= {reset_history[2:0], rst_sync_n};
  end

  // The count has no reset. Hold it at 0 while the synchronized rst_n is low
  // and for four cycles after, so that the hold is known as soon as the
  // synchronizer is and even a one-cycle glitch can only lengthen a period.
  assign count_hold = !rst_sync_n || reset_history != 4'b1111;

  always_comb begin
    if (count_hold) begin
      count_next = 2'd0;
    end else begin
      count_next = count + 2'd1;
    end
  end

  always_ff @(posedge ck_adc) begin
    count <= count_next;
  end

  // divide: ck_d4 is high for counts 2 and 3, ck_d2 for even counts
  clock_divider u_ck_d4 (
    .clk_in    (ck_adc),
    .scan_mode (scan_mode),
    .next_level(count_next[1]),
    .clk_out   (ck_d4)
  );

  clock_divider u_ck_d2 (
    .clk_in    (ck_adc),
    .scan_mode (scan_mode),
    .next_level(!count_next[0]),
    .clk_out   (ck_d2)
  );

  // send a copy of the count to the lanes
  always_ff @(posedge ck_adc) begin
    div_phase <= count_next;
  end

  assign divider_count = count;

  // Registers that hand data from ck_adc to ck_d2 or ck_d4 change only at the
  // edge that ends count 0, which no divided clock rises on, and hold through
  // the next edge, where ck_d4 takes them. Their data then cannot depend on
  // whether the divided edge comes before or after the ck_adc registers change.
  assign crossing_load = count_next == 2'd1;

  // ck_d2 rises where count[0] falls, ck_d4 where count[1] rises
  assign divided_rise = (count[0] && !count_next[0]) || (!count[1] && count_next[1]);

  // flag the last cycle of each ck_d4 period
  always_ff @(posedge ck_adc) begin
    capture_phase <= count_next == 2'd1;
  end

  // hold the family reset eight cycles past the request
  assign reset_request = count_hold || soft_reset_sync;
  assign settled = settle == 4'd8;

  always_ff @(posedge ck_adc) begin
    if (reset_request) begin
      settle <= 4'd0;
    end else if (!settled) begin
      settle <= settle + 4'd1;
    end
  end

  // release in the cycle that ends with a ck_d4 rising edge
  assign release_now = settled && count_next == 2'd1;

  always_ff @(posedge ck_adc) begin
    if (reset_request) begin
      family_reset_n <= 1'b0;
      lane_reset_n <= '0;
    end else if (release_now) begin
      family_reset_n <= 1'b1;
      lane_reset_n <= '1;
    end
  end

  // The ck_d2 and ck_d4 registers take the family reset from a copy that is
  // asserted only at an edge that no divided clock rises on, one cycle late
  // where the request meets such an edge. A divided register first sees the
  // reset at the same edge as it would see the family reset, and does so
  // whatever the order of events at the edge itself. Both are released at the
  // same edge, which ends count 0.
  always_ff @(posedge ck_adc) begin
    assert_pending <= (reset_request || assert_pending) && divided_rise;
  end

  always_ff @(posedge ck_adc) begin
    if ((reset_request || assert_pending) && !divided_rise) begin
      divided_reset_n <= 1'b0;
    end else if (release_now) begin
      divided_reset_n <= 1'b1;
    end
  end

  // Withdraw the port release for every family reset, but only once the port
  // shows that it has seen the release, so that it cannot miss a short reset.
  // Raise it again with the family release, or later once the port shows that
  // it has stopped.
  assign withdraw = (reset_request || withdraw_pending) && port_active_sync;

  always_ff @(posedge ck_adc) begin
    if (withdraw) begin
      port_release <= 1'b0;
    end else if ((family_reset_n || release_now) && !reset_request && !port_active_sync) begin
      port_release <= 1'b1;
    end
  end

  always_ff @(posedge ck_adc) begin
    withdraw_pending <= (reset_request || withdraw_pending) && port_release && !withdraw;
  end

  // Hold the ck_d4 end of the bus handshake in reset from the family reset
  // until the port has stopped and the release is raised again. The hold
  // changes only at the edge that ends count 0, like the other copies into ck_d4.
  always_ff @(posedge ck_adc) begin
    if (crossing_load) begin
      handshake_hold <= !port_release || withdraw_pending;
    end
  end

  capture_phase_in_last_cycle: assert property (@(posedge ck_adc) disable iff (checks_on !== 1'b1 || family_reset_n !== 1'b1)
    !capture_phase || count == 2'd1);

  divided_reset_follows_family: assert property (@(posedge ck_adc) disable iff (checks_on !== 1'b1 || rst_sync_n !== 1'b1)
    divided_rise |-> divided_reset_n == family_reset_n);

  lanes_leave_reset_with_top: assert property (@(posedge ck_adc) disable iff (checks_on !== 1'b1 || rst_sync_n !== 1'b1)
    lane_reset_n == {4{family_reset_n}});

  handshake_held_at_release: assert property (@(posedge ck_adc) disable iff (checks_on !== 1'b1)
    $rose(family_reset_n) |-> handshake_hold);

  release_only_out_of_reset: assert property (@(posedge ck_adc) disable iff (checks_on !== 1'b1)
    $rose(port_release) |-> family_reset_n && !$past(port_active_sync));

endmodule
