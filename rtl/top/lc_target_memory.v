// Target memory: two 256x128 SRAMs and the host's staging buffer
module lc_target_memory (
    input  wire         clk_core,
    input  wire         rst_n,
    input  wire         stage_write,
    input  wire [2:0]   stage_index,
    input  wire [31:0]  stage_data,
    output reg  [255:0] stage,
    input  wire         commit,
    input  wire [7:0]   commit_pair,
    input  wire         refit_read,
    input  wire [7:0]   refit_pair,
    output wire         refit_grant,
    output reg          refit_valid,
    input  wire         estimator_read,
    input  wire [7:0]   estimator_pair,
    output wire         estimator_grant,
    output reg          estimator_valid,
    output wire [255:0] read_data
);

    wire       enable;
    wire [7:0] address;

    // staging buffer
    integer word;

    always @(posedge clk_core) begin
        if (!rst_n) begin
            stage <= 256'd0;
        end else begin
            for (word = 0; word < 8; word = word + 1) begin
                if (stage_write && (stage_index == word[2:0])) begin
                    stage[32*word +: 32] <= stage_data;
                end
            end
        end
    end

    // One access a cycle: a commit first, then a refit read, then an
    // estimator read. We drive the SRAM pins straight from the request flops,
    // so a commit in flight when a core reset arrives is written at the edge
    // that clears the staging buffer, and the SRAM still takes its words.
    assign refit_grant = refit_read && !commit;
    assign estimator_grant = estimator_read && !commit && !refit_read;
    assign enable = commit || refit_read || estimator_read;
    assign address = commit ? commit_pair : (refit_read ? refit_pair : estimator_pair);

    // read data is on the SRAM outputs in the cycle after the grant
    always @(posedge clk_core) begin
        if (!rst_n) begin
            refit_valid <= 1'b0;
            estimator_valid <= 1'b0;
        end else begin
            refit_valid <= refit_grant;
            estimator_valid <= estimator_grant;
        end
    end

    // values 0 to 7
    lc_sram_256x128 u_sram_low (
        .clk          (clk_core),
        .enable       (enable),
        .write_enable (commit),
        .address      (address),
        .write_data   (stage[127:0]),
        .read_data    (read_data[127:0])
    );

    // values 8 to 15
    lc_sram_256x128 u_sram_high (
        .clk          (clk_core),
        .enable       (enable),
        .write_enable (commit),
        .address      (address),
        .write_data   (stage[255:128]),
        .read_data    (read_data[255:128])
    );

endmodule
