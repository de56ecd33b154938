// Factor memory of the slice: three 256x32 SRAMs side by side hold one 96-bit
// factor row per address {profile, row}, with the write port and the 64-bit
// profile-valid map. A sample read takes the port whenever the input register
// holds a valid sample, and a pending row write waits for a free cycle. The
// SRAM output register is the rank at E1, as is the profile-valid bit.

module lc_factor_memory (
  input             clk,
  input             rst_n,
  input             read_valid,
  input      [5:0]  read_tag,
  input      [1:0]  read_ant,
  input             fw_valid,
  input      [9:0]  fw_addr,
  input      [31:0] fw_data,
  output            fw_busy,
  output     [95:0] row,
  output reg        profile_valid
);

  wire        write_enable;
  wire [7:0]  write_address;
  wire [95:0] write_data;
  wire        profile_written;
  wire [5:0]  write_profile;

  lc_factor_write_port u_write_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .fw_valid        (fw_valid),
    .fw_addr         (fw_addr),
    .fw_data         (fw_data),
    .fw_busy         (fw_busy),
    .write_slot      (~read_valid),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .profile_written (profile_written),
    .write_profile   (write_profile)
  );

  // shared SRAM port
  wire       enable = read_valid | write_enable;
  wire [7:0] address = read_valid ? {read_tag, read_ant} : write_address;

  genvar bank;
  generate
    for (bank = 0; bank < 3; bank = bank + 1) begin : word_bank
      lc_sram_256x32 u_sram (
        .clk          (clk),
        .enable       (enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (write_data[32*bank +: 32]),
        .read_data    (row[32*bank +: 32])
      );
    end
  endgenerate

  // profile-valid map
  reg [63:0] profile_valid_map;

  always @(posedge clk) begin
    if (!rst_n)
      profile_valid_map <= 64'd0;
    else if (profile_written)
      profile_valid_map[write_profile] <= 1'b1;
  end

  always @(posedge clk) begin
    profile_valid <= profile_valid_map[read_tag];
  end

endmodule
