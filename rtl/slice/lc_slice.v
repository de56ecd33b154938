// One combiner slice of Levanter-LC. Each valid link sum reads the factor row
// of its profile and antenna, multiplies it by the frame's complex Gaussian
// vector and adds the scaled result to the sample, eight register ranks from
// the link-sum pins to the impaired-sample pins. A profile whose factor has
// not been written since reset passes its samples unchanged.

module lc_slice #(
  parameter integer MULTS_PER_PRODUCT = 4
) (
  input         clk_core,
  input         rst_n,

  input         lnk_valid,
  input  [15:0] lnk_i,
  input  [15:0] lnk_q,
  input  [1:0]  lnk_ant,
  input  [5:0]  lnk_tag,

  output        imp_valid,
  output [15:0] imp_i,
  output [15:0] imp_q,
  output [1:0]  imp_ant,

  input         fw_valid,
  input  [9:0]  fw_addr,
  input  [31:0] fw_data,
  output        fw_busy,

  output        tap_valid,
  output [1:0]  tap_ant,
  output [5:0]  tap_tag,
  output [15:0] tap_i,
  output [15:0] tap_q,

  input  [1:0]  cfg_slice_id,
  input  [1:0]  cfg_block_id,
  input  [2:0]  cfg_decim,
  input  [31:0] cfg_seed,
  input         cfg_reseed,

  input         scan_en,
  input  [1:0]  scan_in,
  output [1:0]  scan_out
);

  // input register (E0)
  wire        valid_e0;
  wire [15:0] sample_i_e0;
  wire [15:0] sample_q_e0;
  wire [1:0]  ant_e0;
  wire [5:0]  tag_e0;

  lc_input_register u_input (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .lnk_valid (lnk_valid),
    .lnk_i     (lnk_i),
    .lnk_q     (lnk_q),
    .lnk_ant   (lnk_ant),
    .lnk_tag   (lnk_tag),
    .valid     (valid_e0),
    .sample_i  (sample_i_e0),
    .sample_q  (sample_q_e0),
    .ant       (ant_e0),
    .tag       (tag_e0)
  );

  // factor memory (E1)
  wire [95:0] row_e1;
  wire        profile_valid_e1;

  lc_factor_memory u_factor_memory (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .read_valid    (valid_e0),
    .read_tag      (tag_e0),
    .read_ant      (ant_e0),
    .fw_valid      (fw_valid),
    .fw_addr       (fw_addr),
    .fw_data       (fw_data),
    .fw_busy       (fw_busy),
    .row           (row_e1),
    .profile_valid (profile_valid_e1)
  );

  // sample delay line
  wire        valid_e1;
  wire [1:0]  ant_e1;
  wire        valid_e5;
  wire [1:0]  ant_e5;
  wire        profile_valid_e5;
  wire        valid_e6;
  wire [1:0]  ant_e6;
  wire [15:0] sample_i_e6;
  wire [15:0] sample_q_e6;

  lc_sample_delay u_sample_delay (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .valid_e0         (valid_e0),
    .ant_e0           (ant_e0),
    .sample_i_e0      (sample_i_e0),
    .sample_q_e0      (sample_q_e0),
    .profile_valid_e1 (profile_valid_e1),
    .valid_e1         (valid_e1),
    .ant_e1           (ant_e1),
    .valid_e5         (valid_e5),
    .ant_e5           (ant_e5),
    .profile_valid_e5 (profile_valid_e5),
    .valid_e6         (valid_e6),
    .ant_e6           (ant_e6),
    .sample_i_e6      (sample_i_e6),
    .sample_q_e6      (sample_q_e6)
  );

  // Gaussian generators
  wire [11:0] gauss_i;
  wire [11:0] gauss_q;

  lc_gauss #(.UNIT(0)) u_gauss_i (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .reseed   (cfg_reseed),
    .seed     (cfg_seed),
    .slice_id (cfg_slice_id),
    .block_id (cfg_block_id),
    .gauss    (gauss_i)
  );

  lc_gauss #(.UNIT(1)) u_gauss_q (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .reseed   (cfg_reseed),
    .seed     (cfg_seed),
    .slice_id (cfg_slice_id),
    .block_id (cfg_block_id),
    .gauss    (gauss_q)
  );

  // noise vector (E2)
  wire [95:0] noise_e2;
  wire        frame_start_e1 = valid_e1 & (ant_e1 == 2'd0);

  lc_noise_vector u_noise_vector (
    .clk     (clk_core),
    .rst_n   (rst_n),
    .gauss_i (gauss_i),
    .gauss_q (gauss_q),
    .load    (frame_start_e1),
    .active  (noise_e2)
  );

  // matrix-vector array (E2 to E5)
  wire [19:0] sum_real_e5;
  wire [20:0] sum_imag_e5;

  lc_matrix_vector #(.MULTS_PER_PRODUCT(MULTS_PER_PRODUCT)) u_matrix_vector (
    .clk      (clk_core),
    .row      (row_e1),
    .noise    (noise_e2),
    .sum_real (sum_real_e5),
    .sum_imag (sum_imag_e5)
  );

  // round, add and saturate (E6 and E7)
  wire [15:0] impairment_i;
  wire [15:0] impairment_q;

  lc_round_add_saturate u_output (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .sum_real         (sum_real_e5),
    .sum_imag         (sum_imag_e5),
    .profile_valid_e5 (profile_valid_e5),
    .impairment_i     (impairment_i),
    .impairment_q     (impairment_q),
    .valid_e6         (valid_e6),
    .ant_e6           (ant_e6),
    .sample_i_e6      (sample_i_e6),
    .sample_q_e6      (sample_q_e6),
    .imp_valid        (imp_valid),
    .imp_i            (imp_i),
    .imp_q            (imp_q),
    .imp_ant          (imp_ant)
  );

  // estimator tap (E6)
  lc_tap u_tap (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .valid_e0     (valid_e0),
    .ant_e0       (ant_e0),
    .tag_e0       (tag_e0),
    .cfg_decim    (cfg_decim),
    .valid_e5     (valid_e5),
    .ant_e5       (ant_e5),
    .impairment_i (impairment_i),
    .impairment_q (impairment_q),
    .tap_valid    (tap_valid),
    .tap_ant      (tap_ant),
    .tap_tag      (tap_tag),
    .tap_i        (tap_i),
    .tap_q        (tap_q)
  );

  // Scan chains are stitched in the layout.
  assign scan_out = 2'b00;

endmodule
