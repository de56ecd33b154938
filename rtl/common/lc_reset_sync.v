// Reset synchronizer, asynchronous assertion and synchronous release
module lc_reset_sync (
    input  wire clk,
    input  wire reset_in_n,
    output wire reset_n
);

    reg capture;
    reg release_hold;
    reg delay_first;
    reg delay_second;

    // asynchronous pair
    always @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            capture <= 1'b0;
            release_hold <= 1'b0;
        end else begin
            capture <= 1'b1;
            release_hold <= capture;
        end
    end

    // The two plain flops make assertion synchronous too, so every other flop
    // takes the reset as ordinary data in the same cycle.
    always @(posedge clk) begin
        delay_first <= release_hold;
        delay_second <= delay_first;
    end

    assign reset_n = delay_second;

endmodule
