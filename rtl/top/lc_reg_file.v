// Host registers in the core domain. Writes take effect in the cycle of the
// access. Reads pass through two register stages: the first selects a word
// within each of three address groups, the second merges the groups.
module lc_reg_file (
    input  wire         clk_core,
    input  wire         rst_n,
    input  wire         access,
    input  wire         access_write,
    input  wire [11:0]  access_address,
    input  wire [31:0]  access_data,
    output reg  [31:0]  read_data,
    output reg          read_unmapped,
    output wire         estimator_enable,
    output wire         refit_enable,
    output reg  [31:0]  seed,
    output reg          reseed,
    output reg  [2:0]   decimation,
    output reg  [3:0]   frames_exponent,
    output reg  [15:0]  tolerance,
    output reg  [15:0]  dwell_frames,
    output reg  [15:0]  dwell_kcycles,
    output reg          refit_command,
    output reg          commit,
    output reg  [7:0]   command_pair,
    output reg          stage_write,
    output reg  [2:0]   stage_index,
    output reg  [31:0]  stage_data,
    input  wire [255:0] stage,
    input  wire         refit_busy,
    input  wire [31:0]  refit_last,
    input  wire [31:0]  refit_rejects,
    input  wire [383:0] factor,
    input  wire [255:0] request_map,
    input  wire         estimator_watching,
    input  wire [7:0]   estimator_pair,
    input  wire [31:0]  estimator_last,
    input  wire [31:0]  estimator_counts,
    input  wire [255:0] loaded
);

    localparam [31:0] IDENTIFIER = 32'h4C430001;

    reg  [1:0]  control;
    wire        low_page;
    wire [2:0]  group;
    wire [3:0]  offset;
    wire        write_enable;
    wire        write_control;
    wire [31:0] status;
    wire [511:0] factor_words;
    reg  [31:0] control_word;
    reg         control_hit;
    reg  [31:0] buffer_word;
    reg         buffer_hit;
    reg  [31:0] map_word;
    reg         map_hit;
    reg  [31:0] control_stage;
    reg  [31:0] buffer_stage;
    reg  [31:0] map_stage;
    reg         mapped_stage;

    assign low_page = (access_address[11:7] == 5'd0);
    assign group = access_address[6:4];
    assign offset = access_address[3:0];

    assign estimator_enable = control[0];
    assign refit_enable = control[1];

    assign status = {20'd0, estimator_pair, 2'd0, estimator_watching, refit_busy};

    // factor padded to 16 words
    assign factor_words = {128'd0, factor};

    // write decode
    assign write_enable = access && access_write && low_page;
    assign write_control = write_enable && (group == 3'd0);

    // configuration
    always @(posedge clk_core) begin
        if (!rst_n) begin
            control <= 2'b11;
            seed <= 32'h00000001;
            decimation <= 3'd0;
            frames_exponent <= 4'd6;
            tolerance <= 16'h0040;
            dwell_frames <= 16'h0400;
            dwell_kcycles <= 16'h0100;
        end else if (write_control) begin
            case (offset)
                4'h1: control <= access_data[1:0];
                4'h2: seed <= access_data;
                4'h4: decimation <= access_data[2:0];
                4'h5: frames_exponent <= (access_data[3:0] > 4'd10) ? 4'd10 : access_data[3:0];
                4'h6: tolerance <= access_data[15:0];
                4'h7: dwell_frames <= access_data[15:0];
                4'h8: dwell_kcycles <= access_data[15:0];
                default: ;
            endcase
        end
    end

    // command strobes
    always @(posedge clk_core) begin
        if (!rst_n) begin
            reseed <= 1'b0;
            refit_command <= 1'b0;
            commit <= 1'b0;
            stage_write <= 1'b0;
        end else begin
            reseed <= write_control && (offset == 4'h3);
            refit_command <= write_control && (offset == 4'hA);
            commit <= write_control && (offset == 4'hB);
            stage_write <= write_enable && (group == 3'd1) && !offset[3];
        end
    end

    always @(posedge clk_core) begin
        if (write_enable) begin
            command_pair <= access_data[7:0];
            stage_index <= offset[2:0];
            stage_data <= access_data;
        end
    end

    // Read group at 0x000 and 0x020. The write-only registers read as 0.
    always @(*) begin
        control_word = 32'd0;
        control_hit = 1'b1;
        case ({group[1], offset})
            5'h00: control_word = IDENTIFIER;
            5'h01: control_word = {30'd0, control};
            5'h02: control_word = seed;
            5'h03: control_word = 32'd0;
            5'h04: control_word = {29'd0, decimation};
            5'h05: control_word = {28'd0, frames_exponent};
            5'h06: control_word = {16'd0, tolerance};
            5'h07: control_word = {16'd0, dwell_frames};
            5'h08: control_word = {16'd0, dwell_kcycles};
            5'h09: control_word = status;
            5'h0A: control_word = 32'd0;
            5'h0B: control_word = 32'd0;
            5'h10: control_word = refit_last;
            5'h11: control_word = refit_rejects;
            5'h12: control_word = estimator_last;
            5'h13: control_word = estimator_counts;
            default: control_hit = 1'b0;
        endcase
    end

    // Read group at 0x010 and 0x030
    always @(*) begin
        buffer_word = 32'd0;
        buffer_hit = 1'b0;
        if (!group[1] && !offset[3]) begin
            buffer_word = stage[32*offset[2:0] +: 32];
            buffer_hit = 1'b1;
        end
        if (group[1] && (offset < 4'd12)) begin
            buffer_word = factor_words[32*offset +: 32];
            buffer_hit = 1'b1;
        end
    end

    // Read group at 0x040 and 0x050
    always @(*) begin
        map_word = 32'd0;
        map_hit = !offset[3];
        if (!group[0]) begin
            map_word = loaded[32*offset[2:0] +: 32];
        end else begin
            map_word = request_map[32*offset[2:0] +: 32];
        end
    end

    // read stage 1
    always @(posedge clk_core) begin
        control_stage <= 32'd0;
        buffer_stage <= 32'd0;
        map_stage <= 32'd0;
        mapped_stage <= 1'b0;
        if (low_page) begin
            case (group)
                3'd0, 3'd2: begin
                    control_stage <= control_word;
                    mapped_stage <= control_hit;
                end
                3'd1, 3'd3: begin
                    buffer_stage <= buffer_word;
                    mapped_stage <= buffer_hit;
                end
                3'd4, 3'd5: begin
                    map_stage <= map_word;
                    mapped_stage <= map_hit;
                end
                default: ;
            endcase
        end
    end

    // read stage 2
    always @(posedge clk_core) begin
        read_data <= mapped_stage ? (control_stage | buffer_stage | map_stage) : 32'd0;
        read_unmapped <= !mapped_stage;
    end

endmodule
