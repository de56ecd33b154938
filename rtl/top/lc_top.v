// Levanter-LC block: four slices, the host register port, target memory,
// estimator, refit engine and the neighbour bus stages
module lc_top (
    input  wire         clk_core,
    input  wire         clk_bus,
    input  wire         clk_reg,
    input  wire         rst_core_n,
    input  wire         rst_bus_n,
    input  wire         rst_reg_n,
    input  wire         lnk0_valid,
    input  wire [15:0]  lnk0_i,
    input  wire [15:0]  lnk0_q,
    input  wire [1:0]   lnk0_ant,
    input  wire [5:0]   lnk0_tag,
    input  wire         lnk1_valid,
    input  wire [15:0]  lnk1_i,
    input  wire [15:0]  lnk1_q,
    input  wire [1:0]   lnk1_ant,
    input  wire [5:0]   lnk1_tag,
    input  wire         lnk2_valid,
    input  wire [15:0]  lnk2_i,
    input  wire [15:0]  lnk2_q,
    input  wire [1:0]   lnk2_ant,
    input  wire [5:0]   lnk2_tag,
    input  wire         lnk3_valid,
    input  wire [15:0]  lnk3_i,
    input  wire [15:0]  lnk3_q,
    input  wire [1:0]   lnk3_ant,
    input  wire [5:0]   lnk3_tag,
    output wire         imp0_valid,
    output wire [15:0]  imp0_i,
    output wire [15:0]  imp0_q,
    output wire [1:0]   imp0_ant,
    output wire         imp1_valid,
    output wire [15:0]  imp1_i,
    output wire [15:0]  imp1_q,
    output wire [1:0]   imp1_ant,
    output wire         imp2_valid,
    output wire [15:0]  imp2_i,
    output wire [15:0]  imp2_q,
    output wire [1:0]   imp2_ant,
    output wire         imp3_valid,
    output wire [15:0]  imp3_i,
    output wire [15:0]  imp3_q,
    output wire [1:0]   imp3_ant,
    input  wire [527:0] nbr_in,
    output wire [527:0] nbr_out,
    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [11:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire         reg_err,
    output wire [31:0]  reg_rdata,
    input  wire [1:0]   cfg_block_id,
    input  wire         scan_en,
    input  wire         scan_en_bus,
    input  wire         scan_en_reg,
    input  wire [12:0]  scan_in,
    output wire [12:0]  scan_out
);

    // reset domains
    wire         core_rst_n;
    wire         port_rst_n;
    wire         handshake_rst_n;
    wire         bus_rst_n;
    wire [3:0]   slice_rst_n;

    // register port
    wire         request;
    wire         request_write;
    wire [11:0]  request_address;
    wire [31:0]  request_data;
    wire         answer;
    wire         answer_error;
    wire [31:0]  answer_data;
    wire         access;
    wire         access_write;
    wire [11:0]  access_address;
    wire [31:0]  access_data;
    wire [31:0]  read_data;
    wire         read_unmapped;

    // configuration and commands
    wire         estimator_enable;
    wire         refit_enable;
    wire [31:0]  seed;
    wire         reseed;
    wire [2:0]   decimation;
    wire [3:0]   frames_exponent;
    wire [15:0]  tolerance;
    wire [15:0]  dwell_frames;
    wire [15:0]  dwell_kcycles;
    wire         refit_command;
    wire         commit;
    wire [7:0]   command_pair;
    wire         host_set;
    wire         stage_write;
    wire [2:0]   stage_index;
    wire [31:0]  stage_data;
    wire [255:0] stage;

    // target memory
    wire         refit_read;
    wire [7:0]   refit_pair;
    wire         refit_grant;
    wire         refit_valid;
    wire         estimator_read;
    wire [7:0]   estimator_pair;
    wire         estimator_grant;
    wire         estimator_valid;
    wire [255:0] target_data;

    // estimator and maps
    wire         estimator_set;
    wire [7:0]   estimator_request_pair;
    wire         estimator_watching;
    wire [7:0]   estimator_watched_pair;
    wire [31:0]  estimator_last;
    wire [31:0]  estimator_counts;
    wire [255:0] loaded;

    // refit engine
    wire         refit_busy;
    wire [31:0]  refit_last;
    wire [31:0]  refit_rejects;
    wire [383:0] factor;
    wire [255:0] request_map;

    // slice side
    wire [3:0]   fw_valid;
    wire [9:0]   fw_addr;
    wire [31:0]  fw_data;
    wire [3:0]   fw_busy;
    wire [3:0]   tap_valid;
    wire [7:0]   tap_ant;
    wire [23:0]  tap_tag;
    wire [63:0]  tap_i;
    wire [63:0]  tap_q;

    // reset synchronizers
    lc_reset_sync u_core_reset_sync (
        .clk        (clk_core),
        .reset_in_n (rst_core_n),
        .reset_n    (core_rst_n)
    );

    lc_reset_sync u_port_reset_sync (
        .clk        (clk_reg),
        .reset_in_n (rst_reg_n),
        .reset_n    (port_rst_n)
    );

    // The core end of the handshake takes the register reset, on its own clock.
    lc_reset_sync u_handshake_reset_sync (
        .clk        (clk_core),
        .reset_in_n (rst_reg_n),
        .reset_n    (handshake_rst_n)
    );

    lc_reset_sync u_bus_reset_sync (
        .clk        (clk_bus),
        .reset_in_n (rst_bus_n),
        .reset_n    (bus_rst_n)
    );

    lc_reset_fanout u_reset_fanout (
        .clk_core    (clk_core),
        .core_rst_n  (core_rst_n),
        .slice_rst_n (slice_rst_n)
    );

    // neighbour bus
    lc_bus_stage u_bus (
        .clk_bus (clk_bus),
        .rst_n   (bus_rst_n),
        .bus_in  (nbr_in),
        .bus_out (nbr_out)
    );

    // register port
    lc_reg_port u_reg_port (
        .clk_reg         (clk_reg),
        .rst_n           (port_rst_n),
        .reg_req         (reg_req),
        .reg_we          (reg_we),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_err         (reg_err),
        .reg_rdata       (reg_rdata),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .answer          (answer),
        .answer_error    (answer_error),
        .answer_data     (answer_data)
    );

    lc_reg_core u_reg_core (
        .clk_core        (clk_core),
        .rst_n           (handshake_rst_n),
        .core_rst_n      (core_rst_n),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .answer          (answer),
        .answer_error    (answer_error),
        .answer_data     (answer_data),
        .access          (access),
        .access_write    (access_write),
        .access_address  (access_address),
        .access_data     (access_data),
        .read_data       (read_data),
        .read_unmapped   (read_unmapped)
    );

    lc_reg_file u_reg_file (
        .clk_core           (clk_core),
        .rst_n              (core_rst_n),
        .access             (access),
        .access_write       (access_write),
        .access_address     (access_address),
        .access_data        (access_data),
        .read_data          (read_data),
        .read_unmapped      (read_unmapped),
        .estimator_enable   (estimator_enable),
        .refit_enable       (refit_enable),
        .seed               (seed),
        .reseed             (reseed),
        .decimation         (decimation),
        .frames_exponent    (frames_exponent),
        .tolerance          (tolerance),
        .dwell_frames       (dwell_frames),
        .dwell_kcycles      (dwell_kcycles),
        .refit_command      (refit_command),
        .commit             (commit),
        .command_pair       (command_pair),
        .stage_write        (stage_write),
        .stage_index        (stage_index),
        .stage_data         (stage_data),
        .stage              (stage),
        .refit_busy         (refit_busy),
        .refit_last         (refit_last),
        .refit_rejects      (refit_rejects),
        .factor             (factor),
        .request_map        (request_map),
        .estimator_watching (estimator_watching),
        .estimator_pair     (estimator_watched_pair),
        .estimator_last     (estimator_last),
        .estimator_counts   (estimator_counts),
        .loaded             (loaded)
    );

    // host sets of the loaded and request maps
    assign host_set = commit || refit_command;

    // target memory
    lc_target_memory u_target_memory (
        .clk_core        (clk_core),
        .rst_n           (core_rst_n),
        .stage_write     (stage_write),
        .stage_index     (stage_index),
        .stage_data      (stage_data),
        .stage           (stage),
        .commit          (commit),
        .commit_pair     (command_pair),
        .refit_read      (refit_read),
        .refit_pair      (refit_pair),
        .refit_grant     (refit_grant),
        .refit_valid     (refit_valid),
        .estimator_read  (estimator_read),
        .estimator_pair  (estimator_pair),
        .estimator_grant (estimator_grant),
        .estimator_valid (estimator_valid),
        .read_data       (target_data)
    );

    // estimator
    lc_estimator u_estimator (
        .clk_core        (clk_core),
        .rst_n           (core_rst_n),
        .enable          (estimator_enable),
        .frames_exponent (frames_exponent),
        .tolerance       (tolerance),
        .dwell_frames    (dwell_frames),
        .dwell_kcycles   (dwell_kcycles),
        .loaded          (loaded),
        .tap_valid       (tap_valid),
        .tap_ant         (tap_ant),
        .tap_tag         (tap_tag),
        .tap_i           (tap_i),
        .tap_q           (tap_q),
        .target_read     (estimator_read),
        .target_pair     (estimator_pair),
        .target_grant    (estimator_grant),
        .target_valid    (estimator_valid),
        .target_data     (target_data),
        .request_set     (estimator_set),
        .request_pair    (estimator_request_pair),
        .watching        (estimator_watching),
        .watched_pair    (estimator_watched_pair),
        .last_word       (estimator_last),
        .counts_word     (estimator_counts)
    );

    // refit engine
    lc_refit u_refit (
        .clk_core       (clk_core),
        .rst_n          (core_rst_n),
        .enable         (refit_enable),
        .host_set       (host_set),
        .host_pair      (command_pair),
        .estimator_set  (estimator_set),
        .estimator_pair (estimator_request_pair),
        .fw_busy        (fw_busy),
        .target_read    (refit_read),
        .target_pair    (refit_pair),
        .target_grant   (refit_grant),
        .target_valid   (refit_valid),
        .target_data    (target_data),
        .fw_valid       (fw_valid),
        .fw_addr        (fw_addr),
        .fw_data        (fw_data),
        .busy           (refit_busy),
        .last_word      (refit_last),
        .rejects_word   (refit_rejects),
        .factor         (factor),
        .request_map    (request_map),
        .loaded         (loaded)
    );

    // slices
    lc_slice u_slice0 (
        .clk_core     (clk_core),
        .rst_n        (slice_rst_n[0]),
        .lnk_valid    (lnk0_valid),
        .lnk_i        (lnk0_i),
        .lnk_q        (lnk0_q),
        .lnk_ant      (lnk0_ant),
        .lnk_tag      (lnk0_tag),
        .imp_valid    (imp0_valid),
        .imp_i        (imp0_i),
        .imp_q        (imp0_q),
        .imp_ant      (imp0_ant),
        .fw_valid     (fw_valid[0]),
        .fw_addr      (fw_addr),
        .fw_data      (fw_data),
        .fw_busy      (fw_busy[0]),
        .tap_valid    (tap_valid[0]),
        .tap_ant      (tap_ant[1:0]),
        .tap_tag      (tap_tag[5:0]),
        .tap_i        (tap_i[15:0]),
        .tap_q        (tap_q[15:0]),
        .cfg_slice_id (2'd0),
        .cfg_block_id (cfg_block_id),
        .cfg_decim    (decimation),
        .cfg_seed     (seed),
        .cfg_reseed   (reseed),
        .scan_en      (scan_en),
        .scan_in      (scan_in[1:0]),
        .scan_out     (scan_out[1:0])
    );

    lc_slice u_slice1 (
        .clk_core     (clk_core),
        .rst_n        (slice_rst_n[1]),
        .lnk_valid    (lnk1_valid),
        .lnk_i        (lnk1_i),
        .lnk_q        (lnk1_q),
        .lnk_ant      (lnk1_ant),
        .lnk_tag      (lnk1_tag),
        .imp_valid    (imp1_valid),
        .imp_i        (imp1_i),
        .imp_q        (imp1_q),
        .imp_ant      (imp1_ant),
        .fw_valid     (fw_valid[1]),
        .fw_addr      (fw_addr),
        .fw_data      (fw_data),
        .fw_busy      (fw_busy[1]),
        .tap_valid    (tap_valid[1]),
        .tap_ant      (tap_ant[3:2]),
        .tap_tag      (tap_tag[11:6]),
        .tap_i        (tap_i[31:16]),
        .tap_q        (tap_q[31:16]),
        .cfg_slice_id (2'd1),
        .cfg_block_id (cfg_block_id),
        .cfg_decim    (decimation),
        .cfg_seed     (seed),
        .cfg_reseed   (reseed),
        .scan_en      (scan_en),
        .scan_in      (scan_in[3:2]),
        .scan_out     (scan_out[3:2])
    );

    lc_slice u_slice2 (
        .clk_core     (clk_core),
        .rst_n        (slice_rst_n[2]),
        .lnk_valid    (lnk2_valid),
        .lnk_i        (lnk2_i),
        .lnk_q        (lnk2_q),
        .lnk_ant      (lnk2_ant),
        .lnk_tag      (lnk2_tag),
        .imp_valid    (imp2_valid),
        .imp_i        (imp2_i),
        .imp_q        (imp2_q),
        .imp_ant      (imp2_ant),
        .fw_valid     (fw_valid[2]),
        .fw_addr      (fw_addr),
        .fw_data      (fw_data),
        .fw_busy      (fw_busy[2]),
        .tap_valid    (tap_valid[2]),
        .tap_ant      (tap_ant[5:4]),
        .tap_tag      (tap_tag[17:12]),
        .tap_i        (tap_i[47:32]),
        .tap_q        (tap_q[47:32]),
        .cfg_slice_id (2'd2),
        .cfg_block_id (cfg_block_id),
        .cfg_decim    (decimation),
        .cfg_seed     (seed),
        .cfg_reseed   (reseed),
        .scan_en      (scan_en),
        .scan_in      (scan_in[5:4]),
        .scan_out     (scan_out[5:4])
    );

    lc_slice u_slice3 (
        .clk_core     (clk_core),
        .rst_n        (slice_rst_n[3]),
        .lnk_valid    (lnk3_valid),
        .lnk_i        (lnk3_i),
        .lnk_q        (lnk3_q),
        .lnk_ant      (lnk3_ant),
        .lnk_tag      (lnk3_tag),
        .imp_valid    (imp3_valid),
        .imp_i        (imp3_i),
        .imp_q        (imp3_q),
        .imp_ant      (imp3_ant),
        .fw_valid     (fw_valid[3]),
        .fw_addr      (fw_addr),
        .fw_data      (fw_data),
        .fw_busy      (fw_busy[3]),
        .tap_valid    (tap_valid[3]),
        .tap_ant      (tap_ant[7:6]),
        .tap_tag      (tap_tag[23:18]),
        .tap_i        (tap_i[63:48]),
        .tap_q        (tap_q[63:48]),
        .cfg_slice_id (2'd3),
        .cfg_block_id (cfg_block_id),
        .cfg_decim    (decimation),
        .cfg_seed     (seed),
        .cfg_reseed   (reseed),
        .scan_en      (scan_en),
        .scan_in      (scan_in[7:6]),
        .scan_out     (scan_out[7:6])
    );

    // The top's own chains are stitched in the layout.
    assign scan_out[12:8] = 5'd0;

endmodule
