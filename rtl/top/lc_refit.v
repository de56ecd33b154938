// Refit engine. We scan the request map round-robin one pair a cycle,
// passing over pairs whose slice is still writing a profile, read the
// target of the pair we take, factor it in the arithmetic core and send the
// twelve factor words to the slice. The last pair, its factor and the counts
// are kept for the host, and the loaded map, set by the same host commands as
// the requests, is kept here for the estimator.
module lc_refit (
    input  wire         clk_core,
    input  wire         rst_n,
    input  wire         enable,
    input  wire         host_set,
    input  wire [7:0]   host_pair,
    input  wire         estimator_set,
    input  wire [7:0]   estimator_pair,
    input  wire [3:0]   fw_busy,
    output reg          target_read,
    output wire [7:0]   target_pair,
    input  wire         target_grant,
    input  wire         target_valid,
    input  wire [255:0] target_data,
    output reg  [3:0]   fw_valid,
    output reg  [9:0]   fw_addr,
    output reg  [31:0]  fw_data,
    output wire         busy,
    output wire [31:0]  last_word,
    output wire [31:0]  rejects_word,
    output reg  [383:0] factor,
    output reg  [255:0] request_map,
    output reg  [255:0] loaded
);

    localparam SCAN   = 3'd0;
    localparam READ   = 3'd1;
    localparam SOLVE  = 3'd2;
    localparam SEND   = 3'd3;
    localparam FINISH = 3'd4;

    reg  [2:0]   state;
    reg  [7:0]   pair;
    reg  [3:0]   slice_busy;
    reg  [7:0]   scan_pointer;
    reg  [7:0]   hit_pointer;
    reg          scan_hit;
    wire         take_pair;
    wire [255:0] host_bits;
    wire [255:0] estimator_bits;
    wire [255:0] clear_bits;
    wire         solve_start;
    wire         solve_done;
    wire         solve_reject;
    wire [383:0] solve_factor;
    wire [511:0] factor_words;
    reg          rejected;
    reg  [3:0]   word;
    wire         send_word;
    reg  [7:0]   last_pair;
    reg          last_rejected;
    reg  [15:0]  finished_count;
    reg  [15:0]  reject_count;
    reg  [7:0]   last_reject_pair;

    always @(posedge clk_core) begin
        slice_busy <= fw_busy;
    end

    // request and loaded maps, a set wins over the clear of the same cycle
    assign host_bits = host_set ? (256'd1 << host_pair) : 256'd0;
    assign estimator_bits = estimator_set ? (256'd1 << estimator_pair) : 256'd0;
    assign clear_bits = take_pair ? (256'd1 << hit_pointer) : 256'd0;

    always @(posedge clk_core) begin
        if (!rst_n) begin
            request_map <= 256'd0;
            loaded <= 256'd0;
        end else begin
            request_map <= (request_map & ~clear_bits) | host_bits | estimator_bits;
            loaded <= loaded | host_bits;
        end
    end

    // The scan tests one bit a cycle and registers the result, so taking a
    // pair is one cycle behind the pointer.
    always @(posedge clk_core) begin
        if (!rst_n) begin
            scan_pointer <= 8'd0;
            scan_hit <= 1'b0;
        end else if ((state == SCAN) && enable && !scan_hit) begin
            scan_hit <= request_map[scan_pointer] && !slice_busy[scan_pointer[7:6]];
            hit_pointer <= scan_pointer;
            scan_pointer <= scan_pointer + 8'd1;
        end else begin
            scan_hit <= 1'b0;
        end
    end

    assign take_pair = (state == SCAN) && scan_hit;

    // state
    always @(posedge clk_core) begin
        if (!rst_n) begin
            state <= SCAN;
            target_read <= 1'b0;
        end else begin
            case (state)
                SCAN: begin
                    if (take_pair) begin
                        target_read <= 1'b1;
                        state <= READ;
                    end
                end
                READ: begin
                    if (target_grant) begin
                        target_read <= 1'b0;
                    end
                    if (target_valid) begin
                        state <= SOLVE;
                    end
                end
                SOLVE: begin
                    if (solve_done) begin
                        state <= solve_reject ? FINISH : SEND;
                    end
                end
                SEND: begin
                    if (send_word && (word == 4'd11)) begin
                        state <= FINISH;
                    end
                end
                default: begin
                    state <= SCAN;
                end
            endcase
        end
    end

    always @(posedge clk_core) begin
        if (take_pair) begin
            pair <= hit_pointer;
        end
        if (solve_done) begin
            rejected <= solve_reject;
        end
    end

    assign target_pair = pair;
    assign busy = (state != SCAN);

    // arithmetic core
    assign solve_start = (state == READ) && target_valid;

    lc_cholesky u_cholesky (
        .clk    (clk_core),
        .rst_n  (rst_n),
        .start  (solve_start),
        .target (target_data),
        .busy   (),
        .done   (solve_done),
        .reject (solve_reject),
        .factor (solve_factor)
    );

    // The first word waits until the slice has written its last profile. The
    // remaining eleven follow back to back, since only this engine fills the
    // slice's buffer.
    assign send_word = (state == SEND) && ((word != 4'd0) || !slice_busy[pair[7:6]]);

    always @(posedge clk_core) begin
        if (!rst_n) begin
            fw_valid <= 4'd0;
            word <= 4'd0;
        end else begin
            fw_valid <= send_word ? (4'd1 << pair[7:6]) : 4'd0;
            if (state != SEND) begin
                word <= 4'd0;
            end else if (send_word) begin
                word <= word + 4'd1;
            end
        end
    end

    assign factor_words = {128'd0, solve_factor};

    always @(posedge clk_core) begin
        if (send_word) begin
            fw_addr <= {pair[5:0], word};
            fw_data <= factor_words[32*word +: 32];
        end
    end

    // results for the host
    always @(posedge clk_core) begin
        if (!rst_n) begin
            last_pair <= 8'd0;
            last_rejected <= 1'b0;
            finished_count <= 16'd0;
            reject_count <= 16'd0;
            last_reject_pair <= 8'd0;
            factor <= 384'd0;
        end else if (state == FINISH) begin
            last_pair <= pair;
            last_rejected <= rejected;
            finished_count <= finished_count + 16'd1;
            if (rejected) begin
                reject_count <= reject_count + 16'd1;
                last_reject_pair <= pair;
            end else begin
                factor <= solve_factor;
            end
        end
    end

    assign last_word = {finished_count, 7'd0, last_rejected, last_pair};
    assign rejects_word = {8'd0, last_reject_pair, reject_count};

endmodule
