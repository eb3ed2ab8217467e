// SRAMs and their access

module memory_bank (
  input  logic             ck_d4,
  input  logic             scan_enable,
  input  logic [3:0]       bus_capture_select,
  input  logic [3:0]       bus_reference_select,
  input  logic             bus_profile_select,
  input  logic             bus_write,
  input  logic [7:0]       bus_address,
  input  logic [255:0]     bus_write_word,
  input  logic             capture_write,
  input  logic [7:0]       capture_address,
  input  logic [4*128-1:0] capture_write_data,
  input  logic             reference_read,
  input  logic [7:0]       reference_address,
  input  logic             profile_read,
  input  logic [5:0]       profile_address,
  output logic [4*128-1:0] capture_read_data,
  output logic [4*64-1:0]  reference_read_data,
  output logic [255:0]     profile_read_data
);

  for (genvar l = 0; l < 4; l++) begin : g_lane

    logic         capture_enable;
    logic         capture_we;
    logic [7:0]   capture_word;
    logic [127:0] capture_data;
    logic         reference_enable;
    logic         reference_we;
    logic [7:0]   reference_word;

    // give the capture SRAM to the bus or the capture unit
    assign capture_enable = bus_capture_select[l] || capture_write;
    assign capture_we = bus_capture_select[l] ? bus_write : capture_write;
    assign capture_word = bus_capture_select[l] ? bus_address : capture_address;
    assign capture_data = bus_capture_select[l] ? bus_write_word[127:0] : capture_write_data[128*l +: 128];

    sram_256x128 u_capture (
      .clk         (ck_d4),
      .scan_enable (scan_enable),
      .chip_enable (capture_enable),
      .write_enable(capture_we),
      .address     (capture_word),
      .write_data  (capture_data),
      .read_data   (capture_read_data[128*l +: 128])
    );

    // give the reference SRAM to the bus or the readout
    assign reference_enable = bus_reference_select[l] || reference_read;
    assign reference_we = bus_reference_select[l] && bus_write;
    assign reference_word = bus_reference_select[l] ? bus_address : reference_address;

    sram_256x64 u_reference (
      .clk         (ck_d4),
      .scan_enable (scan_enable),
      .chip_enable (reference_enable),
      .write_enable(reference_we),
      .address     (reference_word),
      .write_data  (bus_write_word[63:0]),
      .read_data   (reference_read_data[64*l +: 64])
    );

    bus_or_capture: assert property (@(posedge ck_d4)
      !(bus_capture_select[l] && capture_write));

    bus_or_reference: assert property (@(posedge ck_d4)
      !(bus_reference_select[l] && reference_read));

  end

  // give the profile SRAM to the bus or the profile loader
  sram_64x256 u_profile (
    .clk         (ck_d4),
    .scan_enable (scan_enable),
    .chip_enable (bus_profile_select || profile_read),
    .write_enable(bus_profile_select && bus_write),
    .address     (bus_profile_select ? bus_address[5:0] : profile_address),
    .write_data  (bus_write_word),
    .read_data   (profile_read_data)
  );

  bus_or_profile: assert property (@(posedge ck_d4)
    !(bus_profile_select && profile_read));

endmodule
