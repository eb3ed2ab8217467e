// tumaco-lin bench library

`timescale 1ns/1ps

package tumaco_tb_pkg;

  // AHB-Lite encodings
  localparam logic [1:0] HTRANS_IDLE   = 2'd0;
  localparam logic [1:0] HTRANS_BUSY   = 2'd1;
  localparam logic [1:0] HTRANS_NONSEQ = 2'd2;
  localparam logic [1:0] HTRANS_SEQ    = 2'd3;

  localparam logic [2:0] HBURST_SINGLE = 3'd0;
  localparam logic [2:0] HBURST_INCR   = 3'd1;
  localparam logic [2:0] HBURST_WRAP4  = 3'd2;
  localparam logic [2:0] HBURST_INCR4  = 3'd3;
  localparam logic [2:0] HBURST_WRAP8  = 3'd4;
  localparam logic [2:0] HBURST_INCR8  = 3'd5;
  localparam logic [2:0] HBURST_WRAP16 = 3'd6;
  localparam logic [2:0] HBURST_INCR16 = 3'd7;

  localparam logic [2:0] HSIZE_BYTE = 3'd0;
  localparam logic [2:0] HSIZE_HALF = 3'd1;
  localparam logic [2:0] HSIZE_WORD = 3'd2;

  localparam bit OKAY  = 1'b0;
  localparam bit ERROR = 1'b1;

  // memory map
  localparam logic [15:0] CAPTURE_BASE   = 16'h0000;
  localparam logic [15:0] CAPTURE_STEP   = 16'h1000;
  localparam logic [15:0] REFERENCE_BASE = 16'h4000;
  localparam logic [15:0] REFERENCE_STEP = 16'h0800;
  localparam logic [15:0] PROFILE_BASE   = 16'h6000;

  localparam logic [15:0] REG_ID          = 16'h7000;
  localparam logic [15:0] REG_SOFT_RESET  = 16'h7004;
  localparam logic [15:0] REG_HSTATUS     = 16'h7008;
  localparam logic [15:0] REG_CMD         = 16'h7100;
  localparam logic [15:0] REG_STATUS      = 16'h7104;
  localparam logic [15:0] REG_PROFILE     = 16'h7108;
  localparam logic [15:0] REG_DRIFT       = 16'h710C;
  localparam logic [15:0] REG_DELAY_F_LO  = 16'h7110;
  localparam logic [15:0] REG_DELAY_F_HI  = 16'h7114;
  localparam logic [15:0] REG_REF_PHASE   = 16'h7118;
  localparam logic [15:0] REG_TRAIN_M0    = 16'h711C;
  localparam logic [15:0] REG_LOAD_FRAMES = 16'h7120;
  localparam logic [15:0] REG_EST_EPS_LO  = 16'h7124;
  localparam logic [15:0] REG_EST_EPS_HI  = 16'h7128;
  localparam logic [15:0] REG_EST_DRIFT   = 16'h712C;
  localparam logic [15:0] REG_CAPTURE_M0  = 16'h7130;
  localparam logic [15:0] REG_FRAME       = 16'h7134;
  localparam logic [15:0] REG_F_NOW_LO    = 16'h7138;
  localparam logic [15:0] REG_F_NOW_HI    = 16'h713C;
  localparam logic [15:0] REG_DRIFT_NOW   = 16'h7140;
  localparam logic [15:0] REG_LOAD_M      = 16'h7144;
  localparam logic [15:0] REG_APPLY_M     = 16'h7148;
  localparam logic [15:0] REG_SKIPS       = 16'h7180;
  localparam logic [15:0] REG_HOLDS       = 16'h7184;
  localparam logic [15:0] REG_SATS        = 16'h7188;
  localparam logic [15:0] LANE_REG_STEP   = 16'h0010;

  // ID fields of release 1.3
  localparam logic [15:0] ID_BLOCK    = 16'h7475;
  localparam logic [7:0]  ID_MAJOR    = 8'h01;
  localparam logic [7:0]  ID_REVISION = 8'h04;

  // CMD bits
  localparam int CMD_CAPTURE       = 0;
  localparam int CMD_TRAIN         = 1;
  localparam int CMD_PROFILE_LOAD  = 2;
  localparam int CMD_DELAY_LOAD    = 3;
  localparam int CMD_COUNTER_CLEAR = 4;
  localparam int CMD_ABORT         = 5;

  // STATUS bits
  localparam int ST_CAPTURE_BUSY  = 0;
  localparam int ST_TRAIN_BUSY    = 1;
  localparam int ST_PROFILE_BUSY  = 2;
  localparam int ST_WAITING       = 3;
  localparam int ST_SOLVING       = 4;
  localparam int ST_CAPTURE_DONE  = 8;
  localparam int ST_TRAIN_DONE    = 9;
  localparam int ST_PROFILE_DONE  = 10;
  localparam int ST_DELAY_DONE    = 11;
  localparam int ST_DRIFT_REFUSED = 16;
  localparam int ST_SINGULAR      = 17;
  localparam int ST_CLAMPED       = 18;
  localparam int ST_CORRECTED     = 19;

  // delay formats
  localparam longint ONE = 64'sh1_0000_0000;
  localparam longint VALUE_LIMIT = 7 * 64'sh8000_0000 - 1;

  // error bookkeeping
  int unsigned error_count = 0;
  string first_error = "";

  function automatic void bench_error(string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= 400)
      $display("%t mismatch: %s", $realtime, message);
  endfunction

  function automatic void progress(string message);
    $display("%t %s", $realtime, message);
  endfunction

  // one AHB beat
  class AhbBeat;
    bit [15:0] addr;
    bit        write;
    bit [2:0]  size;
    bit [2:0]  burst;
    bit [1:0]  trans;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit        resp;
    bit        done;
    bit        cancelled;
    bit        other;
    int        idle_before;
    int        waits;
    int        sequence_id;
    realtime   address_time;
    realtime   done_time;

    function new(bit [15:0] addr = 0, bit write = 0, bit [2:0] size = HSIZE_WORD,
                 bit [31:0] wdata = 0);
      this.addr = addr;
      this.write = write;
      this.size = size;
      this.wdata = wdata;
      this.burst = HBURST_SINGLE;
      this.trans = HTRANS_NONSEQ;
    endfunction
  endclass

  // place a byte or halfword on its byte lanes
  function automatic bit [31:0] lane_data(bit [15:0] addr, bit [2:0] size, bit [31:0] value);
    case (size)
      HSIZE_BYTE: return {4{value[7:0]}} & (32'hff << (8 * addr[1:0]));
      HSIZE_HALF: return {2{value[15:0]}} & (32'hffff << (16 * addr[1]));
      default:    return value;
    endcase
  endfunction

  function automatic bit [31:0] lane_value(bit [15:0] addr, bit [2:0] size, bit [31:0] bus);
    case (size)
      HSIZE_BYTE: return (bus >> (8 * addr[1:0])) & 32'hff;
      HSIZE_HALF: return (bus >> (16 * addr[1])) & 32'hffff;
      default:    return bus;
    endcase
  endfunction

  function automatic bit [31:0] lane_mask(bit [15:0] addr, bit [2:0] size);
    return lane_data(addr, size, 32'hffff_ffff);
  endfunction

  // beats handed to the bench port, and handed back when the last one ends
  class AhbRequest;
    AhbBeat beats[$];
  endclass

  // AHB-Lite transfers
  class AhbMaster;
    mailbox #(AhbRequest) requests;
    mailbox #(AhbRequest) replies;

    function new(mailbox #(AhbRequest) requests, mailbox #(AhbRequest) replies);
      this.requests = requests;
      this.replies = replies;
    endfunction

    // run the beats on the bench port and wait for the last
    task automatic run(AhbBeat beats[$]);
      AhbRequest request;
      request = new();
      request.beats = beats;
      requests.put(request);
      replies.get(request);
    endtask

    // single transfers
    task automatic write(bit [15:0] addr, bit [31:0] value, output bit resp,
                         input bit [2:0] size = HSIZE_WORD, input int idle = 0);
      AhbBeat beat;
      AhbBeat beats[$];
      beat = new(addr, 1, size);
      beat.wdata = lane_data(addr, size, value);
      beat.idle_before = idle;
      beats.push_back(beat);
      run(beats);
      resp = beat.resp;
    endtask

    task automatic read(bit [15:0] addr, output bit [31:0] value, output bit resp,
                        input bit [2:0] size = HSIZE_WORD, input int idle = 0);
      AhbBeat beat;
      AhbBeat beats[$];
      beat = new(addr, 0, size);
      beat.idle_before = idle;
      beats.push_back(beat);
      run(beats);
      value = lane_value(addr, size, beat.rdata);
      resp = beat.resp;
    endtask

    // write and expect OKAY
    task automatic write_ok(bit [15:0] addr, bit [31:0] value, input bit [2:0] size = HSIZE_WORD);
      bit resp;
      write(addr, value, resp, size);
      if (resp != OKAY)
        bench_error($sformatf("write 0x%08h to 0x%04h got ERROR", value, addr));
    endtask

    task automatic read_ok(bit [15:0] addr, output bit [31:0] value, input bit [2:0] size = HSIZE_WORD);
      bit resp;
      read(addr, value, resp, size);
      if (resp != OKAY)
        bench_error($sformatf("read of 0x%04h got ERROR", addr));
    endtask

    task automatic read_expect(bit [15:0] addr, bit [31:0] expected, bit [31:0] mask = 32'hffff_ffff,
                               input string what = "");
      bit [31:0] value;
      read_ok(addr, value);
      if ((value & mask) != (expected & mask))
        bench_error($sformatf("%s read 0x%04h: 0x%08h, expected 0x%08h (mask 0x%08h)",
                              what, addr, value, expected, mask));
    endtask

    // beat addresses of a burst
    static function automatic bit [15:0] burst_address(bit [15:0] start, bit [2:0] size,
                                                        bit [2:0] burst, int index);
      int bytes = 1 << size;
      int beats;
      bit [15:0] boundary;
      case (burst)
        HBURST_WRAP4, HBURST_INCR4:   beats = 4;
        HBURST_WRAP8, HBURST_INCR8:   beats = 8;
        HBURST_WRAP16, HBURST_INCR16: beats = 16;
        default: beats = 0;
      endcase
      if (burst == HBURST_WRAP4 || burst == HBURST_WRAP8 || burst == HBURST_WRAP16) begin
        boundary = 16'(beats * bytes);
        return (start & ~(boundary - 1)) | ((start + 16'(index * bytes)) & (boundary - 1));
      end
      return start + 16'(index * bytes);
    endfunction

    // build a burst; the sequence id groups its beats
    function automatic void burst_beats(ref AhbBeat beats[$], input bit [15:0] start, input bit write,
                                        input bit [2:0] size, input bit [2:0] burst,
                                        input bit [31:0] values[$], input int sequence_id);
      int count = values.size();
      for (int i = 0; i < count; i++) begin
        AhbBeat beat;
        beat = new();
        beat.addr = burst_address(start, size, burst, i);
        beat.write = write;
        beat.size = size;
        beat.burst = burst;
        beat.trans = (i == 0) ? HTRANS_NONSEQ : HTRANS_SEQ;
        beat.wdata = lane_data(beat.addr, size, values[i]);
        beat.sequence_id = sequence_id;
        beats.push_back(beat);
      end
    endfunction

    task automatic burst_write(bit [15:0] start, bit [2:0] burst, bit [31:0] values[$],
                               output bit resp, input bit [2:0] size = HSIZE_WORD);
      AhbBeat beats[$];
      burst_beats(beats, start, 1, size, burst, values, 1);
      run(beats);
      resp = OKAY;
      foreach (beats[i])
        if (beats[i].resp == ERROR || beats[i].cancelled)
          resp = ERROR;
    endtask

    task automatic burst_read(bit [15:0] start, bit [2:0] burst, int count, output bit [31:0] values[$],
                              output bit resp, input bit [2:0] size = HSIZE_WORD);
      AhbBeat beats[$];
      bit [31:0] zeros[$];
      for (int i = 0; i < count; i++)
        zeros.push_back(0);
      burst_beats(beats, start, 0, size, burst, zeros, 1);
      run(beats);
      resp = OKAY;
      values = {};
      foreach (beats[i]) begin
        values.push_back(lane_value(beats[i].addr, size, beats[i].rdata));
        if (beats[i].resp == ERROR || beats[i].cancelled)
          resp = ERROR;
      end
    endtask
  endclass

  // key and value pairs of a generated case
  class CaseFile;
    string path;
    bit [255:0] values[string];

    function new(string path);
      int fd;
      string line;
      string key;
      bit [255:0] value;
      this.path = path;
      fd = $fopen(path, "r");
      if (fd == 0) begin
        bench_error($sformatf("cannot open %s", path));
        return;
      end
      while ($fgets(line, fd)) begin
        if (line.len() < 2 || line.substr(0, 1) == "//" || line[0] == "#")
          continue;
        if ($sscanf(line, "%s %h", key, value) == 2)
          values[key] = value;
      end
      $fclose(fd);
    endfunction

    function automatic bit [255:0] get(string key);
      if (!values.exists(key)) begin
        bench_error($sformatf("%s has no entry %s", path, key));
        return '0;
      end
      return values[key];
    endfunction

    function automatic bit has(string key);
      return values.exists(key);
    endfunction
  endclass

endpackage
