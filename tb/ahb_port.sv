// AHB-Lite bench port

`timescale 1ns/1ps

// The pins are variables of this module, written by its own processes.
// Writes made through a virtual interface from class code do not wake the
// simulator's continuous assignments, and the gates of a netlist that read
// only these pins then keep stale values.
module ahb_port
  import tumaco_tb_pkg::*;
(
  input  logic        hclk,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  mailbox #(AhbRequest) requests = new();
  mailbox #(AhbRequest) replies = new();

  int unsigned beats_total = 0;
  int unsigned wait_states = 0;
  int unsigned error_responses = 0;
  int max_waits = 4000;
  bit abandon = 1'b0;

  // pin values chosen at each edge
  logic        next_hsel;
  logic [15:0] next_haddr;
  logic [1:0]  next_htrans;
  logic        next_hwrite;
  logic [2:0]  next_hsize;
  logic [2:0]  next_hburst;
  logic [31:0] next_hwdata;

  // idle bus from time zero
  initial begin
    next_hsel   = 1'b0;
    next_htrans = HTRANS_IDLE;
    next_haddr  = '0;
    next_hwrite = 1'b0;
    next_hsize  = HSIZE_WORD;
    next_hburst = HBURST_SINGLE;
    next_hwdata = '0;
    hsel   = next_hsel;
    htrans = next_htrans;
    haddr  = next_haddr;
    hwrite = next_hwrite;
    hsize  = next_hsize;
    hburst = next_hburst;
    hprot  = 4'b0011;
    hwdata = next_hwdata;
  end

  // Change the pins 0.1 ns after the edge. The simulator applies a
  // non-blocking write from a process that waited on the edge at once, so the
  // clocked logic of that edge would see the new value.
  always @(posedge hclk) begin
    #0.1;
    hsel   = next_hsel;
    haddr  = next_haddr;
    htrans = next_htrans;
    hwrite = next_hwrite;
    hsize  = next_hsize;
    hburst = next_hburst;
    hwdata = next_hwdata;
  end

  // Drive the beats in order with address and data phases overlapped. On the
  // first cycle of an ERROR the rest of that burst is cancelled.
  task automatic drive(AhbBeat beats[$]);
    int next = 0;
    int idle_left;
    int stall = 0;
    AhbBeat address_beat = null;
    AhbBeat data_beat = null;
    bit ready;

    idle_left = (beats.size() > 0) ? beats[0].idle_before : 0;

    @(posedge hclk);
    forever begin
      // pick the beat for the next address phase
      if (address_beat == null && next < beats.size()) begin
        if (beats[next].cancelled) begin
          next++;
          if (next < beats.size())
            idle_left = beats[next].idle_before;
          continue;
        end
        if (idle_left > 0)
          idle_left--;
        else begin
          address_beat = beats[next];
          next++;
          if (next < beats.size())
            idle_left = beats[next].idle_before;
        end
      end

      // drive address and data phases
      if (address_beat != null) begin
        next_hsel   = !address_beat.other;
        next_haddr  = address_beat.addr;
        next_htrans = address_beat.trans;
        next_hwrite = address_beat.write;
        next_hsize  = address_beat.size;
        next_hburst = address_beat.burst;
      end else begin
        next_hsel   = 1'b0;
        next_htrans = HTRANS_IDLE;
        next_hwrite = 1'b0;
      end
      if (data_beat != null && data_beat.write)
        next_hwdata = data_beat.wdata;
      if (address_beat == null && data_beat == null && next >= beats.size())
        break;

      // sample at the edge
      @(posedge hclk);
      if (abandon) begin
        next_hsel   = 1'b0;
        next_htrans = HTRANS_IDLE;
        return;
      end
      ready = hready;
      if (data_beat != null && !ready) begin
        data_beat.waits++;
        wait_states++;
        stall++;
        if (stall > max_waits) begin
          bench_error($sformatf("AHB data phase at 0x%04h stalled for %0d cycles", data_beat.addr, stall));
          data_beat.done = 1;
          data_beat.resp = ERROR;
          break;
        end
        if (hresp && !data_beat.other && address_beat != null &&
            address_beat.sequence_id == data_beat.sequence_id &&
            address_beat.trans == HTRANS_SEQ) begin
          address_beat.cancelled = 1;
          address_beat = null;
          for (int k = next; k < beats.size(); k++)
            if (beats[k].sequence_id == data_beat.sequence_id)
              beats[k].cancelled = 1;
        end
      end
      if (ready) begin
        stall = 0;
        if (address_beat != null)
          address_beat.address_time = $realtime;
        if (data_beat != null) begin
          data_beat.rdata = hrdata;
          data_beat.resp = data_beat.other ? OKAY : hresp;
          data_beat.done = 1;
          data_beat.done_time = $realtime;
          beats_total++;
          if (data_beat.resp == ERROR)
            error_responses++;
        end
        data_beat = address_beat;
        address_beat = null;
      end
    end
    next_hsel   = 1'b0;
    next_htrans = HTRANS_IDLE;
  endtask

  // Leave the bus at once, as a master does when hresetn resets it, and put a
  // value of the master's own choosing on HWDATA. The transfers in progress
  // end at the next edge without a response.
  task automatic enter_reset(logic [31:0] data);
    abandon = 1'b1;
    next_hsel = 1'b0;
    next_htrans = HTRANS_IDLE;
    next_hwdata = data;
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    hwdata = data;
  endtask

  // serve the bench's requests one at a time
  initial begin
    AhbRequest request;
    forever begin
      requests.get(request);
      drive(request.beats);
      replies.put(request);
    end
  end

endmodule
