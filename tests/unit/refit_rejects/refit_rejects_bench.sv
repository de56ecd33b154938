// Unit test of the refit engine's saturating reject count
`timescale 1ns / 1ps

module refit_rejects_bench;

    localparam [2:0]   FINISH = 3'd4;
    localparam [15:0]  ALL_ONES = 16'hFFFF;
    localparam integer TIMEOUT_CYCLES = 4000;

    // Pairs on two different slices
    localparam [7:0] REJECT_PAIR = 8'h2A;
    localparam [7:0] ACCEPT_PAIR = 8'hC5;

    // Targets in interface order, value k in bits 16k up. A zero pivot with a
    // large entry below (T11 = 400, T10 = 100) is rejected, and T = 512 I is not.
    localparam [255:0] REJECTED_TARGET = (256'd400 << 16) | (256'd100 << 64);
    localparam [255:0] ACCEPTED_TARGET = 256'h0200_0200_0200_0200;

    reg          clk_core = 1'b0;
    reg          rst_n = 1'b0;
    reg          enable = 1'b0;
    reg          clear_rejects = 1'b0;
    reg          host_set = 1'b0;
    reg  [7:0]   host_pair = 8'd0;
    wire         target_read;
    wire [7:0]   target_pair;
    wire         target_grant;
    reg          target_valid = 1'b0;
    wire [255:0] target_data;
    wire [3:0]   fw_valid;
    wire [9:0]   fw_addr;
    wire [31:0]  fw_data;
    wire         busy;
    wire [31:0]  last_word;
    wire [31:0]  rejects_word;
    wire [383:0] factor;
    wire [255:0] request_map;
    wire [255:0] loaded;

    integer errors = 0;
    integer checks = 0;
    integer refits = 0;

    always #5 clk_core = !clk_core;

    lc_refit dut (
        .clk_core       (clk_core),
        .rst_n          (rst_n),
        .enable         (enable),
        .clear_rejects  (clear_rejects),
        .host_set       (host_set),
        .host_pair      (host_pair),
        .estimator_set  (1'b0),
        .estimator_pair (8'd0),
        .fw_busy        (4'd0),
        .target_read    (target_read),
        .target_pair    (target_pair),
        .target_grant   (target_grant),
        .target_valid   (target_valid),
        .target_data    (target_data),
        .fw_valid       (fw_valid),
        .fw_addr        (fw_addr),
        .fw_data        (fw_data),
        .busy           (busy),
        .last_word      (last_word),
        .rejects_word   (rejects_word),
        .factor         (factor),
        .request_map    (request_map),
        .loaded         (loaded)
    );

    // Target memory, granted at once with data in the next cycle
    assign target_grant = target_read;
    assign target_data = (target_pair == ACCEPT_PAIR) ? ACCEPTED_TARGET : REJECTED_TARGET;

    always @(posedge clk_core) begin
        target_valid <= rst_n && target_grant;
    end

    // Checks
    task automatic expect_count(input [15:0] expected, input string label);
        checks = checks + 1;
        if (rejects_word[15:0] !== expected) begin
            $display("FAIL %s: count %0d, expected %0d", label, rejects_word[15:0], expected);
            errors = errors + 1;
        end
    endtask

    task automatic expect_rejected(input [7:0] pair, input string label);
        checks = checks + 1;
        if (!last_word[8] || (last_word[7:0] !== pair) || (rejects_word[23:16] !== pair)) begin
            $display("FAIL %s: pair %02x was not rejected (last word %08x, rejects word %08x)",
                     label, pair, last_word, rejects_word);
            errors = errors + 1;
        end
    endtask

    // Stimulus is driven on the falling edge
    task automatic step();
        @(negedge clk_core);
    endtask

    task automatic reset_cycle();
        rst_n = 1'b0;
        step();
        rst_n = 1'b1;
    endtask

    task automatic clear_cycle();
        clear_rejects = 1'b1;
        step();
        clear_rejects = 1'b0;
    endtask

    // The count is loaded through the hierarchy, so that a case can start
    // next to all ones without 65,535 refits.
    task automatic preset(input [15:0] value);
        dut.reject_count = value;
        step();
    endtask

    task automatic request(input [7:0] pair);
        host_set = 1'b1;
        host_pair = pair;
        step();
        host_set = 1'b0;
    endtask

    // Returns in the FINISH cycle of the refit under way, so that the caller
    // can put a clear or a reset in the same cycle. The state is read through
    // the hierarchy because no port shows FINISH ahead of time.
    task automatic wait_for_finish(input [7:0] pair);
        integer waited;
        waited = 0;
        while ((dut.state != FINISH) && (waited < TIMEOUT_CYCLES)) begin
            step();
            waited = waited + 1;
        end
        if (dut.state != FINISH) begin
            $display("FAIL refit of pair %02x: no finish within %0d cycles", pair, TIMEOUT_CYCLES);
            $fatal(1, "bench stopped");
        end
        refits = refits + 1;
    endtask

    task automatic refit_to_finish(input [7:0] pair);
        request(pair);
        wait_for_finish(pair);
    endtask

    task automatic reject(input string label);
        refit_to_finish(REJECT_PAIR);
        step();
        expect_rejected(REJECT_PAIR, label);
    endtask

    task automatic reject_with_clear(input string label);
        refit_to_finish(REJECT_PAIR);
        clear_rejects = 1'b1;
        step();
        clear_rejects = 1'b0;
        expect_rejected(REJECT_PAIR, label);
    endtask

    task automatic reject_with_reset();
        refit_to_finish(REJECT_PAIR);
        rst_n = 1'b0;
        step();
        rst_n = 1'b1;
    endtask

    task automatic accept(input string label);
        refit_to_finish(ACCEPT_PAIR);
        step();
        checks = checks + 1;
        if (last_word[8] || (last_word[7:0] !== ACCEPT_PAIR)) begin
            $display("FAIL %s: pair %02x was not accepted (last word %08x)", label, ACCEPT_PAIR,
                     last_word);
            errors = errors + 1;
        end
    endtask

    initial begin
        // Reset
        step();
        step();
        rst_n = 1'b1;
        enable = 1'b1;
        step();
        expect_count(16'd0, "after reset");

        // Counting below all ones
        reject("first reject");
        expect_count(16'd1, "first reject");
        reject("second reject");
        expect_count(16'd2, "second reject");
        accept("accepted refit");
        expect_count(16'd2, "accepted refit");
        reject("third reject");
        expect_count(16'd3, "third reject");
        preset(16'h7FFF);
        reject("carry into bit 15");
        expect_count(16'h8000, "carry into bit 15");

        // Saturation
        preset(16'hFFFD);
        reject("reject at 65533");
        expect_count(16'hFFFE, "reject at 65533");
        reject("reject at 65534");
        expect_count(ALL_ONES, "reject at 65534");
        reject("reject at all ones");
        expect_count(ALL_ONES, "reject at all ones");
        reject("second reject at all ones");
        expect_count(ALL_ONES, "second reject at all ones");
        accept("accepted refit at all ones");
        expect_count(ALL_ONES, "accepted refit at all ones");

        // Clear at all ones, then counting again
        clear_cycle();
        expect_count(16'd0, "clear at all ones");
        step();
        expect_count(16'd0, "cycle after the clear");
        reject("reject after the clear");
        expect_count(16'd1, "reject after the clear");

        // Clear below all ones
        preset(16'd7);
        clear_cycle();
        expect_count(16'd0, "clear at 7");

        // Reject and clear in one cycle
        preset(ALL_ONES);
        reject_with_clear("reject and clear at all ones");
        expect_count(16'd1, "reject and clear at all ones");
        preset(16'hFFFE);
        reject_with_clear("reject and clear at 65534");
        expect_count(16'd1, "reject and clear at 65534");
        preset(16'd5);
        reject_with_clear("reject and clear at 5");
        expect_count(16'd1, "reject and clear at 5");

        // Reset at all ones, with a clear and a request in the first cycle after it
        preset(ALL_ONES);
        reset_cycle();
        expect_count(16'd0, "reset at all ones");
        clear_rejects = 1'b1;
        host_set = 1'b1;
        host_pair = REJECT_PAIR;
        step();
        clear_rejects = 1'b0;
        host_set = 1'b0;
        expect_count(16'd0, "clear after the reset");
        wait_for_finish(REJECT_PAIR);
        step();
        expect_rejected(REJECT_PAIR, "reject after the reset");
        expect_count(16'd1, "reject after the reset");

        // Reset in the cycle of a reject at all ones
        preset(ALL_ONES);
        reject_with_reset();
        expect_count(16'd0, "reset in the cycle of a reject at all ones");
        reject("reject after the reset in a reject's cycle");
        expect_count(16'd1, "reject after the reset in a reject's cycle");

        if (errors != 0) begin
            $display("FAIL refit_rejects: %0d of %0d checks failed", errors, checks);
            $fatal(1, "bench failed");
        end
        $display("PASS refit_rejects: %0d checks over %0d refits", checks, refits);
        $finish;
    end

endmodule
